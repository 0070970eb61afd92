Floorplan
=========

Data flows from west to east at both levels, and the floorplan follows it. The four slices stand in
one column on the west of the top, all in orientation R0, with slice 0 at the north. The switch is a
tall rectangle east of the column and spans its full height. The top's own logic lives in strips
along the die edges and in the channels between the partitions.

Outlines
--------

Each partition's outline comes from its first synthesis. The cell area with scan flops, plus 15% for
the clock tree and timing repair, plus five hold buffers (BUFx2, 0.0729 um2) at every SRAM input, plus
taps and macros, is divided by the target utilization. Scan replaces each DFFHQNx1 (0.2916 um2) by an
SDFHx1 (0.3645 um2). Widths are rounded up to steps of 0.432 um and heights to steps of 2.16 um, so
that sites, rows and the M4 and M5 tracks line up across the levels. Each core stands 1.08 um inside
its outline.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``demux_slice``
     - ``slot_switch``
   * - Synthesized cells
     - 95,056
     - 12,928
   * - Flops
     - 18,745
     - 3,206
   * - Cell area at synthesis (um2)
     - 13,407.1
     - 1,782.0
   * - Scan flops (um2)
     - +1,366.5
     - +233.7
   * - Tree and repair, 15% (um2)
     - +2,216.0
     - +302.4
   * - Hold buffers at SRAM inputs (um2)
     - +338.3 (928 inputs)
     - +479.0 (1,314 inputs)
   * - Taps and end caps (um2)
     - +95
     - +108
   * - Macros (um2)
     - +1,974.8 (32)
     - +6,500.7 (18)
   * - Sum (um2)
     - 19,398
     - 9,406
   * - Target utilization
     - 52%
     - 50%
   * - Core area needed (um2)
     - 37,304
     - 18,812
   * - Outline (um)
     - 274.32 x 140.40
     - 34.992 x 581.04
   * - Core area (um2)
     - 37,623
     - 19,006
   * - Utilization at the outline
     - 51.6%
     - 49.5%

The slice is about twice as wide as tall (1.95). The switch height is fixed by the column of four
slices and three 6.48 um channels, so its width follows from its area, and one column of its macros,
16.72 um wide, fits in that width. The first synthesis gave the slice four times the planned 24,000
cells, and the bank writer alone has 49,580 of them, so the slice is 2.8 times the first estimate of
165 x 82 um.

The top's die was 335.232 x 600.48 um at the first outline and is 311.472 x 600.48 um at the freeze
outline. It has an 8.64 um strip on the west for the ingress stations, an 8.64 um channel between
the column and the switch, an 8.64 um strip on the east for the egress stations, a 17.28 um strip on
the north for the configuration decoder, the calendar generator, the reset synchronizer and the test
pins, and a 2.16 um strip on the south.

Outline for RTL freeze
----------------------

The outlines above come from the four-context synthesis. With two nested contexts the slice
synthesizes to 80,127 cells and 12,029.3 um2 (19,146 flops), and the same derivation gives a smaller
slice. The switch is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - ``demux_slice``, two contexts
   * - Cell area at synthesis (um2)
     - 12,029.3
   * - Scan flops (um2)
     - +1,395.7
   * - Tree and repair, 15% (um2)
     - +2,013.8
   * - Hold buffers at SRAM inputs, taps and macros (um2)
     - +2,408.1
   * - Sum (um2)
     - 17,846.9
   * - Core area needed at 52% (um2)
     - 34,321
   * - Outline, keeping the height of the bank block (um)
     - 250.56 x 140.40
   * - Utilization at that outline
     - 52.0%

The die is then 311.472 x 600.48 um, and the RTL is frozen with these outlines as its targets
(specification, section RTL freeze). The slice takes its freeze outline from run r30 on, after its
bank writer was restructured; at the larger outline of 274.32 x 140.40 um the old RTL did not route
clean (runs r21, r25 and r26). The restructured slice synthesizes to 71,873 cells by the size check
with 19,446 registers (run r30), within the derivation above, and placed at 46% of its core with
51% after the tree and its hold buffers.

Pins
----

Pins on the west and east edges are on M4, and pins on the north edge are on M5. Within a group the
pins follow the listed order from north to south, or from west to east, with buses from their most
significant bit.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Level
     - Edge
     - Pins
   * - slice
     - west
     - ``ingress_valid``, ``ingress_frame_start``, ``ingress_multiframe_start``, ``ingress_data``
   * - slice
     - east
     - ``egress_valid``, ``egress_calendar_start``, ``egress_data``
   * - slice, switch
     - north
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``calendar_sync``,
       ``calendar_commit``, ``config_request_*``, ``config_response_*``
   * - switch
     - west
     - ``switch_in0_*`` to ``switch_in3_*``, input k in band k
   * - switch
     - east
     - ``switch_out0_*`` to ``switch_out3_*``, output k in band k
   * - top
     - west
     - ``ingress0_*`` to ``ingress3_*``, group k beside slice k
   * - top
     - east
     - ``egress0_*`` to ``egress3_*``, group k beside band k of the switch
   * - top
     - north
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``config_in_*``,
       ``config_out_*``

Band k of the switch has the height of slice k and lies at the same height in the top, so the inputs
of band k face the egress pins of slice k across the 8.64 um channel.

Macros
------

Every macro keeps orientation R0, so its pins, all on its west edge on M4, face the logic west of it.
Macro rows follow the M4 tracks (steps of 0.048 um), so every macro pin lies on a track, and columns
follow the site grid.

In the slice the 32 banks form a block of four columns of eight in the east, 56.6 um wide, whose
rows stand 17.28 um apart over the core's height. The banks block M1 to M4, so the wires between the
bank writer, the further columns and the egress reader cross the block on M2 and M4 in the gaps
between rows and on M6 over them. Packed into 89.6 um, the block left those wires M6 alone, which
overflowed at global route (run r30). Each bank sits in the middle of its row, with 3.024 um above
and below it. With the banks at the bottom of their rows, the lowest row stood on the core's edge,
the wires of the two lowest rows shared the one gap above each, and global route overflowed on 102
edges there (run r37); centred, the full global route overflows on 75 edges spread over the block,
and 6 congestion markers are left after the route stage's repair (run r40). Bank k of group g sits in column k mod 4 and row 2g + k div 4,
so the eight banks of a group form a band of two rows, and the group's FIFOs and write schedule are
placed in the same band west of them. In the first arrangement (column g, row k) each group spanned
the block's full height, and its writer logic interleaved with the other groups' across the block
(runs r25 and r26). Each column has an 8.64 um channel on its west for pin access, hold buffers and
the bank input registers. The bank writer is placed west of the block, and the egress reader in a
12.96 um strip between the block and the east pins.

The switch has one macro column on its east side, with a 4.32 um strip east of it for the output
registers. Band k holds the four page macros of lane k. The pages of bands 1 and 2 are pushed away
from the boundary between those bands, and the two map macros sit stacked at that boundary, where
their outputs are nearest to all four bands. The input registers and the crossbar fill the 11.8 um
west of the column.

Keep-outs
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Keep-out
     - Rule
   * - Macro halo
     - No standard cell within 1.0 um of a macro.
   * - Late-change room
     - A 10.8 um strip west of the bank block, over its full height, is held to 50% density during
       global placement, so the ODU-AIS change on the bank-write path can be placed beside the bank
       writer.
   * - Top routing on M6
     - Over each partition, 28 of every 84 M6 tracks (one third) are blocked, in bands 1.792 um high
       every 5.376 um, and left to the top.
   * - Channels
     - Channels between macros are at most 12 um wide.

Partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9 carry power only.

Power grid
----------

Each partition has M1 and M2 rails on every row, M5 straps (0.12 um) and M6 straps (0.288 um,
5.376 um pitch) over the whole block, and its supply pins on the M6 straps. The M6 pitch is 84
tracks, so the straps stay clear of the bands kept for the top. The M5 straps are 2.7 um apart in the
slice and 5.4 um apart in the switch, whose vertical layers are the more congested, and one more pair
runs just outside the halo on each side of every macro column, since the rows stop at the halo. Each
strap crossing of a rail carries a via stack from M2 to M5 that takes M3 tracks, and a third of the
slice's router markers lay under its strap pairs (r25). The slice was built with 5.4 um as well, which
the drop limit of 1.0% allows, but its global route then overflowed 41,945 edges in the north-west
corner of the logic against 92 at 2.7 um on the same RTL and settings, for reasons not yet found
(r42), so the slice keeps 2.7 um. Over
every SRAM, M5 straps of 0.216 um cross the macro's M4 supply stripes and connect to them, 1.2 um
apart over the 64x21 banks and 2.4 um apart over the 128x64 pages, because a bank draws about four
times the current per area of a page. After routing, each M6 supply pin is cut into boxes of about
one strap pitch (5.336 um in the slice, 5.472 um in the switch) that cover the strap end to end. The
IR analysis of the top feeds a hardened block's current in at the middle of every pin box, and with
one box per strap all of a slice's current would enter on its centre line.

The top has M1 and M2 rails in its strips and channels, M7 straps (0.544 um, 10 um pitch) that land
on the partitions' M6 pins, and M8 and M9 straps under the flip-chip bumps, which the IR analysis
takes every 40 um for each rail as its sources. The M8 and M9 straps are 2 um wide, the kit's
maximum, and at least 1 um apart, as the kit requires between straps this wide. M9 straps come in
pairs every 20 um, and the bumps of each rail sit on every other pair. M8 pairs repeat every 8 um
with the ground strap 4 um above the power strap. Since the bump rows of a rail are 40 um apart and
those of the two rails 20 um apart, a strap of each rail then runs under every bump row of that
rail. The analysis feeds each bump into the grid at one point, and a bump between M8 straps would
drive its whole current along a few um of its M9 strap.

Static drop at the two levels adds, since a partition's grid is fed through the top's. The
requirement of at most 2.5% a rail is shared as 1.5% for the top, from the bumps to the partitions'
M6 pins, and 1.0% for each partition, from its pins to its cells. The analysis of each level
takes its own share as its limit, and the project's target check adds the two shares of every rail.
The split follows the drops of run r25 (top 1.388%, slice 0.523%, switch 0.970%, all on VSS), whose
largest sums stay below 2.5%.

Clock tree
----------

Each level has one clock, core_clk, from its clk pin. The register tree is built from the placed
database with clusters of at most 12 sinks within 25 um, a buffer at least every 40 um and balanced
levels, using BUFx12f and BUFx8 in LVT, with wires estimated on M5, where the tree is routed (M4 to
the top layer). Clock gates are nodes of the tree, and their gated branches are balanced against
the free ones.

On the switch, which is 35 um wide and 581 um tall, the tree builder left some registers up to
115 um from their leaf buffer, and fed some leaves over 100 um or more through long-wire repeaters,
so those leaves came up to 90 ps after the registers' mean. The switch therefore regroups its leaves
once the tree is built. A register more than 20 um from its leaf buffer moves to the nearest leaf
within 20 um that has fewer than 14 registers, or else to a new BUFx8 leaf beside it. Every leaf
buffer then joins a driver of the tree level that feeds most leaves, at most 16 leaves to a driver,
so that every leaf hangs at the same depth, and a repeater left without loads is removed. Leaves and
drivers are paired in order of distance over all pairs, and each driver then moves to the median of
its leaves' pins; two rounds of both precede the last pairing. Taking the leaves one by one, each to
the nearest driver with room, had filled the near drivers first and left the last leaves on drivers
up to 78 um away, and one such leaf clocked the input registers 91 ps after the reference register at
FF once routed (r41); with the pairing in order of distance the farthest leaf is 53 um from its
driver, and the routed port registers lie within 42.6 ps of the mean (r43). The slice keeps the
tree builder's leaves: with the switch's regrouping and clock gates its port registers spread from
74.6 ps ahead of the register mean to 39.6 ps after it on placement estimates, where the builder's
leaves hold them within 22.9 ps ahead and 23.5 ps after it (r52, both with the SRAM buffers below).

The tree builder feeds the clock gates through a tree of their own, a chain of delay buffers with
little wire. On the switch that chain matched the registers on placement estimates, but its gated
registers came out 60 to 80 ps ahead of the register mean once routed, since the register tree's
routed wires added more delay than the chain's, and the map's operation registers then missed hold
into the registers around them. After the leaves are regrouped, each of the switch's clock gates
therefore joins the register tree net whose latency plus the gated branch's own delay comes nearest
to the register mean, at a cost of 0.5 ps per um from the net's driver. A second pass corrects each
choice by the branch delay that the first one measured, and the feed buffers left without loads are
removed. Gated and free registers then share the upper tree and its routed wires. No SRAM is hung
on a net below a clock gate. The slice's clock gates keep the builder's branches.

The SRAM clock pins are taken off the clock net before the tree is built, since the tree builder
would otherwise put the SRAMs on a separate macro tree, clocked far from the registers that feed
them. Once the register tree exists, each SRAM clock pin joins the nearest tree net that feeds leaf
buffers, one buffer stage ahead of the registers around it. The SRAM is then clocked earlier than the
registers that drive its inputs, which adds hold margin at its inputs (the SRAM views ask for about
50 ps of hold) and setup margin on its read path. On the switch that hookup made the leaves below
each SRAM up to 100 ps late, since an SRAM clock pin loads its net with 25 fF, and on the slice the
routed egress port registers below such feeds came 114.0 ps after the mean (r49). Each SRAM clock pin
of the switch and of the slice therefore has a BUFx8 of its own, which joins the tree net whose
latency plus the buffer's delay comes nearest to 40 ps ahead of the register mean, and a second pass
corrects each choice by the delay that the first one measured.

At the top, the partitions' clock pins leave the net as well, since the tree builder balanced the
top's registers against the partitions' insertion delay and overshot. Each partition gets a trunk of
its own from a buffer at the clock port, down the west strip and along the channel above it, with a
BUFx8 repeater every 60 um. Delay buffers then go ahead of the register tree while any partition is
late, and ahead of each early trunk, until the partition's pin latency plus its own insertion delay
(midway between the minimum and maximum clock tree paths of its view) is within 15 ps of the mean
latency of the top's registers. Hold repair at the top may add as many buffers as the top has
instances.

After the tree, the constraints are read again, so the port budgets count from the mean clock
arrival of the registers at each corner. Hold is repaired at SS and FF with a margin of 10 ps, with
the HB delay cells allowed. The switch's and the slice's repairs at placement and after the tree
keep slew 40% below the limit and setup 30 ps above zero, since the switch's routed wires read up to
twice the slew that placement estimated, and the slice's routed wires read 320 pins over the slew
limit and setup -62.5 ps where global-route parasitics had read +0.1 ps (r49). The slice's repair on
global-route parasitics keeps the same slew margin, setup 30 ps and hold 10 ps above zero. The test
controls stay free in the flow so that shift paths are timed, but no hold check starts from them,
because every sign-off mode holds them constant.

Routing
-------

Global placement pads every cell by one site on both sides. The slice also keeps a free site on both
sides of each AO222x2 in every detailed placement (``placement_padding``): these seven-pin cells of
the bank writer's byte-select muxes carried 342 of the 629 violations that its detailed route left
while they abutted (r46). With the padding the route of 25 rounds leaves 2 (r49), but the middle
rounds' violations lie in the same region as before: 840 after round 7 against 854 without it. With
the SRAM clock buffers and the repair margins the route leaves none after 19 rounds (r52, r53).

Global routing uses a capacity adjustment of 0.15 on every routing layer and 15 extra rounds for
overflow; what is left passes to detailed routing. The slice repairs slew, setup and hold on
global-route parasitics (``groute_repair``), since the placement's estimate missed its long nets by
tens of picoseconds and 609 pins of slew (r37); the resizer routes the nets it changes again by
itself, and incremental routes that allow the remaining congestion take the nets that detailed
placement moves. The switch and the top repair nothing there, since the switch's hold repair spent
over an hour on its first endpoint. Fill and decap cells
go in before detailed routing, so the router sees their shapes. Detailed routing is a stage of its
own, which starts from the global route's database, and each level sets its number of rounds. The kit has no antenna rules, so no diodes are inserted; the antenna
check runs and reports nothing to repair.

A repair stage follows on the routed database, as an engineering change, for the levels that the
Makefile's ``ROUTE_REPAIR_LEVELS`` names; the others, and a level whose detailed route left
violations, pass their route on unchanged. It reads the constraints as after the tree on the route's
extracted parasitics and makes only local edits, so that the extracted wires around them still hold.
Cells on failing setup paths take SLVT up to a fifth of the level's cells, the driver of a net over
90% of the slew limit at SS takes the next stronger cell or a buffer beside it, and an input that
has less than 5 ps of hold slack at SS or FF, with the scan enable free, gets a delay cell beside it
when its setup slack pays for the cell. Only new and resized cells are legalized, only their nets are
routed again, and the guides of every other net are dropped, since the detailed router otherwise
routes every net that has guides again over its old wires. The stage stops without a database when
the new route misses setup by more than the one it started from. No level takes the stage yet. On
the switch the edits repaired on extracted parasitics, but the detailed route of the round rose to
about a million violations in its first pass and then crashed (run r34).

The final stage writes the database, DEF and a netlist without fill, decap and taps, and the GDS is streamed with KLayout from the DEF and the kit's cell
GDS, the partitions' GDS at the top. The kit's SRAM abstracts have no GDS, so they are left empty in
the stream.

Partition views
---------------

Each partition's timing views are written from its final database with extracted parasitics and
propagated clocks, one corner per session, and from constraints without a driving cell, which the
top times itself. The abstract blocks every layer the partition uses, except the M6 bands kept for
the top, which it opens one wire spacing wider on each side.
