Switch: repair on the routed database, and its patches
======================================================

Run r45 rebuilt the switch from an empty build folder at 8 threads on commit 7d2cdee, with the
stages of r43, and then put the repair stage on the routed database (``ROUTE_REPAIR_LEVELS``) on
top of that route. The repair passed setup, hold and slew, and its stream failed sign-off's routing
check until the stage wrote its database before extraction. Run r46 is the whole sign-off run of
the result.

Rebuild
-------

The route stage's global route overflowed 598 edges (M3 198, M5 387), as in r43, and the detailed
route ended at 0 violations. ``signoff run signoff/slot_switch.toml --only
slack,clocks,electrical,routing`` gave r43's figures to the tenth of a picosecond: setup +21.2 ps,
hold -12.5 ps at FF, 13 slew pins at SS and 2 at TT, port skew within the window. The flow repeats
exactly at a fixed thread count.

All four worst hold misses at FF are ``config_request_data`` into ``u_config.shadow_data``. The
path is the port, the route stage's hold buffer and a repeater (40 ps after the reference register's
clock), against a capture clock of 328.4 ps through the north half of the tree, whose level-1
buffers (``clkbuf_1_1_*``) take 70 ps where the south half's take 55 ps::

    0.2865 ^ g_lane[2].u_lane.g_page[1].row_valid[65]$_SDFFE_PN0P_/CLK   (reference)
    0.3265 v u_config.shadow_data[10]$_DFF_P_/D
    0.3284 ^ u_config.shadow_data[10]$_DFF_P_/CLK
    -0.0125   slack (VIOLATED)

Repair on the routed database
-----------------------------

``make final-slot_switch ROUTE_REPAIR_LEVELS=slot_switch FLOW_THREADS=4`` on the r45 route. The
stage's summary (``reports/repair_summary.txt``)::

    before   setup SS    20.3 ps (0 endpoints)  hold SS    -7.2 ps  hold FF   -12.6 ps  slew violations 13
    port skew: 1 clock buffers ahead of early leaves, 0 port registers late, window 42.1 ps around 456.5 ps
    slew: 34 drivers resized, 5 buffers beside drivers
    hold: 22 delay cells (0 made smaller and 0 taken out for setup), 0 inputs left short for lack of setup slack
    changes: 48 cells new, moved or of another master, 94 nets touched
    detailed route: 0 violations left
    after    setup SS    10.1 ps (0 endpoints)  hold SS    23.4 ps  hold FF     4.0 ps  slew violations 0

Sign-off's slack and electrical checks passed on it (setup +16.3 ps, hold +4.0 ps at FF), but its
routing check failed on 6,513 M2 minimum-area faults, 2,041 corner-spacing faults on M2 to M6 and
15 spacing and end-of-line faults, where the router had reported none. The repair's route session
extracted the new route for its setup check and wrote the database afterwards, and extraction drops
the router's patches from the database ('signoff help layout', section routing). The route stage
itself never extracts. ``flow/scripts/repair_route.tcl`` now writes the route right after the
detailed route and renames it once the setup check has passed (commit 7fe589c), and the Makefile
names the switch in ``ROUTE_REPAIR_LEVELS``.

With that change the stage ran again on the same route and gave the same summary, and
``signoff run signoff/slot_switch.toml -j 6 --record`` (signoff 1.6d) read::

    SIGNOFF PASS slot_switch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made in a second checkout outside the project's folder, which has no lock to compare,
so lock reads N/A there.

==============================  ===================  ===================  ===================
figure                          r43                  r45 repair, first    r46 (written first)
==============================  ===================  ===================  ===================
setup, worst (SS)               +21.2 ps             +16.3 ps             +16.3 ps
hold FF, SS, TT                 -12.5, -6.2, -9.4    +4.0 at FF           +4.0, +20.1, +12.1
slew pins over 0.32 ns          13 SS, 2 TT          0                    0
port registers from the mean    42.6 ps              passes               39.8 ps
clock skew                      77.2 ps              not read             75.2 ps
routing                         passes               fails (8,569)        passes
static drop                     0.446%               not run              0.444%
verdict                         FAIL (stale row)     not run whole        PASS
==============================  ===================  ===================  ===================

The pending rows for the switch's slack and electrical checks are removed. The figures are in
runs/signoff.csv.

Not checked
-----------

The rest of the stage (early leaf buffers, flavour swaps) changed nothing here beyond one clock
buffer. The hold margin of the repair is 5 ps by its own extraction, and sign-off reads 4.0 ps, so
the switch has about 4 ps of hold at FF before the top's flat timing adds its own, which the
specification's note on flat timing puts at 4 to 6 ps.
