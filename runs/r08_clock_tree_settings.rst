Clock tree settings and the SRAM clock taps
===========================================

The first clock tree stage (``make cts-slot_switch``, then ``cts-demux_slice``) built the register
tree with the tool's own clusters and hung the SRAM clock pins on the tree net nearest to a target
latency 40 ps ahead of the registers' mean. It failed three ways on the switch, which is 581 um
tall and 35 um wide, so every fault showed there first.

Skew
----

With clusters of 20 sinks within 50 um the register latency at SS ran from 238 to 625 ps
(``report_clock_skew``: 387 ps). The late branches were long leaf nets and the buffers that the
long-wire repair put on them without balancing::

    45.4  312.7 ^ clkbuf_1_1_2_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    52.7  365.4 ^ clkbuf_3_5_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    ...
    78.6  509.3 ^ wire9754/Y (BUFx16f_ASAP7_75t_SL)
    81.6  590.9 ^ clkbuf_leaf_84_clk_regs/Y (BUFx8_ASAP7_75t_L)

Three tree-only trials on the placed switch (scratch script, SRAMs off the net, no repair) gave
these register latencies at SS:

=========================================================  =====  =====  =====  =====
Settings                                                   p10    p50    p90    max
=========================================================  =====  =====  =====  =====
clusters of 20 within 50 um                                529    551    592    682
clusters of 16 within 30 um, buffers every 60 um, balanced 506    527    564    626
clusters of 12 within 25 um, buffers every 40 um, balanced,
x8 and x12 only, long-wire repair                          405    417    439    546
=========================================================  =====  =====  =====  =====

The last settings went into the stage. On the slice they gave p10 384 ps, p90 416 ps and a maximum
of 508 ps, with 900 of 19,052 registers more than 40 ps after the mean of 400 ps.

SRAM taps
---------

Aiming each SRAM at a latency, by the tap's own latency and then by the measured miss, swung the
switch's SRAMs between 88 and 370 ps, because the SRAM's load and wire moved the tap it joined.
The stage now hangs each SRAM on the nearest net that feeds leaf buffers, one buffer stage ahead of
the registers around it. That gave 378 to 459 ps on the switch (mean 421 ps) and 260 to 357 ps on
the slice (mean 395 ps), so the lead is between -38 and +135 ps instead of the 40 ps aimed at.

Hold
----

The flow leaves scan_en free so that shift paths are timed, and its input delay had no reference
pin, so after the tree every scan enable pin showed a hold miss of up to 519 ps and hold repair
stopped at its buffer limit (RSZ-0060 after 4,806 buffers). Every sign-off mode holds scan_en
constant, so the stages after the tree now take no hold check from the test controls.

Setup repair
------------

With setup repair in the stage, the switch left it at -59.3 ps setup (TNS -14.0 ns) and -3.2 ps hold
after 2,768 hold buffers, but the slice's repair had not finished its first pass after 30 minutes on
432 endpoints led by clock gate enables (``writer.g_fifo[57].g_pending[3].pending_gate.gate/ENA``,
-211 ps). Setup repair moved to the routing stage, on global-route parasitics and for the worst path
of each endpoint in at most 500 passes. The tree stage without it left the switch at -107.0 ps setup
(TNS -22.6 ns) and -3.2 ps hold.

Still open
----------

The long-wire buffers at the root (three BUFx12f on the clock port's net, about 100 ps) and on some
leaf nets remain, the port registers of the switch sit up to 100 ps after the mean, the clock gates
of the slice's pending slots are clocked ahead of the registers whose enables they take, and the
SRAM lead is not controlled.
