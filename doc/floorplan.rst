Floorplan notes
===============

The block is a rectangle 1.2 times as tall as it is wide. The eight data banks stand in two rows on the
east side, on the south edge of the core, and the eight entry RAMs stand in one row along the north edge,
over the banks. The store, load and control logic fills the west part of the core, which holds no macro.
Up to layout_sixth the entry RAMs stood in two columns just west of the banks; the section on that
floorplan below says why it was given up (DR-19). The figures below come from the flow's run at
``ENTRIES`` = 42. The scripts in ``flow/`` compute the outline from the synthesized netlist and find every
object by query.

Outline
-------

The outline follows from the synthesized netlist. Standard cells (by their LEF area) and macros together
fill 56% of the core, and the core is 1.2 times as tall as it is wide. The width is rounded to the site
(0.054 um) and the height to the row (0.27 um). The die adds 1.35 um on each side for the pins.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 50,431 (8,666 flops)
   * - standard cell area
     - 7,113.9 um2
   * - macro area (8 x 1,404.5 and 8 x 234.1)
     - 13,108.5 um2
   * - core
     - 173.448 x 208.170 um (36,106.7 um2)
   * - starting utilization
     - 56.0%
   * - die
     - 176.148 x 210.870 um

Scan adds about 0.07 um2 to each of the 8,666 flops, and placement repair adds buffers and port buffers,
so the placed design fills 62% of the core. The check in ``scripts/check_floorplan.tcl``
holds the starting figure to 56% within one point.

Macros
------

Both macros have all their pins on one short edge (M4) and block M1 to M4. A bank is 16.72 x 84.00 um and an
entry RAM 8.36 x 28.00 um.

Data array. Row way[0] = 0 lies above row way[0] = 1, and each row holds chunks 0 to 3 from west to east.
Chunk 0 is mirrored (MY) so that its pins face east, chunk 1 faces west, and the two share channel A. Chunks
2 and 3 repeat this around channel B, and chunks 1 and 2 stand back to back. The array stands on the south
edge of the core, its bottom on the first macro grid line above the halo (4.32 um). The strip east of
chunk 3 holds the fill, eviction, ownership and snoop port registers.

Entry RAMs. The eight lanes form one row along the north edge (bottom at 179.28 um), over the array, in
four back-to-back pairs: lane 2k faces west (R0) and lane 2k+1 east (MY). The pairs spread over the
array's width (x 76.5 to 163.6 um) with three channels of 6.61 to 7.04 um between them (6.75 um before the macro grid), so lanes 0 and 1 stand
over chunk 0, the channel between lanes 1 and 2 over channel A, and the one between lanes 5 and 6 over
channel B. Every lane's pins face a channel: lane 0 the west part of the core, lane 7 the east strip.
2.96 um are left between the row's halo and the array's.

.. list-table::
   :header-rows: 1

   * - gap
     - width (um)
     - required
   * - channel A (chunks 0 and 1)
     - 10.19
     - at least 10
   * - channel B (chunks 2 and 3)
     - 10.06
     - at least 10
   * - east strip
     - 12.22
     - at least 12
   * - entry RAM channels
     - 6.61, 6.61, 7.04
     - room for two lanes' write masks and read registers
   * - west part (core edge to chunk 0)
     - 75.11
     - ingest, entry table, load pipes

Macros lie on a grid of 0.432 um in x (site and M5 track) and 2.16 um in y (row and M4 track). Rows are
cut 2 um around every macro, and a hard placement blockage covers the same halo, because the global placer
sees blockages but not missing rows. The channels themselves take logic at the placer's density.

Floorplan with entry RAM columns (up to layout_sixth)
-----------------------------------------------------

Lanes 0 to 3 formed a west column (R0, pins facing west toward the ingest and load logic) and lanes 4 to 7
an east column (MY, pins facing east toward the drain), back to back, centred on the array, which was
centred on the core's height, with a drain gap of 10.22 um to chunk 0 and a west region of 48.18 um. Over
an entry RAM only M6 runs west to east. The west region did not hold the ingest, the entry table and the
load pipes at the placer's density: on layout_sixth a third of the byte masks and two fifths of the line
addresses stood beside or east of the columns, and 474 wires crossed the lowest west lane on M6 against
373 free tracks (runs/floorplan_row.rst), where the router's shorts stayed. The row floorplan cut the
global route's overflow after the clock tree from 47,157 to 2,872 gcells (runs/floorplan_row.rst). The
track counts and trials below belong to the column floorplan.

Track counts
------------

Over a macro only M5 to M7 carry signals, so a bus that crosses a bank row or an entry RAM column from
west to east runs on M6 (pitch 0.064 um). The power grid puts a VDD and VSS pair of M6 straps (0.288 um
wide, 0.096 um apart) every 5.4 um, and each pair takes about 12 tracks with its spacing.

.. list-table::
   :header-rows: 1

   * - span
     - M6 tracks
     - taken by straps
     - free
     - half of free
   * - bank row (84 um)
     - 1,312
     - 194
     - 1,118
     - 559
   * - entry RAM (28 um)
     - 437
     - 64
     - 373
     - 186

The buses that cross the banks are fixed by the RTL and the macro places. Each bit is one net, and a net
that feeds both rows crosses the banks once and then runs north or south in a channel on M5 or M7.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - banks crossed
     - share of free M6 over one row
   * - entry lanes 0 to 3, to channel A
     - 256
     - chunk 0
     - 23%
   * - entry lanes 4 to 7, to channel B
     - 256
     - chunks 0 to 2
     - 23%
   * - load words of channel B, west to the load pipes
     - 256
     - chunks 0 to 2
     - 23%
   * - fill beat, east strip to channels A and B
     - 256
     - chunks 1 to 3
     - 23%
   * - eviction beat of channel A, to the east strip
     - 256
     - chunks 1 to 3
     - 23%

No bus takes more than half of the free tracks. The busiest span is the back-to-back pair of chunks 1 and 2,
which carries lanes 4 to 7, the load words of channel B, the fill beat and the eviction beat of channel A,
1,024 bits that share two rows (2,236 free tracks) and the 20 um margins above and below the array. The
write multiplexers, the byte merge and the load word select are placed in the channels, so no wider bus
crosses a bank.

Over the entry RAMs, the west column carries the write data, byte enables and address of the east lane
beside it (79 wires) and that lane's read data toward the load pipes (64), 143 wires or 38% of the free
tracks of one macro. The east column carries the west lane's read data toward the drain (64 wires), 17%.
The load words cross the columns only where they cannot pass the 28 um left above and below them.

The global route of layout_second (runs/layout_second.rst) bears out the bank rows and not the entry RAM
columns. No overflow stands over the bank channels, and M6 is 52% used over the whole core. Most of the
4,710 overflowing gcells stand over the two entry RAM columns and in the load pipes' logic south-west of
them, where the traffic that cannot cross the columns goes round their south end. Gaps between the lanes
emptied the columns but crowded the load pipes further (runs/floorplan_trials.rst), so the west region was
too small for the load pipes at this outline.

The bank channels were therefore narrowed from 12.35 and 12.22 um to the required 10, which moves the whole
array 4.3 um east and widens the west region by as much. On the same RTL the first global-route pass on the
placed design fell from 36,625 to 30,513 gcells of overflow, nearly all of it on the horizontal layers
(M2, M4 and M6 from 11,653 to 5,136), and after the clock tree and ten passes the overflow was 731 gcells
against 4,710 (runs/floorplan_trials.rst, runs/layout_third.rst). The narrower channels carry more
vertical traffic than before, but none of the 731 gcells stands in them.

The router of layout_third still met 206,767 conflicts in one pass, most of them on M2 and M3 in the
load pipes, because its 10% reserve overstated what those layers give once the cells' pins are reached.
The flow now pads every cell by one site on each side, the placer keeps the platform's 25% of every
layer, and global routing keeps 50% of M2, 35% of M3 and 20% above. With these the first routing pass
of layout_fourth left 93,689 conflicts (runs/layout_fourth.rst). A stricter reserve in the placer
inflated the crowded cells by half and pushed twice as many nets across the entry RAM columns as on
layout_third, where M6 is the only layer that runs west to east, so the columns limit how far the west
half's logic can be spread (runs/floorplan_trials.rst).

Pins
----

Pins sit on the die edge, on M4 on the west and east edges and on M5 on the north and south edges, in bus
order and evenly spread over each group's span.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - pins
     - span (um from the south or west corner)
     - pitch (um)
   * - west
     - ``st0_``, ``st1_``, ``sb_empty``
     - 365
     - 105.4 to 206.9
     - 0.240
   * - west
     - ``ld0_``, ``ld1_``
     - 384
     - 4.0 to 105.4
     - 0.240
   * - east
     - ``own_``
     - 60
     - 151.3 to 208.0
     - 0.912
   * - east
     - ``fill_``, ``evict_``
     - 537
     - 25.3 to 151.3
     - 0.192
   * - east
     - ``snp_``
     - 36
     - 4.0 to 25.3
     - 0.576
   * - north
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_``
     - 84
     - 4.0 to 88.1
     - 0.960
   * - south
     - ``scan_in``, ``scan_out``
     - 32
     - 4.0 to 82.1
     - 2.400
   * - south
     - ``core_clk``
     - 1
     - 88.1, the centre
     -
   * - south
     - ``core_rst_n``, ``test_mode``, ``scan_en``
     - 3
     - 94.1 to 112.1
     - 6.000

The fill and eviction group is centred on the array's middle, between the ownership pins above and the
snoop pins below.

Power grid
----------

The grid runs from the M1 and M2 rails up to a mesh on M8 and M9, and the block's supply pins are its M9
straps. M5 crosses the macros, whose supply straps lie on M4, and connects to them through V4. The entry
RAMs get M5 straps of their own at half the core pitch.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS (um)
     - pitch of a pair (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.27
     - 0.54
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 5.4 (2.7 over the entry RAMs)
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 0.192
     - 10.8
   * - M8
     - horizontal
     - 1.600
     - 3.400
     - 10.0
   * - M9
     - vertical
     - 1.600
     - 3.400
     - 10.0

The macros draw 72 mW at full load (6 mW per bank, 3 mW per entry RAM), about 2 W/mm2 over the 0.036 mm2
of the block, or 103 mA at 0.7 V. M8 and M9 each have a strap of either net every 10 um, so every 16 um
pad of the 50 um bump grid lies over at least one strap of its own net, and the feed points sit on those
straps. The 2 W/mm2 figure sets the top straps at 1.6 um, the width that kept a mesh at 1.6 W/mm2 under
1.5% of drop with the same bump grid. Vias between M6 and M7 stand at 0.078 um and between M8 and M9 at
0.114 um, because the default via arrays break the kit's V6 and V8 spacing. The static drop is judged by
``signoff ir`` once the layout is routed.
