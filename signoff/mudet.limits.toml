kind = "block"
kit = "asap7"
cells = 150000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_id*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_max_tone_cycles"
max = 7.0

[[goal]]
figure = "bench_max_first_llr_cycles"
max = 48

[[goal]]
figure = "die_area_um2"
max = 96577
