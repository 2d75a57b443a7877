// Ownership requests, grants and snoops on the credit link to the L2.
module sb_ownership #(
  parameter int ENTRIES     = 32,
  parameter int OWN_CREDITS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       link_rst_n,     // low only when both domains are reset
  input  logic                       scan_en,

  // CONFIGURATION
  input  logic [5:0]                 own_window,     // 1 to ENTRIES

  // ENTRY TABLE
  input  logic [ENTRIES-1:0]         entry_valid,
  input  logic [ENTRIES-1:0][33:0]   entry_line,
  input  logic [ENTRIES-1:0][1:0]    entry_state,
  input  logic [5:0]                 head,
  input  logic                       free,           // head freed at the next edge
  output logic [ENTRIES-1:0]         request,
  output logic [ENTRIES-1:0]         grant,
  output logic                       grant_owned,
  output logic [5:0]                 grant_set,
  output logic [2:0]                 grant_way,
  output logic [ENTRIES-1:0]         snoop,
  output logic [ENTRIES-1:0]         snoop_line_hit, // valid entries of the snooped line
  output logic                       snoop_valid,    // snoop register, applied at the next edge
  output logic [33:0]                snoop_line,

  // DATA ARRAY
  input  logic                       fill_held,
  input  logic                       fill_write,

  // L2 LINK
  output logic                       own_req_valid,
  output logic [5:0]                 own_req_entry,
  output logic                       own_req_gen,
  output logic [39:6]                own_req_line,
  input  logic                       own_credit,
  input  logic                       own_grant_valid,
  input  logic [5:0]                 own_grant_entry,
  input  logic                       own_grant_gen,
  input  logic [5:0]                 own_grant_set,
  input  logic [2:0]                 own_grant_way,
  input  logic                       snp_valid,
  input  logic [39:6]                snp_line,
  output logic                       snp_ack,

  // EVENTS
  output logic                       request_event,
  output logic [5:0]                 snoop_loss_count
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] REQUESTED = 2'd1;
  localparam logic [1:0] GRANTED   = 2'd2;
  localparam logic [1:0] OWNED     = 2'd3;

  localparam int LEVELS = $clog2(ENTRIES);
  localparam int CREDIT_BITS = $clog2(OWN_CREDITS + 1);

  // LINK STATE
  // Credits, generation and snoop acknowledgments keep running through a
  // reset of the core domain alone, because the L2 does. The generation
  // changes once per core reset, so grants to older requests are dropped.
  logic                   credit_return;
  logic [CREDIT_BITS-1:0] outstanding;
  logic                   grant_return;
  logic [5:0]             ungranted;        // at most ENTRIES requests wait for a grant
  logic                   generation;
  logic                   core_was_reset;
  logic                   sent;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      credit_return  <= 1'b0;
      outstanding    <= '0;
      grant_return   <= 1'b0;
      ungranted      <= '0;
      generation     <= 1'b0;
      core_was_reset <= 1'b1;
      snoop_valid    <= 1'b0;
      snp_ack        <= 1'b0;
    end else begin
      credit_return  <= own_credit;
      outstanding    <= outstanding + CREDIT_BITS'(sent) - CREDIT_BITS'(credit_return);
      grant_return   <= own_grant_valid;
      ungranted      <= ungranted + 6'(sent) - 6'(grant_return);
      core_was_reset <= !rst_n;
      if (!rst_n && !core_was_reset)
        generation <= !generation;
      snoop_valid    <= snp_valid;
      snp_ack        <= snoop_valid;
    end
  end

  // After a core reset no request goes out until every earlier request has
  // had its grant and its credit. The L2 may return a credit before the grant,
  // and after two resets an old grant would carry the current generation.
  logic link_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_wait <= 1'b1;
    else if (outstanding == '0 && ungranted == '0)
      link_wait <= 1'b0;
  end

  // WINDOW
  // Rows from the head up and rows in the window are registered masks. Both
  // window ends, for a staying and an advancing head, are ready before free.
  logic [5:0]         head_plus_one;
  logic [5:0]         head_next;
  logic [6:0]         stay_sum;
  logic [6:0]         move_sum;
  logic [5:0]         stay_end;
  logic [5:0]         move_end;
  logic [5:0]         end_next;
  logic               wraps_next;
  logic [ENTRIES-1:0] from_head_next;
  logic [ENTRIES-1:0] in_window_next;
  logic [ENTRIES-1:0] from_head;
  logic [ENTRIES-1:0] in_window;

  assign head_plus_one = head == 6'(ENTRIES - 1) ? 6'd0 : head + 6'd1;
  assign stay_sum = 7'(head) + 7'(own_window) - 7'd1;
  assign move_sum = 7'(head) + 7'(own_window);
  assign stay_end = stay_sum >= 7'(ENTRIES) ? 6'(stay_sum - 7'(ENTRIES)) : 6'(stay_sum);
  assign move_end = move_sum >= 7'(ENTRIES) ? 6'(move_sum - 7'(ENTRIES)) : 6'(move_sum);

  assign head_next = free ? head_plus_one : head;
  assign end_next = free ? move_end : stay_end;
  assign wraps_next = end_next < head_next;

  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      from_head_next[row] = 6'(row) >= head_next;
      if (wraps_next)
        in_window_next[row] = from_head_next[row] || 6'(row) <= end_next;
      else
        in_window_next[row] = from_head_next[row] && 6'(row) <= end_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_head <= '1;
      in_window <= '0;
    end else begin
      from_head <= from_head_next;
      in_window <= in_window_next;
    end
  end

  // REQUEST SCAN
  // Oldest idle entry in the window first: entries from the head up, then
  // entries below the head.
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] candidates;
  logic [LEVELS:0][ENTRIES-1:0] prefix;
  logic [ENTRIES-1:0] pick;
  logic [5:0]         pick_entry;
  logic [33:0]        pick_line;

  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      eligible[row] = entry_valid[row] && entry_state[row] == IDLE && in_window[row];
    end
  end

  assign upper = eligible & from_head;
  assign candidates = upper != '0 ? upper : eligible;

  // Lowest set bit through a prefix OR of log2(ENTRIES) levels.
  assign prefix[0] = candidates;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar row = 0; row < ENTRIES; row++) begin : g_row
      if (row >= (1 << level)) begin : g_join
        assign prefix[level + 1][row] = prefix[level][row] | prefix[level][row - (1 << level)];
      end else begin : g_pass
        assign prefix[level + 1][row] = prefix[level][row];
      end
    end
  end

  assign pick = candidates & ~{prefix[LEVELS][ENTRIES-2:0], 1'b0};

  always_comb begin
    pick_entry = '0;
    pick_line = '0;
    for (int row = 0; row < ENTRIES; row++) begin
      pick_entry = pick_entry | ({6{pick[row]}} & 6'(row));
      pick_line = pick_line | ({34{pick[row]}} & entry_line[row]);
    end
  end

  // A returning credit may be spent in the cycle it is counted.
  assign sent = rst_n
             && eligible != '0
             && !link_wait
             && (outstanding < CREDIT_BITS'(OWN_CREDITS) || credit_return);
  assign request = pick & {ENTRIES{sent}};
  assign request_event = sent;

  // REQUEST REGISTERS
  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      own_req_valid <= 1'b0;
    else
      own_req_valid <= sent;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    own_req_entry <= pick_entry;
    own_req_gen   <= generation;
    own_req_line  <= pick_line;
  end

  // GRANT REGISTER
  logic       grant_valid;
  logic       grant_clk;
  logic [5:0] grant_entry;
  logic       grant_generation;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= own_grant_valid;
  end

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (own_grant_valid),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_entry      <= own_grant_entry;
    grant_generation <= own_grant_gen;
    grant_set        <= own_grant_set;
    grant_way        <= own_grant_way;
  end

  // GRANT
  // A grant waits in the granted state while a fill beat that came before it
  // is still held and not written at this edge.
  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      grant[row] = grant_valid
                && grant_generation == generation
                && grant_entry == 6'(row)
                && entry_valid[row]
                && entry_state[row] == REQUESTED;
    end
  end

  assign grant_owned = !fill_held || fill_write;

  // SNOOP REGISTER
  logic        snoop_clk;

  clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (snp_valid),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    snoop_line <= snp_line;
  end

  // SNOOP
  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      snoop_line_hit[row] = snoop_valid
                         && entry_valid[row]
                         && entry_line[row] == snoop_line;
      snoop[row] = snoop_line_hit[row]
                && (entry_state[row] == GRANTED || entry_state[row] == OWNED || grant[row]);
    end
  end

  // SNOOP LOSS COUNT
  // The losses are registered before they are counted, because the snoop match and a count over
  // every row did not fit in one cycle. The counter therefore follows one cycle later.
  localparam int LEAVES = 1 << LEVELS;

  logic [ENTRIES-1:0]               snoop_loss;
  logic [LEVELS:0][LEAVES-1:0][5:0] loss_tree;

  always_ff @(posedge clk) begin
    if (!rst_n)
      snoop_loss <= '0;
    else
      snoop_loss <= snoop;
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < ENTRIES) begin : g_entry
      assign loss_tree[0][leaf] = 6'(snoop_loss[leaf]);
    end else begin : g_empty
      assign loss_tree[0][leaf] = '0;
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_sum
    for (genvar node = 0; node < LEAVES; node++) begin : g_node
      if (node < (LEAVES >> level)) begin : g_join
        assign loss_tree[level][node] = loss_tree[level-1][2*node] + loss_tree[level-1][2*node+1];
      end else begin : g_unused
        assign loss_tree[level][node] = '0;
      end
    end
  end

  assign snoop_loss_count = loss_tree[LEVELS][0];

endmodule
