# slow nets of the routed block, split behind buffers before the port-register patch
# The ECO's routes lay the nets of its changes again after the setup round's split. Nets over
# the limit, and nets near it whose driver the threshold-voltage stage can't swap, are split here,
# ahead of the stages that time the clock and hold on the new wires. Clock nets that this route
# rewires are reported, not judged.
source flow/setup.tcl
if {[llength $corners] != 1 || [lindex $corners 0] ne "slow"} {
  error "the slew patch loads the slow corner alone, not: $corners"
}
load_design $::env(PATCH_IN)
set ::clock_tree_built 1
read_spef -corner slow $::env(PATCH_SPEF)
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# nets over the split limit at a load
# between the near limit and the limit, only nets whose driver can't change flavour (registers,
# clock gates, macros' neighbours) are split, and the threshold-voltage stage swaps the rest
set split_limit 320.0
set near_limit 300.0
set split_loads 40
set split_cell BUFx6f_ASAP7_75t_R
set setup_margin 30.0
set buffer_delay_slow 45.0
set slow_nets [dict create]
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  set loads {}
  set worst 0.0
  set drivers {}
  set clock 0
  set macro 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_clock]} {
      set clock 1
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set macro 1
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
      continue
    }
    lappend loads $pin
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst <= $near_limit} continue
  if {$clock || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
  set text [format "%s (%d loads, %.1f ps)" $name [llength $loads] $worst]
  if {$worst <= $split_limit} {
    if {[llength $drivers] != 1} continue
    set master [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
    if {![regexp {^(ICG|DFF|SDF|DHL|DLL)} $master]} continue
  }
  if {[llength $drivers] != 1 || [llength $loads] < 2 || $macro ||
      [llength [get_ports -quiet -of_objects $net]]} {
    utl::warn FLW 6 "net $text is not split: a port, a macro, one load or not one driver"
    continue
  }
  set short 0
  foreach pin $loads {
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup ne "" && $setup < $setup_margin + $buffer_delay_slow} {
      incr short
    }
  }
  if {$short} {
    utl::warn FLW 6 "net $text is not split: $short of its loads lack setup for a buffer"
    continue
  }
  dict set slow_nets $name [list $loads $worst]
}
if {![dict size $slow_nets]} {
  utl::report "slew patch: no net to split"
  write_db $::env(PATCH_OUT)
  file copy -force $::env(PATCH_SPEF) $::env(PATCH_SPEF_OUT)
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
source flow/clock_wires.tcl
set clock_names [clock_nets]
set clock_before [clock_digests $clock_names]
set_routing_resources route
global_route -start_incremental

# groups along the net's longer side, each behind a buffer at its centre
set split 0
dict for {name entry} $slow_nets {
  lassign $entry loads worst
  set places {}
  foreach pin $loads {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    lappend places [list $pin [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set places [lsort -real -index $axis $places]
  set parts [expr {max(2, int(ceil([llength $places] / double($split_loads))))}]
  set size [expr {int(ceil([llength $places] / double($parts)))}]
  for {set first 0} {$first < [llength $places]} {incr first $size} {
    set part [lrange $places $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap place $part {lindex $place 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $part {lindex $place 2}]] / [llength $part]}]
    set buffer [format "slew_patch_%d" $split]
    insert_buffer -buffer_cell $split_cell -load_pins [lmap place $part {lindex $place 0}] \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    incr split
  }
  utl::report [format "slew patch: %s split into %d groups (%d loads, %.1f ps)" $name $parts \
    [llength $loads] $worst]
}

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of the new cells lose their wires
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::report "slew patch: $split buffers, $touched nets to route"
global_route -end_incremental -allow_congestion

# a stop on a pin without an access point (DRT-1231) takes the wires off that cell's signal nets
# and routes again; a stop on a cell with a clock pin ends the stage
file delete $reports/slew_patch_drc.rpt
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/slew_patch_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 5 ||
      ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
    error "detailed route of the slew patch stopped: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "detailed route of the slew patch stopped on a pin of $name, which is not in the block"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      error "detailed route of the slew patch stopped on $name, which has a clock pin"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "DRT-1231 on $name: its signal nets lose their wires; route again ($attempt)"
}
set violations 0
if {[file exists $reports/slew_patch_drc.rpt]} {
  set file [open $reports/slew_patch_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
if {$violations} {
  write_db [file rootname $::env(PATCH_OUT)]_drc.odb
  error "$violations routing violations remain after the slew patch"
}

# every net with two or more pins has wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "the slew patch left $unrouted nets without wires"
}

# rewired clock nets
set changed {}
dict for {name digest} [clock_digests $clock_names] {
  if {[dict get $clock_before $name] ne $digest} {
    lappend changed $name
  }
}
utl::report "slew patch: [llength $changed] of [llength $clock_names] clock nets rewired\
  ([expr {[llength $changed] ? [join $changed {, }] : {none}}])"

# the database is written before extraction, which drops the router's patches
write_db $::env(PATCH_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PATCH_SPEF_OUT)
