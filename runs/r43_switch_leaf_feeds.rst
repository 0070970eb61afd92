Switch: leaves paired with their feed drivers by distance
=========================================================

In r41 the routed input registers of the switch were clocked 91 ps after the reference register at
FF, through a leaf buffer fed from the far end of a 53 um level-5 net. This record follows that net
back to the clock-tree stage's leaf regrouping and changes how leaves are given to feed drivers.

Cause
-----

The tree stage's regrouping gave each leaf buffer, one at a time in database order, the nearest
level-5 driver that had fewer than 16 leaves. The near drivers filled first, and the last leaves
went to whichever driver still had room. A scratch script (not committed) listed, on the tree
database of commit 783126b built from an empty build folder at 8 threads, each level-5 net with its
leaf count and the farthest load from its driver, on the tree stage's database before legalization
(``5_1_tree.odb``):

==========================  ==================================  ==================================
level-5 nets                one at a time (783126b)             pairs by distance, drivers moved
==========================  ==================================  ==================================
farthest load from driver   78.1 um (clknet_5_21_0, 14 leaves)  52.6 um (clknet_5_30_0, 14 leaves)
nets with a load past 45 um 19 of 31 nets with leaves           2 of 32 nets with leaves
nets at the 16-leaf limit   7                                   0
leaves                      266                                 266
==========================  ==================================  ==================================

On the legalized tree database, three drivers stood within 3 um of one another near (2, 477) um
with 1, 16 and 16 leaves, while leaves 50 um away hung on them.

Change
------

``flow/scripts/cts.tcl`` now pairs leaves and drivers in order of distance over all pairs, each
driver keeping its limit of 16 leaves, then moves each driver to the median of its leaves' input
pins; two rounds of pairing and moving precede the last pairing, and the legalization after the
tree's hold repair places the moved drivers. Only levels that set ``clock_leaf_reach`` take this
path, so only the switch changes. The tree stage reported::

    [INFO FLW-0061] 145 registers moved to a nearer clock leaf, 4 new leaves
    [INFO FLW-0062] 170 leaf buffers joined a nearer feeding net, 0 repeaters removed

The register mean latency at SS on placement estimates was 419.1 ps (421.8 ps before).

Build
-----

The build reused the placement of commit 783126b (the stages up to placement are unchanged; the
change is commit e29c4b4) and ran ``make final-slot_switch views-slot_switch FLOW_THREADS=8``. The route stage's global route
overflowed 598 edges, on M3 and M5 (r38: 653), and its repair on global-route parasitics inserted
16 slew buffers and 26 hold buffers and read setup +0.1 ps and hold +0.3 ps. The detailed route
reached 0 violations in its seventeenth round (9,359 after the first). Then
``signoff run signoff/slot_switch.toml -j 6`` (signoff 1.6d, without ``--record``) gave::

    SIGNOFF FAIL slot_switch (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Clocks failed only because the pending row for port skew had nothing left to cover
(``fail pending/*: nothing fails under the pending row slot_switch:clocks: remove the row``).

==============================  ==========================  ==========================
sign-off figure                 r41 (one at a time)         r43 (pairs by distance)
==============================  ==========================  ==========================
setup, worst                    +5.8 ps                     +21.2 ps
hold SS                         -2.4 ps (1)                 -6.2 ps (4)
hold TT                         -5.6 ps (5)                 -9.4 ps (4)
hold FF                         -8.4 ps (41)                -12.5 ps (9)
port registers from the mean    47.4 ps (2 of 1,103)        42.6 ps (passes)
clock skew                      not noted                   77.2 ps
slew pins over 0.32 ns at SS    25 (worst 0.38 ns)          13 (worst 0.3562 ns)
slew pins at TT, FF             6, 5                        2, 0
static drop                     passes                      0.446% (VSS)
routing, DRC, LVS, equivalence  pass                        pass
==============================  ==========================  ==========================

All nine hold misses at FF are input paths: four from ``config_request_data`` into
``u_config.shadow_data`` (worst ``config_request_data[10]``, -12.5 ps) and a lane's row-valid
registers. The worst path's register is clocked at 328.4 ps at FF against the reference register's
286.5 ps, through a leaf at the north end of the tree (``clkbuf_leaf_164_clk_regs`` on
``clknet_5_17_0_clk_regs``); the route stage's hold repair had given it one BUFx2 and read +0.3 ps on
global-route parasitics.

The change was taken: port skew passes, slew pins fall by half and setup gains 15 ps, while the worst
hold miss grows by 4 ps on fewer endpoints. The routed picture doc/images/slot_switch_routed.png is
drawn from this build (``make picture-routed-slot_switch``).

Hold pads on global-route parasitics (r44, not taken)
-----------------------------------------------------

A working-tree change (not committed) added to the route stage's repair on global-route parasitics a
delay cell ahead of each register whose hold slack there was below 15 ps and whose setup slack paid
for it (HB1 from 100 ps of setup slack, HB2 from 200 ps), on top of the r43 tree. The stage logged
``[INFO FLW-0095] 226 hold pads below 15.0 ps of hold slack`` and read setup -0.7 ps and hold
+0.3 ps on global-route parasitics. The detailed route kept one violation from its seventh round to
its last (the 24th). ``signoff run signoff/slot_switch.toml --only slack,clocks,electrical,routing``
then read:

==============================  ==========================  ==========================
sign-off figure                 r43                         r44 (hold pads)
==============================  ==========================  ==========================
setup, worst                    +21.2 ps                    +22.7 ps
port registers from the mean    42.6 ps                     42.2 ps
hold SS                         -6.2 ps (4)                 -4.2 ps (3)
hold TT                         -9.4 ps (4)                 -7.6 ps (4)
hold FF                         -12.5 ps (9)                -11.3 ps (5)
slew pins at SS, TT             13, 2                       12, 1
routing                         passes                      fails: 1 M2 spacing at ``u_map.g_map[0].u_map.memory``
==============================  ==========================  ==========================

The worst path, ``config_request_data[10]`` into ``u_config.shadow_data[10]``, took no pad: the
configuration inputs' setup slack on global-route parasitics lies below the 100 ps the rule asks,
so the pads went to registers that did not need them at sign-off. The gain is 1.2 ps, and the
routing check fails, as in r41's second build, at a map macro's pin, so the change was not taken.
The miss at the configuration inputs is their register's clock, 42 ps after the reference register
at FF at the north end of the tree, and stays the thing to fix.
