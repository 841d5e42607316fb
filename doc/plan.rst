Monterova-FRG design specification
==================================

Monterova-FRG is the IPv4 fragmentation pool of a 128-port router, one of
eight pools, each serving 16 egress ports. It takes the parser's packet
stream, sends IPv4 packets longer than their port's MTU to one of four
fragmentation workers, and hands every packet and fragment to the traffic
manager in per-port order. The pool is built on ASAP7 for ``clk`` at
1.0625 GHz (941 ps), planned at about 113,000 placed instances, with 26 SRAM
macros. What you see at its ports and registers is given in the interface
specification (Monterova-FRG interface). This document describes how the
pool is built, and it uses the names below throughout.

============== =======================================================================
Name           Meaning
============== =======================================================================
``frg_pool``   top level, holding the dispatcher, the reorder buffer, the commit, the
               AHB-Lite slave and the isolation clamps
``frg_worker`` hardened worker partition, instances ``u_worker0`` to ``u_worker3``
``clk``        core clock, 941 ps, top and workers
``hclk``       AHB-Lite clock, 4 ns, asynchronous to ``clk``
``func``       functional mode
``iso``        functional mode with every worker off and its clamps active
``shift``      scan shift at 100 MHz on both clocks
============== =======================================================================

Data flow
---------

A packet arrives as 64-byte beats. The dispatcher registers each beat at the
west end of the pool, decodes the IPv4 header of the first beat, compares the
total length with the port's MTU and takes the next sequence number of the
port. The classification rules are those of the interface specification,
section Classification. A packet that fits its MTU, or is not to be cut,
goes to the passthrough writer unchanged. A packet to be cut goes to one of
the workers that are enabled and ready, picked round-robin. Because the
worker's receive port is 32 bytes wide, the dispatcher sends it each 64-byte
beat in two cycles and holds the ingress meanwhile.

A worker stores the payload in its 4 KB staging memory (four 128x64 two-port
macros of 128 entries of 32 bytes), builds each fragment header from the
original one and sends the fragments as 32-byte beats. It shifts the payload
in 4-byte steps behind each new header, since every fragment's payload is a
multiple of 8 bytes and a header is a multiple of 4. The top keeps the port
and sequence tag of every packet sent to a worker in a queue of four entries
for that worker, so at most four packets of a worker are between the
dispatcher and the write logic. The worker itself holds at most two.

Five writers feed the reorder buffer through one write port: the passthrough
writer and the four worker writers. A worker writer packs two 32-byte beats
into one 64-byte slot, and each fragment starts in a new slot. The commit
logic reads one slot for one port in each cycle and sends it on egress, so
beats of different ports interleave while the beats of each port stay in
sequence order.

Reorder buffer
--------------

================= =================================================================
Store             Organisation
================= =================================================================
Slot data         256 slots of 64 bytes in two banks of 128 slots, each bank four
                  ``fakeram_256x128`` side by side, 128 of their 256 words used
Descriptor queues 16 ports of 32 entries of 32 bits in two ``fakeram7_256x32``,
                  even sequence numbers in one and odd ones in the other
Slot links        256 entries of 8 bits in flip-flops, the next slot of a packet
Free slots        one bit per slot in flip-flops, with one prefetched free slot
                  per bank
================= =================================================================

The data macros are single-port, so in each cycle the bank that holds the
slot being read does the read and the other bank takes the write. The write
logic takes the prefetched free slot of that bank, writes the beat there and
writes the link from the packet's previous slot to the new one in the same
cycle. A writer owns no slot before it writes it.

A packet's descriptor holds its head slot, the number of bytes written, its
kind and its punt and error flags, 27 bits at 256 slots. It is written once,
when the packet's last beat has been written. While a packet is still being
written, its port finds it by comparing its own port and sequence number
with the tags of the five writers, and learns the packet's end from that
writer. Fragment boundaries inside a worker's packet are not stored, because
the commit takes each fragment's length from the total length field of the
fragment's own first beat.

Following a writer
~~~~~~~~~~~~~~~~~~

A port that has read every written beat of a packet still being written
follows that packet's writer. The slot it read last is the writer's tail,
which stays allocated until the writer links a new slot to it or ends the
packet, so a writer holds at most one such slot. Every link write is also
kept for one cycle in the link-write record, with its port and both slot
numbers, and a following port takes its next slot from that record. A port
that caught up with its writer therefore reads the next beat two cycles
after its write, one cycle later than a port reading a slot written earlier.
A port that reads a packet's last beat moves on in the same cycle to the next
packet's descriptor, also one that is loaded in that cycle, straight or from
a macro, or else to the writer of the next packet once that packet has
started. An idle port takes a descriptor in the cycle that it is loaded in
the same way.

Descriptors
~~~~~~~~~~~

A stream of one-beat packets needs a descriptor write and a read in every
cycle, but the descriptor macros are single-port. Each port's queue
alternates between the two macros by sequence number, so a draining port
reads them in turn. Each port holds the descriptors of its packet and of the
three after it in registers, and moves from one packet to the next without a
gap. Its fetch point walks the port's sequence numbers. A descriptor goes
straight into its register when the fetch point has reached its packet by
the edge of its load and the packet lies among those four after that edge.
The write logic decides this a cycle ahead, and counts the packet whose last
beat the port reads in that cycle as gone. The fetch point passes a packet
that a writer still has open, so that the packets behind a long passthrough
or worker packet are fetched while it is written, and that packet's
descriptor then goes straight to the port.

A descriptor of a packet further behind is written into its macro in the
cycle in which the packet's last beat is written. Each macro serves one
access a cycle, in this order:

1. a read for a port that holds credits, round-robin among such ports,
2. the oldest waiting write,
3. a read for a port without credits, round-robin among such ports.

A write that meets a read waits in the macro's write buffer of four
entries, and later descriptors of that macro queue behind it. The fetch
point asks for a descriptor in the cycle that it is written into the macro,
and the port can take it two cycles later. A descriptor that does not go
straight is not needed sooner, so a draining port moves on without a gap.
A port without credits is not read, so its reads never delay a draining
port's read or the write of its next descriptor. A read for another port
with credits can delay them by a cycle. Such a port reads only after its
own pops, after the writes of its own packets or past a writer's open packet
of its own. The pool testbench's drain beside a port with credits finds no
idle egress cycle from such reads, but the design does not rule one out.

The ingress is held while the buffer is full, and the write logic does not
write a packet's last beat while the buffer is full.

Write port
~~~~~~~~~~

The passthrough writer has first claim on the write port, so a packet for an
idle port seldom waits for a worker. A worker writer whose beat has waited 8
cycles takes the next write cycle, and the passthrough path stalls through
``in_ready``. If several workers have waited 8 cycles the lowest-numbered one
goes first. After a worker has taken a cycle this way, a waiting passthrough
beat has the next write cycle, so the passthrough path loses at most one
cycle in two. Among the other workers the write port goes round-robin.

A worker that has waited 8 cycles waits on while a first beat lies between the
ingress and the write port (in the ingress head, its skid entry or the
passthrough writer) and the passthrough writer can write, and the ingress
takes no first beat while a worker has waited 8 cycles. A worker's wait counts
every cycle in which its beat waits, but for these rules and for its own write
cycle the worker counts as having waited 8 cycles only while its beat may take
a slot. The passthrough writer can write when it holds a beat that may take a
slot. Because ``in_ready`` is registered, each refusal of a first beat is
set from what the next cycle may hold: a worker that will have waited 8
cycles with a beat that may take a slot, a read that may be lost (given up
for this cycle's write, or a bank that may have no slot while no ready port
reads the other bank), a descriptor buffer that may be full, and the free
slots after the edge. A first beat is therefore not taken into a wait that
these refusals exist to avoid, and the wait comes before its acceptance. A
passthrough beat that waits in the cycle of a starved grant has the next
write, so it holds no first beat back. No write takes the bank being
read in the cycle after a first beat is written, which is the cycle of that
beat's read. Both rules came after the first RTL freeze, from a testbench run
that gave a first-beat latency of 11 (runs, record of route 16).

A packet that is not the oldest of its port can wait at the reserve in the
passthrough writer until its older packet has been read, and a first beat
behind it in the ingress waits with it. With fewer than 12 slots free after
the edge the
ingress therefore takes no first beat while such a packet may lie between
the ingress and the write port: in the passthrough writer, in the head or
the skid entry, or as the packet still entering. The first beat taken in the
same cycle counts as such a packet, since its port is not known in time to
set ``in_ready``. Twelve slots cover the reserve of six and the beats that
can be written before the young packet's beat. This rule came with release
1.3, from the commit pipeline model and a testbench run that gave a latency
of 249 (see Verification).

Slot reserve
~~~~~~~~~~~~

Slots are freed when they are read, apart from a writer's tail. A packet that
is not the oldest in the pool of its port may take a slot only while more
than six slots are free, counting the two prefetched slots. The oldest packet
of a port with credits can always be read as it is written, so its writer
holds at most its tail. With five writers, at most five oldest packets are written at once
and hold five tails, and the sixth slot lets one of them link and release
its tail. A reserve of five can deadlock, as the commit pipeline model shows
at its own size (see Verification). Ports without credits can hold the
reserve and delay other ports until their credits return, which is not a
deadlock, because the traffic manager must return credits.

Commit and egress
-----------------

For each port the commit holds registered flags that say whether the port's
next beat is written and whether the port has a credit. In each cycle an
arbiter picks one of the 16 ports and the picked port's slot number drives
the read address of the data macros in the same cycle. The first beat of a
packet has priority when its port had a credit and nothing older at the
moment the beat was written. Such a beat becomes ready only through a write,
so at most one becomes ready in a cycle, and it is read in the next cycle.
Every other ready port shares a round-robin.

The commit gives up its bank for a waiting write when the write may take a
free slot only in the bank being read, never in two successive cycles, and
never while a priority first beat waits in that bank. In that cycle the
commit reads only a port whose next slot is in the other bank. A write
therefore waits at most one cycle on the bank being read, or two when a
priority first beat waits there.

The next slot of the picked port is the link of the slot just read. When the
same port is picked again in the next cycle, the read address is taken from
the link table output of the previous read address. This, the link-write
record, the direct load of a descriptor, the descriptor or writer that a
port takes in the cycle that it is loaded or starts, and the fetch of a
descriptor in the cycle of its macro write are the only bypasses.

The egress register sends the beat with its port, start, end, byte count and
punt and error flags. The commit takes each fragment's end from the total
length field of its first beat, and sets the error flag on the last beat of
a packet that ended before its stated length. Credits follow the interface
specification, section Credits. The counters start at 0 after ``rst_n`` and
count only after ``CREDIT_LOAD``, so that software can set ``CREDIT_INIT`` to
the traffic manager's depth before any beat leaves.

Worker
------

The worker is one hardened partition, planned at about 24,000 cells with its
four staging macros. Synthesis of the frozen RTL gives 14,822 cells (runs,
record of the worker's first passing sign-off). It takes a packet's beats while it sends the fragments of
earlier packets, and it sends the fragments of one packet in offset order.
Header replication, the options copied into later fragments, the lengths,
offsets and checksums, and the handling of a packet that ends early are
given in the interface specification, section Fragmentation. With
``tx_ready`` high the worker sends one beat per cycle apart from the cycles
that a header insertion needs.

Isolation and control
---------------------

The AHB-Lite slave runs on ``hclk``, and the registers live in the ``clk``
domain. Each transfer crosses by a request and acknowledge handshake with
two-stage synchronizers while ``ahb_hreadyout`` is low. The registers are
listed in the interface specification, section Registers.

Every worker output is clamped to 0 at the top by an AND gate
(``frg_clamp``). The clamp enable comes from the worker's isolation register
in the always-on domain and is forced open while ``scan_mode`` is high, so
that the worker's scan outputs pass. A sequencer for each worker drives its
clamps, its reset and the enable of its clock gate, through the states of
the interface specification, section Worker control.

Power-up, with the rail already on, starts the clock with the clamps and the
reset asserted, holds the reset for at least 8 worker clock edges, releases
the clamps and releases the reset one cycle later. The first value that
passes a clamp is therefore a reset value. The write logic gives ``tx_ready`` only to a worker
whose clamps are open, so a beat held by a clamped worker is never taken.

Clearing a worker's enable stops dispatch to it in the next cycle. A
power-down or reset request stops dispatch in the same way and then waits
until the worker has been idle, with no packet of it open in the top, for 8
cycles in a row. The window covers a packet that the dispatcher chose just
before dispatch stopped and has not yet marked open. No packet is ever cut.
Power-down then asserts the clamps, then the reset, then stops the clock,
one cycle apart, and the status tells software that the board may turn
``VDD_FRAG`` off. While no worker is on and enabled, packets that need
fragmentation take the punt path.

Resets and crossings
--------------------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are asserted asynchronously and released through ``frg_reset_sync``, two
stages on the clock of the domain, which passes the reset pin straight
through in ``scan_mode``. The bypass is built from an AND and an OR cell of
the kit, because synthesis otherwise merged it into one hazard-free gate that
left the raw pin on the reset of every register. Every other flip-flop has a
synchronous reset or none, because the kit's scan flip-flops have no reset
pin. The worker's reset is synchronous and driven by its sequencer, and the
worker registers it once before it fans out. The minimum length and the
effect of each reset are given in the interface specification, section
Resets.

==================================== ================================================================
Crossing                             Scheme
==================================== ================================================================
AHB request into ``clk``             four-phase request through ``frg_sync2``, address and data held
Acknowledge back into ``hclk``       acknowledge through ``frg_sync2``, read data held
``clk`` domain in reset, in ``hclk`` level through ``frg_sync2``
``rst_n`` and ``hresetn`` release    ``frg_reset_sync``
==================================== ================================================================

No other signal crosses between the clocks. The constraints bound each
crossing by one ``clk`` period and each reset by one period of its own clock.

Clocks and modes
----------------

``clk`` enters on the south edge below the channel between the south
workers, and its distribution at the top is designed from the floorplan
rather than left to the tree builder. The trunk, the branches and the region
taps are placed by script, each sink group found by query, and the tree
builder makes only the leaf level below each tap. The top's registers are
balanced to the workers' own registers, so the worker's insertion delay
counts in the top's.

================= ============== ==================================================================
Level             Cell           Place and load
================= ============== ==================================================================
Roots             3 ``BUFx24``   beside the pin (131.6 um), each driving one trunk
Centre trunk      wire,          142 um up the channel and the middle logic zone to the spine's
                  ``BUFx24``     centre line (144.0 um), on M6 and M7; the centre buffer drives the
                                 west and east branches
Branches          ``BUFx24``     on the centre line near the workers' pin columns (62 and 196 um);
                                 each drives the four taps of its half
Region taps       ``BUFx5`` to   eight, each at the centre of an equal share of the spine's sinks
                  ``BUFx24``     (589 or 590 flip-flops and clock gates); the tree builder's leaf
                                 level below each
North trunk       wire,          223 um up the same channel, repeated at the centre line, to a
                  ``BUFx24``     branch in the north channel that drives the north workers' gates
South trunk       wire,          63 um up to a branch in the south channel that drives the south
                  ``BUFx24``     workers' gates
Worker gates      ``ICGx2`` to   beside each worker's clock pin, on the spine's side
                  ``ICGx5``
================= ============== ==================================================================

The centre trunk's length is the distance from the pin to the spine's centre
line. On M7, 142 um has about 1.8 kOhm and 21 fF, so a ``BUFx24`` drives it
without a repeater. The three trunks have roots of their own: with one root
for all three, the 223 um of the north trunk loaded the centre's, and the
centre buffer's stage took 111 ps at sign-off. The north workers are fed
over their own trunk, because through the spine's centre they were clocked
60 ps after the south ones. The trunks and branches are kept from the
repairs and routed on M6 and M7 only, at the default width, since the
router tapered a rule of twice the width and spacing back to it.

Every clock gate of the spine is moved to the registers that it drives and
copied for each group of at most 24 registers within 30 um, so that each
gate drives its registers straight, and the tree builder takes the gates as
leaf drivers beside its own leaf buffers. Placed at their enable logic, the
gates were up to 150 um from their registers, and the trees behind them
set the insertion delay. A gate high in the tree also clocked its enable's
check 150 ps before the registers that launch the enable. Route 18 had 1,614
such gates (402 in the RTL), all ``ICGx3``, with ``scan_en`` on their test
enables. Their clock pins (2.27 fF each) switch on every cycle, so the clock
network drew 8.9 mW at the sign-off workload against 4.9 mW with the gates
high in the tree, where their trees were quiet while their enables were low.

A large gate whose enable can wait for a tree below it therefore stays high.
Every RTL gate of at least 48 registers whose enable has at least 200 ps of
setup slack at placement is kept as one gate for each group within 100 um,
at its registers, and fed from a ``BUFx12`` beside its region's tap. Its
registers get a tree of their own, which puts the gate about 100 ps ahead of
them, and setup repair keeps 50 ps in hand, which leaves the enable's wires
50 ps. These are the writers' high and low gates, the dispatcher's head,
pass, skid and queue gates and the write port's data gate: 35 gates for
about 4,800 registers in route 19, against 1,132 leaf copies for the rest.
The egress and slot read gates are open on every cycle at the workload and
stay at the leaves. The balance pass takes each high gate as a region of its
own.

The eight taps differ in depth, and a worker's registers lie the worker's own
insertion delay behind its pin: the mean clock arrival over its 4,824
registers at the slow corner, which the worker's views stage writes beside
its views (195.3 ps in route 21). The midpoint of the view's shortest and
longest clock tree path, which the balance took before, lay 42 ps earlier
(153.2 ps), because 25 clock gates and their trees stand between the pin and
most registers, and it clocked route 19's workers about 30 ps after the top's
registers. After the leaf level is
built, an early tap or worker gate gets ``BUFx4`` delay cells ahead of it
(about 27 ps each), then the size whose registers' mean arrival comes nearest
to the latest region's. The leaf level uses LVT buffers (``BUFx4``, ``BUFx8``
and ``BUFx12``) for at most 30 ps of skew and 60 ps of slew, because the 5%
derate acts on the whole insertion delay, of which only the shared path is
credited back.

Each worker gets ``clk`` through its own ``frg_clock_gate`` at the top. The
gate's enable comes from the worker's sequencer and is forced high in
``scan_mode``, and its test enable is ``scan_en``. Inside each partition,
clock gates are ``ICGx1_ASAP7_75t_R`` behind ``frg_clock_gate`` with
``scan_en`` on the test enable. The worker has 25 of them, one for each group
of registers that share an enable, so that 572 of its 4,824 registers stay on
the free clock. A gate whose registers have a synchronous reset also opens
in reset. The worker builds its own tree of LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``) for at most 30 ps of skew and
50 ps of slew. Its leaf-gate form reached 153 ps against 169 ps, but the
top's balance only turned that into delay cells ahead of the worker gates,
for 1.0 mW more, so the worker keeps its own tree (runs, record of the
worker's clock tree review). ``hclk`` feeds only the AHB slave and its
synchronizers, and its tree is the builder's own from its pin.

===== ============= ============ =============================================================
Mode  ``clk``       ``hclk``     Conditions
===== ============= ============ =============================================================
func  941 ps        4 ns         ``scan_mode`` and ``scan_en`` 0, workers on
iso   941 ps        4 ns         as func with every clamp closed (enable pin held at 0), so no
                                 path from a worker output is timed
shift 10 ns         10 ns        ``scan_mode`` and ``scan_en`` 1, ``rst_n`` and ``hresetn`` 1,
                                 clamps open, worker clocks running
===== ============= ============ =============================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode, and hold
is also checked at the fast corner. The two clocks are asynchronous, so only
the crossings above join them, each through a synchronizer. The SRAMs and
register files have one timing view for every corner, so their cells take
twice the 5% derate.

Floorplan
---------

The top is a rectangle with a spine across its middle from west to east and
the four workers in a 2x2 around it: ``u_worker0`` north-west, ``u_worker1``
north-east, ``u_worker2`` south-west and ``u_worker3`` south-east. Each
worker's pin edge faces the spine, so the south workers are mirrored about
the x axis and the east workers about the y axis, and every worker's pins lie
toward the centre of the die. The channel between two workers, and between a
worker and the spine, is at most 12 um wide and holds only wires and
buffers, which soft blockages enforce. The channel between the south workers
carries the clock trunks from the pin to the spine, and the channels between
the workers and the spine hold the workers' clock branches and gates, so
that every worker's clock pin, in the middle of its pin edge, is reached
along a channel.

The floorplan takes the die from the worker's abstract. The width is two
workers and one channel, and the height two workers, two channels and the
spine. The channels are about 11.8 um, snapped to the sites and rows so
that the workers sit on the top's tracks. The spine is
at least 140.4 um high, and higher if the top's cells at 45% utilization and
the SRAMs need more.

Sizes
~~~~~

The table gives the first estimates and the sizes that the routed layouts
measure (route 21 of release 1.2, sign-off ``size`` and ``make pool-instances``).

========================== ============================================== =================== ===================
Item                       Derivation of the estimate                     Estimate            Measured
========================== ============================================== =================== ===================
Worker cells               24,000 cells at about 0.15 um² each            3,600 um²           13,450 cells
Worker macros              4 x 8.36 x 33.6 um                             1,124 um²           1,124 um²
Worker outline             4,724 um² at 53% utilization, 2:1              134 x 67 um         122.3 x 61.2 um
Worker pins                2 + 289 receive + 277 transmit + 1 + 10 test   579                 579
Spine height               84 um data macros and a row band each side     about 100 um        140.4 um
Die width                  2 workers and one 12 um channel                about 280 um        258.6 um
Die height                 2 workers, two 12 um channels and the spine    about 258 um        288.1 um
Spine macros               8 x 16.72 x 84 um + 2 x 8.36 x 42 um           11,938 um²          11,938 um²
Top cells                  20,000 to 25,000 cells with the link table     about 5,000 um²     48,742 cells
Placed instances           top and four workers                           about 113,000       150,607
========================== ============================================== =================== ===================

The worker's four macros stand in one row of 33.4 um along the edge opposite
its pins, so that the pin edge is free for the receive and transmit buses.
The slot count is the sizing parameter, between 256 and 768, and the first
synthesis sets it to bring the placed instance count nearest 113,000. The
first placements of the top with its four workers counted 181,549 instances
at 512 slots and 170,105 at 256 (runs, record of the top's first synthesis
and placement), so the buffer has 256 slots. The buffer keeps two banks of
half the slots, so at 256 slots each data macro uses 128 of its 256 words,
and the eight macros stay.

The placed instances split as follows, without fill. The worker column is
one worker, and the total counts each worker's cells and not its block.

========================== ============ ============ ============
Kind                       Top          Worker       Total
========================== ============ ============ ============
Registers                  14,419       4,824        33,715
Register inverters         4,942        3,122        17,430
Logic                      29,464       5,894        53,040
Clamps                     1,064        0            1,064
Clock tree and gates       2,009        254          3,025
Repair buffers             18,462       960          22,302
Hold buffers               1,982        1,513        8,034
Taps                       7,395        1,144        11,971
Macros                     10           4            26
Worker blocks              4            n/a          not counted
Total                      79,751       17,715       150,607
========================== ============ ============ ============

The count lies about 37,600 above the estimate for three reasons. The kit's
scan flip-flop has an inverted output only, so 17,430 registers also cost an
inverter. The top's repair buffers drive the 512-bit buses and the link
table's wide fan-outs across a die of 259 x 288 um; release 1.0 had 24,808 of
them, most placed by the placer's early repair passes, and the repairs after
placement now insert fewer on the spread placement. The taps (11,971) stand
every 25 um in every row of both levels. Hold buffers and delay cells were
14,677 at the top before the changes of routes 14 and 15 (runs, record of the
pool's hold buffers), 3,726 in route 16, 3,671 in route 18 and 1,982 in
route 21.

Release 1.2 took the count from 157,705 (route 18) to 150,607. Clock gating
in the worker's RTL took out the hold multiplexers of its idle register
groups (18,730 to 17,715 instances a worker, with the hold ECO's 51 delay
cells), and the top's large gates high in the tree replaced 482 leaf gate
copies. The aim of 140,000 was missed after three attempts (runs, record of
route 19): synthesis storing complements behind ``QN`` fails the sign-off
register check, and routing the long buses on M5 to M7 left slew repair
unchanged, because the drivers' strength sets most of the slew, and broke
detailed routing.

Spine
~~~~~

The data macros stand in one row in the middle of the spine. A
``fakeram_256x128`` has all its pins on one long side, so the bank 0 macro
(mirrored about y) and the bank 1 macro of each 128-bit lane face each other
across a 13.8 um logic channel that holds the lane's write data register and
read multiplexer. The descriptor macros are stacked at the east end of the
row with their pins toward the commit logic, 4.32 um apart, with a soft
blockage between them, because abutted their edge shapes broke the M4
spacing rule. The width left beside the row is shared equally between three
logic zones: at the west end, between lanes 1 and 2, and at the east end.
The floorplan stops if a zone is narrower than 12 um. The zones are not
fenced, and the placer puts the dispatcher in the west zone behind the
ingress pins, the link table and the write logic around the middle, and the
commit in the east zone in front of the egress pins.

Each worker's clamps stand in a band 3.24 um deep at the spine edge that
faces its pins, and the registers that first read the clamped outputs stand
in a band 6.48 um deep behind it. The unbuffered wire from a worker pin is
then no longer than the channel, and the long bus to the write port starts
from registers. The wires from the worker outputs to the clamps, and the
clamps themselves, are kept as built. A buffer there would sit on the
always-on rail with a floating input while the workers are off, and the
``iso`` constraints hold the clamps' enable pins, which a pin swap would
move.

The data macros' pins need about 50 ps of hold. Their clock pins are taken
off the tree builder and joined to the register tree after it is built, so
that they are clocked with the registers that feed them and hold repair does
not need a buffer on each of the 1,104 macro inputs. Each SRAM gets a
``BUFx12`` of its own beside its clock pin, driven from the input net of the
nearest leaf buffer that clocks flip-flops, so that it is clocked with those
registers. An SRAM clock pin loads 25 fF, too much for a leaf net to carry
with its registers. Behind the leaf buffer, as in release 1.0, the SRAMs were
clocked 45 ps after the registers, and a leaf that feeds only clock gates
arrives a gate ahead of the registers and is never taken.

Pins and layers
~~~~~~~~~~~~~~~

=================================== ========== ========== ===================================
Group                               Edge       Layers     Notes
=================================== ========== ========== ===================================
Ingress, 526 pins                   west       M4, M6     along the spine, behind the
                                                          dispatcher
Egress, 543 pins                    east       M4, M6     along the spine, in front of the
                                                          commit
AHB-Lite, ``hclk``, ``hresetn``,    south      M5, M7     below the channel between the
95 pins                                                   south workers
``clk``, ``rst_n``, test, 68 pins   south      M5, M7     in the same span as the AHB pins
Worker, 579 pins                    one long   M5         toward the spine
                                    edge
=================================== ========== ========== ===================================

At every second M4 track (48 nm) the ingress and egress groups each fill
about 52 um of their edge, within the 140.4 um of the spine. The top routes
signals on M2 to M7 and runs its power mesh on M8 and M9.

The worker routes up to M6 and leaves every third M6 track free for the top.
Its M6 supply straps each stand on one of those tracks, which leaves 92% of
them free (runs, record of the worker's static IR drop). The worker's height
is an odd multiple of 0.096 um, so that a copy mirrored about the x axis
keeps its free tracks on the top's grid. Its
abstract closes M1 to M5 over the whole outline, apart from a band at the
pin edge, and shows its M6 shapes as drawn, so that the top's router sees
the free tracks.

Power plan
----------

``VDD`` feeds the top and its memories and stays on. ``VDD_FRAG`` feeds only
the workers. ``VSS`` is shared and joined in metal. The worker's own supply
pins are ``VDD`` and ``VSS``, and the top connects the worker's ``VDD`` to
``VDD_FRAG``.

Bumps stand on a 50 um grid. A site is ``VSS`` where the sum of its column
and row numbers is even, so half the sites are ``VSS``. Over the workers the
other sites alternate between ``VDD`` and ``VDD_FRAG`` down each column, and
elsewhere they are ``VDD``. A worker covers two or three sites, so it gets
one ``VDD_FRAG`` bump. The grid's phase is chosen to bring that bump as near
as possible to each worker's centre. On the 258.6 x 288.1 um die that is
21.3 um (columns at x = 29, 79, 129, 179 and 229 um, rows at y = 44, 94, 144,
194 and 244 um). Each worker then covers one ``VSS`` and one ``VDD_FRAG``
site, and the 25 sites are 13 ``VSS``, 8 ``VDD`` and 4 ``VDD_FRAG``.
Alternating along the diagonal instead left 38 um, and the worker's current
then crossed up to 95 um of M8 to its far end.

The grid has M1 and M2 rails, M5, M6 and M7 straps over the spine, and M8 and
M9 over the whole die. M8 is the only layer that runs along a worker's long
side, so over the workers it carries two ``VDD_FRAG`` straps to each ``VSS``
strap (2 um wide at a 9.6 um pitch), and over the spine ``VDD`` and ``VSS`` in
turn at a 6.4 um pitch. M9 carries ``VSS``, ``VDD`` and ``VDD_FRAG`` in turn
(1.6 um wide at an 8.1 um pitch), so that every 16 um bump pad covers two
straps of each net. Over each worker a
macro grid of M7 straps every 2.7 um joins the worker's M6 supply pins to M8.
The worker's memories alone draw about 1 W/mm² (7.2 mW over 122 x 61 um).
The sign-off configuration feeds each net at its bumps, at 8 points along each
M9 strap under the 16 um pad.

================================ ======================= ======================
Budget                           At 1.25 times peak      At peak
================================ ======================= ======================
Static drop, each net            3.0%                    2.4%
Worker share, fed over its M6    0.5%                    0.4%
Top share, from the bumps        2.5%                    2.0%
================================ ======================= ======================

The drop of a resistive grid is proportional to its current, so the limit of
3% at 1.25 times the peak power is 2.4% at the peak power, which is what the
power analysis computes. The drops of the two levels add, so the worker gets
0.4% and the top 2.0%. The memories count at 3.0 mW per ``fakeram_256x128``,
1.8 mW per ``fakeregfile_128x64`` and 1.0 mW per ``fakeram7_256x32``. The
kit's views of these memories carry placeholder power tables of their own,
which the sign-off command would add to these figures, so the sign-off
configurations read copies of the views without them.

The peak workload is assembled from the two levels, because the top's
testbench cannot keep four workers cutting at once (a 9,000-byte packet is
larger than the staging memory, and the ingress feeds one worker at a time).
Each worker counts at the power of its own testbench's workload, which cuts
9,000-byte packets to a 1,500-byte MTU without pause. The top counts at a
window of its own workload in which credits were held while the buffer
filled and then returned, so that egress commits one beat per cycle.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Route 21 of release 1.2 draws 115.6 mW at the sign-off workload, of which the
macros take 55.4 mW at the specification's powers (``make power-split`` over
both levels, each worker counted four times at its own run's 14.35 mW):

============================ ============ ============
Class (mW)                   Route 18     Route 21
============================ ============ ============
Clock network                16.6         13.1
Registers                    33.9         25.9
Combinational logic          6.4          6.5
Buffers                      16.0         14.7
Macros                       55.6         55.4
Total                        128.5        115.6
============================ ============ ============

Leakage is 0.07 mW in all, so the threshold mix is no lever, and the macro
power is fixed. The levers were the register clock pins and the clock
network. In the worker, 3,420 of 4,824 registers sat on the free-running
clock, most of them holding their value behind a hold multiplexer; grouped
by shared enable behind 25 clock gates, 572 remain there, and the worker's
registers fell from 5.6 to 3.6 mW and its clock network from 1.9 to
1.15 mW. At the top, the large gates whose enables have the slack stay high
in the tree (see Clocks and modes), and the gates' own power fell from 2.0
to 1.1 mW. 78% of the top's registers and 88% of the worker's now sit behind
a clock gate. The top's registers behind a gate are clocked on 21% of
cycles at the workload.

Latency and throughput
----------------------

============== ========================================================================
Edge           Step for a packet whose port has no older packet and a credit
============== ========================================================================
0              ingress beat accepted and registered at the west end
1              header decoded, MTU compared, sequence number taken
2              beat in the passthrough writer
3              slot written, port flag set with first-beat priority
4              port picked, read address driven
5              read data registered in the lane channel
6              egress register loaded
7              beat on egress (``eg_valid`` and ``eg_sop`` high), end of the latency
============== ========================================================================

The table counts edges as the interface specification does (section Latency
and throughput), so a first beat that meets no wait has a latency of 7. The
limit is 10. The write at edge 3 can wait
up to three cycles: one for a worker that waited 8 cycles, one on the bank
being read and one more when that read is a priority first beat. A worker
that waited 8 cycles does not take the write while a first beat is on its way
from the ingress (see Write port). The priority first beat itself is read in
the cycle after its write. Three cycles of write waits therefore use the
whole limit of 10, and the path has no cycle to spare for a further register.
The latency counts from the first edge at which the first beat is offered,
and the cycles in which the ingress refuses it come before edge 0. A refusal
behind a worker packet's beats, a worker that waited 8 cycles, a write port
that may lose reads or a buffer near its reserve therefore adds to the
latency, and with such traffic on other ports the limit is missed (interface
specification, section Latency and throughput). Under the peak workload it
is met.

The commit sustains one beat per cycle while it holds readable beats of ports
with credits. The pick uses registered flags and takes one cycle, a port
picked twice in a row reads through the link table bypass, and a port moves
to its next packet without a gap through its prefetched descriptors. A
draining port reads the two descriptor macros in turn, and the reads of
ports with credits come before writes, so one-beat packets drain at one per
cycle. A cycle is lost only
when the commit has caught up with a writer, which then limits the rate
anyway, and when the commit gives a cycle to a write because one bank is
full. The throughput run measures the last case in its peak window as
``FIGURE egress_beats_per_cycle``, against the goal of 0.99. Packets that
need fragmentation enter at half the ingress rate.

Decisions
---------

These cases were settled after review of the plan, and the commit pipeline
model holds each of them (see Verification).

==== =====================================================================================
Case What it settles
==== =====================================================================================
S1   The reserve is more than six free slots, one more than the five writers, so that one
     writer of an oldest packet can always link and release its tail.
S2   The commit gives up its read only for a write that may take a free slot in the bank
     being read, and never in two successive cycles, so the commit keeps at least half
     the cycles and a write does not wait for a whole packet.
S3   Passthrough has first claim on the write port, but a worker writer that has waited
     8 cycles takes the next write cycle, so full-rate passthrough cannot starve a worker;
     while a first beat is on its way to the write port the worker waits on, and the
     ingress takes no first beat until the worker has written; near the reserve the
     ingress also takes no first beat behind a passthrough packet that is not the
     oldest of its port (the model holds both bounds).
S4   Only a first beat whose port had a credit and nothing older when it was written has
     priority, so at most one such beat becomes ready in a cycle.
S5   An over-MTU IPv4 packet whose port MTU is below 68 takes the punt path, so a worker
     never receives an MTU that cannot carry a header and 8 bytes of payload.
S6   Credit counters start at 0 and ignore returned credits until ``CREDIT_LOAD``, which
     loads ``CREDIT_INIT`` once after each ``rst_n``, so no beat leaves before software
     has set the traffic manager's depth and a second load cannot add credits.
==== =====================================================================================

Model checking added the following rules, each stated above where it
applies:

- The commit never gives up its bank while a priority first beat waits in it.
  Without this rule, the model found a first beat read three cycles late.
- After a worker has taken a write cycle for having waited 8, a waiting
  passthrough beat has the next write cycle.
- A power-down or reset drains only after dispatch to the worker has
  stopped. The sequencer counts 8 drained cycles in a row, which covers a
  packet dispatched in the cycle in which the enable clears.
- The write logic gives ``tx_ready`` only to a worker whose clamps are open.
- The free count for the reserve includes the prefetched slots.

Verification
------------

The reorder protocol and the commit pipeline are model-checked, as the model
folder's guide (Protocol models) describes. The protocol model follows the
messages between the dispatcher, a worker and its sequencer, the write
logic, the buffer, the descriptor queues, the commit and the traffic
manager. The commit pipeline model steps the write logic and the commit one
cycle at a time with all of their tables, and its throttle runs add the
ingress head, its skid entry and the passthrough writer. Both check
ownership, data, order and deadlock at two or three ports and up to three
writers. Without the refusal behind a packet that is not the oldest of its
port, the throttle run fails: a first beat taken right behind such packets
waits with them at the reserve, past the latency limit, although no port
without credits holds the reserve. With the refusal the run passes, and a
worker that waited 8 cycles loses at most three write cycles. The model's
buffer of four slots is always close to its reserve, so it applies the
refusal at every fill level. Each rule above was also removed in turn, and
the runs must then fail. Every counterexample is kept as a trace in
``tests/cases/model/`` for a directed test.

The commit pipeline model steps the refusals of a first beat from the state
of the current cycle. Its descriptor fetch neither passes an open packet nor
hands a port on to the next packet at a last beat, and it neither writes a
descriptor into its macro in the cycle of the last beat nor fetches it in
the cycle of that write, nor puts the reads of ports without credits after
the write. The model therefore does not hold these rules. The
pool testbench checks them (egress gap and drain sequences, and every run's
scoreboard).

The top-level testbench is self-checking against a reference model written
from the interface specification. It prints ``FIGURE egress_beats_per_cycle``
from its peak window and ``FIGURE first_beat_latency``, counted from
arrival, from a run in which the other 15 ports are backlogged followed by
the peak workload. The worker has a testbench of its own,
whose workload cuts 9,000-byte packets to a 1,500-byte MTU without pause.
