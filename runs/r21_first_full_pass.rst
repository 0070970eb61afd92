First full pass at 4478823: both partitions routed, the top routed on them, sign-off at every level
====================================================================================================

Every level went through the flow at the RTL of commit 4478823, which the later commits up to
172b3fa leave unchanged, with the route stage of commit f93fea9 (constraints read again after the
tree's parasitics are estimated). The partitions' tree databases are those of r20, built in folders
of their own and copied into the main build folder, whose recorded stage digests matched the
committed inputs; their global routes were made again since the route stage had changed. Round
limits: ``DROUTE_END_ITER_demux_slice=1`` (two rounds), ``DROUTE_END_ITER_slot_switch=8``,
``DROUTE_END_ITER_dmx_top=12``.

Switch
------

``make groute-slot_switch FLOW_THREADS=4``, ``make route-slot_switch FLOW_THREADS=8``, ``make
final-slot_switch views-slot_switch FLOW_THREADS=4``, then ``signoff run signoff/slot_switch.toml
-j 4`` beside the slice's detailed routing.

Global routing overflowed 404 edges (M3 136, M4 5, M5 262, M6 1) with 430,498 um of wire, and its
parasitics gave -126.1 ps of setup (``rst_n`` to a lane's crossbar slot register) and -84.1 ps of
hold. Detailed routing took 50 minutes at 8 threads, at a peak of 21.5 GB:

========  =====  =====  =====  ===  ===  ===  ===  ===  ===
Round     0      1      2      3    4    5    6    7    8
========  =====  =====  =====  ===  ===  ===  ===  ===  ===
Left      7,977  1,465  1,036  51   16   16   13   13   13
========  =====  =====  =====  ===  ===  ===  ===  ===  ===

The route has 380,451 um of wire and 242,027 vias. The 13 left are M4 spacing violations, each
between an SRAM's ``read_data[0]`` pin and the SRAM stacked below it: the pin lies 0.048 um above
the macro's lower edge (fakeram7_128x64's LEF), and the macro script stacks the pages and the maps
at a pitch equal to the macro height, so the pin's wire has no room from the neighbour's obstruction.
A gap between stacked macros is the fix; it needs the switch placed again.

::

    SIGNOFF FAIL slot_switch (not signed off): 23 passed; failed: record; open: routing, ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The run failed on ``record`` only, since its figures differ from those of r19 in runs/signoff.csv.
A second whole run with ``--record`` (``signoff run signoff/slot_switch.toml -j 4 --record``, from a
checkout of commit c5c2a81, whose RTL is that of 4478823, with the pending rows of r21) wrote the
figures to runs/signoff.csv and ended::

    SIGNOFF OPEN slot_switch (not signed off): 23 passed; open: routing, ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that failed is on the pending list; its figures equal those of the first run.

==============================  ============================  ============================
Figure                          r19                           r21
==============================  ============================  ============================
setup, func SS                  -172.6 ps, 586 endpoints      -131.4 ps, 472 endpoints
output setup, func SS                                         -57.7 ps, 11 of 550
hold, func FF                   -47.9 ps, 138 endpoints       -74.9 ps, 416 endpoints
routing violations              13                            13
slew over 0.32 ns at SS         228 pins, worst 0.524 ns      118 pins, worst 0.622 ns
port registers off the mean     up to 149.6 ps, 282 of 1,882  up to 121.9 ps, 286 of 1,883
static IR drop                  1.439% VDD, 1.423% VSS        VDD passes, 0.677% VSS
power at the workload           119.5 mW                      119.05 mW
wire                            433,986 um                    380,450 um
==============================  ============================  ============================

The denser grid brings the drop from 1.44% to 0.68%, still over 0.5%, worst at a clock buffer at
(21.276, 114.48) um. The worst setup path still runs from ``rst_n`` through its tree, to a lane's
output valid. The worst hold paths run from a lane's output register into the scan input of the next
lane's page row valid. LVS, DRC (3 of 3), equivalence, the RTL match, gate-level simulation,
crossings, power, bench, coverage and mutants pass.

Top
---

``make route-dmx_top VIEW_STAGE_demux_slice=5_cts FLOW_THREADS=6`` started the top on the switch's
final views and on the slice's views from its tree stage (r20 database, ``VIEW_STAGE_demux_slice``
of the Makefile), while the slice was still in detailed routing, since the slice's routing and the
top's flow would not both have fitted in this session one after the other. The top's synthesis is
that of this commit (3,708 cells).

The tree stage stitched 4 chains of 412, 412, 412 and 409 flops over 160 clock leaves and inserted
8,923 hold buffers; it left -21.9 ps of setup (``scan_in[26]`` into slice 3) and -29.0 ps of hold
(the switch's response to partition station 4). The register latencies at SS spread from 382.7 ps
to 922.2 ps. Global routing finished with no overflow and 178,538 um of wire, and its parasitics gave
-22.3 ps of setup (``config_in_data[31]`` into the decoder's ready register) and -14.0 ps of hold.

Slice
-----

``make groute-demux_slice FLOW_THREADS=4``, ``make route-demux_slice FLOW_THREADS=8
DROUTE_END_ITER_demux_slice=1``, ``make final-demux_slice`` with the same limit, then ``signoff run
signoff/demux_slice.toml -j 4 --record``.

Global routing overflowed 305 edges (M2 28, M3 3, M4 199, M5 41, M6 34) with 1,583,193 um of wire,
and its parasitics gave -353.2 ps of setup (a bank source register of group 2 to the write data of
another bank of the group) and -84.6 ps of hold (a bank's write data register into its SRAM). The
global-route setup figure of r20 (-294.2 ps) came from constraints read before the tree's parasitics
were estimated.

Detailed routing ran alone at 8 threads for 2 hours 51 minutes, at a peak of 44.4 GB of the
machine's 47; the top's router, started beside it, was killed by the kernel for memory in its first
round and started again afterwards.

======  ===========  ==================================================
Round   Violations   Note
======  ===========  ==================================================
0       132,095      83 minutes, 41.7 GB
1       61,113       88 minutes, 44.4 GB; 1,350,205 um of wire, 1,739,327 vias
======  ===========  ==================================================

Against r14 (85,960 and 28,849 on the grid before commit 35c2b95 and the RTL before the decoded lane
codes) both rounds left more, although global routing overflowed fewer edges (305 against 483). Of
the 41,743 markers in the router's report (metal spacing, end-of-line keep-out and shorts each capped
at 10,000), 14,501 lie on M2, 13,199 on M3 and 8,811 on M4, and 9,824 involve a supply net. By x
they spread over the whole standard-cell area (under 2,000 in each 25 um column east of x = 200 um,
beside the banks, and 4,000 to 7,000 in each column from x = 25 to 200 um), so the cause is the
density of the logic area for the lowest layers, not the bank pins alone. What the next placement
of the slice can change, judged at global route before detailed routing: a global-route adjustment
nearer the real track use than 0.15, a placement density below 0.65 on a core that is 42% used,
and the via stacks from the M2 rails to the M5 straps every 2.7 um, which the denser grid added.

Slice sign-off
--------------

The slice's whole run (``signoff run signoff/demux_slice.toml -j 4 --record``, from a checkout of
commit c5c2a81, whose RTL is that of 4478823) took 2 hours 21 minutes beside the top's routing and
ended::

    SIGNOFF FAIL demux_slice (not signed off): 19 passed; failed: gatesim; open: size, routing, ir,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

``gatesim`` failed only because its pending row was still listed: every gate-level run passed, so
the row is removed. The figures went to runs/signoff.csv.

==================  ======  ================================================================
Check               Result  Figure
==================  ======  ================================================================
size                open    72,674 cells against 72,000
equiv               pass    the final netlist equals the synthesized one
gatesim             pass    every run on both netlists (failed on the stale pending row only)
lvs                 open    1,597 shorts, VDD to VSS among them (1,473 in r15)
routing             open    4 of 35 rules clean; 12,190 end-of-line keep-out markers on M2, 8,091
                            on M4, 5,391 on M3, 2,008 cut spacing on V3, 313 cut shorts on V2
drc                 open    3 of 17 items pass; M4 bends 1,107, M4 spacing 1,075 and 832, M5
                            spacing 196, beyond the rules that stock blocks break
electrical          open    2,632 pins over the slew limit at SS, worst 1.207 ns; 1 over the
                            capacitance limit at FF
slack               open    func SS setup -360.0 ps (2,232 of 40,440 endpoints, a FIFO fill row
                            register to a bank's address register; -500.6 ps in r15), output
                            setup -12.2 ps, hold -78.9 ps at FF (193 endpoints, a bank's write
                            data register into its SRAM; -175.2 ps in r15)
clocks              open    port registers up to 50.1 ps from the mean against 47 ps (23 of 332;
                            207.5 ps in r15), clock slew 153 ps at TT at 140 pins
ir                  open    VDD passes, VSS 0.522% against 0.5% (1.80% in r15)
power               pass    157.19 mW at the workload
mutants             pass    the survivor is that of ci04 and ci05
others              pass    lock, design, structure, placement, grid, crossings, macros, bench,
                            coverage, parasitics, corners, exceptions, constrained, sdc, rtl, goals
==================  ======  ================================================================

Top routing
-----------

The top's detailed routing (``make route-dmx_top`` as above, 6 threads, at a lower priority beside
the slice's sign-off run and the CI trial ci05) took 2 hours 6 minutes at a peak of 8.9 GB and ended
clean:

========  =====  ===  ===  ===  ===  ===  ===  ===
Round     0      1    2    3    4    5    6    7
========  =====  ===  ===  ===  ===  ===  ===  ===
Left      1,483  456  311  4    2    1    1    0
========  =====  ===  ===  ===  ===  ===  ===  ===

The route has 159,873 um of wire and 89,990 vias. ``make final-dmx_top`` with the same settings
wrote the top's database, netlist and stream, which holds the partitions' streams of this run. The
slice's views from its final database (the same views.tcl, one corner a session, written to a
scratch folder while the top routed) were then put in the slice's build folder with their stage
digest, so that the top's sign-off reads the final views; the top itself was built on the slice's
tree-stage views. doc/images/dmx_top_routed.png is drawn from this stream (scripts/gds_picture.py,
560 x 1080).

Top sign-off
------------

``signoff run signoff/dmx_top.toml -j 8 --record`` from the checkout of commit c5c2a81, with the
partitions' final views and streams of this run. The checks that had ended when this record was
written (the mutants passed after 50 minutes, 2,979 s; LVS and DRC were still running 55 minutes in):

==================  ======  ================================================================
Check               Result  Figure
==================  ======  ================================================================
size                pass
equiv, rtl          pass
gatesim             pass    every run on both netlists
routing             pass    6 of 6
macros              pass    11 of 11, the five hardened partitions among them
electrical          fail    40 pins over the slew limit at SS, worst 0.679 ns at a partition
                            station's response data register, on the long response wires
slack               open    func SS setup -113.9 ps (4 of 4,510 endpoints, ``scan_in[25]`` into
                            slice 3's scan input on its 50 ps functional budget), hold -116.5 ps
                            at SS and -86.8 ps at FF (266 endpoints at FF, slice 1's response
                            data into its station), removal -84.0 ps in shift (``rst_n`` into
                            the second synchronizer's first stage)
clocks              fail    port registers up to 88.4 ps from the mean against 47 ps (251 of
                            1,117 at SS), clock slew 122 ps at TT at 10 pins
ir                  fail    VDD 3.10%, VSS 3.75% against 2.0%, at the switch (309.1, 293.5) um:
                            the switch, 35 um wide and drawing 119 mW, lands about three pairs
                            of the top's M7 straps at their 10 um pitch
others              pass    lock, parasitics, structure, corners, design, placement, grid,
                            crossings, constrained, exceptions, sdc, bench, power, coverage
==================  ======  ================================================================

``electrical``, ``clocks`` and ``ir`` fail rather than stand open because the top has no pending
rows for them yet; they are added with this record.

Flat timing
-----------

``make flat-timing-func_SS``, ``-func_FF``, ``-shift_SS`` and ``-shift_FF`` (scripts/flat_timing.tcl,
each level's final netlist and the SPEF of its sign-off run, each slice instance's SPEF read by its
path), two at a time at 2 threads, about 4 GB each. All four fail:

========  ==================  ==================  =============================================
Session   Setup WNS           Hold WNS            Worst hold path
========  ==================  ==================  =============================================
func SS   -360.0 ps           -200.9 ps           ``scan_in[33]`` into the switch's first scan flop
func FF                       -204.5 ps           the same
shift SS  +3,566.3 ps         -200.9 ps           the same
shift FF                      -204.5 ps           the same
========  ==================  ==================  =============================================

Setup is the slice's own worst path (as in its sign-off run). Hold at the top's scan inputs into the
switch misses by about 200 ps flat. The top's own run, which reads the switch through its timing
view, reports its worst hold (-116.5 ps) on another path; the flat run prints a clock skew of up to
444.6 ps between the top's station registers and the switch's lane registers they feed. Which part
of the difference the switch's view leaves out was not traced. The script reports 2,008 nets partly annotated, all across a partition
boundary, and no unannotated net.

Own target checks
-----------------

``make targets-demux_slice``, ``targets-slot_switch`` and ``targets-dmx_top`` on the final databases.
The first pass of the partitions' checks failed the IR target with "sign-off's ir check did not
run", since scripts/check_targets.py took only a passed or failed ir check and the sign-off runs
list it as open under its pending row; the script now reads an open check's figures as well, and the
partitions' checks were run again:

=================  ==================================  ==================================
Target             slice                               switch
=================  ==================================  ==================================
SLVT share         5.3% of 90,161 cells, pass          7.9% of 19,597 cells, pass
utilization        45.8% against 52%, pass             49.3% against 50%, pass
free M6            38.7%, pass                         69.0%, pass
pins, macros       pass                                pass
clock              insertion 411 ps, skew 214 ps, fail insertion 503 ps, skew 210 ps, fail
IR drop            VDD 0.319% pass, VSS 0.522% fail    VDD 0.415% pass, VSS 0.677% fail
=================  ==================================  ==================================

At the top the channel, free M6 (33.6% over each slice, 33.4% over the switch), pin and macro
targets pass. The clock target fails: register insertion runs from 603 to 1,135 ps over 82,055
registers of all levels (the switch's 3,224 at 915 to 1,135 ps, mean 1,008 ps, against the top's
own at a mean of 705 ps), and port register skew between levels reaches 459 ps at the switch's
outputs against 60 ps. Its IR target was not measured, since the top's sign-off report did not
exist yet.

Scan shift
----------

``make scan-shift-dmx_top`` (scripts/scan_shift/scan_shift.py on each level's final database, the
partitions first) passed at every level: the slice's 8 chains of 19,264 scan flops in all, the
switch's 8 chains of 3,206, and the top's 44 chains, which run through its own 1,645 scan flops and
the partitions' chains.
