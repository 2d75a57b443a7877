// Seeded store workload and L2 responder, recording every output of the block each cycle.
`timescale 1ns / 1ps

module compare_bench;

  localparam int START = 300;                  // aligned cycle of the first store
  localparam int STORE_CYCLES = 4000;
  localparam int CORE_CYCLES = 5000;
  localparam int POOL_LINES = 256;
  localparam longint POOL_BASE = 34'h0_3c00_0000;

  // CLOCKS AND RESETS
  real core_period = 1.071;
  real fabric_period = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(fabric_period / 2.0) fabric_clk = ~fabric_clk;

  // power-on reset, both ports low together for 14 fabric cycles (about 32 core cycles)
  initial begin
    repeat (14) @(negedge fabric_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  end

  // PORTS
  logic [15:0]  scan_out;
  logic         st0_valid = 1'b0;
  logic         st0_ready;
  logic [39:4]  st0_addr = '0;
  logic [15:0]  st0_mask = '0;
  logic [127:0] st0_data = '0;
  logic         st1_valid = 1'b0;
  logic         st1_ready;
  logic [39:4]  st1_addr = '0;
  logic [15:0]  st1_mask = '0;
  logic [127:0] st1_data = '0;
  logic         sb_empty;
  logic         ld0_req = 1'b0;
  logic [39:4]  ld0_addr = '0;
  logic [15:0]  ld0_mask = '0;
  logic [5:0]   ld0_set = '0;
  logic [2:0]   ld0_way = '0;
  logic         ld0_valid;
  logic         ld0_replay;
  logic [127:0] ld0_data;
  logic         ld1_req = 1'b0;
  logic [39:4]  ld1_addr = '0;
  logic [15:0]  ld1_mask = '0;
  logic [5:0]   ld1_set = '0;
  logic [2:0]   ld1_way = '0;
  logic         ld1_valid;
  logic         ld1_replay;
  logic [127:0] ld1_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [5:0]   fill_set = '0;
  logic [2:0]   fill_way = '0;
  logic         fill_beat = 1'b0;
  logic [255:0] fill_data = '0;
  logic         evict_valid = 1'b0;
  logic         evict_ready;
  logic [5:0]   evict_set = '0;
  logic [2:0]   evict_way = '0;
  logic         evict_beat = 1'b0;
  logic         evict_rvalid;
  logic [255:0] evict_rdata;
  logic         own_req_valid;
  logic [5:0]   own_req_entry;
  logic         own_req_gen;
  logic [39:6]  own_req_line;
  logic         own_credit = 1'b0;
  logic         own_grant_valid = 1'b0;
  logic [5:0]   own_grant_entry = '0;
  logic         own_grant_gen = 1'b0;
  logic [5:0]   own_grant_set = '0;
  logic [2:0]   own_grant_way = '0;
  logic         snp_valid = 1'b0;
  logic [39:6]  snp_line = '0;
  logic         snp_ack;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  l1d_store dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .*
  );

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_chunk();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Pool lines map onto distinct frames of the array.
  function automatic longint pool_line(int index);
    return POOL_BASE + longint'((index % POOL_LINES + POOL_LINES) % POOL_LINES);
  endfunction

  function automatic int frame_of(longint line);
    return int'(line[8:6]) * 64 + int'(line[5:0]);
  endfunction

  // ALIGNMENT
  int cycle = -1;
  int fabric_cycle = -1;
  int core_trace;
  int fabric_trace;

  initial begin
    int seed;
    string core_file;
    string fabric_file;
    seed = 1;
    core_file = "core_trace.txt";
    fabric_file = "fabric_trace.txt";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_trace=%s", core_file));
    void'($value$plusargs("fabric_trace=%s", fabric_file));
    random_state = 64'h2545_F491_4F6C_DD1D ^ longint'(seed);
    core_trace = $fopen(core_file, "w");
    fabric_trace = $fopen(fabric_file, "w");
  end

  // CORE OUTPUTS, FROM THE FIRST CYCLE WITH ST0_READY HIGH AFTER THE RELEASE
  // The count moves at the falling edge, so every step at a rising edge sees it settled. A ready
  // register can read high before the reset reaches it, so the count waits for the release.
  always @(negedge core_clk) begin
    if (cycle < 0 && core_rst_n && st0_ready === 1'b1)
      cycle = 0;
    else if (cycle >= 0)
      cycle++;
  end

  task automatic record_core();
    if (cycle >= 0)
      $fdisplay(core_trace, "%0d %b%b%b %b%b %h %b%b %h %b%b%b %h %b %h %b %h %b %h", cycle,
                st0_ready, st1_ready, sb_empty, ld0_valid, ld0_replay, ld0_data, ld1_valid,
                ld1_replay, ld1_data, fill_ready, evict_ready, evict_rvalid, evict_rdata,
                own_req_valid, own_req_entry, own_req_gen, own_req_line, snp_ack, scan_out);
  endtask

  // STORES
  // Two pairs fill a line. Now and then a pair is single, has a partial mask, or moves to
  // another line, so that merging, opening and the pair rules all occur.
  int stream_index = 0;
  int stream_chunk = 0;

  task automatic drive_stores();
    if (st0_valid && st0_ready === 1'b1) begin
      st0_valid <= 1'b0;
      st1_valid <= 1'b0;
    end
    if (cycle >= START && cycle < START + STORE_CYCLES && !(st0_valid && st0_ready !== 1'b1)) begin
      if (random_below(16) != 0) begin
        longint line = pool_line(stream_index);
        bit single = random_below(8) == 0;
        st0_valid <= 1'b1;
        st0_addr <= {line[33:0], 2'(stream_chunk)};
        st0_mask <= random_below(4) == 0 ? 16'(random_word()) | 16'h0001 : 16'hffff;
        st0_data <= random_chunk();
        st1_valid <= !single;
        st1_addr <= {line[33:0], 2'(stream_chunk + 1)};
        st1_mask <= random_below(4) == 0 ? 16'(random_word()) | 16'h0100 : 16'hffff;
        st1_data <= random_chunk();
        stream_chunk = (stream_chunk + 2) % 4;
        if (stream_chunk == 0 || random_below(12) == 0) begin
          stream_index += 1 + (random_below(10) == 0 ? random_below(5) : 0);
          stream_chunk = 0;
        end
      end
    end
  endtask

  // LOADS
  // Pipe 0 reads lines that may still be in the buffer, pipe 1 lines drained earlier.
  task automatic drive_loads();
    ld0_req <= 1'b0;
    ld1_req <= 1'b0;
    if (cycle >= START + 100 && cycle < START + STORE_CYCLES) begin
      if (random_below(3) != 0) begin
        longint line = pool_line(stream_index - random_below(12));
        ld0_req <= 1'b1;
        ld0_addr <= {line[33:0], 2'(random_below(4))};
        ld0_mask <= random_below(2) == 0 ? 16'hffff : 16'(random_word()) | 16'h0010;
        ld0_set <= 6'(frame_of(line) % 64);
        ld0_way <= 3'(frame_of(line) / 64);
      end
      if (random_below(3) != 0) begin
        longint line = pool_line(stream_index - 40 - random_below(60));
        ld1_req <= 1'b1;
        ld1_addr <= {line[33:0], 2'(random_below(4))};
        ld1_mask <= 16'(random_word()) | 16'h0001;
        ld1_set <= 6'(frame_of(line) % 64);
        ld1_way <= 3'(frame_of(line) / 64);
      end
    end
  endtask

  // L2 RESPONDER
  // A line is filled on its first request only, and the grant follows its two beats. A snoop
  // holds back grants for its line until it is acknowledged. Lines are kept by pool index.
  int request_entry [$];
  int request_generation [$];
  int request_index [$];
  int request_due [$];
  int credit_due [$];
  bit filled [POOL_LINES];
  int fills_waiting [POOL_LINES];
  bit snoop_pending [POOL_LINES];
  int snoop_queue [$];
  int fill_index [$];
  int fill_beats [$];

  function automatic int index_of(longint line);
    return int'(line - POOL_BASE) % POOL_LINES;
  endfunction

  function automatic bit requested(int index);
    for (int i = 0; i < request_index.size(); i++)
      if (request_index[i] == index)
        return 1;
    return 0;
  endfunction

  task automatic drive_link();
    int index;
    int due;
    int position;
    bit sent;

    if (cycle >= 0 && own_req_valid === 1'b1) begin
      index = index_of(longint'(own_req_line));
      request_entry.push_back(int'(own_req_entry));
      request_generation.push_back(int'(own_req_gen));
      request_index.push_back(index);
      request_due.push_back(cycle + 2 + random_below(6));
      due = cycle + 3 + random_below(4);
      position = credit_due.size();
      while (position > 0 && credit_due[position - 1] > due)
        position--;
      credit_due.insert(position, due);
      if (!filled[index]) begin
        filled[index] = 1;
        fills_waiting[index] = 2;
        fill_index.push_back(index);
        fill_beats.push_back(0);
        fill_index.push_back(index);
        fill_beats.push_back(1);
      end
    end

    if (snp_ack === 1'b1 && snoop_queue.size() > 0)
      snoop_pending[snoop_queue.pop_front()] = 0;

    own_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      own_credit <= 1'b1;
      void'(credit_due.pop_front());
    end

    sent = 0;
    own_grant_valid <= 1'b0;
    for (int i = 0; i < request_index.size() && !sent; i++) begin
      index = request_index[i];
      if (request_due[i] <= cycle && fills_waiting[index] == 0 && !snoop_pending[index]) begin
        own_grant_valid <= 1'b1;
        own_grant_entry <= 6'(request_entry[i]);
        own_grant_gen <= 1'(request_generation[i]);
        own_grant_set <= 6'(frame_of(pool_line(index)) % 64);
        own_grant_way <= 3'(frame_of(pool_line(index)) / 64);
        request_entry.delete(i);
        request_generation.delete(i);
        request_index.delete(i);
        request_due.delete(i);
        sent = 1;
      end
    end

    // a rare snoop of a granted line with no request out
    snp_valid <= 1'b0;
    if (cycle >= START && random_below(64) == 0) begin
      index = index_of(pool_line(stream_index - random_below(24)));
      if (filled[index] && fills_waiting[index] == 0 && !requested(index) && !snoop_pending[index]) begin
        snp_valid <= 1'b1;
        snp_line <= pool_line(index);
        snoop_pending[index] = 1;
        snoop_queue.push_back(index);
      end
    end
  endtask

  // FILL AND EVICTION
  task automatic drive_array();
    if (fill_valid && fill_ready === 1'b1) begin
      fills_waiting[fill_index[0]]--;
      void'(fill_index.pop_front());
      void'(fill_beats.pop_front());
      fill_valid <= 1'b0;
    end else if (!fill_valid && fill_index.size() > 0) begin
      fill_valid <= 1'b1;
      fill_set <= 6'(frame_of(pool_line(fill_index[0])) % 64);
      fill_way <= 3'(frame_of(pool_line(fill_index[0])) / 64);
      fill_beat <= 1'(fill_beats[0]);
      fill_data <= {random_chunk(), random_chunk()};
    end

    if (evict_valid && evict_ready === 1'b1)
      evict_valid <= 1'b0;
    else if (!evict_valid && cycle >= START && random_below(32) == 0) begin
      longint line = pool_line(stream_index - 100 - random_below(100));
      evict_valid <= 1'b1;
      evict_set <= 6'(frame_of(line) % 64);
      evict_way <= 3'(frame_of(line) / 64);
      evict_beat <= 1'(random_word());
    end
  endtask

  bit fabric_done = 0;

  // CORE STEPS
  // One block draws every random number, so both revisions see one sequence.
  always @(posedge core_clk) begin
    record_core();
    drive_stores();
    drive_loads();
    drive_link();
    drive_array();
    if (cycle == CORE_CYCLES) begin
      wait (fabric_done);
      $fclose(core_trace);
      $fclose(fabric_trace);
      $display("COMPARE RUN DONE: %0d core and %0d fabric cycles recorded", cycle + 1, fabric_cycle + 1);
      $finish;
    end
  end

  // FABRIC OUTPUTS, FROM THE FIRST CYCLE WITH AHB_HREADYOUT HIGH AFTER THE RELEASE
  // The configuration is written long before the first store. The snapshot and the counter
  // reads come after the last core cycle of the run, so no transfer depends on the phase
  // between the clocks.
  localparam int SNAPSHOT_AT = int'(real'(CORE_CYCLES + 100) * 1.071 / 2.5);

  bit [31:0] ahb_data_phase = '0;
  bit data_phase = 0;

  task automatic ahb_address(bit write, logic [7:0] address, logic [31:0] value);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    ahb_data_phase = value;
    data_phase = 1;
  endtask

  always @(negedge fabric_clk) begin
    if (fabric_cycle < 0 && fabric_rst_n && ahb_hreadyout === 1'b1)
      fabric_cycle = 0;
    else if (fabric_cycle >= 0)
      fabric_cycle++;
  end

  always @(posedge fabric_clk) begin
    int offset;
    if (fabric_cycle >= 0)
      $fdisplay(fabric_trace, "%0d %b%b %h", fabric_cycle, ahb_hreadyout, ahb_hresp, ahb_hrdata);

    ahb_hwdata <= data_phase ? ahb_data_phase : 32'h0;
    data_phase = 0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    offset = fabric_cycle - SNAPSHOT_AT;
    if (fabric_cycle == 2)
      ahb_address(1, 8'h08, 32'd12);
    else if (fabric_cycle == 4)
      ahb_address(1, 8'h0C, 32'h0000_1E0A);
    else if (offset == 0)
      ahb_address(1, 8'h04, 32'd1);
    else if (offset == 80)
      ahb_address(0, 8'h10, 32'h0);
    else if (offset >= 82 && offset < 98 && offset % 2 == 0)
      ahb_address(0, 8'h20 + 8'(2 * (offset - 82)), 32'h0);
    else if (offset == 100)
      fabric_done = 1;
  end

endmodule
