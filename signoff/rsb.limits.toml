kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times the workload's power; static drop is linear in current

[routing]
top_layer = "M7"                   # M8 and M9 carry the grid
top_supply_layer = "M9"

[power]
corner = "SS"                      # the targets are at SS, 0.63 V, 100 C

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk_0", "scan_clk_1", "scan_clk_2"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["scan_clk_0"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]   # the test controller's clock, as in shift

# PORTS

[[timing.port]]
name = ["core_clk", "ring_clk", "scan_clk_0", "scan_clk_1", "scan_clk_2"]
modes = ["func", "bist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ing_*"]                   # west, the front end adjoins
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["det_*", "cmd_*", "land_*"]   # east, the detector sits across a channel
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]                  # north, counted from the ring clock pin
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]     # south, counted from the shift clock pin
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_align_cycles"      # last ingest beat of a sector to its land_valid
max = 64

[[goal]]
figure = "bench_iteration_cycles"  # first to last beat of a detector iteration, det_ready held high
max = 9216

[[goal]]
figure = "bench_first_sample_cycles"   # accepted redetect to first det_valid, no contention
max = 7
