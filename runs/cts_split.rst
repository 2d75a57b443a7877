Clock gate clones (trial)
=========================

This trial tests one cause of the clock-tree misses of :doc:`layout_fifth` (clock-pin slew 335.3 ps at TT
against 60, skew 182.1 ps, insertion delay 669.7 ps). It ran the clock tree and global route of the
layout_sixth placement (:doc:`layout_sixth`, the same netlist and placement as layout_fourth and
layout_fifth) with one change to ``flow/cts.tcl``, kept in ``runs/cts_split.patch`` and not applied to the
flow. Both stages ran on one thread beside the base's detailed routing, in a folder of their own.

Cause
-----

Flat synthesis gives each entry row one clock gate for its 98 registers. On the placed database
(``u_entries.g_row[*].u_row_gate``), the row's 64 byte-mask registers stand beside the load pipes and its
34 others beside the ingest:

.. code-block:: text

    gate                     registers  x (um)        y (um)        median y, masks (64) / others (34)
    g_row[0].u_row_gate      98         1.9 - 67.2    1.6 - 167.1   26.5 / 162.3
    g_row[13].u_row_gate     98         3.9 - 89.0    4.0 - 204.9   28.4 / 200.3
    g_row[23].u_row_gate     98         1.9 - 74.8    1.9 - 209.8   42.9 / 208.2

Each such tree spans most of the core's height, so its leaves are long. A probe of the clock tree's
database (TT libraries, placement parasitics) found 1,201 of 8,833 clock pins over 60 ps, worst 151.9 ps,
and the leaves with the most pins over the limit were all on entry-row trees.

Change
------

Before the tree is built, every clock gate whose registers span more than ``gate_split_span`` (60 um) is
cloned. Its registers are cut into two groups by location (two-means on x and y); the clone takes the same
clock, enable and test-enable nets and drives the second group, and each gate moves to the centre of its
group before legalisation. Both gates compute the same gated clock. 57 gates were cloned: the 42 entry
rows, the ingest's input and store gates, the fill and eviction gates of the data array, eight load-pipe
stage gates and two ownership gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (layout_sixth)
     - clones
   * - median clock arrival, ungated / gated (SS)
     - 549.1 / 559.6 ps
     - 482.7 / 482.3 ps
   * - clock pins over 60 ps at TT, worst (placement parasitics)
     - 1,201 of 8,833, 151.9 ps
     - 168 of 8,890, 122.4 ps
   * - setup WNS after the tree's repair, before hold repair
     - -62.2 ps
     - -84.7 ps
   * - hold endpoints before repair, worst
     - 2,071, -92.9 ps
     - 2,012, -122.6 ps
   * - hold buffers
     - 5,082
     - 3,081
   * - cell area after the tree
     - 23,599 um2
     - 23,601 um2
   * - global-route overflow, wire length
     - 47,157, 1.849 m
     - 48,648, 1.854 m
   * - setup WNS / TNS at global route
     - -320.7 ps / -537.1 ns
     - -329.2 ps / -882.6 ns
   * - hold WNS at global route
     - -359.5 ps
     - -107.8 ps

Median clock arrival at SS, by register group, on the two tree databases (every fifth register):

.. code-block:: text

    group           base median (10% - 90%)     clones median (10% - 90%)
    entry_mask      567.4 (546.8 - 582.2)       486.8 (468.8 - 509.5)
    entry_line      567.5 (549.5 - 584.4)       494.1 (466.4 - 520.2)
    u_ingest        553.0 (547.2 - 563.0)       482.3 (439.3 - 487.3)
    u_load0         547.1 (527.4 - 562.0)       479.2 (443.7 - 491.2)
    u_load1         557.1 (500.6 - 580.2)       491.5 (440.3 - 498.6)

The clones take 66 to 81 ps off every group's arrival, cut the clock pins over the slew limit by seven
eighths, and take 2,001 hold buffers out. The global route's worst hold path, which on the base ends at
``u_load0.stage4_entry_word[99]`` behind a stretched leaf of ``u_load0.stage4_clk``, rises from -359.5 to
-107.8 ps; that gate is one of those cloned, and the trial's worst hold path ends at a bank's fill data input. Overflow and wire do not gain, so the hold buffers
were not what fills the west half's tracks.

Setup loses: TNS at global route grows by 345 ns. On the tree database, the violating endpoints into the
byte masks rise from 1,765 (TNS -41.0 ns) to 2,123 (-79.9 ns) and into the line addresses from 1,130
(-24.9 ns) to 1,237 (-32.3 ns). On the base the masks were clocked 14 ps after the ingest that writes them,
and with the clones 4.5 ps after it, so the paths into the masks lost about 10 ps of the late capture that
the long row trees gave them. Why the global route's TNS loses far more than the tree stage was not
traced.

Without the entry rows
----------------------

A second variant (``FLOW_SPLIT_SKIP='u_entries.*'`` in the trial's copy of the script, four threads, beside
the sign-off run of layout_sixth) cloned only the 15 gates outside the entry table. After the tree, the
median arrivals were 530.4 ps ungated and 550.6 ps gated, setup after the tree's repair -65.4 ps (base
-62.2, all clones -84.7) and hold repair inserted 4,409 buffers (base 5,082, all clones 3,081). So most of
the setup loss comes with the entry rows' clones, and most of the hold gain too. Its global route (ten
passes, no repair, 14 threads) was run in a later session on the saved tree:

.. list-table::
   :header-rows: 1

   * - at global route
     - base (layout_fourth)
     - all clones
     - clones outside the entry table
   * - overflow
     - 47,157
     - 48,648
     - 46,815
   * - setup WNS, TNS
     - -320.7 ps, -537.1 ns
     - -329.2 ps, -882.6 ns
     - -607.9 ps, -810.0 ns
   * - hold WNS
     - -359.5 ps
     - -107.8 ps
     - -127.2 ps

Without the entry rows' clones, overflow fell slightly and hold improved almost as much as with every
clone, but setup TNS still grew by half and the worst path (the read enable of entry RAM lane 5) lost
287 ps. Neither variant is better at global route.

Not adopted
-----------

The flow keeps one gate for each row. A later layout can take the clones with a hand-set latency for the
byte masks (the tree builder ignores set_clock_latency on pins, so by buffers on the mask groups' leaf
nets) and a split into more than two groups where a group still spans more than 60 um (168 pins remain
over the limit). Neither was tried, and the clones' effect on detailed routing, extraction and the
sign-off's clock checks was not measured.

Reproduction
------------

From the placed database of the flow, on a checkout with the patch applied::

    patch -p1 < runs/cts_split.patch
    FLOW_BUILD=TRIAL/flow NUM_THREADS=1 openroad -no_init -exit flow/cts.tcl
    FLOW_BUILD=TRIAL/flow NUM_THREADS=1 FLOW_ROUTE_REPAIR=0 openroad -no_init -exit flow/grt.tcl

where ``TRIAL/flow/place/l1d_store.odb`` is a copy of ``build/flow/place/l1d_store.odb``. The clock tree
took 74 minutes and 2.1 GB on one thread, global route 37 minutes and 3.8 GB. The figures read off the
databases come from the probes in ``scripts/probes/`` (``clock_slew.tcl``, ``arrivals.tcl``,
``setup_groups.tcl``, ``row_span.tcl``), each run as
``PROBE_DB=DATABASE NUM_THREADS=1 openroad -no_init -exit scripts/probes/NAME.tcl``.
