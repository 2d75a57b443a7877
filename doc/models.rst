Protocol models
===============

Two Murphi models check the ownership protocol of the L2 link and the store pipeline that reads and
writes its state. ``murphi/l2_link.m`` follows the messages between the block's entries and an L2 that
owns the directory. ``murphi/store_pipeline.m`` steps the block one core clock edge at a time. Both are
checked with rumur. ``make model`` generates each verifier, compiles it with ``gcc -O2 -mcx16``, runs it
on two threads and keeps the C, the verifier and the log in ``build/model/`` (``MODEL_THREADS`` and
``MODEL_DIR`` change these). A run passes only when rumur reports no error, which includes a cover that is
never hit and a liveness property that fails. The target is not part of CI. The figures below come from a
run on one thread.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time, 1 thread
     - result
   * - ``l2_link``
     - 3 entries, 2 lines, 1 way, 2 credits, 2 fill beats per line
     - 3,561,008
     - 15,264,966
     - 169 s
     - no error
   * - ``store_pipeline``
     - 4 entries, window 2, 2 lines of 2 chunks, one load pipe
     - 181,913
     - 3,065,789
     - 240 s
     - no error

The models take the rules of *Interface of l1d_store* as written, except for three that the checker
refuted (see Findings). A constant at the top of each model brings a refuted rule back and reproduces
its trace. Two more constants break a rule of the L2 (see Broken L2 rules). As the specification states,
a fill beat is accepted only into an empty fill register.

L2 link
-------

The model holds the entries with their ownership states and the way that their grant named, the block's
credit, grant and generation state, the one-beat fill register, the data array by way and beat, and an
L2 with a directory entry and a way for each line. Requests wait in a queue, grants and snoops share one
ordered channel, fill beats pass a valid/ready pair, and credits and acknowledgments come back as a count
and a queue. No timing is modelled, so every order of arrival that the link allows is explored. Each beat
in the array and in the fill register carries its line and a flag that says whether it holds the line's
latest data. Another core may write a line that the L2 holds, which makes every other copy stale.

The data array has one way, so the L2 fills one line only after it has replaced the other. A line keeps
its way until the L2 frees it. The L2 frees only a line whose snoop has been acknowledged since its last
grant, and reads the line back at that acknowledgment. Three entries let two entries of one line request
it while the third waits for the other line. A request for a line that the block owns gets a grant that
names the line's way and carries no fill beats.

A core reset can begin at any step and last any number of steps. It clears the entries and changes
the generation. The credit and grant counts, the link and the fill register keep their state, snoops
are acknowledged and credits are counted through it.

The checks are these.

- An entry that is granted, owned or claimed holds a line that the directory gives to this core, so no
  other core writes it, and none holds it once the core has acknowledged a snoop of it. This includes
  a grant that arrives while the last fill beat of its line is held, followed by a snoop of the line
  before that beat is written.
- Every beat of an owned or claimed entry's way holds the entry's line, so no drain writes into a way
  of another line.
- Once the block has drained into a line, one way holds that line with its latest data in every beat
  until the L2 reads it back, so no drained store is lost.
- A grant finds its entry in the requested state with the generation it was sent with. A grant for a
  request sent before a core reset is never applied.
- An entry never has two requests out, and the credit and grant counts match the messages in flight.
- The drain merges only over a line whose fill beats have all been written, and the L2 gets the
  drained stores back when it takes a line.
- A message that its receiver does not expect stops the run: a grant with no request out, a credit
  with none outstanding, an acknowledgment with no snoop out.
- From every state, once resets, snoops and writes by other cores stop, every request gets its grant
  and credit back and every entry drains. A state with no move left is a deadlock.

It leaves out the following.

- Cycle timing is left out, that is the two-cycle grant and snoop registers and the acknowledgment
  latency. The store pipeline model has them.
- Store data, merges, loads and the ownership window are left out, so every idle entry may request.
- The specification's ``OWN_CREDITS`` is 4, and the model has two credits for its three entries, so the
  limit binds.
- The array has one set of one way. With two ways and two entries the run had passed 3.6 million
  states after 100 s with its queue still growing, so the model was cut to one way. A line that comes back
  therefore always takes the way that it had.
- An eviction read is one step, taken at a snoop's acknowledgment, so the model relies on the L2 waiting
  for ``evict_rvalid`` before it fills the way again.
- The fabric domain, the registers and the snoop hold of the ECO revision are left out.

The L2 answers one request at a time and keeps the five rules of *Interface of l1d_store*, section
Ownership. Once the traffic stops it still snoops a line whose way it needs for a waiting request.

Store pipeline
--------------

Each rule step is one rising edge of ``core_clk``. The step takes the inputs of one cycle as choices:
none, one or two stores when ``st0_ready`` is high, a load request, a grant for an entry with a request
out, a snoop, a fill beat or its write, and whether the drain claims an owned head. The state is the
input and skid registers, the ``st0_ready`` and ``sb_empty`` registers, the entry table with the states
idle, requested, granted, owned and claimed, the entry RAM rows, the drain's claim, read and write, the
grant and snoop registers between sampling and application, the fill register and one load in its
compare and read stages. Only the stalls and bypasses of the specification are modelled.

The checks are these.

- The youngest entry that holds a byte, or else the array, gives the last placed store to that byte,
  so placed stores reach the array in program order.
- No accepted store is lost, and every store is placed by the third cycle after its handshake.
- A store never finds the tail entry in use, and the input stage never overflows.
- When ``sb_empty`` is high every accepted store is in the array. With the buffer drained,
  ``st0_ready`` is high.
- A load returns the entry's byte or the array's as the specification says, and the value is allowed.
  Stores placed by the load's request cycle must show, stores accepted by then and not yet placed may
  show, and later stores must not.
- A grant is applied only to an entry in the requested state.
- From every state, once stores, loads and snoops stop and the L2, the fill and the drain act at the
  first chance, every store drains and ``sb_empty`` rises. ``st0_ready`` then rises too.

The model is reduced as follows.

- Lines and chunks are interchangeable in the model and no decision reads data. Loads therefore ask
  for one byte, and only that byte's data are kept, one byte per chunk. Data are held relative to the
  last store accepted to the byte, so that states that differ only in old values coincide.
- Entries are kept oldest first, so there is no head or tail pointer. The wrap at an ``ENTRIES`` that
  is not a power of two is left to the testbench.
- One load pipe with one load in flight. Conflicts between the two pipes, and a load's merge and answer
  cycles, in which nothing meets it, are left out.
- The drain may claim an owned head in any cycle, which covers every watermark and starvation setting.
- Fill beats carry no data and take no banks. They only hold a grant in the granted state, and the L2
  link model checks their data. Eviction reads are left out.
- The L2 snoops only a line that some entry has requested, one snoop at a time.
- Four entries with a window of two never reach ``OWN_CREDITS``, so credits are left out, and so is the
  core reset, which the L2 link model covers.
- At four entries the free-entry condition of ``st0_ready`` alone keeps a third pair out while the
  skid register is full, so the model does not exercise the skid condition. Without it the model
  finds no error at four or five entries. A run at six entries without it finds a st1 placed four
  cycles after its handshake. Six entries with the condition were not run, so the testbench must
  cover it.
- The snoop hold of the ECO revision is left out.

Findings
--------

The checker refuted three rules. In each case the specification was at fault, not the model.

Requests after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification resumes requests once the credits outstanding at a reset have come back. It does not
say when the L2 returns a credit, and an L2 that returns it on taking the request, before the grant,
leaves that grant on its way. After two resets the generation bit has its old value again, and the old
grant is applied to a new request of the same entry. Trace, as events at the ports:

#. A store to line A is accepted and opens entry 0. ``own_req_valid`` with entry 0, generation 0,
   line A.
#. ``core_rst_n`` is asserted and released. The generation becomes 1.
#. ``core_rst_n`` is asserted and released again. The generation becomes 0.
#. A store to line A opens entry 0.
#. ``own_credit`` returns the credit of the first request before its grant. No credit is outstanding,
   so ``own_req_valid`` with entry 0, generation 0, line A.
#. The L2 sends the two fill beats of A and ``own_grant_valid`` with entry 0, generation 0, which
   answers the first request.
#. Entry 0 becomes owned by a grant for a request sent two resets earlier. Had the new request been
   for another line, the entry would drain into a line that it does not own.

The model instead sends no request after a core reset until every request sent before the reset has
been answered by a grant, and the specification should say so. The block counts requests without a
grant, and that count survives the reset like the credits. With this rule the generation bit is never
what drops a grant, and the model passes without comparing it.

A held fill beat in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not say what a core reset does to the one-beat fill register. If the reset
empties it, a beat already accepted is lost while the L2 counts the line as delivered.

#. A store to line A opens entry 0, and the block requests A.
#. Fill beat 0 of A is accepted and written. Fill beat 1 is accepted and held, because loads keep its
   banks.
#. ``core_rst_n`` is asserted and released before beat 1 is written.
#. The L2 sends ``own_grant_valid`` for the request. It is dropped, and the L2 now counts A as this
   core's line.
#. A store to line A opens an entry, which requests A. The L2 grants it at once without fill beats.
#. The drain merges the entry over line A, whose chunks 2 and 3 never received their fill.

In the model a core reset leaves the fill register alone, and the held beat is written after the
domain leaves reset. The specification should state this.

Stores visible in the load's request cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification says that a store accepted in cycle t is never visible to a load requested in cycle
t. A load compares with the entries in cycle t+1 and reads the entry RAM at edge t+3. A store accepted
in cycle t can be placed in cycle t+1 and merge into the entry that the load matched, and the read at
edge t+3 returns it.

.. list-table::
   :header-rows: 1

   * - cycle
     - ports
     - inside
   * - 0
     - ``st0_valid``, ``st0_ready``, store S1 to bytes B of line A
     -
   * - 1
     - ``st0_valid``, ``st0_ready``, store S2 to bytes B of line A. ``ld0_req`` for the chunk of B
     - S1 is placed and opens entry 0
   * - 2
     -
     - the load matches entry 0. S2 is placed and merges into entry 0
   * - 3
     -
     - entry 0 holds S2's bytes from edge 3. The load reads it at edge 4
   * - 6
     - ``ld0_valid`` with S2's bytes in B
     -

The model instead lets a load requested in cycle t+k after a store's handshake in cycle t return the
old data for k < 0, either for k = 0, 1 or 2, and the store's bytes for k ≥ 3. The specification's
visibility bound and its table of requests that meet should read so.

Decisions for the specification
-------------------------------

Besides the three rules above, the models had to decide these points, and the specification should state
them.

- The specification does not say how ``st0_ready`` foresees a waiting st1. In the model,
  ``st0_ready`` for cycle t+1 is high when the skid register is empty after edge t+1 and the free
  entries after that edge, less the stores then in the input and skid registers, are at least two.
  A pair accepted in cycle t counts as two waiting stores, and whether its st1 will wait is not
  foreseen. The skid register takes the next pair instead. With this rule every store is placed by
  cycle t+3. The other reading, in which ready falls in the cycle after a pair that writes one chunk
  of two lines, leaves the skid register unused. It was not modelled. The design takes that other
  reading (Interface of l1d_store, Store ingest).
- A grant sampled in cycle g waits in the granted state for the beat held in cycle g+1. A beat accepted
  at edge g+2 came after the grant and does not hold it.
- A drain write that a snoop cancels still takes the line's banks at edge c+2, so a load on them
  replays. This decision is the model's and not the design's. In the design a cancelled write takes no
  bank, and a load on those banks is served.
- The drain reads the entry RAM row at edge c+1 as it was before that edge's writes. A store placed in
  the claim cycle would be missed by that read, which is why it must open a new entry. The model finds
  the lost store when that rule is removed.
- The L2 snoops a line only after the grant that gave it to the core, holds a request for a line until
  the snoop of that line is acknowledged, and reads a snooped line back only after the acknowledgment.
- Before the L2 gives a way to another line it needs no second snoop of a line whose snoop has been
  acknowledged since its last grant. The specification's replacement rule can be read as asking for one.

Broken L2 rules
---------------

Two switches in ``murphi/l2_link.m`` each break one of the L2's rules. ``make model-broken`` sets each
switch in a copy of the model in the build folder and runs the checker. The target succeeds only when
each run stops on the invariant that the rule protects, and fails when a variant passes or stops on
another error. A later change to the model therefore cannot hide either counterexample. Like ``make
model`` it is not part of CI.

.. list-table:: Results of ``make model-broken``, one thread
   :header-rows: 1

   * - switch
     - the L2
     - invariant that fails
     - states
     - time
     - steps in the trace
   * - ``REPLACE_WITHOUT_SNOOP``
     - gives the way of a line that the block owns to another line without a snoop
     - drain writes only a way of its line
     - 45,552
     - 1 s
     - 20
   * - ``REFILL_OWNED_LINE``
     - fills a line that the block owns again
     - no drained store lost
     - 57,667
     - 2 s
     - 21

The broken L2 of the first variant reads the line back and keeps the block as its owner, as an L2 would
that expects the block to keep a record of replacements. Its trace:

#. Stores to lines A and B open entries 0 and 1, and both request.
#. The L2 fills A into way 0 and grants entry 0, which then owns A.
#. The L2 takes the request for B and finds no free way. It reads A back and frees way 0 without a
   snoop.
#. The L2 fills B into way 0. When B's first beat is written, entry 0 still owns A in way 0, and its
   drain would merge A's bytes into B's line.

The second trace:

#. Two stores to line A open entries 0 and 1, and both request.
#. The L2 fills A into way 0 and grants entry 0, which owns A and drains into way 0. The L2's copy of A
   is now old.
#. The L2 takes entry 1's request and fills A again from its own copy, although the block owns A.
#. The first beat of that copy is written over way 0, and the bytes that entry 0 drained into it are
   lost.

Checks that can fail
--------------------

One rule at a time was changed to see that the checks catch it. The ``l2_link`` rows were run again on
the model with three entries and one way.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - check that fails
   * - ``l2_link``
     - requests resume when the credits are back (``HOLDOFF_ON_CREDITS``)
     - grant applied to a reused entry
   * - ``l2_link``
     - a core reset empties the fill register (``RESET_CLEARS_FILL``)
     - drain writes only a way of its line
   * - ``l2_link``
     - a grant makes the entry owned while a fill beat is held
     - drain writes only a way of its line
   * - ``l2_link``
     - a snoop leaves a claimed head alone
     - snooped line given up
   * - ``l2_link``
     - requests resume at once after a core reset
     - grant applied to a reused entry
   * - ``l2_link``
     - a snoop also revokes a requested entry
     - one request per entry
   * - ``l2_link``
     - the fill write leaves a granted entry granted
     - deadlock
   * - ``l2_link``
     - the L2 gives an owned line's way to another line without a snoop (``REPLACE_WITHOUT_SNOOP``)
     - drain writes only a way of its line
   * - ``l2_link``
     - the L2 fills a line that the block owns again (``REFILL_OWNED_LINE``)
     - no drained store lost
   * - ``store_pipeline``
     - a store accepted in the request cycle stays hidden (``HIDDEN_IN_REQUEST_CYCLE``)
     - load returns a value outside the visibility rule
   * - ``store_pipeline``
     - a store merges into the head in its claim cycle
     - stores reach the array in program order
   * - ``store_pipeline``
     - ``sb_empty`` follows the entry count alone
     - empty flag only when every store is in the array
   * - ``store_pipeline``
     - ``st0_ready`` needs one free entry more than the waiting stores, not two
     - free entries cover waiting stores
   * - ``store_pipeline``
     - the fill write leaves a granted entry granted
     - every store drains
   * - ``store_pipeline``
     - ``st0_ready`` ignores the skid register
     - none at four or five entries. At six, store waits past the visibility bound
