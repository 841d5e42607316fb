Gate-level checks
=================

These checks simulate the netlists of ``frg_worker`` and ``frg_pool`` in four
states, with the kit's RVT cell models read in place and the memory models of
``sim/macros``. They cover what the sign-off command does not run: scan shift
through every chain, known control outputs after the reset, and a worker
powered off while the rest of the pool keeps working. The worker is taken from
its routed netlist (``build/frg_worker/6_final.v``) and, until that exists,
from its placed one. The top is taken from its routed netlist
(``build/pool_backend/6_final.v``) once it exists, otherwise from
``build/frg_pool/4_place.v``, with the four worker instances filled in by the
worker's netlist.

Running the checks
------------------

Each check is a make target. It fails when a netlist is missing, when the
simulation exits with an error or runs past 30 minutes, and when the last
verdict line of the testbench is anything but ``CHECK PASS``. The log of each
run is in ``build/gate/<run>/<run>.log``, and the simulator's command line is
in ``tools/``.

=========================== ========================================================= =========
Target                      What it proves                                            Time
=========================== ========================================================= =========
``check-scan-worker``       every worker chain shifts a pattern through its length    1 s
``check-scan-pool``         all 32 chains of the top shift through their lengths      2 s
``check-fourstate-worker``  worker control outputs are known after an 8-cycle reset   1 s
``check-fourstate-pool``    top control outputs are known after both resets           10 s
``check-poweroff-pool``     workers off with unknown state disturb no top state, and  5.5 min
                            every clamp output is 0 while its clamps are closed
``check-gate-cases``        the scan and worker four-state checks reject bad inputs   5 s
``check-gate-cases-pool``   the power-off check rejects a worker left on, an open     7 min
                            ``idle`` clamp and an open ``tx_data`` clamp
=========================== ========================================================= =========

``make check-gate`` runs the first five. The LVT and SLVT cells have no model
of their own in the kit, so a wrapper for each one that the netlist uses is
written into the build folder, around the RVT model of the same cell. The tap
cell has no model in the kit and gets an empty one from ``tb/gate/cells``.

Scan shift
----------

The chain lengths are found by tracing the netlist (``tb/gate/netlist_query.py
chains``). From each ``scan_in`` port the trace follows the net through
buffers, inverters and the worker clamps to the next ``SI`` pin or to the
``scan_out`` port of the same chain, and it follows each flop's ``QN``. The
trace fails when a net reaches no next stage or more than one, when a chain
ends at another chain's output, and when a scan flop is on no chain. It counts
the inversions on the way, one for every ``SDFH`` stage (``QN`` only) and one
for every inverter.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and shifts at 100 MHz,
with ``clk`` and ``hclk`` on the same 10 ns clock. Each chain gets its own
80-bit pattern: a walking 1 whose place depends on the chain number,
alternating bits, the chain number in binary, and pairs of bits. The pattern
must come out of ``scan_out`` after exactly the traced number of shifts,
inverted when the chain inverts. A chain that is one stage shorter or longer,
a stuck stage, and two chains swapped all fail.

Four-state reset
----------------

The simulation starts with every flop and memory unknown. The worker gets
``rst_n`` low for 8 rising edges with the clock running. The top gets ``rst_n``
low for 20 ``clk`` cycles and ``hresetn`` low for 4 ``hclk`` cycles, both from
time 0. From 3 cycles (worker) or 5 cycles (top) after each release, the
control outputs are sampled in the middle of every cycle of their clock and
must be 0 or 1.

================ ==========================================================================
Level            Control outputs
================ ==========================================================================
``frg_worker``   ``rx_ready``, ``tx_valid``, ``tx_sop``, ``tx_eop``, ``tx_last``,
                 ``tx_error``, ``idle``
``frg_pool``     ``in_ready``, ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_punt``,
                 ``eg_error``, ``eg_port``, ``eg_bytes``, ``ahb_hreadyout``, ``ahb_hresp``
================ ==========================================================================

The worker then idles for 300 cycles with noise on its data inputs and must
report ``idle``, and it cuts one packet of 200 bytes at MTU 100 with random
back-pressure. That must give exactly 3 fragments, the last with ``tx_last``
and none with ``tx_error``. The top idles for 400 cycles, then software loads
the credits and powers up worker 0, and 16 passthrough packets, 4 packets for
fragmentation and 2 punted packets are sent. The pool testbench's drivers,
reference model and scoreboard are reused for this, so every egress beat is
also checked against the model, and the counters are read back.

Worker power-off
----------------

A powered-off worker loses its state, so the check makes the worker's
outputs, every one of its flops and every word of its register files unknown
for the whole off window, and the worker's reset must clear them after
power-up. At each rail-off the testbench holds the worker's clock,
``scan_en`` and ``scan_in`` and shifts unknowns through the worker's own scan
chains (1,216 cycles) until every flop reads X, leaves the clock low as a
stopped clock would be, and sets all 512 register-file words unknown. Each
flop then keeps its X until it is clocked. All 4,824 flops and 512 words of the
worker (``tb/gate/netlist_query.py flops --module frg_worker``) must read
unknown just after rail-off, at the end of the window and after rail-on. The
query checks that the three held ports reach that worker alone.

A warm-up fills the buffer twice with every port's credits held and sends
fragments on all 16 ports, and it must leave all 14,419 top flops and every top
output known. From then on every top flop, every top output and ``eg_data`` on
valid beats are checked in every ``clk`` cycle, and the first unknown value
fails the run. Each power-down is written while a 9,000-byte packet is open in
that worker, and the next status read must show DRAINING. The cases are
``u_worker1`` off for 3,000 cycles while the other three cut packets, a power-up
of ``u_worker1`` in the middle of traffic after which it alone carries the
fragments, and all four workers off with the fragmentation packets punted,
after which each worker is powered up and carries fragments alone. Every
egress beat is checked against the reference model.

The clamps are also checked bit by bit, because a clamp fault on a bit that
the top's logic masks never reaches a flop. ``tb/gate/netlist_query.py
clamps`` finds the clamp cells by instance name
(``g_worker[W].u_clamp.g_bit[K].u_and``) and fails unless each one is a
two-input AND gate, every output bit of a worker that has a load at the top
reaches it through exactly one clamp of that worker and nothing else, the
enable pins of each worker's clamps trace back through buffers to one enable
of its own, and the total is 1,064. Each worker has 266 clamps, because the
top leaves ``tx_sop``, ``tx_bytes``, ``tx_port`` and ``tx_seq`` (16 bits)
unread and synthesis removed their clamps. The query reads the released top
even when a bad case simulates an altered copy.

From the end of the top's reset, the testbench samples each worker's clamp
enable in the middle of every ``clk`` cycle, and an unknown enable fails the
run. In every cycle after the first one in which the enable is seen low, and
until it is seen high again, all 266 clamp outputs of that worker must be 0.
A 1 or an X on any of them stops the run with the first wrong cells and a
``CHECK FAIL: clamp`` line. At the end, each worker's clamps must have been
checked in every cycle of its rail-off window, with every clamp input
unknown, and each window must be at least 3,000 cycles long (6,000 in all
for ``u_worker1``, which is turned off twice). On the current release the
run checks 9,610,314 clamp bits in 36,129 worker cycles, 33,395 of them with
the rail off.

What the checks do not cover
----------------------------

- The simulation runs without cell delays, so it proves function and
  not timing. Hold on the chains is a matter for the timing sign-off.
- The worker's state is made unknown through its scan chains, not by a force
  on each flop, because forces on every flop output made the run exceed its
  30-minute limit. The eight clock-gate latches of each worker are not made
  unknown.
- The clamps are checked only while they are closed. That an open clamp
  passes its bit is shown by the traffic, not bit by bit.
- Top flops are watched from the end of the warm-up, before which some table
  entries are unknown by design.
- The four-state checks start from X everywhere, not from random start
  states.
- The trace treats every AND gate on a scan path as a clamp that is open in
  ``scan_mode``. The shift simulation is what confirms it.

Each check was seen to fail on a bad input. ``tests/cases/gate`` names a
stage of worker chain 1 whose ``SI`` is tied to 0 in a copy of the netlist,
and the scan check then fails on 26 of 80 bits of that chain. The worker
four-state check fails when the reset is left off (``+reset_cycles=0``). The
power-off check fails when the outputs are forced while the worker is still
on (``+skip_power_down``), because the top's writer registers and
``in_ready`` then go unknown, and when the ``idle`` clamp of ``u_worker1`` is
built as a buffer (``tests/cases/gate/worker_clamp_buffer.txt``), because
``u_ctrl.worker_idle_q[1]`` then goes unknown at rail-off. That case runs
with the clamp check off (``+skip_clamp_check``), so that the watch on the
top's flops is still what stops it. The ``tx_data[76]`` clamp of
``u_worker2`` built as a buffer (``tests/cases/gate/worker_clamp_tx_data.txt``)
is masked by the top, and the clamp check stops it in the first checked
cycle, while the worker is still off after the reset::

  [24.466 ns] clamp g_worker[2].u_clamp.g_bit[100].u_and (u_worker2.tx_data[76]): output x, input x, enable 0
  CHECK FAIL: clamp of u_worker2 lets 1 of 266 bits through while closed, after 1 checked cycles

The make rule accepts that case only with this line and the named clamp in
the log. With the clamp check off, the same netlist passes the whole run. The
clamp query itself fails on a clamp built as a buffer, on an enable pin
tied to 1, on a clamp cell renamed out of its pattern and on a
total other than 1,064.

Results
-------

============================ =============================================== ========
Check                        Netlists                                        Result
============================ =============================================== ========
``check-scan-worker``        ``6_final.v`` of ``frg_worker`` (05:38 run)     pass
``check-fourstate-worker``   ``6_final.v`` of ``frg_worker`` (05:38 run)     pass
``check-scan-pool``          ``4_place.v`` of ``frg_pool`` (05:21 run)       fail
``check-scan-pool``          ``4_place.v`` of ``frg_pool`` (07:01 run)       pass
``check-fourstate-pool``     ``4_place.v`` of ``frg_pool`` (07:01 run)       pass
``check-poweroff-pool``      ``4_place.v`` of ``frg_pool`` (07:01 run)       pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (09:40 run)       pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (09:40 run)       pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (09:40 run)       pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (12:17 run)       pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (12:17 run)       pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (12:17 run)       pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 14)        fail
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 15)        pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (route 15)        pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (route 15)        pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 16)        pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (route 16)        pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (route 16)        pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 18)        pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (route 18)        pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (route 18)        fail
``check-poweroff-pool``      route 18 with the ECO's private buffers         pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 19)        pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (route 19)        fail
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (route 19)        fail
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 21)        pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (route 21)        pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (route 21)        pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 22)        pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (route 22)        pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (route 22)        fail
``check-poweroff-pool``      route 22, clamp query through inverters         pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 33)        pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (route 33)        pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (route 33)        fail
``check-poweroff-pool``      route 33, warm-up through the write buffer      pass
``check-scan-pool``          ``6_final.v`` of ``frg_pool`` (route 37)        pass
``check-fourstate-pool``     ``6_final.v`` of ``frg_pool`` (route 37)        pass
``check-poweroff-pool``      ``6_final.v`` of ``frg_pool`` (route 37)        pass
============================ =============================================== ========

Route 14's ``hclk`` chain ended on a synchronizer stage that also drove the next scan input, and the
scan check stopped on it (chain 31 reaches 2 next stages). Route 15, from the clean ``make signoff``
run at ``0d4de85``, passes every check, the power-off run with 32,404 watched cycles. Route 16, from
the clean run at ``8bcc9f8`` (release 1.0), passes every check too; its power-off run watches all
14,419 top flops and every top output from 12,415 ns on. On route 18 the
power-off check refused the netlist before it simulated: its repairs had put
the scan enables of workers 2 and 3 on the nets of their writers' registers,
so a force on them would have reached those registers::

  netlist query: FAIL, u_worker2.scan_en shares net181852 with g_writer[2].u_writer.high_q[1]$_DFF_P_.SE

The ECO now gives each such pin a buffer of its own, and the clean run at
``e9dfdf6`` passes every check (``runs/frg_pool_clean_signoff.rst``). Route 19 failed
the four-state run on an unknown clock gate enable in the worker's header and the power-off run
on a worker chain that ended on a register that only traffic loads (``runs/frg_pool_route_19.rst``);
both are fixed, and route 21, in ``make signoff SIGNOFF_FLAGS=--record``, passes every check. On
route 22 the clamp query refused the netlist before it simulated, because the repair had buffered
worker 3's clamp enable partly through a pair of inverters and the query followed buffers only::

  netlist query: FAIL, the clamps of u_worker3 take their enable from 2 roots

The query now follows inverters too and requires one root and one parity for all clamps of a
worker; with it, route 22 passes every check. On route 33 the power-off run stopped after its
warm-up with the 288 flops of the descriptor write buffer unknown, since a descriptor that does not
go straight to its port now waits there only while its macro reads::

  warm-up: 288 of 14275 top flops unknown

The warm-up now lets one port drain from the descriptor macros while another takes packets whose
descriptors go to them, and the run passes with every top flop and output known. Route 37, in
``make signoff SIGNOFF_FLAGS=--record``, passes every check, the power-off run with 9,504,180
clamp bits checked. The earlier
runs are named by the time at which the flow wrote the netlist. The worker
netlist of the 05:38 run has 4 chains of 1,206 flops, none inverting. The
top of the 07:01 run has 15 ``clk`` chains of 952 to 955 flops and one
``hclk`` chain of 93, with the 16 worker chains through the clamps. Four flops
of the top are off the chains, the two stages of each reset synchronizer.

In the top of the 05:21 run, the ``scan_en`` input of the control block was
left unconnected, so synthesis tied the test enable of its clock gates to 0.
During shift those gates followed their functional enables, which were
unknown, and chains 16 to 19 and 31 shifted out X::

  chain 31: shift 93 gives x, expected 1 (pattern bit 0)
  chain 16: 80 of 80 bits wrong
  CHECK FAIL: 5 of 32 chains do not shift their pattern through their length

The RTL now connects it, and the 07:01 run passes.

On the routed top of route 11 (``build/pool_backend/6_final.v``, 09:40 run)
and again on route 13 (12:17 run), each with the routed worker (05:38 run),
``make check-gate`` passes all five checks. The top has 15 ``clk`` chains and one ``hclk`` chain as before, and in
the power-off run 11,115 of 14,419 top flops were known when ``u_worker1``
went off, none of them lost its value, and 72 packets left in order after the
worker was powered up again.

Flat timing
-----------

``make flat-timing`` times the top's routed netlist with the worker's routed
netlist in place of its timing view, in OpenSTA, one mode and one corner a
session (``scripts/flat_timing.tcl``). It reads the parasitics that the sign-off
runs of both levels extracted (``build/signoff/NAME/parasitics/SS.spef`` and
``FF.spef``), the top's by itself and the worker's once for each instance by
its path, and the top's SDC of the mode with the propagated clock trees. The
register files inside the workers get the same doubled derate as in the
worker's own constraints. Setup is judged at the slow corner and hold at the
fast one, and any negative slack fails. Each run also reports the worst path
through each worker's pins. ``make flat-timing-case`` must fail, with the
functional mode at an 800 ps clock (``tests/cases/flat_timing``).

The layout flow runs the same script on the routed top before its timing ECO
(stage ``6_3_eco``), in ``func`` and ``iso`` at the slow corner with the flow's
own extraction, and writes the top's cells on each path within 20 ps of a
setup miss to ``6_3_eco_paths.txt``, so that 15 ps are left at sign-off. The ECO strengthens the buffers on those paths and
gives their other RVT cells the LVT twin, and it leaves the clock network
alone. On route 11 this flat run gave the same -10.9 ps as the one on sign-off
parasitics; on routes 13 and 14 it found no failing setup path.

The ECO's flat runs also time hold in ``func`` and ``iso`` at the fast corner
and list the top's endpoints within 6 ps of a miss (``6_3_eco_hold.txt``).
Flat timing counts the port budgets from the mean arrival over the workers'
registers too, which lies earlier than over the top's registers alone, so the
inputs read hold up to 10 ps worse than in the top's own timing. The ECO puts a
delay cell before each listed endpoint (106 on route 14), and it buffers each
pin over its slew limit on the routed wires halfway along its wire.

Clock, buffer and power reports
-------------------------------

Three reports give the figures that the sign-off command does not split, and
``make signoff`` runs each of them and its bad case.

======================== ======================================================== ============================================
Target                   What it reports                                          Bad case that must fail
======================== ======================================================== ============================================
``clock-report``         ``clk`` over both levels, flat, at SS in ``func`` with   a worker netlist without registers
                         the sign-off parasitics: insertion (min, mean, max) and  (``tests/cases/clock_report``)
                         skew of the top's registers, each worker's registers,
                         the SRAMs and the register files, the arrival at each
                         worker's pin, and the common path and pessimism credit
                         of the ten worst setup paths; the registers that the
                         Makefile lists in ``CLOCK_USEFUL_SKEW``, clocked early
                         on purpose, are reported as a group of their own and
                         kept out of the skew of all registers, and a name
                         that matches no register fails the report
``buffer-split``         the top's buffers, delay cells and inverters by the      a layout with a cell that the netlist lacks
                         repair step that inserted them (from the instance name)  (``tests/cases/buffer_split``)
                         and by the net group that asked for them (from the
                         driver and loads, through the buffer trees)
``power-split``          the power of the sign-off run by clock network,          a power table with an unreadable number
                         registers, logic, buffers and macros, at each level and  (``bad_number.tsv``), and an activity line
                         over both levels, and its clock gating: the registers    with an unreadable duty, rejected with its
                         behind a clock gate at each level and over both levels,  line number (``bad_activity.tcl``, run by
                         the free-running registers under 5% output toggles a     ``make power-split-activity-case``), both
                         cycle, and the open fraction of each RTL clock gate with in ``tests/cases/power_split``
                         64 or more registers, copies grouped
======================== ======================================================== ============================================

``scripts/clock_report.tcl`` reads the same inputs as flat timing and gives
each clock pin's latest rise with the derate, and the same figures once more
without it. A worker's hierarchical clock pin has no timing node, so its
arrival is read at the worker's root buffer. The report fails when an input is
missing, a group has no pins, a clock net has no parasitics, or fewer than ten
register-to-register paths are found. ``scripts/buffer_split.py`` fails when
the layout and the netlist disagree on an instance or a master, or when the
rows do not add up to every buffer of the layout, and
``scripts/power_split.py`` fails when its classes do not add up to the report's
total within 0.5%. The power table of the top carries each worker as one row at
0 mW, and the report counts each worker at its own run's power, so the split
over both levels puts four copies of the worker's split in their place.

The clock gating figures come from the sign-off run's activity file of each
level. The split follows each clock port's tree through buffers, inverters and
clock gates to the registers, and takes a gate's open fraction as its ``GCLK``
toggles over those of its clock port. Copies of one RTL gate are reported
together, with the range of their open fractions and the mean duty of their
``ENA``. Over both levels, a worker register is behind a clock gate from the
clock port when either level gates it, and behind a gate of its own level only
when the worker does. Its open fraction is then the product of both gates. The
split fails when a clock gate, a register output or a clock port has no
activity line, when a clock gate lies on no clock port's tree, when a worker's
clock pins are reached through more than one path of gates, and on an activity
line whose toggle rate or duty is not a number or out of range. The bad case
``tests/cases/power_split/bad_activity.tcl`` gives a gate output the duty
``high`` on its line 3, and ``make power-split-activity-case`` passes only when
the split stops with that line number.

Top targets
-----------

``make check-top`` (``scripts/check_top.py``) holds the routed top to the
targets that the sign-off command does not measure as such: one worker in
each quadrant, channels between the workers of 12 um at most, the ten SRAMs
inside the spine, ingress pins on the west edge, egress on the east and
AHB-Lite on the south, no signal wire above M7 and the supply mesh on M8 and
M9, at most 32% SLVT cells at each level, the clock insertion delay and skew
that each level's sign-off measured, and the drop of each rail with both
levels added (``VDD_FRAG`` at the top with the worker's ``VDD``, and ``VSS``
of both) against 2.4% at the peak power. It reads the sign-off reports of
both levels, so it runs after them. It must fail on a report without the
clock figures (``make check-top-case``, ``tests/cases/check_top``, a copy of
a top report trimmed to its drop check).

Hand-off views
--------------

``make views`` copies or writes every hand-off view of both levels into
``build/views/frg_worker`` and ``build/views/frg_pool`` and runs
``scripts/check_views.py`` on each folder. The check fails when a view is
missing or empty, when the ports of the netlist, the LEF, the Liberty of each
corner and the SPEF differ in name, direction or bus width, when the supply
pins of LEF, Liberty and UPF differ, when a corner's Liberty does not carry its
own process, voltage and temperature, and when an SDC names a port that the
netlist lacks. ``make views-case`` must see it reject a flipped direction, a
dropped port and a narrowed bus in a small case design (``tests/cases/views``),
and it runs in ``make ci``.

Placed instances
----------------

``make pool-instances`` counts the placed instances of both levels by kind
(``scripts/instance_breakdown.py``), and fails on a layout without components
(``make pool-instances-case``). ``make pool-hold-report`` classes the hold
buffers of a saved stage by the endpoints and start points of their paths
(``flow/frg_pool/hold_report.tcl``). Both are reports for the records in
``runs/`` and judge nothing.

Other checks of the flow
------------------------

The layout log check (``tools/hooks``) fails a stage on any unconstrained
endpoint but the unread inputs that the top's sign-off configuration allows.
``make check-layout-log-cases`` shows it passing those and failing an
unconstrained register (``tests/cases/layout_log``). ``scripts/macro_liberty.py``
writes the macro views that sign-off reads for power, and refuses a view
with no power tables to remove (``make macro-libs-case``).
