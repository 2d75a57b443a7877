Cycle-exact comparison against 690b5d3
======================================

The entry rows' clock gates now open for every row that a placement may write, and the reset
synchronizers gained two retiming flops (commit ce22b44). The RTL of 30a2027, which holds
those changes, was compared with the RTL of 690b5d3 under one seeded workload in Icarus::

  make compare-base COMPARE_BASE=690b5d3 COMPARE_SEED=1

The bench (``sim/compare_bench.sv``) sends stores for 4,000 cycles and loads on both pipes, with an L2
responder that fills each line on its first request, returns credits and grants with seeded delays, and
sends a snoop now and then. Evictions read lines drained earlier. OWN_WINDOW and DRAIN_WM are written
long before the first store and stay fixed. Core outputs are recorded from the first cycle with
``st0_ready`` high, and fabric outputs from the first cycle with ``ahb_hreadyout`` high, which absorbs the
two cycles that the synchronizers gained. The counters are read back after the last store.

.. list-table::
   :header-rows: 1

   * - trace
     - cycles compared
     - mismatches
   * - core outputs
     - 5,001
     - none
   * - fabric outputs, with the counter reads
     - 2,286
     - none

Within those cycles there were 1,001 cycles with ``st0_ready`` low, 2,979 valid loads, 2,229 replays,
1,479 ownership requests, 47 snoop acknowledgments and 128 eviction beats. The two runs took 7 minutes
together.

A copy of the current RTL with ``snp_ack`` delayed by one register gave its first mismatch at aligned
cycle 1443, so the comparison does catch a one-cycle change.

The data array is not filled ahead of the loads, so bytes of frames that the responder has not yet
filled read as X in both revisions and are compared as X. A reset of one domain alone,
the ECO revision and other seeds were not run.
