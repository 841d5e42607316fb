Release 1.3 verification: surviving mutants, clamp check and the throttle in the model
======================================================================================

Release 1.2 kept the testbenches of release 1.0. Its sign-off left three top mutants and six
worker mutants alive, its power-off simulation could not see a clamp left open on a bit that the
top masks, and its commit pipeline model had no ingress. This record gives each surviving mutant of
three draws at each level with the test that now catches it or the reason that no input can, the
new clamp check, the model's throttle run, and coverage before and after. Two new tests failed on
release 1.2's RTL, and both RTL faults are fixed.

RTL faults found
----------------

Worker ingress, first beat of a truncated packet
  ``test=truncated,seed=4`` of the worker testbench, extended to compare all 32 bytes of every
  beat and to send below-68 MTUs and out-of-contract header fields, failed at cycle 21125. The
  ingress decoded the first beat's IHL and total length from the raw beat, not from the masked
  beat that it stores, so bytes past ``rx_bytes`` of a one-beat packet reached the header
  decode. The ingress now decodes both from the stored beat (commit ``f523032``).

Pool ingress, first beat behind a young packet at the reserve
  The commit pipeline model, given the ingress head, skid entry and passthrough writer, found
  that a first beat taken right behind a passthrough packet that is not the oldest of its port
  waits with that packet at the reserve. The throttle run of the pool testbench then reached it:
  after a fill of 248 slots of port 9 behind its worker packet, one-beat packets of ports 2, 3,
  9 and 0 went in on four successive cycles, and port 0's first beat left with a latency of 15
  (249 after a fill of 249). With fewer than 12 slots free, the ingress now takes no first beat
  while a packet that may not be the oldest of its port lies in the ingress (commit
  ``b3e2f00``). Every fill then gives a latency of 7 or 8.

New checks
----------

Worker testbench (``tb/worker/README.rst`` lists every run):

- every byte of every beat compared, with out-of-contract IHL, total lengths below the header
  length, one-beat packets, MTUs below 68 and jumbo packets up to 65,535 bytes under stalls;
- the exact idle cycles between two fragments of a packet, from the rule in the interface
  specification (section ``frg_worker`` ports), checked in every run (41 to 910 fragments a run);
- ``rx_ready`` high for beats past the total length while the held packets fit the staging memory.

Pool testbench (``tb/pool/README.rst`` lists every run and the faulty designs that each new check
must catch):

- a packet past its total length enters a worker at the full rate beside a held packet;
- one-beat packets streamed into each of the 16 ports leave at 0.99 beats per cycle or more;
- ``IDLE`` reads 0 from the sixth cycle after a worker's first beat until its last beat;
- ``ahb_hreadyout`` high and ``ahb_hresp`` low from the first ``hclk`` edge of hresetn;
- a worker packet beside a port streaming 9,000-byte packets has at most 19 cycles between two of
  its beats (interface specification, section Latency and throughput);
- first beats behind one-beat packets that are not the oldest of their port, with the buffer swept
  from 244 to 251 held slots, in two orders.

Mutant draws
------------

============ ====== ================== ================== ============================ ======
Level        Draw   All                Control            Survivors                    Time
============ ====== ================== ================== ============================ ======
``frg_pool`` 1      29 of 30 (96.7%)   19 of 20 (95%)     1, 94                        449 s
``frg_pool`` 2      27 of 30 (90%)     19 of 20 (95%)     23, 24, 31, 105              562 s
``frg_pool`` 3      27 of 30 (90%)     20 of 20 (100%)    20, 23, 29                   433 s
worker       1      29 of 30 (96.7%)   20 of 20 (100%)    11                           84 s
worker       2      28 of 30 (93.3%)   19 of 20 (95%)     21, 30, 104                  80 s
worker       3      28 of 30 (93.3%)   19 of 20 (95%)     25, 28, 108                  95 s
============ ====== ================== ================== ============================ ======

Draw 1 is the default seed. Release 1.2's benches gave, on the top, 28 of 30 and 19 of 20 with
three survivors in the default draw, seven survivors in draw 2, and five survivors in draw 3, which
failed at 25 of 30; on the worker 27 of 30 and 17 of 20 with six survivors in the default draw, six
in draw 2, and seven in draw 3, which failed at 24 of 30. The sign-off's bars are 85% of all and 70% of the control mutants. The
numbers above are the draws' own; a draw numbers its mutants afresh, so the same number in two
draws is not the same mutant. Times are on four threads beside other runs.

Each draw is ``signoff run signoff/LEVEL.toml --only mutants`` with its own ``--out``: the
default draw as the sign-off makes it, and ``--seed 2`` and ``--seed 3``. The release's sign-off
keeps the default draw. Each item of a draw is caught, proved equivalent, set aside by the sign-off's
own rule (a RAM's idle pins, unused reads, word order or scan mode) and redrawn, or survives.

Survivors of release 1.3's benches. The argument column says why no input makes the mutant break a
rule of the interface specification; where the only difference is when ``in_ready`` or
``rx_ready`` is high, the specification leaves that free, and the mutant stays listed as a weakness.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw, number
     - Mutant
     - Test or argument
   * - top default 1
     - worker 3's ingress: ``write_count`` not reset
     - ``write_count`` is loaded with 1 by every first beat, and it is read only by the progress
       registers and ``received``, which the reader uses only for a packet whose first beat has
       been taken. Its value between reset and the next first beat never reaches a port.
   * - top default 94, seed 2 31
     - the bank term of ``lost_risk`` stuck at 0, for all ports or for port 12's bit 0
     - ``lost_risk`` only feeds the ingress refusal ``write_throttled``. Stuck in one direction
       the ingress refuses more first beats, in the other fewer. The commit pipeline model, which
       has none of the lost-read refusals, holds the first-beat latency bound, so fewer refusals
       cannot break it, and more refusals only hold ``in_ready`` low.
   * - top seed 2 24, seed 3 29, release 1.2 default 27
     - ``write_throttled`` stuck at 0; ``read_lost_q`` never set; the ``read_lost`` term removed
     - as above: the ingress takes first beats that release 1.2 refused, and the model's bound
       holds without any of these refusals. The throttle run (every fill) passes with each.
   * - top seed 2 23
     - worker 2's clock gate enable stuck at 1
     - The enable differs only while the worker is OFF, when its reset is held and its clamps are
       closed, so the running clock clears state that power-up clears again. Power only.
   * - top seed 2 105
     - worker 0's planner updates ``done_blocks`` on every counting clock edge
     - On an issue cycle the register takes early the value that it takes in the next cycle. Its
       only readers are the size stage's registers, whose values of that cycle are never used,
       because an issue follows at most every other cycle and a stall freezes the size stage.
   * - top seed 3 20
     - worker 2's clamp open on ``tx_data[151]``
     - The top reads ``tx_data`` only with ``tx_valid``, whose clamp holds it at 0, so no port sees
       the bit. The gate-level clamp check now fails on this class (section Clamp check).
   * - top seed 3 23
     - worker 0's staging register file written on the falling edge
     - The falling edge writes the same data and address half a cycle early. A read of that entry
       in the same cycle would see the difference, but the reader reads only entries whose count
       was published a cycle or more after their write.
   * - worker default 11
     - release two staging beats behind the read instead of three
     - The jumbo run now reaches the case (later fragments three beats back while the next packet
       fills the staging memory). The ingress stops at 124 entries with three beats in flight, so
       it never writes the entry below the release point, and a fragment that starts three beats
       back starts in a beat whose bytes its new header replaces. Only ``rx_ready`` moves.
   * - worker seed 2 21
     - a bit of the checksum fold's carry sum stuck at 1
     - The unfolded sum is at most 0x1FFFD, so the fold never carries.
   * - worker seed 2 30
     - a staging read in every advancing cycle
     - The extra reads belong to empty tokens, held tokens or tokens past the written count, whose
       data the aligner never loads.
   * - worker seed 2 104
     - the options gate closed during reset
     - Reset leaves the header decoder idle, where the gate opens for any set option byte and
       clears it within two edges, long before the next options are read.
   * - worker seed 3 25
     - the release hold ends only when a token follows an empty slot
     - The hold ends one edge after the packet's last read or at the next packet's first read, and
       the ingress limit covers the read in flight. Only ``rx_ready`` moves.
   * - worker seed 3 28
     - the odd slot marks every ended packet short
     - A fragment is cut only where the received length is below its end, and no fragment ends
       past the packet's length, so the slot's own test is redundant.
   * - worker seed 3 108
     - ``tx_data`` loaded whenever its register is open
     - With nothing pushed, ``out_data`` holds the beat last loaded, so the load keeps the value.

Release 1.2's benches left these mutants, which the new checks catch. Each has a faulty design
in ``tests/cases/pool/`` or is named in the worker testbench's README, and none is among the
survivors of release 1.3's draws:

- top: the hresetn synchronizer's bypass (``test=resets``), beats past the total length stored
  in a worker (``test=latency``), every head beat counted as a pending first beat
  (``test=review``), ``IDLE`` taken from the reader alone (``test=power``), one port's
  descriptor window (``test=drain``), and the near-reserve compare, which the young refusal now
  shares (``test=throttle``);
- worker: ``take_at_end``, ``first_small``, ``~in_packet`` in ``start_packet``,
  ``token_next[29]`` and ``first_needed != 1`` of release 1.2's default draw, by the extended
  runs; ``fragment_first`` stuck at 1 (seed 2 number 14, seed 3 number 30 on release 1.2's
  benches), by the pace check.

Clamp check at power-off
------------------------

``check-poweroff-pool`` now reads every clamp output of the four workers from the routed top
netlist (1,064 clamps, 266 a worker, found by ``scripts/netlist_query.py clamps``) and checks each
bit to be 0 in every cycle in which its worker's clamps are closed, also the bits that the top
masks, such as ``tx_data`` while ``tx_valid`` is low. On route 22's netlists it checked 9,610,314
bits over 36,129 worker cycles, 33,395 of them with the rail off, and passed. The bad case ``tests/cases/gate/worker_clamp_tx_data.txt``
opens the clamp of worker 0's ``tx_data[76]``, a bit that the top masks; the check fails on it and
passes with the clamp check skipped, so the old checks alone could not see it. The existing checks
stay: no top flop or output unknown, and ordered traffic after power-up and reset.

Commit pipeline model
---------------------

``model-commit-throttle`` steps the sender, the ingress head and skid entry, the passthrough writer
and each worker's wait count, with the hold-back of a worker that waited 8 cycles, the ingress
refusal while a worker waits so, the rule that no write takes the bank being read after a first
beat, and the young refusal. It runs at three ports, four slots, one worker and one-slot packets
(18,545,856 states, 221 s on four threads on a loaded machine). Without the young refusal it fails
on first-beat latency (``model-mutant-young-refusal``, trace
``tests/cases/model/first_beat_behind_young_packets.txt``). The hold-back, the ingress refusal and
the read-bank rule each fail their own mutant run. ``make model`` passed, every run under the
300 s limit, in 21 minutes. The model holds the latency bound without any of the RTL's refusals
behind a lost read, which is the argument for the throttle mutants below.

Coverage
--------

============ ============================= =============================
Level        Release 1.2 (lines, branches) Release 1.3 (lines, branches)
============ ============================= =============================
``frg_pool`` 99.37%, 98.74%                99.37%, 98.74%
worker       100%, 97.83%                  100%, 99.13%
============ ============================= =============================

Sign-off ``coverage`` of route 22's ``--record`` run. The top's uncovered points are the AHB
slave's ``else`` and ``default`` arms and the sequencer's ``default`` state, which no legal state
reaches, and worker arms that only packets outside the worker's contract reach (an MTU below 68, a
total length below the header length), which the dispatcher never sends. The checksum fold's
carry, the worker's two uncovered branches, cannot be set: the unfolded sum is at most 0x1FFFD.

Not run
-------

- The draws ran beside other work on four threads, and the seed 2 draw of the top ran on the bench
  before the drain run streamed every port; its survivors include none that the drain run checks.
- No formal check backs the arguments for the surviving mutants; each is a case analysis of the
  RTL, and for the worker's survivors also a cycle-by-cycle comparison of every output of the real
  and the mutated RTL over the twelve sign-off runs and nine further seeds.
- The young refusal's threshold of 12 free slots is argued in the design specification; the model
  applies the refusal at every fill level.
- The clamp check's parity handling (an enable reached through an odd number of inverters) has no
  bad case of its own; the masked-clamp case fails as before.
