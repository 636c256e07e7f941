# load splitting on extracted slews
# the resizer reads no SPEF (EST-0027), and its global-route estimates stop on nets whose routes
# miss a pin (RSZ-0074), so nets whose extracted slew passes the limit at a load are split here:
# the loads are cut along the net's longer side into groups of at most max_loads, and each group
# gets a buffer at its centre, driven by the original driver.
proc split_slow_nets {limit_ps max_loads buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "no master $buffer"
  }
  set count 0
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 8} continue
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit_ps || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    if {[llength [$net getBTerms]]} continue

    # groups along the longer side
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {max(2, ([llength $points] + $max_loads - 1) / $max_loads)}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
      set group [lrange $points $first [expr {$first + $size - 1}]]
      set name "slew_split_$count"
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $branch
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr count
    }
    lappend split [format "%s (%d loads, %.0f ps)" [$net getName] [llength $loads] $worst]
  }
  utl::report "slew split: [llength $split] nets over $limit_ps ps into $count groups: [join $split {, }]"
  return $count
}
