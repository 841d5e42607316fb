Clean sign-off runs of both levels
==================================

Run at 7cd3a77 (route 23, release 1.4)
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit ``7cd3a77``, with an
empty build folder and four threads to each tool (``TOOL_THREADS``). Both sign-off runs applied the
release bars and compared their figures with ``runs/signoff.csv``, which route 23's ``--record`` run
on the development build wrote (``frg_pool_route_23.rst``). The run started at 07:26:33, took 3,499 s
and ended with exit 0. Its layouts equal those of the development build: top ``6_final.def``
SHA-256 ``2feca05d4e31eedd...``, worker ``51e37b9ccb667932...``.

::

  SIGNOFF PASS frg_worker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS frg_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  record   frg_worker 20 of 20 items passed; frg_pool 23 of 23 items passed
  mutants  frg_pool all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
  mutants  frg_pool control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  mutants  frg_worker all    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  mutants  frg_worker control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Worker: setup +51.7 ps, hold +12.2 ps, 14.18 mW, cell area 2,704 um2, 13,543 synthesized cells,
line coverage 100% and branch coverage 99.1%. Top: setup +34.0 ps (``func``, ``iso``), hold +6.6 ps
(every mode), 115.5 mW with the four workers, cell area 11,854 um2, 48,849 synthesized cells, line
coverage 99.4% and branch coverage 98.7%. The RTL and the default mutant draws are those of release
1.3, and the same mutants survive (``frg_verification_1_3.rst``).

Own checks (``make signoff``, three at a time), all passing:

============================== ========================================================= ===========
Check                          Result                                                    Ended
============================== ========================================================= ===========
``check-floorplan``            52 passed, 0 failed                                       08:22:51
``check-top``                  23 passed, 0 failed; drop ``VDD`` 1.31%, ``VDD_FRAG``     08:23:07
                               1.25%, ``VSS`` 1.56% over both levels
``check-scan-worker``          PASS                                                      08:15:02
``check-fourstate-worker``     PASS                                                      08:15:01
``check-scan-pool``            PASS                                                      08:15:09
``check-fourstate-pool``       PASS                                                      08:15:05
``check-poweroff-pool``        PASS, 1,064 clamp cells, 266 on each worker               08:19:12
``flat-timing``                setup +34.0 ps (``func``, ``iso``), +7,877.6 ps           08:22:20
                               (``shift``); hold +6.6 ps (``func``), +6.0 ps (``iso``),
                               +9.6 ps (``shift``)
``views``                      worker and top views agree with their netlists            08:23:49
``pool-instances``             top 79,194 and worker 16,716 instances without fill       08:23:26
``clock-report``               pass; skew 60.8 ps over all registers, derated            08:23:15
``buffer-split``               19,884 repair buffers of 28,529 buffers and inverters     08:22:42
``power-split``                115.479 mW split by class, clock network 8.3 mW           08:22:49
cases of each own check        every bad case rejected as expected                       08:24:52
============================== ========================================================= ===========

=========================== ========= ==================================================
Stage                       Started   Note
=========================== ========= ==================================================
Worker synthesis            07:26:33
Worker floorplan to route   07:26:38  floorplan, placement, tree, route
Worker hold ECO             07:27:15  extraction and delay cells
Worker finishing            07:27:18
Worker sign-off             07:27:20  4 min 35 s
Top synthesis               07:32:08
Top floorplan and grid      07:32:20
Top placement               07:32:23  1 min 4 s
Top clock tree              07:33:27  1 min 48 s
Top global, detailed route  07:35:15  1 min 25 s
Top ECO input and flat runs 07:36:40  3 min 45 s
Top ECO                     07:40:25  55 hold delay cells, one clamp enable joined
Top finishing and GDS       07:40:38
Top sign-off                07:40:59  33 min 57 s
Own checks                  08:15:00  9 min 52 s, three at a time
=========================== ========= ==================================================

Run at b264be9 (route 22, release 1.3)
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit ``b264be9``, with an
empty build folder and four threads to each tool (``TOOL_THREADS``). Both sign-off runs applied the
release bars and compared their figures with ``runs/signoff.csv``, which route 22's ``--record`` run
on the development build wrote (``frg_pool_route_22.rst``). The run started at 00:28:54, took 3,621 s
and ended with exit 0. Its layouts equal those of the development build: top ``6_final.def``
SHA-256 ``71a2d961794d3081...``, worker ``778215da8b8676b4...``.

::

  SIGNOFF PASS frg_worker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS frg_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  record   frg_worker 20 of 20 items passed; frg_pool 22 of 22 items passed
  mutants  frg_pool all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
  mutants  frg_pool control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  mutants  frg_worker all    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  mutants  frg_worker control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  ir       drop/VDD: 1.3229 % (at most 2), 9.26 mV at port_buffer_12 (133.029, 2.43)
  ir       drop/VDD_FRAG: 0.99057 % (at most 2), 6.93 mV at u_worker2 (62.256, 31.368)
  ir       drop/VSS: 1.3599 % (at most 2), 9.52 mV at u_rob.u_egress.eg_data[266]$_DFF_P_ (163.863, 119.88)
  ir       frg_worker drop/VDD: 0.26229 % (at most 0.4), drop/VSS: 0.26657 % (at most 0.4)

Worker: setup +54.6 ps, hold +11.4 ps, 14.57 mW, cell area 2,836.0 um2, 13,543 synthesized cells,
line coverage 100% and branch coverage 99.1%. Top: setup +5.2 ps (``func``, ``iso``), hold +7.2 ps
(every mode), clock insertion 362 ps with 46 ps of skew, 117.3 mW, cell area 11,782.3 um2, 48,940
synthesized cells, line coverage 99.4% and branch coverage 98.7%. The surviving mutants (top: the
reset term of worker 3's ingress count and the bank term of the lost-read prediction; worker: the
release point two beats behind the read) and the reasons that no input exposes them are in
``frg_verification_1_3.rst``.

Own checks (``make signoff``, three at a time), all passing:

============================== ========================================================= ===========
Check                          Result                                                    Ended
============================== ========================================================= ===========
``check-gate``                 scan and four-state of both levels, power-off from        01:21:38
                               unknown worker state with 9,610,314 clamp bits checked
                               (``CHECK PASS``)
``check-gate-cases``           cut chain and worker without reset rejected               01:19:05
``check-gate-cases-pool``      worker left on, open clamp and masked ``tx_data`` clamp   01:29:15
                               rejected
``flat-timing``                setup +5.2 ps (``func``, ``iso``), +7,856.1 ps            01:27:07
                               (``shift``); hold +6.2 ps (``func``), +5.2 ps (``iso``),
                               +9.0 ps (``shift``)
``flat-timing-case``           fast clock rejected                                       01:27:50
``clock-report``               all registers within 51.5 ps (derated), 49.0 ps without   01:27:24
``buffer-split``               28,926 buffers and inverters, 2,624.5 um2                 01:27:30
``power-split``                the report's totals of both levels                        01:27:39
``check-floorplan``            52 passed, 0 failed                                       01:27:41
``views``                      worker 11 views, top 13 views, all agree                  01:28:55
``check-top``                  23 passed; insertion 362 ps, skew 46 ps; rails over both  01:28:04
                               levels VDD 1.32%, VDD_FRAG 1.25%, VSS 1.63% (at most
                               2.4%)
``pool-instances``             top 78,545 and worker 18,458 instances without fill       01:28:14
cases of each own check        every bad case rejected as expected                       01:29:15
============================== ========================================================= ===========

=========================== ========= ==================================================
Stage                       Ended     Note
=========================== ========= ==================================================
Worker synthesis            00:29:00
Worker floorplan to route   00:29:31  floorplan, placement, tree, route
Worker hold ECO             00:29:41  extraction and 100 delay cells
Worker finishing            00:29:42
Worker sign-off             00:36:34  about 7 min
Worker views                00:36:48
Top synthesis               00:36:59
Top floorplan and grid      00:37:02
Top placement               00:37:44
Top clock tree              00:38:33
Top global route            00:39:15
Top detailed route          00:41:22
Top ECO                     00:45:38  flat timing, 18 LVT swaps, 94 hold delay cells
Top finishing and GDS       00:46:04
Top sign-off                01:18:47  about 33 min
Own checks                  01:29:15  from 01:18:47, three at a time, views included
=========================== ========= ==================================================

Run at 4d677f5 (route 21, release 1.2)
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit ``4d677f5``, with an
empty build folder and four threads to each tool. Both sign-off runs applied the release bars and
compared their figures with ``runs/signoff.csv``, which route 21's ``--record`` run on the
development build of ``716468e`` wrote (the commit between changes nothing that the build reads).
The run started at 16:51:04, took 3,782 s and ended with exit 0. Its layouts equal those of the
development build: top ``6_final.def`` SHA-256 ``f5264ea1f37c3091...``, worker
``023a09750a7fd678...``.

::

  SIGNOFF PASS frg_worker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS frg_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  record   frg_worker 20 of 20 items passed; frg_pool 22 of 22 items passed
  mutants  frg_pool all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
  mutants  frg_pool control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  mutants  frg_worker all    90 % (at least 85), 27 of 30 caught
  mutants  frg_worker control 85 % (at least 70), 17 of 20 caught
  ir       drop/VDD: 1.22 % (at most 2), 8.54 mV at clock_root_north (132.462, 2.43)
  ir       drop/VDD_FRAG: 0.97529 % (at most 2), 6.83 mV at u_worker2 (62.256, 31.368)
  ir       drop/VSS: 1.8393 % (at most 2), 12.9 mV at clock_gate_feed_1 (50.652, 177.66)
  ir       frg_worker drop/VDD: 0.29043 % (at most 0.4), drop/VSS: 0.28743 % (at most 0.4)

Worker: setup +43.7 ps, hold +9.0 ps, clock insertion 190 ps with 28 ps of skew, 14.35 mW, cell area
2,781.1 um2, 13,450 synthesized cells, line coverage 100% and branch coverage 97.8%. Top: setup
+48.8 ps (``func``, ``iso``), hold +6.4 ps (every mode), clock insertion 367 ps with 48 ps of skew,
port skew 26.5 ps and a clock slew of 44.0 ps, 115.6 mW, cell area 11,851.6 um2, 48,742 synthesized
cells, line coverage 99.4% and branch coverage 98.7%. The top's surviving mutants are the reset term
of worker 3's ingress, the lost-read term of the ingress throttle and the bank term of the lost-read
prediction; the worker's are the six listed in ``frg_pool_route_19.rst``.

Own checks (``make signoff``, three at a time):

============================== ========================================================= ===========
Check                          Result                                                    Wall end
============================== ========================================================= ===========
``check-floorplan``            52 passed, 0 failed                                       17:54
``check-top``                  23 passed; insertion 367 ps, skew 48 ps; rails over both  17:54
                               levels VDD 1.22%, VDD_FRAG 1.27%, VSS 2.13% (at most
                               2.4%)
``check-top-case``             rejected as expected                                      17:54
``check-gate``                 scan and four-state of both levels, power-off from        17:54
                               unknown worker state (``CHECK PASS``)
``check-gate-cases``           cut chain and worker without reset rejected               17:54
``check-gate-cases-pool``      worker left on and open clamp rejected                    17:54
``flat-timing``                setup +43.7 ps (``func``, ``iso``), +7,883.3 ps           17:54
                               (``shift``); hold +6.4 ps (``func``, ``iso``), +8.2 ps
                               (``shift``)
``flat-timing-case``           800 ps rejected (-97.3 ps)                                17:54
``views``                      worker 11 views, top 13 views, all agree                  17:54
``views-case``                 three spoiled views rejected                              17:54
``pool-instances``             top 79,751 and worker 17,715 instances without fill       17:54
``clock-report``               top registers 364.7 to 416.6 ps (derated), skew 51.8 ps;  17:54
                               all registers 59.6 ps, with the macros 138.8 ps
``clock-report-case``          worker without registers rejected                         17:54
``buffer-split``               20,886 repair buffers, 5,972 of them setup rebuffers      17:54
``buffer-split-case``          cell missing from the netlist rejected                    17:54
``power-split``                115.608 mW, equal to the report's total                   17:54
``power-split-case``           unreadable number rejected                                17:54
``power-split-activity-case``  unreadable toggle rate rejected                           17:54
============================== ========================================================= ===========

The own checks ran between the end of the top's sign-off and 17:54:06; the log gives no time for
each, so the column gives the end of the whole run.

=========================== ========= ==================================================
Stage                       Ended     Note
=========================== ========= ==================================================
Worker synthesis            16:51:11
Worker floorplan to route   16:52:04  floorplan, placement, tree, route
Worker hold ECO             16:52:13  extraction and 51 delay cells
Worker finishing            16:52:14
Worker sign-off             16:56:33  about 4 min
Worker views                16:56:45
Top synthesis               16:56:56
Top placement               16:57:54
Top clock tree              16:58:36  designed distribution and balance
Top global, detailed route  17:00:47
Top ECO flat runs           17:04:44  4 min
Top ECO                     17:04:49  no change
Top finishing and GDS       17:05:11
Top sign-off                17:43:01  about 38 min
Own checks                  17:54:06  11 min
=========================== ========= ==================================================

Stage ends are the times at which each stage wrote its log or report in the clean build folder.

Run at e9dfdf6 (route 18, release 1.1)
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit ``e9dfdf6``, with an
empty build folder and four threads to each tool. Both sign-off runs applied the release bars, and
neither wrote ``runs/signoff.csv``, so the ``record`` check compared each level with the figures of
the ``--record`` run on the development build of ``3b5368a`` (route 18 before the ECO's private
scan-enable buffers, and the worker of release 1.0). The run took 3,385 s and ended with exit 0.
Its layouts equal those of the development build of ``e9dfdf6`` (top ``6_final.def`` SHA-256
``f9649ffa16e3bcbe...``, worker ``288e8d7acf20b64d...``, the worker's equal to release 1.0's).

::

  SIGNOFF PASS frg_worker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS frg_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  mutants  frg_pool all      93.333 % (at least 85), 28 of 30 caught, 2 set aside
  mutants  frg_pool control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  ir       drop/VDD: 1.1059 % (at most 2), 7.74 mV at _068331_ (41.58, 187.11)
  ir       drop/VDD_FRAG: 1.1703 % (at most 2), 8.19 mV at u_worker2 (62.256, 31.368)
  ir       drop/VSS: 1.3774 % (at most 2), 9.64 mV at _068275_ (41.553, 187.38)

Worker figures are release 1.0's: setup +75.4 ps, hold +9.4 ps, clock insertion 169 ps with 17 ps
of skew, 17.2 mW. Top figures: setup +51.2 ps (``func``, ``iso``), hold +5.3 ps (``func``,
``shift``) and +7.2 ps (``iso``), clock insertion 353 ps with 40 ps of skew, port skew 19.4 ps and a
clock slew of 47.6 ps, 128.5 mW, cell area 12,280.5 um2 (12,280.3 recorded), 48,416 synthesized
cells, line coverage 99.4% and branch coverage 98.7%. The surviving mutants are release 1.0's four:
the reset term of worker 3's ingress, the lost-read term of the ingress throttle, the bank term of the
lost-read prediction and the gate of worker 2's planner (``flow``), with the same RTL and testbench.

Own checks (``make signoff``, three at a time):

============================== ========================================================= ===========
Check                          Result                                                    Wall end
============================== ========================================================= ===========
``check-floorplan``            52 passed, 0 failed                                       07:01
``check-top``                  23 passed; insertion 353 ps, skew 40 ps; rails over both  07:01
                               levels VDD 1.11%, VDD_FRAG 1.42%, VSS 1.66% (at most
                               2.4%)
``check-top-case``             rejected as expected                                      07:01
``check-gate``                 scan and four-state of both levels, power-off from        07:01
                               unknown worker state (``CHECK PASS``)
``check-gate-cases``           cut chain and worker without reset rejected               07:01
``check-gate-cases-pool``      worker left on and open clamp rejected                    07:01
``flat-timing``                setup +51.2 ps (``func``, ``iso``), +7,763.2 ps           07:01
                               (``shift``); hold +3.8 ps (``func``), +7.2 ps (``iso``),
                               +8.3 ps (``shift``)
``flat-timing-case``           800 ps rejected (-89.8 ps)                                07:01
``views``                      worker 11 views, top 13 views, all agree                  07:01
``views-case``                 three spoiled views rejected                              07:01
``pool-instances``             top 82,789 and worker 18,730 instances without fill       07:01
``clock-report``               top registers 362 to 406 ps (derated), skew 44.2 ps; all  07:01
                               registers 54.6 ps, with the macros 68.8 ps; credit of
                               the ten worst setup paths 17.9 to 35.2 ps
``clock-report-case``          worker without registers rejected                         07:01
``buffer-split``               23,671 repair buffers, 6,295 of them setup rebuffers      07:01
``buffer-split-case``          cell missing from the netlist rejected                    07:01
``power-split``                128.466 mW, equal to the report's total                   07:01
``power-split-case``           unreadable number rejected                                07:01
============================== ========================================================= ===========

The own checks ran between the end of the top's sign-off and 07:01:25; the log gives no time for
each, so the column gives the end of the whole run.

=========================== ========= ==================================================
Stage                       Ended     Note
=========================== ========= ==================================================
Worker floorplan to route   06:05:46  synthesis, floorplan, placement, tree, route
Worker sign-off             06:09:49  about 4 min
Top placement               06:11:03
Top clock tree              06:11:43  designed distribution, 12 delay cells for balance
Top global, detailed route  06:13:04
Top ECO flat runs           06:23:39  10 min
Top ECO                     06:23:53  15 delay cells for flat hold, 2 private scan-enable
                                      buffers
Top finishing and GDS       06:24:15
Top sign-off                07:00:21  about 36 min
Views and own checks        07:01:25
=========================== ========= ==================================================


Run at 8bcc9f8 (route 16, release 1.0)
--------------------------------------

``make signoff`` ran once in a fresh clone of commit ``8bcc9f8``, with an empty build folder and four
threads to each tool, without ``--record``, so that the ``record`` check compared each level with
``runs/signoff.csv``. That file holds route 14's layout figures (``signoff run --record`` at
``7bce91f``) and the top's bench figures renewed on the RTL of route 16 (``--only bench --record``).
The run took 4,021 s and ended with exit 0. Its top layout equals that of the development build of
route 16 (``6_final.def`` with the same SHA-256, ``58fe354dfd8a7123...``).

::

  SIGNOFF PASS frg_worker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS frg_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  mutants  frg_pool all      93.333 % (at least 85), 28 of 30 caught, 2 set aside
  mutants  frg_pool control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  ir       drop/VDD: 1.4544 % (at most 2), 10.2 mV at clkbuf_0__016636_ (135.324, 136.89)
  ir       drop/VDD_FRAG: 1.1703 % (at most 2), 8.19 mV at u_worker2 (62.256, 31.368)
  ir       drop/VSS: 1.6419 % (at most 2), 11.5 mV at clkbuf_leaf_20_clk (41.688, 120.42)

Worker figures: setup +75.4 ps, hold +9.4 ps, clock insertion 169 ps with 17 ps of skew, 17.2 mW,
drop 0.25% (``VDD``) and 0.28% (``VSS``), mutants 27 of 30 and 18 of 20. Top figures: setup +1.2 ps
(``func``), +3.9 ps (``iso``), hold +5.1 ps (``func``, ``shift``) and +7.0 ps (``iso``), clock
insertion 484 ps with 43 ps of skew and a clock slew of 47.1 ps, 124.8 mW, 80,052 placed cells, 48,416
synthesized cells, line coverage 99.4% and branch coverage 98.7%.

The top's mutants that survive: a reset term of worker 3's ingress (``write_count``), the lost-read
term of the ingress throttle, the bank term of the lost-read prediction, and a gate of worker 2's
planner (``flow``). The first no output can see; the next two only make the ingress refuse first
beats more often. Forcing the planner's ``flow`` high in worker 2 alone, in a copy of the RTL, fails
the top's ``random`` run (seed 3) and, in the worker's own bench, every run tried (``workload``,
``random``, ``backpressure``, ``mtu68``, ``small``), so the surviving netlist form of it was not
reproduced.

Own checks (``make signoff``, three at a time):

============================== ========================================================= ===========
Check                          Result                                                    Wall end
============================== ========================================================= ===========
``check-floorplan``            52 passed, 0 failed                                       23:50:40
``check-top``                  23 passed; rails over both levels VDD 1.45%, VDD_FRAG      23:51:00
                               1.42%, VSS 1.92% (at most 2.4%)
``check-top-case``             rejected as expected                                      23:51:14
``check-gate``                 scan and four-state of both levels, power-off from        23:45:30
                               unknown worker state with all 14,419 top flops and every
                               top output watched (``CHECK PASS``)
``check-gate-cases``           cut chain and worker without reset rejected               23:43:53
``check-gate-cases-pool``      worker left on and open clamp rejected                    23:50:39
``flat-timing``                setup +17.4 ps (``func``, ``iso``), +7,797.5 ps           23:51:01
                               (``shift``); hold +2.9 ps (``func``), +1.9 ps (``iso``),
                               +8.9 ps (``shift``)
``flat-timing-case``           800 ps rejected (-123.6 ps)                               23:53:09
``views``                      worker 11 views, top 13 views, all agree                  23:51:48
``views-case``                 three spoiled views rejected                              23:50:00
``pool-instances``             top 87,461 and worker 18,730 instances without fill       23:51:25
============================== ========================================================= ===========

=========================== ========= ==================================================
Stage                       Started   Note
=========================== ========= ==================================================
Worker synthesis            22:46:09
Worker floorplan to route   22:46:16  floorplan, placement, tree, route, 34 s in all
Worker sign-off             22:46:52  4 min 22 s
Worker views                22:51:14
Top synthesis               22:51:30
Top floorplan and grid      22:51:44
Top placement               22:51:47  41 s
Top clock tree              22:52:28  44 s
Top global, detailed route  22:53:12  1 min 58 s
Top ECO input and flat runs 22:55:10  3 min 38 s
Top ECO                     22:58:48  431 delay cells for flat hold, 6 slew buffers
Top finishing and GDS       22:59:35
Top sign-off                22:59:59  43 min 40 s
Own checks                  23:43:43  9 min 26 s, three at a time
=========================== ========= ==================================================

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at both levels in the same build folder, on commit ``16cbad6``, which
adds only documents to ``8bcc9f8`` (``--out build/signoff/release_frg_worker`` and
``release_frg_pool``; worker about 5 minutes, top 54 minutes)::

  SIGNOFF PASS frg_worker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS frg_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``, and every figure equals the clean run's.

Run at 0d4de85 (route 15)
-------------------------

``make signoff`` ran once in a fresh clone of commit ``0d4de85``, with an empty build folder and four
threads to each tool, without ``--record``, so that the ``record`` check compared each level with
``runs/signoff.csv``. That file holds route 14's figures (``signoff run --record`` at ``7bce91f``),
whose layout differs from route 15 only by the end of the ``hclk`` scan chain. The run took 4,451 s.

Verdicts
~~~~~~~~

::

  SIGNOFF PASS frg_worker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS frg_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  record  setup_slack_ns  0.003284, recorded as 0.013444 (within 0.0188)
  record  hold_slack_ns   0.006043, recorded as 0.003825 (within 0.0188)
  record  power_mw        125.33, recorded as 124.8 (within 2.5)
  ir      drop/VDD: 1.0777 % (at most 2), 7.54 mV at sram_clock_2_buffer (41.688, 188.19)
  ir      drop/VDD_FRAG: 1.1703 % (at most 2), 8.19 mV at u_worker2 (62.256, 31.368)
  ir      drop/VSS: 1.4943 % (at most 2), 10.5 mV at clkbuf_0__016636_ (155.304, 135)

Worker figures: setup +75.4 ps, hold +9.4 ps, clock insertion 169 ps with 17 ps of skew, 17.2 mW, drop
0.25% (``VDD``) and 0.28% (``VSS``). Top figures: setup +3.3 ps (``func``), +6.8 ps (``iso``), hold
+6.0 ps in every mode, clock insertion 481 ps with 39 ps of skew and a clock slew of 44.0 ps,
125.3 mW, 81,933 placed cells.

Own checks
~~~~~~~~~~

============================== ========================================================= ===========
Check                          Result                                                    Wall end
============================== ========================================================= ===========
``check-floorplan``            52 passed, 0 failed                                       20:41:30
``check-top``                  23 passed; rails over both levels VDD 1.08%, VDD_FRAG      20:41:54
                               1.42%, VSS 1.77% (at most 2.4%)
``check-top-case``             rejected as expected                                      20:42:07
``check-gate``                 scan of both levels (32 top chains, 33,711 flops), four-   20:35:24
                               state of both levels, power-off from unknown worker state
                               (``CHECK PASS``)
``check-gate-cases``           cut chain and worker without reset rejected               20:33:22
``check-gate-cases-pool``      worker left on and open clamp rejected                    20:41:28
``flat-timing``                setup +10.6 ps (``func``, ``iso``), +7,684.8 ps           20:41:51
                               (``shift``); hold +2.7 ps (``func``), +1.6 ps (``iso``),
                               +7.1 ps (``shift``)
``flat-timing-case``           800 ps rejected (-130.4 ps)                               20:43:35
``views``                      worker 11 views, top 13 views, all agree                  20:42:50
``views-case``                 three spoiled views rejected                              20:40:33
``pool-instances``             failed: no rule to make ``/6_final.def``                  20:40:32
============================== ========================================================= ===========

``pool-instances`` stopped on its own make rule, whose prerequisite named the worker's folder through a
variable that the Makefile defines after it reads the rule, so ``make signoff`` ended with exit 2.
Commit ``31cc924`` names the folder, and ``make pool-instances`` then ran on the same layouts
(top 89,342 and worker 18,730 instances without fill). The report judges nothing, but the run did
not end clean, so it was listed in ``signoff/pending`` and repeated at ``8bcc9f8`` (above).

Stage wall times
~~~~~~~~~~~~~~~~

=========================== ========= ==================================================
Stage                       Started   Note
=========================== ========= ==================================================
Worker synthesis            19:29:25
Worker floorplan to route   19:29:32  floorplan, placement, tree, route, 33 s in all
Worker finishing            19:30:03
Worker sign-off             19:30:05  7 min 26 s
Worker views                19:37:33
Top synthesis               19:37:48
Top floorplan and grid      19:38:01
Top placement               19:38:04  52 s
Top clock tree              19:38:56  1 min 44 s
Top global route            19:40:40  1 min 24 s
Top detailed route          19:42:04  1 min 3 s
Top ECO input and flat runs 19:43:07  3 min 41 s
Top ECO                     19:46:55  3 delay cells for flat hold
Top finishing and GDS       19:47:09
Top sign-off                19:47:37  45 min 25 s
Own checks                  20:33:08  10 min 27 s, three at a time
=========================== ========= ==================================================
