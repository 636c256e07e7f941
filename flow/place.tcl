source flow/setup.tcl
load_design $flow_dir/global_place.odb
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set quick [expr {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK)}]
set_routing_resources
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# design repair
estimate_parasitics -placement
repair_design

# timing repair
# setup is repaired at the slow corner on placement wires without SLVT, which only the stages
# after the clock tree may use. The run is bounded to the worst fifth of the negative slack.
if {!$quick} {
  repair_timing -setup -repair_tns 20 -max_passes 50
}

# detailed placement
detailed_placement
write_db $flow_dir/place.odb

# legality
check_placement -verbose
set core [$block getCoreArea]
set placed {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$macro getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$macro getName] overlaps [$other getName]"
    }
  }
  lappend placed $macro
}
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

# reports
set reports $flow_dir/reports
estimate_parasitics -placement
utl::redirectFileBegin $reports/place_timing.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew}
utl::redirectFileEnd
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
utl::redirectFileBegin $reports/place_area.txt
report_design_area
utl::report [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
utl::redirectFileEnd

# congestion
# a short global route of the placed design, allowed to overflow, gives the congestion estimate.
# CI's quick placement leaves it out: no check reads it, and it took 6.5 of CI's 22 minutes.
if {!$quick} {
  global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $reports/place_congestion.rpt
}

# picture
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set file [open $reports/place_boxes.txt w]
puts $file "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([string match SDFH* [$master getName]] ? "flop" : "cell")}]
  puts $file "$kind [microns [$inst getBBox]]"
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    puts $file "channel [microns [$blockage getBBox]]"
  }
}
foreach obstruction [$block getObstructions] {
  puts $file "band [microns [$obstruction getBBox]]"
}
close $file
