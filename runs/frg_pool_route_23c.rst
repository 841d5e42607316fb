Route 23c: the write port's bank choice clocked early
=====================================================

Route 23a rebuilt the top on route 23's worker with release 1.3's flow, as the reference for the
clock changes of this release. Of route 22's 200 worst register-to-register setup paths (the flow's
final timing), 175 started at one register, the write port's ``give_up_bank``, which feeds the
update of every commit entry and the bank choice of the slot memories. It sat on one of tap 4's
deepest leaves and launched at 397 ps, while its captures lay between 378 and 387 ps. Its own input
had 420 ps of setup slack.

The 200 paths split by their launch and capture clocks (the flow's final timing of route 22 at SS,
without derate; depth counts the cells from the tap to the register's clock pin):

=================================== ==================================== ======= ==================
Launch                              Capture                              Paths   Capture before
                                                                                 launch, mean
=================================== ==================================== ======= ==================
tap 4, depth 3, leaf buffer         tap 7, depth 2, behind a leaf gate   70      8.4 ps
tap 4, depth 3, leaf buffer         tap 4, depth 3, behind a leaf gate   57      5.5 ps
tap 4, depth 3, leaf buffer         tap 1, SRAM address                  24      n/a
tap 4, depth 3, leaf buffer         tap 4, depth 3, leaf buffer          15      -0.9 ps
tap 4, depth 3, leaf buffer         tap 5, depth 4, leaf buffer          12      12.1 ps
tap 4, depth 3, leaf buffer         tap 6, depth 3, leaf buffer          9       7.4 ps
tap 4, depth 3, leaf buffer         tap 7, depth 3                       7       -1.2 ps
tap 0 or 4, depth 3, leaf buffer    tap 2, depth 2, leaf buffer          4       3.2 ps
tap 4, depth 3, leaf buffer         tap 5 or 7, another depth            2       16.8 ps
=================================== ==================================== ======= ==================

Every path but two launched on a leaf buffer of tap 4 at depth 3. Without derate the captures lay
only 0 to 12 ps before the launch, so the skew within a tap was not what spent the margin. The 5%
derate of the sign-off, on 380 ps of insertion that only the trunk shares, and the one launching
register with 175 paths were (route 23b takes up the leaf gates).

Change
------

The tree stage (``flow/frg_pool/cts.tcl``) now hangs the clock pin of each register in
``clock_early_registers`` two levels up its tap's tree, after the balance. ``give_up_bank`` is the
only one:

::

  cts: u_rob.u_write_port.give_up_bank$_DFF_P_ clocked from clknet_1_1__f_clock_tap_4_net

It is clocked about 70 ps before the other registers at SS (316.4 ps derated in the flat clock
report, against 356.5 to 404.4 ps for the top's other registers). Hold repair pads its own input.
The flat clock report (``make clock-report``) lists it as the group of useful skew registers, apart
from the skew of all registers.

Result
------

Flow figures are the flow's own timing at SS, sign-off figures those of ``signoff run
signoff/frg_pool.toml --only parasitics,corners,slack,clocks,electrical`` on the development build.

=================================== ============== ==============
Figure                              Route 23a      Route 23c
=================================== ============== ==============
Setup after the tree stage's repair +40.3 ps       +53.0 ps
Setup after the route stage         +18.3 ps       +42.9 ps
Flat setup before the ECO           +34.5 ps       +47.7 ps
Flat hold before the ECO            +5.3 / +4.8 ps +2.2 / +2.4 ps
Setup of the final layout (flow)    +21.3 ps       +42.7 ps
Hold of the final layout (flow)     +8.0 ps        +7.8 ps
Sign-off setup (``func``, ``iso``)  not run        +47.7 ps
Sign-off hold, every mode           not run        +7.0 ps
=================================== ============== ==============

Flat hold is given for ``func`` and ``iso``. The sign-off's worst setup path of route 23c runs from
the commit's ``slot_q[32]`` to the address of a slot memory. Its instances (``make pool-instances``)
were 80,581 at the top and 147,445 with the workers, 445 over the aim of 147,000. The top held
2,013 hold buffers, 650 of them on SRAM inputs (``make pool-hold-report``), as many as at route 22.
The flat clock report gave 60.0 ps of skew over all registers of both levels, with the south workers
25 ps before the north ones. Routes 23d and 23e took these up.
