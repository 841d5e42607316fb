Pool at 256 slots, size, structure and crossings
================================================

The slot count was set to 256 after the first placements, since every accepted
count placed above the estimate of 113,000 instances and 256 came nearest (record
of the top's first synthesis and placement). The same RTL change gated every
register that loads on an enable through a clock gate, in place of a hold
multiplexer. The top was then synthesized and placed again with the worker's
signed-off views, and the sign-off checks that need only a netlist were run on
the placed layout (``signoff run signoff/frg_pool.toml --only
crossings,size,structure -D pool_layout=build/frg_pool/4_place``).

========================================= ================= =================
Figure                                    512 slots, first  256 slots, gated
========================================= ================= =================
Top cells after synthesis                 81,693            48,975
Top registers                             17,220            14,419
Size check (at most 51,000 logic cells)   fail              pass
Top placed instances, workers as blocks   112,073           80,585
Top and four placed workers               181,549           150,057
Setup WNS at placement, SS (ps)           +15.2             +5.4
========================================= ================= =================

Each worker places 17,369 instances with its taps. Placement timing is with ideal
clocks, 5% OCV and 28 ps uncertainty, after repair.

The crossings check had failed ``reset/rst_n`` in the earlier layout, because
synthesis built the reset synchronizer's test bypass as one hazard-free gate with
the raw ``rst_n`` on two inputs. With the bypass built from an AND and an OR cell
of the kit, all ten crossing items pass, and the open row for it was removed.

The structure check listed 26 unread inputs: ``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:14]``. None is needed by the register map
(the widest writable field has 14 bits, and SEQ is taken as NONSEQ), so each is
allowed with its reason in the top's sign-off configuration, and the check
passes.

Not run on this layout: timing after the clock tree, routing, power, drop and the
decks. The routed top of this session is still the 512-slot placement (records of
the top's first and second route). The 256-slot placement overflowed at global
route in the lane 3 channel and at the east end, so the spine needs more height
or wider lane channels before it can be routed.
