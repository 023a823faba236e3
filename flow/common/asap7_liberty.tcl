# CORNERS
# slow is SS 0.63 V 100 C, fast is FF 0.77 V 25 C.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# A session that repairs or measures generated clocks loads one corner only
# (FLOW_CORNERS), since with both loaded their latency mixes the two corners.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$flow_corners
foreach vt {LVT RVT SLVT} {
  foreach {corner process} {slow SS fast FF} {
    if {$corner ni $flow_corners} continue
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
}

