Switch route repair: its own detailed-route session, on the old guides
======================================================================

The switch was rebuilt from commit 54c562d on a new machine with 8 threads and
``DROUTE_END_ITER_slot_switch=12``. Its detailed route took 15.7 minutes (70.7 in r34 on the old
machine at 4 threads) and ended with 0 violations. This record follows the repair stage on that
routed database through five runs, each with ``ROUTE_REPAIR_LEVELS=slot_switch``. The stage's edits
were the same in every run (no SLVT swap was needed, 51 drivers resized and 5 buffers for slew, 516
delay cells for hold, 41 inputs left short of setup slack, 551 cells and 943 nets changed), and so
were its figures on the old wires, which are the ones the edits aim at.

==========================  =========  =========  =========  ==========
figure (flow's own timing)  setup SS   hold SS    hold FF    slew pins
==========================  =========  =========  =========  ==========
routed, before the edits    +16.5 ps   -31.9 ps   -37.7 ps   24
edits, on the old wires     +13.0 ps   +14.9 ps   -5.1 ps    1
==========================  =========  =========  =========  ==========

The runs
--------

1. Touched nets' wires removed, every net's guides kept, incremental global route and detailed
   route in one session, as in r34 but without clearing the other nets' guides. The router reported
   2,828 nets whose guides missed a pin (``pin not visited``), counted 782,903 violations at 60% of
   its first pass and crashed (``checkConnectivity break, net switch_in1_data[72]``, segmentation
   fault). The incremental route had run without ``pin_access``.
2. Every signal wire removed, a new full global route with ``pin_access``, detailed route in the same
   session: 0 violations by the router in 16 minutes. The whole sign-off run on that database failed
   its routing check (6,597 M2 and 502 M3 minimum-area faults, 1,961 corner-spacing faults) and its
   DRC (V1.M2.EN.2 5,747, M3.S.6 421, M2.S.6 97), and timed setup at -6.7 ps, hold at -28.0 ps (SS)
   and -18.6 ps (FF, 35 endpoints), port skew at 50.9 ps (2 of 1,103 registers) and 6 slew pins.
   The route written for net ``_00000_`` climbs from M1 through stacked V1 and V2 cuts with M2
   pieces of a cut's size, where the route stage's own route of the same net runs on M2 and M3.
3. As run 2, with the detailed route in a session of its own (``flow/scripts/repair_route.tcl``)
   reading the global route's database, as the route stage does: setup -16.2 ps (19 endpoints),
   hold -17.4 ps (SS) and -13.2 ps (FF), 6 slew pins. The new global route moved slack by about
   30 ps against the edits' estimate, and the stage stopped on its rule that a repair must not
   cost setup (FLW-0076).
4. ``pin_access`` and an incremental global route around the edits, so that the untouched nets keep
   the route stage's guides, every signal wire removed, fill placed before the detailed route, which
   runs in its own session: 0 violations, hold +15.6 ps (SS) and -1.7 ps (FF), 1 slew pin, as the
   edits estimated, but setup -64.2 ps at 21 endpoints, and the stage stopped (FLW-0076).
5. Run 4's detailed-route session again, with the setup report written before the check and the
   rejected database kept (``repair_rejected.odb``): the same figures.

Setup after run 4
-----------------

All 21 failing endpoints are input registers that took two or three delay cells. The worst::

    600.0 1158.4 v input external delay
     44.3 1204.5 v input7924/Y (BUFx2_ASAP7_75t_L)          25.8 fF, slew 130.4 ps
    145.8 1350.4 v repair_hold_16/Y (HB2xp67_ASAP7_75t_L)
     44.2 1394.6 v repair_hold_365/Y (HB2xp67_ASAP7_75t_L)
     27.2 1421.8 v repair_hold_514/Y (HB1xp67_ASAP7_75t_L)
                            -64.2   slack (VIOLATED)

Each delay cell is placed beside the register's pin, so the first one takes the far end of the long
wire from the port buffer, where the slew is 130 ps, and its delay is 146 ps instead of about
45 ps. On the old wires the new cell's input is not a node of the extracted network, so the timer
gave it the driver's slew and the hold passes judged the setup cost from that. The input
registers' clocks also spread around the reference: this one is clocked 95 ps before it (463.3 ps
against 558.4 ps, the 5% derates included), so its setup budget is the tightest.

Port register skew
------------------

The repair stage now also moves early port registers into sign-off's window (5% of the period
around the register mean, held 5 ps inside): a clock leaf whose port registers arrive early gets a
BUFx4 ahead of its leaf buffer, pass after pass, and late ones are counted. The edits alone of a
sixth run on the same database wrote::

    port skew: 10 clock buffers ahead of early leaves, 23 port registers late, window 42.1 ps around 504.4 ps

with setup, hold and slew on the old wires as before. The run was stopped before its routes, since
the setup cost of the stacked delay cells (above) is not solved, so no routed figure of the skew
edit exists.

Sign-off of the unrepaired route
--------------------------------

With ``ROUTE_REPAIR_LEVELS`` empty, ``make final-slot_switch views-slot_switch`` and a whole
``signoff run signoff/slot_switch.toml`` on the same route ended::

    SIGNOFF OPEN slot_switch (not signed off): 26 passed; open: slack, clocks, electrical

Routing and DRC pass, and setup is met. Hold misses by 31.5 ps at SS (19 endpoints, the
configuration request data into the shadow data register) and by 37.6 ps at FF (319 endpoints, the
input ports), port registers lie up to 57.2 ps from the mean at SS (42 of 1,103 over 47.05 ps), and
24 pins break the slew limit at SS (worst 0.391 ns). These are r34's misses, repeated at 8 threads.

Early run
---------

``signoff run signoff/slot_switch.toml --early build/flow/slot_switch/1_synth.v`` with signoff 1.6d
still fails the functional mode's two setup false paths at the scan pins as matching no path
(exceptions 2 of 3), on the netlist where the scan inputs drive nothing; the pending row stays.

Result and what is open
-----------------------

The repair stage now hands its global route to a detailed route of its own session, keeps the
route stage's guides for the nets it does not touch, and removes every signal wire; on the switch
that route came within 4 ps of the edits' hold figures and kept their one slew pin. No sign-off
routing check has run on a route of the separate session, since runs 3 to 5 stopped on the setup
rule; in run 5's rejected database net ``_00000_`` runs on M2 pieces of 0.4 to 0.5 um where run 2's
climbed through stacked cuts, which suggests but does not show that the minimum-area faults are gone. It still costs setup at
inputs where stacked delay cells sit at the end of a long wire, so ``ROUTE_REPAIR_LEVELS`` stays
empty and the switch's sign-off figures stay those of its unrepaired route. Not done: the hold
passes do not yet account for the wire's slew at the new cell, and run 2's minimum-area faults were
not traced beyond the route written in the same session as the global route.
