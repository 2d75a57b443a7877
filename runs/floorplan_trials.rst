Floorplan trials at global route
================================

The first routed layout (:doc:`route_first`) overflowed in global routing, so two floorplan changes were
tried on the frozen RTL (99e661d) and judged by the global router's first pass on the placed design, before
the clock tree. Each row is one placement, routed with the layer adjustment of 0.10 and no rip-up passes,
so the overflow counts gcells of the first pattern route.

.. list-table::
   :header-rows: 1

   * - placement
     - place_final (base)
     - density_050
     - row_gap_16
   * - global placement density
     - 0.60
     - 0.50
     - 0.50
   * - bank rows
     - abutting
     - abutting
     - 16 um apart
   * - WNS after placement (ps)
     - -4.95
     - -30.4
     - -65.8
   * - TNS after placement (ns)
     - -0.006
     - -0.62
     - -60.9
   * - overflow M2 / M3 / M4
     - 3,789 / 12,602 / 4,829
     - 7,492 / 6,526 / 13,524
     - 5,771 / 5,094 / 28,159
   * - overflow M5 / M6 / M7
     - 7,725 / 3,035 / 4,645
     - 4,677 / 5,683 / 2,783
     - 2,739 / 3,725 / 1,855
   * - total overflow
     - 36,625
     - 40,685
     - 47,343

Where the overflow stands
-------------------------

In the base placement most overflow is vertical (M3, M5, M7) in the load pipes' logic south-west of the
entry RAMs (x 10 to 40 um, y 20 to 85 um), and over the entry RAM columns. Counting where the cells on each
macro's nets stand showed that about 360 connections of each chunk 0 and chunk 1 bank go to logic in the
channel of chunks 2 and 3 (x 135 to 147 um). These are the eviction beats, whose multiplexer the placer
puts in the second channel, on the way to the east edge. So each bank row carries about 256 bits of
eviction data, 256 bits of entry lanes and the load words across chunks 1 and 2 on M6, on top of the fill
beat.

Lowering the placement density spread the load-pipe logic into the rows above and below the bank array and
moved the overflow there, and cost 25 ps of WNS. A 16 um gap between the bank rows gave the buses a
horizontal channel, but the placer filled it, and M4 overflowed along the whole entry RAM column and at the
gap's mouths. Neither trial beat the base, so the floorplan stays as it was and the next layout goes on
from place_final with fewer cells at the macro pins (fewer hold buffers).

What went unchecked
-------------------

Neither trial went past the first pattern route, so their rip-up passes and detailed routing were not
run. Soft blockages over the gap, cell padding in the load pipes and a different eviction multiplexer
position were not tried.
