Snoop hold case
===============

The ECO revision lets the head's drain write go ahead when a snoop of its line meets the claim, and
holds the snoop's acknowledgment until the cycle after the write (*Interface of l1d_store*, section
Snoop hold revision). ``eco/bench.patch`` adds the bench case ``test=snoop_hold`` and makes the bench
check either revision. ``make eco-source`` applies it after ``eco/rtl.patch`` to the copy in
``build/eco/source``, and ``make eco-bench`` runs the copy's twelve runs.

Bench changes
-------------

- The reference model keeps the snoops in order and expects each acknowledgment two cycles after its
  snoop, or one cycle after the one before it when that one came later. With the snoop hold, a snoop
  that meets the claim in c-1 or c is due in c+3, the write goes ahead, and the head is not counted in
  COUNT6. The other entries of the line lose ownership as before.
- ``+eco=snoop_hold`` selects these rules for every test, and ``test=snoop_hold`` selects them by
  itself. Without either, the model checks the base rule.
- ``+test`` takes a list separated by commas. The sign-off bench check allows twelve runs and the base
  list already has twelve, so the ECO list in the patched ``design.json`` runs ``drain,snoop_hold`` as
  one run and gives every run ``+eco=snoop_hold``.
- The bench records the cycle of every ``snp_ack`` pulse, so the case compares them with its own
  expected cycles as well as through the model.

The acknowledgment check and the cancelled drain write live in ``model/l1d_store_model.sv``, so the
patch changes the model as well as ``tb/`` and ``tests/``. ``make eco-source`` copies ``model/``.

The case
--------

Each round stores to a line ``P`` and then to the head's line ``A``, and grants ``A`` in c-8 and ``P`` in
c-4. ``P`` is claimed in c-2, so ``A``, owned from c-6, is claimed in c. Both drain watermarks are 0, so
every claim is exact. Every snoop cycle from c-3 to c+4 is run five times: ``A`` alone with and without
loads, with a younger entry of ``A`` that owns the line (with and without loads), and with a younger
entry whose grant is held until the line has been read back. The loads read ``A``'s chunk on pipe 0 and
other lines of its half on pipe 1 from c-6 to c+6.

.. list-table:: Expected outcome of one snoop of ``A``, sampled in cycle t
   :header-rows: 1

   * - snoop
     - head ``A``
     - acknowledgment
     - entries that request again
   * - c-3, c-2
     - loses the line, no claim in c
     - t+2
     - ``A``, and the younger entry if it owned the line
   * - c-1, c
     - written at edge c+2 and freed
     - c+3
     - the younger entry if it owned the line
   * - c+1, c+2
     - already written
     - t+2
     - the younger entry if it owned the line
   * - c+3, c+4
     - already written
     - c+7 with an owned younger entry, which is then claimed in c+4, else t+2
     - none

After each round the case checks the acknowledgment cycle, the number of held acknowledgments, the
requests waiting at the L2 for the line, and the rise of COUNT6 from a snapshot. The eviction request
for the line follows the acknowledgment by two cycles, and the model checks the beats against the line
with the head's stores merged. Six more rounds snoop five lines in a row around claims in c-2, c and
c+2, with and without loads, to check the order and the four-cycle bound:

.. list-table:: Snoops in a row (lines 0 and 2 claimed in c and c+2, line 1 in c-2, lines 3 and 4 not buffered)
   :header-rows: 1

   * - lines snooped
     - snoop cycles
     - acknowledgment cycles
   * - 0, 1, 3, 2, 4
     - c-1, c, c+1, c+2, c+5
     - c+3, c+4, c+5, c+6, c+7
   * - 0, 3, 2, 4, 1
     - c, c+1, c+3, c+4, c+6
     - c+3, c+4, c+5, c+6, c+8
   * - 0, 2, 3, 4, 1
     - c-1, c+1, c+2, c+3, c+4
     - c+3, c+5, c+6, c+7, c+8

The section leaves some points open, and the bench takes them as follows:

- A later snoop's acknowledgment comes at the earliest cycle that keeps the order, that is one cycle
  after the held one when its own two cycles have passed.
- The head whose write goes ahead does not lose ownership, so COUNT6 does not count it.
- Around a core reset, the model accepts an acknowledgment from t+2 to t+4, because the reset may cut
  the hold.

Runs
----

The base runs used a copy of the base sources with ``eco/bench.patch`` applied, built with the Verilator
command line of the sign-off bench check and run with ``+verilator+seed+1 +period_ns=1.071``. The ECO runs
repeated the make targets in a copy of their own::

  make eco-source
  make eco-bench ECO_THREADS=2

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - result
     - snoops
     - held
     - latest acknowledgment
   * - base
     - the twelve base runs, no ``+eco``
     - 12 pass
     - 57
     - 0
     - t+2
   * - base
     - ``+test=snoop_hold``
     - fail, 678 errors
     - 70
     - 0
     - t+2
   * - base
     - the ECO list
     - 11 pass, ``drain,snoop_hold`` fails
     - \-
     - \-
     - \-
   * - ECO
     - ``make eco-bench`` (design and bench checks)
     - design 14 of 14, bench 16 of 16 items pass
     - 127
     - 30
     - t+4
   * - ECO
     - ``+test=snoop_hold`` alone
     - pass
     - 70
     - 22
     - t+4

On the base RTL the case fails at the first snoop in c-1, and the ECO list's ``drain`` run fails the same
way at cycle 866. Lines of the case's log for that first held round::

  BENCH FAIL core cycle 1841: snoop of cycle 1839 (line 000000035c000182) acknowledged in cycle 1841, expected in cycle 1843: the snoop hold keeps it until the cycle after the write of the drain claimed in cycle 1840
  BENCH FAIL core cycle 1842: ownership request for entry 33 (line 35c000182), which is not an idle entry
  BENCH FAIL core cycle 1846: eviction of set 2 way 6 beat 0 accepted in cycle 1843: data d4846edb7a61b0c6fe0d1c2380af8227ea9c83ea58ce006df8455d5087a8272d, expected d4846edbe439b048fe0d1c23b7af634cea9c83ea58ce006df8455d5087a8272d (known ffffffff)
  BENCH FAIL core cycle 1864: snoop_hold: snoop in c-1, claim c in cycle 1840, line alone: snp_ack in cycles 1841, expected in cycles 1843
  BENCH FAIL core cycle 1864: snoop_hold: snoop in c-1, claim c in cycle 1840, line alone: 0 acknowledgments held by a drain write, expected 1
  BENCH FAIL core cycle 1864: snoop_hold: snoop in c-1, claim c in cycle 1840, line alone: 1 ownership requests for the line after the snoop, expected 0

The later errors follow from the model's line and entry state, which the base RTL no longer matches. On the
ECO RTL the drain run's snoops during the read-modify-write are held as well (8 of the 30). The ECO case
passed with the ECO RTL only after one expectation of the case was corrected: with an owned younger entry
of ``A``, a snoop in c+3 meets that entry's own claim in c+4 and is held, which the model had predicted.

A fault was also planted in a scratch copy of the bench on the ECO RTL, passing every acknowledgment that
comes three or more cycles after its snoop one cycle late. The case then fails with ``snoop of cycle 1839
(line 000000035c000182) not acknowledged in cycle 1843``, so a hold of five cycles is caught.

From the repository at 1e353a7, with both patches committed, ``make eco-bench ECO_THREADS=8`` passed:
design 14 of 14 items (19 s), bench 16 of 16 items (80 s), store rate 2.0.

Not covered
-----------

- Mutants, coverage and the gate-level runs were not run with the ECO bench.
- The random run snoops only lines that no entry near the head holds, so only directed rounds reach
  the hold.
- No case holds an acknowledgment across a core reset, and none of the reset runs had a held one.
  The model's wider window there is therefore unchecked against the RTL.
- Claims delayed by the low watermark or by urgent fill beats are not combined with a snoop. Every
  round claims at once.
- Two snoops of the head's line in c-1 and c are not driven, since the L2 snoops a line only after a
  grant that gave it to the block.
- The only fault planted was at the ``snp_ack`` port. A revision that holds the acknowledgment but still
  cancels the write, or that keeps ownership in the younger entries, was not built.
