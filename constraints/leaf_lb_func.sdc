# core_clk
create_clock -name core_clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
set axi_gate [get_cells -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
# the divider's clock gate passes every other core_clk pulse, as clk_axi_en allows, so its output
# rises on core edges 1 and 5 and falls on edge 2
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# clock-tree slew
# the specification's 60 ps holds at every pin of the tree, gates and macro clock pins included,
# and at every corner, so the tree is built to meet it at SS
set_max_transition -clock_path 60 [get_clocks {core_clk axi_clk}]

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
# test_mode only bypasses the reset synchronizers for scan, and is held low in func
set_case_analysis 0 [get_ports test_mode]
# scan_en selects the scan input of every flop and opens every clock gate, and is held low in func
set_case_analysis 0 [get_ports scan_en]

# drive and load
# the top drives clk like every other input, so its tree starts with a root buffer at the pin
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# parser, west
set_input_delay {*}$core_outside -max 400 [get_ports -filter "direction == input" prs_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" prs_*]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" prs_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" prs_*]

# traffic manager, east
set_output_delay {*}$core_outside -max 400 [get_ports tm_*]
set_output_delay {*}$core_outside -min 0 [get_ports tm_*]

# uplink reports, north
set_input_delay {*}$core_outside -max 490 [get_ports ul_*]
set_input_delay {*}$core_outside -min 0 [get_ports ul_*]

# clock controller
set_input_delay {*}$core_outside -max 400 [get_ports clk_axi_en]
set_input_delay {*}$core_outside -min 0 [get_ports clk_axi_en]

# BIST
# the chip's test controller sits beside the block, so these ports take the parser's budget
set_input_delay {*}$core_outside -max 400 [get_ports bist_start]
set_input_delay {*}$core_outside -min 0 [get_ports bist_start]
set_output_delay {*}$core_outside -max 400 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_done bist_fail}]

# scan ports
# they carry data only in shift, but scan_in still reaches the first flop of each chain and
# scan_out follows the last, so in func they keep the south edge's budget to stay constrained
set_input_delay {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# AXI4-Lite, south
set_input_delay {*}$axi_outside -max 890 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi_outside -max 890 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" axi_*]

# resets
# the input delay only ties the asynchronous resets to the clock's ideal edge
set reset_ports [get_ports {rst_n rst_axi_n}]
set_input_delay -clock core_clk 0 $reset_ports
# rst_n and rst_axi_n are asynchronous, so a bound replaces the clocked check on the way to the
# synchronizers and to the ready and valid outputs that they clear directly: 1000 ps, which leaves
# 600 ps inside the block for a parser or traffic manager output
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
# an AXI output keeps its own 890 ps budget on top of the same 600 ps inside the block
set_max_delay -ignore_clock_latency 1490 -from $reset_ports -to [get_ports -filter "direction == output" axi_*]
# an asynchronous edge has no hold requirement
set_false_path -hold -from $reset_ports
