kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "egress*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "config*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_ingress_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_switch_words_per_cycle"
min = 4.0

[[goal]]
figure = "die_area_um2"
max = 187033
