f07: hand-off constraints and the changed design's own checks
=============================================================

Hand-off constraints
--------------------

``make handoff-collect`` copied ``constraints/LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` into the
hand-off folders as they stand. Those files source the sign-off command's helper from its
installation, set every port delay through a procedure that searches the design loaded in the
session for the register nearest the mean clock arrival, and the partitions' files test a flow
variable. No other timer could read them, and in a chip-level session the reference would have come
from the chip's registers. ``scripts/handoff_sdc/write_sdc.tcl`` now writes each mode's file with
OpenSTA's ``write_sdc`` from an ``sta`` session of the level's hand-off netlist, SPEF and timing
views at all three corners, after sourcing the project's constraints there, and
``scripts/handoff_sdc/check_sdc.tcl`` reads it back in a plain session on the same files. The new
target ``handoff-sdc`` runs both for every level and mode, and ``handoff-collect`` (so also ``make
eco-handoff`` in the patched copy) calls it.

No level had a final database, so the switch was built at commit 7d2cdee to its clock tree at 2
threads with ``PLACE_OPTIMIZE=0`` (4.5 minutes to placement, 2.5 for the tree), and
``scripts/estimated_parasitics.tcl`` wrote its netlist and placement parasitics, which stood in for
the three corners' SPEF files. ``make handoff-sdc HANDOFF_SDC_LEVELS=slot_switch HANDOFF_OUT=build/test/handoff``
took 2 minutes::

    hand-off constraints build/test/handoff/slot_switch/slot_switch_func.sdc read back in a plain session with the same constraints and slack
    hand-off constraints build/test/handoff/slot_switch/slot_switch_shift.sdc read back in a plain session with the same constraints and slack

The written functional file has 3,454 lines, 2,266 port delays among them, each of the form::

    set_input_delay 450.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {input_data[124]$_DFF_P_/CLK}] [get_ports {calendar_commit}]

The slack read back equalled the writing session's to 0.1 fs on every figure (worst setup at SS
+35.0 ps and +4044.3 ps, worst hold at FF -0.6 ps in both modes, on placement parasitics).

=========================================================  ===========================================
Input to ``check_sdc.tcl``                                 Result
=========================================================  ===========================================
written functional and shift files                         pass
``constraints/slot_switch_func.sdc`` as it is              FAIL: 16 commands that are no plain
                                                           constraint, the first
                                                           ``if {![info exists ::timing_view]} {``;
                                                           the read stopped at line 26, the source of
                                                           the sign-off helper
written file with one output delay raised by 100 ps        FAIL: 1 slack figure differs,
                                                           ``switch_out2_data[5]`` 76.4 ps against
                                                           176.4 ps
hand-off folder without a netlist                          FAIL: ``slot_switch.v is missing``
=========================================================  ===========================================

In the session with all three corners, OpenSTA warns that seven RVT cells of the FF library (XOR2,
XNOR2 and HAxp5) have a timing group that their SS twin lacks (28 warnings). Writer and reader see
the same, so the check is not affected, but the FF figures of that session may differ from
sign-off's, which loads one corner a session.

Changed design
--------------

``make signoff`` now ends with flat timing in four sessions, the target checks and the scan shift of
the changed slice and top, and the four-state run, all in ``build/eco/tree``. ``make eco-tree`` at
commit cffdafc built the copy, into which the later scripts and Makefile were copied for these
runs. With no ECO database there, each layout check failed as it must::

    Error: flat_timing.tcl, 36 build/flow/dmx_top/6_final.v is missing
    Error: flat_timing.tcl, 36 build/signoff/dmx_top_eco/parasitics/FF.spef is missing   (an empty netlist put in place)
    FAIL  database: build/flow/demux_slice/6_final.odb is missing, so no target was measured
    FAIL  database: build/flow/dmx_top/6_final.odb is missing, so no target was measured
    FAIL  no database build/flow/demux_slice/6_final.odb
    SCAN SHIFT FAIL demux_slice

The target check on the switch's tree database with ``SIGNOFF_RUNS="slot_switch
build/test/runs/slot_switch_eco"`` looked for the report in that folder and failed its clock and IR
targets for the missing report, with the other six passing or not applicable.

The scan shift sizes its run to the longest chain (its length and 256 cycles), and the testbench
has no limit of its own. To see that it takes a chain a quarter longer than the rest, a scratch
copy of the switch's tree database had 100 flops of chain 1 moved onto the end of chain 0 (outside
the repository)::

    chain  traced simulated inversion  through              result
        0     500       500      true  500 flops            pass
        1     301       301  inverted  301 flops            pass
        2     401       401  inverted  401 flops            pass
    SCAN SHIFT PASS slot_switch

The first try of that edit left ``scan_out[0]`` on a net that the netlist did not connect to the
port, and the run failed with ``chain 0: no known value came out``.

``make eco-xprop`` ran on the patched RTL of that copy in 207 s and passed::

    XPROP: 1478 cycles judged, 14 configuration responses, 80 calendar starts and 0 valid words at the egress
    XPROP PASS

Not run
-------

No hand-off target ran on a final database or on the top, whose session reads the partitions'
timing views, and ``make eco-handoff`` did not run. Flat timing, the target checks and the scan
shift of the changed design have not run, since no changed slice has been built, and they stand in
signoff/pending.
