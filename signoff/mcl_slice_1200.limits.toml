kind = "block"
kit = "asap7"
cells = 24000                       # twice the 12,000 placed cells of the slice at WINDOW 48: a ceiling, not the plan

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz core clock, speed grade 1200
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5                   # slice share of 2.4% at 1.0x power-virus power (3% at 1.25x)

[power]
corner = "SS"
workload = "test=virus"

[[goal]]
figure = "die_area_um2"              # outline at RTL freeze: 88.398 x 89.640 um, 53% utilization
max = 7925
