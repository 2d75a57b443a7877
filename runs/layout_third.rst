Third layout
============

The third layout takes the frozen RTL (99e661d) through placement, the clock tree and routing again, with
the flow of 30f6eb9. It differs from :doc:`layout_second` in two ways:

- the bank channels are 10.19 and 10.06 um wide instead of 12.35 and 12.22 um, which moves the array
  4.3 um east and widens the west region to 48.2 um (channel_10 in :doc:`floorplan_trials`);
- the clock tree stage keeps logic on its flops when a scan chain's end moves (the equivalence fault of
  :doc:`signoff_first`), takes delay buffers off the root of the ungated register tree until its median
  arrival meets the gated one, repairs the design rules after the scan relink, and chooses the SRAM taps
  after ``repair_clock_nets``.

Placement ran at ``NUM_THREADS=3`` beside the first full sign-off run, the clock tree at 6, global routing at
8 and detailed routing at 14.

Clock tree
----------

The tree builder balanced the ungated register tree against the gated branches with six delay buffers
this time, not twelve, and the stage's own measure (every seventh flop, ``report_arrival`` at SS) took one
off::

    median clock arrival: ungated 439.0 ps, gated 425.3 ps, 6 delay buffers
    removed 1 of 6 delay buffers (25.3 ps each): ungated 415.8 ps, gated 425.3 ps
    scan inputs relinked: 7037
    macro clock buffers moved up the tree: 24 of 24

.. list-table::
   :header-rows: 1

   * - figure
     - cts_third (layout_second)
     - this layout
   * - setup WNS after placement
     - -4.95 ps
     - -20.7 ps
   * - hold endpoints before repair
     - 3,181 (worst -168.5 ps)
     - 2,030 (worst -72.6 ps)
   * - hold buffers
     - 8,831
     - 4,172
   * - setup WNS after repair
     - -175.2 ps
     - +2.3 ps (TNS -0.36 ps after legalization)
   * - cell area, utilization
     - 23,587 um2, 65%
     - 23,256 um2, 64%
   * - skew, slow / fast (check-layout)
     - 216.1 / 189.9 ps
     - 108.5 / 100.6 ps
   * - insertion delay, slow / fast
     - 697.1 / 493.7 ps
     - 522.3 / 358.9 ps
   * - equivalence with the synthesized netlist
     - fails (114 points)
     - passes (``signoff run --only equiv`` on the tree's database)
   * - scan shift, 16 chains
     - passes
     - passes
   * - stage time
     - 32 min
     - 20 min

Skew at the slow corner is still 1.4 ps over the plan's 107.1 ps, and insertion delay 72 ps over 450 ps.
With placement parasitics and the typical libraries, 284 of 8,712 flops see more than 60 ps of clock slew,
the sign-off limit, worst 122.4 ps at ``entry_mask[1715]``. All of them hang on leaves of the entry
rows' gated trees: the leaf buffer's own output slew is 14 ps, and the rest is the wire of a leaf whose
16 flops span 34 x 46 um. The project's own script found all 1,487 port registers within 53.6 ps of the mean
arrival at SS, with placement parasitics.

A variant of the stage (cts_split) split every gated leaf wider than 40 um (half perimeter) and gave each
half a copy of the leaf buffer. It split 19 leaves but left the leaves with the worst slew as they were,
so 242 flops stayed over 60 ps, worst 122.4 ps again, and skew rose to 120.9 ps. It was dropped. The
leaves it missed also drive one of the tree builder's dummy load cells (``clkload445`` and the like), and
the variant skipped every leaf with a load other than a flop. The leaves of one row are long and thin
(seven flops over 12 x 101 um on one of them), because a row's mask flops stand in the load pipes and its
line flops near the ingest logic. A second variant (cts_cluster), which gave the tree builder
``-sink_clustering_size 10 -sink_clustering_max_diameter 30`` for every net, left the same leaves as they
were (282 flops over 60 ps before repair), so these leaves do not come from the sink clustering.

Global route
------------

Ten passes, no repair (``FLOW_ROUTE_REPAIR=0``), 14 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_second
     - this layout
   * - overflow M2 / M3 / M4
     - 191 / 914 / 671
     - 57 / 105 / 97
   * - overflow M5 / M6 / M7
     - 855 / 1,744 / 335
     - 234 / 134 / 104
   * - total overflow
     - 4,710
     - 731
   * - setup WNS / TNS (global-route parasitics)
     - -627.4 ps / -1,600.8 ns
     - -218.6 ps / -80.9 ns
   * - hold WNS
     - -46.3 ps
     - -100.6 ps (``bank_row[3]`` scan input)

The remaining overflow lies along the west edge of the entry RAM columns and in the load pipes' logic
south-west of them (x 24 to 54 um, y 0 to 66 um), and no gcell of the bank channels overflows. The worst
setup path ends at a bank's write data (``u_bank2`` ``wd_in[109]``).

Detailed route
--------------

The first detailed route was started with five passes (``FLOW_DROUTE_ITERATIONS=4``) at 14 threads. Its
first pass took 38 minutes and left 206,767 violations, against 244,408 on layout_second:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   4790      0   3893      0    581      0    454      0
    EOL                  0   8174      0   6893      0   3434      0   1342      0    291      0    138
    Metal Spacing      668   5176      0   9905      0   2751      0   1327      0    410      0    245
    Short                0  23853   2557  17898    419   8739    439   4184    110   1648    119    414
    eolKeepOut           0  35292      0  21840      0  20238      0   7444      0   1776      0    438

The second pass ran at the speed of the first and stood at 202,577 violations after 30% of the die, so the
passes were not converging, and five of them would have left no time for a sign-off run on the result.
The run was stopped after 60 minutes and started again with one pass (``FLOW_DROUTE_ITERATIONS=0``).

A sixth of the global-route overflow of layout_second gave only 15% fewer router violations, so the
violations do not follow the global router's overflow. On layout_second, whose router report lists the
first 10,000 violations of each kind, they stand almost all in the west half, and most densely where the
load pipes are (x 0 to 60 um, y 20 to 80 um, up to 2,138 in a 10 x 10 um bin against a few dozen in the
bank channels). The load pipes' logic packs more pins per area than M2 to M4 can reach there, although the
global router, with its 10% layer adjustment, sees room. The next placement must spread that region
itself, not the whole core, for example with a soft blockage of lower density over it, and must be
judged by the router's first pass.

The one-pass route took 45 minutes for the whole stage and ended on the same 206,767 violations as the first
pass of the stopped run. Fill placed 365,193 fillers. Finish, the GDS, the six views and the picture took
9 minutes.

Flow's extraction
-----------------

The finish stage extracts the routed layout with OpenROAD and reports at the slow corner (not sign-off's
figures, which are in :doc:`signoff_third`):

.. list-table::
   :header-rows: 1

   * - figure
     - layout_second
     - this layout
   * - setup WNS / TNS
     - -666.9 ps / -2,064.4 ns
     - -373.1 ps / -329.1 ns (``u_bank2`` ``wd_in[109]``)
   * - hold WNS
     - -23.8 ps
     - -87.2 ps (``bank_row[7]`` scan input)
   * - power, default activity
     - 93.9 mW
     - 95.9 mW
   * - cell area
     - 23,587 um2
     - 23,256 um2

Neither layout was repaired after global routing, so hold rests on the tree stage's repair with placement
parasitics and a 10 ps margin. This layout needed half the hold buffers of layout_second there, and more
of its paths came out of routing below zero. The worst are scan inputs, as at global route.

The project's own checks on the final netlist and layout (``scripts/run_checks.sh sim-reset
sim-scan-final check-layout check-resets``): the reset simulation, the scan shift through all 16 chains
and the reset structure pass, and the layout check fails on the slow corner's skew (108.5 ps against
107.1) and insertion delay (522.3 ps against 450).
