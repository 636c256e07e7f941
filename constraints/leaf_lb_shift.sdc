# scan_clk
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock-tree slew
# the same tree as in func, held to the specification's 60 ps at every pin and corner
set_max_transition -clock_path 60 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so their delays carry 10% in place of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# test controls
# test_mode is high for the whole test, so both reset synchronizers pass their input straight
# through
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift: every flop takes its scan input and every clock gate
# is open, the AXI divider's too, so all registers run on scan_clk
set_case_analysis 1 [get_ports scan_en]

# drive and load
# the top drives clk like every other input, so its tree starts with a root buffer at the pin
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan ports
# the chip's test controller drives and samples the chains from across the die, so each side
# gets 40% of the scan period
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports
# the neighbours shift on the same clock, so these ports keep their func budgets against
# scan_clk; in shift they reach only the macros' inputs and the gated ready and valid outputs
set_input_delay {*}$scan_outside -max 400 [get_ports -filter "direction == input" prs_*]
set_input_delay {*}$scan_outside -min 0 [get_ports -filter "direction == input" prs_*]
set_output_delay {*}$scan_outside -max 400 [get_ports -filter "direction == output" prs_*]
set_output_delay {*}$scan_outside -min 0 [get_ports -filter "direction == output" prs_*]
set_output_delay {*}$scan_outside -max 400 [get_ports tm_*]
set_output_delay {*}$scan_outside -min 0 [get_ports tm_*]
set_input_delay {*}$scan_outside -max 490 [get_ports ul_*]
set_input_delay {*}$scan_outside -min 0 [get_ports ul_*]
set_input_delay {*}$scan_outside -max 400 [get_ports {clk_axi_en bist_start}]
set_input_delay {*}$scan_outside -min 0 [get_ports {clk_axi_en bist_start}]
set_output_delay {*}$scan_outside -max 400 [get_ports {bist_done bist_fail}]
set_output_delay {*}$scan_outside -min 0 [get_ports {bist_done bist_fail}]
set_input_delay {*}$scan_outside -max 890 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$scan_outside -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$scan_outside -max 890 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$scan_outside -min 0 [get_ports -filter "direction == output" axi_*]

# resets
# the input delay only ties the asynchronous resets to the clock's ideal edge
set reset_ports [get_ports {rst_n rst_axi_n}]
set_input_delay -clock scan_clk 0 $reset_ports
# with the synchronizers bypassed, rst_n and rst_axi_n reach every register's reset logic and the
# ready and valid outputs directly; the tester holds them steady while the chains shift, so half
# the scan period bounds them
set_max_delay -ignore_clock_latency 5000 -from $reset_ports
# an asynchronous edge has no hold requirement
set_false_path -hold -from $reset_ports
