# Cuitzeo-DMX

Cuitzeo-DMX is the ODU4 demultiplexer and ODU0 slot switch of an OTN switch chip, in ASAP7 at
1.0625 GHz (941 ps). Four `demux_slice` partitions each take one aligned ODU4 at 128 bits a cycle,
separate its 80 tributary slots by GMP, rebuild ODU2s carried in eight slots and demultiplex them
again, and keep every ODU0 in a FIFO of three words in 32 single-port 64x21 banks. The
`slot_switch` partition is a time-space-time stage over 4 x 80 ODU0 slots with 18 128x64 macros.
`dmx_top` holds the pipeline stations, the calendar generator, the reset synchronizer and the
configuration decoder. The design is described in the specification (doc/specification.rst), its
ports and registers in the interface document (doc/interface.rst).

![demux_slice after routing](doc/images/demux_slice_routed.png)

The slice after its 19 rounds of detailed routing, which left no violation, with the repair stage
skipped (run r53, commit 57c11e9, made by `make picture-routed-demux_slice` from
scripts/gds_picture.py), with its routing metals M2 to M6 in colours of their own: blue M2, green
M3, orange M4, red M5, purple M6, whose power straps and kept bands run east to west. The 32 banks
are the gaps in the east; their kit abstracts have no layout.
doc/images/demux_slice_placed.png shows the restructured slice at its freeze outline after
placement with each bank in the middle of its row (the build of r40, drawn by the commands of
`make picture-demux_slice`), coloured by unit: orange configuration, green front end, red egress
reader, purple bank writer, blue cells without a unit name, the 32 banks dark in eight rows.
doc/images/slot_switch_routed.png (r46) and slot_switch_placed.png show the switch, and doc/images/dmx_top_routed.png the
top with the partitions' streams of r46 in place (r47).

## Status

The design is not signed off. `slot_switch` is: its whole `signoff run` ends SIGNOFF PASS with 28
checks passed, the lock among them (run r53, commit 57c11e9, built again from synthesis with the
figures of r52, r49 and r46). Its route stage repairs slew, setup and hold on global-route
parasitics, and the repair stage on the routed database then gives the configuration inputs 22 delay
cells and resizes 34 drivers, which leaves setup +16.3 ps, hold +4.0 ps at FF, no pin over the slew
limit, its port registers within 39.8 ps of the mean and a static drop of 0.444%. Its hand-off
constraints of both modes were written from that final database and read back in a plain session
with the same constraints and slack (r53).

`demux_slice` was built again from synthesis in r53 (commit 57c11e9) with r52's figures to the unit.
Each of its sram clock pins has a buffer of its own at the tree stage, as the switch's do, and its
repairs before routing keep margins: slew 40% below the limit at placement, after the tree and on
global-route parasitics, setup 30 ps above zero after the tree and on global-route parasitics, and
hold 10 ps there. After the tree stage, on placement parasitics, its port registers lie from 22.9 ps
ahead of the register mean to 23.5 ps after it (read in r52), and its global-route stage ends at
setup +17.6 ps and hold +9.6 ps with 91 overflowed edges. Its detailed route leaves no violation
after 19 rounds (2 h 13 min at 12 threads). Its final database of r53 was made with the repair stage
skipped, and its whole `signoff run` ends SIGNOFF OPEN with 25 checks passed, routing, lvs, drc,
rtl, gatesim, mutants, power (162.3 mW) and IR (0.234%) among them, and slack, clocks and electrical
open; the port registers lie within the clocks check's window. Hold is met at every corner (+1.5 ps
at FF); setup misses by 9.2 ps at SS on 8 endpoints; 130 pins at SS (74 at TT, 56 at FF) are over
the slew limit, on nets whose extracted slew is 2.0 to 5.6 times the placement estimate that the
repairs before routing held 40% under the limit; and 9 register clock pins read up to 70.9 ps of
slew at TT against 60 ps. The repair stage, which mends such misses on the extraction, has not run
on this route.

The repair stage on a routed database moves late egress leaves to the net ahead of their feeds,
strengthens slow leaf buffers, takes cells on failing paths to SLVT, resizes slow drivers and adds
delay cells for hold; its route removes every signal wire and routes the level again. Routing
its edits alone failed on the switch both ways tried: a second detailed route in the route stage's
own session ended on a crash, and a new session with the untouched nets' wires kept stood at over a
million violations in its first round (r53, runs/r53_repair_route_trials.rst). On the slice
its routes of r50 and r51 were kept aside for their timing (setup -202.4 and -447.8 ps behind the
buffers that it had put along long wires, which it no longer adds, and hold -12.4 and -43.4 ps at FF
below clock feeds that it had edited, which it now holds to 50 ps; runs/r50_slice_route_repair.rst,
runs/r51_slice_repair_route.rst). It has not run on the routes of r52 and r53.

The top was built again on the r49 partitions in r49 (setup -34.7 ps and hold -28.2 ps on
global-route parasitics, as in r47, where its detailed route left 0 violations); its detailed route
did not end. A trial build to its global route in r50 took the route stage's repair (setup +27.0 ps,
hold 0.0 ps) and a register tree balanced by subtree delay (registers from 646 to 773 ps at SS where
the port registers' leaves had spread from 546 to 747 ps; setup +13.5 ps, hold 0.0 ps), both now in
the flow (commits f67a234, 5dbf843); no top has been routed with them, and no sign-off run has judged
a top since r25, so the top's sign-off figures below are those of r25.

After the slice's restructure the RTL changed in three places, each listed with its reason in the
specification, section RTL freeze. The top's own reset users leave reset with the partitions'
logic, so no partition output from before a reset passes a station after it (run f04). The bank
writer applies a FIFO clear two cycles after its request, so a byte decided under the old state does
not enter the cleared FIFO (f05). The late change's nested alarm bits are indexed by the offset from
0x0640, which matters at 9 and 10 contexts (f06), and a multiframe in which a tributary's JC does
not arrive, after a realign or while a context is out of frame, no longer repeats the tributary's
last CRC-8 failure, so one failed JC starts no ODU-AIS (f08). The flow changed in two: the hand-off
constraints are written by OpenSTA as plain figures and read back in a plain session (f07), and
`make signoff` runs flat timing, the target checks, the scan shift and the four-state run on the
changed design as well (f07). The function checks of every level pass on commit 4c51496, and those
of the changed slice on the same RTL.

The last finished layout of each level, and what it lacks:

- `slot_switch`: r53, commit 57c11e9, signed off; none of the changes above alters the switch, and
  its hand-off constraints are written from it.
- `demux_slice`: r53, commit 57c11e9, with the FIFO clear; routed without a violation, its repair
  stage skipped, its whole sign-off run open on slack, clocks and electrical (above). It lacks the
  repair stage's mends and the late change's ECO, so neither the nested alarm index nor the alarm
  history is in any layout.
- `dmx_top`: r47, commit 491fb9a, with the top's reset distribution, on the partitions of r46
  (whose slice route had left 629 violations); routed without a violation and not judged by
  sign-off, whose last run on a top (r25, commit e65ebef) holds neither the reset distribution nor
  the FIFO clear.
- Flat timing last ran on r25's layouts, and no layout of the changed design exists, so the changed
  design's flat timing, targets and scan shift have not run (signoff/pending).
What is open is listed under "Open items" below and in signoff/pending.

## Targets and results

Runs are recorded in runs/ (runs.csv and one record per run); "commit" is the RTL, or for bench
figures the testbench, that the run used. Timing figures are at the SS corner (hold at FF) with 5%
OCV, 28 ps setup and 8 ps hold uncertainty, with scan flops in place and the SRAM views'
typical-only timing derated by 10%. Before the clock tree they use ideal clocks. Figures from r15
and r19 come from sign-off runs on routed databases with extracted parasitics; the others rest on
placement or global-route estimates.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| placed setup slack, `demux_slice` | no worse than -47 ps at 941 ps | +6.9 ps at the freeze outline with the restructured slice and its bank rows spread (+0.7 ps in r26 at the larger outline) | r30, r26 | fac66fd, 98fd0fb |
| placed setup slack, `slot_switch` | no worse than -47 ps | -0.1 ps | r25 | e65ebef |
| placed setup slack, `dmx_top` | no worse than -47 ps | +5.5 ps, on the slice's views of r25 | r25 | e65ebef |
| routed setup and hold, `dmx_top` (sign-off) | met in both modes at every corner | func SS setup -171.8 ps (2 endpoints, a scan input's functional budget), hold -97.9 ps at SS (87 endpoints) and -61.5 ps at FF, removal -71.1 ps in shift, missed; static drop 1.388% passes against 2.0%, and against 1.5% now (3.10% and 3.75% in r21) | r25 | e65ebef |
| setup and hold after the clock tree, `demux_slice` | met | +1.3 ps setup and +2.7 ps hold after 5,244 hold buffers, with a buffer at each sram clock pin and a setup margin of 30 ps (r52); -4.0 ps setup, missed, and +1.5 ps hold after 3,139 hold buffers (r20); -3.6 ps and -31.0 ps in r18, against -142.1 ps, -58.2 ps and 14,181 hold buffers with the old tree stage on the same placement | r52, r20, r18 | 5b6c6d1, 4478823, f7581fe |
| routed setup and hold, `demux_slice` (sign-off) | met in both modes at every corner | on the route of r53 without its repair stage, by its whole sign-off run: func SS setup -9.2 ps (8 of 41,039 endpoints), missed; hold met at every corner (+1.5 ps at FF); r49's whole run, on a route with 2 violations and without the repair stage: -62.5 ps (109 endpoints) and -6.0 ps at FF; the repair stage's routes of r50 and r51, kept aside: -202.4 and -447.8 ps, -12.4 and -43.4 ps at FF (their own extraction) | r53, r51, r50, r49 | 57c11e9, 622cd29, 479ff23, 0dd5b24 |
| setup and hold after the clock tree, `slot_switch` | met | -55.9 ps setup, -3.3 ps hold, missed; 2,280 hold buffers (3,853 with the old tree stage); -259.7 ps setup on global-route parasitics | r18 | 1e83ec1 |
| routed setup and hold, `slot_switch` (sign-off) | met in both modes at every corner | met: setup +16.3 ps at SS, hold +4.0 ps at FF, after the repair stage on the routed database (r53, built again from synthesis, as r52, r49 and r46); before it, setup +20.3 ps and hold -12.6 ps at FF (r53, by the repair stage's own extraction) | r53, r52, r49, r46 | 57c11e9, 5b6c6d1, 0dd5b24, 7fe589c |
| final netlist equal to the synthesized one (sign-off equiv, rtl) | proved | proved at all three levels in r25; in r26 the slice's equiv passes and its rtl check fails on 38 registers of the egress reader, whose code array synthesis had taken for a memory; with arrays elaborated as flops both pass on the slice's floorplan netlist (r31) | r31, r26, r25 | fdb612c, 98fd0fb, e65ebef |
| gate-level simulation (sign-off gatesim) | every run passes | every run passes at all three levels | r25 | e65ebef |
| whole sign-off run, partitions | SIGNOFF PASS | PASS at the switch, 28 checks passed with the lock (r53, built again from synthesis, as r52 and r49); OPEN at the slice, 25 passed with the lock, slack, clocks and electrical open, on r53's route without its repair stage (r53; r49's run, on a route with 2 violations, had lvs open as well) | r53, r49 | 57c11e9, 0dd5b24 |
| whole sign-off run, `dmx_top` | SIGNOFF PASS | FAIL, 23 checks passed (IR at 1.388% against 2.0%, 1.5% now, routing, mutants among them), failed on DRC (10,560 markers) and LVS (one VDD-to-VSS short), with slack, clocks, electrical and levels open | r25 | e65ebef |
| power at the workload | recorded | slice 162.32 mW (r53), switch 123.93 mW (r53, as r49, at the bench's present workload) (runs/signoff.csv) | r53 | 57c11e9 |
| static IR drop, partitions | at most 1.0% (0.5% until the limits changed after r26) | slice VDD 0.234%, VSS 0.224% (r53); switch 0.444% (r46; 0.408% in r34), within 1.0% (1.80% and 1.44% on the grid before commit 35c2b95, r15, r19) | r53, r46 | 57c11e9, 7fe589c |
| clock tree, `dmx_top` | balanced with the partitions | slices' pin and own insertion delay 654.7 to 672.6 ps against a register mean of 647.0 ps at SS; 9,157 hold buffers, hold -22.6 ps and setup +13.5 ps after the tree, -48.6 ps and -0.4 ps on global-route parasitics; flat, the slices' registers lie about 320 ps after the top's | r25 | e65ebef |
| register clock latency at SS (p10 to p90, max) | ports within 47 ps of the mean | slice 382 to 407 ps, 425 ps (trial); switch 405 to 439 ps, 546 ps (trial) | r08 | 8cea900 |
| setup and hold on global-route parasitics, `demux_slice` | setup within about -50 ps before detailed routing | +17.6 ps setup and +9.6 ps hold after the route stage's repair with a slew margin of 40%, a setup margin of 30 ps and a hold margin of 10 ps (r53, as r52); +0.1 ps setup, TNS 0, hold -6.2 ps without margins (r49); +0.1 ps setup, TNS 0, hold -8.5 ps (one endpoint) after the route stage's repair; -68.8 ps, -3,540.5 ps and -27.7 ps before it, with 609 pins over the slew limit (r37); -192.3 ps with the bank block packed (r30) | r53, r52, r49, r37, r30 | 57c11e9, 5b6c6d1, 0dd5b24, 49e7a32 |
| global-route overflow | none | slice 91 edges (72 on M4) with a buffer at each sram clock pin and the repair margins (r53, as r52), 76 edges with the AO222x2 cells padded (r49), 75 edges at the freeze outline with each bank in the middle of its row, and 6 congestion markers after the repair (r40), 92 at commit d8b00b2, and 41,945 there with the M5 straps 5.4 um apart (r42); 102 and 66 with the banks at the bottom of their rows (r37, r30; 1,729 with the bank block packed, 2,290 in r26 at the larger outline), switch 653 (r34; 712 in r25), top none with the M8 guard layer (r25) | r53, r52, r49, r42, r40, r37, r30, r34, r26, r25 | 57c11e9, 5b6c6d1, 0dd5b24, d8b00b2, d43014d, 49e7a32, fac66fd, 2118fe2, 98fd0fb, e65ebef |
| detailed routing violations | none | slice 0 after 19 rounds of the route stage (r53 and r52, 97,888 after the first, 2 h 13 min and 2 h 9 min at 12 threads), 0 after 27 rounds of the repair stage's route, kept aside for its timing (r51), 1 after 29 rounds of the repair stage's route (r50), 2 after 25 rounds (r49); switch none (r53, r52, r49, r46); top none on the partitions of r46 (r47) | r53, r52, r51, r50, r49, r47 | 57c11e9, 5b6c6d1, 622cd29, 479ff23, 0dd5b24, 491fb9a |
| shorts in the stream (sign-off lvs) | none | slice none on the route of r53 (1 in r49, VDD to a signal net at that route's last violation); switch none (r53); top not judged since r25, when it had one VDD-to-VSS short | r53, r49, r25 | 57c11e9, 0dd5b24, e65ebef |
| cells, `demux_slice` (NESTED_CONTEXTS = 2) | limits' cells 48,000; sign-off size bar 72,000 | 78,771 in the synthesis report; 71,873 by the sign-off size check with the bank writer restructured and the read path registered (72,303 in r26, 72,674 in r20 and r25), within the bar and 1.5 times the limits' figure; signoff 1.6d's size check reads 78,771 at the same RTL and 78,908 with the bank writer's spacing assertion, which synthesis ignores but which moved the mapped netlist by 137 cells, and passes both | r30, r27, r26, r40 | 49e7a32, 98fd0fb, d43014d, 4ac1c22 |
| cells, `slot_switch` | plan 18,000 | 12,999 with register arrays as flops (r34); 12,994 with the reset copies (12,982 before) | r34, r22 | 2118fe2, e65ebef |
| cells, `dmx_top` own | plan 10,000 | 3,705 | r06 | 8cea900 |
| SLVT share of cells | at most 28% | placed 5.8% slice, 8.5% switch, 1.5% top own; final 5.3% slice, 6.8% switch | r10, r25 | 8cea900, e65ebef |
| utilization at the outline | slice 52%, switch 50% | placed 42.4% and 47.9%; final 45.8% and 49.3%; the two-context outline at 52% is derived in doc/floorplan.rst | r10, r25 | 8cea900, e65ebef |
| channels between partitions | at most 12 um | 8.64 um | r25 | e65ebef |
| free M6 over the partitions | at least a third | 33.6% a slice, 33.4% the switch through the abstracts (31% before the bands opened one spacing wider) | r10 | 8cea900 |
| flat timing, placed | met | func SS +2.7 ps setup, FF hold -13.7 ps at the switch's SRAM inputs before hold repair | r10 | 8cea900 |
| flat timing, final netlists | met | func SS setup -360.2 ps (inside the slice), hold -163.5 ps at SS and -112.6 ps at FF (ingress stations into slice 0); shift the same hold; all four sessions fail | r25 | e65ebef |
| scan chains | 8, 8 and 4 chains, shift through every chain | all 44 chains of the top shift on the final databases, through the slices' 8 x 2,408 and the switch's 8 chains (r25); 44 on the placed databases (r09) | r25, r09 | e65ebef, 8cea900 |
| control outputs after reset, four-state | never unknown | none unknown in 1,478 cycles; with the late change's patched RTL (`make eco-xprop`) none unknown in 1,478 cycles either | r25, f07 | e65ebef, cffdafc |
| ingress words per cycle | at least 1.0 | 1.0 | ci05 | e238bc3 |
| switch words per cycle | at least 4.0 | 4.0 | ci05 | e238bc3 |
| valid words per cycle | model 3.7992 | 3.7992 | ci05 | e238bc3 |
| line and branch coverage | 90% each | top 99.3%, 98.3%; slice 100%, 99.3% (r33); switch 97.4%, 95.9% (r26) | r33, r26 | db12c2c, 58ab190 |
| mutants caught | 85% of 30, 70% of 20 in control | switch 100%, 100% (r26); slice 90.0%, 100% and top 93.3%, 100% (r33), with three survivors in the slice and two in the top; the top's two and two of the slice's are proved equivalent (r39, r32), the slice's third is argued | r39, r33, r32, r26 | db12c2c, fdb612c, 58ab190 |
| testbench time, every run | under 40 s together | 34.6 s of simulation for the three runs at the top, with ``resets`` 15.6 to 16.8 s of it, and the bench check 83 s on a loaded machine (f04); before ``resets``, 34.8 s at the top and 44.4 s in the slice's check by sign-off's bench figure, with the machine at a load of about 15 (r33); 15.2 to 25.0 s (the runs side by side, more with the machine loaded) and 47 s before the slice's clock gates were inferred, on the same machine (r26), 98 to 101 s in ci05 | f04, r33, r26 | 7fb4085, db12c2c, 98fd0fb, 58ab190 |
| bank write schedule | 3 pending pieces, 27 cycles | 3, 27 (`python3 -m model.banks`) | model | 52958e3 |
| late change, cells added to the slice | at most 5% | 4.98% by the size check (75,415 against 71,835, 11 cells within the limit, less than synthesis varies from run to run); 4.76% of the placed slice's 89,603 cells in the ECO of the earlier form (5.13% by the size check) on the global-route database | f08, r35 | e576520, 0ed4228, 3376c1d |
| late change, function | S6 passes and fails on the frozen RTL | S6 passes at both levels with coverage and mutants (slice 29 of 30, top 28 of 30, the survivors the frozen design's; 27 of 30 at the slice in r35), with alarms that end after a good JC and bits cleared by reads at both levels; fails on the frozen RTL; at ten contexts, reads after multiframes without a JC fail before the alarm history fix and pass after it | f08, e02, r35 | e576520, 0ed4228, 3b97809 |
| RTL freeze | declared with the outline | frozen at commit e65ebef (specification, section RTL freeze); outline of r05 not applied | r21, r22 | e65ebef |

The top's whole sign-off run of r25 ended FAIL on its DRC and LVS, both now on the pending list.
The floorplan scripts keep a third of the M6 tracks over
the partitions free by routing blockages, and scripts/check_floorplan.py holds the placed slice to the
floorplan settings in CI.

## Open items

- Routing and run time. The slice's route stage leaves no violation after 19 rounds (r52, r53), and
  sign-off's routing, lvs and drc checks pass on it (r53). A router session on a routed database
  computes pin access again among the old wires, logs DRT-1231 and routes every net again from its
  guide (r50, with and without -no_pin_access); on the switch, a second route in the route stage's
  own session crashed and a new session with the untouched wires kept stood at 1,069,322 violations
  at 80% of its first round (r53). So the repair stage's and the ECO's routes remove every signal
  wire, and each route of the slice takes about 2 h 10 min at 12 threads (42.6 GB). From synthesis
  to a repaired, signed-off slice this is about 7 hours, more than one working run: r52 and r53
  built the slice from synthesis and stopped before its repair stage. The grid was tried with the M5
  straps 5.4 um apart, and the global route then overflowed 41,945 edges in the north-west corner
  (92 at 2.7 um), for a reason not found (r42).
- Timing. The switch meets setup and hold at every corner with the repair stage on the routed
  database (r46 to r53). The slice's route of r53 misses setup by 9.2 ps at SS on 8 endpoints and
  meets hold, with 130 pins over the slew limit at SS, before its repair stage (sign-off's slack and
  electrical checks). The slew misses lie on 21 nets of 27 to 113 um whose extracted slew is 2.0 to
  5.6 times the placement estimate (a scratch extraction of r53's route; the worst a write load
  gate's enable at 565.2 ps, an AND3x1 driving one load about 60 um away), so the 40% margin that
  the repairs before routing keep on the estimates does not hold them; on the switch's final
  database the same comparison reads at most 2.85 times. The repair stage is to mend these on the
  routed database by resizing; the structural mend, an estimate nearer the extraction on long nets
  or a wire-length limit before routing, has not been tried. The repair stage's own timing of the
  nets that it changes is ideal until they are routed, which is where the misses of its r50 and r51
  routes came from (setup -202.4 and -447.8 ps behind buffers along long wires, which it no longer
  adds, and hold -12.4 and -43.4 ps at FF below clock feeds that it had edited, which it now holds
  to 50 ps).
- Top. Its LVS found one VDD-to-VSS short in r25, not placed; the top's trace reads through the
  partitions' metal, and the slice's stream of that time shorted VDD to VSS, where r53's has no
  short. Flat timing misses hold by 163.5 ps at
  the slices' inputs: the top's tree counts each partition at its view's insertion delay, and the
  slices' own registers spread over 344 ps of it (r25). Its routed setup miss (-171.8 ps, r25) lay on
  the scan pins' functional budget of 50 ps, which is gone, since no level checks setup at its scan
  pins in functional mode (document Port budgets, section Scan pins). The top has not been signed off
  since. The tree builder reaches its far registers through long-wire repeaters on paths that leave
  the die's middle the other way first; the subtree balancing of r50 evens that out with 304 delay
  buffers on placement estimates, and has not met a routed top yet.
- Clocks, slew and IR. Port registers lie within the window of 47.05 ps around the mean arrival on
  the switch (39.8 ps, r49) and on the slice's route of r53, where each sram clock pin has a buffer
  of its own (`sram_clock_buffer`), and up to 84.4 ps from it on the top (r25). Nine register clock
  pins of the slice read up to 70.9 ps of slew at TT against 60 ps (r53), and 42 pins of the top
  break the slew limit at SS (r25). The static drop (switch 0.444%, r46; slice 0.234%, r53; top
  1.388%, r25) is within the limits' present split of 1.0% for each partition and 1.5% for the top.
- Size of the RTL. The slice is 71,873 cells by the size check, within its bar of 72,000 but 1.5
  times the limits' figure of 48,000 (r30), which is not met. Its 19,446 registers are required
  state, and the kit's scan flop has only an inverted output, which puts an inverter behind every
  flop that drives a flop or a macro pin. The restructure took the pending pieces into place
  (-1,408 cells) and holds the byte and bank registers inverted (-1,023 against the same RTL held
  straight), while the registered steering and pair counters added 1,818 (r27).
- The RTL was frozen at commit e65ebef and changed since at commit 98fd0fb (the slice's clock gates
  inferred by synthesis) and by the slice's restructure (bank writer, read path, contexts' pair
  events, runs r27 and r28), which the specification's RTL freeze section lists with the reasons.
  The slice takes its freeze outline of 250.56 x 140.40 um from commit ff7e4d6 on.
- Mutant survivors (r32, r33, r39). The mutant check left two at each level at commit fdb612c, and
  `make mutant-proofs` proves each one equivalent (scripts/mutant_proofs/, 8 proofs). The top's two
  are the first stage of the second reset synchronizer never reset, with the test pins static, and
  the test enable of slice 3's station request gate stuck at 1, in two proofs (the station, and the
  slice's configuration path, which ignores the request word outside request cycles). The slice's
  two are bank 0 of group 3's SRAM write enable stuck at 1, proved by induction with invariants on
  the bank writer's own pending-slot assertions, and `source_row[0]` inverted in the wrap branch of
  bank 4 of group 0, proved on the specification's byte spacing, which an assertion in the bank
  writer now checks in every bench run (r39). With two tributaries on one FIFO the spacing fails and
  the second of these would write into another tributary's row, a case that no bench run can reach
  while that assertion stops it.
  Since the bank writer and reader changed, the slice's draw also leaves an inverted data position
  in the syndrome compare, which no word from the ports can reach (argued, r33).
- The late change (document Integration notes, section Late change) is not signed off. It covers
  direct and nested ODU0s and passes its function checks on the patched copy (bench, coverage and
  mutants at both levels, with its case S6, which fails on the frozen RTL, runs r35 and e02). S6 now
  ends direct and nested alarms after a good JC and checks the data that follows and the bits'
  clear by a read, and the slice's only survivor is the frozen design's bank write enable (e02). By
  the size check it adds 4.98% to the slice's cells (75,415 against 71,835), within the limit of 5% by
  11 cells, less than synthesis varies from run to run (f08). Its ECO
  has run only in the change's earlier form (5.13% by the size check) on a copy of the slice's
  global-route database of r30, before any slice was routed: 4,262 cells added (4.76% of 89,603),
  outline, pins and macros unchanged, setup -169.5 ps and hold -71.6 ps on global-route parasitics.
  The present form's ECO, its detailed route, stream, views and sign-off have not run on a routed
  slice, and neither have flat timing, the target checks and the scan shift of the changed
  design, which fail while the changed slice has no final database (signoff/pending). The four-state run passes on the patched RTL
  (f07).
- scripts/xprop/xprop_tb.sv keeps a configuration send task of its own beside the bench's, and
  place.tcl, cts.tcl and route.tcl each write the same block of timing reports.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only
lock,design,bench,coverage,mutants` for each level, takes `demux_slice` through synthesis,
floorplan, power grid and placement, runs `signoff run --early` on every level, and holds the placed
slice to the floorplan and scan targets with `scripts/check_floorplan.py`. Make runs three of these steps
at a time. CI's placement of the slice leaves out the global placer's timing- and routability-driven
passes and the setup repair after legalization (`PLACE_OPTIMIZE=0`), because its checks judge
constraints, macros, supplies and the floorplan rules, and that work took 27 of the global placement's
29 minutes and 8 of the legal placement's 12 (r36). The full flow keeps it, and the setting is kept in a
stamp, so a later full-flow make in the same build folder places the slice again. The placement's route estimate is a target of its own (`estimate-LEVEL`) that no stage runs.
On a clean clone with an empty home, `.ci/run` passed 10 of 10 steps in 12.7 minutes on a faster
machine beside one light proof run (ci13, commit 4ac1c22), in 12.0 minutes at commit 8fb74f1 (ci14), in 19.2 minutes at commit c0813a8 beside the switch's builds and sign-off runs (ci16), in 18.5 minutes at commit 6dc12e8 (ci17) and in 16.6 minutes at commit f645e87 beside the slice's detailed route (ci19), against the aim of 20 minutes, and in 38.3 minutes at commit 0dd5b24 with two sign-off jobs a step beside the slice's detailed route on a new machine (ci20), and in 22.0 minutes at commit 5dbf843 with two sign-off jobs a step beside the slice's detailed route (ci21), 16.7 minutes at commit 174ff2c (ci22), 14.7 minutes at commit 21538fe with the machine to itself (ci25), 15.1 minutes at commit 5b6c6d1 beside the slice's global route (ci26) and 14.9 minutes at commit ebc129d (ci27); on the
earlier machine it took 25.3 minutes loaded by other runs (ci12, load 20 to 28), 38.9 in ci11 and
70.7 in ci09. The top's function checks, whose mutant check ended 39 minutes after the step began, now set the
time, and the slice's flow took 36.6 (r36).

Single stages are `make synth-LEVEL`, `floorplan-LEVEL`, `pdn-LEVEL`, `global-LEVEL`, `place-LEVEL`,
`estimate-LEVEL` (the placement's route estimate, a report that no stage waits for), `cts-LEVEL`, `groute-LEVEL` (global routing), `route-LEVEL` (detailed routing), `repair-LEVEL` (repair on the routed database, routed again) and `final-LEVEL`
(database, DEF, netlist and GDS), and `views-LEVEL` for a partition's abstract and timing views;
results go to `build/flow/LEVEL/`. A stage is redone when the content of its inputs changes.
`DROUTE_END_ITER_LEVEL=N` sets the number of the last detailed routing round for one run (r14 used
1 for the slice, which gives two rounds, and 8 for the switch); every later make of that level or of
the top needs the same setting, or the routing stage runs again. `ROUTE_REPAIR_LEVELS="LEVEL ..."` names the levels that take the repair stage (all three by default). `VIEW_STAGE=5_cts`, or `VIEW_STAGE_LEVEL=5_cts` for one
partition, writes a partition's views for the top from its tree stage, as r21 did for the slice.
`make picture-routed-LEVEL` draws a routed level's stream. `make signoff` builds every level to its GDS, partitions
first, runs `signoff run` on each level, and then the project's own checks: flat timing in four
sessions (`make flat-timing-MODE_CORNER`), the target checks (`make targets-LEVEL`), the scan shift
through every chain (`make scan-shift-LEVEL`), the four-state simulation (`make xprop`) and the
proofs of the mutant survivors (`make mutant-proofs`).

`make handoff` builds every level to its final stage and collects its hand-off views in
`build/handoff/LEVEL`: stream, abstract, netlist, Liberty and SPEF for each corner, and the SDC of each
mode, which OpenSTA writes as plain constraints and which must read back in a plain `sta` session with
the same constraints and slack (`make handoff-sdc`, document Integration notes, section Views). The late change is an ECO: `make eco-tree` applies the
patches in eco/ to a copy of the committed tree in `build/eco/tree`, `make eco-bench` runs the
function checks of the changed RTL (bench, coverage and mutants) with its case S6, `make
eco-demux_slice` and `make eco-dmx_top` build the ECO on the frozen slice's final database, hold its
outline, pins and macros to the frozen ones (`make eco-unchanged`) and stream the top again, and
`make eco-signoff-LEVEL` runs the ECO's own sign-off configurations (document Integration notes, section
Late change). `make signoff` ends with these steps and the project's own checks of the changed design in
the copy: flat timing in four sessions with the patched top constraints (`make eco-flat-timing-MODE_CORNER`),
the target checks and the scan shift of the changed slice and the top (`make eco-targets-LEVEL`, `make
eco-scan-shift-LEVEL`) and the four-state run on the patched RTL (`make eco-xprop`).

Tools used where they are installed: the `signoff` command (the project's sign-off), Yosys with
read_slang, SymbiYosys with ABC's PDR and Yices (the mutant proofs), OpenROAD and OpenSTA, Verilator, Icarus
Verilog (four-state simulation), KLayout (GDS and layout pictures), Python 3.11 with NumPy
(reference model), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the project's SRAM models |
| model/ | Python reference model, bank-schedule analysis and case generator (`python3 -m model.cases`, `python3 -m model.banks`) |
| tests/cases/ | generated test cases read by the testbench |
| constraints/ | SDC of each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the floorplan settings of each level |
| designs/, signoff/ | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| doc/ | specification, interface, port budgets, floorplan, design review, integration notes |
| eco/ | the late change's patches to the frozen RTL, constraints and bench, and the design files of its modules for the ECO's synthesis |
| runs/ | run table and a record of each run that decided something |
