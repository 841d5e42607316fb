Worker, spacing faults at a memory's pin edge
=============================================

After the RTL grew to 13,845 cells the die widened to 119.6 um, and detailed routing stopped with 340
faults, every one of them within a few nanometres of x = 110.16 um, the pin edge of the lane 3 memory::

  [WARNING DRT-9910] 340 violations are left after 4 rounds; this layout does not close.
  violation type: Lef58EolKeepOut   bbox = (110.1600, 38.0590) - (110.1600, 38.0690) on Layer M5
  violation type: Cut Spacing       bbox = (110.1360, 37.8480) - (110.1600, 37.8720) on Layer V4
  [ERROR RCX-0577] 80 faults of the layout; no parasitics are kept.

The memory's M4 pins are 24 nm wide and 144 nm apart on its edge. In this run an M5 track ran straight
over the pin column, so the router dropped a via stack on each pin and ran M5 along the edge, where
neighbouring stacks broke the end-of-line and cut spacing rules. The other three memories had their pin
columns between two tracks and routed clean. The floorplan now places every memory so that its pin
column lies midway between two M5 tracks (x = 0.024 um modulo 0.048 um for R0, 0.040 um for MY), and the
layout hook fails a stage whose router leaves faults.

The same run showed that the memories could be lowered by more than the eight rows that put their pins
on M4 tracks: a rounding error in the search skipped the first row that fits. With the search done in
whole nanometres the memories stand 1.23 um below the core's north edge, and the power grid no longer
adds a stray M6 strap above them, which had taken one of the top's M6 tracks.

======================== ================ ================
Figure                   Before           After
======================== ================ ================
Router faults            340              0
Lane 3 x (um)            110.160          110.136
Memory y (um)            21.600           23.760
M6 straps off the grid   1                0
Routed WNS, SS (ps)      no extraction    +51.6
======================== ================ ================
