source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

# Tile fence on the routed cluster of release 1.1. Every object is found by its
# name from synthesis or by the pin that it drives, and every edit is checked
# against the structure that it expects, so the script stops on another start.
set build $::env(ECO_BUILD)
read_db $::env(ECO_START)
set block [ord::get_db_block]
source eco/fence_cells.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
source flow/common/parasitics_asap7.tcl
source flow/cluster/route_layers.tcl
eco_snapshot
set start_fill [fill_record]
fill_remove
global_route -start_incremental

# FENCE REGISTER (DECODER, GROUP 0)
# Eight scan flops with the names that synthesis gives the new RTL. A FENCE
# write is a register command of kind 1 at address 0x06 leaving the decoder.
# For such a command the register handshake reduces to a valid head, a ready
# register stage and no CTRL write waiting, all of them flops, so the write
# enable is taken from those and not from the late handshake itself.
set reset_0 [qn_of u_column_0.reset*] ;# low in reset
set head {}
foreach bit {0 1 2 3 4 5 6 7 40 41 42 43 44 45 46 47 59 60 61 62 63} {
  dict set head $bit [qn_of "u_cmd_decoder.u_command.out_data\[$bit\]*"]
}
set ctrl_idle [qn_of u_cmd_decoder.ctrl_wait*]
set waiting [gate NOR2x1_ASAP7_75t_R fence_head_ready [qn_of u_cmd_decoder.u_command.out_valid*] \
  [qn_of u_cmd_decoder.u_register.in_ready*]]

set address_high [gate AND5x1_ASAP7_75t_R fence_write_high [dict get $head 63] [dict get $head 47] \
  [dict get $head 46] [dict get $head 45] [dict get $head 44]]
set address_low [gate NOR3x1_ASAP7_75t_R fence_write_low [dict get $head 62] [dict get $head 42] [dict get $head 41]]
set address_ready [gate AND3x1_ASAP7_75t_R fence_write_ready $waiting $ctrl_idle [dict get $head 43]]
set write_fence [gate AND4x1_ASAP7_75t_R fence_write $address_ready $address_high $address_low [dict get $head 40]]

set fence {}
for {set t 0} {$t < 8} {incr t} {
  set flop [scan_flop "u_cmd_decoder.fence\[$t\]\$_SDFFE_PP0P_" u_cmd_decoder.ctrl_wait*]
  set held [gate NOR2x1_ASAP7_75t_R fence_hold_$t [qn_of_inst $flop] $write_fence]
  set next [gate AO21x1_ASAP7_75t_R fence_next_$t $write_fence [inverted [dict get $head $t] fence_data_$t] $held]
  connect_pin $flop D [gate AND2x2_ASAP7_75t_R fence_reset_$t $reset_0 $next]
  dict set fence $t [gate INVx2_ASAP7_75t_R fence_out_$t [qn_of_inst $flop]]
}

# REFUSED EDGES (DECODER)
# Synthesis shares the inverted edge and register handshakes among the decode
# logic, so the fence enters there: an edge for a fenced tile is not sent to the
# queues and is sent down the register path instead.
set tile_0 [inverted [dict get $head 59] fence_tile_0]
set tile_1 [inverted [dict get $head 60] fence_tile_1]
set tile_2 [inverted [dict get $head 61] fence_tile_2]
set pair {}
foreach {low high} {0 1 2 3 4 5 6 7} {
  lappend pair [gate AO22x1_ASAP7_75t_L fence_select_$low $tile_0 [dict get $fence $high] \
    [dict get $head 59] [dict get $fence $low]]
}
set quad_0 [gate AO22x1_ASAP7_75t_L fence_select_01 $tile_1 [lindex $pair 1] [dict get $head 60] [lindex $pair 0]]
set quad_1 [gate AO22x1_ASAP7_75t_L fence_select_23 $tile_1 [lindex $pair 3] [dict get $head 60] [lindex $pair 2]]
set fenced [gate AO22x1_ASAP7_75t_L fence_select $tile_2 $quad_1 [dict get $head 61] $quad_0]
set fenced_edge [gate AND3x1_ASAP7_75t_L fence_edge $fenced [dict get $head 63] [dict get $head 62]]

set edge_refused [inverted_input_of u_cmd_decoder.u_edge.accept]
splice_driver $edge_refused OR2x2_ASAP7_75t_L fence_edge_refused $fenced_edge

set register_idle [inverted_input_of u_cmd_decoder.u_register.accept]
set refuse_n [gate NAND3x1_ASAP7_75t_L fence_refuse $fenced_edge $ctrl_idle $waiting]
splice_driver $register_idle AND2x2_ASAP7_75t_L fence_register_go $refuse_n

# FENCE READS AND ERRORS (REGISTER BLOCK, GROUP 1)
# A FENCE write returns nothing, so it no longer enters the result stage. A
# FENCE read returns the copy, and an edge that reaches the block is answered
# with error code 4 in place of 1.
set reg {}
foreach bit {32 33 34 35 36 37 38 39 51 52} {
  dict set reg $bit [qn_of "u_regs.u_command.out_data\[$bit\]*"]
}
set fence_copy {}
for {set t 0} {$t < 8} {incr t} {
  set flop [scan_flop "u_regs.fence_q\[$t\]\$_DFF_P_" u_regs.u_command.out_valid*]
  connect_pin $flop D [dict get $fence $t]
  dict set fence_copy $t [inverted [qn_of_inst $flop] fence_copy_$t]
}
set address_6 [gate AND4x1_ASAP7_75t_R fence_address_high [dict get $reg 39] [dict get $reg 38] \
  [dict get $reg 37] [dict get $reg 36]]
set address_6_low [gate NOR2x1_ASAP7_75t_R fence_address_low [dict get $reg 34] [dict get $reg 33]]
set address_6 [gate AND4x1_ASAP7_75t_R fence_address $address_6 $address_6_low [dict get $reg 35] [dict get $reg 32]]
set kind_write [gate NOR2x1_ASAP7_75t_R fence_kind_write [dict get $reg 51] [inverted [dict get $reg 52] fence_kind_52]]
set kind_read [gate NOR2x1_ASAP7_75t_R fence_kind_read [dict get $reg 52] [inverted [dict get $reg 51] fence_kind_51]]
set kind_edge [gate AND2x2_ASAP7_75t_R fence_kind_edge [dict get $reg 52] [dict get $reg 51]]

splice_driver [inverted_input_of u_regs.u_result.accept] OR2x2_ASAP7_75t_R fence_no_result \
  [gate AND2x2_ASAP7_75t_R fence_write_seen $kind_write $address_6]

set result_accept [net_of u_regs.u_result.accept]
set read_fence [gate AND3x1_ASAP7_75t_R fence_read $result_accept $kind_read $address_6]
set read_fence_n [inverted $read_fence fence_read_n]
set edge_error [gate AND2x2_ASAP7_75t_R fence_edge_error $result_accept $kind_edge]

# Bit 0 drops the 1 of code 1 and bit 2 sets the 4 of code 4.
splice_load_pin [d_pin_of "u_regs.u_result.out_data\[0\]*"] AND2x2_ASAP7_75t_R fence_code_1 \
  [inverted $edge_error fence_edge_error_n]
splice_load_pin [d_pin_of "u_regs.u_result.out_data\[2\]*"] OR2x2_ASAP7_75t_R fence_code_4 $edge_error
for {set bit 0} {$bit < 8} {incr bit} {
  mux_load_pin [d_pin_of "u_regs.u_result.out_data\[$bit\]*"] fence_result_$bit $read_fence $read_fence_n \
    [dict get $fence_copy $bit]
}
splice_load_pin [d_pin_of "u_regs.u_result.out_data\[62\]*"] OR2x2_ASAP7_75t_R fence_result_62 $read_fence
splice_load_pin [d_pin_of "u_regs.u_result.out_data\[63\]*"] AND2x2_ASAP7_75t_R fence_result_63 $read_fence_n

# COLUMNS
# Each column holds its two tiles' fence bits on its own group clock, holds a
# fenced tile in reset, and masks the tile's outputs at the pins.
for {set column 0} {$column < 4} {incr column} {
  for {set slot 0} {$slot < 2} {incr slot} {
    set t [expr {$column + 4 * $slot}]
    set tile u_tile_$t
    set prefix fence_${column}_$slot
    set flop [scan_flop "u_column_$column.fence_q\[$slot\]\$_DFF_P_" "u_column_$column.tile_idle\[$slot\]*"]
    connect_pin $flop D [dict get $fence $t]
    set open [qn_of_inst $flop]
    set fenced_tile [gate INVx1_ASAP7_75t_R ${prefix}_on $open]

    # The tile's reset reaches its rd_ready within the cycle, and rd_ready loads the whole read buffer, so the two
    # gates on that path are SLVT: sign-off read it up to 32 ps short with RVT and LVT gates.
    splice_load_pin [iterm_of $tile rst] OR2x2_ASAP7_75t_SL ${prefix}_reset $fenced_tile
    splice_driver [net_of_pin $tile fetch_valid] AND2x2_ASAP7_75t_R ${prefix}_fetch $open
    splice_driver [net_of_pin $tile res_valid] AND2x2_ASAP7_75t_R ${prefix}_result $open
    splice_driver [net_of_pin $tile rd_ready] OR2x2_ASAP7_75t_SL ${prefix}_read $fenced_tile
    splice_driver [net_of_pin $tile desc_ready] OR2x2_ASAP7_75t_R ${prefix}_descriptor $fenced_tile
    splice_driver [net_of_pin $tile res_idle] OR2x2_ASAP7_75t_R ${prefix}_idle_in $fenced_tile
    for {set bit 0} {$bit < 3} {incr bit} {
      splice_driver [net_of_pin $tile "res_probes\[$bit\]"] AND2x2_ASAP7_75t_R ${prefix}_probes_$bit $open
    }
    splice_driver [net_of_pin $tile res_stale] AND2x2_ASAP7_75t_R ${prefix}_stale $open
    splice_load_pin [d_pin_of "u_column_$column.tile_idle\[$slot\]*"] OR2x2_ASAP7_75t_R ${prefix}_idle $fenced_tile
    splice_load_pin [d_pin_of "u_column_$column.queue_empty\[$slot\]*"] OR2x2_ASAP7_75t_R ${prefix}_empty $fenced_tile
  }
}

puts "eco: [llength $::fence_cells] cells added, [llength $::fence_flops] of them scan flops"

# SCAN
# New flops join the chain of their neighbour, so no chain crosses a phase.
stitch_fence_flops

# PLACEMENT
# Old cells stay locked while the new ones are legalised into the space that
# the fill held. A new cell under a clock wire on M1 to M3 would make that
# clock net route again and move the arrival at every sink behind it, so those
# clock shapes are placement blockages while the new cells are legalised.
source eco/wire_shapes.tcl
set clock_blockages {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes $net] {
    foreach box [shape_boxes $shape] {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getName] ni {M1 M2 M3}} continue
      set spacing [$layer getSpacing]
      lappend clock_blockages [odb::dbBlockage_create $block [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
        [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    }
  }
}
puts "eco: [llength $clock_blockages] clock shapes on M1 to M3 blocked for placement"
seed_locations
legalise_new_cells

# REPAIR OF THE NEW NETS
# Every old net is held, so repair can only size the drivers of new nets and
# buffer the new nets. Most new paths are short, so hold is what they need,
# but a fenced tile's reset and read gates sit on the path from a column's
# tile reset register through the tile into its read buffer. Old nets keep
# the release's extraction, new nets take placement estimates, and the clock
# gates' enables stay at X (eco/gate_enables.tcl).
estimate_parasitics -placement
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
source eco/gate_enables.tcl
release_gate_enables
read_sdc constraints/tca_cluster_func.sdc
hold_closed_gates
set_propagated_clock [all_clocks]
set new_cells [dict create]
foreach inst $::fence_cells { dict set new_cells [$inst getName] 1 }
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set fresh 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} { set fresh 1; break }
  }
  if {!$fresh} { set_dont_touch [sta::find_net [$net getName]]; incr held_nets }
}
puts "eco: $held_nets old nets held"
eco_report "fence placed"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 10
keep_old_footprints
eco_report "fence repaired"
legalise_new_cells
foreach blockage $clock_blockages { odb::dbBlockage_destroy $blockage }
check_placement -verbose
unset_dont_touch [get_nets *]

# GLOBAL ROUTE
# Wires of every net whose pins changed are taken up, and the incremental
# global route gives those nets new guides. eco/route_changed.tcl routes them
# with every other wire held.
eco_unroute_changed fence
global_route -end_incremental -congestion_report_file $build/congestion_fence.rpt
set removed_fill [fill_restore $start_fill]

# RECORD
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [dict exists $::eco_placed [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts [format "eco: cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
write_changed $build/fence_cells.txt $build/fence_nets.txt
file mkdir $build/scan
write_chain_file $::env(ECO_CHAINS) $build/scan/chains.txt
write_db $build/fence_placed.odb
write_def $build/fence_placed.def
write_guides $build/fence_placed.guide
