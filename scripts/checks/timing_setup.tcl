# One corner a session, so that no clock latency or slew mixes two corners.
proc read_corner {code} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach tag {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${code}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}VT_${code}_nldm_211120.lib.gz
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Without a SPEF the parasitics are estimated from placement, as the flow does before routing.
proc load_timing {} {
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  read_corner $::env(CHECK_CORNER)
  read_db $::env(CHECK_ODB)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set ::clock_tree_built 1

  # the wires come before the constraints, as in sign-off, so that the port budgets take the
  # same reference register
  if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set source "parasitics from $::env(CHECK_SPEF)"
  } else {
    estimate_parasitics -placement
    set source "parasitics estimated from placement"
  }
  read_sdc $::env(CHECK_SDC)
  return $source
}
