# timing ECO on the routed database
# one round, run once for setup with the slow corner alone (ECO=setup CORNERS=slow) and once for
# hold with the fast corner alone (ECO=hold CORNERS=fast), each on the extracted wires of the
# database it reads. Cells that repair leaves alone are locked while the new and resized ones are
# legalized; the nets whose pins changed or moved lose their wires and are routed again.
# ECO_ROUTE=0 ends a round there and writes the database with those nets unrouted, for the next
# round to route: the setup round then costs no detailed route of its own, and the hold round
# routes both rounds' changes at once. The hold round then reads no wires on the setup round's
# nets, which makes its data paths look faster than they are.
# ECO_REROUTE=0 routes only those nets and keeps the wires of the others, though the router may
# rewire pin access beside new cells, on clock nets too; ECO_REROUTE=1 takes every wire off and routes the whole block again. The make file runs the hold
# round incrementally first and, if that route stops, leaves violations or leaves a net without
# wires, runs the round again from its input with the whole-block route. The margin
# (ECO_HOLD_MARGIN) covers the clock arrivals that a whole-block route moves; a whole-block route
# that kept the clock nets' wires failed (DRT-0206 after 198,035 violations in the first round).
source flow/setup.tcl
set kind $::env(ECO)
set input $::env(ECO_IN)
set output $::env(ECO_OUT)
if {$kind ni {setup hold}} {
  error "ECO must be setup or hold, not $kind"
}
if {[llength $corners] != 1} {
  error "an ECO round loads one corner, not: $corners"
}
load_design $input
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $flow_dir/reports
set_routing_resources route

proc extracted {} {
  global platform_dir corners flow_dir kind
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/eco_$kind.spef
  read_spef -corner [lindex $corners 0] $flow_dir/eco_$kind.spef
}
# nets that an earlier round left unrouted (ECO_ROUTE=0) have no extracted wires here
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
utl::report "$unrouted nets without wires"
extracted

# the wires come before the constraints, as in sign-off: the port budgets take their reference
# register from the mean clock arrival when the SDC is read
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable
set group [expr {$kind eq "setup" ? "-max" : "-min"}]
puts "before the $kind round:"
report_worst_slack $group
report_tns $group

# state before repair: the port-register buffers below count as new cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# pins of each net before repair
# a buffer that repair removes leaves its loads on a net whose own cells may be unchanged, so the
# nets to route again are found by their pins as well as by their cells
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc routed_net {net} {
  expr {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# port-register clocks
# the ECO leaves the tree alone and reports the groups: the port-register patch after it balances
# the leaves on the wires of its route. Route trial 11's setup round moved 33 registers between
# leaves, which put 28 on one BUFx4, and after the hold round's route that leaf came 30 ps late.
set clock_nets {}
if {$kind eq "setup"} {
  source flow/port_clocks.tcl
  dict for {root times} [port_register_groups core_clk] {
    utl::report [format "port registers behind %s: %d, %.1f to %.1f ps" $root [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# the incremental detailed route of route trial 6's setup round found fresh global routes off the
# kept wires of nets all over the block (14,568 checkConnectivity breaks) and crashed, while the
# hold patch's incremental routes of route trials 9 and 11 ended clean; the make file's fallback to
# the whole-block route covers a stop of this kind.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
if {$route && !$reroute} {
  global_route -start_incremental
  # the nets that an earlier round left without wires are made dirty for the incremental global
  # route, by taking one pin off and putting it back: the router then routes them at the end of
  # the round whatever routes it holds for them
  set dirty 0
  foreach net [$block getNets] {
    if {[routed_net $net] && [$net getWire] eq "NULL" && [llength [$net getITerms]]} {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      incr dirty
    }
  }
  utl::report "$dirty nets without wires marked for the incremental global route"
}
if {$kind eq "setup"} {
  # slew on the extracted wires first, while every net still has them: the resizer reads no SPEF
  # and drops a net's extracted wires once it changes the net (flow/slew_split.tcl). Repair leaves
  # the new buffers alone.
  # nets over 280 ps are split: the limit is 320 ps, and route trial 6's round, which split at
  # 300 ps, left 6 pins between 0.32 and 0.40 ns at SS on nets that repair had changed.
  source flow/slew_split.tcl
  split_slow_nets 280 40 BUFx6f_ASAP7_75t_R
  set_dont_touch [get_cells slew_split_*]

  # slew and capacitance: detours of the detailed route leave a few long nets over them
  repair_design
  unset_dont_use *_ASAP7_75t_SL
  # route trial 6's round reached +0.1 ps on its estimates and -32.1 ps on the extracted wires
  # after routing, so it repairs to a margin.
  repair_timing -setup -setup_margin 20 -max_passes 20 -skip_gate_cloning
  unset_dont_touch [get_cells slew_split_*]
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
}

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells, and nets whose pins changed, lose their wires
set touched [dict create]
set repinned 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr repinned
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $clock_nets {
  dict set touched $name [$block findNet $name]
}
if {$route && $reroute} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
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
set clock_touched 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_touched
  }
}
utl::report "ECO $kind: $changed cells new, resized or moved; $repinned nets with other pins;\
 [dict size $touched] nets to route again, $clock_touched of them clock nets"
if {!$route} {
  write_db $output
  utl::report "ECO $kind: written without routing (ECO_ROUTE=0)"
  exit
}
if {$reroute} {
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/eco_${kind}_congestion.rpt
} else {
  global_route -end_incremental -allow_congestion
}
# the router can stop on a pin without an access point (DRT-1231), on a net that the round did
# not touch. The nets of that pin's cell then lose their wires too and the route runs again, at
# most four times; any other error, or a fifth stop, ends the round. An incremental route keeps
# the clock nets' wires, so a stop on a cell with a clock pin ends it.
proc route_round {drc} {
  global block reroute
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter $::route_iterations -verbose 1} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231" || $attempt == 5 ||
        ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
      error "detailed route of the ECO stopped: $message"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "detailed route of the ECO stopped on a pin of $name, which is not in the block"
    }
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {!$reroute && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        error "detailed route of the ECO stopped on $name, which has a clock pin"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::report "DRT-1231 on $name: $count of its nets lose their wires; route again ($attempt)"
  }
}
# the whole-block route gets the route stage's full 64 rounds: route trial 15's route of the
# repaired RTL still held 3 violations after 33 rounds and 1 after 48
set route_iterations [expr {$reroute ? 64 : 20}]
file delete $reports/eco_${kind}_drc.rpt [file rootname $output]_drc.odb
route_round $reports/eco_${kind}_drc.rpt
check_placement -verbose
# every net with two or more pins has wires after the route; in an incremental route a net that
# got no global route would be left without them
set unrouted 0
foreach net [$block getNets] {
  if {[routed_net $net] && [$net getWire] eq "NULL"} {
    if {$unrouted < 20} {
      utl::report "net without wires after the route: [$net getName]"
    }
    incr unrouted
  }
}
utl::report "$unrouted nets without wires after the route"
if {$unrouted && !$reroute} {
  error "the incremental route of the $kind round left $unrouted nets without wires"
}
set violations 0
if {[file exists $reports/eco_${kind}_drc.rpt]} {
  set file [open $reports/eco_${kind}_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
if {$violations} {
  write_db [file rootname $output]_drc.odb
  if {!$reroute || !([info exists ::env(ALLOW_DRC)] && $::env(ALLOW_DRC))} {
    error "$violations routing violations remain after the $kind round"
  }
  puts "warning: $violations routing violations remain; the trial goes on"
}
write_db $output

# the port budgets keep the reference registers chosen before the round. OpenSTA can't replace an
# input delay that has a reference pin, so the constraints are not read again here, and the next
# stage reads them afresh on the new wires.
extracted
puts "after the $kind round:"
report_worst_slack $group
report_tns $group
utl::redirectFileBegin $reports/eco_${kind}_timing.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 10 -format end
utl::redirectFileEnd
