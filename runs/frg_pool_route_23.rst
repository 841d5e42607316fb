Route 23: both levels laid out again on release 1.3's RTL
=========================================================

Route 23 keeps the RTL, the constraints and the outlines of release 1.3 (route 22). It changes the
clock tree stages of both levels, each at a cause found in route 22's records. Its ``make signoff
SIGNOFF_FLAGS=--record`` on the development build renewed ``runs/signoff.csv``.

The layouts that decided something have records of their own:

============================== ===================================================== ==========
Record                         Change                                                Kept
============================== ===================================================== ==========
``frg_worker_route_23.rst``    worker chains ordered leaf by leaf after the tree,    yes
                               staging memories clocked no later than their
                               registers
``frg_pool_route_23b.rst``     leaf clock gates moved within their tap's tree        no
``frg_pool_route_23c.rst``     ``give_up_bank`` clocked two levels up its tree       yes
``frg_pool_route_23d.rst``     SRAMs clocked a level up the tree                     as 23e
``frg_pool_route_23f.rst``     region taps sized again on the routed wires           no
============================== ===================================================== ==========

Route 23e, the top of route 23, adds two changes to route 23d. Each SRAM's clock buffer takes the
size whose arrival comes latest without passing its leaf's registers, which left every SRAM on a
``BUFx4`` 7 to 31 ps before those registers at SS. The balance pass tries one more delay cell where
its chain stopped early and keeps it when it comes nearer, which moved the south workers from 17 ps
early to within 2 ps of the north ones in the flat clock report.

Figures
-------

Sign-off figures come from ``make signoff SIGNOFF_FLAGS=--record`` on the development build; flat
figures from ``make flat-timing`` and ``make clock-report`` in the same run; instances from
``make pool-instances``; hold buffers of the top from ``make pool-hold-report`` and of the worker
from ``make worker-hold-report``.

=============================== ====================== ======================
Figure                          Route 22               Route 23
=============================== ====================== ======================
Top setup (``func``, ``iso``)   +5.2 ps                +34.0 ps
Top hold, every mode            +7.2 ps                +6.6 ps
Worker setup / hold             +54.6 / +11.4 ps       +51.7 / +12.2 ps
Flat setup (``func``, ``iso``)  +5.2 ps                +34.0 ps
Flat hold func / iso / shift    +6.2 / +5.2 / +9.0 ps  +6.6 / +6.0 / +9.6 ps
Power at the workload           117.3 mW               115.5 mW
Worker power                    14.57 mW               14.18 mW
Instances, top / worker         78,545 / 18,458        79,194 / 16,716
Instances with the workers      152,373                146,058
Worker hold buffers             2,231                  490
Top hold buffers                2,121                  1,621
Skew over all registers         51.5 ps                60.8 ps
Drop VDD / VDD_FRAG / VSS       1.32 / 1.25 / 1.63%    1.31 / 1.25 / 1.56%
=============================== ====================== ======================

Hold buffers of the top
-----------------------

``make pool-hold-report`` classes the hold repair's buffers by the endpoint of the chain's worst
path, and ``make buffer-split`` by the group of logic that drives them and the step that inserted
them (route 22's figures from its clean run's build):

================================== ============ ============
Class                              Route 22     Route 23
================================== ============ ============
Register endpoints, ``clk``        1,166        1,100
Scan hops, ``clk``                 211          150
SRAM inputs                        650          316
All hold repair buffers            2,027        1,566
Delay cells of the ECO             94           55
Ingress bus (hold repair)          812          712
SRAM address and write data        650          316
================================== ============ ============

The SRAM inputs were the class that the clock change moved: each SRAM is now clocked 7 to 31 ps
before the registers of its leaf at SS, against 4 to 17 ps after those that write it at FF. The
other classes moved with the new placement of the repair, not by a change of cause.

Clamp enables
-------------

The first ``make signoff SIGNOFF_FLAGS=--record`` of route 23e passed both sign-off runs, but the
gate-level power-off check failed before its simulation:

::

  netlist query: FAIL, the clamps of u_worker1 take their enable from 2 roots: [('_050691_', 'Y',
    '_017048_', 0), ('_050692_', 'Y', '_017049_', 1)]

The top's synthesis had built worker 1's enable (its sequencer's ``pass`` or ``scan_mode``) as an
OR for one clamp and as an AND of the inverted inputs, behind an inverter, for the other 265. A
``dont_touch`` on the ``worker_pass`` nets in the top's synthesis gave one driver a worker, but the
new netlist placed differently and missed setup by 25.0 ps in flat timing before the ECO, on the
enables of the ingress head gate's copies. That synthesis change was taken back. The top's ECO now
finds each worker's clamps whose enable comes from another root than most of them, drives them from
a cell of their own on the kept root, and removes what is left without loads:

::

  eco: 1 clamps of worker 1 move from _017048_ to _017049_
  eco: 1 clamps of worker 1 driven by eco_clamp_enable_0 (INVx6_ASAP7_75t_R)
  eco: max_length171920 (BUFx12f_ASAP7_75t_L) left without loads, removed
  eco: _050691_ (OR2x2_ASAP7_75t_L) left without loads, removed

The flow's final timing stayed at +23.0 ps of setup and +7.7 ps of hold, and ``make
check-poweroff-pool`` passed on the new layout. Route 23 is this layout.

Clock
-----

The top's ``clocks`` check gives 367 ps of mean insertion at SS, 29.7 ps of port skew and a clock
slew of 42.8 ps. Its skew figure of 82.6 ps counts ``give_up_bank``, which is clocked early on
purpose. ``make clock-report`` (flat, derated) gives:

::

  clock report: skew 60.8 ps top registers
  clock report: skew 29.0 ps u_worker0 registers
  clock report: insertion mean 402.7 ps u_worker0 registers
  clock report: insertion mean 400.8 ps u_worker1 registers
  clock report: insertion mean 402.3 ps u_worker2 registers
  clock report: insertion mean 400.8 ps u_worker3 registers
  clock report: insertion min 333.6 ps useful skew registers
  clock report: skew 60.8 ps all registers

The four workers now lie within 2 ps of each other (25 ps apart at route 23c). The top's registers
span 362.3 to 423.1 ps. Their region taps were balanced within 13 ps on estimated wires in the
tree stage, and routing moved them by -3 to +16 ps (``frg_pool_route_23f.rst``). Tap 4, which holds
the commit, came out latest.

Aims
----

================================== ================ ==================== ==========
Aim of release 1.4                 Route 22         Route 23             Met
================================== ================ ==================== ==========
Top and flat setup at least +30 ps +5.2 ps          +34.0 ps             yes
Worker setup at least +30 ps       +54.6 ps         +51.7 ps             yes
Hold at least +5 ps, every mode    +5.2 ps (flat)   +6.0 ps (flat iso)   yes
At most 1,000 worker hold buffers  2,231            490                  yes
At most 147,000 instances          152,373          146,058              yes
Skew at most 40 ps (flat, derated) 51.5 ps          60.8 ps              no
Power at most 117.3 mW             117.3 mW         115.5 mW             yes
================================== ================ ==================== ==========

The skew aim was missed after three attempts, each at a cause of its own: leaf gates moved within
their tap's tree (``frg_pool_route_23b.rst``), the balance pass's extra delay cell, which brought
the workers together, and the taps sized again on the routed wires (``frg_pool_route_23f.rst``).
The best figure is route 23c's 60.0 ps, with the south workers 25 ps early; route 23 gives 60.8 ps.
The spread left lies between the top's taps once routed. A delay cell fewer ahead of the latest tap
on the routed wires, in steps of 27 ps, was not tried.

