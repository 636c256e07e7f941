source flow/setup.tcl
load_design $flow_dir/place.odb
set block [ord::get_db_block]

# the tree is built for core_clk alone. The AXI divider's clock gate is then one of the many gates
# below it, and its branch is balanced with the rest. axi_clk and the port budgets come in with
# the full constraints once the tree stands.
create_clock -name core_clk -period 888.889 [get_ports clk]

# macro clock pins
# the tree builder would give the macros a tree of their own, clocked well ahead of the flops that
# capture their data. Their clock pins are taken off before the tree is built and hung on the
# register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock tree
# clock wires are estimated on M5, where the tree is mostly routed, in place of the platform's
# average.
# Leaf clusters are kept within 20 um: the stock 50 um let the leaves of the gated age rows and
# egress stages span up to 78 um, and 27 of their clock pins read 108 ps of slew at TT after
# routing (route trial 3), against the 60 ps limit.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets

# registers left on upper nets of the tree
# the tree builder can leave a lone register on a branch net, wired straight to a buffer that
# drives the next level across the block: route trial 7's register
# u_flowlet.way[0].half[1].u_sram.write_enable hung on a level-2 net of 12 leaf buffers and
# 3 macro buffers, 47 um from its driver, and read 73.6 ps of clock slew at TT against 60 ps, and
# was clocked one leaf ahead of its peers. A register on a net that feeds more clock buffers than
# registers moves to the leaf net below that net with a pin nearest to it.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set flops 0
    set buffers 0
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[string match SDFH* $master]} {incr flops} elseif {[string match BUF* $master]} {incr buffers}
    }
    if {$flops && !$buffers} {
      lappend leaves $output
    } else {
      lappend leaves {*}[tree_leaves $output]
    }
  }
  return $leaves
}
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    } elseif {[string match BUF* $master]} {
      incr buffers
    }
  }
  if {![llength $flops] || $buffers <= [llength $flops]} continue
  set leaves [tree_leaves $net]
  if {![llength $leaves]} continue
  foreach iterm $flops {
    set box [[$iterm getInst] getBBox]
    set best ""
    foreach leaf $leaves {
      foreach pin [$leaf getITerms] {
        set pin_box [[$pin getInst] getBBox]
        set distance [expr {abs([$pin_box xMin] - [$box xMin]) + abs([$pin_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    $iterm disconnect
    $iterm connect $best
    utl::report [format "register %s moved from the upper tree net %s to the leaf %s (%.1f um from its nearest pin)" \
      [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
    incr strays
  }
}
utl::report "$strays registers moved from upper tree nets to leaves"

# macro clock buffers
# a macro clock pin loads 25 fF, as much as fifty flip-flops, so the macros cannot share a leaf
# net with the registers. Each macro gets a leaf buffer of its own, fed from the branch that feeds
# the register leaf nearest to it. Gate leaves and delay buffers are passed over, because they do
# not clock registers at register latency.
proc register_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return $leaves
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves [dict create]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm name
  if {[[$iterm getMTerm] getName] ne "rclk"} continue
  set macro [$iterm getInst]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [register_leaves [$block findNet $name]]
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf [dict get $leaves $name] {
    set driver [[$leaf getFirstOutput] getInst]
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $name for [$macro getName]"
  }
  set branch [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set leaf [odb::dbNet_create $block clknet_macro_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf
  [$macro findITerm rclk] connect $leaf
  [$macro findITerm wclk] connect $leaf
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}

# global route of the tree
# the tree's slews and the port registers' arrivals are judged on global-route wires. The wires are
# loaded before the constraints, so that the port budgets take the reference register that
# sign-off takes.
source flow/clock_repair.tcl
set_routing_resources

# the tree builder's double-spacing rules come off here, as they do before the global-route stage
# (flow/grt.tcl), so that the tree is judged on the routes that the block will have
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 30 -allow_congestion
set ::clock_repair_route -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
load_constraints constraints/leaf_lb_func.sdc
release_scan_enable

# clock slew (flow/clock_repair.tcl)
# nets are mended down to 40 ps at SS on global-route wires, which leaves a third of the 60 ps
# limit for the detours of the detailed route and for the extracted coupling.
utl::report "clock nets before the slew repair"
report_clock_levels
repair_clock_slew 40.0 6
utl::report "clock nets after the slew repair"
report_clock_levels

# port-register clocks (flow/port_clocks.tcl)
# gated groups are brought within 12 ps of the ungated one by buffers after their gates, about
# half a buffer's delay, and registers more than 12 ps from the mean move to a leaf of the same
# gate within 25 um. Each leaf of port registers is then delayed by small buffers ahead of it and
# tuned by the size of its driver, towards the latest leaf. The global-route stage mends and
# balances the tree again on its last route, and the ECO's setup round delays gated groups and
# moves single registers again on the extracted tree.
source flow/port_clocks.tcl
set ::clock_repair_route -allow_congestion
set reroute {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
delay_port_gates core_clk 12.0 BUFx8_ASAP7_75t_L 3 $reroute
balance_port_registers core_clk 12.0 25.0
uplevel #0 $reroute
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L}
set estimate {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
balance_port_leaves core_clk BUFx4_ASAP7_75t_L $leaf_sizes 40.0 4 $reroute $estimate
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
dict for {root times} [port_register_groups core_clk] {
  utl::report [format "port registers behind %s: %d, %.1f to %.1f ps" $root [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# timing repair
# setup is repaired at the slow corner and hold at the fast one, on placement wires as before the
# tree, SLVT only where setup needs it.
estimate_parasitics -placement
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -max_passes 100
repair_timing -hold -hold_margin 6 -max_buffer_percent 20
detailed_placement
check_placement -verbose
write_db $flow_dir/cts.odb

# checks and reports
# SLVT may take at most a quarter of the cells, for the leakage of eight copies.
set counts [cell_counts]
set share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
set reports $flow_dir/reports
estimate_parasitics -placement
utl::redirectFileBegin $reports/cts_timing.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
  report_clock_latency -scenes $corner
}
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10
utl::redirectFileEnd
utl::redirectFileBegin $reports/cts_area.txt
report_design_area
utl::report [format "standard cells %d, logic cells %d, SLVT %d (%.1f%%)" [dict get $counts cells] \
  [dict get $counts logic] [dict get $counts slvt] $share]
utl::redirectFileEnd
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints
if {$share > 25.0} {
  error [format "SLVT is %.1f%% of the cells" $share]
}
