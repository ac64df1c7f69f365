kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["hbm_*"]
modes = ["func"]
input_ns = [0.0, 0.489]

[[timing.port]]
name = ["spill_credit_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["spill_*"]
modes = ["func"]
output_ns = [0.0, 0.489]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_decisions_per_cycle"
min = 1.5

[[goal]]
figure = "bench_dequeues_per_cycle"
min = 1.5

[[goal]]
figure = "die_area_um2"
max = 40200
