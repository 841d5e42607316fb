Worker, first sign-off runs
===========================

The first routed worker was given to the whole sign-off run twice. Both runs failed, and each failure
led to a change in the flow.

First run
---------

Eight checks stopped before they could judge anything, because the netlist could not be read::

  ERROR: Cannot add cell `\scan_enable_l0_0' because a signal with the same name was already created

The scan enable tree named each buffer and its output net alike. The buffers now carry the suffix
``_buffer``. Two further checks failed on their own::

  fail port_buffers: 37 ports meet logic with no buffer or pad between: rst_n, rx_bytes[0], ...
  fail slew/func/TT: 74.663 ps (at most 60), u_ingress.packet_base[5]$_SDFFE_PP0P_/CLK; 111 of 4146 pins over

Placement now puts a buffer on every port (``buffer_ports``), and the tree builder aims at 50 ps of
clock slew at the slow corner, which leaves the typical corner under the 60 ps limit. Setup passed at
every corner already (36 of 36 items).

Second run
----------

The second run showed that the staging memory of lane 3 had been hung on a leaf of the gated clock
that drives the aligner's window registers::

  fail macros: 2 of 584 macro inputs differ from the synthesised netlist: u_staging.g_lane[3].u_rf.u_rf/rclk, ...
  error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR cycle 34:
  packet 0 fragment 0 beat 0: byte 24 of the beat (fragment byte 24) is a0, expected b9

Byte 24 is the first byte of lane 3, so the gate-level run and the equivalence check agree. The memories
had also been added to full leaves, which broke the fanout limit of 32 on three clock buffers. Each memory
now gets a clock buffer of its own beside the nearest leaf buffer of its clock, fed from that leaf's
branch, and the search walks through buffers only, so no gated branch can be taken. The worker's
``scan_mode`` input, which nothing inside the worker reads, was listed under ``[[allow]]``.

======================= ============= ============= =============
Check                   First run     Second run    After the fixes
======================= ============= ============= =============
Setup slack, SS (ps)    +69           +69           see the runs table
Unreadable netlist      8 checks      none          none
Port buffers            37 missing    none          none
Clock slew, TT (ps)     74.7          within 60     within 60
Memory clocks           not judged    lane 3 gated  own buffers
Clock fanout            not judged    34 of 32      within 32
======================= ============= ============= =============
