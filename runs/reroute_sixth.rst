Further routing passes on layout_sixth
======================================

:doc:`route_resume` showed that a new ``detailed_route`` call on layout_sixth's routed database keeps
the wires but makes no progress. The router's source explains why: on a design that already has wires,
its schedule turns the rip-up mode of its first three rows (all nets in each worker) into an incremental
mode that only routes what has no wires, so a new call spends its first passes on nothing. The flow's
new stage ``reroute`` (``flow/reroute.tcl``) therefore calls the router one pass at a time
(``detailed_route -single_step_dr``, then ``drt::step_dr`` for each pass and ``drt::step_end``) with the
rows of the router's own schedule that follow those already run, typed from its source.

Getting the stage to work
-------------------------

Two first attempts did nothing useful and are kept here because each found a rule of the router:

- The first version started with row 17, which rips up all nets with an offset of -3. The router counts
  its passes from 0 in this mode too, and pass 0 merges the pins at the workers' boundaries by gcell
  index, so a negative offset stopped it on an assertion (``initDR_mergeBoundaryPin``, a vector index out
  of range) after 4 minutes of set-up.
- The second ran rows 3 to 5 first, which find no markers and return at once, so that row 17 ran as
  pass 3. It then reported 0 violations in 0 minutes: a database read from disk holds no markers, and
  after pass 0 the router skips every worker that starts without one, whatever its rip-up mode.

The stage now runs the router's row 0 first, the way the router runs it on a design with wires (rip-up
mode 3: keep the wires, route what is missing, check every worker), which finds the markers; every listed
row then runs as a later pass. Row 0 gave 22,000 violations in 15.3 minutes, as in :doc:`route_resume`.

The run
-------

::

    make reroute NUM_THREADS=14 FLOW_ROUTE_REPAIR=0 FLOW_DROUTE_ITERATIONS=5 \
      FLOW_REROUTE_ROWS="6 7 ... 40" FLOW_REROUTE_DEADLINE=<04:55 of the day>

on the build folder of :doc:`layout_sixth` (its routing stage's database, with its fill), so the rows
follow the six passes (rows 0 to 5) of that stage. The deadline stopped the stage before the first row
that the last row's time would have carried past 04:55; ``reroute/rows.txt`` lists the rows that ran.
The placement, clock tree and global route of :doc:`floorplan_row` ran beside it at one and two threads.

.. list-table::
   :header-rows: 1

   * - row
     - started
     - violations after it
     - minutes
     - M6 shorts
   * - 0 (rip-up mode 3)
     - 01:17:53
     - 22,000
     - 15.3
     - 2,900
   * - 6
     - 01:33:11
     - 19,849
     - 31.6
     - 2,883
   * - 7
     - 02:04:44
     - 18,586
     - 19.7
     - 2,876
   * - 8
     - 02:24:29
     - 17,888
     - 17.1
     - 2,866
   * - 9
     - 02:41:32
     - 17,280
     - 15.3
     - 2,867
   * - 10 (DRC cost doubled)
     - 02:56:53
     - 15,278
     - 14.0
     - 2,848
   * - 11
     - 03:10:53
     - 14,105
     - 14.7
     - 2,833
   * - 12
     - 03:25:37
     - 13,303
     - 13.9
     - 2,825
   * - 13
     - 03:39:31
     - 12,961
     - 11.3
     - 2,823
   * - 14
     - 03:50:46
     - 12,056
     - 13.2
     - 2,775
   * - 15
     - 04:03:57
     - 11,797
     - 14.4
     - 2,769
   * - 16
     - 04:18:22
     - 11,377
     - 11.2
     - 2,759
   * - 17 (all nets ripped up)
     - 04:29:36
     - 51,809
     - 36.2
     - 8,493

Peak memory was 38.8 GB, and routed wire grew from 1,620,130 um to 1,621,054 um over rows 6 to 16.

Rows 6 to 16, the router's own schedule after the routing stage's six passes, took the violations from
22,000 to 11,377 in 3 hours 10 minutes, 2 to 12% a row, faster from row 10 on, where the schedule
doubles the cost of a rule violation. The M6 shorts over the entry RAM columns fell only from 2,900 to
2,759: they stand where more wires cross a lane on M6 than it has tracks (:doc:`floorplan_row`), and no
routing pass takes them away. Row 17 rips up every net in each worker that holds a marker, and took the
violations to 51,809; in the router's own schedule the rows after it bring them down again, but the
deadline stopped the stage there. The database after row 17 was discarded, so the build folder still
holds layout_sixth, and no sign-off run was made of this run. Under a deadline the stage now leaves out
the rows that rip up all nets.

So the router alone halves layout_sixth's violations in about three hours of further passes, and about
2,800 shorts on M6 remain that only a floorplan or placement change can remove.

Not run
-------

No sign-off run, fill check or LVS was made of this run, and the rows after 17 were not run.
