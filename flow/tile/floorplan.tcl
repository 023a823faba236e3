source flow/tile/settings.tcl
source flow/common/asap7_lef.tcl
source flow/common/asap7_liberty.tcl
source flow/common/scan.tcl

read_verilog $::env(TILE_BUILD)/synth/1_synth.v
link_design tca_tile
set block [ord::get_db_block]

# SCAN FLOP SWAP
set swapped [scan_swap_flops $block [[$block findBTerm $scan_enable_port] getNet]]
puts "scan swap: $swapped flops"

# DIE SIZE
# Utilization is every cell but fillers over the core, on the final database.
# Core side = sqrt(scan netlist area x final growth / utilization), rounded down
# to whole pairs of rows, so the final figure lands at or up to 0.6 points above it.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set row_pair 0.54
set core_side [expr {floor(sqrt($cell_area * $final_area_growth / $core_utilization) / $row_pair) * $row_pair}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "floorplan: scan netlist area %.1f um2, core side %.2f um, die side %.2f um" $cell_area $core_side $die_side]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# PINS
# The column unit faces this edge. The read stream sits in the middle over the front end, with clk at the centre.
# Descriptor and fetch ports lie west of it, next to the edge controller's side of the column unit, and
# result, configuration and scan ports lie east.
proc port_bits {name} {
  set bits {}
  foreach port [get_ports $name] { lappend bits [get_full_name $port] }
  return [lsort -dictionary $bits]
}
# An empty entry leaves one slot free between interfaces.
set west_side [concat \
  desc_valid [port_bits desc_data*] desc_ready {} \
  fetch_valid [port_bits fetch_data*] fetch_ready {} \
  rst {} \
  [lrange [port_bits rd_data*] 0 63]]
set east_side [concat \
  [lrange [port_bits rd_data*] 64 127] rd_valid rd_ready {} \
  res_valid [port_bits res_data*] res_ready res_idle [port_bits res_probes*] res_stale {} \
  [port_bits cfg_seed*] cfg_clear {} \
  scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]

set track_pitch 0.048
set track_offset 0.012
set centre_track [expr {round(($die_side / 2 - $track_offset) / $track_pitch)}]
set slots [expr {max([llength $west_side], [llength $east_side])}]
set slot_tracks [expr {int(($die_side / 2 - 2 * $core_margin) / $track_pitch / $slots)}]
puts "pins: [expr {[llength $west_side] + [llength $east_side] + 1}] slots, $slot_tracks tracks apart"

proc place_south_pin {name track} {
  global track_pitch track_offset pin_layer
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$track_offset + $track * $track_pitch}] 0] \
    -pin_size {0.024 0.3} -force_to_die_boundary
}
suppress_message PPL 70
place_south_pin clk $centre_track
set slot 0
foreach name [lreverse $west_side] {
  incr slot
  if {$name ne ""} { place_south_pin $name [expr {$centre_track - $slot * $slot_tracks}] }
}
set slot 0
foreach name $east_side {
  incr slot
  if {$name ne ""} { place_south_pin $name [expr {$centre_track + $slot * $slot_tracks}] }
}

# REGIONS
# The stream input, lane FIFOs and crossbar share one region at the pins, so that the arbitration loop stays short.
# The banks ring it: three up the west side, two along the north edge, three down the east side. The edge controller,
# spill buffer and count take the middle. Each region holds its registers and their fan-in logic, and gets the
# area that the core's utilization gives that logic, because the placer keeps every other cell out of it.
proc matching_registers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set instance_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance_name]} { lappend found $inst; break }
    }
  }
  if {![llength $found]} { error "regions: no register matches $patterns" }
  return $found
}

proc fan_in_logic {registers} {
  global grouped
  set found {}
  set queue $registers
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[info exists grouped([$source getId])] || [[$source getMaster] isSequential]} continue
        set grouped([$source getId]) 1
        lappend found $source
        lappend queue $source
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc make_region {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "region %s: %d cells, %.1f um2 in %.1f x %.1f um" $name [llength $insts] [cell_area $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

set group_cells(front_end) [matching_registers $front_end_registers]
foreach inst $group_cells(front_end) { set grouped([$inst getId]) 1 }
for {set b 0} {$b < $bank_count} {incr b} {
  set group_cells(bank_$b) [matching_registers [list [format $bank_registers $b]]]
  foreach inst $group_cells(bank_$b) { set grouped([$inst getId]) 1 }
}
foreach group [array names group_cells] {
  set group_cells($group) [concat $group_cells($group) [fan_in_logic $group_cells($group)]]
}

set density [expr {$core_utilization / $placed_area_growth}]
set bank_area [expr {[cell_area $group_cells(bank_0)] / $density}]
set side_width [expr {3 * $bank_area / $core_side}]
set middle_width [expr {$core_side - 2 * $side_width}]
set top_height [expr {2 * $bank_area / $middle_width}]
set front_height [expr {[cell_area $group_cells(front_end)] / $density / $middle_width}]

set x0 $core_margin
set x1 [expr {$x0 + $side_width}]
set x2 [expr {$x0 + $side_width + $middle_width / 2}]
set x3 [expr {$x0 + $side_width + $middle_width}]
set x4 [expr {$x0 + $core_side}]
set y0 $core_margin
set y1 [expr {$y0 + $core_side / 3}]
set y2 [expr {$y0 + 2 * $core_side / 3}]
set y3 [expr {$y0 + $core_side}]
make_region front_end [list $x1 $y0 $x3 [expr {$y0 + $front_height}]] $group_cells(front_end)
make_region bank_0 [list $x0 $y0 $x1 $y1] $group_cells(bank_0)
make_region bank_1 [list $x0 $y1 $x1 $y2] $group_cells(bank_1)
make_region bank_2 [list $x0 $y2 $x1 $y3] $group_cells(bank_2)
make_region bank_3 [list $x1 [expr {$y3 - $top_height}] $x2 $y3] $group_cells(bank_3)
make_region bank_4 [list $x2 [expr {$y3 - $top_height}] $x3 $y3] $group_cells(bank_4)
make_region bank_5 [list $x3 $y2 $x4 $y3] $group_cells(bank_5)
make_region bank_6 [list $x3 $y1 $x4 $y2] $group_cells(bank_6)
make_region bank_7 [list $x3 $y0 $x4 $y1] $group_cells(bank_7)

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db $::env(TILE_BUILD)/floorplan.odb
