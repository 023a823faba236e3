set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set process [dict get {ss SS ff FF} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# One corner a session, so that every arc of the model is that corner's own.
# The tile's view is the hand-off copy of this corner. The SRAM has a typical
# view only.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(TILE_VIEWS)/tca_tile_$corner.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# DESIGN
read_db $::env(CLUSTER_ODB)
read_spef $::env(CLUSTER_SPEF)

# CLOCK
# The model needs the clock alone. Port budgets belong to the chip's own
# constraints, and a driving cell would be counted into every arc.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name tca_cluster_$corner -cell_name tca_cluster $views/tca_cluster_$corner.lib

# SLEW LIMIT
# The model's pins carry no max_transition, and the chip's timing would leave a slow edge into the cluster
# unchecked. Every pin gets the kit's 320 ps.
set handle [open $views/tca_cluster_$corner.lib]
set text [read $handle]
close $handle
if {![regsub -all -line {^(\s*)(direction : (input|output);)$} $text "\\1\\2\n\\1max_transition : 320;" text]} {
  error "cluster views: no pin direction in tca_cluster_$corner.lib"
}
set handle [open $views/tca_cluster_$corner.lib w]
puts -nonewline $handle $text
close $handle

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/tca_cluster.lef
}
