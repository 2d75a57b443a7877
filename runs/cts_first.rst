Clock trees of the first full pass
==================================

Two netlists were taken through the clock tree stage (``flow/cts.tcl``). Run cts_first is the RTL of
ce22b44 (row gates opened from registers, prefix adders, retimed resets) and run cts_second the RTL of
99e661d (a full snoop loss count, registered, and pins inside the die). Both used the same tree settings:
the SRAM clock pins leave the net before the tree and each gets its own buffer beside the pin afterwards,
the tree is priced on M5, setup repair is bounded to 300 iterations and hold repair takes a 10 ps margin.
Figures are at the slow corner with placement parasitics, after repair.

.. list-table::
   :header-rows: 1

   * - figure
     - cts_trial
     - cts_first
     - cts_second
   * - setup WNS (ps)
     - -111
     - -49.6
     - -118.8
   * - setup TNS (ns)
     - \-
     - -3.30
     - -6.28
   * - worst endpoint
     - ``counts[93]``
     - ``entry_mask[461]``
     - ``own_req_line[10]``
   * - hold buffers
     - 1,877
     - 6,895
     - 11,536
   * - hold WNS (ps)
     - -101
     - +3.8
     - +1.1
   * - placed utilization
     - \-
     - 65%
     - 65%
   * - stage time
     - \-
     - 28 min
     - 38 min

The row gates and the event counters no longer limit the clock. Reading the constraints after the tree took
33 s, against more than 45 minutes in the trial, and the later stages read the SDC that the tree stage
writes.

The hold buffers are the main fault of both runs. Before hold repair the register arrivals of
``core_clk`` spread from 393 to 589 ps at the slow corner. The tree builder gives the clock gates and the
registers separate trees and balances them with about 170 ps of delay buffers at the root, and the gated
branches come out about 60 ps ahead of the ungated leaves. Scan chains are stitched by placement before the
tree, so many shift paths cross from one branch to the other, and hold repair filled them (the worst hold
endpoints before repair are all scan inputs, ``entry_line[290]`` at -187 ps after global route). The SRAM
clock buffers hang on the net above a register leaf, but that net runs up to 60 um to reach them, and the
banks see the clock 107 ps (fast) to 136 ps (slow) after that net's driver, later than the fill registers
that feed them. The fill data paths therefore took hold buffers right at the macro pins, on segments that
the drain's merge paths share, which costs those paths their setup margin.

The causes give the next changes:

- stitch the scan chains again after the tree, in the order of the clock leaves;
- drive each SRAM clock buffer from a buffer placed at the macro, not from a long branch of the tree;
- bring the gated and ungated branches together, or give the tree builder the gates' insertion delay.

An experiment with ``-balance_levels`` gave the same tree as the default.
