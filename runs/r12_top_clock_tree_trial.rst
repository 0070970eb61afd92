Top-level clock tree on partition views from the tree stage
===========================================================

To start the top before the partitions are routed, the partition views were written from their
clock tree databases (``make views-demux_slice views-slot_switch VIEW_STAGE=5_cts``, placement
parasitics, propagated clocks), and the top ran from floorplan to the clock tree
(``make route-dmx_top VIEW_STAGE=5_cts``). Views from that stage are estimates. The switch's SS view
gives a clock tree path of 326 ps (min) to 512 ps (max) from its clk pin.

The tree builder kept the partitions' clock pins on a macro tree of their own and balanced the top's
registers against the views' insertion delay, overshooting by far::

    register mean latency 942.5 ps at SS
      473.7         network latency g_partition[2].u_station.config_request_valid$_SDFF_PN0_/CLK
             1077.7 network latency g_egress[0].u_station.egress_data[46]$_DFF_P_/CLK

The top's registers came out 474 to 1,078 ps after the clock pin, the switch's clock pin at 386 ps.
Hold at the egress stations, which take the switch's outputs, missed by 200 ps, and hold repair
stopped at its buffer limit (RSZ-0060) after 3,962 buffers at -126 ps. The stage failed there.

The next attempt should treat the partitions as the SRAMs are treated: take their clock pins off the
net, build the top's register tree alone, and hang each partition on the tree net whose latency plus
the partition's own mean register latency (from its view) equals the top's register mean, adding a
delay chain ahead of the top's registers where the partition's own latency exceeds the top's tree.

A second trial, in a scratch script on the same placed top, took the partitions' clock pins off the
net, built the top's register tree alone, and put the partitions straight on the clock port's net.
The top's own registers then had a mean latency of 610 ps at SS, since its stations lie along all
four edges of a 600 um die, while the partitions' clock pins, on one unbuffered net, came out at 336
to 1,010 ps (u_slice0 336, u_switch 640, u_slice1 709, u_slice2 928, u_slice3 1,010). Seven
delay buffers at the register tree's root brought the top's mean to 1,131 ps, the partitions'
average pin latency plus their own mean latency (slice 395 ps, switch 421 ps), but hold into slice 3
still missed by 368 ps. The partitions need a balanced trunk of their own, with a latency of about
the top's register mean less their own mean latency (about 200 ps here), and the top's register tree
then needs no delay.
