# The release's threshold-voltage step, timed as sign-off times it. The step reads its constraints with the test
# controls' case analysis, which left the registers behind the group clock gates untimed; on the fence paths that
# hid a setup miss of 15 ps, so here every read_sdc leaves the gates' enables at X.
source eco/gate_enables.tcl
rename read_sdc read_sdc_with_held_gates
proc read_sdc {args} {
  release_gate_enables
  read_sdc_with_held_gates {*}$args
  hold_closed_gates
}
source flow/cluster/eco_vt.tcl
