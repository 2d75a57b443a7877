// Core and fabric resets that overlap while the L2 runs, long resets of one domain, and the shortest power-on reset of the link.

  // The L2 answers each request with its grant and its credit 20 to 60 cycles later, so four
  // requests are outstanding most of the time while stores stream in.
  task automatic slow_l2();
    grant_delay = 20;
    grant_jitter = 40;
    credit_delay = 20;
    credit_jitter = 40;
  endtask

  task automatic fast_l2();
    grant_delay = 2;
    grant_jitter = 0;
    credit_delay = 3;
    credit_jitter = 0;
  endtask

  // After the release the block must wait for the old grants and credits, send requests again
  // and drain every store.
  task automatic expect_drain(string what, int release_cycle, int requests_before);
    int limit = 2000;
    int start;

    wait_cycles(200);
    store_source = 0;
    start = tb_cycle;
    while (!(sb_empty === 1'b1 && model.buffer_drained() && pairs.size() == 0) && tb_cycle < start + limit)
      @(negedge core_clk);
    if (requests_seen == requests_before)
      model.fail($sformatf("%s: no ownership request in the %0d cycles after the release in cycle %0d",
                           what, tb_cycle - release_cycle, release_cycle));
    if (!(sb_empty === 1'b1 && model.buffer_drained() && pairs.size() == 0))
      model.fail($sformatf("%s: stores not drained %0d cycles after the release in cycle %0d (sb_empty %b, st0_ready %b, %0d requests since the release)",
                           what, tb_cycle - release_cycle, release_cycle, sb_empty, st0_ready, requests_seen - requests_before));
  endtask

  // A core reset of core_length cycles from the current falling edge, and a fabric reset of
  // fabric_length fabric cycles from the first fabric falling edge at least fabric_after core
  // cycles later (or earlier, when negative).
  task automatic overlapping_resets(string what, int stream, int core_length, int fabric_after, int fabric_length);
    int fall;
    int release_cycle;
    int requests_before;
    int full_before = port_full_cycles;

    store_source = 2;
    wait_cycles(stream);
    $display("cases: %s: four requests outstanding in %0d of the %0d cycles before the reset",
             what, port_full_cycles - full_before, stream);
    fall = tb_cycle + 1;
    both_low_longest = 0;
    fork
      begin
        if (fabric_after < 0)
          wait_cycles(-fabric_after);
        fall = tb_cycle + 1;
        core_rst_n = 1'b0;
        wait_cycles(core_length);
        core_rst_n = 1'b1;
        release_cycle = tb_cycle + 1;
      end
      begin
        if (fabric_after > 0)
          wait_cycles(fabric_after);
        fabric_reset(fabric_length);
      end
    join
    requests_before = requests_seen;
    $display("cases: %s: core reset sampled low in cycles %0d to %0d, fabric reset of %0d fabric cycles, both low at %0d edges in a row, %0d requests outstanding at the ports",
             what, fall, release_cycle - 1, fabric_length, both_low_longest, port_requests - port_credits);
    if (both_low_longest == 0 || both_low_longest > 12)
      model.fail($sformatf("bench: %s: both ports low at %0d edges in a row, expected 1 to 12", what, both_low_longest));
    expect_drain(what, release_cycle, requests_before);
  endtask

  // Both ports fall and rise at the same edges. A gap of one edge with the core port high
  // splits the run, so the link sees 16 edges in a row nowhere.
  task automatic both_low_edges(string what, int first, int gap, int second, bit with_l2);
    int release_cycle;
    int requests_before;

    store_source = 2;
    wait_cycles(120);
    both_low_longest = 0;
    if (with_l2) begin
      l2_in_reset = 1;
      reset_l2();
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_cycles(first);
    if (gap > 0) begin
      core_rst_n = 1'b1;
      wait_cycles(gap);
      core_rst_n = 1'b0;
      wait_cycles(second);
    end
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    l2_in_reset = 0;
    release_cycle = tb_cycle + 1;
    requests_before = requests_seen;
    $display("cases: %s: both ports low at %0d edges in a row, released in cycle %0d, %0d requests outstanding at the ports",
             what, both_low_longest, release_cycle, port_requests - port_credits);
    expect_drain(what, release_cycle, requests_before);
  endtask

  // One port held low for longer than 16 edges, the other high throughout.
  task automatic long_reset_alone(string what, bit core, int length);
    int release_cycle;
    int requests_before;

    store_source = 2;
    wait_cycles(300);
    both_low_longest = 0;
    if (core) begin
      core_rst_n = 1'b0;
      wait_cycles(length);
      core_rst_n = 1'b1;
    end else
      fabric_reset(length);
    release_cycle = tb_cycle + 1;
    requests_before = requests_seen;
    $display("cases: %s: released in cycle %0d, %0d requests outstanding at the ports",
             what, release_cycle, port_requests - port_credits);
    if (both_low_longest != 0)
      model.fail($sformatf("bench: %s: both ports low at %0d edges", what, both_low_longest));
    expect_drain(what, release_cycle, requests_before);
  endtask

  task automatic test_reset_overlap();
    random_setup(34'h2_4500_0000, 24);
    foreach (pool[i])
      prefill(pool[i]);
    wait_fills(600);
    configure(8, 8, 24);
    slow_l2();
    load_source = 0;

    // FABRIC RESET INSIDE A CORE RESET
    overlapping_resets("one fabric cycle inside a core reset", 440, 11, 3, 1);
    overlapping_resets("two fabric cycles inside a core reset", 440, 11, 3, 2);

    // OVERLAP AT EITHER END OF THE CORE RESET
    overlapping_resets("fabric reset over the start of a core reset", 300, 11, -6, 6);
    overlapping_resets("fabric reset over the end of a core reset", 300, 11, 6, 4);

    // EACH RESET ALONE, LONGER THAN THE OVERLAP THAT RESETS THE LINK
    long_reset_alone("core reset alone of 40 cycles", 1, 40);
    long_reset_alone("fabric reset alone of 20 fabric cycles", 0, 20);

    // THE 16-EDGE RULE
    both_low_edges("15 edges with both ports low", 15, 0, 0, 0);
    both_low_edges("15 edges, one with the core port high, 15 edges", 15, 1, 15, 0);
    both_low_edges("power-on reset of 16 edges", 16, 0, 0, 1);

    fast_l2();
    configure(8, 8, 24);
  endtask
