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

    access_in_reset_cycle(0);
    access_in_reset_cycle(1);
    configure(8, 8, 24);
  endtask

  // AN ACCESS WITH ITS DATA PHASE IN CYCLE S+1
  // The registers take the reset at edge s+2, so a read in cycle s+1 completes at that edge
  // with no wait state and the written value, and a write completes there and is then lost.
  // The master here waits on hready alone, as one outside the fabric reset would.
  task automatic access_in_reset_cycle(bit write);
    string kind = write ? "write" : "read";
    logic [31:0] value;
    int s;
    int id;

    ahb_write(8'h08, 32'd20);
    wait_configured(60);
    ahb_read(8'h08, value);
    if (value != 32'd20)
      model.fail($sformatf("OWN_WINDOW reads %0d after a write of 20", value));

    // fabric_rst_n falls between edges s-1 and s, and the transfer is sampled at edge s+1
    @(negedge fabric_clk);
    s = fabric_tb_cycle + 1;
    ahb_through_reset = 1;
    id = ahb_issued;
    ahb_post(write, 8'h08, 32'd12, 3'd2, 0, 2'b10);
    fabric_rst_n = 1'b0;
    wait_fabric(2);
    if (ahb_hreadyout !== 1'b1)
      model.fail($sformatf("%s of OWN_WINDOW in its data phase in cycle s+1 of a fabric reset: ahb_hreadyout %b, expected 1",
                           kind, ahb_hreadyout));
    wait_fabric(4);
    fabric_rst_n = 1'b1;
    ahb_settle(40);
    ahb_through_reset = 0;

    if (!ahb_done_edge.exists(id))
      model.fail($sformatf("%s of OWN_WINDOW in cycle s+1 of a fabric reset did not complete", kind));
    else if (write && (ahb_done_edge[id] != s + 2 || ahb_error[id]))
      model.fail($sformatf("write of OWN_WINDOW in cycle s+1 of a fabric reset: completed at edge s+%0d with hresp %0d, expected edge s+2 with OKAY",
                           ahb_done_edge[id] - s, ahb_error[id]));
    else if (!write && (ahb_done_edge[id] != s + 2 || ahb_error[id] || ahb_result[id] != 32'd20))
      model.fail($sformatf("read of OWN_WINDOW in cycle s+1 of a fabric reset: completed at edge s+%0d with hresp %0d and hrdata %h, expected edge s+2 with OKAY and 00000014",
                           ahb_done_edge[id] - s, ahb_error[id], ahb_result[id]));

    // the reset clears what the write stored
    wait_configured(60);
    ahb_read(8'h08, value);
    if (value != 32'd8)
      model.fail($sformatf("OWN_WINDOW reads %0d after the fabric reset that followed the %s, expected 8", value, kind));
  endtask
