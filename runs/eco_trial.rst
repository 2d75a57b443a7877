Snoop hold ECO, first trial
===========================

The first trial of the snoop hold ECO ran on the base layout of :doc:`layout_third`, whose detailed routing
is not clean. It covers the ECO's synthesis, the netlist patch of the base database and its equivalence
check. Every tool ran with two threads or one, beside other work on the machine.

ECO synthesis
-------------

``make eco-synth`` took 83 s with one thread. The patched RTL gives two flops more than the base and a few
dozen cells fewer, since the drain's cancel logic is gone:

.. list-table::
   :header-rows: 1

   * - figure
     - base synthesis
     - ECO synthesis
   * - cells
     - 52,343
     - 52,093
   * - flops
     - 8,718
     - 8,720

The first version of the acknowledgment schedule computed a slot number, and synthesis named the flop of
``ack_later[1]`` after ``ack_free[1]``, a wire equal to it. The schedule was rewritten with the two
``*_later`` flags, which gave the register its own name. ``u_drain.write_pending`` is now named
``drain_write``, and the patch script maps that name.

Netlist patch
-------------

A cone copy from the changed registers alone would not fit the budget. The first run compared 1,392
differing sinks, most of them the bank write data of the eight data macros, which all follow
``drain_write``, and copied 2,609 gates. The script therefore replaces ``drain_write`` and the 42 snoop
signals where the base computes them, and copies cones only for what still differs.

The first runs of that version passed the script's own simulation, and the sign-off equivalence check
failed::

    FAIL  equiv        5 of 6 items passed, 134 s
            fail registers: 129 of 8720 registers' next states differ from the synthesised netlist:
            entry_state[0], entry_state[10], entry_state[11], entry_state[12], entry_state[13] and 124 more

All 129 registers depend on the claim, and none of the registers that only follow the write did. A base
net that agreed with the claim on all 1,024 random patterns had been taken for it, and it differs from the
claim only in rare states. Directed patterns for the snoop and grant of each entry alone did not change the
result (128 registers). The fix takes the claim from the enable pin of the claimed line's clock gate,
which is the claim by construction, puts that net first for the cone copy too, and draws the random
patterns with a one in a half, an eighth and seven eighths of them. The run after that passed:

.. list-table::
   :header-rows: 1

   * - figure
     - claim by signature
     - claim from the clock gate
   * - sinks that differ before the patch
     - 1,405
     - 1,406
   * - loads moved (write, snoops)
     - 156, 87
     - 156, 87
   * - gates copied from the ECO netlist
     - 22
     - 42
   * - cells added, flops included
     - 154
     - 183
   * - gates swept
     - 51
     - 62
   * - sinks that differ after the patch (simulation)
     - 0
     - 0
   * - ``signoff run --only equiv``
     - fails, 128 registers
     - passes, 6 of 6 items, 72 s

The netlist stage (``ECO_STAGE=logic``) took about 4 minutes, most of it in simulating both netlists. Both
new flops sit on ``clknet_leaf_52_core_clk_regs``, the ungated leaf of ``snoop_valid``. ``ack_later[0]``
joined chain 13 after ``u_array.load_source[11]`` and ``ack_later[1]`` chain 12 after ``snoop_valid``, so
each of those chains is one flop longer.

Layout
------

The first run of the full script (``make eco``) stopped after the netlist patch, at the start of global
routing::

    Error: eco.tcl, 451 can't read "route_adjustment": no such variable

The flow's settings had moved to a track model of their own (``route_adjustments`` and
``set_routing_model``) while the trial ran. The script now calls ``set_routing_model``, and the layout part
(fill around the new cells, locked legalization, incremental global routing, bounded detailed routing,
fill and outputs) has not run since. There is no routed ECO database, no GDS and no figure of timing,
routing or fill yet.

Layout on layout_fourth
-----------------------

The script then ran on the final database of :doc:`layout_fourth` (``make eco ECO_THREADS=10``, beside
that layout's sign-off run). The netlist patch gave the same figures there: 183 cells added, none moved,
73 dead gates swept, no sink different after the patch. ``ack_later[0]`` took ``clknet_3_6_0_core_clk_regs``
and chain 14, ``ack_later[1]`` took ``clknet_leaf_15_core_clk_regs`` and chain 12. Three faults of the
layout part showed up on the way and were mended in the script:

- Legalization failed on two new cells (DPL-0036). The flow's one-site padding left no site between the
  locked cells of the base, so the ECO's cells are now legalized unpadded. One cell whose neighbours lay
  on both sides of a macro had landed on the macro, so such cells now move to the nearer side, outside
  the halo. Fillers are taken out within 8 um of each new cell, not 5.
- ``filler_placement`` laid new fillers over the returned ones (64,838 overlaps), since the legaliser
  takes fillers for free space. The sites between a new cell and the edges of a filler that it covers
  now get single-site fillers of the same implant: 72,315 fillers went back under their own names, and
  114 were added.
- The returned fillers were placed before they were turned, so the flipped rows' fillers stood off their
  rows (485 cells). Orientation now comes first.

Incremental global routing took 21 seconds and rerouted 166 nets. Detailed routing then reported
``[ERROR DRT-1231] Pin u_load1.stage2_chunk_match[154]$_SDFF_PN0_/SI does not have access point`` and,
at 20% of its first pass with 30.6 GB, was killed by the kernel for memory, since the sign-off run took
the rest. On a base with 93,689 router violations, a detailed pass of the ECO covers the whole die. A second
run alone on 14 threads (8 minutes to detailed routing) stopped at the same pin, this time on the error
itself::

    [ERROR DRT-1231] Pin u_load1.stage2_chunk_match\[154\]$_SDFF_PN0_/SI does not have access point
    Error: eco.tcl, 1044 DRT-1231

That flop is a cell of the base, not one of the patch, and its net was not touched. There is still no
routed ECO database, no GDS and no sign-off figure of the ECO.

Routed on layout_fourth
-----------------------

The routing part of ``eco/eco.tcl`` now removes every signal wire after the incremental global route, so
that detailed routing starts from the guides of all nets, as the base's own route did. ``make eco
ECO_THREADS=8`` ran beside the clock tree and global route of a clean-checkout build on 14 threads, so the
machine was oversubscribed. It took 58 minutes: 6 to detailed routing, then one pass of 52 minutes with a
peak of 33.6 GB. DRT-1231 did not appear::

    [INFO DRT-0199]   Number of violations = 95466.
    Total wire length = 1627520 um.

The base's own pass, at 14 threads, left 93,689. The netlist patch gave the same figures as before (183
cells added, 73 swept, 114 single-site fillers).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make eco-gds``
     - GDS written
     - 4 min 19 s
   * - ``make eco-sim-scan``
     - SCAN CHECK PASS, 16 chains, no wrong value (chain 12 one flop longer)
     - 4 min 31 s
   * - ``make eco-equiv``
     - PASS, 6 of 6 items, on the routed database
     - 114 s
   * - ``signoff run --only frozen,goals``
     - frozen FAIL, 5 of 7 items; ``eco_cells`` = 183
     - 263 s

The frozen check counted the 73 swept gates as placement changes, and the exceptions ``FILLER_*`` and
``eco_*`` matched no change, since fillers went back under their own names and new cells are additions,
not changes. The configuration now lists the swept gates by name and drops the two patterns, and
``signoff run --only frozen`` then passed 7 of 7 items (339 s). The goal ``bench_store_rate`` errs in a run
without the bench, as expected.

Not run or not passed
---------------------

- The bench of the ECO ran apart (:doc:`eco_bench`), not in this trial.
- Gate-level simulation, timing and every layout check of the ECO configuration were not run.
- The ECO's routing is one pass, as the base's is, and leaves 95,466 router violations. No full sign-off
  run of the ECO has been made.
- The script's simulation is no proof. One false match got through it, and only the equivalence check
  found it.
