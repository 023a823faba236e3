kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# CLOCKS
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# TEST PORTS
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# READ AND REQUEST STREAMS
[[timing.port]]
name = ["rd*_data*", "rd*_valid"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rd*_ready", "req_valid", "req_data*"]
modes = ["func", "capture", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# COMMAND AND RESULT STREAMS
[[timing.port]]
name = ["cmd_valid", "cmd_data*", "res_ready", "req_ready"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cmd_ready", "res_valid", "res_data*"]
modes = ["func", "capture", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CLOCK, RESET AND STATIC TEST CONTROLS
[[timing.port]]
name = ["clk", "rst_n", "scan_en", "test_mode"]
modes = ["func", "capture", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_tile_probes_per_kcycle"
min = 3000

# OUTLINE
# Tiles square at 54% utilization in two rows of four, channels under 12 um,
# and the spine between the rows.
[[goal]]
figure = "die_area_um2"
max = 121000
