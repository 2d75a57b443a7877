// A reset of the core domain alone in mid-traffic, with the L2 link running through it.

  task automatic test_core_reset();
    localparam longint BASE = 34'h3_7000_0000;
    int release_cycle;

    random_setup(BASE, 16);
    foreach (pool[i])
      prefill(pool[i]);
    wait_fills(300);
    configure(4, 2, 12);

    for (int round = 0; round < 2; round++) begin
      // slow grants and slower credits leave requests and credits out at the reset
      grant_delay = 36;
      credit_delay = 40;
      store_source = 2;
      load_source = 2;
      wait_cycles(120);
      snoop(pool[0], tb_cycle + 1);
      snoop(pool[1], tb_cycle + 2);
      wait_cycles(2);

      // snoops during the reset are acknowledged, grants of old requests are dropped
      @(negedge core_clk);
      core_rst_n = 1'b0;
      snoop(pool[2], tb_cycle + 2);
      snoop(pool[3], tb_cycle + 4);

      // fill beats and an eviction go on through the reset
      push_fresh_fill(frame_for(cold[round]), 0, 0);
      push_fresh_fill(frame_for(cold[round]), 1, 0);
      evict_line(pool[8 + round]);
      wait_cycles(8);
      grant_delay = 2;

      // a snoop and a store in the first cycle after the release
      store_source = 0;
      pairs.delete();
      release_cycle = tb_cycle + 1;
      snoop(pool[4], release_cycle);
      store_pair(pool[5], 1, 16'hffff, pool[6], 2, 16'h0f0f, release_cycle);
      core_rst_n = 1'b1;
      wait_cycles(6);
      credit_delay = 3;
      store_source = 2;
      wait_cycles(150);
      store_source = 0;
      load_source = 0;
      wait_empty(600);
      wait_configured(60);
      wait_cycles(20);
    end
    configure(8, 8, 24);
    reset_in_snapshot();
    reset_in_test_mode(BASE + 40);
    test_reset_overlap();
  endtask

  // A core reset at several points of a snapshot in traffic. The copy must hold the counters
  // from after the reset.
  task automatic reset_in_snapshot();
    store_source = 2;
    load_source = 2;
    for (int delay = 0; delay < 8; delay++) begin
      wait_cycles(80);
      ahb_post(1, 8'h04, 32'h1, 3'd2, 0, 2'b10);
      wait_fabric(delay);
      core_reset(4);
      read_counters();
    end
    store_source = 0;
    load_source = 0;
    wait_empty(600);
    wait_configured(60);
  endtask

  // In test mode the port drives the domain reset directly, so st0_ready follows the port
  // sampled at the same edge. The low runs are one, two and five cycles long.
  task automatic reset_in_test_mode(longint line);
    int lengths [3] = '{1, 2, 5};
    bit sampled_high = 1;
    int release_cycle;

    wait_empty(300);
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(4);
    foreach (lengths[i]) begin
      for (int t = 0; t < lengths[i] + 3; t++) begin
        core_rst_n = t >= lengths[i];
        @(posedge core_clk);
        sampled_high = core_rst_n;
        @(negedge core_clk);
        if (st0_ready !== sampled_high || sb_empty !== 1'b1)
          model.fail($sformatf("test mode, core_rst_n sampled %b at edge %0d: st0_ready %b, sb_empty %b",
                               sampled_high, tb_cycle, st0_ready, sb_empty));
      end
    end

    // a pair offered in the first cycle after the release is taken at the next edge
    core_rst_n = 1'b0;
    wait_cycles(3);
    core_rst_n = 1'b1;
    release_cycle = tb_cycle + 1;
    store_pair(line, 0, 16'hffff, line, 1, 16'hffff, release_cycle);
    wait_cycles(4);
    if (last_pair_cycle != release_cycle)
      model.fail($sformatf("test mode, release sampled at edge %0d: pair accepted in cycle %0d, expected %0d",
                           release_cycle, last_pair_cycle, release_cycle));
    wait_empty(200);

    // back to functional mode through a power-on reset, with ahb_hreadyout low from the first low sample
    @(negedge fabric_clk);
    l2_in_reset = 1;
    reset_l2();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    for (int t = 0; t < 3; t++) begin
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b0)
        model.fail($sformatf("test mode, fabric_rst_n sampled low %0d fabric edges ago: ahb_hreadyout %b", t + 1, ahb_hreadyout));
    end
    test_mode = 1'b0;
    wait_cycles(32);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    l2_in_reset = 0;
    wait_cycles(8);
    wait_configured(60);
    store_line(line + 1, 0);
    wait_empty(200);
  endtask
