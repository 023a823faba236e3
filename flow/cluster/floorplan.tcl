source flow/common/asap7_lef.tcl
source flow/common/asap7_liberty.tcl
source flow/common/scan.tcl
source flow/cluster/views.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
read_lef $::env(TILE_VIEWS)/tca_tile.lef

read_verilog $::env(CLUSTER_BUILD)/synth/1_synth.v
link_design tca_cluster
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SCAN FLOP SWAP
# The sequencer, reset register and synchronizers in the clock control stay
# plain flops, and the pair chains' lockup latches stay latches. The tiles and
# SRAMs count as sequential and are passed over by name. Every other flop
# takes the internal scan enable.
set swapped [scan_swap_flops $block [$block findNet se_int] {*u_clock_ctrl* *u_lockup* u_tile_* *u_sram.u_macro}]
puts "scan swap: $swapped flops"

# OUTLINE
# Four tile columns with 8 um channels between them and at both ends, and two
# tile rows around the spine with an 8 um channel on each side of it.
set tile_master [[ord::get_db] findMaster tca_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set channel 8.0
set spine 60.0
set edge_y 4.5 ;# room for the south pins' M7 stubs
set die_width [expr {4 * $tile_width + 5 * $channel}]
set die_height [expr {2 * $tile_height + 2 * $channel + $spine + 2 * $edge_y}]
set spine_y0 [expr {$edge_y + $tile_height + $channel}]
set spine_y1 [expr {$spine_y0 + $spine}]
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
puts [format "outline: tile %.3f x %.3f, die %.3f x %.3f, spine %.3f to %.3f" \
  $tile_width $tile_height $die_width $die_height $spine_y0 $spine_y1]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Standard cells live in the spine only, so every row outside it is removed.
set row_y0 [ord::microns_to_dbu $spine_y0]
set row_y1 [ord::microns_to_dbu $spine_y1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_y0 || [$box yMax] > $row_y1} {
    odb::dbRow_destroy $row
  }
}

# TILES
# Tile t sits in column t mod 4. The north row is placed R0 and the south row
# MX, so the pins of both rows face the spine.
for {set t 0} {$t < 8} {incr t} {
  set column [expr {$t % 4}]
  set x [expr {$channel + $column * ($tile_width + $channel)}]
  if {$t < 4} {
    place_macro -macro_name u_tile_$t -location [list $x [expr {$spine_y1 + $channel}]] -orientation R0
  } else {
    place_macro -macro_name u_tile_$t -location [list $x $edge_y] -orientation MX
  }
}

# SRAMS
# SRAM g sits at the outer end of spine segment g with its pin edge facing the
# segment's logic. The western two are mirrored (MY) to face east, and the
# eastern two stay R0, with pins to the west.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {u_column_([0-3])} [$inst getName] -> column]} {
    error "floorplan: SRAM [$inst getName] belongs to no column"
  }
  set sram_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set column_x [expr {$channel + $column * ($tile_width + $channel)}]
  set y [expr {$spine_centre - $sram_height / 2}]
  if {$column < 2} {
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$column_x + $tile_width - $sram_width}] $y] -orientation R0
  }
}

# KEEP-OUT
# The thermal sensor and process monitor take 30 x 30 um at the spine's
# centre: no cell, and no signal wire below M7.
set keepout_half 15.0
set keepout [list [expr {$die_width / 2 - $keepout_half}] [expr {$spine_centre - $keepout_half}] \
  [expr {$die_width / 2 + $keepout_half}] [expr {$spine_centre + $keepout_half}]]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# Rows are cut around the macros. cut_rows ignores placement blockages, so
# the rows across the keep-out are split by hand, 1 um clear of it, because
# the grid's rails stop short of its routing blockage.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
lassign [lmap value $keepout offset {-1 -1 1 1} {ord::microns_to_dbu [expr {$value + $offset}]}] kx0 ky0 kx1 ky1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($kx0 - $x0) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$x0 + (($kx1 - $x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {($x1 - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CLUSTER GRID
# The spine repeats the tile's rails and M5/M6 straps. M7 straps cross every
# tile's M6 supply straps, and M8 and M9 meshes at a 10 um pitch put straps of
# both nets under every 25 um bump pad.
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}

# The default V6 array stands 34 nm apart and V8 too close for the deck, so
# both are spread.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# TILE SUPPLY PINS
define_pdn_grid -name tiles -macro -cells tca_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM SUPPLY PINS
# The SRAM supply straps are on M4 under the spine's M5 straps.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# BUMPS
# The chip's 50 um bump array is centred on the die, and the cluster takes every site whose centre lies on it. Sites
# alternate between VDD and VSS in both directions. A bump feeds its rail on each M9 strap of that rail under its
# 25 x 25 um pad, along the whole 25 um that the pad covers: one point every 2.5 um, clamped to the strap's ends.
# A single point a strap puts the bump's whole current into one node of the thin M9 (0.4 ohm a square), and the
# drop then follows where that point falls against the M8 crossings (the first pass read 1.50% and 2.66% with the
# same straps and points 1.62 um apart).
set m9 [[ord::get_db_tech] findLayer M9]
set pad_half 12.5
set sources [open $::env(CLUSTER_BUILD)/power_sources.txt w]
set bump_count {VDD 0 VSS 0}
set columns [expr {int(ceil($die_width / 2 / 50.0)) - 1}]
set rows [expr {int(ceil($die_height / 2 / 50.0)) - 1}]
for {set i -$columns} {$i <= $columns} {incr i} {
  for {set j -$rows} {$j <= $rows} {incr j} {
    set bump_x [expr {$die_width / 2 + 50 * $i}]
    set bump_y [expr {$die_height / 2 + 50 * $j}]
    set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set points 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9} continue
        set strap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($strap_x - $bump_x) > $pad_half} continue
        set low [expr {[ord::dbu_to_microns [$box yMin]] + 0.1}]
        set high [expr {[ord::dbu_to_microns [$box yMax]] - 0.1}]
        set written {}
        for {set k -5} {$k <= 5} {incr k} {
          set point_y [expr {min(max($bump_y + 2.5 * $k, $low), $high)}]
          if {abs($point_y - $bump_y) > $pad_half} continue
          set line [format "%s M9 %.3f %.3f" $net_name $strap_x $point_y]
          if {$line in $written} continue
          lappend written $line
          puts $sources $line
          incr points
        }
      }
    }
    if {!$points} { error "bumps: no $net_name strap under the pad at $bump_x $bump_y" }
    dict incr bump_count $net_name
  }
}
close $sources
puts "bumps: $bump_count"

check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# Read streams g and g+4 enter the south edge under column g and climb straight
# over the south tile on M7. Their 260 pins are spread evenly over the tile, on
# M7 tracks clear of the supply straps and the request pins, in bit order with
# the two streams interleaved, which is the order of the tiles' own read pins.
# Packed four tracks apart over two thirds of the tile, they filled the global
# router's M7 there and it sent the outer bits over the neighbouring tile.
set m7 [$tech findLayer M7]
set middle [expr {$die_width / 2}]
set request_span [list [ord::microns_to_dbu [expr {$middle - 12.0}]] [ord::microns_to_dbu [expr {$middle + 12.0}]]]
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box yMin] > 0} continue
      lappend strap_spans [list [expr {[$box xMin] - [ord::microns_to_dbu 0.1]}] [expr {[$box xMax] + [ord::microns_to_dbu 0.1]}]]
    }
  }
}
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set pin_width [ord::dbu_to_microns [$m7 getWidth]]
set pin_length [expr {ceil([$m7 getArea] / $pin_width * 1000) / 1000.0}]
set request_gap [expr {4 * [$m7 getPitch]}]
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_tile_[expr {$column + 4}]] getBBox]
  set x0 [expr {[$box xMin] + [ord::microns_to_dbu 1.0]}]
  set x1 [expr {[$box xMax] - [ord::microns_to_dbu 1.0]}]
  set slots {}
  foreach x $m7_tracks {
    if {$x < $x0 || $x > $x1} continue
    if {$x > [lindex $request_span 0] - $request_gap && $x < [lindex $request_span 1] + $request_gap} continue
    set clear 1
    foreach span $strap_spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} { lappend slots $x }
  }

  set north rd$column
  set south rd[expr {$column + 4}]
  set names {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "${north}_data\[$bit\]" "${south}_data\[$bit\]"
  }
  lappend names ${north}_valid ${south}_valid ${north}_ready ${south}_ready
  set step [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [ord::dbu_to_microns [lindex $slots [expr {int(($index + 0.5) * $step)}]]]
    place_pin -pin_name $name -layer M7 -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr index
  }
  puts [format "pins: column %d, %d read pins on %d M7 tracks, %.2f tracks apart" $column [llength $names] [llength $slots] $step]
}

# The 66 request pins need more M7 slots than the 8 um middle channel holds, so
# they spread 12 um either side of its centre and climb over the tiles' corners.
# Every other port sits on the west edge within the spine.
set_io_pin_constraint -pin_names [get_ports req_*] -region bottom:[join [lmap value $request_span {ord::dbu_to_microns $value}] -]
set west_ports [get_ports {cmd_* res_* rst_n scan_en test_mode scan_in* scan_out* scan_phase}]
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$spine_y0 + 1.0}]-[expr {$spine_y1 - 1.0}]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_centre] -pin_size {0.3 0.024} -force_to_die_boundary

# The request pins share M7 with the supply straps, so every strap's span on
# the south edge is left out of their slots.
set excludes {}
foreach span $strap_spans {
  lappend excludes -exclude bottom:[ord::dbu_to_microns [lindex $span 0]]-[ord::dbu_to_microns [lindex $span 1]]
}
place_pins -hor_layers M4 -ver_layers M7 -min_distance 4 -min_distance_in_tracks {*}$excludes

write_db $::env(CLUSTER_BUILD)/floorplan.odb
