kind = "block"
kit = "asap7"
cells = 190000                      # twice the 95,000 cells of the top's own logic at WINDOW 48: a ceiling

[timing]
max_delay_ns = 4.0                  # longest set_max_delay: one reg_clk period, for reg_rst_n to reg_ack beside its 1.8 ns output budget

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz core clock, speed grade 1200
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0                     # 250 MHz register port, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.356]             # the parser is adjacent
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.445]             # the replication engine is farther away
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.9                   # top share of 2.4% at 1.0x power-virus power (3% at 1.25x)

[power]
corner = "SS"
workload = "test=virus"

[[goal]]
figure = "bench_lookups_per_kcycle"  # uniformly hashed keys without chains, run test=throughput
min = 850

[[goal]]
figure = "bench_latency_cycles"      # longest lookup without bank conflicts or chains, run test=smoke
max = 28

[[goal]]
figure = "bench_chain_step_cycles"   # cycles per chain step, run test=chains
max = 2

[[goal]]
figure = "die_area_um2"              # bounding box of the L at RTL freeze: 540.432 x 574.020 um (156,784 um2 in the L)
max = 310220
