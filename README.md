# Cuitzeo-DMX

Cuitzeo-DMX is the ODU4 demultiplexer and ODU0 slot switch of an OTN switch chip, in ASAP7 at
1.0625 GHz (941 ps). Four `demux_slice` partitions each take one aligned ODU4 at 128 bits a cycle,
separate its 80 tributary slots by GMP, rebuild ODU2s carried in eight slots and demultiplex them
again, and keep every ODU0 in a FIFO of three words in 32 single-port 64x21 banks. The
`slot_switch` partition is a time-space-time stage over 4 x 80 ODU0 slots with 18 128x64 macros.
`dmx_top` holds the pipeline stations, the calendar generator, the reset synchronizer and the
configuration decoder. The design is described in the specification (doc/specification.rst), its
ports and registers in the interface document (doc/interface.rst).

![demux_slice after placement](doc/images/demux_slice_placed.png)

The slice after placement (run r05, made by `make picture-demux_slice` from scripts/layout_boxes.py
and scripts/layout_picture.py): bank writer purple, front end green, configuration orange, egress
reader red, cells that synthesis left without a unit name blue, and the 32 banks dark grey in the
east with their pins facing the bank writer. doc/images/slot_switch_placed.png shows the switch in
its four bands with the two map macros at mid-height.

## Status

The design is not signed off, and no level has a whole `signoff run` yet. The first full pass took
both partitions through the clock tree and global routing and into detailed routing (runs r08 and
r11); the top ran through placement on partition views from the clock tree stage, and its clock
tree failed (r12). Timing after the tree is far from met, and the switch does not route cleanly in
its outline, so the RTL is not frozen. What is open is listed under "Open items" below and in
signoff/pending.

## Targets and results

Runs are recorded in runs/ (runs.csv and one record per run); "commit" is the RTL, or for bench
figures the testbench, that the run used. Timing figures are at the SS corner (hold at FF) with 5%
OCV, 28 ps setup and 8 ps hold uncertainty, with scan flops in place and the SRAM views'
typical-only timing derated by 10%. Before the clock tree they use ideal clocks, and every figure
here rests on placement or global-route estimates, since no level is routed yet.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| placed setup slack, `demux_slice` | no worse than -47 ps at 941 ps | +2.7 ps | r05 | 709b978 |
| placed setup slack, `slot_switch` | no worse than -47 ps | +0.1 ps | r02 | d015fe5 |
| placed setup slack, `dmx_top` | no worse than -47 ps | +23.9 ps with no global-route overflow | r07 | 8cea900 |
| setup and hold after the clock tree, `demux_slice` | met | -198.0 ps setup, -69.3 ps hold, missed | r08 | 8cea900 |
| setup and hold after the clock tree, `slot_switch` | met | -107.0 ps setup, -3.2 ps hold, missed; -298.1 ps setup on global-route parasitics | r08, r11 | 8cea900 |
| clock tree, `dmx_top` | balanced with the partitions | failed: registers at 474 to 1,078 ps, hold repair stopped at -126 ps | r12 | 8cea900 |
| register clock latency at SS (p10 to p90, max) | ports within 47 ps of the mean | slice 382 to 407 ps, 425 ps (trial); switch 405 to 439 ps, 546 ps (trial) | r08 | 8cea900 |
| global-route overflow | none | slice 483 edges, switch 270 edges | r11 | 8cea900 |
| cells, `demux_slice` (NESTED_CONTEXTS = 2) | plan 24,000; sign-off size bar 72,000 | 80,127, over both | r05 | 709b978 |
| cells, `slot_switch` | plan 18,000 | 12,982 | r02 | d015fe5 |
| cells, `dmx_top` own | plan 10,000 | 3,705 | r06 | 8cea900 |
| SLVT share of cells | at most 28% | placed 5.8% slice, 8.5% switch, 1.5% top own | r10 | 8cea900 |
| utilization at the outline | slice 52%, switch 50% | placed 42.4% and 47.9%, after the tree 48% and 50%; the two-context outline at 52% is derived in doc/floorplan.rst | r10, r08 | 8cea900 |
| channels between partitions | at most 12 um | 8.64 um | r10 | 8cea900 |
| free M6 over the partitions | at least a third | 33.6% a slice, 33.4% the switch through the abstracts (31% before the bands opened one spacing wider) | r10 | 8cea900 |
| flat timing, placed | met | func SS +2.7 ps setup, FF hold -13.7 ps at the switch's SRAM inputs before hold repair | r10 | 8cea900 |
| scan chains | 8, 8 and 4 chains, shift through every chain | 44 chains pass on the placed databases (slice 7 x 2,382 and 2,378 flops) | r09 | 8cea900 |
| control outputs after reset, four-state | never unknown | none unknown in 1,478 cycles | r09 | 8cea900 |
| ingress words per cycle | at least 1.0 | 1.0 | ci02 | 82779bb |
| switch words per cycle | at least 4.0 | 4.0 | ci02 | 82779bb |
| valid words per cycle | model 3.7992 | 3.7992 | ci02 | 82779bb |
| line and branch coverage | 90% each | top 99.1%, 97.8%; slice 100%, 99.2%; switch 97.3%, 95.9% | ci02 | 82779bb |
| mutants caught | 85% of 30, 70% of 20 in control | top and switch 100%, 100%; slice 93.3%, 100% (two equivalent survivors) | f02, ci02 | 82779bb |
| testbench time, both runs | aim 40 s | 102 to 113 s, missed | f02 | 82779bb |
| bank write schedule | 3 pending pieces, 27 cycles | 3, 27 (`python3 -m model.banks`) | model | 52958e3 |

Not measured yet: routed timing, DRC and LVS, static IR drop (2.0% top, 0.5% per partition),
power, and every check of a whole `signoff run`, since no level has a final database. The floorplan
scripts keep a third of the M6 tracks over the partitions free by routing blockages, and
scripts/check_floorplan.py holds the placed slice to the floorplan settings in CI.

## Open items

- No level is routed and signed off. Detailed routing of the switch came down to 13 spacing
  violations on M4 and had not finished at the end of the first pass; the slice's router was killed
  for memory at 32.6 GB in its first round while the switch routed beside it (r11). The top's clock
  tree needs a balanced trunk for the partitions' clock pins (r12).
- Setup after the tree is not repaired: repair on global-route parasitics reroutes after every
  buffer and took hours (r11). The slice's pending-slot clock gate enables miss by about 200 ps, and
  most of the slice's 13,897 hold buffers sit on scan links between flops on different clock leaves.
- The switch overflows on M3 and M5 in its 35 um width (r11).
- The slice is 80,127 cells against the sign-off size bar of 72,000.
- The testbench takes about twice its 40 s aim.
- The RTL is not frozen; the outline that the utilization targets give is derived but not applied.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only
lock,design,bench,coverage,mutants` for each level, takes `demux_slice` through synthesis,
floorplan, power grid and placement, runs `signoff run --early` on every level, and holds the placed
slice to the floorplan and scan targets with `scripts/check_floorplan.py`.

Single stages are `make synth-LEVEL`, `floorplan-LEVEL`, `pdn-LEVEL`, `global-LEVEL`, `place-LEVEL`,
`cts-LEVEL`, `route-LEVEL` and `final-LEVEL` (database, DEF, netlist and GDS), and `views-LEVEL`
for a partition's abstract and timing views; results go to `build/flow/LEVEL/`. A stage is redone
when the content of its inputs changes. `make signoff` builds every level to its GDS, partitions
first, runs `signoff run` on each level, and then the project's own checks: flat timing in four
sessions (`make flat-timing-MODE_CORNER`), the target checks (`make targets-LEVEL`), the scan shift
through every chain (`make scan-shift-LEVEL`) and the four-state simulation (`make xprop`).

Tools used where they are installed: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog (four-state simulation), KLayout (GDS
and layout pictures), Python 3.11 with NumPy (reference model), and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the project's SRAM models |
| model/ | Python reference model, bank-schedule analysis and case generator (`python3 -m model.cases`, `python3 -m model.banks`) |
| tests/cases/ | generated test cases read by the testbench |
| constraints/ | SDC of each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the floorplan settings of each level |
| designs/, signoff/ | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| doc/ | specification, interface, port budgets, floorplan, design review |
| runs/ | run table and a record of each run that decided something |
