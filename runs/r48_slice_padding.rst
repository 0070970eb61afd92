Slice: placement padding at the byte-select muxes
=================================================

Run r48 built the slice from an empty build folder on commit c0ee08d, which gives the AO222x2 cells
one free site on each side in every detailed placement (``placement_padding`` in the slice's flow
settings). Of the 629 violations that r46's detailed route left, 342 lay on AO222x2 cells, and those
cells are 26% of the logic cells in the region where 545 of the 629 clustered (x 50 to 125 um, y 20
to 60 um, the bank writer's per-FIFO byte-select muxes at about 38% cell density). Synthesis to the
global route ran at 7 threads, the detailed route at 8.

Placement to global route
-------------------------

==========================  =====================  ===========================
figure                      r46 (5f72523)          r48 (c0ee08d)
==========================  =====================  ===========================
placement setup / hold      not recorded           +3.4 ps / +10.4 ps
tree setup / hold           not recorded           -2.0 ps / +4.9 ps
overflowed edges (GR)       93 (M4 74, M5 10)      76 (M4 63)
wirelength                  1,320,180 um           1,321,264 um
setup on GR parasitics      +0.4 ps                +0.1 ps
hold on GR parasitics       -47.4 ps (1 endpoint)  -6.2 ps
hold buffers                reported as 2          762
==========================  =====================  ===========================

The overflow sits over and beside the bank column at x 217 to 220 um (27 congestion markers), not in
the padded region. The worst hold endpoint on global-route parasitics is
``writer.g_group[3].g_bank[7].inverted_piece[1]``.

Detailed route
--------------

``make route-demux_slice FLOW_THREADS=8`` with the round limit of 24. The first three rounds left
96,978, 38,576 and 35,055 violations (r46: 98,490, 38,861, 34,938). The machine was shut down in the
fourth round, so r48 has no routed database and no later figures.
