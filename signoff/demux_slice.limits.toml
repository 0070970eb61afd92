kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram7_64x21 = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "bench_ingress_words_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 35179
