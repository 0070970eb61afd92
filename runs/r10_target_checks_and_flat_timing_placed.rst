Target checks and flat timing on the placed design
==================================================

scripts/check_targets.py (``make targets-LEVEL``) and scripts/flat_timing.tcl
(``make flat-timing-MODE_CORNER``) were first run on the placed databases of every level, with
scripts/estimated_parasitics.tcl writing placement-estimate netlists and SPEF, since no level had a
final database or a whole sign-off run yet. Every level failed, as it should before routing, on the
clock and IR targets, which read sign-off reports and flat timing that did not exist.

Target checks
-------------

=============  ======================  ======================  ==================================
Target         demux_slice             slot_switch             dmx_top
=============  ======================  ======================  ==================================
SLVT share     5.8% of 83,371 cells    8.5% of 16,101          1.5% own
utilization    42.4% (target 52%)      47.9% (target 50%)      5.3% (own cells in its floorplan)
channels       at the top              at the top              8.64 um between partitions
free M6        85.8% (straps only)     85.7%                   31.3% a slice, 31.0% the switch
pins, macros   365 pins, 32 macros     1,144 pins, 18 macros   1,204 pins, 5 partitions
=============  ======================  ======================  ==================================

Two findings changed the project. The channel check judged the 16.2 um from the north partitions to
the core edge, which is the strip holding the configuration decoder and calendar generator and not a
channel between partitions; it now judges channels between partitions and reports the edge strips.
The abstracts opened exactly each 28-track M6 band, so the top's router, which keeps one spacing from
the remaining obstruction, could use only 26 of every 84 tracks (31%); the view script now opens each
band 0.032 um wider on both sides, a spacing that the partition's own wires already keep clear.

Flat timing
-----------

With ideal clocks and placement estimates, flat timing across the top and its five partitions gave:

==========  =========  =========
Session     Setup WNS  Hold WNS
==========  =========  =========
func SS     +2.7 ps    +10.9 ps
func FF                -13.7 ps
shift SS    +3550 ps   +4.2 ps
shift FF               -13.7 ps
==========  =========  =========

The func SS setup figure equals the slice's own placed figure (r05). The FF hold misses are at the
switch's page SRAM ``wd_in`` pins, before any hold repair. No net lacked parasitics; 2,004 drivers on
nets that cross a partition boundary are only partly annotated, since OpenSTA does not join the two
parts of such a net.

Seen to fail
------------

A scratch slice database with bank 5 turned to MX failed the macro check, a missing database and a
sign-off report made on an older database were refused, a partition drop of 0.62% in a scratch report
failed the 0.5% check, and flat timing stopped on a missing SPEF and on a SPEF with 50 nets removed.

Not checked
-----------

Nothing here ran on routed databases, extracted parasitics or real sign-off reports.

After the change
----------------

With the wider bands, in abstracts written from the partitions' clock tree databases
(``VIEW_STAGE=5_cts``, r12), the top placed again and the check gave::

    pass  free m6 u_slice0: 738 of 2194 top M6 tracks (33.6%) open across the abstract of the partition
    pass  free m6 u_switch: 3031 of 9079 top M6 tracks (33.4%) open across the abstract of the partition
    pass  channels: between partitions at most 8.64 um, limit 12 um; widest edge strip 16.20 um
          (u_switch north to the core edge), not judged
