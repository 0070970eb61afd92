Integration notes
=================

Cuitzeo-DMX is the ODU4 demultiplexer and ODU0 slot switch of the OTN switch chip, which places it
three times, once for every four OTU4 lines. Each copy is the hard block ``dmx_top``, 311.472 x
600.48 um in ASAP7, with one clock at 1.0625 GHz (941 ps). It takes four aligned ODU4 streams from
the OTU4 framers on its west edge, sends four 128-bit fabric lanes from its east edge, and is
configured by in-band packets from the management ring on its north edge. Inside, four
``demux_slice`` partitions stand in a column on the west and one ``slot_switch`` partition east of
them. The specification describes the function, and the document Interface gives every port and
register.

The design is not signed off. The switch is: its whole sign-off run ends SIGNOFF PASS (run r53).
The slice routes without a violation and passes sign-off's routing, LVS and DRC checks, but misses
setup by 9.2 ps on 8 endpoints, the slew limit on 130 pins and the clock slew limit on 9 pins at
its last finished layout, which has not taken the repair stage (r53). No top has been built on
that slice, and the last top that sign-off judged (r25) failed on DRC and LVS. Every check that
fails stands in signoff/pending with its figure and cause (section Estimates and open items). The
views below are therefore those of the best routed databases, and every timing figure in them
carries these misses. The late change is not signed off either (section Late change).

Views
-----

``make handoff`` builds every level to its final stage, the partitions first, and collects its views
in ``build/handoff/LEVEL``, for ``demux_slice``, ``slot_switch`` and ``dmx_top``. ``make
handoff-collect`` collects them from the final stages as they stand, without running the flow. All
of them come from committed scripts: the final stage writes the stream, the netlist and the DEF,
the partitions' views stage writes their abstracts and timing models,
``flow/scripts/handoff.tcl`` extracts the parasitics of every level and writes the top's own
abstract and timing models, one corner a session, and ``scripts/handoff_sdc/`` writes and checks
the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``build/handoff/LEVEL``
     - Contents
   * - ``LEVEL.gds``
     - layout stream of the final database, with the partitions' streams merged into the top's
   * - ``LEVEL.lef``
     - abstract with pins and obstructions, where a partition's leaves its M6 bands free for the top
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model from the extracted final database, one corner a session
   * - ``LEVEL.v``
     - final netlist, without fill, decap and tap cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics extracted from the final database
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode, as plain SDC written by OpenSTA

The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction.

The project's constraints in ``constraints/`` are not handed off, since they need the flow and the
sign-off installation: each port delay there is set through a procedure of the sign-off command
that finds the register nearest the mean clock arrival of the design in the session. The hand-off
SDC of each mode is instead written by OpenSTA's ``write_sdc`` from a session of its own for the
level (``scripts/handoff_sdc/write_sdc.tcl``), which reads the hand-off netlist, the three SPEF
files and the timing views, the partitions' among them for the top, with all three corners at once,
and then the project's constraints. It holds only plain constraints with figures in ps and fF.
Every port delay names its clock and, as ``-reference_pin``, the clock pin of the register of this
layout that lies nearest the mean clock arrival at all three corners, which the project's
constraints chose in that session. The clock is propagated, and the outputs' 10 fF loads and the
inputs' BUFx2 drivers are included.

``scripts/handoff_sdc/check_sdc.tcl`` then reads each written file back in a plain ``sta``
session on the same hand-off files, without the sign-off installation's helper, in which a
``source`` command stops the read. The check fails when the file holds any command other than a
constraint (a ``source``, a call of the sign-off helper, a variable or a Tcl command), when the
constraints written again from that session differ from the file, or when the worst and total
slack of either side at any corner, or the worst slack through any port, differs from that of the
session that wrote the file. ``make handoff-collect`` stops at the first level and mode that fails.
Both scripts have run on the switch's final, signed-off database, where each mode's file read back
with the same constraints and slack (run r53). The slice and the top have no signed-off final
database, so their files have not been written from one.

The top's constraints give every input a driving cell, and ``write_timing_model`` would count that
cell into every arc of the model, the clock's too (about 25 ps), so the top's models are written
with ideal input drive and the chip's own drivers come on top. The SRAM macros ``fakeram7_64x21`` and
``fakeram7_128x64`` are the kit's abstracts: the streams leave them empty, and the chip must place
the real memories' layout in their cells.

The design with the late change is built from the same scripts in a patched copy (section Late
change), and ``make eco-handoff`` collects its views in ``build/eco/out/handoff``, with its
constraints written from the patched constraints and checked in the same way.

Clock and reset
---------------

The block has one clock, ``clk``, which every flop and macro takes at its rising edge, and no
asynchronous clock. It runs at 941 ps in the functional mode ``func`` and at 10 ns in the scan
shift mode ``shift``. Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 28 ps of uncertainty,
hold at SS and FF with 8 ps. Each level builds its own register tree, and the top hangs each
partition on a trunk of its own (document Floorplan, section Clock tree). In run r25 the slices'
pin latency with their own insertion delay came to 654.7 to 672.6 ps against a mean of 647.0 ps at
the top's registers at SS. The top's timing models give the latency from its ``clk`` pin to its
registers, against which the chip balances its own tree.

``rst_n`` is active low and asynchronous at the pin. A two-flop synchronizer releases it on the
second rising edge of ``clk`` after the pin rises, and ``test_mode`` = 1 bypasses the synchronizer.
While ``rst_n`` is low no port accepts a transfer, ingress words are dropped and every egress lane
is idle. The specification, section Reset, gives what each level does in the first cycles after
reset, and the document Interface the rules at the pins.

Ports and budgets
-----------------

Every port belongs to ``clk``. Its delay counts from the mean clock arrival at the registers of the
top, with a BUFx2 driver on every input and 10 fF on every output. The table gives the functional
budgets that the top meets, as the document Port budgets, section Top level, derives them.

========================================  =========  ===============  ==========  ==========
Ports                                     Direction  Functional (ps)  Shift (ps)  Edge
========================================  =========  ===============  ==========  ==========
``ingress0_*`` to ``ingress3_*``          input      420              3,000       west
``egress0_*`` to ``egress3_*``            output     470              3,000       east
``config_in_*``, ``config_out_ready``     input      380              3,000       north
``config_in_ready``, ``config_out_*``     output     380              3,000       north
``scan_in[43:0]``                         input      no setup check   3,000       north
``scan_out[43:0]``                        output     no setup check   3,000       north
``rst_n``                                 input      bound of 941     3,000       north
``scan_en``, ``test_mode``                input      static           static      north
========================================  =========  ===============  ==========  ==========

Ingress port k faces slice k and egress lane k faces band k of the switch, in order from north to
south. The partitions' own budgets are internal to the block and hold for all four slice
placements (document Port budgets, section Partition budgets). The functional mode holds
``scan_en`` low, so no level checks setup at its scan pins in that mode (document Port budgets,
section Scan pins).

Power grid and bumps
--------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at the slow corner. The
partitions use M1 to M6 and the top M1 to M7, and M8 and M9 carry power only, so the chip routes no
signal over the block. The top's M7 straps (0.544 um, 10 um pitch)
land on the partitions' M6 supply pins, and its M8 and M9 straps, 2 um wide, lie under the
flip-chip bumps (document Floorplan, section Power grid). The bumps of each rail stand 40 um apart,
and those of the two rails 20 um apart.

======  =========================================  =========================================
Rail    Bump columns, x in um                      Bump rows, y in um
======  =========================================  =========================================
VDD     6.08 + 40 i, i = 0 to 8                    21.08 + 40 j, j = 0 to 14
VSS     29.08 + 40 i, i = 0 to 7                   41.08 + 40 j, j = 0 to 13
======  =========================================  =========================================

These are the sources of the top's IR analysis, generated by ``flow/scripts/bumps.tcl`` from the
outline and the M9 straps. The static drop may be at most 2.5% a rail from the bumps to the cells,
shared as 1.5% for the top and 1.0% for each partition. In run r25 the drops were 1.388% at the top,
0.523% in the slice and 0.970% in the switch, all on VSS. Power at the sustained workload, as
sign-off computed it at the typical corner in run r25, was 157.2 mW a slice, 119.1 mW for the switch
and 124.8 mW for the top. The IR analysis counts 3 mW for every 128x64 macro and 1 mW for every 64x21
macro, as the requirements give them.

Scan
----

The block has full scan with ``SDFHx`` flops, whose output is inverted, so every chain inverts at
each flop. Its 44 chains have their own pins, ``scan_in[43:0]`` and ``scan_out[43:0]``: bits 8k + 7
to 8k belong to slice k, bits 39 to 32 to the switch and bits 43 to 40 to the top. ``scan_en`` and
``test_mode`` are 1 in shift and 0 in function, and every clock gate takes its test enable from
``scan_en``. Shift runs at 100 MHz. In run r25 all 44 chains shifted on the final databases, with
eight chains of 2,408 flops in each slice. No chain ends on the first stage of the reset
synchronizer.

Configuration
-------------

Configuration arrives as packets on the 32-bit valid and ready stream ``config_in_*``, and read
responses leave on ``config_out_*``, both on ``clk``. The packet format and the decoder's rules are
in the specification, section Top, and the document Interface, section Configuration stream. The
address map of each target, the slices (targets 0 to 3), the switch (target 4) and the top's own
registers (target 5), is in the document Interface, section Registers. A read of top address 0x0000
returns the identification word 0x0D4D0001. After reset the decoder takes no word for 160 cycles,
and a commit holds the stream for at least 160 cycles.

Late change
-----------

The late change writes ODU-AIS into the FIFO of an ODU0, direct or nested, whose Cm fails CRC-8 in
two consecutive multiframes, and records the event in alarm bits at slice addresses 0x0700 to
0x0702 and in bit 15 of the nested TS status words (specification, section Late change). It is
built as an ECO on the frozen slice, so the frozen RTL and scripts stay as they are and ``make``
rebuilds the frozen databases. The change lives in the patches ``eco/late_change_design.patch`` (RTL,
file lists and the top's constraints) and ``eco/late_change_bench.patch`` (testbench, reference model
and its case S6).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make eco-tree``
     - copies the committed tree to ``build/eco/tree``, applies both patches there and generates the
       test cases. The copy's build folder is ``build/eco/out``, in which ``build/frozen`` reaches the
       frozen levels.
   * - ``make eco-bench``
     - the function checks (lock, design, bench, coverage and mutants) of the changed RTL at the slice
       and the top, and the design and bench checks of the changed slice at ten ODU2 contexts
   * - ``make eco-demux_slice``
     - synthesizes the changed slice whole for sign-off and the change's modules alone for the ECO,
       runs ``flow/scripts/eco.tcl`` on the frozen slice's final database, and streams the result and
       writes its views
   * - ``make eco-unchanged``
     - compares the outline, every pin's shapes and every macro's place and orientation of the
       changed slice with the frozen one (``scripts/check_unchanged.py``)
   * - ``make eco-dmx_top``
     - streams the top's frozen DEF again with the changed slice
   * - ``make eco-signoff-demux_slice``, ``make eco-signoff-dmx_top``
     - sign-off of the changed levels with their own configurations, which include the same limits
       and hold the outline, pins and frozen cells to the frozen database
   * - ``make eco-flat-timing-MODE_CORNER``
     - flat timing of the changed design (``scripts/flat_timing.tcl`` in the copy), with the changed
       slice's netlist, the parasitics of the changed levels' sign-off runs and of the frozen switch's
       run, and the patched top constraints
   * - ``make eco-targets-demux_slice``, ``make eco-targets-dmx_top``
     - the target checks (``scripts/check_targets.py``) of the changed levels, against their own
       sign-off runs and the changed design's flat timing
   * - ``make eco-scan-shift-demux_slice``, ``make eco-scan-shift-dmx_top``
     - the scan shift through every chain of the changed slice and, for the top, of the switch and
       the top too
   * - ``make eco-xprop``
     - the four-state run on the patched RTL
   * - ``make eco-handoff``
     - the hand-off views of the changed design

The ECO keeps the slice's outline, pins, macros and every frozen cell in place, and it changes no
frozen cell's size. Its cells start in the late-change room west of the bank block and move towards
the frozen signals that they read, and the cells that drive the lanes stand at the lanes, since a
trial with every cell in the room put a multiplexer and a long wire on each lane's path into the bank
writer (run e01). The top's database is not changed. The change adds the alarm bits 17 to 30 of the
slice's configuration responses, which the frozen design tied low, and the design patch lets the
top's constraints time them. The changed top's sign-off times these paths only through the slice's
timing model, so flat timing of the changed design is their reference. The ECO's new flops join one
chain of each slice, which grows by about a quarter, and the scan shift takes as many cycles as the
longest chain needs.

The late change is not signed off. Its ECO has run only on a copy of the slice's global-route
database of run r30, as far as placement, repair and a global route of the whole slice (run r35);
the slice has been routed since (runs r49, r52, r53), but none has passed sign-off, and the ECO has
not run on one. The ECO of r35 added 4,262 cells, 4.76% of the frozen slice's 89,603, kept the
outline, every pin and every macro in place by ``scripts/check_unchanged.py``, and left -169.5 ps of
setup and -71.6 ps of hold on global-route parasitics. Its detailed route, stream, views and
sign-off at either level have not run, and neither have flat timing, the target checks or the scan
shift of the changed design, whose targets fail while the changed levels' databases and sign-off
runs are missing. The four-state run on the patched RTL passes, with no control output unknown in
1,478 cycles (run f07). That run took the change's earlier form, which added 5.13% to the slice's
cells by the size check. The present form adds 4.98% by the size check, within the limit of 5% by 11
cells (specification, section Late change), and its ECO has not run.

Estimates and open items
------------------------

The SRAM views are typical-only and carry a 10% derate, so every timing and power figure that rests
on them is an estimate. The top is timed on its partitions' timing models, which leave out the paths
inside them, so flat timing across both levels (``make flat-timing-MODE_CORNER``, and ``make
eco-flat-timing-MODE_CORNER`` for the changed design) is the reference.
In run r25 it failed in all four sessions (setup -360.2 ps inside the slice, hold -163.5 ps at the slices'
inputs). The following is open, each with its figures in signoff/pending.

* The slice's setup, slew and clock slew on its route before the repair stage (r53), and the top's
  setup, hold, port registers and clock slew (r25).
* The top's LVS (one VDD-to-VSS short in r25, when the slice's stream also shorted VDD to VSS; the
  slice's stream of r53 has no short) and its DRC markers over the slices (r25).
* The slice's size, 71,873 cells by the size check, within its sign-off bar of 72,000 but 1.5 times
  the limits' figure of 48,000 (run r30).
* The late change has not been built on a routed slice, so its detailed route, its stream and its
  sign-off have not run. Its script ran on a copy of the slice's
  global-route database as far as a global route (run r35), in its earlier form, which added 4.76%
  on the database. By the size check the present form adds 4.98% to the slice's cells, within the
  limit of 5% by 11 cells (75,415 cells against 71,835, run f08), which is less than synthesis
  varies from one run to the next.
