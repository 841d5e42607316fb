Route 23d: SRAMs clocked a level up the tree
============================================

Route 23c's top held 2,013 hold buffers, 650 of them on SRAM inputs (``make pool-hold-report``),
as at route 22. Its instances with the workers were 147,445, over the aim of 147,000. Each SRAM was
clocked from a buffer of its own, fed in parallel with the nearest leaf buffer that clocks
registers. At FF on the tree stage's estimate, the SRAMs were clocked 4 to 17 ps after the
registers that write them, and their inputs have a hold time of 50 ps in their views. The worker's
staging memories had the same cause (``frg_worker_route_23.rst``).

Change
------

As in the worker, each SRAM's buffer moves up the tree, a level at a time, until the SRAM is
clocked no later than the registers of its leaf at SS. Every SRAM went up one level, which put it
30 to 54 ps before those registers:

::

  cts: u_rob.u_desc_queue.g_par\[0\].u_ram.u_ram clocked at 336.6 ps, its leaf's registers at 386.1 ps
  cts: u_rob.u_slot_ram.g_bank\[0\].g_row\[0\].g_lane\[0\].u_ram.u_ram clocked at 350.8 ps, its leaf's registers at 404.9 ps

Result
------

=================================== ============== ==============
Figure                              Route 23c      Route 23d
=================================== ============== ==============
Setup after the tree stage's repair +53.0 ps       +5.5 ps
Flat setup before the ECO           +47.7 ps       +44.7 ps
Flat hold before the ECO            +2.2 / +2.4 ps -2.3 / -2.6 ps
Setup of the final layout (flow)    +42.7 ps       +27.9 ps
Hold delay cells of the ECO         2              19
Top hold buffers                    2,013          1,485
Top instances                       80,581         80,020
Instances with the workers          147,445        146,884
=================================== ============== ==============

The hold buffers fell by 528, and the instance aim was met. The level was too coarse, though: the
final layout's worst setup path ran into the address of a descriptor SRAM clocked 50 ps early
(+27.9 ps in the flow). The layout was not signed off. Route 23e sizes each SRAM's buffer after the
move, for the latest arrival that is still no later than the registers'.
