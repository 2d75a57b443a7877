Floorplan trials at global route
================================

The first routed layout (:doc:`route_first`) overflowed in global routing, so three floorplan changes were
tried on the frozen RTL (99e661d). The first two were judged by the global router's first pass on the
placed design, before the clock tree. Each column is one placement, routed with the layer adjustment of
0.10 and no rip-up passes, so the overflow counts gcells of the first pattern route. The base placement
is the one that the second layout (:doc:`layout_second`) carried on.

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
gap's mouths. Neither trial beat the base, so the floorplan stayed as it was for the second layout.

Gaps between the entry RAMs
---------------------------

The global route of the second layout showed the overflow over the two abutting entry RAM columns, which
only M6 crosses over 112 um of height. A third trial (lane_gap_4) left 4 um between the lanes of each
column, wholly inside the macros' halos, so that M2 and M4 pass between them. It was taken through the
clock tree and global routing (ten passes, no repair) at ``NUM_THREADS=5``, beside the second layout.

.. list-table::
   :header-rows: 1

   * - figure
     - base (layout_second)
     - lane_gap_4
   * - WNS after placement
     - -4.95 ps
     - -11.3 ps
   * - first-pass overflow before the tree
     - 36,625
     - 36,248
   * - hold buffers after the tree
     - 8,831
     - 2,804
   * - setup WNS / TNS after the tree
     - -175.2 ps / -25.95 ns
     - -87.2 ps / -47.7 ns
   * - overflow after ten passes
     - 4,710
     - 12,373
   * - setup WNS at global route
     - -627.4 ps
     - -661.5 ps

The gaps emptied the overflow over the columns, but the taller columns pushed the load pipes' logic
together south-west of them (x 0 to 60 um, y 30 to 80 um), and global routing overflowed three times
as much there. The trial did show how much the clock tree depends on the placement: the same tree script
needed a third of the hold buffers. Both point at the same next step, room for the load pipes west of
the entry RAMs, which the outline fixed at RTL freeze leaves only by moving the array.

Narrower bank channels and higher entry RAMs
--------------------------------------------

Moving the array gives the west region room. The channels between the mirrored banks were 12.35 and
12.22 um wide, and the plan asks for 10. Two trials started from the same netlist and ran placement and
the first global-route pass at ``NUM_THREADS=3``, side by side with the first full sign-off run.

- channel_10 set ``bank_channel`` to 10. Channels of 10.19 and 10.06 um moved the array and the entry
  RAMs 4.3 um east, and the west region grew from 43.9 to 48.2 um.
- column_north did the same and also moved the entry RAM columns up, so that their top met the top of
  the array, to open the 76 um under them to the load pipes.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - channel_10
     - column_north
   * - WNS before repair at placement
     - -225.9 ps
     - -58.4 ps
     - -480.3 ps (4,404 endpoints)
   * - WNS after placement
     - -4.95 ps
     - -20.7 ps
     - stopped
   * - first-pass overflow M2 / M4 / M6 (horizontal)
     - 3,789 / 4,829 / 3,035
     - 2,041 / 1,892 / 1,203
     - \-
   * - first-pass overflow M3 / M5 / M7 (vertical)
     - 12,602 / 7,725 / 4,645
     - 12,146 / 7,835 / 5,396
     - \-
   * - total first-pass overflow
     - 36,625
     - 30,513
     - \-

The horizontal overflow at the entry RAM columns more than halved, and the vertical overflow in the load
pipes stayed as it was. The narrower channels gained vertical overflow in the first pass (x 102 and 144 um),
which the rip-up passes later cleared. column_north put the drain's entry RAM reads 56 um further from the
lower bank row, and its timing repair started from -480.3 ps over 4,404 endpoints, against -58.4 ps over
731 for channel_10, so it was stopped there.
channel_10 went on to the clock tree and global routing as :doc:`layout_third`, where ten passes left 731
gcells of overflow, none of them in the channels.

A lower density over the load pipes
-----------------------------------

The router's violations on :doc:`layout_third` crowd the load pipes, so a fourth trial (sw_density_50) put
a partial placement blockage of 50% over the west region's lower half (x 1.35 to 47.5 um, y 1.35 to
100 um) into the channel_10 floorplan. The global placer honours it: its fixed area rose from 16,269.6 to
18,542.6 um2, half the blockage's area. But the placement's timing repair started from -380.6 ps over
5,538 endpoints, against -58.4 ps over 731 for channel_10, and after 1,700 iterations it still stood at
-141.4 ps, so the trial was stopped before global routing. Spreading the load pipes' logic lengthens the
match and forwarding paths that it holds, so any relief of that region has to keep its timing.

One track model for placer and router
-------------------------------------

The router's conflicts on :doc:`layout_third` stood mostly on M2 and M3 (shorts 23,853 and 17,898,
end-of-line keep-outs 35,292 and 21,840), where global routing had a flat 10% reserve and the placer none.
The placer and the router were then given one model: M2 keeps 50% of its tracks back, M3 35%, M4 to M7 20%. Four
placements of the layout_third netlist (flow 30f6eb9, 3 threads each) then tried cell padding and density
with that model.

.. list-table::
   :header-rows: 1

   * - trial
     - padding (sites a side)
     - density
     - WNS before repair
     - WNS after placement
     - TNS after placement
   * - layout_third
     - 0
     - 0.60
     - -58.4 ps
     - -20.7 ps
     - \-
   * - A
     - 1
     - 0.60
     - -208.7 ps
     - -0.4 ps
     - -0.4 ps
   * - B
     - 1
     - 0.55
     - -276.0 ps
     - -17.4 ps
     - -929.9 ps
   * - C
     - 0
     - 0.52
     - -194.2 ps
     - -10.3 ps
     - -10.3 ps
   * - E (A with the placer's routability check by global routing)
     - 1
     - 0.60
     - crashed
     - \-
     - \-

With the reserves in its model, the placer's routability loop inflated the crowded cells by up to 49% and
moved logic out of the west half into the margins above and below the bank rows and into the east strip.
Repair started further back but ended better, since the buffers found room. E stopped in the placer's
legaliser during repair (signal 8 in ``dpl::Opendp::pointOffMacro``) and was not repeated.

The first global-route pass with the new reserves gave 104,646 gcells of overflow on the layout_third
placement, 89,039 on A and 81,346 on C. A went on to the clock tree, where it lost 125 ps of insertion
delay and ended at -152.5 ps after hold repair, and to global routing, where ten passes left 63,307
gcells of overflow and 1.95 m of wire.

The placer had inflated A's crowded cells by 49% and pushed them out of the west half, across the entry
RAM columns and into the margins. A count of the nets with pins on both sides of the columns (x 48 to
68 um) gave 2,639 on A and 2,638 on C, against 1,334 on layout_third, and over the columns only M6 runs
west to east. Two more placements therefore kept the padding and gave the placer lower reserves, while
global routing keeps the strict ones:

.. list-table::
   :header-rows: 1

   * - trial
     - placer's reserves
     - WNS after placement
     - nets across the columns
     - first global-route pass (strict reserves)
   * - A
     - M2 50%, M3 35%, M4 to M7 20%
     - -0.4 ps
     - 2,639
     - 89,039 (1.66 m)
   * - F
     - 25% on M2 to M7
     - -4.6 ps
     - 2,355
     - 76,841 (1.61 m)
   * - G
     - M2 35%, M3 25%, M4 to M7 15%
     - -13.2 ps (TNS -231.0 ps)
     - 2,304
     - 76,664 (1.60 m)

F inflated by 35% and G by 33%. F kept the better timing and became the flow's placement
(:doc:`layout_fourth`).

What went unchecked
-------------------

density_050 and row_gap_16 did not go past the first pattern route, and column_north and sw_density_50
stopped during placement, so their rip-up passes and detailed routing were not run. Soft blockages over
the gap and a different eviction multiplexer position were not tried. Trials B, C, E and G were not taken
past placement, A was not routed in detail, and the nets across the columns were counted, not traced.
