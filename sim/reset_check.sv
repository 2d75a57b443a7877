// Four-state check that no control output is unknown once both domains leave reset.
`timescale 1ns / 1ps

module reset_check;

  localparam int RESET_CYCLES = 12;          // fabric cycles, 28 core cycles: a power-on reset
  localparam int CHECK_CYCLES = 200;

  // Edges from the release to the domain leaving reset, with the first sampling edge counted
  localparam int LEAVE_EDGES = 5;

  // CLOCKS
  real core_period = 1.071;
  real fabric_period = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(fabric_period / 2.0) fabric_clk = ~fabric_clk;

  // Both resets start unknown, as at power-up.
  logic core_rst_n = 1'bx;
  logic fabric_rst_n = 1'bx;

  // OUTPUTS
  logic [15:0]  scan_out;
  logic         st0_ready;
  logic         st1_ready;
  logic         sb_empty;
  logic         ld0_valid;
  logic         ld0_replay;
  logic [127:0] ld0_data;
  logic         ld1_valid;
  logic         ld1_replay;
  logic [127:0] ld1_data;
  logic         fill_ready;
  logic         evict_ready;
  logic         evict_rvalid;
  logic [255:0] evict_rdata;
  logic         own_req_valid;
  logic [5:0]   own_req_entry;
  logic         own_req_gen;
  logic [39:6]  own_req_line;
  logic         snp_ack;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  l1d_store dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .st0_valid       (1'b0),
    .st0_ready       (st0_ready),
    .st0_addr        (36'h0),
    .st0_mask        (16'h0),
    .st0_data        (128'h0),
    .st1_valid       (1'b0),
    .st1_ready       (st1_ready),
    .st1_addr        (36'h0),
    .st1_mask        (16'h0),
    .st1_data        (128'h0),
    .sb_empty        (sb_empty),
    .ld0_req         (1'b0),
    .ld0_addr        (36'h0),
    .ld0_mask        (16'h0),
    .ld0_set         (6'h0),
    .ld0_way         (3'h0),
    .ld0_valid       (ld0_valid),
    .ld0_replay      (ld0_replay),
    .ld0_data        (ld0_data),
    .ld1_req         (1'b0),
    .ld1_addr        (36'h0),
    .ld1_mask        (16'h0),
    .ld1_set         (6'h0),
    .ld1_way         (3'h0),
    .ld1_valid       (ld1_valid),
    .ld1_replay      (ld1_replay),
    .ld1_data        (ld1_data),
    .fill_valid      (1'b0),
    .fill_ready      (fill_ready),
    .fill_set        (6'h0),
    .fill_way        (3'h0),
    .fill_beat       (1'b0),
    .fill_data       (256'h0),
    .evict_valid     (1'b0),
    .evict_ready     (evict_ready),
    .evict_set       (6'h0),
    .evict_way       (3'h0),
    .evict_beat      (1'b0),
    .evict_rvalid    (evict_rvalid),
    .evict_rdata     (evict_rdata),
    .own_req_valid   (own_req_valid),
    .own_req_entry   (own_req_entry),
    .own_req_gen     (own_req_gen),
    .own_req_line    (own_req_line),
    .own_credit      (1'b0),
    .own_grant_valid (1'b0),
    .own_grant_entry (6'h0),
    .own_grant_gen   (1'b0),
    .own_grant_set   (6'h0),
    .own_grant_way   (3'h0),
    .snp_valid       (1'b0),
    .snp_line        (34'h0),
    .snp_ack         (snp_ack),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (8'h0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // CONTROL OUTPUTS
  // Data buses and the fields that a valid qualifies are left out.
  wire [11:0] core_controls = {st0_ready, st1_ready, sb_empty, ld0_valid, ld0_replay, ld1_valid,
                               ld1_replay, fill_ready, evict_ready, evict_rvalid, own_req_valid,
                               snp_ack};
  wire [1:0] fabric_controls = {ahb_hreadyout, ahb_hresp};

  string core_names [12] = '{"st0_ready", "st1_ready", "sb_empty", "ld0_valid", "ld0_replay",
                             "ld1_valid", "ld1_replay", "fill_ready", "evict_ready",
                             "evict_rvalid", "own_req_valid", "snp_ack"};
  string fabric_names [2] = '{"ahb_hreadyout", "ahb_hresp"};

  int errors = 0;
  int core_checked = 0;
  int fabric_checked = 0;
  bit core_out = 0;
  bit fabric_out = 0;

  always @(posedge core_clk) begin
    if (core_out) begin
      for (int i = 0; i < 12; i++) begin
        if (core_controls[11 - i] !== 1'b0 && core_controls[11 - i] !== 1'b1) begin
          $display("%t %s is %b", $realtime, core_names[i], core_controls[11 - i]);
          errors++;
        end
      end
      core_checked++;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_out) begin
      for (int i = 0; i < 2; i++) begin
        if (fabric_controls[1 - i] !== 1'b0 && fabric_controls[1 - i] !== 1'b1) begin
          $display("%t %s is %b", $realtime, fabric_names[i], fabric_controls[1 - i]);
          errors++;
        end
      end
      fabric_checked++;
    end
  end

  // RESET SEQUENCE
  // Both resets go low together, as at power-on, and are released at a falling edge of the core clock.
  initial begin
    $timeformat(-9, 3, " ns", 10);
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge fabric_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fork
      begin
        repeat (LEAVE_EDGES) @(posedge core_clk);
        #0.1 core_out = 1;
      end
      begin
        repeat (LEAVE_EDGES) @(posedge fabric_clk);
        #0.1 fabric_out = 1;
      end
    join
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #0.1;
    $display("reset check: %0d core and %0d fabric cycles checked after reset, %0d unknown values",
             core_checked, fabric_checked, errors);
    if (errors == 0 && core_checked > 0 && fabric_checked > 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
