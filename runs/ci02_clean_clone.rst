Second clean-clone trial of the CI run
======================================

``.ci/run`` was run on a fresh clone of commit 8088982, with an empty HOME and an empty build
folder, on a machine shared with the partitions' routing runs. This was the first trial with the
coverage check in CI and with the extended bench (f02). The lock check printed N/A because the clone
had no specification lock beside it.

::

    10 passed, 0 failed
    real    68m59.740s

=======================  ======  ======================================================
Step                     Result  Note
=======================  ======  ======================================================
demux_slice.function     pass    lines 100%, branches 99.2%, mutants 93.3% and 100%
slot_switch.function     pass    lines 97.3%, branches 95.9%, mutants 100% and 100%
dmx_top.function         pass    lines 99.1%, branches 97.8%, mutants 100% and 100%
demux_slice.place        pass
demux_slice.early        pass    on the placed database
demux_slice.floorplan    pass
slot_switch.synth        pass
slot_switch.early        pass    on the synthesized netlist
dmx_top.synth            pass
dmx_top.early            pass    on the synthesized netlist
=======================  ======  ======================================================

The mutant draws took 1,403 s (slice), 674 s (switch) and 1,632 s (top), and the coverage runs 233
to 304 s. Later commits changed the routing script, the view rules of the Makefile, records,
documents and signoff/pending, none of which the CI steps read except the pending list, which a
partial run was seen to accept.
