Worker clock tree review
========================

Why
---

The top's registers are balanced to the workers' own registers, so the worker's insertion delay
(169 ps at SS in release 1.0) counts in the top's. The release 1.0 tree is the builder's own from
the clock pin, with the eight clock gates where placement put them, beside their enable logic.
Behind each gate the builder made a tree of three levels, and the ungated registers were padded to
that depth: the latest register (``u_reader.current_words[51]``) was reached through four buffers of
38 to 49 ps each, and the gated branches (gate at 59 ps, register at 192 ps on estimated wires) set
the depth.

Attempts
--------

Each attempt was judged at the tree stage on estimated wires, and the two that were routed by the
sign-off command (``make signoff-worker``).

=================================== ============== ========== ==========================================
Tree                                Insertion (ps) Skew (ps)  Power (mW)
=================================== ============== ========== ==========================================
Release 1.0, builder's own          169 (sign-off) 17.2       17.22, clock network 1.92
Larger buffers (``BUFx12f`` to      166 (sign-off) 12.6       18.65, clock network 3.27
``BUFx24``), 16 sinks a cluster
Gates moved to their registers,     no change on   no change  not routed
copied for each 64 registers        estimated
                                    wires
Gates moved and copied for each 24  153 (sign-off) 24.8       17.47, clock network 2.14
registers, taken as leaf drivers
Same, groups also held to 30 um     spread 8 ps    n/a        not routed
                                    wider
=================================== ============== ========== ==========================================

The larger buffers gave 3 ps for 1.4 mW. Copying the gates alone changed nothing, because the builder
still put a buffer and a leaf level behind each copy. With the copies driving their registers
straight (``ICGx3``, up to 24 registers each) and declared as leaf gates, the builder treats each gate
as one of its leaf drivers: 160 gates and 88 buffers in three levels, against 8 gates and 188 buffers
in release 1.0. That tree passed sign-off (``SIGNOFF PASS frg_worker``, 28 checks) with setup
+57.5 ps and hold +8.9 ps.

Decision
--------

The worker keeps its release 1.0 tree. The top's balance puts delay cells ahead of each worker's
clock gate until the worker's registers come with the top's latest region (route 17 had two in
each south worker's branch and one in each north one), so a shorter worker tree turned into more of
those cells and shortened nothing at the top. It cost 0.26 mW a worker, 1.0 mW over the four, and 7.6
ps of the worker's own skew, and the top's power had to fall. The rebuilt worker's DEF equals that of
release 1.0, so its sign-off figures are release 1.0's.
