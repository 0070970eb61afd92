# synthesis
set clock_period_ps 941
set hardened_blocks {}
set block_views {}
set wrappers {clock_gate sram_64x21 sram_128x64 reset_synchronizer}

# floorplan
# band k is the height of slice k, so its inputs face that slice's egress pins across the channel
set outline [dict create width $switch_width height $switch_height]
set band_pitch [expr {$slice_height + $slice_channel}]
set pin_groups {}
for {set k 0} {$k < 4} {incr k} {
  set band_low [expr {(3 - $k) * $band_pitch + $core_margin}]
  set band_high [expr {(3 - $k) * $band_pitch + $slice_height - $core_margin}]
  lappend pin_groups \
    [list west $band_low $band_high [list switch_in${k}_valid switch_in${k}_calendar_start switch_in${k}_data*]] \
    [list east $band_low $band_high [list switch_out${k}_valid switch_out${k}_calendar_start switch_out${k}_data*]]
}
lappend pin_groups [list north $core_margin [expr {$switch_width - $core_margin}] \
  {clk rst_n test_mode scan_en scan_in* scan_out* calendar_sync calendar_commit config_request_valid \
   config_request_write config_request_address* config_request_data* config_response_valid \
   config_response_error config_response_data*}]
set target_utilization 0.50
set macro_halo 1.0
set macro_channel_limit 12.0
set reserve_m6 1

# page and map macros
# one column in the east, each band holding its lane's four page macros, and the two maps stacked
# where bands 1 and 2 meet
set macro_master fakeram7_128x64
set page_pattern {g_lane\[(\d+)\].*g_page\[(\d+)\].*g_half\[(\d+)\]}
set map_pattern {g_map\[(\d+)\]}
set egress_room 4.320

# power grid
# the rows keep m5 straps every 5.4 um, since the switch's vertical layers already overflow; the straps
# beside its macro column feed the row ends
set core_strap_pitch 5.4

# clock tree
# a register more than 20 um from its leaf buffer moves to a nearer leaf of at most 14 registers, and
# a net that feeds leaves takes at most 16 of them
set clock_leaf_reach 20
set clock_leaf_limit 14
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_feed_limit 16
# each clock gate hangs on the register tree, at a cost of 0.5 ps per um of distance from its tap
set clock_gate_tap_weight 0.5
# each sram clock pin has a buffer of its own, aimed 40 ps ahead of the registers' mean
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_lead 40
set sram_buffer_delay 30
set sram_tap_weight 0.5

# placement
# repairs keep slew 40% below the limit and setup 30 ps above, since the routed switch read up to
# twice the slew that placement estimated, on wires that cross its bands
set repair_slew_margin 40
set tree_setup_margin 30
# scan port bits of this level's own chains
set scan_bits {0 1 2 3 4 5 6 7}
set top_routing_layer M6
# detailed routing rounds: past about 20 the switch kept the same violations on stubborn tiles
set droute_end_iter 24
set free_test_controls {scan_en}

# global route
# setup and hold are repaired on global-route parasitics, since the routed tree clocks the input
# registers up to 45 ps later against the reference register than placement's estimate did (r41)
set groute_repair 1

# route repair
# setup takes SLVT on its failing paths up to a fifth of the cells, against the specification's 28%;
# slew is repaired to 10% below the kit's 320 ps, and hold to 5 ps with delay cells whose slow-corner
# delay (about 25, 40 and 70 ps) the input's setup slack must cover
set route_repair_fast_share 0.20
set route_repair_setup_margin 10
set route_repair_slew_limit 320
set route_repair_slew_margin 10
set route_repair_slew_buffer BUFx4_ASAP7_75t_L
set route_repair_hold_margin 5
set route_repair_hold_passes 6
set route_repair_hold_cost {HB1xp67_ASAP7_75t_L 30 HB2xp67_ASAP7_75t_L 45 HB4xp67_ASAP7_75t_L 75}
set place_density 0.65
