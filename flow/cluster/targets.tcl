# CELLS
set slvt_pattern *_ASAP7_75t_SL
set slvt_max_pct 28.0

# PINS
# Read and request streams use the south edge, and every other port the west
# edge within the spine. Read stream N enters under column N mod 4.
set pin_sides {rd* south req_* south * west} ;# pattern and edge, first match wins
set spine_pins {cmd_* res_* clk rst_n scan_* test_mode}
set pins_under_macros {}
for {set n 0} {$n < 8} {incr n} {
  lappend pins_under_macros "rd${n}_*" u_tile_[expr {$n % 4 + 4}]
}

# LAYERS
set max_routing_layer M7
set max_supply_layer M9

# MACROS
# Tile t sits in column t mod 4, north row R0 and south row MX, so that every
# tile's pins face the spine. SRAM g sits in the spine under column g, facing
# its column's logic.
set macro_rows {{u_tile_0 u_tile_1 u_tile_2 u_tile_3} {u_tile_4 u_tile_5 u_tile_6 u_tile_7}}
set max_channel_um 12.0
set macro_orientations {
  u_tile_[0-3] R0 4
  u_tile_[4-7] MX 4
  u_column_[01].u_sram.u_macro MY 2
  u_column_[23].u_sram.u_macro R0 2
}
set spine_macros {}
for {set g 0} {$g < 4} {incr g} {
  lappend spine_macros u_column_$g.u_sram.u_macro u_tile_$g
}

# KEEP-OUT
set keep_outs {}
set spine_keep_out {30.0 30.0 M6} ;# width, height and top blocked layer

# SCAN
# Chains 8g+k pass chain k of tiles g and g+4 and are balanced in the tile.
# Chains 32 to 35 are the top's own and are balanced here.
set scan_chain_count 36
set scan_balance_chains {32 33 34 35}
set scan_balance_pct 5.0
set scan_flop_master SDFH*
set scan_input_pin SI
set scan_output_pin QN
set clock_pin CLK
set lockup_master {D[HL]Lx*_ASAP7_75t_*} ;# repair may upsize the latch
set lockup_input_pin D
set lockup_output_pin Q
set group_gate_pattern {^u_column_([0-3])\.u_group_gate\.u_icg$}
set chain_macro {tca_tile scan_in scan_out}
set scan_output_gate {AND2x* test_mode} ;# each scan_out is held low in mission mode
set macro_clock_pin clk
set scan_ports {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  lappend scan_ports "scan_in\[$k\]" "scan_out\[$k\]"
}
set macro_scan_ports {}
for {set k 0} {$k < 8} {incr k} {
  lappend macro_scan_ports "scan_in\[$k\]" "scan_out\[$k\]"
}
