Clean sign-off run of both levels
=================================

``make signoff`` ran once in a fresh clone of commit ``0d4de85``, with an empty build folder and four
threads to each tool, without ``--record``, so that the ``record`` check compared each level with
``runs/signoff.csv``. That file holds route 14's figures (``signoff run --record`` at ``7bce91f``),
whose layout differs from route 15 only by the end of the ``hclk`` scan chain. The run took 4,451 s.

Verdicts
--------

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
----------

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
not end clean, so it is listed in ``signoff/pending`` and is to be repeated.

Stage wall times
----------------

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
