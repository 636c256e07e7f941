# last setup and slew misses of the routed block, mended by threshold voltage
# The kit's LVT, RVT and SLVT cells share footprints and pins, so a swap moves no wire and the
# hold round's extracted parasitics still hold. Each pass swaps the combinational cells of every
# path under the margin to SLVT, and the drivers of nets whose loads see too slow a slew.
# Registers and clock cells keep their flavour, so that no hold path starts faster.
source flow/setup.tcl
load_design $::env(VT_IN)
set ::clock_tree_built 1

# wires before constraints, as in sign-off
read_spef -corner [lindex $corners 0] $::env(VT_SPEF)
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable

unset_dont_use *_ASAP7_75t_SL
set block [ord::get_db_block]
set reports $flow_dir/reports
set margin 10.0
set slew_limit 300.0

proc faster {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} {
    return 0
  }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL)} $master]} {
    return 0
  }
  if {[get_lib_cells -quiet */${stem}_SL] eq ""} {
    return 0
  }
  replace_cell $inst ${stem}_SL
  return 1
}

puts "before:"
report_worst_slack -max
report_tns -max
# slew at the loads of slow nets
set swapped 0
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $slew_limit} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr swapped [faster [get_cells -of_objects $driver]]
  }
}
utl::report "threshold-voltage slew step: $swapped drivers to SLVT"

# setup paths under the margin
for {set pass 1} {$pass <= 8} {incr pass} {
  set count 0
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
      incr count [faster [get_cells -of_objects $pin]]
    }
  }
  utl::report "threshold-voltage pass $pass: $count cells to SLVT, [llength $ends] endpoints under $margin ps"
  incr swapped $count
  if {!$count} break
}
puts "after:"
report_worst_slack -max
report_tns -max
set counts [cell_counts]
utl::report [format "threshold-voltage ECO: %d cells to SLVT, SLVT %.1f%% of the cells" $swapped \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# register outputs within 5% of the slew limit
set registers {}
foreach inst [get_cells -filter "ref_name =~ SDFH*"] {
  set output [get_pins -quiet [get_full_name $inst]/QN]
  if {$output eq ""} continue
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} continue
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  lappend registers [list $worst [get_full_name $inst]]
}
set registers [lsort -real -decreasing -index 0 $registers]
set near 0
foreach entry $registers {
  if {[lindex $entry 0] > 304.0} {
    incr near
  }
}

utl::redirectFileBegin $reports/eco_vt_timing.txt
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -format end
puts [format "register outputs over 304 ps (95%% of the 320 ps limit) at a load: %d of %d" $near [llength $registers]]
foreach entry [lrange $registers 0 9] {
  puts [format "  %.1f ps  %s" {*}$entry]
}
utl::redirectFileEnd
utl::report [format "register outputs over 304 ps at a load: %d, worst %.1f ps at %s" $near {*}[lindex $registers 0]]
write_db $::env(VT_OUT)
