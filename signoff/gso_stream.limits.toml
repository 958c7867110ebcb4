# Stream partition of the geometry stream-output demultiplexer: the specification's limits.
kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the partition's estimate of 23,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top holds 2%

[routing]
top_layer = "M6"                   # partitions route M1 to M6
top_supply_layer = "M6"            # supply pins on M6, under the top's M7 to M9 grid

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

# Outline at RTL freeze: the core that holds the frozen netlist and its eight
# register files at 52% with a 1.4:1 portrait aspect, 107.082 x 149.850 um, plus its ring
[[goal]]
figure = "die_area_um2"
max = 16610
