Floorplan check on a bad input
==============================

scripts/check_floorplan.py was run on the placed slice of run r05 and on a copy of it in which one
bank (``writer.g_group[0].g_bank[0]``) was mirrored to orientation MX and set from FIXED to PLACED
by a scratch OpenROAD script. The copy stands for a floorplan that turned a macro's pins away from
the bank writer.

::

    openroad -python -no_splash -exit scripts/check_floorplan.py demux_slice BAD.odb

===================================  ===============  ===============
Item                                 r05 as placed    mirrored bank
===================================  ===============  ===============
macros in R0, pins facing west       pass             FAIL
every macro fixed                    pass             FAIL
other 14 items                       pass             pass
exit status                          0                1
===================================  ===============  ===============

The check caught the bad input on both items that the change touched and passed the rest. Other
kinds of bad input (a pin on the wrong edge, a missing scan chain) were not tried.
