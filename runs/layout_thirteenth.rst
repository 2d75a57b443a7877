Thirteenth layout: a clock tree of their own for the macros
===========================================================

layout_twelfth missed setup at SS by 300.5 ps, against 254.9 ps for layout_eleventh. Its worst path ran
from load pipe 1's ``stage1_way[0]`` to the read enable of entry RAM lane 7 through two HB4xp67 hold
buffers of 164.3 and 196.9 ps. The tree stage hung each macro clock buffer on a net of the register tree
within 50 um of it, and took the nearest leaf's input net where there was none. Lanes 4 to 7 and banks 2
and 3 found none, and after the clock net repair all ten of their buffers hung on one repair buffer,
``wire28389`` (BUFx16f, 17 loads), 60 um south of the lanes. Lane 7's clock then came 46 ps after its
registers at SS, the hold repair after global routing put the buffers on its address and enable paths, and
the same repair buffer gave a register's clock pin 221.1 ps of slew at TT, the worst of the clocks check.

``scripts/probes/macro_paths.tcl`` reads a sign-off folder and gives, for each macro, the worst setup and
hold path with its clock arrivals and the hold buffers on it, and counts the hold buffers on the worst path
of every endpoint that misses setup. On layout_twelfth's sign-off at SS:

.. code-block:: text

    u_entry_ram.g_lane[7].u_lane.u_macro setup -300.48 597.55 1714.26 2 361.1 u_load1.stage1_way[0]$_DFF_P_
    u_entry_ram.g_lane[6].u_lane.u_macro setup -117.42 597.55 1694.80 1 164.3 u_load1.stage1_way[0]$_DFF_P_
    u_array.u_bank6.u_macro setup -163.28 643.55 1654.34 2 304.6 bank_index[5]$_DFF_P_
    u_array.u_bank7.u_macro setup -178.25 643.55 1654.22 2 303.0 bank_index[5]$_DFF_P_
    failing setup endpoints 4845, with hold buffers on the worst path 137, of which 136 pass without them;
    30.6 ns of hold buffer delay on those paths

At FF every macro input met hold by 25 ps or more at sign-off, so those buffers were bought at the global
route's estimate of a clock that routing then brought earlier.

Changes
-------

- ``flow/cts.tcl``: the macros get a tree of their own once the register tree stands and its long nets
  are repaired. Each clock pin keeps a BUFx4 beside it. The pin buffers in one channel (at most 8 um apart
  across, 12 um along) share a BUFx8 group driver at their centre, nine groups in all. Each group driver is
  fed over a two-pin net from a BUFx12 tap buffer placed beside its tap on the register tree, so that no
  long multi-pin net of the tree carries macro loads. The tap is the net above the leaves that brings the
  group's pins closest to 25 ps ahead of the median ungated register, judged with placement parasitics in
  up to three rounds, the nearest within 5 ps of the best winning.
- ``flow/grt.tcl``: design-rule repair after the second global route, legalized inside an incremental
  global route, for the nets that the second route stretched and no repair saw (662 pins over the slew
  limit at SS in layout_twelfth's sign-off, 417 in layout_eleventh's).

- ``flow/finish.tcl``: nets that share an instance's name are renamed before the database, netlist and
  SPEF are written (see the global route below).

The run started from the clock tree stage of layout_twelfth's build (synthesis, floorplan, grid, scan and
placement unchanged, RTL of 4e42630), in a build folder of its own, with the flow of commit f2cabc3::

    make gds views NUM_THREADS=12 FLOW_ROUTE_REPAIR=1 FLOW_DROUTE_ITERATIONS=1

The first start stopped in the tree stage on a Tcl error in the new section (an extra bracket around the
tap arrival, fixed in f7c1310). The second was stopped after three minutes of the tree stage so that the
global routing stage would read the design-rule repair of e8bc2ad, and the third ran through. The finish
stage's renaming was committed during detailed routing, so that stage's content stamp was written again
by hand afterwards.

Clock tree
----------

Twelve nets of the register tree above its leaves were candidates. The taps settled in three rounds, on
the register root's input (lane 7), its output (lanes 0 and 3 to 6) and the level-0 net (banks, lanes 1
and 2). With placement parasitics the macro pins see the clock 545 to 579 ps after the port at SS, against
an ungated median of 579.8 ps. After the tree stage's repair setup stood at -48.7 ps (TNS -18.7 ns;
layout_twelfth -34.2 ps, -9.60 ns), and the testhold stage cleared 28 removal misses from ``fabric_rst_n``
(worst -285.5 ps at SS) as before.

Global route and its repairs
----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - layout_twelfth
     - layout_thirteenth
   * - first global route: overflow (GRT), setup at SS, TNS
     - 2,192, -256.2 ps, -433.4 ns
     - 1,761, -304.8 ps, -325.5 ns
   * - after design-rule and setup repair
     - -184.7 ps, -252.3 ns
     - -155.7 ps, -161.9 ns
   * - hold repair: endpoints, worst, HB4xp67 added
     - 670, -114.7 ps, 794
     - 508, -86.5 ps, 527
   * - after the second global route and the new design-rule repair
     - -229.4 ps, -236.6 ns; hold -11.9 ps
     - -160.4 ps, -10.9 ns; hold -17.5 ps
   * - overflow of the second route (``scripts/probes/congestion_bins.py``)
     - 2,206
     - 1,871

The design-rule repair after the second route found 41 slew violations and added 79 buffers. Its
incremental route and legalization ran without fault. The hold repair read the global route's SPEF and
printed 1,001 STA-1652 warnings: the macro tree's group and tap nets have the names of their driving
instances, so the reader took their nodes for pins and dropped them. Those 18 nets were priced by
placement in that repair. ``flow/finish.tcl`` now renames any net that shares an instance's name before
the database, the netlist and the SPEF are written (18 nets here). The tree stage still makes the clashing
names, so the next run of the global routing stage will print the same warnings.

The routed design has 2,833 HB4xp67 cells, against 3,919 in layout_twelfth.

Detailed routing and extraction
-------------------------------

Two passes took 27 minutes with 12 threads, a peak of 33.6 GB, and left 12,010 violations (layout_twelfth
11,630), 1,529 of them shorts (43 on M6), with 1.390 m of wire. The flow's extraction gave setup -233.3 ps
at SS (TNS -75.4 ns) and hold +11.8 ps at SS.

Sign-off
--------

``signoff run signoff/l1d_store.toml --out build/signoff/full --record -j 7`` ran from commit 8598ca0 and
took 55 minutes, with the snoop-hold ECO routing beside it for the first 45 (which ran out of memory and
was run again alone). It ended::

    SIGNOFF OPEN l1d_store (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - layout_eleventh
     - layout_twelfth
     - layout_thirteenth
   * - setup at SS
     - -254.9 ps, 4,056 endpoints, 152.7 ns
     - -300.5 ps, 4,845 endpoints, 367.8 ns
     - -233.3 ps, 2,685 endpoints, 75.6 ns
   * - setup at TT
     - met
     - -30.6 ps, 2 endpoints
     - met (+66.1 ps)
   * - hold at SS, TT, FF
     - -34.3, -45.7, -69.4 ps (4, 8, 21)
     - -3.5, -26.3, -37.7 ps (1, 9, 55)
     - met (+11.8), -3.3, -39.9 ps (0, 1, 27)
   * - slew over the limit at SS
     - 417 pins, 731.9 ps
     - 662 pins, 677.5 ps, one pin over its capacitance limit
     - 331 pins, 401.6 ps, no capacitance miss
   * - clock-pin slew at TT
     - 160.4 ps, 97 pins
     - 221.1 ps, 121 pins
     - 222.8 ps, 113 pins
   * - port-register skew at SS
     - 92.8 ps, 124 registers
     - 80.8 ps, 88 registers
     - 72.4 ps, 100 registers
   * - IR drop, VDD and VSS
     - 6.36%, 4.90%
     - 6.36%, 4.90%
     - 6.35%, 4.89%
   * - routing check: rule markers, shorts, opens
     - 14,326, 1,873, 0
     - 11,286, 1,367, 0
     - 11,712, 1,375, 0
   * - LVS shorts, DRC rules with markers
     - 727, 13
     - 581, 11
     - 615, 12
   * - power
     - 159.0 mW
     - 158.6 mW
     - 158.5 mW

Equivalence, the RTL comparison, all 24 gate-level runs, crossings, mutants, coverage, power and the
constraints checks pass. ``make check-layout`` on the final database passes 15 of 18 items, as before:
skew 127.8 ps slow and 121.8 ps fast (layout_twelfth 164.8 and 127.1) and insertion delay 639.4 ps slow
(668.5) miss their bounds. The reset simulation, the scan shift through all 16 chains and the reset
structure check pass.

The macro probe on this sign-off at SS finds no hold buffer on the worst setup path into any macro, and
21 failing endpoints with hold buffers on their worst path (3.9 ns of buffer delay), against 137 (30.6 ns)
in layout_twelfth. Lane 7's worst setup path is now -119.8 ps, from ``place_line[4]``, with no hold
buffer on it. The worst path of the block runs from ``head_select[4]`` to ``wd_in[116]`` of bank 5
(-233.3 ps) through 0.96 ns of logic and wire, with the bank's clock 107 ps ahead of the launching
register. At FF every macro input meets hold, the least by 0.7 ps at bank 3.

What stays open
---------------

- Setup at SS misses by 233.3 ps into the banks' write data and the entry RAMs' addresses. The logic from
  the head select to the bank data is deep, and the macros now see the clock 80 to 110 ps ahead of the
  head and place registers after routing, against the 25 ps that placement promised.
- Hold at FF misses at 27 registers of load pipe 1's stage 4, by up to 39.9 ps (layout_twelfth 37.7 ps at
  55 registers), and the two worst slew pins of the block are that branch's leaf buffer inputs (401.6 ps).
  The stage-4 branches run level-2 nets 60 to 80 um long that routing stretches, so those registers see
  the clock late.
- Clock-pin slew at TT: ``u_ingest.store_lanes[12]`` hangs directly on the level-3 net
  ``clknet_3_7_0_core_clk_regs``, which runs 80 um east and 60 um north to six leaf buffers (222.8 ps).
  In layout_twelfth the same register hung on ``wire28389`` below that net. 113 pins exceed 60 ps
  (layout_eleventh 97).
- Routing: 12,010 router violations after two passes against 11,630, and with them 615 LVS shorts (581)
  and markers in 12 DRC rules (11). The run had one routing schedule, so the difference is not a
  measured effect of the changes.

The next tree stage should move registers that hang on nets above the leaves to a leaf of their own
branch, and buffer the stage-4 branches' long nets. Both need a new run from the tree stage.

Snoop-hold ECO
--------------

The ECO's rectification was changed before it ran on this base (commit 7cc7854). It rewires only the roots
of the drain write's and the snoops' repeater trees, each to a buffer or inverter of the new signal sized
for its load and placed where the old driver stood, takes ``write_pending`` from the register through its
strongest buffer, and sizes the new gates for the loads they see from their positions. A logic-stage trial
on layout_twelfth's database took the largest fan-out of a rectified net from 79 pins on an INVx1 to 42 on
a BUFx12f, left no slew or capacitance miss on a touched net with placement parasitics, and passed sign-off's
``equiv`` and ``rtl`` checks with ``--only``.

``make -o build/flow/final/l1d_store.odb eco NUM_THREADS=14 FLOW_DROUTE_ITERATIONS=1`` first ran beside the
base's sign-off at 8 threads, and the kernel stopped it for memory in the second routing pass. It ran again
alone at 14 threads:

.. code-block:: text

    sinks that differ before the patch: 1437
    drain write: 12 loads moved
    snoops of 42 entries: 85 loads moved
    cells added by the cones: 176
    swept: 51
    new gates made stronger: 55, buffered: 4, base nets that buffer their new loads: 11
    cells added: 193, removed: 51
    sinks that differ after the patch: 0

The two new flops join chain 14 on leaf ``clknet_leaf_47_core_clk_regs``. The incremental global route took
164 nets, and two routing passes from the guides took 29 minutes with a peak of 35.7 GB and left 45,339 and
12,374 violations (base 12,010), 1,669 of them shorts (34 on M6), with 1.397 m of wire. ``make eco-gds``
streamed its GDS, and the scan shift through all 16 chains of its netlist passed. The ``[frozen]``
exceptions list the 51 swept gates of this base.

Sign-off of the snoop-hold revision
-----------------------------------

``signoff run signoff/l1d_store_eco.toml --out build/eco/signoff --record -j 12`` ran from commit 6cac4f1
on this ECO, with the CI run beside it. Equivalence with the ECO's synthesis and RTL, all 24 gate-level
runs, the frozen check (``eco_cells`` 193 against 300, the clock tree with the two new flops and the
placement with the 51 swept gates as the only changes), the bench, crossings, mutants, coverage and power
pass. The scan shift through all 16 chains of its netlist passed (``make eco-sim-scan``).

.. code-block:: text

    fail setup/func/SS: -0.27608 ns (at least 0), snoop_line[25]$_DFF_P_/QN to u_ownership.ack_later[0]$_SDFF_PN0_/D;
         2909 of 19825 endpoints miss, by 90.79 ns in all
    fail hold/func/FF: -0.041441 ns (at least 0), u_link_reset.both_low_q[11]$_DFF_P_/QN to u_load1.stage4_bytes[12]$_DFF_P_/SI;
         21 of 19821 endpoints miss, by 0.208 ns in all
    fail slew/func/SS: 349 pins over; worst clkbuf_leaf_10_u_load1.stage4_clk/A 0.4063 ns (at most 0.32)

On layout_twelfth the same revision missed setup by 2.289 ns at 5,740 endpoints, with 845 slew and 3
capacitance misses behind the drain write's single driver. Now no capacitance limit is missed, the slew
misses are the base's stage-4 branch, and the worst path ends at the new acknowledgment flop: the script
copies its snoop compare cone gate by gate, and the copies stand at the mean of their nets across the
block. The clock tree is the base's, but every wire was routed again from the guides, so clock-pin slew at
TT reads 232.9 ps at 125 pins (base 222.8 ps, 113). LVS finds 644 shorts and four n-wells near the ECO's
fill at about (67, 25) um that reach no tap (two on layout_twelfth). DRC has markers in 13 judged rules,
and IR drop is the base's (6.35%, 4.89%). The routing check counts 12,066 rule markers and 1,523 shorts,
and no open net (base 11,712 and 1,375). The run took 58 minutes and ended::

    SIGNOFF OPEN l1d_store_eco (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: antenna, rebuilt, levels, faults, record
