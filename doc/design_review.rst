Monterova-FRG design review
===========================

The plan was reviewed against the statement of work before design work
began, by working concrete cases through it. Cases R1 to R10 came from the
first review and S1 to S6 from a second one, and the plan was changed as
shown. The ``model-*`` names are make targets of the protocol models.
``make model`` runs them all, and every run passes and every mutant is
caught. The ``test=`` names are runs of the pool testbench, listed in
``designs/frg_pool.json`` and run by every sign-off of the top. The
``check-*`` names are the gate-level checks of the routed netlists
(Gate-level checks). The counterexample of each model mutant is kept as a
trace in ``tests/cases/model/``. The testbench does not read the traces, and
the runs named beside each model target build the same situation in the pool
with their own stimulus.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A port reads the last written slot of a packet that is still arriving
       and frees it. Another writer reuses the slot and rewrites its link, so
       the port sends another packet's data.
     - fatal
     - A writer's tail stays allocated until it is linked or the packet ends,
       and a following port takes its next slot from the link-write record.
     - ``model-mutant-tail``; ``test=order`` (passthrough packets with
       ``in_valid`` gaps and worker packets read while they are written,
       buffer capacity equal at start and end); ``test=random`` with gaps
   * - R2
     - The clamps open one edge before a gated worker's synchronous reset has
       seen a clock, and unknown ``tx_valid`` writes a phantom beat.
     - fatal
     - Power-up runs the clock with clamps and reset asserted, holds the reset
       for at least 8 worker clock edges, opens the clamps, then releases the
       reset.
     - ``model-mutant-clamps``; ``test=power`` (power-up of each worker in
       traffic, every beat checked against the model); in the four-state
       simulator on the routed netlists of route 14, ``check-poweroff-pool``
       (the worker's outputs, flops and register-file words unknown while it
       is off, no top flip-flop or output unknown in any cycle, every one of
       the 1,064 clamp outputs 0 bit by bit while its clamps are closed,
       ordered traffic through it after power-up and reset, and a netlist
       with one masked ``tx_data`` clamp open that must fail) and
       ``check-fourstate-pool``
   * - R3
     - Isolating a worker in the middle of a packet stops the ingress for every
       port and leaves a started fragment without an end and its slots unfreed.
     - serious
     - Clearing the enable stops dispatch, and power-down or reset waits until
       the worker has been idle, with no packet of it open, for 8 cycles.
     - ``model-mutant-drain``; ``test=power`` (power-down, reset and disable of
       each worker with a packet open, ENABLE or POWER cleared around a first
       beat, buffer capacity equal at start and end)
   * - R4
     - The descriptor needs over 40 bits for fragment sizes, cannot describe a
       first fragment that keeps options which later ones drop, and is written
       too late for cut-through.
     - fatal
     - Fragment lengths come from each fragment's total length field. The
       descriptor holds head, bytes, kind, punt and error (27 bits at 256
       slots).
     - ``test=options`` (IHL 5 to 15, copied flag set and clear, MTU 68, 576
       and 1,500, the hand-worked cases of
       ``tests/cases/pool/known_fragments.txt``); ``test=random``
   * - R5
     - One-beat packets draining after a credit hold need a descriptor read and
       write in every cycle on one single-port macro, so egress halves.
     - serious
     - Queues alternate between the two macros by sequence number, reads have
       priority, writes wait in a searched buffer, two descriptors are
       prefetched per port.
     - ``model-commit-descriptors``; ``test=drain`` (one-beat packets
       streamed into each of the 16 ports at 0.99 beats per cycle or more,
       and one-beat packets after a credit hold on one and on eight ports,
       ``FIGURE
       drain_one_port_beats_per_cycle`` and
       ``drain_eight_ports_beats_per_cycle``, 1.0 each in the top's whole
       sign-off of route 13)
   * - R6
     - A packet for an idle port behind 15 busy ports leaves after about 25
       cycles, and longer when every free slot is in the bank being read.
     - serious
     - Passthrough has first claim on the write port, a first beat at an idle
       port has priority, and the commit gives a cycle to a blocked write.
     - ``model-mutant-priority``; ``test=latency``, ``FIGURE
       first_beat_latency`` (9 in the top's whole sign-off of route 13, 8 on
       the RTL of route 16, goal at most 10); ``test=throttle`` (first beats
       while workers starve and the buffer sits at its reserve; it gave 11 on
       the first frozen RTL, and the write port's rules changed for it; first
       beats behind one-beat packets that are not the oldest of their port,
       with the buffer swept across its reserve, gave 15 and 249 on release
       1.2's RTL, and the ingress refusal near the reserve came from it);
       ``model-commit-throttle`` and ``model-mutant-young-refusal``; the limit
       is also checked in every other run
   * - R7
     - The clamp enable is itself on a scan chain, so shifting a 1 through it
       forces the worker's ``scan_out`` pins to 0.
     - serious
     - The clamps are forced open, worker resets released and worker clocks
       running in ``scan_mode``. Scan runs with the rail on.
     - ``check-scan-pool`` (all 32 chains of the top, the workers' through
       their clamps) and ``check-scan-worker`` on the routed netlists of
       route 13
   * - R8
     - A worker covers about 3.6 bump sites, so it gets about one ``VDD_FRAG``
       bump, and one worker may have none near it.
     - serious
     - The bump grid's phase, with ``VDD`` and ``VDD_FRAG`` alternating down
       each column, puts a ``VDD_FRAG`` bump 21.3 um from each worker's
       centre. Over the workers M8 carries two ``VDD_FRAG`` straps to each
       ``VSS`` strap. The drop is split 0.4% worker and 2.0% top.
     - ``ir`` check of the worker's sign-off (0.28% worst) and of the top's
       whole sign-off of route 13 (``VDD`` 1.37%, ``VDD_FRAG`` 1.18%,
       ``VSS`` 1.39%), fed at the bumps; ``make check-top`` with both levels
       added (1.67% worst, at most 2.4%)
   * - R9
     - At 512 slots the link table, free vector, port state and data-path
       registers alone exceed the top's 17,000-cell estimate.
     - serious
     - The plan derives the count, the first synthesis sets the slot count
       between 256 and 768, and macro clock pins join the tree after it is
       built to save hold buffers.
     - runs, record of the top's first synthesis and placement (181,549
       placed instances at 512 slots and 170,105 at 256, so 256 slots);
       167,878 with the workers at route 13, still above the estimate
   * - R10
     - A 9,000-byte packet exceeds a worker's staging and the ingress feeds one
       worker at a time, so the top's testbench cannot keep four workers
       cutting.
     - serious
     - The peak power is assembled from the worker's own workload and a window
       of the top's workload in which egress commits every cycle.
     - ``test=workload`` prints its window (``FIGURE power_window_start_ns``
       and ``power_window_end_ns``, egress 1.0 beat per cycle); ``power`` and
       ``ir`` checks of the worker's sign-off at its own workload (17.3 mW)
       and of the top's whole sign-off of route 13 in that window
       (127.4 mW with the four workers)
   * - S1
     - Five writers of oldest packets each hold a tail that has been read. The
       five-slot reserve is used up, every writer waits for a slot, and the
       younger packets that fill the buffer cannot leave.
     - fatal
     - A packet that is not the oldest of its port takes a slot only while more
       than six slots are free.
     - ``model-mutant-reserve``; ``test=review`` (four worker packets and a
       passthrough packet with gaps for idle ports while ports 0 and 15 hold
       all but 12 to 14 slots without credits)
   * - S2
     - The commit gives up its read for any waiting write, also one that
       cannot use the bank or in successive cycles, and the egress rate falls.
     - serious
     - Give up the bank only for a write that may take a slot in it, never
       twice in a row, and never while a priority first beat waits there.
     - ``model-mutant-give-up``; ``model-mutant-priority-give-up``;
       ``test=review`` (ports 0 and 15 hold all but 7 slots while the others
       run); ``test=latency`` (priority first beats beside worker packets with
       half the buffer held); ``test=workload``
   * - S3
     - Full-rate passthrough wins the write port in every cycle, a worker's
       fragments are never written and its staging memory fills.
     - serious
     - A worker writer that has waited 8 cycles takes the next write cycle,
       and the passthrough path stalls through ``in_ready``.
     - ``model-mutant-starvation``; ``model-mutant-pass-wait`` (the
       passthrough wait that follows); ``model-commit-throttle`` with the
       ingress stages, and ``model-mutant-hold-back`` and
       ``model-mutant-ingress-refusal`` (a worker that waited 8 cycles loses
       at most three write cycles); ``test=review`` (worker packets of 1,200
       to 9,000 bytes among full-rate passthrough, each out within 9 cycles a
       slot plus 200, and a worker packet beside a port streaming 9,000-byte
       packets with at most 19 cycles between two of its beats)
   * - S4
     - A port draining its backlog gets priority for the first beat of every
       packet, two priority beats become ready in one cycle, and the idle
       port's packet misses the latency limit.
     - serious
     - Priority goes only to a first beat whose port had a credit and nothing
       older when it was written.
     - ``model-mutant-priority-rule``; ``test=latency`` (a first beat among
       one-beat packets of a port after its credit hold, and credits returned
       to 15 ports at once around an idle port's first beat)
   * - S5
     - A port MTU below 68 leaves no room for 8 bytes of payload behind a
       60-byte header, so the worker cannot finish the packet.
     - serious
     - The packet takes the punt path, and the worker is given an MTU of at
       least 68.
     - ``test=review`` (100-byte packets at MTU 0, 64, 67 and 68);
       ``test=random`` (MTUs below 68, IHL 5 to 15)
   * - S6
     - The credit counters start from the reset value of ``CREDIT_INIT``
       before software sets the traffic manager's depth, or a second load
       during traffic adds credits, and the traffic manager overflows.
     - fatal
     - Counters reset to 0 and ignore credits until ``CREDIT_LOAD``, which
       loads ``CREDIT_INIT`` once after each ``rst_n``.
     - ``model-mutant-credit-reset``; ``model-mutant-credit-reload``;
       ``test=registers`` (credits returned before ``CREDIT_LOAD`` ignored,
       exactly ``CREDIT_INIT`` beats after it, a second load ignored with beats
       waiting, saturation at 255); ``test=workload`` (a second load during a
       credit hold)

Two findings were not changed. Ports without credits can hold the reserve and
delay other ports until their credits return, which is not a deadlock,
because the traffic manager must return credits (``test=starve``: 32 packets
of a held port and a 33rd held back, then ports without credits holding the
reserve while the others drain). The die height first counted only one
channel. The routed die is 288.1 um high, with a spine of 140.4 um.

Model checking then added five rules, which the design specification lists
in its section Decisions: the commit never gives up its bank while a
priority first beat waits in it, a waiting passthrough beat has the write
cycle after a starved worker's, a power-down or reset drains only after
dispatch to the worker has stopped, ``tx_ready`` goes only to a worker whose
clamps are open, and the free count for the reserve includes the prefetched
slots. For release 1.3 the commit pipeline model gained the ingress stages
and found a sixth: with fewer than 12 slots free, the ingress takes no first
beat behind a packet that is not the oldest of its port (case R6).
