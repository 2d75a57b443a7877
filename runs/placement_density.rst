Placement trials against the south-west congestion
===================================================

The router's markers on :doc:`layout_sixth` stand almost all in the south-west quarter. Summed over
20 um bins from ``build/flow/route/drc.rpt`` (22,030 markers), 6,724 lie in the bin at x 40 to 60 um and
y 20 to 40 um, and the bins at x 40 to 80 um and y 0 to 80 um hold 18,900 of them. The M6 shorts that
stopped falling stand over the lowest entry RAM lane of the west column (lane 3, x 49.5 to 57.9 um,
y 49.9 to 77.9 um) and just below it, between its read data nets and the nets that pass over it.

A map of the placed registers of :doc:`layout_sixth` showed where the load pipes' last stages went. The
placer put them under the bank rows, far from the ``ld`` pins on the west edge:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - median x (um)
     - median y (um)
   * - ``ld0_data``
     - 128
     - 114.3
     - 8.4
   * - ``u_load0.stage4_entry_word``
     - 128
     - 113.1
     - 10.3
   * - ``u_load0.stage4_bank_word``
     - 128
     - 142.5
     - 10.0
   * - ``entry_mask``
     - 2,688
     - 36.1
     - 42.9
   * - ``entry_line``
     - 1,428
     - 40.6
     - 186.3

So the entry RAM read data run east under the columns to the merge, and the merged words run back west
to the pins. The byte masks form a ring around the load pipes' logic that reaches under the columns.

The probe
---------

Each trial placed the netlist of layout_sixth from its scan database (or from the floorplan, where the
floorplan changed) with the flow's placement script at ``NUM_THREADS=3``, with the knobs of
``runs/placement_trials.patch`` in a separate worktree. ``scripts/probes/grt_place.tcl`` then ran the
global router on the placed database with the flow's strict reserves and three rip-up passes, and
``scripts/probes/congestion_bins.py`` summed its congestion report. The first version of the probe kept
the clock nets in (its filter skipped nets typed as clock), so the first five rows below are comparable
with each other and the rest with each other, but not across.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - WNS before repair
     - WNS, TNS after placement
     - probe overflow
     - probe wire
   * - base (clock nets in)
     - layout_sixth's placement
     - -233.6 ps
     - -4.6 ps, -4.6 ps
     - 31,830
     - 1.66 m
   * - anchor
     - ``ld`` data and stage-4 registers held at their pins during global placement
     - -331.2 ps
     - -39.4 ps, -11.3 ns
     - 64,735
     - 1.94 m
   * - up14
     - entry RAM columns 14 um higher (top at 175.0 um)
     - -649.1 ps
     - -174.6 ps, -114.3 ns
     - 71,450
     - 2.03 m
   * - up28
     - columns 28 um higher (top at 190.1 um)
     - -564.2 ps
     - -242.9 ps, -212.2 ns
     - 63,679
     - 1.96 m
   * - up28 and anchor
     - both
     - -537.5 ps
     - -282.1 ps, -470.8 ns
     - 66,887
     - 1.93 m
   * - base (clock nets out)
     - layout_sixth's placement
     - -233.6 ps
     - -4.6 ps, -4.6 ps
     - 25,618
     - 1.63 m
   * - pad0
     - no cell padding
     - -210.3 ps
     - +1.3 ps, 0
     - 18,920
     - 1.58 m
   * - nord
     - placer without its routability mode
     - -238.0 ps
     - -3.8 ps, -9.0 ps
     - 40,429
     - 1.49 m
   * - dense
     - density 0.70, no padding, no routability mode
     - -79.9 ps
     - +2.5 ps, 0
     - 36,913
     - 1.31 m
   * - d70
     - density 0.70
     - -193.1 ps
     - -2.3 ps, -9.2 ps
     - 17,380
     - 1.56 m
   * - d75
     - density 0.75
     - -136.1 ps
     - -1.3 ps, -2.6 ps
     - 21,437
     - 1.61 m
   * - d80
     - density 0.80
     - -338.5 ps
     - -60.7 ps, -356.2 ps
     - 47,060
     - 1.86 m
   * - d70, pad0
     - density 0.70, no padding
     - -243.2 ps
     - -0.1 ps, -0.1 ps
     - 38,357
     - 1.78 m

Holding the load registers at the pins doubled the overflow. The bank words then cross the south-west
instead of the merged words, and the 768 registers with their merge logic crowd a strip 10 um wide along
the west edge. Raising the entry RAM columns opened the bottom, but the load pipes' match logic, squeezed
between the columns and the west edge, overflowed two to four times as much at y 80 to 160 um, and the
ownership request paths from ``entry_line`` over the top of the columns lost up to 280 ps.

A placement density of 0.70 gave the least overflow, a third less than 0.60 at the same slack and with
4% less wire. The results do not follow the knobs smoothly (0.75 lay between 0.60 and 0.70, and 0.70
without padding was worse than either), so the figure is one sample of a noisy placer and not a trend.
Its overflow still stands at the west column's pin edge (x 40 to 60 um) and in the load pipes::

    overflow {'Horizontal': 11072, 'Vertical': 6308} total 17380
    bins of 20 um, rows from the top, columns from x = 0
     80   109   160   881   372     0    17    12     2     0
     60  1565  1602  2999   472     0    14     1     2     0
     40   533   605  2171   134     7    11     5     1     0
     20    25   606  1540   163     7     3     4     1     0

The flow's placement density became 0.70 for :doc:`layout_seventh`, which judged it after the clock tree,
global routing and two routing passes. Global routing overflowed a sixth less, but the router left more
violations than at 0.60, so the density went back to 0.60.

What went unchecked
-------------------

The probe routes before the clock tree and with three rip-up passes, so its figures rank placements and
are not the flow's global-route overflow. None of these trials went on to the clock tree. Each knob was
tried on one placement only, so the ranking between d70, pad0 and d75 is within the placer's own spread.
