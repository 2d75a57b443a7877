// Store ingest that places two stores a cycle into the youngest entry or new entries.
module sb_ingest #(
  parameter int ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // STORES
  input  logic                       st0_valid,
  output logic                       st0_ready,
  input  logic [39:4]                st0_addr,
  input  logic [15:0]                st0_mask,
  input  logic [127:0]               st0_data,
  input  logic                       st1_valid,
  output logic                       st1_ready,
  input  logic [39:4]                st1_addr,
  input  logic [15:0]                st1_mask,
  input  logic [127:0]               st1_data,
  output logic                       sb_empty,

  // ENTRY TABLE AND DRAIN
  input  logic                       occupancy_one,        // registered, one valid entry
  input  logic                       occupancy_above_one,
  input  logic                       claim,                // drain claims the head in this cycle
  input  logic                       write_pending,        // head claimed in the previous cycle
  input  logic                       free,                 // head freed at the next edge

  // PLACEMENT, ENTRY TABLE WRITTEN AT THE NEXT EDGE
  output logic [1:0]                 place,                // st1 in bit 1
  output logic [1:0][ENTRIES-1:0]    place_select,         // one-hot rows
  output logic [1:0]                 place_open,
  output logic [ENTRIES-1:0]         place_rows,           // superset of the selected rows
  output logic [1:0][33:0]           place_line,
  output logic [1:0][1:0]            place_chunk,
  output logic [1:0][15:0]           place_mask,

  // ENTRY RAM WRITE
  output logic [7:0]                 write_lane,
  output logic [7:0][5:0]            write_entry,
  output logic [7:0][7:0]            write_byte_en,
  output logic [511:0]               write_data,

  // EVENTS
  output logic [1:0]                 accepted_count,
  output logic [1:0]                 merged_count,
  output logic [1:0]                 opened_count,
  output logic                       ready_low
);

  // PORT PAIR
  logic        handshake;
  logic        port_same_line;
  logic        port_conflict;

  assign handshake = st0_valid && st0_ready;
  assign port_same_line = st0_addr[39:6] == st1_addr[39:6];
  assign port_conflict = st1_valid && st0_addr[5:4] == st1_addr[5:4] && !port_same_line;

  // INPUT REGISTER
  // An accepted pair waits here for one cycle, so that no store is written to
  // the entry RAM before the read edge of a load requested with its handshake.
  logic              input_clk;
  logic [1:0]        input_valid;        // st1 in bit 1
  logic              input_same_line;
  logic              input_conflict;
  logic [1:0][35:0]  input_addr;
  logic [1:0][15:0]  input_mask;
  logic [1:0][127:0] input_data;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_same_line <= port_same_line;
    input_conflict  <= port_conflict;
    input_addr[0]   <= st0_addr;
    input_addr[1]   <= st1_addr;
    input_mask[0]   <= st0_mask;
    input_mask[1]   <= st1_mask;
    input_data[0]   <= st0_data;
    input_data[1]   <= st1_data;
  end

  // STORE REGISTER
  // Stores are placed from here. A pair that writes one chunk of two lines
  // keeps st1 for one more cycle, and ready is low in the cycle after such a
  // pair is accepted, so the input register is empty while st1 waits.
  logic              store_clk;
  logic [1:0]        store_valid;        // st1 in bit 1
  logic              store_same_line;
  logic              store_conflict;
  logic              store_clears;
  logic [1:0][35:0]  store_addr;
  logic [1:0][15:0]  store_mask;
  logic [1:0][127:0] store_data;

  assign store_clears = !(store_valid[0] && store_valid[1] && store_conflict);

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (input_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_same_line <= input_same_line;
    store_conflict  <= input_conflict;
    store_addr      <= input_addr;
    store_mask      <= input_mask;
    store_data      <= input_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 2'b00;
      store_valid <= 2'b00;
    end else begin
      input_valid <= handshake ? {st1_valid, 1'b1} : 2'b00;
      if (!store_clears)
        store_valid <= 2'b10;
      else
        store_valid <= input_valid;
    end
  end

  // PLACEMENT DECISION
  logic [5:0]   tail;
  logic [5:0]   tail_plus_one;
  logic [5:0]   tail_plus_two;
  logic [5:0]   young_entry;
  logic [33:0]  young_line;
  logic         young_open;
  logic         merge0;
  logic         open0;
  logic         join1;
  logic         place1;
  logic         open1;
  logic [5:0]   entry0;
  logic [5:0]   entry1;

  assign tail_plus_one = tail == 6'(ENTRIES - 1) ? 6'd0 : tail + 6'd1;
  assign tail_plus_two = tail == 6'(ENTRIES - 2) ? 6'd0
                       : tail == 6'(ENTRIES - 1) ? 6'd1
                       : tail + 6'd2;

  // The youngest entry takes merges unless it is the head and the drain
  // claims it in this cycle or claimed it in the last one.
  assign young_open = occupancy_above_one || (occupancy_one && !write_pending && !claim);

  assign merge0 = store_valid[0] && young_open && store_addr[0][35:2] == young_line;
  assign open0 = store_valid[0] && !merge0;
  assign entry0 = merge0 ? young_entry : tail;

  // A waiting st1 never shares the line of the store ahead of it, so it opens.
  assign join1 = store_valid[0] && store_same_line;
  assign place1 = store_valid[1] && store_clears;
  assign open1 = place1 && !join1;
  assign entry1 = join1 ? entry0
                : open0 ? tail_plus_one
                : tail;

  assign place = {place1, store_valid[0]};
  assign place_open = {open1, open0};
  assign place_line = {store_addr[1][35:2], store_addr[0][35:2]};
  assign place_chunk = {store_addr[1][1:0], store_addr[0][1:0]};
  assign place_mask = store_mask;

  // ROW SELECTS
  // Rows are decoded from the registers before the merge decision is known,
  // which leaves one multiplexer between the decision and the row registers.
  logic [ENTRIES-1:0] young_rows;
  logic [ENTRIES-1:0] tail_rows;
  logic [ENTRIES-1:0] next_rows;

  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      young_rows[row] = young_entry == 6'(row);
      tail_rows[row] = tail == 6'(row);
    end
  end

  assign next_rows = {tail_rows[ENTRIES-2:0], tail_rows[ENTRIES-1]};

  assign place_rows = store_valid != 2'b00 ? young_rows | tail_rows | next_rows : '0;

  assign place_select[0] = merge0 ? young_rows : tail_rows;
  assign place_select[1] = join1 ? place_select[0]
                         : open0 ? next_rows
                         : tail_rows;

  // TAIL AND YOUNGEST ENTRY
  logic young_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (open0 && open1) begin
      tail <= tail_plus_two;
    end else if (open0 || open1) begin
      tail <= tail_plus_one;
    end
  end

  always_ff @(posedge clk) begin
    if (place1)
      young_entry <= entry1;
    else if (store_valid[0])
      young_entry <= entry0;
  end

  clock_gate u_young_gate (
    .clk         (clk),
    .enable      (store_valid != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (young_clk)
  );

  always_ff @(posedge young_clk) begin
    if (place1)
      young_line <= store_addr[1][35:2];
    else
      young_line <= store_addr[0][35:2];
  end

  // READY
  // Budget is the free entries less the stores accepted and not yet placed.
  // A placed store that merges gives its reserved entry back.
  logic [5:0]   budget;
  logic [5:0]   budget_next;
  logic         ready_next;

  assign accepted_count = handshake ? (st1_valid ? 2'd2 : 2'd1) : 2'd0;
  assign merged_count = {1'b0, merge0} + {1'b0, place1 && join1};
  assign opened_count = {1'b0, open0} + {1'b0, open1};

  assign budget_next = budget + 6'(merged_count) + 6'(free) - 6'(accepted_count);
  assign ready_next = budget_next >= 6'd2 && !(handshake && port_conflict);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget    <= 6'(ENTRIES);
      st0_ready <= 1'b0;
      st1_ready <= 1'b0;
    end else begin
      budget    <= budget_next;
      st0_ready <= ready_next;
      st1_ready <= ready_next;
    end
  end

  // EMPTY FLAG
  always_ff @(posedge clk) begin
    if (!rst_n)
      sb_empty <= 1'b1;
    else
      sb_empty <= !handshake
               && input_valid == 2'b00
               && store_valid == 2'b00
               && !occupancy_one
               && !occupancy_above_one;
  end

  // READY LOW COUNT
  // The first cycle after reset still has ready low and is not counted.
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  assign ready_low = running && !st0_ready;

  // ENTRY RAM WRITE
  // Lanes 2c and 2c+1 hold chunk c. Both stores on one lane go to one entry,
  // and st1's bytes win. The lanes of each store are registered with the
  // store, which keeps the valid bits off the 512 data multiplexers.
  logic [1:0][7:0] store_lanes;
  logic [7:0]      lane_bytes0;
  logic [7:0]      lane_bytes1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_lanes <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!store_clears) begin
          store_lanes[0][lane] <= 1'b0;
          store_lanes[1][lane] <= store_addr[1][1:0] == 2'(lane / 2);
        end else begin
          store_lanes[0][lane] <= input_valid[0] && input_addr[0][1:0] == 2'(lane / 2);
          store_lanes[1][lane] <= input_valid[1]
                               && !input_conflict
                               && input_addr[1][1:0] == 2'(lane / 2);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_bytes0 = store_lanes[0][lane] ? store_mask[0][8 * (lane % 2) +: 8] : 8'd0;
      lane_bytes1 = store_lanes[1][lane] ? store_mask[1][8 * (lane % 2) +: 8] : 8'd0;
      write_lane[lane] = store_lanes[0][lane] || store_lanes[1][lane];
      write_entry[lane] = store_lanes[1][lane] ? entry1 : entry0;
      write_byte_en[lane] = lane_bytes0 | lane_bytes1;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (lane_bytes1[byte_index])
          write_data[64 * lane + 8 * byte_index +: 8] =
              store_data[1][64 * (lane % 2) + 8 * byte_index +: 8];
        else
          write_data[64 * lane + 8 * byte_index +: 8] =
              store_data[0][64 * (lane % 2) + 8 * byte_index +: 8];
      end
    end
  end

endmodule
