yosys -import

set netlist $::env(CHECK_NETLIST)
set kit $::env(CHECK_KIT)
set out $::env(CHECK_OUT)

# masters in the netlist
# An instance written as "MASTER NAME ();" has no signal pin, as fill, decap and tap cells.
set file [open $netlist]
set text [read $file]
close $file
set masters [dict create]
foreach {match master next} [regexp -all -inline -line {^ ([A-Za-z]\w*) \S+ +\((.?)} $text] {
  if {![dict exists $masters $master]} {
    dict set masters $master 0
  }
  if {$next ne ")"} {
    dict set masters $master 1
  }
}
if {![dict size $masters]} {
  puts "FAIL reset_x netlist: no cell instances in $netlist"
  exit 1
}

# models outside the kit
set modeled {}
foreach model $::env(CHECK_MODELS) {
  set file [open $model]
  lappend modeled {*}[regexp -all -inline -line {^module\s+(\w+)} [read $file]]
  close $file
}
set modeled [lmap {match name} $modeled {set name}]

# kit Liberty of each threshold voltage in use
set threshold_names [dict create L LVT R RVT SL SLVT]
set thresholds {}
dict for {master connected} $masters {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
    lappend thresholds [dict get $threshold_names $suffix]
  }
}
foreach threshold [lsort -unique $thresholds] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [glob -nocomplain $kit/asap7sc7p5t_${group}_${threshold}_TT_nldm_2*.lib*]
    if {[llength $library] != 1} {
      puts "FAIL reset_x netlist: [llength $library] Liberty files for $group $threshold TT in $kit"
      exit 1
    }
    read_liberty -ignore_miss_func [lindex $library 0]
  }
}

# cell models
set physical {}
set kit_cells {}
dict for {master connected} $masters {
  if {$master in $modeled} continue
  if {!$connected} {
    lappend physical $master
  } else {
    lappend kit_cells $master
  }
}
select -none
foreach master $kit_cells {
  select -add =$master
}
write_verilog -noattr -selected $out

set file [open $out]
set text [read $file]
close $file
set written [lmap {match name} [regexp -all -inline -line {^module\s+(\w+)\(} $text] {set name}]
foreach master $kit_cells {
  if {$master ni $written} {
    puts "FAIL reset_x netlist: no model for the cell $master"
    exit 1
  }
}

# uncertain clock edges
# A rise from 0 to x, as behind a clock gate whose enable is unknown, loads D in the models as
# written. A register may or may not take such an edge, so it becomes unknown unless it already
# holds its next state. A rise from x to 1 still loads D. It cannot come from a clock gate, whose
# latch holds while the clock is high.
set edges [regsub -all {always @\(posedge (\w+)\)\n    (\w+) <= (\w+);} $text \
  "always @(posedge \\1)\n    \\2 <= \\1 === 1'b1 || \\2 === \\3 ? \\3 : 1'bx;" text]
if {$edges != [regexp -all {always\s*@} $text]} {
  puts "FAIL reset_x netlist: [regexp -all {always\s*@} $text] processes in the kit models, $edges of them registers on one clock"
  exit 1
}

set file [open $out w]
puts -nonewline $file $text
foreach master $physical {
  puts $file "module $master;"
  puts $file "endmodule"
}
close $file

puts "note: reset_x netlist models [llength $kit_cells] kit cells from Liberty and [llength $physical] cells without signal pins"
