Routes 24 to 27: the top rebuilt with egress gaps and first-beat refusals mended
================================================================================

Release 1.5 changes the top's RTL for three faults seen at its ports. The worker's RTL and layout
are those of release 1.4, rebuilt unchanged (same ``6_final.def`` as route 23). The top was laid
out with the flow of release 1.4. Route 24 failed the sign-off's ``size`` check, route 25 missed
setup by 5.6 ps, route 26 did not route, and route 27 is route 25 with one more step in its ECO.
Route 27's ``make signoff SIGNOFF_FLAGS=--record`` on the development build renewed
``runs/signoff.csv``.

Egress gaps at a port's next packet
-----------------------------------

The new egress gap sequence (second part of the review run) sends packets of one port back to back
into an empty pool. On the RTL of release 1.4 it failed on the first case:

::

  BENCH FAIL 177.4 ns, cycle 189: back-to-back ends: port 8 idles 5 cycles between packet 0 and
    packet 1 (1 beats), whose last beat was taken 7 cycles before

The egress register loads of the three cases, counted from the first load:

========================================== ===================================== =========================
Case                                       Release 1.4                           Route 27
========================================== ===================================== =========================
11, 1 and 5 beats back to back             0-10, 16, 17-21                       0-16
six one-beat packets and a 5-beat packet   0, 6, 7, 9, 10, 11, 15-19             0-10
worker packet, then four passthrough       last fragment, 2 idle cycles, next    no idle cycle
========================================== ===================================== =========================

Three causes, each mended where it occurs:

- The write port decides a cycle ahead whether a packet end goes straight to its port, by comparing
  the port's fetch point with the packet's sequence number. When the previous packet's descriptor
  was loaded straight in the same cycle, the fetch point moved on only at the edge, and the check
  failed. The check now counts the fetch point's move at the edge.
- The fetch point did not pass an unfinished packet, so a port's later descriptors went to the
  macro while a long or worker packet was written, and were fetched only after it ended. The fetch
  point now passes a packet that a writer has open (inside the window of four, without counting
  this cycle's pop), and that packet's descriptor then goes straight to the port.
- A port at a packet's last beat went idle for a cycle when the next packet's descriptor was loaded
  straight in that same cycle, or when the next packet had started but had no descriptor yet. It
  now takes the descriptor being loaded, or follows the next packet's writer, as it does from idle.
  A descriptor that arrives from the macro in that cycle is not taken at once (see Size).

A first trial of the fetch past an open packet allowed the pass with this cycle's pop, as the fetch
itself does. The throttle run then stopped with ``packet 472 of port 0 not out after 20000
cycles`` (seed 26): the pass left a packet whose sequence number lay four ahead of the read point,
its end then failed the window check and went to the macro behind the fetch point, and port 8
waited for it. The pass counts the window without the pop since.

Refusals of a first beat
------------------------

``in_ready`` is a register, so a refusal decided from the current cycle comes one edge late for a
first beat offered in the next. A first beat taken as the write port started losing read cycles
waited behind beats written at half rate. Each refusal term is now set from what the next cycle may
hold: a worker that will have waited 8 cycles with a beat that may take a slot, a read lost now or
given up for this cycle's write, a bank that may have no slot for a write while no ready port reads
the other bank, a descriptor buffer that may be full, and the free slots after the edge for the
young refusal. The terms of the current cycle went where the next-cycle terms cover them.

The first version of these terms counted any thin bank and any waiting worker, also one that the
reserve kept from writing. It refused first beats in cycles in which nothing waited, and the worst
latency from arrival in the latency run rose to between 10 and 16 over six seeds (10 to 11 on the
RTL of release 1.4). With the read-loss prediction taken from the ready ports of the other bank and
the worker counted only where its write is eligible, it was 10 to 11 again.

Latency from arrival
--------------------

The latency now counts from the first edge at which the first beat is offered, as the requirements
count it. The refusals then count toward it: every wait that they move ahead of the acceptance is
still a wait. Four RTL states were judged on the testbench against that measure (simulator, seeds
of the sign-off list unless stated):

=============================================== ============================= ================================
RTL                                             Latency run, worst            Other runs over 10
=============================================== ============================= ================================
Release 1.4                                     10 to 11 (six seeds), peak    random 11, order 13, starve 13,
                                                workload 7 to 10              throttle 259, review (gaps)
Next-cycle refusals                             10 to 11, peak 8 to 10        random 24, order 12, starve 17,
                                                                              throttle 349, options, resets,
                                                                              registers 11
A worker that waited 8 cycles takes the write   16 (seed 2)                   workload 12, random 18,
ahead of a first beat on its way (taken back)                                 throttle 337
Next-cycle refusals, and no refusal for a       10 (six seeds), peak 8 to 9   order 100, starve 17, throttle
passthrough beat that has the next write (kept)                               349
=============================================== ============================= ================================

The third row lets a waiting worker write at once, so that the refusal while it waits is short. The
first beats already inside then wait for it, and for each further worker, and the latency run rose
to 16. It was taken back. The fourth row follows the refusals that the probe of the latency run
found: two workers that waited 8 cycles in turn gave a refusal of four cycles, of which the middle
two came from the passthrough beat that the first worker's grant had held back. That beat has the
next write after a starved grant, so it no longer holds the ingress.

With Verilator, which the sign-off uses, order (43), resets (14), starve (14) and throttle (349) miss
the limit; the latency run and its peak workload meet it (10). A first beat waits at the ingress
behind a worker packet's beats while that worker takes no beat, behind workers that waited 8
cycles and first beats already inside, and while the write port may lose reads near the reserve.
The four runs, and coverage, mutants and gatesim, which cannot be judged while they fail, stand in
the pending list.

Size
----

Route 24's sign-off failed ``size``:

::

  fail cells: 53663 cells (at most 51000), buffers and ties aside; 34000 planned

Release 1.4 had 48,849. Synthesis trials without each new part gave its cost: the hand-over to the
next packet's writer 1,285 cells, the pass over an open packet 416, the bank prediction 424, and
the macro bypass at a last beat about 350. Each port compared all five writers' tags with its read
point, its read point plus one and its fetch point. Each writer's tag is now compared once with the
packet that its port looks for (the current one while idle, else the next one) and once with its
port's fetch point, which gave 52,081 and then 50,769. The macro bypass went, since the fetch past
an open packet leaves its case rare: 50,743, and 50,772 with the later changes.

Setup
-----

Route 24 (the first RTL) met setup at sign-off with +32.4 ps and hold with +6.4 ps. Route 25 (the
RTL after Size) missed setup at sign-off on one endpoint (``signoff run ... --only
parasitics,corners,slack,electrical``):

::

  fail setup/func/SS: -0.005608 ns (at least 0), u_rob.u_write_port.st_port[6]$_DFFE_PP_/QN to
    u_rob.u_write_port.w_direct$_DFFE_PP_/D; 1 of 32361 endpoints miss, by 0.005608 ns in all

``w_direct`` decides from the descriptor queue's fetch point, through the pass over an open packet
and the write grant, and its leaf is clocked at 304 ps while the writers' tag registers that launch
it are clocked at 427 ps. Route 26 reordered the check in the RTL so that the fetch point's move at
the edge comes last. Its placement differed enough that global routing failed:

::

  [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 133% near
    (83.2, 115.1) um.
  [INFO GRT-1286] Routing has little room in the area from (84.9, 124.3) to (98.6, 166.4) um: 2073
    nets must cross its edge, and at these settings the router counts 2192 tracks across it.

That area is the channel between the slot macros of lane 1, rows 0 of both banks. The RTL went back
to that of route 25, and the top's ECO on the routed layout now clocks ``w_direct`` through a
``BUFx4`` of its own. In the flow's timing on its own extraction (which reads more capacitance than
sign-off's) the register's input went from -15.2 to +7.2 ps, its output to the commit's hand-over
from +36.0 to +8.4 ps, and its input keeps 132 ps of hold slack. The clock report lists it with
``give_up_bank`` among the registers clocked apart on purpose.

Route 27
--------

``make signoff SIGNOFF_FLAGS=--record`` on the development build, 113 minutes with the project's
own checks:

::

  SIGNOFF PASS frg_worker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN frg_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, faults, record
  pass cells: 50743 cells (at most 51000), buffers and ties aside; 34000 planned
  goals bench_first_beat_latency pass 10 (at most 10)

========================================== ====================== =================
Figure                                     Route 23 (release 1.4) Route 27
========================================== ====================== =================
Top setup, ``func`` and ``iso``            +34.0 ps               +9.1 ps
Top hold, every mode                       +6.6 ps                +6.3 ps
Flat setup and hold (``func``)             +34.0 and +6.6 ps      +9.1 and +6.3 ps
Flat hold (``iso``, ``shift``)             +6.0 and +9.6 ps       +6.3 and +7.2 ps
Synthesized cells of the top               48,849                 50,743
Placed instances of the top without fill   79,194                 82,323
Power at the workload                      115.5 mW               115.2 mW
Top drop of ``VDD``, ``VDD_FRAG``, ``VSS`` 1.31, 0.96, 1.27%      1.49, 0.96, 1.45%
Skew over all registers (flat, derated)    60.8 ps                65.6 ps
========================================== ====================== =================

The worker is that of release 1.4 (+51.7 ps, +12.2 ps, 14.18 mW). The own checks ran within the
same make. Two failed on route 27 and were mended:

- ``check-scan-pool``: the chain query stopped after eight buffers and inverters between two chain
  stages, and the end of chain 26 reaches ``scan_out[26]`` through ten repair buffers from
  ``g_writer[1].u_writer.high_q[25]``. The query now follows up to 24, and the cut-link case still
  fails.
- ``check-poweroff-pool``: its warm-up sent 24 one-beat packets to one held port to write every
  entry of the descriptor queue's write buffer, but with 64 credits those packets leave, and their
  descriptors now go straight to the port. 288 flops of the write buffer stayed unknown. The warm-up
  now sends 88 packets, so that 24 wait past the port's credits.

On route 27's netlists (``make check-scan-pool check-poweroff-pool``) the scan run passes. The
power-off run keeps every top flop and control output known with the rails off and resumes ordered
traffic, but its scoreboard counts one first beat at 17 cycles from arrival, the latency miss of the
bench rows, and it stands in the pending list as ``check-poweroff-pool``. A ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``f30ee30``, on an empty build folder, rebuilt
both layouts with the same ``6_final.def`` files as the development build (MD5 ``6dc04aa6`` for the
top and ``7ea930d6`` for the worker) and gave ``SIGNOFF PASS frg_worker``. Its top sign-off was
stopped while the development run's audits held 40 GB of the machine's 47, and did not finish.

Not checked
-----------

The commit pipeline model keeps the rules of release 1.4: refusals from the current cycle, no fetch
past an open packet, no hand-over at a last beat. The new rules are checked by the testbench only.
No clean ``make signoff`` from a fresh clone was run for release 1.5.
