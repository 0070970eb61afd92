Scan shift and four-state simulation on the placed design
=========================================================

The scan shift simulation (``make scan-shift-LEVEL SCAN_STAGE=4_place.odb``, from
scripts/scan_shift/) ran on the placed databases of every level, since no level had a final
database yet, and the four-state simulation (``make xprop``, from scripts/xprop/) ran on the RTL.

Scan shift
----------

The script writes the level's netlist from its database, traces every chain from scan_in to scan_out,
and shifts 256 random bits through each chain with cell models generated from the kit's Liberty and
the project's SRAM models. A first shift run of one slice in Icarus took 11 minutes (72 s to build,
654 s to run), so the shift simulation runs in Verilator, which builds the slice in about 170 s and
shifts it in under a second. Being two-state, it runs twice, from every register at 0 and at 1, and a
scan output that differs between the two counts as unknown. At the top, each partition is replaced by
shift registers of its traced chain lengths and inversions, and the top run requires a passing run of
each partition on the same database.

====================  ======  ==================  ========
Level                 Chains  Lengths             Run time
====================  ======  ==================  ========
demux_slice           8       7 x 2382, 2378      199 s
slot_switch           8       7 x 401, 399        52 s
dmx_top (own)         4       3 x 412, 409        49 s
====================  ======  ==================  ========

All 44 chains passed, the partition chains through the top's pins with no top flop on them::

   39     399       399  inverted  u_switch/scan_in[7]  pass
   43     409       409  inverted  409 flops            pass
  SCAN SHIFT PASS dmx_top

On scratch copies of the switch and top databases, a cut scan input, a scan enable tied low and a
top pin disconnected from a slice each failed (the tied enable only in simulation: length 333 instead
of 401).

Four-state simulation
---------------------

Icarus rejects assignments of whole unpacked arrays in the RTL, so the script converts each
partition and the top (with the partitions as black boxes) with Yosys first. The run holds every
input unknown during reset, then idles with unknown and with known data, sends configuration packets
and ingress words, resets in mid-traffic and repeats. It judged 1,478 cycles with no unknown control
output (XPROP PASS) in 362 s. With the reset of the calendar counter removed from a scratch copy of
the RTL it failed at cycle 36 on egress0_valid.

Not checked
-----------

The final databases, egress valid while high (no tributary reaches an active Cm in a run this short),
configuration read data, and the functional inputs during shift, which the shift bench leaves open.
