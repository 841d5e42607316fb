Route 19: power and area recovery on both levels
================================================

Route 18 (release 1.1, commit ``e9dfdf6``) met setup at the top by 51 ps, but drew 128.5 mW at the
sign-off workload and placed 157,705 instances with its workers. Route 19 spends part of that margin
on power and area. It is the development build of commit ``2b38836``, signed off by ``make signoff
SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS frg_worker`` (28 checks) and ``SIGNOFF PASS frg_pool`` (29
checks). Two gate-level checks of that run failed, and route 19 is therefore not a release (see
Gate-level checks below).

Changes
-------

Worker clock gating in the RTL
  The worker's power split showed 3,420 of its 4,824 registers on the free-running clock, most of them
  holding their value through the workload behind hold multiplexers. An idle ``SDFHx1`` on a running
  clock draws 1.28 uW. Register groups that share an enable now sit behind ``frg_clock_gate`` cells
  (17 more gates, 25 in all): the header's capture fields, option bytes, options and sums and its
  summing steps, the planner's pipeline and results, and the ingress tags and counts. Registers with a
  synchronous reset take it through the gate enable. 572 registers remain on the free clock. The
  worker and pool testbenches pass, and equivalence proves the placed netlist against the RTL. The
  worker's mutants (``signoff run --only coverage,mutants``) are caught 27 of 30 and 17 of 20 in
  control logic, coverage 100% of lines and 97.8% of branches. The survivors are a constant bit of
  ``release_candidate``'s ``- 3``, ``take_at_end`` stuck at 0, ``first_small`` stuck at 0 (no test
  states a total length below the header's), ``~in_packet`` stuck at 1 in ``start_packet``,
  ``token_next[29]`` stuck at 1, and ``first_needed != 1`` stuck at 1 (a one-beat packet). None lies
  in the new gate logic.

Worker outline held
  The gated worker synthesizes 4% smaller, and at 53% its outline would have shrunk below the
  specification's bounds (7,246 um2 against at least 7,250 um2) and off the top's floorplan. The
  outline is held at 122.304 x 61.152 um.

Clock gates high in the tree
  The top's RTL gates of 48 registers or more whose enable has at least 200 ps of setup slack at
  placement stay one gate per 100 um group, fed from a buffer beside their region's tap, with a tree
  of their own below. These are the writers' high and low gates (enable slack 300 to 550 ps), the
  dispatcher's head, pass, skid and queue gates (228 to 271 ps) and the write port's data gate
  (234 ps). The egress and slot read gates are open on every cycle and stay as leaf copies. The
  balance pass takes each high gate as a region of its own.

ECO parasitics
  The layout tool's extraction of route 18 read 11% more capacitance than the sign-off extraction
  (median over 78,286 nets), which hid 2 ps of the flat ``func`` hold miss from the ECO. The ECO's
  flat timing now reads parasitics from ``flow/frg_pool/extract.tcl``, which equal the sign-off's net
  for net.

One worker sign-off per make
  The worker's sign-off parasitics are one grouped target, and the top's chain starts after the
  worker's run, so ``make signoff`` signs the worker off once.

Timing
------

=============================== ====================== ======================
Figure (sign-off unless noted)  Route 18               Route 19
=============================== ====================== ======================
Top setup, ``func`` / ``iso``   +51.2 / +51.2 ps       +42.6 / +45.0 ps
Top hold at FF, every mode      +5.3 ps                +7.5 ps
Flat setup ``func`` / ``iso``   +51.2 / +51.2 ps       +27.0 / +25.7 ps
Flat hold ``func`` / ``iso``    +3.8 / +7.2 ps         +6.3 / +6.3 ps
Flat hold ``shift``             +8.3 ps                +10.5 ps
Worker setup / hold             +75.4 / +9.4 ps        +55.0 / +5.7 ps
=============================== ====================== ======================

The ECO found no path within 20 ps of setup and no endpoint within 6 ps of hold in flat timing, and
changed nothing. The worst flat setup path runs from ``in_valid`` to the enable of a copy of the
dispatcher's head gate, one of the gates now high in the tree, whose check comes a subtree earlier.

Power
-----

``make power-split`` at the sign-off workload, the top's own cells (each worker at its own run's power):

=============================== ============ ============
Class (mW)                      Route 18     Route 19
=============================== ============ ============
Clock buffers and inverters     6.87         7.06
Clock gates                     2.03         1.18
Registers                       11.53        11.82
Combinational logic             2.35         2.21
Repair buffers                  10.47        10.46
SRAMs                           26.35        26.23
Four workers                    68.86        57.63
Total                           128.47       116.58
=============================== ============ ============

The worker's own split:

=============================== ============ ============
Class (mW)                      Route 18     Route 19
=============================== ============ ============
Clock network                   1.9          1.19
Registers                       5.60         3.56
Combinational logic             1.0          1.11
Buffers                         1.4          1.27
Register files                  7.28         7.28
Total                           17.22        14.41
=============================== ============ ============

The worker's registers gave 2.0 mW and its clock network 0.7 mW, so the four workers give 11.2 mW.
At the top, the high gates cut the leaf gate copies from 1,614 to 1,132 and the gates' own power by
0.85 mW, but the trees below them and the feed buffers took 0.19 mW of it back. Registers behind a
clock gate: 78.4% at the top, clocked on 20.8% of cycles, and 88% in the worker.

Area
----

============================= ============ ============
Instances (``make pool-instances``) Route 18 Route 19
============================= ============ ============
Top, workers as blocks        82,789       79,484
Each worker                   18,730       18,085
Top with the workers' cells   157,705      151,820
Top repair buffers            23,671       20,350
Top hold buffers              3,656        2,245
Ingress hold buffers          1,921        947
Worker hold buffers           1,172        1,865
============================= ============ ============

The aim of 140,000 instances is missed. Three attempts are recorded:

1. Inverters behind the scan flops' ``QN`` (4,848 at the top, 3,228 in each worker). Synthesis
   stores a complement only when its registers are free to merge and go; in the worker 1,607
   registers then took the complement and the inverters fell by 1,068, but the sign-off ``rtl``
   check, which pairs registers by name and polarity, failed on 2,879 of 4,771 registers. Synthesis
   keeps every register's polarity (``tools/README.rst``).
2. Slew repair on the long buses (10,304 buffers, 5,459 of them on the worker links). The placement
   estimate does see a net's layers: on a 156 um net from an ``SDFHx1``, the slew at the load fell
   from 478 ps to 419 ps with the net on M5 to M7, and the pins over their limit at global placement
   from 47,022 to 42,146. But the repair still inserted 12,599 buffers against 12,233, because the
   drivers' own strength sets most of the slew, and the detailed route of that layout left 499,660
   violations, since every net behind a new buffer took over the layer range and M5 to M7 filled.
   The layer ranges were taken out.
3. Clock gating in the worker took out 600 hold multiplexers and 645 instances in each worker, and
   the high gates 482 gate copies, but the worker's hold buffers rose by 693 each.

Clock
-----

The sign-off gives 379 ps of insertion at the top's registers (353 ps at route 18), 39.7 ps of skew
and 18.1 ps of port skew. ``make clock-report`` (flat, derated) gives the top's registers 382.5 to
425.4 ps and the workers' registers 423.5 to 456.0 ps: 73.6 ps over both levels, against 54.6 ps at
route 18. The gated worker's registers lie 201.5 ps behind its clock pin, but its timing view gives
a clock tree path of 170.2 ps, from which the top's balance pass counts, so the workers' registers
are clocked about 30 ps after the top's.

Gate-level checks
-----------------

The sign-off run's own checks passed but for two gate-level runs of the top with the worker:

- ``check-fourstate-pool``: 18 bench errors, the checksum byte of each fragment unknown. The worker's
  sums gate opened in IDLE only while a sum was not zero, and an unknown sum left its enable
  unknown. The options and sums gates now also open in reset (commit ``631e856``), and the run passes
  with the new worker netlist.
- ``check-poweroff-pool``: the top lost a value after worker 1's power-up, on ``scan_out[5]``. The
  worker's chain 1 ended on ``u_ingress.packet_port[1]``, which only a packet loads, and ``scan_out``
  shows the last stage in every mode. The chains now end on a register that the reset clears.

Route 19 is therefore not released, and ``runs/signoff.csv`` still holds route 18's record.

Route 20, the development build of ``a895303``, carries both fixes. The worker's sign-off passes
with setup +43.7 ps, hold +4.4 ps (below the release's aim of +5 ps) and 14.35 mW. The top was
built through its ECO, which found 9 endpoints within 6 ps of hold in flat timing (flat ``func``
setup +29.7 ps, hold +4.4 ps, the worst inside a worker), and the gate-level four-state, power-off
and scan runs of the top pass on its netlists. The top's sign-off was not run on route 20.
