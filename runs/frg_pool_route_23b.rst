Route 23b: leaf clock gates moved within their tap's tree (not kept)
====================================================================

Route 22's worst setup paths ran from the write port's ``give_up_bank`` into the commit's entry
registers, which sit behind leaf clock gates. At sign-off the path launched at 399 ps on tap 4's
deepest leaves and captured at 326 ps behind a gate one buffer below tap 7. The balance pass
equalizes the taps and the high gates, but not the leaf gates within a tap.

Of route 22's 200 worst register-to-register setup paths in the flow's own final timing, 175 started
at ``give_up_bank``. The flow's arrivals on route 22's final parasitics, without derate, were:

============ ================================== =======================================
Tap          Registers on leaf buffers (ps)     Registers behind leaf gates (ps)
============ ================================== =======================================
tap 1        381.1 to 403.6, mean 391.0         360.0 to 406.7, mean 381.9
tap 4        393.5 to 402.0, mean 396.3         381.1 to 400.5, mean 391.9
tap 5        378.0 to 390.2, mean 383.7         366.7 to 390.8, mean 382.5
tap 7        375.8 to 405.8, mean 393.6         377.8 to 403.9, mean 389.7
============ ================================== =======================================

Change tried
------------

After the tree was built, each leaf gate whose registers missed the mean arrival of its tap's other
registers by more than 5 ps was hung on the net of that tap's tree, within 40 um, whose arrival plus
the gate's own lag came nearest to that mean. 306 leaf gates moved. The same run also clocked
``give_up_bank`` two levels up its tree, which route 23c then tried alone.

Result
------

The tree stage (flow timing on estimated wires, SS, after repair) was worse on every count, so the
change was not routed:

========================================== ====================== ====================
Figure                                     Route 23a (no change)  Route 23b
========================================== ====================== ====================
Setup after the stage's repair             +40.3 ps               +20.1 ps
Tap registers, 1st to 99th percentile      372.6 to 395.9 ps      355.5 to 457.3 ps
Latest tap register                        405.2 ps               469.4 ps
========================================== ====================== ====================

Route 23a is the same stage without either change, on the same placement. The prediction from a
net's arrival missed by up to 80 ps: a gate that moved down to a leaf net took that net's slower
edge, which lengthened its own delay, and the extra load slowed the net's other registers. At the
tree stage the leaf gates lay within about 15 ps of their taps' registers already. The spread of
route 22 grows after the tree, on the routed clock wires, where moving a gate cannot be judged.
The change was taken out of ``flow/frg_pool/clock_structure.tcl``.
