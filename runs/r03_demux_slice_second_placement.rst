Demux slice placement with the scan-enable tree
===============================================

This run took the slice RTL of the second drop through the whole flow, with the late-change room
released after global placement and a fanout limit of 24, so that repair buffers the scan enable as a
tree. Corner, constraints and scan are as in the first run.

Synthesis and placement
-----------------------

Synthesis gave 89,212 cells and 20,152 flops in the netlist (the unit report counts 20,316 before the
last clean-up). The bank writer shrank from 49,580 to 44,064 cells, and the slice configuration grew
from 12,987 to 14,343. There are 1,134 clock gates.

::

    [INFO GPL-1005] Routability final weighted congestion: 1.1387
    [INFO GPL-1014] Final placement area: 20306.67 (+8.10%)
    [INFO FLW-0040] scan chains of 2519, 2519, 2519, 2519, 2519, 2519, 2519, 2519 flops
    Design area 17505 um^2 47% utilization.

Global placement took 30 minutes and the placement stage 7, with five threads. The global router
found no overflow, at 42% use overall and 59% on M2, the busiest layer.

Timing
------

===================  ========  ========
View                 WNS (ps)  TNS (ps)
===================  ========  ========
before setup repair  -85.9     -3,172.2
after setup repair   +0.7      0.0
===================  ========  ========

Both figures are in the functional view (scan_en held low) at SS with ideal clocks. Repair resized
344 cells (311 of them to a faster threshold flavour) and added 10 buffers. The placed slice meets the
target of -47 ps, but many endpoints end at a slack of a few picoseconds, so the clock tree's skew will
show them again. The longest paths before repair are these.

==========================================  ==================================  ==========
Start point                                 Endpoint                            Slack (ps)
==========================================  ==================================  ==========
``front.contexts[2].nested.lane_fifo[12]``  ``writer.pending_overflow``         -85.9
``front.contexts[2].nested.lane_fifo[12]``  ``writer.fifo_overflow``            -73.6
``front.positions.upcoming_ring_phase[0]``  ``front.engine.rings[3].sum[13]``   -73.4
``configuration.clear_index[5]``            ``configuration.response_data[6]``  -70.4
``configuration.clear_index[2]``            ``configuration.response_data[3]``  -48.6
==========================================  ==================================  ==========

The overflow flags compare each lane's FIFO number with all 80 FIFOs and reduce the result through an
OR5 and three levels of OR4 into one flop (19 cells). The GMP accumulator adds through a ripple of nine
MAJ carry stages after the ring-phase select (20 cells). The configuration read multiplexer still runs
from the clear index through about 19 cells. Each would gain from a register after its first half:
a per-group partial OR for the overflow flags, a split or carry-select add in the ring sum, and a
registered address decode for the read multiplexer.

Not checked in this run: hold and skew with a built clock tree, and detailed routing.
