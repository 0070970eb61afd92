Top: placed and routed on the new partitions
============================================

Run r47 built the top from its floorplan on commit 491fb9a, with the top's reset release of run f04,
on the switch of r46 and the slice of r46 (``make final-dmx_top FLOW_THREADS=8`` in a second
checkout that held copies of both partitions' build folders).

A first build at 4 threads on the slice's views of its tree stage (``VIEW_STAGE_demux_slice=5_cts``)
read setup -26.1 ps and hold -34.0 ps on global-route parasitics and was killed by the kernel in its
detailed route, beside the slice's. The second, on the slice's final views:

==========================  ==================================
figure                      r47
==========================  ==================================
global-route overflow       none
setup on GR parasitics      -34.7 ps (TNS -34.7 ps)
hold on GR parasitics       -28.2 ps
detailed route              0 violations after 16 rounds (1,813 after the first)
==========================  ==================================

The worst hold path on global-route parasitics runs between partition stations' response data
registers. The final stage and stream were written. No sign-off run, flat timing, scan shift or
target check has judged this top, and the slice it holds carries 629 routing violations (r46).
