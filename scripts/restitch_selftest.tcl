# Self-test of the scan restitching (flow/chains.tcl) on a scan database (CHECK_ODB).
# The bad input: the last flop of chain 0 gets a buffer that drives both the chain's scan-out
# buffer and one functional load of that flop, as placement repair can leave it. Restitching
# must keep that load on its flop: with CHAINS_TCL set to a version whose tail walk passes such
# a buffer, the check inside restitch_chains has to stop it.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set chains_tcl [expr {[info exists ::env(CHAINS_TCL)] ? $::env(CHAINS_TCL) : "flow/chains.tcl"}]
source $chains_tcl

set port_net [[$block findBTerm "scan_out\[0\]"] getNet]
set out_buffer [[$port_net getFirstOutput] getInst]
set flop_net [[$out_buffer findITerm A] getNet]
set flop [[$flop_net getFirstOutput] getInst]
if {![string match SDFH* [[$flop getMaster] getName]]} {
  puts "FAIL restitch: the scan-out buffer of chain 0 is not driven by a flop"
  exit 1
}
set load ""
foreach iterm [$flop_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $out_buffer} continue
  if {[[$iterm getMTerm] getName] ne "SI"} {
    set load $iterm
    break
  }
}
if {$load eq ""} {
  puts "FAIL restitch: the last flop of chain 0, [$flop getName], has no functional load"
  exit 1
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master selftest_shared_buffer]
set shared [odb::dbNet_create $block selftest_shared_net]
[$buffer findITerm A] connect $flop_net
[$buffer findITerm Y] connect $shared
foreach iterm [list $load [$out_buffer findITerm A]] {
  $iterm disconnect
  $iterm connect $shared
}
$buffer setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$buffer setPlacementStatus PLACED
# the last flop changes place with the first flop of its chain, so that it is no longer last
set head_net [[$block findBTerm "scan_in\[0\]"] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$head_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
      break
    }
    set next [[[$iterm getInst] findITerm Y] getNet]
  }
  if {$first eq ""} {
    set head_net $next
  }
}
set first_box [$first getBBox]
set last_box [$flop getBBox]
set first_place [list [$first_box xMin] [$first_box yMin] [$first getOrient]]
$first setLocation [$last_box xMin] [$last_box yMin]
$first setOrient [$flop getOrient]
$flop setLocation [lindex $first_place 0] [lindex $first_place 1]
$flop setOrient [lindex $first_place 2]
puts "note: [$flop getName] drives [[$load getInst] getName]/[[$load getMTerm] getName] and scan_out\[0\] through one buffer"
if {[catch {restitch_chains $block 16} message]} {
  puts "FAIL restitch: $message"
  exit 1
}
set source [effective_source [$load getNet]]
if {$source ne "[$flop getName]/QN"} {
  puts "FAIL restitch: [[$load getInst] getName]/[[$load getMTerm] getName] now reads $source"
  exit 1
}
puts "PASS restitch: chains restitched, the shared load still reads [$flop getName]/QN"
