source flow/setup.tcl
load_design $flow_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16

# scan flops
# every DFFHQN becomes the SDFH of the same drive and flavour, under the same name, with its scan
# enable on the port. The masters differ in pin count, so each flop is replaced, not swapped.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $name SDFH scan_name]} continue
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  lappend flops $inst
}
global_connect
if {[llength $flops] < $chains} {
  error "found [llength $flops] flops"
}
puts "swapped [llength $flops] flops to scan flops"

# rough placement
# the chains follow the flops' locations, which at this stage come from the initial quadratic
# placement. The timing-driven placement that follows starts afresh with the chains in place.
global_placement -skip_nesterov_place

# chains
# the order follows the flops' locations, which at this stage come from the initial quadratic
# placement (flow/chains.tcl). Global placement orders them again from its own locations.
source flow/chains.tcl
set first_stages [synchronizer_first_stages $block]
set axi_flops [axi_clock_flops $block]
puts "[llength $axi_flops] flops on the AXI clock"
set orders [chain_orders $flops $axi_flops $first_stages $chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL, through a buffer or straight from a tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    odb::dbNet_destroy $old
  }
}
write_chains $flow_dir/scan_chains.txt $orders flow/scan.tcl

write_db $flow_dir/scan.odb
