Ninth layout: the row floorplan with repair after global routing
================================================================

The build folder of :doc:`layout_eighth` was lost with its machine, so this run built the row floorplan
(DR-19) again from an empty build folder, with the flow of commit b9e71e4::

    make route NUM_THREADS=14 FLOW_ROUTE_REPAIR=1 FLOW_DROUTE_ITERATIONS=2

The first global routing stage of this run was stopped in its hold repair (see below); the flow of
b9e71e4 leaves that repair out, and the stage ran again from the same clock tree.

Synthesis gave the netlist of the RTL freeze again (52,343 cells, 8,718 flops). Placement ended at setup
-6.7 ps, TNS -18.1 ps at SS with placement parasitics (layout_eighth's placement, from the same files).
Synthesis to placement took 12 minutes at fourteen threads.

Changes to the flow
-------------------

- ``flow/cts.tcl``: a macro buffer's first tap is the input net of the nearest leaf whose driver stands
  within 50 um of the macro pin (``macro_tap_reach``), and the nearest leaf of all where none does.
- ``flow/grt.tcl``: design-rule and setup repair after global routing run outside an incremental global
  route, as the OpenROAD flow scripts arrange them, and only the legalization after each runs inside one.
  Hold is not repaired there any more.

Clock tree
----------

The tree stage took 20 minutes. Eleven of the 24 macro buffers found a leaf whose driver stands within
reach; the lane buffers east of lane 0 found none and took the nearest leaf as before, so they still hang
on ``clkbuf_3_5_0``. Six buffers moved up the tree, as in layout_eighth. ``scripts/probes/macro_clock_arrivals.tcl``
on this run's global route (rising ``core_clk`` at SS, ps):

.. code-block:: text

    pin                       placement   global route
    u_bank0 clk                  500.5        508.9
    u_bank2 clk                  637.8        643.1
    u_bank7 clk                  638.8        626.9
    lane 1 wclk                  622.4        647.9
    lane 3 wclk                  631.8        674.6
    lane 5 wclk                  637.6        710.7
    lane 7 rclk                  640.6        714.7

The banks agree between the two estimates within 18 ps; lanes 5 to 7 arrive 73 ps later at global route
(97 ps in layout_eighth), 81 ps of it on the level-3 net from ``clkbuf_3_5_0`` to their buffers. The
bound on the first tap cannot help there, since no leaf near those lanes has a driver within reach; a
repeater of their own near the lanes is the remaining remedy, and it has not been tried.

Hold repair at the tree found 2,820 endpoints and inserted 6,768 buffers (layout_eighth 2,881 and
7,067). After the tree's repair, setup at SS was -23.5 ps at ``u_entry_ram`` lane 0 ``waddr_in[3]``,
TNS -1.10 ns, and hold was met (+6.4 ps). ``scripts/probes/clock_slew.tcl`` (TT, placement parasitics)
found 107 of 8,833 clock pins over 60 ps, worst 169.6 ps at ``ld0_data[3]``, the same as layout_eighth.

Global route and its repair
---------------------------

Global routing took 20 minutes (the whole stage 34) and overflows 4,549 gcells (M6 2,711, M4 1,151, M2 433; layout_eighth
4,931), with 1.667 m of wire. Before repair, setup at SS was -252.2 ps at ``entry_mask[1133]``, TNS
-50.2 ns, and hold -143.6 ps at ``u_load1.stage4_bytes[6]``.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - design-rule repair
     - 4
     - 70 slew violations, 122 buffers; TNS -50.2 to -34.5 ns
   * - setup repair (``-repair_tns 20 -max_iterations 100``)
     - 7
     - 434 cells resized, 44 buffers, 22 cells cloned; WNS -147.9 to -107.3 ps
   * - after legalization and incremental global route
     - 1
     - setup -148.1 ps at ``entry_mask[1100]``, TNS -27.6 ns; hold -143.6 ps

The repair that hung in layout_eighth's flow ran this time in minutes, outside an incremental global route.
One clock pin stays over the slew limit, ``clkbuf_leaf_5_u_load1.stage4_clk/A`` at 507 ps against 320,
which design-rule repair does not touch on a clock net.

Hold repair did not finish. A stack sample of the stopped stage (``gdb``) showed each hold buffer's
change going through ``EstimateParasitics::updateParasitics`` into a FastRoute run of the whole grid
(``GlobalRouter::updateDirtyRoutes``) and then a full timing update, inside ``RepairHold::repairEndHold``;
after 21 minutes the repair had not reached its first report line for 931 endpoints. The stage was
stopped, and the flow of b9e71e4 leaves hold repair out after global routing.

The overflow by 20 um bin (``scripts/probes/congestion_bins.py``) is nearly all horizontal (5,607 of 5,824
in the report) and lies in two places: the north-west corner (x 0 to 40 um, y 180 to 220 um: 1,929) and
the column at x 140 to 160 um (about 2,300 over the full height). The second is the narrow channel between
the middle and east bank columns (picture of the placement, ``make place-image``): the L2 ports stand on
the east edge and their logic west of the banks, and over the banks only M6 runs west to east, which is
the M6 overflow of 2,711.

Test-mode removal
-----------------

``scripts/probes/test_reset_removal.tcl`` reads the tree's database with the capture constraints. It
found 26 of 337 endpoints of ``fabric_rst_n`` failing removal, worst -177.8 ps at SS (-107.4 ps at FF) at
``u_link_reset.stage1_q``, and none of ``core_rst_n`` (722 endpoints, worst +44.1 ps). Hold repair in
capture mode found 249 endpoints, inserted 206 buffers in 34 seconds at one thread, and took the
``fabric_rst_n`` removal to +90.3 ps at SS and +16.9 ps at FF. The flow does not run that repair yet.

Detailed routing
----------------

Antenna repair found nothing to repair before routing. Three passes (``FLOW_DROUTE_ITERATIONS=2``) took
80 minutes at fourteen threads, with a peak of 35.7 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - shorts (of them M6)
     - minutes
     - layout_eighth
   * - 0
     - 55,054
     - 9,207 (1,227)
     - 22.0
     - 52,133, 8,310 (1,133)
   * - 1
     - 19,305
     - 3,092 (128)
     - 33.2
     - 15,834, 2,317 (84)
   * - 2
     - 17,919
     - 3,029 (106)
     - 24.8
     - 14,973, 2,137 (72)

Routed wire is 1.461 m. After pass 2 the markers stand mostly on M2 (eolKeepOut 3,816, shorts 1,030,
EOL 832), M3 (metal spacing 1,656, eolKeepOut 1,213, shorts 743) and M4 (eolKeepOut 2,744, shorts 878).
This layout routes about a fifth worse than layout_eighth at each pass, with less global-route overflow
(4,549 against 4,931); the two differ in the tree (299 fewer hold buffers) and in the repair after
global routing (166 more buffers, 434 cells resized, and the incremental global route of the moved
nets). Which of these costs the router more has not been separated. The router's later rows
(``make reroute``) did not run, so that the sign-off run fitted in the session.

GDS, views and sign-off
-----------------------

``make -j 4 gds views`` (same variables, the reroute stage passing the routing database on) took
10 minutes, and ``make layout-image`` drew the README's picture from the GDS. ``scripts/run_checks.sh
signoff-run`` with the same variables ran ``signoff run signoff/l1d_store.toml --record -j 8`` in 65
minutes. Its verdict is SIGNOFF OPEN: 21 checks pass, 7 are open (routing, ir, drc, lvs, slack, clocks,
electrical), each in signoff/pending with this run's figure.

.. list-table::
   :header-rows: 1

   * - item
     - layout_sixth (columns)
     - this run
   * - setup at SS (func)
     - -391.7 ps, 5,837 endpoints
     - -187.3 ps, 3,824 endpoints, 143.7 ns in all
   * - hold at SS / FF (func)
     - -334.6 / -313.5 ps
     - -158.5 / -188.0 ps, 80 / 284 endpoints
   * - removal, capture and shift, SS
     - -316.7 ps from ``fabric_rst_n``
     - -125.2 ps from ``fabric_rst_n`` at ``u_link_reset``, 2 of 6 endpoints
   * - slew at SS
     - 1,493 pins, worst 753 ps
     - 515 pins, worst 624.3 ps
   * - clock-pin slew at TT
     - 335.3 ps, 1,674 pins
     - 220.1 ps, 95 pins
   * - port registers from the mean, SS
     - 146.8 ps, 687 of 1,513
     - 72.2 ps, 4 of 1,504
   * - static IR drop VDD / VSS
     - 4.64% / 4.90%
     - 5.46% (lane 5) / 4.49% (lane 4)
   * - routing check
     - 22,197 markers, 6,383 shorts
     - 17,655 markers, 2,744 shorts, 0 opens
   * - LVS shorts
     - 315
     - 732
   * - power
     - 160.4 mW
     - 159.9 mW
   * - wire
     - 1.620 m
     - 1.461 m

Lock, size, structure, placement, design, coverage, bench, grid, equivalence, crossings, the RTL
comparison, power, every gate-level run, parasitics, corners, macros, mutants, constraints and SDC pass.
The hold misses stand behind load pipe 1's stage-4 clock tree, whose level-2 buffer drives leaves 5 to 10
with 279 ps of delay on one stage in the flow's final extraction (leaf input slew 540 to 568 ps), and
hold repair no longer follows global routing. The two removal misses are those the ``testhold`` stage of
the next flow repairs (above). The DRC and routing markers crowd into the north-west corner (x 10 to
30 um, y 180 to 205 um), where global routing overflowed most. The IR drop rose at the entry RAM row,
which now stands along the north edge, on the grid drawn for the columns.

The project's own checks ran after it, on the final netlist and database (``scripts/run_checks.sh sim-reset
sim-scan-final check-layout check-resets layout-image``): the reset simulation (0 unknown values), the
scan shift through all 16 chains and the reset structure check pass. The layout check passes 15 items and
misses 3, all on the tree with placement parasitics: ``core_clk`` skew 192.0 ps at SS and 157.5 ps at FF
against 107.1, and insertion delay 679.6 ps at SS against 450. SLVT cells are 2.47% of cells.

What the next layout takes from this run
----------------------------------------

- The ``testhold`` stage (commit 27f1052, merged after this run) repairs hold and removal with the capture
  constraints after the tree. Run on this layout's tree alone, it found 249 endpoints, inserted 206
  buffers in under a minute and left ``fabric_rst_n`` removal at +92.8 ps at SS and +18.1 ps at FF. It
  has not run through routing.
- Hold after routing needs a repair on the routed database, since the repair after global routing does
  not finish; the misses sit behind one gated tree (load pipe 1, stage 4) whose level-2 net routing
  stretched.
- The lanes east of lane 0 need a clock repeater of their own; the first-tap bound cannot reach them.
- The overflow in the channel between bank chunks 2 and 3 and in the north-west corner, and the IR drop at
  the entry RAM row, call for floorplan and grid changes that have not been tried.

The ``testhold`` stage through global routing
---------------------------------------------

After this run, the flow of 82f0109 ran ``testhold`` and ``grt`` on a copy of this run's stages up to
the tree (``make grt NUM_THREADS=14 FLOW_ROUTE_REPAIR=1`` with ``FLOW_BUILD`` in a folder of its own).
``testhold`` gave the same figures at fourteen threads as at one (206 buffers, ``fabric_rst_n`` removal
+92.8 ps at SS). Global routing then overflowed 6,484 gcells against 4,549 without the stage, and before
its repair showed setup -379.4 ps at ``entry_mask[1369]`` (-252.2 without) and hold -94.5 ps (-143.6).
206 buffers on the reset paths moved the global route's result this much, so the overflow figures of
single runs are less firm than their digits suggest. Design-rule repair took 6 minutes and TNS from -54.0 to
-29.2 ns; the setup repair after it had not finished when this record was written, and the layout was
not routed.
