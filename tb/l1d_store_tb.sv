// Self-checking top-level testbench of l1d_store.
`include "../model/l1d_store_model.sv"

module l1d_store_tb;

  localparam int NEVER = 32'h3fff_ffff;

  // CLOCKS AND RESETS
  real core_period = 1.071;
  real fabric_period = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
  end

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(fabric_period / 2.0) fabric_clk = ~fabric_clk;

  // PORTS
  logic [15:0]  scan_out;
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
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // one slave on the bus, so its own HREADYOUT returns as HREADY
  assign ahb_hready = ahb_hreadyout;

  l1d_store dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .st0_valid     (st0_valid),
    .st0_ready     (st0_ready),
    .st0_addr      (st0_addr),
    .st0_mask      (st0_mask),
    .st0_data      (st0_data),
    .st1_valid     (st1_valid),
    .st1_ready     (st1_ready),
    .st1_addr      (st1_addr),
    .st1_mask      (st1_mask),
    .st1_data      (st1_data),
    .sb_empty      (sb_empty),
    .ld0_req       (ld0_req),
    .ld0_addr      (ld0_addr),
    .ld0_mask      (ld0_mask),
    .ld0_set       (ld0_set),
    .ld0_way       (ld0_way),
    .ld0_valid     (ld0_valid),
    .ld0_replay    (ld0_replay),
    .ld0_data      (ld0_data),
    .ld1_req       (ld1_req),
    .ld1_addr      (ld1_addr),
    .ld1_mask      (ld1_mask),
    .ld1_set       (ld1_set),
    .ld1_way       (ld1_way),
    .ld1_valid     (ld1_valid),
    .ld1_replay    (ld1_replay),
    .ld1_data      (ld1_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .evict_valid   (evict_valid),
    .evict_ready   (evict_ready),
    .evict_set     (evict_set),
    .evict_way     (evict_way),
    .evict_beat    (evict_beat),
    .evict_rvalid  (evict_rvalid),
    .evict_rdata   (evict_rdata),
    .own_req_valid (own_req_valid),
    .own_req_entry (own_req_entry),
    .own_req_gen   (own_req_gen),
    .own_req_line  (own_req_line),
    .own_credit    (own_credit),
    .own_grant_valid (own_grant_valid),
    .own_grant_entry (own_grant_entry),
    .own_grant_gen (own_grant_gen),
    .own_grant_set (own_grant_set),
    .own_grant_way (own_grant_way),
    .snp_valid     (snp_valid),
    .snp_line      (snp_line),
    .snp_ack       (snp_ack),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  l1d_store_model model (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (test_mode),
    .store_valid     ({st1_valid, st0_valid}),
    .store_ready     ({st1_ready, st0_ready}),
    .store_address   ({st1_addr, st0_addr}),
    .store_mask      ({st1_mask, st0_mask}),
    .store_data      ({st1_data, st0_data}),
    .sb_empty        (sb_empty),
    .load_request    ({ld1_req, ld0_req}),
    .load_address    ({ld1_addr, ld0_addr}),
    .load_mask       ({ld1_mask, ld0_mask}),
    .load_set        ({ld1_set, ld0_set}),
    .load_way        ({ld1_way, ld0_way}),
    .load_valid      ({ld1_valid, ld0_valid}),
    .load_replay     ({ld1_replay, ld0_replay}),
    .load_data       ({ld1_data, ld0_data}),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_set       (evict_set),
    .evict_way       (evict_way),
    .evict_beat      (evict_beat),
    .evict_rvalid    (evict_rvalid),
    .evict_rdata     (evict_rdata),
    .own_req_valid   (own_req_valid),
    .own_req_entry   (own_req_entry),
    .own_req_gen     (own_req_gen),
    .own_req_line    (own_req_line),
    .own_credit      (own_credit),
    .own_grant_valid (own_grant_valid),
    .own_grant_entry (own_grant_entry),
    .own_grant_gen   (own_grant_gen),
    .own_grant_set   (own_grant_set),
    .own_grant_way   (own_grant_way),
    .snp_valid       (snp_valid),
    .snp_line        (snp_line),
    .snp_ack         (snp_ack),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  `include "l1d_store_drivers.svh"
  `include "l1d_store_steps.svh"

  // DIRECTED CASES
  `include "../tests/cases/workload.svh"
  `include "../tests/cases/merge.svh"
  `include "../tests/cases/forward.svh"
  `include "../tests/cases/ownership.svh"
  `include "../tests/cases/drain.svh"
  `include "../tests/cases/array.svh"
  `include "../tests/cases/empty.svh"
  `include "../tests/cases/ahb.svh"
  `include "../tests/cases/core_reset.svh"
  `include "../tests/cases/fabric_reset.svh"
  `include "../tests/cases/reset_overlap.svh"
  `include "../tests/cases/random.svh"
  `include "../tests/cases/counterexamples.svh"
  `include "../tests/cases/link.svh"

  // RUN
  initial begin
    string test = "workload";
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    $display("test %s, seed %0d, core period %0.3f ns", test, seed, core_period);
    power_on();
    case (test)
      "workload": test_workload();
      "merge": test_merge();
      "forward": test_forward();
      "ownership": test_ownership();
      "drain": test_drain();
      "array": test_array();
      "empty": test_empty();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "random": test_random();
      "cases": test_cases();
      default: model.fail($sformatf("bench: unknown test %s", test));
    endcase
    finish_test();
  end

endmodule
