Snoop hold ECO
==============

The ECO revision implements the snoop hold of the Interface of l1d_store (section "Snoop hold revision").
A snoop of the head's line that arrives while the drain has claimed the head no longer cancels the drain's
write. The write goes ahead, the entry is freed as usual, and the snoop's acknowledgment waits until the
cycle after the write. The base revision keeps the old rule, so both are built from one repository: the
frozen RTL and flow build the base layout, and the ECO is a patch and a script on top of it.

RTL change
----------

The change is ``eco/rtl.patch``, applied to a copy of the sources by ``make eco-source``. It touches
``sb_drain``, ``sb_ownership`` and the top level.

- ``write_pending`` is set by every claim, and ``drain_write`` equals ``write_pending``. The drain no longer
  looks at a snoop before it writes.
- A snoop of the head while the drain has claimed it or is writing it leaves the head's state alone, so
  the head neither returns to idle nor counts in COUNT6. Other entries of the line lose ownership as before.
- The drain reports a snoop of the head at the claim edge (``hold_claim``) and at the write edge
  (``hold_write``). The first is acknowledged two cycles after its usual cycle, the second one cycle after.
  Both land in cycle c+3 of a claim in cycle c.
- ``snp_ack`` becomes the head of a three-slot schedule. A later snoop takes its usual slot or the first
  slot after those already taken, so acknowledgments stay one per cycle and in snoop order.

A claim in the cycle in which the core reset reaches the drain is cut by that reset, so ``hold_claim`` is
gated with the reset and such a snoop is acknowledged two cycles after it was sampled.

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - module
     - purpose
   * - ``ack_later[1:0]``
     - register, link reset
     - ``sb_ownership``
     - acknowledgments due one and two cycles after the current ``snp_ack``
   * - ``two_later``, ``one_later``
     - logic
     - ``sb_ownership``
     - the new acknowledgment must wait two or one cycles
   * - ``draining``
     - port of ``sb_drain``
     - ``sb_drain``
     - the head is claimed or being written (``claim || write_pending``)
   * - ``hold_claim``
     - port of ``sb_drain``
     - ``sb_drain``
     - ``claim && rst_n`` and a snoop of the head
   * - ``hold_write``
     - port of ``sb_drain``
     - ``sb_drain``
     - ``write_pending`` and a snoop of the claimed line
   * - ``head_select``
     - new input of ``sb_ownership``
     - top level
     - masks the head's row of the snoop vector

``hold_write`` compares the snoop with the existing copy of the claimed line, so the 34 flops of
``claimed_line`` keep a load and stay in the layout and its scan chains.

Patch on the layout
-------------------

``eco/eco.tcl`` patches the base's final database. No tool computes a functional patch, so the script
works from the ECO's own synthesis (``make eco-synth``), whose registers carry the base's names. The one
exception is ``drain_write``, the name that synthesis now gives the flop of ``u_drain.write_pending``.

Both netlists are simulated on 2,048 patterns of the register, macro and port values. One half of them is
random, in three parts with a one in a half, an eighth and seven eighths of the patterns. The other half
is directed: each entry gets a slice in which a snoop of its own line meets a grant for it, which random
patterns almost never give. Buses draw their values from a shared pool in part of the patterns, so that
line compares hit. A net of the base and a net of the ECO netlist with the same signature are taken as
the same signal. A net that agrees with another on every pattern may still differ from it, so a net of the
ECO net's own name comes first, and otherwise a register's or a port's own net before the nets of gates.

The patch is made in three steps:

- **Rectification.** The base's ``drain_write`` and the 42 snoop signals fan out widely (the write alone
  selects the bank data of eight macros), so they are replaced where the base computes them. Only the
  roots of each signal's repeater tree are rewired: a net of the old function whose driver is a buffer or
  inverter of another net of the same signal keeps its driver and follows its root. Each root's loads move
  to a driver of its own, a buffer or an inverter of the new signal sized for the load (about 3 fF a unit
  of drive) and placed where the old driver stood. ``drain_write`` becomes ``write_pending``, taken from the
  register through its strongest buffer, since the kit's flops give ``QN`` only. Each snoop gets one
  ``OA21x2`` with the head's row select and a shared ``NOR2`` of the claim and ``write_pending``. The claim
  is taken from the enable pin of the claimed line's clock gate. A load that lies in the new signal's own
  cone, such as the input of a buffer that carries the old snoop to its mask, keeps the old signal, since
  moving it would close a loop.
- **Cone copy.** The sinks that still differ (the data pins of ``write_pending`` and ``snp_ack``) and the
  two new flops get copies of their fan-in cones from the ECO netlist, gate by gate, cut at every net that
  the base already has. Buffers are not copied, and an inverted match costs an inverter.
- **Sweep.** Gates left without a load are removed back along their inputs.
- **Sizes.** Once the new cells have positions, each new gate is made stronger where the load that it
  sees asks for it, a load beyond twice what its strongest size takes gets a buffer halfway to the loads,
  and a base net that gains more than 9 fF of new load gives it to a buffer at its driver.

The script then simulates the patched base again and stops when any sink of the ECO netlist differs.

The new flops are the scan twins (``SDFHx1``) of the synthesized flops. Each takes the clock leaf net of
the nearest flop on the ungated ``core_clk`` tree, as ``snp_ack`` has, and follows that flop in its scan
chain. The chain list for the scan simulation is written as ``build/eco/flow/final/chains.txt``, with each
chain that took a flop one longer. The scan simulation of the ECO is
``make sim-scan SCAN_NETLIST=build/eco/flow/final/l1d_store.v SCAN_CHAINS=build/eco/flow/final/chains.txt``.

For the layout, fillers are taken out within 8 um of the new cells, every cell of the base is locked, and
``detailed_placement`` legalizes only the new cells, without the base flow's one-site padding. The fillers that the new cells leave free go back under
their own names, and the sites between a new cell and the edges of a filler that it covers get
single-site ``ECO_FILLER_`` cells of the same implant. ``filler_placement`` is not used, since the
legaliser takes fillers for free space and laid new ones over those returned. Global routing runs
incrementally on the nets that gained or lost a pin. Every signal wire is then removed and detailed routing
starts from the guides of all nets, with the base's count of passes (``FLOW_DROUTE_ITERATIONS``, or
``ECO_DROUTE_ITERATIONS`` for the ECO alone). Routing on the base's wires stopped on DRT-1231 at pins that
the patch never touched, at the scan input of a base flop on layout_fourth (runs/eco_trial.rst) and at an
entry RAM data pin when layout_twelfth's own routed database was routed further (runs/layout_twelfth.rst).

The sign-off configuration of the ECO freezes ports, pins, outline, the clock tree and the placement of the
base. Its ``[frozen]`` exceptions are the two new flops, which join clock leaves, and the 51 base gates that
the sweep removes on layout_thirteenth, copied from the list that ``make eco`` prints.

Cell budget
-----------

The specification allows 300 cells added or moved. The netlist patch of layout_thirteenth adds these cells
and moves none of the base:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - scan flops ``ack_later[1:0]``
     - 2
   * - ``OA21x2`` snoop masks, one an entry
     - 42
   * - ``NOR2`` of claim and ``write_pending``
     - 1
   * - gates copied from the ECO netlist (``write_pending`` and ``snp_ack`` data)
     - 42
   * - inverters, for the complements that the base lacks and the rectified roots of inverted polarity
     - 90
   * - buffers, for rectified roots, long loads of new gates and new loads on base nets
     - 16
   * - total
     - 193

51 gates of the base lose their loads and are swept. Fill cells are counted apart. The inverters are most
of the cost, and an ``AOI21`` on the complement of the old snoop would save most of the 42 that follow the
snoop masks.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``eco-source``
     - copies ``rtl``, ``tb``, ``sim``, ``model``, ``tests`` and ``design.json`` into ``build/eco/source``,
       applies ``eco/rtl.patch`` and ``eco/bench.patch`` where that exists, and points the copied
       ``design.json`` at the copy
   * - ``eco-synth``
     - synthesizes the copy with ``flow/synth.tcl`` into ``build/eco/flow/synth``, one thread
   * - ``eco-bench``
     - ``signoff run signoff/l1d_store_eco.toml --only design,bench`` into ``build/eco/signoff_bench``
   * - ``eco``
     - copies the base's final database and chain list, and runs ``eco/eco.tcl`` into ``build/eco/flow``
   * - ``eco-gds``
     - streams ``build/eco/flow/final/l1d_store.def`` with ``flow/finish.py``
   * - ``eco-equiv``
     - ``signoff run signoff/l1d_store_eco.toml --only equiv`` into ``build/eco/signoff_equiv``
   * - ``eco-signoff``
     - the full ``signoff run signoff/l1d_store_eco.toml --record`` into ``build/eco/signoff``
   * - ``eco-sim-scan``
     - the scan shift through all 16 chains of the ECO's final netlist

``make signoff`` runs ``eco-signoff`` and ``eco-sim-scan`` after the base's checks, so that one run
rebuilds both revisions.

``ECO_STAGE=logic`` stops ``eco/eco.tcl`` after the netlist patch and writes the database for the
equivalence check. ``signoff/l1d_store_eco.toml`` holds the ECO's sign-off configuration, with the same
limits and modes as the base and a ``[frozen]`` table against the base's final database.

Open points
-----------

- The ECO's detailed routing starts from the guides, so it is not clean where the base's routing is not.
- The ``[frozen]`` exceptions name the swept gates of the base database. A base built from other settings
  sweeps other names, and the list must follow it.
- A run with ``ECO_STAGE=logic`` writes the final database, so ``make eco`` sees it as up to date. That
  database must be removed before the full run.
