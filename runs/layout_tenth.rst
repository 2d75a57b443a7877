Tenth layout: a gap between the bank rows, M7 over the entry RAMs, test-mode hold
===================================================================================

This run changed the floorplan and the grid where :doc:`layout_ninth` had shown the causes of its misses,
and carried the testhold stage through routing. It was built in a build folder of its own, from synthesis,
with the flow of commit 3674324::

    make route NUM_THREADS=14 FLOW_ROUTE_REPAIR=1 FLOW_DROUTE_ITERATIONS=2

Synthesis gave the netlist of the RTL freeze again (the same file as layout_ninth's, byte for byte).

Changes to the flow
-------------------

- ``flow/floorplan.tcl``: layout_ninth's global route overflowed 2,711 gcells on M6, nearly all over
  chunk 3 (x 144 to 164 um, below the entry RAM row), where only M6 runs west to east and the bank read
  data of all eight banks, the eviction data and the L2 port nets cross; the channel between chunks 2 and 3
  itself overflowed 78. The array now stands on the first macro grid line inside the core (y 2.16 um,
  its halo reaching into the core margin), and the two rows of banks stand 4.32 um apart
  (``bank_row_gap``), so that M2, M4 and M6 cross the array in the gap. The entry RAM row moved up by one
  macro grid step (y 181.44 um, its halo in the core margin), which kept the strip between the row and the
  array as wide as before. The east-edge fill and eviction pins are centred on the gap, and the AHB pins
  stay west of the entry RAM row (x 4 to 72.5 um).
- ``flow/pdn.tcl``: layout_ninth's static drop was 5.46% on VDD at entry RAM lane 5, with one M7 pair of
  the core grid for each 8.36 um lane. The lanes' macro grid now adds M7 pairs of its own every 5.4 um,
  connected to M6 below and M8 above. Both nets stay connected (PSM-0040).
- ``flow/grt.tcl``: an optional hold repair after global routing (``FLOW_ROUTE_HOLD=1``), described below.
  This run's stage ran without it.

Placement and clock tree
------------------------

Placement ended at setup -2.85 ps, TNS -3.9 ps at SS with placement parasitics (layout_ninth -6.7 ps).
The tree stage took 38 minutes (layout_ninth 20): hold repair found 3,219 endpoints and inserted 7,746
buffers (layout_ninth 2,820 and 6,768). After it, setup at SS was -44.5 ps at ``own_req_line[7]``, TNS
-1.38 ns, and hold was met (+4.7 ps). Three of the 24 macro buffers found a leaf within reach, and four
moved up the tree.

The testhold stage found 25 of 337 ``fabric_rst_n`` endpoints failing removal in capture mode, worst
-296.0 ps at SS and -179.1 ps at FF, and none of ``core_rst_n``. It inserted 89 buffers and took
``fabric_rst_n`` to +104.3 ps at SS and +14.3 ps at FF.

First global route: hold repair after it, stopped at its bound
---------------------------------------------------------------

The stage first ran with a hold repair after the setup repair. With the global route's parasitics each
hold buffer calls the global router (layout_ninth's record), so the repair read the global route's
parasitics of every net back from SPEF over placement estimates, which prices only the nets that the
repair makes or changes by placement. On layout_ninth's global-route database that probe
(``scripts/probes/grt_repair.tcl``, step ``hold_spef``) repaired 962 endpoints with 2,036 buffers in 6
minutes, from -143.7 to +10.0 ps; after its legalization and reroute the hold slack was -30.5 ps (in a
probe session that had not routed itself, 408 of the changed pins had no global route, so that figure is
only indicative).

This run's global route took 18.5 minutes and overflowed 7,994 gcells (M6 3,335, M4 2,555, M2 1,903;
layout_ninth 4,549), with 1.677 m of wire. Before repair, setup at SS was -188.2 ps at
``entry_mask[1577]``, TNS -66.4 ns, and hold -114.6 ps at ``u_load0.stage4_entry_word[41]`` (scan input).
Design-rule repair inserted 125 buffers on 64 nets in 4 minutes; setup repair resized 1,033 cells, inserted
49 buffers and cloned 7 in 12 minutes, to -54.5 ps before legalization. The hold repair then found 1,368
endpoints (TNS -36.3 ns) and inserted 4,156 buffers in 11 minutes, 5% of the cells, which reached the bound
``-max_buffer_percent 5`` at -99.4 ps (TNS -2.6 ns), and the repair stopped the stage::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4156 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Error: grt.tcl, 102 RSZ-0060

Hold at this global route is spread over far more endpoints than layout_ninth's sign-off found (80 at SS,
284 at FF), and buffering it takes thousands of cells in the congested west half. The flow therefore
leaves the repair out unless ``FLOW_ROUTE_HOLD=1``, and a bound reached no longer stops the stage. The
global route ran again without it; the causes of these hold misses are the clock branches that cross the
array (below), which the tree stage does not see.

Clock branches across the array
-------------------------------

layout_ninth's worst hold path at FF (sign-off report ``timing/func/FF/hold.rpt``) ends at
``u_load1.stage4_entry_word[63]``. Its capture clock passes ``clkbuf_2_2_0_u_load1.stage4_clk`` (75.6 fF,
11 loads) and then ``clkbuf_leaf_7_u_load1.stage4_clk``, whose line shows 229.8 ps, nearly all of it the
wire between the two. The level-2 buffer stands at x 139.1 um, in the channel between chunks 2 and 3,
and its net reaches leaf buffers at x 139 to 143 um beside it, at x 100 to 103 um in the channel
between chunks 0 and 1, and at x 73 um west of the array
(``scripts/probes/net_pins.tcl`` on layout_ninth's final database). So one net of the tree
crosses chunks 0 to 2, where only M6 runs west to east, and routing priced it far above the placement
estimate that the tree was balanced on. The stage-4 registers of that load pipe stand on both sides of
the array, and the tree's clustering does not split them by side. A tree stage that keeps each clock
net on one side of the array (or that buffers a crossing net at the array's edge) is the remedy, and it
has not been tried.

Global route
------------

Global routing gives the same result with the same inputs: the stage without hold repair overflowed 7,994
gcells again, in 21 minutes. The congestion report's overflow by region (``scripts/probes/congestion_bins.py``
and a sum by region of the same report; the report counts 5,824 for layout_ninth and 7,874 for this run,
a little below the router's totals):

.. list-table::
   :header-rows: 1

   * - region
     - layout_ninth
     - layout_tenth
   * - chunk 3 and the channel west of it (x from 137 um, below the row)
     - 2,576
     - 1,970
   * - of that, the rows at the gap (y 84 to 94 um)
     - 140
     - 41
   * - the rest of the array (x 93 to 137 um, below the row)
     - 615
     - 751
   * - north-west corner (x below 60 um, y from 160 um)
     - 2,076
     - 4,662
   * - the entry RAM row's band (x from 60 um, y from 176 um)
     - 370
     - 424
   * - elsewhere
     - 187
     - 67

The gap took a quarter off the overflow over chunk 3, as intended, and the north-west corner doubled. There
the overflow is horizontal and grows from y 176 um upward (733 at y 200 to 204 um against 366), while the
cell density of the corner's 20 um bins is 31% to 62% (``scripts/probes/density.tcl``, layout_ninth 32%
to 57%).

The nets in that corner's overflow are local. Of the 3,000 nets named most often in its report entries
(x below 60 um, y from 176 um), 2,800 have all their pins west of x 77 um and north of y 150 um; 16 reach
the entry RAM row. ``scripts/probes/hold_sources.tcl`` on this run's global-route database counts the
hold buffers by 20 um bin: the column at the west edge holds 2,668 of them, and the east strip 2,327,
next to the port registers. Of the 1,949 in the corner (x 0 to 40 um, y from 160 um), 1,064 take their
data from a port, 456 from ``u_ingest.store_data``, 265 from ``u_ingest.input_data`` and 26 from
``u_ingest.input_mask``. So the corner is full of hold delay chains, on the store ports and between the
ingest's input and store registers, which the tree stage places beside the registers, at the corner where
the store pins stand.

Their cause is not a late clock. ``scripts/probes/arrivals.tcl`` on this run's tree (SS, placement
parasitics, with the tree stage's constraints) puts the ports' reference register ``entry_mask[508]`` at
571.1 ps and the ingest's input registers at a median of 572.9 ps (store registers 567.5 ps). The ports'
minimum input delay is 0 from that reference register's clock pin, and the 5% early and late derates act
on some 570 ps of clock path on both sides. The same probe's minimum path through ``st0_data[5]``
(``PROBE_MIN_THROUGH``) takes the reference at 500.4 ps (early) and the capturing
``u_ingest.input_data[5]`` at 566.2 ps (late), with 0.0 ps of clock reconvergence pessimism removed,
although both clock paths share the tree down to ``clkbuf_2_2__f_core_clk``; after repair that path
carries four buffers, three of them hold buffers, and meets hold by 65.6 ps at SS. Every store input bit
therefore needs some 60 ps of data delay plus the hold time and the 8 ps of uncertainty, which is two to
three buffers on each of several hundred ports. The remedy is a shorter tree (the plan's insertion delay
is 450 ps; this tree's is about 570 ps to the registers at SS, of which the delay chain at the root of the
ungated tree is about 100 ps), not the floorplan, and it has not been tried.
The layout of the pins and macros does not decide this corner; a trial below agrees.

Trial: the row back at y 179.28 um
----------------------------------

To see whether the row's move into the margin caused the corner's overflow, a trial ran the same flow
with only the row back at y 179.28 um (the gap kept), from floorplan to global route without repair,
beside this run's global route and routing, at three threads (``FLOW_ROUTE_REPAIR=0``). Placement ended
at -7.4 ps. Global routing took 27 minutes and overflowed 11,603 gcells (M6 5,180, M4 3,833, M2 2,304):
north-west corner 6,019, chunk 3 and its channel 3,126, the rest of the array 1,060, the row's band
1,250. The thread count changes the placement, so the trial's figures do not compare with this run's one
for one; they do show that putting the row back does not relieve the corner, which agrees with the hold
chains above. The trial was not routed and left no files in the repository.

Detailed routing
----------------

Three passes (``FLOW_DROUTE_ITERATIONS=2``) took 85 minutes at fourteen threads, with a peak of 36.4 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - shorts (of them M6)
     - minutes
     - layout_ninth
   * - 0
     - 64,903
     - 12,493 (1,406)
     - 28.1
     - 55,054, 9,207 (1,227)
   * - 1
     - 30,058
     - 6,541 (333)
     - 30.1
     - 19,305, 3,092 (128)
   * - 2
     - 31,445
     - 6,971 (305)
     - 26.7
     - 17,919, 3,029 (106)

Routed wire is 1.471 m (layout_ninth 1.461 m). The third pass added violations, so this global route's
overflow (7,994 against 4,549) reaches the router: the layout routes worse than layout_ninth at every pass,
and what the gap gained over chunk 3 the north-west corner lost.

Final database and sign-off
---------------------------

``make -j 4 gds views`` wrote the final database, GDS and views; the flow's extraction at SS gave setup
-105.0 ps, TNS -17.3 ns, and hold -78.1 ps (layout_ninth -187.3 ps, -143.7 ns, -158.5 ps). The project's
own checks on the final netlist and layout (``scripts/run_checks.sh sim-reset sim-scan-final
check-layout check-resets layout-image``, 9.7 minutes beside the sign-off run): reset check and scan shift
through all 16 chains pass, the reset structure check passes, and the layout check fails 4 of 18 items,
as before (placement parasitics on the final database): ``core_clk`` skew 230.5 ps slow and 170.4 ps fast against 107.1, insertion delay 713.4 ps slow
and 473.5 ps fast against 450 (SLVT 3.27% of cells).

``signoff run signoff/l1d_store.toml --out build/signoff/full --record -j 8`` (signoff 1.6d) on this
run's final database, the items read when this record was written:

.. list-table::
   :header-rows: 1

   * - item
     - layout_tenth
     - layout_ninth
   * - setup, SS
     - -105.0 ps, 707 of 19,786 endpoints, 17.3 ns
     - -187.3 ps, 3,824, 143.7 ns
   * - hold, SS / TT / FF (all three modes)
     - -78.1 / -90.2 / -101.1 ps; 54 / 230 / 555 endpoints
     - -158.5 / -172.2 / -188.0 ps; 80 / 144 / 284
   * - removal from ``fabric_rst_n`` in capture and shift
     - not among the misses
     - -125.2 ps
   * - slew, SS
     - 402 pins, worst 646.5 ps at ``place22696/A``
     - 515 pins, 624.3 ps
   * - static IR drop
     - 6.37% VDD at lane 5, 4.91% VSS at lane 4
     - 5.46%, 4.49%
   * - clock-pin slew, TT
     - 124.8 ps, 88 of 8,718 pins
     - 220.1 ps, 95
   * - port registers from the mean arrival, SS
     - 95.1 ps, 198 of 1,506
     - 72.2 ps, 4
   * - LVS shorts
     - 700
     - 732
   * - design rules (80 windows)
     - markers in 17 judged rules, mostly in the north-west corner
     - 15 of 18

The run finished after 74 minutes, after the session had landed, and printed
``SIGNOFF OPEN l1d_store (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks,
electrical``. ``--record`` wrote its fourteen figures to runs/signoff.csv. The routing check passed 4 of
its 40 items (inside, opens, top layer, top supply layer; 0 of 77,670 signal nets open) and failed 36:
31,117 rule markers and 6,295 shorts, against layout_ninth's 17,655 and 2,744. ::

  OPEN  routing      4 of 40 items passed, 4434 s
  SIGNOFF OPEN l1d_store (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

The markers bunch in the north-west corner. Counted in 20 um squares from routing/violations.txt,
19,977 of the 31,117 stand west of x 40 um and north of y 160 um (layout_ninth 7,659 of 17,655), 12,782
of them between y 180 and 200 um. That corner holds the store ports, their input registers and part of
the AHB slave. A count of the routed database west of x 40 um and north of y 170 um finds about 7,300 cells
covering 62% of the area, 1,756 of them BUFx2 hold buffers. Coverage (100% of lines and branches), mutants, the
gate-level runs, equivalence and power (160.1 mW) passed. Setup and hold improved by about 80 ps each. Removal from ``fabric_rst_n`` no longer misses, which the
testhold stage did. The worst hold paths now end at load pipe 0's stage-4 registers, from
``ld0_data[112]`` through the scan input at TT and FF. The IR drop grew: the lanes' own M7 pairs did
not help, and the row moved 2.16 um further from the assumed bump plan's last row of VDD pads (y 175 um);
the drop is at the lanes' middle, y 195.4 um. Clock-pin slew improved and port-register skew got worse
(``ld0_data`` registers early, load pipe 0's stage-4 registers late against the mean).

What the next layout takes
--------------------------

- A shorter tree, or port budgets that credit the common clock path, so that the store ports stop
  filling the north-west corner with hold chains; the corner is now the larger part of the overflow.
- A tree stage that keeps each clock net on one side of the array, against the stretched branches
  behind the remaining hold misses.
- The entry RAM row back inside the core at y 179.28 um (nearer the last row of VDD pads); the M7 pairs
  over the lanes stay until a run shows them useless on their own.
- The bank-row gap kept: it took a quarter off the overflow over chunk 3.
