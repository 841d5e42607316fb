Route 22: both levels rebuilt on release 1.3's RTL
===================================================

Release 1.3 changed the RTL of both levels, each for a failing test: the worker's ingress decodes a
first beat's header fields from the stored beat (``test=truncated,seed=4`` of the worker
testbench), and the pool's ingress takes no first beat behind a packet that may not be the oldest
of its port while fewer than 12 slots are free (``test=throttle,seed=12``, latencies of 15 and
249). Both layouts were rebuilt with the flow of release 1.2. The top's first layout failed setup
at sign-off, and three flow changes, each from a path of that layout, gave route 22. Its ``make
signoff SIGNOFF_FLAGS=--record`` on the development build renewed ``runs/signoff.csv``.

Worker
------

The worker's synthesis gave 13,547 cells (13,450 at route 21). Its hold ECO put 100 delay cells in
front of scan ``SI`` pins under 12 ps of hold (51 at route 21). Its registers' mean clock arrival at
SS is 183.6 ps (195.3 ps at route 21), which the top's balance now uses.

Worker sign-off (``make signoff SIGNOFF_FLAGS=--record``): ``SIGNOFF PASS frg_worker``, setup
+54.6 ps, hold +11.4 ps, 14.57 mW (14.35 mW at route 21), cell area 2,836.0 um2, clock insertion
179 ps with 29 ps of skew, drop 0.27%. Placed instances without fill: 18,458 (17,715 at route 21),
of them 2,231 hold buffers (1,513), 931 repair buffers (960) and 3,225 register inverters (3,122).

Top, first layout
-----------------

The top's synthesis reads the worker's timing views, so its netlist changed with the worker's as
well as with its own RTL. The flow's own report after the ECO gave -28.5 ps of setup, and the
sign-off's timing run (``signoff run ... --only parasitics,corners,slack,clocks,electrical``) gave
-17.6 ps in ``func`` and ``iso``, 36 endpoints below 0, all in the commit:

::

  fail setup/func/SS: -0.017579 ns (at least 0), u_rob.u_write_port.give_up_bank$_DFF_P_/QN to
    u_rob.u_commit.m_bytes[3]$_DFFE_PP_/D; 36 of 32316 endpoints miss, by 0.2203 ns in all

Flat timing of the same path before the ECO gave +12.1 ps. Timed again on both netlists with the
sign-off's parasitics, the path's data arrival grew by 29.6 ps through the ECO, and the capture
clock did not move. The ECO had made four buffers on the path one step stronger
(``BUFx4f`` to ``BUFx8``, ``BUFx6f`` to ``BUFx12f``, twice ``BUFx3`` to ``BUFx6f``):

============================== ========== ==========
Stage (SS, ps)                 Before ECO After ECO
============================== ========== ==========
``give_up_bank`` clock to Q    69.7       72.3
``rebuffer141111``             31.6       38.0
``remap140709`` (its load)     18.1       22.1
``remap140848`` (its load)     38.4       44.6
``remap140883`` (its load)     39.2       45.8
Arrival at ``m_bytes[3]/D``    1,273.1    1,302.7
============================== ========== ==========

Each stronger buffer had a larger input, which slowed the gate that drives it by more than the
buffer gained. The second group of failing endpoints, ``in_valid`` to the enables of the ingress
head gate's copies (-9.0 ps in flat timing before the ECO, -4.9 ps at sign-off), starts at an input
whose budget counts from the registers' mean clock arrival (434 ps), while these gates sat high in
the clock tree and were clocked at 240 ps. The flow kept a gate high when its enable had 200 ps of
slack at placement, on the assumption that a high gate is clocked about 100 ps ahead of its
registers; here it was 190 ps.

Changes
-------

- The ECO (``flow/frg_pool/eco.tcl``) no longer makes buffers stronger and only swaps the RVT
  cells of failing flat paths for LVT ones.
- A clock gate stays high in the tree only with 260 ps of enable slack at placement
  (``flow/frg_pool/cts.tcl``). The ingress head, skid and passthrough gates (236, 244 and 258 ps)
  became leaf gates; 21 gates stay high, against 42.
- The route stage's second detailed route left one short on M6 between two nets. The nets of any
  violation left are now routed again, twice at most, and a third call closed it. The layout log
  check now takes the router's last violation count, so that the warning of the earlier call does
  not fail a closed route.

Route 22
--------

Before the ECO, flat timing gave +0.5 ps of setup, hold -1.7 ps (``func``) and -3.0 ps (``iso``).
The ECO swapped 18 RVT registers for LVT ones and put 94 hold delay cells in, and routed 269 nets
again.

Sign-off of route 22 (``make signoff SIGNOFF_FLAGS=--record`` on the development build of
``ed03795`` with the clamp query of the next commit; ``SIGNOFF PASS frg_pool``, 29 checks):

=============================== ====================== ======================
Figure                          Route 21               Route 22
=============================== ====================== ======================
Top setup (``func``, ``iso``)   +48.8 ps               +5.2 ps
Top hold (every mode)           +6.4 ps                +7.2 ps
Flat setup (``func``, ``iso``)  +43.7 ps               +5.2 ps
Flat hold ``func`` / ``iso``    +6.4 / +6.4 ps         +6.2 / +5.2 ps
Flat hold ``shift``             +8.2 ps                +9.0 ps
Worker setup / hold             +43.7 / +9.0 ps        +54.6 / +11.4 ps
Power at the workload           115.6 mW               117.3 mW
Top cell area                   11,851.6 um2           11,782.3 um2
Top clock insertion / skew      367 / 48 ps            362 / 46 ps
Skew over all registers (flat)  59.6 ps                51.5 ps
Drop VDD / VDD_FRAG / VSS       1.22 / 1.27 / 2.13%    1.32 / 1.25 / 1.63%
Instances, top / worker         79,751 / 17,715        78,545 / 18,458
Instances with the workers      150,607                152,373
Top repair / hold buffers       18,462 / 1,982         17,746 / 2,121
Mutants, top (default draw)     28 of 30, 19 of 20     29 of 30, 19 of 20
Mutants, worker (default draw)  27 of 30, 17 of 20     29 of 30, 20 of 20
=============================== ====================== ======================

Drops are over both levels (``make check-top``), instances from ``make pool-instances`` without
fill, and flat figures from ``make flat-timing``. Every own check of ``make signoff`` passed, after
one fix: the clamp query of ``check-poweroff-pool`` stopped at a pair of inverters that the repair
had put on worker 3's clamp enable and found two roots; it now follows inverters too, and the
power-off check passed on route 22's netlists.

Against the release's aims, power (117.3 mW, at most 120) and hold (+7.2 ps at the top, +5.2 ps
flat, +11.4 ps at the worker, at least +5) are met, and the worker's setup (+54.6 ps) is met. Top
and flat setup (+5.2 ps against +15) and placed instances (152,373 against 150,607) are missed.
The instances grew in the worker (743 more each, of them 718 hold buffers), whose new ingress
decode moved its hold paths; the top has 1,206 fewer.

The worst setup path ends at ``u_rob.u_commit.g_port[10].g_entry[1].value[3]``, behind a copy of
its entry's clock gate. That gate hangs one buffer below tap 7, so its registers are clocked at
326 ps (derated early), while ``give_up_bank`` on tap 4's deepest leaves launches at 399 ps. The
balance pass brings each tap's mean arrival and each high gate to the latest region's, but not the
leaf gates within a tap's tree, which the tree builder reaches 42 to 72 ps before the tap's last
register, by its own report. The 73 ps between launch and capture cost this path its margin;
release 1.2's layout had the same structure, and there the path from ``give_up_bank`` had
+60.1 ps. A balance of the leaf gates within each tap, or useful skew on the commit's entry
registers, would address it; neither was tried for this release.
