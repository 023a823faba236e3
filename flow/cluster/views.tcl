# MACRO TIMING VIEWS
# The tile's views are its own per corner. The SRAM has a typical view only,
# which both corners take, and the constraints derate it by 10%.
foreach corner $flow_corners {
  read_liberty -corner $corner $::env(TILE_VIEWS)/tca_tile_$corner.lib
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
}
