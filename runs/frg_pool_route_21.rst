Route 21: the worker's hold ECO and the balance on the worker's registers
==========================================================================

Route 21 is the development build of commit ``716468e``, signed off by ``make signoff
SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS frg_worker`` (28 checks) and ``SIGNOFF PASS frg_pool`` (29
checks), with every own check of ``make signoff`` passing (exit 0). Its record is the
``runs/signoff.csv`` of commit ``4d677f5``. It carries the RTL and flow of route 20 (the two
gate-level fixes of route 19's record) and two flow changes against route 20's two open items.

Changes
-------

Worker hold ECO on the routed layout
  Route 20's worker met hold by +4.4 ps at sign-off, below the release's aim of +5 ps. Its route
  stage repairs hold at global route with a margin of 10 ps, and its own report after detailed
  routing gave +2.9 ps on the same endpoint: a scan path from ``u_reader.current_words[58]``
  straight into the ``SI`` pin of ``u_planner.packet_options[254]``, whose capture register sits on
  another gate's tree 35 ps later. The routed clock wires move the gated branches' arrivals by
  several ps. ``flow/frg_worker/eco.tcl`` now times the routed worker on parasitics extracted as the
  sign-off extracts them (``flow/common/extract.tcl``, shared with the top's ECO) and puts a delay
  cell in front of each endpoint under 12 ps of hold at the fast corner that has at least 60 ps of
  setup slack at the slow corner. Route 21's worker had 51 such endpoints, all but one a scan
  ``SI`` pin, each with over 730 ps of setup slack; 51 delay cells went in, 102 nets were routed
  again, and detailed routing ended with no violation. Worker hold at sign-off: +9.0 ps.

The top's balance on the worker's registers
  The top's balance pass counted each worker's registers at the midpoint of the worker view's
  earliest and latest clock tree paths. With the worker's 25 clock gates between its pin and most
  of its registers, that midpoint (153.2 ps on this worker) lies well before the registers' mean
  (195.3 ps), and route 19's workers were clocked about 30 ps after the top's registers. The
  worker's views stage now writes the mean clock arrival over its 4,824 registers at the slow
  corner beside the views (``frg_worker_clock.txt``), and the balance pass reads it. The top's
  clock tree stage prints both figures.

Timing
------

=============================== ====================== ====================== ======================
Figure (sign-off unless noted)  Route 18               Route 19               Route 21
=============================== ====================== ====================== ======================
Top setup, ``func`` / ``iso``   +51.2 / +51.2 ps       +42.6 / +45.0 ps       +48.8 / +48.8 ps
Top hold at FF, every mode      +5.3 ps                +7.5 ps                +6.4 ps
Flat setup ``func`` / ``iso``   +51.2 / +51.2 ps       +27.0 / +25.7 ps       +43.7 / +43.7 ps
Flat hold ``func`` / ``iso``    +3.8 / +7.2 ps         +6.3 / +6.3 ps         +6.4 / +6.4 ps
Flat hold ``shift``             +8.3 ps                +10.5 ps               +8.2 ps
Worker setup / hold             +75.4 / +9.4 ps        +55.0 / +5.7 ps        +43.7 / +9.0 ps
=============================== ====================== ====================== ======================

Worst paths of route 21:

- Top setup (``func``, SS): ``u_rob.u_free_slots.free_vec[185]`` to ``u_dispatch.in_ready``,
  +48.8 ps; then the write port's ``give_up_bank`` to ``st_head[4]`` (+60.1 ps).
- Top hold (FF): ``u_rob.u_commit.g_port[1].g_entry[3].value[25]`` to
  ``g_port[2].g_entry[0].value[24]``, a scan path, +6.4 ps at the top's sign-off and in flat timing.
- Flat setup: inside ``u_worker1``, ``u_header.later_options[0]`` to ``u_header.later_total[21]``,
  +43.7 ps, the worker's own worst path (a chain of full adders). The path of route 19, from
  ``in_valid`` to a high gate's enable, no longer binds.
- Worker hold: +9.0 ps; at FF in ``func`` the worst is ``scan_in[2]`` to ``u_egress.tx_data[11]``,
  +11.4 ps.

The top's ECO found no path within 20 ps of setup and no endpoint within 6 ps of hold in flat
timing (before it, flat setup +43.7 ps and hold +6.4 ps), and changed nothing.

Power
-----

``make power-split`` at the sign-off workload, the top's own cells (each worker at its own run's
power):

=============================== ============ ============ ============
Class (mW)                      Route 18     Route 19     Route 21
=============================== ============ ============ ============
Clock buffers and inverters     6.87         7.06         7.37
Clock gates                     2.03         1.18         1.14
Registers                       11.53        11.82        11.48
Combinational logic             2.35         2.21         2.24
Buffers                         10.47        10.46        9.63
SRAMs                           26.35        26.23        26.36
Four workers                    68.86        57.63        57.39
Total                           128.47       116.58       115.61
=============================== ============ ============ ============

The worker's own split:

=============================== ============ ============ ============
Class (mW)                      Route 18     Route 19     Route 21
=============================== ============ ============ ============
Clock network                   1.9          1.19         1.15
Registers                       5.60         3.56         3.60
Combinational logic             1.0          1.11         1.06
Buffers                         1.4          1.27         1.28
Register files                  7.28         7.28         7.26
Total                           17.22        14.41        14.35
=============================== ============ ============ ============

Over both levels route 21 draws 13.09 mW in the clock network, 25.88 mW in registers, 6.49 mW in
combinational logic, 14.74 mW in buffers and 55.41 mW in the macros. Against route 19 the top's
clock buffers and inverters rose by 0.31 mW and its buffers fell by 0.83 mW; neither change was
traced to its cells. Before the balance pass, workers 0 and 1 are now the latest of the 61 balanced
taps and gates, so they set the target that the others are delayed to. Registers behind a clock
gate: 78.4% at the top, clocked on 20.8% of cycles, and 88.1% in the worker.

Levers weighed and left
~~~~~~~~~~~~~~~~~~~~~~~

- Threshold mix: leakage is 0.065 mW over both levels, so swapping flavours saves nothing worth a
  run.
- Downsizing: combinational logic draws 6.5 mW and buffers 14.7 mW over both levels. During route
  19's development the repair's power recovery (``repair_timing -recover_power``) at the top's
  global route changed no cell, because the worst slack there (12.5 ps on the flow's estimate) lay
  below its margin. It was not tried at the worker or after detailed routing, and no downsizing
  stage is in the flow. With the power aim met by 4.4 mW, the setup margin is kept.

Area
----

============================= ============ ============ ============
Instances                     Route 18     Route 19     Route 21
============================= ============ ============ ============
Top, workers as blocks        82,789       79,484       79,751
Each worker                   18,730       18,085       17,715
Top with the workers' cells   157,705      151,820      150,607
Top repair buffers            23,671       20,350       20,886
Top hold buffers              3,656        2,245        1,982
Ingress hold buffers          1,921        947          671
Worker hold buffers           1,172        1,865        1,513
============================= ============ ============ ============

``make buffer-split`` of the top by the step that inserted each buffer (route 18's figures are those
given in release 1.1's records, which name no other step):

============================= ============ ============ ============
Repair step                   Route 18     Route 19     Route 21
============================= ============ ============ ============
Setup rebuffering             6,295        5,096        5,972
Slew                          10,816       10,304       10,255
Wire length                   n/a          975          1,025
Hold                          3,656        2,245        1,982
Input and output buffers      n/a          1,186        1,186
Total repair buffers          23,671       20,350       20,886
============================= ============ ============ ============

The total also counts the port, test-slew, capacitance and inverter remap buffers. On the worker
links 5,754 slew and 1,636 rebuffering buffers remain, 7,661 repair buffers in that group against
6,866 at route 19. The ingress bus holds 671 hold buffers, against 1,921 at route 18.

Instances come from ``make pool-instances``, without fill; repair and ingress hold buffers from
``make buffer-split``. Top cell area 11,851.6 um2 (12,280.3 at route 18), worker cell area
2,781.1 um2. The breakdown of route 21's top (worker): registers 14,419 (4,824), register inverters
4,942 (3,122), logic 29,464 (5,894), clamps 1,064 (0), clock tree 2,009 (254), repair buffers
18,462 (960), hold buffers 1,982 (1,513), taps 7,395 (1,144), macros and blocks 14 (4). The aim of
140,000 instances stays missed at 150,607; the three attempts are in ``runs/frg_pool_route_19.rst``.

Clock
-----

The sign-off gives 367 ps of insertion at the top's registers (379 ps at route 19), 48.0 ps of skew,
26.5 ps of port skew and a clock slew of 44.0 ps; the worker 190 ps of insertion behind its pin,
28.1 ps of skew and 13.7 ps of port skew. ``make clock-report`` (flat, derated) gives the top's
registers 364.7 to 416.6 ps (mean 393.1), workers 0 and 1 a mean of 408.7 and 409.2 ps, workers 2
and 3 of 384.8 and 382.0 ps: 59.6 ps over all registers, against 73.6 ps at route 19 (56.8 ps
without derate). The workers' registers lie 198 ps behind their pins (derated). Their pins arrive
at 184.0 to 210.8 ps, since each worker gate's delay cells and size are chosen in steps, so the
workers now sit within 16 ps of the top's mean on either side, where route 19 put all four about
30 ps late.

Drop
----

Top ``VDD`` 1.22% at ``clock_root_north``, ``VDD_FRAG`` 0.98% at ``u_worker2``, ``VSS`` 1.84% at
``clock_gate_feed_1`` (limit 2%); worker ``VDD`` 0.29% and ``VSS`` 0.29% (limit 0.4%). Over both
levels (``make check-top``): ``VDD`` 1.22%, ``VDD_FRAG`` 1.27%, ``VSS`` 2.13% (limit 2.4%).

Mutants and coverage
--------------------

Top: 28 of 30 caught and 19 of 20 in control logic. The survivors are the reset term of worker 3's
ingress, the lost-read term of the ingress throttle and the bank term of the lost-read prediction;
worker 2's planner gate of release 1.1 was caught in this draw. Worker: 27 of 30 and 17 of 20, the
same six survivors as route 19's record. Coverage: top 99.4% of lines and 98.7% of branches,
worker 100% and 97.8%.
