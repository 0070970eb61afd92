r51: the slice's repair stage with hold margins by register, and its route
==========================================================================

Run r51 started from the databases of r49 and r50, which the machine still held: the slice's
detailed route of r49 (25 rounds, 2 violations) and its repair stage's reports of r50. The stage
ran as ``make final-demux_slice views-demux_slice FLOW_THREADS=8``.

A uniform hold margin of 20 ps
------------------------------

The first run of the stage, with commits ae46875 and 8ebb6a4 (wire-slew buffers halfway along the
wire, a hold margin of 20 ps for the whole slice, leaf clock slew from 65 ps), read after its
repair steps (``reports/repair_summary.txt``):

=========  ==========================  ==========  ==========  ===========
step       setup SS                    hold SS     hold FF     slew pins
=========  ==========================  ==========  ==========  ===========
before     -62.5 ps (109 endpoints)    +10.4 ps    -6.0 ps     320
skew       -62.5 ps                    -80.6 ps    -74.8 ps    320
flavour    +10.4 ps (457 cells SLVT)   -80.6 ps    -74.8 ps    320
slew       +10.4 ps                    -80.6 ps    -74.8 ps    2
hold       +10.3 ps                    +35.0 ps    +4.6 ps     2
=========  ==========================  ==========  ==========  ===========

The hold step asked for 12,312 delay cells (12 inputs left short for lack of setup slack), where
r50's margin of 5 ps had asked for 219: most of the slice's inputs lie within 20 ps of hold at FF.
The run was stopped in the repair session, before its route. Hold misses on r50's route lay only
below the leaves that the round moved or made stronger, so commit 622cd29 gives the registers below
those leaves a margin of their own (``route_repair_edited_hold_margin``), 25 ps on the slice, and
sets the slice's margin back to 5 ps.

Repair stage of record
----------------------

Commit 622cd29. The steps before hold are those of the first run (9 late port leaves moved to the
net ahead of their sram-loaded feed, 2 leaf buffers to BUFx12f, 457 cells to SLVT, 246 drivers
resized, 11 buffers beside drivers, 26 wire-slew buffers halfway along their wires). Then:

- 123 registers below moved or stronger leaves, held to 25 ps;
- 303 delay cells (1 made smaller, 1 taken out for setup), 1 input left short for lack of setup
  slack (``front.contexts[1].nested.lanes[1].gmp.sum[13]``, hold +4.9 ps, setup +29.1 ps);
- setup +10.4 ps, hold +9.3 ps at SS and +4.6 ps at FF, 2 pins over the slew limit, on the old
  route's wires with the changed nets ideal;
- 947 cells new, moved or of another master, 2,113 nets touched; every signal wire removed.

The switch sets no such margin. Its repair session with commit 622cd29, run on a copy of its r49
route in a scratch folder at 4 and at 8 threads, wrote the same DEF and the same netlist as r49's
(``write_def`` and ``write_verilog`` compared byte for byte); its databases differ from r49's in the
order of one table only.

Detailed route
--------------

Its detailed route, with a round limit of 30, took 3 h 52 min at a peak of 41.9 GB (8 threads) and
left no violation after round 27: the slice's first clean route. The count after each round, the
round's time and the memory after it (``repair_route.log``):

=====  ==========  =======  ========
round  violations  minutes  memory
=====  ==========  =======  ========
0      96,524      37.0     38.2 GB
1      37,979      44.8     39.8 GB
2      34,110      38.0     39.2 GB
3      6,524       24.3     38.2 GB
4      2,651       9.6      37.5 GB
5      1,497       5.7      37.0 GB
6      879         4.4      36.9 GB
7      679         3.9      36.9 GB
8      463         4.0      36.9 GB
9      301         4.4      36.5 GB
10     248         5.3      36.5 GB
11     154         5.3      36.5 GB
12     86          5.0      36.5 GB
13     73          5.1      36.5 GB
14-16  48 to 40    5.8      36.5 GB
17     76          6.4      36.5 GB
18     53          7.1      36.5 GB
19-20  35          2.4      36.5 GB
21     13          8.3      36.5 GB
22-26  5 to 4      2.1      36.5 GB
27     0           1.6      36.5 GB
=====  ==========  =======  ========

On the new route's extracted wires the stage read setup -447.8 ps at SS on 52 endpoints, hold -11.6
ps at SS and -43.4 ps at FF, and 68 pins over the slew limit at SS. It stopped with FLW-0076, kept the
route as ``repair_rejected.odb`` and left the slice's final database at r49's.

- Setup: all 30 paths of ``reports/repair_setup.txt`` run through a wire-slew buffer:
  ``repair_wire_5`` (21), ``repair_wire_8`` (9), ``repair_wire_24`` and ``repair_wire_25``. The
  worst, from ``writer.g_group[3].g_bank[0].source[17]`` into ``g_bank[4].inverted_piece[5]``,
  takes 205.2 ps through ``repair_wire_8`` (BUFx4, 18 loads, 61.1 fF), 479.9 ps in the wire from it
  to an OA222x2, and 270.8 ps through ``repair_wire_25``. The BUFx4 drives all of a long net's far
  loads from one point, weaker than the BUFx12 driver it stands behind, so halfway along the wire
  (r51) did no better than at its far end (r50).
- Hold: 15 paths at FF miss, into registers of ``writer.g_group[2].g_bank[5]`` and ``g_bank[6]``,
  ``g_group[3].g_bank[3]``, two pending pieces and the memory inputs of two banks. The worst,
  ``g_group[2].g_bank[5].inverted_piece[5]``, has its capture clock 106.9 ps after its launch clock;
  it hangs on leaf ``clkbuf_leaf_327_clk_regs``, which stayed on feed ``clkbuf_6_43__f_clk_regs``
  when leaves 328 to 330 left it, so the repair held it to 5 ps, not 25. The banks on that feed
  changed their clock with it.

Commit 102c533 therefore takes the wire-slew buffers out of the slice's repair and extends the
registers of the larger hold margin to every register and bank on the feed nets that a moved or
stronger leaf left or loads and below those nets' other leaves, at 50 ps. Its repair session on r49's route, in a scratch folder (a copy of ``5_route.odb`` and the
route's violation count, 8 threads), held 337 registers to 50 ps and added 1,040 delay cells (1 made
smaller, 1 taken out for setup, 1 input left short), with setup +10.4 ps, hold +9.3 ps at SS and +4.6
ps at FF, and 116 pins over the slew limit left by resizing alone, all on the old route's wires. Its
route has not run.

Other runs
----------

- The switch's early run on its synthesized netlist (``signoff run signoff/slot_switch.toml
  --early build/flow/slot_switch/1_synth.v -j 3``, signoff 1.6d, 46 s) gives the same result as in
  r38, r41 and r48: exceptions open, 2 of 4 exceptions match no path, the functional mode's two
  setup false paths at the scan pins. The pending row with its 'tool:' reason stays.
- ci23: a clean clone of 208991f with an empty home ran ``.ci/run`` beside this route: 9 of 10 steps
  passed in 17.1 min; ``dmx_top.function`` failed on its mutants check, whose Yosys process the
  kernel stopped for lack of memory (the route held 41 GB of the 47). That trial says nothing about
  the commit.
- ci24: a clean clone of 6f9f9cb with an empty home, beside the route's last rounds (36.5 GB): 10 of
  10 steps passed in 15.2 min. The kernel stopped one Yosys process for lack of memory during it,
  and no step failed.
- ci25: a clean clone of 21538fe with an empty home and the machine to itself: 10 of 10 steps
  passed in 14.7 min.
