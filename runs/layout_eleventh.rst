Eleventh layout: the kit's hold buffer
======================================

:doc:`layout_tenth` left two thirds of its routing violations in the north-west corner, where the store
ports, their input registers and 1,756 BUFx2 hold buffers stand. The platform bars the kit's hold
buffers (``HB1xp67`` to ``HB4xp67``) with its other weak cells, so the resizer's hold buffer was
``BUFx2_ASAP7_75t_R``, about 18 ps at FF. This run changed only that. It used the flow of commit 293111a,
from the floorplan on (synthesis was unchanged), in a build folder of its own::

    make route NUM_THREADS=14 FLOW_ROUTE_REPAIR=1 FLOW_DROUTE_ITERATIONS=2

Changes to the flow
-------------------

- ``flow/common.tcl``: ``repair_hold`` lifts the bar from ``HB4xp67`` (every threshold voltage) for one
  ``repair_timing -hold`` and puts it back afterwards, so that no other repair uses the weak cells. The
  resizer then picks ``HB4xp67_ASAP7_75t_R``, 38 to 45 ps at FF, twice BUFx2's delay per unit of area
  (``report_buffers``). The tree stage, the testhold stage and the hold repair after global routing call it.
  On the placed database of layout_ninth, a test of it inserted 503 buffers, all ``HB4xp67_ASAP7_75t_R``,
  and ``report_buffers`` named ``BUFx2_ASAP7_75t_R`` again after it.
- ``flow/grt.tcl``: the hold repair after global routing runs by default (``FLOW_ROUTE_HOLD=0`` leaves it
  out), and its buffer bound no longer stops the stage. After the first attempt of the stage crashed
  (below), commit 41d15bf legalizes the hold buffers outside an incremental global route and routes the
  design again.

Placement and clock tree
------------------------

Placement repeated layout_tenth's exactly (setup -2.85 ps, TNS -3.86 ps at SS, 22,530 um2), as the floorplan
and placement inputs were unchanged. The tree stage found the same 3,219 hold endpoints as layout_tenth and
inserted 3,171 hold buffers against 7,746; the standard-cell area after it was 23,231 um2 against 23,474.
Setup after the tree was -46.5 ps at SS (layout_tenth -44.5), TNS -1.51 ns (-1.38). The testhold stage
found 177 capture-mode hold endpoints, 25 of them ``fabric_rst_n`` removal misses (worst -295.9 ps at SS),
and inserted 154 buffers; removal from ``fabric_rst_n`` then had +142.2 ps at SS and +20.0 ps at FF.

Global route
------------

The global route took 16 minutes and overflowed 2,910 gcells, against layout_tenth's 7,994, with 1.626 m
of wire (1.677 m). The north-west corner, 7,448 gcells of layout_tenth's overflow west of x 40 um and north
of y 160 um, now has 50. What remains is M6 over the east banks, 1,716 gcells between x 140 and 160 um,
most of it over the south row (y 0 to 80 um), where only M6 crosses a bank west to east.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              417961        258877           61.94%             1 /  0 / 64
    M4              651734        383167           58.79%             2 /  1 / 642
    M6              691804        447495           64.69%             4 /  0 / 2134
    Total          3932805       2450220           62.30%             9 /  5 / 2910

.. list-table::
   :header-rows: 1

   * - global route
     - layout_tenth
     - layout_eleventh
   * - overflow, M2 / M4 / M6
     - 1,903 / 2,555 / 3,335
     - 64 / 642 / 2,134
   * - overflow, all layers
     - 7,994
     - 2,910
   * - wire
     - 1.677 m
     - 1.626 m
   * - hold buffers at the tree
     - 7,746
     - 3,171

Repair after global routing
---------------------------

Design-rule repair inserted 128 buffers on 74 nets in 3 minutes. Before setup repair the worst setup slack
was -136.6 ps at SS, at ``u_ctrl.u_config.u_destination_gate.u_cell/ENA``, with 3,550 failing endpoints and
TNS -106.9 ns (layout_tenth -188.2 ps, -66.4 ns). Setup repair took it to -110.3 ps and -16.6 ns on 1,258
endpoints in 13 minutes (layout_tenth -121.1 ps, -4.5 ns).

Hold before its repair was -195.9 ps at ``u_load0.stage4_entry_word[41]`` (scan input), on 1,134 endpoints
with TNS -31.6 ns (layout_tenth -114.6 ps, 1,368 endpoints, -36.3 ns). The repair inserted 763 buffers in
9 minutes, 0.8% of the area, and left -2.6 ps at one entry RAM address pin. The legalization that followed,
inside an incremental global route as after the setup repair, then stopped the stage::

    [INFO RSZ-0032] Inserted 763 hold buffers.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::setOrient(odb::dbOrientType) in /usr/local/bin/openroad.bin
     5# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The same legalization after the setup repair had passed in this session, and the hold repair had run
between a write and a read of the global route's parasitics (SPEF), so one of the two left the router in a
state that the placer's callback could not use; which one was not found. The stage now legalizes the hold buffers on their own and routes the whole
design again, which costs one more global route, and ran again from its start.


Second attempt of the stage
---------------------------

The stage ran again from its start with commit 41d15bf. Beside the CI run of the same commit, its first
global route took 24 minutes instead of 16 and gave the same result (2,910 gcells). The repairs repeated
the first attempt's: 128 design-rule buffers, setup -110.3 ps after its repair, and 763 hold buffers that
left -2.6 ps. The hold buffers were then legalized alone (up to 36 um of displacement, 1% more
half-perimeter wire) and the whole design was routed again.

That global route came out worse than the one that the repairs had been judged on. Its congestion report
sums 5,079 gcells of overflow against 2,991 for the first route, and 1,645 of them stand again in the
north-west corner, west of x 20 um and north of y 180 um, where the hold repair had put buffers on the
store port inputs. With its parasitics the worst setup slack at SS was -225.9 ps at ``entry_mask[1116]``
with TNS -57.6 ns, and hold -82.4 ps at ``u_load1.stage4_entry_word[50]`` (scan input).

.. code-block:: text

    entry_mask[1116]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1495.53 1721.44 -225.91 (VIOLATED)
    u_load1.stage4_entry_word[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  429.46  347.05  -82.41 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - after the stage
     - layout_tenth
     - layout_eleventh
   * - overflow (congestion report)
     - 7,994
     - 5,079
   * - setup at SS, global route parasitics
     - -121.1 ps, TNS -4.5 ns
     - -225.9 ps, TNS -57.6 ns
   * - hold at SS, global route parasitics
     - -114.6 ps (no hold repair)
     - -82.4 ps

Detailed routing started from this database. A third attempt of the stage without the second route
would have cost another 45 minutes before routing, and was left for a later run.



Detailed routing
----------------

Antenna repair ran first, and three routing passes took 81.6 minutes with 14 threads and a peak of
35.8 GB. They left 50,852, 15,431 and 14,628 violations, the fewest of the row floorplan after each of
its passes, with 2,050 shorts, 64 of them on M6, and 1.445 m of wire.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 14628.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    678     28    492      9    672     12     89      4     64      0      2
    eolKeepOut           0   3639      0    923      0   2134      0    432      0     66      0     12
    [INFO DRT-0267] cpu time = 17:05:37, elapsed time = 01:21:34, memory = 30172.43 (MB), peak = 35848.82 (MB)

.. list-table::
   :header-rows: 1

   * - routing
     - layout_ninth
     - layout_tenth
     - layout_eleventh
   * - violations after passes 1, 2 and 3
     - 55,054, 19,305, 17,919
     - 64,903, 30,058, 31,445
     - 50,852, 15,431, 14,628
   * - M6 shorts after the last pass
     - 106
     - 305
     - 64
   * - wire
     - 1.461 m
     - 1.471 m
     - 1.445 m

Counted in 20 um squares from the router's report, the violations now spread over the whole west half,
where the logic stands, and 3,246 of them lie west of x 40 um and north of y 180 um (layout_tenth's
sign-off check counted 12,782 there between y 180 and 200 um alone). East of x 100 um, over the array and
the east strip, there are 531.



Timing at the flow's extraction
-------------------------------

The finish stage extracted the routed database (OpenRCX) and timed it at SS: setup -254.9 ps at
``entry_mask[1116]``, TNS -152.7 ns, and hold -34.3 ps at ``u_load1.stage4_bank_word[33]`` (scan input from
``ld1_data[13]``), against layout_tenth's -105.0 ps, -17.3 ns and -78.1 ps. The worst setup path loses
331.8 ps on one net, driven by ``place17788`` (BUFx3), which the second global route and the routing after
it stretched and which no repair saw, since the repairs had been judged on the first global route.

.. code-block:: text

    45.73 1387.60 v place17790/Y (BUFx10_ASAP7_75t_L)
   331.81 1719.41 v place17788/Y (BUFx3_ASAP7_75t_L)
    65.32 1784.72 v _67487_/Y (AO222x2_ASAP7_75t_L)
          1784.89   data arrival time
          1529.95   data required time


The project's own checks
------------------------

``make gds views`` took about 10 minutes after routing. On the final database, the reset simulation and
the scan shift through all 16 chains pass, and so does the reset structure check. The layout check passes
14 of 18: SLVT is 3.29% of the cells, the final database fills 63.7% of the core, and skew (230.4 ps slow,
170.4 ps fast) and insertion delay (713.4 ps slow, 473.5 ps fast) miss as on layout_tenth, whose tree this
one repeats. ``doc/layout.png`` is drawn from this run's GDS.

.. code-block:: text

    FAIL skew_core_clk_slow: 8418 sinks from 482.9 to 713.4 ps, skew 230.4 ps, at most 107.1 ps
    FAIL insertion_core_clk_slow: insertion delay 713.4 ps at the latest sink, mean 575.4 ps, at most 450.0 ps


Sign-off
--------

``signoff run signoff/l1d_store.toml --out build/signoff/full --record -j 12`` ran on the final database,
GDS and views. The groups printed first:

.. code-block:: text

    OPEN  lvs          6 of 7 items passed, 591 s
    OPEN  drc          3 of 16 items passed, 1184 s
    OPEN  electrical   10 of 19 items passed, 1214 s
    OPEN  slack        59 of 69 items passed, 1220 s
    OPEN  ir           0 of 2 items passed, 1436 s
    OPEN  clocks       18 of 24 items passed, 3142 s
    PASS  constrained  26 of 26 items passed, 3142 s
    PASS  sdc          30 of 30 items passed, 3145 s
            fail setup/func/SS: -0.25494 ns (at least 0), occupancy[2]$_SDFF_PN0_/QN to entry_mask[1116]$_DFF_P_/D; 4056 of 19786 endpoints miss, by 152.7 ns in all
            fail hold/func/FF: -0.069415 ns (at least 0), u_load0.stage4_bank_word[63]$_DFF_P_/QN to u_load1.stage4_entry_word[50]$_DFF_P_/SI; 21 of 19782 endpoints miss, by 0.3466 ns in all

Design, bench, coverage, mutants, gate-level runs, equivalence, RTL, structure, crossings, placement,
macros, grid, power, parasitics, corners, exceptions, constraints and SDC passed.

.. list-table::
   :header-rows: 1

   * - sign-off
     - layout_tenth
     - layout_eleventh
   * - setup, SS
     - -105.0 ps, 707 endpoints, 17.3 ns
     - -254.9 ps, 4,056 endpoints, 152.7 ns
   * - hold, SS / TT / FF
     - -78.1 / -90.2 / -101.1 ps (54, 230, 555)
     - -34.3 / -45.7 / -69.4 ps (4, 8, 21)
   * - slew, SS
     - 402 pins, worst 646.5 ps
     - 417 pins, worst 731.9 ps
   * - static IR drop
     - 6.37% VDD, 4.91% VSS
     - 6.36% VDD, 4.90% VSS
   * - LVS shorts
     - 700
     - 727
   * - design rules
     - markers in 17 judged rules
     - markers in 13 judged rules
   * - clock-pin slew, TT
     - 124.8 ps, 88 pins
     - 160.4 ps, 97 pins
   * - port registers from the mean arrival, SS
     - 95.1 ps, 198 of 1,506
     - 92.8 ps, 124 of 1,506

Hold is nearly met, and every hold miss is at a stage-4 scan input of a load pipe. Setup and slew got
worse, because the global route after the hold repair was not the one that the setup and design-rule
repairs had been judged on. LVS found slightly more shorts than on layout_tenth, with half the router's
violations.


The run took 72 minutes and ended::

    OPEN  routing      4 of 39 items passed, 4302 s
    SIGNOFF OPEN l1d_store (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

The routing check passed inside, opens (0 of 74,885 signal nets open), top layer and top supply layer, and
counted 14,326 rule markers and 1,873 shorts (layout_tenth 31,117 and 6,295). Power was 159.0 mW at the
workload's activity. ``--record`` wrote the run's figures to runs/signoff.csv. Every open item stands in
signoff/pending with this run's figure.

What the next layout takes
--------------------------

- No second global route after the hold repair. Either the hold repair after global routing is left
  out and a scripted repair stage on the routed database (extraction, design-rule, setup and hold repair
  with HB4xp67, incremental detailed routing) takes its place, or the crash of the incremental
  legalization is found (the SPEF write and read before it, or the hold repair's new nets).
- Fewer hold buffers on the store port inputs. The ingest unit's input and store gates hang below the five
  delay buffers that the whole north half of the tree shares (``delaybuf_50`` to ``delaybuf_54``); taken
  two buffers higher, their registers would see the clock some 50 ps before the mean, within the 53.6 ps
  that sign-off allows port registers, and the ports would need that much less hold delay. The hold
  would move to the paths behind those registers.
- The later rows of the router's schedule (``make reroute``) on this routed database, whose violations are
  spread over the west half.
- M6 over the south row of banks in chunk 3, the rest of the global route's overflow.
