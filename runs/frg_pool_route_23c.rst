Route 23c: the write port's bank choice clocked early
=====================================================

Route 23a rebuilt the top on route 23's worker with release 1.3's flow, as the reference for the
clock changes of this release. Of route 22's 200 worst register-to-register setup paths (the flow's
final timing), 175 started at one register, the write port's ``give_up_bank``, which feeds the
update of every commit entry and the bank choice of the slot memories. It sat on one of tap 4's
deepest leaves and launched at 397 ps, while its captures lay between 378 and 387 ps. Its own input
had 420 ps of setup slack.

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
