Slice: banks in the middle of their rows
========================================

The restructured slice (RTL of 49e7a32, 71,873 cells by the size check) overflowed 102 edges at
global route in r37, all in the gaps between the two lowest bank rows at the second bank column.
The bank block's rows stand 17.28 um apart, and each bank of 11.2 um sat at the bottom of its row,
so the lowest row stood on the core's bottom edge with no gap below it. Every wire between the
bank writer and the banks of the further columns, or the egress reader, crosses the block on M2
and M4 in those gaps, and the wires of the two lowest rows had only the one gap above each.

Each bank now sits in the middle of its row, 3.024 um from the row's edges (a multiple of the
0.048 um M4 pitch, so the pins stay on tracks). A second build added one site of padding on each
side of every cell at every legalization (``place_padding``), aimed at the first routing round's
end-of-line and short violations on M2 at the cells' pins. Both were built from an empty build
folder on a new machine, from synthesis to the route stage's global route and repair.

Global route
------------

==========================  ==============  ==========================  ==========================
build                       overflow edges  markers after the repair    setup, TNS, hold (GR)
==========================  ==============  ==========================  ==========================
r37, banks at row bottom    102             66                          +0.1, 0, -8.5 ps
banks centred (4 threads)   75              6 (overflow 6)              +0.6, 0, -12.7 ps
centred and padded (8)      66              67 (overflow 68)            +1.2, 0, -36.6 ps
==========================  ==============  ==========================  ==========================

The centred build's full route::

    M2              909720        530503           58.31%             0 /  0 /  0
    M4              957636        460226           48.06%             4 /  1 / 62
    M5              887787        199178           22.44%             1 /  2 / 10
    M6              388568        170754           43.94%             1 /  0 /  3
    Total          4340007       1944780           44.81%             6 /  3 / 75

The overflow no longer clusters at one gap. The padded build's full route had 15 congestion
markers, mostly over the third bank column (x 217 to 220 um), but after the repair's buffers were
legalized with the padding it had 67, and its hold repair left -36.6 ps, so the padding was not
taken. The placements were legal in both (no placement failures), and utilization after the tree
was 50%.

Detailed route
--------------

The centred build went on to ``make route-demux_slice FLOW_THREADS=8`` with the slice's own round
limit of 8. A first attempt was killed by the kernel at 50% of its first round, when the switch's
repair runs took 11 to 14 GB beside it. The second ran with only light work beside it. Its first
round took 29 minutes and peaked at 38.6 GB::

    [INFO DRT-0199]   Number of violations = 97294.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0   1980      0    831      0    244      0
    EOL                  0      0   5693      0   1961      0   1376      0    113      0      9
    Metal Spacing      102      0   2684      0   8030      0   2217      0    207      0    106
    Short                0      1  10881    556   4114    124   3837    109    447     39    330
    eolKeepOut           0      0  25553      0   6240      0   7431      0    550      0     36

That is 3.5% fewer than r37's 100,780. The count is set by pin access on M2 across the placed logic,
not by the overflow that the centring removed. The second round took 35 minutes at a peak of
40.6 GB and left 36,300::

    [INFO DRT-0199]   Number of violations = 36300.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0   1056      0    561      0     45      0
    EOL                  0   2099      0    869      0    841      0    121      0      6
    Metal Spacing       85    814      0   4857      0   1004      0    112      0      7
    Short                0   2509    129   1691     34   1808     19    124      3     18
    eolKeepOut           0   8496      0   2780      0   4336      0    534      0     33

The third round was killed by the kernel at half way (35,404 violations so far), when a formal
proof run beside it took the last free memory. No routed database was written, so the slice has no
routed timing, stream or sign-off figures from this build.

==========  ==========  ==========  ==========
round       r37         r40         minutes
==========  ==========  ==========  ==========
1           100,780     97,294      29
2           not known   36,300      35
3           not known   killed      
==========  ==========  ==========  ==========

The router clears about two thirds in its second round, and the next rounds decide whether eight
are enough. They need the machine to themselves for about three hours at this rate.
