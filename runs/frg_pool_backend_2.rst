Pool, second route and the smaller spine
========================================

Second route
------------

The second route kept the placement of the first and changed three steps. The
tree stage puts a BUFx4 between each clamp and its ``scan_out`` port, and repairs
slew on ``scan_mode`` and ``scan_en`` with their case analysis lifted (126 buffers
in 53 nets). The route stage repairs setup and hold once more on extracted wires
and routes the changed nets again.

======================================= ============ ============
Figure                                  First route  Second route
======================================= ============ ============
Setup after the tree, estimated (ps)    -13.5        -13.3
Setup at global route (ps)              -51.1        -19.2
Setup TNS at global route (ps)          -12,920      -381
Setup on extracted wires, flow (ps)     -25.3        +3.4
Setup, sign-off, func at SS (ps)        -11.4        +6.8
Hold, sign-off, func at FF (ps)         +2.9         +7.4
Slew misses at SS, sign-off             112          13
Ports without a buffer, sign-off        16           0
Router violations                       1            1
Instances without fill                  118,517      119,211
======================================= ============ ============

The 13 remaining slew misses are the loads of one net, the inverted ``scan_mode``
(``_031081_``, an INVx1 with 13 loads), at 0.375 ns against 0.32 ns::

  fail slew/func/SS: 13 pins over; worst _104493_/B 0.3753 ns (at most 0.32)

It passed on estimated wires and broke once routed. The route stage now lifts the
case analysis of ``scan_mode`` and ``scan_en`` on the extracted wires, lists the
nets over their slew limit and puts a BUFx12 behind each driver. A
``repair_design`` with a 20% slew margin was tried there first and stopped,
because on the global routes it buffered 5,637 nets, most of them for crosstalk
over the blocks. After the buffer the same check lists no pin over its limit. A sign-off run of that layout (slack,
electrical, placement and routing) then passed ``electrical`` (19 of 19 items) and
``placement``, and met setup and hold in ``func`` and ``iso`` at every corner
(setup +7.5 ps at SS, hold +7.4 ps at FF). It still fails the hold of ``shift``
(-193 ps at SS, 26 endpoints, the crossings above) and the one router violation (M4
spacing at 236.876 145.704 um, between the two abutted descriptor SRAMs).

The ``clocks`` check was started twice and stopped after 45 minutes each time,
still auditing the port paths, so clock slew and port skew were not judged.

The tree of the second route, on extracted wires at the slow corner with the late
derate, reaches the ``clk`` registers at 411 to 446 ps (mean 422 ps), the
``hclk`` registers at 179 to 188 ps, the four workers' clock pins at 208 to 215
ps and the data SRAMs at 418 to 420 ps. At the fast corner the ``clk`` registers
lie at 242 to 268 ps and the workers' pins at 128 to 133 ps. The workers' views
add 119 to 203 ps (slow) and 64 to 97 ps (fast) behind their pins.

Smaller spine
-------------

The placement was then redone from new RTL (80,585 instances, a spine of 114.5 um
instead of 142.6 um). Its tree met timing on estimated wires (-2.7 ps, hold +6.2
ps), but the global route overflowed and stopped the stage::

  [WARNING GRT-9012] 24% of the die asks for more than detailed routing can fill, up to 154% near (204.1, 119.7) um.
  [WARNING GRT-1285] 2259 nets must cross the edge of the area from (198.4, 91.2) to (212.0, 122.0) um,
  but at these settings the router counts 1934 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The crowded gcells lie between x 180 and 220 um and y 80 and 140 um, in lane 3's
channel between its two data SRAMs and at the east end beside the descriptor
SRAMs. The SRAM row now leaves about 16 um of rows below it and 14 um above, so the
buses between the commit logic and the lanes have little room to pass the row.
The spine needs more height, or the lane channel more width, before that
placement can be routed. The saved final layout is still the second route.
