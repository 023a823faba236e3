set handoff $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corners {ss tt ff}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# INVENTORY
set expected {}
foreach name {tca_tile.lef tca_tile.gds tca_tile.v tca_tile_chains.txt} { lappend expected tca_tile/$name }
foreach name {tca_cluster.lef tca_cluster.gds tca_cluster.v tca_tile.v tca_cluster_chains.txt} { lappend expected tca_cluster/$name }
lappend expected tca_tile/tca_tile.spef tca_cluster/tca_cluster.spef
foreach corner $corners {
  lappend expected tca_tile/tca_tile_$corner.lib
}
foreach corner {ss ff} { lappend expected tca_cluster/tca_cluster_$corner.lib }
foreach level {tca_tile tca_cluster} {
  foreach name [list ${level}_func.sdc ${level}_shift.sdc ${level}_capture.sdc ${level}_common.tcl] {
    lappend expected $level/constraints/$name
  }
}
set missing {}
foreach name $expected {
  if {![file isfile $handoff/$name] || [file size $handoff/$name] == 0} { lappend missing $name }
}
if {[llength $missing]} { fail "[llength $missing] views missing or empty: [join $missing {, }]" }
puts "inventory: [llength $expected] files present"

# PHYSICAL VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $handoff/tca_tile/tca_tile.lef
read_lef $handoff/tca_cluster/tca_cluster.lef
foreach macro {tca_tile tca_cluster} {
  if {[[ord::get_db] findMaster $macro] eq "NULL"} { fail "no $macro abstract after reading its LEF" }
}

# TIMING VIEWS
# Each corner's libraries are listed by name, so that a cell missing from one
# corner is found even when another corner has it.
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
set libraries {}
proc read_corner_liberty {corner file} {
  global libraries
  set before [get_libs -quiet *]
  read_liberty -corner $corner $file
  foreach library [get_libs *] {
    if {$library ni $before} { dict lappend libraries $corner [get_name $library] }
  }
}
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
      read_corner_liberty $corner $lib
    }
  }
  read_corner_liberty $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_corner_liberty $corner $handoff/tca_tile/tca_tile_$corner.lib
}

# NETLIST
read_verilog $handoff/tca_cluster/tca_cluster.v
link_design tca_cluster

set references {}
foreach cell [get_cells *] { dict incr references [get_property $cell ref_name] }
set unlinked {}
foreach corner $corners {
  foreach reference [dict keys $references] {
    set found 0
    foreach library [dict get $libraries $corner] {
      if {[llength [get_lib_cells -quiet $library/$reference]]} { set found 1; break }
    }
    if {!$found} { lappend unlinked "$reference ($corner)" }
  }
}
if {[llength $unlinked]} { fail "[llength $unlinked] cells of the netlist have no timing view: [join [lrange $unlinked 0 7] {, }]" }
puts "netlist: [llength [get_cells *]] instances of [dict size $references] cells, linked at $corners"

# PARASITICS
# One extraction serves every corner.
foreach corner $corners {
  read_spef -corner $corner $handoff/tca_cluster/tca_cluster.spef
}

# CONSTRAINTS
# The group gates' enables are held at 1 in func, and OpenSTA then passes no
# rising edge through the kit's ICG. They are left at X, so that the tiles and
# the top's groups are timed in this mode too.
set gate_enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} { lappend gate_enables $pin }
  }
}
suppress_msg 1521
set_logic_dc $gate_enables
set ::clock_tree_built 1
read_sdc $handoff/tca_cluster/constraints/tca_cluster_func.sdc
set_propagated_clock [all_clocks]

# TIMING
report_checks -path_delay max -format full_clock -digits 1
report_checks -path_delay min -format full_clock -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_wns -max -digits 1
report_wns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# CLUSTER TIMING VIEWS
# The cluster has no TT model, and OpenSTA refuses at link a cell that one
# corner lacks, so its models are read once the netlist is linked and timed.
foreach corner {ss ff} {
  read_liberty -corner $corner $handoff/tca_cluster/tca_cluster_$corner.lib
  if {[llength [get_lib_cells -quiet tca_cluster_$corner/tca_cluster]] != 1} { fail "tca_cluster_$corner.lib has no cell tca_cluster" }
  puts "cluster model: tca_cluster_$corner/tca_cluster with [llength [get_lib_pins -quiet tca_cluster_$corner/tca_cluster/*]] pins"
}

puts "read-back: every view read and linked"
