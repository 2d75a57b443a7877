Entry RAMs in one row over the data array
=========================================

Routing has missed on every layout of the column floorplan, and the markers that stop falling are the M6
shorts over the west entry RAM column. This trial asked why that column is over its tracks, and whether a
floorplan without the columns relieves it.

Where the column's M6 tracks go
-------------------------------

``scripts/probes/def_crossings.py`` read ``final/l1d_store.def`` of :doc:`layout_sixth` for the M6 wires
that cross x = 54 um, the middle of the west column, within each lane's height. Over a lane
M6 is the only layer that runs west to east, and the floorplan notes count 373 free M6 tracks over one
lane after the power straps.

.. list-table::
   :header-rows: 1

   * - span
     - M6 wires crossing
     - of them entry RAM read data
   * - lane 0 (y 134 to 162 um)
     - 352
     - 43
   * - lane 1
     - 390
     - 74
   * - lane 2
     - 377
     - 75
   * - lane 3 (y 49.9 to 77.9 um)
     - 474
     - 51

Over lane 3, 474 wires compete for 373 tracks, which is where the router's M6 shorts stand. The floorplan
notes had planned 143 wires over a west lane. Of the 474 nets, 254 have pins on both sides of the columns
(x below 49 um and above 66.5 um), 133 only west and 87 only east. 59 of the 254 have a byte-mask register
among their pins (for example ``entry_mask[2619]`` at x 70 um, in the drain gap, joined to a gate at
x 43 um); the rest join gates and buffers, whose names do not tell the unit. A
count of the placed registers by region shows how far the entry table spilled east of the columns:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - west of the columns (x < 49 um)
     - beside, above or below the columns
     - drain gap (x 66.5 to 77 um)
     - east of it
   * - ``entry_mask``
     - 2,688
     - 1,795
     - 175
     - 349
     - 369
   * - ``entry_line``
     - 1,428
     - 841
     - 222
     - 78
     - 287

The west region (48 um by 209 um) does not hold the ingest, the entry table and the load pipes at the
placer's density, so a third of the masks and two fifths of the line addresses went beside or east of the
columns, while the ingest that writes them kept 685 of its 687 registers west (the same
probe's count by register name). Every wire between such a register and the west half crosses the columns on M6 or goes
round their ends, and no routing pass can take it off.

The trial floorplan
-------------------

The bank array stands on the south edge of the core (its bottom at 4.32 um, the first macro grid line
above the halo), and the eight entry RAMs form one row along the north edge, above the array, in four
back-to-back pairs: lane 2k faces west (R0), lane 2k+1 east (MY), and the pairs are spread over the array's
width (x 76.5 to 163.6 um) with three channels of 6.61 to 7.04 um between them (6.75 um before the macro grid). Lanes 0 and 1 stand over chunk 0,
and the channels between pairs stand over channel A and channel B and over the back-to-back chunks 1 and 2,
so each lane's pins face a channel. The row's bottom is at 179.28 um, so 2.96 um are left between the
row's halo and the array's. The west region becomes the whole west part of the core, 75.1 um wide and 209 um
tall, with no macro in it. Pins, outline, the power grid script and the netlist are those of layout_sixth.

The floorplan change is an environment knob (``FLOW_TRIAL_ROW``) in a worktree of bdb6deb; placement ran
at ``NUM_THREADS=2`` beside the detailed routing of :doc:`reroute_sixth`, and the global-route probe of
:doc:`placement_density` (``scripts/probes/grt_place.tcl``, three rip-up passes, clock nets out) at one
thread.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_sixth (columns)
     - row over the array
   * - WNS before repair at placement
     - -233.6 ps
     - -200.1 ps (4,795 endpoints)
   * - WNS, TNS after placement
     - -4.64 ps, -4.64 ps
     - -6.71 ps, -18.05 ps
   * - cell area after placement (with macros)
     - 22,834 um2
     - 22,511 um2
   * - HPWL after placement
     - 1,251,521 um
     - 1,116,655 um
   * - probe overflow
     - 25,618 (14,762 horizontal)
     - 4,129 (4,101 horizontal)
   * - probe wire
     - 1.63 m
     - 1.46 m

Overflow of the probe by 20 um bin, west on the left, north on top:

.. code-block:: text

    layout_sixth                                     row over the array
    200     0     0     5    68    97     0     0     0     0      0     4     0     0     0     0     0     2     0
    180     0     0    16   248   139     0     0     0     0      0    10     1     0     0     0   116    30     0
    160     0     0    76   130    68     3     0     0     0      0     8     0     0     0    28    99   128    13
    140     0     0   441    65    12     2     0     0     0     18     1     0     0     0     0    42   314    48
    120     0     0   452    61     0    10     0     0     0      7     0     0     0     0     3    57   478   104
    100     0     3   636    92     0    81    10    24     0      0     3     0     0     0    74    67   407   141
     80   399   439   803   220     0    43     9     4     0      0     0     0     0     0    40    25   374   114
     60  2252  2220  2902   346     0    56     6     2     0      0     0     0     0     0    42    17   282    46
     40  1536  1361  3225   120    33    21    31    17     3      0     0     0     0     0    80    47   231    39
     20   158   982  2066   380    37    12    13    43     3      0     0     0     0     0    45    33   226    54
      0     0  1054  1654   404     2     0    21     2     0      0     0     0     0     0     2     1   181    47

The west half's overflow is gone. What is left stands over chunk 3 and channel B (x 140 to 160 um),
mostly on M6 (2,936) and M4 (1,106), one or two tracks over in each gcell: bank read data of chunks 0 to 2
on their way to the eviction and load-word logic. With the array centred, that traffic also had the
20 um above and below the array; here the array and the row leave 2.96 um between them and none below.

Clock tree and global route
---------------------------

The trial went on with the flow's clock tree script at one thread and its global-route script at one
thread (ten rip-up passes, the strict reserves, then repair), beside the detailed routing of
:doc:`reroute_sixth`. Figures of layout_sixth come from its own logs.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_sixth (columns)
     - row over the array
   * - setup after the tree's repair: WNS, endpoints, TNS at the end
     - -62.2 ps, 2,970, -75.3 ns
     - -38.3 ps, 907, -8.9 ns
   * - hold buffers after the tree
     - 5,082
     - 5,521
   * - global-route overflow after ten passes
     - 47,157
     - 2,872 (M6 1,702, M4 641, M2 244)
   * - global-route wire
     - 1,848,955 um
     - 1,655,921 um
   * - setup at global route, before repair: WNS, TNS
     - -320.7 ps, -537.1 ns
     - -303.0 ps (``entry_mask[1369]``), -138.7 ns
   * - hold at global route, before repair
     - -359.5 ps (a load pipe's scan input)
     - -174.9 ps (``u_bank7`` ``wd_in[67]``)

The clock tree took 85 minutes at one thread (18 at fourteen for layout_sixth). The global route's
overflow is a sixteenth of layout_sixth's, and its wire a tenth shorter.

First routing pass
------------------

The global route ran again at fourteen threads without the repair (``FLOW_ROUTE_REPAIR=0``, as for
layout_sixth) in a copy of the trial's build folder, and gave the same overflow (2,872) and wire
(1,655,921 um) as the one-thread run, then the routing stage ran its first pass only
(``FLOW_DROUTE_ITERATIONS=0``, fourteen threads):

.. list-table::
   :header-rows: 1

   * - figure
     - layout_sixth (columns)
     - row over the array
   * - violations after the first pass
     - 93,689
     - 49,950
   * - minutes, peak memory
     - 34.6, 32.3 GB
     - 24.2, 30.6 GB
   * - M6 shorts after the first pass
     - \-
     - 1,048

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      1      0      0      0      1      0      1      0      0      0      0
    Cut Spacing          0      0      0      2      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0    599      0    864      0    344      0    378      0
    EOL                  0      0   2389      0    657      0    726      0    174      0     69      0      7
    Metal Spacing      487      0    882      0   2502      0   1103      0    259      0    215      0     63
    Recheck             10      0   3767      0   3069      0   1622      0    816      0    272      0     29
    Short                0      1   2441    116   1169     41   1372    109   1157    100   1048     33    281
    eolKeepOut           0      0  13974      0   2034      0   3074      0   1243      0    426      0     23

Most of the first pass's violations are end-of-line keep-outs on M2 (13,974), next to the cells' pins,
the class that the later passes of layout_sixth cleared fastest; the M6 shorts stand at 1,048 after one
pass, against 2,900 after six on layout_sixth.

Not run
-------

The repair after global routing ran at one thread and had not finished its first setup iteration after an
hour, so it was stopped. The routing passes after the first were not run: a run of the ``reroute`` stage on
the trial's routed database (rows 6 to 8 after its first row) was stopped after 18 minutes at 20% of that
first row, which keeps the wires and routes what has none, and which took 15 minutes in all on
layout_sixth; it would not have ended in the time left. The timing of the drain's reads (entry RAM row to the bank channels below it)
and of the load pipes' reads (the row to the west half) was seen only through the worst paths above.
