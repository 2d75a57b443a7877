// Registers on the AHB-Lite port, the ERROR response, the configuration handshake and the counters.

  task automatic test_ahb();
    localparam longint BASE = 34'h0_4400_1000;
    logic [31:0] value;
    bit error;

    // EVERY OFFSET AFTER RESET
    for (int address = 0; address < 256; address += 4)
      ahb_read(8'(address), value);

    // SATURATION AND READ-ONLY REGISTERS
    ahb_write(8'h08, 32'd0);
    ahb_read(8'h08, value);
    ahb_write(8'h08, 32'd5);
    ahb_read(8'h08, value);

    // bits above 5:0 are not part of the window
    ahb_write(8'h08, 32'h0000_0044);
    ahb_read(8'h08, value);
    ahb_write(8'h08, 32'h0000_0040);
    ahb_read(8'h08, value);
    ahb_write(8'h08, 32'hffff_ff03);
    ahb_read(8'h08, value);
    ahb_write(8'h08, 32'(entries + 1));
    ahb_read(8'h08, value);
    ahb_write(8'h08, 32'hffff_ffff);
    ahb_read(8'h08, value);
    ahb_write(8'h0C, 32'hffff_ffff);
    ahb_read(8'h0C, value);
    ahb_write(8'h0C, {18'b0, 6'd40, 2'b0, 6'd3});
    ahb_read(8'h0C, value);
    ahb_write(8'h00, 32'h1234_5678);
    ahb_write(8'h10, 32'hffff_ffff);
    ahb_write(8'h20, 32'hffff_ffff);
    ahb_write(8'h44, 32'hffff_ffff);
    ahb_write(8'h04, 32'h0);
    for (int address = 0; address < 80; address += 4)
      ahb_read(8'(address), value);
    wait_configured(40);

    // NON-WORD ACCESSES GET THE TWO-CYCLE ERROR AND CHANGE NOTHING
    ahb_access(1, 8'h08, 32'd3, 3'd0, value, error);
    if (!error)
      model.fail("byte write did not get an ERROR response");
    ahb_access(1, 8'h0C, 32'h0000_0102, 3'd1, value, error);
    if (!error)
      model.fail("halfword write did not get an ERROR response");
    ahb_access(0, 8'h00, 32'd0, 3'd1, value, error);
    if (!error)
      model.fail("halfword read did not get an ERROR response");
    ahb_access(0, 8'h08, 32'd0, 3'd3, value, error);
    if (!error)
      model.fail("doubleword read did not get an ERROR response");
    ahb_read(8'h08, value);
    ahb_read(8'h0C, value);

    // TRANSFERS THE SLAVE MUST IGNORE
    ahb_post(1, 8'h08, 32'd2, 3'd2, 1, 2'b10);
    ahb_post(1, 8'h08, 32'd2, 3'd2, 0, 2'b00);
    ahb_post(1, 8'h08, 32'd2, 3'd2, 0, 2'b01);
    ahb_post(0, 8'h08, 32'd0, 3'd2, 0, 2'b11);
    ahb_settle(40);

    // WRITES DURING A HANDSHAKE, AND STATUS READ BACK TO BACK
    ahb_post(1, 8'h08, 32'd3, 3'd2, 0, 2'b10);
    ahb_post(0, 8'h10, 32'd0, 3'd2, 0, 2'b10);
    ahb_post(1, 8'h08, 32'd6, 3'd2, 0, 2'b10);
    ahb_post(1, 8'h0C, {18'b0, 6'd20, 2'b0, 6'd4}, 3'd2, 0, 2'b10);
    ahb_post(0, 8'h10, 32'd0, 3'd2, 0, 2'b11);
    ahb_settle(40);
    wait_configured(40);

    // THE WINDOW IN USE
    // six entries ask for ownership, no more
    grants_held = 1;
    for (int i = 0; i < 9; i++)
      store_one(BASE + longint'(i), i % 4, random_mask(), 0);
    wait_cycles(40);
    if (requests_seen != 6)
      model.fail($sformatf("%0d ownership requests with a window of six", requests_seen));
    grants_held = 0;
    wait_empty(300);
    configure(8, 8, 24);

    // COUNTER SNAPSHOTS
    // one during traffic, one when quiet, and a request while one runs
    for (int i = 0; i < 4; i++)
      prefill(BASE + 16 + longint'(i));
    wait_fills(100);
    for (int i = 0; i < 20; i++)
      store_pair(BASE + 16 + longint'(i % 4), i % 4, random_mask(), BASE + 16 + longint'((i + 1) % 4), i % 4, random_mask(), 0);
    for (int t = tb_cycle + 2; t < tb_cycle + 60; t++)
      load(t % 2, BASE + 16 + longint'(t % 4), t % 4, 16'hffff, t);
    snoop(BASE + 40, tb_cycle + 5);
    wait_cycles(20);
    snapshot_counters();
    wait_empty(300);
    wait_cycles(20);
    snapshot_counters();
    ahb_post(1, 8'h04, 32'h1, 3'd2, 0, 2'b10);
    ahb_post(1, 8'h04, 32'h1, 3'd2, 0, 2'b10);
    ahb_post(0, 8'h10, 32'd0, 3'd2, 0, 2'b10);
    ahb_settle(40);
    snapshot_counters();

    // A SNAPSHOT ASKED FOR AS SOON AS THE LAST ONE ENDS
    // pipe 1 replays in every cycle, so the second copy must be newer than the first
    for (int t = tb_cycle + 2; t < tb_cycle + 400; t++) begin
      load(0, BASE + 16, 0, 16'hffff, t);
      load(1, BASE + 17, 0, 16'hffff, t);
    end
    wait_cycles(10);
    snapshot_twice();
    wait_cycles(400);

    // COUNT READS RIGHT BEHIND EACH STATUS READ
    // the first COUNT4 read after SNAP_BUSY falls must give the new copy
    for (int t = tb_cycle + 2; t < tb_cycle + 600; t++) begin
      load(0, BASE + 16, 0, 16'hffff, t);
      load(1, BASE + 17, 0, 16'hffff, t);
    end
    wait_cycles(10);
    for (int round = 0; round < 3; round++) begin
      ahb_post(1, 8'h04, 32'h1, 3'd2, 0, 2'b10);
      for (int i = 0; i < 16; i++) begin
        ahb_post(0, 8'h10, 32'd0, 3'd2, 0, 2'b10);
        ahb_post(0, 8'h30, 32'd0, 3'd2, 0, 2'b10);
      end
      ahb_settle(120);
      wait_fabric(5 + round);
    end
    wait_cycles(400);
  endtask
