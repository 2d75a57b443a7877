Thirteenth layout: a clock tree of their own for the macros
===========================================================

layout_twelfth missed setup at SS by 300.5 ps, against 254.9 ps for layout_eleventh. Its worst path ran
from load pipe 1's ``stage1_way[0]`` to the read enable of entry RAM lane 7 through two HB4xp67 hold
buffers of 164.3 and 196.9 ps. The tree stage hung each macro clock buffer on a net of the register tree
within 50 um of it, and took the nearest leaf's input net where there was none. Lanes 4 to 7 and banks 2
and 3 found none, and after the clock net repair all ten of their buffers hung on one repair buffer,
``wire28389`` (BUFx16f, 17 loads), 60 um south of the lanes. Lane 7's clock then came 49 ps after its
registers at SS, the hold repair after global routing put the buffers on its address and enable paths, and
the same repair buffer gave a register's clock pin 221.1 ps of slew at TT, the worst of the clocks check.

``scripts/probes/macro_paths.tcl`` reads a sign-off folder and gives, for each macro, the worst setup and
hold path with its clock arrivals and the hold buffers on it, and counts the hold buffers on the worst path
of every endpoint that misses setup. On layout_twelfth's sign-off at SS:

.. code-block:: text

    u_entry_ram.g_lane[7].u_lane.u_macro setup -300.48 597.55 1714.26 2 361.1 u_load1.stage1_way[0]$_DFF_P_
    u_entry_ram.g_lane[6].u_lane.u_macro setup -117.42 597.55 1694.80 1 164.3 u_load1.stage1_way[0]$_DFF_P_
    u_array.u_bank6.u_macro setup -163.28 643.55 1654.34 2 304.6 bank_index[5]$_DFF_P_
    u_array.u_bank7.u_macro setup -178.25 643.55 1654.22 2 303.0 bank_index[5]$_DFF_P_
    failing setup endpoints 4845, with hold buffers on the worst path 137, of which 136 pass without them;
    30.6 ns of hold buffer delay on those paths

At FF every macro input met hold by 25 ps or more at sign-off, so those buffers were bought at the global
route's estimate of a clock that routing then brought earlier.

Changes
-------

- ``flow/cts.tcl``: the macros get a tree of their own once the register tree stands and its long nets
  are repaired. Each clock pin keeps a BUFx4 beside it. The pin buffers in one channel (at most 8 um apart
  across, 12 um along) share a BUFx8 group driver at their centre, nine groups in all. Each group driver is
  fed over a two-pin net from a BUFx12 tap buffer placed beside its tap on the register tree, so that no
  long multi-pin net of the tree carries macro loads. The tap is the net above the leaves that brings the
  group's pins closest to 25 ps ahead of the median ungated register, judged with placement parasitics in
  up to three rounds, the nearest within 5 ps of the best winning.
- ``flow/grt.tcl``: design-rule repair after the second global route, legalized inside an incremental
  global route, for the nets that the second route stretched and no repair saw (662 pins over the slew
  limit at SS in layout_twelfth's sign-off, 417 in layout_eleventh's).

The run started from the clock tree stage of layout_twelfth's build (synthesis, floorplan, grid, scan and
placement unchanged, RTL of 4e42630), in a build folder of its own::

    make gds views NUM_THREADS=12 FLOW_ROUTE_REPAIR=1 FLOW_DROUTE_ITERATIONS=1

Clock tree
----------

Twelve nets of the register tree above its leaves were candidates. The taps settled in three rounds, on
the register root's input (lane 7), its output (lanes 0 and 3 to 6) and the level-0 net (banks, lanes 1
and 2). With placement parasitics the macro pins see the clock 545 to 579 ps after the port at SS, against
an ungated median of 579.8 ps.
