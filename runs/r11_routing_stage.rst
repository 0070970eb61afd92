Routing stage: clock wiring rule, overflow and repair after global routing
==========================================================================

The first routing runs (``make route-slot_switch`` and ``route-demux_slice`` on the clock tree
databases of r08) stopped three times before detailed routing. Each stop changed the routing script.

Clock wiring rule
-----------------

With a capacity adjustment of 0.2, the switch's global route did not converge in 30 extra rounds,
and the router then dropped the tree's double-spacing rule from one clock net and started another
30 rounds, each about 10 minutes on the switch::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net9749
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

The switch has 350 clock nets, so the stage now takes the rule off every net before global routing.

Overflow
--------

With an adjustment of 0.15 and overflow allowed after the extra rounds, the switch still overflowed
on its vertical layers, and the slice on M4 (run of 30 rounds, 54 minutes of global routing):

=====  ===============  ===============
Layer  slot_switch      demux_slice
=====  ===============  ===============
M3     65.5%, 137       46.0%, 6
M4     10.7%, 2         49.7%, 186
M5     53.7%, 128       23.1%, 83
M6     13.2%, 3         46.9%, 25
Total  37.2%, 270       44.1%, 300
=====  ===============  ===============

(use of each layer and overflowed edges). The switch is 35 um wide and 581 um tall, its crossbar
carries every lane's data to all four bands, and its macro column takes half the width, so vertical
tracks run out while M4 and M6 stay nearly empty. The stage now stops after 15 extra rounds and
passes the overflow to detailed routing.

Repair on global-route parasitics
---------------------------------

Setup repair on global-route parasitics took the switch only from -316.6 ps to -298.1 ps (TNS
-58.6 ns to -53.3 ns, 1,363 endpoints), well below its placement-estimate figure after the tree
(-107.0 ps), because the detours of the congested vertical nets are long. Hold repair then spent
over an hour on its first endpoint. A backtrace of the running tool showed why: after every buffer
the resizer routes the changed nets again::

    #0 grt::FastRouteCore::check2DEdgesUsage()
    #4 grt::GlobalRouter::updateDirtyRoutes(bool)
    #5 est::EstimateParasitics::updateParasitics()
    #6 rsz::RepairHold::makeHoldDelay(...)

The stage now repairs nothing after global routing. Hold is repaired on placement parasitics after
the tree (r08), and setup is left as the tree stage leaves it, so the routed timing of this pass is
not closed.

Detailed routing
----------------

With no repair after global routing, both partitions went on to detailed routing side by side, the
slice on 8 threads and the switch on 4. The switch fell from 5,774 violations in its second round to
16 in its seventh, and then held 13 metal spacing violations on M4 through 16 rounds on stubborn
tiles (431 mm of wire, 195 mm of it on M3). It was stopped in its 19th round on stubborn tiles, still
at 13, before writing a database. The slice reported 20,928 violations at 30% of its first round and was then
killed by the kernel for memory at 40%, 21 minutes in::

    Completing 40% with 20928 violations.
    elapsed time = 00:21:13, memory = 32570.70 (MB).
    Killed

The switch's router held 14 to 16 GB at the same time, on a machine of 47 GB. The slice must route
alone, or on fewer threads, and with less congestion.
