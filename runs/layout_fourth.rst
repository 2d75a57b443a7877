Fourth layout
=============

The fourth layout takes the frozen RTL (99e661d) through placement, the clock tree and routing with the
flow of 6cd804b. It is the third attempt at clean detailed routing, after :doc:`layout_second` and
:doc:`layout_third`, and the first whose placer and legalisers see the router's track reserves:

- the placer's routability loop reserves a flat 25% of the tracks on M2 to M7 (the platform's figure);
- global routing reserves 50% on M2, 35% on M3 and 20% on M4 to M7, against a flat 10% before, because
  the router's conflicts on :doc:`layout_third` stood mostly on M2 and M3;
- every cell is padded by one site on each side in global placement and in every legalisation.

Synthesis, floorplan, power grid and scan ran again because the settings file changed, and gave the same
netlist (52,343 cells). Placement ran at ``NUM_THREADS=3``, the clock tree at 6, global routing at 8 and
detailed routing at 14, in a separate worktree of the same commit.

Placement
---------

Two placements were carried to the clock tree: A with the router's reserves in the placer as well, and F
with the flat 25% (:doc:`floorplan_trials`). A's routability loop inflated the crowded cells by 49% and
pushed 2,639 nets across the entry RAM columns (x 48 to 68 um), against 1,334 on layout_third. F inflated
by 35% and pushed 2,355 across.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_third
     - A
     - F (this layout)
   * - WNS before repair
     - -58.4 ps
     - -208.7 ps
     - -233.6 ps
   * - WNS after placement
     - -20.7 ps
     - -0.4 ps
     - -4.6 ps
   * - nets across the entry RAM columns
     - 1,334
     - 2,639
     - 2,355
   * - first global-route pass, strict reserves
     - 104,646 (1.38 m of wire)
     - 89,039 (1.66 m)
     - 76,841 (1.61 m)
   * - cell area, utilization
     - \-
     - 22,878 um2, 63%
     - 22,834 um2, 63%

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - layout_third
     - A
     - F (this layout)
   * - setup WNS before repair
     - \-
     - -201.6 ps
     - -145.0 ps
   * - setup WNS after repair
     - +2.3 ps
     - -114.7 ps
     - -62.2 ps
   * - hold endpoints before repair
     - 2,030 (worst -72.6 ps)
     - 1,901 (worst -127.0 ps)
     - 2,071 (worst -92.9 ps)
   * - hold buffers
     - 4,172
     - 4,754
     - 5,082
   * - setup WNS after hold repair
     - \-
     - -152.5 ps
     - -123.2 ps
   * - median arrival, ungated / gated
     - 415.8 / 425.3 ps
     - 545.8 / 543.8 ps
     - 549.1 / 559.6 ps
   * - cell area, utilization
     - 23,256 um2, 64%
     - 23,628 um2, 65%
     - 23,599 um2, 65%

The wider placement costs the tree about 125 ps of insertion delay, and the setup paths that the tree
stage leaves behind are port paths with hold buffers on the shared input net. The worst
(``st1_addr[20]`` to ``st0_ready``) carries two hold buffers of 67 and 82 ps ahead of the entry address
compare.

Global route
------------

Ten passes with the strict reserves, no repair (``FLOW_ROUTE_REPAIR=0``), 25 minutes at 8 threads for F;
A's global route ran at 7 threads beside F's tree.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - F (this layout)
   * - overflow M2 / M3 / M4
     - 8,644 / 12,115 / 15,015
     - 6,331 / 11,341 / 8,197
   * - overflow M5 / M6 / M7
     - 8,133 / 16,121 / 3,279
     - 7,524 / 10,852 / 2,912
   * - total overflow
     - 63,307
     - 47,157
   * - wire length
     - 1.95 m
     - 1.85 m
   * - setup WNS / TNS (global-route parasitics)
     - \-
     - -320.7 ps / -537.1 ns (``u_bank1`` ``wd_in[110]``)
   * - hold WNS
     - \-
     - -359.5 ps (``u_load0.stage4_entry_word[99]`` scan input)

The overflow with the strict reserves is not comparable with the 731 gcells of layout_third, whose router
saw 90% of every layer. The horizontal overflow stands over the entry RAM columns (x 48 to 66 um, y 0 to
160 um), where M6 is the only horizontal layer that crosses the macros, and south-west of them. The
vertical overflow stands in the load pipes (x 0 to 54 um, y 42 to 102 um) and at the store ports in the
north-west. F went on to detailed routing.

Detailed route
--------------

One pass (``FLOW_DROUTE_ITERATIONS=0``) at 14 threads, 27 minutes, 32.6 GB at its peak. The pass left
93,689 violations, against 206,767 after the first pass of layout_third, which took 38 minutes:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1643      0   2591      0   1115      0    638      0
    EOL                  0   3378      0   1596      0   1682      0    644      0    263      0     62
    Metal Spacing      583   1644      0   4148      0   2057      0    863      0    703      0    208
    Recheck              7   4822      0   3741      0   1963      0    980      0    290      0     48
    Short                0   4887    339   3017     89   4012    236   2754    213   3735     78    592
    eolKeepOut           0  17815      0   4991      0   8446      0   4302      0   2283      0    231

.. list-table::
   :header-rows: 1

   * - figure
     - layout_third
     - this layout
   * - violations after the first pass
     - 206,767
     - 93,689
   * - shorts on M2 / M3 / M4
     - 23,853 / 17,898 / 8,739
     - 4,887 / 3,017 / 4,012
   * - shorts on M5 / M6 / M7
     - 4,184 / 1,648 / 414
     - 2,754 / 3,735 / 592
   * - densest 10 x 10 um bin of the report
     - 2,138 (load pipes)
     - 1,024 (x 50 to 60 um, y 20 to 30 um)

The padding and the reserves took most of the conflicts off M2 and M3. M6 lost ground, since more nets
cross the entry RAM columns, where it is the only west-to-east layer. The report's markers still stand
mostly in the west half and thickest south-west of the entry RAMs, but the densest bin holds half as many
as before. Fill placed 354,858 fillers.

Finish and extraction
---------------------

Finish, the GDS and the six views took 17 minutes at 8 threads. The flow's extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - layout_third
     - this layout
   * - setup WNS / TNS
     - -373.1 ps / -329.1 ns
     - -362.8 ps / -816.1 ns (``u_bank1`` ``wd_in[65]``)
   * - hold WNS
     - -87.2 ps
     - -355.9 ps (``u_load0.stage4_entry_word[99]`` scan input)
   * - power, default activity
     - 95.9 mW
     - 101.0 mW

The hold miss comes from two clock leaves that routing stretched: ``clkbuf_leaf_25_core_clk`` takes
236 ps and ``clkbuf_leaf_4_u_load0.stage4_clk`` 281 ps, against about 45 ps for a leaf elsewhere. The
clock nets are routed with the default rule and no priority among 77,000 nets, so in the crowded west
half they detour like any other net. No repair ran after global routing.

Own checks
----------

``make signoff`` ran the project's checks after the sign-off run (:doc:`signoff_fourth`), 9 minutes in
all. The four-state reset simulation, the scan shift through all 16 chains of the final netlist and the
reset structure pass. The layout check passes 15 of 18 items and fails on the core clock's tree, with
placement parasitics:

.. code-block:: text

    FAIL skew_core_clk_slow: 8418 sinks from 487.6 to 669.7 ps, skew 182.1 ps, at most 107.1 ps
    FAIL insertion_core_clk_slow: insertion delay 669.7 ps at the latest sink, mean 595.2 ps, at most 450.0 ps
    FAIL skew_core_clk_fast: 8418 sinks from 281.2 to 449.8 ps, skew 168.6 ps, at most 107.1 ps
    PASS slvt_cells: 1309 of 75162 cells are SLVT (1.74%), at most 25%

On layout_third the same check gave 108.5 ps of skew and 522.3 ps of insertion delay at the slow corner.

Where the wire goes
-------------------

After the session, ``scripts/wire_origins.tcl`` read the global-route database of this layout and charged
the pin-box length of every signal net to the register, macro or port that it carries, through the
buffers of placement and hold repair. Gates keep no names in the flat netlist, so their nets are grouped
by cell type and not traced further.

.. code-block:: text

    total pin-box length 1327879 um
    group                                               nets  length_um  share
    entry_mask                                          5896     215579  16.2%
    gates AO21x1_ASAP7_75t_L                            6455     111310   8.4%
    gates INVx1_ASAP7_75t_L                             6976      78108   5.9%
    entry_line                                          2579      69358   5.2%
    u_entry_ram.g_lane.u_lane.u_macro                    650      66908   5.0%
    u_load1.stage2_chunk_match                           679      35106   2.6%
    head_select                                          570      30746   2.3%
    u_load0.stage2_chunk_match                           576      28054   2.1%

The entry table's byte masks (2,688 flops) carry a sixth of all wire, and the entry table's registers
together (masks, line addresses, head select and the placement line) a quarter. Each mask bit is written
from the ingest, read by both load pipes for forwarding and read by the drain's head multiplexer, and
2,674 of the 2,688 mask flops drive a placement buffer. The placer put the masks beside the load pipes and
the line addresses beside the ingest, so the two halves of an entry stand about 140 um apart:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - x, 10th to 90th percentile (um)
     - y, 10th to 90th percentile (um)
   * - ``entry_mask``
     - 2,688
     - 5.7 to 83.7
     - 4.6 to 115.6
   * - ``entry_line``
     - 1,428
     - 7.6 to 97.1
     - 156.6 to 208.4
   * - ``u_ingest``
     - 684
     - 1.9 to 14.1
     - 134.2 to 181.4
   * - ``u_load0``
     - 615
     - 2.6 to 142.6
     - 4.9 to 137.4
   * - ``head_select``
     - 42
     - 64.1 to 139.6
     - 153.9 to 202.5

This traffic runs north and south through the load pipes' band (x 0 to 54 um, y 42 to 102 um), where the vertical overflow stands. It
is fixed by the RTL's forwarding structure, which reads every entry's whole mask in both load pipes, and
not by the layer reserves or the padding that layout_second to layout_fourth varied. Candidates for a
further layout are a region that keeps each entry's mask and line together between the ingest and the load
pipes, or a forwarding path that compares each entry beside its own registers and sends the load pipes
only the result, which is an RTL change under the freeze rule and would need the cycle-exact comparison.
Neither was tried.

What went unchecked
-------------------

- Detailed routing ran one pass, so whether more passes converge from 93,689 was not tried.
- No timing or hold repair ran after global routing (``FLOW_ROUTE_REPAIR=0``), and no ECO repair on the
  routed database.
- A and F were compared at global route with ten passes each, not by the router.
- The clock nets were not routed ahead of the signal nets, and no rule keeps them off the crowded layers.
