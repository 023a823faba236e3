# FLOORPLAN
set core_utilization 0.54
set placed_area_growth 1.02 ;# placed cell and tap area over the scan netlist's, measured at placement
set final_area_growth 1.073 ;# final cell and tap area over the scan netlist's, measured on the routed tile
set core_margin 1.08
set site asap7sc7p5t
set pin_layer M5

# REGIONS
set front_end_registers {u_input.* g_lane*.u_fifo.* u_crossbar.*}
set bank_registers {g_bank\[%d\].u_bank.*} ;# brackets escaped for string match
set bank_count 8

# TAPS AND POWER GRID
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set supply_pin_layer M6

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.62
set setup_margin 0.0

# SCAN
set scan_chain_count 8
set scan_enable_port scan_en

# CLOCK TREE
set min_clock_layer M4
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 12.0 ;# ps; flat timing of the cluster reads hold inside a tile 4 to 6 ps worse than the tile alone
set eco_hold_margin 15.0 ;# ps, on the routed wires; the routed tile kept 7 ps of the 12 asked on global routes

# ROUTING
set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
set route_iterations 64
