Route 23f: region taps sized again on the routed wires (not kept)
=================================================================

Route 23e met the setup aim at sign-off (+34.0 ps), but the flat clock report gave 60.8 ps of skew
over all registers of both levels, against the aim of 40 ps. The workers lay within 2 ps of each
other. The spread was at the top, between its region taps. Balanced on estimated wires in the tree
stage, the taps' registers lay within 13 ps of each other. On the sign-off's parasitics of the
final layout (flow timing at SS, no derate) their means were:

=========== ============= =========== ============= ==================================
Tap         Tree stage    Final       Change        Registers of the final layout (ps)
=========== ============= =========== ============= ==================================
tap 0       388.4 ps      392.6 ps    +4.2 ps       375.8 to 402.9
tap 1       394.9 ps      402.9 ps    +8.0 ps       390.4 to 410.9
tap 2       383.9 ps      380.8 ps    -3.1 ps       362.3 to 408.5
tap 3       395.3 ps      399.9 ps    +4.6 ps       388.5 to 406.1
tap 4       394.4 ps      410.0 ps    +15.6 ps      393.4 to 423.1
tap 5       386.7 ps      398.8 ps    +12.1 ps      386.5 to 407.4
tap 6       384.6 ps      391.8 ps    +7.2 ps       380.9 to 398.7
tap 7       382.6 ps      389.9 ps    +7.3 ps       374.5 to 403.8
=========== ============= =========== ============= ==================================

The final figures are the means over each tap's registers on leaf buffers and behind leaf gates,
weighted by their counts. Tap 4, whose commit registers launch the worst setup paths of route 23e,
came out latest.

Change tried
------------

The detailed route step of ``flow/frg_pool/route.tcl`` sized each region tap again on the extracted
wires, before its repair, for the mean arrival nearest to the mean over all taps, and routed the
taps' nets again. The sizes could move the early taps later but not the late ones earlier:

::

  route: clock_tap_2 375.8 ps to 381.0 ps as BUFx8_ASAP7_75t_L, taps' mean 388.2 ps
  route: clock_tap_4 401.7 ps to 401.7 ps as BUFx16f_ASAP7_75t_L, taps' mean 388.2 ps
  route: clock_tap_7 381.3 ps to 387.3 ps as BUFx8_ASAP7_75t_L, taps' mean 388.2 ps

Result
------

=================================== ============== ==============
Figure                              Route 23e      Route 23f
=================================== ============== ==============
Tap means after detailed routing    25.9 ps apart  20.7 ps apart
Flat setup before the ECO           +34.0 ps       +32.0 ps
Flat hold before the ECO            +1.9 / -0.4 ps -6.6 / -7.8 ps
Hold delay cells of the ECO         55             233
Setup of the final layout (flow)    +23.0 ps       +11.9 ps
=================================== ============== ==============

Flat hold is given for ``func`` and ``iso``. The spread fell by 5 ps, because the only lever
slowed the early taps, and the late tap stayed where it was. Hold paths from the later taps into
those taps lost the same amount, and the ECO padded 233 endpoints. The change was taken out, and
route 23 is route 23e's flow. Moving tap 4 earlier would need a delay cell fewer ahead of it; the
balance pass puts them in steps of about 27 ps, and that was not tried.
