# route repair of the slice
# kept apart from demux_slice.tcl, which every stage of the level reads, so that a change here reruns
# only the repair and the stages after it
# the routed slice missed setup by 62.5 ps on 109 endpoints and hold by 6.0 ps on 13 at the fast
# corner, with 320 pins over the slew limit at the slow corner, the worst a write load gate's enable
# at 596 ps (r49 sign-off); the settings are the switch's: setup takes SLVT on its failing paths up to a
# fifth of the cells, against the specification's 28%; slew is repaired to 10% below the kit's 320 ps,
# and hold to 5 ps with delay cells whose slow-corner delay (about 25, 40 and 70 ps) the input's setup
# slack must cover
set route_repair_fast_share 0.20
set route_repair_setup_margin 10
set route_repair_slew_limit 320
set route_repair_slew_margin 10
set route_repair_slew_buffer BUFx4_ASAP7_75t_L
# no buffers along wires: on both routes that had them every setup miss lay behind one (r50, 2
# endpoints at -202.4 ps; r51, the 30 worst paths, at up to -447.8 ps), a BUFx4 that drove every load
# of a long net from one point, far from its driver at first and halfway along the wire after
# hold to 5 ps, and to 50 ps below the leaves that the round moves or makes stronger and their feeds'
# other leaves, since it cannot time their new wires: the route of r50 read hold -12.4 ps at FF on 16
# endpoints there that the repair had left at +4.6 ps or more, and the route of r51, with 25 ps below
# the edited leaves alone, -43.4 ps below a leaf that stayed on a moved leaf's old feed; 20 ps
# everywhere asked for 12,312 delay cells (r51)
set route_repair_hold_margin 5
set route_repair_edited_hold_margin 50
set route_repair_hold_passes 6
set route_repair_hold_cost {HB1xp67_ASAP7_75t_L 30 HB2xp67_ASAP7_75t_L 45 HB4xp67_ASAP7_75t_L 75}
# register clock pins over 60 ps at the typical corner (7 pins, worst 68.6 ps, r49 sign-off): leaf
# buffers whose pins reach 65 ps at the slow corner take the stronger buffer; the worst pin read 76.6 ps
# at SS where sign-off read 68.6 ps at TT, so 60 ps at TT is about 67 ps at SS (r50 took 70 ps)
set route_repair_clock_slew_limit 65
# the route of the repair may take 30 rounds: the slice's route of 25 rounds went from 16 violations to 2
# over its last four, at about 3 minutes a round (r49), and a second router session on a routed
# database computes pin access again among the old wires, logs DRT-1231 and routes every net again,
# so the rounds are the place to end the last violations
set repair_droute_end_iter 30
