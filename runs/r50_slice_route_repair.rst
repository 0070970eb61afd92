Slice: the repair stage on the routed database; top: repair at global route and a balanced tree
===============================================================================================

Run r50 started from r49's databases of the slice, which the machine still held (the build folder
of commit 0dd5b24: a detailed route of 25 rounds with 2 violations). Commit 479ff23 added the
repair sections below and lets a route with violations into the repair stage, whose route takes
every net again anyway; the stage ran as ``make repair-demux_slice FLOW_THREADS=8``.

A second router session on a routed database
---------------------------------------------

A scratch OpenROAD script (not committed) read r49's ``5_route.odb``, removed the wires of the two
nets of the router's last violations (``_054541_`` and ``_054527_``, which kept their guides) and
ran ``detailed_route`` at 4 threads. Pin access ran again among the old wires, the router logged

::

    [ERROR DRT-1231] Pin configuration.slot_fifo\[75\]$_DFFE_PP_/D does not have access point

and then went on with track assignment of every guide (534,946 vertical wires) and a round 0 over
the whole slice, at 18.5 GB after 10% of it, where the scratch run was stopped. The same script
with ``-no_pin_access`` did the same. A router session on a routed database so routes every net
again; the repair stage and the ECO's route therefore remove every signal wire and route the level
in full, and the last violations of a route are left to the rounds of the route that made them.

Port registers
--------------

A second scratch script on the same database (extracted with the kit's rules, SS) grouped the port
registers of the clocks check by their leaf buffer. The register mean was 418.9 ps; 76 leaves
clock port registers, and nine of them, 52 egress and reader registers at the east edge, arrive
late, in three groups under three feed buffers, each feed net also clocking srams:

==========================  ===========  =====  ===========  ===========  =============
feed                        feed output  srams  leaf inputs  leaves       registers
==========================  ===========  =====  ===========  ===========  =============
``clkbuf_6_43__f_clk_regs``  408.5 ps     2      468 ps       328 329 330  524 to 533 ps
``clkbuf_6_47__f_clk_regs``  407.6 ps     2      441 ps       308 309      487 to 492 ps
                                                              313 314
``clkbuf_6_63__f_clk_regs``  404.8 ps     3      431 ps       235 238      485 to 497 ps
==========================  ===========  =====  ===========  ===========  =============

The feed of the first group drives eight leaves and two bank clock pins: its wire to the leaves
at x 241 to 245 um took 60 ps, where the feed nets' own upper nets (a few loads, no srams) show
0.15 to 0.23 ps per um. An sram clock pin is 25 fF in the macro's Liberty view.

Repair stage
------------

A first run of the stage with the sections that it had at 0dd5b24 (stopped before its route, to
add the sections below) read, in ``reports/repair_summary.txt``:

=========  =========================  ==========  ==========  ===========
step       setup SS                   hold SS     hold FF     slew pins
=========  =========================  ==========  ==========  ===========
before     -62.5 ps (109 endpoints)   +10.4 ps    -6.0 ps     320
flavour    +10.7 ps (457 cells SLVT)  +10.4 ps    -6.0 ps     320
slew       +10.7 ps                   +10.4 ps    -6.0 ps     116
hold       +10.7 ps                   +10.4 ps    +4.6 ps     116
=========  =========================  ==========  ==========  ===========

The slew pass resized 246 drivers and put 11 buffers beside drivers; 116 pins stayed over, on
nets whose drivers were at their strongest.

The run of record, with commit 479ff23's sections:

- Late port leaves: all nine moved to the net ahead of their feed, at predicted arrivals of 417.4 to
  447.9 ps (the upper net's arrival, its wire rate times the distance, the leaf's delay and its
  wire), inside 418.9 +/- 42.1 ps.
- Clock slew: 2 leaf buffers to BUFx12f; the worst register clock pin read 76.6 ps at SS.
- Setup: 457 cells to SLVT, 5,252 of 90,108 cells SLVT; setup +10.4 ps, 0 endpoints below 0.
- Slew: 246 drivers resized, 11 buffers beside drivers and 26 buffers among loads over the limit;
  2 pins over after them. The timer no longer has extracted wires for the 26 nets, so this count
  is not a routed figure.
- Hold: the moved leaves made hold -80.6 ps at SS and -74.8 ps at FF; 219 delay cells (1 made
  smaller, 1 taken out for setup, 1 input left short) left +9.3 ps at SS and +4.6 ps at FF.
- 863 cells new, moved or of another master, 1,951 nets touched; every signal wire removed, the
  guides of the touched nets made again by the incremental global route.

Its detailed route, with a round limit of 30, took 3 h 13 min at a peak of 42.0 GB (8 threads). The
count after each round, the round's time and the memory after it:

=====  ==========  =======  ========
round  violations  minutes  memory
=====  ==========  =======  ========
0      97,757      37.5     37.1 GB
1      37,599      35.9     38.6 GB
2      33,924      28.1     37.2 GB
3      5,850       18.3     35.9 GB
4      2,753       8.0      35.0 GB
5      1,579       4.4      34.8 GB
6      931         3.1      34.3 GB
7      682         2.7      34.3 GB
8      497         3.1      34.3 GB
9      347         3.4      34.3 GB
10     241         4.4      33.5 GB
11     99          5.4      33.5 GB
12     64          3.0      33.3 GB
13-15  59          11.3     33.3 GB
16     2           17.3     34.3 GB
17-20  2           3.6      34.3 GB
21-29  1           3.0      34.3 GB
=====  ==========  =======  ========

The last is a metal spacing between net ``_064485_`` and VSS on M3 at x 63.5 um, y 59.4 um, in the
byte-select mux region, like r49's two (M3, to VSS and VDD, at x 69.0 um, y 53.5 um).

On the new route's extracted wires the stage read setup -202.4 ps at SS on 2 endpoints (r49's route:
-62.5 ps on 109), hold +16.6 ps at SS and -12.4 ps at FF (16 endpoints), and 39 pins over the slew
limit at SS (320). Its rule keeps a route that misses setup by more than the route it started from
aside, so it stopped with FLW-0076, wrote the route to ``repair_rejected.odb`` and left the slice's
final database at r49's. The two setup endpoints are registers of bank 4 and bank 0 of group 3,
each behind a wire-slew buffer (``reports/repair_setup.txt``):

- ``repair_wire_9`` (BUFx4) stood at x 63.3 um among its 18 loads, 80 um from its driver
  ``place11762`` (x 143.5 um), and took 388.7 ps from that driver's output;
- ``repair_wire_25`` stood beside its single load at x 183.0 um, 114 um from its driver
  ``place8377`` (x 69.1 um), whose wire loads it with 53.8 fF, and took 311.0 ps.

The wire's delay stays whole when the buffer stands at its far end, and the buffer then starts from
the slow slew that it was put there to mend. The hold misses lie below leaves that the repair moved
or strengthened, whose new wires it timed as ideal; the worst, from a pending piece of
``writer.g_fifo[38]`` into ``writer.g_group[2].g_bank[5].inverted_piece[6]``, has its capture clock
86 ps after its launch clock at FF. Commits ae46875 and 8ebb6a4 put such buffers halfway along the
wire, only at levels that ask for them (the slice), repair the slice's hold to 20 ps and strengthen
its leaves from 65 ps of clock slew at SS; that repair has not run.

Top to global route
-------------------

In a second checkout (a git worktree under /var/cache, its build folder holding copies of the
partitions' r49 abstracts and timing views) the top's stages ran from synthesis to the route stage at
4 threads, by their scripts in a plain shell loop (the Makefile's top stages would have rebuilt the
partitions there), beside the slice's detailed route. A whole build took about 7 minutes and 1.4 GB.

- With the route stage's repair on global-route parasitics (``groute_repair``, commit f67a234):
  setup +27.0 ps and hold 0.0 ps after 10 slew buffers, 1 resize and 59 hold buffers, against -34.7
  ps and -28.2 ps without it (r47, r49).
- A scratch script grouped the port registers' clock pins by leaf, as on the slice: 1,181 pins (the
  five partition pins among them), mean 661.6 ps on global-route parasitics, 281 outside 47.05 ps of
  it. The far leaves (the egress stations at x 305 um, y 27 um, and the north end at y 586 um) hang
  on paths that leave the root at the die's middle, run up to 130 um the other way and come back
  through three long-wire repeaters, 690 to 747 ps at their registers; the nearest arrive at 546 ps.
- Subtree balancing in the top's tree stage (commit 5dbf843), first with each round's latest
  register as the target and 15 ps counted per BUFx4: the rounds overshot and climbed, 769 buffers,
  registers from 769 to 1,061 ps. With the first latest register (681.1 ps on placement parasitics)
  as a fixed target and 25 ps a buffer (its delay at SS read from the chains, 24 to 27 ps): 153, 56,
  46 and 49 buffers in four rounds (worst deficit 111.3, then about 25 ps), registers from 646 to 773
  ps; the partitions' trunks took 2 to 15 delay buffers to meet the new register mean of 720.6 ps.
  The scratch script then found 3 port registers and the 5 partition pins outside the window on
  placement parasitics. The route stage met setup (+13.5 ps) and hold (0.0 ps) on global-route
  parasitics.

The top was not routed in this run: its detailed route (10.5 GB in r49) could not run beside the
slice's (41 GB) on the 47 GB machine.

Own checks of the switch
------------------------

On r49's final database of the switch, ``make scan-shift-slot_switch`` shifted through its 8 chains
(400 and 401 flops) and ``make targets-slot_switch`` met every target: SLVT 7.5%, utilization 49.7%,
free M6 68.5%, clock insertion 456 ps and skew 75 ps, IR drop 0.381% (VDD) and 0.452% (VSS).

Sign-off of the route kept aside
--------------------------------

To read that route with the sign-off's own checks, a second checkout at commit 5dbf843 (a git
worktree under /var/cache) took a hard-linked copy of the slice's build folder with
``repair_rejected.odb`` as its ``5_3_repair.odb``; ``make final-demux_slice views-demux_slice
FLOW_THREADS=8`` there ran only the final stage, stream and views, and ``signoff run
signoff/demux_slice.toml -j 8`` judged them (no lock there, so lock is not applicable). Beside it
the switch's repair stage ran again (below). After 46 minutes:

===========  ======  ==========================================================================
check        result  figures
===========  ======  ==========================================================================
lvs          pass    every item but the pending row's, which now finds nothing (no short)
drc          pass    every item but the pending row's: no marker beyond the rules that stock
                     blocks break, in the sampled windows
slack        open    setup -202.4 ps at SS on 2 endpoints (the two behind the far-end slew
                     buffers), -29.7 ps at TT on 1; hold -12.4 ps at FF on 16, both modes
electrical   open    39 pins over the slew limit at SS, 32 at TT, 29 at FF, worst 0.826 ns at
                     ``writer.load_gate_111/ENA``
clocks       open    clock slew within 60 ps at TT; port registers up to 64.0 ps from the mean at
                     SS (17 of 317, worst ``reader.egress_data[7]``) and 51.4 ps at TT (8), FF
                     within
ir           pass    0.30% on VDD, 0.78% on VSS
other        pass    size, structure, design, bench, placement, grid, equiv, coverage, macros,
                     crossings, rtl, gatesim, parasitics, corners, mutants, exceptions,
                     constrained, sdc, power
===========  ======  ==========================================================================

The run ended SIGNOFF FAIL after 66 minutes: routing open on the one M3 spacing to VSS at x 63.5
um, y 59.4 um; lvs and drc failed only on their pending rows, which find nothing on this route;
record failed because setup (-202.4 ps) and hold (-12.4 ps) differ from the figures recorded in
runs/signoff.csv, which this route kept aside does not replace; power read 161 mW. The egress registers left late are not
those of the nine moved leaves: the upper nets that took the moved leaves' long wires came out
slower, and with them the other leaves below them (not read further).

Switch
------

The repair stage's new sections changed the switch's inputs, so ``make final-slot_switch
views-slot_switch FLOW_THREADS=7`` ran its repair stage again (its first attempt was stopped when the
wire-slew step found 3 nets between the repair's target of 288 ps and the limit, and that step was
made a level's choice, commit 8ebb6a4). No leaf was late, no clock slew setting is given, and the
route repair, its detailed route (0 violations after 7 rounds), the final database, stream, netlist,
abstract and slow-corner view came out byte for byte as r49's, so r49's sign-off stands for it.
