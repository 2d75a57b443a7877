// Drain order, watermarks, the starvation bound and snoops during a drain.

  // loads on both pipes at every cycle from first to last, to the banks of one half
  function automatic void load_half(longint base, int first, int last);
    for (int t = first; t <= last; t++) begin
      load(0, base + 40 + longint'(t % 4), t % 4, 16'hffff, t);
      load(1, base + 44 + longint'(t % 4), (t + 1) % 4, 16'hffff, t);
    end
  endfunction

  task automatic test_drain();
    // lines BASE+n lie in way 0 (banks 0 to 3), lines HALF1+n in way 1
    localparam longint BASE = 34'h3_1000_0000;
    localparam longint HALF1 = BASE + 64;
    int entry;
    bit generation;
    int claim;
    int entry_of [6];
    bit generation_of [6];
    int start;
    int risen;

    for (int i = 0; i < 8; i++) begin
      prefill(BASE + longint'(i));
      prefill(BASE + 40 + longint'(i));
    end
    wait_fills(400);

    // DRAIN ORDER WITH GRANTS FROM THE YOUNGEST BACK
    // a line in three entries shows any entry drained ahead of an older one
    configure(8, 0, 0);
    hold_lines_on = 1;
    for (int i = 0; i < 6; i++) begin
      longint line = i % 2 == 0 ? BASE : BASE + 1 + longint'(i);
      hold_line[line] = 1;
      store_one(line, i % 4, random_mask(), 0);
    end
    for (int i = 0; i < 6; i++) begin
      longint line = i % 2 == 0 ? BASE : BASE + 1 + longint'(i);
      take_over_request(line, entry_of[i], generation_of[i], 60);
    end
    start = tb_cycle + 4;
    for (int i = 5; i >= 0; i--) begin
      longint line = i % 2 == 0 ? BASE : BASE + 1 + longint'(i);
      grant_by_hand(start + 3 * (5 - i), entry_of[i], generation_of[i], frame_for(line));
    end
    hold_line.delete();
    wait_cycles(40);
    wait_empty(200);
    evict_line(BASE);
    wait_evictions(100);

    // WATERMARKS
    // below the low one the drain waits for loads, above the high one it does not
    configure(8, 4, 12);
    for (int count = 2; count <= 14; count += 6) begin
      grants_held = 1;
      for (int i = 0; i < count; i++)
        store_one(BASE + 8 + longint'(i), i % 4, 16'hffff, 0);
      wait_stores_sent(100);
      wait_cycles(10);
      load_half(BASE, tb_cycle + 1, tb_cycle + 40);
      grants_held = 0;
      start = tb_cycle;
      wait_empty(300);
      $display("drain: %0d owned entries drained in %0d cycles under loads on their half", count, tb_cycle - start);
      wait_cycles(30);
    end

    // THE STARVATION BOUND
    // entries owned long ago wait at most eight cycles each as the owned head
    configure(8, 30, 31);
    grants_held = 1;
    for (int i = 0; i < 10; i++)
      store_one(BASE + 8 + longint'(i), 0, 16'hffff, 0);
    wait_stores_sent(100);
    configure(10, 30, 31);
    grants_held = 0;
    wait_cycles(30);
    load_half(BASE, tb_cycle + 1, tb_cycle + 60);
    wait_empty(300);
    wait_cycles(30);

    // A SNOOP DURING THE DRAIN'S READ-MODIFY-WRITE
    // The claim is in cycle c, two edges after the grant. A snoop in c-1 or c cancels the write.
    configure(8, 0, 0);
    for (int offset = -2; offset <= 1; offset++)
      for (int busy = 0; busy < 2; busy++) begin
        longint line = BASE + 20 + longint'(2 * (offset + 2) + busy);
        hold_line[line] = 1;
        store_one(line, 1, 16'hffff, 0);
        take_over_request(line, entry, generation, 40);
        claim = tb_cycle + 8;
        grant_by_hand(claim - 2, entry, generation, frame_for(line));
        snoop(line, claim + offset);
        $display("drain: claim expected in cycle %0d, snoop in cycle %0d%s", claim, claim + offset, busy ? " under loads" : "");
        if (busy == 1)
          load_half(BASE, claim - 5, claim + 5);
        wait_until(claim + 16);

        // the array still holds the old line while the entry asks again
        evict_line(line);
        wait_evictions(60);
        hold_line.delete(line);
        wait_empty(200);
      end

    // A SNOOP AT THE CLAIM OF THE SECOND OF TWO DRAINS IN A ROW
    for (int offset = -2; offset <= 1; offset++) begin
      longint first = BASE + 30 + longint'(2 * (offset + 2));
      longint second = first + 1;
      int first_entry;
      bit first_generation;
      hold_line[first] = 1;
      hold_line[second] = 1;
      store_one(first, 0, 16'hffff, 0);
      store_one(second, 2, 16'hffff, 0);
      take_over_request(first, first_entry, first_generation, 40);
      take_over_request(second, entry, generation, 40);
      claim = tb_cycle + 8;
      grant_by_hand(claim - 4, entry, generation, frame_for(second));
      grant_by_hand(claim - 2, first_entry, first_generation, frame_for(first));
      snoop(second, claim + 2 + offset);
      $display("drain: claims expected in cycles %0d and %0d, snoop of the second in cycle %0d", claim, claim + 2, claim + 2 + offset);
      wait_until(claim + 16);
      evict_line(second);
      wait_evictions(60);
      hold_line.delete(first);
      hold_line.delete(second);
      wait_empty(200);
    end

    // A SNOOP AT THE CLAIM OF A HEAD WHOSE LINE IS ALSO IN A YOUNGER ENTRY
    for (int offset = -2; offset <= 1; offset++) begin
      longint line = BASE + 50 + longint'(offset + 2);
      longint other = BASE + 56 + longint'(offset + 2);
      int entry_list [3];
      bit generation_list [3];
      hold_line[line] = 1;
      hold_line[other] = 1;
      store_one(line, 0, 16'hffff, 0);
      store_one(other, 1, 16'hffff, 0);
      store_one(line, 3, 16'hffff, 0);
      take_over_request(line, entry_list[0], generation_list[0], 40);
      take_over_request(other, entry_list[1], generation_list[1], 40);
      take_over_request(line, entry_list[2], generation_list[2], 40);
      claim = tb_cycle + 10;
      grant_by_hand(claim - 6, entry_list[2], generation_list[2], frame_for(line));
      grant_by_hand(claim - 4, entry_list[1], generation_list[1], frame_for(other));
      grant_by_hand(claim - 2, entry_list[0], generation_list[0], frame_for(line));
      snoop(line, claim + offset);
      $display("drain: claim expected in cycle %0d, snoop of a line in two entries in cycle %0d", claim, claim + offset);
      wait_until(claim + 16);
      hold_line.delete(line);
      hold_line.delete(other);
      wait_empty(200);
      evict_line(line);
      wait_evictions(60);
    end
    hold_lines_on = 0;
    configure(8, 8, 24);
  endtask
