# last hold misses of the routed block, mended by delay buffers ahead of their endpoints
# The threshold-voltage stages leave hold misses where no cell on the path can change flavour
# (route trial 8: scan inputs and macro inputs, -6.91 ps at FF). Each such endpoint gets buffers
# in front of it, and only the nets of the new buffers are routed. The detailed route still
# passes over the whole block twice (about 20 minutes), but on route trial 8's database it moved
# no clock pin's arrival at FF by more than 0.26 ps (10,394 pins compared).
# HOLD_PATCH_STEP=find lists the endpoints with the fast corner alone; HOLD_PATCH_STEP=insert,
# with the slow corner alone, buffers those whose setup allows it, routes and extracts;
# HOLD_PATCH_STEP=check reports the result at the corner that it loads.
source flow/setup.tcl
if {[llength $corners] != 1} {
  error "the hold patch loads one corner, not: $corners"
}
load_design $::env(PATCH_IN)
set ::clock_tree_built 1

# the wires come before the constraints, as in sign-off: the port budgets take their reference
# register from the mean clock arrival when the SDC is read, and without wires they took one
# that left scan_in[9] to u_flowlet.way[2].half[1].u_sram.write_enable/SI 10 ps short of
# sign-off's hold (route trial 8)
read_spef -corner [lindex $corners 0] $::env(PATCH_SPEF)
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable
set step $::env(HOLD_PATCH_STEP)
set list $::env(HOLD_PATCH_LIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# margins
# a BUFx2 or BUFx4f in RVT adds at least 12.8 ps at FF and 30 to 45 ps at SS in the kit's
# tables; the hold count takes less and the setup test more, so that both err on the safe side.
# The hold margin covers the wires of the new nets.
set hold_margin 3.0
set hold_guard 10.0
set buffer_delay_fast 9.0
set buffer_delay_slow 45.0
set setup_margin 30.0
set buffer_cell BUFx2_ASAP7_75t_R
set group_buffer_cell BUFx4f_ASAP7_75t_R

# the check fails on a hold miss at either corner, a setup miss at SS, or a slew, capacitance
# or fanout limit broken
if {$step eq "check"} {
  set corner [lindex $corners 0]
  puts "after the hold patch at $corner:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 10 -format end
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set limits [utl::teeStringEnd]
  set misses {}
  set hold [sta::worst_slack_cmd min]
  if {$hold < 0} {
    lappend misses [format "hold %.2f ps" [expr {$hold * 1e12}]]
  }
  set setup [sta::worst_slack_cmd max]
  if {$corner eq "slow" && $setup < 0} {
    lappend misses [format "setup %.2f ps" [expr {$setup * 1e12}]]
  }
  if {[regexp {VIOLATED} $limits]} {
    lappend misses "electrical limits"
  }
  if {[llength $misses]} {
    error "the hold patch misses at $corner: [join $misses {, }]"
  }
  utl::report "hold patch at $corner: hold and setup met, no electrical limit broken"
  exit
}

if {$step eq "find"} {
  puts "hold at [lindex $corners 0]:"
  report_worst_slack -min
  report_tns -min

  # endpoints grouped by the net that drives them
  # a buffer ahead of one load takes that load's wire off the net, which makes the other loads
  # faster (route trial 8: a macro input from +3.0 to -4.1 ps), so every load of the net within
  # the guard of the margin is buffered with it
  # path ends go stale once pin slacks are asked for, so their endpoints are taken first
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    lappend endpoints [get_property $end endpoint]
  }
  set groups [dict create]
  foreach pin $endpoints {
    if {[get_property $pin is_port]} {
      utl::warn FLW 1 "output [get_full_name $pin] misses hold and gets no buffer here"
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[dict exists $groups [get_full_name $net]]} continue
    set pins {}
    set worst $hold_margin
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set slack [get_property $load slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin + $hold_guard} continue
      lappend pins [get_full_name $load]
      set worst [expr {min($worst, $slack)}]
    }
    set buffers [expr {int(ceil(($hold_margin - $worst) / $buffer_delay_fast))}]
    dict set groups [get_full_name $net] [list $pins [format %.2f $worst] $buffers]
  }
  set file [open $list w]
  dict for {net group} $groups {
    puts $file $group
  }
  close $file
  utl::report "[dict size $groups] nets drive hold endpoints under $hold_margin ps"
  exit
}

if {$step ne "insert"} {
  error "HOLD_PATCH_STEP must be find, insert or check, not $step"
}
set file [open $list]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![llength $lines]} {
  utl::report "hold patch: no endpoint to buffer"
  write_db $::env(PATCH_OUT)
  file copy -force $::env(PATCH_SPEF) $::env(PATCH_SPEF_OUT)
  exit
}
set_routing_resources
global_route -start_incremental

# state before the patch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# buffers
set inserted 0
set patched 0
set kept 0
foreach line $lines {
  lassign $line names slack buffers
  # a group is buffered whole or not at all, since a load left behind gets faster
  set pins {}
  set short {}
  foreach name $names {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup ne "" && $setup < $setup_margin + $buffers * $buffer_delay_slow} {
      lappend short [format "%s (setup %.1f ps)" $name $setup]
    }
    lappend pins $pin
  }
  if {[llength $short]} {
    utl::warn FLW 2 "[llength $names] loads kept without a buffer for setup: [join $short {, }]"
    incr kept [llength $names]
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter] / double($dbu)}]
    set y [expr {$y + [$box yCenter] / double($dbu)}]
  }
  set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  for {set index 0} {$index < $buffers} {incr index} {
    set buffer [format "hold_patch_%d" $inserted]
    insert_buffer -buffer_cell [expr {[llength $pins] > 2 ? $group_buffer_cell : $buffer_cell}] \
      -load_pins $pins -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    incr inserted
  }
  incr patched [llength $pins]
}
utl::report "hold patch: $inserted buffers ahead of $patched endpoints, $kept kept for setup"
if {!$inserted} {
  global_route -end_incremental
  write_db $::env(PATCH_OUT)
  file copy -force $::env(PATCH_SPEF) $::env(PATCH_SPEF_OUT)
  exit
}

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of the new cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "hold patch: [dict size $touched] nets to route"
global_route -end_incremental

# the router can stop on a pin without an access point (DRT-1231), on a net that the patch did
# not touch. The nets of that pin's cell then lose their wires too and the route runs again.
set reports $flow_dir/reports
file delete $reports/hold_patch_drc.rpt
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/hold_patch_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 5 ||
      ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
    error "detailed route of the hold patch stopped: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "detailed route of the hold patch stopped on a pin of $name, which is not in the block"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "DRT-1231 on $name: its nets lose their wires; route again ($attempt)"
}
set violations 0
if {[file exists $reports/hold_patch_drc.rpt]} {
  set file [open $reports/hold_patch_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
if {$violations} {
  write_db [file rootname $::env(PATCH_OUT)]_drc.odb
  error "$violations routing violations remain after the hold patch"
}

# the database is written before extraction, which drops the router's patches
write_db $::env(PATCH_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PATCH_SPEF_OUT)
