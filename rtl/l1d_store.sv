// Coalescing store buffer and L1 data array of one core.
module l1d_store #(
  parameter int ENTRIES = 42
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // STORES
  input  logic         st0_valid,
  output logic         st0_ready,
  input  logic [39:4]  st0_addr,
  input  logic [15:0]  st0_mask,
  input  logic [127:0] st0_data,
  input  logic         st1_valid,
  output logic         st1_ready,
  input  logic [39:4]  st1_addr,
  input  logic [15:0]  st1_mask,
  input  logic [127:0] st1_data,
  output logic         sb_empty,

  // LOAD PIPES
  input  logic         ld0_req,
  input  logic [39:4]  ld0_addr,
  input  logic [15:0]  ld0_mask,
  input  logic [5:0]   ld0_set,
  input  logic [2:0]   ld0_way,
  output logic         ld0_valid,
  output logic         ld0_replay,
  output logic [127:0] ld0_data,
  input  logic         ld1_req,
  input  logic [39:4]  ld1_addr,
  input  logic [15:0]  ld1_mask,
  input  logic [5:0]   ld1_set,
  input  logic [2:0]   ld1_way,
  output logic         ld1_valid,
  output logic         ld1_replay,
  output logic [127:0] ld1_data,

  // FILL AND EVICTION
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_set,
  input  logic [2:0]   fill_way,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  input  logic         evict_valid,
  output logic         evict_ready,
  input  logic [5:0]   evict_set,
  input  logic [2:0]   evict_way,
  input  logic         evict_beat,
  output logic         evict_rvalid,
  output logic [255:0] evict_rdata,

  // OWNERSHIP AND SNOOPS
  output logic         own_req_valid,
  output logic [5:0]   own_req_entry,
  output logic         own_req_gen,
  output logic [39:6]  own_req_line,
  input  logic         own_credit,
  input  logic         own_grant_valid,
  input  logic [5:0]   own_grant_entry,
  input  logic         own_grant_gen,
  input  logic [5:0]   own_grant_set,
  input  logic [2:0]   own_grant_way,
  input  logic         snp_valid,
  input  logic [39:6]  snp_line,
  output logic         snp_ack,

  // AHB-LITE CONTROL
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int OWN_CREDITS = 4;

  // RESETS
  // Link state is reset only by a power-on reset, both ports low together for 16 core cycles.
  logic core_reset_n;
  logic fabric_reset_n;
  logic link_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk         (fabric_clk),
    .rst_n_async (fabric_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fabric_reset_n)
  );

  link_reset #(
    .OVERLAP (16)
  ) u_link_reset (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .test_mode    (test_mode),
    .rst_n        (link_reset_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CONFIGURATION
  logic [5:0]   own_window;
  logic [5:0]   drain_low_mark;
  logic [5:0]   drain_high_mark;
  logic [255:0] counts;

  ctrl_ahb #(
    .ENTRIES     (ENTRIES),
    .OWN_CREDITS (OWN_CREDITS)
  ) u_ctrl (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .own_window      (own_window),
    .drain_low_mark  (drain_low_mark),
    .drain_high_mark (drain_high_mark),
    .counts          (counts)
  );

  // STORE INGEST
  logic [5:0]         occupancy;
  logic               occupancy_one;
  logic               occupancy_above_one;
  logic               claim;
  logic               write_pending;
  logic               free;
  logic [1:0]         place;
  logic [1:0][ENTRIES-1:0] place_select;
  logic [1:0]         place_open;
  logic [ENTRIES-1:0] place_rows;
  logic [1:0][33:0]   place_line;
  logic [1:0][1:0]    place_chunk;
  logic [1:0][15:0]   place_mask;
  logic [7:0]         write_lane;
  logic [7:0][5:0]    write_entry;
  logic [7:0][7:0]    write_byte_en;
  logic [511:0]       write_data;
  logic [1:0]         accepted_count;
  logic [1:0]         merged_count;
  logic [1:0]         opened_count;
  logic               ready_low;

  sb_ingest #(
    .ENTRIES (ENTRIES)
  ) u_ingest (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .st0_valid           (st0_valid),
    .st0_ready           (st0_ready),
    .st0_addr            (st0_addr),
    .st0_mask            (st0_mask),
    .st0_data            (st0_data),
    .st1_valid           (st1_valid),
    .st1_ready           (st1_ready),
    .st1_addr            (st1_addr),
    .st1_mask            (st1_mask),
    .st1_data            (st1_data),
    .sb_empty            (sb_empty),
    .occupancy_one       (occupancy_one),
    .occupancy_above_one (occupancy_above_one),
    .claim               (claim),
    .write_pending       (write_pending),
    .free                (free),
    .place               (place),
    .place_select        (place_select),
    .place_open          (place_open),
    .place_rows          (place_rows),
    .place_line          (place_line),
    .place_chunk         (place_chunk),
    .place_mask          (place_mask),
    .write_lane          (write_lane),
    .write_entry         (write_entry),
    .write_byte_en       (write_byte_en),
    .write_data          (write_data),
    .accepted_count      (accepted_count),
    .merged_count        (merged_count),
    .opened_count        (opened_count),
    .ready_low           (ready_low)
  );

  // ENTRY TABLE
  logic [ENTRIES-1:0]         request;
  logic [ENTRIES-1:0]         grant;
  logic                       grant_owned;
  logic [5:0]                 grant_set;
  logic [2:0]                 grant_way;
  logic [ENTRIES-1:0]         snoop;
  logic [ENTRIES-1:0]         snoop_line_hit;
  logic                       snoop_valid;
  logic [33:0]                snoop_line;
  logic                       fill_held;
  logic                       fill_write;
  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0][33:0]   entry_line;
  logic [ENTRIES-1:0][63:0]   entry_mask;
  logic [ENTRIES-1:0][1:0]    entry_state;
  logic [5:0]                 head;
  logic [ENTRIES-1:0]         head_select;
  logic                       head_owned;
  logic [5:0]                 head_set;
  logic [2:0]                 head_way;
  logic [33:0]                head_line;
  logic [63:0]                head_mask;

  sb_entry_table #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .place               (place),
    .place_select        (place_select),
    .place_open          (place_open),
    .place_rows          (place_rows),
    .place_line          (place_line),
    .place_chunk         (place_chunk),
    .place_mask          (place_mask),
    .request             (request),
    .grant               (grant),
    .grant_owned         (grant_owned),
    .grant_set           (grant_set),
    .grant_way           (grant_way),
    .fill_write          (fill_write),
    .snoop               (snoop),
    .snoop_line_hit      (snoop_line_hit),
    .free                (free),
    .entry_valid         (entry_valid),
    .entry_line          (entry_line),
    .entry_mask          (entry_mask),
    .entry_state         (entry_state),
    .head                (head),
    .head_select         (head_select),
    .occupancy           (occupancy),
    .occupancy_one       (occupancy_one),
    .occupancy_above_one (occupancy_above_one),
    .head_owned          (head_owned),
    .head_set            (head_set),
    .head_way            (head_way),
    .head_line           (head_line),
    .head_mask           (head_mask)
  );

  // OWNERSHIP
  logic       request_event;
  logic [5:0] snoop_loss_count;

  sb_ownership #(
    .ENTRIES     (ENTRIES),
    .OWN_CREDITS (OWN_CREDITS)
  ) u_ownership (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .link_rst_n       (link_reset_n),
    .scan_en          (scan_en),
    .own_window       (own_window),
    .entry_valid      (entry_valid),
    .entry_line       (entry_line),
    .entry_state      (entry_state),
    .head             (head),
    .free             (free),
    .request          (request),
    .grant            (grant),
    .grant_owned      (grant_owned),
    .grant_set        (grant_set),
    .grant_way        (grant_way),
    .snoop            (snoop),
    .snoop_line_hit   (snoop_line_hit),
    .snoop_valid      (snoop_valid),
    .snoop_line       (snoop_line),
    .fill_held        (fill_held),
    .fill_write       (fill_write),
    .own_req_valid    (own_req_valid),
    .own_req_entry    (own_req_entry),
    .own_req_gen      (own_req_gen),
    .own_req_line     (own_req_line),
    .own_credit       (own_credit),
    .own_grant_valid  (own_grant_valid),
    .own_grant_entry  (own_grant_entry),
    .own_grant_gen    (own_grant_gen),
    .own_grant_set    (own_grant_set),
    .own_grant_way    (own_grant_way),
    .snp_valid        (snp_valid),
    .snp_line         (snp_line),
    .snp_ack          (snp_ack),
    .request_event    (request_event),
    .snoop_loss_count (snoop_loss_count)
  );

  // DRAIN
  logic [1:0][1:0] need_half;
  logic [1:0]      urgent_half;
  logic            drain_read;
  logic [5:0]      drain_entry;
  logic            drain_half;
  logic [7:0]      drain_row;
  logic            drain_write;
  logic [63:0]     drain_mask;

  sb_drain #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .drain_low_mark  (drain_low_mark),
    .drain_high_mark (drain_high_mark),
    .occupancy       (occupancy),
    .head            (head),
    .head_select     (head_select),
    .head_owned      (head_owned),
    .head_set        (head_set),
    .head_way        (head_way),
    .head_line       (head_line),
    .head_mask       (head_mask),
    .snoop_line_hit  (snoop_line_hit),
    .snoop_valid     (snoop_valid),
    .snoop_line      (snoop_line),
    .need_half       (need_half),
    .urgent_half     (urgent_half),
    .claim           (claim),
    .write_pending   (write_pending),
    .free            (free),
    .drain_read      (drain_read),
    .drain_entry     (drain_entry),
    .drain_half      (drain_half),
    .drain_row       (drain_row),
    .drain_write     (drain_write),
    .drain_mask      (drain_mask)
  );

  // ENTRY RAM
  logic [1:0]       ram_req;
  logic [1:0][5:0]  ram_entry;
  logic [1:0][1:0]  ram_chunk;
  logic [1:0]       ram_grant;
  logic [511:0]     lane_rdata;

  sb_entry_ram u_entry_ram (
    .clk           (core_clk),
    .write_lane    (write_lane),
    .write_entry   (write_entry),
    .write_byte_en (write_byte_en),
    .write_data    (write_data),
    .drain_read    (drain_read),
    .drain_entry   (drain_entry),
    .load_req      (ram_req),
    .load_entry    (ram_entry),
    .load_chunk    (ram_chunk),
    .load_grant    (ram_grant),
    .lane_rdata    (lane_rdata)
  );

  // LOAD PIPES
  logic [1:0]         bank_req;
  logic [1:0][2:0]    bank_index;
  logic [1:0][7:0]    bank_row;
  logic [1:0]         bank_grant;
  logic [1:0][127:0]  bank_word;
  logic [1:0]         replay_event;

  sb_load_pipe #(
    .ENTRIES (ENTRIES)
  ) u_load0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .ld_req       (ld0_req),
    .ld_addr      (ld0_addr),
    .ld_mask      (ld0_mask),
    .ld_set       (ld0_set),
    .ld_way       (ld0_way),
    .entry_valid  (entry_valid),
    .entry_line   (entry_line),
    .entry_mask   (entry_mask),
    .ram_req      (ram_req[0]),
    .ram_entry    (ram_entry[0]),
    .ram_chunk    (ram_chunk[0]),
    .ram_grant    (ram_grant[0]),
    .bank_req     (bank_req[0]),
    .bank_index   (bank_index[0]),
    .bank_row     (bank_row[0]),
    .bank_grant   (bank_grant[0]),
    .need_half    (need_half[0]),
    .lane_rdata   (lane_rdata),
    .bank_word    (bank_word[0]),
    .ld_valid     (ld0_valid),
    .ld_replay    (ld0_replay),
    .ld_data      (ld0_data),
    .replay_event (replay_event[0])
  );

  sb_load_pipe #(
    .ENTRIES (ENTRIES)
  ) u_load1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .ld_req       (ld1_req),
    .ld_addr      (ld1_addr),
    .ld_mask      (ld1_mask),
    .ld_set       (ld1_set),
    .ld_way       (ld1_way),
    .entry_valid  (entry_valid),
    .entry_line   (entry_line),
    .entry_mask   (entry_mask),
    .ram_req      (ram_req[1]),
    .ram_entry    (ram_entry[1]),
    .ram_chunk    (ram_chunk[1]),
    .ram_grant    (ram_grant[1]),
    .bank_req     (bank_req[1]),
    .bank_index   (bank_index[1]),
    .bank_row     (bank_row[1]),
    .bank_grant   (bank_grant[1]),
    .need_half    (need_half[1]),
    .lane_rdata   (lane_rdata),
    .bank_word    (bank_word[1]),
    .ld_valid     (ld1_valid),
    .ld_replay    (ld1_replay),
    .ld_data      (ld1_data),
    .replay_event (replay_event[1])
  );

  // DATA ARRAY
  l1d_data_array u_array (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .link_rst_n   (link_reset_n),
    .scan_en      (scan_en),
    .load_req     (bank_req),
    .load_bank    (bank_index),
    .load_row     (bank_row),
    .load_grant   (bank_grant),
    .load_word    (bank_word),
    .drain_read   (drain_read),
    .drain_half   (drain_half),
    .drain_row    (drain_row),
    .drain_write  (drain_write),
    .drain_mask   (drain_mask),
    .lane_rdata   (lane_rdata),
    .urgent_half  (urgent_half),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .fill_held    (fill_held),
    .fill_write   (fill_write),
    .evict_valid  (evict_valid),
    .evict_ready  (evict_ready),
    .evict_set    (evict_set),
    .evict_way    (evict_way),
    .evict_beat   (evict_beat),
    .evict_rvalid (evict_rvalid),
    .evict_rdata  (evict_rdata)
  );

  // EVENT COUNTERS
  logic [7:0][5:0] increment;

  assign increment[0] = 6'(accepted_count);
  assign increment[1] = 6'(merged_count);
  assign increment[2] = 6'(opened_count);
  assign increment[3] = 6'(drain_write);
  assign increment[4] = 6'(replay_event[0]) + 6'(replay_event[1]);
  assign increment[5] = 6'(request_event);
  assign increment[6] = snoop_loss_count;
  assign increment[7] = 6'(ready_low);

  sb_event_counters u_counters (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .increment (increment),
    .counts    (counts)
  );

endmodule
