// The L2's snoop and replacement rules, core resets around requests and drains, and the drain claim below the low watermark.

  // lines LOW+n lie in way 4 (half 0) and LOW+64+n in way 5 (half 1), both at set n
  localparam longint LOW = 34'h2_9300_0100;
  localparam longint HIGH = LOW + 64;

  task automatic wait_fill_accepted(int limit);
    int start = tb_cycle;
    while (fills.size() > 0 && tb_cycle < start + limit)
      @(negedge core_clk);
    if (fills.size() > 0)
      model.fail("bench: fill beats of the case not accepted");
  endtask

  task automatic expect_request_since(int requests_before, longint line);
    if (requests_seen == requests_before)
      model.fail($sformatf("the entry of line %h did not request its line again after the snoop", line));
  endtask

  // SNOOP BEHIND A HELD GRANT
  // Loads keep the banks of beat 1, so the grant waits in the granted state and the snoop
  // reaches it there. The entry must return to idle and request again.
  task automatic snoop_behind_held_grant(longint line);
    int entry;
    bit generation;
    int start;
    int requests_before;

    hold_lines_on = 1;
    hold_line[line] = 1;
    store_one(line, 2, 16'hffff, 0);
    take_over_request(line, entry, generation, 40);
    start = tb_cycle + 2;
    for (int t = start; t < start + 24; t++) begin
      load(0, line + 1, 2, 16'hffff, t);
      load(1, line + 2, 3, 16'hffff, t);
    end
    push_fresh_fill(frame_for(line), 0, start + 2);
    push_fresh_fill(frame_for(line), 1, start + 2);
    wait_fill_accepted(40);
    requests_before = requests_seen;
    grant_by_hand(last_fill_cycle + 2, entry, generation, frame_for(line));
    snoop(line, last_fill_cycle + 4);
    $display("cases: beat 1 of line %h accepted in cycle %0d, grant in %0d, snoop in %0d",
             line, last_fill_cycle, last_fill_cycle + 2, last_fill_cycle + 4);
    wait_cycles(30);
    expect_request_since(requests_before, line);
    hold_line.delete(line);
    wait_empty(200);
    evict_line(line);
    wait_evictions(60);
  endtask

  // REPLACEMENT
  // An owned entry waits behind an ungranted head. The L2 snoops its line, reads it back,
  // gives the frame to another line and places a new copy elsewhere.
  task automatic replacement(longint line, longint other, longint head, int new_frame);
    int requests_before;

    hold_line[head] = 1;
    store_one(head, 0, 16'hffff, 0);
    store_one(line, 1, 16'h3cc3, 0);
    wait_cycles(24);
    requests_before = requests_seen;
    hold_line[line] = 1;
    snoop(line, tb_cycle + 2);
    wait_cycles(8);
    evict_line(line);
    wait_evictions(60);

    frame_override[other] = frame_for(line);
    frame_override[line] = new_frame;
    prefill(other);
    prefill(line);
    wait_fills(100);
    expect_request_since(requests_before, line);
    hold_line.delete(line);
    wait_cycles(20);
    hold_line.delete(head);
    wait_empty(200);
    evict_line(line);
    evict_line(other);
    wait_evictions(100);
  endtask

  // TWO ENTRIES FOR ONE LINE
  // Stores to A, B and A open three entries. A's line is filled once, and its second grant
  // comes with no fill beats because the block still owns the line.
  task automatic two_entries_one_line(longint line, longint other);
    int first;
    bit first_generation;
    int second;
    bit second_generation;

    hold_line[line] = 1;
    hold_line[other] = 1;
    store_one(line, 0, 16'h00ff, 0);
    store_one(other, 0, 16'hffff, 0);
    store_one(line, 0, 16'h0ff0, 0);
    take_over_request(line, first, first_generation, 40);
    take_over_request(line, second, second_generation, 40);
    prefill(line);
    wait_fills(100);
    grant_by_hand(tb_cycle + 2, first, first_generation, frame_for(line));
    wait_cycles(20);
    hold_line.delete(other);
    wait_cycles(20);
    grant_by_hand(tb_cycle + 2, second, second_generation, frame_for(line));
    hold_line.delete(line);
    wait_empty(200);
    evict_line(line);
    wait_evictions(60);
  endtask

  // CORE RESET WITH REQUESTS OUT AND A SNOOP IN FLIGHT
  // Three requests wait for their grants and a fourth line is owned. One snoop is sampled
  // in the cycle before the reset is, another during it.
  task automatic reset_with_requests_out(longint base, longint snooped);
    int entry_of [3];
    bit generation_of [3];
    int requests_before;
    int last_grant;

    credits_held = 1;
    for (int i = 0; i < 3; i++) begin
      hold_line[base + longint'(i)] = 1;
      store_one(base + longint'(i), i, 16'hffff, 0);
    end
    store_one(base + 3, 0, 16'hffff, 0);
    for (int i = 0; i < 3; i++)
      take_over_request(base + longint'(i), entry_of[i], generation_of[i], 40);
    wait_cycles(12);

    snoop(base + 3, tb_cycle + 1);
    wait_cycles(2);
    core_rst_n = 1'b0;
    $display("cases: core reset sampled from cycle %0d with three requests out", tb_cycle);
    snoop(snooped, tb_cycle + 3);
    credits_held = 0;
    grant_by_hand(tb_cycle + 4, entry_of[0], generation_of[0], frame_for(base));
    wait_cycles(10);
    core_rst_n = 1'b1;

    // new entries wait for every old grant, and the old grants are dropped
    hold_line.delete();
    requests_before = requests_seen;
    last_grant = tb_cycle + 24;
    grant_by_hand(tb_cycle + 12, entry_of[1], generation_of[1], frame_for(base + 1));
    grant_by_hand(last_grant, entry_of[2], generation_of[2], frame_for(base + 2));
    for (int i = 0; i < 3; i++)
      store_one(base + 4 + longint'(i), i, 16'hffff, tb_cycle + 8);
    wait_until(last_grant + 2);
    if (requests_seen != requests_before)
      model.fail("ownership request before the last grant of a request from before the core reset");
    wait_empty(300);
  endtask

  // CORE RESET DURING A DRAIN
  // The reset is sampled from cycle c+offset, where c is the claim cycle. The line must end
  // wholly old or wholly merged, and loads and stores of other lines go on around it.
  task automatic reset_in_drain(longint base);
    int entry;
    bit generation;
    int claim;

    configure(8, 0, 0);
    for (int offset = -3; offset <= 2; offset++) begin
      longint line = base + longint'(offset + 3);
      hold_line[line] = 1;
      store_line(line, 0);
      take_over_request(line, entry, generation, 40);
      claim = tb_cycle + 10;
      grant_by_hand(claim - 2, entry, generation, frame_for(line));
      snoop(pool[offset + 3], claim + offset);
      store_source = 2;
      load_source = 2;
      wait_until(claim + offset);
      core_rst_n = 1'b0;
      $display("cases: claim of line %h expected in cycle %0d, core reset sampled from cycle %0d", line, claim, claim + offset);
      store_source = 0;
      pairs.delete();
      wait_cycles(6);
      core_rst_n = 1'b1;
      load_source = 0;
      hold_line.delete(line);
      wait_cycles(30);
      wait_empty(300);
      evict_line(line);
      wait_evictions(60);
    end
    configure(8, 8, 24);
  endtask

  // DRAIN CLAIM BELOW THE LOW WATERMARK
  // One entry, so the claim is seen on sb_empty. Each row gives the head's half and the loads
  // around the grant in cycle g: pipe, half, request cycle after g, and the claim cycle after g.
  typedef struct {
    int head_half;
    int pipe;
    int load_half;
    int load_at;
    int claim_after;
  } claim_case_t;

  task automatic claim_below_low();
    claim_case_t rows [6];
    int entry;
    bit generation;
    int grant;

    rows[0] = '{1, 1, 1, -6, 2};
    rows[1] = '{0, 0, 1, 0, 2};
    rows[2] = '{0, 1, 1, 1, 2};
    rows[3] = '{0, 0, 0, 1, 4};
    rows[4] = '{1, 1, 1, 0, 3};
    rows[5] = '{1, 0, 0, 0, 2};
    configure(8, 4, 12);
    for (int r = 0; r < 6; r++) begin
      longint line = (rows[r].head_half == 1 ? HIGH : LOW) + 40 + longint'(r);
      longint other = (rows[r].load_half == 1 ? HIGH : LOW) + 50 + longint'(r);
      hold_line[line] = 1;
      store_one(line, r % 4, 16'hffff, 0);
      take_over_request(line, entry, generation, 40);
      grant = tb_cycle + 10;
      grant_by_hand(grant, entry, generation, frame_for(line));
      load(rows[r].pipe, other, r % 4, 16'hffff, grant + rows[r].load_at);
      $display("cases: grant in cycle %0d, claim expected in cycle %0d", grant, grant + rows[r].claim_after);
      hold_line.delete(line);
      wait_empty(100);
      wait_cycles(10);
    end
    configure(8, 8, 24);
  endtask

  // An urgent fill beat in one half leaves the other half's head free to claim at once.
  task automatic claim_beside_urgent_fill();
    int entry;
    bit generation;
    int start;

    configure(8, 4, 12);
    for (int lead = 5; lead <= 6; lead++) begin
      longint line = LOW + 56 + longint'(lead);
      hold_line[line] = 1;
      store_one(line, 0, 16'hffff, 0);
      take_over_request(line, entry, generation, 40);
      start = tb_cycle + 2;
      for (int t = start; t < start + 24; t++) begin
        load(0, HIGH + 1, 0, 16'hffff, t);
        load(1, HIGH + 2, 1, 16'hffff, t);
      end
      push_fresh_fill(frame_for(HIGH + 3), 0, start + 2);
      wait_fill_accepted(40);
      grant_by_hand(last_fill_cycle + lead, entry, generation, frame_for(line));
      $display("cases: fill beat of half 1 accepted in cycle %0d, claim of half 0 expected in cycle %0d",
               last_fill_cycle, last_fill_cycle + lead + 2);
      hold_line.delete(line);
      wait_cycles(30);
      wait_empty(100);
    end
    configure(8, 8, 24);
  endtask

  // URGENT FILL BEAT BESIDE A STARVING HEAD
  // Pipe 0 keeps the head's half busy, so the head waits below the low watermark until its
  // ninth cycle as owned head. Pipe 1 keeps one bank of the fill beat's half busy, so the beat
  // becomes urgent about then. The beat holds off the claim only when it needs the head's half.
  task automatic urgent_fill_beside_starving_head();
    int entry;
    bit generation;
    int grant;

    configure(8, 4, 12);
    for (int same = 0; same < 2; same++)
      for (int delay = 1; delay <= 4; delay++) begin
        longint line = LOW + 48 + longint'(4 * same + delay - 1);
        longint filled = (same == 1 ? LOW : HIGH) + 3;
        hold_line[line] = 1;
        store_one(line, 0, 16'hffff, 0);
        take_over_request(line, entry, generation, 40);
        grant = tb_cycle + 6;
        for (int t = grant - 4; t < grant + 30; t++) begin
          load(0, LOW + 1, 2, 16'hffff, t);
          load(1, filled - 2, 0, 16'hffff, t);
        end
        grant_by_hand(grant, entry, generation, frame_for(line));
        push_fresh_fill(frame_for(filled), 0, grant + delay);
        $display("cases: grant of a half 0 head in cycle %0d, fill beat of half %0d from cycle %0d",
                 grant, 1 - same, grant + delay);
        hold_line.delete(line);
        wait_fill_accepted(40);
        wait_cycles(30);
        wait_empty(100);
      end
    configure(8, 8, 24);
  endtask

  task automatic test_link();
    random_setup(34'h2_9380_0000, 8);
    foreach (pool[i])
      prefill(pool[i]);
    for (int i = 0; i < 64; i++) begin
      prefill(LOW + longint'(i));
      prefill(HIGH + longint'(i));
    end
    wait_fills(900);
    configure(8, 0, 0);
    hold_lines_on = 1;

    snoop_behind_held_grant(LOW + 1);
    snoop_behind_held_grant(HIGH + 5);
    replacement(LOW + 10, LOW + 128 + 10, LOW + 11, 6 * 64 + 12);
    two_entries_one_line(LOW + 20, LOW + 21);
    reset_with_requests_out(LOW + 24, LOW + 20);
    reset_in_drain(LOW + 32);
    claim_below_low();
    claim_beside_urgent_fill();
    urgent_fill_beside_starving_head();
    hold_lines_on = 0;
  endtask
