# port-register leaves, balanced again on the routed wires
# The tree and global-route stages balance the leaves of the port registers on global routes, and
# the detailed route then rewires the tree: on route trial 10's routed database
# the port registers spread over 42.3 ps at SS, where the global-route stage had left 21.5 ps on
# its own routes. This stage reads the extracted wires of the ECO's last round, at the slow corner in
# func, and moves each leaf toward one centre by the threshold-voltage flavour of its driver and
# of the buffer ahead of it. A flavour swap keeps the cell's footprint and pins, so no wire
# changes and the extracted wires still hold. Where that leaves too wide a spread, whole delay
# buffers are put in ahead of a leaf's driver or taken out, and only their nets are routed again
# and extracted. A new buffer's nets, which are short, have no wires until that route.
source flow/setup.tcl
source flow/port_clocks.tcl
source flow/clock_wires.tcl
if {$corners ne "slow"} {
  error "the port-register patch loads the slow corner alone, not: $corners"
}
load_design $::env(PATCH_IN)
set ::clock_tree_built 1
# the wires come before the constraints, as in sign-off (flow/eco_hold_patch.tcl)
read_spef -corner slow $::env(PATCH_SPEF)
load_constraints constraints/leaf_lb_func.sdc
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# own check's limit on the spread, what a round aims at, and the spread over which whole steps
# are tried. Whole steps aim at a wider spread, which the flavours then narrow: on route trial
# 10's routed database, steps alone that reached 24.6 ps took out 49 delay buffers and moved every
# port register by a step.
set limit 30.0
set goal 20.0
set again 25.0
set step_goal 27.0
set step 25.0
set delay_buffer BUFx4_ASAP7_75t_L
set slew_target 40.0
set slew_guard 50.0

# worst load slew of a net, or "untimed" for a net with loads and none of them timed
proc clock_load_slew {net} {
  set worst ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    set worst [expr {$worst eq "" ? $slew : max($worst, $slew)}]
  }
  if {$worst eq ""} {
    return [expr {$loads ? "untimed" : 0.0}]
  }
  return $worst
}

# leaf name -> {mean earliest latest} of its port registers
proc leaf_arrivals {} {
  set times [dict create]
  foreach entry [port_register_arrivals core_clk] {
    lassign $entry inst net root arrival
    dict lappend times [$net getName] $arrival
  }
  set leaves [dict create]
  dict for {name list} $times {
    dict set leaves $name [list [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
  }
  return $leaves
}

proc spread_text {leaves} {
  set lows [lmap {name entry} $leaves {lindex $entry 1}]
  set highs [lmap {name entry} $leaves {lindex $entry 2}]
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  return [list [expr {$high - $low}] [format "%d leaves, %.1f to %.1f ps, spread %.1f ps" \
    [dict size $leaves] $low $high [expr {$high - $low}]]]
}

# delay buffers that an earlier balance stacked ahead of a leaf's driver, each on a net of its own
proc removable_delays {name} {
  global block
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set count 0
  if {[string match port_leaf_delay_* [$driver getName]]} {
    set buffer $driver
  } else {
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getITerms]] != 2} {
      return 0
    }
    set buffer [[$net getFirstOutput] getInst]
  }
  while {[string match port_leaf_delay_* [$buffer getName]]} {
    incr count
    set net [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] != 2} break
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set buffer [$output getInst]
  }
  return $count
}

# whole steps for each leaf toward a centre: the centre is the one that brings the predicted
# spread under the step goal with the fewest buffers put in or taken out, or else the smallest
# spread. A leaf gets at most one new buffer a round.
proc plan_steps {leaves step} {
  set limits [dict create]
  dict for {name entry} $leaves {
    dict set limits $name [removable_delays $name]
  }
  set means [lmap {name entry} $leaves {lindex $entry 0}]
  set first [expr {floor([tcl::mathfunc::min {*}$means])}]
  set last [expr {ceil([tcl::mathfunc::max {*}$means])}]
  set best ""
  for {set centre $first} {$centre <= $last} {set centre [expr {$centre + 0.5}]} {
    set low ""
    set high ""
    set cost 0
    set steps [dict create]
    dict for {name entry} $leaves {
      lassign $entry mean earliest latest
      set count [expr {round(($centre - $mean) / $step)}]
      set count [expr {max(-[dict get $limits $name], min(1, $count))}]
      dict set steps $name $count
      incr cost [expr {abs($count)}]
      set shift [expr {$count * $step}]
      set low [expr {$low eq "" ? $earliest + $shift : min($low, $earliest + $shift)}]
      set high [expr {$high eq "" ? $latest + $shift : max($high, $latest + $shift)}]
    }
    set spread [expr {$high - $low}]
    set score [expr {$spread <= $::step_goal ? $cost : 1000 + $spread}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $centre $spread $steps]
    }
  }
  return [lrange $best 1 end]
}

proc leaf_mean {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$flavour]
}

proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

# flavours of a leaf's buffer driver, and of the buffer ahead of it where that drives it alone
# Swapping both between LVT, RVT and SLVT moved a leaf by about -10 to +19 ps on route trial 13's
# ECO database. The combination nearest the centre is kept, with the loads of both nets under the
# slew target or no slower than before. The cells swapped are returned with their old masters.
proc trim_leaf {name pins centre} {
  global block slew_target
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set cells [list $driver]
  set input [[$driver findITerm A] getNet]
  if {$input ne "NULL" && [llength [$input getITerms]] == 2 && [$input getFirstOutput] ne "NULL"} {
    set ahead [[$input getFirstOutput] getInst]
    if {[string match BUF* [[$ahead getMaster] getName]]} {
      lappend cells $ahead
    }
  }
  set originals [lmap cell $cells {[$cell getMaster] getName}]
  foreach master $originals {
    if {[flavour_master $master L] eq "NULL"} {
      return 0
    }
  }
  set slew_limit [expr {max($slew_target, [load_slew $net])}]
  set input_limit [expr {$input eq "NULL" ? 0.0 : max($slew_target, [load_slew $input])}]
  set combinations {{}}
  foreach cell $cells {
    set longer {}
    foreach combination $combinations {
      foreach flavour {L R SL} {
        lappend longer [concat $combination $flavour]
      }
    }
    set combinations $longer
  }
  set best $originals
  set best_error [expr {abs([leaf_mean $pins] - $centre)}]
  foreach combination $combinations {
    set masters {}
    foreach master $originals flavour $combination {
      set found [flavour_master $master $flavour]
      if {$found ne "NULL"} {
        lappend masters [$found getName]
      }
    }
    if {[llength $masters] != [llength $cells] || $masters eq $originals} continue
    foreach cell $cells master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    if {[load_slew $net] > $slew_limit} continue
    if {$input ne "NULL" && [load_slew $input] > $input_limit} continue
    set error [expr {abs([leaf_mean $pins] - $centre)}]
    if {$error < $best_error - 0.5} {
      set best $masters
      set best_error $error
    }
  }
  set changes {}
  foreach cell $cells master $best original $originals {
    $cell swapMaster [[ord::get_db] findMaster $master]
    if {$master ne $original} {
      lappend changes [list $cell $original]
    }
  }
  return $changes
}

# a cell is unchanged if it was there before with the same footprint and place, and is not one
# of the new buffers, which may take the name of a buffer that the round took out
proc unchanged {inst before made} {
  set name [$inst getName]
  return [expr {![dict exists $made $name] && [dict exists $before $name] &&
    [dict get $before $name] eq [list [footprint [[$inst getMaster] getName]] [$inst getLocation]]}]
}

proc route_touched {touched before made} {
  global block reports
  set locked {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst $before $made] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[unchanged $inst $before $made]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set count 0
  set routed {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr count
    lappend routed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "port-register patch: $count nets to route"
  global_route -end_incremental -allow_congestion

  # the router can stop on a pin without an access point (DRT-1231), on a net that the patch did
  # not touch: that pin's cell's nets then lose their wires too and the route runs again
  file delete $reports/port_patch_drc.rpt
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/port_patch_drc.rpt -droute_end_iter 20 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$message ne "DRT-1231" || $attempt == 5 ||
        ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
      error "detailed route of the port-register patch stopped: $message"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "detailed route of the port-register patch stopped on a pin of $name, which is not in the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend routed [$net getName]
      }
    }
    utl::report "DRT-1231 on $name: its cell's nets lose their wires; route again ($attempt)"
  }
  set violations 0
  if {[file exists $reports/port_patch_drc.rpt]} {
    set file [open $reports/port_patch_drc.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
  }
  if {$violations} {
    write_db [file rootname $::env(PATCH_OUT)]_drc.odb
    error "$violations routing violations remain after the port-register patch"
  }
  return $routed
}

set leaves [leaf_arrivals]
lassign [spread_text $leaves] spread text
utl::report "port registers on the ECO's wires at SS: $text"

# clock slews on the input wires, against which a round's rerouted clock nets are judged
set input_slews [dict create]
foreach name [clock_nets] {
  dict set input_slews $name [clock_load_slew [$block findNet $name]]
}
set start_digests [clock_digests [clock_nets]]

# each round's database and wires are kept, and the stage hands on the one with the smallest
# spread, the input included: the timing of a stepped round's plan leaves the new buffers' nets
# without wires, and steps ahead of large drivers came out near 18 ps, not 25
set spef $::env(PATCH_SPEF)
set best [list $spread $::env(PATCH_IN) $spef $text $leaves]
set base [file rootname $::env(PATCH_OUT)]
# a round that stops (a router error, violations left, a failed step) is reported and ends the
# stage: the best database so far, kept on disk, is handed on, and the own port-skew check and
# sign-off judge it

# the best database and report so far are written again around each route, so that a crash of
# the router leaves them in place for the make file to hand on. The copies take the time of
# writing, since a copy of the input keeps its older date and make would run the stage again.
proc hand_on {state} {
  global best reports limit failures notes
  lassign $best spread database spef text leaves
  if {[file normalize $database] ne [file normalize $::env(PATCH_OUT)]} {
    file copy -force $database $::env(PATCH_OUT).new
    file copy -force $spef $::env(PATCH_SPEF_OUT).new
    file rename -force $::env(PATCH_OUT).new $::env(PATCH_OUT)
    file rename -force $::env(PATCH_SPEF_OUT).new $::env(PATCH_SPEF_OUT)
  }
  set now [clock seconds]
  file mtime $::env(PATCH_OUT) $now
  file mtime $::env(PATCH_SPEF_OUT) $now
  set file [open $reports/port_patch.txt w]
  puts $file "port registers at SS after the port-register patch: $text (limit $limit ps), from [file tail $database]"
  puts $file "stage: $state"
  dict for {name entry} $leaves {
    puts $file [format "%-60s mean %.1f, %.1f to %.1f ps" $name {*}$entry]
  }
  foreach note $notes {
    puts $file "note: $note"
  }
  foreach failure $failures {
    puts $file "FAILED: $failure"
  }
  close $file
}

set failures {}
set notes {}
hand_on "running round 1"
for {set round 1} {$round == 1 ? $spread > $goal : ($round == 2 && $spread > $again)} {incr round} {
 set code [catch {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation]]
  }
  set touched [dict create]
  set made [dict create]

  # whole steps
  # The first round swaps flavours alone, around the middle of the measured spread, and routes
  # nothing. Whole steps follow in a second round only where that leaves more than 25 ps, since
  # each routes clock nets again. Buffers go in before any comes out, so that no new buffer takes
  # a removed one's name, which the wires of an earlier SPEF still carry.
  if {$round == 1} {
    lassign [spread_text $leaves] measured
    set lows [lmap {name entry} $leaves {lindex $entry 1}]
    set highs [lmap {name entry} $leaves {lindex $entry 2}]
    set centre [expr {([tcl::mathfunc::min {*}$lows] + [tcl::mathfunc::max {*}$highs]) / 2.0}]
    set predicted $measured
    set steps [dict create]
  } else {
    set_routing_resources route
    global_route -start_incremental
    lassign [plan_steps $leaves $step] centre predicted steps
  }
  set added 0
  set removed 0
  dict for {name count} $steps {
    for {set index 0} {$index < $count} {incr index} {
      set new [delay_port_leaf $name $delay_buffer]
      dict set made [$new getName] 1
      foreach net [mark_clock_nets $new] {
        dict set touched $net 1
      }
      incr added
    }
  }
  dict for {name count} $steps {
    for {set index 0} {$index < -$count} {incr index} {
      # the net that the leaf's driver joins again changes its pins. Where the delay buffer drove
      # the registers itself, after a gate, they move to that net, which is then the leaf.
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      set own [string match port_leaf_delay_* [$driver getName]]
      if {$own} {
        set upper [[$driver findITerm A] getNet]
      } else {
        set upper [[[[[$driver findITerm A] getNet] getFirstOutput] getInst] findITerm A]
        set upper [$upper getNet]
      }
      if {![undelay_port_leaf $name]} {
        error "no delay buffer to take out ahead of leaf $name"
      }
      dict set touched [$upper getName] 1
      if {$own} {
        set name [$upper getName]
      }
      incr removed
    }
  }

  # the nets that only changed pins get their extracted wires back
  read_spef -corner slow $spef
  set leaves [leaf_arrivals]
  if {$round == 1} {
    utl::report [format "round %d: flavours only, around %.1f ps" $round $centre]
  } else {
    utl::report [format "round %d: centre %.1f ps, %d delay buffers put in and %d taken out (predicted spread %.1f ps): %s" \
      $round $centre $added $removed $predicted [lindex [spread_text $leaves] 1]]
  }

  # flavours, for the leaves whose registers lie outside a window of the goal's width, less a ps
  # at each end, around the centre
  set changes {}
  set pins [dict create]
  foreach entry [port_register_arrivals core_clk] {
    lassign $entry inst net root arrival
    dict lappend pins [$net getName] [get_pins "[$inst getName]/CLK"]
  }
  dict for {name entry} $leaves {
    lassign $entry mean earliest latest
    if {$earliest >= $centre - $goal / 2 + 1.0 && $latest <= $centre + $goal / 2 - 1.0} continue
    lappend changes {*}[trim_leaf $name [dict get $pins $name] $centre]
  }
  set leaves [leaf_arrivals]
  utl::report "round $round: [llength $changes] cells to another flavour: [lindex [spread_text $leaves] 1]"

  # a plan that does not time at least 1 ps under the best measured spread is not used. The
  # flavour round is then undone, so that whole steps can still be tried.
  lassign [spread_text $leaves] planned
  if {(!$added && !$removed && ![llength $changes]) || $planned > [lindex $best 0] - 1.0} {
    set note [format "round %d planned %.1f ps, not 1 ps under the best measured %.1f ps, and was not used" \
      $round $planned [lindex $best 0]]
    utl::report $note
    lappend notes $note
    if {$round == 1} {
      foreach change $changes {
        lassign $change cell master
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      set leaves [leaf_arrivals]
      continue
    }
    global_route -end_incremental -allow_congestion
    break
  }

  # flavours alone change no wire, so such a round is timed as it stands, once the clock wires
  # are seen to be as they were
  if {!$added && !$removed} {
    if {$round > 1} {
      global_route -end_incremental -allow_congestion
    }
    set moved {}
    dict for {name digest} $start_digests {
      if {[wire_digest $name] ne $digest} {
        lappend moved $name
      }
    }
    if {[llength $moved]} {
      error "the flavour round changed the wires of [llength $moved] clock nets: [lrange $moved 0 9]"
    }
    write_db ${base}_round$round.odb
    lassign [spread_text $leaves] spread text
    utl::report "round $round, on unchanged wires: $text"
    if {$spread < [lindex $best 0]} {
      set best [list $spread ${base}_round$round.odb $spef $text $leaves]
    }
    hand_on "round $round timed on unchanged wires"
    continue
  }

  hand_on "round $round routing"
  set digests [clock_digests [clock_nets]]
  set routed [route_touched $touched $before $made]

  # the routed wires
  # the database is written before extraction, which drops the router's patches
  write_db ${base}_round$round.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef ${base}_round$round.spef
  write_spef $spef
  read_spef -corner slow $spef
  set leaves [leaf_arrivals]
  lassign [spread_text $leaves] spread text
  utl::report "round $round, routed and extracted: $text"

  # the router can take a rerouted clock net far round its old path (one leaf went from 40 to
  # 98 um and 66.2 ps at SS, over the SDC's 60 ps), so a round that leaves a clock net over the
  # guard and slower than on the input is not handed on, and no later round is planned on its
  # wires. The nets judged are those routed and any clock net whose wire the router changed.
  set changed [dict create]
  foreach name $routed {
    dict set changed $name 1
  }
  dict for {name digest} $digests {
    if {[wire_digest $name] ne $digest} {
      dict set changed $name 1
    }
  }
  set clocks [clock_nets]
  set slow {}
  foreach name [lsort [dict keys $changed]] {
    if {[lsearch -exact -sorted $clocks $name] < 0} continue
    set slew [clock_load_slew [$block findNet $name]]
    set before_slew [expr {[dict exists $input_slews $name] ? [dict get $input_slews $name] : ""}]
    if {$slew eq "untimed"} {
      lappend slow "$name untimed"
    } elseif {$slew > $slew_guard && ($before_slew eq "" || $before_slew eq "untimed" || $slew > $before_slew + 1.0)} {
      lappend slow [format "%s %.1f ps" $name $slew]
    }
  }
  if {[llength $slow]} {
    set note [format "round %d (%.1f ps) left %d clock nets over %.0f ps of slew at SS and is not handed on: %s" \
      $round $spread [llength $slow] $slew_guard [join $slow ", "]]
    utl::warn FLW 7 $note
    lappend notes $note
    hand_on "round $round rejected on clock slew"
    break
  }
  if {$spread < [lindex $best 0]} {
    set best [list $spread ${base}_round$round.odb $spef $text $leaves]
  }
  hand_on "round $round routed and extracted"
 } message]
 if {$code == 3} break
 if {$code == 1} {
   lappend failures "round $round stopped: $message"
   utl::warn FLW 5 "port-register patch: round $round stopped ($message); the best database so far is handed on"
   break
 }
}

hand_on "finished"
lassign $best spread database spef text leaves
utl::report "port-register patch: [file tail $database] handed on, $text"
if {$spread > $limit} {
  utl::warn FLW 4 "port registers spread over $spread ps at SS after the patch, over the limit of $limit ps"
}
