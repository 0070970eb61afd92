Demux slice with two contexts
=============================

This run took the slice RTL of commit 709b978 through synthesis, floorplan, power grid and
placement, with NESTED_CONTEXTS = 2 and the long paths of run r03 pipelined in the RTL. Corner,
constraints, outline and scan are as in run r03.

Synthesis gave 80,127 cells and 19,146 flops, against 89,212 cells with four contexts in run r03.

::

    unit                         instances     cells     flops    cell_um2      L      R     SL
    odu2_context                         2      6046      1354       835.5   1456   4192    398
    gmp_engine                           1     14164      4418      2132.8   4833   8784    547
    slice_config                         1     14162      4490      2302.7   5349   7477   1336
    bank_writer                          1     41113      8042      6140.7   9212  26127   5774
    demux_slice total                          80127     19146     12029.3  21949  49671   8507

Placement::

    [INFO GPL-1005] Routability final weighted congestion: 1.1666
    [INFO GPL-1014] Final placement area: 17574.48 (+2.76%)
    [INFO FLW-0040] scan chains of 2382, 2382, 2382, 2382, 2382, 2382, 2382, 2378 flops
    Design area 15938 um^2 42% utilization.
    worst slack max 2.7
    tns max 0.0
    worst slack min 10.4

The global router routed the placed slice with no overflow, at 36.9% use overall and 51.9% on M2,
the busiest layer, and 41.6% on M6, of which a third is blocked for the top.

=================  ==============  ==========
Figure             r03 (four)      r05 (two)
=================  ==============  ==========
cells              89,212          80,127
flops              20,152          19,146
WNS after repair   +0.7 ps         +2.7 ps
utilization        47%             42%
=================  ==============  ==========

The slice meets the placement target of -47 ps. Its cell count stays far above the planned 24,000
and above sign-off's size bar of 72,000, which no setting of NESTED_CONTEXTS can reach, since the
bank writer alone has 41,113 cells. Not checked in this run: hold and skew with a built clock tree,
detailed routing.
