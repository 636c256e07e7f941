yosys -import

set flow_dir $::env(FLOW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
set vt_tags {L R}
set logic_libs {}
foreach tag $vt_tags {
  foreach group {AO_%sVT_SS_nldm_211120 INVBUF_%sVT_SS_nldm_220122 OA_%sVT_SS_nldm_211120 SIMPLE_%sVT_SS_nldm_211120} {
    lappend logic_libs $flow_dir/lib/asap7sc7p5t_[format $group $tag].lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

foreach lib [concat $logic_libs $flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $macro_libs] {
  read_liberty -lib $lib
}

# the platform's list, plus DFFHQx4, which has no scan twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# elaboration
read_slang -D SYNTHESIS --top leaf_lb {*}$::env(RTL_FILES)
hierarchy -check -top leaf_lb

# replicas
# registers named *_replica copy another register for a distant load. Merging equal registers
# would undo them, so they are kept, and so is the ingress output register that the counter
# replicas copy, since a kept register absorbs an equal one that is not kept. Slicing and mapping
# make new cells, which are marked again.
proc keep_replicas {} {
  setattr -set keep 1 w:*_replica* w:*u_ingress.out_desc* w:*u_ingress.out_valid* %u %u %ci1 \
    t:\$*dff* t:\$_*DFF* %u %i
}
yosys proc
keep_replicas

# generic synthesis
# ABC runs only once, after the flops are mapped, and full adders are left to it because the kit's
# FAx1 and HAxp5 are slower than the gates ABC picks at this period.
# Adders take a Sklansky carry tree, because the default ripple carry left the 24-bit estimator
# sum and the 32-bit byte counters 180 to 240 ps short after placement.
synth -flatten -top leaf_lb -noabc -run :fine
keep_replicas
techmap -map +/techmap.v -map +/choices/sklansky.v
keep_replicas
synth -flatten -top leaf_lb -noabc -run fine:
opt -purge

# register names
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt_clean -purge

# a register that drives an output port bit took that bit's name (tm_ing_desc[91]), which is also
# the name of the port's net. In extracted parasitics an internal node of that net
# (tm_ing_desc[91]:10) then reads as a pin of the register, and the power and IR runs stopped on
# it (route trial 3). Such registers take the suffix _reg before the bit index.
set ports {}
foreach line [split [tee -q -s result.string select -list x:*] \n] {
  if {[regexp {^leaf_lb/(.+)$} [string trim $line] -> port]} {
    lappend ports $port
  }
}
set renamed 0
yosys cd leaf_lb
foreach line [split [tee -q -s result.string select -list t:*] \n] {
  if {![regexp {^leaf_lb/(.+)\[([0-9]+)\]$} [string trim $line] -> base index]} continue
  if {$base ni $ports} continue
  yosys rename "$base\[$index\]" "${base}_reg\[$index\]"
  incr renamed
}
yosys cd ..
puts "registers renamed off port bit names: $renamed"

# flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# logic
setundef -zero
set constraints $flow_dir/synth/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script +strash\;dch\;map,-B,0.9\;topo\;stime,-c\;buffer,-c\;upsize,-c\;dnsize,-c \
  {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(ABC_DELAY_PS)
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth/leaf_lb.v

# reports
proc count {selection} {
  regexp {(\d+)} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}
proc area {text} {
  regexp {Chip area for module '\\leaf_lb': ([0-9.]+)} $text -> value
  return $value
}
set stat_args {}
foreach lib [concat $logic_libs $flop_lib $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $flow_dir/synth/stat.txt stat {*}$stat_args
set total_area [area [tee -q -s result.string stat {*}$stat_args]]
set cell_area [area [tee -q -s result.string stat {*}$stat_args t:* t:fakeregfile* %d]]
set total [count t:*]
set buffers [count t:BUF*]
set ties [count t:TIE*]
set flops [count t:DFF*]
set gates [count t:ICG*]
set macros [count t:fakeregfile*]
set report [open $flow_dir/synth/cells.txt w]
puts $report [format "%-30s %8d" "logic cells" [expr {$total - $buffers - $ties - $macros}]]
puts $report [format "%-30s %8d" "  flops" $flops]
puts $report [format "%-30s %8d" "  clock gates" $gates]
puts $report [format "%-30s %8d" "buffers" $buffers]
puts $report [format "%-30s %8d" "ties" $ties]
puts $report [format "%-30s %8d" "macros" $macros]
puts $report [format "%-30s %8d" "total" $total]
puts $report [format "%-30s %10.1f" "standard-cell area (um2)" $cell_area]
puts $report [format "%-30s %10.1f" "area with macros (um2)" $total_area]
close $report
