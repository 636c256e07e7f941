# last hold misses of the routed block, mended by threshold voltage
# The whole-block route of the ECO moves clock wires, so the hold round's margin can fall short
# (route trial 8: -9.26 ps at FF on macro inputs and scan shifts after a 16 ps margin). An LVT cell
# on a hold path under 8 ps at FF becomes RVT, which shares its footprint and pins, so no wire
# moves. The margin also covers paths that miss at TT alone (route trial 8: -0.77 ps on one scan
# shift), since the flow times no typical corner.
# HOLD_VT_STEP=find lists them with the fast corner alone; HOLD_VT_STEP=swap, with the slow corner
# alone, swaps those whose every pin keeps the setup margin and writes the database.
source flow/setup.tcl
load_design $::env(VT_IN)
set ::clock_tree_built 1

# wires before constraints, as in sign-off
read_spef -corner [lindex $corners 0] $::env(VT_SPEF)
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable

set step $::env(HOLD_VT_STEP)
set list $::env(HOLD_VT_LIST)
set hold_margin 8.0
set setup_margin 40.0

if {$step eq "find"} {
  puts "hold at [lindex $corners 0]:"
  report_worst_slack -min
  report_tns -min
  set cells [dict create]
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  foreach end $ends {
    # the capturing register keeps its flavour: an RVT scan flop holds its SI 10.1 ps at FF
    # against about 5.5 ps for LVT (route trial 8)
    set points [lrange [get_property $end points] 0 end-1]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t)_L$} $master -> stem] || [string match ICG* $master]} continue
      if {[get_lib_cells -quiet */${stem}_R] eq ""} continue
      dict set cells [get_full_name $cell] 1
    }
  }
  set file [open $list w]
  puts $file [join [dict keys $cells] "\n"]
  close $file
  utl::report "[llength $ends] hold endpoints under $hold_margin ps, [dict size $cells] LVT cells on their paths"
  exit
}

if {$step ne "swap"} {
  error "HOLD_VT_STEP must be find or swap, not $step"
}
puts "setup at [lindex $corners 0] before:"
report_worst_slack -max
set file [open $list]
set names [split [string trim [read $file]] "\n"]
close $file
set swapped 0
set kept 0
foreach name $names {
  if {$name eq ""} continue
  set cell [get_cells $name]
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < $setup_margin} {
    incr kept
    continue
  }
  regexp {^(.*_ASAP7_75t)_L$} [get_property $cell ref_name] -> stem
  replace_cell $cell ${stem}_R
  incr swapped
}
# the session's own timing after replace_cell is not the extracted one (route trial 8 read
# -1,134 ps here, and +7.4 ps on the written database with its SPEF), so setup is judged by the
# next stage that reads the database
utl::report "hold threshold-voltage ECO: $swapped cells to RVT, $kept kept for setup under $setup_margin ps"
write_db $::env(VT_OUT)
