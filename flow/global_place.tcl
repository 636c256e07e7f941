source flow/setup.tcl
load_design $flow_dir/scan.odb
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
buffer_ports -inputs -outputs

# channel registers
# each macro pair's channel is the soft blockage between the two macros. The registers that
# capture a macro's read data, and those that drive its inputs through at most a buffer or an
# inverter, are placed in the channel beside their pins before global placement, and stay fixed
# while it runs.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
# a select between the two macros of a pair ahead of a capture register goes into the channel
# with its register, so that the read data of both macros stay there.
proc capture_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
  }
  return ""
}
proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
set wanted [dict create]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set channel [$blockage getBBox]
  set pair {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMax] == [$channel xMin] || [$box xMin] == [$channel xMax]} {
      if {[$box yMin] < [$channel yMax] && [$box yMax] > [$channel yMin]} {
        lappend pair $macro
      }
    }
  }
  if {[llength $pair] != 2} {
    error "channel at [$channel xMin] [$channel yMin] lies between [llength $pair] macros"
  }
  lappend channels $channel

  # wanted channel, side and height of each register
  foreach macro $pair {
    set side [expr {[[$macro getBBox] xMax] == [$channel xMin] ? "west" : "east"}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {rclk wclk} || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set cells {}
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          set inst [$load getInst]
          if {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
            lappend cells $inst
          } elseif {![is_flop $inst] && [llength [$inst getITerms]] <= 8} {
            set capture [capture_of $inst]
            if {$capture ne ""} {
              lappend cells $inst $capture
            }
          }
        }
      } else {
        set inst [driver_of $net]
        if {$inst ne "" && ![is_flop $inst] && [llength [$inst getITerms]] <= 4} {
          set input [[$inst findITerm A] getNet]
          lappend cells $inst
          set inst [expr {$input eq "NULL" ? "" : [driver_of $input]}]
        }
        if {$inst ne "" && [is_flop $inst]} {
          lappend cells $inst
        } else {
          set cells {}
        }
      }
      foreach cell $cells {
        dict lappend wanted $cell [list $channel $side [pin_y $iterm]]
      }
    }
  }
}

# a register that serves macros of two pairs stays with the global placement.
set channel_cells {}
foreach channel $channels {

  # rows of the channel, less their end caps
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$channel xMin] || [$box xMax] > [$channel xMax]} continue
    if {[$box yMin] < [$channel yMin] || [$box yMax] > [$channel yMax]} continue
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set free [dict create]
  foreach row $rows {
    lassign $row y low high
    dict set free $y [list $low $high]
  }
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$channel xMin] || [$box xMin] >= [$channel xMax]} continue
    if {![dict exists $free [$box yMin]]} continue
    lassign [dict get $free [$box yMin]] low high
    if {[$box xMin] <= $low} {
      set low [$box xMax]
    } elseif {[$box xMax] >= $high} {
      set high [$box xMin]
    }
    dict set free [$box yMin] [list $low $high]
  }

  # packing
  # each register goes to the nearest row with room on its side. One that drives both macros
  # packs from the west.
  set order {}
  set count 0
  dict for {cell places} $wanted {
    if {[lsort -unique [lmap place $places {lindex $place 0}]] ne [list $channel]} continue
    set sides [lsort -unique [lmap place $places {lindex $place 1}]]
    set side [expr {[llength $sides] == 1 ? [lindex $sides 0] : "west"}]
    set total 0
    foreach place $places {
      incr total [lindex $place 2]
    }
    lappend order [list $cell $side [expr {$total / [llength $places]}]]
  }
  set placed 0
  foreach entry [lsort -integer -index 2 $order] {
    lassign $entry cell side target
    set width [[$cell getMaster] getWidth]
    set ranked [lsort -integer -index 1 [lmap row $rows {list $row [expr {abs([lindex $row 0] - $target)}]}]]
    foreach candidate $ranked {
      lassign [lindex $candidate 0] y row_low row_high orientation
      lassign [dict get $free $y] low high
      if {$high - $low < $width} continue
      # the orientation goes first: setLocation places the box of the cell as it is then turned.
      $cell setOrient $orientation
      if {$side eq "west"} {
        $cell setLocation $low $y
        dict set free $y [list [expr {$low + $width}] $high]
      } else {
        $cell setLocation [expr {$high - $width}] $y
        dict set free $y [list $low [expr {$high - $width}]]
      }
      $cell setPlacementStatus FIRM
      lappend channel_cells $cell
      incr placed
      break
    }
  }
  puts [format "channel %.1f-%.1f um, %.1f-%.1f um: %d of %d registers placed" \
    [expr {[$channel xMin] / double($dbu)}] [expr {[$channel xMax] / double($dbu)}] \
    [expr {[$channel yMin] / double($dbu)}] [expr {[$channel yMax] / double($dbu)}] $placed [llength $order]]
}

# changed-bit array
# the plan puts the changed-bit array by the leaf tables. Left to itself, global placement
# spread its 2,048 flops over 96 x 64 um around the from-leaf pair, and the row and column nets
# that crossed the pair could use only M6 over the macros (placement 9: 4,970 of estimated
# overflow there). Laid out north of the pair (placement 10), the array's own logic spilled
# round the pair and the overflow grew to 8,234. The array's ports are few (a row write from
# egress at the west edge, the row clear and read selects, and a 16-bit row read), so the
# flops stand west of the leaf-table pairs, where no macro lies between them and their logic.
# Array row r takes placement rows 3r to 3r+2 (six, five and five bits), so that a row's clock net
# stays within three rows and each column's read tree stands in the gap beside its column. Two
# placement rows for each array row (eight bits in each) filled the array's 10 um bins to 78-83%
# at placement and 88-96% after the tree's clock and hold buffers, against 57% over the core
# (route trial 20, scripts/density_bins.tcl), and the detailed route's violations gathered there
# (route trial 19: 47,480 after its first round). The array is centred on the core's height. The flops stay fixed during
# global placement, like the channel registers, and are free for repair and detailed placement.
proc array_bits {gate_pattern flop_pattern} {
  # rows as lists of flops ordered by bit, from the loads of each row clock gate
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $gate_pattern $name -> row]} continue
    set flops {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set load [$iterm getInst]
      set load_name [string map {\\ ""} [$load getName]]
      if {[is_flop $load] && [[$iterm getMTerm] getName] eq "CLK" && [regexp $flop_pattern $load_name]} {
        regexp {\[([0-9]+)\]$} $load_name -> index
        lappend flops [list $index $load]
      }
    }
    dict set rows $row [lmap flop [lsort -integer -index 0 $flops] {lindex $flop 1}]
  }
  return $rows
}
set core [$block getCoreArea]
set leaf_west [$core xMax]
foreach macro $macros {
  set name [string map {\\ ""} [$macro getName]]
  set box [$macro getBBox]
  if {[string first "leaf_table\[" $name] >= 0} {
    set leaf_west [expr {min($leaf_west, [$box xMin])}]
  }
}
# the row gate also clocks the leaf's search-start count, which placement is left to place
set array_rows [array_bits {^u_changed_bits\.row\[([0-9]+)\]\.u_row_gate\.u_gate$} {^u_changed_bits\.changed\[}]
set rows_per_array_row 3
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set array_height [expr {$rows_per_array_row * [dict size $array_rows] * $row_height}]
set array_y ""
foreach row_y [lsort -integer [dict keys $rows_by_y]] {
  if {$row_y >= ([$core yMin] + [$core yMax] - $array_height) / 2} {
    set array_y $row_y
    break
  }
}
if {$array_y eq "" || $array_y + $array_height > [$core yMax]} {
  error "the changed-bit array ([expr {$array_height / double($dbu)}] um) does not fit the core's height"
}
set array_west [expr {[$core xMin] + 2 * $dbu}]
set array_east [expr {$leaf_west - 2 * $dbu}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
# fixed cells only: the scan stage's initial placement leaves every other cell placed too
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
# free place in a row
# the first site at or east of x where a cell of the given width overlaps no fixed cell
proc free_x {x y width} {
  global occupied site
  set x [expr {$x + ($site - $x % $site) % $site}]
  set blocked 1
  while {$blocked} {
    set blocked 0
    foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$high + ($site - $high % $site) % $site}]
        set blocked 1
      }
    }
  }
  return $x
}
proc fix_cell {cell x y} {
  global occupied rows_by_y channel_cells
  $cell setOrient [[dict get $rows_by_y $y] getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + [[$cell getMaster] getWidth]}]]
  lappend channel_cells $cell
}

set array_cells 0
foreach row_index [lsort -integer [dict keys $array_rows]] {
  set flops [dict get $array_rows $row_index]
  set bits [llength $flops]
  # bit b goes to placement row (b * rows) / bits of its array row, spread evenly over that row
  set counts [lrepeat $rows_per_array_row 0]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set sub [expr {$bit * $rows_per_array_row / $bits}]
    lset counts $sub [expr {[lindex $counts $sub] + 1}]
  }
  set bit 0
  set place_in_row 0
  set last_sub -1
  foreach flop $flops {
    set sub [expr {$bit * $rows_per_array_row / $bits}]
    if {$sub != $last_sub} {
      set place_in_row 0
      set last_sub $sub
    }
    set y [expr {$array_y + ($rows_per_array_row * $row_index + $sub) * $row_height}]
    if {![dict exists $rows_by_y $y]} {
      error "no placement row at [expr {$y / double($dbu)}] um for changed-bit row $row_index"
    }
    set pitch [expr {($array_east - $array_west) / [lindex $counts $sub]}]
    set x [expr {$array_west + $place_in_row * $pitch}]
    set x [free_x [expr {$x - $x % $site}] $y [[$flop getMaster] getWidth]]
    fix_cell $flop $x $y
    incr array_cells
    incr bit
    incr place_in_row
  }
}
puts [format "changed-bit array: %d flops in %d rows, x %.1f-%.1f um, y %.1f-%.1f um" $array_cells \
  [dict size $array_rows] [expr {$array_west / double($dbu)}] [expr {$array_east / double($dbu)}] \
  [expr {$array_y / double($dbu)}] [expr {($array_y + $array_height) / double($dbu)}]]
if {$array_cells != 2048} {
  error "changed-bit array has $array_cells flops, not 2048"
}

# each bit's own gates
# the next-state gate of a changed bit, the gates that feed only it, and an inverter on the
# bit's output alone stand east of the bit, fixed like the flops. Left to global placement they
# were pulled up to 14 um east of their flops, towards the row and column buffers, and most of
# the nets over the array's middle ran from a bit to its own gates (placement 12).
proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 && [llength [$net getBTerms]] == 0}]
}
proc own_gate {inst} {
  set master [$inst getMaster]
  return [expr {![is_flop $inst] && [$master getType] eq "CORE" && [llength [$inst getITerms]] <= 8 &&
    [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}}]
}
proc bit_gates {flop} {
  set gates {}
  set driver [driver_of [[$flop findITerm D] getNet]]
  if {$driver ne "" && [own_gate $driver] && [single_load [[$flop findITerm D] getNet]]} {
    lappend gates $driver
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set source [driver_of $net]
      if {$source ne "" && [own_gate $source] && [single_load $net] && $source ni $gates} {
        lappend gates $source
      }
    }
  }
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match INV* [[$inst getMaster] getName]] || ![own_gate $inst]} continue
    if {$inst ni $gates} {
      lappend gates $inst
    }
  }
  return $gates
}
proc fix_bit_gates {rows east} {
  set count 0
  dict for {row_index flops} $rows {
    foreach flop $flops {
      set box [$flop getBBox]
      set y [$box yMin]
      set x [$box xMax]
      foreach gate [bit_gates $flop] {
        set width [[$gate getMaster] getWidth]
        set x [free_x $x $y $width]
        if {$x + $width > $east} break
        fix_cell $gate $x $y
        incr count
        set x [expr {$x + $width}]
      }
    }
  }
  return $count
}
puts "changed-bit array: [fix_bit_gates $array_rows $array_east] gates beside their bits"

# first-level read gates
# the gates that read a changed bit (its QN, or its own inverter) and are not the bit's own gates
# are the first level of each column's read tree. Global placement put about 300 of them east of
# the array (route trial 4: 723 bit-to-gate connections ended east of x = 40 um), and the
# array's east half overflowed horizontally on M2, M4 and M6 at global route. Each such gate is
# fixed at the centre of the bits that it reads, in the first free place of the nearest rows,
# so that its wires run along the bits' column.
proc fix_read_gates {rows bottom top east} {
  global block rows_by_y row_height dbu
  set read_gates [dict create]
  dict for {row_index flops} $rows {
    foreach flop $flops {
      set nets [list [[$flop findITerm QN] getNet]]
      foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]] &&
            [$inst getPlacementStatus] eq "FIRM"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {![own_gate $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
          dict lappend read_gates [$inst getName] $flop
        }
      }
    }
  }
  set count 0
  dict for {name flops} $read_gates {
    set gate [$block findInst $name]
    set xs 0
    set ys 0
    foreach flop $flops {
      set box [$flop getBBox]
      incr xs [$box xMax]
      incr ys [$box yMin]
    }
    set target_x [expr {$xs / [llength $flops]}]
    set target_y [expr {$ys / [llength $flops]}]
    set target_y [expr {$bottom + (($target_y - $bottom) / $row_height) * $row_height}]
    set width [[$gate getMaster] getWidth]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set y [expr {$target_y + $step * $row_height}]
      if {$y < $bottom || $y >= $top || ![dict exists $rows_by_y $y]} continue
      set x [free_x $target_x $y $width]
      if {$x + $width > $east || $x - $target_x > 3 * $dbu} continue
      fix_cell $gate $x $y
      incr count
      break
    }
  }
  return [list $count [dict size $read_gates]]
}
lassign [fix_read_gates $array_rows $array_y [expr {$array_y + $array_height}] $array_east] placed total
puts "changed-bit array: $placed of $total first-level read gates at their bits"

# age-bit array
# the leaf tables' 2,048 age bits, left to global placement, spread from the south-west corner to
# x = 128 um. Their row clocks and enables crossed the changed-bit array, where placement 15's
# global route overflowed, and one age-bit read net carried route trial 4's worst setup path and
# its clock-slew misses. The age bits are laid out like the changed bits, between the leaf-table
# pairs and east of them: array row r on one placement row, with a free row after every second,
# and bit i at a sixteenth of the width. With a free row after every third over 52 um (route
# trial 20), the array's 10 um bins stood at 74-84% at placement and up to 96% after the tree,
# and one of its columns held the detailed route's second cluster of violations; a free row after
# every second over 60 um gives the bits about a quarter more room.
set age_rows [array_bits {^u_leaf_tables\.age_row_bits\[([0-9]+)\]\.u_row_gate\.u_gate$} {.}]
set south_top 0
set north_bottom [$core yMax]
foreach macro $macros {
  if {[string first "leaf_table\[" [string map {\\ ""} [$macro getName]]] < 0} continue
  set box [$macro getBBox]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set age_spread 2
set age_width 60.0
set age_height [expr {([dict size $age_rows] + ([dict size $age_rows] - 1) / $age_spread) * $row_height}]
set age_y ""
foreach row_y [lsort -integer [dict keys $rows_by_y]] {
  if {$row_y >= ($south_top + $north_bottom - $age_height) / 2} {
    set age_y $row_y
    break
  }
}
set age_west [expr {$leaf_west + 2 * $dbu}]
set age_east [expr {$age_west + round($age_width * $dbu)}]
set age_pitch [expr {($age_east - $age_west) / 16}]
set age_cells 0
foreach row_index [lsort -integer [dict keys $age_rows]] {
  set y [expr {$age_y + ($row_index + $row_index / $age_spread) * $row_height}]
  if {![dict exists $rows_by_y $y]} {
    error "no placement row at [expr {$y / double($dbu)}] um for age-bit row $row_index"
  }
  set bit 0
  foreach flop [dict get $age_rows $row_index] {
    set x [expr {$age_west + $bit * $age_pitch}]
    set x [free_x [expr {$x - $x % $site}] $y [[$flop getMaster] getWidth]]
    fix_cell $flop $x $y
    incr age_cells
    incr bit
  }
}
puts [format "age-bit array: %d flops in %d rows, x %.1f-%.1f um, y %.1f-%.1f um" $age_cells \
  [dict size $age_rows] [expr {$age_west / double($dbu)}] [expr {$age_east / double($dbu)}] \
  [expr {$age_y / double($dbu)}] [expr {($age_y + $age_height) / double($dbu)}]]
if {$age_cells != 2048} {
  error "age-bit array has $age_cells flops, not 2048"
}
puts "age-bit array: [fix_bit_gates $age_rows $age_east] gates beside their bits"
lassign [fix_read_gates $age_rows $age_y [expr {$age_y + $age_height}] $age_east] placed total
puts "age-bit array: $placed of $total first-level read gates at their bits"

# fixed cells against the macros and the core
# free_x looks only at other fixed cells, so a layout that reached a macro would be placed on it
# without a word. Every cell fixed above is checked here, and an overlap stops the stage.
set misplaced 0
foreach cell $channel_cells {
  set box [$cell getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    puts "fixed cell [$cell getName] lies outside the core"
    incr misplaced
    continue
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      puts "fixed cell [$cell getName] overlaps the macro [$macro getName]"
      incr misplaced
    }
  }
}
if {$misplaced} {
  error "$misplaced fixed cells overlap a macro or leave the core"
}
puts "[llength $channel_cells] fixed cells clear of the macros"

# scan chains
# the scan stage stitched the chains on the initial placement, before the channel registers and
# the changed-bit array were laid out, so the scan nets of those flops ran to neighbours far
# away: in route trial 3 they were a third of the nets that crossed the middle of the array,
# where global route overflowed. The chains are stitched again here from the fixed cells' places
# and the rest's initial places, and once more from the global placement (flow/chains.tcl).
source flow/chains.tcl
restitch_chains $block 16

# global placement
# the routing layers and the global route's capacity margins (flow/setup.tcl) steer the
# routability-driven placement. With 25% on every layer and the denser M6 and M7 straps of
# e025137, the placer's congestion estimate rose (3.7% of tiles over, from 2.8%), its routability
# rounds ran to iteration 2,352 (route trial 6: 966), and it diverged (GPL-0324) with HPWL 2.5
# times route trial 6's: 4,406 endpoints failed setup by up to 1.2 ns after placement.
set_routing_resources
# CI places without timing weights and skips timing repair, which together take most of an hour.
set quick [expr {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK)}]
set timing_driven [expr {$quick ? "" : "-timing_driven"}]
global_placement {*}$timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
foreach cell $channel_cells {
  $cell setPlacementStatus PLACED
}
write_chains $flow_dir/scan_chains.txt [restitch_chains $block 16] flow/global_place.tcl
write_db $flow_dir/global_place.odb
