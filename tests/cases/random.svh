// Constrained random mix of stores, loads, ownership traffic, snoops, fills, evictions and configuration.

  longint pool [$];
  longint cold [$];
  int random_idle = 20;
  int random_load_busy = 70;

  // lines at distinct frames, so that no two share a place in the array
  function automatic void random_setup(longint base, int count);
    pool.delete();
    cold.delete();
    for (int i = 0; i < count + 4; i++) begin
      longint line = base + longint'(7 * i) + (longint'(i % 3) << 20);
      if (i < count)
        pool.push_back(line);
      else
        cold.push_back(line);
      use_line(line);
    end
  endfunction

  // a line for a store, other than the youngest entry's once that entry asks for ownership
  function automatic longint random_store_line();
    longint line = pool[random_below(pool.size())];
    if (line == model.youngest_line() && !model.youngest_unowned())
      line = pool[random_below(pool.size())];
    if (line == model.youngest_line() && !model.youngest_unowned())
      line = pool[(random_below(pool.size() - 1) + 1 + pool.size()) % pool.size()];
    return line;
  endfunction

  task automatic random_pair();
    longint line0;
    longint line1;
    int chunk0;
    int chunk1;
    logic [15:0] mask0;
    logic [15:0] mask1;
    if (random_below(100) < random_idle)
      return;
    line0 = random_store_line();
    chunk0 = random_below(4);
    mask0 = random_below(4) == 0 ? 16'hffff : random_mask();
    if (random_below(100) < 30) begin
      store_one(line0, chunk0, mask0, 0);
      return;
    end
    case (random_below(4))
      0: begin
        line1 = line0;
        chunk1 = chunk0;
      end
      1: begin
        line1 = line0;
        chunk1 = random_below(4);
      end
      2: begin
        line1 = random_store_line();
        chunk1 = chunk0;
      end
      default: begin
        line1 = random_store_line();
        chunk1 = random_below(4);
      end
    endcase
    if (line1 == line0 && line0 == model.youngest_line() && !model.youngest_unowned())
      line1 = random_store_line();
    mask1 = random_below(4) == 0 ? 16'hffff : random_mask();
    store_pair(line0, chunk0, mask0, line1, chunk1, mask1, 0);
  endtask

  function automatic bit random_load(int pipe, output load_t request);
    longint line;
    if (random_below(100) >= random_load_busy)
      return 0;
    line = random_below(8) == 0 ? cold[random_below(cold.size())] : pool[random_below(pool.size())];
    request.address = address_of(line, random_below(4));
    request.mask = random_below(3) == 0 ? 16'hffff : random_mask();
    request.frame = frame_for(line);
    request.earliest = 0;
    return 1;
  endfunction

  task automatic test_random();
    localparam longint BASE = 34'h2_b000_0000;
    random_setup(BASE, 24);
    foreach (pool[i])
      prefill(pool[i]);
    foreach (cold[i])
      prefill(cold[i]);
    wait_fills(400);
    grant_jitter = 6;
    credit_jitter = 4;
    store_source = 2;
    load_source = 2;
    for (int round = 0; round < 24; round++) begin
      longint line;
      wait_cycles(50 + random_below(50));
      case (random_below(7))
        0: begin
          int window = 1 + random_below(entries);
          int low = random_below(entries / 2);
          configure(window, low, low + random_below(entries - low + 1));
        end
        1: begin
          // snoops only where the model can tell their outcome
          for (int i = 0; i < 3; i++) begin
            line = pool[random_below(pool.size())];
            if (model.snoop_safe(line))
              snoop(line, tb_cycle + 2 + i);
          end
        end
        2: begin
          // a new copy of a line that takes no stores
          line = cold[random_below(cold.size())];
          if (model.fill_safe(line)) begin
            push_fresh_fill(frame_for(line), 0, 0);
            push_fresh_fill(frame_for(line), 1, 0);
          end
        end
        3: begin
          // the L2 reads a line back only after its snoop is acknowledged
          line = pool[random_below(pool.size())];
          if (model.snoop_safe(line)) begin
            hold_lines_on = 1;
            hold_line[line] = 1;
            snoop(line, tb_cycle + 2);
            wait_cycles(6);
            evict_line(line);
            wait_evictions(60);
            hold_line.delete(line);
            hold_lines_on = 0;
          end
        end
        4: begin
          store_source = 0;
          wait_cycles(30 + random_below(30));
          store_source = 2;
        end
        5: begin
          grants_held = 1;
          wait_cycles(20 + random_below(30));
          grants_held = 0;
        end
        default: begin
          random_idle = random_below(60);
          random_load_busy = 30 + random_below(70);
        end
      endcase
    end
    grant_jitter = 0;
    credit_jitter = 0;
  endtask
