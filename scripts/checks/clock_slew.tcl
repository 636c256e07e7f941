source scripts/checks/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set session "$::env(CHECK_MODE) $corner"

# the specification's clock slew
set spec_limit 60.0
set spec_corner TT

# clock-path limits of the SDC
# The SDC's set_max_transition -clock_path commands are recorded as it is read, so each limit is
# the value that the constraints compute. They hold at every corner.
set commands {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::commands $args
  }
  sdc_set_max_transition {*}$args
}
set parasitics [load_timing]

set limit_of [dict create]
foreach command $commands {
  set edges {}
  set words {}
  foreach word $command {
    switch -- $word {
      -rise {lappend edges rise}
      -fall {lappend edges fall}
      -clock_path - -data_path {}
      default {lappend words $word}
    }
  }
  if {![llength $edges]} {
    set edges {rise fall}
  }
  set clocks {}
  foreach object [concat {*}[lassign $words value]] {
    set name [expr {[string match *_p_Clock $object] ? [get_full_name $object] : $object}]
    if {[catch {get_clocks $name} found] || ![llength $found]} {
      set clocks {}
      break
    }
    lappend clocks {*}$found
  }
  if {![string is double -strict $value] || ![llength $clocks]} {
    puts "FAIL clock_slew $session: cannot read set_max_transition $command in $::env(CHECK_SDC)"
    exit 1
  }
  foreach clock $clocks {
    foreach edge $edges {
      set key "[get_full_name $clock] $edge"
      if {![dict exists $limit_of $key] || $value < [dict get $limit_of $key]} {
        dict set limit_of $key $value
      }
    }
  }
}

set failed 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach edge {rise fall} {
    if {![dict exists $limit_of "$name $edge"]} {
      puts "FAIL clock_slew $session: $::env(CHECK_SDC) sets no set_max_transition -clock_path for $name ($edge)"
      set failed 1
    }
  }
}

# clock network
# Every port and pin that carries a clock: the clock ports, buffer, gate and mux pins, and the
# register and macro clock pins at the leaves.
set tree [dict create]
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    dict set tree $pin $clocks
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict lappend tree $source $clock
    }
  }
}

# cell clock pins without a clock
# Such a pin has no slew limit to be held to, and it fails the check.
set unclocked {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  if {![dict exists $tree $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts "FAIL clock_slew $session: [llength $unclocked] cell clock pins carry no clock, first [lindex [lsort $unclocked] 0]"
  set failed 1
}

proc is_port_object {object} {
  if {[catch {get_property $object is_port} is_port]} {
    return 1
  }
  return $is_port
}

# a pin's level counts the tree cells between the clock port and it
set levels [dict create]
proc pin_level {pin} {
  global levels
  set name [get_full_name $pin]
  if {[dict exists $levels $name]} {
    return [dict get $levels $name]
  }
  set level 0
  if {[is_port_object $pin]} {
    set level 0
  } elseif {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet -of_objects $pin]
    set driver ""
    if {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects $net]
      }
    }
    if {$driver ne ""} {
      set level [pin_level [lindex $driver 0]]
    }
  } else {
    set inputs {}
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs]} {
      set level [expr {1 + [pin_level [lindex $inputs 0]]}]
    }
  }
  dict set levels $name $level
  return $level
}

# slew against the limit
# At the specification's corner a pin takes the lower of its limit and the SDC's. Input pins are
# reported by level, and the ports and cell outputs that drive the tree's nets as one group.
set over 0
set worst ""
set groups [dict create]
dict for {pin clocks} $tree {
  set name [get_full_name $pin]
  set pin_over 0
  set pin_slew 0.0
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew]} {
      puts "FAIL clock_slew $session: no $edge slew at $name"
      exit 1
    }
    set pin_slew [expr {max($pin_slew, $slew)}]
    set limit ""
    set source ""
    foreach clock $clocks {
      set key "[get_full_name $clock] $edge"
      if {[dict exists $limit_of $key] && ($limit eq "" || [dict get $limit_of $key] < $limit)} {
        set limit [dict get $limit_of $key]
        set source "SDC, $key"
      }
    }
    if {$corner eq $spec_corner && ($limit eq "" || $spec_limit <= $limit)} {
      set limit $spec_limit
      set source "specification at $spec_corner"
    }
    if {$limit eq ""} continue
    if {$worst eq "" || $slew - $limit > [lindex $worst 0]} {
      set worst [list [expr {$slew - $limit}] $slew $limit $name $source]
    }
    if {$slew > $limit} {
      set pin_over 1
    }
  }
  incr over $pin_over

  if {[is_port_object $pin] || [get_property $pin direction] ne "input"} {
    set group drivers
  } else {
    set group [pin_level $pin]
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 0.0 ""]
  }
  lassign [dict get $groups $group] count count_over group_worst group_pin
  incr count
  incr count_over $pin_over
  if {$pin_slew > $group_worst} {
    set group_worst $pin_slew
    set group_pin $name
  }
  dict set groups $group [list $count $count_over $group_worst $group_pin]
}

foreach group [concat [lsort -integer [lsearch -all -inline -not [dict keys $groups] drivers]] drivers] {
  if {![dict exists $groups $group]} continue
  lassign [dict get $groups $group] count count_over group_worst group_pin
  set label [expr {$group eq "drivers" ? "ports and cell outputs" : "level $group"}]
  puts [format "note: clock_slew %s %s: %d pins, %d over the limit, worst %.1f ps at %s" \
    $session $label $count $count_over $group_worst $group_pin]
}

# verdict
set pins [dict size $tree]
if {!$pins || $worst eq ""} {
  puts "FAIL clock_slew $session: no clock-network pin has a slew limit ($pins pins carry a clock)"
  exit 1
}
lassign $worst margin slew limit name source
set text [format "worst %.1f ps at %s against %.1f ps (%s), %s" $slew $name $limit $source $parasitics]
if {$over} {
  puts "FAIL clock_slew $session: $over of $pins clock-network pins over the limit, $text"
  exit 1
}
if {$failed} {
  puts "FAIL clock_slew $session: $pins clock-network pins read, none over the limits that were found, $text"
  exit 1
}
puts "PASS clock_slew $session: $pins clock-network pins read, none over the limit, $text"
