// Ownership window, credits, grants and snoops.

  task automatic test_ownership();
    localparam longint BASE = 34'h1_6000_0200;
    int entry;
    bit generation;
    int grant;
    int first_entry;
    bit first_generation;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    int requests_before;

    for (int i = 0; i < 6; i++) begin
      prefill(BASE + longint'(i));
      prefill(BASE + 40 + longint'(i));
    end
    wait_fills(300);

    // WINDOW AND CREDITS
    // two entries may ask, then six, but never more than four requests are out
    configure(2, 8, 24);
    grants_held = 1;
    credits_held = 1;
    for (int i = 0; i < 7; i++)
      store_one(BASE + 8 + longint'(i), i % 4, random_mask(), 0);
    wait_stores_sent(60);
    wait_cycles(30);
    if (requests_seen != 2)
      model.fail($sformatf("%0d ownership requests with a window of two", requests_seen));
    configure(6, 8, 24);
    wait_cycles(30);
    if (requests_seen != 4)
      model.fail($sformatf("%0d ownership requests with four credits", requests_seen));
    credits_held = 0;
    wait_cycles(30);
    if (requests_seen != 6)
      model.fail($sformatf("%0d ownership requests with a window of six", requests_seen));
    grants_held = 0;
    wait_empty(300);
    configure(8, 8, 24);

    // A GRANT AND A SNOOP FOR ONE LINE, IN ONE CYCLE AND IN BOTH ORDERS
    // An older entry without a grant holds the drain, so ownership alone is seen.
    hold_lines_on = 1;
    hold_line[BASE + 20] = 1;
    store_one(BASE + 20, 0, 16'hffff, 0);
    for (int round = 0; round < 4; round++) begin
      longint line = BASE + 21 + longint'(round);
      hold_line[line] = 1;
      store_one(line, 1, random_mask(), 0);
      take_over_request(line, entry, generation, 40);
      hold_line.delete(line);
      grant = tb_cycle + 4;
      grant_by_hand(grant, entry, generation, frame_for(line));
      case (round)
        0: snoop(line, grant);
        1: snoop(line, grant - 1);
        2: snoop(line, grant + 1);
        default: snoop(line, grant - 3);
      endcase
      wait_cycles(20);
    end

    // two entries of one line that both own it lose it to one snoop
    store_one(BASE + 30, 0, 16'h00ff, 0);
    store_one(BASE + 31, 0, 16'h00ff, 0);
    store_one(BASE + 30, 0, 16'hff00, 0);
    wait_cycles(30);
    snoop(BASE + 30, tb_cycle + 2);
    wait_cycles(30);
    hold_line.delete(BASE + 20);
    wait_empty(300);

    // ONE SNOOP TAKES THE LINE FROM THREE ENTRIES
    // Stores to A, B, A, B, A open three entries of A behind a head that has no grant.
    hold_line[BASE + 35] = 1;
    store_one(BASE + 35, 0, 16'hffff, 0);
    for (int i = 0; i < 5; i++)
      store_one(BASE + 36 + longint'(i % 2), i % 4, random_mask(), 0);
    wait_stores_sent(40);
    wait_cycles(30);
    snapshot_count(6, lost_before);
    requests_before = requests_seen;
    snoop(BASE + 36, tb_cycle + 2);
    wait_cycles(30);
    snapshot_count(6, lost_after);
    if (lost_after - lost_before != 3)
      model.fail($sformatf("COUNT6 rose by %0d for a snoop of a line held by three owned entries", lost_after - lost_before));
    if (requests_seen - requests_before != 3)
      model.fail($sformatf("%0d ownership requests after a snoop of a line held by three entries", requests_seen - requests_before));
    hold_line.delete(BASE + 35);
    wait_empty(300);

    // GRANTS THAT MUST BE DROPPED
    // a grant of the wrong generation, then the right one
    hold_line[BASE + 32] = 1;
    store_one(BASE + 32, 2, 16'hffff, 0);
    take_over_request(BASE + 32, entry, generation, 40);
    grant_by_hand(tb_cycle + 2, entry, !generation, frame_for(BASE + 32));
    wait_cycles(20);
    grant_by_hand(tb_cycle + 2, entry, generation, frame_for(BASE + 32));
    wait_empty(100);

    // a grant for an idle entry outside the window
    configure(1, 8, 24);
    hold_line[BASE + 33] = 1;
    store_one(BASE + 33, 0, 16'hffff, 0);
    store_one(BASE + 34, 0, 16'hffff, 0);
    take_over_request(BASE + 33, first_entry, first_generation, 40);
    grant_by_hand(tb_cycle + 2, (first_entry + 1) % entries, first_generation, frame_for(BASE + 34));
    wait_cycles(10);
    grant_by_hand(tb_cycle + 2, first_entry, first_generation, frame_for(BASE + 33));
    hold_line.delete();
    wait_empty(200);
    configure(8, 8, 24);

    // A GRANT WHILE THE LINE'S FILL BEATS ARE HELD OFF BY LOADS
    // the drain must not claim before the held beat is written, or the beat would
    // overwrite the stores
    configure(8, 0, 0);
    fill_on_request = 1;
    grant_after_fill = 0;
    for (int round = 0; round < 3; round++) begin
      longint line = BASE + 48 + longint'(round);
      int start = tb_cycle + 2;
      for (int t = start; t < start + 40; t++) begin
        load(0, BASE + 40 + longint'(t % 3), t % 2, 16'hffff, t);
        load(1, BASE + 43 + longint'(t % 3), (t + round) % 2, 16'hffff, t);
      end
      store_one(line, 0, random_mask(), start + 2 * round);
      store_one(line, 1, random_mask(), 0);
      wait_cycles(50);
      wait_empty(100);
    end
    fill_on_request = 0;
    hold_lines_on = 0;
    configure(8, 8, 24);
  endtask
