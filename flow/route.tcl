source flow/setup.tcl
load_design $flow_dir/grt.odb
set ::clock_tree_built 1
set reports $flow_dir/reports

# detailed route
# the route stops after DROUTE_ITERATIONS search-and-repair rounds (20 unless set). Route trial 15
# came down from 48,556 violations to 100 in its first 17 rounds, and its last ones took more than
# 30 rounds, so the stage writes route_dr.odb whatever is left, and the next stage hands any
# violations to the repair stage (flow/drc_repair.tcl), which routes the nets round each one
# again. The router writes its violations every fourth round (route_drc.rpt-N), so that where the
# last ones lie can be read while it runs.
set_routing_resources route
set iterations 20
if {[info exists ::env(DROUTE_ITERATIONS)]} {
  set iterations $::env(DROUTE_ITERATIONS)
}
file delete $reports/route_drc.rpt $flow_dir/route_dr.spef $reports/route_timing.txt $reports/route_area.txt \
  $reports/route_antennas.rpt
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $iterations -drc_report_iter_step 4 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
utl::report "detailed route: $violations violations after $iterations rounds at most"
write_db $flow_dir/route_dr.odb
if {$violations} {
  utl::report "the repair stage takes the $violations violations left"
  exit
}

# antennas
# ASAP7 has neither antenna rules nor a diode cell, so the check stands alone.
check_antennas -report_file $reports/route_antennas.rpt

# reports
set counts [cell_counts]
set share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
# the kit has one set of extraction rules. Its SPEF is read into each corner on its own, so that
# the fast corner is not timed on the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route_dr.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/route_dr.spef
}

# wires before constraints, as in sign-off
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable
utl::redirectFileBegin $reports/route_timing.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
utl::redirectFileEnd
utl::redirectFileBegin $reports/route_area.txt
report_design_area
utl::report [format "standard cells %d, logic cells %d, SLVT %d (%.1f%%)" [dict get $counts cells] \
  [dict get $counts logic] [dict get $counts slvt] $share]
utl::redirectFileEnd
