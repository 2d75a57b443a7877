Seventh layout: placement density 0.70
======================================

The flow of bc272e9 differs from that of :doc:`layout_sixth` only in the global placer's density target,
which :doc:`placement_density` raised from 0.60 to 0.70. The flow ran from synthesis on 14 threads::

    make grt NUM_THREADS=14 FLOW_ROUTE_REPAIR=0 FLOW_DROUTE_ITERATIONS=3
    make route NUM_THREADS=14 FLOW_ROUTE_REPAIR=0 FLOW_DROUTE_ITERATIONS=3

Global routing still overflowed and setup was still missed, so detailed routing did not start from the
state that closure needs. It was started with four passes to compare the router's progress with
layout_sixth's at the same pass, and stopped after the second, since it was behind at both.

Through global routing
----------------------

Synthesis gave the same netlist (52,343 cells), and placement the same result as the trial d70.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_sixth (density 0.60)
     - this run (density 0.70)
   * - after placement: WNS, TNS, cell and macro area
     - -4.6 ps, -4.6 ps, 22,834 um2
     - -2.3 ps, -9.2 ps, 22,775 um2
   * - after the tree, before setup repair: WNS, TNS
     - -145.0 ps, -351.7 ns
     - -265.9 ps, -786.4 ns
   * - after the tree and hold repair: WNS, TNS
     - -123.2 ps, -75.3 ns
     - -111.6 ps, -210.4 ns
   * - hold buffers, median arrivals (ungated, gated)
     - 5,082; 549.1 and 559.6 ps
     - 5,580; 550.2 and 545.6 ps
   * - global route: overflow after ten passes
     - 47,157
     - 38,988
   * - global route: wire
     - 1,848,955 um
     - 1,797,002 um
   * - global route: setup WNS, TNS
     - -320.7 ps, -537.1 ns
     - -587.5 ps, -349.0 ns
   * - global route: hold WNS
     - -359.5 ps
     - -40.4 ps

The overflow fell by 17% and the wire by 3%, with the fall mostly under the entry RAM columns and the
first bank (x 60 to 80 um, y 0 to 20 um: 205 against 1,175 in the congestion report). The load pipes'
region (x 0 to 60 um, y 20 to 100 um) holds as much as before. Hold at global route improved from
-359.5 to -40.4 ps, since the clock leaves of the west half no longer cross the worst of the crowding.
Setup TNS improved by a third, but the worst path got worse. It runs from ``head_select[27]`` through
the drain's mask select to ``u_bank1`` ``wd_in[34]``, and 595 ps of it is the last net, a BUFx10 driving
a route that global routing took the long way round. No repair ran after global routing to buffer it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis to scan (from 20:25)
     - 20:29:56
     - about 5
   * - placement
     - 20:40:25
     - 10.5
   * - clock tree
     - 21:20:16
     - 39.9
   * - global route, ten passes, no repair
     - 21:45:23
     - 25.1

The clock tree's setup repair took 39.9 minutes against 18.0 on layout_sixth, as it started 121 ps
further back.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - layout_sixth
     - this run
     - minutes (this run)
   * - 0
     - 93,689
     - 99,330
     - 33.6
   * - 1
     - 59,964
     - 66,553
     - 40.3

The first pass left 6% more violations than on layout_sixth, and the second 11% more, with the shorts on
M6 (4,096 against 3,877 after the first pass) and the end-of-line keep-outs on M2 and M4 (8,238 and 9,109)
the largest classes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   3275    292   3158     83   3199    110   1464     83   4096     34    166
    eolKeepOut           0   8238      0   5182      0   9109      0   4376      0   2745      0    333

The likely cause is that the denser placement put the same pins into less room. Global routing counts
overflow per gcell and saw less of it, but with the cells closer together the router has fewer free
tracks next to their pins on M2 and M4. This was reasoned from the classes above and not traced. The route was
stopped at the start of the third pass (23:07), and the flow's density went back to 0.60 (the settings of
a9f576b), so that the build folder again holds layout_sixth.

What went unchecked
-------------------

- Passes 2 and 3 were not run, so the comparison rests on the first two passes, where the router's count
  still moves a lot (on layout_sixth it rose from pass 1 to pass 2 and halved at pass 3).
- No finish, GDS, views or sign-off of this layout were made.
- No repair ran after global routing, so the stretched drain net at ``u_bank1`` ``wd_in[34]`` was not
  buffered.
