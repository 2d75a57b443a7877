Fifth layout: make signoff from a clean checkout
================================================

Commit cabff07 was cloned into an empty folder, and the whole flow and sign-off ran there with one command::

    make -j 4 signoff NUM_THREADS=14 FLOW_ROUTE_REPAIR=0 FLOW_DROUTE_ITERATIONS=3

This is the first ``make signoff`` from a clean checkout, and the first route of this design beyond the
router's third pass. The checkout had no ``build/`` folder, and sign-off found no lock to compare
there, so it reported the lock check as not applicable. The flow is that of 6cd804b, the same as
for :doc:`layout_fourth`, and the routing stage ran four passes instead of one. The Makefile of cabff07
does not build the ECO, so the snoop-hold revision is not part of this run.

Reproduction
------------

Every stage before detailed routing reproduced :doc:`layout_fourth`, although placement ran at 14
threads rather than 3, the clock tree at 14 rather than 6 and global routing at 14 rather than 8:

.. list-table::
   :header-rows: 1

   * - figure
     - layout_fourth
     - this run
   * - cells at synthesis
     - 52,343
     - 52,343
   * - TNS and area after placement
     - -4.6 ps, 22,834 um2
     - -4.64 ps, 22,834 um2
   * - hold buffers, median arrivals after the tree
     - 5,082; 549.1 and 559.6 ps
     - 5,082; 549.1 and 559.6 ps
   * - global-route overflow, TNS
     - 47,157; -537.1 ns
     - 47,157; -537.1 ns
   * - violations after the router's first pass
     - 93,689
     - 93,689

Stage times
-----------

The clock tree and global route shared the machine with the ECO's detailed route on eight threads
(:doc:`eco_trial`), and the first routing pass with the ECO's GDS and checks, so those three stages ran
slower than they would alone.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 07:11:49
     - 1.5
   * - floorplan, power grid, scan
     - 07:14:47
     - 3.0
   * - placement
     - 07:27:07
     - 12.3
   * - clock tree
     - 07:54:26
     - 27.3
   * - global route, ten passes, no repair
     - 08:22:58
     - 28.5
   * - detailed route, four passes, antennas and fill
     - 10:38:11
     - 135.2
   * - finish, GDS and the six views (``make -j 4``)
     - 10:45:50
     - 7.7
   * - sign-off run at ``-j 8``
     - 11:51:02
     - 65.2
   * - the project's own checks
     - 11:57:39
     - 6.6

The whole run took 4 hours 47 minutes (``/usr/bin/time``: 4:47:19), from 07:10:20. Make ended with
status 2, because the layout check failed, as on layout_fourth.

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
     - 33.6
     - 32.3 GB
   * - 1
     - 59,964
     - 39.5
     - 37.5 GB
   * - 2
     - 65,651
     - 30.1
     - 37.5 GB
   * - 3
     - 30,147
     - 29.2
     - 37.5 GB

Unlike layout_second, whose second and third passes stayed at 232,000 and 247,000, this layout lost two
thirds of its violations in four passes, most of them in the fourth. Shorts stand mostly on M6 (2,976), where the entry RAM columns leave it the only
layer from west to east, and on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    852      0    714      0    651      0    511      0
    EOL                  0    743      0    659      0    671      0    346      0    189      0     65
    Metal Spacing      237    538      0   1113      0    633      0    298      0    325      0     72
    Short                0   2007    194   1624     40   1258     49    620     72   2976     53    216
    eolKeepOut           0   3007      0   2244      0   3358      0   1890      0   1542      0    300

With the flow's extraction at the slow corner, setup is -388.5 ps (TNS -805.9 ns) and hold -334.6 ps,
against -362.8 ps and -355.9 ps after one pass.

Sign-off
--------

The sign-off run (``signoff run signoff/l1d_store.toml --record -j 8``) took 65 minutes on the otherwise
idle machine, against 84 beside the ECO's trial for :doc:`signoff_fourth`. With no lock folder beside the
checkout, the lock check is not applicable, so one check fewer passes than on layout_fourth::

    SIGNOFF OPEN l1d_store (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - signoff_fourth (one pass)
     - this run (four passes)
   * - routing
     - 40 of 44 items failing, 73,256 markers and 19,748 shorts
     - 37 of 41 items failing, 30,283 markers and 9,295 shorts
   * - lvs
     - 1,709 shorts
     - 488 shorts, VDD to VSS among them
   * - drc
     - 23 of 26 rules failing, 5,781 markers outside the stock classes
     - 16 of 19 rules failing, 1,890 markers outside the stock classes (M4.S.2 746, M5.S.2 308)
   * - slack, setup (func)
     - -362.8 ps SS (5,796 endpoints), -137.2 ps TT, -15.0 ps FF
     - -388.5 ps SS (5,834 endpoints, TNS -805.9 ns), -177.9 ps TT, -55.0 ps FF
   * - slack, hold (func)
     - -355.9 ps SS, -331.3 ps FF
     - -334.6 ps SS, -321.9 ps TT, -313.5 ps FF (575, 504 and 616 endpoints)
   * - slack, removal (capture, SS)
     - -317.5 ps from ``fabric_rst_n``
     - -316.7 ps from ``fabric_rst_n``
   * - clocks, clock-pin slew at TT
     - 354.9 ps, 1,695 pins
     - 335.3 ps at ``entry_mask[1817]``, 1,669 pins
   * - clocks, port registers from the mean (SS)
     - 148.7 ps, 687 of 1,513
     - 146.9 ps, 687 of 1,513
   * - electrical, slew at SS
     - 1,404 pins, worst 0.755 ns
     - 1,505 pins, worst 0.753 ns at ``snoop_line[32]``; 1 capacitance pin, 23.41 fF against 23.04
   * - ir
     - VDD 4.64%, VSS 4.90%
     - VDD 4.64%, VSS 4.90%, at entry RAM lane 6
   * - power at the workload's activity
     - 160.3 mW
     - 160.4 mW (SRAMs 135.9 mW)
   * - routed wire
     - 1.61 m
     - 1.62 m

Three more passes took the routing markers, the LVS shorts and the DRC markers down by 60 to 70%. Timing
did not gain: the worst setup path (``head_select[33]`` to ``wd_in[62]`` of bank 1) is 26 ps worse than
the worst after one pass, and the worst hold path ends at the same scan input (``u_load0.stage4_entry_word[99]``). Equivalence,
the RTL comparison, every gate-level run, power, structure, crossings, mutants, the grid, the macros and
the constraints checks pass.

The project's own checks
------------------------

.. code-block:: text

    === sim-reset        RESET CHECK PASS
    === sim-scan-final   SCAN CHECK PASS (16 chains, 287 s)
    === check-layout     15 passed, 3 failed
    FAIL skew_core_clk_slow: 8418 sinks from 487.6 to 669.7 ps, skew 182.1 ps, at most 107.1 ps
    FAIL insertion_core_clk_slow: insertion delay 669.7 ps at the latest sink, mean 595.2 ps, at most 450.0 ps
    FAIL skew_core_clk_fast: 8418 sinks from 281.2 to 449.8 ps, skew 168.6 ps, at most 107.1 ps
    === check-resets     3 passed, 0 failed

The clock tree is that of layout_fourth, and the layout check reads it with placement parasitics, so its
figures are the same.

What went unchecked
-------------------

- The ECO is not part of this run, since the Makefile of cabff07 does not build it. ``make signoff`` now
  does, and that has not run from a clean checkout.
- Passes beyond the fourth were not run, so where the router settles is not known.
- No repair ran after global routing (``FLOW_ROUTE_REPAIR=0``), as on layout_fourth.
