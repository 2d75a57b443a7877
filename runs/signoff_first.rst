First full sign-off run
=======================

The first ``signoff run signoff/l1d_store.toml --record`` ran on the GDS and final database of
:doc:`layout_second` (flow scripts of 5efabf7, RTL of 99e661d), through ``make signoff-run`` at ``-j 8``.
It took 55 minutes 47 seconds. The verdict was SIGNOFF FAIL: 15 checks passed, 13 failed, and 6 had
nothing to judge. runs/signoff.csv holds its 13 figures.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what failed
   * - lock, size, placement, design, bench, coverage, grid, macros, parasitics, corners, mutants,
       constrained, exceptions, sdc, goals
     - PASS
     -
   * - structure
     - FAIL
     - 21 unread inputs not listed (``ahb_htrans[0]``, reserved ``ahb_hwdata`` bits)
   * - crossings
     - FAIL
     - 290 crossings in ``func`` and 282 in ``capture`` with no entry
   * - equiv, rtl
     - FAIL
     - ``snp_ack``, 45 registers and 68 bank write-data pins differ from the synthesized netlist
   * - gatesim
     - FAIL
     - all 12 runs on the final netlist (wrong load data, a stray ``snp_ack``)
   * - power, ir
     - ERROR
     - the workload that gives their activity fails on the final netlist
   * - electrical
     - FAIL
     - 3,091 pins over the slew limit at SS, worst 1.469 ns at a scan input; 7 pins over capacitance
   * - slack
     - FAIL
     - setup -666.9 ps (SS, ``func``), hold -23.8 ps (SS) to -79.7 ps (FF); in ``capture``, removal
       -226.2 ps and hold -161.3 ps from ``fabric_rst_n``
   * - clocks
     - FAIL
     - clock-pin slew 217.9 ps at TT against 60 (1,936 pins); port registers up to 148.6 ps from the
       mean against 53.6 (509 of 1,509 at SS)
   * - drc
     - FAIL
     - 23 of 26 rules, on 80 of 396 windows (M4 spacing and bends most)
   * - lvs
     - FAIL
     - 1,648 shorts, VDD to VSS among them
   * - routing
     - FAIL
     - 39 of 43 items: cut shorts and cut spacing to the supply on V2 to V6, corner spacing

Equivalence
-----------

The equivalence check compared each stage's database with the synthesized netlist
(``signoff run --only equiv`` with the database path pointed at the stage). The floorplan, scan and
placement databases passed, and the clock tree database failed with the same 114 points as the final one,
so the fault came in with the clock tree stage.

The clock tree stage regroups each scan chain by clock leaf, and moves the chain's output to its new last
flop. It moved the first buffer on the path from the old last flop to ``scan_out``, and on eight of the 16
chains that buffer also drove logic, so that logic then read a different register. The failing points
line up with those eight flops, among them ``entry_mask[1567]``, ``entry_mask[1828]``, ``entry_mask[707]``,
``entry_mask[83]`` and ``snp_ack``::

    chain 3 len 560 tail entry_mask\[1567\]$_DFF_P_ sink place25543 (BUFx2_ASAP7_75t_L)
      loads: output1469/A _87908_/A2 _86827_/A2 _75632_/B1 _71542_/A2 _59167_/A2 _51937_/A
    chain 14 len 559 tail snp_ack$_SDFF_PN0_ sink place27540 (BUFx5_ASAP7_75t_L) loads: place27539/A

The stage now moves only the buffers that serve the output port alone, walking back from the port while
each net has a single load. The scan shift check could not see the fault, because the chains shifted
correctly. On the next clock tree (:doc:`layout_third`) the equivalence check passes and the shift check
passes on all 16 chains.

Configuration
-------------

The unread inputs and crossings are the configuration's, not the design's. The slave takes NONSEQ and
SEQ alike, and writes to reserved bits are ignored, so those inputs are listed under ``[[allow]]``. The
handshake flags are listed as synchronizers, the configuration words and the counter snapshot as
qualified data, and both resets with scheme ``reset`` in ``func`` only, because test mode bypasses the
reset synchronizers. ``signoff run --only structure,crossings`` then passed on the same layout (7 of 7
and 8 of 8 items).

What the other failures point to
--------------------------------

- The slews at scan inputs come from the same regrouping: a relinked scan input loads a flop's output
  that the placement's repair never saw. The clock tree stage now repairs the design rules again after
  the relink.
- The clock-pin slews stand on the leaves of the entry rows' gated trees. The tree builder clusters a
  gated clock's sinks by load alone, and one row's flops stand all over the west half, so a leaf spanned up
  to 51 x 104 um. The stage now splits such leaves (:doc:`layout_third`).
- Port-register skew follows the tree's skew of 216 ps, which came from an overshooting chain of twelve
  delay buffers at the root of the ungated register tree. The stage now takes buffers off that chain until
  the median arrivals of gated and ungated registers meet.
- Setup, DRC, LVS shorts and the routing check follow the congested routing of :doc:`layout_second`.
- The hold misses in ``capture`` from ``fabric_rst_n`` are not seen by the flow, which times ``func`` only.
  They stay open.
