# The register behind axi_bresp[1] loses its reset and its data. Its D takes its own state through
# a new inverter, so it keeps the unknown value that it starts with.
set port {axi_bresp[1]}

set file [open $::env(CHECK_NETLIST)]
set text [read $file]
close $file

# drivers of nets, among buffers, inverters and scan flops
# An escaped net name ends in a space, which is kept where the name is written back.
set drivers [dict create]
foreach {instance master name pins} [regexp -all -inline {\n ((?:BUF|HB|INV|CKINV|SDF)\w*) (\S+) +\(([^;]*)\);} $text] {
  set connections [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\((\\\S+ |[^\s()]+)\)} $pins] {
    dict set connections $pin $net
  }
  foreach output {Y QN} {
    if {[dict exists $connections $output]} {
      dict set drivers [string trimright [dict get $connections $output]] [list $master $name $connections $instance]
    }
  }
}

# register behind the port, through buffers and inverters
set net $port
while {1} {
  if {![dict exists $drivers $net]} {
    puts "no buffer, inverter or scan flop drives $net on the way back from $port"
    exit 1
  }
  lassign [dict get $drivers $net] master name connections instance
  if {[string match SDF* $master]} break
  set net [string trimright [dict get $connections A]]
}

# D from the register's own state
set state [dict get $connections QN]
set edited [regsub {\.D\((\\\S+ |[^\s()]+)\)} $instance {.D(reset_hold_state)} replacement]
if {$edited != 1} {
  puts "no D pin on $name"
  exit 1
}
set at [string first $instance $text]
set text [string replace $text $at [expr {$at + [string length $instance] - 1}] $replacement]
set at [string last "\nendmodule" $text]
set text [string replace $text $at $at "\n INVx1_ASAP7_75t_R reset_hold (.A($state),\n    .Y(reset_hold_state));\n"]
set at [string first ");\n" $text]
set text [string replace $text $at [expr {$at + 2}] ");\n wire reset_hold_state;\n"]

set file [open $::env(CHECK_BAD) w]
puts -nonewline $file $text
close $file
puts "$name ($master) behind $port holds its state"
