Monterova-FRG integration guide
===============================

``frg_pool`` is delivered as one hardened block with its four workers
inside. You place eight of them on the router chip, one for each group of 16
egress ports. Each block takes the parser's stream on its west edge, sends
egress to the traffic manager from its east edge and is programmed over
AHB-Lite on its south edge. Its four workers sit on their own rail,
``VDD_FRAG``, which the board may turn off. The ports and registers are
given in the interface specification (Monterova-FRG interface), and the
design in the design specification (Monterova-FRG design specification).
Figures name the run they come from, whose record is in ``runs/``.

Outline and pins
----------------

The block is 258.6 x 288.1 um (route 13 of the top). The workers stand in a
2x2 around a spine that runs from west to east, and each worker is
122.3 x 61.2 um. The block routes signals on M2 to M7 and carries its supply
mesh on M8 and M9, so your router must not cross it on any layer up to M9.

.. figure:: images/frg_worker_final.png

   Routed worker, its four staging memories along the north edge and its
   pins on the south edge (``make worker-picture-doc``, route 23)

=================================== ========== ========== ============================================
Group                               Edge       Layers     Place
=================================== ========== ========== ============================================
Ingress, ``in_*``, 526 pins         west       M4, M6     along the spine
Egress, ``eg_*``, 543 pins          east       M4, M6     along the spine
AHB-Lite, ``hclk``, ``hresetn``,    south      M5, M7     below the channel between the south workers
95 pins
``clk``, ``rst_n``, test, 68 pins   south      M5, M7     in the same span as the AHB-Lite pins
``VDD``, ``VDD_FRAG``, ``VSS``      top        M9         supply straps, see Power
=================================== ========== ========== ============================================

The south group of 163 pins shares about 11 um of edge, so bring the AHB-Lite
bus, the clocks, the resets and the test signals to the block from the south.
Each block decodes a 4 KB window (``ahb_haddr[11:0]``), so give each of the
eight blocks its own ``ahb_hsel``.

Power
-----

============ ================================================= ==============================
Net          Feeds                                             State
============ ================================================= ==============================
``VDD``      the top, its SRAMs, the clamps and the sequencers on while the chip runs
``VDD_FRAG`` the four workers                                  switched by the board
``VSS``      both, joined in metal inside the block            always connected
============ ================================================= ==============================

Both rails run at the same voltage, so the block has no level shifters. It
has no power switch either, because the board switches ``VDD_FRAG`` for all
four workers of a block at once. The eight blocks of the chip may share that
rail.

Bumps
~~~~~

The block was designed and signed off for bumps on a 50 um grid at the sites
below, counted from the block's lower-left corner in its own orientation.
Half of the sites are ``VSS``. Over each worker one site is ``VDD_FRAG``,
placed within 21.3 um of the worker's centre, and the other sites are
``VDD``.

=========== ========== ============ ========== ============ ==========
y \\ x (um)  29         79           129        179          229
=========== ========== ============ ========== ============ ==========
244         ``VSS``    ``VDD_FRAG`` ``VSS``    ``VDD_FRAG`` ``VSS``
194         ``VDD``    ``VSS``      ``VDD``    ``VSS``      ``VDD``
144         ``VSS``    ``VDD``      ``VSS``    ``VDD``      ``VSS``
94          ``VDD``    ``VSS``      ``VDD``    ``VSS``      ``VDD``
44          ``VSS``    ``VDD_FRAG`` ``VSS``    ``VDD_FRAG`` ``VSS``
=========== ========== ============ ========== ============ ==========

Place each block so that these sites fall on the chip's bump grid, and bring
all four ``VDD_FRAG`` bumps of every block to the switched rail. Under each
16 um pad the M9 straps of all three nets run side by side (1.6 um wide at an
8.1 um pitch, in the order ``VSS``, ``VDD``, ``VDD_FRAG``), so every pad
covers two straps of each net, and your pad must contact only those of its
own net. If the block cannot sit on this phase, its grid must be built again
for the phase it gets and the drop checked again, since the figures below
hold only for these sites.

Supply grid over the workers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M8 is the only layer that runs along a worker's long side, so over the
workers it carries two ``VDD_FRAG`` straps to each ``VSS`` strap (2 um wide
at a 9.6 um pitch), and over the spine ``VDD`` and ``VSS`` in turn (6.4 um
pitch). Over each worker M7 straps of ``VDD_FRAG`` and ``VSS`` every 2.7 um
join the worker's own M6 supply pins to M8. Inside the worker, ``VDD`` and
``VSS`` run on M6 straps at a 4.608 um pitch and M5 straps at 2.16 um, 1.08 um
over its memories. The top connects the worker's ``VDD`` pins to
``VDD_FRAG``.

M6 tracks over the workers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each worker routes its own signals up to M6 and leaves every third M6 track
(every 0.192 um) free for the top. Its M6 supply straps each take one of
those tracks, so 92% of the reserved tracks are free (runs, record of the
worker's static IR drop). The worker's height is an odd multiple of
0.096 um, so that the mirrored copies keep their free tracks on the top's
grid. The top's router may use the free tracks, and M7 between the workers'
M7 straps, for any of the top's nets. In the routed top most of that wiring
runs along the worker pin edges and belongs to the receive bus, which the
dispatcher drives to all four workers. None of these tracks is left for the
chip.

Drop figures
~~~~~~~~~~~~

The block is signed off for a static drop of 3% of each net at 1.25 times
its peak power, which is 2.4% at the peak power, measured from the bumps.
The worker takes 0.4% of that and the top 2.0%. The drop of your package
and board comes on top and is yours to budget.

=============== =============== =============== ==================== =========================
Net             Worker, limit   Top, limit      Both levels, limit   Worst point at the top
                0.4%            2.0%            2.4%
=============== =============== =============== ==================== =========================
``VDD``         n/a             1.31%           1.31%                ``clock_root_south`` at
                                                                     (133.2, 2.4) um
``VDD_FRAG``    0.28% (its      0.96%           1.25%                the pin of ``u_worker2``
                ``VDD``)                                             at (62.3, 31.4) um
``VSS``         0.29%           1.27%           1.56%                ``_070238_`` at
                                                                     (41.5, 187.4) um
=============== =============== =============== ==================== =========================

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on route 23
(the layouts of release 1.4): the worker's and the top's
sign-off ``ir`` checks, and ``make check-top`` for the sum over both levels.
The worker's worst points are ``memory_clock_2_buffer`` (``VDD``) and
``memory_clock_1_buffer`` (``VSS``). The top's ``VDD`` point is a clock
root beside the clock pin, and its ``VSS`` point a logic cell at the west end
of the spine. ``make pool-drop-maps`` draws the top's ``VDD`` and ``VSS`` maps
from the cell voltages of the top's sign-off.

.. figure:: images/drop_VDD.png

   Drop of ``VDD`` at the top, 0 to 2% (``make pool-drop-maps``, route 23)

.. figure:: images/drop_VSS.png

   Drop of ``VSS`` at the top, 0 to 2% (``make pool-drop-maps``, route 23)

The power behind these figures is 14.18 mW for each worker at its own
workload (worker sign-off with the macro power of the specification) and
115.5 mW for the block with its four workers (top sign-off of route 23). The
SRAM and register-file power in them is the specification's fixed figure for
each macro, so the drop and the power are estimates.

Clocks
------

=========== ============ =========== ============================================================
Clock       Period       Pin         Notes
=========== ============ =========== ============================================================
``clk``     941 ps       south       core clock of the top and the workers, 1.0625 GHz
``hclk``    4 ns         south       AHB-Lite clock, asynchronous to ``clk``
both        10 ns        south       scan shift at 100 MHz, ``scan_mode`` and ``scan_en`` high
=========== ============ =========== ============================================================

The block is timed with 28 ps of setup and 8 ps of hold uncertainty on both
clocks. Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at
the slow and fast corners, with 5% on-chip variation, and the SRAMs and
register files with 10%. The uncertainty is the margin for the jitter of the
clock that you deliver. The two clocks need no phase relation, because every
crossing inside the block is synchronized.

Inside the block, ``clk`` reaches the top's registers 367 ps after its pin at
the slow corner on their mean, and the worker's registers 181 ps after the
worker's clock pin, with 27 ps of skew (``clocks`` checks of the top's and the
worker's sign-off of route 23, ``make check-top``). Over both levels the
registers arrive within 57.9 ps of each other without derate, from 345.0 ps
after the pin (``make clock-report``). One register, the write port's
``give_up_bank``, is clocked at 317.7 ps on purpose, because it launches the
update of every commit entry, and the top's skew of 83 ps in its ``clocks``
check counts it. The clock slew at the registers is at most 42.8 ps, and the
registers on port paths lie within 29.7 ps of their mean arrival.
The tree is built from a designed trunk from the pin to the
spine's centre (the specification, section Clocks and modes). The Liberty
views are written with the trees propagated, so their arcs include these
delays. Balance your tree to the block's registers, because the port budgets
below count from that arrival.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted at any time.
Each is released inside the block through its own two-stage reset
synchronizer, so you may release it without regard to the clock. Hold
``rst_n`` low for at least 20 ``clk`` cycles and ``hresetn`` for at least 4
``hclk`` cycles, with the clock running. In ``scan_mode`` the synchronizers
pass the reset pins straight through. What each reset does alone, and what a
transfer sees in the first cycles after it, is given in the interface
specification, section Resets.

Before you assert ``rst_n``, drain the traffic manager's places of the
block, so that no beat is lost and no credit is in flight. The credit
counters come out of reset at 0 and ignore returned credits until software
loads them.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's own registers. The block assumes that every input is
driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives 5 fF.

=================================== ======= ================ ================= ===========================
Ports                               Clock   Input delay      Output delay      Modes
=================================== ======= ================ ================= ===========================
``in_*``                            clk     0 to 425 ps      0 to 425 ps       func, iso, shift
``eg_*``                            clk     0 to 470 ps      0 to 470 ps       func, iso, shift
``ahb_*``                           hclk    0 to 1.6 ns      0 to 1.6 ns       func, iso, shift
``scan_in``, ``scan_out`` 0 to 30   clk     0 to 300 ps      0 to 300 ps       every mode
``scan_in``, ``scan_out`` 31        hclk    0 to 300 ps      0 to 300 ps       every mode
=================================== ======= ================ ================= ===========================

The upper figure is the setup budget of your logic, and a lower figure of 0
means that your logic must meet hold with no help from the block. The resets
have no budget, because they are asserted asynchronously and released
through the block's synchronizers. With these budgets the block meets setup by 34.0 ps (``func``
and ``iso``) and hold by at least 6.6 ps in every mode (top sign-off of route 23, release 1.4). The
worst setup path lies inside the block, from the commit's entry flags to its message registers,
and the ports keep more than that. The inputs need hold buffers inside the block, because their minimum
budget of 0 ps counts from the mean arrival and the ingress registers sit in the latest region.

Software and board sequences
----------------------------

After ``rst_n`` every worker is off, with its clamps on, its reset asserted
and its clock stopped, and the block works with ``VDD_FRAG`` off. Packets that
need fragmentation then leave unchanged with ``eg_punt`` set, and the traffic
manager sends them to the punt path. The registers and bits that the
sequences use are these (the interface specification, section Registers,
gives the whole map).

==================== ========= ================================================================
Register             Address   Bits
==================== ========= ================================================================
``STATUS``           0x004     bit 0 credits loaded, bit 4+w worker w takes packets
``CREDIT_INIT``      0x010     bits 7:0 credits of each port, loaded by ``CREDIT_LOAD``
``CREDIT_LOAD``      0x014     write 1 to load the credit counters, once after each ``rst_n``
``WORKER_CTRL[w]``   0x020+4w  bit 0 ``ENABLE``, bit 1 ``POWER``, bit 2 ``RESET``
``WORKER_STATUS[w]`` 0x030+4w  bits 2:0 ``STATE`` (1 OFF, 2 STARTING, 3 ON, 4 DRAINING,
                               5 RESETTING), bit 4 ``IDLE``, bit 5 ``OPEN``
==================== ========= ================================================================

Start-up
~~~~~~~~

1. Bring ``VDD`` up with ``rst_n`` asserted. ``VDD_FRAG`` may be on or off.
2. Release ``rst_n`` and ``hresetn`` after their minimum lengths, with the
   clocks running. Write the port MTUs if they differ from 1,500.
3. Write ``CREDIT_INIT`` with the number of places that the traffic manager
   holds for each port (at most 255), then write 1 to ``CREDIT_LOAD``. Keep
   the traffic manager from returning credits until ``STATUS`` bit 0 reads 1,
   because a credit returned in the cycle of the load is lost. No beat
   leaves before the load.

Power-up of the workers
~~~~~~~~~~~~~~~~~~~~~~~

1. The board turns ``VDD_FRAG`` on, and software waits until the rail is
   within its tolerance.
2. For each worker, software writes ``WORKER_CTRL`` with ``POWER`` and
   ``ENABLE`` set (0x3).
3. Software polls ``WORKER_STATUS`` until ``STATE`` reads 3 (ON). The
   sequencer takes about 10 ``clk`` cycles. ``STATUS`` bit 4+w then reads 1.

Never set ``POWER`` while ``VDD_FRAG`` is off.

Power-down of the workers
~~~~~~~~~~~~~~~~~~~~~~~~~

1. For each worker on the rail, software writes ``WORKER_CTRL`` with
   ``POWER`` clear (0x0). Dispatch to the worker stops. Packets that need
   fragmentation go to the other workers that are on, or take the punt path
   when none is.
2. Software polls each worker until ``STATE`` reads 1 (OFF). The worker
   first finishes every packet that it holds (state DRAINING), and the
   sequencer then closes the clamps, asserts the reset and stops the clock.
3. Only when every worker on the rail reads OFF may the board turn
   ``VDD_FRAG`` off. Where the eight blocks share the rail, that means all 32
   workers.

Clearing ``ENABLE`` alone stops dispatch but leaves the worker on. Writing
``RESET`` in state ON drains the worker, resets it with its clock running and
returns it to ON, with the rail on.

Test
----

=================== ===================================================================
Port                Use
=================== ===================================================================
``scan_mode``       1 for the whole test, 0 in functional operation
``scan_en``         1 while shifting, 0 for capture and in functional operation
``scan_in[31:0]``   chain inputs
``scan_out[31:0]``  chain outputs
=================== ===================================================================

Every chain stays within one clock domain and one power domain. Shift at
100 MHz on both clocks with ``rst_n`` and ``hresetn`` high. In ``scan_mode``
the worker clamps are open, the worker resets are released and the worker
clocks run, so ``VDD_FRAG`` must be on during test. Tie ``scan_mode`` and
``scan_en`` to 0 in functional operation.

=========== ========== ============== ============================== =============================
Chains      Clock      Power domain   Flip-flops                     Path
=========== ========== ============== ============================== =============================
0 to 15     ``clk``    ``PD_FRAG``    1,206 each                     chain ``c`` of ``u_worker<w>``
                                                                     is chain ``4*w+c``, out
                                                                     through its clamp
16 to 30    ``clk``    ``PD_TOP``     952 to 955 each                top's own, stitched in the
                                                                     layout
31          ``hclk``   ``PD_TOP``     93                             ``hclk`` side of the AHB
                                                                     slave
=========== ========== ============== ============================== =============================

The lengths are those that the gate-level scan check traced in the routed
netlists (Gate-level checks, section Results). Only the four flip-flops of
the two reset synchronizers are on no chain.

Power intent
------------

The UPF of the block holds two domains on two supply sets. The worker has no
power intent of its own.

============ =================================================== ===============================
Domain       Elements                                            Supply
============ =================================================== ===============================
``PD_TOP``   everything but the workers, the clamps included     ``VDD``, ``VSS``, always on
``PD_FRAG``  ``u_worker0`` to ``u_worker3``                      ``VDD_FRAG``, ``VSS``, ON or OFF
============ =================================================== ===============================

Each worker's outputs are isolated in the parent with a clamp value of 0,
enabled low by ``worker_pass[w]`` and supplied from the always-on set. The
strategies map onto the ``AND2x2_ASAP7_75t_R`` cells that the RTL
instantiates, so no cell is inserted from the UPF. Both rails are stated at
0.70 V, and the level-shifter strategy is ``-no_shift``. ``make
pool-power-intent`` checks the placed netlist against the UPF, and ``make
pool-power-intent-cases`` shows the check rejecting a worker left out of
the switched domain, and an isolation placed in the worker or clamped to 1.

Views
-----

``make views`` builds every view of both levels into
``build/views/frg_worker/`` and ``build/views/frg_pool/``, and checks that
the ports of the netlist, the LEF and each Liberty view agree. It starts from
the routed databases, which ``make worker-final`` and ``make pool-final``
build from a clean checkout.

=========== ====================================== =========================================================
View        File                                   Contents
=========== ====================================== =========================================================
GDS         ``frg_pool.gds``                       layout with the cells and the workers merged in
LEF         ``frg_pool.lef``                       outline, pins, obstructions and the M9 supply pins
Liberty     ``frg_pool_<corner>.lib``              timing model at the slow, typical and fast corners
Netlist     ``frg_pool.v``                         routed netlist with the workers as instances
SPEF        ``frg_pool_<corner>.spef``             extracted parasitics of the top level
SDC         ``frg_pool_<mode>.sdc``                constraints of ``func``, ``iso`` and ``shift``
UPF         ``frg_pool.upf``                       power intent of the block and its workers
=========== ====================================== =========================================================

The worker's folder holds the same views under ``frg_worker``, with SDC for
``func`` and ``shift`` only. The Liberty views are written from constraints
without the driving cells of the inputs, so that your own drivers are timed
with them. The kit has one set of extraction rules, so the SPEF files of the
three corners hold the same parasitics. If you run flat timing across the
block, read each level's netlist and SPEF, with the worker's parasitics on
each worker instance, as ``make flat-timing`` does.

=================== ==========================================================================
Target              What it gives
=================== ==========================================================================
``make views``      every view of both levels, checked against each other
``make check-gate`` gate-level scan shift, four-state reset and worker power-off simulations
                    of the routed netlists (Gate-level checks)
``make signoff``    every level from a clean checkout to GDS, both sign-off runs, flat timing
                    and the project's own checks
=================== ==========================================================================

Estimates
---------

The SRAMs of the spine (``fakeram_256x128``, ``fakeram7_256x32``) and the
workers' register files (``fakeregfile_128x64``) are abstract views of the
kit. They have one timing view, which stands for every corner, so every path
through them is an estimate, timed with twice the derate. Their power is the
specification's fixed figure for each macro (3.0, 1.0 and 1.8 mW), so the
power and drop figures are estimates too. They have no layout, so the GDS
leaves them empty and the DRC of the block saw them as black boxes. Replace
them with the real memories before you close the chip.
