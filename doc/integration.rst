Monterova-FRG integration guide
===============================

``frg_pool`` is delivered as one hardened block with its four workers inside.
You place eight of them on the router chip, one for each group of 16 egress
ports. This guide says what the chip must provide around the block. The ports
and registers are given in the interface specification (Monterova-FRG
interface), and the design in the design specification (Monterova-FRG design
specification).

Clocks
------

=========== ============ ========= =============================================================
Clock       Period       Edge      Notes
=========== ============ ========= =============================================================
``clk``     941 ps       south     core clock of the pool and the workers, 1.0625 GHz
``hclk``    4 ns         south     AHB-Lite clock, asynchronous to ``clk``
both        10 ns        south     scan shift at 100 MHz, ``scan_mode`` and ``scan_en`` high
=========== ============ ========= =============================================================

The block is timed with 28 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks, at the slow corner (0.63 V, 100 C) for setup and
at the slow and fast corners for hold. Your clock tree must keep its own
jitter and skew to the block's clock pins within those figures. The two
clocks need no phase relation, because every crossing inside the block is
synchronized.

The ports are timed against these budgets, which your logic outside the
block must meet:

=================== ===================== ==================================================
Ports               Budget outside         Meaning
=================== ===================== ==================================================
``in_*``            425 ps                 input delay after ``clk`` and output delay of
                                           ``in_ready``
``eg_*``            470 ps                 output delay of the egress and input delay of
                                           ``eg_credit``
``ahb_*``           1.6 ns                 input and output delay against ``hclk``
=================== ===================== ==================================================

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted at any time,
without a clock. Each is released inside the block through its own reset
synchronizer, so you may release it asynchronously. Hold ``rst_n`` for at
least 20 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles, with
the clock running. What each reset does alone, and what a transfer sees in
the first cycles after it, is given in the interface specification, section
Resets.

Before you assert ``rst_n``, drain the traffic manager's places of the
block, so that no beat is lost and no credit is in flight. The credit
counters come out of reset at 0, and ignore returned credits until software
loads them.

Credits
-------

Each port of ``eg_credit`` returns one 64-byte place to its port, one bit
and one cycle per place. After every ``rst_n``, software must:

1. write ``CREDIT_INIT`` with the number of places that the traffic manager
   holds for each port (at most 255);
2. write 1 to ``CREDIT_LOAD``.

The load takes effect once after each ``rst_n``, and ``STATUS`` bit 0 then
reads 1. No beat leaves before the load. A credit returned in the cycle of
the load is lost, so the traffic manager must be quiet until ``STATUS``
bit 0 reads 1. The sequence numbers, counters and credits follow the
interface specification, sections Ordering and sequence numbers and Credits.

Power
-----

============ ================================================= ==============================
Net          Feeds                                             State
============ ================================================= ==============================
``VDD``      the top, its memories, the clamps and sequencers  on while the chip runs
``VDD_FRAG`` the four workers                                  switched by the board
``VSS``      both, joined in metal inside the block            always connected
============ ================================================= ==============================

The block's bumps stand on a 50 um grid. Half of them are ``VSS``, one near
each worker's centre is ``VDD_FRAG``, and the rest are ``VDD``. The package
must bring ``VDD_FRAG`` to all four ``VDD_FRAG`` bumps of each block. The
block is signed off for a static drop of at most 3% on each net at 1.25 times
its peak power, of which 2.5% is spent inside the block's top level and 0.5%
inside a worker, measured from the bumps. The package and board drop comes on
top of that and is yours to budget.

Power sequence
~~~~~~~~~~~~~~

One rail feeds all four workers of a block, and the eight blocks of the chip
may share it. The rail may be off only while every worker on it is off.

1. Bring ``VDD`` up with ``rst_n`` asserted. ``VDD_FRAG`` may be on or off.
   After ``rst_n`` every worker reads ``STATE`` OFF, with its clamps on, its
   reset asserted and its clock stopped.
2. To use the workers, turn ``VDD_FRAG`` on and wait until it is within its
   tolerance. Then write ``WORKER_CTRL.POWER`` to 1 and ``ENABLE`` to 1 for
   each worker, and wait until ``STATE`` reads ON.
3. To turn the workers off, write ``POWER`` to 0 for each worker on the rail
   and wait until every one reads ``STATE`` OFF. Only then may the board turn
   ``VDD_FRAG`` off.

A worker that is off sends nothing, and its outputs are held at 0 by the
clamps, so the block works with ``VDD_FRAG`` off. This is the ``iso`` mode:
packets that need fragmentation then leave unchanged with ``eg_punt`` set,
and the traffic manager sends them to the punt path. Never write ``POWER`` to
1 while ``VDD_FRAG`` is off.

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

Chains 0 to 15 are the workers' (chain ``4*w+c`` is chain ``c`` of
``u_worker<w>``), chains 16 to 30 are on ``clk`` in the top and chain 31 is on
``hclk``. Shift at 100 MHz on both clocks. Every chain stays within one
clock domain and one power domain. In ``scan_mode`` the reset synchronizers
pass ``rst_n`` and ``hresetn`` straight through, the worker clamps are open,
the worker resets are released and the worker clocks run, so ``VDD_FRAG``
must be on during test. Tie ``scan_mode`` and ``scan_en`` to 0 in functional
operation.

Views
-----

``make worker-views`` builds the worker's LEF and Liberty views in
``build/frg_worker/views/``, and ``make pool-views`` builds the block's views
in ``build/frg_pool/views/``. The block's views are these.

=========== =============================== ======================================================
View        File                            Contents
=========== =============================== ======================================================
GDS         ``frg_pool.gds``                layout with the workers and memories merged in
LEF         ``frg_pool.lef``                outline, pins by edge, obstructions to M7, M8 and M9
                                            supply pins
Liberty     ``frg_pool_<corner>.lib``       timing model at the slow, typical and fast corners
Netlist     ``frg_pool.v``                  routed netlist with the workers as instances
SPEF        ``frg_pool_<corner>.spef``      extracted parasitics of the top level
SDC         ``frg_pool.sdc``                constraints by mode (``func``, ``iso``, ``shift``)
=========== =============================== ======================================================

The Liberty views are written without the driving cell of the clock port, so
that your own clock tree drives the block. If you run flat timing across the
block, read each level's netlist and SPEF, with the worker's parasitics on
each worker instance.
