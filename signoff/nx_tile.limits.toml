kind = "block"
kit = "asap7"
cells = 48000

[limits]
# tile share of the static drop: 3% at 1.25 times peak power is 2.4% at the workload's power
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline: a square tile whose core starts at 54% utilization with a 1.08 um core margin, 60.21 um on a side
# at the frozen netlist's area, with room for one more row (60.48 um) should review fixes add cells
[[goal]]
figure = "die_area_um2"
max = 3660
