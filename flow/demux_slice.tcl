# synthesis
set clock_period_ps 941
set hardened_blocks {}
set block_views {}
set wrappers {clock_gate sram_64x21 sram_128x64 reset_synchronizer}
# registers that share a load enable are gated from two flops up
set gate_min_flops 2

# floorplan
set outline [dict create width $slice_width height $slice_height]
set edge_low $core_margin
set edge_high [expr {$slice_height - $core_margin}]
set pin_groups [list \
  [list west $edge_low $edge_high {ingress_valid ingress_frame_start ingress_multiframe_start ingress_data*}] \
  [list east $edge_low $edge_high {egress_valid egress_calendar_start egress_data*}] \
  [list north $core_margin [expr {$slice_width - $core_margin}] \
    {clk rst_n test_mode scan_en scan_in* scan_out* calendar_sync calendar_commit config_request_valid \
     config_request_write config_request_address* config_request_data* config_response_valid \
     config_response_error config_response_data*}]]
set target_utilization 0.52
set macro_halo 1.0
set macro_channel_limit 12.0
set reserve_m6 1

# bank block
# bank k of group g sits in column k mod 4 and row 2g + k div 4, so each group's eight banks form a band
# of two rows and its fifos and write schedule can be placed beside them
set bank_master fakeram7_64x21
set bank_pattern {g_group\[(\d+)\].*g_bank\[(\d+)\]}
set bank_rows 8
set bank_channel 8.640
set egress_room 12.960
set late_change_room 10.800

# power grid
# m5 straps every 2.7 um over the rows, since most of the static drop was in the rails between straps;
# at 5.4 um the global route overflowed 41,945 edges in the north-west corner, against 92 (r42)
set core_strap_pitch 2.7

# clock tree
# the tree builder's own tree clocked the slice's srams from 180 ps and its registers up to 525 ps at SS
# (r49), and the sram clock pins, 25 fF each, loaded the feeds of the egress leaves, whose port
# registers sign-off read up to 114 ps from the mean against 47.05 (r49); each sram clock pin therefore
# has a buffer of its own, aimed 40 ps ahead of the registers' mean, as on the switch. the switch's
# regrouped leaves and clock gates on the register tree spread the slice's port registers from 75 ps
# ahead of the mean to 39 ps after it on placement estimates, where the builder's leaves with the sram
# buffers held them within 23.5 ps of it (r52), so the slice keeps the builder's leaves and gate branches
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_lead 40
set sram_buffer_delay 30
set sram_tap_weight 0.5

# placement
# repairs keep slew 40% below the limit and setup 30 ps above at the tree: the routed slice read 320
# pins over the slew limit (worst a load gate's enable at 596 ps) and setup -62.5 ps on 109 endpoints,
# where global-route parasitics had read +0.1 ps (r49)
set repair_slew_margin 40
set tree_setup_margin 30
# scan port bits of this level's own chains
set scan_bits {0 1 2 3 4 5 6 7}
set top_routing_layer M6
# detailed routing rounds: rounds 0 to 8 took 2 h 3 min at 8 threads and left 629 violations, falling
# by about a third a round at about 3 minutes each (r46), and a second session on a finished route
# stopped with DRT-1231
set droute_end_iter 24
set free_test_controls {scan_en}
set place_density 0.65
# the bank writer's byte-select muxes are AO222x2 cells, seven pins in twelve sites: 342 of the 629
# violations that the detailed route left lay on them, where they are 26% of the logic cells of that
# region (r46), so each keeps a free site on both sides in every detailed placement
set placement_padding {AO222x2_ASAP7_75t_* 1}

# global route
# the slice's long nets are repaired on global-route parasitics, since the placement's estimates missed
# them by several hundred picoseconds (r30)
set groute_repair 1
# with the same slew margin, a setup margin of 30 ps and a hold margin of 10 ps: the hold repair there
# ended at +0.0 ps, the placement after it left -6.2 ps, and the route read -6.0 ps at FF (r49)
set groute_slew_margin 40
set groute_setup_margin 30
set groute_hold_margin 10
