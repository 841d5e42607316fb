Runs
====

Each row is one run of a level's flow that decided something. Setup is timed at the slow corner with 5%
OCV and 28 ps uncertainty, hold at the fast corner with 8 ps. Placed figures use ideal clocks and
estimated wires, and sign-off figures come from the sign-off run on extracted wires. The staging register
files have a typical view only, so every figure that times through them is an estimate. Area is that of
the cells and memories without fill. The top's area counts its ten SRAMs (11,938.1 um2) but not the
workers, and the worker's counts its four staging memories (1,123.6 um2). The record in the last column
gives the cause and what followed.

====== ========================= ========= ======== ======== ========= ======== ====== ========== ============================
Level  Run                       Stage     WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Area (um2) Record
====== ========================= ========= ======== ======== ========= ======== ====== ========== ============================
worker first synthesis           synthesis +3       0        n/a       n/a      n/a    3381       ``frg_worker_first.rst``
worker first placement           placement +68.3    0        +14.8     0.099    n/a    3588       ``frg_worker_first.rst``
worker first sign-off            routed    +69.2    0        +8.4      0        0      3781       ``frg_worker_signoff_1.rst``
worker second sign-off           routed    +68.0    0        +4.9      0        0      3913       ``frg_worker_signoff_1.rst``
worker lane 3 pin edge           routed    n/a      n/a      n/a       0        340    3913       ``frg_worker_pin_edge.rst``
worker third sign-off            routed    +78.6    0        +9.3      0        0      3899       ``frg_worker_ir.rst``
worker fourth sign-off           routed    +50.3    0        +8.5      0        0      4072       ``frg_worker_ir.rst``
worker fifth sign-off            routed    +51.6    0        +6.3      0        0      4066       ``frg_worker_pass.rst``
pool   first synthesis           synthesis +18      0        n/a       n/a      n/a    23004      ``frg_pool_first.rst``
pool   synthesis, 256 slots      synthesis +1       0        n/a       n/a      n/a    20877      ``frg_pool_first.rst``
pool   placement, 512 slots      placement +15.2    0        n/a       0.095    n/a    27076      ``frg_pool_first.rst``
pool   placement, 256 slots      placement -21.0    -21      n/a       0.095    n/a    25219      ``frg_pool_first.rst``
pool   RVT clock tree            global    -92.7    -53597   +8.1      0        n/a    28530      ``frg_pool_backend_1.rst``
pool   LVT clock tree            global    -84.8    -14277   +9.7      0        n/a    27746      ``frg_pool_backend_1.rst``
pool   first route               routed    -11.4    -24      +2.9      0        1      28100      ``frg_pool_backend_1.rst``
pool   second route              routed    +7.5     0        +7.4      0        1      28225      ``frg_pool_backend_2.rst``
pool   placement, 114 um spine   global    n/a      n/a      n/a       7061     n/a    n/a        ``frg_pool_backend_2.rst``
worker sign-off, current RTL     routed    +51.6    0        +6.3      0        0      4066       ``frg_worker_pass.rst``
pool   256 slots, gated          placement +5.4     0        n/a       n/a      n/a    n/a        ``frg_pool_256_slots.rst``
pool   route 8, 140 um spine     global    -76.9    -10395   n/a       0        n/a    n/a        ``frg_pool_route_256.rst``
pool   route 9, SRAMs on leaves  global    -27.0    -585     n/a       0        n/a    n/a        ``frg_pool_route_256.rst``
pool   route 10, register leaves routed    +9.9     0        +5.3      0        0      n/a        ``frg_pool_route_256.rst``
pool   route 11, VDD_FRAG grid   routed    +4.5     0        +10.2     0        0      25320      ``frg_pool_route_256.rst``
pool   route 11, whole sign-off  routed    +3.8     0        +10.2     0        0      25320      ``frg_pool_route_256.rst``
worker sign-off, macro power     routed    +51.6    0        +6.3      0        0      4066       ``frg_pool_route_256.rst``
pool   route 12, SRAM buffers    global    -43.2    -2926    +9.3      0        n/a    n/a        ``frg_pool_route_256.rst``
pool   route 13, buffer on leaf  routed    +7.0     0        +10.2     0        0      25341      ``frg_pool_route_256.rst``
pool   route 13, whole sign-off  routed    +19.5    0        +9.1      0        0      25341      ``frg_pool_route_256.rst``
worker LVT tree, wired views     routed    +75.4    0        +9.4      0        0      4006       ``frg_pool_hold.rst``
pool   route 14, hold classes    routed    +4.9     0        +5.3      0        0      n/a        ``frg_pool_hold.rst``
pool   route 14, --record        routed    +13.4    0        +3.8      0        0      24318      ``frg_pool_hold.rst``
pool   route 15, chain end fix   routed    +5.0     0        +7.4      0        0      n/a        ``frg_pool_hold.rst``
pool   route 15, clean sign-off  routed    +3.3     0        +6.0      0        0      n/a        ``frg_pool_clean_signoff.rst``
pool   route 16, latency change  routed    +1.2     0        +5.1      0        0      24110      ``frg_pool_route_16.rst``
pool   route 16, clean sign-off  routed    +1.2     0        +5.1      0        0      24110      ``frg_pool_clean_signoff.rst``
worker leaf clock gates          routed    +57.5    0        +8.9      0        0      4013       ``frg_worker_clock_tree.rst``
pool   route 17, designed clock  routed    +38.4    0        +5.6      0        0      23993      ``frg_pool_clock_structure.rst``
pool   route 18, trunk roots     routed    +51.2    0        +5.3      0        0      24218      ``frg_pool_clock_structure.rst``
pool   route 18, clean sign-off  routed    +51.2    0        +5.3      0        0      24219      ``frg_pool_clean_signoff.rst``
pool   route 19, long nets M5-M7 routed    n/a      n/a      n/a       0        499660  n/a        ``frg_pool_route_19.rst``
worker gated registers           routed    +55.0    0        +5.7      0        0      3927       ``frg_pool_route_19.rst``
pool   route 19, high gates      routed    +42.6    0        +7.5      0        0      23876      ``frg_pool_route_19.rst``
worker route 20, chain ends      routed    +43.7    0        +4.4      0        0      3902       ``frg_pool_route_19.rst``
worker route 21, hold ECO        routed    +43.7    0        +9.0      0        0      3905       ``frg_pool_route_21.rst``
pool   route 21, worker balance  routed    +48.8    0        +6.4      0        0      23790      ``frg_pool_route_21.rst``
pool   route 21, clean sign-off  routed    +48.8    0        +6.4      0        0      23790      ``frg_pool_clean_signoff.rst``
worker route 22, ingress decode  routed    +54.6    0        +11.4     0        0      3960       ``frg_pool_route_22.rst``
pool   route 22a, young refusal  routed    -17.6    -220     n/a       0        0      n/a        ``frg_pool_route_22.rst``
pool   route 22, leaf ingress    routed    +5.2     0        +7.2      0        0      23720      ``frg_pool_route_22.rst``
worker route 23, chain order     routed    +51.7    0        +12.2     0        0      3828       ``frg_worker_route_23.rst``
pool   route 23a, reference      routed    +21.3    0        +8.0      0        0      n/a        ``frg_pool_route_23c.rst``
pool   route 23b, leaf gates     tree      +20.1    0        n/a       n/a      n/a    n/a        ``frg_pool_route_23b.rst``
pool   route 23c, early bank     routed    +47.7    0        +7.0      0        0      n/a        ``frg_pool_route_23c.rst``
pool   route 23d, SRAMs up       routed    +27.9    0        +7.2      0        0      n/a        ``frg_pool_route_23d.rst``
pool   route 23f, taps resized   routed    +11.9    0        +6.7      0        0      n/a        ``frg_pool_route_23f.rst``
pool   route 23, SRAM buffers    routed    +34.0    0        +6.6      0        0      23792      ``frg_pool_route_23.rst``
pool   route 24, arrival fixes   routed    +32.4    0        +6.4      0        n/a    n/a        ``frg_pool_route_27.rst``
pool   route 25, tag compares    routed    -5.6     -5.6     +6.3      0        n/a    n/a        ``frg_pool_route_27.rst``
pool   route 26, check reordered global    n/a      n/a      n/a       9% over  n/a    n/a        ``frg_pool_route_27.rst``
pool   route 27, late w_direct   routed    +9.1     0        +6.3      0        0      24189      ``frg_pool_route_27.rst``
pool   route 28, descriptor path routed    -14.0    -25.5    +7.2      0        n/a    n/a        ``frg_pool_route_33.rst``
pool   route 29, check on regs   routed    -9.9     -26.5    +3.2      0        n/a    n/a        ``frg_pool_route_33.rst``
pool   route 30, idle start      routed    -5.7     -6.7     +2.2      0        n/a    n/a        ``frg_pool_route_33.rst``
pool   route 31, second flag     global    n/a      n/a      n/a       11% over n/a    n/a        ``frg_pool_route_33.rst``
pool   route 32, lane blockages  global    -121.1   -20296   -0.1      0        n/a    n/a        ``frg_pool_route_33.rst``
pool   route 34, 13.0 um lanes   global    n/a      n/a      n/a       10% over n/a    n/a        ``frg_pool_route_33.rst``
pool   route 33, 13.4 um lanes   routed    +30.6    0        +7.4      0        0      24062      ``frg_pool_route_33.rst``
====== ========================= ========= ======== ======== ========= ======== ====== ========== ============================

The fourth sign-off run passed 25 checks. It failed ``equiv`` and ``rtl`` only because the RTL changed
while it ran, so the synthesized netlist was newer than the routed one. Run the sign-off through
``make signoff-worker``, which rebuilds every stage whose inputs changed before it starts.

Routes 14 and 15 give the flow's own figures on its extraction, and the ``--record`` and clean
sign-off rows the sign-off command's. The rows of routes 17 and 18 and of the worker's leaf clock
gates are the sign-off command's, from ``make signoff SIGNOFF_FLAGS=--record`` on the development
build. The worker's leaf-gate tree was signed off with route 17 and then taken out again. Both route
16 rows are the sign-off command's, the first from the development build and the second from the
clean run at ``8bcc9f8``. The rows of routes 19 to 21 are the sign-off command's, from ``--record`` runs on the
development builds and, for route 21's clean row, from the clean run at ``4d677f5``; route 19's long
net trial stopped at detailed routing, whose violation count it gives.

Areas up to route 13 are the flow's design area, which counts tap cells. From route 14 on they are
the sign-off command's ``cell_area_um2`` with the memories added (for the top, ``macro_area_um2``
less the four worker outlines of 7,479.1 um2 each). That figure leaves the tap cells out, 215.6 um2
at the top (route 16, against the flow's report of the same layout) and 33 um2 at the worker (its
fifth sign-off against its record), so these rows read that much lower than the earlier ones. The
sources are:

- route 14 ``--record`` and the worker's LVT tree: ``runs/signoff.csv`` as route 14's ``--record``
  run wrote it (12,379.7 and 2,882.8 um2 of cells)
- both route 16 rows: the sign-off report of the development build (12,172.2 um2), whose
  ``6_final.def`` has the same SHA-256 as that of the clean run at ``8bcc9f8``
- route 17: the sign-off report of its development build (12,055.4 um2)
- the worker's leaf clock gates: the figures line of the same run's worker sign-off (2,889.6 um2)
- route 18, trunk roots: ``runs/signoff.csv`` as route 18's ``--record`` run wrote it (12,280.3 um2)
- route 18, clean sign-off: the report of the clean run of release 1.1 (12,280.5 um2), which carries
  the ECO's scan-enable buffers that came after the ``--record`` run
- route 19 and the worker's gated registers: the sign-off reports of route 19's ``--record`` run
- the worker of route 20: the figures line of its ``--record`` run (2,778.1 um2 of cells)
- route 21, both levels: ``runs/signoff.csv`` as route 21's ``--record`` run wrote it (11,851.6 and
  2,781.1 um2 of cells)
- route 22, both levels: ``runs/signoff.csv`` as route 22's ``--record`` run wrote it (11,782.3 and
  2,836.0 um2 of cells); route 22a failed setup and has no area
- route 23, both levels: ``runs/signoff.csv`` as route 23's ``--record`` run wrote it (11,854 and
  2,704 um2 of cells); routes 23a to 23f were not recorded and have no area

Routes 24 and 25 give the sign-off command's timing: route 24 from its ``--record`` run, which was
stopped in ``drc`` after ``size`` had failed, and route 25 from a run of its ``parasitics``,
``corners``, ``slack`` and ``electrical`` checks. Neither was recorded, and they have no area. Route
26 stopped at global routing with 9% of the die over capacity. Route 27's row and area are from its
``--record`` run (12,251.1 um2 of cells).

Routes 28 and 30 give the sign-off command's timing from runs of its ``parasitics``, ``corners``,
``slack`` and ``electrical`` checks, and route 29 the flow's own timing of its final layout. Routes 31
and 34 overflowed at global routing, and route 32's row is the flow's timing after the repair at
global routing, where it was stopped. None of them was recorded, and they have no area. Route 33's
row and area are from its ``--record`` run (12,124.3 um2 of cells), after the ECO's clock buffer
for ``give_up_bank``.

The worker row of route 23 and the rows of routes 23c and 23 are the sign-off command's: route 23c
from a run of its ``parasitics``, ``corners``, ``slack``, ``clocks`` and ``electrical`` checks, the
others from the ``--record`` runs. Routes 23a, 23d and 23f give the flow's own timing of their final
layouts, and route 23b that of its tree stage after repair, which was not routed.

Route 14's hold-classes run and both route 15 runs have no area. Their reports were not kept, and
their records count instances instead of area.

Route 10 gives the sign-off figures of its subset run (slack, electrical, routing and the SDC
audits), routes 11 and 13 the flow's own figures on its extraction, and the whole sign-off rows the
sign-off command's figures of those layouts.

RTL freeze
----------

The RTL of both levels is frozen at commit ``3a7dba7``, the last change to ``rtl/``. The routed
layouts of both levels and every run from route 8 on are of that RTL, and CI measures coverage from
this point. A later change to ``rtl/`` names its reason here, with the report, review or failing test
that called for it.

Changes after the freeze:

- ``frg_dispatch``, ``frg_rob``, ``frg_write_port``, ``frg_pool`` (top only; the worker's RTL is
  unchanged). Failing test: ``test=throttle`` gave a first-beat latency of 11 cycles (seeds 6 and 8
  with Verilator, 2, 3 and 9 in the simulator) against the specification's limit of 10. The ingress
  took a first beat in the cycle in which a worker's starvation grant or the one-bank write throttle
  rose, and the beat then waited behind two starvation grants and a read lost to a worker's write.
  The change: the write port holds a starving worker back while a first beat is between the ingress
  and the write port, the ingress takes no first beat while a worker starves, and no write takes
  the read's bank in the cycle after a first beat is written, when that beat's read comes.
- ``frg_worker``, ``frg_worker_header``, ``frg_worker_planner``, ``frg_worker_ingress``,
  ``frg_worker_egress`` (worker only). Report: the worker's power split at the sign-off workload,
  where 3,420 registers on the free-running clock drew most of its 5.6 mW of register power while
  holding their value. Register groups that share an enable now sit behind ``frg_clock_gate``
  (``frg_pool_route_19.rst``). Both testbenches pass unchanged, and equivalence proves the netlist.
- ``frg_worker_header``. Failing test: the gate-level four-state run of the top gave an unknown
  checksum byte in every fragment, because the options and sums gates had an enable that an unknown
  value kept unknown. Both gates now also open in reset.
- ``frg_commit``, ``frg_desc_queue``, ``frg_write_port``, ``frg_free_slots``, ``frg_rob``,
  ``frg_dispatch`` (top only). Failing tests: the egress gap sequence of ``test=review`` gave idle
  egress cycles of up to 5 between a port's packets whose beats were written in time, and a first
  beat taken as the write port started losing read cycles waited past the limit. The write port's
  direct-load check uses the fetch point after the edge, the fetch point passes a packet that a
  writer has open, a port takes the next packet's descriptor or writer at a last beat, and every
  refusal of a first beat is set from the next cycle (``frg_pool_route_27.rst``).

Release 1.0
-----------

Release 1.0 is commit ``8bcc9f8``, with route 16 as the top's layout. Its clean ``make signoff`` run
(``frg_pool_clean_signoff.rst``) gave every figure below. ``signoff run --release`` passed at both
levels on ``16cbad6``, whose changes are documents only (``tools/`` and everything the build reads are
those of ``8bcc9f8``). To rebuild release 1.0, check out ``8bcc9f8`` in a fresh clone and run ``make
signoff`` on an empty build folder. The README of ``891cbb9``, the commit that marks the release,
lists the weaknesses that stand at it.

The README gives the limit of each target. Routed figures are the sign-off command's, on extracted
wires. Paths through the SRAMs and register files, and the drop, rest on typical-only macro views and
the specification's macro powers, and are estimates.

======================= ========================== ================================== ========================
Target                  Worker                     Top (route 16)                     Run
======================= ========================== ================================== ========================
Setup, ``clk`` at SS    +75.4 ps                   +1.2 ps (``func``), +3.9 ps        sign-off
                                                   (``iso``)
Hold at FF              +9.4 ps                    +5.1 ps (``func``, ``shift``),     sign-off
                                                   +7.0 ps (``iso``)
Flat timing             n/a                        setup +17.4 ps, hold +2.9 ps       ``make flat-timing``
                                                   (``func``), +1.9 ps (``iso``),
                                                   +8.9 ps (``shift``)
``hclk`` crossings      n/a                        crossings bounded                  sign-off ``crossings``
Modes                   ``func``, ``shift``        all three at SS, TT and FF         sign-off
I/O budgets             n/a                        ``sdc``, ``constrained`` pass      sign-off
SLVT share              0%                         0%                                 ``make check-top``
Worker outline and pins 122.3 x 61.2 um            n/a                                ``make check-floorplan``,
                        (7,479 um², goal 7,250 to                                     sign-off ``goals``
                        7,700), pins on the south
                        edge
Worker M6 tracks        92% of the reserved tracks n/a                                ``make check-floorplan``
                        free
Top floorplan           n/a                        channels 11.78 um                  ``make check-top``
Static drop, each level 0.25% ``VDD``, 0.28%       1.45% ``VDD``, 1.17% ``VDD_FRAG``, sign-off ``ir``
                        ``VSS``                    1.64% ``VSS``
Drop over both levels   n/a                        ``VDD`` 1.45%, ``VDD_FRAG`` 1.42%, ``make check-top``
                                                   ``VSS`` 1.92%
First-beat latency      n/a                        8 in the sign-off runs             ``test=latency``,
                                                                                      ``test=throttle``
Egress rate             0.990 (worker output)      1.000                              ``test=workload``,
                                                                                      sign-off ``goals``
Synthesized cells       14,822                     48,416                             sign-off ``size``
Placed instances        18,730 each                87,461 with the workers as blocks, ``make pool-instances``
                                                   162,377 with their cells
Power at the workload   17.2 mW                    124.8 mW with the four workers     sign-off ``power``
======================= ========================== ================================== ========================

Release 1.1
-----------

Release 1.1 is commit ``e9dfdf6``, with route 18 as the top's layout and the worker of release 1.0.
``runs/signoff.csv`` was renewed by ``make signoff SIGNOFF_FLAGS=--record`` on the development build
of ``3b5368a``. The ECO's private scan-enable buffers of ``0b81958`` came after that run, and the clean
run's ``record`` check compared the final layout with its figures. One ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of ``e9dfdf6`` then passed at both levels with the release
bars applied and every own check passing (``frg_pool_clean_signoff.rst``). To rebuild release 1.1,
check out ``e9dfdf6`` in a fresh clone and run ``make signoff`` on an empty build folder. The README
of ``dc0338f`` lists the weaknesses that stand at this release.

The figures come from the clean run at ``e9dfdf6``. The worker is that of release 1.0, so its column
repeats release 1.0's.

======================= ========================== ================================== ========================
Target                  Worker                     Top (route 18)                     Run
======================= ========================== ================================== ========================
Setup, ``clk`` at SS    +75.4 ps                   +51.2 ps (``func``, ``iso``)       sign-off
Hold at FF              +9.4 ps                    +5.3 ps (``func``, ``shift``),     sign-off
                                                   +7.2 ps (``iso``)
Flat timing             n/a                        setup +51.2 ps, hold +3.8 ps       ``make flat-timing``
                                                   (``func``), +7.2 ps (``iso``),
                                                   +8.3 ps (``shift``)
``hclk`` crossings      n/a                        crossings bounded                  sign-off ``crossings``
Modes                   ``func``, ``shift``        all three at SS, TT and FF         sign-off
I/O budgets             n/a                        ``sdc``, ``constrained`` pass      sign-off
SLVT share              0%                         0%                                 ``make check-top``
Worker outline and pins 122.3 x 61.2 um            n/a                                ``make check-floorplan``,
                        (7,479 um², goal 7,250 to                                     sign-off ``goals``
                        7,700), pins on the south
                        edge
Worker M6 tracks        92% of the reserved tracks n/a                                ``make check-floorplan``
                        free
Top floorplan           n/a                        channels 11.78 um                  ``make check-top``
Static drop, each level 0.25% ``VDD``, 0.28%       1.11% ``VDD``, 1.17% ``VDD_FRAG``, sign-off ``ir``
                        ``VSS``                    1.38% ``VSS``
Drop over both levels   n/a                        ``VDD`` 1.11%, ``VDD_FRAG`` 1.42%, ``make check-top``
                                                   ``VSS`` 1.66%
First-beat latency      n/a                        8 in the sign-off runs             ``test=latency``,
                                                                                      ``test=throttle``
Egress rate             0.990 (worker output)      1.000                              ``test=workload``,
                                                                                      sign-off ``goals``
Synthesized cells       14,822                     48,416                             sign-off ``size``
Placed instances        18,730 each                82,789 with the workers as blocks, ``make pool-instances``
                                                   157,705 with their cells
Power at the workload   17.2 mW                    128.5 mW with the four workers     sign-off ``power``
======================= ========================== ================================== ========================

The aims of release 1.1 were not limits of the specification:

=============== ====================== ====================== ======================== ======================
Item            Aim                    Release 1.0 (route 16) Release 1.1 (route 18)   Run
=============== ====================== ====================== ======================== ======================
Clock insertion at most 350 ps at SS   484 ps                 353 ps (missed by 3 ps)  sign-off ``clocks``,
                at the top's registers                                                 ``make check-top``
Skew            at most 30 ps, over    43 ps at the top's     40 ps at the top's       sign-off ``clocks``,
                both levels and the    registers, 83.8 ps     registers, 54.6 ps over  ``make clock-report``
                SRAM clock pins        over both levels,      both levels, 68.8 ps
                                       126.9 ps with the      with the macros (flat,
                                       macros (flat, derated) derated), missed
Setup           at least +15 ps in     +1.2 ps, flat +17.4 ps +51.2 ps, flat +51.2 ps  clean sign-off,
                ``func`` and ``iso``,                                                  ``make flat-timing``
                at the top's sign-off
                and flat
Hold            at least +5 ps in      +5.1 ps, flat +1.9 ps  +5.3 ps, flat +3.8 ps in clean sign-off,
                every mode at FF, at                          ``func`` (missed)        ``make flat-timing``
                the top's sign-off and
                flat
Repair buffers  split by cause, large  29,124 (21,298 setup   23,671 (6,295 setup      ``make buffer-split``
                groups fixed at their  rebuffers)             rebuffers), after the
                cause                                         placer's early buffering
                                                              was taken out
Power           below 124.8 mW on the  124.8 mW               128.5 mW (missed)        sign-off ``power``,
                same workload                                                          ``make power-split``
=============== ====================== ====================== ======================== ======================

Release 1.2
-----------

Release 1.2 is commit ``4d677f5``, with route 21 (``frg_pool_route_21.rst``) as the layouts of both
levels: the worker gated in the RTL with its hold ECO, and the top with its large clock gates high
in the tree and its balance on the workers' registers. Route 19 (``frg_pool_route_19.rst``), the
first layout of the release, was not released, because its gate-level four-state and power-off runs
of the top failed. Route 20 carried both fixes but missed the worker's hold aim. ``runs/signoff.csv``
was renewed by ``make signoff SIGNOFF_FLAGS=--record`` on the development build of ``716468e``, and
one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``4d677f5`` then passed at both
levels with the release bars applied, every own check passing and the same layouts
(``frg_pool_clean_signoff.rst``). To rebuild release 1.2, check out ``4d677f5`` in a fresh clone and
run ``make signoff`` on an empty build folder. The README of ``287aed1``, the commit that marks the
release, lists the weaknesses that stand at it.

The figures come from route 21, which the clean run at ``4d677f5`` rebuilt exactly.

======================= ========================== ================================== ========================
Target                  Worker                     Top (route 21)                     Run
======================= ========================== ================================== ========================
Setup, ``clk`` at SS    +43.7 ps                   +48.8 ps (``func``, ``iso``)       sign-off
Hold at FF              +9.0 ps                    +6.4 ps (every mode)               sign-off
Flat timing             n/a                        setup +43.7 ps, hold +6.4 ps       ``make flat-timing``
                                                   (``func``, ``iso``), +8.2 ps
                                                   (``shift``)
``hclk`` crossings      n/a                        crossings bounded                  sign-off ``crossings``
Modes                   ``func``, ``shift``        all three at SS, TT and FF         sign-off
I/O budgets             n/a                        ``sdc``, ``constrained`` pass      sign-off
SLVT share              0%                         0%                                 ``make check-top``
Worker outline and pins the same outline and pins, n/a                                ``make check-floorplan``,
                        placed at 53.5%                                               sign-off ``goals``
                        utilization
Worker M6 tracks        92%                        n/a                                ``make check-floorplan``
Top floorplan           n/a                        channels 11.78 um                  ``make check-top``
Static drop, each level 0.29% ``VDD``, 0.29%       1.22% ``VDD``, 0.98% ``VDD_FRAG``, sign-off ``ir``
                        ``VSS``                    1.84% ``VSS``
Drop over both levels   n/a                        ``VDD`` 1.22%, ``VDD_FRAG`` 1.27%, ``make check-top``
                                                   ``VSS`` 2.13%
First-beat latency      n/a                        8 in the sign-off runs             ``test=latency``,
                                                                                      ``test=throttle``
Egress rate             0.990                      1.000                              ``test=workload``,
                                                                                      sign-off ``goals``
Synthesized cells       13,450                     48,742                             sign-off ``size``
Placed instances        17,715 each                79,751 with the workers as blocks, ``make pool-instances``
                                                   150,607 with their cells
Power at the workload   14.35 mW                   115.6 mW with the four workers     sign-off ``power``
======================= ========================== ================================== ========================

The instance aim was missed after three attempts, which ``frg_pool_route_19.rst`` records with their
figures.

=============== ====================== ====================== ======================== ======================
Item            Aim                    Release 1.1 (route 18) Release 1.2 (route 21)   Run
=============== ====================== ====================== ======================== ======================
Power           at most 120 mW at the  128.5 mW               115.6 mW                 sign-off ``power``,
                sign-off workload                                                      ``make power-split``
Instances       at most 140,000 placed 157,705                150,607 (missed)         ``make pool-instances``
                with the workers
Top setup       at least +15 ps in     +51.2 ps, flat         +48.8 ps, flat +43.7 ps  sign-off,
                ``func`` and ``iso``,  +51.2 ps                                        ``make flat-timing``
                top and flat
Worker setup    at least +15 ps at the +75.4 ps               +43.7 ps                 worker sign-off
                worker's sign-off
Hold            at least +5 ps in      +5.3 ps, worker        +6.4 ps, worker +9.0 ps, sign-off,
                every mode, both       +9.4 ps, flat +3.8 ps  flat +6.4 ps (``shift``  ``make flat-timing``
                levels and flat                               +8.2 ps)
=============== ====================== ====================== ======================== ======================

Release 1.3
-----------

Release 1.3 is commit ``b264be9``, with route 22 (``frg_pool_route_22.rst``) as the layouts of both
levels. It is the same block at the same specification. It strengthens the testbenches, the
gate-level power-off check and the commit pipeline model, and fixes in the RTL what two new tests
found:

- The worker's ingress decoded a first beat's IHL and total length from the raw beat instead of the
  stored one, so bytes past ``rx_bytes`` of a one-beat packet reached the header
  (``test=truncated,seed=4`` of the worker testbench).
- The pool's ingress could take a first beat right behind a packet that is not the oldest of its
  port, which then waited at the reserve with the first beat behind it. The latency was 15, and 249
  behind a slow worker packet (``test=throttle,seed=12``, found first by the commit pipeline model).
  With fewer than 12 slots free the ingress now takes no first beat while such a packet may lie in
  the ingress.

Every surviving mutant of three draws at each level has a test that catches it or a recorded reason
why no input can make it break a rule of the specification. The power-off simulation checks every
one of the 1,064 clamp outputs bit by bit, and the commit pipeline model steps the ingress and the
throttle hold-back (``frg_verification_1_3.rst``). Route 22a, the first top layout of this RTL, was
not released, because it missed setup by 17.6 ps.

``runs/signoff.csv`` was renewed by ``make signoff SIGNOFF_FLAGS=--record`` on the development
build. One ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``b264be9``, on an empty
build folder with four threads to each tool, then rebuilt every stage from the RTL in 3,621 s and
gave ``SIGNOFF PASS frg_worker`` (29 checks) and ``SIGNOFF PASS frg_pool`` (30 checks, ``drc``,
``lvs`` and ``record`` included), with the release bars applied to both runs and every own check
passing (``frg_pool_clean_signoff.rst``). Its layouts are the same ``6_final.def`` at both levels as
the development build. The commits that follow it up to the one that marks the release
(``4b5cb84`` and ``5d69047``) change documents only. To rebuild release 1.3, check out ``b264be9``
in a fresh clone and run ``make signoff`` on an empty build folder (add ``SIGNOFF_FLAGS=--release``
for the release bars).

The figures come from route 22's ``make signoff SIGNOFF_FLAGS=--record`` on the development build,
which the clean run at ``b264be9`` rebuilt exactly and signed off with the same figures.

======================= ========================== ================================== ========================
Target                  Worker                     Top (route 22)                     Run
======================= ========================== ================================== ========================
Setup, ``clk`` at SS    +54.6 ps                   +5.2 ps (``func``, ``iso``)        sign-off
Hold at FF              +11.4 ps                   +7.2 ps (every mode)               sign-off
Flat timing             n/a                        setup +5.2 ps, hold +6.2 ps        ``make flat-timing``
                                                   (``func``), +5.2 ps (``iso``),
                                                   +9.0 ps (``shift``)
``hclk`` crossings      n/a                        crossings bounded                  sign-off ``crossings``
Modes                   ``func``, ``shift``        all three at SS, TT and FF         sign-off
I/O budgets             n/a                        ``sdc``, ``constrained`` pass      sign-off
SLVT share              0%                         0%                                 ``make check-top``
Worker outline and pins the same outline and pins  n/a                                ``make check-floorplan``,
                                                                                      sign-off ``goals``
Worker M6 tracks        checked by                 n/a                                ``make check-floorplan``
                        ``make check-floorplan``
Top floorplan           n/a                        channels 11.78 um                  ``make check-top``
Static drop, each level 0.27% at peak              1.36% at peak (``VDD`` 1.32%,      sign-off ``ir``
                                                   ``VDD_FRAG`` 0.99%, ``VSS`` 1.36%)
Drop over both levels   n/a                        ``VDD`` 1.32%, ``VDD_FRAG`` 1.25%, ``make check-top``
                                                   ``VSS`` 1.63%
First-beat latency      n/a                        8 in the sign-off runs             ``test=latency``,
                                                                                      ``test=throttle``
Egress rate             0.990                      1.000                              ``test=workload``,
                                                                                      sign-off ``goals``
Synthesized cells       13,543                     48,940                             sign-off ``size``
Placed instances        18,458 each                78,545 with the workers as blocks, ``make pool-instances``
                                                   152,373 with their cells
Power at the workload   14.57 mW                   117.3 mW with the four workers     sign-off ``power``
======================= ========================== ================================== ========================

=============== ====================== ====================== ======================== ======================
Item            Aim                    Release 1.2 (route 21) Release 1.3 (route 22)   Run
=============== ====================== ====================== ======================== ======================
Top setup       at least +15 ps in     +48.8 ps, flat         +5.2 ps, flat +5.2 ps    sign-off,
                ``func`` and ``iso``,  +43.7 ps               (missed)                 ``make flat-timing``
                top and flat
Worker setup    at least +15 ps at the +43.7 ps               +54.6 ps                 worker sign-off
                worker's sign-off
Hold            at least +5 ps in      +6.4 ps, worker        +7.2 ps, worker          sign-off,
                every mode, both       +9.0 ps, flat +6.4 ps  +11.4 ps, flat +5.2 ps   ``make flat-timing``
                levels and flat                               (``iso``), +6.2 ps
                                                              (``func``), +9.0 ps
                                                              (``shift``)
Power           at most 120 mW at the  115.6 mW               117.3 mW                 sign-off ``power``,
                sign-off workload                                                      ``make power-split``
Instances       no more placed than    150,607                152,373 (missed)         ``make pool-instances``
                route 21's 150,607
Mutants         every survivor of      28 of 30 and 27 of 30  top 29 of 30, worker 29  sign-off ``mutants``,
                three draws tested or  caught in the default  of 30 in the default     ``--seed 2``,
                argued                 draws                  draws, every survivor    ``--seed 3``
                                                              argued
=============== ====================== ====================== ======================== ======================

Top setup misses its aim on the commit's paths from the write port's ``give_up_bank`` into the
per-port entry registers. Those registers sit behind leaf clock gates that the tree builder reaches
one or two buffers below their tap, so they are clocked about 70 ps before the write port's
registers. The balance pass equalizes taps and high gates but not the leaf gates within a tap. The
first layout of this RTL missed setup by 17.6 ps, and its causes, the fixes that gave route 22 and
the lever left untried are in ``frg_pool_route_22.rst``. The instance aim is missed by 1,766. Each
worker holds 743 more instances than at route 21, 718 of them hold buffers, after its new ingress
decode moved its hold paths, while the top holds 1,206 fewer.

Release 1.3 closed these weaknesses of release 1.2: the power-off simulation's blindness to clamp
faults that the top masks, the throttle hold-back missing from the commit pipeline model, and the
surviving mutants without a test or a reason.

Known weaknesses that stand at release 1.3:

- Top and flat setup are +5.2 ps, against the aim of +15 ps (above).
- The top places 152,373 instances with its workers, against the estimate of 113,000, the aim of
  140,000 of release 1.2 and route 21's 150,607. Release 1.2's three attempts at fewer instances are
  in ``frg_pool_route_19.rst``.
- The clock skew over all registers of both levels is 51.5 ps (flat, derated) and 46 ps at the top's
  registers, against the aim of 30 ps of release 1.1.
- These mutants survive and change no output that a rule of the specification fixes, and each is
  argued in ``frg_verification_1_3.rst``:

  - the ingress refusals behind a lost read, which the specification does not require and which,
    by the commit pipeline model, the latency bound does not need
  - worker 3's ingress count reset
  - a worker's clock gate enable while it is OFF
  - a worker clamp on a bit that the top masks, which the gate-level clamp check does see
  - seven worker mutants that move only ``rx_ready`` or change a value that is never read

- The commit pipeline model runs at three ports, four slots and one worker, so the order among
  several starving workers and the young refusal's 12-slot threshold are argued, not model-checked.
- The worker's writer takes 2 beats in 3 cycles, and a worker holds two packets at most.
- The SRAM and register-file timing and power rest on typical-only views and the specification's
  powers, and the ``drc`` check sees the SRAMs as black boxes and ran on 151 of the die's 754
  windows.
- Flat timing counts the port budgets from the mean clock arrival including the workers' registers,
  so inputs read hold up to 10 ps worse there than in the top's own sign-off.
- During development, ``make pool-final`` after a worker change runs the worker's sign-off for its
  parasitics, which fails its ``record`` check until ``runs/signoff.csv`` is renewed. Run ``make
  signoff-worker SIGNOFF_FLAGS=--record`` first.

Release 1.4
-----------

Release 1.4 is commit ``7cd3a77``, with route 23 (``frg_pool_route_23.rst``) as the layouts of
both levels. It is a layout release on the RTL of release 1.3. ``runs/signoff.csv`` was renewed by
``make signoff SIGNOFF_FLAGS=--record`` on the development build. One ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of ``7cd3a77``, on an empty build folder with four
threads to each tool, rebuilt every stage from the RTL in 3,499 s and gave
``SIGNOFF PASS frg_worker`` (29 checks) and ``SIGNOFF PASS frg_pool`` (30 checks, ``record``,
``drc`` and ``lvs`` included), with the release bars applied and every own check passing (``frg_pool_clean_signoff.rst``). Its targets, aims and figures are in the
README. The records of the layouts that decided it, failed ones too, are ``frg_worker_route_23.rst``
and ``frg_pool_route_23b.rst`` to ``frg_pool_route_23f.rst``. The commits after ``7cd3a77`` change
documents only. To rebuild release 1.4, check out ``7cd3a77`` in a fresh clone and run ``make signoff``
on an empty build folder (add ``SIGNOFF_FLAGS=--release`` for the release bars).

Release 1.4 kept the RTL of release 1.3 and renewed the layouts of both levels, with these aims,
which are not limits of the specification:

==================================================================== ================================================ ================================================
Aim of release 1.4                                                   Release 1.3 (route 22)                           Release 1.4 (route 23)
==================================================================== ================================================ ================================================
Setup at least +30 ps in ``func`` and ``iso``, top and flat          +5.2 ps, flat +5.2 ps                            +34.0 ps, flat +34.0 ps
Setup at least +30 ps at the worker's sign-off                       +54.6 ps                                         +51.7 ps
Hold at least +5 ps in every mode, both levels and flat              +7.2 ps, worker +11.4 ps, flat +5.2 ps (``iso``) +6.6 ps, worker +12.2 ps, flat +6.0 ps (``iso``)
At most 1,000 hold buffers in each worker                            2,231                                            490
At most 147,000 placed instances with the workers                    152,373                                          146,058
Skew at most 40 ps over all registers of both levels (flat, derated) 51.5 ps                                          60.8 ps (missed)
Power at the sign-off workload at most 117.3 mW                      117.3 mW                                         115.5 mW
==================================================================== ================================================ ================================================


Release 1.5
-----------

Release 1.5 changes the top's RTL for three faults seen at its ports, and
lays out the top again on the worker of release 1.4 (``runs/frg_pool_route_27.rst``):

- A port's next packet now follows the last beat of the previous one without
  an idle egress cycle where its beats were written in time (back-to-back
  packet ends, streams of one-beat packets, passthrough packets after a
  worker packet). Before, such gaps were up to 5 cycles.
- Each refusal of a first beat at the ingress is set from what the next
  cycle may hold, since ``in_ready`` is a register, so a first beat is not
  taken into a wait that the refusal exists to avoid.
- The first-beat latency counts from the first edge at which the beat is
  offered, as the requirements count it, in the interface specification,
  in every testbench run and in the goal ``bench_first_beat_latency``. The
  latency run and the requirements' peak workload meet the limit of 10.
  Other traffic misses it, and four bench runs, and the ``coverage``,
  ``mutants`` and ``gatesim`` checks that need those runs to pass, stand in
  ``signoff/pending``.
- The top's comparisons of writer tags were rebuilt, so that its synthesis
  stays under the sign-off's ceiling of 51,000 cells.

Release 1.5 is commit ``b0de999``, with route 27 as the top's layout
(``runs/frg_pool_route_27.rst``). Its
``make signoff SIGNOFF_FLAGS=--record`` on the development build gave ``SIGNOFF
PASS frg_worker`` (28 checks) and ``SIGNOFF OPEN frg_pool`` (25 checks passed;
``bench``, ``coverage``, ``mutants`` and ``gatesim`` open, as listed in
``signoff/pending``), and renewed ``runs/signoff.csv``. Setup at sign-off is
+9.1 ps (+34.0 ps in release 1.4): the new direct-load check lies on the
write port's ``w_direct`` path, which the top's ECO meets by clocking that
register one buffer late. Two own checks were mended on route 27 and pass their own criteria; the
power-off run still counts one first beat over the latency limit, which is
listed in ``signoff/pending`` (``runs/frg_pool_route_27.rst``, section Route 27). A ``make signoff`` in a
fresh clone of the same sources on an empty build folder rebuilt both
layouts with the same DEF files as the development build and gave ``SIGNOFF
PASS frg_worker``. Its top sign-off was stopped, so that the development
run had the machine's memory, and no whole clean run of release 1.5 was
made.
The targets and figures of release 1.5 stand in the README of ``b0de999`` and its following
commit ``e529bc9``.
