Routes 35 to 37: descriptor macro order by credits, and 13.8 um lane channels
============================================================================

Release 1.7 changes the order in which a descriptor macro serves its accesses, so that a port
without credits no longer delays a draining port's next descriptor, and lays the top out again. The
worker's RTL and layout are those of release 1.5. Routes 35 and 36 overflowed at global routing,
and route 37 is the release's layout.

Idle egress cycle beside a port without credits
-----------------------------------------------

A new sequence of the pool testbench, the drain beside a held port (in the review run, and alone as
``+test=drain_beside_held_port``), failed on the RTL of release 1.6 at every seed from 1 to 16 in
the simulator. A port drains its worker packet, a queue of one-beat packets and a stream of one-beat
packets taken one per edge, while a port without credits has its own worker packet behind it in
the same worker with short packets behind that:

::

  BENCH FAIL 42397.2 ns, cycle 45056: drain beside a held port case 30 (port 8 at MTU 301,
    5991-byte worker packet, 9 queued; port 1 at MTU 548 without credits, 755-byte worker packet,
    5 behind): egress idle at edges 10 after edge 0 (cycles 45037)

When the held port's worker packet opens, its fetch point passes it and reads the descriptors of
its short packets from the macros in consecutive cycles. A macro served every read, in round robin,
before its write. One such read delayed the draining port's read of a queued packet by a cycle, and
another held the macro in the cycle in which the stream's first descriptor was written, so that
descriptor waited a cycle in the write buffer and reached the port a cycle after it read the last
queued packet.

Each descriptor macro now serves the reads of ports with credits first, then the oldest waiting
write, then the reads of ports without credits. A port without credits is not read, so its reads
only wait. The commit hands its credit flags to the descriptor queue for this. The sequence then
passes at seeds 1 to 16, and the twelve sign-off runs give the same logs as before in the
simulator. The sign-off's own bench run (Verilator) of the new RTL passes the review run and fails
the same four runs on the latency counted from arrival as release 1.6 (order 43, resets 14, starve
14, throttle 349).

Three faulty designs were added (pool testbench, section Faulty designs): every read ahead of the
write, the reads of ports without credits in the round robin of the others, and those reads after
the others but ahead of the write. The first two fail the review run, the third the new sequence
at three of eight seeds. The sequence also has 24 cases beside a port with credits, checked for no
idle egress cycle while a port holds a packet taken 12 cycles before. They pass on both RTLs, so a
read for another port with credits, which the order still puts ahead of the write, was not seen to
idle the egress.

Two other orders were synthesized and run in the simulator before this one:

============================================================ ================= ==================
Order of a macro's accesses                                  Synthesized cells New sequence
============================================================ ================= ==================
Release 1.6: reads round robin, then the write               50,709            fails every seed
Last pop's port, then ports with credits near their window,  51,334            passes
then the write, then the rest
Ports with credits near their window, then the write, then   51,241            fails every seed
the rest
Ports with credits, then the write, then ports without       50,723            passes 1 to 16
============================================================ ================= ==================

The second row exceeds the sign-off's ceiling of 51,000 cells. In the third a draining port's own
reads, three packets ahead of its read point, waited for the writes of its stream.

Lane channels
-------------

Route 35 (the new netlist at 13.4 um) did not route:

::

  [INFO GRT-1286] Routing has little room in the area from (84.4, 124.3) to (99.2, 166.4) um: 2299
    nets must cross its edge, and at these settings the router counts 2312 tracks across it.
  [ERROR GRT-0116] Global routing finished with congestion.

That is the channel of lane 1 again. Route 36 reduced M2 to M4 by 0.20 instead of 0.25 at global
routing; the router then counted only 2,322 tracks across that edge, and 12% of the die asked for
more than detailed routing can fill. Route 37 widens each lane channel by one more macro step, to
13.8 um. Its global route printed no such warning and passed, with -2.5 ps of setup after its
repair (the flow's timing), and the detailed route ended with no violations. A second build of the
same commit gave a ``6_final.def`` with the same SHA-256.

Route 37
--------

``make signoff SIGNOFF_FLAGS=--record`` on the development build took 107 minutes with the
project's own checks, which all passed:

::

  SIGNOFF PASS frg_worker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN frg_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, faults, record
  flat timing: func slow setup slack 16.6 ps, TNS 0.0 ps, 0 endpoints below 0
  flat timing: iso fast hold slack 5.3 ps, TNS 0.0 ps, 0 endpoints below 0

The four open checks are those of release 1.6, on the latency counted from arrival. The flat
timing before the ECO read +11.4 ps of setup and -1.3 ps of hold; the ECO delayed 91 hold
endpoints and still clocks ``w_direct`` one buffer late and ``give_up_bank`` through a buffer of
its own.

========================================== ====================== =================
Figure                                     Route 33 (release 1.6) Route 37
========================================== ====================== =================
Top setup, ``func`` and ``iso``            +30.6 ps               +16.6 ps
Top hold, every mode                       +7.4 ps                +6.9 ps
Flat setup and hold (``func``)             +30.6 and +6.9 ps      +16.6 and +6.7 ps
Flat hold (``iso``, ``shift``)             +6.5 and +7.7 ps       +5.3 and +9.5 ps
Power                                      114.2 mW               114.4 mW
Top drop, ``VDD``, ``VDD_FRAG``, ``VSS``   1.18, 0.96, 1.09%      1.73, 0.96, 1.04%
Skew over all registers (flat, derated)    56.4 ps                47.9 ps
Synthesized cells (top)                    50,709                 50,723
Placed instances with the workers          148,804                149,587
Cell area of the top                       12,124.3 um2           12,026.1 um2
========================================== ====================== =================

Setup fell by 14 ps against route 33, on a netlist that synthesis drew anew and narrower logic
zones beside the wider lane channels. The drop on ``VDD`` rose to 1.73%, within the limit of 2.0%.
Neither was traced further.

Not run: a clean run from a fresh clone of the release commit.
