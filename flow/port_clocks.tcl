source flow/clock_repair.tcl

# port-register clocks
# The port budgets count from the mean clock arrival at the port registers, and sign-off holds
# each of them to 5% of the period from that mean. The tree builder balances every sink alike, and
# its leaves at the north edge clocked the uplink registers up to 44 ps after the mean (placement
# 13's tree). A port register that is clocked more than the tolerance from the mean moves to the
# nearby leaf of the same clock gate whose registers are clocked nearest the mean.

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [get_property $inst ref_name]]
}

# registers behind the input ports and ahead of the output ports, as sign-off finds them
proc port_registers {} {
  set registers [dict create]
  foreach pattern {prs_* ul_* axi_*} {
    foreach pin [get_fanout -from [get_ports -filter "direction == input" $pattern] -endpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[is_register $inst]} {
        dict set registers [get_full_name $inst] 1
      }
    }
  }
  foreach pattern {prs_* tm_* axi_*} {
    foreach pin [get_fanin -to [get_ports -filter "direction == output" $pattern] -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[is_register $inst]} {
        dict set registers [get_full_name $inst] 1
      }
    }
  }
  return [dict keys $registers]
}

# the clock gate, or the clock port, above a net of the tree, through buffers only
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc balance_port_registers {clock tolerance distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # register leaves of the tree: root, driver place and the mean arrival of their registers
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set times {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend times [clock_arrival [$iterm getInst]]
      }
    }
    if {![llength $times]} continue
    set root [clock_root $net]
    if {$root eq ""} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set box [$driver getBBox]
    dict set leaves [$net getName] [list $net $root [$box xMin] [$box yMin] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  # port registers of this clock
  set registers {}
  foreach name [port_registers] {
    set pin [get_pins "$name/CLK"]
    if {[get_full_name [get_property $pin clocks]] ne $clock} continue
    lappend registers [list $name [get_property $pin arrival_max_rise]]
  }
  set times [lmap entry $registers {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # sign-off's names drop the escapes that the database keeps in front of brackets
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set by_name [string map {\\ ""} [$inst getName]] $inst
    }
  }

  set moved 0
  set touched {}
  foreach entry $registers {
    lassign $entry name arrival
    if {abs($arrival - $mean) <= $tolerance} continue
    set inst [dict get $by_name $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set root [clock_root $net]
    set box [$inst getBBox]
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    dict for {leaf entry} $leaves {
      lassign $entry leaf_net leaf_root x y leaf_arrival
      if {$leaf_root ne $root || $leaf_net eq $net} continue
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $distance * $dbu} continue
      if {abs($leaf_arrival - $mean) + 10.0 < $best_error} {
        set best $leaf_net
        set best_error [expr {abs($leaf_arrival - $mean)}]
      }
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect $best
    lappend touched [$net getName] [$best getName]
    incr moved
  }
  utl::report [format "%s port registers: %d, mean arrival %.1f ps, %d moved to another leaf" \
    $clock [llength $registers] $mean $moved]
  remove_idle_clock_buffers
  set kept {}
  foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  return $kept
}

# port-register groups
# The port registers sit behind a few clock gates and on the ungated register tree, and the tree
# builder leaves each group at its own latency: on route trial 7's tree the three gated groups
# came 8 to 36 ps ahead of the ungated one at the slow corner, more than the 30 ps that the port
# registers may spread in all. Moving registers between leaves cannot shift a whole group, so a
# gated group more than the tolerance ahead of the ungated group gets a buffer between its gate
# and the gate's tree. With a tolerance of half a buffer's delay, a buffer never overshoots by
# more than it corrects.
proc port_register_arrivals {clock} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set by_name [string map {\\ ""} [$inst getName]] $inst
    }
  }
  set registers {}
  foreach name [port_registers] {
    set pin [get_pins "$name/CLK"]
    if {[get_full_name [get_property $pin clocks]] ne $clock} continue
    set inst [dict get $by_name $name]
    set net [[$inst findITerm CLK] getNet]
    lappend registers [list $inst $net [clock_root $net] [get_property $pin arrival_max_rise]]
  }
  return $registers
}

proc port_register_groups {clock} {
  set groups [dict create]
  foreach entry [port_register_arrivals $clock] {
    lassign $entry inst net root arrival
    if {$root ne ""} {
      dict lappend groups $root $arrival
    }
  }
  return $groups
}

proc mark_clock_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setSigType CLOCK
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc delay_port_gates {clock tolerance buffer passes {reestimate {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  set index 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set means [dict create]
    dict for {root times} [port_register_groups $clock] {
      dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {[dict exists $means port]} {
      set reference [dict get $means port]
    } else {
      set reference [tcl::mathfunc::max {*}[dict values $means]]
    }
    set short {}
    dict for {root mean} $means {
      utl::report [format "pass %d: port registers behind %s, mean arrival %.1f ps, %+.1f ps from the ungated ones" \
        $pass $root $mean [expr {$mean - $reference}]]
      if {$root ne "port" && $reference - $mean > $tolerance} {
        lappend short $root
      }
    }
    if {![llength $short]} break
    foreach root $short {
      set gate [$block findInst $root]
      set output [[$gate findITerm GCLK] getNet]
      set box [$gate getBBox]
      while {[$block findInst port_delay_$index] ne "NULL" || [$block findNet port_delay_${index}_net] ne "NULL"} {
        incr index
      }
      set name port_delay_$index
      set loads {}
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      set new [insert_clock_buffer $buffer $name $output $loads [$box xMax] [$box yMin]]
      lappend touched {*}[mark_clock_nets $new]
      utl::report "pass $pass: [$new getName] ($buffer) after $root"
      incr index
    }
    if {$reestimate ne ""} {
      uplevel #0 $reestimate
    }
  }
  return [lsort -unique $touched]
}

# port-register leaves
# After the groups, the spread that is left lies between the leaves of one tree: on route trial
# 9 the ungated port registers alone spread over 67.6 ps at SS. Each leaf net that clocks port
# registers is judged by their mean arrival against the latest leaf. A buffer ahead of a leaf's
# driver moves it by about 25 ps at SS (a step, measured on the leaves that were delayed), and
# the size of the driver itself by a few ps either way. Each pass delays every leaf that is more
# than 0.4 of a step early, and then gives each leaf the driver size that brings it nearest the
# latest, with every load of the leaf under the slew target. Where a gate drives the registers
# itself, the delay goes after the gate and the gate keeps its size. A delay that an earlier
# balance left ahead of a leaf now more than 0.6 of a step after the median leaf is taken out
# first.
proc port_leaf_means {clock} {
  set leaves [dict create]
  foreach entry [port_register_arrivals $clock] {
    lassign $entry inst net root arrival
    dict lappend leaves [$net getName] $arrival
  }
  set means [dict create]
  dict for {name times} $leaves {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc delay_port_leaf {name buffer} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  set new_name [unique_name port_leaf_delay]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    return [insert_clock_buffer $buffer $new_name [$input getNet] [list $input] [$box xMin] [$box yMin]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return [insert_clock_buffer $buffer $new_name $net $loads [$box xMax] [$box yMin]]
}

# a delay buffer that an earlier balance put ahead of a leaf is taken out again, where the leaf
# now comes too late; returns 1 if there was one
proc undelay_port_leaf {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  if {[string match port_leaf_delay_* [$driver getName]]} {
    set buffer $driver
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set target [[$buffer findITerm A] getNet]
  } else {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    set buffer [[[$input getNet] getFirstOutput] getInst]
    if {![string match port_leaf_delay_* [$buffer getName]] || [llength [[$input getNet] getITerms]] != 2} {
      return 0
    }
    set loads [list $input]
    set target [[$buffer findITerm A] getNet]
  }
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $target
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

# A swap drops the estimated wires of the driver's nets, so every leaf is tried at one size at a
# time and the wires are estimated again once for each size. What a size is judged by is the
# leaf's own delay, from its driver's input to its port registers, added to the input's arrival
# before the trials: all leaves of one branch change size together in a trial, which moves the
# branch's own delay as no single leaf would.
proc size_port_leaves {clock target sizes slew_target estimate} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach entry [port_register_arrivals $clock] {
    lassign $entry inst net root arrival
    dict lappend pins [$net getName] [get_pins "[$inst getName]/CLK"]
  }
  set drivers [dict create]
  dict for {name leaf_pins} $pins {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set original [[$driver getMaster] getName]
    if {[lsearch -exact $sizes $original] >= 0} {
      set input [get_pins "[$driver getName]/A"]
      dict set drivers $name [list $driver $original $input [get_property $input arrival_max_rise]]
    }
  }
  set trials [dict create]
  foreach size $sizes {
    dict for {name entry} $drivers {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $size]
    }
    uplevel #0 $estimate
    dict for {name entry} $drivers {
      lassign $entry driver original input
      set start [get_property $input arrival_max_rise]
      set delays [lmap pin [dict get $pins $name] {expr {[get_property $pin arrival_max_rise] - $start}}]
      dict lappend trials $name [list $size [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
        [load_slew [$block findNet $name]]]
    }
  }
  set resized 0
  dict for {name entry} $drivers {
    lassign $entry driver original input start
    set best $original
    set best_error ""
    foreach trial [dict get $trials $name] {
      lassign $trial size delay slew
      if {$slew > $slew_target} continue
      set error [expr {abs($start + $delay - $target)}]
      if {$best_error eq "" || $error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      incr resized
    }
  }
  uplevel #0 $estimate
  return $resized
}

proc balance_port_leaves {clock buffer sizes slew_target passes reroute estimate} {
  set touched {}
  set step 25.0
  set means [port_leaf_means $clock]
  set values [lsort -real [dict values $means]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set undone 0
  dict for {name mean} $means {
    if {$mean - $median > 0.6 * $step} {
      incr undone [undelay_port_leaf $name]
    }
  }
  if {$undone} {
    uplevel #0 $reroute
    set means [port_leaf_means $clock]
  }
  utl::report "port-register leaves: $undone delay buffers taken out again"
  set target [tcl::mathfunc::max {*}[dict values $means]]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set early {}
    dict for {name mean} $means {
      if {$target - $mean > 0.4 * $step} {
        lappend early $name $mean
      }
    }
    foreach {name mean} $early {
      set new [delay_port_leaf $name $buffer]
      lappend touched {*}[mark_clock_nets $new]
    }
    if {[llength $early]} {
      uplevel #0 $reroute
    }
    set means [port_leaf_means $clock]
    set shifts {}
    foreach {name before} $early {
      if {[dict exists $means $name]} {
        lappend shifts [expr {[dict get $means $name] - $before}]
      }
    }
    if {[llength $shifts]} {
      set step [expr {max(8.0, [tcl::mathop::+ {*}$shifts] / [llength $shifts])}]
    }
    set resized [size_port_leaves $clock $target $sizes $slew_target $estimate]
    uplevel #0 $reroute
    set means [port_leaf_means $clock]
    set values [dict values $means]
    utl::report [format "pass %d: %d port-register leaves against %.1f ps, %d delayed (step %.1f ps), %d drivers resized, leaves %.1f to %.1f ps" \
      $pass [dict size $means] $target [expr {[llength $early] / 2}] $step $resized \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {![llength $early]} break
  }
  return [lsort -unique $touched]
}
