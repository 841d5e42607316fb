Pool hold buffers and the clock tree
====================================

Route 13 placed 98,406 instances at the top, 14,677 of them hold buffers, with a clock insertion of
391 ps. This record classes those buffers by the paths that asked for them, finds the cause of each
class, and gives routes 14 and 15, which take all the fixes together. Every stage was judged at global
route before it was routed in detail. Route 15 differs from route 14 only by the order of the
``hclk`` scan chain's end (see Scan hops), and it is the layout of the clean sign-off run.

Classes
-------

``make pool-hold-report POOL_HOLD_STAGE=STAGE`` (``flow/frg_pool/hold_report.tcl``) takes the first
buffer of every chain that hold repair inserted, times the worst hold path through it at both
corners in ``func`` on the stage's own wires, and splits the slack into the buffers' delay, the clock
arrivals, the common-path credit and the hold time. The layout flow repairs only ``func``, and every
buffer of both routes was asked for at the fast corner. Scan hops are in the count because the scan
input's hold check stays timed in ``func``, and ``shift`` never needed a buffer of its own.

The class table is of the routed layouts, timed on the flow's extraction. "Margin without" is the
median hold slack of a class with its buffers' delay taken out.

================================== ========== ============== ========== ========== ============== =================
Class                              Route 13   Margin without Route 14   Route 15   Margin without Cause
================================== ========== ============== ========== ========== ============== =================
Scan hops (``SI``)                 7,369      +8.2 ps        378        364        +3.4 ps        chain order
Inputs to registers (no min delay) 3,033      -29.7 ps       1,636      2,747      -36.9 ps       port budget
SRAM inputs                        2,021      -29.4 ps       832        761        -13.0 ps       50 ps SRAM hold
Worker outputs through the clamps  1,203      +20.0 ps       1,766      1,676      +13.7 ps       tree estimate
Register to register               1,051      +14.5 ps       80         79         +11.3 ps       padding
``hclk`` side                      1          n/a            0          0
Flat-timing hold ECO               0                         106        3
Total                              14,677                    4,798      5,621
================================== ========== ============== ========== ========== ============== =================

The inserting stages of route 13 were the tree (7,816), global route (4,859) and route (2,002). In
route 15 they were the tree (2,664), route (2,954) and the ECO (3). The two runs of the same scripts
on nearly the same netlist (routes 14 and 15) differ by 1,100 buffers on the inputs, so a class's
count moves by about that much from run to run.

Causes and fixes
----------------

Scan hops. The chains were stitched by location before the tree was built, so 11,316 of the 14,415
hops joined flops on different leaves, whose arrivals differ by 27 ps on average. The tree stage
now orders each chain leaf by leaf after the tree is built (``flow/frg_pool/scan_order.tcl``). Each
chain keeps its flops, its ports and its end flops, and a synchronizer's two stages stay together.
Hops between leaves fell to 1,318 in route 15. In route 14 the ``hclk`` chain ended on a
synchronizer's second stage, which the pairing moved up behind its first stage, so that stage's
output drove both the next scan input and ``scan_out[31]``. Sign-off does not trace chains, and
route 14 passed it, but the gate-level scan check failed (chain 31 reaches 2 next stages). Route 15
keeps the first stage ahead of a last flop that is its second stage, and all 32 chains trace.

Padding. For any margin of 0 or more, the repair also pads every endpoint that it judges too narrow
(``RSZ-9495``: 3,057 endpoints at route 13's last repair), and it worked to a margin of 10 ps after
the tree and 5 ps at global route and route, on top of the 8 ps uncertainty. On average, route 13's buffered
paths of each class ended 28 to 53 ps over their requirement. The tree stage now repairs with no margin, and the
route stage gives the repair a margin just under 0, with 5 ps added to the hold uncertainty for that
repair alone, so that no endpoint is padded beyond it.

Global route. On global routes the clock nets read slower than once extracted, and the clamp paths
that global route repaired ended about 50 ps over on the routed layout. Global route now repairs
setup only. Its hold slack before route was -0.1 ps, and route repairs hold on extracted wires.

Worker views. The worker's timing views were written from an extraction that the timer never read,
so their clock insertion was 188 ps instead of 245 ps at the slow corner and their clock-to-output up
to 107 ps short. The views now read the extracted wires back before the model is written. Balanced
against 245 ps, the tree builder delayed the top's registers by 110 to 230 ps and missed setup by
72 ps on the routed layout. The worker's own tree therefore uses LVT buffers, as the top's does,
which brought its insertion to 147 to 191 ps at the slow corner (169 ps by sign-off, skew 17 ps),
and the worker's sign-off slack rose to +75.4 ps setup and +9.4 ps hold.

Cell choice. Hold repair may now take the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which
the flow's list of unused cells bars for every other step. Route 14's hold cells are 2,563 delay cells
and 2,129 buffers.

Classes that stand. Inputs without a minimum delay are timed from the mean register arrival, so each
needs the capture's 5% late derate, the 8 ps uncertainty and the hold time. The SRAMs' typical-only
view gives 50 ps of hold at every corner, and each SRAM is clocked one buffer after its registers for
the setup of its address. The worker outputs still carry 1,766 buffers that the tree stage inserted on
estimated wires, most of them 14 ps over on the routed layout. A trial that left every hold repair to
the route stage placed 2,155 hold buffers in all, with setup met, but left hold 0.2 ps short on the
flow's extraction, so route 14 keeps the tree stage's repair.

Worker
------

The worker holds 1,172 hold buffers among 18,730 instances without fill (1,410 of 18,972 before its
LVT tree), 6%, so its repair was left as it is.

Results
-------

========================================== ============ ============ ============ ======
Figure                                     Route 13     Route 14     Route 15     Unit
========================================== ============ ============ ============ ======
Hold buffers                               14,677       4,798        5,621
Top instances without fill                 98,406       88,502       89,342
Setup at global route, repaired            +6.6         -6.8         -14.8        ps
Setup on extracted wires, flow             +7.0         +4.9         +5.0         ps
Hold on extracted wires, flow              +10.2        +5.3         +7.4         ps
Flat setup in the ECO, func and iso at SS  +12.6        +5.7         +5.5         ps
Flat hold in the ECO, func and iso at FF   n/a          -5.5         -0.8         ps
Router violations                          0            0            0
Sign-off setup, every mode                 +19.5        +13.4        +3.3         ps
Sign-off hold, every mode                  +9.1         +3.8         +6.0         ps
Clock insertion and skew at SS             391 / 27     482 / 37     481 / 39     ps
Power                                      127.4        124.8        125.3        mW
Worst drop, VDD / VDD_FRAG / VSS           1.37 / 1.18  1.03 / 1.17  1.08 / 1.17  %
                                           / 1.39       / 1.55       / 1.49
========================================== ============ ============ ============ ======

Route 14's sign-off figures are of ``signoff run --record`` at commit ``7bce91f``, which wrote
``runs/signoff.csv``. Route 15's are of the clean ``make signoff`` run. The flat hold rows are the
ECO's own flat runs before its delay cells, on the flow's extraction.

Margins
-------

The tree work did not give setup margin back. The insertion delay rose from 391 to 482 ps, because the
worker's views now carry the worker's wires (245 ps of insertion before its LVT tree, 191 ps after),
and the top's registers are balanced against it. On 482 ps the 5% derates below the common point take
more of the commit decision's one-cycle path, and sign-off setup fell from +19.5 to +3.3 ps.

The worst setup paths of route 15 at SS are the same in ``func`` and ``iso``::

  in_data[172] -> u_dispatch.head_data[172]                        +3.3 ps (iso +6.8 ps)
  u_rob.u_write_port.give_up_bank -> slot RAM bank 1, lanes 0, 1   +10.6 ps
  u_rob.u_commit.entry_valid_q[43] -> u_rob.u_commit.ready_q[10]   +11.4 ps

The first is an ingress input whose hold the ECO mended with a delay cell. The inputs have 0 ps of
minimum and 425 ps of maximum delay from the mean register arrival, and with a 481 ps tree the
derates take both ends of that window, so the delay that flat timing's hold asks for comes out of
setup. The next are the write port's bank choice into the SRAM address and the commit's one-cycle
decision, as in route 13. The worst hold paths at FF are the same in every mode, register to register
in the dispatcher (``q1_data[162]`` to ``rx_data[187]``, +6.0 ps) and in the link table (+7.0 ps).
Flat timing of route 15 passed every mode at both corners: setup +10.6 ps (``func``, ``iso``), hold
+2.7 ps (``func``), +1.6 ps (``iso``) and +7.1 ps (``shift``). Giving margin back needs a shorter tree,
which the worker's insertion sets, and a wider input window than the specification's 0 ps minimum
allows, so both stand as measured.
