Twelfth layout: the link reset and ahb_hreadyout mends
=======================================================

Two RTL faults were found by simulation at the ports. Any overlap of ``core_rst_n`` and ``fabric_rst_n``,
however short, cleared the link reset synchronizer (it was cleared by the OR of the two ports), so a core
reset alone with a short fabric reset inside it reset the credit count, the generation and the snoop
acknowledgments while the L2 ran. The credits and grants that then came back drove the counts below zero,
and the block stopped sending requests for good, or sent more than four. And ``ahb_hreadyout`` fell in cycle
s+1 of a fabric reset, one edge before the reset reached the registers, so a transfer in that data phase
waited through the whole reset and read the ID register.

Commit 4e42630 mends both. ``link_reset`` samples each port through a plain two-flop synchronizer of its
own in the core domain and asserts the link reset only after 16 consecutive edges with both low (the
Interface, section Resets, gives the rule and the bounds at the ports), and ``ahb_hreadyout`` is
``ready_q`` alone. The machine that held layout_eleventh's build had been replaced, so the build folder was
empty, and a fresh run of the flow of 41d15bf on the new RTL, in a build folder of its own, gave the new
layout::

    make route NUM_THREADS=14 FLOW_ROUTE_REPAIR=1 FLOW_DROUTE_ITERATIONS=1

Two routing passes instead of layout_eleventh's three were chosen to leave time for both revisions'
sign-off; layout_eleventh's third pass had taken its violations from 15,431 to 14,628 only.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gave 52,333 cells with 8,735 flops (layout_eleventh 52,343 and 8,718; ``link_reset`` adds 21
flops and replaces the 4 of the former link synchronizer). Sign-off's size check counts 52,317 cells,
against the locked plan of 50,000 and its bar of 75,000. The floorplan is unchanged (core 174.474 x
209.250 um).

.. list-table::
   :header-rows: 1

   * - stage
     - layout_eleventh
     - layout_twelfth
   * - placement: setup at SS, TNS, area
     - -2.85 ps, -3.86 ps, 22,530 um2
     - -0.21 ps, -0.21 ps, 22,549 um2
   * - tree: hold buffers (HB4xp67), setup at SS, TNS
     - 3,171, -46.5 ps, -1.51 ns
     - 3,130, -34.2 ps, -9.60 ns
   * - testhold: endpoints, buffers
     - 177, 154
     - 40, 13

Before the testhold stage the capture mode's worst hold miss was the new path from ``fabric_rst_n`` into
the link reset's fabric synchronizer (-286.6 ps at SS); 13 buffers took the mode to +10.0 ps.

Global route and its repairs
----------------------------

The first global route overflowed 2,192 gcells (GRT's table: M6 1,580, M4 353; layout_eleventh 2,910),
and the repairs after it took setup from -256.2 ps (TNS -433.4 ns) to -184.7 ps (-252.3 ns) with 171
design-rule buffers, 116 setup buffers and 1,084 resized cells. Hold repair found 670 endpoints at -114.7 ps
and inserted 794 HB4xp67 buffers, to -33.7 ps. The flow's second full global route (the workaround of
layout_eleventh) overflowed 2,206 gcells by ``scripts/probes/congestion_bins.py`` (2,324 for the first),
without layout_eleventh's return of overflow to the north-west corner, and left setup at -229.4 ps (TNS
-236.6 ns) behind an entry RAM read enable, and hold at -11.9 ps.

Detailed routing
----------------

Antenna repair found no violation. Two passes took 26 minutes with 14 threads, a peak of 34.7 GB, and left
44,166 and 11,630 violations, 1,492 of them shorts (33 on M6), with 1.400 m of wire: the fewest of any
layout after two passes (layout_eleventh 50,852 and 15,431).

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 11630.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    536     21    454      2    380      4     53      0     33      3      6
    eolKeepOut           0   3237      0    786      0   1250      0    243      0     39      0      3
    [INFO DRT-0267] cpu time = 05:19:23, elapsed time = 00:25:52, memory = 29249.05 (MB), peak = 34663.90 (MB)

Further rows of the router's schedule (``make reroute`` with rows 2 to 8 and a deadline) stopped during the
router's set-up on the routed database, before any row ran::

    [ERROR DRT-1231] Pin u_entry_ram.g_lane\[7\].u_lane.u_macro/wdata_in[53] does not have access point

This is the error that stopped the ECO's first routing on layout_fourth's wires (runs/eco_trial.rst), so the
ECO script routes from the guides of every net again (below). The layout is the two-pass route.

Timing at the flow's extraction
-------------------------------

The final database's report (``build/flow/final/timing.rpt``) gives setup -300.5 ps at SS (TNS -367.7 ns)
and hold -3.5 ps. The worst setup path runs from load pipe 1's stage-1 way register to the read enable of
entry RAM lane 7, through two hold buffers of 164.3 and 196.9 ps that the hold repairs put there, since
lane 7's clock arrives late (the open item of the entry RAM lanes' clock taps)::

     164.27 1501.80 v hold32608/Y (HB4xp67_ASAP7_75t_R)
     196.85 1926.43 v hold32510/Y (HB4xp67_ASAP7_75t_R)
       6.31 1932.74 v u_entry_ram.g_lane[7].u_lane.u_macro/ren_in (fakeregfile_64x64)
     -300.48   slack (VIOLATED)

The project's own checks
------------------------

On the final database, the four-state reset check (now with a power-on reset of 12 fabric cycles) and the
scan shift through all 16 chains pass, and the reset structure check passes its five items, among them the
two added for this change: no register reads both reset ports through logic in functional mode, and the
credit count's reset comes from ``u_link_reset.rst_n_q``, which reads 16 sample bits. On the RTL of
6de1df4 both new items fail (two registers read both ports; the reset comes from ``stage4_q``, one bit),
and ``link_overlap`` fails on a copy with ``OVERLAP`` 8. The layout check passes 15 of 18 items
(layout_eleventh 14):

.. list-table::
   :header-rows: 1

   * - item
     - layout_eleventh
     - layout_twelfth
   * - ``core_clk`` skew, slow and fast (limit 107.1 ps)
     - 230.4 and 170.4 ps
     - 164.8 and 127.1 ps
   * - ``core_clk`` insertion delay, slow and fast (limit 450 ps)
     - 713.4 and 473.5 ps
     - 668.5 and 416.3 ps (fast passes)
   * - utilization at final, SLVT cells
     - 63.7%, 3.29%
     - 63.6%, 3.29%

The picture (``doc/layout.png``) was drawn from this run's GDS by ``flow/layout_image.py``. Its first
attempt went through ``scripts/run_checks.sh`` without the build's variables, so make saw a changed global
route stamp and started the global route again. It was stopped before it wrote a database, but the first
global route's log and congestion report were overwritten; the figures above were read from them before.

Sign-off
--------

``signoff run signoff/l1d_store.toml --out build/signoff/full --record -j 7`` ran from commit d6e3446 on
this build, beside the ECO's routing, and took 34 minutes. It ended::

    SIGNOFF OPEN l1d_store (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits (50,000 planned cells) and passed, and the size check counted
52,317 cells. Equivalence, the RTL comparison, all 24 gate-level runs, crossings (8 of 8, with the new
reason of the reset crossing), mutants, coverage, power and the constraints checks pass.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_eleventh
     - layout_twelfth
   * - setup at SS
     - -254.9 ps, 4,056 endpoints, 152.7 ns
     - -300.5 ps, 4,845 endpoints, 367.8 ns
   * - setup at TT
     - met
     - -30.6 ps, 2 endpoints (``evict_valid`` to ``evict_ready``)
   * - hold at SS, TT, FF
     - -34.3, -45.7, -69.4 ps (4, 8, 21)
     - -3.5, -26.3, -37.7 ps (1, 9, 55), at the counters' snapshot registers
   * - slew over the limit at SS
     - 417 pins, 731.9 ps
     - 662 pins, 677.5 ps, and one pin 0.4 fF over its capacitance limit
   * - clock-pin slew at TT
     - 160.4 ps, 97 pins
     - 221.1 ps, 121 pins
   * - port-register skew at SS
     - 92.8 ps, 124 registers
     - 80.8 ps, 88 registers
   * - IR drop, VDD and VSS
     - 6.36%, 4.90%
     - 6.36%, 4.90%
   * - routing check: rule markers, shorts, opens
     - 14,326, 1,873, 0
     - 11,286, 1,367, 0
   * - LVS shorts, DRC rules with markers
     - 727, 13
     - 581, 11
   * - power
     - 159.0 mW
     - 158.6 mW

Hold improved because the second global route no longer brought the store ports' overflow back. Setup got
worse at the entry RAM lanes, whose late clock draws hold buffers onto their address and enable paths.
Every open item stands in signoff/pending with this run's figure.

Snoop-hold ECO
--------------

``make eco`` first ran on this base with 14 threads and ``FLOW_DROUTE_ITERATIONS=1``. The netlist patch
found 1,442 sinks that differ, moved 159 loads of the drain write and 85 of the snoop rows, copied 175
cells of cones, swept 68 base cells, and ended with no sink that differs on its 2,048 patterns. In two rows
the net that carries the old snoop to the new mask is a buffer of another net of the same signature, so
moving every load closed a loop through the buffer, and the next signature pass recursed without end (seen
on the testhold database with ``ECO_STAGE=logic``). Such loads now keep the old signal (commit 1797bd5).

After the incremental global route of 164 nets, the script removed every signal wire and routed from the
guides (see the reroute above for why): two passes in 27.5 minutes with a peak of 35.9 GB, 44,350 and
12,376 violations. Its sign-off, stopped after 15 minutes, failed the ECO's equivalence and RTL checks and
six of its gate-level runs::

    FAIL  equiv        4 of 6 items passed
            fail registers: 4533 of 8736 registers' next states differ from the synthesised netlist
    FAIL  rtl          5 of 6 items passed
            fail registers: 1 of 8779 registers' next states differ from the RTL: u_drain.write_pending
    FAIL  gatesim      18 of 24 items passed

The cone copy had given ``write_pending`` the next state ``AND2(claim, _14267_)``, where ``_14267_`` is
a NOR of ``core_reset_n`` with a rare term. It agreed with ``core_reset_n`` on every pattern and came first
in the list of nets of that signature. The script now takes a net of the ECO net's own name first, and
otherwise a register's or port's own net before the nets of gates (commit acca832). On the same base the
logic stage then gave ``AND2(claim, core_reset_n)``, and sign-off's ``equiv`` and ``rtl`` checks passed on
it (6 of 6 and 7 of 7, with ``--only``), before the full ECO ran again.

The second ``make eco`` ran with 8 threads beside the base's sign-off and the CI run. The netlist patch gave
the same counts (177 cells added, none moved, 68 swept, the same 68 names, which the ``[frozen]``
exceptions list), and the two new flops join chain 14 on leaf ``clknet_leaf_47_core_clk_regs``. The
incremental global route took 165 nets, and two routing passes from the guides took 43 minutes with a peak
of 33.8 GB and left 44,577 and 11,965 violations (base 44,166 and 11,630), 1,477 of them shorts (28 on
M6), with 1.403 m of wire. ``flow/finish.py`` streamed its GDS, and the scan shift through all 16 chains
of its netlist passed.

Sign-off of the snoop-hold revision
-----------------------------------

``signoff run signoff/l1d_store_eco.toml --out build/eco/signoff --record -j 14`` ran from commit 43df7e6
on this ECO and took 36 minutes. It ended::

    SIGNOFF OPEN l1d_store_eco (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: antenna, rebuilt, levels, faults, record

The routing check counted 11,585 rule markers and 1,335 shorts, and no open net. The patched netlist is proved equal to the ECO's synthesis and to its RTL, all 24 gate-level
runs pass, and so do the frozen check (``eco_cells`` 177 against 300), the bench, crossings, mutants,
coverage, power and the scan shift of its netlist. Timing and slew are far worse than the base's:

.. code-block:: text

    fail setup/func/SS: -2.2887 ns, u_drain.write_pending$_SDFF_PN0_/QN to u_ownership.in_window[32]$_SDFF_PN0_/D;
         5740 of 19825 endpoints miss, by 3025 ns in all
    fail slew/func/SS: 845 pins over; worst _83691_/A 2.273 ns (at most 0.32)
    fail capacitance/func/SS: 3 pins over; worst _48221_/Y 155.9 fF (at most 46.08), eco_1/Y 118.1 fF

The cause is the rectification of the drain write. It moves the loads of every base net of the old signal,
the inputs of the base's buffers and inverters among them, onto one net of the new signal. Here that net is
``_14743_``, the output of an ``INVx1`` that had two loads, which then drives 79 pins, and its complement
is ``eco_1``, a new ``INVx1`` with 66 loads. The base's repeater tree of the drain write is swept. A trial
of the logic stage that keeps the base's buffers and inverters of the signal and moves only the loads of
its first nets cut ``eco_1`` to 13 loads but left the 79 on ``_14743_``; the fix needs a driver sized for the
load (a buffer of the new signal at each first net) and has not run. Hold (-0.2, -23.8 and -35.5 ps at SS,
TT and FF) and IR drop (6.36%, 4.90%) are the base's. LVS counts 581 shorts, as the base, and two n-wells
without a tap at (67.2, 25.4) um, next to the ECO's fill. DRC has markers in 12 judged rules.

What the next layout takes
--------------------------

- The ECO's rectification needs a driver sized for the load at each first net of the new signal, so that
  the base's repeaters keep their trees; then the ECO and its sign-off again.
- Timing repair on the routed database (extraction, design-rule, setup and hold repair, incremental
  detailed routing) as a scripted stage, in place of the second full global route.
- The entry RAM lanes' clock taps, whose late arrival puts hold buffers on setup paths.
- Routing beyond two passes needs a way past DRT-1231 on a routed database, or more passes in the first
  run of the router.
