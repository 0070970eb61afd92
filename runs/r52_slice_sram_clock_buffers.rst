r52: the slice rebuilt with a buffer at each sram clock pin and repair margins before routing
=============================================================================================

Run r52 built the slice again from synthesis in the main build folder, since its sign-off on r49's
route had left the clocks check open on the egress port registers (114.0 ps from the register mean
against 47.05 ps, on leaves whose feeds also clocked srams) and the electrical check on 320 pins over
the slew limit, neither of which the repair stage on a routed database mends. The slice's settings
now give each sram clock pin a buffer of its own at the tree stage, as the switch does, and keep
margins in the repairs before routing. The databases of r49 were copied to a scratch folder first.

The switch's tree on the slice
------------------------------

Commit 75c926c gave the slice all of the switch's tree settings (leaves regrouped within 20 um, at
most 14 registers a leaf and 16 leaves a feed, clock gates hung on the register tree, a BUFx8 at each
sram clock pin aimed 40 ps ahead of the register mean), slew repaired 40% below the limit at
placement and after the tree, setup 30 ps above zero after the tree, and on global-route parasitics a
slew margin of 40%, a setup margin of 30 ps and a hold margin of 10 ps (``groute_slew_margin``,
``groute_setup_margin``, ``groute_hold_margin``, new in route.tcl; no other level sets them).

``make groute-demux_slice FLOW_THREADS=8``: synthesis to placement took 20 minutes. The tree stage
then logged 33 of its 1,211 clock gates a minute in its gates' report (about 37 minutes in all),
which took the mean over every register clock pin once for each gate; commit 55b4cb7 takes it once,
and the stage was started again (8 minutes in all). Its tree, read on placement parasitics by a scratch OpenROAD script (not
committed) that takes the port registers as the repair stage does (registers fed by a data input or
starting the worst path to an output) and measures each against ``mean_clock_arrival`` at SS:

- the port registers from 74.6 ps ahead of the register mean (``front.ingress.accept_data[37]``) to
  39.6 ps after it (``configuration.error_count``), 157 of 324 outside 47.05 ps;
- 6,733 hold buffers at the tree (2,296 in r49), setup +9.5 ps and hold -6.8 ps after it.

The same script on r49's tree database reads the port registers from 2.1 ps to 73.5 ps after the mean,
52 outside, the late ones the egress data registers and the configuration's response data. The
regrouped leaves thus spread the ports within each unit (the ingress registers over 103 ps, against
11 ps on the builder's leaves), and the run was stopped at its global route.

Builder's leaves with sram buffers
----------------------------------

Commit 5b6c6d1 keeps the tree builder's leaves and gate branches and the sram buffers, with the same
margins. ``make groute-demux_slice FLOW_THREADS=8`` from synthesis:

=====================================  ==============================  ==============================
figure                                 r49 (commit 0dd5b24)            r52 (commit 5b6c6d1)
=====================================  ==============================  ==============================
port registers from the mean, tree     +2.1 to +73.5 ps, 52 outside    -22.9 to +23.5 ps, none outside
hold buffers at the tree               2,296                           5,244 (2,419 endpoints, worst
                                                                       -76.4 ps, a request register)
after the tree, setup / hold           -2.0 / +4.9 ps                  +1.3 / +2.7 ps
global route overflow                  76 edges                        91 edges (M4 72)
slew repair on global-route            42 violations, 83 buffers       612 violations at the 40%
parasitics                                                             margin, 1,126 buffers in 573
                                                                       nets
setup repair there                     -64.7 to +0.1 ps                -18.8 ps (267 endpoints inside
                                                                       the margin) to +24.3 ps (7)
hold repair there                      316 endpoints, 762 buffers      802 endpoints at the 10 ps
                                                                       margin, 453 buffers
end of the stage, setup / hold         +0.1 / -6.2 ps                  +17.6 / +9.6 ps
=====================================  ==============================  ==============================

The port register figures are the scratch script's on placement parasitics (the global-route
database of r52 reads -23.7 to +22.2 ps the same way); the others are the stage's own reports. The
tree's latency runs from 214.8 ps to 475.6 ps at SS (``reports/cts_skew.txt``), where r49's ran from
180.4 ps (an sram) to 525.0 ps. The stage took 8 minutes for the tree and 74 minutes for the global
route stage, 25 of them in the slew repair and about 30 in the hold repair on global-route
parasitics, each move of which is timed on those parasitics.

The sram clock pins now sit about 40 ps ahead of the registers rather than about 240 ps, so the bank
inputs lose hold margin (5,244 hold buffers at the tree against 2,296) and the bank read paths gain
setup time.

Detailed route
--------------

``make route-demux_slice FLOW_THREADS=12``, alone on the machine, took 2 h 9 min from 11:28 (2 h 4 min
in the router) at a peak of 42.6 GB in round 1, and left no violation after round 19, the first route
of the slice's route stage without one. The count after each round (``droute.log``), with r49's at 8
threads beside it:

=====  ==========  ===========  =====  ==========  ===========
round  r52         r49          round  r52         r49
=====  ==========  ===========  =====  ==========  ===========
0      97,888      96,978       10     112         228
1      38,802      38,576       11     56          137
2      35,587      35,055       12     31          106
3      7,921       7,183        13     26          60
4      3,300       3,450        14     26          27
5      1,714       1,807        15     26          18
6      963         1,049        16     1           18
7      536         840          17     1           18
8      343         594          18     1           16
9      240         400          19     0           16
=====  ==========  ===========  =====  ==========  ===========

Rounds 0 and 1 took 22.3 and 23.0 minutes (r49 at 8 threads: 34.5 and 38.4).

The routed database read by a scratch OpenROAD script (not committed) that extracts it with the
kit's rules and reads it as the repair stage does (``report_repair_figures``, hold with the scan
enable free), with the port registers taken as above and the clock pins' slew read at SS:

- setup -9.2 ps at SS on 8 endpoints (``configuration.clear_index[1]`` into
  ``configuration.read_part[89]``, and ``front.ingress.expected_word[6]`` into six of
  ``front.engine.upcoming_cm``); hold +18.5 ps at SS and +1.5 ps at FF;
- 130 pins over the kit's slew limit of 320 ps at SS, the worst ``writer.load_gate_222``'s enable at
  565.2 ps, then pending-piece inputs of FIFOs 14, 11 and 30 near 500 ps and two more load gate
  enables; the global-route stage had repaired 612 nets with a margin of 40%, so these nets read far
  more on their routed wires than on the global route's estimate. A second scratch session on the
  same extraction reads the worst as one AND3x1 (``writer.g_fifo[19].high_load[1]``) driving its one
  load 58.6 um away, the next as a placement BUFx5 driving six pending-piece inputs over a box of 94.9
  x 17.6 um, and load gate 165's enable as an AND3x1 driving two loads 54.3 um apart. On the
  global-route database with the wires estimated from placement (the kit's RC per unit length; the
  cells sit where the route found them) the same pins read 176.4, 158.6 and 169.5 ps, under the
  margin's 192 ps, against 565.2, 499.0 and 483.1 ps on the extraction: on these nets the estimates
  are 2.9 to 3.2 times below the extracted slew, so a margin of 40% on them cannot hold;
- the port registers within 31.0 ps of the register mean at SS (0 of 324 outside 47.05 ps; the worst
  ``reader.egress_data[119]``), against 114.0 ps by sign-off on r49's route;
- register clock pins up to 79.2 ps of slew at SS, 15 of them over 65 ps (the repair stage's limit
  at SS for 60 ps at TT).

The same script on the switch's route of this run reads its repair stage's own before figures (setup
+20.3 ps, hold -7.2 and -12.6 ps, 13 slew pins) and the port registers within 42.6 ps, as r43 read
them.

The slice's repair stage, which routes the level again (about 2 hours at 12 threads), and its
sign-off have not run on this route.

Switch
------

Commit 75c926c changed route.tcl, so ``make final-slot_switch views-slot_switch FLOW_THREADS=7`` built
the switch again from its global route. Its repair stage gave the figures of r49 (22 delay cells, 34
drivers resized, setup +10.1 ps and hold +4.0 ps at FF on the stage's extraction, no route
violation). ``signoff run signoff/slot_switch.toml -j 6 --record`` in the main checkout, beside the
slice's global route: SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and
record not applicable) in 10 minutes; the 18 figures it wrote to runs/signoff.csv equal r49's.

CI
--

ci26: a clean clone of 5b6c6d1 with an empty home ran ``.ci/run`` beside the slice's global route: 10
of 10 steps passed in 908 s.

ci27: a clean clone of ebc129d with an empty home, the machine otherwise idle: 10 of 10 steps passed
in 892 s.
