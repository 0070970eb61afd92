r53: the slice and the switch built again; two trials of routing the repair's edits alone
==========================================================================================

Run r53 started on a machine with an empty build folder, at commit 4be49f4 with the slice's tree
comment brought to r52's figure (commit 57c11e9; the edit reruns the slice from synthesis, which the
empty folder needed anyway). Both partitions were built again from synthesis side by side:
``make groute-demux_slice FLOW_THREADS=8`` and ``make final-slot_switch views-slot_switch
FLOW_THREADS=6``.

The switch
----------

The switch's repair stage read the same figures on its route as in r52 (setup +20.3 ps, hold -7.2 ps
at SS and -12.6 ps at FF, 13 slew pins before; 1 clock buffer ahead of an early leaf, 34 drivers
resized, 5 buffers beside drivers and 22 delay cells; 48 cells new, moved or of another master and 94
nets touched) and ended at setup +10.1 ps, hold +23.4 ps at SS and +4.0 ps at FF, no slew pin, after
a route of 21 min 21 s at 6 threads with no violation. The whole build took 63 minutes beside the
slice's and the trials below.

``signoff run signoff/slot_switch.toml -j 6 --record``: SIGNOFF PASS with 28 checks passed, the
lock among them, in 11 minutes; the figures it wrote to runs/signoff.csv equal r52's (setup +16.3
ps, hold +4.0 ps, 123.93 mW), so the file is unchanged.

Hand-off constraints from the switch's final database
-----------------------------------------------------

``make handoff-collect LEVELS=slot_switch PARTITIONS=slot_switch FLOW_THREADS=4`` wrote the switch's
hand-off views from this signed-off final database (stream, abstract, netlist, timing views and
SPEF of each corner, one corner a session) and then its constraints of both modes with
``write_sdc`` (``scripts/handoff_sdc/write_sdc.tcl``). ``scripts/handoff_sdc/check_sdc.tcl`` read
each file back in a plain ``sta`` session on the same hand-off files and ended with

::

    hand-off constraints build/handoff/slot_switch/slot_switch_func.sdc read back in a plain session with the same constraints and slack
    hand-off constraints build/handoff/slot_switch/slot_switch_shift.sdc read back in a plain session with the same constraints and slack

The writing session of the functional mode read worst setup +15.5 ps at SS and worst hold +4.0 ps
at FF (sign-off: +16.3 ps and +4.0 ps). The slice and the top have no signed-off final database, so
their hand-off constraints have not been written from one.

Routing the repair's edits alone
--------------------------------

The repair stage removes every signal wire and routes the level again from the guides, because a
router session on a routed database (r50) and a route with the old wires kept (r34, r38) took every
net again or failed. The flow of the stock scripts calls ``detailed_route`` a second time in the
same session after repairing antennas, so two trials on the switch's databases, with scratch
scripts (not committed) that source the repair stage's own script with one change, asked whether
the repair's edits can be routed alone. In both the repair made the build's edits above, and only
the wires of the 94 touched nets were removed before ``global_route -end_incremental``.

- One session from the global route's database: ``detailed_route`` as in the route stage (0
  violations after 23.6 minutes at 6 threads, on a machine then loaded with about 20 threads), the
  repair (2.6 minutes), fill, and ``detailed_route`` again. The second route ran pin access again
  on all 76,141 instances and read all 262,864 guides, then printed 1,337 instance-terminal lines
  and ``Error: checkConnectivity break, net switch_in1_data[39]`` and ended on signal 11 (35 minutes
  in all, 16.1 GB at its peak).
- A new session on the database that the repair wrote with the old wires of the untouched nets:
  fill and ``detailed_route`` at 4 threads. Its first round stood at 1,069,322 violations at 80%
  after 6.5 minutes (13.3 GB) and was stopped; the full route of the repair stage ends that round
  at 9,745.

Neither serves, so the repair stage keeps its full route (21 minutes on the switch, about 2 to 4
hours on the slice).

The slice
---------

The slice's build from synthesis to its global-route stage took 2 h 1 min at 8 threads beside the
switch and the trials, and gave r52's figures to the unit: 612 slew violations repaired with 1,126
buffers in 573 nets, 807 cells resized for setup, 453 hold buffers, 91 overflowed edges (72 on M4),
and the stage's end at setup +17.6 ps, TNS 0 and hold +9.6 ps. ``make route-demux_slice
FLOW_THREADS=12`` then routed it in 2 h 12 min 43 s at a peak of 42.6 GB with r52's count after
every round::

    97888 38802 35587 7921 3300 1714 963 536 343 240 112 56 31 26 26 26 1 1 1 0

Rounds 0 and 1 took 24.9 and 27.6 minutes (r52: 22.3 and 23.0). The repair stage's full route
(about 2 to 4 hours) and a whole sign-off run after it would not have ended inside this run, so
the final database was made from this route with the repair stage skipped, ``make
final-demux_slice ROUTE_REPAIR_LEVELS="slot_switch dmx_top" FLOW_THREADS=12`` (its summary reads
``skipped: demux_slice is not named in ROUTE_REPAIR_LEVELS``), and judged by sign-off's layout and
timing checks alone:

::

    signoff run signoff/demux_slice.toml -j 12 --out build/signoff-r53-slice \
      --only placement,macros,grid,routing,lvs,drc,parasitics,corners,slack,clocks,electrical,equiv,structure

In 19 minutes structure, placement, equiv, grid, macros, parasitics and corners passed, and
routing, lvs and drc passed every item of their own and failed only on the pending rows of r49's
route (``nothing fails under the pending row demux_slice:lvs: remove the row``, and the same for drc
and routing; the rows were removed). Open:

- slack: func SS setup -9.2 ps, 8 of 41,039 endpoints, 28.8 ps in all, worst
  ``configuration.clear_index[1]`` into ``configuration.read_part[89]``; every other item, hold at
  every corner among them, passed (hold +1.5 ps);
- electrical: 130 pins over the 0.32 ns slew limit at SS, 74 at TT and 56 at FF, in both modes,
  worst ``writer.load_gate_222/ENA`` at 0.565 ns and the pending pieces of FIFO 14 near 0.50 ns;
- clocks: register clock slew up to 70.866 ps at TT against 60 ps on 9 of 19,454 pins (worst
  ``writer.g_fifo[17].g_pending[3].piece[0]``), in both modes; the port registers' item passed.

These are the figures that r52's scratch extraction had read (setup -9.2 ps on 8 endpoints, hold
+1.5 ps at FF, 130 slew pins at SS). A scratch OpenROAD script (not committed) read each input
pin's slew at SS on the route's database twice, on the placement estimate (the kit's RC per unit
length) and on an extraction with the kit's rules, with the scan enable held at 0. Over the 41,335
input pins at 150 ps or more on the extraction, the extraction reads 1.21 times the estimate at
the median, 1.52 at the 90th percentile and 6.13 at most. The 128 pins over 320 ps lie on 21 nets
whose pins span 27 to 113 um (median 68 um), driven by BUFx2 (71 pins), BUFx5 (19), BUFx3 (13),
BUFx6f (12), AND3x1 (5), BUFx16f (4), INVx1 (3) and AO21x2 (1); there the extraction reads 2.03
to 5.58 times the estimate (median 2.63), and no such pin reads over the repairs' margin of 192 ps
on the estimate. The same script on the switch's final database reads 1.14 times at the median,
1.51 at the 90th percentile and 2.85 at most, with no pin over the limit after its repair stage.
A second scratch script meant to read the routed length and layers of those 21 nets stopped on an
error of its own and was not run again.

``make picture-routed-demux_slice`` drew doc/images/demux_slice_routed.png from this final stream.

With the pending rows brought to this route, a whole ``signoff run signoff/demux_slice.toml -j 14
--record`` on the same database ended in 32 minutes with

::

    SIGNOFF OPEN demux_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its slack, clocks and electrical items read as above; lvs, drc and routing pass, as do the
function checks (design, bench, coverage, mutants, gatesim), size (78,805 cells), rtl, equiv,
crossings, power (162.32 mW) and IR (VDD 0.234%, VSS 0.224%, against 1%). The figures it wrote to
runs/signoff.csv replace those of r46's run (setup -45.6 ps, hold -36.6 ps).
