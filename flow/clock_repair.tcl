# clock-net slew repair on global-route wires
# The tree builder sizes its nets on its own wire estimate. On route trial 9 the four level-2 nets
# of the ungated register tree each spread 10 to 13 leaf buffers over a quarter of the core and
# read up to 112.9 ps of slew at SS after routing, against the specification's 60 ps. Each net of
# the tree is therefore judged on its global route, and a slow one is mended without adding a
# level where it can be: a small buffer is first sized up, and a buffer at full size is cloned,
# its loads shared between the copies by place. A clock gate is sized up. Only a gate at full size
# gets buffers after it, which delays its branch.

proc clock_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" && ![llength [$net getBTerms]]} continue
    lappend nets $net
  }
  return $nets
}

# worst slew at a net's load pins, over the loaded corners
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads split into groups of nearby pins, by halving along the longer side
proc split_loads {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [iterm_point $iterm] 0}]
  set ys [lmap iterm $loads {lindex [iterm_point $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list compare_point $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  set first [expr {$count / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $first] \
    [split_loads [lrange $sorted $half end] [expr {$count - $first}]]]
}

proc compare_point {axis a b} {
  return [expr {[lindex [iterm_point $a] $axis] - [lindex [iterm_point $b] $axis]}]
}

proc group_centre {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [iterm_point $iterm] px py
    incr x $px
    incr y $py
  }
  set count [llength $loads]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc unique_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# a clock buffer made by hand: it takes the given loads off their net, drives them from a new
# clock net, and is driven from input_net
proc insert_clock_buffer {master name input_net loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# options of the incremental global route, such as -allow_congestion
set ::clock_repair_route {}

# the tree's sizes
set ::clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# a size further up the list, by how far the net is over
proc larger_size {master sizes ratio} {
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  set jump [expr {$ratio > 2.0 ? 3 : ($ratio > 1.4 ? 2 : 1)}]
  return [lindex $sizes [expr {min($index + $jump, [llength $sizes] - 1)}]]
}

# loads moved to new drivers, each placed halfway from the old driver to its group, so that the
# net that feeds them grows by no more than half of what their own nets shrink
proc drive_groups {driver input_net groups master prefix} {
  lassign [iterm_point $driver] dx dy
  set made {}
  foreach group $groups {
    lassign [group_centre $group] x y
    set name [unique_name $prefix]
    insert_clock_buffer $master $name $input_net $group [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]
    lappend made $name
  }
  return $made
}

# one slow net mended: returns a line for the log
proc repair_clock_net {net slew target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set ratio [expr {$slew / $target}]
  set count [expr {max(2, int(ceil($ratio)))}]
  set driver [$net getFirstOutput]

  # the clock port: a root buffer at the pin
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name [unique_name clkbuf_pin]
    insert_clock_buffer BUFx12_ASAP7_75t_L $name $net $loads [$box xMin] \
      [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    return "$name at the [$net getName] pin"
  }

  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match BUF* $master]} {
    return "left alone: driven by [$inst getName] ($master)"
  }
  set input_net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]

  # the buffer at a clock pin stays the port's one load, in its own flavour, and is only sized
  # up: route trial 10's global-route stage cloned clkbuf_pin_0, an SLVT buffer that the list of
  # sizes did not hold, and so loaded the clk port with a second buffer
  if {[$input_net getFirstOutput] eq "NULL" && [llength [$input_net getBTerms]]} {
    set flavour L
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    set sizes [lmap size $::clock_buffer_sizes {regsub {_L$} $size "_$flavour"}]
    set bigger [larger_size $master $sizes $ratio]
    if {$bigger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      return "[$inst getName] $master -> $bigger at the [$input_net getName] pin"
    }
    return "left alone: [$inst getName] ($master) at the [$input_net getName] pin at full size"
  }

  # loads far from their driver: a repeater halfway, which drives them all. It adds a level to the
  # branch, so a net just over the target is sized up instead.
  lassign [iterm_point $driver] dx dy
  lassign [group_centre $loads] cx cy
  set reach 0
  foreach iterm $loads {
    lassign [iterm_point $iterm] lx ly
    set reach [expr {max($reach, abs($lx - $cx) + abs($ly - $cy))}]
  }
  set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
  if {$distance > 2 * $reach && $distance > 30 * $dbu && $ratio > 1.3} {
    set name [unique_name clkbuf_repeat]
    insert_clock_buffer BUFx12_ASAP7_75t_L $name $net $loads [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
    return [format "%s halfway along %s, %.1f um from %s (%s)" $name [$net getName] \
      [expr {double($distance) / $dbu}] [$inst getName] $master]
  }

  if {[string match ICG* $master]} {
    set bigger [larger_size $master $::clock_gate_sizes $ratio]
    if {$bigger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      return "[$inst getName] $master -> $bigger"
    }
    set made [drive_groups $driver $net [split_loads $loads $count] BUFx12_ASAP7_75t_L clkbuf_gate]
    return "[$inst getName] ($master) drives [llength $made] buffers: $made"
  }

  # a short net is slow for its load, and a long one for its wire. A net just over the target is
  # sized up either way.
  set xs {}
  set ys {}
  foreach iterm [concat $driver $loads] {
    lassign [iterm_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set bigger [larger_size $master $::clock_buffer_sizes $ratio]
  if {$bigger ne "" && ($span <= 30 * $dbu || $ratio <= 1.3)} {
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    return "[$inst getName] $master -> $bigger"
  }

  # a macro's read and write clocks stay on one buffer, which is only sized up
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {$bigger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        return "[$inst getName] $master -> $bigger"
      }
      return "left alone: [$inst getName] ($master) drives a macro at full size"
    }
  }

  # clone: the group nearest the driver stays on it
  set groups [split_loads $loads $count]
  set nearest 0
  set nearest_distance ""
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  set made [drive_groups $driver $input_net [lreplace $groups $nearest $nearest] $master clkbuf_clone]
  return "[$inst getName] ($master) cloned: $made"
}

# a net's depth below the clock port, counted in tree cells
proc clock_net_level {net} {
  set level 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    incr level
  }
  return $level
}

# slow nets mended until none is left or the passes run out; the global route is kept up to date
proc repair_clock_slew {target passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -global_routing
    # deepest nets first, so that a parent is judged with its children's new loads in the next pass
    set slow {}
    foreach net [clock_tree_nets] {
      set slew [load_slew $net]
      if {$slew > $target} {
        lappend slow [list $net $slew [clock_net_level $net]]
      }
    }
    set slow [lsort -integer -decreasing -index 2 $slow]
    utl::report [format "clock slew pass %d: %d nets over %.0f ps" $pass [llength $slow] $target]
    if {![llength $slow]} {
      return 0
    }
    global_route -start_incremental
    foreach entry $slow {
      lassign $entry net slew level
      set name [$net getName]
      set line [repair_clock_net $net $slew $target]
      utl::report [format "  %s %.1f ps: %s" $name $slew $line]
    }
    detailed_placement
    global_route -end_incremental {*}$::clock_repair_route
  }
  estimate_parasitics -global_routing
  set left 0
  foreach net [clock_tree_nets] {
    if {[load_slew $net] > $target} {
      incr left
    }
  }
  utl::report "clock slew: $left nets over [format %.0f $target] ps after $passes passes"
  return $left
}

# worst clock-pin slew by tree level, for the stage's report
proc report_clock_levels {} {
  set levels [dict create]
  foreach net [clock_tree_nets] {
    set level [clock_net_level $net]
    set slew [load_slew $net]
    if {![dict exists $levels $level] || $slew > [lindex [dict get $levels $level] 0]} {
      dict set levels $level [list $slew [$net getName]]
    }
  }
  foreach level [lsort -integer [dict keys $levels]] {
    lassign [dict get $levels $level] slew name
    utl::report [format "clock net level %d: worst load slew %.1f ps on %s" $level $slew $name]
  }
}

# clock buffers left without loads
# moving registers between leaves can leave a leaf buffer that drives nothing, and a net with a
# driver alone stops the detailed router (DRT-0222 in route trial 10's ECO, after the setup
# round had moved every register off two leaves). Such a buffer goes with its net, and so does a
# buffer above it that is left without loads in turn. Clock gates stay.
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set idle {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      lappend idle [list [$driver getInst] $net]
    }
    if {![llength $idle]} break
    foreach entry $idle {
      lassign $entry inst net
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  utl::report "[llength $removed] clock buffers without loads removed[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"
  return $removed
}

