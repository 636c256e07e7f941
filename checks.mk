FLOW_DIR ?= build/flow
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD_CHECK := openroad -exit -no_init -threads $(CHECK_THREADS)

# inputs
PLACED_ODB ?= $(FLOW_DIR)/place.odb
FINAL_ODB ?= $(FLOW_DIR)/final/leaf_lb.odb
FINAL_SPEF ?= $(FLOW_DIR)/final/leaf_lb.spef
FINAL_NETLIST ?= $(FLOW_DIR)/final/leaf_lb.v
SCAN_ODB ?= $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(FLOW_DIR)/scan.odb)
CELLS_ODB ?= $(FINAL_ODB)
SKEW_ODB ?= $(FINAL_ODB)
SKEW_SPEF ?= $(if $(filter $(FINAL_ODB),$(SKEW_ODB)),$(FINAL_SPEF))
SLEW_ODB ?= $(FINAL_ODB)
SLEW_SPEF ?= $(if $(filter $(FINAL_ODB),$(SLEW_ODB)),$(FINAL_SPEF))
RESET_NETLIST ?= $(FINAL_NETLIST)
RESET_TIMEOUT ?= 900
SIGNOFF_DIR ?= build/signoff/leaf_lb
IR_RUN_SCALE ?= 1.0
CHECK_RTL_FILES ?= $(or $(RTL_FILES),rtl/lb_pkg.sv $(filter-out rtl/lb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: own-checks own-checks-selftest
.PHONY: check-floorplan check-floorplan-final check-floorplan-selftest
.PHONY: check-scan-shift check-scan-shift-selftest check-reset-x check-reset-x-selftest
.PHONY: check-reset-x-netlist check-reset-x-netlist-selftest
.PHONY: check-cell-mix check-cell-mix-selftest check-port-skew check-port-skew-selftest
.PHONY: check-clock-slew check-clock-slew-selftest check-ir check-ir-selftest

own-checks: check-floorplan check-floorplan-final check-scan-shift check-reset-x check-reset-x-netlist \
  check-cell-mix check-port-skew check-clock-slew check-ir

own-checks-selftest: check-floorplan-selftest check-scan-shift-selftest check-reset-x-selftest \
  check-reset-x-netlist-selftest check-cell-mix-selftest check-port-skew-selftest check-clock-slew-selftest \
  check-ir-selftest check-restitch views-check-selftest

# Runs check $(1) as the command $(2) with its log $(3), shows its verdict lines, and fails unless
# it ends in PASS with no FAIL. A check that stops without a verdict fails too.
define run_check
( $(2) ) > $(3) 2>&1; status=$$?; grep -E '^(PASS|FAIL|note:) ' $(3); \
if [ $$status -ne 0 ] || grep -q '^FAIL' $(3) || ! grep -q '^PASS $(1)' $(3); then \
  grep -q '^FAIL' $(3) || { tail -5 $(3); echo "FAIL $(1): stopped without a verdict, see $(3)"; }; exit 1; fi
endef

# Runs check $(1) on a bad input as $(2) with its log $(3), and succeeds only when the check fails
# with a line matching each pattern of $(4).
define expect_failure
( $(2) ) > $(3) 2>&1; status=$$?; grep -E '^(PASS|FAIL|note:) ' $(3); \
if [ $$status -eq 0 ] && ! grep -q '^FAIL' $(3); then echo "FAIL $(1)-selftest: the check passed a bad input"; exit 1; fi; \
for pattern in $(4); do \
  grep -Eq "$$pattern" $(3) || { echo "FAIL $(1)-selftest: no line matches $$pattern, see $(3)"; exit 1; }; done; \
echo "PASS $(1)-selftest: the check failed on the bad input"
endef

# floorplan
FLOORPLAN_ITEMS := utilization macro_orientation keep_outs pin_sides m7_bands routing_layers scan_chains
floorplan_check = CHECK_ODB=$(1) CHECK_SYNTH=$(2) CHECK_OUTLINE=$(3) CHECK_FLOW_SCRIPTS='$(4)' \
  $(OPENROAD_CHECK) scripts/checks/floorplan.tcl

check-floorplan: $(PLACED_ODB)
	@mkdir -p $(CHECK_DIR)/floorplan
	@$(call run_check,floorplan,$(call floorplan_check,$<,$(FLOW_DIR)/synth/leaf_lb.v,flow/outline.tcl,flow/*.tcl),$(CHECK_DIR)/floorplan/placed.log)

check-floorplan-final: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)/floorplan
	@$(call run_check,floorplan,$(call floorplan_check,$<,$(FLOW_DIR)/synth/leaf_lb.v,flow/outline.tcl,flow/*.tcl),$(CHECK_DIR)/floorplan/final.log)

# One damaged copy breaks every item but the outline. That run names no frozen outline, so the
# starting utilization is judged, and a second run holds the good database to a different one.
check-floorplan-selftest: $(PLACED_ODB)
	@mkdir -p $(CHECK_DIR)/floorplan
	@CHECK_ODB=$< CHECK_BAD=$(CHECK_DIR)/floorplan/faults.odb $(OPENROAD_CHECK) tests/cases/floorplan_faults.tcl \
	  > $(CHECK_DIR)/floorplan/faults.log 2>&1 || { tail -5 $(CHECK_DIR)/floorplan/faults.log; exit 1; }
	@$(call expect_failure,floorplan,$(call floorplan_check,$(CHECK_DIR)/floorplan/faults.odb,tests/cases/floorplan_netlist.v,$(CHECK_DIR)/floorplan/no_outline.tcl,tests/cases/floorplan_flow.tcl),$(CHECK_DIR)/floorplan/selftest.log,$(foreach item,$(FLOORPLAN_ITEMS),'^FAIL $(item):'))
	@$(call expect_failure,floorplan,$(call floorplan_check,$<,$(FLOW_DIR)/synth/leaf_lb.v,tests/cases/floorplan_outline.tcl,flow/*.tcl),$(CHECK_DIR)/floorplan/selftest_outline.log,'^FAIL outline: .*differs from the frozen outline')

# scan shift simulation
scan_shift = CHECK_ODB=$(1) CHECK_OUT=$(2) $(OPENROAD_CHECK) scripts/checks/scan_netlist.tcl && \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --x-initial unique -j $(CHECK_THREADS) \
    --build-jobs $(CHECK_THREADS) --top-module scan_shift_tb -I$(2) --Mdir $(2)/obj \
    $(2)/cells.v $(2)/netlist.v scripts/checks/scan_shift_tb.sv > $(2)/verilator.log 2>&1 || \
    { tail -20 $(2)/verilator.log; false; } && \
  $(2)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1

check-scan-shift: $(SCAN_ODB)
	@rm -rf $(CHECK_DIR)/scan && mkdir -p $(CHECK_DIR)/scan
	@$(call run_check,scan_shift,$(call scan_shift,$<,$(CHECK_DIR)/scan),$(CHECK_DIR)/scan.log)

check-scan-shift-selftest: $(SCAN_ODB)
	@rm -rf $(CHECK_DIR)/scan_selftest && mkdir -p $(CHECK_DIR)/scan_selftest
	@CHECK_ODB=$< CHECK_BAD=$(CHECK_DIR)/scan_selftest/gate_closed.odb $(OPENROAD_CHECK) tests/cases/scan_gate_closed.tcl \
	  > $(CHECK_DIR)/scan_selftest/damage.log 2>&1 || { tail -5 $(CHECK_DIR)/scan_selftest/damage.log; exit 1; }
	@$(call expect_failure,scan_shift,$(call scan_shift,$(CHECK_DIR)/scan_selftest/gate_closed.odb,$(CHECK_DIR)/scan_selftest),$(CHECK_DIR)/scan_selftest.log,'^FAIL scan_shift: [0-9]+ of [0-9]+ bits wrong')

# four-state reset simulation
RESET_MODELS := model/fakeregfile_128x64.sv model/fakeregfile_64x64.sv scripts/checks/clock_gate_model.sv

reset_x = CHECK_RTL='$(1)' CHECK_OUT=$(2)/leaf_lb.v yosys -q -l $(2)/yosys.log -c scripts/checks/reset_rtl.tcl && \
  iverilog -g2012 -s reset_tb -o $(2)/reset.vvp $(2)/leaf_lb.v $(RESET_MODELS) scripts/checks/reset_tb.sv && \
  vvp -n $(2)/reset.vvp +view=rtl

# The kit cells are modelled from their Liberty functions. A zero-delay loop in the netlist would
# hold the simulator at one time step, so the run has a wall-clock limit.
reset_x_netlist = CHECK_NETLIST=$(1) CHECK_KIT=$(KIT_LIBS) CHECK_MODELS='$(RESET_MODELS)' CHECK_OUT=$(2)/cells.v \
    yosys -q -l $(2)/yosys.log -c scripts/checks/reset_cells.tcl && \
  iverilog -g2012 -s reset_tb -o $(2)/reset.vvp $(1) $(2)/cells.v $(RESET_MODELS) scripts/checks/reset_tb.sv && \
  { timeout $(RESET_TIMEOUT) vvp -n $(2)/reset.vvp +view=netlist; status=$$?; \
    [ $$status -ne 124 ] || echo "FAIL reset_x netlist: the simulation ran past $(RESET_TIMEOUT) s"; exit $$status; }

check-reset-x:
	@rm -rf $(CHECK_DIR)/reset && mkdir -p $(CHECK_DIR)/reset
	@$(call run_check,reset_x rtl,$(call reset_x,$(CHECK_RTL_FILES),$(CHECK_DIR)/reset),$(CHECK_DIR)/reset.log)

check-reset-x-selftest:
	@rm -rf $(CHECK_DIR)/reset_selftest && mkdir -p $(CHECK_DIR)/reset_selftest
	@cp -r rtl $(CHECK_DIR)/reset_selftest/ && patch -s -d $(CHECK_DIR)/reset_selftest -p1 < tests/cases/reset_write_error.patch
	@$(call expect_failure,reset_x rtl,$(call reset_x,$(addprefix $(CHECK_DIR)/reset_selftest/,$(CHECK_RTL_FILES)),$(CHECK_DIR)/reset_selftest),$(CHECK_DIR)/reset_selftest.log,'^FAIL reset_x rtl: [1-9][0-9]* unknown' 'axi_bresp is')

check-reset-x-netlist: $(RESET_NETLIST)
	@rm -rf $(CHECK_DIR)/reset_netlist && mkdir -p $(CHECK_DIR)/reset_netlist
	@$(call run_check,reset_x netlist,$(call reset_x_netlist,$<,$(CHECK_DIR)/reset_netlist),$(CHECK_DIR)/reset_netlist.log)

check-reset-x-netlist-selftest: $(RESET_NETLIST)
	@rm -rf $(CHECK_DIR)/reset_netlist_selftest && mkdir -p $(CHECK_DIR)/reset_netlist_selftest
	@CHECK_NETLIST=$< CHECK_BAD=$(CHECK_DIR)/reset_netlist_selftest/leaf_lb.v tclsh tests/cases/reset_register_hold.tcl \
	  > $(CHECK_DIR)/reset_netlist_selftest/damage.log 2>&1 || { tail -5 $(CHECK_DIR)/reset_netlist_selftest/damage.log; exit 1; }
	@$(call expect_failure,reset_x netlist,$(call reset_x_netlist,$(CHECK_DIR)/reset_netlist_selftest/leaf_lb.v,$(CHECK_DIR)/reset_netlist_selftest),$(CHECK_DIR)/reset_netlist_selftest.log,'^FAIL reset_x netlist: [1-9][0-9]* unknown' 'axi_bresp is')

# SLVT and clock-gated shares
check-cell-mix: $(CELLS_ODB)
	@mkdir -p $(CHECK_DIR)/cell_mix
	@$(call run_check,cell_mix,CHECK_ODB=$< $(OPENROAD_CHECK) scripts/checks/cell_mix.tcl,$(CHECK_DIR)/cell_mix/check.log)

check-cell-mix-selftest: $(CELLS_ODB)
	@mkdir -p $(CHECK_DIR)/cell_mix
	@CHECK_ODB=$< CHECK_BAD=$(CHECK_DIR)/cell_mix/faults.odb $(OPENROAD_CHECK) tests/cases/cell_mix_faults.tcl \
	  > $(CHECK_DIR)/cell_mix/faults.log 2>&1 || { tail -5 $(CHECK_DIR)/cell_mix/faults.log; exit 1; }
	@$(call expect_failure,cell_mix,CHECK_ODB=$(CHECK_DIR)/cell_mix/faults.odb $(OPENROAD_CHECK) scripts/checks/cell_mix.tcl,$(CHECK_DIR)/cell_mix/selftest.log,'^FAIL slvt_share:' '^FAIL gated_share:')

# skew at port registers
port_skew = CHECK_CORNER=$(1) CHECK_ODB=$(2) CHECK_SPEF=$(3) CHECK_SDC=constraints/leaf_lb_func.sdc \
  $(OPENROAD_CHECK) scripts/checks/port_skew.tcl

check-port-skew: $(SKEW_ODB)
	@mkdir -p $(CHECK_DIR)/port_skew
	@failed=0; $(foreach corner,SS FF,\
	  ( $(call run_check,port_skew,$(call port_skew,$(corner),$<,$(SKEW_SPEF)),$(CHECK_DIR)/port_skew/$(corner).log) ) || failed=1;) \
	exit $$failed

check-port-skew-selftest: $(SKEW_ODB)
	@mkdir -p $(CHECK_DIR)/port_skew
	@CHECK_ODB=$< CHECK_BAD=$(CHECK_DIR)/port_skew/delayed.odb $(OPENROAD_CHECK) tests/cases/port_skew_delay.tcl \
	  > $(CHECK_DIR)/port_skew/delay.log 2>&1 || { tail -5 $(CHECK_DIR)/port_skew/delay.log; exit 1; }
	@$(call expect_failure,port_skew,$(call port_skew,SS,$(CHECK_DIR)/port_skew/delayed.odb,),$(CHECK_DIR)/port_skew/selftest.log,'^FAIL port_skew SS: .*latest at tm_ing_desc_reg\[0\]')

# clock-tree slew
clock_slew = CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_CORNER=$(3) CHECK_ODB=$(4) CHECK_SPEF=$(5) \
  $(OPENROAD_CHECK) scripts/checks/clock_slew.tcl

check-clock-slew: $(SLEW_ODB)
	@mkdir -p $(CHECK_DIR)/clock_slew
	@failed=0; $(foreach mode,func shift,$(foreach corner,SS TT FF,\
	  ( $(call run_check,clock_slew,$(call clock_slew,$(mode),constraints/leaf_lb_$(mode).sdc,$(corner),$<,$(SLEW_SPEF)),$(CHECK_DIR)/clock_slew/$(mode)_$(corner).log) ) || failed=1;)) \
	exit $$failed

check-clock-slew-selftest: $(SLEW_ODB)
	@mkdir -p $(CHECK_DIR)/clock_slew
	@$(call expect_failure,clock_slew,$(call clock_slew,func,tests/cases/clock_slew_limit.sdc,SS,$<,$(SLEW_SPEF)),$(CHECK_DIR)/clock_slew/selftest.log,'^FAIL clock_slew func SS: [0-9]+ of [0-9]+ clock-network pins over the limit.* against 5.0 ps')
	@$(call expect_failure,clock_slew,$(call clock_slew,func,tests/cases/clock_slew_no_limit.sdc,TT,$<,$(SLEW_SPEF)),$(CHECK_DIR)/clock_slew/selftest_no_limit.log,'^FAIL clock_slew func TT: .* sets no set_max_transition -clock_path for core_clk')

# IR drop at 1.25 times the workload's power
check-ir:
	@mkdir -p $(CHECK_DIR)
	@$(call run_check,ir_report,python3 scripts/checks/ir_report.py --signoff $(SIGNOFF_DIR) --kit-libs $(KIT_LIBS) --run-scale $(IR_RUN_SCALE),$(CHECK_DIR)/ir.log)

check-ir-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,ir_report,python3 scripts/checks/ir_report.py --signoff tests/cases/ir_drop --kit-libs $(KIT_LIBS),$(CHECK_DIR)/ir_selftest.log,'^FAIL ir VDD: .*21.25 mV scaled')

# scan restitching (flow/chains.tcl)
# on the scan database, the last flop of chain 0 gets a buffer shared by the chain's scan-out
# buffer and one functional load, and changes place with its chain's first flop; restitching
# must leave that load on its flop. restitch_chains stops on any functional connection that it
# changes (with the tail walk of b7df319 and earlier it changed this one).
.PHONY: check-restitch
check-restitch: $(FLOW_DIR)/scan.odb
	@mkdir -p $(CHECK_DIR)/restitch
	@$(call run_check,restitch,CHECK_ODB=$< $(OPENROAD_CHECK) scripts/restitch_selftest.tcl,$(CHECK_DIR)/restitch/selftest.log)
