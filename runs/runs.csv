run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r01,demux_slice,synthesis,,,,,,13407.1,95056 cells and 18745 flops before scan
r01,demux_slice,global placement,,,,1.167,,20804.1,overflow is the placer's weighted routing congestion
r01,demux_slice,detailed placement,,,,,,,check_placement failed on 167 taps in the late-change room
r01,demux_slice,detailed placement (room released),-3314.6,,,,,,flow view with scan_en free and its buffers chained
r01,demux_slice,detailed placement (room released),-243.9,-25597.9,,,,,functional view with scan_en held low before setup repair
r01,slot_switch,synthesis,,,,,,1790.0,12973 cells and 3206 flops before scan
r01,dmx_top,synthesis,,,,,,599.7,3709 cells and 1647 flops of its own before scan
r02,slot_switch,global placement,,,,1.774,,,placer's weighted congestion at 34.992 um
r02,slot_switch,placement,0.1,0.0,10.4,0,,9097,functional view before the clock tree; overflow from the global router
r02,slot_switch,global placement (43.2 um trial),,,,1.600,,,
r02,slot_switch,global placement (51.84 um trial),,,,1.378,,,global router overflow 0
r03,demux_slice,synthesis,,,,,,13203.0,89212 cells and 20152 flops
r03,demux_slice,global placement,,,,1.139,,20306.7,placer's weighted congestion
r03,demux_slice,detailed placement,-85.9,-3172.2,,,,,functional view before setup repair
r03,demux_slice,placement,0.7,0.0,10.4,0,,17505,functional view after setup repair; overflow from the global router
r04,dmx_top,global placement,,,,1.032,,869.5,placer's weighted congestion; stopped first on 67 unconstrained endpoints
r04,dmx_top,placement,-236.8,-504.0,10.9,427,,,functional view; overflow from the global router on M2
r05,demux_slice,synthesis,,,,,,12029.3,80127 cells and 19146 flops with two contexts and the pipelined slice paths
r05,demux_slice,global placement,,,,1.167,,17574.5,placer's weighted congestion
r05,demux_slice,placement,2.7,0.0,10.4,0,,15938,functional view after setup repair; overflow from the global router
r06,dmx_top,placement,11.7,0.0,10.8,671,,,functional view with the egress valid from its station flop; overflow from the global router on M2
r05,demux_slice,detailed placement,-71.9,-2510.3,,,,,functional view before setup repair
r07,slot_switch,synthesis,,,,,,1790.2,12982 cells and 3206 flops
r07,slot_switch,detailed placement,-122.4,-40563.8,,,,,functional view before setup repair
r07,slot_switch,placement,0.1,0.0,10.4,0,,9097,functional view after setup repair
r07,dmx_top,synthesis,,,,,,599.4,3705 cells of its own
r07,dmx_top,detailed placement,-144.8,-340.0,,,,,flow view before setup repair
r07,dmx_top,placement,23.9,0.0,10.9,0,,,functional view; abstracts leave the m6 bands open and the m2 overflow is gone
ci02,all,ci,,,,,,,10 of 10 steps passed in 69 min on a clean clone of 8088982
r08,slot_switch,clock tree,-107.0,-22598.0,-3.2,,,9532,setup not repaired in the stage; 2768 hold buffers; register latency p10 405 p90 439 ps at SS
r08,demux_slice,clock tree,-198.0,-21228.2,-69.3,,,18093,setup not repaired in the stage; 13897 hold buffers
r11,slot_switch,global route,-298.1,-53341.0,,270,,,setup after repair on global-route parasitics; overflow on M3 and M5
r11,demux_slice,global route,,,,483,,,15 extra rounds; overflow mostly on M4
r12,dmx_top,clock tree,,,-126.3,,,,views from the tree stage; register latency 474 to 1078 ps; hold repair stopped at its buffer limit
r11,slot_switch,detailed route,,,,,13,,13 metal spacing violations on M4 after 19 rounds on stubborn tiles when stopped; 431 mm of wire
r11,demux_slice,detailed route,,,,,20928,,killed for memory at 32.6 GB at 40% of the first round
r13,dmx_top,clock tree,-61.3,-605.3,-61.2,,,,views from the tree stage; partition trunks; register mean 750.9 ps; 7234 hold buffers
r13,dmx_top,global route,-562.4,-77680.6,-335.1,18050,,,overflow on M7 over the slices; global router blocks M6 and most of M7 over partitions
r14,slot_switch,global route,-351.3,-249984.0,-89.3,223,,,rebuilt from synthesis at e4add6f; tree figures as r08; overflow M3 98 M4 1 M5 124
r14,demux_slice,detailed route,,,,,28849,,two rounds (85960 after the first); 1270 mm of wire; 39.9 GB
r14,slot_switch,detailed route,,,,,13,,eight rounds; 13 metal spacing violations on M4; 431 mm of wire; 24.9 GB peak
r15,demux_slice,sign-off,-500.6,-282500.0,-175.2,,28849,,whole run fails; lvs 1473 shorts; ir 1.80%; gatesim fails; size 72862 cells
r15,slot_switch,sign-off,-214.8,-86900.0,-57.0,,13,,whole run fails; lvs clean; ir 1.456%; gatesim fails on an assertion at time 0
r16,demux_slice,final checks,,,,,,,scan shift 8 chains pass; SLVT 4.9%; utilization 48.1%; clock and IR targets fail
r16,slot_switch,final checks,,,,,,,scan shift 8 chains pass; SLVT 6.4%; utilization 50.2%; clock and IR targets fail
ci03,all,ci,,,,,,,10 of 10 steps passed in 93 min on a clean clone of 02bbcba
r17,dmx_top,clock tree,-10.2,-35.7,-45.4,,,,partition views from the final databases; register mean 649.3 ps; 9367 hold buffers
r17,dmx_top,global route,-86.5,,-81.3,0,,,guard layer M8 at no capacity; 180085 um of wire
r17,dmx_top,detailed route,,,,,1806,,first round only; the run was cut off
r18,demux_slice,clock tree,-142.1,-13156.7,-58.2,,,18156,old tree stage on the same placement; 14181 hold buffers; 13380 scan links between leaves
r18,demux_slice,clock tree,-3.6,-11.6,-31.0,,,17358,chains by clock leaf and bounded setup repair; 2293 hold buffers; 2712 links between leaves
r18,slot_switch,clock tree,-107.0,-22598.0,-3.2,,,9532,old tree stage on the same placement; 3853 hold buffers
r18,slot_switch,clock tree,-55.9,-13571.4,-3.3,,,9465,chains by clock leaf and bounded setup repair; 2280 hold buffers
r18,slot_switch,global route,-259.7,-175308.4,-71.0,368,,,overflow M3 148 M5 218
r18,demux_slice,global route,-907.5,-759950.6,-330.2,2615,,,overflow M4 1698 M2 595 M6 205; detailed routing not started
r19,slot_switch,detailed route,,,,,13,,eight rounds; 13 M4 spacing violations beside the page SRAMs; 433985 um of wire
r19,slot_switch,sign-off,-172.6,-57220.0,-47.9,,13,,22 passed; gatesim passes on both netlists; open routing ir slack clocks electrical
r20,slot_switch,placement,0.8,0.0,10.4,0,,,denser partition grid of 35c2b95; M5 resources 462902 against 475957
r20,demux_slice,synthesis,,,,,,12035.7,79918 cells and 19358 flops; 72674 by the size check
r20,demux_slice,placement,4.7,0.0,10.4,0,,,denser partition grid; decoded lane codes; overflow from the placement estimate of global routing
r20,slot_switch,clock tree,-47.3,-8032.8,-43.3,,,,hold repair stopped after 66 buffers (RSZ-0064) on port paths
r20,slot_switch,global route,-141.5,-43393.2,-64.6,438,,,overflow M3 160 M5 276
ci04,all,ci,,,,,,,10 of 10 steps passed in 60 min on a clean clone of 4478823
r20,demux_slice,clock tree,-4.0,-7.6,1.5,,,17213,decoded lane codes and denser grid; 3139 hold buffers; 2647 links between leaves
r20,demux_slice,global route,-294.2,-91646.2,-119.7,286,,,overflow M4 200 M5 36 M6 33; detailed routing not started
r22,slot_switch,synthesis,,,,,,1792.3,12994 cells and 3212 flops with the six reset copies
r22,slot_switch,placement,20.5,0.0,10.4,,,,reset copies; side build at 3 threads
r22,slot_switch,clock tree,-24.2,-35.4,0.0,,,9423,reset copies; 4054 hold buffers; reset paths no longer lead
r21,slot_switch,global route,-126.1,-38628.0,-84.1,404,,,overflow M3 136 M5 262; constraints read again after the tree's estimate
r21,slot_switch,detailed route,,,,,13,,eight rounds; 13 M4 spacing violations between stacked SRAMs; 380451 um of wire; 21.5 GB
r21,slot_switch,sign-off,-131.4,-37060.0,-74.9,,13,2653.8,23 passed; OPEN with the recorded run; lvs clean; ir 0.677% on VSS
r21,demux_slice,global route,-353.2,-105253.9,-84.6,305,,,overflow M4 199 M5 41 M6 34 M2 28
r21,demux_slice,detailed route,,,,,61113,,two rounds (132095 after the first); 1350205 um of wire; 44.4 GB
r21,demux_slice,sign-off,-360.0,-205100.0,-78.9,,61113,15064,19 passed; failed on a stale pending row; lvs 1597 shorts; ir 0.522% on VSS
r21,dmx_top,clock tree,-21.9,-368.6,-29.0,,,,slice views from its tree stage; 8923 hold buffers
r21,dmx_top,global route,-22.3,-344.6,-14.0,0,,,178538 um of wire
ci05,all,ci,,,,,,,10 of 10 steps passed in 54 min on a clean clone of e238bc3
r21,dmx_top,detailed route,,,,,0,,eight rounds (1483 after the first); 159873 um of wire; 8.9 GB
r21,dmx_top,flat timing,-360.0,-822705.4,-204.5,,,,four sessions fail; hold at scan_in into the switch's first scan flop
r21,all,scan shift,,,,,,,every chain of every level shifts on the final databases
r23,slot_switch,synthesis,,,,,,1792.3,12994 cells and 3212 flops at the freeze RTL
r23,slot_switch,placement,-0.1,-0.1,9.6,,,,SRAM stacks with a 0.192 um gap
r23,slot_switch,clock tree,-18.5,-186.1,-7.4,,,,3137 hold buffers
r23,slot_switch,global route,-123.7,-1562.4,-52.8,712,,,overflow M3 247 M5 453
r23,slot_switch,detailed route,,,,,0,,0 after seven rounds; 397609 um of wire; 42 min at 6 threads; 12.1 GB
r23,slot_switch,sign-off,-94.6,,-48.1,,0,,23 passed; routing clean; failed on its stale routing row and the record; ir 0.970% on VSS
r24,demux_slice,clock tree,-6.2,-46.2,-8.5,,,,placement density 0.50 (side build); 2648 hold buffers
r24,demux_slice,global route,-303.2,-62090.3,-283.6,759,,,overflow M2 255 M4 423 all west of the banks; not adopted
r25,slot_switch,detailed route,,,,,0,,0 after seven rounds; 397601 um of wire; 16 min at 6 threads; 11.8 GB; clean build folder
r25,slot_switch,sign-off,-94.9,,-47.7,,0,2650.9,24 passed; OPEN on ir slack clocks electrical; recorded
r25,demux_slice,global route,-313.5,-95343.9,-121.0,313,,,overflow M4 199 M5 68 M6 30
r25,demux_slice,detailed route,,,,,62511,,two rounds (133663 after the first); 1352999 um of wire; 55 min at 8 threads; 44.9 GB
r25,slot_switch,route repair,-262.5,,-36.6,,0,,trial 1 on a copy: setup worse; stage left off
r25,demux_slice,sign-off,-360.2,,-110.0,,61276,,20 passed; OPEN on size routing ir drc lvs slack clocks electrical; recorded
r25,dmx_top,clock tree,13.5,0.0,-22.6,,,,final partition views; 9157 hold buffers
r25,dmx_top,global route,-0.4,-0.7,-48.6,0,,,176858 um of wire
r25,dmx_top,detailed route,,,,,0,,seven rounds (1776 after the first); 157465 um of wire; 35 min at 8 threads; 10.0 GB
r25,dmx_top,flat timing,-360.2,-811797.1,-163.5,,,,four sessions fail; hold at the ingress stations into slice 0
r25,all,scan shift,,,,,,,every chain of every level shifts on the final databases
r25,dmx_top,sign-off,-171.8,,-97.9,,0,,23 passed; FAIL on drc and lvs; ir 1.388%; recorded
ci06,all,ci,,,,,,,10 of 10 steps passed in 37 min on a clean clone of 771d59c
r26,demux_slice,synthesis,,,,,,11971.4,79415 cells (72303 by the size check) 19358 flops 975 clock gates inferred from load enables
r26,all,bench,,,,,,,runs 15.2 to 25.0 s by the bench check (47 s before); mutants slice 29/30 20/20 top 28/30 20/20 switch 30/30 20/20
r26,slot_switch,sign-off,-94.9,,-47.7,,0,,FAIL on gatesim (nested reads of the new workload; mended in 51ae578 and gatesim then passed); recorded
r26,demux_slice,placement,0.7,0.0,10.4,0,,,route estimate 1324452 um without overflow
r26,demux_slice,clock tree,-3.0,-9.8,1.7,,,,2818 hold buffers
r26,demux_slice,global route,-410.6,-70567.9,-74.0,2290,,,overflow M4 1295 M2 798 M5 102 M6 73 M3 22; 1652450 um
ci07,all,ci,,,,,,,10 of 10 steps passed in 63.5 min on a clean clone of 58ab190 beside the slice's flow
r26,demux_slice,detailed route,,,,,74298,,two rounds (149828 after the first); 1413230 um of wire; 67 min at 8 threads; 45.2 GB
r26,demux_slice,sign-off logic,,,,,,,size open 72303; equiv structure crossings gatesim pass; rtl fails on 38 registers of the egress reader (pending row)
r27,demux_slice,synthesis,,,,,,11712.9,pieces assembled in the pending slots: 77801 cells and 18558 flops; 70895 by the size check
r27,demux_slice,synthesis,,,,,,12024.2,registered steering and pair counters: 78846 cells and 19526 flops; 71690 by the size check
r28,demux_slice,synthesis,,,,,,,72745 cells by the size check (72616 at fdb612c); reader into the bank address registers 7 cells 324.4 ps (13 cells 680.1 ps) on the synthesized netlist
r31,demux_slice,synthesis,,,,,,11972.8,79439 cells (79766 with arrays taken as memories) and 19358 flops; 973 clock gates; size check 72386
r31,demux_slice,sign-off logic,,,,,,,rtl and equiv pass on the floorplan netlist (rtl 363 s); at 98fd0fb rtl fails on 38 registers with arrays taken as memories and passes without
r31,demux_slice,global placement,,,,,,,functional scan pin constraints; early sdc constrained exceptions pass with 16 endpoints excepted
r31,slot_switch,global placement,,,,,,,functional scan pin constraints; early sdc constrained exceptions pass with 16 endpoints excepted; on the synthesized netlist exceptions fail (pending row)
r32,all,mutant proofs,,,,,,,mutant check at fdb612c slice 28/30 20/20 top 28/30 20/20; top survivors 23 and 16 proved equivalent by PDR; slice survivor 11 undecided at 20 min and 28 not worked on; make -k -j 4 mutant-proofs 5 of 6 pass
r30,demux_slice,synthesis,,,,,,,first build at the freeze outline (bank writer first step and read path): 77058 cells; 70482 by the size check; 18483 registers
r30,demux_slice,global route,-1157.5,-381205.5,-204.5,1139,,,first build; overflow M4 482 M2 441 M6 130 M5 77 M3 9; 1507538 um; placed +5.5; tree -3.5
r30,demux_slice,synthesis,,,,,,,second build (registered steering and pair counters): 78504 cells; 71582 by the size check; 19446 registers
r30,demux_slice,global route,-192.3,-6813.9,-170.5,1729,,,second build; overflow M2 861 M4 708 M6 135 M5 17 M3 8 all over bank columns 1 and 2; 1408777 um; placed +1.5; tree -0.2 and 3888 hold buffers
r30,demux_slice,synthesis,,,,,,,third build (bank rows spread; clear fix B11): 78771 cells; 71873 by the size check; 19446 registers
r30,demux_slice,global route,,,,102,,,third build before its repair on global-route parasitics (not finished at the record); overflow M4 66 M6 17 M2 16 M5 3; 1430415 um; placed +6.9; tree -1.8 and hold +0.4 with 4658 hold buffers
ci09,all,ci,,,,,,,10 of 10 steps passed in 70.7 min on a clean clone of 11610b7 at a machine load of 15 to 20
r36,demux_slice,global placement,,,,1.3756,,15722,present setting timed at 4 threads: 1761 s of which timing-driven passes 1166 s and 23 routability rounds 464 s; overflow is the placer's weighted congestion; legal HPWL 846168 um
r36,demux_slice,global placement,2.0,0.0,10.4,1.4268,,15670,trial not adopted: first timing-driven pass only and routability target 1.43; 1446 s; legal HPWL 793662 um; route estimate not run
ci10,all,ci,,,,,,,10 of 10 steps passed in 36.6 min on a clean clone of cc4febb (slice placed without the placer's driven passes) at a machine load of 13 to 34
ci11,all,ci,,,,,,,10 of 10 steps passed in 38.9 min on a clean clone of 4673a62 (slice placed without driven passes or setup repair) at a machine load of 13 to 38; the top's function checks set the time
r34,slot_switch,synthesis,,,,,,1791.2,12999 cells and 3207 flops after the merge of main (register arrays as flops)
r34,slot_switch,placement,44.2,0.0,9.2,,,,slew margin 40% and setup margin 30 ps; 48% utilization
r34,slot_switch,clock tree,13.7,0.0,8.7,,,,clock gates on the register tree (gated registers 422.5 and 425.2 ps against a 416.2 ps mean); 13 feed buffers removed; 2457 hold buffers
r34,slot_switch,global route,-7.7,-10.9,-48.2,653,,,overflow M3 188 M5 446 M6 10 M4 9
r34,slot_switch,detailed route,,,,,0,,0 after seven rounds; 388634 um of wire; 70.7 min at 4 threads; 11.2 GB
r34,slot_switch,route repair,16.9,,-37.7,,,,failed: edits took hold to -8.7 at FF and 14.8 at SS on the old wires; the round's detailed route reached 1034822 violations at 90% of its first pass and crashed; stage left off
r34,slot_switch,sign-off,16.0,,-38.0,,0,2663.4,24 passed; OPEN on slack (hold at input ports) clocks (port skew 57.2 ps at SS) electrical (25 slew pins at SS); ir 0.408%; recorded
r37,demux_slice,global route,-68.8,-3540.5,-27.7,102,,,third build of r30 without repair; 609 slew pins over 320 ps; overflow M4 66 M6 17 M2 16 M5 3; 1430415 um
r37,demux_slice,global route,0.1,0.0,-8.5,102,,,route stage with the new repair: 273 slew buffers; setup repair 27 buffers and 123 resized; hold repair of 264 endpoints; 66 congestion markers after repair; overflow counted before repair
e01,demux_slice,eco function checks,,,,,,,design bench coverage mutants pass with the late change's case S6 (877 ODU-AIS words checked); S6 on the frozen RTL fails on 10 alarm reads and 8 tributaries
e01,demux_slice,eco synthesis,,,,,,,82915 cells in the synthesis report at 0264392 against 79766 at the frozen RTL; the change's own modules 3187 cells and 480 flops at 814490c
e01,demux_slice,eco trial on the clock tree,-35.7,-701.2,-40.4,,,,trial 5 on 5_cts.odb: 3546 cells added (3.92% of 90537); 161 slew and 450 setup and hold buffers; placement parasitics
r35,demux_slice,eco synthesis,,,,,,12469.1,late change on the restructured slice: 82098 cells in the synthesis report against 78771 frozen (r30); size check 74849 against 71873 (+2976 or 4.14%; over the bar of 72000); 19940 registers against 19446
r35,demux_slice,eco synthesis,,,,,,12593.9,late change with nested ODU0s and registers held inverted: 82808 cells in the synthesis report; size check 75561 against 71873 (+3688 or 5.13%; limit 5% missed; 75775 or 5.43% before the registers were inverted)
r35,demux_slice,eco synthesis,,,,,,12546.3,late change reduced (two-part JC decode; lane FIFO residue and half advance; nested generators with one ring group; held byte): 82758 cells in the synthesis report; size check 75221 against 71873 (+3348 or 4.66%; within 5%); 20194 registers; modules alone 3397 cells and 640 flops without buffers against 3627 and 688
r35,demux_slice,eco function checks,,,,,,,slice design bench coverage mutants pass (lines 100% branches 99.38% mutants 28/30 20/20); S6 271719 cycles 17630 ODU-AIS words 111 reads; S6 on the frozen RTL fails on 30 of 84 reads and 24 tributaries
r35,demux_slice,eco trial on the global route,-7.2,-17.6,0.4,97,,,on a copy of r30 5_1_graw.odb: 4262 cells added (4.76% of 89603); placement parasitics after repair; global route -169.5 setup and -71.6 hold; 92 congestion regions; outline pins macros unchanged
r35,dmx_top,eco function checks,,,,,,,design bench coverage mutants pass (lines 99.38% branches 98.40% mutants 28/30 20/20; the two survivors the frozen design's); 25/30 at the commit before S6 covered every context
r34,slot_switch,route repair,13.1,,-5.2,,,,edits only: 529 delay cells; hold 14.8 at SS and -5.2 at FF on the old wires; 40 inputs short of setup slack; 956 nets to route; detailed route not run (first pass needs 11.5 to 14.5 GB); stage left off
ci12,all,ci,,,,,,,10 of 10 steps passed in 25.3 min on a clean clone of 012d478 (main with the CI placement change the switch closure and the late change) at a machine load of 20 to 28 beside the slice's detailed route
r35,demux_slice,eco function checks,,,,,,,reduced late change: slice design bench coverage mutants pass (lines 100% branches 99.39% mutants 27/30 20/20; new survivor ring_residue[26] inverted at the odd-word residue multiplexer; no direct alarm on ring 13 in S6); S6 271719 cycles 17630 ODU-AIS words 111 reads
r35,dmx_top,eco function checks,,,,,,,reduced late change: design bench coverage mutants pass (lines 99.39% branches 98.40% mutants 28/30 20/20; the two survivors the frozen design's)
e02,demux_slice,eco function checks,,,,,,,S6 over five multiframes with direct and nested alarms that end after a good JC and a TS in alarm on every ring of slice 0: slice design bench coverage mutants pass (lines 100% branches 99.39% mutants 29/30 20/20; survivor the frozen bank write enable); 28/30 at c53f08b with ring_residue[26] surviving (lane 10 ring 2); S6 321719 cycles 60030 ODU-AIS words 4681 words of data after ODU-AIS 152 reads; bench runs 71 s
e02,dmx_top,eco function checks,,,,,,,design bench coverage mutants pass (lines 99.39% branches 98.40% mutants 28/30 20/20; the two survivors the frozen design's); bench runs 71 s; make eco-bench 31 min 35 s at a load of about 14
e02,demux_slice,eco function checks on the frozen RTL,,,,,,,S6 with the bench patch alone fails at its first alarm read; 12 of 61 reads and 28 egress words by its stop at 40 mismatches
r38,slot_switch,route,,,,653,0,,rebuilt at 54c562d on a new machine with 8 threads: detailed route 0 violations in 15.7 min (70.7 min at 4 threads in r34)
r38,slot_switch,route repair,-64.2,,-1.7,,0,,run 4: pin_access and incremental global route around the edits (old guides kept) every signal wire removed detailed route in its own session: 0 violations; hold +15.6 SS -1.7 FF; 1 slew pin; setup -64.2 at 21 input registers with stacked delay cells at the end of long wires (HB2 at 130 ps input slew takes 146 ps); stage stopped (FLW-0076)
r38,slot_switch,route repair,-6.7,,-18.6,,10653,,run 2: fresh global route and detailed route in one session: 0 router violations but sign-off routing fails on 10653 (8668 minimum-area 1961 corner-spacing) and drc fails (V1.M2.EN.2 5747); crash with old wires kept in run 1 (2828 nets with guides missing a pin)
r38,slot_switch,signoff,,,-37.6,,0,,unrepaired route: SIGNOFF OPEN 26 passed; open slack (hold -31.5 SS 19 endpoints and -37.6 FF 319) clocks (port skew 57.2 ps at SS 42 of 1103) electrical (24 slew pins at SS); routing drc setup pass
r40,demux_slice,global route,0.6,0.0,-12.7,75,,,each bank in the middle of its row (4 threads): 75 overflowed edges at the full route (M4 62 M5 10 M6 3) spread over the bank block; 6 congestion markers after the route stage's repair; figures on global-route parasitics after repair
r40,demux_slice,global route,1.2,0.0,-36.6,66,,,banks centred and one site of legalization padding (8 threads; branch sl4): 66 edges at the full route but 67 markers after the repair and hold -36.6; not taken
r40,demux_slice,detailed route,,,,,97294,,first of eight rounds at 8 threads: 97294 violations (M2 eolKeepOut 25553 shorts 10881) in 29 min at a peak of 38.6 GB; an earlier attempt was killed by the kernel at 50% of the round beside the switch's repair
r40,demux_slice,detailed route,,,,,36300,,second of eight rounds: 36300 violations (M2 eolKeepOut 8496 shorts 2509) in 35 min at a peak of 40.6 GB; third round killed by the kernel at 50% (35404 so far) when a proof run beside it took the last free memory; no routed database
r39,all,mutant proofs,,,,,,,make -k -j 3 mutant-proofs 8 of 8 in 20.5 min at 851c945; slice survivors bank 0 group 3 write enable stuck at 1 (2-induction with invariants 2.6 min; no byte spacing) and source_row[0] inverted (piece_timing PDR 20.4 min and source_row 1.1 min on the byte spacing; new RTL spacing assertion checked by the bench); top proofs pass (port_reset 2.5 min; station_request_gate 1 s; slice_request_fields 3.1 min after its clear index fix); every bad task fails
r39,demux_slice,function checks,,,,,,,signoff --only lock design bench coverage mutants at 851c945 with the spacing assertion: pass; lines 100% branches 99.35% mutants 28/30 20/20; survivors 11 and 26 are the two proved in r39; lock not applicable in the worktree
r39,dmx_top,function checks,,,,,,,signoff --only lock design bench coverage mutants at 851c945 with the spacing assertion: pass; lines 99.34% branches 98.34% mutants 28/30 20/20; survivors 16 and 23 are the two proved in r32 and r39; lock not applicable in the worktree
ci13,all,ci,,,,,,,10 of 10 steps passed in 763 s (12.7 min) on a clean clone of 4ac1c22 with an empty home on the new machine beside one light proof run; an earlier try on e195b7f was stopped after the kernel killed its mutant runs for memory beside the slice's detailed route
ci14,all,ci,,,,,,,10 of 10 steps passed in 720 s (12.0 min) on a clean clone of 8fb74f1 (place_fill in common.tcl) with an empty home
r41,slot_switch,route repair,-113.6,,-21.2,,0,,hold passes with the first delay cell given the wire-end slews and cells stepped down or taken out for setup: edits read setup +10.7 hold -4.4 FF; separate-session route 0 violations but setup -113.6 at 227 endpoints (a first HB2 at 192 ps slew took 159 ps); stopped by FLW-0076
r41,slot_switch,signoff,5.8,,-8.4,,0,,groute_repair (slew setup hold on global-route parasitics no margins): SIGNOFF OPEN 25 passed; open slack (hold -2.4 SS 1 endpoint; -5.6 TT 5; -8.4 FF 41) clocks (port skew 47.4 ps 2 of 1103) electrical (25 slew pins worst 0.38 ns); was -37.6 FF 319 endpoints and 57.2 ps in r38
r42,demux_slice,global route,-184.7,-1377.6,-11.6,41945,,,M5 straps every 5.4 um (commit d8b00b2 8 threads): 41945 overflowed edges nearly all in the north-west corner; demand 2843933 wirelength 1966184 um; route stage 2 h 23 min; figures after the stage's repair; no detailed route
r42,demux_slice,global route,-69.0,-3346.6,-70.1,92,,,same commit with the straps back at 2.7 um (side build and scratch global route without the repair): 92 overflowed edges; demand 1928014 wirelength 1352686 um; pitch set back in adeced9
r41,slot_switch,signoff,10.6,,-19.5,,1,,groute_repair with a 40% slew and a 15 ps hold margin: SIGNOFF FAIL 23 passed; routing failed on one M2 spacing violation at a map macro pin and ir did not run to the end (its openroad killed by a command aimed at the next build); hold -22.4 SS 5 endpoints and -19.5 FF 92; port skew 69.8 ps 65 registers; 3 slew pins worst 0.3225 ns; not taken
ci16,all,ci,,,,,,,10 of 10 steps passed in 1150 s (19.2 min) on a clean clone of c0813a8 with an empty home beside the switch's builds and sign-off runs
r42,demux_slice,global route,,,,44166,,,scratch global route of the 5.4 um tree database at adjustment 0.16: 44166 overflowed edges demand 2846452 wirelength 1969717 um; not a chance outcome
r41,slot_switch,signoff,-7.9,,-10.3,,0,,groute_repair with a 20% slew and a 5 ps hold margin (working-tree setting not committed): SIGNOFF FAIL 26 passed; clocks failed only on a stale pending row (port skew passed at every corner); setup -7.9 SS 1 endpoint; hold -10.3 FF 36 -5.2 TT -1.5 SS; 3 slew pins worst 0.3334 ns; not taken
ci17,all,ci,,,,,,,10 of 10 steps passed in 1108 s (18.5 min) on a clean clone of 6dc12e8 with an empty home
r43,slot_switch,cts,,,,,,,leaves paired with level-5 drivers in order of distance and drivers moved to their leaves' median (two rounds): farthest load from a level-5 driver 52.6 um (was 78.1) 2 of 32 nets past 45 um (was 19 of 31) none at the 16-leaf limit (was 7); register mean 419.1 ps at SS
r43,slot_switch,route,0.1,,0.3,598,0,,route stage global route 598 overflowed edges (M3 M5); repair on global-route parasitics 16 slew and 26 hold buffers; detailed route 0 violations at round 17 (9359 after the first)
r43,slot_switch,signoff,21.2,,-12.5,,0,,SIGNOFF FAIL 25 passed; clocks failed only on the stale pending row (port skew 42.6 ps passes); hold -6.2 SS 4 endpoints -9.4 TT 4 -12.5 FF 9 (config_request_data into u_config.shadow_data and row_valid registers); 13 slew pins at SS worst 0.3562 ns and 2 at TT; IR 0.446%; taken
r44,demux_slice,route,1.6,0.0,-7.6,92,,,rebuilt from an empty build folder at 783126b (8 threads) to the route stage: 92 overflowed edges demand 1928014 wirelength 1352686 um as in r42's side build (same figures to the unit); repair on global-route parasitics 118 slew buffers 608 hold buffers; synthesis to tree 49 min and route stage 71 min beside the switch's builds; detailed route not run (it needs about 40 GB alone and more rounds than the session had left)
e03,demux_slice,eco function checks,,,,,,,make eco-bench SIGNOFF_JOBS=4 at 783126b (first run since the bank writer's spacing assertion): design bench coverage mutants pass; lines 100% branches 99.40%; mutants 29/30 and 20/20 (the survivor the frozen design's bank write enable); bench runs 97 s against the 40 s figure
e03,dmx_top,eco function checks,,,,,,,same run: design bench coverage mutants pass; lines 99.39% branches 98.42%; mutants 28/30 and 20/20 (survivors the frozen design's station request gate test enable and port reset first stage); bench runs 94 s; make eco-bench 44.9 min beside the switch's builds
r44,slot_switch,signoff,,,-11.3,,1,,hold pads on global-route parasitics (working-tree change not committed; 226 delay cells where hold slack < 15 ps and setup slack >= 100 ps) on the r43 tree: signoff --only slack clocks electrical routing: hold -4.2 SS 3 endpoints -7.6 TT 4 -11.3 FF 5 (config_request_data[10] took no pad); 12 slew pins at SS 1 at TT; routing fails on 1 M2 spacing at a map macro pin (24 rounds); not taken
f07,slot_switch,hand-off constraints,35.0,,-0.6,,,,make handoff-sdc on the 5_cts database with placement parasitics at 7d2cdee: func and shift written and read back with the same constraints and slack; the committed constraints fail (16 foreign commands and the read stops at the helper's source) and so does one output delay raised by 100 ps
f07,slot_switch,scan shift with a longer chain,,,,,,,scratch copy of the 5_cts database with chain 0 at 500 flops and chain 1 at 301: SCAN SHIFT PASS over 756 cycles
f07,dmx_top,eco four-state run,,,,,,,make eco-xprop on the patched RTL of cffdafc: XPROP PASS in 1478 cycles with 14 configuration responses in 207 s
f07,all,eco own checks,,,,,,,eco-flat-timing eco-targets and eco-scan-shift fail on the missing changed databases netlists and parasitics
f04,dmx_top,function checks,,,,,,,run resets (60 ps pulses in both phases during traffic; one-cycle reset with a read in flight; multiframe_start at counts 0 and 1): fails on 7d2cdee with 20 mismatches and passes at 7fb4085; design bench coverage mutants pass (lines 99.35% branches 98.35% mutants 28/30 20/20 with the two proved survivors); three runs 34.6 s
f04,dmx_top,synthesis,,,,,,600.5,3716 cells with top_release as plain flops; early check passes; xprop passes (1484 cycles)
r45,slot_switch,signoff slack,21.2,,-12.5,598,0,,rebuild of r43 from an empty build folder at 7d2cdee and 8 threads: the same figures to 0.1 ps (13 slew pins at SS)
r45,slot_switch,route repair,16.3,,4.0,,8569,,repair stage on the routed database: 22 delay cells and 34 resized drivers; slack and electrical pass but the routing check fails on 6513 M2 minimum-area and 2041 corner-spacing faults since the database was written after extraction
r46,slot_switch,signoff,16.3,,4.0,,0,20331.8,repair stage writing its route before extraction (7fe589c): SIGNOFF PASS with 27 passed; port skew 39.8 ps; IR 0.444%; 118.98 mW
f05,demux_slice,function checks,,,,,,,signoff --only lock design bench coverage mutants -j 2 at b6bbdbd: pass; lines 100% branches 99.35%; mutants 28/30 20/20 (survivors 11 bank write enable and 26 source_row[0]); runs 25.3 s; workload 159365 cycles; before the bank writer fix workload fails on tributaries 41 and 11
f05,dmx_top,function checks,,,,,,,same commit: pass; lines 99.35% branches 98.34%; mutants 28/30 20/20 (station request gate test enable and port reset first stage); runs 30.2 s
f05,demux_slice,eco function checks,,,,,,,make eco-bench SIGNOFF_JOBS=1 at b6bbdbd: pass; lines 100% branches 99.40%; mutants 29/30 20/20; runs 66.4 s; late_change fails before the fix on tributary 786
f06,demux_slice,eco bench at ten contexts,,,,,,,signoff demux_slice_contexts_eco --only lock design bench -j 1: fails before the alarm index fix (8 of 16 reads) and passes after; 166572 cycles; bench 71 s
ci18,all,continuous integration,,,,,,,clean clone of 96bba23 with an empty home: 10 of 10 steps in 14.6 min beside the slice's detailed route
r45,demux_slice,route stage,1.6,,-7.6,92,,,rebuild of 7d2cdee from an empty build folder: the global route of r44 to the unit; detailed route stopped in its first round for memory
r46,demux_slice,route stage,0.4,,-47.4,93,,,5f72523 from an empty build folder at 8 threads: the hold repair on global-route parasitics leaves one endpoint (RSZ-0066)
r46,demux_slice,detailed route,,,,,629,,9 rounds in 2 h 3 min at a peak of 40.4 GB: 98490 38861 34938 7228 3592 2063 1337 854 629; a resumed session stopped with DRT-1231
r46,demux_slice,signoff,-45.6,,-36.6,,629,35179,SIGNOFF FAIL with 20 passed; goals failed on a stale pending row; routing drc lvs (93 shorts) slack clocks (116.7 ps) electrical (268 slew pins) open; IR passes
r47,dmx_top,route,-34.7,,-28.2,0,0,,on the switch of r46 and the slice views of r46: no overflow; detailed route 0 violations in 16 rounds; not signed off
ci19,all,continuous integration,,,,,,,clean clone of f645e87 with an empty home: 10 of 10 steps in 16.6 min beside the slice's detailed route
r48,demux_slice,route stage,0.1,0.0,-6.2,76,,,c0ee08d from an empty build folder at 7 threads with placement padding at the AO222x2 byte-select muxes: 76 overflowed edges (M4 63) at the bank column x 217 to 220 um; wirelength 1321264 um; 762 hold buffers
r48,demux_slice,detailed route,,,,,,,8 threads: 96978 38576 35055 after rounds 0 to 2; the machine was shut down in round 3
r49,slot_switch,signoff,16.3,,4.0,,0,20331.8,rebuild of 0dd5b24 from an empty build folder at 7 threads in 45 min: SIGNOFF PASS with 29 passed and lock judged; 123.93 mW
r49,demux_slice,route stage,0.1,0.0,-6.2,76,,,rebuild of 0dd5b24 (the flow of c0ee08d) from an empty build folder at 7 threads in 60 min: r48's figures to the unit (wirelength 1321264 um and 762 hold buffers)
r49,demux_slice,detailed route,,,,,2,,25 rounds in 3 h 50 min at a peak of 40.3 GB: 96978 38576 35055 7183 3450 1807 1049 840 594 400 228 137 106 60 27 18 18 18 16 16 16 4 4 2 2; the two left on M3 at x 69.0 y 53.5 um (a spacing to VSS and a short to VDD); the repair stage passed the route on unchanged
ci20,all,continuous integration,,,,,,,clean clone of 0dd5b24 with an empty home and SIGNOFF_JOBS=2: 10 of 10 steps in 38.3 min beside the slice's detailed route (40 GB) on a new machine
r49,demux_slice,signoff,-62.5,-1804,-6.0,,2,,partial when recorded: 19 of 23 ended checks pass (rtl coverage power among them); lvs (1 short VDD to the net of the last violation) slack electrical (320 slew pins at SS) clocks (114.0 ps port skew) open; drc ir mutants not ended; repair stage not taken
r49,dmx_top,route stage,-34.7,,-28.2,,,,on the r49 partitions at 6 threads: the global-route figures of r47; detailed route not ended when recorded
r50,demux_slice,route trial,,,,,,,scratch script on r49's route: the wires of the two nets of the last violations removed and detailed_route run in a new session at 4 threads; pin access again logged DRT-1231 and round 0 took every net (18.5 GB at 10%) with and without -no_pin_access; stopped
r50,demux_slice,repair stage (before its route),10.4,0.0,4.6,,,,commit 479ff23 on r49's route: 9 late egress leaves moved ahead of their sram-loaded feeds (predicted 417.4 to 447.9 ps against a mean of 418.9 ps); 2 leaf buffers to BUFx12f; 457 cells to SLVT; 246 drivers resized and 37 slew buffers (2 pins over left); 219 delay cells; figures on the old route's extracted wires; hold SS +9.3 ps
r50,dmx_top,route stage trial,13.5,0.0,0.0,,,,second checkout on the partitions' r49 views with the route stage's repair (commit f67a234) and the register tree balanced by subtree (5dbf843): 304 balance buffers; registers 646 to 773 ps at SS on placement parasitics; 3 port registers and the 5 partition pins outside the window (281 of 1181 before); +27.0 ps and 0.0 ps with the repair alone
ci21,all,continuous integration,,,,,,,clean clone of 5dbf843 with an empty home and SIGNOFF_JOBS=2: 10 of 10 steps in 22.0 min beside the slice's detailed route (41 GB)
r50,slot_switch,own checks,,,,,,,scan shift through 8 chains of 400 and 401 flops and every target met (SLVT 7.5% IR 0.381% and 0.452% clock insertion 456 ps skew 75 ps) on r49's final database
r50,demux_slice,repair stage route,-202.4,,-12.4,,1,,29 rounds in 3 h 13 min at a peak of 42.0 GB: 97757 37599 33924 5850 2753 1579 931 682 497 347 241 99 64 59 59 59 2 2 2 2 2 then 1 (M3 spacing to VSS at x 63.5 y 59.4 um); 2 setup endpoints behind wire-slew buffers at the far end of 80 and 114 um wires; 16 hold endpoints at FF; 39 slew pins; kept aside by FLW-0076 as repair_rejected.odb
r50,demux_slice,signoff (route kept aside),-202.4,-217.4,-12.4,,1,,second checkout with repair_rejected.odb as the repair stage's result: lvs and drc pass their items; slack open (2 setup endpoints at SS; 16 hold at FF); electrical 39 pins at SS; clocks open on port skew 64.0 ps (17 of 317) with clock slew met; IR 0.30% and 0.78%; power 161 mW; SIGNOFF FAIL: routing open on the 1 M3 spacing; lvs and drc fail only on their pending rows; record fails on the setup and hold figures (not recorded in signoff.csv)
r50,slot_switch,repair stage again,10.1,,4.0,,0,,the repair stage's new sections at 7 threads: no late leaf and no clock slew setting; 5_3_repair.odb 6_final.odb gds netlist lef and SS view identical to r49's
ci22,all,continuous integration,,,,,,,clean clone of 174ff2c with an empty home: 10 of 10 steps in 16.7 min
f08,demux_slice,eco bench at ten contexts,,,,,,,signoff demux_slice_contexts_eco --only lock design bench -j 2: reads after multiframes without a JC (a realign and two contexts out of frame) fail before the alarm history fix (3 of 27 reads) and pass after; 243560 cycles; bench 52 s
f08,demux_slice,eco size,,,,,,,size check with one set of tools: frozen 71835; changed 75402 before the fix (4.97%) and 75415 with it (4.98%; 11 cells within 5%); bank writer 40014 40064 39926 in the synthesis reports
f08,all,eco function checks,,,,,,,make eco-bench SIGNOFF_JOBS=2 at e576520 in 75.7 min beside the slice's route: slice mutants 29 of 30 and 20 of 20 (lines 100% branches 99.40%); top mutants 28 of 30 and 20 of 20 (lines 99.40% branches 98.43%); ten-context bench passes
r51,demux_slice,repair stage (hold margin 20 ps),10.3,,4.6,,,,stopped before its route: 12312 delay cells for a uniform hold margin of 20 ps (219 at 5 ps in r50)
r51,demux_slice,repair stage,10.4,,4.6,,,,commit 622cd29: 123 registers below moved or stronger leaves held to 25 ps and the rest to 5 ps; 303 delay cells; 26 wire-slew buffers halfway along their wires; on the old route's wires with changed nets ideal
r51,demux_slice,repair stage route,-447.8,,-43.4,,0,,27 rounds in 3 h 52 min at a peak of 41.9 GB: 96524 37979 34110 6524 2651 1497 879 679 463 301 248 154 86 73 48 40 40 76 53 35 35 13 5 5 4 4 4 then 0; the 30 worst setup paths all behind wire-slew buffers; 15 hold paths at FF below a leaf left on a moved leaf's feed and two banks on it; 68 slew pins at SS; kept aside by FLW-0076 as repair_rejected.odb
r51,slot_switch,repair session again,20.3,,5.2,,,,commit 622cd29 in a scratch folder at 4 and 8 threads: DEF and netlist byte for byte those of r49 (the database differs in the order of one table)
r51,slot_switch,early run,,,,,,,signoff 1.6d on the synthesized netlist: exceptions open on the two setup false paths at the scan pins as in r38 r41 r48
ci23,all,continuous integration,,,,,,,clean clone of 208991f with an empty home beside the slice's route: 9 of 10 steps in 17.1 min; dmx_top.function failed when the kernel stopped a Yosys process of its mutants check for lack of memory
ci24,all,continuous integration,,,,,,,clean clone of 6f9f9cb with an empty home beside the last rounds of the slice's route: 10 of 10 steps in 15.2 min; the kernel stopped one Yosys process for lack of memory during the run and no step failed
r51,demux_slice,repair session (no wire-slew buffers),10.4,,4.6,,,,commit 102c533 in a scratch folder on r49's route: 337 registers on or below the edited feeds held to 50 ps; 1040 delay cells; 116 slew pins left by resizing on the old wires; not routed
ci25,all,continuous integration,,,,,,,clean clone of 21538fe with an empty home and the machine to itself: 10 of 10 steps in 14.7 min
r52,demux_slice,tree (switch's leaves and gates),9.5,,-6.8,,,,commit 55b4cb7: the switch's regrouped leaves and gates on the register tree with sram buffers; 6733 hold buffers; port registers -74.6 to +39.6 ps from the mean on placement parasitics (157 of 324 outside 47.05 ps); stopped at its global route
r52,demux_slice,tree,1.3,,2.7,,,,commit 5b6c6d1: builder's leaves and gate branches and a BUFx8 at each sram clock pin; 5244 hold buffers; port registers -22.9 to +23.5 ps from the mean on placement parasitics (r49's tree +2.1 to +73.5 ps)
r52,demux_slice,global route,17.6,0.0,9.6,91,,,slew margin 40%: 612 violations and 1126 buffers in 573 nets; setup margin 30 ps: 807 cells resized; hold margin 10 ps: 453 buffers; 74 minutes
r52,slot_switch,signoff,16.3,,4.0,,0,,built again from its global route at 7 threads (route.tcl changed) with r49's repair figures; SIGNOFF PASS with 28 checks passed with the lock in 10 minutes; figures recorded equal to r49's
ci26,all,continuous integration,,,,,,,clean clone of 5b6c6d1 with an empty home beside the slice's global route: 10 of 10 steps in 15.1 min
r52,demux_slice,detailed route,,,,,0,,12 threads in 2 h 9 min at a peak of 42.6 GB: 97888 38802 35587 7921 3300 1714 963 536 343 240 112 56 31 26 26 26 1 1 1 then 0 after round 19
r52,demux_slice,routed figures (own extraction),-9.2,,1.5,,0,,scratch script on 5_route.odb: 8 setup endpoints at SS; hold +18.5 ps at SS; 130 pins over the slew limit at SS (worst a write load gate enable at 565.2 ps); port registers within 31.0 ps of the mean; 15 register clock pins over 65 ps at SS; not a sign-off run
ci27,all,continuous integration,,,,,,,clean clone of ebc129d with an empty home and the machine otherwise idle: 10 of 10 steps in 14.9 min
r53,slot_switch,build,10.1,,4.0,,0,,"commit 57c11e9 rebuilt from synthesis at 6 threads in 63 min beside the slice: the repair stage's figures and edits equal to r52 (1 clock buffer, 34 resized drivers, 5 slew buffers, 22 delay cells); its route 21 min 21 s with 0 violations"
r53,slot_switch,signoff,16.3,,4.0,,0,20331.8,SIGNOFF PASS with 28 passed and the lock; figures equal to r52's (runs/signoff.csv unchanged); 123.93 mW
r53,slot_switch,hand-off constraints,15.5,,4.0,,,,make handoff-collect LEVELS=slot_switch: func and shift SDC written by write_sdc from the signed-off final database and read back in a plain session with the same constraints and slack
r53,slot_switch,repair route trial (one session),,,,,,,scratch script: detailed route (0 violations in 23.6 min at 6 threads) then the repair and a second detailed_route in the same session: all 262864 guides read again; checkConnectivity break on an untouched net; ended on signal 11 after 35 min at 16.1 GB
r53,slot_switch,repair route trial (old wires kept),,,,,,,scratch script: the repair's wires removed on its 94 touched nets only; a new detailed_route session at 4 threads stood at 1069322 violations at 80% of round 0 after 6.5 min (13.3 GB; the full route ends that round at 9745); stopped
r53,demux_slice,global route,17.6,0.0,9.6,91,,,commit 57c11e9 rebuilt from synthesis at 8 threads: r52's figures to the unit (612 slew violations and 1126 buffers in 573 nets; 807 cells resized; 453 hold buffers); 2 h 1 min from synthesis beside the switch and the trials
ci28,all,continuous integration,,,,,,,"clean clone of 57c11e9 with an empty home, beside the slice's global route and the switch's hand-off: 10 of 10 steps in 16.1 min"
r53,demux_slice,detailed route,,,,,0,,12 threads in 2 h 12 min 43 s at a peak of 42.6 GB: r52's count after every round (97888 38802 35587 7921 3300 1714 963 536 343 240 112 56 31 26 26 26 1 1 1 then 0 after round 19)
r53,demux_slice,layout and timing checks (repair stage skipped),-9.2,-28.8,1.5,,0,,signoff run --only placement macros grid routing lvs drc parasitics corners slack clocks electrical equiv structure: routing lvs drc pass every own item (their r49 pending rows removed); slack open on 8 setup endpoints at SS; electrical 130 slew pins at SS 74 at TT 56 at FF; clocks 9 register clock pins up to 70.9 ps at TT; not a whole run
r53,demux_slice,slew on estimates against extraction,,,,,,,scratch script on 5_route.odb at SS: extraction over placement estimate 1.21 median and 6.13 at most over 41335 pins; the 128 pins over 320 ps lie on 21 nets of 27 to 113 um at 2.03 to 5.58 times; switch final database 1.14 median and 2.85 at most
r53,demux_slice,signoff (repair stage skipped),-9.2,-28.8,1.5,,0,35178.6,whole run on r53's route with the pending rows brought to it: SIGNOFF OPEN with 25 passed and the lock; slack clocks electrical open with the figures of the --only run; IR VDD 0.234% VSS 0.224%; 162.32 mW; 32 min at -j 14
ci29,all,continuous integration,,,,,,,"clean clone of c5526b4 with an empty home, the machine otherwise idle: 10 of 10 steps in 14.5 min"
ci30,all,continuous integration,,,,,,,"clean clone of 8e9a8ab with the top's lvs row of signoff/pending mended, an empty home: 10 of 10 steps in 14.2 min"
