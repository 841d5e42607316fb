Worker, first passing sign-off
==============================

The fifth sign-off run of the worker, on RTL synthesized to 14,822 cells and rebuilt through every stage
before the run, passed all 27 checks that apply::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS frg_worker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures were written to ``signoff.csv`` with ``--record``.

============================ ============ ===================
Figure                       Target       Result
============================ ============ ===================
Setup slack, SS (ps)         0 or more    +51.6
Hold slack, FF (ps)          0 or more    +6.3
Clock skew (ps)              n/a          24.8
Clock latency (ps)           n/a          212
Static drop                  0.4% at most 0.28% (estimate)
Power at the workload (mW)   n/a          40.7 (estimate)
Utilization after routing    n/a          57.5%
Router faults                0            0
SLVT cells                   32% at most  0
Placed cells                 n/a          17,824 with taps
============================ ============ ===================

Figures that time through the staging memories, and the power and drop, rest on their typical-only
views and are estimates. The die was sized for 53% at the floorplan, and the clock tree, the port
buffers and repair took it to 57.5%.
