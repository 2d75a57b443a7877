// Port drivers, the L2 agent and the fabric master of the testbench.

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_chunk();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [255:0] random_beat();
    return {random_chunk(), random_chunk()};
  endfunction

  function automatic logic [15:0] random_mask();
    logic [15:0] mask = 16'(random_word());
    return mask == '0 ? 16'h0001 : mask;
  endfunction

  // WHERE THE L2 PUTS EACH LINE
  int frame_override [longint];

  function automatic int frame_for(longint line);
    if (frame_override.exists(line))
      return frame_override[line];
    return int'(line[8:6]) * 64 + int'(line[5:0]);
  endfunction

  // Lines are bound at the next rising edge, before any port carries them. Queuing keeps
  // the steps small, because Verilator copies a function into every caller.
  longint bind_queue [$];

  function automatic void use_line(longint line);
    bind_queue.push_back(line);
  endfunction

  function automatic void bind_lines();
    while (bind_queue.size() > 0) begin
      longint line = bind_queue.pop_front();
      model.bind_line(line, frame_for(line));
    end
  endfunction

  function automatic logic [35:0] address_of(longint line, int chunk);
    return {line[33:0], 2'(chunk)};
  endfunction

  // TIME
  int tb_cycle = 0;
  int fabric_tb_cycle = 0;
  int watchdog = 60000;

  // LOADS AND STORES
  typedef struct {
    logic [35:0] address;
    logic [15:0] mask;
    int          frame;
    int          earliest;
  } load_t;

  typedef struct {
    bit           both;
    logic [35:0]  address0;
    logic [15:0]  mask0;
    logic [127:0] data0;
    logic [35:0]  address1;
    logic [15:0]  mask1;
    logic [127:0] data1;
    int           earliest;
    bit           fresh;
  } pair_t;

  pair_t pairs [$];
  int store_source = 0;
  int stores_accepted = 0;
  int pairs_accepted = 0;
  int last_pair_cycle = -1;
  int window_start = NEVER;
  int window_end = NEVER;
  int window_stores = 0;

  // loads that follow each accepted pair at chosen distances
  bit probe_on = 0;
  logic [4:1] probe_offsets = 4'b0100;

  function automatic void probe_pair(pair_t pair, int accepted);
    load_t request;
    for (int k = 1; k <= 4; k++) begin
      if (!probe_offsets[k])
        continue;
      request.address = pair.address0;
      request.mask = 16'hffff;
      request.frame = frame_for(longint'(pair.address0[35:2]));
      request.earliest = accepted + k;
      loads0.push_back(request);
      if (!pair.both)
        continue;
      request.address = pair.address1;
      request.frame = frame_for(longint'(pair.address1[35:2]));
      loads1.push_back(request);
    end
  endfunction

  task automatic drive_stores();
    if (st0_valid && st0_ready) begin
      if (probe_on && pairs.size() > 0)
        probe_pair(pairs[0], tb_cycle - 1);
      stores_accepted += st1_valid ? 2 : 1;
      pairs_accepted++;
      last_pair_cycle = tb_cycle - 1;
      if (tb_cycle - 1 >= window_start && tb_cycle - 1 < window_end)
        window_stores += st1_valid ? 2 : 1;
      if (pairs.size() > 0)
        void'(pairs.pop_front());
    end
    if (pairs.size() == 0 && store_source != 0)
      next_pair();
    if (pairs.size() > 0 && pairs[0].earliest <= tb_cycle) begin
      if (pairs[0].fresh) begin
        pairs[0].data0 = random_chunk();
        pairs[0].data1 = random_chunk();
        pairs[0].fresh = 0;
      end
      st0_valid <= 1'b1;
      st0_addr <= pairs[0].address0;
      st0_mask <= pairs[0].mask0;
      st0_data <= pairs[0].data0;
      st1_valid <= pairs[0].both;
      st1_addr <= pairs[0].both ? pairs[0].address1 : 36'(random_chunk());
      st1_mask <= pairs[0].both ? pairs[0].mask1 : 16'(random_word());
      st1_data <= pairs[0].both ? pairs[0].data1 : random_chunk();
    end else begin
      st0_valid <= 1'b0;
      st1_valid <= 1'b0;
      st0_addr <= 36'(random_chunk());
      st1_addr <= 36'(random_chunk());
      st0_mask <= 16'(random_word());
      st1_mask <= 16'(random_word());
      st0_data <= random_chunk();
      st1_data <= random_chunk();
    end
  endtask

  // LOADS
  load_t loads0 [$];
  load_t loads1 [$];
  int load_source = 0;
  int loads_sent = 0;

  task automatic drive_loads();
    load_t request;
    bit have;
    have = 0;
    if (loads0.size() > 0 && loads0[0].earliest <= tb_cycle) begin
      request = loads0.pop_front();
      have = 1;
    end else if (load_source != 0)
      have = next_load(0, request);
    if (have) begin
      ld0_req <= 1'b1;
      ld0_addr <= request.address;
      ld0_mask <= request.mask;
      ld0_set <= 6'(request.frame % 64);
      ld0_way <= 3'(request.frame / 64);
      loads_sent++;
    end else begin
      ld0_req <= 1'b0;
      ld0_addr <= 36'(random_chunk());
      ld0_mask <= 16'(random_word());
      ld0_set <= 6'(random_word());
      ld0_way <= 3'(random_word());
    end
    have = 0;
    if (loads1.size() > 0 && loads1[0].earliest <= tb_cycle) begin
      request = loads1.pop_front();
      have = 1;
    end else if (load_source != 0)
      have = next_load(1, request);
    if (have) begin
      ld1_req <= 1'b1;
      ld1_addr <= request.address;
      ld1_mask <= request.mask;
      ld1_set <= 6'(request.frame % 64);
      ld1_way <= 3'(request.frame / 64);
      loads_sent++;
    end else begin
      ld1_req <= 1'b0;
      ld1_addr <= 36'(random_chunk());
      ld1_mask <= 16'(random_word());
      ld1_set <= 6'(random_word());
      ld1_way <= 3'(random_word());
    end
  endtask

  // L2 AGENT
  typedef struct {
    int     tag;
    int     entry;
    bit     generation;
    longint line;
    int     at;
    int     due;
    int     fills_waiting;
  } request_t;

  typedef struct {
    int  at;
    int  entry;
    bit  generation;
    int  frame;
  } grant_t;

  typedef struct {
    int     at;
    longint line;
  } snoop_t;

  request_t requests [$];
  grant_t manual_grants [$];
  snoop_t snoops [$];
  int credit_due [$];
  int request_tags = 0;
  int requests_seen = 0;
  int grants_sent = 0;
  int credits_sent = 0;
  int snoops_sent = 0;
  int acks_seen = 0;
  int grant_delay = 2;
  int grant_jitter = 0;
  int grant_after_fill = 0;
  int credit_delay = 3;
  int credit_jitter = 0;
  bit grants_held = 0;
  bit credits_held = 0;
  bit fill_on_request = 0;
  bit l2_in_reset = 1;
  bit hold_lines_on = 0;
  bit hold_line [longint];

  function automatic void add_credit(int at);
    int position = credit_due.size();
    while (position > 0 && credit_due[position - 1] > at)
      position--;
    credit_due.insert(position, at);
  endfunction

  function automatic void take_request(int entry, bit generation, longint line, int at);
    request_t request;
    int frame = frame_for(line);
    request.tag = request_tags++;
    request.entry = entry;
    request.generation = generation;
    request.line = line;
    request.at = at;
    request.fills_waiting = 0;
    request.due = at + grant_delay + random_below(grant_jitter + 1);
    use_line(line);
    add_credit(at + credit_delay + random_below(credit_jitter + 1));
    if (fill_on_request && model.fill_safe(line)) begin
      for (int beat = 0; beat < 2; beat++) begin
        push_fill(frame, beat, model.frame_beat(frame, beat), 0, request.tag);
        fills[fills.size() - 1].fresh = !model.frame_beat_known(frame, beat);
      end
      request.fills_waiting = 2;
      request.due = NEVER;
    end
    requests.push_back(request);
    requests_seen++;
  endfunction

  function automatic bit grant_blocked(request_t request);
    if (grants_held)
      return 1;
    if (hold_lines_on && hold_line.exists(request.line))
      return 1;
    return 0;
  endfunction

  task automatic drive_link();
    bit sent;
    if (own_req_valid === 1'b1 && !l2_in_reset)
      take_request(int'(own_req_entry), own_req_gen, longint'(own_req_line), tb_cycle - 1);
    if (snp_ack === 1'b1)
      acks_seen++;

    if (!credits_held && credit_due.size() > 0 && credit_due[0] <= tb_cycle) begin
      own_credit <= 1'b1;
      void'(credit_due.pop_front());
      credits_sent++;
    end else
      own_credit <= 1'b0;

    sent = 0;
    if (manual_grants.size() > 0 && manual_grants[0].at <= tb_cycle) begin
      own_grant_valid <= 1'b1;
      own_grant_entry <= 6'(manual_grants[0].entry);
      own_grant_gen <= manual_grants[0].generation;
      own_grant_set <= 6'(manual_grants[0].frame % 64);
      own_grant_way <= 3'(manual_grants[0].frame / 64);
      void'(manual_grants.pop_front());
      sent = 1;
    end else
      for (int i = 0; i < requests.size(); i++)
        if (requests[i].due <= tb_cycle && !grant_blocked(requests[i])) begin
          own_grant_valid <= 1'b1;
          own_grant_entry <= 6'(requests[i].entry);
          own_grant_gen <= requests[i].generation;
          own_grant_set <= 6'(frame_for(requests[i].line) % 64);
          own_grant_way <= 3'(frame_for(requests[i].line) / 64);
          requests.delete(i);
          sent = 1;
          break;
        end
    if (sent)
      grants_sent++;
    else begin
      own_grant_valid <= 1'b0;
      own_grant_entry <= 6'(random_word());
      own_grant_gen <= 1'(random_word());
      own_grant_set <= 6'(random_word());
      own_grant_way <= 3'(random_word());
    end

    if (snoops.size() > 0 && snoops[0].at <= tb_cycle) begin
      snp_valid <= 1'b1;
      snp_line <= snoops[0].line[33:0];
      void'(snoops.pop_front());
      snoops_sent++;
    end else begin
      snp_valid <= 1'b0;
      snp_line <= 34'(random_chunk());
    end
  endtask

  // A reset of the L2 drops every request and credit that it holds.
  function automatic void reset_l2();
    requests.delete();
    manual_grants.delete();
    credit_due.delete();
    snoops.delete();
  endfunction

  // CREDIT BOUND AT THE PORTS
  // Requests sampled up to an edge, less the credits sampled before it, counted since the L2
  // left reset. A request in the cycle of a returning credit cannot have used that credit.
  int port_requests = 0;
  int port_credits = 0;
  int port_excess = 4;
  int port_full_cycles = 0;       // cycles with four requests outstanding

  always @(posedge core_clk) begin
    if (l2_in_reset) begin
      port_requests = 0;
      port_credits = 0;
      port_excess = 4;
    end else begin
      if (own_req_valid === 1'b1)
        port_requests++;
      if (port_requests - port_credits > port_excess) begin
        port_excess = port_requests - port_credits;
        model.fail($sformatf("%0d ownership requests outstanding at the ports (%0d sent, %0d credits returned)",
                             port_excess, port_requests, port_credits));
      end
      if (port_requests - port_credits == 4)
        port_full_cycles++;
      if (own_credit === 1'b1)
        port_credits++;
    end
  end

  // OVERLAP OF THE TWO RESETS
  // the longest run of core edges with both ports sampled low since the last clear
  int both_low_run = 0;
  int both_low_longest = 0;

  always @(posedge core_clk) begin
    both_low_run = !core_rst_n && !fabric_rst_n ? both_low_run + 1 : 0;
    if (both_low_run > both_low_longest)
      both_low_longest = both_low_run;
  end

  // FILL AND EVICTION
  typedef struct {
    int           frame;
    int           beat;
    logic [255:0] data;
    int           earliest;
    int           tag;
    bit           fresh;
  } fill_t;

  typedef struct {
    int frame;
    int beat;
    int earliest;
  } evict_t;

  fill_t fills [$];
  evict_t evictions [$];
  int fills_accepted = 0;
  int last_fill_cycle = -NEVER;
  int evictions_accepted = 0;
  int evictions_answered = 0;

  function automatic void push_fill(int frame, int beat, logic [255:0] data, int earliest, int tag);
    fill_t fill;
    fill.frame = frame;
    fill.beat = beat;
    fill.data = data;
    fill.earliest = earliest;
    fill.tag = tag;
    fill.fresh = 0;
    fills.push_back(fill);
  endfunction

  // a beat of new data, drawn when it is first offered
  function automatic void push_fresh_fill(int frame, int beat, int earliest);
    fill_t fill;
    fill.frame = frame;
    fill.beat = beat;
    fill.data = '0;
    fill.earliest = earliest;
    fill.tag = -1;
    fill.fresh = 1;
    fills.push_back(fill);
  endfunction

  function automatic void push_eviction(int frame, int beat, int earliest);
    evict_t eviction;
    eviction.frame = frame;
    eviction.beat = beat;
    eviction.earliest = earliest;
    evictions.push_back(eviction);
  endfunction

  function automatic void fill_taken(fill_t fill);
    fills_accepted++;
    last_fill_cycle = tb_cycle - 1;
    if (fill.tag < 0)
      return;
    foreach (requests[i])
      if (requests[i].tag == fill.tag) begin
        requests[i].fills_waiting--;
        if (requests[i].fills_waiting == 0)
          requests[i].due = tb_cycle + grant_after_fill;
      end
  endfunction

  task automatic drive_fill();
    if (fill_valid && fill_ready && fills.size() > 0) begin
      fill_taken(fills[0]);
      void'(fills.pop_front());
    end
    if (fills.size() > 0 && fills[0].earliest <= tb_cycle) begin
      if (fills[0].fresh) begin
        fills[0].data = random_beat();
        fills[0].fresh = 0;
      end
      fill_valid <= 1'b1;
      fill_set <= 6'(fills[0].frame % 64);
      fill_way <= 3'(fills[0].frame / 64);
      fill_beat <= 1'(fills[0].beat);
      fill_data <= fills[0].data;
    end else begin
      fill_valid <= 1'b0;
      fill_set <= 6'(random_word());
      fill_way <= 3'(random_word());
      fill_beat <= 1'(random_word());
      fill_data <= random_beat();
    end
  endtask

  task automatic drive_evict();
    if (evict_rvalid === 1'b1)
      evictions_answered++;
    if (evict_valid && evict_ready && evictions.size() > 0) begin
      evictions_accepted++;
      void'(evictions.pop_front());
    end
    if (evictions.size() > 0 && evictions[0].earliest <= tb_cycle) begin
      evict_valid <= 1'b1;
      evict_set <= 6'(evictions[0].frame % 64);
      evict_way <= 3'(evictions[0].frame / 64);
      evict_beat <= 1'(evictions[0].beat);
    end else begin
      evict_valid <= 1'b0;
      evict_set <= 6'(random_word());
      evict_way <= 3'(random_word());
      evict_beat <= 1'(random_word());
    end
  endtask

  // CORE CLOCK DRIVERS
  always @(posedge core_clk) begin
    tb_cycle++;
    bind_lines();
    if (tb_cycle >= watchdog) begin
      $display("BENCH FAIL watchdog: the run did not finish within %0d core cycles", watchdog);
      $finish;
    end
    drive_stores();
    drive_loads();
    drive_link();
    drive_fill();
    drive_evict();
  end

  // FABRIC MASTER
  typedef struct {
    int          id;
    bit          write;
    bit          other;
    logic [1:0]  trans;
    logic [7:0]  address;
    logic [31:0] value;
    logic [2:0]  size;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t ahb_address_request;
  ahb_request_t ahb_data_request;
  bit ahb_address_active = 0;
  bit ahb_data_active = 0;
  int ahb_issued = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_result [int];
  bit ahb_error [int];
  int ahb_done_edge [int];
  bit ahb_through_reset = 0;      // a master outside the fabric reset, which waits on hready alone

  function automatic bit real_transfer(ahb_request_t request);
    return !request.other && request.trans[1];
  endfunction

  always @(posedge fabric_clk) begin
    fabric_tb_cycle++;
    if (!fabric_rst_n && !ahb_through_reset) begin
      // a transfer cut by the reset ends without data
      if (ahb_address_active) begin
        ahb_result[ahb_address_request.id] = '0;
        ahb_error[ahb_address_request.id] = 1;
        ahb_completed++;
      end
      if (ahb_data_active) begin
        ahb_result[ahb_data_request.id] = '0;
        ahb_error[ahb_data_request.id] = 1;
        ahb_completed++;
      end
      ahb_address_active = 0;
      ahb_data_active = 0;
    end else if (ahb_hready) begin
      if (ahb_data_active) begin
        ahb_result[ahb_data_request.id] = ahb_hrdata;
        ahb_error[ahb_data_request.id] = ahb_hresp;
        ahb_done_edge[ahb_data_request.id] = fabric_tb_cycle;
        ahb_completed++;
        ahb_data_active = 0;
      end
      if (ahb_address_active) begin
        ahb_address_active = 0;
        if (real_transfer(ahb_address_request)) begin
          ahb_data_active = 1;
          ahb_data_request = ahb_address_request;
          ahb_hwdata <= ahb_address_request.value;
        end else begin
          ahb_result[ahb_address_request.id] = '0;
          ahb_error[ahb_address_request.id] = 0;
          ahb_completed++;
        end
      end
    end
    if (!ahb_address_active && ahb_queue.size() > 0 && (fabric_rst_n || ahb_through_reset)
        && !(ahb_data_active && ahb_data_request.size != 3'd2)) begin
      ahb_address_request = ahb_queue.pop_front();
      ahb_address_active = 1;
      ahb_hsel <= !ahb_address_request.other;
      ahb_htrans <= ahb_address_request.trans;
      ahb_haddr <= ahb_address_request.address;
      ahb_hwrite <= ahb_address_request.write;
      ahb_hsize <= ahb_address_request.size;
    end else if (!ahb_address_active) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 8'(random_word());
      ahb_hwrite <= 1'(random_word());
      ahb_hsize <= 3'd2;
    end
    if (!ahb_data_active)
      ahb_hwdata <= random_word();
  end
