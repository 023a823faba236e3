# CLOCK
# In shift the tile runs on its group's shift clock, one edge in four of the core clock.
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 120 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift holds test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORTS
source constraints/tca_tile_common.tcl
