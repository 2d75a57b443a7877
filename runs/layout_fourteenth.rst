Fourteenth layout: registers onto leaves and slow clock nets split
==================================================================

layout_thirteenth gave the macros a clock tree of their own and brought setup at SS to -233.3 ps, but
three of its figures stayed worse than those of the layouts before it: clock-pin slew at TT (222.8 ps at
113 pins, against 160.4 ps at 97 for layout_eleventh), hold at FF (-39.9 ps against -37.7 ps for
layout_twelfth, all at load pipe 1's stage-4 registers) and routing (11,712 rule markers against 11,286).
Its record traced the first two to the tree builder's nets:

- nine registers hung directly on nets above the leaves, ``u_ingest.store_lanes[12]`` 80 um from the
  driver of the level-3 net ``clknet_3_7_0_core_clk_regs`` (222.8 ps);
- the load pipes' stage-4 branches feed their 10 to 16 leaf buffers from a level-2 buffer on the branch's
  east edge over nets that span 120 to 157 um, and the leaf buffers' inputs read up to 401.6 ps at SS;
- the ownership request branch (41 registers) and load pipe 0's result branch have leaf nets that span
  85 to 156 um, with 9 to 15 registers each; they gave most of the other pins over 60 ps.

A probe of layout_thirteenth's tree (placement parasitics, SS, on the tree builder's output before the
stage's other steps) read the same nets as the worst: over 45 ps there, a clock pin read over 60 ps at TT
in the sign-off, with the ranking kept.

Changes
-------

- ``flow/clock_nets.tcl``, run by the tree stage right after the tree builder:

  - a register on a net that also feeds branch buffers moves to the leaf of its own branch whose driver
    stands nearest, never through a clock gate or a delay buffer (9 registers);
  - a net of registers or clock gates whose loads see more than 45 ps at SS, or a net that feeds only leaf
    buffers and sees more than 80 ps there, has its loads split in halves along the longer side until each
    cluster spans at most 35 um (width plus height) and 12 loads; each cluster gets a buffer at its centre,
    a BUFx8 on a leaf and a BUFx12 above. A net whose loads form one cluster gets its buffer only where the
    driver stands more than half a span away. The trunk and the delay chains stay as built (40 nets split:
    six of the eight stage-4 level-2 nets, two of load pipe 0's staying under 80 ps; the four ownership
    request leaves; six of load pipe 0's result leaves and one of load pipe 1's; both of load pipe 0's
    stage-3 leaves; one level-3 net of the register tree; 20 entry row leaves).

  On the probe's database the split took the clock pins over 60 ps at SS from 98 to 0 (worst 204.2 to
  49.9 ps) and the leaf buffer inputs over 100 ps from 23 to 1. The median register arrival moved by
  2.6 ps and the latest by -1.4 ps; the moved registers now see the clock 35 to 54 ps later, with their
  leaf, and a split branch's registers up to 40 ps later or 20 ps earlier.
- The timer's graph: connections made by the database's own commands reached the timer only in part. On
  the probe's database, after the split, a session that had made the edits read 93 clock pins over 60 ps at
  SS where a fresh session read none, although the arrival it read had changed. Every measurement of the
  tree stage after such edits (the delay chain's trim, the port budgets, the macro taps) now rebuilds the
  graph first (``sta::network_changed_non_sdc``; the plain ``network_changed`` drops the clocks). The
  figures that layout_thirteenth's tree stage printed after its edits came from the graph left as it was.
- ``flow/cts_repair.tcl``: after that rebuild, the resizer's records of the old graph stopped
  ``repair_design`` (ORD-2018), so the tree stage writes the tree and its constraints and runs the repair
  in a session of its own.
- The macro tree's group and tap nets are named apart from their drivers (``macro_clock_group_net_N``,
  ``macro_clock_tap_net_N``), so the hold repair's SPEF read keeps their nodes.

The run started from the tree stage of layout_thirteenth's build (synthesis, floorplan, grid, scan and
placement of layout_twelfth, flow of 41d15bf, RTL of 4e42630), in a build folder of its own, with the flow
of commit 5cbb728::

    make gds views NUM_THREADS=12 FLOW_ROUTE_REPAIR=1 FLOW_DROUTE_ITERATIONS=1

Three starts stopped in the tree stage before the fourth ran through: on the lost clocks of the plain graph
rebuild, on the tree builder's dummy load buffers, which drive no net and which the macro tap search met
once a register had left a level-3 net, and on ORD-2018 in the repair.

Clock tree
----------

The tree builder's tree is the same as layout_thirteenth's. The delay chain's trim found the ungated median
at 572.7 ps and the gated at 584.6 ps and took no buffer out. The macro taps settled in three rounds on the
same nets as before, the pins 545 to 579 ps after the port against an ungated median of 579.4 ps. Before the
repair, setup stood at -141.7 ps (layout_thirteenth -165.2 ps), and after it at -45.7 ps with TNS -16.0 ns
(-48.0 ps, -18.7 ns).

Global route and its repairs
----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - layout_thirteenth
     - layout_fourteenth
   * - first global route: overflow (GRT), setup at SS, TNS
     - 1,761, -304.8 ps, -325.5 ns
     - 2,053, -366.6 ps, -182.3 ns
   * - after design-rule and setup repair
     - -155.7 ps, -161.9 ns
     - -126.6 ps, -113.3 ns
   * - hold repair: endpoints, worst, HB4xp67 added
     - 508, -86.5 ps, 527
     - 311, -86.7 ps, 13
   * - after the second global route and the design-rule repair
     - -160.4 ps, -10.9 ns; hold -17.5 ps
     - -142.9 ps, -64.0 ns; hold -42.0 ps
   * - overflow of the second route (``scripts/probes/congestion_bins.py``)
     - 1,871
     - 1,939

The hold repair's SPEF read printed no STA-1652 warning: the macro tree's nets no longer share their
drivers' names. The repair left one endpoint it could not mend, ``u_array.evict_row[4]`` (-34.8 ps at FF
after it), whose capture clock runs through the split of the level-3 net ``clknet_3_7_0_core_clk_regs``
(see the sign-off below). The routed design has 2,674 HB4xp67 cells (layout_thirteenth 2,833).

Detailed routing and extraction
-------------------------------

Two passes took 24 minutes with 12 threads, a peak of 33.2 GB, and left 11,804 violations (layout_thirteenth
12,010), 1,465 of them shorts (45 on M6), with 1.387 m of wire. The flow's extraction gave setup -138.2 ps at
SS (TNS -146.2 ns) and hold +9.6 ps at SS.
