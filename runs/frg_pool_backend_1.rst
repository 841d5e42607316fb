Pool, first clock tree and routing
==================================

These runs took the placed top (512 slots, 113,906 instances) through the clock
tree, global routing, detailed routing and extraction. Each run started from the
same placed database. Paths that time through the SRAMs rest on their typical-only
model and are estimates.

Clock tree
----------

The first tree used RVT buffers with a slew aim of 50 ps. It met timing on
estimated wires after repair (+3.4 ps setup, +14.6 ps hold), but lost 140 ps at
global routing::

  route: global route, before timing repair
  worst slack max -143.4
  tns max -72254.1

The registers' clock arrival rose from 466 to 493 ps on estimates to 509 to 573 ps
on the global routes. The failing paths run along the spine, between the commit
logic at the east end, the write port in the middle and the SRAM address pins, and
their launch and capture branches part near the root. The 5% derate therefore acts
on most of the insertion delay, and only 12 to 36 ps of it came back as common
path. A typical path (link table read address to an SRAM address pin) showed::

  477.3  clock network delay (launch, late)
  410.0  clock network delay (capture, early)
   12.6  clock reconvergence pessimism

The tree now uses LVT buffers with a slew aim of 60 ps at the slow corner. The
register insertion fell by about 60 ps, and the setup TNS at global routing fell
from -72 ns to -15 ns.

Repair at global routing
------------------------

In three runs, setup repair on the global routes was undone as a whole by the
tool (RSZ-9930, "timed in full, it ended worse than it began", -267 to -337 ps
after the repair). Limiting the repair to sizing and buffering did not change
this. The tree stage now repairs setup with a 50 ps margin on estimated wires,
where repair works, so the global routes start closer to the target.

The global route reduced every layer by 25%. GRT-9010 then counted 2,255 gcell
edges over the reduced capacity, all with free tracks, mostly in the middle logic
zone of the spine (x 100 to 140 um, y 120 to 190 um). M5 to M7 are now reduced by
10%, which left 90 such edges and no overflow.

Results
-------

========================== ============ ============ ============ ============
Figure                     Tree 1       Tree 2       Tree 2,      First route
                           (RVT)        (LVT)        50 ps margin (extracted)
========================== ============ ============ ============ ============
Setup after tree (ps)      +3.4         +0.2         -13.5        n/a
Setup at global route (ps) -92.7        -84.8        -51.1        -25.3
TNS at global route (ns)   -53.6        -14.3        -12.9        -0.20
Hold at global route (ps)  +8.1         +9.7         +4.6         +3.2
Global route overflow      0            0            0            0
Router violations          n/a          n/a          n/a          1
========================== ============ ============ ============ ============

The first routed layout was given to ``signoff run`` with ``--only
slack,clocks,electrical,placement,routing``. Placement passed. The rest failed::

  fail setup/func/SS: -0.011417 ns, u_rob.u_commit.rd_q[1] to u_rob.u_free_slots.free_q; 5 of 36907 endpoints miss
  fail hold/shift/SS: -0.18097 ns, u_ctrl.u_ahb.request_wdata[11] to u_ctrl.u_regs.wdata[11]; 26 of 36894 endpoints miss
  fail slew/func/SS: 112 pins over; worst u_worker1/scan_mode 1.068 ns (at most 0.32)
  fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
  fail rules/Metal_Spacing/M4: 1, net _018274_ and u_rob.u_desc_queue.g_par[0].u_ram.u_ram at 236.876 145.704 um

The slew misses are on ``scan_mode`` and on the ``scan_en`` tree. Both are
constant in every mode's constraints, so the resizer passed over their nets. The
tree stage now repairs them with that case analysis lifted. The 16 ports are the
workers' scan outputs, driven straight by their clamps, which are kept under
dont_touch. The tree stage now puts a buffer between each clamp and its port.
Setup is repaired once more on extracted wires after detailed routing. The second
record gives the result.

Open points
-----------

The hold misses in ``shift`` are the AHB-Lite request registers (``hclk``) into
the control registers (``clk``). The shift constraints do not read the crossing
constraints, so these asynchronous paths are timed there as if both clocks were
one. The router violation lies where the two descriptor SRAMs abut: the router
reports one pin of ``g_par[1]`` that it can enter only next to ``g_par[0]``. A gap
between the two SRAMs is needed. With the tree built, the 26 unloaded AHB-Lite
inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``, ``ahb_hwdata[31:14]``)
count as unconstrained endpoints, so the layout log check fails on every stage
from the tree on.
