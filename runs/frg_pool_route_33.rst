Routes 28 to 34: a draining port's descriptors in time, and wider lane channels
==============================================================================

Release 1.6 changes the top's RTL so that a port that drains its packets while more of its packets
are written moves from one packet to the next without an idle egress cycle, and lays the top out
again. The worker's RTL and layout are those of release 1.5. Routes 28 to 30 routed and missed
setup, routes 31 and 34 overflowed at global routing, route 32 was stopped at global routing, and
route 33 is the release's layout.

Idle egress cycles behind a port's queue
----------------------------------------

Two new sequences of the egress gap test (``stream_after_worker`` and ``drain_while_arriving``, in
the review run) failed on the RTL of release 1.5. With nine packets queued behind a worker packet and
a stream taken one per edge after its last beat, the egress was idle at edges 10 to 12 and 15:

::

  BENCH FAIL: stream after a worker packet round 0, 9 queued: egress idle at edges 10 11 12 15
    after edge 0, while port 0 with 255 credits drains 9 queued packets and S1 to S20, taken one
    per edge from edge 1

The write port decides a cycle ahead whether a packet's descriptor goes straight to its port, and
its window test measured the distance from the port's read point before the edge, so it failed for
a packet four ahead of a port that ended a packet in that cycle. Such a descriptor went through the
write buffer and the macro, the fetch point stopped on it, and every later descriptor of the port
took the same way. The mend has four parts, each in the RTL of route 28:

- The window test counts the port's pop of the same cycle.
- A descriptor that does not go straight is written into its macro in the cycle of the packet's
  last beat, where the macro does not read, instead of waiting one cycle in the write buffer.
- The fetch point asks for a descriptor in the cycle of its macro write.
- A port takes a descriptor that arrives from a macro in that cycle, at a last beat and while idle,
  as it takes one loaded straight. This removes the idle cycle that the specification and the
  README listed for release 1.5.

Without the fetch in the cycle of the write (route 28's RTL less that part, judged in the
simulator), a stream with 10 packets queued still left one idle cycle, at a parity conflict
between the port's own read and the macro write. With all four parts both sequences pass at seeds
1 to 8. The faulty-design table of the pool testbench shows which parts each test holds.

The current and next descriptor of each port were read through two 4-to-1 selections, and each
port kept a 10-bit read count that fed only ``m_first``. One lookup by the sequence number the port
looks for and a first-beat flag replace them, which paid for the new parts:

============================================ ==================
RTL                                          Synthesized cells
============================================ ==================
Release 1.5                                  50,743
Pop in the window test                       50,692
Macro bypass as a fourth source of each port 51,520
Route 28 (all four parts, lookup, flag)      50,356
Route 30                                     50,731
Route 33                                     50,709
============================================ ==================

Setup
-----

Sign-off's timing of the first layouts (``signoff run ... --only parasitics,corners,slack,
electrical``):

=========== ================================================= ============= =========
Route       Worst setup path at sign-off                      Setup (ps)    Hold (ps)
=========== ================================================= ============= =========
28          read point into ``in_ready``; ``w_direct`` -11.4  -14.0         +7.2
30          late ``w_direct`` into a port's ``slot_q``        -5.7          +2.2
=========== ================================================= ============= =========

In route 28 the write port's direct-load flag ``w_direct``, still clocked one buffer late by the
ECO, sat between two failing paths: its input through the fetch point's move at the edge and the
pop, and its output into the ports' slot registers through the new lookup. The RTL of route 29
compares the writers' sequence numbers with the registered read and fetch points and lets the move
and the pop only pick among the results, and takes the direct descriptor last in the lookup. Route
30 also counts an idle port's start in the lost-read prediction from registers, which took the read
point's path into ``in_ready`` off the top. Its output path still failed by 5.7 ps, now that its
input had slack, and the fetch in the write's cycle missed by 1.0 ps. Route 31's RTL lets the
ports take a descriptor in its load cycle on a second flag that leaves the move and the pop out (a
port at a last beat or idle only ever needs the packet that its registered fetch point has passed),
and compares the fetch in the write's cycle in the same way.

Lane channels
-------------

Route 31 did not route:

::

  [WARNING GRT-1285] 2327 nets must cross the edge of the area from (84.9, 124.3) to (98.6, 166.4)
    um, but at these settings the router counts 2192 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

That is the channel of lane 1 between its two banks, where route 26 of release 1.5 failed too. In
route 30 the channel held 1,673 buffers, 208 cells of the dispatcher and 164 of the write port. A
soft blockage over each lane channel (route 32) kept the placer's logic out, and the global route
passed, but setup after its repair was -121.1 ps against -33 to -48 ps in the routes before, and the
run was stopped. The channels were widened instead, which narrows the three logic zones: at 13.0 um
(route 34) the global route still overflowed near the lane 1 mouth, and at 13.4 um (route 33) it
passed. The flow's own timing of route 33 after the ECO was +19.0 ps setup and +7.7 ps hold.

Route 33
--------

``make signoff SIGNOFF_FLAGS=--record`` on the development build first failed the top's ``clocks``
check:

::

  fail slew/func/TT: 66.587 ps (at most 60), u_rob.u_write_port.give_up_bank$_DFF_P_/CLK

The clock tree stage hangs ``give_up_bank`` two levels up its tap's tree, and in this placement the
wire to its clock pin was long. Its paths out had +211.8 ps of setup slack and its input +58.9 ps of
hold at sign-off, so the ECO now gives it a ``BUFx4`` beside the register, which the flow's timing
reads at 10.5 ps of slew. The whole ``make signoff SIGNOFF_FLAGS=--record`` was then run again, 90
minutes with the project's own checks:

::

  SIGNOFF PASS frg_worker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN frg_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, faults, record
  pass cells: 50709 cells (at most 51000), buffers and ties aside; 34000 planned

========================================== ====================== =================
Figure                                     Route 27 (release 1.5) Route 33
========================================== ====================== =================
Top setup, ``func`` and ``iso``            +9.1 ps                +30.6 ps
Top hold, every mode                       +6.3 ps                +7.4 ps
Flat setup and hold (``func``)             +9.1 and +6.3 ps       +30.6 and +6.9 ps
Flat hold (``iso``, ``shift``)             +6.3 and +7.2 ps       +6.5 and +7.7 ps
Synthesized cells of the top               50,743                 50,709
Placed instances of the top without fill   82,323                 81,940
Power at the workload                      115.2 mW               114.2 mW
Top drop of ``VDD``, ``VDD_FRAG``, ``VSS`` 1.49, 0.96, 1.45%      1.18, 0.96, 1.09%
Drop over both levels, worst rail          1.74% (``VSS``)        1.38% (``VSS``)
Skew over all registers (flat, derated)    65.6 ps                56.4 ps
========================================== ====================== =================

In the first of the two runs, which had the same layout but for the clock buffer, ``w_direct`` had
+51.3 ps of setup slack into its input and +106.1 ps from its output, and the fetch in the write's
cycle (``request_q``) +54.1 ps. The ECO still clocks ``w_direct`` one buffer late; no layout without
that step was made. The bench rows are those of release 1.5: ``order`` (43), ``resets`` (14),
``starve`` (14) and ``throttle`` (349) miss the first-beat latency from arrival, and the review run
with the new drain sequences passes.

Of the own checks, the power-off run failed after its warm-up:

::

  warm-up: 288 of 14275 top flops unknown
  CHECK FAIL: the top is not fully known after the warm-up

Those are the entries of the descriptor write buffer. A descriptor that does not go straight to its
port now waits there only while its macro reads, and the warm-up's held port never read from a macro
while its own descriptors were written. The warm-up now lets port 1 drain 30 packets from the macros
while port 0, held with a full window, takes one- and two-beat packets. On route 33's netlists
(``make check-poweroff-pool`` and then ``make check-gate-cases-pool``, outside the sign-off make)
the run passes with all 14,275 top flops and every top output known over 32,726 cycles, and its
scoreboard no longer counts a first beat over the latency limit. Its three faulty-netlist cases (a worker left on, a
buffered clamp, a masked clamp) are rejected as expected. Every other own check passed in the sign-off
make.

Not checked
-----------

The commit pipeline model does not hold the macro write in the last beat's cycle, the fetch in the
write's cycle or the descriptor taken in its arrival cycle; the testbench checks them. Three of the
four new faulty designs pass every run alone, since another part covers their case when the macros
are free, and no sequence makes other ports hold a macro in the one cycle that would show them.

No clean ``make signoff`` from a fresh clone was run for release 1.6.
