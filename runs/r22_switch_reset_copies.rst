The switch's reset copies, through the tree stage in a folder of its own
=======================================================================

The routed switch misses setup from its ``rst_n`` pin through the buffer tree to the reset flops
across its 581 um height (r19, r21), and at the tree stage its hold repair stops (RSZ-0064) on the
same paths (r20). Commit e65ebef gives the switch one registered copy of the reset for each band
(its lane and its input's valid and start registers), one for the configuration block and one for
the map store, six flops kept apart through synthesis, and lets the switch's partition station take
the synchronized reset directly, so every reset flop still leaves reset two flops after the
synchronizer. The runs below were made in a checkout of that change with a build folder of its own,
at 3 threads, beside the routing runs of r21.

Function
--------

``signoff run signoff/slot_switch.toml --only lock,design,bench,coverage`` and the same for
``signoff/dmx_top.toml`` pass (the lock was not compared in that checkout, which has no lock to
compare with; the main checkout's runs compare it). The FIGURE lines are those of ci04: ingress
1.0, switch 4.0 and valid 3.7992 words per cycle.

=====================  ================================  ================================
Check                  switch                            top
=====================  ================================  ================================
line coverage          97.368% (296 of 304)              99.132% (1,142 of 1,152)
branch coverage        95.902% (117 of 122)              97.857% (411 of 420)
mutants, all           30 of 30                          29 of 30
mutants, control       20 of 20                          20 of 20
=====================  ================================  ================================

The top's survivor is ``u_port_reset.first_stage`` never reset in rtl/reset_synchronizer.sv, the
survivor of ci04 (argued equivalent there, not proved): the change moved the draw, not the file.
``make xprop`` passed (1,478 cycles judged).

Synthesis and tree stage
------------------------

``make cts-slot_switch FLOW_THREADS=3`` on the same placement settings as r20. Synthesis gives 12,994
cells and 3,212 flops (12,982 and 3,206 before); the netlist holds the six copies, and ``rst_n``
reaches only their D pins.

==============================  ==================  ==================
Figure                          r20                 this run
==============================  ==================  ==================
placed setup WNS                +0.8 ps             +20.5 ps
setup after the tree            -47.3 ps            -24.2 ps
setup TNS after the tree        -8,032.8 ps         -35.4 ps
hold after the tree             -43.3 ps            0.0 ps
hold buffers                    66 (RSZ-0064)       4,054 (RSZ-0064 printed, repair reached -3.1 ps)
==============================  ==================  ==================

The worst setup path after the tree runs from a lane's output register to ``switch_out0_data[67]``
(-24.2 ps), then from ``switch_in2_data`` into the input registers (-8.7 ps). The worst hold path
is between two page write-data registers (0.0 ps). The reset paths no longer lead either report:
from ``rst_n`` into a band copy +96.5 ps of setup and +103.4 ps of hold at FF, and from the copies
at least +241.9 ps. Most of the 4,054 hold buffers now go to the input-port paths that the r20 run
left unrepaired.

Not run
-------

Global and detailed routing, sign-off on routed parasitics, gate-level simulation, scan shift and
the top's flow with this change. The switch and the top of r21 are the RTL before it.
