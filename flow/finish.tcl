source flow/setup.tcl
# a trial may finish another stage's database (FINISH_IN), such as the detailed route before its ECO
set input $flow_dir/hold_patch.odb
if {[info exists ::env(FINISH_IN)] && $::env(FINISH_IN) ne ""} {
  set input $::env(FINISH_IN)
}
load_design $input
set block [ord::get_db_block]

# fill
# decaps first, then plain fillers close the rows, in each flavour so that every gap can match
# the implant of its neighbours. All join the supply nets.
set fillers {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# views
set final $flow_dir/final
file mkdir $final
write_db $final/leaf_lb.odb
write_def $final/leaf_lb.def
write_verilog $final/leaf_lb.v
write_verilog -include_pwr_gnd $final/leaf_lb_pg.v
