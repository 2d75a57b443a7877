Further routing passes on a routed database
===========================================

A session ends after eight hours, and a detailed route of this block takes three to four. The question was
whether a new ``detailed_route`` call on a routed database goes on from its wires, so that passes could be
added in later sessions instead of routing again from the guides.

``scripts/probes/route_resume.tcl`` read layout_sixth's routed database before fill
(``route/l1d_store_routed.odb``, 22,030 violations after six passes, 76,855 nets with wires) and ran
``detailed_route -droute_end_iter 1`` on 14 threads::

    PROBE_DB=.../route/l1d_store_routed.odb PROBE_PASSES=2 NUM_THREADS=14 \
      openroad -no_init -exit scripts/probes/route_resume.tcl

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - peak memory
   * - end of layout_sixth
     - 22,030
     - \-
     - \-
   * - 0
     - 22,000
     - 15.2
     - 36.8 GB
   * - 1
     - 22,000
     - 14.8
     - 37.4 GB

The router kept the wires, since its counts during the first pass stayed near the final figure (8,665 at
30%, against 24,006 at the same point of a route from the guides), and each pass took less than half as
long as a pass of the original route. But it made no progress. The 32 recheck markers went away in the
first pass, three other classes moved by one to three markers, and the second pass changed nothing::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1491    139   1036     25    877     31    479     62   2900     45    210
    eolKeepOut           0   1758      0   1500      0   2207      0   1403      0   1395      0    261

Wire (1,620,130 um) and vias (1,549,485) stayed the same. A new call starts the router's schedule again
at its first pass, whose settings do not rip up these markers, so passes cannot be added across sessions
this way. Later passes of a resumed schedule (the third and on, which rip up more) were not run.
