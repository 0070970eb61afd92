Slice: M5 straps every 5.4 um
=============================

The slice's rows took M5 straps every 2.7 um from r20 on, to meet the static-drop limit of 0.5% of
then. Each strap crossing of an M2 rail carries a via stack to M5 that takes M3 tracks, and in r25 a
third of the router's markers lay under the strap pairs. With the partition limit now at 1.0%, and
the switch at 0.408% with its straps every 5.4 um and more power per area (r34), commit 41a7389 set
the slice's pitch to 5.4 um as well. The slice was built from an empty build folder at 8 threads
(commit d8b00b2, the RTL of r39 with the bank writer's spacing assertion), through the route stage's
global route and repair.

Global route
------------

The grid gave the global router more M3 and M5 resources, but the route came out far more congested
than r40's at 2.7 um::

    M2              909461        686342           75.47%             7 /  1 / 9898
    M3             1245398        873790           70.16%             1 /  9 / 14369
    M4              979643        631322           64.44%             7 /  1 / 8622
    M5              943222        416532           44.16%             1 /  6 / 6903
    M6              388336        235947           60.76%             3 /  1 / 2153
    Total          4466060       2843933           63.68%            19 / 18 / 41945
    [INFO GRT-0018] Total wirelength: 1966184 um

==============================  ==============  ==============
figure                          r40 (2.7 um)    5.4 um
==============================  ==============  ==============
M5 resources                    887,787         943,222
overflow, edges                 75              41,945
demand                          1,944,780       2,843,933
wirelength                      1,430,415 um    1,966,184 um
setup, TNS, hold after repair   +0.6, 0, -12.7  -184.7, -1,377.6, -11.6 ps
route stage, wall time          50 min (4 thr.) 2 h 23 min (8)
==============================  ==============  ==============

The overflow lies almost all in the north-west corner of the logic, where the configuration unit
(1,991 cells there) and the front end (1,649) meet, by 25 x 20 um bins of the congestion report
(scratch script, not committed)::

    y \ x    0      25     50    ...   200
    120   4737   6365    312          289
    100  12697   8366    106          425
     80   6478   1415      0          470
     60    979     39      0          591

The cell area in those bins is 54 to 75% of the bin, against 60 to 69% in bins further east that
have no overflow, so the corner is not packed much harder than the rest. The repair on global-route
parasitics spent most of the stage's time in incremental global routes of its own buffers. No
detailed route was started on this database.

The same build at 2.7 um
------------------------

A side build (its own worktree and build folder, not committed) took the same commit with the pitch
set back to 2.7 um through the tree stage at 8 threads, and a scratch script ran the route stage's
global route on its tree database (the same layer adjustment, pin access and 15 extra rounds)::

    M2              910408        519703           57.08%             1 /  0 /  2
    M3             1196296        583212           48.75%             0 /  0 /  0
    M4              957636        457841           47.81%             3 /  0 / 40
    M5              887787        198132           22.32%             1 /  6 / 45
    M6              388568        169126           43.53%             1 /  0 /  5
    Total          4340695       1928014           44.42%             6 /  6 / 92
    [INFO GRT-0018] Total wirelength: 1352686 um

With fewer resources on every layer it routes with 92 overflowed edges and a third less wire, as
r40 did. The two placements have much the same cell area in the north-west bins (52 to 74% at 5.4 um,
37 to 80% at 2.7 um), so the difference lies in the global route on the wider grid, whose cause was
not found: the overflow report names mostly signal nets, with the gated clocks' leaf nets third.
The same scratch global route on the 5.4 um build's tree database with an adjustment of 0.16 in
place of 0.15 overflowed 44,166 edges (demand 2,846,452, wirelength 1,969,717 um), so the result is
not a chance outcome of the router's rounds. The two grids' special wiring has the shapes and via
stacks expected (half the M2 to M5 stacks at 5.4 um, the same in the north-west corner as elsewhere).
Commit adeced9 sets the slice back to 2.7 um; the 5.4 um grid's effect on the detailed
router's markers under the straps is not known.
