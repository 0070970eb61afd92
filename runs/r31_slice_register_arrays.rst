Slice rtl check traced to register arrays taken for memories, and functional scan pin constraints
=================================================================================================

Sign-off's rtl check on the slice of r26 failed on 38 of 19,395 registers of the egress reader. This
run traced the miss to synthesis, changed synthesis, and changed how every level constrains its scan
pins in functional mode. The slice was built to its floorplan and to global placement, and the
switch and the top were synthesized. Nothing was routed.

The rtl miss
------------

``make floorplan-demux_slice FLOW_THREADS=4`` at commit 98fd0fb (an exported copy of the tree), then
``signoff run`` with ``--only rtl`` on a copy of the configuration whose ``files.odb`` names
``2_floorplan.odb``, repeats r26's miss on the floorplan netlist::

    FAIL  rtl          5 of 6 items passed, 701 s
            fail registers: 38 of 19395 registers' next states differ from the RTL: reader.code[1][0],
            reader.code[1][10], reader.code[1][11], reader.code[1][12], reader.code[1][13] and 33 more
            note: 21 registers of the final netlist have no partner: reader.code[0][21],
            reader.code[0][22], reader.code[0][23], reader.code[0][24], reader.code[0][25] and 16 more

The points list gives ``reader.code[1][0]`` to ``[20]`` as differing, ``reader.egress_data[96]`` to
``[111]`` and ``reader.parity_corrected`` as unmatched, and ``reader.code[0][21]`` to ``[41]`` as
found only in the netlist. ``egress_data[111:96]`` is bank 1's corrected data.

Cause
-----

``code`` in ``egress_reader`` is an unpacked array of eight 21-bit registers, written in a ``case``
on ``fetch_group`` inside a loop over the banks. The frontend took it for a memory with 32 write
ports, one for each bank and case arm, each enabled by its arm's decode of ``fetch_group``. The
memory passes of ``synth`` merged the ports by address and widened the memory by four, into two
words of 84 bits, and ``memory_map`` gave each word's bit groups a write enable that is the OR of
the arms' decodes. That OR is always 1, but ``opt`` does not fold it. The trace, on the reader
alone with the same commands as flow/scripts/synth.tcl up to ``clockgate``::

    Widening base width of memory code in module egress_reader by factor 4.
    Mapping memory \code in module \egress_reader:
      created 2 $dff cells and 0 static cells of width 84.
      read interface: 0 $dff and 1 $mux cells.
      write interface: 7 write mux blocks.

and the enable of the one gate that ``clockgate`` then built, read back from its gates, is
``(g == 1) | (g == 2) | !((g == 0) | (g == 1) | (g == 2)) | (g == 0)`` for ``g = fetch_group``.
ABC maps it to the tie-high cell, and the step added in r26 removes that gate. The flops carry the
names of the wide words: ``reader.code[1][0]`` to ``[20]`` hold the RTL's ``code[4]``, and the RTL's
``code[1]`` sits in ``reader.code[0][21]`` to ``[41]``. The check paired the misnamed flops with the
RTL registers of their names.

The same netlist at commit fdb612c, where only other units of the slice have changed, passes the
check (605 s), so whether the check sorts out the misnamed flops depends on the rest of the design.
Synthesis also took arrays in ``bank_writer``, ``gmp_engine``, ``position_generator`` and
``odu2_context`` for memories. The switch and the top have none.

Fix
---

flow/scripts/synth.tcl passes ``--no-implicit-memories`` to ``read_slang``, so every register array
is elaborated as flops, named after its elements. No memory is inferred outside the SRAM wrappers,
and no clock gate has a constant enable. The RTL is unchanged.

=========================================  ====================  ====================
Slice at the floorplan                     arrays as memories    arrays as flops
=========================================  ====================  ====================
rtl check, commit 98fd0fb                  fail, 38 registers    pass, 6 of 6, 297 s
rtl check, commit fdb612c                  pass, 605 s           pass, 6 of 6, 363 s
equiv check, commit fdb612c                pass, 98 s            pass, 121 s
cells, synthesis report (fdb612c)          79,766                79,439
cells, size check (fdb612c)                72,616                72,386
cells, synthesis report (98fd0fb)          79,415                79,089
flops (fdb612c)                            19,358                19,358
clock gates (fdb612c)                      977                   973
gate removed for a constant enable         1                     0
=========================================  ====================  ====================

The egress reader loses 257 cells. Of the bank writer's four fewer gates, each had
20 flops of a write cycle ring (``ring[g]``), whose reset overrides its enable. Taken as a memory,
the ring came out with a reset that acts only with the enable, so its flops shared one enable net.
As flops, their reset overrides the enable, and they stay ungated (see below). The top's netlist is
byte for byte the same with the option. ``signoff run signoff/demux_slice.toml --only
lock,design,bench -j 4`` passes design (14 of 14) and bench (5 of 5, 105 s). Lock was not compared,
since the worktree had no locked limits beside it.

Scan pins in functional mode
----------------------------

The top's functional SDC gave ``scan_in`` and ``scan_out`` a 50 ps budget, and the partitions' gave
450 ps. No requirement states either, and r25's only setup miss at the top (-171.8 ps, ``scan_in[31]``
into slice 3's first scan flop) came from the top's. Each level's functional SDC now gives the scan
pins delays of 0 ps and declares their setup paths false, with the reason beside them. Hold stays
checked, and the flow still repairs it. The scan budgets left the three sign-off configurations, and
the document Port budgets, section Scan pins, gives the reason and what supports it.

==============================================================  ======================================
Run                                                             Result
==============================================================  ======================================
top, ``--early`` on ``1_synth.v``                               sdc 20 of 20, constrained 12 of 12,
                                                                exceptions 2 of 2, noting that no path
                                                                matches yet
slice, ``--early`` on ``4_1_global.odb`` (chains stitched)      sdc 20 of 20, constrained 19 of 19,
                                                                exceptions 3 of 3, 16 endpoints
                                                                excepted
slice, ``--only crossings`` on ``4_1_global.odb``               2 of 2; the scan inputs, timed against
                                                                the clock, count as synchronous
switch, ``--early`` on ``4_1_global.odb`` (chains stitched)     sdc 20 of 20, constrained 19 of 19,
                                                                exceptions 3 of 3, 16 endpoints
                                                                excepted
switch, ``--early`` on ``1_synth.v``, as in CI                  exceptions fail on the two false paths
                                                                (pending row)
==============================================================  ======================================

The flow's own check for unconstrained endpoints passed at both global placements. On the switch's
synthesized netlist the scan inputs drive nothing, and the early run fails the two false paths as
matching no path, although its help says that it does not judge that while chains are unstitched.
The top's early run on its synthesized netlist only notes the same. The row
``early/slot_switch:exceptions:paths`` lists it as a fault of the command, and the switch's early
run then ends PARTIAL.

Not done
--------

No level was placed past global placement, routed or timed with the new constraints, so the top's
routed setup without the scan budget is not measured. The rtl check ran on floorplan netlists, not
on a routed one. The slice's registers whose reset overrides their load enable, 980 flops with this
change and 900 before, get no clock gate at all. ``dfflegalize`` unmaps each flop's reset into its
own OR gate, so no two of them share the enable net that ``clockgate`` sees. The specification says
that such a reset joins the gate's enable. This was found and not changed.
