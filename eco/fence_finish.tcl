source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(ECO_BUILD)/vt/eco_vt.odb
set block [ord::get_db_block]

# CORE AND SUPPLY CONNECTIONS
# The route read the design as DEF, which gives the core from the rows and
# keeps no global connection rule, so both are set again as the floorplan set
# them: the core is the die, cut down to whole sites and rows.
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set core_x [expr {[$die dx] / [$site getWidth] * [$site getWidth]}]
set core_y [expr {[$die dy] / [$site getHeight] * [$site getHeight]}]
set core [odb::Rect]
$core init [$die xMin] [$die yMin] [expr {[$die xMin] + $core_x}] [expr {[$die yMin] + $core_y}]
$block setCoreArea $core
puts "finish: core [ord::dbu_to_microns $core_x] x [ord::dbu_to_microns $core_y] um"
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# FILL
# New fill goes only into the gaps that the new cells left in the release's fill.
filler_placement -prefix FILLER_FENCE_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DATABASE AND NETLIST
set final $::env(ECO_BUILD)/final
file mkdir $final
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/6_final.spef
