First routed layout
===================

The clock tree of run cts_first (RTL ce22b44) was routed to a GDS to give the first full sign-off figures.
It is a first layout, not a candidate for release, and it is one RTL fix behind the frozen RTL (the full
snoop loss count of 7897ef5 and 99e661d).

Global routing
--------------

At the stock layer adjustment of 0.25 the global router was still in its rip-up passes after an hour. At
0.10 its first pass left 35,629 gcells of overflow, concentrated in three places:

- along the west edge of the four data banks placed R0 (``u_bank1``, ``u_bank3``, ``u_bank5`` and
  ``u_bank7``), where their pins stand inside gcells that the banks block (up to 1,600 a 10 um tile);
- over and beside the entry lane RAMs (x 40 to 60 um);
- in the load pipes' logic in the south-west (x 10 to 30 um, y 40 to 70 um).

The banks placed MY, whose pins face the same channels from the other side, showed almost none. The
router also spent its passes lifting the double-spacing rule from the tree's nets one batch at a time, so
the flow now clears that rule before global routing. With ten rip-up passes the overflow fell to 2,012
(M6 1,311, M4 456, M5 119).

::

  M4   727615   338970   46.59%   6 / 0 / 456
  M6   788479   389114   49.35%   5 / 0 / 1311
  Total 4911522 2513421  51.17%  15 / 12 / 2012

With global-route parasitics the worst setup slack fell from -49.6 ps after the tree to -703 ps
(``u_bank6`` ``wd_in[28]``, 5,608 endpoints), and hold to -187 ps on scan inputs. Bounded repair took setup
to -414 ps in 20 minutes, and hold repair had not finished after 85 minutes, so this layout was routed
without repair after global routing (``FLOW_ROUTE_REPAIR=0``).

Detailed routing
----------------

Detailed routing ran on 14 threads with ``FLOW_DROUTE_ITERATIONS=3``. Pin access and the antenna check
were clean (0 net and 0 pin violations), but the first pass ended at 186,188 violations, 47 minutes after the stage started,
and at 20.8 GB::

  Completing 60% with 88912 violations.
  Completing 100% with 177662 violations.
  [INFO DRT-0199]   Number of violations = 186188.

The count rose steeply from 30% of the pass on, as the router reached the bank columns, which matches the
overflow map of global routing. More passes cannot repair a layout this crowded, so the stage was stopped
during its second pass.

What went unchecked
-------------------

No database reached the finish stage, so there is no GDS, no hand-off view and no full ``signoff run`` of
this layout. The next layout needs, in this order:

- room at the macro pins. The four R0 banks and the west column of entry RAMs overflow where their pins
  stand, and the MY banks beside them do not. Their orientation, the channel widths and the placement
  blockage in front of the pins are the first things to change, judged at global route;
- fewer hold buffers. Scan chains stitched again after the tree in leaf order, and SRAM clock buffers fed
  close to the macros, remove most of the 6,895 (cts_first) and 11,536 (cts_second) hold buffers, which
  also crowd the channels;
- then repair after global routing, which took 20 minutes for setup and did not finish hold in 85.
