Switch: hold at the input ports
===============================

The switch was built again from an empty build folder at 8 threads with
``DROUTE_END_ITER_slot_switch=12``, and routed clean as in r38 (1,385 violations after the third
round, none after the eighth). Its routed hold misses lie at the input ports: -37.7 ps at FF on the
flow's own extracted timing, as sign-off read in r38. This record follows where the miss comes from
and two ways of repairing it.

Where the miss comes from
-------------------------

A scratch script (not committed) timed the input-port hold paths at FF on the tree database with
placement estimates and on the routed database with extracted wires. The input delay is referenced
to a register near the mean clock arrival, so the miss is the input register's clock against that
register's.

=====================================  =======================  =======================
FF corner                              after the tree (est.)    routed (extracted)
=====================================  =======================  =======================
reference register clock               252.1 ps                 324.4 ps
input register clock                   298.0 ps (shadow_data)   415.4 ps (input_data[246])
input register against reference       +46 ps                   +91 ps
worst input hold slack                 +4.1 ps                  -37.7 ps
=====================================  =======================  =======================

The global route's estimate read -48.2 ps (input_data[54], its clock 104 ps after the reference).
On the routed tree, the input registers' leaf buffer (``clkbuf_leaf_97``, 12 registers, 7.3 fF)
takes 67.7 ps against 25 to 33 ps for other leaves, since its input is the far end of a level-5 net
(``clkbuf_5_31_0``, 16 leaves over 53 um, 24.2 fF of wire) whose slew the tree's M5 wire model did
not foresee. The hold repair after the tree therefore aimed at a skew that routing doubled.

Repair on the routed database, with the cells' input slews
----------------------------------------------------------

The repair stage's hold passes now give the first delay cell on a routed net the slews that the
register's pin had at the wire's end (``set_assigned_transition``, per corner), and after each pass
a cell whose endpoint falls below the setup margin is swapped for a smaller one (HB4, HB2, HB1, then
a BUFx2) or taken out, and its endpoint is not tried again. Its edits on the old wires::

    hold: 518 delay cells (24 made smaller and 24 taken out for setup), 24 inputs left short for lack of setup slack
    hold     setup SS    10.7 ps (0 endpoints)  hold SS    14.8 ps  hold FF    -4.4 ps  slew violations 1

The separate detailed route then ended with 0 violations, but setup on the new wires was
-113.6 ps at 227 endpoints (r38: -64.2 ps at 21), and the stage stopped on its rule (FLW-0076)::

    after    setup SS  -113.6 ps (227 endpoints)  hold SS    21.4 ps  hold FF   -21.2 ps  slew violations 0

The worst path is an input register whose first delay cell sits at the end of the port buffer's
wire: the new route made that wire 28.8 fF with a slew of 192 ps (130 ps on the old route, which the
passes assumed), and the HB2 took 159 ps. With the 5% derates its clock arrives 128 ps before the reference's at
SS, so its setup budget is the tightest, while at FF the same group of registers is clocked after the
reference. Delay cells at the far end of long input wires stay fragile, and ``ROUTE_REPAIR_LEVELS``
stays empty.

Repair on global-route parasitics
---------------------------------

The switch now sets ``groute_repair``, as the slice does: the route stage repairs slew, setup and hold
on global-route parasitics before the detailed route. On the same placement and tree it inserted 19
buffers for slew and 28 hold buffers (99 endpoints), and read setup -2.0 ps and hold +0.1 ps there.
The detailed route ended with 0 violations after its twelfth round. ``make final-slot_switch
views-slot_switch`` and ``signoff run signoff/slot_switch.toml -j 6 --record`` then gave::

    SIGNOFF OPEN slot_switch (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==========================  ==========================
sign-off figure                 r38 (tree-stage hold only)  groute_repair
==============================  ==========================  ==========================
setup, worst                    met                         +5.8 ps
hold SS                         -31.5 ps (19 endpoints)     -2.4 ps (1)
hold TT                         missed                      -5.6 ps (5)
hold FF                         -37.6 ps (319 endpoints)    -8.4 ps (41)
port registers from the mean    57.2 ps (42 of 1,103)       47.4 ps (2 of 1,103)
slew pins over 0.32 ns at SS    24 (worst 0.391 ns)         25 (worst 0.38 ns)
==============================  ==========================  ==========================

The remaining hold misses are the configuration request inputs into the shadow registers and a few
input data registers, by less than the gap between the global route's hold and the extracted one.
The slew pins lie on nets whose routed slew exceeds what the global route's repair, without a
margin, aimed at.

Margins on the global-route repair
----------------------------------

A second build gave the global-route repair a slew margin of 40% (the switch's own margin after the
tree) and a hold margin of 15 ps. The slew repair added 531 buffers on 294 nets, and the hold repair
found 467 endpoints below its margin, inserted 3 buffers and stopped (RSZ-0064); the global route
then read setup -2.1 ps and hold +5.1 ps. The detailed route kept one M2 spacing violation at a map
macro's pin through its last seven rounds, and sign-off ended::

    SIGNOFF FAIL slot_switch (not signed off): 23 passed; failed: routing, ir; open: slack, clocks, electrical

with slew at 3 pins (worst 0.3225 ns at SS), hold -22.4 ps at SS (5 endpoints) and -19.5 ps at FF
(92), and port registers up to 69.8 ps from the mean (65 of 1,103). Its IR check did not run to the
end: its OpenROAD process was stopped by a kill aimed at the next build of the switch, so that check
says nothing about this layout (the first build's passed). runs/signoff.csv keeps the first build's
figures.

Slew came within 2.5 ps of the limit, but hold, port skew and routing were worse than without the
margins, with the lane 1 output registers' clocks now 70 ps after the mean. The margins
were taken out again, and the route stage keeps the first build's repair without margins.

A third build took smaller margins (20% slew, 5 ps hold, by a working-tree setting that is not
committed). The slew repair added 70 buffers on 42 nets; the hold repair again found 150 endpoints
below its margin, inserted one buffer and stopped (RSZ-0064). The detailed route ended with 0
violations, and sign-off (without ``--record``) ended::

    SIGNOFF FAIL slot_switch (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Port skew passed at every corner, and clocks failed only because the pending row for port skew had
nothing left to cover. Slew fell to 3 pins (worst 0.3334 ns), but setup now missed by 7.9 ps at one
input register and hold by 10.3 ps at FF (36 endpoints), 5.2 ps at TT and 1.5 ps at SS. A new setup
miss for no closed hold check, so this setting was not taken either. In both builds with a hold margin
the resizer stopped after one to three buffers, which suggests that its hold repair gives up on the
endpoints whose setup slack cannot pay for the margin rather than skipping them; that was not
examined further.

Early run
---------

``signoff run signoff/slot_switch.toml --early build/flow/slot_switch/1_synth.v`` with signoff 1.6d
again fails the functional mode's two setup false paths at the scan pins as matching no path
(exceptions, 2 of 4 match no path), on the netlist where the scan inputs drive nothing; the tool row
stays.
