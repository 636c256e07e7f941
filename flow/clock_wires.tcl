package require sha256

# clock wires
# every net of the clock network, as the database marks it and as the timer traces it, with a
# digest of its wire encoding
proc clock_nets {} {
  set names [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set names [$net getName] 1
    }
  }
  foreach net [get_nets -of_objects [get_pins -hierarchical * -filter "is_clock == 1"]] {
    dict set names [[sta::sta_to_db_net $net] getName] 1
  }
  return [lsort [dict keys $names]]
}

proc wire_digest {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return missing
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return unrouted
  }
  set codes {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return [sha2::sha256 -hex $codes]
}

proc clock_digests {names} {
  set digests [dict create]
  foreach name $names {
    dict set digests $name [wire_digest $name]
  }
  return $digests
}
