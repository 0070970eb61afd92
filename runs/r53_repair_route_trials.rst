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
