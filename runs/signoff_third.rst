Sign-off run on the third layout
================================

The second full ``signoff run signoff/l1d_store.toml --record`` ran on the GDS and final database of
:doc:`layout_third` (flow of 30f6eb9, RTL of 99e661d), through ``make signoff-run`` at ``-j 8``. The
pending list was still the one written for :doc:`signoff_first`, so every check that now passes failed
on its stale row ("nothing fails under the pending row"), and the rows were then taken out or rewritten
with this run's figures.

.. list-table::
   :header-rows: 1

   * - check
     - signoff_first (layout_second)
     - this run
   * - structure, crossings
     - fail (configuration)
     - pass
   * - equiv, rtl
     - fail, 114 points
     - pass (rtl: 6 of 29,081 points rest on 20,000 random cycles, ``u_counters.increment_q``)
   * - gatesim
     - fail, 12 of 12 runs
     - pass, all runs
   * - power
     - error, no activity
     - pass
   * - ir
     - error, no activity
     - VDD 4.65%, VSS 4.90% (at most 3%), both at entry RAM lane 6
   * - electrical
     - 3,091 slew pins at SS, worst 1.469 ns; 7 capacitance pins
     - 801 slew pins at SS, worst 1.236 ns; 4 capacitance pins, worst 81.2 fF
   * - slack, setup (func, SS)
     - -666.9 ps, 6,267 endpoints
     - -373.1 ps, 5,081 endpoints, TNS -328.9 ns
   * - slack, hold (func)
     - -23.8 ps SS, -79.7 ps FF
     - -87.2 ps SS, -111.3 ps FF (390 and 1,061 endpoints)
   * - slack, removal (capture, SS)
     - -226.2 ps from ``fabric_rst_n``
     - -34.8 ps from ``fabric_rst_n``
   * - clocks, clock-pin slew at TT
     - 217.9 ps, 1,936 pins
     - 203.8 ps at ``snp_ack``, 994 pins
   * - clocks, port registers from the mean (SS)
     - 148.6 ps, 509 of 1,509
     - 68.4 ps, 174 of 1,512 (TT 62, FF 3)
   * - drc
     - 23 of 26 rules failing
     - 24 of 27 rules failing, M4 spacing and bends most
   * - lvs
     - 1,648 shorts
     - 1,522 shorts, VDD to VSS among them
   * - routing
     - 39 of 43 items failing, 97,193 markers
     - 40 of 44 items failing, 91,121 markers and 50,514 shorts

The run took 52 minutes. Its verdict was SIGNOFF FAIL, on the four stale pending rows alone: 17 checks
passed, 7 were open (routing, ir, drc, lvs, slack, clocks, electrical), and 6 had nothing to judge.
Setup is met at TT (+7.4 ps) and FF (+156.7 ps), and signoff's own clock figures are 463 ps of mean
latency and 211 ps of skew at SS. Power at the workload's activity is 158.1 mW, of which the SRAMs take
135.8 mW.

The same run was then repeated on the same layout with the renewed pending list (64 minutes at ``-j 8``,
beside a placement trial), and ended::

    SIGNOFF OPEN l1d_store (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures, so every miss now stands in signoff/pending with its figure.

The fault of :doc:`signoff_first` is gone: the final netlist is equivalent to the synthesized one and to
the RTL, and every gate-level bench run passes, so the activity-based power and the static IR drop were
measured for the first time.

IR drop
-------

Both rails miss the 3% bound at the same place, the lower half of the east entry RAM column::

    fail drop/VDD: 4.6474 % (at most 3), 32.5 mV at u_entry_ram.g_lane[6].u_lane.u_macro (62.068, 91.824)
    fail drop/VSS: 4.9033 % (at most 3), 34.3 mV at u_entry_ram.g_lane[6].u_lane.u_macro (62.068, 91.824)
    note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 72 points of power.sources

Each entry RAM draws 3 mW through its M4 supply pins, which the grid reaches only through the M5 straps
over the column. The drop map has not been read further, so whether the straps over the column
or the distance to the feed points limit it is open.

Timing
------

The worst setup path runs from the drain's head select to a bank's write data (``head_select[1]`` to
``u_bank2`` ``wd_in[109]``), the RAM-to-RAM path of the drain. Hold misses are scan inputs of bank-side
registers fed from load-pipe registers, which moved apart in routing and were never repaired after it.
The removal miss in test mode fell from -226.2 to -34.8 ps with the new tree, and the flow still does not
time test mode.
