Seventh clean-clone trial of continuous integration (ci07)
==========================================================

A clean clone of commit 58ab190 ran ``.ci/run`` with an empty build folder and an empty home
(``env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk
PYTHON_EXE=/opt/eda/bin/python3 bash .ci/run``), beside the slice's placement of r26 and two
sign-off runs, so every step shared the cores. It took 63.5 minutes (20:55 to 21:58) and ended
``10 passed, 0 failed``. The commit holds the slice's inferred clock gates (98fd0fb) and the
workload's new reads (58ab190), which had not run in CI before.

=======================  ======  ==========================================================
Step                     Result  Figures
=======================  ======  ==========================================================
demux_slice.function     pass    coverage and mutants pass (one survivor: bank 0 of group
                                 3's write enable stuck at 1)
slot_switch.function     pass    coverage and mutants pass, no survivor listed
dmx_top.function         pass    coverage and mutants pass (two survivors: the port reset
                                 synchronizer's first stage never reset, and a partition
                                 station's request gate test enable stuck at 1)
demux_slice.place        pass    done at 21:55; the placement's route estimate alone took
                                 34 minutes of extra overflow iterations (r26)
demux_slice.early        pass    on the placed database
demux_slice.floorplan    pass    floorplan and scan targets met
slot_switch.synth        pass
slot_switch.early        pass    on the synthesized netlist
dmx_top.synth            pass
dmx_top.early            pass    on the synthesized netlist
=======================  ======  ==========================================================

The lock was not compared in the clone, which has no lock beside it. The function steps ended by
21:20. The time is set by the slice's placement, whose final route estimate ran 35 minutes in the
build folder too, against 4.5 minutes in r25 (run r26). Commit 51ae578, which changes only the
mask of some workload reads, did not run in a clean clone. In the build folder the top's bench
passed on it (``--only design,bench``, the runs 23.9 s with the slice routing beside them), and so
did the switch's gate-level runs (r26).
