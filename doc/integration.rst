Integration notes
=================

These notes are for the chip team that places eight copies of ``l1d_store``, one beside each core. The ports
and their behaviour are in the Interface of l1d_store, and the outline, pins and grid in the Floorplan notes.

Clocks
------

- ``core_clk`` enters at the centre of the south edge. The block's tree is built from that pin, and the
  port budgets count from the mean clock arrival at the registers, so the chip's tree should deliver the
  clock to that pin with the same latency as to the load-store unit and the L2 interface registers.
- ``fabric_clk`` enters on the north edge and is asynchronous to ``core_clk``. In functional operation the
  configuration and snapshot handshakes need ``core_clk`` at more than 1.5 times the frequency of
  ``fabric_clk``, which the rated 933 and 400 MHz meet with a ratio of 2.33. A fabric reset drops a request at
  the second fabric edge after the reset is first sampled, or the third when the reset synchronizer resolves
  late. The fabric side first samples the acknowledgment again at the fourth edge after the release is
  sampled, and the release is sampled one edge after the reset at the earliest, so the sample comes at least
  two fabric cycles after the drop. The core side can still take the dropped request at the third core edge
  after the drop (one edge into the first synchronizer stage, which may keep the old level, one into the
  second stage, and the acknowledgment register). Three core cycles must therefore be shorter than two fabric
  cycles. Otherwise that late acknowledgment is taken for the next request, and the core keeps the values from
  before the reset, with CFG_BUSY low, or a snapshot copies the counters of the cut one.
- In scan test both clocks run at 100 MHz from the test clock controller, on the same ports.

Resets
------

- ``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and may be released at any time. Each
  is synchronized and then retimed inside the block. The domain's registers take a reset two edges after
  it is first sampled low, and the domain leaves reset four edges after the release is sampled.
- A power-on reset must hold both resets low together for at least 24 core cycles and four fabric cycles,
  with the L2 in reset as well. Only then are the ownership link's credit count, generation bit, snoop
  acknowledgments and fill and eviction registers reset. The block counts the overlap in core cycles, each
  port through a synchronizer of its own, so an overlap of at most 12 core cycles at the ports never resets
  the link, at any skew that the ports' flight-time bounds allow. The chip must not hold both resets low
  together for more than 12 core cycles unless it resets the L2 with them.
- A reset of the core domain alone may happen while the L2 runs. The block keeps answering snoops, drops
  grants to requests from before the reset and waits for the outstanding credits before it sends a new
  request. Buffered stores are lost, so the core must be reset with it.
- A reset of the fabric domain alone returns the registers to their reset values, which then reach the
  core domain. Software that set the window or watermarks must write them again. The block holds
  ``ahb_hreadyout`` low while its fabric domain is in reset, unlike the AHB-Lite reset rule, so the
  interconnect must not need HREADYOUT high during the block's fabric reset.
- ``test_mode`` bypasses the reset synchronizers, so that the reset ports control reset during scan test.

Ownership link
--------------

The L2 must honour four rules that the block relies on:

- it answers every request with one grant that carries the request's entry and generation;
- it returns one credit on ``own_credit`` for every request, and starts with four credits free after a
  power-on reset;
- it sends a grant only after the last fill beat of that line has been accepted;
- it keeps grants and snoops in the order in which it sent them.

The block acknowledges every snoop two cycles after it is sampled. The snoop-hold revision holds an
acknowledgment by one or two further cycles while the head entry writes the snooped line.

Scan
----

There are 16 chains. Chain 0 holds the fabric-domain registers and chains 1 to 15 the core-domain
registers, so no chain mixes the clocks and no lockup latch is needed. ``scan_en`` is also the test enable
of every clock gate. The chains are listed, with their lengths, in the scan report of each run.

Power
-----

The block's supply pins are its M9 straps, a strap of each net every 10 um. The IR analysis assumes the
chip's bumps: 16 um pads on a 50 um grid for each rail, VDD and VSS offset by half a pitch, each feeding the
M9 straps under it over the pad's area. The block is one flat level, and the requirement's 3% per rail
applies to its grid from those pads. The chip's own drop up to the pads lies outside that limit.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - outside delay, in and out (ps)
   * - west
     - ``st0_``, ``st1_``, ``ld0_``, ``ld1_``, ``sb_empty``
     - 430
   * - east
     - ``fill_``, ``evict_``, ``own_``, ``snp_``
     - 590
   * - north
     - ``ahb_``
     - 1100
   * - south
     - ``scan_in``, ``scan_out`` and all ports in test
     - 40% of the test period

Every port is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to see 5 fF.
