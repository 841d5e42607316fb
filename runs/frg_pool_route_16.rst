Route 16: the top after the first-beat latency change
=====================================================

Why
---

The pool testbench's ``throttle`` run gave a first-beat latency of 11 cycles (seeds 6 and 8 with
Verilator, 2, 3 and 9 in the simulator, 12 on seed 9) against the specification's limit of 10, so the
RTL freeze was lifted for the top (``runs/README.rst``, RTL freeze). Cycle traces of the failing
beats (seed 8 at cycles 1926 and 11072, seed 6 at cycle 1857) showed the same pattern each time: the
ingress took a first beat in the cycle in which a worker reached its 8-cycle starvation grant or the
write port fell back to one bank; the beat then waited behind up to three beats of another port, two
starvation grants and, after its own write, a read lost to a worker's one-bank write. The change
(commit ``942f2ed``) holds a starving worker back while a first beat lies between the ingress and the
write port, keeps the ingress from taking a first beat while a worker starves, and lets no write take
the read's bank in the cycle after a first beat is written. The worker's RTL did not change.

Function
--------

With Verilator: ``throttle`` seeds 1 to 16 pass (worst first-beat latency 9); the twelve sign-off
runs pass, with ``FIGURE first_beat_latency 8`` (latency run), egress 1.0000 beats per cycle and both
drain figures 1.0000; extra seeds of ``latency`` (21), ``random`` (22, 31 to 36), ``review`` (23),
``starve`` (24) and ``order`` (25) pass. In the simulator, ``throttle`` seeds 2, 3 and 9 pass (worst
8). ``throttle`` seed 12 took the place of the second ``random`` run (seed 12) in the sign-off list.

The sign-off command's mutants check on this RTL caught 27 of 30 mutants (all) and 18 of 20
(control). A survivor that lets port 2 follow the passthrough writer's younger packet led to a
longer ``order`` run (commit ``d055bb4``); the same change, limited to port 2 and the passthrough
writer in a copy of the RTL, then fails ``order`` on seeds 5, 6 and 7, and the clean sign-off run at
``8bcc9f8`` caught that mutant: 28 of 30 and 18 of 20 (``frg_pool_clean_signoff.rst``).

Layout
------

Flow scripts, floorplan and settings are those of route 15; only the synthesized netlist changed
(48,416 cells against 48,798). Figures of the flow, from its logs in the build folder:

=========================== ========================================================================
Stage                       Result
=========================== ========================================================================
Clock tree                  setup -157.8 ps and hold -68.3 ps before repair, -28.7 ps and +7.6 ps
                            after it; 3,151 hold buffers in its two hold passes
Global route                setup -79.9 ps, hold -36.2 ps on the routed estimate, setup -11.4 ps after
                            its repair; 44 gcell edges over the adjusted capacity, all with free
                            tracks
Detailed route              0 violations; setup -2.5 ps before the route-stage repair, 45 hold buffers
Flat timing before the ECO  setup +6.7 ps (``func``, ``iso``); hold -7.1 ps (``func``, 139 endpoints),
                            -7.6 ps (``iso``, 165 endpoints)
ECO                         431 hold delay cells at flat-hold endpoints, 6 slew buffers, 868 nets
                            routed again
Finishing                   setup and hold +5.6 ps on the flow's extraction
=========================== ========================================================================

Sign-off of this layout (``signoff run signoff/frg_pool.toml`` on the development build of commit
``d055bb4``, whose layout equals that of ``8bcc9f8``): 29 checks passed and ``record`` failed only on
``bench_first_beat_latency`` (8, recorded as 9), which ``signoff run --only bench --record`` then
renewed (commit ``8bcc9f8``). Figures:

- Setup at SS +1.2 ps (``func``), +3.9 ps (``iso``); hold at FF +5.1 ps (``func``, ``shift``),
  +7.0 ps (``iso``).
- Clock insertion 484 ps, skew 43 ps, clock slew 47.1 ps at SS.
- Power 124.8 mW with the four workers; drop ``VDD`` 1.45% at ``clkbuf_0__016636_``, ``VDD_FRAG``
  1.17% at ``u_worker2``, ``VSS`` 1.64% at ``clkbuf_leaf_20_clk``.
- 80,052 placed cells; ``make pool-instances``: 87,461 top instances without fill, 3,726 of them hold
  buffers and delay cells, 24,808 repair buffers; 162,377 with the workers' cells.
- ``make pool-hold-report``: 3,295 hold buffers in 2,305 chains (register to register 1,787, scan
  hops 383, SRAM inputs 1,125), against 5,621 in route 15.

What limits setup
-----------------

The worst setup path at SS in ``func`` (+1.2 ps) runs from the input ``in_valid`` (425 ps input
budget) through the flat-hold delay cell that the ECO put on it (``HB1xp67``, 54 ps) to the enable of
the ingress skid clock gate, which a register-file leaf clocks 484 ps late against a 1,259 ps gate
clock. The sign-off report keeps five paths of each clock group; those of ``clk`` at SS, the same in
``func`` and ``iso`` but the first:

========== ======================================================= ============================================
Slack (ps) From                                                    To
========== ======================================================= ============================================
+1.2, +3.9 ``in_valid`` (input)                                    ``u_dispatch.u_skid_gate.u_icg`` enable
+17.4      ``u_rob.u_commit.entry_valid_q[35]``                    ``u_rob.u_commit.slot_q[68]``
+19.3      ``u_rob.u_desc_queue.request_q[28]``                    descriptor SRAM ``g_par[0]``
+21.8      ``u_rob.u_desc_queue.request_q[28]``                    descriptor SRAM ``g_par[0]``
+21.9      ``u_rob.u_write_port.give_up_bank``                     ``u_rob.u_commit.g_port[1].g_entry[1]``
========== ======================================================= ============================================

The ``hclk`` group starts at +692 ps. The worst hold paths at FF: in ``func`` and ``shift`` from
``u_worker1``'s output to ``g_writer[1].u_writer.low_q[154]`` (+5.1 ps), the worker's fast
clock-to-output through the clamp against the writer's leaf; in ``iso`` from
``u_dispatch.q1_target[0]`` to ``u_rob.u_egress.port_q[1]`` (+7.0 ps). Flat timing over both levels, every mode at both corners, on the sign-off parasitics: setup
+17.4 ps (``func``, ``iso``), +7,797.5 ps (``shift``); hold +2.9 ps (``func``), +1.9 ps (``iso``),
+8.9 ps (``shift``).
