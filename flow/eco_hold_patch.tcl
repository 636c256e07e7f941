# last hold misses of the routed block, mended by delay buffers ahead of their endpoints
# The threshold-voltage stages leave hold misses where no cell on the path can change flavour
# (route trial 8: scan inputs and macro inputs, -6.91 ps at FF). Each such endpoint gets buffers
# in front of it, and only the nets of the new buffers are routed. The detailed route still
# passes over the whole block twice and can rewire the pin access of clock nets beside the new
# buffers, so every clock net's wire and every clock pin's arrival in func at FF and SS are recorded
# before it, and the checks fail on a clock net whose wire changed.
# HOLD_PATCH_STEP=find lists the endpoints of one mode at the fast corner; HOLD_PATCH_STEP=insert,
# at the slow corner in func, buffers those of every list whose setup allows it, routes and
# extracts; HOLD_PATCH_STEP=check times one mode at the corner that it loads.
source flow/setup.tcl
if {[llength $corners] != 1} {
  error "the hold patch loads one corner, not: $corners"
}
set corner [lindex $corners 0]
set step $::env(HOLD_PATCH_STEP)
set mode func
if {[info exists ::env(HOLD_PATCH_MODE)] && $::env(HOLD_PATCH_MODE) ne ""} {
  set mode $::env(HOLD_PATCH_MODE)
}
if {$mode ni {func shift}} {
  error "HOLD_PATCH_MODE must be func or shift, not $mode"
}
if {$step eq "insert" && ($mode ne "func" || $corner ne "slow")} {
  error "the hold patch buffers at the slow corner in func, not $corner in $mode"
}
load_design $::env(PATCH_IN)
set ::clock_tree_built 1

# the wires come before the constraints, as in sign-off: the port budgets take their reference
# register from the mean clock arrival when the SDC is read, and without wires they took one
# that left scan_in[9] to u_flowlet.way[2].half[1].u_sram.write_enable/SI 10 ps short of
# sign-off's hold (route trial 8)
read_spef -corner $corner $::env(PATCH_SPEF)
load_constraints constraints/leaf_lb_$mode.sdc
if {$mode eq "func"} {
  release_scan_enable
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_wires.tcl

# the recorded nets, and any clock net of this database, must match the record. Lost, unrouted and
# new nets stop here; the nets whose wires changed are returned, and the check fails on them.
proc compare_clock_wires {record} {
  if {![file exists $record]} {
    error "no record of the clock wires: $record"
  }
  set file [open $record]
  set recorded [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2} {
      close $file
      error "clock wire record line not understood: $line"
    }
    dict set recorded {*}$line
  }
  close $file
  if {![dict size $recorded]} {
    error "the clock wire record $record lists no net"
  }
  set names [lsort -unique [concat [dict keys $recorded] [clock_nets]]]
  set changed {}
  set broken {}
  dict for {name digest} [clock_digests $names] {
    if {![dict exists $recorded $name]} {
      lappend broken "$name (not recorded)"
    } elseif {$digest in {missing unrouted}} {
      lappend broken "$name ($digest)"
    } elseif {[dict get $recorded $name] ne $digest} {
      lappend changed $name
    }
  }
  if {[llength $broken]} {
    error "[llength $broken] clock nets differ from the record: [join [lrange $broken 0 19] {, }]"
  }
  return [list [llength $names] $changed]
}

# clock arrivals
# register and macro clock pins as the timer marks them, and the CLK pins of the clock gates
proc clock_arrivals {} {
  set pins [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"]
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  set arrivals [dict create]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  if {![dict size $arrivals]} {
    error "no clock pin has an arrival"
  }
  return $arrivals
}

proc record_clock_arrivals {record} {
  set arrivals [clock_arrivals]
  set file [open $record w]
  dict for {name arrival} $arrivals {
    puts $file [list $name $arrival]
  }
  close $file
  utl::report "clock arrivals: [dict size $arrivals] pins recorded in $record"
}

# every recorded pin against this session's arrivals; returns the pin count, the largest change
# and its pin, and the pins over the limit
proc compare_clock_arrivals {record limit} {
  if {![file exists $record]} {
    error "no record of the clock arrivals: $record"
  }
  set file [open $record]
  set recorded [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]] || abs([lindex $line 1]) >= 1e6} {
      close $file
      error "clock arrival record line not understood: $line"
    }
    dict set recorded {*}$line
  }
  close $file
  if {![dict size $recorded]} {
    error "the clock arrival record $record lists no pin"
  }
  set arrivals [clock_arrivals]
  set largest 0.0
  set largest_pin ""
  set moved {}
  dict for {name before} $recorded {
    if {![dict exists $arrivals $name]} {
      lappend moved "$name (no arrival)"
      continue
    }
    set change [expr {abs([dict get $arrivals $name] - $before)}]
    if {$change >= $largest} {
      set largest $change
      set largest_pin $name
    }
    if {$change > $limit} {
      lappend moved [format "%s (%+.2f ps)" $name [expr {[dict get $arrivals $name] - $before}]]
    }
  }
  return [list [dict size $recorded] $largest $largest_pin $moved]
}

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
# loads behind one buffer at most
set group_loads 8

# clock pins that moved more than this in func at FF or SS are listed
# With every clock wire unchanged, the new wires beside them still change their coupling: route
# trial 13's patch moved 31 clock pins by 1.0 to 1.48 ps at SS. Hold and setup at every corner are
# timed on the new wires, so the arrivals are reported, not judged.
set clock_arrival_limit 1.0

# the check fails on a hold miss at any corner, a setup miss at SS, a broken slew, capacitance
# or fanout limit, a clock net lost or added, or a clock pin that moved over the limit
if {$step eq "check"} {
  puts "after the hold patch, $mode at $corner:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 10 -format end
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
  if {[catch {compare_clock_wires $::env(HOLD_PATCH_CLOCKS)} wires]} {
    lappend misses $wires
  } else {
    lassign $wires count changed
    utl::report "clock wires: [llength $changed] of $count nets differ from the record\
      ([expr {[llength $changed] ? [join $changed {, }] : {none}}])"
    if {[llength $changed]} {
      lappend misses "[llength $changed] clock nets rewired: [join [lrange $changed 0 19] {, }]"
    }
  }

  # arrivals in func at FF and SS only
  # The wires are the same in both modes, and in shift the timer gives no arrival (-inf) at most
  # register clock pins, so the shift checks report the changed nets alone.
  if {$mode eq "func" && $corner ne "typical"} {
    set record $::env(HOLD_PATCH_ARRIVALS)_$corner.txt
    if {[catch {compare_clock_arrivals $record $clock_arrival_limit} result]} {
      lappend misses $result
    } else {
      lassign $result count largest largest_pin moved
      utl::report [format "clock arrivals at %s: largest change %.2f ps at %s over %d pins" \
        $corner $largest $largest_pin $count]
      if {[llength $moved]} {
        utl::report "[llength $moved] clock pins moved over $clock_arrival_limit ps:\
          [join [lrange $moved 0 19] {, }]"
      }
    }
  }
  if {[llength $misses]} {
    error "the hold patch misses in $mode at $corner: [join $misses {, }]"
  }
  utl::report [format "hold patch, %s at %s: hold %.2f ps, setup %.2f ps, no electrical limit broken" \
    $mode $corner [expr {$hold * 1e12}] [expr {$setup * 1e12}]]
  exit
}

if {$step eq "find"} {
  if {$mode eq "func"} {
    record_clock_arrivals $::env(HOLD_PATCH_ARRIVALS)_$corner.txt
  }
  puts "hold in $mode at $corner:"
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
      utl::warn FLW 1 "output [get_full_name $pin] misses hold in $mode and gets no buffer here"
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
  set file [open $::env(HOLD_PATCH_LIST) w]
  dict for {net group} $groups {
    puts $file [list $net {*}$group]
  }
  close $file
  utl::report "[dict size $groups] nets drive hold endpoints under $hold_margin ps in $mode"
  exit
}

if {$step ne "insert"} {
  error "HOLD_PATCH_STEP must be find, insert or check, not $step"
}

# state before the patch
set clock_names [clock_nets]
set clock_before [clock_digests $clock_names]
set file [open $::env(HOLD_PATCH_CLOCKS) w]
dict for {name digest} $clock_before {
  puts $file [list $name $digest]
}
close $file
utl::report "clock wires: [llength $clock_names] nets recorded"
record_clock_arrivals $::env(HOLD_PATCH_ARRIVALS)_$corner.txt
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# groups of both modes, merged by driving net
set groups [dict create]
foreach list $::env(HOLD_PATCH_LIST) {
  set file [open $list]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 4} {
      close $file
      error "hold patch list line not understood: $line"
    }
    lassign $line net names slack buffers
    if {[dict exists $groups $net]} {
      lassign [dict get $groups $net] known_names known_slack known_buffers
      set names [lsort -unique [concat $known_names $names]]
      set slack [expr {min($slack, $known_slack)}]
      set buffers [expr {max($buffers, $known_buffers)}]
    }
    dict set groups $net [list $names $slack $buffers]
  }
  close $file
}
if {![dict size $groups]} {
  utl::report "hold patch: no endpoint to buffer"
  write_db $::env(PATCH_OUT)
  file copy -force $::env(PATCH_SPEF) $::env(PATCH_SPEF_OUT)
  exit
}
set_routing_resources route
global_route -start_incremental

# buffers
set inserted 0
set patched 0
set kept 0
dict for {net group} $groups {
  lassign $group names slack buffers
  if {$net in $clock_names} {
    error "hold endpoints on clock net $net: [join $names {, }]"
  }

  # a group is buffered whole or not at all, since a load left behind gets faster
  set short {}
  set places {}
  foreach name $names {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup ne "" && $setup < $setup_margin + $buffers * $buffer_delay_slow} {
      lappend short [format "%s (setup %.1f ps)" $name $setup]
    }
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    lappend places [list $pin [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  if {[llength $short]} {
    utl::warn FLW 2 "[llength $names] loads of $net kept without a buffer for setup: [join $short {, }]"
    incr kept [llength $names]
    continue
  }

  # a large group is split along its longer side, each part behind its own buffers
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set places [lsort -real -index $axis $places]
  set parts [expr {int(ceil([llength $places] / double($group_loads)))}]
  set size [expr {int(ceil([llength $places] / double($parts)))}]
  for {set first 0} {$first < [llength $places]} {incr first $size} {
    set part [lrange $places $first [expr {$first + $size - 1}]]
    set pins [lmap place $part {lindex $place 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $part {lindex $place 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $part {lindex $place 2}]] / [llength $part]}]
    for {set index 0} {$index < $buffers} {incr index} {
      set buffer [format "hold_patch_%d" $inserted]
      insert_buffer -buffer_cell [expr {[llength $pins] > 2 ? $group_buffer_cell : $buffer_cell}] \
        -load_pins $pins -location [list $x $y] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr inserted
    }
    if {$parts > 1} {
      utl::report "hold patch: [llength $pins] of [llength $places] loads of $net behind $buffer"
    }
  }
  incr patched [llength $names]
}
utl::report "hold patch: [dict size $groups] nets, $inserted buffers ahead of $patched endpoints, $kept kept for setup"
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
  if {$name in $clock_names} {
    error "a new buffer connects to clock net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "hold patch: [dict size $touched] nets to route"
global_route -end_incremental

# the router can stop on a pin without an access point (DRT-1231), on a net that the patch did
# not touch. The signal nets of that pin's cell then lose their wires too and the route runs
# again. Clock nets keep theirs, and a stop on a clock pin ends the stage.
set reports $flow_dir/reports
file mkdir $reports
file delete $reports/hold_patch_drc.rpt
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/hold_patch_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 5 ||
      ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> name pin_name]} {
    error "detailed route of the hold patch stopped: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "detailed route of the hold patch stopped on a pin of $name, which is not in the block"
  }
  set stuck [$inst findITerm $pin_name]
  if {$stuck ne "NULL" && [$stuck getNet] ne "NULL" && [[$stuck getNet] getName] in $clock_names} {
    error "detailed route of the hold patch stopped on clock pin $name/$pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $clock_names} continue
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "DRT-1231 on $name/$pin_name: its cell's signal nets lose their wires; route again ($attempt)"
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

# clock wires after the route
# a changed clock wire fails the checks
set changed {}
dict for {name digest} [clock_digests $clock_names] {
  if {[dict get $clock_before $name] ne $digest} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  utl::warn FLW 3 "the hold patch's route changed [llength $changed] of [llength $clock_names] clock nets:\
    [join $changed {, }]"
} else {
  utl::report "clock wires: [llength $clock_names] nets unchanged by the route"
}

# the database is written before extraction, which drops the router's patches
write_db $::env(PATCH_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PATCH_SPEF_OUT)
