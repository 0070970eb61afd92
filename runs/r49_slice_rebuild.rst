Slice and switch rebuilt on a new machine; the slice's detailed route of 24 rounds
==================================================================================

Run r49 rebuilt the switch and the slice from an empty build folder on commit 0dd5b24 (the flow of
c0ee08d, with the slice's placement padding at the AO222x2 cells), after the machine that held r48's
databases was shut down. The switch ran ``make final-slot_switch views-slot_switch FLOW_THREADS=7``
and the slice ``make groute-demux_slice FLOW_THREADS=7`` side by side, then the slice's detailed route
``make route-demux_slice FLOW_THREADS=8`` alone with its round limit of 24.

Switch
------

Synthesis to views took 45 minutes. ``signoff run signoff/slot_switch.toml -j 6`` in the main
checkout, with the lock: SIGNOFF PASS with 29 checks passed (antenna, frozen, rebuilt, levels and
faults not applicable), setup +16.3 ps at SS, hold +4.0 ps, 123.93 mW at the bench's workload, the
figures of r48.

Slice to global route
---------------------

Synthesis to the end of the route stage took 60 minutes and gave r48's figures to the unit: 76
overflowed edges, wirelength 1,321,264 um, setup +0.1 ps and hold -6.2 ps on global-route parasitics,
762 hold buffers. Runs at a fixed thread count repeat exactly.

Detailed route
--------------

``make route-demux_slice FLOW_THREADS=8`` with the round limit of 24 (rounds 0 to 24) took 3 h
50 min from reading the database to writing it, 230 minutes of them in the rounds, at a peak of 40.3 GB
(round 1). The count after each round, the round's time and the memory after it, as the router's log
gives them:

=====  ==========  =======  ==========
round  violations  minutes  memory
=====  ==========  =======  ==========
0      96,978      34.5     36.1 GB
1      38,576      38.4     36.6 GB
2      35,055      33.4     35.9 GB
3      7,183       25.7     34.5 GB
4      3,450       10.3     33.8 GB
5      1,807       5.7      33.7 GB
6      1,049       5.0      33.7 GB
7      840         4.3      33.6 GB
8      594         4.3      33.6 GB
9      400         4.5      33.6 GB
10     228         6.1      33.3 GB
11     137         6.5      33.3 GB
12     106         9.9      33.3 GB
13     60          14.2     33.3 GB
14     27          2.4      33.3 GB
15     18          0.9      33.3 GB
16     18          1.0      33.3 GB
17     18          9.3      33.3 GB
18     16          0.9      33.3 GB
19     16          0.6      33.3 GB
20     16          0.6      33.3 GB
21     4           10.5     33.3 GB
22     4           0.3      33.3 GB
23     2           0.5      33.3 GB
24     2           0.1      33.3 GB
=====  ==========  =======  ==========

The two left are on M3 at x 69.0 um, y 53.5 um, inside the region below: a metal spacing between
net ``_054541_`` and VSS and a short between net ``_054527_`` and VDD.

Where the violations lie
------------------------

The router's report after round 5 (``reports/route_drc.rpt-5.rpt``, 1,807 violations) puts 1,603 of
them in x 50 to 125 um and y 20 to 60 um, the region where 545 of r46's last 629 lay. The padding of
the AO222x2 cells did not move them: after round 7 r49 had 840 and r46 854, after round 8 594 and
629. Inside that region the report's net names are 1,669 times a resizer buffer net (``netN``), 1,232
times an unnamed logic net, 58 times a lane byte bus and 30 times a lane group bus, 118 times VSS and
50 times VDD.
By layer, M2 676, M3 468, M4 295, cuts V3 83.

The region holds 9,158 logic cells of the global-route database (fill, taps and decaps left out) in
1,219.7 um2 of its 3,000 um2, a cell density of 40.7%: 2,904 AO222x2, 1,456 AND3x1, 850 OR4x1, 772
AO22x1, 494 BUFx2 and 347 BUFx3 among them, 1,017 placement buffers (``place*``) and 26 of the 5,346
hold buffers (counted by a scratch OpenROAD script on ``5_1_groute.odb``, not committed). The
region is not dense by area; it is dense in pins, the bank writer's byte-select muxes of seven and
four inputs on the lane buses, and the global route sees no overflow there, so nothing moved those
cells apart before detailed routing.

Top on the slice's tree views
-----------------------------

A top built to its global route in a second checkout on the slice's tree-stage views
(``make groute-dmx_top VIEW_STAGE_demux_slice=5_cts FLOW_THREADS=4``, beside the slice's detailed
route) read setup -85.7 ps and hold -22.7 ps placed, -26.1 ps and -34.0 ps after its tree, and
+6.4 ps and +10.9 ps on global-route parasitics after the route stage's repair. After the tree its
own registers' clock latency runs from 389.3 ps (partition 2's station request register) to
929.7 ps (an egress station's data register) at SS; the worst hold after the tree was a shift path
between two stations' response registers (station 0 at 665.3 ps to station 4 at 865.6 ps).

Slice sign-off
--------------

``signoff run signoff/demux_slice.toml -j 4`` in the main checkout on the route of 2 violations, with
the repair stage not taken, beside the top's build. When this record was written, 20 checks had
ended, after 41 minutes: 16 pass (lock, size, placement, structure, design, grid, crossings, macros,
equiv, parasitics, corners, bench, exceptions, constrained, sdc, gatesim) and 4 are open:

- lvs: one short, VDD to ``_054527_``, the net of the router's last short.
- slack: setup -62.5 ps at SS (109 of 41,039 endpoints, TNS -1,804 ps, worst the request data register
  into a configuration load gate); hold -6.0 ps at FF in both modes (13 endpoints, worst
  ``writer.g_fifo[39].inverted_byte[3]`` into its pending slot).
- electrical: 320 pins over the 0.32 ns slew limit at SS (worst 0.596 ns at ``writer.load_gate_413``'s
  enable), 186 at TT and 164 at FF.
- clocks: port registers up to 114.0 ps from the mean at SS (52 of 317, the egress data registers),
  clock slew 68.6 ps at 7 pins at TT.

After 51 minutes rtl, coverage and power had passed as well. The drc, IR and mutants checks and the
verdict had not ended, and are not recorded here.

Top on the r49 partitions
-------------------------

``make final-dmx_top FLOW_THREADS=6`` on the r49 switch and slice views, beside the slice's sign-off
run: setup -34.7 ps and hold -28.2 ps on global-route parasitics, as r47 on the partitions of r46. Its
detailed route had not ended when this record was written.
