Slice clock gates inferred by synthesis, bench time, and the slice rebuilt to global route
=========================================================================================

Sign-off's bench check on the freeze RTL (commit e65ebef, tree at f16f0c1) noted ``the runs took
47 s in all; over 40 s makes gatesim and mutants slow`` at every level (47.1 s top, 48.5 s slice,
47.2 s switch, the three checks side by side). The cause was known from f03: Verilator treats each
of the slice's 1,064 ``clock_gate`` instances as a clock of its own.

Change
------

Commit 98fd0fb writes every gated register of ``slice_config``, ``gmp_engine``, ``odu2_context``
and ``bank_writer`` as a register with its load enable, and drops their ``scan_en`` ports. Synthesis
(flow/scripts/synth.tcl, on for levels that set ``gate_min_flops``, 2 for the slice) now unmaps
sync resets into logic (``dfflegalize``), gates each enable shared by two or more flops with
``ICGx1_ASAP7_75t_L`` (``clockgate``), names the gates ``load_gate_N`` and, once the netlist is
flat, connects their ``SE`` pins to ``scan_en``. The switch and the top keep their wrapper gates and
are unchanged. The RTL freeze table of the specification lists the change.

The first placement failed in the flow's own check::

    [ERROR FLW-0002] timing setup is incomplete:
    Warning: There are 21 unconstrained endpoints.
      reader.access_group[0]$_DFF_P_/SI
      ...

The scan inputs were fed by ``reader.code[1][16]`` and ``[17]``, clocked by ``reader.load_gate_0``,
whose ``ENA`` ABC had mapped to a tie-high cell. OpenSTA passes no edge through a clock gate whose
enable is held at 1, so those flops launched nothing. Synthesis now removes a gate whose enable
maps to constant 1 and clocks its flops from ``clk`` (one gate, logged as ``clock gate
egress_reader$demux_slice.reader/load_gate_0 removed: constant enable``). No gate has a constant-0
enable.

Function checks
---------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 3`` or ``-j 4``:

==============================  ============================  ============================
Figure                          before (e65ebef)              after
==============================  ============================  ============================
runs of the bench (sign-off)    47.1 to 48.5 s                15.2 s (top, RTL of 98fd0fb),
                                                              15.3 to 25.0 s with the longer
                                                              workload and the machine loaded
slice mutants                   29 of 30, 20 of 20 (ci05)     27 of 30, 20 of 20; then 29 of
                                                              30, 20 of 20
top mutants                     29 of 30, 20 of 20 (ci05)     28 of 30, 20 of 20
switch mutants                  30 of 30, 20 of 20            30 of 30, 20 of 20
slice lines, branches           100%, 99.2% (ci05)            100%, 99.3%
==============================  ============================  ============================

Two new slice mutants survived the first run: ``'!rst_n' stuck at 0`` in the enable of slot 78's
kind field, and ``commit`` inverted in the enable of slot 11's active calendar enable. The workload
(commit 58ab190) now reads back slice 0's slot table, shadow and active calendars and nested table
after its reset in traffic, and disables and moves every shadow calendar entry of slice 2, reads
the active calendar and restores the shadow. Both mutants are then caught; the run grows from
89,555 to 93,235 cycles. One new top survivor, the test enable of a partition station's request
gate stuck at 1, lets the station's request registers load the decoder's request bus every cycle;
that bus changes only with its valid, so no output differs (argued, not proved).

The switch's whole sign-off run on the new bench (``signoff run signoff/slot_switch.toml -j 4
--record``) failed gate-level simulation::

    FAIL  gatesim      2 of 4 items passed, 690 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
            MISMATCH cycle 92397 configuration responses: read 431 answered 00000076, expected 00000000

The read was a nested table entry, which this case never writes and whose fifo field reset keeps,
so its value after random starts is not the model's zero. Commit 51ae578 judges only the error and
enable bits of those reads, and ``--only gatesim`` then passed 4 of 4. The other checks of that run
ended as in r25 (ir, slack, clocks and electrical open with r25's figures; power 119.09 mW), and its
figures went to runs/signoff.csv. The whole run was not repeated after the fix.

CI trial ci07 on a clean clone of 58ab190 (empty home and build folder, beside the slice's flow):
``10 passed, 0 failed`` in 63.5 minutes, of which the slice's placement took 60 (see below).

Slice synthesis and placement
-----------------------------

``make groute-demux_slice FLOW_THREADS=8``, then ``make final-demux_slice FLOW_THREADS=8`` alone.
The slice's r25 build folder was kept aside for comparison.

==============================  ============================  ============================
Figure                          r25                           r26
==============================  ============================  ============================
cells, synthesis report         79,918                        79,415
cells, size check               72,674                        72,303 (bar 72,000)
clock gates                     984                           975
placed setup, hold              +4.7 ps, +10.4 ps             +0.7 ps, +10.4 ps
placement's route estimate      1,279,410 um, no overflow,    1,324,452 um, no overflow,
                                4.5 minutes                   35 minutes
hold buffers after the tree     3,139                         2,818
setup, hold after the tree      -4.0 ps, +1.5 ps              -3.0 ps, +1.7 ps
global route overflow           313 edges                     2,290 edges (M4 1,295, M2 798)
global route wire               1,586,133 um                  1,652,450 um
setup, hold on its parasitics   -313.5 ps, -121.0 ps          -410.6 ps, -74.0 ps
==============================  ============================  ============================

The inferred gates group flops by enable, so the 16 accumulator rings' active registers now hang on
one gate of 1,120 flops (16 gates of 70 before), and the egress reader's enabled registers got gates
of 5 to 22 flops. The placement's wire grew 3.5% and global routing overflowed seven times as many
edges. Whether that comes from the new gate grouping or from the run-to-run spread of the slice's
placement (2,615 edges in r18, 313 in r25) was not separated.

Detailed routing took 67 minutes at 8 threads, at a peak of 45.2 GB of the machine's 47, and left
more violations than r25:

======  ===========  ===========
Round   r25          r26
======  ===========  ===========
0       133,663      149,828
1       62,511       74,298
======  ===========  ===========

The route has 1,413,230 um of wire and 1,784,776 vias (1,352,999 um and 1,742,502 in r25). The
final stage wrote the database, netlist and stream.

Sign-off of the rebuilt slice
-----------------------------

Only the logic checks ran on the rebuilt slice (``signoff run signoff/demux_slice.toml --only
size,equiv,rtl,structure,crossings,gatesim -j 14``), to prove the inferred gates against the RTL
and the synthesized netlist:

==========  ======  ==========================================================
Check       Result  Figures
==========  ======  ==========================================================
size        open    72,303 cells against 72,000 (pending row)
structure   pass    7 of 7 items
crossings   pass    2 of 2 items
equiv       pass    6 of 6 items in 79 s, compared with ``scan_en`` = 0
rtl         fail    5 of 6 items in 296 s; 38 of 19,395 registers
gatesim     pass    4 of 4 items in 316 s, both netlists, every start
==========  ======  ==========================================================

The rtl check failed::

    FAIL  rtl          5 of 6 items passed, 296 s
            fail registers: 38 of 19395 registers' next states differ from the RTL: reader.code[1][0],
            reader.code[1][10], reader.code[1][11], reader.code[1][12], reader.code[1][13] and 33 more
            note: 21 registers of the final netlist have no partner: reader.code[0][21], ...

Its points list gives 21 registers that differ (``reader.code[1][0]`` to ``[20]``), 16 unmatched
``reader.egress_data`` bits and ``reader.parity_corrected``, and two undecided bank registers. The
21 are the flops behind the one gate that synthesis removed for its constant enable. The same
register names stood in r25's netlist, whose rtl check passed, and in r26 the final netlist is proved
equal to the synthesized one and every bench run passes on both netlists, so no behaviour at the
ports is known to differ. The cause was not traced before the landing; the check is listed as a
miss (pending row ``demux_slice:rtl``).

The layout, timing and electrical checks were not run on r26. The slice's pending rows other than
size and routing keep their r25 figures, and the top was not rebuilt on the slice's new views, so
the top's r25 databases and sign-off results rest on the slice of r25.

Outcome
-------

The bench time is met with a wide margin, and the change is kept. The slice's routing got worse in
this build, and the next step is to find whether the new gate grouping causes it: the one gate of
1,120 flops can be split by ring in synthesis, and the placement can be repeated with the previous
grouping to compare global-route overflow on equal terms.
