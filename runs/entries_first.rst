First synthesis and the choice of ENTRIES
=========================================

The first full RTL was synthesized at the slow corner with ``ENTRIES`` from 36 to 40, to find the size
nearest the planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - cells
     - flops
   * - 36
     - 47,546
     - 7,418
   * - 38
     - 49,137
     - 7,644
   * - 39
     - 50,259
     - 7,757
   * - 40
     - 51,011
     - 7,870

Each entry costs about 760 cells, mostly its line, mask and state flops and its share of the two load
pipes' compare. The first choice was 39, and a second trial on the next RTL moved the choice to 45, at which the first
placement ran. The RTL then changed (registered window
masks, the claimed-line copy, the two-stage ingest), so the count per entry moved, and the choice was made
again in the record of the final synthesis.
