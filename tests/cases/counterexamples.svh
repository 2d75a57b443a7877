// The three traces that the protocol model checker found, as directed cases.

  // REQUESTS AFTER TWO CORE RESETS
  // The L2 returns the credit of a request before its grant. Two resets bring the generation
  // back to its old value, so a new request of the same entry could draw the old grant. The
  // model fails any request sent before that grant has arrived.
  task automatic old_grant_after_two_resets(longint line);
    int entry;
    bit generation;
    int requests_before;

    hold_lines_on = 1;
    hold_line[line] = 1;
    credits_held = 1;
    store_one(line, 0, 16'hffff, 0);
    take_over_request(line, entry, generation, 40);
    $display("cases: line %h requested by entry %0d, generation %0d", line, entry, generation);

    core_reset(6);
    wait_cycles(8);
    core_reset(6);
    wait_cycles(8);
    store_one(line, 1, 16'hffff, 0);
    wait_stores_sent(20);
    wait_cycles(10);

    // the credit comes back and the grant stays out
    requests_before = requests_seen;
    credits_held = 0;
    wait_cycles(30);

    // the old grant is dropped, then the entry asks again and is granted
    grant_by_hand(tb_cycle + 2, entry, generation, frame_for(line));
    hold_line.delete(line);
    wait_cycles(30);
    if (requests_seen == requests_before)
      model.fail($sformatf("no ownership request for line %h after the old grant", line));
    hold_lines_on = 0;
    wait_empty(200);
    evict_line(line);
    wait_evictions(60);
  endtask

  // A HELD FILL BEAT THROUGH A CORE RESET
  // Loads keep the banks of chunks 2 and 3, so beat 1 is held when the reset begins. The beat
  // must still be written, and a later drain merges over it.
  task automatic fill_beat_through_reset(longint line);
    int entry;
    bit generation;
    int start;
    int limit;

    hold_lines_on = 1;
    hold_line[line] = 1;
    store_one(line, 0, 16'hffff, 0);
    take_over_request(line, entry, generation, 40);

    start = tb_cycle + 2;
    for (int t = start; t < start + 16; t++) begin
      load(0, line + 1, 2, 16'hffff, t);
      load(1, line + 2, 3, 16'hffff, t);
    end
    push_fresh_fill(frame_for(line), 0, start + 2);
    push_fresh_fill(frame_for(line), 1, start + 2);

    // reset at once after beat 1 is accepted
    limit = tb_cycle + 40;
    while (fills.size() > 0 && tb_cycle < limit)
      @(negedge core_clk);
    if (fills.size() > 0)
      model.fail("bench: fill beats of the case not accepted");
    core_rst_n = 1'b0;
    loads0.delete();
    loads1.delete();
    wait_cycles(6);
    core_rst_n = 1'b1;
    $display("cases: beat 1 of line %h accepted in cycle %0d, core reset from cycle %0d", line, last_fill_cycle, last_fill_cycle + 1);

    // the grant of the lost entry is dropped, and a new entry is granted with no fill
    grant_by_hand(tb_cycle + 2, entry, generation, frame_for(line));
    wait_cycles(10);
    hold_line.delete(line);
    store_one(line, 1, 16'h00ff, 0);
    hold_lines_on = 0;
    wait_empty(200);
    evict_line(line);
    wait_evictions(60);
  endtask

  // A LOAD IN THE HANDSHAKE CYCLE OF A STORE
  // An earlier store opens the entry and the store of the load's cycle merges into it, so
  // a load at k = 0 may see it. Loads from k = -1 to 3 check the whole visibility rule.
  task automatic load_in_store_cycle(longint base);
    int at;

    grants_held = 1;
    for (int k = -1; k <= 3; k++) begin
      longint line = base + longint'(k + 1);
      at = tb_cycle + 4;
      store_one(line, 1, 16'h0ff0, at - 1);
      store_one(line, 1, 16'h0ff0, at);
      load(0, line, 1, 16'h0ff0, at + k);
      load(1, line, 1, 16'hffff, at + k);
      wait_cycles(12);
    end
    grants_held = 0;
    wait_empty(200);
  endtask

  task automatic test_cases();
    localparam longint BASE = 34'h2_7100_0010;

    for (int i = 0; i < 8; i++)
      prefill(BASE + longint'(i));
    wait_fills(200);

    old_grant_after_two_resets(BASE);
    fill_beat_through_reset(BASE + 4);
    load_in_store_cycle(BASE + 1);
    $display("cases: %0d loads saw a store before the visibility bound", model.loads_early);
    test_link();
  endtask
