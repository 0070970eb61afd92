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

Runs are recorded in runs/ (runs.csv and one record per run); "commit" is the RTL the run used.
Timing figures are at the SS corner with 5% OCV, 28 ps setup uncertainty and ideal clocks, after
placement, with scan flops in place and the SRAM views' typical-only timing derated by 10%, so they
are estimates until the clock tree and routing exist.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| placed setup slack, `demux_slice` | no worse than -47 ps at 941 ps | +2.7 ps | r05 | 709b978 |
| placed setup slack, `slot_switch` | no worse than -47 ps | +0.1 ps | r02 | d015fe5 |
| placed setup slack, `dmx_top` | no worse than -47 ps | +23.9 ps with no global-route overflow (-236.8 ps in r04 before the egress valid change) | r07 | 8cea900 |
| cells, `demux_slice` (NESTED_CONTEXTS = 2) | plan 24,000; sign-off size bar 72,000 | 80,127, over both | r05 | 709b978 |
| cells, `slot_switch` | plan 18,000 | 12,982 | r02 | d015fe5 |
| cells, `dmx_top` own | plan 10,000 | 3,705 | r06 | 8cea900 |
| SLVT share of cells | at most 28% | at synthesis 10.6% slice, 16.4% switch, 2% top own; not measured after repair | r05, r07 | 709b978, 8cea900 |
| utilization at the outline | slice 52%, switch 50% | derived at 51.6% and 49.5% (outlines 274.32 x 140.40 um and 34.992 x 581.04 um); the two-context slice places at 42.4% in that outline | r01, r02, r05 | see doc/floorplan.rst |
| ingress words per cycle | at least 1.0 | 1.0 | f01 | dd9e11b |
| switch words per cycle | at least 4.0 | 4.0 | f01 | dd9e11b |
| valid words per cycle | model 3.7992 | 3.7996 | f01 | dd9e11b |
| line and branch coverage | 90% each | 98.7%, 97.7% | f01 | dd9e11b |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 (7 survivors unanswered) | f01 | dd9e11b |
| testbench time, both runs | aim 40 s | 85 s, missed | f01 | dd9e11b |
| bank write schedule | 3 pending pieces, 27 cycles | 3, 27 (`python3 -m model.banks`) | model | 52958e3 |

Not measured yet: hold, clock insertion and skew, routing, DRC and LVS, static IR drop (2.0% top,
0.5% per partition), channel widths as built and the free share of M6 over the partitions. The
floorplan scripts set the channels to 8.64 um and keep a third of the M6 tracks over the partitions
free by routing blockages, and
scripts/check_floorplan.py holds the placed slice to these settings in CI.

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
