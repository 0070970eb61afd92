Function checks of the top
==========================

This run held the whole RTL at commit dd9e11b (NESTED_CONTEXTS = 2) to sign-off's function checks,
with the top's testbench and its two runs, workload and odu2_errors::

    signoff run signoff/dmx_top.toml --only lock,design,bench,coverage,mutants -j 3

Result
------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        5 of 5 items passed, 267 s
            note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 413 s
    PASS  mutants      2 of 2 items passed, 3249 s

==========================  ==========  =======
Figure                      Bar         Result
==========================  ==========  =======
ingress words per cycle     at least 1  1.0
switch words per cycle      at least 4  4.0
valid words per cycle       (model)     3.7996
lines covered               90%         98.7%
branches covered            90%         97.7%
mutants caught              26 of 30    28 of 30
control mutants caught      14 of 20    15 of 20
simulation time, two runs   aim 40 s    85 s
==========================  ==========  =======

The mutant draw was decided by the bench, so mutants join the CI run from here on.

Survivors
---------

Seven mutants survived. Each still needs a better test, and none was answered in this run.

::

    survivor 8 (all): rtl/jc_decoder.sv:74: u_slice0.front.contexts[0].nested.decoder.decoded_slot[0] inverted (Yosys's $dff, pin Q, bit 0 of 3)
    survivor 26 (all): rtl/slice_config.sv:359: u_slice2.front.contexts[0].nested.decoder.rst_n stuck at 0 in '!rst_n', in the logic of u_slice2.configuration.g_status[53].count_gate.enable
    survivor 91 (control): rtl/bank_writer.sv:139: u_slice1.writer.g_fifo[76].first_byte stuck at 0 in 'first_byte && next_piece == 3'd0', in the logic of u_slice1.writer.drop_event
    survivor 93 (control): rtl/position_generator.sv:63: u_slice3.front.ingress.accept stuck at 1 as the condition of 'if (accept) begin', in the logic of u_slice3.front.positions.first_round
    survivor 97 (control): rtl/slice_config.sv:343: u_slice0.configuration.g_status[62].jc_here stuck at 1
    survivor 104 (control): rtl/odu2_context.sv:108: 'member_tag[7*ring +: 3] == 3'(rank)' stuck at 1, in the logic of u_slice1.front.contexts[0].nested.pick
    survivor 105 (control): rtl/slice_config.sv:257: u_slice1.configuration.write stuck at 0 in 'write && hit[NESTED_TABLE]', in the logic of u_slice1.configuration.g_nested[6].nested_write

From reading the mutated lines, not from a run: three of them (91, 97, 105) change status or
table writes of an entry that the runs never read back, one (93) changes the first-round marker on slice 3, whose ingress gaps are the
only ones in the runs, and two (8, 104) sit in the nested contexts, whose data the runs check only
for OPU2 TS 7 and 8.

Not checked
-----------

The simulation time is over the aim of 40 s, because every data run needs one OPU4 multiframe of
76,480 cycles before the first Cm is active, and the design simulates at about 2,000 cycles a second
in Verilator with traffic. Gate-level simulation was not run.
