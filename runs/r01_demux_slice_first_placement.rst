First placement of the demux slice
==================================

This run took the first complete slice RTL through synthesis, floorplan, power grid and placement at
the SS corner with 941 ps, 28 ps of setup uncertainty and 5% derates, with scan flops in place and
eight chains stitched after global placement. Clocks are ideal.

Synthesis
---------

Synthesis gave 95,056 cells and 18,745 flops, four times the planned 24,000 cells and twice the
limit file's planned 48,000. The bank writer alone has 49,580 cells and 7,062 flops.

::

    unit                         instances     cells     flops    cell_um2      L      R     SL
    odu2_context                         4     12613      2672      1710.3   2864   8861    888
    gmp_engine                           1     13751      4194      2032.4   4623   8377    751
    slice_config                         1     12987      3930      2075.9   5029   6599   1359
    bank_writer                          1     49580      7062      6836.4   8784  32677   8119
    demux_slice total                          95056     18745     13407.1  22408  61160  11488

The outline was derived from this synthesis at 52% utilization (274.32 x 140.40 um).

Global placement
----------------

Timing-driven global placement took 62 minutes on a loaded machine, most of it in the placer's two
timing-driven repair passes. Routability mode ran 16 rounds and stopped at a weighted congestion of
1.167, with 2.86% of the routing tiles overflowed.

::

    [INFO GPL-1005] Routability final weighted congestion: 1.1666
    [INFO GPL-1013] Total timing-driven delta area: 1543.82 (+7.97%)
    [INFO GPL-1014] Final placement area: 20804.08 (+7.46%)
    [INFO FLW-0040] scan chains of 2344, 2344, 2344, 2344, 2344, 2344, 2344, 2337 flops

Detailed placement
------------------

Detailed placement then failed its own check.

::

    [WARNING DPL-0004] Placed in rows check failed (167).
     TAP_TAPCELL_ROW_101_1_4258
    [ERROR DPL-0033] detailed placement checks failed.

All 167 taps lie in the late-change room, which the floorplan holds to 50% density by a partial
placement blockage. The detailed placer treats a partial blockage as a hard one. The fix releases the
blockage once global placement has spread the cells, and the floorplan check now measures the room's
density instead of looking for the blockage.

With the room released, detailed placement passed, and the flow's own timing view reported a worst
slack of -3,314.6 ps at the scan-enable pins of 17,802 flops. Slew repair had strung the scan-enable
net into a chain of about 80 BUFx16f cells in series. The fix sets a fanout limit of 24 in the flow,
so repair builds a tree.

Functional timing before setup repair
-------------------------------------

With scan_en held low, as sign-off holds it in functional mode, the legal placement before setup
repair had a worst slack of -243.9 ps and a total of -25,597.9 ps.

==================================  =========================================  ==========
Endpoint                            Start point                                Slack (ps)
==================================  =========================================  ==========
``configuration/response_data[7]``  ``configuration/clear_index[4]``           -243.9
``configuration/response_data[5]``  ``configuration/clear_index[5]``           -172.7
``writer/pending_overflow``         ``front/contexts[1].nested/lane_fifo[9]``  -162.7
``front/engine/ring_sum[209]``      ``front/ingress/upcoming_odd``             -155.3
==================================  =========================================  ==========

The configuration read path runs through 19 cells: the decode of ``clear_index`` into a 28-load
select, then a chain of AO32 and AO22 stages that form the read multiplexer of ``slice_config``. The
GMP path starts at the ingress row phase, goes through the position generator's slot lookup and
18-load selects, and ends in the accumulator's add, reduce and compare (two MAJ carry stages, then
OA21 and OA31 stages), which is the one-cycle loop named as the first risk. The bank writer's overflow flags
reduce a comparison over all 80 FIFOs into one flop. Each of these needs a pipeline stage or a
narrower reduction in the RTL.

Not checked in this run: hold (the clocks are ideal), routing, and setup repair, which this run
stopped to fix the scan-enable buffering.
