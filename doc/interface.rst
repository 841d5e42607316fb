Monterova-FRG interface
=======================

This is what you see at the ports and registers of ``frg_pool`` and of its
worker partition ``frg_worker``. It is written so that a testbench and a
reference model can be built from it alone. Timing figures are in cycles of
``clk`` (941 ps) unless stated otherwise. A cycle is counted at a rising edge
of ``clk``, and a transfer takes place at the edge where both ``valid`` and
``ready`` are high.

Data conventions
----------------

Byte ``i`` of a beat occupies bits ``8*i+7`` to ``8*i``, so byte 0 of a packet,
the first byte of the IPv4 header, is in bits 7:0 of the first beat. Header
fields are in network byte order, so the total length is byte 2 (upper) and
byte 3 (lower). A byte count of 0 means a full beat (64 bytes on the pool's
ports, 32 on the worker's). The byte count is meaningful only on the last beat
of a packet, and is 0 on every other beat.

``frg_pool`` ports
------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

========== ===== ==================================================================
Port       Dir   Description
========== ===== ==================================================================
clk        in    Core clock, 1.0625 GHz
rst_n      in    Reset of the ``clk`` domain, active low, asserted asynchronously
hclk       in    AHB-Lite clock, 250 MHz, asynchronous to ``clk``
hresetn    in    Reset of the ``hclk`` domain, active low, asserted asynchronously
========== ===== ==================================================================

Apart from scan shift, the block is specified only at these frequencies. The
reset lengths and wait states hold for them.

Ingress (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ==============================================================
Port            Dir   Description
=============== ===== ==============================================================
in_valid        in    A beat is offered
in_ready        out   The pool accepts the beat at this edge
in_data[511:0]  in    64 bytes of packet data
in_sop          in    First beat of a packet
in_eop          in    Last beat of a packet
in_bytes[5:0]   in    Valid bytes of the last beat, 0 for 64
in_port[3:0]    in    Egress port of the packet, valid with ``in_sop`` and held to ``in_eop``
=============== ===== ==============================================================

``in_ready`` is a registered output and does not depend on ``in_valid`` in the
same cycle. A beat that has not been taken may be withdrawn or changed, and a
first beat may give way to the first beat of another packet. The sender may
leave gaps (``in_valid`` low) anywhere inside a packet. A packet of one beat
has ``in_sop`` and ``in_eop`` together. A packet is at most 65,536 bytes
(1,024 beats) long. The sender must not start a packet before the previous one
has ended.

Egress (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ==============================================================
Port            Dir   Description
=============== ===== ==============================================================
eg_valid        out   A beat is sent; the traffic manager must take it
eg_data[511:0]  out   64 bytes of packet or fragment data
eg_sop          out   First beat of a packet or fragment
eg_eop          out   Last beat of a packet or fragment
eg_bytes[5:0]   out   Valid bytes of the last beat, 0 for 64
eg_port[3:0]    out   Port of the beat
eg_punt         out   The packet is for the punt path; high on every beat of it
eg_error        out   The packet ended before its stated length; high on its last beat only
eg_credit[15:0] in    Each set bit returns one beat credit to that port
=============== ===== ==============================================================

Egress has no ready. Each beat sent on a port takes one credit of that port,
and a beat is sent only while its port holds a credit. Beats of different
ports are interleaved. On one port, packets leave in the order they arrived,
and the beats of one packet or fragment leave in order and contiguously on
that port. Fragments of one packet leave in offset order, back to back on that
port. Every registered output is 0 while ``eg_valid`` is low, except
``eg_data``, whose value is then free. On the last beat of a packet or
fragment, the bytes past ``eg_bytes`` are free.

AHB-Lite slave (south edge, ``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== =========================================================
Port               Dir   Description
================== ===== =========================================================
ahb_hsel           in    Slave select
ahb_haddr[11:0]    in    Byte address; bits 11:2 select the register
ahb_htrans[1:0]    in    Transfer type; only bit 1 is used
ahb_hwrite         in    Write
ahb_hsize[2:0]     in    Transfer size; only 2 (32 bits) is legal
ahb_hburst[2:0]    in    Not used
ahb_hprot[3:0]     in    Not used
ahb_hwdata[31:0]   in    Write data; bits 13:0 are stored, the widest field
ahb_hready         in    Previous transfer complete
ahb_hreadyout      out   Transfer complete; low during wait states
ahb_hresp          out   ERROR when high
ahb_hrdata[31:0]   out   Read data
================== ===== =========================================================

The slave follows AMBA 3 AHB-Lite. Only 32-bit accesses (``hsize`` = 2) at
word-aligned addresses are legal. Any other size or alignment ends with an
ERROR response and has no effect. BUSY transfers are ignored and SEQ is taken
as NONSEQ. Every transfer inserts wait states (``ahb_hreadyout`` low) while it
crosses to ``clk`` and back. An isolated read takes 4 wait states and a
write 5, and a transfer that follows at once waits until the previous
handshake is at rest.

An ERROR response takes the usual two cycles: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. Reads of an address with no register
return 0, and writes to it or to a read-only field are ignored, with an OKAY
response.

Test (south edge)
~~~~~~~~~~~~~~~~~

=============== ===== ==============================================================
Port            Dir   Description
=============== ===== ==============================================================
scan_en         in    Shift enable
scan_mode       in    Test mode: worker clamps open, worker resets released, worker clocks running
scan_in[31:0]   in    Chain inputs
scan_out[31:0]  out   Chain outputs
=============== ===== ==============================================================

Chains 0 to 15 are the workers' (chain ``4*w+c`` is chain ``c`` of
``u_worker<w>``, through its clamps), chains 16 to 30 are on ``clk`` in the
top, and chain 31 is on ``hclk``. The RTL declares the ports and ties
``scan_out[31:16]`` to 0, and the top's chains are stitched in the layout, so
their order and length are those of the routed netlist. ``scan_mode`` and
``scan_en`` are 0 in functional operation. During shift, ``scan_mode`` and
``scan_en`` are 1, and ``rst_n`` and ``hresetn`` are held high. Every stage of
a chain inverts, on the top's own chains as in the workers (see
``frg_worker`` ports). In ``scan_mode`` both reset synchronizers pass their
reset pin straight through, and the workers are held running as section
Worker control states.

Packet handling
---------------

Classification
~~~~~~~~~~~~~~

The first beat of each packet is decoded. ``version`` is the upper nibble of
byte 0, ``ihl`` the lower nibble, ``total_length`` bytes 2 and 3, ``DF`` bit 6
of byte 6, ``MF`` bit 5 of byte 6, and the fragment offset the lower 13 bits
of bytes 6 and 7. ``mtu`` is the MTU register of the packet's port.

========================================================== ===================== =====
Condition, tested in this order                            Path                  Punt
========================================================== ===================== =====
``version`` is not 4                                       passthrough           no
malformed (see below)                                      passthrough           yes
``total_length`` <= ``mtu``                                passthrough           no
``DF`` set                                                 passthrough           yes
``mtu`` < 68                                               passthrough           yes
no worker enabled and on                                   passthrough           yes
otherwise                                                  a worker, fragmented  no
========================================================== ===================== =====

A header is malformed when ``ihl`` is below 5, when ``total_length`` is below
4 x ``ihl``, or when the first beat ends before byte 4 x ``ihl``.

A packet is decoded when its first beat leaves the dispatcher's ingress
register for the passthrough writer or the queue to the workers. ``mtu`` and
the worker state are read then, and the packet keeps that ``mtu`` for its
fragments. A packet that needs a worker while every enabled worker is busy
waits there, and takes the punt path if no worker is enabled and on when it
leaves.

A passthrough packet leaves exactly as it arrived: the same bytes, the same
beat boundaries and the same last-beat byte count. A packet of version 4 that
is not malformed and whose received length is below ``total_length`` leaves
with ``eg_error`` on its last beat, on either path. The header checksum is not
checked on either path.

Fragmentation
~~~~~~~~~~~~~

Let ``h1 = 4 x ihl`` be the original header length, and ``h2`` the length of
the header of later fragments: 20 bytes plus the options whose copied flag
(bit 7 of the option type) is set, rounded up to a multiple of 4. The options
are read from byte 20 up to ``h1``. Type 0 (end of list) ends them and type 1
(no operation) is one byte. Every other option has a length byte, and an
option whose length is below 2 or runs past ``h1`` ends the list for copying.
The copied options keep their original order and are followed by zero bytes
up to ``h2``.

The payload (bytes ``h1`` to ``total_length - 1``) is cut into pieces. The
first fragment carries ``p1 = floor((mtu - h1) / 8) x 8`` bytes of it, and each
later fragment ``p2 = floor((mtu - h2) / 8) x 8`` bytes, except the last, which
carries what is left (1 to ``p2`` bytes).

Each fragment's header is built from the original one:

================================================ ==========================================================
Field                                            Value
================================================ ==========================================================
version, ihl                                     4, and ``h1/4`` in the first fragment, ``h2/4`` in later ones
TOS, identification, TTL, protocol, addresses    copied
total length                                     header length plus payload bytes of this fragment
reserved flag                                    copied
DF                                               0 (it was 0)
MF                                               1 except in the last fragment, which keeps the original MF
fragment offset                                  original offset plus the byte offset of this piece divided by 8, modulo 2\ :sup:`13`
checksum                                         recomputed over the new header
options                                          all of them in the first fragment, the copied ones in later fragments
================================================ ==========================================================

Bytes received beyond ``total_length`` are dropped. If the packet ends before
``total_length``, fragments are sent up to the one that holds the first
missing byte, that fragment is filled with zero bytes to its stated total
length, it is the last fragment sent (even if more would have followed), and
it carries ``eg_error`` on its last beat. A packet that ends exactly at the
end of a fragment's payload therefore still gets the next fragment, filled
with zero bytes. A fragment cut short keeps the MF bit it would have had.
Each fragment leaves as its own
packet on egress, with ``eg_sop`` and ``eg_eop``, starting on a new beat.

Ordering and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each packet takes the next sequence number of its port when its first beat is
decoded. Sequence numbers are 6 bits and wrap. At most 32 packets of one port
may be in the pool, counted from acceptance of the first beat to the edge at
which its last beat is on egress. A 33rd first beat for that port waits with
``in_ready`` low, which holds the ingress for every port. A 33rd first beat
that waits for this count can be taken at the next edge. Because ``in_ready``
is registered, the pool cannot see the port of a first beat before it is
offered, so while any port has 32 packets in the pool every first beat waits,
whatever its port. Egress of a port follows its sequence numbers exactly.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency of a packet is the number of ``clk`` edges from the first edge at
which its first beat is offered (``in_valid`` high with that beat) to the
first edge at which that beat is on egress (``eg_valid`` and ``eg_sop`` high
for it). The limit is 10 for a passthrough packet whose port, when the first
beat is offered, has no older packet in the pool and holds a credit, as long
as no port that waits for credits keeps the buffer down to its reserve,
including a port whose credits return more slowly than its beats could leave
(section Slot reserve). A buffer filled by such ports cannot take the beat
until their credits return.
The pool holds ``in_ready`` low before a first beat that it could not move on
at once, for example behind a worker packet's beats, behind a write port that
may lose read cycles, behind a worker that has waited 8 cycles to write, or,
with fewer than 12 slots free, behind a packet that is not the oldest of its
port. A sender can therefore see ``in_ready`` low although the buffer has
room. These cycles count toward the latency, so with such traffic on other
ports the pool misses the limit. The pool testbench measures up to 43 cycles
in its order run, where a worker that takes no beat holds a worker packet's
beats in the ingress, and up to 349 in its throttle run, where ports with
credits keep the buffer near its reserve behind slow worker packets. Under
the peak workload of the
requirements (all four workers cutting 9,000-byte packets while passthrough
traffic enters at the full rate) the pool meets it.
The commit sends one beat per
cycle while it holds readable beats of ports with credits, except in a cycle
that it gives to a waiting write because the bank of the buffer that is not
being read has no free slot. It gives up at most every second cycle.

A packet sent to a worker enters at one 32-byte beat per cycle, so the ingress
is held for one cycle after each of its 64-byte beats. Bytes beyond the total
length take no room in the worker, so they enter at that rate even while the
worker holds an earlier packet that cannot leave.

Passthrough beats have first claim on the write port, but a worker's 64-byte
slot that has waited 8 cycles is written after at most 6 more: the next write
cycle, the three beats already between the ingress and the write port, and two
cycles on the bank being read (design specification, section Write port). The
slot holds two of the worker's 32-byte beats and is full again 3 cycles after
it is written, because ``tx_ready`` is registered. The commit may then read the
other port, once in turn and once for a first beat with priority, before it
reads the worker's beat. A worker packet whose port has credits and no older
packet therefore leaves with at most 19 cycles (3 + 8 + 6 + 2) between two of
its beats while one other port streams passthrough packets at the full rate.

Credits
~~~~~~~

Each port has a credit counter of 8 bits. ``rst_n`` sets every counter to 0,
and returned credits are ignored until software loads the counters by writing
1 to ``CREDIT_LOAD``, which sets each to ``CREDIT_INIT``. The load takes effect
once after each ``rst_n``; later writes are ignored. A credit returned in the
cycle of the load is lost. The traffic manager must be drained before
``rst_n`` is asserted, since its places are counted afresh from ``CREDIT_INIT``.
A counter saturates at 255. A credit returned and a beat sent on one port in
one cycle leave the counter unchanged.

Slot reserve
~~~~~~~~~~~~

The reorder buffer holds 256 slots of 64 bytes (16 KB). A packet that is not the
oldest in the pool of its port may take a slot only while more than six slots
are free. A port without credits can therefore hold slots and delay other
ports until its credits return; this is not a deadlock, since the traffic
manager must return credits.

Registers
---------

Registers are 32 bits wide and live in the ``clk`` domain. Unused bits read 0.
``rst_n`` sets every register to its reset value; ``hresetn`` does not touch
them.

=========== =================== ====== ================ ==========================================================
Address     Name                Access Reset            Fields
=========== =================== ====== ================ ==========================================================
0x000       ID                  RO     0x4652_4701      identification
0x004       STATUS              RO     0                bit 0: credits loaded; bit 4+w: worker ``w`` takes packets
0x010       CREDIT_INIT         RW     0x40             bits 7:0: credit count loaded by ``CREDIT_LOAD``
0x014       CREDIT_LOAD         WO     0                bit 0: write 1 to load the credit counters; reads 0
0x020+4w    WORKER_CTRL[w]      RW     0                bit 0 ENABLE, bit 1 POWER, bit 2 RESET (self-clearing)
0x030+4w    WORKER_STATUS[w]    RO     0x1              bits 2:0 STATE, bit 4 IDLE, bit 5 OPEN
0x040       FRAG_PKTS           RW0C   0                packets sent to a worker
0x044       PUNT_PKTS           RW0C   0                packets sent with the punt flag
0x048       ERROR_PKTS          RW0C   0                packets or last fragments sent with the error flag
0x100+4p    MTU[p]              RW     1500             bits 13:0: MTU of port ``p`` in bytes
0x200+4p    RX_PKTS[p]          RW0C   0                packets accepted for port ``p``
0x240+4p    TX_PKTS[p]          RW0C   0                packets and fragments sent on port ``p``
=========== =================== ====== ================ ==========================================================

``w`` is 0 to 3 and ``p`` 0 to 15. RW0C counters are 32 bits and wrap; a write
of any value clears one. A count in the same cycle as the clearing write is
kept, so the counter then reads 1. ``RX_PKTS`` counts when a packet's first
beat is accepted, ``FRAG_PKTS`` when the packet is handed to a worker,
``TX_PKTS`` and ``PUNT_PKTS`` when the last beat of a packet or fragment
leaves, and ``ERROR_PKTS`` when a last beat with ``eg_error`` leaves.

Worker control
~~~~~~~~~~~~~~

``STATE`` of ``WORKER_STATUS``:

===== ========= =====================================================================
Code  State     Meaning
===== ========= =====================================================================
1     OFF       clamps on, reset asserted, clock stopped; the rail may be turned off
2     STARTING  clock running, clamps and reset asserted, then clamps and reset released
3     ON        running; takes packets while ENABLE and POWER are 1
4     DRAINING  a power-down or reset is waiting for the worker to empty
5     RESETTING clamps on and reset asserted with the clock running
===== ========= =====================================================================

``IDLE`` is the worker's own idle output, read as 0 while clamped. ``OPEN`` is
1 while a packet sent to the worker has not yet left the pool's write logic.

A worker takes new packets only while ``ENABLE`` and ``POWER`` are 1, no
``RESET`` is pending and ``STATE`` is ON, which ``STATUS`` bit 4+w shows.
Clearing ``ENABLE`` stops dispatch at once, and a packet already being sent
to the worker is finished.

========== ====================== ==================================================================
Sequence   Started by             Steps
========== ====================== ==================================================================
Power-up   ``POWER`` 0 to 1 in    STARTING, 10 cycles. The clock gate is enabled with the clamps and
           OFF, rail on           the reset asserted. The clamps open 9 cycles later, after at least
                                  8 worker clock edges in reset, and the reset is released one cycle
                                  after them. STATE is then ON.
Power-down ``POWER`` 1 to 0 in ON DRAINING until ``IDLE`` has been 1 and ``OPEN`` 0 for 8 cycles in a
                                  row, which covers a packet that the dispatcher chose just before
                                  dispatch stopped. The clamps close, the reset is asserted and the
                                  clock stops, one cycle apart, while STATE still reads DRAINING.
                                  STATE is then OFF, and the rail may be turned off.
Reset      1 to ``RESET`` in ON   DRAINING as for a power-down, then RESETTING, 11 cycles. The clamps
                                  close as RESETTING begins and the reset is asserted one cycle later
                                  with the clock running. The clamps open 9 cycles after that and the
                                  reset is released one cycle later, so it is held for 10 cycles.
                                  ``RESET`` then clears and STATE is ON.
========== ====================== ==================================================================

A first beat for a worker takes the same three steps to the worker's receive
port as to the passthrough writer (design specification, section Latency and
throughput). A worker with nothing to hold takes it at once, its ``idle``
falls at the next edge and ``IDLE`` follows one cycle later. ``IDLE`` therefore
reads 0 from the sixth cycle after the first beat of a packet sent to the
worker is accepted, at least until the last beat of that packet is accepted.

``RESET`` written in any other state is ignored, and writing 0 to it does not
cancel a pending reset. If ``RESET`` and a ``POWER`` drop are written together
in ON, the reset runs first and the power-down after it. A ``POWER`` change
written during STARTING, DRAINING or RESETTING is acted on when that sequence
ends. ``ENABLE`` and STATE reach the dispatcher one cycle after they change,
and ``IDLE`` and ``OPEN`` reach the sequencer and ``WORKER_STATUS`` one cycle
after they change.

After ``rst_n`` every worker is OFF.

In ``scan_mode`` the clamps are open, the workers' resets are held released
and their clocks run, whatever the sequencers say. Scan is run with the rail
on.

Resets
------

======== =================== ======================================================================
Reset    Minimum length      Effect
======== =================== ======================================================================
rst_n    20 ``clk`` cycles   every ``clk`` register, the reorder buffer and the credit counters
                             are cleared; every worker goes to OFF; ``in_ready`` and ``eg_valid``
                             are low from the first ``clk`` edge of the reset until 4 cycles after
                             its release at most
hresetn  4 ``hclk`` cycles   the AHB slave returns to idle, with ``ahb_hreadyout`` high and
                             ``ahb_hresp`` low from the first ``hclk`` edge of the reset; a
                             transfer in flight may or may not take effect; the registers keep
                             their values; a transfer may start at the first ``hclk`` edge after
                             the release
worker   8 ``clk`` cycles    through ``WORKER_CTRL.RESET`` or power-up, as above
======== =================== ======================================================================

The lengths cover the reset synchronizers (two stages), the ``clk`` state seen
in the ``hclk`` domain through a two-stage synchronizer, and the request and
acknowledge handshake, which must be back at rest before a new transfer
starts. Packet data in the pool when ``rst_n`` asserts is lost, and a packet
whose beats straddle the release of ``rst_n`` is not accepted until its next
first beat: beats offered after the release and before the next ``in_sop``
are taken and dropped.

While the ``clk`` domain is in reset, as seen in the ``hclk`` domain, an AHB
transfer ends with an ERROR response. The release is seen there within 3
``hclk`` cycles, so a transfer that starts in the first cycles after the
release may still end in ERROR; software retries it. A transfer in its
address phase when ``hresetn`` asserts is lost.

``frg_worker`` ports
--------------------

All ports are on ``clk``. ``rst_n`` is a synchronous reset, active low, which
must be held for at least 8 cycles with the clock running. ``rx_ready`` and
``tx_valid`` are 0 from the second edge of the reset on. Every pin is on the
south edge of the worker's own frame, and the input and output budgets are
300 ps and 400 ps against the mean clock arrival at the worker's registers,
which leaves the rest of the cycle to the top's registers and clamps.

================ ===== ==============================================================
Port             Dir   Description
================ ===== ==============================================================
clk              in    Clock, gated at the top
rst_n            in    Synchronous reset, active low
rx_valid         in    A beat is offered
rx_ready         out   The worker accepts the beat; registered
rx_data[255:0]   in    32 bytes of packet data
rx_sop           in    First beat of a packet
rx_eop           in    Last beat of a packet
rx_bytes[4:0]    in    Valid bytes of the last beat, 0 for 32
rx_port[3:0]     in    Port tag, valid on every beat of the packet
rx_seq[5:0]      in    Sequence tag, valid on every beat of the packet
rx_mtu[13:0]     in    MTU for this packet, at least 68, valid on every beat of the packet
tx_valid         out   A beat is sent
tx_ready         in    The top takes the beat
tx_data[255:0]   out   32 bytes of fragment data
tx_sop           out   First beat of a fragment
tx_eop           out   Last beat of a fragment
tx_last          out   With ``tx_eop``: the last fragment of the packet
tx_error         out   With ``tx_eop`` and ``tx_last``: the packet ended before its stated length
tx_bytes[4:0]    out   Valid bytes of the last beat of a fragment, 0 for 32
tx_port[3:0]     out   Port tag of the packet, on every beat
tx_seq[5:0]      out   Sequence tag of the packet, on every beat
idle             out   No packet is held anywhere in the worker; 0 during reset, 1 after it, 0 from the edge after a first beat is taken
scan_en          in    Shift enable
scan_mode        in    Test mode
scan_in[3:0]     in    Chain inputs
scan_out[3:0]    out   Chain outputs, tied to 0 in the RTL
================ ===== ==============================================================

A worker receives only packets that need fragmentation, with version 4, a
valid ``ihl`` and ``total_length``, DF clear, ``total_length`` above
``rx_mtu`` and ``rx_mtu`` of at least 68. Inputs outside this contract never hang the
worker: an ``ihl`` below 5 is taken as 5, a total length below the header
length is raised to it, fewer than 8 payload bytes per fragment become 8,
missing header bytes read as 0, an ``rx_sop`` inside a packet is ignored and
beats outside a packet are dropped. It sends the fragments of one packet
before any of the next, in order, with the header and payload rules above.
``tx_valid`` and the outputs that go with it do not change while
``tx_valid`` is high and ``tx_ready`` low. ``tx_valid`` does not depend on
``tx_ready`` in the same cycle. The worker keeps accepting beats while it
sends, so it overlaps the output of one packet with the input of the next.
With ``tx_ready`` held high it sends one beat per cycle inside a fragment,
and idles for a few cycles before the first fragment of a packet while it
builds that packet's headers. A sender on ``rx`` holds a beat until it is
taken. Bytes beyond ``tx_bytes`` on the last beat of a fragment are 0. The
worker holds at most two packets, so ``rx_ready`` also falls at a packet
boundary while a second whole packet waits.

Between two fragments of one packet the worker idles for a number of cycles
that follows from where the fragments lie in the received packet. Let ``H``
be the packet's header length, ``H2`` the header length of its later
fragments, and for fragment ``k`` let ``O(k)`` be its payload offset in bytes
and ``n(k)`` its number of beats. Fragment ``k`` (``k`` at least 1) is built
from the received 32-byte beats from ``s(k) = (H + O(k) - H2) / 32`` on,
rounded down, and ``s(0) = 0``. It needs a read of its own first, ``r(k) =
1``, when ``s(k) <= s(k-1) + n(k-1) - 2``, else ``r(k) = 0``, and ``r(0) =
1``. Between the last beat of fragment ``k-1`` and the first beat of fragment
``k`` the worker then idles for exactly

    ``r(k) + max(0, 3 - n(k-1) - r(k-1))`` cycles,

provided that the whole packet was taken at least 16 cycles before that last
beat and ``tx_ready`` was high in the 10 cycles before it. Fragments of three
or more beats that each start in a new received beat therefore follow each
other without an idle cycle.

Beats past the total length take no room in the staging memory. From the
fourth beat past the total length on, ``rx_ready`` stays high for them as
long as the packets held in the worker fill at most 100 of its 128 beats,
counted up to each packet's total length.

The kit's scan flip-flop has an inverted output only, so every stage of a
chain inverts. Whether a whole chain inverts follows from the number of its
stages and of any inverters between them, as stitched. The chains are
stitched in the layout, so their lengths are those of the routed netlist.
Each worker chain holds 1,206 flip-flops and does not invert, and the top's
``clk`` chains hold 952 to 955 and its ``hclk`` chain 93 (Gate-level checks,
section Results).
