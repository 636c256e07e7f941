source flow/setup.tcl
load_design $flow_dir/cts.odb
set ::clock_tree_built 1

# wires before constraints, as in sign-off
# the port budgets take their reference register from the mean clock arrival when the SDC is
# read. The global router reads the clocks too (without them route trial 9's tree database
# routed to 711,021 um against 709,233 um), so the constraints come before it, on placement
# estimates.
estimate_parasitics -placement
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable
set reports $flow_dir/reports
set block [ord::get_db_block]

# clock rules
# with the tree's double-spacing rules on its root nets, the router's congestion rounds kept
# dropping one rule after another (GRT-0273) and never ended. The clock nets are routed at
# default width and spacing.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "non-default rules taken off $ruled nets"

# global route
set_routing_resources route

# the router stops on overflow (GRT-0116). ALLOW_CONGESTION=1 lets a trial go on and write the
# database over an overflowing route, so that its hot spots can be read. Each rip-up iteration
# takes minutes on a congested design, so such a trial may also set CONGESTION_ITERATIONS lower.
set congestion {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
set iterations 30
if {[info exists ::env(CONGESTION_ITERATIONS)]} {
  set iterations $::env(CONGESTION_ITERATIONS)
}
global_route -congestion_iterations $iterations -verbose -congestion_report_file $reports/grt_congestion.rpt \
  {*}$congestion

# design repair on the global routes
estimate_parasitics -global_routing
repair_design
global_route -start_incremental

# register outputs
# a scan register (SDFHx1, the kit's weakest drive) can sit at one end of a long net whose
# position costs the placer nothing: route trial 7's quant_shift_replica[18] drove 8 loads 47 um
# away, 183 ps of slew at the slow corner on placement wires, 225 ps after the detailed route and
# 332 ps after the ECO's route took another path, against the 320 ps limit. A register whose
# output reaches a load above 150 ps on the global routes (less than half the limit, so that a
# detour of 1.8 times stays under it) drives a BUFx4f beside it, which drives the net.
set buffered 0
foreach inst [get_cells -filter "ref_name =~ SDFH*"] {
  set output [get_pins -quiet [get_full_name $inst]/QN]
  if {$output eq ""} continue
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} continue
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= 150.0} continue
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -net [get_full_name $net] -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name register_drive_$buffered -net_name register_drive_net_$buffered \
    -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  incr buffered
}
utl::report "$buffered register outputs over 150 ps drive a buffer"

detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $reports/grt_congestion_design.rpt

# timing repair on the global routes
# on a route that still overflows, the detours make the wire estimates meaningless (route trial 3:
# -620 ps on 5,049 endpoints, and repair made no pass in ten minutes). GRT_REPAIR_TIMING=0 leaves
# timing to the repair on extracted wires after detailed routing.
if {![info exists ::env(GRT_REPAIR_TIMING)] || $::env(GRT_REPAIR_TIMING)} {
  unset_dont_use *_ASAP7_75t_SL
  # route trial 6's detailed route came out 49 ps below this repair's estimate at the age-bit
  # read (-26.7 ps estimated, -75.8 ps extracted), so repair aims 15 ps above zero.
  repair_timing -setup -setup_margin 15 -max_passes 50
  repair_timing -hold -hold_margin 6 -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/grt_congestion_repair.rpt
}

# clock slew and port-register leaves on the last global route (flow/clock_repair.tcl,
# flow/port_clocks.tcl)
# the tree stage mended and balanced the tree on its own global route, before its timing repair
# moved cells and this stage routed the block afresh. On the tree stage's trial database a fresh
# global route read 72.2 ps on a net that the tree stage had left at 57.5 ps, and spread the
# port-register leaves over 31.6 ps at SS, where the tree stage had left 18.9 ps. The detailed
# route follows these routes, so the tree is mended and balanced again on them.
source flow/port_clocks.tcl
set ::clock_repair_route $congestion
utl::report "clock nets on the last global route"
report_clock_levels
repair_clock_slew 40.0 6
set reroute {
  detailed_placement
  global_route -end_incremental {*}$congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set estimate {
  global_route -end_incremental {*}$congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L}
estimate_parasitics -global_routing
global_route -start_incremental
balance_port_leaves core_clk BUFx4_ASAP7_75t_L $leaf_sizes 40.0 4 $reroute $estimate
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $reports/grt_congestion_clock.rpt
estimate_parasitics -global_routing
utl::report "clock nets after the slew repair and the port-register balance"
report_clock_levels

# timing repair after the balance
# the balance delays nearly every port-register leaf to the latest one, after the repair above, and
# the last route moves other wires as well. The scratch route of route trial 16's tree on these
# margins stood at +14.98 ps after that repair and at -169.50 ps at the stage's end, on a path
# from a port register to a changed-bit row gate. Repair leaves the clock nets alone.
if {![info exists ::env(GRT_REPAIR_TIMING)] || $::env(GRT_REPAIR_TIMING)} {
  puts "before the repair after the balance:"
  report_worst_slack -max
  report_worst_slack -min
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # the balance's resizes leave the estimator with nets it holds as stale, and repair then stops
  # at once with EST-0104 (the run of f2e50f6). A fresh estimate on placement and then on the
  # global routes comes first, and a repair that still stops is reported and the stage goes on.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {[catch {
    repair_design
    repair_timing -setup -setup_margin 15 -max_passes 50
    repair_timing -hold -hold_margin 6 -max_buffer_percent 20
  } message]} {
    utl::warn FLW 8 "the repair after the balance stopped: $message"
  }

  # only new and resized cells move, so that the balanced leaves stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/grt_congestion_final.rpt
  estimate_parasitics -global_routing
  dict for {root times} [port_register_groups core_clk] {
    utl::report [format "port registers behind %s after the repair: %d, %.1f to %.1f ps" $root \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
check_placement -verbose
write_db $flow_dir/grt.odb

# M7 bands
# a guide that lies wholly inside a band would put a wire where the chip top runs its buses.
set m7 [[$block getTech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set intrusions 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m7} continue
    set box [$guide getBox]
    foreach band $bands {
      if {[$box xMin] >= [lindex $band 0] && [$box xMax] <= [lindex $band 1]} {
        incr intrusions
        break
      }
    }
  }
}
utl::report "M7 guides inside the bands: $intrusions"

# reports
set counts [cell_counts]
set share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
estimate_parasitics -global_routing
utl::redirectFileBegin $reports/grt_timing.txt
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
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
utl::redirectFileEnd
utl::redirectFileBegin $reports/grt_clock.txt
source flow/port_clocks.tcl
report_clock_levels
dict for {root times} [port_register_groups core_clk] {
  utl::report [format "port registers behind %s: %d, %.1f to %.1f ps" $root [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
utl::redirectFileEnd
utl::redirectFileBegin $reports/grt_area.txt
report_design_area
utl::report [format "standard cells %d, logic cells %d, SLVT %d (%.1f%%)" [dict get $counts cells] \
  [dict get $counts logic] [dict get $counts slvt] $share]
utl::redirectFileEnd
if {$intrusions} {
  error "$intrusions M7 guides lie inside the bands"
}
if {$share > 25.0} {
  error [format "SLVT is %.1f%% of the cells" $share]
}
