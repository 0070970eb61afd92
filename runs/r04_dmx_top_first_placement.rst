First placement of the top
==========================

The top was taken through floorplan, power grid and placement with the partitions as hardened blocks:
the abstract of each placed partition and a timing view of it written at one corner a session from
its functional SDC without driving cells. The slices come from the second slice run and the switch
from its first run.

Floorplan and grid
------------------

The four slices and the switch were placed at their planned origins, all in orientation R0. The M7
straps land on the partitions' M6 supply pins (3,240 vias between them), and the M9 straps carry the
top's supply pins, on which the bump sites lie every 40 um for each rail.

The first global placement stopped on 67 unconstrained endpoints.

::

    [ERROR FLW-0002] timing setup is incomplete:
    Warning: There are 67 unconstrained endpoints.
      g_partition[4].u_station.response_data[30]$_DFF_P_/D

These are the response registers of the partition stations for the bits that each partition ties low
(bits 17 to 30 of the slices and 20 to 30 of the switch), so their timing views have no arc to them.
The top's SDC now holds those block pins at 0 by case analysis, with the reason written above it.

Placement
---------

::

    [INFO GPL-1005] Routability final weighted congestion: 1.0320
    [INFO FLW-0040] scan chains of 412, 412, 412, 409 flops

In the functional view the top misses setup by 236.8 ps (total -504.0 ps) on four paths only, from
the reset synchronizer's second stage to the ``egress0_valid`` to ``egress3_valid`` pins.

==========================  =======================  ==========
Start point                 Endpoint                 Slack (ps)
==========================  =======================  ==========
``u_reset.second_stage``    ``egress2_valid``        -236.8
``u_reset.second_stage``    ``egress3_valid``        -233.1
``u_reset.second_stage``    ``egress1_valid``        -24.1
``u_reset.second_stage``    ``egress0_valid``        -10.0
==========================  =======================  ==========

The egress station drives its valid output as ``valid_register && rst_n``, so the synchronized reset
crosses the die from the north strip to the south-east pins within the 471 ps that the 470 ps output
budget leaves. Repair cannot close a 600 um wire in that time. Driving the output from the register
alone, with the register cleared by the reset, removes the path.

The global router found 427 overflows on M2, all in the strips, at 8% use overall.

Not checked in this run: the clock tree and hold, detailed routing, and flat timing across the levels.
