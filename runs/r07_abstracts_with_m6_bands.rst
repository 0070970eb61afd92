Partition abstracts with the M6 bands open
==========================================

Run r06 left 671 overflowed edges on M2 at the top, with nothing above, unexplained. This run found
the cause, changed the partition abstracts, and placed every level again from ``make place-dmx_top``
on the RTL of commit 8cea900.

Diagnosis
---------

The congestion report put the overflows over the partitions, on nets of the top that cross
a partition from west to east, with no capacity at all::

    violation type: Horizontal congestion
        srcs: net:_0208_
        comment: capacity:0 usage:1 overflow:1
        bbox = (318.0600, 314.6400) - (318.6300, 315.2100) on Layer -

The abstracts were written with ``write_abstract_lef -bloat_occupied_layers``, which blocks every
layer that the partition uses over its whole outline, M6 included. The top therefore saw no free
horizontal track over a partition, although each partition keeps 28 of every 84 M6 tracks for it,
and the router forced the crossings onto M2.

Fix
---

The view script now cuts the partition's own M6 routing blockages out of the abstract's M6
obstruction, so the abstract blocks M6 everywhere except the bands kept for the top. The top's M6
capacity rose from 607,698 to 1,005,514 and the overflow fell to none.

====================  ========  =========
Figure                r06       r07
====================  ========  =========
M2 overflow           671       0
M6 capacity           607,698   1,005,514
top WNS after repair  +11.7 ps  +23.9 ps
====================  ========  =========

Paths before repair
-------------------

All figures are at SS with ideal clocks in the functional view, before the placement stage's setup
repair, which closes every level (slice +2.7 ps, switch +0.1 ps, top +23.9 ps).

=========================================  ===============================================  ==========
Start point                                Endpoint                                         Slack (ps)
=========================================  ===============================================  ==========
``front.positions.first_round``            ``front.engine.rings[2].sum[13]``                -71.9
``front.contexts[0].nested.next_pair[2]``  ``front.contexts[0].nested.lanes[0].total[13]``  -61.7
``g_lane[2].u_lane.output_data[99]``       ``switch_out2_data[99]``                         -122.4
``rst_n``                                  ``u_config.config_response_data[8]``             -119.2
``u_reset.second_stage``                   ``g_egress[3].u_station.egress_valid``           -144.8
=========================================  ===============================================  ==========

The slice's two are the GMP ring sum and the nested context's accumulator, each a select followed by a
ripple add of about 14 bits. In the switch, an output register placed west of the macro column is
110 ps of clock-to-output and 320 ps of wire and buffers from its east pin, and the ``rst_n`` input
fans out to every lane's row valid bits within its 450 ps budget. At the top the synchronized reset
runs from the north strip to egress station 3, about 600 um. Repair closes all of them by sizing and
threshold swaps, so they return once the clock tree adds skew: a reset register in each switch lane
and beside each group of top stations, output registers held in the switch's east strip, and split
adds in the two accumulators would give them margin.

Not checked in this run: the clock tree and hold with real clocks, detailed routing, flat timing.
