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

# The outline goal returns at the next RTL freeze, from the netlist that mends the open
# defects (52%, 1.4:1 partition core), since that netlist sets the outline.
