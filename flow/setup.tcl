set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_tags {L R SL}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# corners
# the macros have a typical view only, so it serves every corner. The kit's Liberty has arcs from
# output pins, and its fast RVT XOR cells have arcs that the slow ones lack. Both are known and
# harmless, so their warnings are silenced.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
# a stage may load one corner alone (CORNERS=fast): with both loaded, OpenSTA gives the divided
# clock the slow corner's latency up to its divider at the fast corner too, which showed hold
# misses of 46 ps on AXI scan shifts that the fast corner alone times at +8 ps.
set corner_codes {slow SS typical TT fast FF}
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set code [dict get $corner_codes $corner]
  foreach tag $vt_tags {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${code}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}VT_${code}_nldm_211120.lib.gz
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc load_design {path} {
  global platform_dir macro_masters vt_tags
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_masters {
      read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $path
    link_design leaf_lb
  }
  source $platform_dir/setRC.tcl

  # DFFHQx4 has no scan twin, and SLVT is released only by the stages that need it.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQN* *_ASAP7_75t_SL}
}

proc load_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {^\[WARNING STA-[0-9]+\].*(not found|no match)} $line]} {
      error "a constraint matches nothing: $line"
    }
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup is not clean"
  }
}

# the flow times scan_en as an ordinary core_clk input, so that its net is buffered and checked
# like any other. Sign-off holds it by case analysis in each mode.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
}

# counts of the placed standard cells, less taps, fill and physical cells
proc cell_counts {} {
  set counts [dict create cells 0 logic 0 slvt 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    dict incr counts cells
    if {![string match BUF* $name] && ![string match TIE* $name]} {
      dict incr counts logic
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
  return $counts
}

# routing layers and global-route margins
# signals and clocks use M2 to M7 and keep out of the M7 bands, whose obstructions the router
# reads. M8 and M9 carry the supply alone. Placement and the tree stage (stage "place") leave the
# detailed router the kit's 25% on M2 to M4, where the pins are, and 10% on M5 to M7: over the
# macros only M6 runs east to west, and it held most of the overflow of placement 12's global
# route (1,836 of 4,820). With 25% on every layer and the denser M6 and M7 straps of e025137,
# global placement diverged (GPL-0324).
# From the global-route stage on (stage "route") M2 keeps 40%. Route trial 15's detailed route met
# 48,556 violations after its first pass, most of them shorts and end-of-line faults at the cells'
# pins on M2 and M3, with M2 53% used by its global route, and it still held 1 violation after
# 48 rounds. With 45% on M2 and 35% on M3 the global route of the same tree overflowed on M4 to
# M7 (97 after 30 rounds); 40% on M2 alone routed with none. The placer does not read these
# margins, so the placement stays as it was.
proc set_routing_resources {{stage place}} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {$stage eq "route"} {
    set_global_routing_layer_adjustment M2 0.40
    set_global_routing_layer_adjustment M3-M4 0.25
  } elseif {$stage eq "place"} {
    set_global_routing_layer_adjustment M2-M4 0.25
  } else {
    error "set_routing_resources: stage must be place or route, not $stage"
  }
  set_global_routing_layer_adjustment M5-M7 0.10
}
