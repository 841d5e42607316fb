Worker, static IR drop
======================

The third sign-off run passed timing, clocks, routing, DRC and the gate-level runs, and failed only the
drop, which the plan limits to 0.4% for the worker::

  fail drop/VDD: 0.62171 % (at most 0.4), 4.35 mV at u_staging.g_lane[1].u_rf.u_rf (41.74, 40.704)
  fail drop/VSS: 0.49186 % (at most 0.4), 3.44 mV at u_staging.g_lane[1].u_rf.u_rf (41.74, 40.32)

The worst point lies in the middle of a staging memory. Each memory draws its current from 281 um2, and
its M4 rails reached the M6 straps only through M5 straps at the core's pitch of 2.16 um, so few vias
carried it. The memories now get M5 straps at 1.08 um, and the M6 straps stand at 4.608 um instead of
6.144 um. Each M6 strap still sits on one of the top's tracks and takes no other, which leaves 92% of
those tracks free (the check of the floorplan asks for 90%).

========================== =========== ===========
Figure                     Before      After
========================== =========== ===========
Drop, worst net            0.62%       0.28%
M5 strap pitch on memories 2.16 um     1.08 um
M6 strap pitch             6.144 um    4.608 um
Top's M6 tracks free       94%         92%
Power at the workload      40.7 mW     40.7 mW
========================== =========== ===========

The memories' power is the specification's 1.8 mW each added to what their Liberty states, and their
views are typical only, so the drop is an estimate.
