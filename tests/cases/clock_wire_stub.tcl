# one clock net gets an extra wire stub, which the hold patch check must fail on as a rewired clock net
read_db $::env(CHECK_ODB)
set net [[ord::get_db_block] findNet $::env(CHECK_CLOCK_NET)]
if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
  error "$::env(CHECK_CLOCK_NET) is not a routed clock net"
}
set wire [$net getWire]

# first routed point of the wire
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set opcode -1
for {set index 0} {$index < [$wire length] && $opcode != 4} {incr index} {
  set opcode [$decoder next]
}
if {$opcode != 4} {
  error "no point found on the wire of $::env(CHECK_CLOCK_NET)"
}
lassign [$decoder getPoint] x y
set layer [$decoder getLayer]

# stub of 1 um along the layer's direction
set length [[[ord::get_db] getTech] getDbUnitsPerMicron]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
if {[$layer getDirection] eq "HORIZONTAL"} {
  $encoder addPoint [expr {$x + $length}] $y
} else {
  $encoder addPoint $x [expr {$y + $length}]
}
$encoder end
puts "stub on [$layer getName] at ($x, $y) added to $::env(CHECK_CLOCK_NET)"
write_db $::env(CHECK_BAD)
