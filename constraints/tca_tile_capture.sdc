# CLOCK
# The capture pulse follows the last shift edge by one core clock period, so capture is timed at 1.0 ns.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Capture holds test_mode high and scan_en low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS
# scan_in and scan_out carry no data in this mode. They keep the ordinary port budget, so that no port or register input is left unconstrained.
source constraints/tca_tile_common.tcl
