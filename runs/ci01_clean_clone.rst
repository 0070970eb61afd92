Clean-clone trial of the CI run
===============================

``.ci/run`` was run on a fresh clone of commit 59a84a1, with an empty HOME, an empty build folder,
FLOW_THREADS=5 and SIGNOFF_JOBS=5, on a machine shared with other flow runs. The lock check printed
N/A because the clone had no specification lock beside it.

::

    10 passed, 0 failed
    real    69m3.188s

=======================  ======  ==================================================
Step                     Result  Note
=======================  ======  ==================================================
demux_slice.function     pass    mutants 86.7% of 30, 80% of 20 in control, 8 survivors
slot_switch.function     pass    mutants 96.7% of 30, 85% of 20 in control, 4 survivors
dmx_top.function         pass    bench, design and mutants
demux_slice.place        pass    about 54 minutes, 17 of them in global routing
demux_slice.early        pass    on the placed database
demux_slice.floorplan    pass    16 items
slot_switch.synth        pass
slot_switch.early        pass    on the synthesized netlist
dmx_top.synth            pass
dmx_top.early            pass    on the synthesized netlist
=======================  ======  ==================================================

Two earlier trials failed and were fixed before this one: make split the comma-separated list of
checks inside a call, so signoff ran only the lock check (fixed in 3ad85b1), and the slice's bench
could not find a model of the switch's 128x64 macro (fixed in 59a84a1).

The survivors of the two partitions still need better tests. One of them, the write enable of a
bank stuck at 1, writes over a row in the cycle that reads it, and the row has just been popped, so no
port can show it (from reading the RTL, not from a proof).
