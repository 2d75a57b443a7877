Plan of l1d_store
=================

``l1d_store`` holds the coalescing store buffer and the L1 data array of one core of an out-of-order
application processor. Retired stores enter from the load-store unit on the west edge, coalesce into 64-byte
entries, obtain ownership of their lines from the L2 on the east edge, and drain in order into the data
array. Two load pipes read the data array and merge the matching entry's bytes over it. An AHB-Lite slave on
the north edge sets the ownership window and the drain watermarks and reads the event counters. The core
keeps total store order, so the buffer drains strictly in order.

The block is built in ASAP7 as one flat level. There is one instance per core and eight cores per chip, so
area is paid eight times, and the outline is set by a starting utilization of 56%. The port-level behaviour
is specified in the Interface of l1d_store, and this plan gives the structure behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - store ingest
     - ``sb_ingest``
     - input and store registers, merge-or-allocate for two stores, youngest-entry copy, tail pointer, entry
       RAM write port, registered ready and ``sb_empty``
   * - entry table
     - ``sb_entry_table``
     - per entry line address (34 bits), byte mask (64), state, generation, set and way. Head, occupancy
   * - ownership
     - ``sb_ownership``
     - window scan, credit counter, generation bit, grants, snoop match, snoop acknowledgment
   * - drain
     - ``sb_drain``
     - claim by watermark and starvation rules, two-cycle read-modify-write control
   * - load pipes
     - ``sb_load_pipe`` (two)
     - entry compare, single-match select, replay causes, byte merge
   * - entry RAM
     - ``sb_entry_ram``
     - eight lane RAMs and their shared read port
   * - data array
     - ``l1d_data_array``, ``l1d_bank_arbiter``
     - eight banks, per-edge bank grants, drain merge, load word select, fill and eviction registers
   * - control
     - ``ctrl_ahb``, ``sb_event_counters``
     - AHB-Lite registers (fabric domain), configuration and snapshot handshakes, eight event counters
   * - wrappers
     - ``clock_gate``, ``cdc_sync``, ``cdc_handshake``, ``reset_sync``, ``entry_lane_ram``, ``data_bank``
     - clock gates, synchronizers, handshakes, reset synchronizers and SRAMs

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - organisation
   * - entry RAM
     - ``fakeregfile_64x64``, 1R1W, bit write mask
     - 8
     - 8.36 x 28.0
     - lane L holds bytes 8L to 8L+7 of every entry, row = entry index
   * - data array
     - ``fakeram_256x128``, one port
     - 8
     - 16.72 x 84.0
     - bank = 4·way[0] + chunk, row = 64·way[2:1] + set

A line lies in the four banks of one half (way[0]), so the drain reads and writes a whole line in one cycle, a
fill or eviction beat uses two banks and a load uses one. Both macros have a typical-only Liberty view, so
every timing figure that rests on them is an estimate, and they are derated by 10% instead of 5%. The kit's
models do not serve (the register file's has the wrong ports, and the SRAM's ORs each write into the old
word), so the project simulates its own models of both.

Pipelines
---------

Store ingest
~~~~~~~~~~~~

A pair accepted in cycle t lands in the input register and then in the store register, from which st0 and st1
are placed in cycle t+2. A st1 that waits is placed in cycle t+3. st0 merges into the youngest entry when that
entry holds its line and is not claimed by the drain, and otherwise opens an entry at the tail. st1 is judged
against the youngest entry as st0 left it. The decision, the youngest-entry copy and the tail pointer form a
single-cycle loop with no timing exception, because back-to-back stores to one line must coalesce at full
rate. A registered copy of the youngest entry's line keeps the entry table's 32:1 multiplexer out of that
loop.

When st0 and st1 write the same chunk of two lines, both would need the same lane pair of the entry RAM in
one cycle, so st1 waits a cycle. Ready is registered and computed from the next state. It is low in the cycle
after such a pair is accepted, so no pair follows it into the store register while st1 waits. A store is
placed at most three cycles after its handshake, which gives the visibility bound of the interface.

Ownership
~~~~~~~~~

Entries within the window behind the head request ownership oldest first, one a cycle, while one of four
credits is left. The credit count follows from the drain rate. The drain retires an entry every two cycles,
so four credits cover an L2 round trip of eight cycles at full rate. Grants and snoops are applied two cycles
after they are sampled, in arrival order. A grant that arrives while a fill beat is still held waits in the
granted state until that beat is written.

The outstanding-credit count, the generation bit and the snoop acknowledgment pipeline must survive a reset
of the core domain alone, because the L2 keeps running. They are therefore reset only by a power-on reset,
which holds both reset ports low together for 16 core edges, each port sampled by a synchronizer of its own.

Drain
~~~~~

Only the head drains, once it owns its line. A claim in cycle c reads the eight entry lanes and the line's four
banks at edge c+1, and writes the merged line at edge c+2. RAM output to RAM input in one cycle is the drain's
critical path, so the byte merge sits beside the banks in their channel. Below the low watermark the drain
waits for the loads, between the watermarks it takes turns with them, and at the high watermark or after
eight cycles of waiting it claims at once.

Loads
~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - request registered at the west edge
   * - 1
     - line and byte compare against every entry
   * - 2
     - single-match check, entry select, replay decision, entry RAM and bank reads issued
   * - 3
     - RAM outputs carried west
   * - 4
     - byte merge
   * - 5
     - data, valid or replay at the port

The 32-way compare and the select are split over cycles 1 and 2 so that each closes in one core cycle. A load
that would need two entries replays instead of merging both.

Data array
~~~~~~~~~~

Each bank is granted once per edge: the claimed drain first, then a fill or eviction beat that has waited
eight cycles, then loads, then fill and eviction beats. Loads cannot wait, so a load that loses replays. Fill
and eviction beats wait in one-beat registers over valid and ready. The starvation rule bounds every waiting
requester, so a fence always sees the buffer empty in the end.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - source
   * - ``core_clk``
     - 1.071
     - core clock tree, the LPDDR5X-7467 command clock (933.4 MHz) rounded down to the picosecond
   * - ``fabric_clk``
     - 2.500
     - fabric, asynchronous to ``core_clk``
   * - both, in ``capture`` and ``shift``
     - 10.0
     - chip test clock controller, on the same ports

- The modes are ``func``, ``capture`` (``test_mode`` 1, ``scan_en`` 0) and ``shift`` (``test_mode`` 1,
  ``scan_en`` 1). Uncertainty is 32 ps for setup and 8 ps for hold in every mode.
- Each reset is asserted asynchronously and released through a two-flop synchronizer, followed by two
  plain flops so that both edges of the domain reset are timed. All other flops take the retimed reset
  synchronously, because ASAP7 scan flops have no reset pin. In test mode the synchronizers are bypassed
  so that the ports control reset.
- Clock gates are ``clock_gate`` instances around the ASAP7 ICG cell, with the test enable on ``scan_en``.
  Every entry row, every wide pipeline register and the counters are gated.
- Full scan in 16 chains. No chain mixes the two clocks, so no lockup latch is needed, and the core chains
  are balanced within 10%.
- Crossings are the configuration and snapshot handshakes, the reset synchronizers and the fabric reset into
  the link reset. Each has a bounded delay in the constraints and no hold check.

Clock tree budgets
------------------

The tree of each clock is judged at its register and SRAM clock pins at the slow and fast corners by
``make check-layout``:

- skew at most 10% of the period (107 ps for ``core_clk``, 250 ps for ``fabric_clk``), because the
  longest paths and the merge loop were sized with about a tenth of the cycle spare;
- insertion delay at most 450 ps at the latest sink. Each 100 ps of tree outside the common path costs
  about 10 ps of setup through the 5% derates on both sides.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - outside delay (ps)
     - left inside (ps)
     - design rule
   * - west
     - ``st0_``, ``st1_``, ``ld0_``, ``ld1_``, ``sb_empty``
     - 430
     - about 580
     - a gate or two between pin and flop
   * - east
     - ``fill_``, ``evict_``, ``own_``, ``snp_``
     - 590
     - about 420
     - straight to or from a flop placed near the pin
   * - north
     - ``ahb_``
     - 1100
     - about 1370 at 2.5 ns
     - AHB decode in one fabric cycle
   * - south
     - clock, reset, test
     - 40% of 10 ns
     - 6000
     - none

The inside figures take the core period, less the outside delay, the setup uncertainty and a flop's setup or
clock-to-output time.

Sizing
------

``ENTRIES`` may lie between 24 and 48. It is chosen at the first synthesis to bring the block nearest
50,000 cells, the design is synthesized again, and the outline follows from that netlist at 56%
utilization and a height of 1.2 times the width. The floorplan, the pin plan, the power grid and their
derivations are in the Floorplan notes.
