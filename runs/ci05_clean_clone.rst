Fifth clean-clone trial of continuous integration (ci05)
========================================================

A clean clone of commit e238bc3, which holds the switch's reset copies of commit e65ebef, ran
``.ci/run`` with an empty build folder and an empty home (``env -i PATH=... HOME=<empty>
FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 bash .ci/run``), beside
the routing and sign-off runs of r21, which ran at a lower priority. It took 54 minutes (23:14 to
00:08) and ended ``10 passed, 0 failed``.

=======================  ======  ==========================================================
Step                     Result  Figures
=======================  ======  ==========================================================
demux_slice.function     pass    lines 100%, branches 99.184%; mutants 29 of 30, 20 of 20
slot_switch.function     pass    lines 97.368%, branches 95.902%; mutants 30 of 30, 20 of 20
dmx_top.function         pass    lines 99.132%, branches 97.857%; mutants 29 of 30, 20 of 20
demux_slice.place        pass
demux_slice.early        pass    on the placed database
demux_slice.floorplan    pass    floorplan and scan targets met
slot_switch.synth        pass    12,994 cells, 3,212 flops
slot_switch.early        pass    on the synthesized netlist
dmx_top.synth            pass    3,708 cells, 1,647 flops
dmx_top.early            pass    on the synthesized netlist
=======================  ======  ==========================================================

The lock was not compared in the clone, which has no lock beside it. The bench runs took 101 s
(slice), 98 s (switch) and 99 s (top) in all, against the aim of 40 s. The two survivors are those
of ci04, both argued equivalent there, not proved: the SRAM write enable of bank 0 of group 3 stuck
at 1, and ``u_port_reset.first_stage`` never reset.

Later commits change records, the README, the documents and the top's picture rule, which no CI step
runs.
