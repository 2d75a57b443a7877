// A reset of the fabric domain alone while the core domain keeps running.

  task automatic test_fabric_reset();
    localparam longint BASE = 34'h1_f000_0000;
    logic [31:0] value;

    random_setup(BASE, 16);
    foreach (pool[i])
      prefill(pool[i]);
    wait_fills(300);
    configure(5, 6, 20);
    store_source = 2;
    load_source = 2;
    wait_cycles(60);

    // IN MID-HANDSHAKE
    // the registers return to their reset values and are sent again
    ahb_post(1, 8'h08, 32'd3, 3'd2, 0, 2'b10);
    wait_fabric(2);
    fabric_reset(5);
    ahb_post(0, 8'h08, 32'd0, 3'd2, 0, 2'b10);
    ahb_settle(40);
    wait_configured(60);
    wait_cycles(60);

    // IN MID-SNAPSHOT
    // the COUNT registers are cleared, also when the reset comes as the copy arrives
    for (int delay = 1; delay <= 9; delay += 2) begin
      snapshot_counters();
      ahb_post(1, 8'h04, 32'h1, 3'd2, 0, 2'b10);
      wait_fabric(delay);
      fabric_reset(3);
      for (int i = 0; i < 8; i++)
        ahb_post(0, 8'(32 + 4 * i), 32'd0, 3'd2, 0, 2'b10);
      ahb_settle(60);
      wait_cycles(40);
    end

    // AN ACCESS IN THE FIRST CYCLE AFTER THE RELEASE
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    wait_fabric(4);
    ahb_post(1, 8'h08, 32'd7, 3'd2, 0, 2'b10);
    ahb_post(0, 8'h08, 32'd0, 3'd2, 0, 2'b10);
    fabric_rst_n = 1'b1;
    ahb_settle(40);
    wait_configured(60);
    ahb_read(8'h0C, value);
    wait_cycles(100);
    store_source = 0;
    load_source = 0;
    wait_empty(400);
    configure(8, 8, 24);
  endtask
