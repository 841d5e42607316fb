Route 23, worker: hold buffers at their cause
=============================================

Route 22's worker placed 2,231 hold buffers, against 1,513 at route 21 and 1,172 at route 18. The RTL
and the outline are those of release 1.3. Only the clock tree stage (``flow/frg_worker/cts.tcl``)
changed.

Split of route 22
-----------------

Each hold buffer was classed by the worst hold path through it at FF, on the parasitics of the
worker's fast view (the method of ``make worker-hold-report``). The endpoint gives the class, and the
clock gate above the launching and the capturing register tells whether the path stays within one
gate's branch:

============================= ================= ======== ===========================================
Endpoint                      Branches          Buffers  Capture clock against launch
============================= ================= ======== ===========================================
Staging memory input          same (the root)   924      23 to 37 ps late
Scan input ``SI``             other branch      1,091    548 within 5 ps, 402 5 to 15 ps late,
                                                         141 over 15 ps late
Scan input ``SI``             same branch       8        within 15 ps
Functional ``D``              other branch      190      72 within 5 ps, 96 5 to 15 ps late,
                                                         22 over 15 ps late
Functional ``D`` or ``SI``    from an input     18       port
============================= ================= ======== ===========================================

No hold buffer served a clock gate enable. Two causes stand out:

- The chains were stitched by location before the tree was built, so that 3,046 of the 4,824 shift
  hops crossed from one clock leaf to another, most of them between the branches of two of the 25
  clock gates. A shift hop has almost no logic, so any skew against it takes a buffer.
- Each staging memory was clocked from a buffer of its own that was fed in parallel with the
  nearest leaf buffer. It arrived 23 to 37 ps after the registers that write the memory, and the
  memory's inputs have a hold time of 50 ps in its view.

Changes
-------

- After the tree is built, each chain is ordered leaf by leaf (``flow/common/scan_order.tcl``, which
  the top already used). Every chain keeps its flops, its first flop and its last flop, so its
  length and its reset-cleared end stay as they were.
- Each memory's clock buffer is now a ``BUFx12`` beside its pins. It moves up the tree, a level at
  a time, until the memory is clocked no later than the registers of its leaf at SS. Each memory
  went up one level:

  ::

    cts: u_staging.g_lane\[0\].u_rf.u_rf clocked at 172.6 ps, its leaf's registers at 205.6 ps
    cts: u_staging.g_lane\[1\].u_rf.u_rf clocked at 173.7 ps, its leaf's registers at 209.2 ps
    cts: u_staging.g_lane\[2\].u_rf.u_rf clocked at 165.5 ps, its leaf's registers at 223.7 ps
    cts: u_staging.g_lane\[3\].u_rf.u_rf clocked at 176.7 ps, its leaf's registers at 224.3 ps

  The memories are now clocked 33 to 58 ps before those registers. That costs setup on the paths
  into the memories and gives it to the read paths out of them. Sign-off setup stays at +51.7 ps.

The ordering alone (a first run of the same stage) left 1,359 hold buffers, of them 1,030 on memory
inputs. With both changes, 252 of the 4,824 hops cross leaves.

Result
------

Worker sign-off (``make signoff-worker SIGNOFF_FLAGS=--record`` on the development build):
``SIGNOFF PASS frg_worker``, 28 checks passed.

=============================== ============== ==============
Figure                          Route 22       Route 23
=============================== ============== ==============
Hold buffers                    2,231          490
Of them on memory inputs        924            129
Of them on scan inputs          1,100          89
Of them on functional inputs    207            272
Hops between clock leaves       3,046          252
Setup at sign-off (SS)          +54.6 ps       +51.7 ps
Hold at sign-off (FF)           +11.4 ps       +12.2 ps
Power at the workload           14.57 mW       14.18 mW
Cell area                       2,836.0 um2    2,704 um2
=============================== ============== ==============

The 490 that stand split as ``make worker-hold-report`` gives them:

::

  hold report: 129 memory input, same branch, capture within 5 ps
  hold report: 129 functional D, other branch, capture within 5 ps
  hold report: 121 functional D, other branch, capture 5 to 15 ps late
  hold report: 48 scan input, other branch, capture within 5 ps
  hold report: 40 scan input, other branch, capture 5 to 15 ps late
  hold report: 20 functional D, port, port
  hold report: 2 functional D, other branch, capture over 15 ps late
  hold report: 1 scan input, port, port
  hold report: 490 hold buffers

The memory inputs still need about one buffer each, for the 50 ps hold time of the view. The
functional class holds paths between two gates' branches with little logic between them.

The worker places 16,716 instances without fill (``make pool-instances``), against 18,458 at route
22. The placement is route 22's, at 53.5% utilization. ``make check-scan-worker``, ``make
check-fourstate-worker`` and ``make check-floorplan`` passed on this layout, the last with its four
chains of 1,206 flops each from ``scan_in`` to ``scan_out``.
