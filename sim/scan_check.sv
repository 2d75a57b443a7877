// Scan shift through every chain of a gate-level netlist.
`timescale 1ns / 1ps

module scan_check;

  localparam int CHAINS = 16;
  localparam int MARKER_LENGTH = 5;
  localparam int TAIL = 24;

  // Shift clock, 100 MHz on both clock ports
  logic shift_clk = 1'b0;

  always #5.0 shift_clk = ~shift_clk;

  // TEST PORTS
  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign core_clk = shift_clk;
  assign fabric_clk = shift_clk;

  // FUNCTIONAL PORTS, IDLE
  logic         st0_valid = 1'b0;
  logic         st0_ready;
  logic [39:4]  st0_addr = '0;
  logic [15:0]  st0_mask = '0;
  logic [127:0] st0_data = '0;
  logic         st1_valid = 1'b0;
  logic         st1_ready;
  logic [39:4]  st1_addr = '0;
  logic [15:0]  st1_mask = '0;
  logic [127:0] st1_data = '0;
  logic         sb_empty;
  logic         ld0_req = 1'b0;
  logic [39:4]  ld0_addr = '0;
  logic [15:0]  ld0_mask = '0;
  logic [5:0]   ld0_set = '0;
  logic [2:0]   ld0_way = '0;
  logic         ld0_valid;
  logic         ld0_replay;
  logic [127:0] ld0_data;
  logic         ld1_req = 1'b0;
  logic [39:4]  ld1_addr = '0;
  logic [15:0]  ld1_mask = '0;
  logic [5:0]   ld1_set = '0;
  logic [2:0]   ld1_way = '0;
  logic         ld1_valid;
  logic         ld1_replay;
  logic [127:0] ld1_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [5:0]   fill_set = '0;
  logic [2:0]   fill_way = '0;
  logic         fill_beat = 1'b0;
  logic [255:0] fill_data = '0;
  logic         evict_valid = 1'b0;
  logic         evict_ready;
  logic [5:0]   evict_set = '0;
  logic [2:0]   evict_way = '0;
  logic         evict_beat = 1'b0;
  logic         evict_rvalid;
  logic [255:0] evict_rdata;
  logic         own_req_valid;
  logic [5:0]   own_req_entry;
  logic         own_req_gen;
  logic [39:6]  own_req_line;
  logic         own_credit = 1'b0;
  logic         own_grant_valid = 1'b0;
  logic [5:0]   own_grant_entry = '0;
  logic         own_grant_gen = 1'b0;
  logic [5:0]   own_grant_set = '0;
  logic [2:0]   own_grant_way = '0;
  logic         snp_valid = 1'b0;
  logic [39:6]  snp_line = '0;
  logic         snp_ack;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  l1d_store dut (.*);

  // CHAIN LENGTHS
  // The marker goes in once the longest chain is full of the repeated pattern.
  int length [CHAINS];
  int longest = 0;
  int marker_at = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN CHECK FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    // The two values ahead of the marker must be zeros, or they lengthen its run of ones and the
    // marker is seen early. With a longest chain of 560 it was seen two shifts early on every chain.
    marker_at = longest + 8;
    marker_at += (6 - marker_at % 4) % 4;
  end

  // PATTERN
  // 0011 repeated, with a run of five ones that no shorter or longer chain can hide
  function automatic logic pattern(int shift);
    if (shift >= marker_at && shift < marker_at + MARKER_LENGTH)
      return 1'b1;
    return 1'(shift / 2 % 2);
  endfunction

  // SHIFT
  // Each SDFH stage stores SI and drives QN, so a chain of odd length inverts the pattern.
  int shifts = 0;
  int errors [CHAINS];
  int checked [CHAINS];
  int marker_seen [CHAINS];

  // the last few values at each scan output, newest first
  logic [MARKER_LENGTH-1:0] history [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      marker_seen[chain] = -1;
    end
  end

  always @(negedge shift_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic run;
      int from;
      from = shifts - length[chain];
      history[chain] = {history[chain][MARKER_LENGTH-2:0], scan_out[chain]};
      if (from >= 0) begin
        expected = pattern(from) ^ 1'(length[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4)
            $display("chain %0d after %0d shifts: scan_out %b, expected %b", chain, shifts,
                     scan_out[chain], expected);
          errors[chain]++;
        end
        checked[chain]++;
      end
      if (marker_seen[chain] < 0 && shifts >= marker_at + MARKER_LENGTH - 1) begin
        run = 1'b1;
        for (int back = 0; back < MARKER_LENGTH; back++)
          run &= history[chain][back] === (1'b1 ^ 1'(length[chain] % 2));
        if (run)
          marker_seen[chain] = shifts - marker_at - MARKER_LENGTH + 1;
      end
    end
    scan_in <= {CHAINS{pattern(shifts)}};
  end

  always @(posedge shift_clk) begin
    shifts++;
  end

  // RESULT
  initial begin
    int failed;
    failed = 0;
    #1;
    wait (shifts == marker_at + MARKER_LENGTH + longest + TAIL);
    @(negedge shift_clk);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %4d, marker after %4d shifts, %4d values checked, %0d wrong",
               chain, length[chain], marker_seen[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0 || marker_seen[chain] != length[chain])
        failed++;
    end
    if (failed == 0)
      $display("SCAN CHECK PASS");
    else
      $display("SCAN CHECK FAIL: %0d chains", failed);
    $finish;
  end

endmodule
