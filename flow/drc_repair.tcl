# routing violations that a route leaves
# Each round takes the wires off the nets named by a violation and off every net, clock nets
# included, with a pin within the halo round it, and routes those nets again with the rest kept.
# The halo grows from round to round. From the third round the cells at each violation also get
# two sites of padding and are legalized with every other cell locked, since a pin next to a supply
# via can have no clean access where it stands. The stage fails when violations remain after its
# last round, and before its first route when that would take the wires off more than a fifth of
# the routed nets, since a whole-block route then serves better. The clock nets that it routes
# again are timed by the stages after it: the port-register patch balances the port registers'
# leaves on the new wires, and the hold patch's checks and sign-off judge hold, setup, slew and skew.
source flow/setup.tcl
set input $::env(REPAIR_IN)
set violations_in $::env(REPAIR_DRC)
set output $::env(REPAIR_OUT)
set stage [file rootname [file tail $output]]
set kept_nets [dict create]
if {[info exists ::env(REPAIR_KEEP_CLOCKS)] && $::env(REPAIR_KEEP_CLOCKS) ne ""} {
  set file [open $::env(REPAIR_KEEP_CLOCKS)]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set kept_nets [lindex $line 0] 1
  }
  close $file
  if {![dict size $kept_nets]} {
    error "no net in $::env(REPAIR_KEEP_CLOCKS)"
  }
}
load_design $input
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
set_routing_resources route
file delete $reports/${stage}_repair.rpt $reports/${stage}_repair_timing.txt $reports/${stage}_repair_antennas.rpt \
  [file rootname $output]_repair_drc.odb

proc read_violations {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set violations {}
  set type ""
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^(net|inst):(.+)$} $source -> kind name]} {
          lappend nets $kind:$name
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend violations [list $type $layer $x1 $y1 $x2 $y2 $nets]
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in $path: $line"
    }
  }
  return $violations
}

proc count_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

set violations [read_violations $violations_in]
utl::report "[llength $violations] violations in $violations_in"
if {[llength $violations] == 0} {
  error "no violations to repair in $violations_in"
}

# cells by 10 um bin, so that each violation looks only at the cells near it
proc index_cells {} {
  global block dbu cell_bins
  set size [expr {10 * $dbu}]
  set cell_bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set entry [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $size}]} {$bx <= [$box xMax] / $size} {incr bx} {
      for {set by [expr {[$box yMin] / $size}]} {$by <= [$box yMax] / $size} {incr by} {
        dict lappend cell_bins $bx,$by $entry
      }
    }
  }
}
proc cells_in {x1 y1 x2 y2} {
  global dbu cell_bins
  set size [expr {10 * $dbu}]
  set found [dict create]
  for {set bx [expr {$x1 / $size}]} {$bx <= $x2 / $size} {incr bx} {
    for {set by [expr {$y1 / $size}]} {$by <= $y2 / $size} {incr by} {
      if {![dict exists $cell_bins $bx,$by]} continue
      foreach entry [dict get $cell_bins $bx,$by] {
        lassign $entry inst cx1 cy1 cx2 cy2
        if {$cx2 < $x1 || $cx1 > $x2 || $cy2 < $y1 || $cy1 > $y2} continue
        dict set found $inst 1
      }
    }
  }
  return [dict keys $found]
}

# kept nets
# REPAIR_KEEP_CLOCKS names the hold patch's record of the clock nets, whose checks fail on any
# changed clock wire. No recorded net then loses its wires to a halo or a named cell, and no cell
# on one moves; a violation that names one stops the stage. The route can still redo a clock pin's
# access beside a rerouted net, which those checks catch.
proc takes_net {net} {
  expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $::kept_nets [$net getName]]}
}
proc on_kept_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::kept_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr routed_nets
  }
}

set halos {0.5 1.0 2.0 4.0}
set round 0
set drc $reports/${stage}_repair.rpt
foreach halo $halos {
  incr round
  set boxes {}
  set touched [dict create]
  foreach violation $violations {
    lassign $violation type layer x1 y1 x2 y2 nets
    utl::report "round $round: $type on $layer at ($x1, $y1) - ($x2, $y2), nets $nets"
    lappend boxes [list [expr {round(($x1 - $halo) * $dbu)}] [expr {round(($y1 - $halo) * $dbu)}] \
      [expr {round(($x2 + $halo) * $dbu)}] [expr {round(($y2 + $halo) * $dbu)}]]
    foreach source $nets {
      regexp {^(net|inst):(.+)$} $source -> kind name
      if {$kind eq "inst"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[takes_net $net]} {
            dict set touched [$net getName] $net
          }
        }
        continue
      }
      if {[dict exists $kept_nets $name]} {
        error "a violation names the kept clock net $name"
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched $name $net
      }
    }
  }

  # nets of the cells in each halo
  index_cells
  set halo_cells [dict create]
  foreach area $boxes {
    foreach inst [cells_in {*}$area] {
      dict set halo_cells $inst 1
    }
  }
  foreach inst [dict keys $halo_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[takes_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }

  # cells at each violation move aside
  if {$round >= 3} {
    set margin [expr {round(0.3 * $dbu)}]
    set movers {}
    foreach violation $violations {
      lassign $violation type layer x1 y1 x2 y2
      set vx1 [expr {round($x1 * $dbu) - $margin}]
      set vy1 [expr {round($y1 * $dbu) - $margin}]
      set vx2 [expr {round($x2 * $dbu) + $margin}]
      set vy2 [expr {round($y2 * $dbu) + $margin}]
      foreach inst [cells_in $vx1 $vy1 $vx2 $vy2] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        if {[on_kept_net $inst]} continue
        lappend movers $inst
      }
    }
    set movers [lsort -unique $movers]
    set moving [dict create]
    foreach inst $movers {
      dict set moving $inst 1
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set places [dict create]
    foreach inst $movers {
      dict set places [$inst getName] [$inst getLocation]
      set_placement_padding -instances [$inst getName] -left 2 -right 2
    }
    # with every other cell locked the padded cells may find no room, and they then stay where
    # they were
    if {[catch {detailed_placement} message]} {
      utl::warn FLW 9 "round $round: the cells at the violations found no room with padding ($message); they stay"
      foreach inst $movers {
        set_placement_padding -instances [$inst getName] -left 0 -right 0
        lassign [dict get $places [$inst getName]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      detailed_placement
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
    set moved 0
    foreach inst $movers {
      set_placement_padding -instances [$inst getName] -left 0 -right 0
      if {[dict get $places [$inst getName]] eq [$inst getLocation]} continue
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
    utl::report "round $round: $moved of [llength $movers] cells at the violations moved"
  }

  if {$round == 1 && [dict size $touched] > $routed_nets / 5} {
    error "the first round would route [dict size $touched] of $routed_nets nets again"
  }
  set clocks {}
  dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clocks $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "round $round: halo $halo um, [dict size $touched] nets routed again, [llength $clocks] of them clock nets"
  if {[llength $clocks]} {
    utl::report "round $round: clock nets routed again: [join [lsort $clocks] {, }]"
  }

  file delete $drc
  detailed_route -output_drc $drc -droute_end_iter 16 -verbose 1
  set left [count_violations $drc]
  utl::report "round $round: $left violations after the route"
  if {$left == 0} break
  set violations [read_violations $drc]
}

# every routed net has wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets without wires after the repair"
}
if {$left} {
  write_db [file rootname $output]_repair_drc.odb
  error "$left routing violations remain after $round rounds"
}
check_placement -verbose
write_db $output
check_antennas -report_file $reports/${stage}_repair_antennas.rpt

# extracted wires for the next stage
if {[info exists ::env(REPAIR_SPEF_OUT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(REPAIR_SPEF_OUT)
  read_spef -corner [lindex $corners 0] $::env(REPAIR_SPEF_OUT)
  load_constraints constraints/leaf_lb_func.sdc
  release_scan_enable
  utl::redirectFileBegin $reports/${stage}_repair_timing.txt
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  utl::redirectFileEnd
}
