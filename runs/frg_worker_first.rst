Worker, first synthesis and placement
=====================================

The first synthesis of the worker RTL gave 15,969 cells, 4,034 of them registers, and 3,380.5 um2 with
the four staging memories (1,123.6 um2). No reset input was named, so synthesis found the synchronous
reset by what it does and built it as ordinary logic. Naming ``rst_n`` as the reset brought the same RTL
to 12,929 cells, and the synthesis script has named it since. The plan estimated about 24,000 cells, and
the locked size is 48,000, so the worker is well under both. At 53% utilization the die came out
116.5 x 58.3 um against the plan's 134 x 67 um.

The first placement, of a later synthesis of the RTL (13,499 cells), met timing with ideal clocks. The worst path runs 25 cells deep through a chain of
full adders in the header builder, well over the plan's budget of 12 to 14 levels::

  Startpoint: u_header.copied_odd[0]$_DFFE_PP_
  Endpoint: u_header.later_total[21]$_DFFE_PP_
     3    2.1   79.2   50.1  667.0 ^ _21749_/CON (FAx1_ASAP7_75t_L)
                              68.3   slack (MET)

It was reported for the RTL, since clock skew and routing were expected to take part of the margin.

=========================== ============ ==========================================
Figure                      Synthesis    Placement
=========================== ============ ==========================================
Cells                       15,969       14,335 placed (13,499 synthesized)
Registers                   4,034        4,067 scan flops
WNS, SS (ps)                +3 estimate  +68.3
Hold, SS (ps)               n/a          +14.8
Area with memories (um2)    3,380.5      3,588
Utilization                 n/a          54.8%
SLVT cells                  0            0
=========================== ============ ==========================================

The placement was timed at the slow corner only. Hold at the fast corner was not checked in this run.
