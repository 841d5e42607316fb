Pool first synthesis and placement
==================================

The top was synthesized with the workers and the reorder SRAMs as black boxes
(slow corner, LVT and RVT, registers kept as written) and taken through the
floorplan, the power grid, the scan swap, global placement, chain stitching and
repair. The RTL and the worker's view changed several times during these runs,
so each figure belongs to the netlist of its own run. Areas in the table of runs
are the top's cells and SRAMs, without the workers. Figures that time through
the SRAMs rest on their typical-only model and are estimates.

Size and slot count
-------------------

The first synthesis, at the planned 512 slots, gave 81,693 cells, 17,220 of them
registers, and 11,308 um2 of cells. The plan expected 17,000 to 25,000 cells. The
excess is in the registers and what each needs: every register is a DFFHQN with
an inverter on its output, and most have a hold multiplexer (16,198 INVx1 and
12,215 AO32x1 in that netlist). The link table is only 4,617 of the registers.
The commit (2,658), the dispatcher (2,411) and the four worker writers (2,264)
hold most of the rest.

The slot count is to bring the placed instances of the top and four workers
nearest the estimate of 113,000. Each worker places 17,369 instances, taps
included. The last runs, on the same worker view, give:

========= ================ ================= ========================= ===============
Slots     Top synthesis    Top placed        Top and four workers      Over 113,000
========= ================ ================= ========================= ===============
512       78,343 cells     112,073           181,549                   +61%
384       75,044 cells     not placed        about 176,000             +56%
256       64,987 cells     100,629           170,105                   +51%
========= ================ ================= ========================= ===============

The 384-slot figure comes from an earlier RTL and is interpolated. Every
accepted count lies above the estimate, so the rule picks 256, the smallest. The
specification states 512 slots (section Slot reserve) and would change with it.
Even at 256 slots the top is nearly four times its planned size, so the slot
count alone does not reach the estimate. The register structure of the datapath
decides that.

Floorplan and grid
------------------

The floorplan is derived from the worker's view (122.3 by 61.2 um in the last
run) and the synthesized cell area, which sizes the spine at 45% utilization. At
512 slots the die is 258.6 by 290.3 um with a spine of 142.6 um and channels of
at most 11.9 um. The eight data SRAMs stand in one row, each lane's banks facing
across a 12.1 um channel, with 22.0 um logic zones at the west end, in the middle
and at the east end. The descriptor SRAMs are stacked at the east end, pins east.
A first spine sized at 55% left the placer at a minimum feasible density of 0.70
and 1.21 of the routing target in the worst 5% of horizontal edges, so the
target was lowered to 45%.

The bump phase search puts a VDD_FRAG bump within 38 um of each worker centre
(phase 29 um, 0 um). The grid passes check_power_grid on VDD, VSS and VDD_FRAG.
The feed points under the 25 bumps stand in the sign-off configuration, and
``make pool-sources-check`` fails whenever they no longer match the grid, as it
did each time the worker's view grew.

Clamps
------

The first placed netlist failed the power intent check with 930 faults:

::

  power intent check: u_worker0/tx_data[0] reaches rebuffer8474 without a clamp
  power intent check: u_worker1/idle reaches max_length39712 without a clamp
  power intent check: FAIL, 930 faults

Repair had buffered the worker outputs ahead of their clamps. Those buffers sit
on VDD and would see a floating input while VDD_FRAG is off. The placement stage
now marks the 1,128 worker output nets and their 1,064 clamps do-not-touch.

That left the clamps wherever the placer put them, and the unbuffered wire from a
worker pin cost up to 938 ps:

::

  u_worker1/tx_data[11] (frg_worker)       14.0 fF  403.9 ps slew   747.1 ps
  g_worker[1].u_clamp.g_bit[35].u_and/Y                              876.5 ps
  slack (VIOLATED)                                                   -86.2 ps

Each worker's clamps are now held in a 3.24 um band at the spine edge facing its
pins, so no such wire is longer than the channel. The power intent check passes
on the placed netlist and traces each worker's clamps to its own sequencer
register and ``scan_mode``.

With the clamps at the spine edge, the placer still drew all four worker writers
to the west half of the spine, up to 86 um from the east workers' clamps, and the
path from a clamp to ``g_writer[3].u_writer.slot_data[121]`` missed by 66 ps
after repair. The registers that first read each worker's clamped outputs, found
by tracing from the clamps, are now held in a 6.48 um band behind that worker's
clamps. The writers' centres moved to within 5 um of their clamps, and the
placement met timing.

Timing at placement
-------------------

Slow corner, ideal clocks, 5% OCV, 28 ps setup uncertainty.

============================ ================= ================ ================
Figure                       Before, 512       After, 512       After, 256
============================ ================= ================ ================
Setup WNS (ps)               -516.6            +15.2            -21.0
Setup TNS (ps)               -156,807          0                -21
============================ ================= ================ ================

Hold is left to the clock tree stage and is not given here. The worst paths
before repair were the free-slot prefetch (20 levels,
``u_rob.u_free_slots.free_vec[25]`` to ``ready_slot[17]``, -226 ps in an earlier
netlist), the worker writers' ``slot_data``, the commit's ``slot_q`` and the
write port's ``held_q`` and ``w_data``. After repair the worst are the
descriptor queue's ``request_q`` and the write port's ``held_q``. With 15 ps left
they may reopen after the clock tree, so they were reported for the RTL.

Early sign-off
--------------

``signoff run signoff/frg_pool.toml --early build/frg_pool/4_place.def`` gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing in func, iso and shift. Its first try failed sdc on 12 items because the
specification's limits give no driver, load or scan-port budget, and no budget
in shift. The project's entries under ``[[timing.port]]`` now give them.

Crossings
---------

A trial of the crossings check on the placed layout passed 8 of its 9 items:
both synchronizers and both qualified buses of the AHB-Lite handshake. It fails
``reset/rst_n`` in the iso mode:

::

  fail reset/rst_n: in mode iso, rst_n to g_writer[0].u_writer.fill_q[0]: stage 1 of 2
  (g_writer[0].u_writer.fill_q[0]) must feed one flip-flop of its own clock and nothing else

Synthesis builds the test-mode multiplexer of the reset synchronizer
(``scan_mode ? rst_in_n : stage2``) hazard-free, as an OA222x2 with the raw reset
on two inputs. Through its consensus term the raw ``rst_n`` stays in the cone of
every register behind the core reset even with ``scan_mode`` at 0, and with the
clamps closed the writers' registers see nothing else. Keeping the synchronizer
as a module of its own and building without late forms gave the same gate. The
multiplexer needs kit cells of its own in the synchronizer, so this stays a miss.

Static drop estimate
--------------------

An estimate at placement, with every cell at an activity of 0.2, the SRAMs at
the specification's powers and each worker at an assumed 30 mW, fed at the bumps:

========= ================ ==========
Net       Power (mW)       Worst drop
========= ================ ==========
VDD       72               0.90%
VSS       192              2.70%
VDD_FRAG  120              4.90%
========= ================ ==========

The estimator injects a worker's power at one point at its centre, so the
VDD_FRAG and VSS figures overstate the drop there. They still show the rail with
one bump per worker as the one to watch against the top's 2.0%.

Not checked
-----------

Clock tree, routing, hold at the fast corner, the scan chains by simulation, and
the drop at the real workload. The top's flow ends at placement.
