# route repair of the top
# kept apart from dmx_top.tcl, which every stage of the level reads, so that a change here reruns only
# the repair and the stages after it. The settings are the switch's: setup takes SLVT on its failing
# paths up to a fifth of the cells, against the specification's 28%; slew is repaired to 10% below the
# kit's 320 ps, and hold to 5 ps with delay cells whose slow-corner delay (about 25, 40 and 70 ps) the
# input's setup slack must cover. The top's routed sign-off missed hold by 97.9 ps and had 42 pins
# over the slew limit, and clock slew up to 107.2 ps at 15 pins at TT (r25); leaf buffers whose
# register clock pins reach 70 ps at SS take the stronger buffer, as in the slice
set route_repair_fast_share 0.20
set route_repair_setup_margin 10
set route_repair_slew_limit 320
set route_repair_slew_margin 10
set route_repair_slew_buffer BUFx4_ASAP7_75t_L
set route_repair_hold_margin 5
set route_repair_hold_passes 6
set route_repair_hold_cost {HB1xp67_ASAP7_75t_L 30 HB2xp67_ASAP7_75t_L 45 HB4xp67_ASAP7_75t_L 75}
set route_repair_clock_slew_limit 70
