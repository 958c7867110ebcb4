# Geometry stream-output demultiplexer, top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each partition holds 1%

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# Clocks: the first entry that matches binds
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to the core
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface: the first entry that matches binds
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["order_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["stream0_*"]
modes = ["func"]
input_ns = [0.0, 0.380]            # triangle setup is adjacent
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["stream1_*", "stream2_*", "stream3_*"]
modes = ["func"]
input_ns = [0.0, 0.470]            # stream-out is far
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: four input beats a cycle with all streams busy
[[goal]]
figure = "bench_accepted_beats_per_kcycle"
min = 4000

# A one-beat vertex reaches its stream output within 11 cycles of its lane input register
[[goal]]
figure = "bench_vertex_latency_cycles"
max = 11

# Outline at RTL freeze: the 2x2 array of partitions at their 52% outline, 12 um
# channels, the west and east strips and the north and south margins, 280.854 x 345.600 um
[[goal]]
figure = "die_area_um2"
max = 97070
