kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[goal]]
figure = "bench_tile_probes_per_kcycle"
min = 3000

[[goal]]
figure = "bench_port_to_count_cycles"
max = 8

# OUTLINE
# Square at 54% utilization of the final cells at ENTRIES_PER_BANK 12.
[[goal]]
figure = "die_area_um2"
max = 9550
