Interface of l1d_store
======================

The block takes retired stores from the load-store unit, coalesces them into 64-byte entries, obtains
ownership of each entry's line from the L2 and drains the entries in order into the L1 data array. Two load
pipes read the data array and merge buffered store bytes over it. An AHB-Lite slave on the fabric clock
holds the configuration and the event counters.

This page is the reference for verification. Every port is synchronous to the clock named in its table.
Cycle numbers count rising edges of that clock. "Sampled at edge e" means the value at the port just
before rising edge e. A cycle is the interval between two rising edges, and cycle t ends with edge t+1.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ENTRIES``
     - 24 to 48 (default 32)
     - store buffer entries, any value in the range
   * - ``OWN_CREDITS``
     - 4
     - ownership requests that may be outstanding on the L2 link
   * - snoop acknowledgment latency
     - 2 cycles
     - a snoop sampled in cycle t is acknowledged in cycle t+2
   * - load latency
     - 5 cycles
     - a load requested in cycle t is answered in cycle t+5
   * - visibility bound
     - 3 cycles
     - a store accepted in cycle t is visible to every load requested in cycle t+3 or later, and to none
       requested before cycle t

Addresses are physical, 40 bits. A line is 64 bytes (address bits 39:6). A chunk is 16 bytes (bits 5:4), so
a line holds chunks 0 to 3. Byte j of a 16-byte word is bits 8j+7:8j of the data bus and bit j of the mask.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 933 MHz (1.071 ns)
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asserted asynchronously, released through a synchronizer
   * - ``fabric_clk``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test. Bypasses the reset synchronizers. 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate. 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan chain outputs. Driven low in the RTL, and connected to the chains after synthesis

Stores (core_clk, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``st0_valid``
     - in
     - 1
     - the older store of the pair is valid
   * - ``st0_ready``
     - out
     - 1
     - the block accepts a pair in this cycle. Driven by a register
   * - ``st0_addr[39:4]``
     - in
     - 36
     - line (39:6) and chunk (5:4) of the older store
   * - ``st0_mask[15:0]``
     - in
     - 16
     - byte enables within the chunk, at least one set when valid
   * - ``st0_data[127:0]``
     - in
     - 128
     - store data
   * - ``st1_valid``
     - in
     - 1
     - the younger store is valid. Only together with ``st0_valid``
   * - ``st1_ready``
     - out
     - 1
     - always equal to ``st0_ready`` (a separate register near the pins)
   * - ``st1_addr``, ``st1_mask``, ``st1_data``
     - in
     - 36, 16, 128
     - as for st0
   * - ``sb_empty``
     - out
     - 1
     - the buffer holds no store. Driven by a register

Load pipes (core_clk, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the two pipes (``ld0_``, ``ld1_``) has these ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ldN_req``
     - in
     - 1
     - a load request in this cycle. There is no ready
   * - ``ldN_addr[39:4]``
     - in
     - 36
     - line and chunk
   * - ``ldN_mask[15:0]``
     - in
     - 16
     - bytes wanted, at least one set
   * - ``ldN_set[5:0]``, ``ldN_way[2:0]``
     - in
     - 6, 3
     - set and way of the line in the data array, from the tag partition
   * - ``ldN_valid``
     - out
     - 1
     - ``ldN_data`` holds the load's chunk, five cycles after the request
   * - ``ldN_replay``
     - out
     - 1
     - the load must be sent again, five cycles after the request
   * - ``ldN_data[127:0]``
     - out
     - 128
     - the merged chunk. Meaningful only with ``ldN_valid``

Fill and eviction (core_clk, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fill_valid``
     - in
     - 1
     - a fill beat is offered. Held with its fields until accepted
   * - ``fill_ready``
     - out
     - 1
     - the beat is accepted in this cycle. Driven by a register
   * - ``fill_set[5:0]``, ``fill_way[2:0]``
     - in
     - 6, 3
     - where the line goes in the data array
   * - ``fill_beat``
     - in
     - 1
     - 0 for chunks 0 and 1, 1 for chunks 2 and 3
   * - ``fill_data[255:0]``
     - in
     - 256
     - the lower chunk in bits 127:0, the higher in 255:128
   * - ``evict_valid``
     - in
     - 1
     - an eviction read of one beat is requested. Held until accepted
   * - ``evict_ready``
     - out
     - 1
     - the request is accepted in this cycle. Driven by a register
   * - ``evict_set[5:0]``, ``evict_way[2:0]``, ``evict_beat``
     - in
     - 6, 3, 1
     - the line and beat to read
   * - ``evict_rvalid``
     - out
     - 1
     - ``evict_rdata`` holds one requested beat, in request order
   * - ``evict_rdata[255:0]``
     - out
     - 256
     - the beat, arranged as for fills

Ownership and snoops (core_clk, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``own_req_valid``
     - out
     - 1
     - a read-for-ownership request in this cycle. No ready, a credit covers it
   * - ``own_req_entry[5:0]``
     - out
     - 6
     - the requesting entry
   * - ``own_req_gen``
     - out
     - 1
     - the request generation, returned with the grant
   * - ``own_req_line[39:6]``
     - out
     - 34
     - the line
   * - ``own_credit``
     - in
     - 1
     - the L2 returns one credit
   * - ``own_grant_valid``
     - in
     - 1
     - a grant in this cycle
   * - ``own_grant_entry[5:0]``, ``own_grant_gen``
     - in
     - 6, 1
     - the request that it answers
   * - ``own_grant_set[5:0]``, ``own_grant_way[2:0]``
     - in
     - 6, 3
     - where the line lies in the data array
   * - ``snp_valid``
     - in
     - 1
     - a snoop in this cycle
   * - ``snp_line[39:6]``
     - in
     - 34
     - the snooped line
   * - ``snp_ack``
     - out
     - 1
     - one pulse for each snoop, in order

AHB-Lite (fabric_clk, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``
and ``ahb_hready`` are inputs, and ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata[31:0]`` outputs, with the
meanings of the AMBA AHB-Lite protocol. The slave takes NONSEQ and SEQ transfers (``ahb_htrans`` 2 or 3) when
``ahb_hsel`` and ``ahb_hready`` are high. Outside a fabric reset, every word access completes with no wait
state and an OKAY response. An access with ``ahb_hsize`` other than 2 (word) gets the two-cycle ERROR response
and changes nothing. ``ahb_hreadyout`` is low while the fabric domain is in reset, at the edges given in
Resets. This departs from the AHB-Lite rule that a slave drives HREADYOUT high during reset, and is kept
because no transfer may complete while the registers are in reset.

Store ingest
------------

A pair is accepted in cycle t when ``st0_valid`` and ``st0_ready`` are high. ``st1`` travels with it when
``st1_valid`` is high. The stores of one pair are in program order, st0 older. Stores are placed into entries
in program order. Placing a store either merges it into the youngest entry or opens a new entry at the tail.

- A store merges only into the youngest entry, and only when that entry holds the store's line and the drain
  has not claimed it. Otherwise it opens a new entry.
- st1 is judged against the youngest entry as st0 left it.
- When st0 and st1 go to the same entry, both are written in one cycle and st1's bytes win where both masks
  are set.
- When st0 and st1 write the same chunk of two different lines, st1 is placed one cycle after st0.
- An accepted store is placed in cycle t+1 at the earliest and in cycle t+3 at the latest.

A store accepted in cycle t is never visible to a load requested before cycle t, and always visible to a
load requested in cycle t+3 or later. A load requested in cycle t, t+1 or t+2 sees the store or not. The
order is free there, and the load-store unit must cover that window from its own store queue. A load that
matches an entry takes the entry's bytes as they stand in cycle t+2 of the load, so a store merged into that
entry in cycle t+1 of the load can already be seen, while each store is seen whole or not at all.

``st0_ready`` is driven from a register. It is low in the cycle after a pair that writes one chunk of two
lines is accepted, and low when the free entries, less the stores accepted but not yet placed, are fewer than
two. Otherwise it is high. A store is therefore never refused an entry once accepted.

``sb_empty`` is high exactly when, in the previous cycle, no pair was accepted, no store waited to be placed
and no entry was valid. It is low from the cycle after any handshake, and rises at the edge after the last
entry's drain write. A fence that waits for ``sb_empty`` therefore never passes a store. It is high during a
core reset.

Entries
-------

An entry holds a line address, a 64-bit byte mask, the data bytes of its line and an ownership state, and
the set and way that its grant named. Entries are allocated at the tail and drained from the head, in order.
The tail and head wrap at ``ENTRIES``. An entry that has been drained is free.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - idle
     - valid, no ownership and no request out
   * - requested
     - a read-for-ownership request is out, with the generation of the time it was sent
   * - granted
     - the grant has arrived and waits for the fill beat held in the block to be written
   * - owned
     - the entry owns its line and may drain
   * - claimed
     - the drain has claimed the head, and no store merges into it

Ownership
---------

The L2 keeps five rules that the block relies on.

- It snoops a line only after the grant that gave the line to this block.
- It holds a new request for a line until its snoop of that line is acknowledged.
- It reads a snooped line back only after the acknowledgment.
- Before it evicts a line from the block or gives the line's way to another line, it snoops the line and
  waits for the acknowledgment, also when no other core wants the line. The block keeps no record of
  replacements, and only a snoop takes ownership away from its entries.
- It answers a request for a line that the block already owns, when the L2 handles it, with a grant and no
  fill beats. A second fill would overwrite bytes that an earlier entry of the same line has drained.

The ownership window ``W`` is the OWN_WINDOW register. The W oldest valid entries (the head and the W-1
behind it) are eligible to request. An eligible entry in the idle state sends a request, the oldest first, at
most one per cycle, while fewer than ``OWN_CREDITS`` requests are outstanding. A request spends a credit, and
the L2 returns it on ``own_credit``. An entry never has two requests out.

The L2 answers every request with exactly one grant, which names the entry and the generation, and the set
and way of the line. It sends the grant after the line's last fill beat has been accepted. The block applies
a grant only after every fill beat accepted before it has been written into the data array. A grant sampled in cycle g is applied at edge g+2. If the block then still holds a fill beat, the entry
enters the granted state and becomes owned at the edge that writes that beat. Otherwise it is owned from
edge g+2. A snoop sampled in cycle t is applied at edge t+2 in the same way.
A grant for an entry that is not in the requested state, or with the wrong generation, is dropped.

A snoop names a line. Every entry of that line in the granted, owned or claimed state loses ownership and
returns to idle, so that it requests again. An entry in the requested state is left alone. Grants and snoops
are applied in the order in which they arrive, and a grant and a snoop in one cycle are applied grant first.
Each snoop is acknowledged by a one-cycle pulse on ``snp_ack`` exactly two cycles after it was sampled.

Drain
-----

Only the head drains, once it owns its line. The drain claims the head in cycle c. It reads the entry's eight
lanes and the line's four banks at edge c+1, merges the entry's bytes over the line, and writes the four banks
at edge c+2. The entry is freed at that edge. The next claim can be in cycle c+2, so the drain retires at most
one entry every two cycles.

The claim depends on the occupancy (valid entries in the claim cycle) against the drain watermarks:

- at or above the high watermark, the owned head is claimed at once;
- below the low watermark, it is claimed in the first cycle in which no load in its cycle 1 or 2 needs a
  bank of the line's half;
- between them, it is claimed in the first cycle in which no such load needs the half, or else in the
  cycle after the drain has yielded to such a load between the watermarks, so that the two take turns;
- an owned head is claimed at once in its ninth cycle as the owned head, counted from the first cycle in
  which it is both the head and owned, so it never waits more than eight cycles;
- no rule claims while a fill or eviction beat that has waited eight cycles needs the head's half, and the
  count goes on meanwhile.

The high-watermark rule applies first, also when the low watermark is set above the high one. A yield counts
until the head is claimed, also across a loss of ownership. The ninth-cycle count starts again when the head
owns its line again.

The count starts at the head and not at the grant, because entries usually own their lines long before they
reach the head, and a count from the grant would bypass the watermarks for every entry.

A snoop of the head's line sampled in cycle c-1 or c cancels the drain's write at edge c+2. The entry returns
to idle and requests its line again, and the data array keeps the line as it was. A snoop sampled in cycle
c+1 or later finds the line already written and the entry freed.

Loads
-----

A load requested in cycle t is answered in cycle t+5, by exactly one of ``ldN_valid`` and ``ldN_replay``.
In cycle t+1 the load is compared with every valid entry. An entry matches when it holds the load's line and
has a byte in the load's chunk that the load's mask asks for.

- With no match, ``ldN_data`` is the chunk as read from the data array.
- With one match, each byte that the entry holds is taken from the entry, and the others from the array.
  This applies to all 16 bytes of the chunk, also those that the load did not ask for.
- With two or more matches, the load replays.

A load also replays when it needs the entry RAM (it has one match) and, at its read edge t+3, the drain reads
the entry RAM, or pipe 0 reads another entry on the same lanes. It replays when, at that edge, its bank is
read or written by the drain, or read by pipe 0 at another row, or taken by a fill or eviction beat that has
waited eight cycles. A drain write that a snoop cancels takes no bank. Pipe 1 shares a row that pipe 0
reads. The data array read returns the line as written before edge t+3. The entry compare in cycle t+1 sees
every store placed up to cycle t, and no entry freed by a drain write at edge t+1 or earlier.

The entry RAM returns the old word when a row is read and written at the same edge, so a load that matched an
entry freed and opened again before its read edge still merges the bytes that it compared.

During a core reset, loads are ignored and get neither valid nor replay.

Data array
----------

The array is 64 sets by 8 ways of 64-byte lines, in eight banks. Bank b = 4·way[0] + chunk holds the
chunk of its lines at row 64·way[2:1] + set. Each bank is read or written once per edge, granted in this
order:

#. a claimed drain's read and write,
#. a fill or eviction beat that has waited eight cycles,
#. loads, pipe 0 before pipe 1,
#. fill beats, then eviction reads.

A fill or eviction beat accepted in cycle a has waited eight cycles from cycle a+9.

A fill beat is accepted into a one-beat register and written at the first edge at which its two banks are
granted, at most twelve cycles after acceptance. ``fill_ready`` is high exactly when that register is empty,
so at most one beat is accepted every two cycles. An eviction request is accepted into a one-entry register
and read at the first edge at which its banks are granted. ``evict_ready`` is high exactly when that register
is empty. For a read at edge e, ``evict_rvalid`` is high in cycle e+1, at most sixteen cycles after
acceptance, and the beat holds the line as written before the read edge. A fill beat and a later eviction
request for the same line return the filled data.

Bounds
------

These bounds hold with the L2 and the load-store unit following this page, and the bench holds the block to
them.

.. list-table::
   :header-rows: 1

   * - event
     - bound
   * - the oldest idle entry in the window, a credit free, to its ownership request
     - 12 cycles
   * - a fill beat or eviction request offered, to its acceptance
     - 24 cycles
   * - an AHB write of a configuration register or CTRL.SNAPSHOT, to CFG_BUSY or SNAP_BUSY low
     - 64 fabric cycles, and high on a read right after the write
   * - release of ``core_rst_n``, with the buffer empty, to ``st0_ready`` high
     - the sixth cycle after the release is sampled
   * - release of ``fabric_rst_n``, to ``ahb_hreadyout`` high
     - high from fabric cycle r+4, where r is the edge at which the release is sampled

Resets
------

Each reset is asserted asynchronously at a two-flop synchronizer, whose output passes through two further
flops without a reset before it reaches the domain. Both edges of the domain's reset are therefore launched by
its clock and timed. Let s be the first edge at which the port is sampled low. The domain's registers take the
reset at edge s+2, or at s+3 when the port falls just ahead of edge s.
Let r be the first edge at which a released reset is sampled high. The domain leaves reset at edge r+4. A
transfer sampled at edge r+4 or later is taken, and any earlier one is ignored. On the AHB-Lite port an
ignored transfer, sampled from edge s+2 on, waits with ``ahb_hreadyout`` low and completes with OKAY at edge
r+5, a read returning the ID register and a write having no effect. Registered ready outputs rise
at edge r+4 at the earliest, so the first store handshake can be sampled at edge r+5.

Until a reset reaches the domain's registers, the domain runs on. A request, an acknowledgment or a drain
write in those cycles is real. What cycle s+1 decides for the banks and the L2 link takes effect at edge
s+2. A drain claimed in cycle s or earlier writes its four banks at one edge, and later claims are cut, so
entries drain whole and in order up to the reset. A line that several resets cut holds its old bytes merged
with the entries that drained before each of them. A store accepted in those cycles is lost with the other
buffered stores.

With ``test_mode`` high the synchronizers and their retiming flops of both domains are bypassed. A domain's
registers then take the reset at every edge at which its port is low and leave it at the first edge at which
it is high. Registered ready outputs rise at that edge, and the first transfer can be sampled at the next.
The link state takes the reset at every ``core_clk`` edge at which both ports are low.

A reset of the core domain alone clears the entries, the ingest registers, the load pipes, the counters and
the core copy of the configuration. Buffered stores are lost. The data array keeps its contents. The L2 link
keeps running:

- every snoop, also during the reset, is acknowledged two cycles after it is sampled;
- credits returned during and after the reset are counted;
- the generation bit changes, so that grants for requests sent before the reset are dropped;
- no request is sent until every request sent before the reset has had its grant and every credit that was
  outstanding at the reset has come back;
- a fill beat held in the block is written, and an accepted eviction request is read and returned, as if
  no reset had happened, and ``fill_ready`` and ``evict_ready`` keep their meaning through the reset.

Waiting for the grants, and not only for the credits, matters because the L2 may return a credit before its
grant. A request sent after a second reset could otherwise draw the grant of an older request with the same
generation. The fill and eviction registers belong to the link because the L2 has already handed over a beat
that it will not send again.

The link state (outstanding credits and grants, generation, the snoop acknowledgment pipeline and the fill
and eviction registers) is reset only by a power-on reset. Each of ``core_rst_n`` and ``fabric_rst_n`` is
sampled at every ``core_clk`` edge by a two-flop synchronizer of its own, with no asynchronous clear. Let k
be the first of 16 consecutive edges at which both ports are sampled low. The link state takes the reset at
edge k+19 and keeps it until the first edge j at which either port is sampled high again, and the link
leaves reset at edge j+4. Fewer than 16 such edges in a row never reset the link. Each port's flight to its
synchronizer is bounded by one period of its own clock (1.071 ns and 2.5 ns), so an overlap of the two
resets at the ports of at most 12 core cycles never resets the link state, whatever the skew between the
ports, and an overlap of 24 core cycles or more always does. A power-on reset therefore holds both ports low
together for at least 24 core cycles and four fabric cycles, with the L2 in reset as well. The chip must not
hold them low together for more than 12 core cycles unless it resets the L2 with them.

A reset of the fabric domain alone clears the AHB registers to their reset values, which are then sent to
the core domain. The core domain keeps running. A transfer whose data phase is cycle s+1 completes at edge
s+2 with no wait state, and a write in it is lost to the reset. ``ahb_hreadyout`` is low from edge s+2 until
the domain leaves reset at edge r+4.

Registers
---------

Byte offsets on the AHB-Lite port. Reserved bits read 0. Writes to read-only registers and to unused offsets
are ignored, and unused offsets read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x1D5B0400 + ENTRIES
     - [31:16] block code 0x1D5B, [15:8] ``OWN_CREDITS``, [7:0] ``ENTRIES``
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] SNAPSHOT, write 1 to copy the eight counters. Reads 0
   * - 0x08
     - OWN_WINDOW
     - RW
     - 8
     - [5:0] ownership window. The written field is bits 5:0 alone. A write of 0 stores 1, a write above
       ``ENTRIES`` stores ``ENTRIES``
   * - 0x0C
     - DRAIN_WM
     - RW
     - low ENTRIES/4, high 3·ENTRIES/4
     - [5:0] low watermark, [13:8] high watermark, each saturated at ``ENTRIES``
   * - 0x10
     - STATUS
     - RO
     - 0
     - [0] CFG_BUSY, [1] SNAP_BUSY
   * - 0x20 to 0x3C
     - COUNT0 to COUNT7
     - RO
     - 0
     - the counters as copied by the last snapshot

The configuration registers (OWN_WINDOW, DRAIN_WM) are written at once, and reach the core domain by a
handshake. The values land in the core domain at one core edge. The drain uses the new watermarks from the
cycle after that edge, and the request scan uses the new window one cycle later. CFG_BUSY is high from a
write until both are in use. A write during a handshake is carried by the next one.

After a reset of the core domain alone, the core domain uses the reset values, and the fabric domain sends
the current values again, with CFG_BUSY high until they are in use. CFG_BUSY rises at the third fabric edge
after the core edge at which the core registers take the reset, or the fourth when a synchronizer stage
resolves late. The core's ready level falls at that core edge, and two synchronizer stages and the CFG_BUSY
register follow it in the fabric domain.

After a reset of the fabric domain alone, CFG_BUSY reads 0, and the core domain uses the values from before
the reset until the reset values land. At the rated clocks an acknowledgment left from before the reset is
low by fabric edge r+4, where the domain leaves reset, because it falls within four core cycles of the drop
of its request, at least two fabric cycles earlier. Two synchronizer stages (edges r+4 and r+5) and the
request register then send the reset values at fabric edge r+6. In the core domain the first synchronizer
stage takes the request at the first core edge after it, or the second when that stage resolves late, and
the second stage and the capture register add one edge each. The values therefore land by the fourth core
edge after fabric edge r+6, and the request scan uses the window one edge later. The core uses the reset
values from the fifth core edge after fabric edge r+6 at the latest, which is before fabric edge r+9.

A write of 1 to CTRL.SNAPSHOT starts a snapshot unless one is running. SNAP_BUSY is high until the COUNT
registers hold the eight counters as they stood in one core cycle, with each event counted at the edge given
in the table below. When the core domain is reset during a snapshot, the copy holds the counters of one core
cycle, from before or after the reset. A reset of the fabric domain during a snapshot clears the COUNT
registers, and the core side finishes the handshake on its own.

Event counters, 32 bits each, wrapping:

.. list-table::
   :header-rows: 1

   * - counter
     - counts
     - counted at
   * - COUNT0
     - stores accepted (one or two per handshake)
     - the second edge after the handshake's cycle
   * - COUNT1
     - stores merged into an existing entry
     - the second edge after the store's placement cycle
   * - COUNT2
     - entries opened
     - the second edge after the store's placement cycle
   * - COUNT3
     - entries drained (bank writes)
     - the edge after the drain write (c+3 for a claim in cycle c)
   * - COUNT4
     - load replays, both pipes
     - the second edge after the cycle of ``ldN_replay``
   * - COUNT5
     - ownership requests sent
     - the edge that ends the cycle of ``own_req_valid``
   * - COUNT6
     - entries that lost ownership to a snoop
     - the second edge after the snoop is applied (t+4 for a snoop sampled in cycle t)
   * - COUNT7
     - cycles with ``st0_ready`` low outside reset
     - the second edge after that cycle

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two stores of a pair to one chunk of one line
     - one entry, both written in one cycle, st1's bytes win
   * - two stores of a pair to one chunk of two lines
     - two entries, st1 placed one cycle after st0
   * - a store to the youngest entry's line in the drain's claim cycle
     - the store opens a new entry
   * - a load and a store to one line, load requested in cycle t+k after the store's handshake in t
     - k < 0: old data. k = 0, 1 or 2: either. k ≥ 3: the store's bytes
   * - a load meeting the drain on the entry RAM read port
     - the load replays
   * - two loads on one entry RAM lane pair, other entries
     - pipe 1 replays
   * - two loads on one bank, one row
     - both are served
   * - two loads on one bank, other rows
     - pipe 1 replays
   * - two entries holding bytes that a load asks for
     - the load replays
   * - load and drain on one bank
     - the drain wins, the load replays
   * - load and a fill or eviction beat on one bank
     - the load wins, unless the beat has waited eight cycles
   * - drain and a fill or eviction beat on one bank
     - the drain wins. A beat that has waited eight cycles keeps the drain from claiming that half
   * - a grant and a snoop for one line in one cycle
     - grant first, so the entry owns the line, loses it and requests again
   * - a snoop, then a grant for that line
     - the snoop leaves the requested entry alone, and the grant makes it owned
   * - a grant while a fill beat is still held
     - the entry owns its line from the edge that writes the beat
   * - a grant while a fill beat is still held, then a snoop of that line
     - the snoop returns the granted entry to idle, so it never drains on that grant and requests again
   * - two entries of one line, both in the window
     - both request, and the second grant carries no fill beats if the first entry still owns the line
   * - a snoop during a drain's read-modify-write
     - the write is cancelled and the entry requests again
   * - a fence after a store
     - ``sb_empty`` is low from the cycle after the handshake until the last drain write
   * - an eviction request, then a fill beat to the same set, way and beat
     - the fill may be written first, so the L2 must wait for ``evict_rvalid`` before it refills that line
   * - a load that replays for a lost entry RAM read or two matches
     - its bank read still takes place, and still makes pipe 1 replay on another row of that bank
   * - AHB writes during a configuration handshake
     - the later value follows in the next handshake

Snoop hold revision
-------------------

The ECO revision changes one rule. When a snoop of the head's line is sampled in cycle c-1 or c, where c is
the drain's claim cycle, the write at edge c+2 goes ahead and the entry is freed as usual. The snoop's
acknowledgment is held until cycle c+3, the cycle after that write, instead of the entry giving up its line
and requesting it again. The hold is one or two cycles, within the four that the L2 allows. Other entries of the same line lose ownership as
before. Acknowledgments stay in snoop order, so a later snoop's acknowledgment is never earlier than the held
one's. Every other rule of this page is unchanged.
