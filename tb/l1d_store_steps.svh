// Steps that the directed cases are written in.

  // GENERATORS, CHOSEN BY EACH CASE
  int entries = 32;
  int final_evictions = 4096;

  task automatic next_pair();
    case (store_source)
      1: workload_pair();
      2: random_pair();
      default: ;
    endcase
  endtask

  function automatic bit next_load(int pipe, output load_t request);
    case (load_source)
      1: return workload_load(pipe, request);
      2: return random_load(pipe, request);
      default: return 0;
    endcase
  endfunction

  // WAITING, ALWAYS ENDING AT A FALLING EDGE
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(int at);
    while (tb_cycle < at)
      @(negedge core_clk);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  task automatic wait_stores_sent(int limit);
    int start = tb_cycle;
    while (pairs.size() > 0 && tb_cycle < start + limit)
      @(negedge core_clk);
    if (pairs.size() > 0)
      model.fail($sformatf("bench: %0d store pairs not accepted within %0d cycles", pairs.size(), limit));
  endtask

  task automatic wait_empty(int limit);
    int start = tb_cycle;
    while (!(sb_empty === 1'b1 && model.buffer_drained() && pairs.size() == 0) && tb_cycle < start + limit)
      @(negedge core_clk);
    if (!(sb_empty === 1'b1 && model.buffer_drained()))
      model.fail($sformatf("the buffer did not drain within %0d cycles (sb_empty %b)", limit, sb_empty));
  endtask

  // STORES
  function automatic void store_pair(longint line0, int chunk0, logic [15:0] mask0,
                                     longint line1, int chunk1, logic [15:0] mask1, int earliest);
    pair_t pair;
    use_line(line0);
    use_line(line1);
    pair.both = 1;
    pair.address0 = address_of(line0, chunk0);
    pair.mask0 = mask0;
    pair.data0 = '0;
    pair.address1 = address_of(line1, chunk1);
    pair.mask1 = mask1;
    pair.data1 = '0;
    pair.earliest = earliest;
    pair.fresh = 1;
    pairs.push_back(pair);
  endfunction

  function automatic void store_one(longint line, int chunk, logic [15:0] mask, int earliest);
    pair_t pair;
    use_line(line);
    pair.both = 0;
    pair.address0 = address_of(line, chunk);
    pair.mask0 = mask;
    pair.data0 = '0;
    pair.address1 = '0;
    pair.mask1 = '0;
    pair.data1 = '0;
    pair.earliest = earliest;
    pair.fresh = 1;
    pairs.push_back(pair);
  endfunction

  // a whole line as two pairs of 16-byte stores
  function automatic void store_line(longint line, int earliest);
    store_pair(line, 0, 16'hffff, line, 1, 16'hffff, earliest);
    store_pair(line, 2, 16'hffff, line, 3, 16'hffff, earliest);
  endfunction

  // LOADS
  function automatic void load(int pipe, longint line, int chunk, logic [15:0] mask, int earliest);
    load_t request;
    use_line(line);
    request.address = address_of(line, chunk);
    request.mask = mask;
    request.frame = frame_for(line);
    request.earliest = earliest;
    if (pipe == 0)
      loads0.push_back(request);
    else
      loads1.push_back(request);
  endfunction

  // SNOOPS AND GRANTS
  function automatic void snoop(longint line, int at);
    snoop_t request;
    request.at = at;
    request.line = line;
    snoops.push_back(request);
  endfunction

  function automatic void grant_by_hand(int at, int entry, bit generation, int frame);
    grant_t grant;
    grant.at = at;
    grant.entry = entry;
    grant.generation = generation;
    grant.frame = frame;
    manual_grants.push_back(grant);
  endfunction

  // the request that the L2 agent holds for a line, taken out of its hands
  task automatic take_over_request(longint line, output int entry, output bit generation, input int limit);
    int found = -1;
    int start = tb_cycle;
    entry = -1;
    generation = 0;
    while (found < 0 && tb_cycle < start + limit) begin
      foreach (requests[i])
        if (requests[i].line == line && found < 0)
          found = i;
      if (found < 0)
        @(negedge core_clk);
    end
    if (found < 0) begin
      model.fail($sformatf("no ownership request for line %h within %0d cycles", line, limit));
      return;
    end
    entry = requests[found].entry;
    generation = requests[found].generation;
    requests.delete(found);
  endtask

  // ARRAY CONTENTS
  task automatic prefill(longint line);
    int frame;
    use_line(line);
    frame = frame_for(line);
    push_fresh_fill(frame, 0, 0);
    push_fresh_fill(frame, 1, 0);
  endtask

  task automatic wait_fills(int limit);
    int start = tb_cycle;
    while (fills.size() > 0 && tb_cycle < start + limit)
      @(negedge core_clk);
    if (fills.size() > 0)
      model.fail($sformatf("bench: fill beats not accepted within %0d cycles", limit));
    wait_until(last_fill_cycle + 15);
  endtask

  task automatic evict_line(longint line);
    int frame = frame_for(line);
    push_eviction(frame, 0, 0);
    push_eviction(frame, 1, 0);
  endtask

  task automatic wait_evictions(int limit);
    int start = tb_cycle;
    while ((evictions.size() > 0 || evictions_answered < evictions_accepted) && tb_cycle < start + limit)
      @(negedge core_clk);
    if (evictions.size() > 0 || evictions_answered < evictions_accepted)
      model.fail($sformatf("bench: evictions not answered within %0d cycles", limit));
  endtask

  // REGISTERS
  task automatic ahb_access(bit write, logic [7:0] address, logic [31:0] value, logic [2:0] size,
                            output logic [31:0] result, output bit error);
    ahb_request_t request;
    request.id = ahb_issued++;
    request.write = write;
    request.other = 0;
    request.trans = 2'b10;
    request.address = address;
    request.value = value;
    request.size = size;
    ahb_queue.push_back(request);
    while (ahb_completed <= request.id)
      @(negedge fabric_clk);
    result = ahb_result[request.id];
    error = ahb_error[request.id];
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] result;
    bit error;
    ahb_access(1, address, value, 3'd2, result, error);
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] value);
    bit error;
    ahb_access(0, address, '0, 3'd2, value, error);
  endtask

  // queued without waiting, so that transfers follow back to back
  function automatic void ahb_post(bit write, logic [7:0] address, logic [31:0] value, logic [2:0] size, bit other, logic [1:0] trans);
    ahb_request_t request;
    request.id = ahb_issued++;
    request.write = write;
    request.other = other;
    request.trans = trans;
    request.address = address;
    request.value = value;
    request.size = size;
    ahb_queue.push_back(request);
  endfunction

  task automatic ahb_settle(int limit);
    while (ahb_completed < ahb_issued && limit > 0) begin
      @(negedge fabric_clk);
      limit--;
    end
    if (ahb_completed < ahb_issued)
      model.fail("bench: AHB transfers did not complete");
  endtask

  task automatic wait_configured(int limit);
    logic [31:0] status;
    ahb_read(8'h10, status);
    while (status[0] && limit > 0) begin
      ahb_read(8'h10, status);
      limit--;
    end
    if (status[0])
      model.fail("CFG_BUSY did not fall");
  endtask

  task automatic configure(int window, int low, int high);
    ahb_write(8'h08, 32'(window));
    ahb_write(8'h0C, {18'b0, 6'(high), 2'b0, 6'(low)});
    wait_configured(40);
  endtask

  task automatic snapshot_counters();
    ahb_write(8'h04, 32'h1);
    read_counters();
  endtask

  task automatic read_counters();
    logic [31:0] status;
    logic [31:0] value;
    int limit = 40;
    ahb_read(8'h10, status);
    while (status[1] && limit > 0) begin
      ahb_read(8'h10, status);
      limit--;
    end
    if (status[1])
      model.fail("SNAP_BUSY did not fall");
    for (int i = 0; i < 8; i++)
      ahb_read(8'(32 + 4 * i), value);
  endtask

  // one counter from a new snapshot
  task automatic snapshot_count(int number, output logic [31:0] value);
    ahb_write(8'h04, 32'h1);
    read_counters();
    ahb_read(8'(32 + 4 * number), value);
  endtask

  // Each status read is followed at once by a snapshot request, so a new snapshot starts in
  // the cycle after one is seen to end.
  task automatic snapshot_twice();
    ahb_write(8'h04, 32'h1);
    for (int i = 0; i < 12; i++) begin
      ahb_post(0, 8'h10, 32'd0, 3'd2, 0, 2'b10);
      ahb_post(1, 8'h04, 32'h1, 3'd2, 0, 2'b10);
    end
    ahb_settle(80);
    read_counters();
  endtask

  // RESETS
  // A power-on reset holds both ports low together for 32 core cycles with the L2 in reset.
  task automatic power_on();
    logic [31:0] identity;
    l2_in_reset = 1;
    reset_l2();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_cycles(32);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    l2_in_reset = 0;
    wait_cycles(8);
    ahb_read(8'h00, identity);
    if (identity[31:8] != 24'h1D5B04 || identity[7:0] < 8'd24 || identity[7:0] > 8'd48)
      model.fail($sformatf("ID register reads %h", identity));
    else begin
      entries = int'(identity[7:0]);
      model.set_entries(entries);
    end
    wait_configured(40);
  endtask

  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int length);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    wait_fabric(length);
    fabric_rst_n = 1'b1;
  endtask

  // END OF EVERY RUN
  // drain, read back every line, check the counters
  task automatic finish_test();
    int checked = 0;
    store_source = 0;
    load_source = 0;
    grants_held = 0;
    credits_held = 0;
    hold_lines_on = 0;
    wait_stores_sent(2000);
    wait_cycles(8);
    wait_empty(4000);
    wait_fills(200);
    wait_cycles(20);
    for (int id = model.line_total - 1; id >= 0 && checked < final_evictions; id--) begin
      int frame = model.line_frame[id];
      if (frame < 0 || model.frame_line[frame] != id)
        continue;
      if (model.line_head[id] >= 0)
        model.fail($sformatf("stores of line %h never reached the data array", model.line_address[id]));
      evict_line(model.line_address[id]);
      checked++;
    end
    wait_evictions(20 * checked + 100);
    wait_cycles(40);
    snapshot_counters();
    wait_cycles(4);
    model.report();
    $display("bench: %0d stores accepted, %0d loads sent, %0d ownership requests, %0d grants, %0d snoops, %0d fills, %0d evictions, %0d lines read back",
             stores_accepted, loads_sent, requests_seen, grants_sent, snoops_sent, fills_accepted, evictions_accepted, checked);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask
