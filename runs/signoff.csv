name,figure,value
demux_slice,bench_cycles,159364
demux_slice,bench_ingress_words_per_cycle,1
demux_slice,bench_switch_words_per_cycle,4
demux_slice,bench_valid_words_per_cycle,3.7992
demux_slice,bench_window_end_ns,78479
demux_slice,bench_window_start_ns,73958
demux_slice,cell_area_um2,15539.8
demux_slice,core_area_um2,34338.8
demux_slice,die_area_um2,35178.6
demux_slice,excepted_endpoints,16
demux_slice,exceptions,4
demux_slice,hold_slack_ns,0.001537
demux_slice,period_ns,0.941
demux_slice,power_mw,162.32
demux_slice,setup_slack_ns,-0.009181
demux_slice,synth_cells,78805
demux_slice,timed_endpoints,82392
demux_slice,wire_length_um,1.1361e+06
dmx_top,bench_cycles,89555
dmx_top,bench_ingress_words_per_cycle,1
dmx_top,bench_switch_words_per_cycle,4
dmx_top,bench_valid_words_per_cycle,3.7992
dmx_top,bench_window_end_ns,78480
dmx_top,bench_window_start_ns,73959
dmx_top,cell_area_um2,1682.09
dmx_top,core_area_um2,199284
dmx_top,die_area_um2,201300
dmx_top,excepted_endpoints,6
dmx_top,exceptions,10
dmx_top,hold_slack_ns,-0.09792
dmx_top,max_delays_ns,0.941
dmx_top,period_ns,0.941
dmx_top,power_mw,124.82
dmx_top,setup_slack_ns,-0.171771
dmx_top,synth_cells,3708
dmx_top,timed_endpoints,10219
dmx_top,wire_length_um,157465
slot_switch,bench_cycles,159364
slot_switch,bench_ingress_words_per_cycle,1
slot_switch,bench_switch_words_per_cycle,4
slot_switch,bench_valid_words_per_cycle,3.7992
slot_switch,bench_window_end_ns,78479
slot_switch,bench_window_start_ns,73958
slot_switch,cell_area_um2,2718.56
slot_switch,core_area_um2,19005.8
slot_switch,die_area_um2,20331.8
slot_switch,excepted_endpoints,16
slot_switch,exceptions,4
slot_switch,hold_slack_ns,0.003961
slot_switch,period_ns,0.941
slot_switch,power_mw,123.926
slot_switch,setup_slack_ns,0.016317
slot_switch,synth_cells,12999
slot_switch,timed_endpoints,16448
slot_switch,wire_length_um,391247
