Slice: the first finished detailed route since the restructure
==============================================================

Run r46 built the slice from an empty build folder at 8 threads on commit 5f72523, the RTL with the
bank writer's FIFO clear two cycles after its request, and ran its detailed route with nothing heavy
beside it. A rebuild of the previous RTL (commit 7d2cdee, r45) repeated r44's global route to the
unit (92 overflowed edges, demand 1,928,014) and was stopped in its first detailed round, when its
memory and the new build's could not both fit.

Global route
------------

=========================  ==========================  ==========================
figure                     r45 (7d2cdee)               r46 (5f72523)
=========================  ==========================  ==========================
overflowed edges           92                          93 (M4 74, M5 10)
wirelength                 1,352,686 um                1,320,180 um
setup on GR parasitics     +1.6 ps                     +0.4 ps
hold on GR parasitics      -7.6 ps                     -47.4 ps (1 endpoint)
hold buffers               608                         reported as 2
=========================  ==========================  ==========================

The route stage's hold repair stopped with RSZ-0066. Run again by hand on the same stage (a scratch
copy of route.tcl with ``-verbose``, not committed), it inserted buffers at every iteration and took
the total from -7,154 ps to -47.4 ps, so one endpoint is left, which is also the worst:
``writer.g_fifo[24].g_pending[1].piece[6]``, fed straight from the FIFO's byte register. The byte
register is clocked at 254.8 ps and the pending slot, behind its clock gate, at 362.7 ps (FF), so the
path needs about 50 ps of delay that the repair did not place. The log's count of 2 hold buffers
does not match the iterations it printed. Why the repair leaves that endpoint was not found.

Detailed route
--------------

``make route-demux_slice FLOW_THREADS=8`` with the slice's round limit of 8 (rounds 0 to 8). The
counts after each round, the time of the round and the memory:

=====  ==========  =======  ==========
round  violations  minutes  memory
=====  ==========  =======  ==========
0      98,490      28.2     38.2 GB
1      38,861      30.2     40.4 GB (peak)
2      34,938      24.1     35.5 GB
3      7,228       17.6     33.0 GB
4      3,592       7.1      31.6 GB
5      2,063       4.4      31.0 GB
6      1,337       4.2      30.5 GB
7      854         3.6      30.5 GB
8      629         3.1      30.5 GB
=====  ==========  =======  ==========

The detailed route took 2 h 3 min in all. As in r40 (97,294 and 36,300), the first two rounds leave most
of the violations on M2 at the cells' pins, but from the third round on the count falls fast. Of the
629 left::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0     27      0     15      0      3      0
    EOL                 31      0     18      0      6      0      4      0      1
    Metal Spacing       17      0     62      0      4      0      4      0      1
    Short               90      6     45      1     21      1      9      1      1
    eolKeepOut         129      0     60      0     42      0     24      0      6

They cluster: 545 of them lie in x 50 to 125 um and y 20 to 60 um (245 in x 50 to 75, y 40 to 60),
and 58 involve a supply net.

A second session of 16 more rounds on this route (a flow change that was committed and taken out
again, 2e38269 and 491fb9a) stopped in its first round with::

    [ERROR DRT-1231] Pin configuration.slot_fifo\[347\]$_DFFE_PP_/SE does not have access point

on a scan-enable pin whose net the first session had routed, so more rounds need a longer first
session (the slice's ``droute_end_iter``), which adds the rounds at about 3 minutes each from
round 8 on.

The route of 9 rounds went on to the slice's final stage, stream and views (``make
final-demux_slice views-demux_slice``, with the route stage's stamp and digest written as the
Makefile writes them for the round limit of 8).

Not checked
-----------

Whether the cluster of the last violations is a dense placement region or a supply feature was not
looked at in the layout. The hold miss at the one endpoint was not repaired.
