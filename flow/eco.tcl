# timing ECO on the routed database
# one round, run once for setup with the slow corner alone (ECO=setup CORNERS=slow) and once for
# hold with the fast corner alone (ECO=hold CORNERS=fast). Each round times the extracted wires of
# the database it reads from ECO_SPEF, written by the session that wrote that database. Extraction
# rewrites every net's wire in the session that runs it, and the detailed router can't read those
# wires back: an incremental route on such a database breaks the connectivity of untouched nets and
# crashes (route trials 6 and 13). Cells that repair leaves alone are locked while the new and
# resized ones are legalized; the nets whose pins changed or moved lose their wires and are routed
# again with every other wire kept.
# ECO_REROUTE=1 takes every wire off and routes the whole block again; the make file uses it only
# where the incremental route stops.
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
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
# The incremental global route runs without the layer margins, and a cell whose master changed
# in threshold-voltage flavour alone (the kit's R, L and SL cells of one name share outline and
# pins) stays locked and is not counted among the changed cells. Route trial 22's setup round, with
# neither, lost 102 ps at SS on detours; route trial 23's, with both, ended at -0.11 ps. The global
# router still sees the swaps, so the nets of swapped cells lose their wires in global_route
# -end_incremental and the detailed route lays them again; the report below counts those nets
# apart. The route margins are set again before the database is written.
if {!$reroute} {
  set_global_routing_layer_adjustment M2-M7 0
}
proc base_master {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {}
}

file delete $reports/eco_${kind}_timing.txt $reports/eco_${kind}_drc.rpt $flow_dir/eco_$kind.spef \
  $flow_dir/eco_$kind.done [file rootname $output]_drc.odb
read_spef -corner [lindex $corners 0] $::env(ECO_SPEF)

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

if {!$reroute} {
  global_route -start_incremental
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
  if {[base_master [lindex [dict get $before $name] 0]] ne [base_master [[$inst getMaster] getName]]} continue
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
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {[base_master $master] eq [base_master [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
      if {$master ne [[$inst getMaster] getName]} {
        incr swapped
      }
      continue
    }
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
if {$reroute} {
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
utl::report "ECO $kind: $changed cells new, resized or moved; $swapped cells swapped in flavour alone;\
 $repinned nets with other pins; [dict size $touched] nets to route again, $clock_touched of them clock nets"
if {$reroute} {
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/eco_${kind}_congestion.rpt
} else {
  global_route -end_incremental -allow_congestion
  # nets outside the list above that the global router left without wires (mostly those of the
  # cells swapped in flavour alone); the detailed route lays them again
  set cleared {}
  set clock_cleared 0
  foreach net [$block getNets] {
    if {![routed_net $net] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
    lappend cleared [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_cleared
    }
  }
  utl::report "ECO $kind: [llength $cleared] more nets left without wires by the global route, $clock_cleared of them\
 clock nets"
  if {[llength $cleared]} {
    utl::report "the first of them: [join [lrange [lsort $cleared] 0 19] {, }]"
  }
}
# the router can stop on a pin without an access point (DRT-1231), on a net that the round did
# not touch. The nets of that pin's cell then lose their wires too and the route runs again, at
# most four times; any other error, or a fifth stop, ends the round. A register's clock net is
# routed again too, since the fallback, a whole-block route, takes hours here. The port-register
# patch and the hold patch time the clocks after the ECO.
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
    set clocks {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
        if {[$net getSigType] eq "CLOCK"} {
          lappend clocks [$net getName]
        }
      }
    }
    utl::report "DRT-1231 on $name: $count of its nets lose their wires, clock nets: [join $clocks {, }];\
 route again ($attempt)"
  }
}
# a whole-block route stops after 24 rounds, and the repair stage takes what it leaves
# (flow/drc_repair.tcl)
set route_iterations [expr {$reroute ? 24 : 20}]
route_round $reports/eco_${kind}_drc.rpt
if {!$reroute} {
  set_routing_resources route
}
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
# stage reads them afresh on the new wires. The database is written before extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_$kind.spef
read_spef -corner [lindex $corners 0] $flow_dir/eco_$kind.spef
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
close [open $flow_dir/eco_$kind.done w]
