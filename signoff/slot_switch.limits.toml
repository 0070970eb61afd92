kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram7_128x64 = 3.0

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
figure = "bench_switch_words_per_cycle"
min = 4.0

[[goal]]
figure = "die_area_um2"
max = 20332
