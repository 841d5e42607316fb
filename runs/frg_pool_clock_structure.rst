Routes 17 and 18: a designed clock for the top
==============================================

Why
---

Release 1.0 (route 16) met setup at the top by 1.2 ps (``func``) and flat hold by 1.9 ps. Its
``clk`` tree was the builder's own from the south-edge pin: the top's registers were reached
484 ps after the pin at sign-off, with 43 ps of skew. The flat clock report
(``make clock-report``) of route 16 shows why. The path to a gated register ran through ten stages:
a ``BUFx12`` root, a ``BUFx4`` driving 30 fF with 104 ps of slew, two leaf buffers in series for
balance, a clock gate and three levels behind it. The workers' clock gates stood 41 to 50 um from
the west edge, beside their enable logic, so worker 3's clock crossed the spine to the south-east
corner. The large gates (257 to 533 registers) stood beside their enable logic too, while their
registers spanned the spine, and the trees behind them set the insertion delay.

The top also held 29,124 repair buffers. The buffer split (``make buffer-split``) shows that 21,298
of them came from setup rebuffering, 10,144 on the worker links.

Clock structure
---------------

The distribution is built by ``flow/frg_pool/clock_structure.tcl`` and described in the
specification, section Clocks and modes: three roots at the pin, a trunk up the channel to the
spine's centre line, west and east branches to eight region taps of equal sink count, the workers'
clock gates beside their pins fed over trunks of their own, and the tree builder's leaf level below
the taps only. Every clock gate of the spine is moved to its registers and copied for each group of
at most 24 registers within 30 um, and the builder takes the gates as leaf drivers. A balancing
pass then adds delay cells and picks tap and gate sizes to bring each region and each worker to
the latest region's mean arrival.

Attempts, judged at the tree stage on estimated wires (slow corner, derated, top registers), on the
placement of route 16 unless a row says otherwise:

===================================================== ================== ============================================
Tree                                                  Top registers (ps) What followed
===================================================== ================== ============================================
Route 16, builder's own                               496 to 536         the reference
Trunk, branches, eight taps on a grid; trees behind   312 to 390,        setup after the stage's repair -64 ps at the
the gates built first, gates copied for each 64       balanced 349 to    copies' enables: each gate, high in the
registers                                             398                tree, clocked its enable's check 150 ps
                                                                         before the registers launching it
Same, gates copied for each 24 registers and taken    310 to 363         setup +4.9 ps after repair; kept
as leaf drivers
Same, groups also held within 30 um                   299 to 345         the gates' mean arrivals had spread with
                                                                         their groups' span (13 registers over
                                                                         95 um); kept
Placement without the placer's own buffering (route   regions 238 to     the largest region took a level more, and
17's placement), taps on a grid                       1,107 sinks        the others waited for it
Taps over equal shares (589 or 590 sinks), route      319 to 368         kept: route 17
17's placement
Balance in two passes, route 17's placement           327 to 368, means  +10 ps on every region; not kept
                                                      12 ps apart
Gates copied for each 64 registers, no span limit,    374 to 461         for power (518 gates against 1,628); skew
as leaf drivers, route 17's placement                                    94 ps; not kept
Three roots instead of one, route 17's placement      at detailed route: kept: route 18
                                                      mean 365 against
                                                      385 (extracted)
===================================================== ================== ============================================

Placement
---------

Global placement kept the buffers of its own repair passes at 30% and 18% overflow, sized for a
placement that was not yet spread: 22,973 rebuffers were in the placed netlist of route 16, and the
placement stage's own repair added only 4,260. With ``-keep_resize_below_overflow 0`` the repairs
after placement insert the buffers on the spread placement: 12,193 for slew and length and 5,105
for setup, with setup at placement +32 ps against -59 ps. Routing the long nets (over 40 um) on M5
to M7 was tried at the same step and changed the slew repair by 2% (11,855 against 11,597 buffers),
so the layers were not set.

Results
-------

Route 17 is the first layout with the designed clock (commit ``d572920``), route 18 the final one
(commit ``3b5368a``). Route 17 was signed off once (``make signoff SIGNOFF_FLAGS=--record`` on the
development build), with the worker in the leaf-gate form that the worker record describes;
route 18 has the worker of release 1.0. Sign-off figures:

=============================== =================== =================== ===================
Figure                          Route 16            Route 17            Route 18
=============================== =================== =================== ===================
Verdict                         PASS (30 checks)    PASS (29 checks)    PASS (29 checks)
Setup, ``func`` / ``iso`` (SS)  +1.2 / +3.9 ps      +38.4 / +38.4 ps    +51.2 / +51.2 ps
Hold, ``func`` / ``iso`` /      +5.1 / +7.0 /       +5.6 / +7.1 /       +5.3 / +7.2 /
``shift`` (FF)                  +5.1 ps             +5.6 ps             +5.3 ps
Clock insertion, skew           484 ps, 43 ps       362 ps, 46 ps       353 ps, 40 ps
Port skew, clock slew           17.4 ps, 47.1 ps    20.6 ps, 46.6 ps    19.4 ps, 47.5 ps
Power                           124.8 mW            130.5 mW            128.5 mW
Worker                          17.22 mW, 169 ps    17.47 mW, 153 ps    17.22 mW, 169 ps
=============================== =================== =================== ===================

The figures are the sign-off command's: the insertion delay is its mean over the port registers
without derate, and the skew that of the top's own registers.

Flat clock report
~~~~~~~~~~~~~~~~~

``make clock-report`` times ``clk`` over both levels at SS in ``func`` with the sign-off parasitics
(latest rise, derated):

=============================== =================== ===================
Group                           Route 16            Route 18
=============================== =================== ===================
Top registers                   496 to 542 (mean    362 to 406 (mean
                                517)                381)
Worker registers                458 to 500          352 to 402
Top SRAMs                       562 to 585          381 to 418
All registers, skew             83.8 ps             54.6 ps
Registers and macros, skew      126.9 ps            68.8 ps
Credit of the ten worst paths   15.8 to 32.6 ps     17.9 to 35.2 ps
=============================== =================== ===================

Without the derate, route 18's top registers arrive at 345 to 387 ps (mean 362), the workers' at
335 to 383 ps, and all registers of both levels lie within 52.0 ps, 65.5 ps with the macros. In the
ten worst setup paths the launch and capture clocks part at the centre trunk, the east branch or
tap 4, and the credit of their common path is 17.9 to 35.2 ps. The release's aims were an
insertion of at most 350 ps and a skew of at most 30 ps. Route 18 reaches 353 ps and 40 ps at
sign-off over the top's registers, and 52 ps over both levels. Three different attempts stand
behind these figures: the designed trunk, branches and taps (route 17 and the tree-stage tries
before it), the clock gates as leaf drivers, and the trunks with roots of their own (route 18). What
limits them now is the leaf level: each tap's tree spreads its registers over 30 to 40 ps, which
the builder's skew bound of 30 ps does not narrow (a bound of 12 ps made the trees a level deeper
and the spread no smaller), and the regions' balance leaves their means within 14 ps.

Margins
~~~~~~~

Route 18 meets setup by 51.2 ps at the top's sign-off (``func`` and ``iso``), and flat timing
across both levels by 51.2 ps. Hold at FF is +5.3 ps (``func``, ``shift``) and +7.2 ps (``iso``) at
the top's sign-off, and +3.8 ps (``func``), +7.2 ps (``iso``) and +8.3 ps (``shift``) in flat timing
(``make flat-timing`` of the ``--record`` run). The release's aims were +15 ps of setup and +5 ps of
hold in every mode. The flat ``func`` hold misses the aim by 1.2 ps: the ECO delays every endpoint
that flat timing finds within 6 ps of a hold miss (15 on route 18), and the ECO's own extraction read
that endpoint 2 ps better than the sign-off parasitics do. The worst setup path runs from
``u_rob.u_write_port.give_up_bank`` to the address of the lane 0 data SRAM, and the commit decision
(``give_up_bank`` to ``u_rob.u_commit.m_first``) follows at +59.7 ps. No SLVT cell was needed, so
the threshold mix stays at 0% at both levels (``make check-top``).

Repair buffers
~~~~~~~~~~~~~~

``make buffer-split``, by repair step and by the largest groups:

=============================== ============ ============ ============
Buffers                         Route 16     Route 17     Route 18
=============================== ============ ============ ============
Setup rebuffering               21,298       6,086        6,295
Slew repair                     2,163        9,965        10,816
Length repair                   352          948          1,118
Hold, tree and route stages     3,295        2,144        3,656
Hold, ECO                       431          12           15
Ports and test controls         995          1,205        1,204
Remapped inverters              590          440          565
All repair buffers              29,124       20,800       23,669
Worker links                    10,144       7,021        7,874
Commit decision                 2,168        1,376        1,724
Ingress bus                     2,986        1,983        2,897
SRAM address and write data     2,708        1,722        1,864
Test controls (``scan_en``)     2,059        1,501        1,499
=============================== ============ ============ ============

The setup rebuffers fell by 15,000, because the placer no longer keeps the buffers of its early
passes. The slew repair after placement then buffers the long wires: the worker links' 5,793 slew
buffers hang off the writers' beat registers beside the workers and the dispatcher's receive data,
whose buses run 60 to 180 um to the write port and the workers. Route 18 has 1,500 more hold
buffers than route 17, 1,921 of them on the ingress bus: its west taps are the latest regions, so the
ingress registers capture later than the mean arrival from which the input budgets count.

Power
~~~~~

``make power-split`` at the sign-off workload, the top's own cells (the workers at their own runs'
power and the SRAMs at the specification's):

=============================== ============ ============ ============
Class (mW)                      Route 16     Route 17     Route 18
=============================== ============ ============ ============
Clock buffers and inverters     4.68         7.19         6.87
Clock gates                     0.17         2.11         2.03
Registers                       10.66        11.84        11.53
Combinational logic             2.14         2.18         2.35
Repair buffers                  12.04        11.06        10.47
SRAMs                           26.21        26.24        26.35
Four workers                    68.86        69.89        68.86
Total                           124.77       130.52       128.47
=============================== ============ ============ ============

The top's own cells draw 33.6 mW at the workload against 29.9 mW in route 16, so the total is
128.5 mW against 124.8 mW: the release's aim of a lower total is missed by 3.7 mW. The clock gates
cost it. Route 18 has 1,618 gates (402 in route 16), each with 2.27 fF on its clock pin switching every
cycle, and the buffers above them now drive those pins where route 16's gated trees were quiet
while their enables were low: the clock network draws 8.9 mW against 4.9 mW. Registers rose by
0.9 mW, because without the placer's early buffering they drive longer wires themselves (the
dispatcher's 512 ``head_data`` registers count 361 of ``SDFHx2`` to ``SDFHx4`` against 90), and
the repair buffers fell by 1.6 mW. Copying the gates for each 64 registers instead (518 gates) would
have taken back part of the clock power, but at the tree stage it raised the insertion to 374 to
461 ps and the skew to 94 ps, and the leaf-gate form of the worker, which cost 1.0 mW, was taken
out. A tree that keeps the gates' trees quiet and still meets the insertion aim was not found.

What failed or went unchecked
-----------------------------

- Power: 128.5 mW at the workload against 124.8 mW of route 16 (above).
- Clock aims: insertion 353 ps (aim 350 ps) and skew 40 ps at the top's registers, 52 ps over both
  levels (aim 30 ps).
- Flat hold in ``func``: +3.8 ps against the aim of +5 ps; the top's own sign-off gives +5.3 ps.
- The ``--record`` run was made on route 18 before the ECO gave the scan enables of workers 2 and 3
  buffers of their own, which the power-off check asked for. The figures of the final layout are
  those of the clean run (``frg_pool_clean_signoff.rst``), which the ``record`` check compares with
  this run's.
- Route 17's worker was the leaf-gate form, so its power and insertion are not route 18's.
- The tree-stage figures are estimates on placement wires; only the rows that name a route were
  routed and extracted.
