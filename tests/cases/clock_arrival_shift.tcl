# one clock pin of the hold patch's arrival record moves by 2 ps, which the check in func at that corner lists among the moved pins
set shift 2.0
set file [open $::env(CHECK_ARRIVALS)]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![llength $lines]} {
  error "$::env(CHECK_ARRIVALS) lists no pin"
}

set index 0
if {[info exists ::env(CHECK_CLOCK_PIN)]} {
  set index [lsearch -exact -index 0 $lines $::env(CHECK_CLOCK_PIN)]
  if {$index < 0} {
    error "$::env(CHECK_CLOCK_PIN) is not in $::env(CHECK_ARRIVALS)"
  }
}
lassign [lindex $lines $index] pin arrival
lset lines $index [list $pin [expr {$arrival + $shift}]]

set file [open $::env(CHECK_BAD) w]
puts $file [join $lines "\n"]
close $file
puts "arrival of $pin moved from $arrival to [expr {$arrival + $shift}] ps"
