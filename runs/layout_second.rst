Second layout
=============

The second layout takes the frozen RTL (99e661d) from placement through the clock tree, global and detailed
routing to a GDS, the hand-off views and the first full ``signoff run``. The flow is that of commit
8c5e97f, which adds two steps to the clock tree stage after the first layout (:doc:`route_first`):

- the scan chains are stitched again after the tree. Each chain keeps its flops, and its flops are
  regrouped leaf by leaf, in the order in which the old chain first reached each leaf. A synchronizer's
  second stage stays behind its first;
- each SRAM clock buffer moves up the tree, from the input net of the nearest register leaf to the
  ancestor net that brings the macro pin closest to 25 ps ahead of that leaf's registers, as measured
  by ``report_arrival`` at the slow corner.

Placement is the base placement of :doc:`floorplan_trials` (WNS -4.95 ps, 22,547 um2). Synthesis through
the clock tree ran at ``NUM_THREADS=8``, global and detailed routing at ``NUM_THREADS=10``.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - cts_second (first layout)
     - cts_third (this layout)
   * - scan inputs relinked after the tree
     - \-
     - 7,050 of 8,718
   * - hold endpoints before repair
     - \-
     - 3,181 (worst -168.5 ps, ``u_counters.increment_q[18]`` SI)
   * - hold buffers
     - 11,536
     - 8,831
   * - setup WNS / TNS after repair
     - -118.8 ps / -6.28 ns
     - -175.2 ps / -25.95 ns (``own_req_line[10]``)
   * - cell area, utilization
     - 23,777 um2, 65%
     - 23,587 um2, 65%
   * - skew, slow / fast (check-layout)
     - 206.5 / 198.2 ps
     - 216.1 / 189.9 ps
   * - insertion delay, slow / fast
     - 693.7 / 504.2 ps
     - 697.1 / 493.7 ps
   * - stage time
     - 38 min
     - 32 min

Regrouping the chains by leaf removed about a quarter of the hold buffers. The worst hold endpoints
before repair are still scan inputs, because each chain of about 580 flops spans several leaves and
some of the gated branches, and the leaves still differ by up to 216 ps. The SRAM clock pins arrive
between 517 and 617 ps at the slow corner, against 468 to 593 ps for a sample of 3,001 registers
(median 530 ps). The taps were chosen before ``repair_clock_nets``, which then buffered the longer
tap wires, so the bottom row of banks came out 70 to 85 ps after the median register instead of 25 ps
ahead of its leaf. The taps must be chosen after that repair.

The cause of the skew and the insertion delay is now plain in the worst path. The tree builder puts the
113 clock gates of ``core_clk`` on one tree (``CTS-0011``: 113 sinks for macros) and the ungated registers
on another (469 sinks after clustering), and balances the second against the first with twelve
``BUFx12`` delay buffers at its root (about 270 ps). The gated branches themselves run
through three more delay buffers before the gate. The next tree must bring the gates closer to the root,
or build the register tree without delay buffers (``-delay_buffer_derate``) and balance the gated
branches against it.

A trial of the same tree on the placement at density 0.50 of :doc:`floorplan_trials` gave 5,420 hold
buffers and -85.4 ps of setup, but its global route overflowed more (6,340 gcells after ten passes, 3,487
of them on M6), so this layout went on from the base placement.

Global routing
--------------

Global routing ran with the layer adjustment of 0.10 and ten rip-up passes, in 17 minutes, and left
4,710 gcells of overflow, against 2,012 in the first layout::

  M2   739814   391447   52.91%   4 / 0 / 191
  M3   984466   692112   70.30%   1 / 6 / 914
  M4   727615   354382   48.70%   5 / 1 / 671
  M5   873540   515581   59.02%   1 / 5 / 855
  M6   788479   409812   51.98%   6 / 1 / 1744
  M7   800490   254090   31.74%   1 / 2 / 335

The overflow now stands over the two entry RAM columns (x 45 to 62 um, y 50 to 162 um) and in a band
just south of them (y 45 to 65 um, x 0 to 55 um), where the traffic between the load pipes and the data
array goes round the columns. The bank channels no longer overflow. The two columns abut, so over 112 um of
height only M6 crosses them.

With global-route parasitics the worst setup slack is -627.4 ps (``u_bank1`` ``wd_in[8]``, 5,903
endpoints, TNS -1,600.8 ns). The path from ``snoop_line[17]`` spends 471 ps in one rebuffered wire and 328
ps in the last wire to the bank pin, both detours around the overflow. Worst hold is -46.3 ps on a scan
input. Setup repair after global routing had not printed its first progress line after 16 minutes, so it
was stopped and this layout was routed without repair (``FLOW_ROUTE_REPAIR=0``).

Detailed routing
----------------

Detailed routing ran from the global route on ten threads with ``FLOW_DROUTE_ITERATIONS=2``, which the
router takes as the index of its last pass, so it ran three passes. Pin access was clean. The passes
ended at::

  [INFO DRT-0199]   Number of violations = 244408.    (pass 0, 48 min, 31.7 GB peak)
  [INFO DRT-0199]   Number of violations = 231942.    (pass 1, 73 min, 36.4 GB peak)
  [INFO DRT-0199]   Number of violations = 247021.    (pass 2, 83 min)

The first pass reached 62,779 violations at 30% of the die, as it did in the first layout, and then rose
steeply through the entry RAM columns and the bank array, where global routing overflowed. The second pass
removed 5%, and the third ended with more than the second. Most markers are shorts and end-of-line
keep-outs on M2 to M4::

  Viol/Layer     M2     V2     M3     V3     M4     V4     M5     M6     M7
  Short       22644   2752  22934    561  14834    816   7078   4078    639
  eolKeepOut  27069      0  25644      0  32037      0  15789   4926   1167
  CutSpcTbl       0      0      0   7008      0   6926      0      0      0

The three passes took 3 hours 25 minutes, and then the stage failed in fill::

  [ERROR DPL-0050] No fillers found for RVTN.

The fill list named only LVT fillers, and repair had put RVT and SLVT cells in the rows. The stage wrote
its database only after fill, so the routing was lost. ``flow/route.tcl`` now writes the routed database
before fill, and fills with the fillers of every flavour and no decap cells, which can short to the
wires after routing. Filling the clock tree database that way placed 356,081 fillers. The layout was then
routed again with one pass (``FLOW_DROUTE_ITERATIONS=0``) on 14 threads, to reach a GDS in the session.

Final database, GDS and views
-----------------------------

The one-pass route ended at the same count as the first pass above (244,408), since the runs repeat at a
fixed thread count. Fill placed 356,081 fillers. The finish stage took 4 minutes on 14 threads, and the
GDS, the three Liberty views and the three mode SDCs 4 minutes with ``make -j 8``, each view in a
session of its own. With the flow's own extraction at the slow corner::

  worst slack max -666.86    (u_bank5 wd_in[36])
  worst slack min -23.77     (u_load1.stage4_bank_word[54] SI)
  tns max -2064386.75
  Total power 9.39e-02 W     (default activity, not the sign-off workload)

The picture in the README is this GDS (``make layout-image``).

A partial ``signoff run --only placement,macros,grid,routing`` (not a sign-off) read the final database.
Placement (4 items), macros (11) and grid (7) passed. Routing failed 39 of 43 items, with 97,193 markers
from the router's checker run afresh (signoff's ``router_violations``), mostly cut spacing and cut shorts
on V2 to V5 against the supply straps::

  fail rules/Lef58CutSpacingTable/V3: 5576
  fail rules/Lef58CutSpacingTable/V4: 4744
  fail rules/Cut_Short/V2: 3045
  figures: die_area_um2=37552 core_area_um2=36509 cell_area_um2=10272 wire_length_um=1.5356e+06

What went unchecked
-------------------

No full ``signoff run`` was made on this GDS in the session, so there is no runs/signoff.csv, and the
pending list has no rows of sign-off items yet. The repair after global routing, the IR drop and the
timing of ``make signoff`` from a clean checkout were not run.
