// Store buffer entries with their lines, byte masks and ownership states.
module sb_entry_table #(
  parameter int ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // PLACEMENT FROM INGEST
  input  logic [1:0]                 place,          // st1 in bit 1
  input  logic [1:0][ENTRIES-1:0]    place_select,   // one-hot rows
  input  logic [1:0]                 place_open,
  input  logic [1:0][33:0]           place_line,
  input  logic [1:0][1:0]            place_chunk,
  input  logic [1:0][15:0]           place_mask,
  input  logic [ENTRIES-1:0]         place_rows,     // rows that a placement may write, from registers

  // OWNERSHIP
  input  logic [ENTRIES-1:0]         request,        // idle to requested
  input  logic [ENTRIES-1:0]         grant,          // requested to granted or owned
  input  logic                       grant_owned,
  input  logic [5:0]                 grant_set,
  input  logic [2:0]                 grant_way,
  input  logic                       fill_write,     // granted to owned
  input  logic [ENTRIES-1:0]         snoop,          // back to idle
  input  logic [ENTRIES-1:0]         snoop_line_hit, // valid entries of the snooped line

  // DRAIN
  input  logic                       free,           // head freed at the next edge

  // ENTRIES
  output logic [ENTRIES-1:0]         entry_valid,
  output logic [ENTRIES-1:0][33:0]   entry_line,
  output logic [ENTRIES-1:0][63:0]   entry_mask,
  output logic [ENTRIES-1:0][1:0]    entry_state,

  // HEAD
  output logic [5:0]                 head,
  output logic [ENTRIES-1:0]         head_select,    // one-hot
  output logic [5:0]                 occupancy,
  output logic                       occupancy_one,
  output logic                       occupancy_above_one,
  output logic                       head_owned,     // registered
  output logic [5:0]                 head_set,       // registered
  output logic [2:0]                 head_way,       // registered
  output logic [33:0]                head_line,
  output logic [63:0]                head_mask
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] REQUESTED = 2'd1;
  localparam logic [1:0] GRANTED   = 2'd2;
  localparam logic [1:0] OWNED     = 2'd3;

  // ROW SELECT
  logic [ENTRIES-1:0] hit0;
  logic [ENTRIES-1:0] hit1;
  logic [ENTRIES-1:0] row_write;
  logic [ENTRIES-1:0] row_open;
  logic [63:0]        bytes0;
  logic [63:0]        bytes1;

  assign bytes0 = 64'(place_mask[0]) << (16 * place_chunk[0]);
  assign bytes1 = 64'(place_mask[1]) << (16 * place_chunk[1]);

  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      hit0[row] = place[0] && place_select[0][row];
      hit1[row] = place[1] && place_select[1][row];
      row_write[row] = hit0[row] || hit1[row];
      row_open[row] = (hit0[row] && place_open[0]) || (hit1[row] && place_open[1]);
    end
  end

  // ROWS
  // A row's gate opens for every row that a placement may write, which is known from registers,
  // and the merge decision selects the data instead. The gates are clocked well ahead of the
  // registers that launch the decision, so an exact enable would not meet their setup.
  logic [ENTRIES-1:0][5:0] entry_set;
  logic [ENTRIES-1:0][2:0] entry_way;

  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    logic        row_clk;
    logic        grant_clk;
    logic [33:0] line;
    logic [63:0] mask;
    logic [5:0]  set;
    logic [2:0]  way;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (place_rows[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (row_write[row])
        line <= hit0[row] ? place_line[0] : place_line[1];
      mask <= (row_open[row] ? 64'd0 : mask)
            | (hit0[row] ? bytes0 : 64'd0)
            | (hit1[row] ? bytes1 : 64'd0);
    end

    clock_gate u_grant_gate (
      .clk         (clk),
      .enable      (grant[row]),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      set <= grant_set;
      way <= grant_way;
    end

    assign entry_line[row] = line;
    assign entry_mask[row] = mask;
    assign entry_set[row] = set;
    assign entry_way[row] = way;
  end

  // STATES
  // A snoop is applied after a grant in the same cycle, and a freed entry
  // keeps its state until it is opened again.
  logic [ENTRIES-1:0]      valid_next;
  logic [ENTRIES-1:0][1:0] state_next;

  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      if (row_open[row])
        valid_next[row] = 1'b1;
      else if (free && head_select[row])
        valid_next[row] = 1'b0;
      else
        valid_next[row] = entry_valid[row];

      if (row_open[row] || snoop[row])
        state_next[row] = IDLE;
      else if (grant[row])
        state_next[row] = grant_owned ? OWNED : GRANTED;
      else if (request[row])
        state_next[row] = REQUESTED;
      else if (fill_write && entry_state[row] == GRANTED)
        state_next[row] = OWNED;
      else
        state_next[row] = entry_state[row];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_state <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_state <= state_next;
    end
  end

  // HEAD AND OCCUPANCY
  // Ingest reads the occupancy as two registered flags, to keep the compare out
  // of its merge decision. The flags compare the present count and take the
  // late entry counts only as a select.
  logic [1:0]         opened;
  logic [5:0]         occupancy_next;
  logic               one_next;
  logic               above_one_next;
  logic [ENTRIES-1:0] head_select_next;

  assign head_select_next = free ? {head_select[ENTRIES-2:0], head_select[ENTRIES-1]} : head_select;

  assign opened = {1'b0, place[0] && place_open[0]} + {1'b0, place[1] && place_open[1]};
  assign occupancy_next = occupancy + 6'(opened) - 6'(free);

  always_comb begin
    case ({opened, free})
      3'b001: begin
        one_next = occupancy == 6'd2;
        above_one_next = occupancy > 6'd2;
      end
      3'b000, 3'b011: begin
        one_next = occupancy == 6'd1;
        above_one_next = occupancy > 6'd1;
      end
      3'b010, 3'b101: begin
        one_next = occupancy == 6'd0;
        above_one_next = occupancy != 6'd0;
      end
      default: begin
        one_next = 1'b0;
        above_one_next = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head                <= '0;
      head_select         <= ENTRIES'(1);
      occupancy           <= '0;
      occupancy_one       <= 1'b0;
      occupancy_above_one <= 1'b0;
    end else begin
      occupancy           <= occupancy_next;
      occupancy_one       <= one_next;
      occupancy_above_one <= above_one_next;
      head_select         <= head_select_next;
      if (free)
        head <= head == 6'(ENTRIES - 1) ? 6'd0 : head + 6'd1;
    end
  end

  // HEAD FIELDS
  // Ownership, set and way of the head are registered from the next state,
  // which keeps the row multiplexer out of the claim decision. Both the head
  // and the row after it are selected before free is known. A snoop of the
  // line takes any entry that would be owned, so it is applied at the end.
  logic [ENTRIES-1:0] owned_kept;
  logic [ENTRIES-1:0][5:0] set_kept;
  logic [ENTRIES-1:0][2:0] way_kept;
  logic               stay_owned;
  logic               move_owned;
  logic               stay_snooped;
  logic               move_snooped;
  logic [5:0]         stay_set;
  logic [5:0]         move_set;
  logic [2:0]         stay_way;
  logic [2:0]         move_way;

  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      owned_kept[row] = entry_valid[row]
                     && (grant[row] ? grant_owned
                                    : entry_state[row] == OWNED
                                      || (fill_write && entry_state[row] == GRANTED));
      set_kept[row] = grant[row] ? grant_set : entry_set[row];
      way_kept[row] = grant[row] ? grant_way : entry_way[row];
    end
  end

  always_comb begin
    stay_owned = 1'b0;
    move_owned = 1'b0;
    stay_snooped = 1'b0;
    move_snooped = 1'b0;
    stay_set = '0;
    move_set = '0;
    stay_way = '0;
    move_way = '0;
    for (int row = 0; row < ENTRIES; row++) begin
      if (head_select[row]) begin
        stay_owned = stay_owned | owned_kept[row];
        move_owned = move_owned | owned_kept[(row + 1) % ENTRIES];
        stay_snooped = stay_snooped | snoop_line_hit[row];
        move_snooped = move_snooped | snoop_line_hit[(row + 1) % ENTRIES];
        stay_set = stay_set | set_kept[row];
        move_set = move_set | set_kept[(row + 1) % ENTRIES];
        stay_way = stay_way | way_kept[row];
        move_way = move_way | way_kept[(row + 1) % ENTRIES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_owned <= 1'b0;
    else if (free)
      head_owned <= move_owned && !move_snooped;
    else
      head_owned <= stay_owned && !stay_snooped;
  end

  always_ff @(posedge clk) begin
    if (free) begin
      head_set <= move_set;
      head_way <= move_way;
    end else begin
      head_set <= stay_set;
      head_way <= stay_way;
    end
  end

  always_comb begin
    head_line = '0;
    head_mask = '0;
    for (int row = 0; row < ENTRIES; row++) begin
      head_line = head_line | ({34{head_select[row]}} & entry_line[row]);
      head_mask = head_mask | ({64{head_select[row]}} & entry_mask[row]);
    end
  end

endmodule
