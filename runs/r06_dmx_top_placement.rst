Top placement after the egress valid change
===========================================

Run r04 placed the top with its worst path from the rst_n pin through the reset synchronizer and an
AND gate on each egress valid, across the die to the east pins (-236.8 ps, TNS -504.0 ps)::

    Startpoint: rst_n (input port)
    Endpoint: egress3_valid (output port clocked by core_clk)
    ...
    -168.5   slack (VIOLATED)

Commit 8cea900 drives each egress valid straight from its station flop, so it falls at the first
clock edge in reset. This run placed the top again on that RTL, with the partitions' abstracts and
timing views from runs r05 and r02.

::

    worst slack max 11.7
    tns max 0.0
    worst slack min 10.8

The worst path left on rst_n is now the input buffer into the reset synchronizer (+899.8 ps against
its one-period bound). The global router reported 671 overflowed edges on M2 and none above, which
is not explained yet and must be cleared before detailed routing. Not checked: hold with a built
clock tree, flat timing across the levels.
