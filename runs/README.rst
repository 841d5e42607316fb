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

Release 1.0
-----------

Release 1.0 is commit ``8bcc9f8``, whose clean ``make signoff`` run (``frg_pool_clean_signoff.rst``)
gave every figure of the README's table, with route 16 as the top's layout. ``signoff run
--release`` passed at both levels on ``16cbad6``, whose changes are documents only (``tools/`` and
everything the build reads are those of ``8bcc9f8``). To rebuild release 1.0, check out ``8bcc9f8`` in
a fresh clone and run ``make signoff`` on an empty build folder. The weaknesses that stand at this
release are listed in the README.

Release 1.1
-----------

Release 1.1 is commit ``e9dfdf6``, with route 18 as the top's layout and the worker of release 1.0.
``runs/signoff.csv`` was renewed by ``make signoff SIGNOFF_FLAGS=--record`` on the development build
of ``3b5368a``; the ECO's private scan-enable buffers of ``0b81958`` came after that run, and the clean
run's ``record`` check compared the final layout with its figures. One ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of ``e9dfdf6`` then passed at both levels with the release
bars applied and every own check passing (``frg_pool_clean_signoff.rst``). Its aims, their figures
and the weaknesses that stand at this release are in the README. To rebuild release 1.1, check out
``e9dfdf6`` in a fresh clone and run ``make signoff`` on an empty build folder.

Release 1.2
-----------

Release 1.2 is commit ``4d677f5``, with route 21 (``frg_pool_route_21.rst``) as the layouts of both
levels: the worker gated in the RTL with its hold ECO, and the top with its large clock gates high
in the tree and its balance on the workers' registers. Route 19 (``frg_pool_route_19.rst``), the
first layout of the release, was not released, because its gate-level four-state and power-off runs
of the top failed; route 20 carried both fixes but missed the worker's hold aim. ``runs/signoff.csv``
was renewed by ``make signoff SIGNOFF_FLAGS=--record`` on the development build of ``716468e``, and
one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``4d677f5`` then passed at both
levels with the release bars applied, every own check passing and the same layouts
(``frg_pool_clean_signoff.rst``). Its aims, their figures and the weaknesses that stand at this
release are in the README. To rebuild release 1.2, check out ``4d677f5`` in a fresh clone and run
``make signoff`` on an empty build folder.

Release 1.3
-----------

Release 1.3 is commit ``b264be9``, with route 22 (``frg_pool_route_22.rst``) as the layouts of both
levels, rebuilt on RTL that two new tests changed: the worker's ingress decodes a first beat's
header from the stored beat, and the pool's ingress holds a first beat behind a packet that may not
be the oldest of its port near the reserve. The testbenches, the power-off check and the commit
pipeline model grew as ``frg_verification_1_3.rst`` records. Route 22a, the first top layout of this
RTL, was not released, because it missed setup by 17.6 ps. ``runs/signoff.csv`` was renewed by
``make signoff SIGNOFF_FLAGS=--record`` on the development build, and one ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of ``b264be9`` then passed at both levels with the
release bars applied, every own check passing and the same layouts (``frg_pool_clean_signoff.rst``).
Its aims, their figures (top setup +5.2 ps and 152,373 instances missed) and the weaknesses that
stand at this release are in the README. To rebuild release 1.3, check out ``b264be9`` in a fresh
clone and run ``make signoff`` on an empty build folder.
