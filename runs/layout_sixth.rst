Sixth layout: six routing passes
================================

The machine's build folder was lost, so the flow ran again from commit a541176 (the flow of 6cd804b, as
for :doc:`layout_fourth` and :doc:`layout_fifth`) and its routing stage ran six passes instead of four::

    make route NUM_THREADS=14 FLOW_ROUTE_REPAIR=0 FLOW_DROUTE_ITERATIONS=5
    make -j 4 gds views NUM_THREADS=14 FLOW_ROUTE_REPAIR=0 FLOW_DROUTE_ITERATIONS=5
    scripts/run_checks.sh signoff-run sim-reset sim-scan-final check-layout check-resets

with the three make variables in the environment of the last command. The question was where detailed
routing settles on this global route, since layout_fifth stopped after the fourth pass, which had halved
the third pass's violations. The ECO was not rebuilt on this layout.

Reproduction
------------

Every stage up to the fourth routing pass gave the figures of layout_fifth:

.. list-table::
   :header-rows: 1

   * - figure
     - layout_fifth
     - this run
   * - cells at synthesis
     - 52,343
     - 52,343
   * - TNS after placement, cell area
     - -4.64 ps, 22,834 um2
     - -4.64 ps, 22,834 um2
   * - hold buffers, median arrivals after the tree
     - 5,082; 549.1 and 559.6 ps
     - 5,082; 549.1 and 559.6 ps
   * - global-route overflow, wire, TNS
     - 47,157; 1,848,955 um; -537.1 ns
     - 47,157; 1,848,955 um; -537.1 ns
   * - violations after passes 0 to 3
     - 93,689; 59,964; 65,651; 30,147
     - 93,689; 59,964; 65,651; 30,147

Stage times
-----------

The clock tree and global route shared the machine with the one-thread trial of :doc:`cts_split`.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 13:01:38
     - 1.5
   * - floorplan, power grid, scan
     - 13:03:43
     - 2.1
   * - placement
     - 13:12:02
     - 8.3
   * - clock tree (restarted at 13:12:35)
     - 13:30:33
     - 18.0
   * - global route, ten passes, no repair
     - 13:56:17
     - 25.7
   * - detailed route, six passes, antennas and fill
     - 17:21:53
     - 205.6
   * - finish, GDS and the six views (``make -j 4``)
     - 17:31:54
     - 10.0
   * - sign-off run at ``-j 8``
     - 18:44:49
     - 72.9

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - peak memory
   * - 0
     - 93,689
     - 34.6
     - 32.3 GB
   * - 1
     - 59,964
     - 42.5
     - 37.6 GB
   * - 2
     - 65,651
     - 38.5
     - 37.6 GB
   * - 3
     - 30,147
     - 37.6
     - 37.6 GB
   * - 4
     - 24,431
     - 25.8
     - 37.6 GB
   * - 5
     - 22,030
     - 22.6
     - 37.6 GB

The two further passes took 19% and then 10% of the violations away, and each ran faster than the one
before, since from the fourth pass on the router works only around the markers. Shorts stand mostly on M6
(2,900, against 2,976 after the fourth pass), where the entry RAM columns leave it the only layer from west
to east, and on M2 and M3. The M6 shorts hardly moved, while the other classes fell by a fifth to two fifths from the fourth pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    588      0    475      0    598      0    479      0
    EOL                  0    429      0    430      0    483      0    263      0    165      0     53
    Metal Spacing      155    335      0    639      0    500      0    230      0    298      0     60
    Recheck              0     19      0      9      0      3      0      1      0      0      0      0
    Short                0   1491    140   1036     25    877     31    479     62   2900     45    210
    eolKeepOut           0   1758      0   1497      0   2207      0   1403      0   1395      0    261

At this rate (a tenth fewer a pass, 23 minutes a pass), the router would need tens of further passes and
many hours to come near zero, and the M6 shorts over the entry RAM columns do not fall at all. Routed wire
is 1.62 m (1,549,485 vias). Fill placed 354,858 fillers, and the antenna check found no violation.

Cell density
------------

``scripts/probes/density.tcl`` on the global-route database gives the standard-cell area in each 20 um
bin as a share of the bin's free area (macros and their 2 um halos taken out; ``--`` where less than
40 um2 is free). West is left, north on top:

.. code-block:: text

    y 200    31%   29%   29%   29%   30%   33%   32%   38%   29%
    y 180    63%   43%   41%   48%   54%   59%   57%   69%   52%
    y 160    68%   48%   56%   55%   63%   --    --    61%   50%
    y 140    73%   62%   54%   54%   67%   --    --    52%   46%
    y 120    71%   67%   36%   41%   59%   --    --    50%   37%
    y 100    57%   41%   58%   47%   54%   --    --    44%   32%
    y  80    54%   38%   61%   46%   51%   --    --    48%   33%
    y  60    36%   27%   46%   53%   58%   --    --    52%   32%
    y  40    38%   30%   36%   56%   61%   --    --    50%   32%
    y  20    42%   27%   34%   52%   66%   --    --    52%   32%
    y   0    54%   42%   45%   52%   58%   61%   47%   41%   38%

No bin holds more than 73% of its free area, and the load pipes' band (x 0 to 54 um, y 42 to 102 um),
where the vertical overflow stands, holds 27 to 61%. The overflow comes from the wires that cross the
west half, not from packed cells, so more spreading by the placer would not take it away. The 20 um
strip along the north edge is about 30% full.

Sign-off
--------

The sign-off run (``signoff run signoff/l1d_store.toml --record -j 8``) ran beside the project's own checks
and a four-thread clock-tree trial, and took 73 minutes, against 65 for layout_fifth. The lock check
passes in this checkout, which has the lock folder, so one check more passes than on layout_fifth::

    SIGNOFF OPEN l1d_store (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - layout_fifth (four passes)
     - this run (six passes)
   * - routing
     - 37 of 41 items failing, 30,283 markers and 9,295 shorts
     - 36 of 40 items failing, 22,197 markers; the shorts item counts 6,383 shorts
   * - lvs
     - 488 shorts, VDD to VSS among them
     - 315 shorts, VDD to VSS among them
   * - drc
     - 16 of 19 rules failing, 1,890 markers outside the stock classes (M4.S.2 746, M5.S.2 308)
     - 15 of 18 rules failing, 1,341 markers outside the stock classes (M4.S.2 548, M5.S.2 236)
   * - slack, setup (func)
     - -388.5 ps SS (5,834 endpoints, TNS -805.9 ns), -177.9 ps TT, -55.0 ps FF
     - -391.7 ps SS (5,837 endpoints, TNS -806.8 ns), -181.2 ps TT, -58.4 ps FF
   * - slack, hold (func)
     - -334.6 ps SS, -321.9 ps TT, -313.5 ps FF (575, 504 and 616 endpoints)
     - -334.6 ps SS, -321.9 ps TT, -313.5 ps FF (575, 503 and 623 endpoints)
   * - slack, removal (capture, SS)
     - -316.7 ps from ``fabric_rst_n``
     - -316.7 ps from ``fabric_rst_n``
   * - slack, output setup (func, SS)
     - -15.5 ps at ``evict_rdata[143]``
     - -15.9 ps at ``evict_rdata[143]``
   * - clocks, clock-pin slew at TT
     - 335.3 ps at ``entry_mask[1817]``, 1,669 pins
     - 335.3 ps at ``entry_mask[1817]``, 1,674 pins
   * - clocks, port registers from the mean (SS)
     - 146.9 ps, 687 of 1,513
     - 146.8 ps, 687 of 1,513
   * - electrical, slew at SS
     - 1,505 pins, worst 0.753 ns at ``snoop_line[32]``; 1 capacitance pin, 23.41 fF against 23.04
     - 1,493 pins, worst 0.753 ns at ``snoop_line[32]``; 1 capacitance pin, 23.41 fF against 23.04
   * - ir
     - VDD 4.64%, VSS 4.90%, at entry RAM lane 6
     - VDD 4.64%, VSS 4.90%, at entry RAM lane 6
   * - power at the workload's activity
     - 160.4 mW (SRAMs 135.9 mW)
     - 160.4 mW (SRAMs 135.9 mW)

Two more passes took a further third of the LVS shorts and a quarter of the DRC markers away. Timing did
not move: the clock leaves that routing stretched in the west half (``clkbuf_leaf_25_core_clk`` 231.8 ps,
``clkbuf_leaf_4_u_load0.stage4_clk`` 264.8 ps in the flow's extraction at SS, against about 45 ps for a
leaf elsewhere) are the same as after the fourth pass, and they set the worst hold path. The mutant
check's one surviving control mutant is 94 (``rtl/ctrl_ahb.sv`` line 272, SNAP_BUSY one read earlier), as
before.

The project's own checks
------------------------

.. code-block:: text

    === sim-reset        RESET CHECK PASS
    === sim-scan-final   SCAN CHECK PASS (16 chains)
    === check-layout     15 passed, 3 failed
    FAIL skew_core_clk_slow: 8418 sinks from 487.6 to 669.7 ps, skew 182.1 ps, at most 107.1 ps
    FAIL insertion_core_clk_slow: insertion delay 669.7 ps at the latest sink, mean 595.2 ps, at most 450.0 ps
    FAIL skew_core_clk_fast: 8418 sinks from 281.2 to 449.8 ps, skew 168.6 ps, at most 107.1 ps
    === check-resets     3 passed, 0 failed

The tree is that of layout_fourth, and the layout check reads it with placement parasitics, so its figures
are the same. The own checks took eight minutes, from 17:32 to 17:40.

What went unchecked
-------------------

- The ECO was not rebuilt on this layout, so the snoop-hold revision has no sign-off run.
- No repair ran after global routing (``FLOW_ROUTE_REPAIR=0``), as on layout_fourth and layout_fifth.
- The router's passes beyond the sixth were not run.
