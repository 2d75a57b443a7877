Tree trials: where the insertion delay of core_clk goes
=======================================================

The layout check misses insertion delay (713.4 ps against the plan's 450 ps at SS on layout_tenth's final
database) and skew (230.5 ps against 107.1 ps). Before a change to the tree stage goes into a full run, we
measured where the latency goes and tried three edits of the stage on the placement of
:doc:`layout_eleventh`, which is layout_tenth's placement again (setup -2.85 ps, TNS -3.9 ps at SS).

Each variant ran ``flow/cts.tcl`` of commit 293111a with one edit, kept in ``runs/tree_gates.patch``,
``runs/tree_trim.patch`` and ``runs/tree_balance.patch`` and not applied to the flow, up to its repair,
with two threads. Each patch also stops the stage before its repair when ``CTS_TREE_ONLY=1``, and the
run of the stage as it stands used the same stop. ``scripts/probes/tree_latency.tcl`` then read each
database at SS with placement parasitics. From a build folder holding the placed database::

    patch -p1 < runs/tree_trim.patch
    CTS_TREE_ONLY=1 NUM_THREADS=2 openroad -no_init -exit flow/cts.tcl
    PROBE_DB=build/flow/cts/l1d_store.odb PROBE_SDC=build/flow/cts/l1d_store.sdc \
      openroad -no_init -exit scripts/probes/tree_latency.tcl

The tree as built
-----------------

The probe lists, for each clock gate, the delay buffers and tree buffers above it, the latest arrival at
its clock input, and the median and latest arrival over a sample of its registers. Every gated branch but
two has two to ten delay buffers (about 26 ps each at SS) above its gate. The two without are the load
pipes' stage-4 branches: their 272 registers each lie along the array over some 70 um, and the branch
below the gate takes 243 ps to the median register and 284 ps to the latest. The tree builder balanced
every other branch to them.

.. code-block:: text

    u_load0.u_stage4_gate.u_cell  delays  0 buffers  5 gate  312.75 sinks  272 median  555.6 latest  594.9
    u_ingest.u_input_gate.u_cell  delays  5 buffers  5 gate  429.83 sinks  362 median  586.3 latest  596.0
    u_ingest.u_young_gate.u_cell  delays 10 buffers  4 gate  537.27 sinks   34 median  625.0 latest  625.7
    ungated                       delays 10 buffers  1 gate         sinks  469 median  597.2 latest  626.4

The rest of the latency is the trunk. The clock pin stands on the south edge, and the tree's root buffer
near the middle of the west half, about 120 um away, at the end of a port net that the SDC's BUFx2 driver
charges with 31 fF (255 ps slew, 82 to 117 ps at SS in layout_tenth's sign-off paths).

Variants
--------

- Clock gates at their registers: each gate moved to the centre of the box around the loads of its
  output before the tree was built. The stage-4 branches did not get shorter (load pipe 1's latest
  register at 640.4 ps against 596.9 ps).
- Uniform trim: the first two delay buffers on every path from the gated tree's root to a gate taken
  out, and the register tree's chain trimmed to the gated median by the stage's own step (2 of 10).
- Balanced trim: a delay buffer taken out only where every gate below it stays at or above the
  latest median that a branch would have without its delay buffers (567.4 ps, load pipe 0's stage 4).
  Only 13 buffers qualified, and the nets that took over their loads slowed branches nearby (the store
  input branch's latest register by 14 ps).

.. list-table::
   :header-rows: 1

   * - variant
     - delay buffers out
     - ungated median / latest (ps)
     - stage-4 medians / latest (ps)
     - earliest and latest branch median (ps)
   * - tree as built
     - 0
     - 597.2 / 626.4
     - 555.6, 556.3 / 596.9
     - 522.1 to 625.0
   * - gates at their registers
     - 0
     - 591.9 / 628.5
     - 560.5, 567.5 / 640.4
     - 524.0 to 616.0
   * - uniform trim
     - 8 above the gates, 2 in the chain
     - 551.5 / 580.6
     - 561.0, 561.7 / 602.3
     - 478.1 to 581.0
   * - balanced trim
     - 13 above the gates, 1 in the chain
     - 574.1 / 603.2
     - 555.6, 556.3 / 596.9
     - 522.1 to 596.3

What we concluded
-----------------

The delay buffers are the tree builder's balance to the stage-4 branches, not an overshoot. Taking them
out moves the other branches earlier than stage 4, which narrows neither the spread nor the latest
arrival by more than some 25 ps, and the uniform trim pulled load pipe 0's result branch 44 ps earlier
than before. None of the variants went into the flow. The insertion delay can only come down with
shorter stage-4 branches (a gate for each row of banks, which is an RTL change) and a shorter trunk (a
strong buffer at the clock pin, or the pin nearer the tree's root). Neither has been tried. These figures
come before the tree stage's repair; the repair and the routing stages added more than 80 ps to the
latest arrival in layout_tenth, which the trials did not look at.
