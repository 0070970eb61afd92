Slot switch outline and first placement
=======================================

The switch was taken through synthesis, floorplan, power grid and placement at the outline derived
at 50% utilization, 34.992 x 581.04 um, with its 18 macros in one column on the east side.

Result
------

Placement met setup in the functional view before the clock tree, with ideal clocks.

::

    [INFO FLW-0040] scan chains of 401, 401, 401, 401, 401, 401, 401, 399 flops
    [INFO RSZ-0094] Found 441 endpoints with setup violations.
    Design area 9097 um^2 48% utilization.
    worst slack max 0.1
    tns max 0.0
    worst slack min 10.4

Congestion
----------

The placer's routability mode reported a weighted congestion of 1.774 and inflated the cell area by
126% while spreading. Two wider outlines were placed to see whether the switch needs more width for
the crossbar, which moves four 128-bit words between the bands.

==========  ===========  ==================  ==============================
Width (um)  Utilization  Placer congestion   Global router usage, overflow
==========  ===========  ==================  ==============================
34.992      47.9%        1.774               24.8%, 0
43.200      39.6%        1.600               not run
51.840      32.7%        1.378               13.2%, 0
==========  ===========  ==================  ==============================

The global router routes the 35 um switch with no overflow and 46% use of M3, the busiest layer, so
the placer's figure overstates the congestion of a narrow block. The derived outline stands, and the
flow now reports the global router's overflow after placement.

Not checked in this run: hold with a built clock tree, detailed routing, and the crossbar's wire delay
after extraction.
