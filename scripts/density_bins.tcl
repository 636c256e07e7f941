# placed cell area and signal pins by square bin, read from a database
# openroad -exit -no_init -threads 1 scripts/density_bins.tcl with DENSITY_DB (the database),
# DENSITY_BIN (bin edge in um, default 10) and DENSITY_OUT (a text report). Each bin's free area
# is the bin less the macros and placement blockages over it; its utilization is the standard
# cells' area over that. Cells are counted by kind: flip-flops (SDFH*, DFF*), clock gates (ICG*),
# clock-tree buffers (on a net with a clock pin load), hold buffers (named hold*), tap and tie
# cells, and other logic. The report lists every bin, densest first, and fails on a database
# with no standard cell.
set db_path $::env(DENSITY_DB)
set bin_um [expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 10.0}]
set out_path $::env(DENSITY_OUT)
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($bin_um * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set nx [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
set ny [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} {
    return 0
  }
  return [expr {double($w) * $h}]
}

# bin free area: bin within the core, less macros and hard placement blockages
set free [dict create]
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    lappend blocked_boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set b [$blockage getBBox]
  lappend blocked_boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set bx0 [expr {$x0 + $i * $bin}]
    set by0 [expr {$y0 + $j * $bin}]
    set bx1 [expr {min($bx0 + $bin, [$core xMax])}]
    set by1 [expr {min($by0 + $bin, [$core yMax])}]
    set area [expr {double($bx1 - $bx0) * ($by1 - $by0)}]
    foreach box $blocked_boxes {
      set area [expr {$area - [overlap $bx0 $by0 $bx1 $by1 {*}$box]}]
    }
    dict set free $i,$j $area
  }
}

# clock nets: nets with a clock-pin load
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    set name [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] && $name in {CLK clk rclk wclk}} {
      return 1
    }
  }
  return 0
}

set kinds {flop gate clock hold tap logic}
set stats [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] || [string match TIE* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match hold* [$inst getName]]} {
    set kind hold
  } else {
    set kind logic
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out ne "" && $out ne "NULL" && [string match BUF* $name] && [is_clock_net $out]} {
      set kind clock
    }
  }
  incr cells
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  set b [$inst getBBox]
  set cx [expr {([$b xMin] + [$b xMax]) / 2}]
  set cy [expr {([$b yMin] + [$b yMax]) / 2}]
  set i [expr {($cx - $x0) / $bin}]
  set j [expr {($cy - $y0) / $bin}]
  if {$i < 0 || $j < 0 || $i >= $nx || $j >= $ny} continue
  set area [expr {double([$b xMax] - [$b xMin]) * ([$b yMax] - [$b yMin])}]
  dict incr stats "$i,$j area" [expr {round($area)}]
  dict incr stats "$i,$j pins" $pins
  dict incr stats "$i,$j $kind" 1
}
if {$cells == 0} {
  error "no standard cell in $db_path"
}

set rows {}
dict for {key free_area} $free {
  if {$free_area <= 0.25 * $bin * $bin} continue
  set area [expr {[dict exists $stats "$key area"] ? [dict get $stats "$key area"] : 0}]
  set pins [expr {[dict exists $stats "$key pins"] ? [dict get $stats "$key pins"] : 0}]
  set counts {}
  foreach kind $kinds {
    lappend counts [expr {[dict exists $stats "$key $kind"] ? [dict get $stats "$key $kind"] : 0}]
  }
  lassign [split $key ,] i j
  set util [expr {100.0 * $area / $free_area}]
  set pin_density [expr {$pins / ($free_area / double($dbu) / $dbu)}]
  lappend rows [list $i $j $util $pin_density {*}$counts]
}
set file [open $out_path w]
puts $file "# $db_path, $bin_um um bins over the core, $cells standard cells"
puts $file "# x_um y_um utilization_% pins_per_um2 [join $kinds { }]"
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row i j util pin_density {*}$kinds
  puts $file [format "%6.1f %6.1f %6.1f %5.2f %s" [expr {($x0 + $i * $bin) / double($dbu)}] \
    [expr {($y0 + $j * $bin) / double($dbu)}] $util $pin_density [lrange $row 4 end]]
}
close $file
utl::report "[llength $rows] bins written to $out_path"
