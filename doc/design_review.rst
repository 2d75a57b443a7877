Design review
=============

The plan was reviewed once before design work, by reviewers given only the requirements and the plan. Each
row is a failing case that they showed, the fix that the plan took, and the test or run that covers it.
DR-19 and DR-20 were found later by the project's own layouts and changed the floorplan; those changes
have had no review by people outside the work. The
bench runs are those of tb/l1d_store_tb.sv, named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Ready rose from the free-entry count alone. A pair that writes one chunk of two lines, or a pair
       accepted with two entries free, let further stores in while the input register was full, so a store
       was lost or reordered.
     - high
     - Ready is registered and computed from the next state. A pair passes from the input register to a
       store register, from which it is placed, and ready is low in the cycle after a pair that writes one
       chunk of two lines. The worst-case visibility (three cycles) is stated in the interface.
     - bench ``test=merge`` (same-chunk pairs to successive lines against a nearly full buffer, a load at
       the visibility bound), ``test=random``
   * - DR-2
     - ``sb_empty`` followed entry occupancy, so it was still high in the cycle after a handshake and a
       fence passed the store.
     - high
     - ``sb_empty`` is registered and high only with no handshake in the cycle, empty input and store
       registers and no valid entry.
     - bench ``test=empty`` (a check in every cycle, and a fence right after a store)
   * - DR-3
     - A grant took effect while its line's fill beats still waited for the banks, and a late fill beat
       overwrote drained stores.
     - high
     - The L2 grants after the last fill beat, and the block applies a grant only after every fill beat
       accepted before it is written (granted state).
     - link model (Murphi), bench ``test=ownership`` (fill held off by loads while the grant arrives)
   * - DR-4
     - A snoop that overtook an earlier grant left two owners, and a second request from one entry drew a
       grant that landed on a reused entry.
     - high
     - Grants and snoops are applied in arrival order, grant first within a cycle. A snoop revokes only
       granted, owned or claimed entries. An entry never has two requests out.
     - link model (Murphi), bench ``test=ownership`` (grant and snoop for one line in one cycle and in
       both orders)
   * - DR-5
     - A core-only reset cleared the snoop acknowledgment pipeline and the credit counter while the L2 ran
       on, so snoops went unanswered, credits were over-counted and old grants marked new entries owned.
     - high
     - The link state survives a core-only reset. It is reset only by a power-on reset, when both ports,
       each sampled through a synchronizer of its own, are low at 16 consecutive ``core_clk`` edges.
       Snoops are acknowledged through a core reset, the generation bit drops old grants, and no request
       is sent until the outstanding credits are back.
     - link model (Murphi), bench ``test=core_reset`` (reset in mid-traffic, a snoop and a store in the
       first cycle after release) and ``test=cases`` (the model's counterexamples)
   * - DR-6
     - The drain claimed before bank arbitration, so its read could wait eight cycles and the snoop hold of
       the ECO expired before the write.
     - medium
     - The watermark and starvation rules decide the claim, and a claimed read wins its banks and entry
       RAM ports at the next edge. Claim to write is exactly two cycles.
     - bench ``test=drain`` and ``test=forward`` (load replays and ``sb_empty`` are checked against a read
       and a write edge one cycle apart, and a snoop on a draining head under load traffic). The
       snoop-hold revision adds ``test=snoop_hold`` (snoops from c-3 to c+4 around every claim) in its
       bench patch, which passes on the ECO RTL and fails on the base RTL (runs/eco_bench.rst)
   * - DR-7
     - One feed point per bump at 50 um gave about 3.5% drop from the macros alone, above the 3% limit.
     - high
     - 16 um pads fed over their area on the M9 straps, a 50 um grid per rail, straps sized for 2 W/mm2,
       own straps over the entry RAM columns. The bump plan is in the integration notes.
     - sign-off ``ir`` at every full run
   * - DR-8
     - Every drain, write and read bus of a bank row crossed the first bank on M6, about 94% of the free
       tracks.
     - high
     - Write multiplexers, the drain merge and the load word select sit in the channel that each bank's
       pins face. Only the entry lanes, the load words and the fill and eviction beats cross the banks.
     - floorplan notes (track count), global route with no overflow over the banks
   * - DR-9
     - Entry RAM columns with pins facing each other sent about 398 wires over each macro on M6, over 100%
       of the free tracks.
     - high
     - The columns face outward, and each 64-bit write mask is expanded from byte enables next to its
       macro.
     - floorplan notes (track count), global route with no overflow over the entry RAMs
   * - DR-10
     - The outline was fixed at the first synthesis, before ``ENTRIES`` moved the cell count, so the
       starting utilization came out near 57.5%.
     - medium
     - ``ENTRIES`` is chosen from the first synthesis, the design is synthesized again, and the outline
       comes from that netlist.
     - the floorplan check script in CI (utilization on the placed design), runs/ records of both
       syntheses

Later findings
--------------

The protocol models refuted three rules of the first interface, and each fix was reviewed against the same
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - After two core resets the generation bit returned to its old value, and a grant for a request sent
       before the resets was applied to a new request of the same entry, because the L2 had returned the
       credit before the grant.
     - high
     - The link state counts requests still waiting for their grant, and no request is sent after a core
       reset until that count and the credit count are zero.
     - link model, bench ``test=cases``
   * - DR-12
     - A fill beat held in the block was lost in a core reset, and a later drain merged over chunks that
       never received their fill.
     - high
     - The fill and eviction registers take the link reset and complete through a core reset.
     - link model, bench ``test=cases`` and ``test=core_reset``
   * - DR-13
     - A load requested in the cycle of a store's handshake could read that store's bytes, against the
       stated visibility.
     - low
     - The interface allows either outcome for a load in the handshake cycle.
     - pipeline model, bench ``test=cases``

Second review
-------------

A second reading of the plan against the requirements gave five more cases. Each was worked against the
interface and the RTL as they stood, and each now has a directed case in bench ``test=cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A grant waits for a held fill beat, and a snoop of the same line arrives before the beat is written.
       If the snoop passed over the waiting entry, the entry would own the line after the write while
       another core also owned it.
     - high
     - None needed. A grant that waits for a held beat puts the entry in the granted state, and a snoop
       returns granted, owned and claimed entries to idle. The case is stated in the table of requests
       that meet.
     - bench ``test=cases``, link model
   * - DR-15
     - The L2 evicts a line that an entry owns and gives the way to another line without a snoop. The
       entry keeps its set and way and drains into the new line.
     - high
     - The interface requires the L2 to snoop a line, and wait for the acknowledgment, before it evicts the
       line or reuses its way.
     - bench ``test=cases`` (the bench's L2 asserts the rule), link model with replacement
   * - DR-16
     - Two entries of one line both request it. An L2 that fills the line again for the second request
       overwrites the bytes that the first entry has drained.
     - high
     - The interface requires a grant with no fill beats for a request of a line that the block already
       owns.
     - bench ``test=cases``, link model with two entries of one line
   * - DR-17
     - A core reset clears the credit count, the generation and the snoop acknowledgments while the L2
       keeps running.
     - high
     - None needed beyond DR-11 and DR-12. The link state is reset only by a power-on reset (both ports
       sampled low at 16 consecutive ``core_clk`` edges), so it runs through a core reset.
     - bench ``test=core_reset`` and ``test=cases``, link model
   * - DR-18
     - The synchronizer's output fell between clock edges when a reset was asserted, and reached the
       synchronous resets of thousands of registers untimed, so some registers could reset a cycle after
       others or go metastable.
     - high
     - Two flops without a reset retime each synchronizer's output, so both edges of every domain reset are
       launched by the clock and timed. Reset now takes two more cycles to reach and leave the domain.
     - reset structure check (``make check-resets``), timing of the domain resets in every run
   * - DR-19
     - The entry RAM columns left the west region 48 um wide, too small for the ingest, the entry table
       and the load pipes at the placer's density. A third of the byte masks and two fifths of the line
       addresses were placed beside or east of the columns, and 474 wires crossed the lowest west lane on
       M6, whose 373 free tracks are the only west-to-east layer there. Routing missed on three layouts.
     - high
     - The entry RAMs stand in one row along the north edge, over the data array, in back-to-back pairs
       whose pins face channels, and the array stands on the south edge. The west part of the core holds
       no macro.
     - runs/floorplan_row.rst (placement, global-route probe, clock tree and global route); the
       floorplan check's macro rule
   * - DR-20
     - Over a data bank only M6 runs west to east, and the two rows of banks stood back to back, so the
       array was one wall 168 um tall. layout_ninth's global route overflowed 2,711 gcells on M6, nearly
       all over chunk 3, which the bank read data of all eight banks, the eviction data and the L2 port
       nets cross.
     - medium
     - The two rows of banks stand 4.32 um apart, so that M2, M4 and M6 cross the array between them,
       and the east-edge fill and eviction pins are centred on that gap.
     - runs/layout_tenth.rst (global route by bin against layout_ninth)
