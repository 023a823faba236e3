# FLOORPLAN
set core_utilization 0.54
set placed_area_growth 1.10 ;# placed cell area over the scan netlist's
set core_margin 1.08
set site asap7sc7p5t
set pin_layer M5
set pin_edge south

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
set max_routing_layer M7
set place_density 0.62
set setup_margin 0.0

# SCAN
set scan_chain_count 8
set scan_enable_port scan_en
