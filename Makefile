DESIGN       := leaf_lb
FLOW_DIR     ?= build/flow
THREADS      ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LOG_DIR      := $(FLOW_DIR)/logs

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/lb_pkg.sv $(filter-out rtl/lb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# die outline in um as "width height"; left empty, the floorplan derives it from the netlist
OUTLINE ?=

# ABC's delay target: the core period less setup uncertainty and an allowance for wires
ABC_DELAY_PS ?= 780

export FLOW_DIR THREADS RTL_FILES ABC_DELAY_PS OUTLINE

# runs a stage script with its log, and shows the log's end when the stage fails
define openroad
openroad -exit -no_init -threads $(THREADS) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan pdn scan place ir cts grt route eco finish clean-flow FORCE
.DELETE_ON_ERROR:

# stage stamps
# each stage's output depends on a stamp that holds the sha256 sums of the stage's inputs and the
# values of its variables, and that is rewritten only when that text changes, so new file dates alone
# rebuild nothing. make -n works on copies of the stamps in stamps/dry_run and leaves the real ones
# alone. It lists the stages whose own inputs changed, but not the stages after them.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
STAMP_DIR := $(FLOW_DIR)/stamps$(if $(DRY_RUN),/dry_run)

define stamp
mkdir -p $(@D) && { $(foreach name,$(1),echo '$(name)=$($(name))' &&) for file in $(filter-out FORCE,$^); do \
  if [ -e $$file ]; then sha256sum $$file || exit 1; else echo "missing $$file"; fi; done; } > $@.new && \
  $(if $(DRY_RUN),{ cp -p $(FLOW_DIR)/stamps/$(@F) $@ 2>/dev/null || rm -f $@; } &&) \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# libraries
SLOW_LIB_GROUPS := AO_%VT_SS_nldm_211120 INVBUF_%VT_SS_nldm_220122 OA_%VT_SS_nldm_211120 SIMPLE_%VT_SS_nldm_211120
SLOW_LIBS := $(foreach vt,L R,$(patsubst %,$(FLOW_DIR)/lib/asap7sc7p5t_%.lib,$(subst %VT,$(vt)VT,$(SLOW_LIB_GROUPS))))

$(FLOW_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

# synthesis
synth: $(FLOW_DIR)/synth/$(DESIGN).v

$(STAMP_DIR)/synth: flow/synth.tcl $(RTL_FILES) $(SLOW_LIBS) FORCE
	+@$(call stamp,RTL_FILES ABC_DELAY_PS)

$(FLOW_DIR)/synth/$(DESIGN).v: $(STAMP_DIR)/synth
	mkdir -p $(@D) $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	cat $(FLOW_DIR)/synth/cells.txt

# floorplan
floorplan: $(FLOW_DIR)/floorplan.odb

$(STAMP_DIR)/floorplan: flow/floorplan.tcl flow/pins.tcl $(wildcard flow/outline.tcl) flow/setup.tcl \
  $(FLOW_DIR)/synth/$(DESIGN).v FORCE
	+@$(call stamp,THREADS CORNERS OUTLINE)

$(FLOW_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan
	mkdir -p $(LOG_DIR)
	$(call openroad,flow/floorplan.tcl,floorplan)

# power grid
pdn: $(FLOW_DIR)/pdn.odb

$(STAMP_DIR)/pdn: flow/pdn.tcl flow/setup.tcl $(FLOW_DIR)/floorplan.odb FORCE
	+@$(call stamp,THREADS CORNERS)

$(FLOW_DIR)/pdn.odb: $(STAMP_DIR)/pdn
	$(call openroad,flow/pdn.tcl,pdn)

# scan
scan: $(FLOW_DIR)/scan.odb

$(STAMP_DIR)/scan: flow/scan.tcl flow/chains.tcl flow/setup.tcl $(FLOW_DIR)/pdn.odb FORCE
	+@$(call stamp,THREADS CORNERS)

$(FLOW_DIR)/scan.odb: $(STAMP_DIR)/scan
	$(call openroad,flow/scan.tcl,scan)

# placement
place: $(FLOW_DIR)/place.odb

# global placement ends in a session of its own: repair after the chains were stitched again in
# the same session crashed in repair_design (placement 12)
$(STAMP_DIR)/global_place: flow/global_place.tcl flow/chains.tcl flow/setup.tcl constraints/leaf_lb_func.sdc \
  $(FLOW_DIR)/scan.odb FORCE
	+@$(call stamp,THREADS CORNERS PLACE_QUICK)

$(FLOW_DIR)/global_place.odb: $(STAMP_DIR)/global_place
	$(call openroad,flow/global_place.tcl,global_place)

$(STAMP_DIR)/place: flow/place.tcl flow/setup.tcl constraints/leaf_lb_func.sdc constraints/leaf_lb_shift.sdc \
  scripts/check_constraints.tcl scripts/layout_image.py $(FLOW_DIR)/global_place.odb FORCE
	+@$(call stamp,THREADS CORNERS PLACE_QUICK)

$(FLOW_DIR)/place.odb: $(STAMP_DIR)/place
	$(call openroad,flow/place.tcl,place)
	MODE=shift ODB=$@ $(call openroad,scripts/check_constraints.tcl,check_shift)
	klayout -zz -r scripts/layout_image.py -rd boxes=$(FLOW_DIR)/reports/place_boxes.txt \
	  -rd png=$(FLOW_DIR)/reports/place.png

# static drop at the placement, on estimated power
ir: $(FLOW_DIR)/place.odb
	IR_STAGE=place $(call openroad,flow/ir.tcl,ir)

# clock tree
cts: $(FLOW_DIR)/cts.odb

$(STAMP_DIR)/cts: flow/cts.tcl flow/clock_repair.tcl flow/port_clocks.tcl flow/setup.tcl constraints/leaf_lb_func.sdc \
  $(FLOW_DIR)/place.odb FORCE
	+@$(call stamp,THREADS CORNERS)

$(FLOW_DIR)/cts.odb: $(STAMP_DIR)/cts
	$(call openroad,flow/cts.tcl,cts)

# routing
grt: $(FLOW_DIR)/grt.odb

$(STAMP_DIR)/grt: flow/grt.tcl flow/port_clocks.tcl flow/clock_repair.tcl flow/setup.tcl constraints/leaf_lb_func.sdc $(FLOW_DIR)/cts.odb FORCE
	+@$(call stamp,THREADS CORNERS ALLOW_CONGESTION CONGESTION_ITERATIONS GRT_REPAIR_TIMING)

$(FLOW_DIR)/grt.odb: $(STAMP_DIR)/grt
	$(call openroad,flow/grt.tcl,grt)

route: $(FLOW_DIR)/route.odb

$(STAMP_DIR)/route: flow/route.tcl flow/setup.tcl constraints/leaf_lb_func.sdc $(FLOW_DIR)/grt.odb FORCE
	+@$(call stamp,THREADS CORNERS DROUTE_ITERATIONS)

$(FLOW_DIR)/route_dr.odb: $(STAMP_DIR)/route
	$(call openroad,flow/route.tcl,route)

# repair of the last routing violations
# the repair stage routes the nets round each violation again (flow/drc_repair.tcl); $(1) is the
# routed database, $(2) its violation report, $(3) the database to write, $(4) its SPEF, $(5)
# the corner and $(6) a record of clock nets whose wires no halo takes off
define drc_repair
echo "violations left in $(1); the repair stage routes their nets again"; \
REPAIR_IN=$(1) REPAIR_DRC=$(2) REPAIR_OUT=$(3) REPAIR_SPEF_OUT=$(4) CORNERS=$(5) REPAIR_KEEP_CLOCKS=$(6) \
  $(call openroad,flow/drc_repair.tcl,$(notdir $(basename $(3)))_repair)
endef

# the detailed route's violations, repaired in a stage of its own so that a change to the repair
# does not route the block again
$(STAMP_DIR)/route_repair: flow/drc_repair.tcl flow/setup.tcl constraints/leaf_lb_func.sdc $(FLOW_DIR)/route_dr.odb FORCE
	+@$(call stamp,THREADS)

$(FLOW_DIR)/route.odb: $(STAMP_DIR)/route_repair
	if grep -q 'violation type' $(FLOW_DIR)/reports/route_drc.rpt 2>/dev/null; then \
	  $(call drc_repair,$(FLOW_DIR)/route_dr.odb,$(FLOW_DIR)/reports/route_drc.rpt,$@,$(FLOW_DIR)/route.spef,slow); \
	else \
	  cp $(FLOW_DIR)/route_dr.spef $(FLOW_DIR)/route.spef && cp $(FLOW_DIR)/route_dr.odb $@; \
	fi

# timing ECO on the routed database: setup at the slow corner alone, then hold at the fast one
eco: $(FLOW_DIR)/hold_patch.odb

ECO_FILES := flow/eco.tcl flow/drc_repair.tcl flow/port_clocks.tcl flow/clock_repair.tcl flow/slew_split.tcl flow/setup.tcl \
  constraints/leaf_lb_func.sdc

# each round routes only the nets that it changed, with every other wire kept. Where that route
# stops, the round runs again from its input with the whole-block route, and a route that leaves
# violations hands them to the repair stage. A session that stops after its last report has
# finished (eco_KIND.done). $(1) is setup or hold, $(2) the input database and its SPEF $(3),
# $(4) the database to write and $(5) the corner.
define eco_round
rm -f $(basename $(4))_drc.odb $(FLOW_DIR)/eco_$(1).done
( ECO=$(1) CORNERS=$(5) ECO_IN=$(2) ECO_SPEF=$(3) ECO_OUT=$(4) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_REROUTE=0 $(call openroad,flow/eco.tcl,eco_$(1)) ) || test -e $(FLOW_DIR)/eco_$(1).done || { \
  if test ! -s $(basename $(4))_drc.odb; then \
    echo "the $(1) round's incremental route stopped ($(LOG_DIR)/eco_$(1).log); the round runs again with the whole-block route"; \
    ( ECO=$(1) CORNERS=$(5) ECO_IN=$(2) ECO_SPEF=$(3) ECO_OUT=$(4) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
      ECO_REROUTE=1 $(call openroad,flow/eco.tcl,eco_$(1)_reroute) ) || test -e $(FLOW_DIR)/eco_$(1).done && exit 0; \
  fi; \
  test -s $(basename $(4))_drc.odb || exit 1; \
  $(call drc_repair,$(basename $(4))_drc.odb,$(FLOW_DIR)/reports/eco_$(1)_drc.rpt,$(4),$(FLOW_DIR)/eco_$(1).spef,$(5)); }
endef

# the SPEF of each database is written with it
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb ;
$(FLOW_DIR)/eco_setup.spef: $(FLOW_DIR)/eco_setup.odb ;
$(FLOW_DIR)/eco_hold.spef: $(FLOW_DIR)/eco.odb ;

$(STAMP_DIR)/eco_setup: $(ECO_FILES) $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef FORCE
	+@$(call stamp,THREADS ALLOW_DRC)

$(FLOW_DIR)/eco_setup.odb: $(STAMP_DIR)/eco_setup
	$(call eco_round,setup,$(FLOW_DIR)/route.odb,$(FLOW_DIR)/route.spef,$@,slow)

# the hold round buffers every path under the margin at FF on the extracted wires. The hold patch
# after the threshold-voltage stages takes the endpoints still under 3 ps.
ECO_HOLD_MARGIN ?= 8

$(STAMP_DIR)/eco_hold: $(ECO_FILES) $(FLOW_DIR)/eco_setup.odb $(FLOW_DIR)/eco_setup.spef FORCE
	+@$(call stamp,THREADS ALLOW_DRC ECO_HOLD_MARGIN)

$(FLOW_DIR)/eco.odb: $(STAMP_DIR)/eco_hold
	$(call eco_round,hold,$(FLOW_DIR)/eco_setup.odb,$(FLOW_DIR)/eco_setup.spef,$@,fast)

# nets that the hold round's route left over the slew limit at SS (or near it, behind a driver that
# can't change flavour), split behind buffers, with only the new nets routed. Violations that
# its route leaves go to the repair stage.
$(STAMP_DIR)/slew_patch: flow/slew_patch.tcl flow/drc_repair.tcl flow/clock_wires.tcl flow/setup.tcl constraints/leaf_lb_func.sdc \
  $(FLOW_DIR)/eco.odb FORCE
	+@$(call stamp,THREADS)

$(FLOW_DIR)/slew_patch.odb: $(STAMP_DIR)/slew_patch
	rm -f $(FLOW_DIR)/slew_patch_drc.odb
	( CORNERS=slow PATCH_IN=$(FLOW_DIR)/eco.odb PATCH_SPEF=$(FLOW_DIR)/eco_hold.spef PATCH_OUT=$@ \
	  PATCH_SPEF_OUT=$(FLOW_DIR)/slew_patch.spef $(call openroad,flow/slew_patch.tcl,slew_patch) ) || { \
	  test -s $(FLOW_DIR)/slew_patch_drc.odb || exit 1; \
	  $(call drc_repair,$(FLOW_DIR)/slew_patch_drc.odb,$(FLOW_DIR)/reports/slew_patch_drc.rpt,$@,$(FLOW_DIR)/slew_patch.spef,slow,); }

# the port-register leaves, balanced again on the extracted wires of the slew patch by flavour
# swaps, which change no wire, and by whole delay buffers only where those leave too wide a spread
$(STAMP_DIR)/port_patch: flow/port_patch.tcl flow/port_clocks.tcl flow/clock_repair.tcl flow/clock_wires.tcl flow/setup.tcl \
  constraints/leaf_lb_func.sdc $(FLOW_DIR)/slew_patch.odb FORCE
	+@$(call stamp,THREADS)

# a crash after the stage's first report hands on the best database so far and marks the report
$(FLOW_DIR)/port_patch.odb: $(STAMP_DIR)/port_patch
	rm -f $(FLOW_DIR)/reports/port_patch.txt
	CORNERS=slow PATCH_IN=$(FLOW_DIR)/slew_patch.odb PATCH_SPEF=$(FLOW_DIR)/slew_patch.spef PATCH_OUT=$@ \
	  PATCH_SPEF_OUT=$(FLOW_DIR)/port_patch.spef openroad -exit -no_init -threads $(THREADS) flow/port_patch.tcl \
	  > $(LOG_DIR)/port_patch.log 2>&1 || { status=$$?; tail -20 $(LOG_DIR)/port_patch.log; \
	  grep -q '^stage: ' $(FLOW_DIR)/reports/port_patch.txt || exit 1; \
	  test -s $@ -a -s $(FLOW_DIR)/port_patch.spef || exit 1; \
	  if grep -q '^stage: finished$$' $(FLOW_DIR)/reports/port_patch.txt; then \
	    echo "note: the process ended with exit status $$status after it finished" >> $(FLOW_DIR)/reports/port_patch.txt; \
	  else \
	    echo "FAILED: the stage stopped in the state above (exit status $$status, see its log); the database named above is handed on" \
	      >> $(FLOW_DIR)/reports/port_patch.txt; fi; \
	  echo "port-register patch stopped (exit status $$status); the best database so far is handed on"; }

# the last setup and slew misses, mended by threshold voltage on the routed wires (no new route)
$(STAMP_DIR)/eco_vt: flow/eco_vt.tcl flow/setup.tcl constraints/leaf_lb_func.sdc $(FLOW_DIR)/port_patch.odb FORCE
	+@$(call stamp,THREADS)

$(FLOW_DIR)/eco_vt.odb: $(STAMP_DIR)/eco_vt
	CORNERS=slow VT_IN=$(FLOW_DIR)/port_patch.odb VT_SPEF=$(FLOW_DIR)/port_patch.spef VT_OUT=$@ \
	  $(call openroad,flow/eco_vt.tcl,eco_vt)

# the last hold misses, mended by threshold voltage on the routed wires (no new route): the fast
# corner lists the LVT cells on hold paths under 8 ps, and the slow corner swaps to RVT those that
# keep 40 ps of setup
$(STAMP_DIR)/eco_vt_hold: flow/eco_vt_hold.tcl flow/setup.tcl constraints/leaf_lb_func.sdc $(FLOW_DIR)/eco_vt.odb FORCE
	+@$(call stamp,THREADS)

$(FLOW_DIR)/eco_vt_hold.odb: $(STAMP_DIR)/eco_vt_hold
	HOLD_VT_STEP=find CORNERS=fast VT_IN=$(FLOW_DIR)/eco_vt.odb VT_SPEF=$(FLOW_DIR)/port_patch.spef \
	  HOLD_VT_LIST=$(FLOW_DIR)/eco_vt_hold_cells.txt $(call openroad,flow/eco_vt_hold.tcl,eco_vt_hold_find)
	HOLD_VT_STEP=swap CORNERS=slow VT_IN=$(FLOW_DIR)/eco_vt.odb VT_SPEF=$(FLOW_DIR)/port_patch.spef \
	  HOLD_VT_LIST=$(FLOW_DIR)/eco_vt_hold_cells.txt VT_OUT=$@ $(call openroad,flow/eco_vt_hold.tcl,eco_vt_hold_swap)
	HOLD_VT_STEP=find CORNERS=fast VT_IN=$@ VT_SPEF=$(FLOW_DIR)/port_patch.spef \
	  HOLD_VT_LIST=$(FLOW_DIR)/eco_vt_hold_left.txt $(call openroad,flow/eco_vt_hold.tcl,eco_vt_hold_check)

# the hold misses that no flavour change mends get delay buffers ahead of their endpoints, and
# only the new nets are routed: the fast corner lists the endpoints under 3 ps in each mode, the
# slow corner buffers those whose setup allows it, and each mode is then checked at every corner
# against the clock wires recorded before the route. Violations that its route leaves go to the
# repair stage, which takes the wires off no recorded clock net.
$(STAMP_DIR)/hold_patch: flow/eco_hold_patch.tcl flow/drc_repair.tcl flow/clock_wires.tcl flow/setup.tcl constraints/leaf_lb_func.sdc constraints/leaf_lb_shift.sdc \
  $(FLOW_DIR)/eco_vt_hold.odb FORCE
	+@$(call stamp,THREADS HOLD_PATCH_CHECKS)

HOLD_PATCH_MODES    := func shift
HOLD_PATCH_CHECKS   := func:fast func:typical func:slow shift:fast shift:typical shift:slow
HOLD_PATCH_CLOCKS   := $(FLOW_DIR)/hold_patch_clocks.txt
HOLD_PATCH_ARRIVALS := $(FLOW_DIR)/hold_patch_arrivals

$(FLOW_DIR)/hold_patch.odb: $(STAMP_DIR)/hold_patch
	for mode in $(HOLD_PATCH_MODES); do \
	  HOLD_PATCH_STEP=find HOLD_PATCH_MODE=$$mode CORNERS=fast PATCH_IN=$(FLOW_DIR)/eco_vt_hold.odb \
	    PATCH_SPEF=$(FLOW_DIR)/port_patch.spef HOLD_PATCH_LIST=$(FLOW_DIR)/hold_patch_endpoints_$$mode.txt \
	    HOLD_PATCH_ARRIVALS=$(HOLD_PATCH_ARRIVALS) \
	    $(call openroad,flow/eco_hold_patch.tcl,hold_patch_find_$$mode) || exit 1; \
	done
	rm -f $(FLOW_DIR)/hold_patch_drc.odb
	( HOLD_PATCH_STEP=insert HOLD_PATCH_MODE=func CORNERS=slow PATCH_IN=$(FLOW_DIR)/eco_vt_hold.odb \
	  PATCH_SPEF=$(FLOW_DIR)/port_patch.spef HOLD_PATCH_CLOCKS=$(HOLD_PATCH_CLOCKS) HOLD_PATCH_ARRIVALS=$(HOLD_PATCH_ARRIVALS) \
	  HOLD_PATCH_LIST="$(foreach mode,$(HOLD_PATCH_MODES),$(FLOW_DIR)/hold_patch_endpoints_$(mode).txt)" \
	  PATCH_OUT=$@ PATCH_SPEF_OUT=$(FLOW_DIR)/hold_patch.spef $(call openroad,flow/eco_hold_patch.tcl,hold_patch_insert) ) || { \
	  test -s $(FLOW_DIR)/hold_patch_drc.odb || exit 1; \
	  $(call drc_repair,$(FLOW_DIR)/hold_patch_drc.odb,$(FLOW_DIR)/reports/hold_patch_drc.rpt,$@,$(FLOW_DIR)/hold_patch.spef,slow,$(HOLD_PATCH_CLOCKS)); }
	failed=0; for check in $(HOLD_PATCH_CHECKS); do \
	  mode=$${check%%:*}; corner=$${check#*:}; \
	  ( HOLD_PATCH_STEP=check HOLD_PATCH_MODE=$$mode CORNERS=$$corner PATCH_IN=$@ PATCH_SPEF=$(FLOW_DIR)/hold_patch.spef \
	    HOLD_PATCH_CLOCKS=$(HOLD_PATCH_CLOCKS) HOLD_PATCH_ARRIVALS=$(HOLD_PATCH_ARRIVALS) $(call openroad,flow/eco_hold_patch.tcl,hold_patch_check_$${mode}_$$corner) ) || failed=1; \
	done; exit $$failed

# fill, views and GDS
# the fakeregfile macros have no layout, so their cells stay empty in the GDS.
FINAL_DIR := $(FLOW_DIR)/final
KIT_LEFS  := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

finish: $(FINAL_DIR)/$(DESIGN).gds

$(STAMP_DIR)/finish: flow/finish.tcl flow/setup.tcl constraints/leaf_lb_func.sdc constraints/leaf_lb_shift.sdc \
  $(FLOW_DIR)/hold_patch.odb $(FINISH_IN) FORCE
	+@$(call stamp,THREADS CORNERS FINISH_IN)

$(FINAL_DIR)/$(DESIGN).odb: $(STAMP_DIR)/finish
	$(call openroad,flow/finish.tcl,finish)
	cp constraints/leaf_lb_func.sdc constraints/leaf_lb_shift.sdc $(FINAL_DIR)/
	cp $(FLOW_DIR)/hold_patch.spef $(FINAL_DIR)/$(DESIGN).spef

$(STAMP_DIR)/gds: $(FINAL_DIR)/$(DESIGN).odb FORCE
	+@$(call stamp,)

$(FINAL_DIR)/$(DESIGN).gds: $(STAMP_DIR)/gds
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FINAL_DIR)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --lef-files $(FINAL_DIR)/klayout_tech.lef $(KIT_LEFS) \
	  --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

# overview picture of the final layout, for the README
OVERVIEW_PNG ?= $(FLOW_DIR)/reports/overview.png

.PHONY: overview
overview: $(FINAL_DIR)/$(DESIGN).odb scripts/overview_image.py
	$(or $(PYTHON_EXE),python3) scripts/overview_image.py --def $(FINAL_DIR)/$(DESIGN).def \
	  --lef $(filter %fakeregfile_128x64.lef %fakeregfile_64x64.lef,$(KIT_LEFS)) --png $(OVERVIEW_PNG)

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.done $(FLOW_DIR)/pdn $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/logs \
	  $(FLOW_DIR)/reports $(FLOW_DIR)/final $(STAMP_DIR)

# tests and sign-off
SIGNOFF_CONFIG := signoff/leaf_lb.toml
CI_DIR ?= build/ci

.PHONY: bench ci ci-flow signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# CI places without timing weights or timing repair (see flow/place.tcl), so that it stays short,
# and runs the bench beside the flow.
ci:
	$(MAKE) -j2 bench ci-flow

# the committed bump map must be the one that the power grid was built for
ci-flow: export PLACE_QUICK := 1
ci-flow: place
	cmp $(FLOW_DIR)/pdn/sources.toml signoff/leaf_lb.bumps.toml
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb --out $(CI_DIR)/early
	$(MAKE) check-floorplan check-floorplan-selftest

# SIGNOFF_ARGS=--record adds the run's figures to runs/signoff.csv. The own checks run whatever
# the command's verdict, and the target fails if either failed.
SIGNOFF_ARGS ?=
# The hand-off views follow sign-off, since the grid report reads its power and drop.
signoff: finish
	cmp $(FLOW_DIR)/pdn/sources.toml signoff/leaf_lb.bumps.toml
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	  $(MAKE) -k own-checks || status=1; \
	  $(MAKE) -k -j3 views views-check || status=1; exit $$status

include checks.mk
include views.mk
