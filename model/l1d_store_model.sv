// Reference model of l1d_store that checks every port against the interface specification.
module l1d_store_model #(
  parameter int ENTRIES = 32
) (
  input logic               core_clk,
  input logic               core_rst_n,
  input logic               fabric_clk,
  input logic               fabric_rst_n,
  input logic               test_mode,

  // STORES
  input logic [1:0]         store_valid,
  input logic [1:0]         store_ready,
  input logic [1:0][35:0]   store_address,
  input logic [1:0][15:0]   store_mask,
  input logic [1:0][127:0]  store_data,
  input logic               sb_empty,

  // LOAD PIPES
  input logic [1:0]         load_request,
  input logic [1:0][35:0]   load_address,
  input logic [1:0][15:0]   load_mask,
  input logic [1:0][5:0]    load_set,
  input logic [1:0][2:0]    load_way,
  input logic [1:0]         load_valid,
  input logic [1:0]         load_replay,
  input logic [1:0][127:0]  load_data,

  // FILL AND EVICTION
  input logic               fill_valid,
  input logic               fill_ready,
  input logic [5:0]         fill_set,
  input logic [2:0]         fill_way,
  input logic               fill_beat,
  input logic [255:0]       fill_data,
  input logic               evict_valid,
  input logic               evict_ready,
  input logic [5:0]         evict_set,
  input logic [2:0]         evict_way,
  input logic               evict_beat,
  input logic               evict_rvalid,
  input logic [255:0]       evict_rdata,

  // OWNERSHIP AND SNOOPS
  input logic               own_req_valid,
  input logic [5:0]         own_req_entry,
  input logic               own_req_gen,
  input logic [33:0]        own_req_line,
  input logic               own_credit,
  input logic               own_grant_valid,
  input logic [5:0]         own_grant_entry,
  input logic               own_grant_gen,
  input logic [5:0]         own_grant_set,
  input logic [2:0]         own_grant_way,
  input logic               snp_valid,
  input logic [33:0]        snp_line,
  input logic               snp_ack,

  // AHB-LITE
  input logic               ahb_hsel,
  input logic [7:0]         ahb_haddr,
  input logic [1:0]         ahb_htrans,
  input logic               ahb_hwrite,
  input logic [2:0]         ahb_hsize,
  input logic [31:0]        ahb_hwdata,
  input logic               ahb_hready,
  input logic               ahb_hreadyout,
  input logic               ahb_hresp,
  input logic [31:0]        ahb_hrdata
);

  // LIMITS OF THE SPECIFICATION
  localparam int OWN_CREDITS = 4;
  localparam int ACK_LATENCY = 2;
  localparam int LOAD_LATENCY = 5;
  localparam int FILL_BOUND = 12;
  localparam int EVICT_BOUND = 16;
  localparam int STARVATION = 8;
  localparam int WINDOW_RESET = 8;
  localparam int REQUEST_LATENCY = 12;
  localparam int HANDSHAKE_BOUND = 64;
  localparam int PORT_PATIENCE = 24;
  localparam int LINK_SLOTS = 64;

  // RECORD SIZES
  localparam int STORE_SLOTS = 65536;
  localparam int LINE_SLOTS = 8192;
  localparam int ENTRY_SLOTS = 1024;
  localparam int FRAMES = 512;
  localparam int EVENT_SLOTS = 16384;
  localparam int BEAT_SLOTS = 16;
  localparam int EVICT_SLOTS = 16;
  localparam int NEVER = 32'h3fff_ffff;

  typedef enum int {IDLE, REQUESTED, OWNED, DRAINED, CLEARED} entry_state_t;
  typedef enum int {NO_LOAD, TAKEN, IGNORED, DROPPED} load_state_t;
  typedef enum int {NO_PHASE, READ_PHASE, WRITE_PHASE, ERROR_FIRST, ERROR_SECOND} ahb_phase_t;

  // SIZE OF THE DESIGN, FROM ITS ID REGISTER
  int entries = ENTRIES;
  bit entries_known = 1'b0;       // learned from the first ID read

  // TIME AND RESULTS
  int cycle = 0;
  int fabric_cycle = 0;
  int errors = 0;
  int loads_valid = 0;
  int loads_exact = 0;
  int loads_replayed = 0;
  int loads_unchecked = 0;
  int loads_early = 0;
  int grants_dropped = 0;
  int evictions_checked = 0;
  int loose_count = 0;
  bit loose = 0;
  bit verbose = 0;

  // CORE RESET
  bit core_low = 0;
  int core_low_since = 0;
  int core_release = NEVER;
  int core_enter = 3;             // first low sample to the reset in the registers
  int core_leave = 4;             // first high sample to the first transfer taken
  bit core_seen_reset = 0;
  int core_resets = 0;

  // LINK STATE
  logic [19:0] link_samples = '0;  // both ports sampled low, bit n from n edges ago
  bit link_low = 0;
  bit link_seen_reset = 0;
  int link_enter = NEVER;
  int link_leave = NEVER;
  int outstanding = 0;
  int owed_credits = 0;
  int credits_since_reset = 0;
  int ungranted_entry [LINK_SLOTS];
  bit ungranted_generation [LINK_SLOTS];
  bit ungranted_old [LINK_SLOTS];
  int ungranted_count = 0;
  int old_grants_due = 0;
  bit grant_stale = 0;
  bit generation_known = 0;
  bit generation = 0;
  int snoop_sampled [4];
  bit grant_waiting = 0;
  int grant_entry;
  bit grant_generation;
  int grant_frame;
  bit snoop_waiting = 0;
  longint snoop_line_waiting;
  int request_stall = 0;

  // STORES
  longint store_line [STORE_SLOTS];
  int store_line_id [STORE_SLOTS];
  int store_chunk [STORE_SLOTS];
  logic [15:0] store_mask_of [STORE_SLOTS];
  logic [127:0] store_data_of [STORE_SLOTS];
  int store_accept [STORE_SLOTS];
  int store_split [STORE_SLOTS];
  int store_entry [STORE_SLOTS];
  int store_next [STORE_SLOTS];
  int store_count = 0;
  int placed_count = 0;
  int visible_count = 0;
  int last_handshake = -NEVER;
  int stores_accepted = 0;

  // LINES
  int line_id_of [longint];
  int line_total = 0;
  longint line_address [LINE_SLOTS];
  int line_frame [LINE_SLOTS];
  int line_head [LINE_SLOTS];
  int line_tail [LINE_SLOTS];
  logic [511:0] line_current [LINE_SLOTS];
  logic [63:0] line_current_known [LINE_SLOTS];
  logic [511:0] line_visible [LINE_SLOTS];
  logic [63:0] line_visible_known [LINE_SLOTS];

  // DATA ARRAY, AS SURELY WRITTEN
  int frame_line [FRAMES];
  logic [511:0] frame_data [FRAMES];
  logic [63:0] frame_known [FRAMES];

  // A core reset can cut drain writes, and the frame then holds the line as drained up to
  // one of them. Image 0 is the old line, image k has the first k drains merged.
  localparam int IMAGES = 4;
  bit frame_open [FRAMES];
  int frame_reset [FRAMES];            // core reset that last cut the frame
  int frame_chosen [FRAMES];           // image that settled the frame
  int frame_images [FRAMES];
  logic [IMAGES-1:0] frame_alive [FRAMES];
  logic [511:0] frame_image [FRAMES][IMAGES];
  logic [63:0] frame_image_known [FRAMES][IMAGES];

  // FILL AND EVICTION BEATS
  int beat_total = 0;
  bit beat_fill [BEAT_SLOTS];
  int beat_frame [BEAT_SLOTS];
  int beat_half [BEAT_SLOTS];
  int beat_index [BEAT_SLOTS];
  int beat_accept [BEAT_SLOTS];
  int beat_done_min [BEAT_SLOTS];
  int beat_until [BEAT_SLOTS];
  bit fill_held = 0;
  int fill_slot = 0;
  int fill_offered_since = NEVER;
  int evict_offered_since = NEVER;
  int evict_first = 0;
  int evict_last = 0;
  int evict_beat_slot [EVICT_SLOTS];
  int evict_frame [EVICT_SLOTS];
  int evict_half [EVICT_SLOTS];
  int evict_accept [EVICT_SLOTS];
  int evict_deadline [EVICT_SLOTS];
  logic [255:0] evict_base [EVICT_SLOTS];
  logic [31:0] evict_known [EVICT_SLOTS];
  int evict_start [EVICT_SLOTS];
  bit evict_open [EVICT_SLOTS];
  int evict_reset [EVICT_SLOTS];
  int evict_images [EVICT_SLOTS];
  logic [255:0] evict_image [EVICT_SLOTS][IMAGES];
  logic [31:0] evict_image_known [EVICT_SLOTS][IMAGES];
  int evict_ignore_until = -NEVER;

  // ENTRIES
  int entry_alloc = 0;
  int entry_head = 0;
  bit index_known = 0;
  int index_offset = 0;
  entry_state_t entry_state [ENTRY_SLOTS];
  longint entry_line [ENTRY_SLOTS];
  int entry_line_id [ENTRY_SLOTS];
  int entry_frame [ENTRY_SLOTS];
  int entry_first [ENTRY_SLOTS];
  int entry_open_min [ENTRY_SLOTS];
  int entry_open_max [ENTRY_SLOTS];
  int entry_last_accept [ENTRY_SLOTS];
  logic [63:0] entry_mask [ENTRY_SLOTS];
  bit entry_generation [ENTRY_SLOTS];
  int entry_idle_since [ENTRY_SLOTS];
  int entry_own_min [ENTRY_SLOTS];
  int entry_own_max [ENTRY_SLOTS];
  int entry_claim_min [ENTRY_SLOTS];
  int entry_claim_max [ENTRY_SLOTS];
  bit entry_claim_fixed [ENTRY_SLOTS];
  bit entry_claim_exact [ENTRY_SLOTS];
  bit entry_cancel [ENTRY_SLOTS];
  logic [63:0] entry_excluded [ENTRY_SLOTS];
  bit entry_settled [ENTRY_SLOTS];
  int entry_beat_wait [ENTRY_SLOTS];   // accept cycle of the held beat that a grant waits for
  int cancelled_min [8];
  int cancelled_max [8];
  int cancelled_half [8];
  int cancelled_total = 0;
  int drain_last_min = -NEVER;
  int drain_last_max = -NEVER;
  int drains_total = 0;

  // LOADS IN FLIGHT, BY REQUEST CYCLE MODULO 8
  load_state_t load_state [8][2];
  longint load_line [8][2];
  int load_line_id [8][2];
  int load_frame [8][2];
  int load_chunk [8][2];
  logic [15:0] load_bytes [8][2];
  logic [127:0] load_visible [8][2];
  logic [15:0] load_visible_known [8][2];
  int load_pending [8][2][4];
  int load_pending_count [8][2];
  bit load_unchecked [8][2];
  int load_match_sure [8][2];
  int load_match_possible [8][2];
  int load_match_entry [8][2];
  bit load_exact [8][2];
  logic [127:0] load_expect [8][2];
  logic [15:0] load_expect_known [8][2];
  logic [127:0] load_array [8][2];
  logic [15:0] load_array_known [8][2];
  int load_history [8][2][16];
  int load_history_count [8][2];
  bit load_history_over [8][2];

  // CONFIGURATION IN THE CORE DOMAIN, AS A RANGE WHILE A HANDSHAKE IS OPEN
  int register_window = WINDOW_RESET;
  int register_low = 8;
  int register_high = 24;
  int window_min = WINDOW_RESET;
  int window_max = WINDOW_RESET;
  int low_min = 8;
  int low_max = 8;
  int high_min = 24;
  int high_max = 24;
  bit config_settling = 0;
  bit config_need_busy = 0;
  bit config_busy_seen = 0;
  int config_since = 0;
  int config_write_step = -NEVER;

  // SNAPSHOT AND COUNTERS
  bit snapshot_running = 0;
  bit snapshot_taken = 0;
  int snapshot_start = 0;
  int snapshot_since = 0;
  int snapshot_write_step = -NEVER;
  longint count_low [8];
  longint count_high [8];
  int event_earliest [8][EVENT_SLOTS];
  int event_latest [8][EVENT_SLOTS];
  int event_count [8];
  bit counter_unsure [8];

  // AHB-LITE SLAVE
  bit fabric_low = 0;
  int fabric_low_since = 0;
  int fabric_release = NEVER;
  int fabric_enter = 2;           // first low sample to the reset in the registers
  int fabric_leave = 4;           // first high sample to the first transfer taken
  bit fabric_seen_reset = 0;
  ahb_phase_t ahb_phase = NO_PHASE;
  logic [7:0] ahb_address_held;
  int ahb_address_step = 0;
  int hreadyout_low_since = NEVER;
  int ahb_transfers = 0;

  initial begin
    verbose = $test$plusargs("model_verbose");
    for (int f = 0; f < FRAMES; f++) begin
      frame_line[f] = -1;
      frame_data[f] = '0;
      frame_known[f] = '0;
      frame_open[f] = 0;
      frame_reset[f] = -1;
      frame_chosen[f] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      load_state[k][0] = NO_LOAD;
      load_state[k][1] = NO_LOAD;
    end
    for (int i = 0; i < 4; i++)
      snoop_sampled[i] = -NEVER;
    for (int i = 0; i < 8; i++) begin
      event_count[i] = 0;
      counter_unsure[i] = 0;
      count_low[i] = 0;
      count_high[i] = 0;
    end
  end

  // HELPERS
  function automatic int low_reset();
    return entries / 4;
  endfunction

  function automatic int high_reset();
    return 3 * entries / 4;
  endfunction

  function automatic void set_entries(int count);
    entries_known = 1'b1;
    entries = count;
    register_low = low_reset();
    register_high = high_reset();
    low_min = register_low;
    low_max = register_low;
    high_min = register_high;
    high_max = register_high;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL core cycle %0d: %s", cycle, text);
  endfunction

  function automatic void fabric_fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL fabric cycle %0d (core cycle %0d): %s", fabric_cycle, cycle, text);
  endfunction

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int smaller(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int slot(int order);
    return order & (ENTRY_SLOTS - 1);
  endfunction

  function automatic int store_slot(int index);
    return index & (STORE_SLOTS - 1);
  endfunction

  function automatic int frame_half(int frame);
    return (frame >> 6) & 1;
  endfunction

  function automatic int frame_row(int frame);
    return ((frame >> 7) << 6) | (frame & 63);
  endfunction

  function automatic int entry_half(int e);
    return entry_frame[e] >= 0 ? frame_half(entry_frame[e]) : 0;
  endfunction

  function automatic int free_earliest(int e);
    if (entry_claim_fixed[e] && !entry_cancel[e])
      return entry_claim_min[e] + 2;
    return NEVER;
  endfunction

  function automatic int free_latest(int e);
    if (entry_claim_fixed[e] && !entry_cancel[e])
      return entry_claim_max[e] + 2;
    return NEVER;
  endfunction

  function automatic bit running(int t);
    return core_seen_reset && !core_low && core_release != NEVER && t >= core_release + core_leave;
  endfunction

  function automatic bit judged();
    return core_seen_reset && !(core_low && cycle < core_low_since + core_enter);
  endfunction

  function automatic bit link_running(int t);
    return link_seen_reset && !link_low && t >= link_leave;
  endfunction

  // The outputs sampled at the edge that resets the link still show the state before it.
  function automatic bit link_judged();
    return link_seen_reset && cycle != link_enter;
  endfunction

  // The fabric registers take the reset at edge s+2 and leave it at edge r+4, or at s and r in test mode.
  function automatic bit fabric_held(int t);
    return t >= fabric_low_since + fabric_enter && (fabric_low || t < fabric_release + fabric_leave);
  endfunction

  function automatic bit fabric_running(int t);
    return fabric_seen_reset && !fabric_held(t);
  endfunction

  function automatic void go_loose(string reason);
    if (!loose)
      $display("note: core cycle %0d: model cannot tell the outcome (%s), checks relaxed until the buffer is empty", cycle, reason);
    loose = 1;
    loose_count++;
    counter_unsure[1] = 1;
    counter_unsure[2] = 1;
    counter_unsure[3] = 1;
    counter_unsure[6] = 1;
  endfunction

  function automatic void add_event(int counter, int earliest, int latest);
    int n = event_count[counter];
    event_earliest[counter][n % EVENT_SLOTS] = earliest;
    event_latest[counter][n % EVENT_SLOTS] = latest;
    event_count[counter] = n + 1;
  endfunction

  function automatic void apply_store(inout logic [511:0] image, inout logic [63:0] known, input int index);
    int k = store_slot(index);
    int base = 16 * store_chunk[k];
    for (int j = 0; j < 16; j++)
      if (store_mask_of[k][j]) begin
        image[8 * (base + j) +: 8] = store_data_of[k][8 * j +: 8];
        known[base + j] = 1'b1;
      end
  endfunction

  function automatic void apply_chunk(inout logic [127:0] image, inout logic [15:0] known, input int index);
    int k = store_slot(index);
    for (int j = 0; j < 16; j++)
      if (store_mask_of[k][j]) begin
        image[8 * j +: 8] = store_data_of[k][8 * j +: 8];
        known[j] = 1'b1;
      end
  endfunction

  function automatic logic [15:0] chunk_mask(logic [63:0] mask, int chunk);
    return mask[16 * chunk +: 16];
  endfunction

  // LINES AND FRAMES
  function automatic int line_of(longint address);
    int id;
    if (line_id_of.exists(address))
      return line_id_of[address];
    id = line_total;
    if (id >= LINE_SLOTS) begin
      fail("bench: more lines than the model records");
      return 0;
    end
    line_total++;
    line_id_of[address] = id;
    line_address[id] = address;
    line_frame[id] = -1;
    line_head[id] = -1;
    line_tail[id] = -1;
    line_current[id] = '0;
    line_current_known[id] = '0;
    line_visible[id] = '0;
    line_visible_known[id] = '0;
    return id;
  endfunction

  function automatic void refresh_line(int id);
    int frame = line_frame[id];
    logic [511:0] image;
    logic [63:0] known;
    logic [511:0] seen;
    logic [63:0] seen_known;
    image = frame >= 0 ? frame_data[frame] : '0;
    known = frame >= 0 ? frame_known[frame] : '0;
    seen = image;
    seen_known = known;
    for (int s = line_head[id]; s >= 0; s = store_next[store_slot(s)]) begin
      apply_store(image, known, s);
      if (s < visible_count)
        apply_store(seen, seen_known, s);
    end
    line_current[id] = image;
    line_current_known[id] = known;
    line_visible[id] = seen;
    line_visible_known[id] = seen_known;
  endfunction

  function automatic bit line_owned(int id);
    for (int q = entry_head; q < entry_alloc; q++)
      if (entry_line_id[slot(q)] == id && entry_state[slot(q)] == OWNED && !entry_cancel[slot(q)])
        return 1;
    return 0;
  endfunction

  // The bench's L2 decides where each line lies, and the model keeps that map.
  function automatic void bind_line(longint address, int frame);
    int id = line_of(address);
    int previous = frame_line[frame];
    if (line_frame[id] == frame)
      return;
    if (line_frame[id] >= 0 && line_owned(id))
      fail($sformatf("bench: line %h moved to another frame while the block owns it", address));
    if (previous >= 0 && previous != id) begin
      if (line_owned(previous))
        fail($sformatf("bench: frame %0d given to line %h while the block owns line %h", frame, address, line_address[previous]));
      line_frame[previous] = -1;
    end
    if (line_frame[id] >= 0)
      frame_line[line_frame[id]] = -1;
    frame_line[frame] = id;
    line_frame[id] = frame;
    refresh_line(id);
  endfunction

  // STORES
  function automatic void add_store(int port, int split, int accept);
    int s = store_count;
    int k = store_slot(s);
    int id;
    store_line[k] = longint'(store_address[port][35:2]);
    store_chunk[k] = int'(store_address[port][1:0]);
    store_mask_of[k] = store_mask[port];
    store_data_of[k] = store_data[port];
    store_accept[k] = accept;
    store_split[k] = split;
    store_entry[k] = -1;
    store_next[k] = -1;
    id = line_of(store_line[k]);
    store_line_id[k] = id;
    if (line_head[id] < 0)
      line_head[id] = s;
    else
      store_next[store_slot(line_tail[id])] = s;
    line_tail[id] = s;
    apply_store(line_current[id], line_current_known[id], s);
    store_count++;
    stores_accepted++;
    add_event(0, accept + 1, accept + 3);
  endfunction

  function automatic void accept_pair();
    bit split;
    split = store_valid[1] && store_address[0][1:0] == store_address[1][1:0]
            && store_address[0][35:2] != store_address[1][35:2];
    last_handshake = cycle;
    if (store_mask[0] == '0 || (store_valid[1] && store_mask[1] == '0))
      fail("bench: store with an empty mask");
    add_store(0, split ? 1 : 0, cycle);
    if (store_valid[1])
      add_store(1, split ? 2 : 0, cycle);
  endfunction

  function automatic void make_visible();
    while (visible_count < store_count && store_accept[store_slot(visible_count)] <= cycle - 3) begin
      int k = store_slot(visible_count);
      apply_store(line_visible[store_line_id[k]], line_visible_known[store_line_id[k]], visible_count);
      visible_count++;
    end
  endfunction

  // ENTRIES SURELY VALID IN A CYCLE, AND THE ENTRIES AHEAD OF ONE
  function automatic int entries_sure_at(int at);
    int count = 0;
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] == DRAINED || entry_state[e] == CLEARED)
        continue;
      if (entry_open_max[e] <= at && free_earliest(e) > at)
        count++;
    end
    return count;
  endfunction

  function automatic void position(int order, int at, output int sure, output int possible);
    sure = 0;
    possible = 0;
    for (int q = entry_head; q < order; q++) begin
      int e = slot(q);
      if (entry_state[e] == DRAINED || entry_state[e] == CLEARED)
        continue;
      if (entry_open_max[e] <= at && free_earliest(e) > at)
        sure++;
      if (entry_open_min[e] <= at && free_latest(e) > at)
        possible++;
    end
  endfunction

  // PLACEMENT, DECIDED WHEN THE LATEST PLACEMENT CYCLE HAS PASSED
  function automatic void place_store(int s);
    int k = store_slot(s);
    int accept = store_accept[k];
    int earliest = accept + 1;
    int latest = accept + 3;
    int youngest = entry_alloc - 1;
    int y = slot(youngest);
    bit merge = 0;
    if (store_split[k] == 1)
      latest = accept + 2;
    if (store_split[k] == 2)
      earliest = accept + 2;
    if (youngest >= entry_head && entry_state[y] != DRAINED && entry_state[y] != CLEARED
        && entry_line[y] == store_line[k]) begin
      if (!entry_claim_fixed[y] || entry_state[y] != OWNED)
        merge = 1;
      else if (entry_cancel[y] && earliest >= entry_claim_max[y] + 2)
        merge = 1;
      else if (entry_claim_max[y] <= earliest)
        merge = 0;
      else if (entry_claim_min[y] > latest)
        merge = 1;
      else begin
        go_loose("a store to the line of the youngest entry near its drain claim");
        merge = 0;
      end
    end
    if (merge) begin
      store_entry[k] = youngest;
      entry_mask[y][16 * store_chunk[k] +: 16] |= store_mask_of[k];
      entry_last_accept[y] = accept;
      add_event(1, earliest + 1, latest + 2);
      return;
    end
    if (entries_sure_at(latest) >= entries) begin
      fail($sformatf("store accepted in cycle %0d finds no free entry: the buffer holds %0d", accept, entries));
      if (verbose)
        show_entries();
    end
    if (entry_alloc - entry_head >= ENTRY_SLOTS - 1)
      fail("model: more entries waiting for their drain than it records");
    youngest = entry_alloc;
    y = slot(youngest);
    entry_alloc++;
    entry_state[y] = IDLE;
    entry_line[y] = store_line[k];
    entry_line_id[y] = store_line_id[k];
    entry_frame[y] = -1;
    entry_first[y] = s;
    entry_open_min[y] = earliest + 1;
    entry_open_max[y] = latest + 1;
    entry_last_accept[y] = accept;
    entry_mask[y] = '0;
    entry_mask[y][16 * store_chunk[k] +: 16] = store_mask_of[k];
    entry_idle_since[y] = latest + 1;
    entry_own_min[y] = NEVER;
    entry_own_max[y] = NEVER;
    entry_claim_min[y] = NEVER;
    entry_claim_max[y] = NEVER;
    entry_claim_fixed[y] = 0;
    entry_claim_exact[y] = 0;
    entry_cancel[y] = 0;
    entry_excluded[y] = '0;
    entry_settled[y] = 0;
    entry_beat_wait[y] = -NEVER;
    store_entry[k] = youngest;
    add_event(2, earliest + 1, latest + 2);
  endfunction

  function automatic void place_stores();
    while (placed_count < store_count && store_accept[store_slot(placed_count)] <= cycle - 3) begin
      place_store(placed_count);
      placed_count++;
    end
  endfunction

  // FILL AND EVICTION BEATS THAT MAY TAKE BANKS AHEAD OF LOADS AND THE DRAIN
  function automatic int beat_block_end(int half, int at);
    int result = -1;
    for (int b = 0; b < BEAT_SLOTS; b++) begin
      if (b >= beat_total)
        break;
      if (beat_half[b] != half)
        continue;
      if (beat_accept[b] + STARVATION <= at + 1 && beat_until[b] >= at)
        result = larger(result, beat_until[b]);
    end
    return result;
  endfunction

  // DRAIN CLAIM WINDOWS
  // A claim window narrows when a load shows that the drain did not use a bank or the
  // entry RAM at some edge, and the windows of successive claims stay two cycles apart.
  function automatic void narrow(int e, int earliest, int latest);
    int shift;
    if (earliest > entry_claim_min[e]) begin
      shift = earliest - entry_claim_min[e];
      entry_excluded[e] = shift >= 64 ? '0 : entry_excluded[e] >> shift;
      entry_claim_min[e] = earliest;
    end
    if (latest < entry_claim_max[e])
      entry_claim_max[e] = latest;
    while (entry_claim_min[e] < entry_claim_max[e] && entry_excluded[e][0]) begin
      entry_excluded[e] = entry_excluded[e] >> 1;
      entry_claim_min[e]++;
    end
    while (entry_claim_max[e] > entry_claim_min[e] && entry_claim_max[e] - entry_claim_min[e] < 64
           && entry_excluded[e][entry_claim_max[e] - entry_claim_min[e]])
      entry_claim_max[e]--;
    if (entry_claim_min[e] > entry_claim_max[e] || (entry_claim_min[e] == entry_claim_max[e] && entry_excluded[e][0])) begin
      fail($sformatf("the ports leave no cycle for the drain claim of the entry of line %h", entry_line[e]));
      entry_excluded[e] = '0;
      entry_claim_max[e] = entry_claim_min[e];
    end
    if (entry_claim_min[e] == entry_claim_max[e])
      entry_claim_exact[e] = 1;
  endfunction

  function automatic void exclude_claim(int e, int value);
    if (value < entry_claim_min[e] || value > entry_claim_max[e] || value - entry_claim_min[e] >= 64)
      return;
    entry_excluded[e][value - entry_claim_min[e]] = 1'b1;
    narrow(e, entry_claim_min[e], entry_claim_max[e]);
  endfunction

  function automatic void chain_claims();
    int previous = -1;
    if (loose)
      return;
    for (int q = larger(0, entry_alloc - entries - 24); q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] == CLEARED || !entry_claim_fixed[e] || entry_settled[e])
        continue;
      if (previous >= 0 && entry_claim_min[e] < entry_claim_min[slot(previous)] + 2)
        narrow(e, entry_claim_min[slot(previous)] + 2, entry_claim_max[e]);
      previous = q;
    end
    previous = -1;
    for (int q = entry_alloc - 1; q >= larger(0, entry_alloc - entries - 24); q--) begin
      int e = slot(q);
      if (entry_state[e] == CLEARED || !entry_claim_fixed[e] || entry_settled[e])
        continue;
      if (previous >= 0 && entry_claim_max[e] > entry_claim_max[slot(previous)] - 2)
        narrow(e, entry_claim_min[e], entry_claim_max[slot(previous)] - 2);
      previous = q;
    end
  endfunction

  // LOW WATERMARK
  // a load in its cycle 1 or 2 of the claim cycle needs a bank of the half
  function automatic bit half_needed(int at, int half);
    for (int k = at - 2; k <= at - 1; k++)
      for (int pipe = 0; pipe < 2; pipe++)
        if (load_state[k & 7][pipe] == TAKEN && frame_half(load_frame[k & 7][pipe]) == half)
          return 1;
    return 0;
  endfunction

  // The occupancy may be taken in the claim cycle or the one before, and stores not yet
  // placed may each open an entry.
  function automatic bit surely_below_low(int at);
    int count = store_count - placed_count;
    int most = 0;
    if (loose || low_min == 0)
      return 0;
    for (int t = at - 1; t <= at; t++) begin
      count = store_count - placed_count;
      for (int q = entry_head; q < entry_alloc; q++) begin
        int e = slot(q);
        if (entry_state[e] == DRAINED || entry_state[e] == CLEARED)
          continue;
        if (entry_open_min[e] <= t && free_latest(e) > t)
          count++;
      end
      most = larger(most, count);
    end
    return most < low_min && low_max < high_min;
  endfunction

  // The owned head below the low watermark is claimed in the first cycle with no load on its half.
  function automatic bit claim_due_below_low(int order, int at, int previous_max, int block);
    int e = slot(order);
    if (at != cycle + 1 || block >= 0 || previous_max + 2 > at || entry_own_max[e] > at)
      return 0;
    if (!surely_below_low(at))
      return 0;
    return !half_needed(at, entry_half(e));
  endfunction

  // The latest claim of a fixed window, from the starvation count and, once the entry is
  // surely the owned head, from the high watermark.
  function automatic void bound_claim(int order, int previous_max, int block);
    int e = slot(order);
    int next = cycle + 1;
    int bound = larger(previous_max + 2, entry_own_max[e]) + STARVATION;
    int later;
    string reason = "its ninth cycle as the owned head";
    if (block >= 0)
      bound = larger(bound, block + 2);

    // A beat that turns urgent by the ninth cycle holds that claim off as well.
    later = beat_block_end(entry_half(e), bound);
    if (later >= 0)
      bound = larger(bound, later + 2);
    if (block < 0 && previous_max + 2 <= next && entry_own_max[e] <= next && bound > next
        && high_max <= entries_sure_from(order, next)) begin
      bound = next;
      reason = "the owned head at the high watermark";
    end
    if (bound > next && claim_due_below_low(order, next, previous_max, block)) begin
      bound = next;
      reason = "the owned head below the low watermark with no load on its half";
    end
    if (bound >= entry_claim_max[e])
      return;
    if (bound < entry_claim_min[e]) begin
      fail($sformatf("the drain did not claim the entry of line %h by cycle %0d, %s",
                     entry_line[e], bound, reason));
      entry_claim_max[e] = entry_claim_min[e];
      entry_claim_exact[e] = 1;
      return;
    end
    narrow(e, entry_claim_min[e], bound);
  endfunction

  function automatic void update_claims();
    int previous_min = drain_last_min;
    int previous_max = drain_last_max;
    bit older_cancelled = 0;
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      int earliest;
      int latest;
      int block;
      int later;
      bit exact;
      if (entry_state[e] == DRAINED || entry_state[e] == CLEARED)
        continue;
      if (entry_claim_fixed[e]) begin
        if (!entry_claim_exact[e] && entry_claim_max[e] >= cycle + 1) begin
          block = beat_block_end(entry_half(e), cycle + 1);
          if (block >= 0 && block + 2 > entry_claim_max[e])
            entry_claim_max[e] = block + 2;
          later = beat_block_end(entry_half(e), entry_claim_max[e]);
          if (later >= 0 && later + 2 > entry_claim_max[e])
            entry_claim_max[e] = later + 2;
          if (!loose && !entry_cancel[e] && !older_cancelled)
            bound_claim(q, previous_max, block);
        end
        older_cancelled |= entry_cancel[e];
        previous_min = entry_claim_min[e];
        previous_max = entry_claim_max[e];
        continue;
      end
      if (entry_state[e] != OWNED || older_cancelled)
        break;
      earliest = larger(larger(entry_own_min[e], previous_min + 2), cycle + 1);
      block = beat_block_end(entry_half(e), earliest);

      // exact when the entry is surely the owned head from its earliest cycle on
      exact = previous_max + 2 <= earliest && entry_own_max[e] <= earliest && !loose
              && block < 0 && high_max <= entries_sure_from(q, earliest);
      exact |= claim_due_below_low(q, earliest, previous_max, block);
      if (exact)
        latest = earliest;
      else begin
        // The eight cycles of waiting count from the first cycle as the owned head, which
        // is the later of ownership and the cycle after the previous write.
        latest = larger(previous_max + 2, entry_own_max[e]) + STARVATION;
        latest = larger(latest, earliest);
        if (block >= 0)
          latest = larger(latest, block + 2);
        later = beat_block_end(entry_half(e), latest);
        if (later >= 0)
          latest = larger(latest, later + 2);
      end
      entry_claim_min[e] = earliest;
      entry_claim_max[e] = latest;
      entry_claim_exact[e] = exact;
      entry_excluded[e] = '0;
      if (earliest <= cycle + 1)
        entry_claim_fixed[e] = 1;
      previous_min = earliest;
      previous_max = latest;
    end
    chain_claims();
  endfunction

  function automatic int entries_sure_from(int order, int at);
    int count = 0;
    for (int q = order; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] == DRAINED || entry_state[e] == CLEARED)
        continue;
      if (entry_open_max[e] <= at)
        count++;
    end
    return count;
  endfunction

  // DRAIN WRITE
  // the entry's stores join the frame
  function automatic void fold_entry(int order);
    int e = slot(order);
    int id = entry_line_id[e];
    int frame = entry_frame[e];
    if (frame < 0)
      frame = line_frame[id];
    while (line_head[id] >= 0 && store_entry[store_slot(line_head[id])] == order) begin
      int s = line_head[id];
      if (frame >= 0)
        apply_store(frame_data[frame], frame_known[frame], s);
      if (frame >= 0 && frame_open[frame])
        for (int k = 0; k < frame_images[frame]; k++)
          apply_store(frame_image[frame][k], frame_image_known[frame][k], s);
      line_head[id] = store_next[store_slot(s)];
    end
    if (line_head[id] >= 0 && store_entry[store_slot(line_head[id])] >= 0 && store_entry[store_slot(line_head[id])] < order)
      fail($sformatf("model: line %h drained out of order", line_address[id]));
  endfunction

  function automatic void complete_drains();
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] == DRAINED || entry_state[e] == CLEARED)
        continue;
      if (entry_state[e] != OWNED || !entry_claim_fixed[e] || entry_claim_max[e] + 2 > cycle + 1)
        break;
      drain_last_min = entry_claim_min[e];
      drain_last_max = entry_claim_max[e];
      if (entry_cancel[e]) begin
        cancelled_min[cancelled_total % 8] = entry_claim_min[e];
        cancelled_max[cancelled_total % 8] = entry_claim_max[e];
        cancelled_half[cancelled_total % 8] = entry_half(e);
        cancelled_total++;
        entry_state[e] = IDLE;
        entry_idle_since[e] = entry_claim_max[e] + 2;
        entry_claim_fixed[e] = 0;
        entry_claim_min[e] = NEVER;
        entry_claim_max[e] = NEVER;
        entry_cancel[e] = 0;
        entry_own_min[e] = NEVER;
        entry_own_max[e] = NEVER;
        break;
      end
      fold_entry(q);
      entry_state[e] = DRAINED;
      drains_total++;
      if (verbose)
        $display("model %0d: order %0d drained, claim %0d to %0d", cycle, q, entry_claim_min[e], entry_claim_max[e]);
      add_event(3, entry_claim_min[e] + 2, entry_claim_max[e] + 3);
    end
    while (entry_head < entry_alloc && (entry_state[slot(entry_head)] == DRAINED || entry_state[slot(entry_head)] == CLEARED))
      entry_head++;
  endfunction

  // EMPTY BUFFER
  // every store has reached the array
  function automatic void settle_empty();
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] == DRAINED || entry_state[e] == CLEARED)
        continue;
      if (entry_frame[e] < 0)
        entry_frame[e] = line_frame[entry_line_id[e]];
      fold_entry(q);
      entry_state[e] = DRAINED;
      entry_settled[e] = 1;
      entry_claim_fixed[e] = 1;
      entry_claim_min[e] = cycle - 3;
      entry_claim_max[e] = cycle - 3;
      entry_cancel[e] = 0;
    end
    entry_head = entry_alloc;
    drain_last_min = cycle - 3;
    drain_last_max = cycle - 3;
    index_known = 0;
    loose = 0;
  endfunction

  // OWNERSHIP REQUESTS
  // A request shows that no more than the window's other entries were valid ahead of the
  // requester, so the oldest beyond that count were written by then.
  function automatic void narrow_older(int order, int allowed, int at);
    int count = 0;
    int excess;
    for (int q = entry_head; q < order; q++) begin
      int e = slot(q);
      if (entry_state[e] != DRAINED && entry_state[e] != CLEARED && free_latest(e) > at)
        count++;
    end
    excess = count - allowed;
    for (int q = entry_head; q < order && excess > 0; q++) begin
      int e = slot(q);
      if (entry_state[e] == DRAINED || entry_state[e] == CLEARED || free_latest(e) <= at)
        continue;
      if (!entry_claim_fixed[e] || entry_cancel[e] || at - 2 < entry_claim_min[e])
        return;
      narrow(e, entry_claim_min[e], at - 2);
      excess--;
    end
  endfunction

  function automatic int entry_by_index(int index, entry_state_t state);
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] != state)
        continue;
      if ((q + index_offset) % entries == index)
        return q;
    end
    return -1;
  endfunction

  function automatic void check_request();
    int found = -1;
    int index = int'(own_req_entry);
    int sure;
    int possible;
    if (!own_req_valid)
      return;
    if (!running(cycle)) begin
      fail("own_req_valid high while the core domain is in reset");
      return;
    end
    if (credits_since_reset < owed_credits)
      fail($sformatf("ownership request before the %0d credits outstanding at the core reset came back (%0d so far)",
                     owed_credits, credits_since_reset));
    if (old_grants_due > 0)
      fail($sformatf("ownership request while %0d requests sent before the core reset still wait for their grants",
                     old_grants_due));
    if (outstanding >= OWN_CREDITS)
      fail($sformatf("ownership request with %0d requests already outstanding", outstanding));
    outstanding++;
    add_ungranted(index, own_req_gen);
    add_event(5, cycle, cycle + 2);
    if (!generation_known) begin
      generation_known = 1;
      generation = own_req_gen;
    end else if (own_req_gen != generation)
      fail($sformatf("own_req_gen is %0d, expected generation %0d", own_req_gen, generation));
    if (index >= entries) begin
      fail($sformatf("own_req_entry %0d is not an entry", index));
      return;
    end
    if (loose || !index_known) begin
      for (int q = entry_head; q < entry_alloc; q++)
        if (entry_state[slot(q)] == IDLE && entry_line[slot(q)] == longint'(own_req_line)) begin
          found = q;
          break;
        end
      // an entry whose snoop could not be told apart may ask again
      if (found < 0 && loose)
        for (int q = entry_head; q < entry_alloc; q++)
          if (entry_state[slot(q)] == OWNED && entry_line[slot(q)] == longint'(own_req_line)) begin
            found = q;
            entry_state[slot(q)] = IDLE;
            entry_claim_fixed[slot(q)] = 0;
            entry_claim_min[slot(q)] = NEVER;
            entry_claim_max[slot(q)] = NEVER;
            entry_cancel[slot(q)] = 0;
            break;
          end
      if (found < 0) begin
        fail($sformatf("ownership request for line %h, which no idle entry holds", own_req_line));
        return;
      end
      if (!loose) begin
        index_known = 1;
        index_offset = ((index - found) % entries + entries) % entries;
      end
    end else begin
      found = entry_by_index(index, IDLE);
      if (found < 0) begin
        fail($sformatf("ownership request for entry %0d (line %h), which is not an idle entry", index, own_req_line));
        return;
      end
    end
    begin
      int e = slot(found);
      if (entry_line[e] != longint'(own_req_line))
        fail($sformatf("ownership request for entry %0d names line %h, the entry holds %h", index, own_req_line, entry_line[e]));
      if (entry_open_min[e] > cycle)
        fail($sformatf("ownership request for entry %0d before its store was placed", index));
      if (!loose) begin
        position(found, cycle - 1, sure, possible);
        narrow_older(found, window_max - 1, cycle);
        if (sure >= window_max) begin
          fail($sformatf("ownership request for entry %0d with %0d older valid entries, window %0d", index, sure, window_max));
          if (verbose)
            show_entries();
        end
        for (int q = entry_head; q < found; q++) begin
          int o = slot(q);
          int older_sure;
          int older_possible;
          if (entry_state[o] != IDLE || entry_idle_since[o] > cycle - 3 || entry_open_max[o] > cycle - 3)
            continue;
          position(q, cycle - 3, older_sure, older_possible);
          if (older_possible < window_min) begin
            fail($sformatf("ownership request for entry %0d while older entry %0d is idle in the window",
                           index, (q + index_offset) % entries));
            break;
          end
        end
      end
      entry_state[e] = REQUESTED;
      entry_generation[e] = own_req_gen;
      if (verbose)
        $display("model %0d: entry %0d (order %0d, line %h) requests", cycle, index, found, entry_line[e]);
    end
  endfunction

  // The reset reaches the entries two or three edges after the port falls, so a request
  // sampled before then was sent by the old entries and counts as one from before the reset.
  function automatic void take_late_request();
    if (outstanding >= OWN_CREDITS)
      fail($sformatf("ownership request with %0d requests already outstanding", outstanding));
    outstanding++;
    owed_credits++;
    add_ungranted(int'(own_req_entry), own_req_gen);
    ungranted_old[ungranted_count - 1] = 1;
    old_grants_due++;
  endfunction

  // An idle entry in the window with a credit free must request within the open bound.
  function automatic void check_request_progress();
    bit due = 0;
    if (!running(cycle) || loose || !link_running(cycle) || outstanding >= OWN_CREDITS
        || credits_since_reset < owed_credits || old_grants_due > 0 || own_req_valid) begin
      request_stall = 0;
      return;
    end
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      int sure;
      int possible;
      if (entry_state[e] != IDLE || entry_idle_since[e] > cycle - 1 || entry_open_max[e] > cycle - 1)
        continue;
      position(q, cycle, sure, possible);
      if (possible < window_min) begin
        due = 1;
        break;
      end
    end
    request_stall = due ? request_stall + 1 : 0;
    if (request_stall == REQUEST_LATENCY)
      fail($sformatf("no ownership request for %0d cycles while an idle entry in the window has a credit", REQUEST_LATENCY));
  endfunction

  // GRANTS AND SNOOPS, APPLIED TWO EDGES AFTER THEY ARE SAMPLED
  function automatic void apply_grant();
    int found;
    int e;
    if (grant_stale || !index_known) begin
      grants_dropped++;
      return;
    end
    found = entry_by_index(grant_entry, REQUESTED);
    if (found < 0 || entry_generation[slot(found)] != grant_generation) begin
      grants_dropped++;
      return;
    end
    e = slot(found);
    if (verbose)
      $display("model %0d: grant applies to entry %0d (order %0d)", cycle, grant_entry, found);
    entry_state[e] = OWNED;
    entry_frame[e] = grant_frame;
    entry_own_min[e] = cycle + 1;
    entry_own_max[e] = cycle + 1;
    entry_beat_wait[e] = -NEVER;
    if (fill_held && beat_accept[fill_slot] <= cycle - 1 && beat_until[fill_slot] > cycle + 1) begin
      entry_own_min[e] = larger(cycle + 1, beat_done_min[fill_slot]);
      entry_own_max[e] = beat_until[fill_slot];
      entry_beat_wait[e] = beat_accept[fill_slot];
    end
    if (line_frame[entry_line_id[e]] != grant_frame)
      fail($sformatf("bench: grant for line %h names frame %0d, the line is bound to %0d",
                     entry_line[e], grant_frame, line_frame[entry_line_id[e]]));
  endfunction

  // The beat is not written before the snoop's edge, so the entry is still granted.
  function automatic bit beat_still_held(int e);
    return fill_held && beat_accept[fill_slot] == entry_beat_wait[e];
  endfunction

  function automatic void apply_snoop();
    int sampled = cycle - 1;
    if (verbose)
      $display("model %0d: snoop of line %h sampled in cycle %0d applies", cycle, snoop_line_waiting, sampled);
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] != OWNED || entry_line[e] != snoop_line_waiting)
        continue;
      if (entry_cancel[e])
        continue;
      if (!entry_claim_fixed[e] || entry_claim_min[e] >= sampled + 2 || beat_still_held(e)) begin
        entry_state[e] = IDLE;
        entry_idle_since[e] = cycle + 1;
        entry_own_min[e] = NEVER;
        entry_own_max[e] = NEVER;
        entry_claim_fixed[e] = 0;
        entry_claim_min[e] = NEVER;
        entry_claim_max[e] = NEVER;
        add_event(6, cycle, cycle + 3);
      end else if (entry_claim_max[e] <= sampled - 1) begin
        // written and freed before the snoop applies
      end else if (entry_claim_min[e] >= sampled && entry_claim_max[e] <= sampled + 1) begin
        entry_cancel[e] = 1;
        add_event(6, cycle, cycle + 3);
      end else
        go_loose("a snoop near a drain claim");
    end
  endfunction

  // LOAD REQUEST, COMPARE, ARRAY READ AND ANSWER
  function automatic void record_load(int pipe);
    int k = cycle & 7;
    longint line = longint'(load_address[pipe][35:2]);
    int chunk = int'(load_address[pipe][1:0]);
    int id;
    int frame = int'(load_way[pipe]) * 64 + int'(load_set[pipe]);
    load_state[k][pipe] = NO_LOAD;
    if (!load_request[pipe])
      return;
    if (!running(cycle)) begin
      load_state[k][pipe] = IGNORED;
      return;
    end
    if (load_mask[pipe] == '0)
      fail("bench: load with an empty mask");
    id = line_of(line);
    load_state[k][pipe] = TAKEN;
    load_line[k][pipe] = line;
    load_line_id[k][pipe] = id;
    load_frame[k][pipe] = frame;
    load_chunk[k][pipe] = chunk;
    load_bytes[k][pipe] = load_mask[pipe];
    load_unchecked[k][pipe] = frame_line[frame] != id || frame_open[frame];
    load_visible[k][pipe] = line_visible[id][128 * chunk +: 128];
    load_visible_known[k][pipe] = line_visible_known[id][16 * chunk +: 16];
    load_pending_count[k][pipe] = 0;
    for (int s = visible_count; s < store_count; s++) begin
      int q = store_slot(s);
      if (store_line[q] != line || store_chunk[q] != chunk)
        continue;
      if (load_pending_count[k][pipe] < 4)
        load_pending[k][pipe][load_pending_count[k][pipe]] = s;
      load_pending_count[k][pipe]++;
    end
    if (load_pending_count[k][pipe] > 4)
      fail("model: more than four stores in the visibility window");
  endfunction

  // Entry masks as a load compared in cycle t+1 may have seen them.
  function automatic void entry_chunk_masks(int order, int chunk, int requested, output logic [15:0] sure, output logic [15:0] possible);
    int e = slot(order);
    sure = '0;
    possible = '0;
    if (entry_last_accept[e] <= requested - 3) begin
      sure = chunk_mask(entry_mask[e], chunk);
      possible = sure;
      return;
    end
    for (int s = entry_first[e]; s >= 0; s = store_next[store_slot(s)]) begin
      int q = store_slot(s);
      if (store_entry[q] != order)
        break;
      if (store_chunk[q] != chunk)
        continue;
      if (store_accept[q] <= requested - 3)
        sure |= store_mask_of[q];
      if (store_accept[q] <= requested - 1)
        possible |= store_mask_of[q];
    end
  endfunction

  function automatic void analyse_load(int pipe);
    int requested = cycle - 2;
    int k = requested & 7;
    int id;
    int chunk;
    int frame;
    int sure_count = 0;
    int possible_count = 0;
    int single = -1;
    bit settled = 1;
    logic [15:0] wanted;
    logic [127:0] image;
    logic [15:0] known;
    if (load_state[k][pipe] != TAKEN)
      return;
    id = load_line_id[k][pipe];
    chunk = load_chunk[k][pipe];
    frame = load_frame[k][pipe];
    wanted = load_bytes[k][pipe];

    // compare in cycle t+1
    for (int q = larger(0, entry_alloc - entries - 24); q < entry_alloc; q++) begin
      int e = slot(q);
      logic [15:0] sure_mask;
      logic [15:0] possible_mask;
      if (entry_state[e] == CLEARED || entry_line[e] != load_line[k][pipe])
        continue;
      entry_chunk_masks(q, chunk, requested, sure_mask, possible_mask);
      if (entry_open_max[e] <= requested + 1 && free_earliest(e) >= requested + 2 && (sure_mask & wanted) != '0) begin
        sure_count++;
        single = q;
      end
      if (entry_open_min[e] <= requested + 1 && free_latest(e) >= requested + 2 && (possible_mask & wanted) != '0)
        possible_count++;
    end
    load_match_sure[k][pipe] = sure_count;
    load_match_possible[k][pipe] = possible_count;
    load_match_entry[k][pipe] = sure_count == 1 && possible_count == 1 ? single : -1;

    // array read at edge t+3
    load_array[k][pipe] = frame_data[frame][128 * chunk +: 128];
    load_array_known[k][pipe] = frame_known[frame][16 * chunk +: 16];
    for (int b = 0; b < BEAT_SLOTS; b++) begin
      if (b >= beat_total)
        break;
      if (beat_fill[b] && beat_frame[b] == frame && beat_index[b] == chunk / 2
          && beat_accept[b] >= requested - FILL_BOUND - 2 && beat_accept[b] <= requested + 2)
        load_unchecked[k][pipe] = 1;
    end
    load_history_count[k][pipe] = 0;
    load_history_over[k][pipe] = 0;
    for (int s = line_head[id]; s >= 0; s = store_next[store_slot(s)]) begin
      int q = store_slot(s);
      int owner = slot(store_entry[q]);
      if (store_accept[q] > requested - 1)
        break;
      if (store_entry[q] >= 0 && entry_state[owner] == OWNED && entry_claim_fixed[owner] && !entry_cancel[owner]
          && entry_claim_min[owner] + 2 <= requested + 2)
        settled = 0;
      if (store_chunk[q] != chunk)
        continue;
      if (load_history_count[k][pipe] < 16)
        load_history[k][pipe][load_history_count[k][pipe]] = s;
      else
        load_history_over[k][pipe] = 1;
      load_history_count[k][pipe]++;
    end

    // exact result where nothing is left open
    load_exact[k][pipe] = !loose && settled && sure_count == possible_count && sure_count <= 1
                          && load_pending_count[k][pipe] == 0 && !load_unchecked[k][pipe];
    image = load_array[k][pipe];
    known = load_array_known[k][pipe];
    if (load_exact[k][pipe] && sure_count == 1) begin
      int e = slot(single);
      for (int s = entry_first[e]; s >= 0; s = store_next[store_slot(s)]) begin
        int q = store_slot(s);
        if (store_entry[q] != single || store_accept[q] > requested - 1)
          break;
        if (store_chunk[q] == chunk)
          apply_chunk(image, known, s);
      end
    end
    load_expect[k][pipe] = image;
    load_expect_known[k][pipe] = known;
  endfunction

  function automatic string bytes_text(logic [127:0] value);
    return $sformatf("%h", value);
  endfunction

  function automatic void show_entries();
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      $display("model: order %0d line %h state %0d open %0d to %0d own %0d to %0d claim %0d to %0d%s%s", q, entry_line[e],
               entry_state[e], entry_open_min[e], entry_open_max[e], entry_own_min[e], entry_own_max[e],
               entry_claim_min[e], entry_claim_max[e], entry_claim_fixed[e] ? " fixed" : "", entry_cancel[e] ? " cancelled" : "");
    end
  endfunction

  function automatic void show_claims(int requested);
    for (int q = larger(0, entry_alloc - entries - 24); q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_claim_fixed[e] && entry_claim_max[e] + 2 >= requested && entry_claim_min[e] <= requested + 3)
        $display("model: order %0d line %h half %0d claim %0d to %0d%s", q, entry_line[e], entry_half(e),
                 entry_claim_min[e], entry_claim_max[e], entry_cancel[e] ? " cancelled" : "");
    end
    for (int p = 0; p < 2; p++)
      if (load_state[requested & 7][p] == TAKEN)
        $display("model: load of cycle %0d on pipe %0d: line %h bank %0d row %0d", requested, p,
                 load_line[requested & 7][p], 4 * frame_half(load_frame[requested & 7][p]) + load_chunk[requested & 7][p],
                 frame_row(load_frame[requested & 7][p]));
  endfunction

  function automatic void check_answer(int pipe);
    int requested = cycle - LOAD_LATENCY;
    int k = requested & 7;
    int read_edge = requested + 3;
    int half;
    int chunk;
    bit valid = load_valid[pipe];
    bit replay = load_replay[pipe];
    bit may = 0;
    bit must = 0;
    string cause = "";
    if (load_state[k][pipe] == DROPPED)
      return;
    if (load_state[k][pipe] == NO_LOAD || load_state[k][pipe] == IGNORED) begin
      if (valid || replay)
        fail($sformatf("ld%0d answers in cycle %0d with no load taken in cycle %0d", pipe, cycle, requested));
      return;
    end
    if (valid && replay) begin
      fail($sformatf("ld%0d_valid and ld%0d_replay both high", pipe, pipe));
      return;
    end
    if (!valid && !replay) begin
      fail($sformatf("ld%0d load of cycle %0d (line %h chunk %0d) got neither valid nor replay",
                     pipe, requested, load_line[k][pipe], load_chunk[k][pipe]));
      return;
    end
    half = frame_half(load_frame[k][pipe]);
    chunk = load_chunk[k][pipe];

    // replay causes
    if (loose)
      may = 1;
    if (load_match_sure[k][pipe] >= 2) begin
      must = 1;
      cause = "two matching entries";
    end
    if (load_match_possible[k][pipe] >= 2)
      may = 1;
    for (int q = larger(0, entry_alloc - entries - 24); q < entry_alloc; q++) begin
      int e = slot(q);
      bit same_half;
      if (entry_state[e] == CLEARED || !entry_claim_fixed[e] || entry_settled[e])
        continue;
      same_half = entry_half(e) == half;
      if (read_edge >= entry_claim_min[e] + 1 && read_edge <= entry_claim_max[e] + 1) begin
        if (load_match_possible[k][pipe] >= 1 || same_half)
          may = 1;
        if (entry_claim_min[e] == entry_claim_max[e] && read_edge == entry_claim_min[e] + 1 && (load_match_sure[k][pipe] >= 1 || same_half)) begin
          must = 1;
          cause = $sformatf("the drain of line %h (owned from cycle %0d) can only be claimed in cycle %0d and reads at this edge",
                            entry_line[e], entry_own_min[e], entry_claim_min[e]);
        end
      end
      if (same_half && read_edge >= entry_claim_min[e] + 2 && read_edge <= entry_claim_max[e] + 2) begin
        may = 1;
        if (entry_claim_min[e] == entry_claim_max[e] && !entry_cancel[e] && read_edge == entry_claim_min[e] + 2) begin
          must = 1;
          cause = $sformatf("the drain of line %h (owned from cycle %0d) can only be claimed in cycle %0d and writes the bank at this edge",
                            entry_line[e], entry_own_min[e], entry_claim_min[e]);
        end
      end
    end
    for (int c = 0; c < 8 && c < cancelled_total; c++) begin
      bit same_half = cancelled_half[c] == half;
      if (read_edge >= cancelled_min[c] + 1 && read_edge <= cancelled_max[c] + 1) begin
        if (load_match_possible[k][pipe] >= 1 || same_half)
          may = 1;
        if (cancelled_min[c] == cancelled_max[c] && read_edge == cancelled_min[c] + 1 && (load_match_sure[k][pipe] >= 1 || same_half)) begin
          must = 1;
          cause = "the drain reads the entry RAM or the bank";
        end
      end
      if (same_half && read_edge >= cancelled_min[c] + 2 && read_edge <= cancelled_max[c] + 2)
        may = 1;
    end
    if (pipe == 1 && load_state[k][0] == TAKEN) begin
      bit same_bank = half == frame_half(load_frame[k][0]) && chunk == load_chunk[k][0];
      bit other_row = frame_row(load_frame[k][0]) != frame_row(load_frame[k][1]);
      if (same_bank && other_row) begin
        may = 1;
        if (load_valid[0]) begin
          must = 1;
          cause = "pipe 0 reads the bank at another row";
        end
      end
      if (chunk == load_chunk[k][0] && load_match_possible[k][0] >= 1 && load_match_possible[k][1] >= 1) begin
        int first = load_match_entry[k][0];
        int second = load_match_entry[k][1];
        if (!(first >= 0 && first == second))
          may = 1;
        if (load_valid[0] && first >= 0 && second >= 0 && first != second) begin
          must = 1;
          cause = "pipe 0 reads another entry on the same lanes";
        end
      end
    end
    for (int b = 0; b < BEAT_SLOTS; b++) begin
      if (b >= beat_total)
        break;
      if (beat_half[b] == half && beat_index[b] == chunk / 2
          && read_edge >= beat_accept[b] + STARVATION && read_edge <= beat_until[b])
        may = 1;
    end

    if (loose)
      must = 0;
    if (replay) begin
      loads_replayed++;
      add_event(4, cycle - 3, cycle + 2);
      if (!may && !must) begin
        fail($sformatf("ld%0d replays the load of cycle %0d (line %h chunk %0d mask %h, bank %0d row %0d, %0d matching entries) with no cause",
                       pipe, requested, load_line[k][pipe], chunk, load_bytes[k][pipe], 4 * half + chunk,
                       frame_row(load_frame[k][pipe]), load_match_possible[k][pipe]));
        if (verbose)
          show_claims(requested);
      end
      return;
    end
    if (must) begin
      fail($sformatf("ld%0d load of cycle %0d (line %h chunk %0d) is valid, expected a replay: %s",
                     pipe, requested, load_line[k][pipe], chunk, cause));
      return;
    end
    loads_valid++;
    if (!loose)
      for (int q = larger(0, entry_alloc - entries - 24); q < entry_alloc; q++) begin
        int e = slot(q);
        if (entry_state[e] == CLEARED || !entry_claim_fixed[e])
          continue;
        if (entry_half(e) == half || load_match_sure[k][pipe] >= 1)
          exclude_claim(e, read_edge - 1);
        if (entry_half(e) == half && !entry_cancel[e])
          exclude_claim(e, read_edge - 2);
      end
    if (load_unchecked[k][pipe]) begin
      loads_unchecked++;
      return;
    end
    check_load_data(pipe, k, requested);
  endfunction

  function automatic void check_load_data(int pipe, int k, int requested);
    logic [127:0] data = load_data[pipe];
    logic [15:0] wanted = load_bytes[k][pipe];
    logic [127:0] image = load_visible[k][pipe];
    logic [15:0] known = load_visible_known[k][pipe];
    bit matched = 0;
    for (int c = 0; c <= load_pending_count[k][pipe]; c++) begin
      bit same = 1;
      if (c > 0)
        apply_chunk(image, known, load_pending[k][pipe][c - 1]);
      for (int j = 0; j < 16; j++)
        if (wanted[j] && known[j] && data[8 * j +: 8] != image[8 * j +: 8])
          same = 0;
      if (same) begin
        matched = 1;
        if (c > 0)
          loads_early++;
        break;
      end
    end
    if (!matched) begin
      fail($sformatf("ld%0d load of cycle %0d (line %h chunk %0d mask %h): data %h, expected %h (known %h) with up to %0d later stores",
                     pipe, requested, load_line[k][pipe], load_chunk[k][pipe], wanted, data,
                     load_visible[k][pipe], load_visible_known[k][pipe], load_pending_count[k][pipe]));
      return;
    end
    if (load_exact[k][pipe]) begin
      loads_exact++;
      for (int j = 0; j < 16; j++)
        if (!wanted[j] && load_expect_known[k][pipe][j] && data[8 * j +: 8] != load_expect[k][pipe][8 * j +: 8]) begin
          fail($sformatf("ld%0d load of cycle %0d (line %h chunk %0d mask %h): byte %0d is %h, expected %h from the merge",
                         pipe, requested, load_line[k][pipe], load_chunk[k][pipe], wanted, j,
                         data[8 * j +: 8], load_expect[k][pipe][8 * j +: 8]));
          return;
        end
      return;
    end
    if (load_history_over[k][pipe])
      return;
    for (int j = 0; j < 16; j++) begin
      bit allowed;
      if (wanted[j] || !load_array_known[k][pipe][j])
        continue;
      allowed = data[8 * j +: 8] == load_array[k][pipe][8 * j +: 8];
      for (int h = 0; h < load_history_count[k][pipe]; h++) begin
        int q = store_slot(load_history[k][pipe][h]);
        if (store_mask_of[q][j] && store_data_of[q][8 * j +: 8] == data[8 * j +: 8])
          allowed = 1;
      end
      if (!allowed) begin
        fail($sformatf("ld%0d load of cycle %0d (line %h chunk %0d mask %h): byte %0d is %h, neither the array's %h nor a buffered store's",
                       pipe, requested, load_line[k][pipe], load_chunk[k][pipe], wanted, j,
                       data[8 * j +: 8], load_array[k][pipe][8 * j +: 8]));
        return;
      end
    end
  endfunction

  // FILL AND EVICTION
  function automatic int new_beat(bit fill, int frame, int index);
    int b;
    if (beat_total < BEAT_SLOTS)
      b = beat_total++;
    else begin
      b = 0;
      for (int i = 1; i < BEAT_SLOTS; i++)
        if (beat_until[i] < beat_until[b])
          b = i;
    end
    beat_fill[b] = fill;
    beat_frame[b] = frame;
    beat_half[b] = frame_half(frame);
    beat_index[b] = index;
    beat_accept[b] = cycle;
    return b;
  endfunction

  function automatic void check_fill();
    if (fill_held && beat_until[fill_slot] <= cycle + 1)
      fill_held = 0;

    // The fill and eviction registers belong to the link, which a core reset alone leaves running.
    if (!link_judged())
      return;
    if (!link_running(cycle) || cycle < link_leave + 1) begin
      if (fill_ready)
        fail("fill_ready high while the link is in reset");
      fill_offered_since = NEVER;
      return;
    end
    if (fill_ready && fill_held) begin
      // ready means the held beat is written by the next edge
      beat_until[fill_slot] = smaller(beat_until[fill_slot], cycle + 1);
      fill_held = 0;
      if (verbose)
        $display("model %0d: fill beat written", cycle);
    end
    if (fill_held && cycle >= beat_accept[fill_slot] + FILL_BOUND + 1 && fill_valid)
      fail($sformatf("fill beat accepted in cycle %0d not written within %0d cycles", beat_accept[fill_slot], FILL_BOUND));
    if (fill_valid && !fill_ready) begin
      if (fill_offered_since == NEVER)
        fill_offered_since = cycle;
      if (cycle - fill_offered_since == PORT_PATIENCE)
        fail($sformatf("fill beat offered for %0d cycles and not accepted", PORT_PATIENCE));
    end else
      fill_offered_since = NEVER;
    if (fill_valid && fill_ready) begin
      int frame = int'(fill_way) * 64 + int'(fill_set);
      int id = frame_line[frame];
      fill_slot = new_beat(1, frame, int'(fill_beat));
      if (verbose)
        $display("model %0d: fill beat %0d of frame %0d accepted", cycle, fill_beat, frame);
      beat_done_min[fill_slot] = cycle + 2;
      beat_until[fill_slot] = cycle + FILL_BOUND + 1;
      fill_held = 1;
      if (id >= 0 && line_owned(id))
        fail($sformatf("bench: fill beat for line %h, which the block owns", line_address[id]));
      if (id >= 0)
        for (int s = line_head[id]; s >= 0; s = store_next[store_slot(s)]) begin
          int owner = slot(store_entry[store_slot(s)]);
          if (store_entry[store_slot(s)] >= 0 && entry_state[owner] == OWNED && entry_claim_fixed[owner])
            fail($sformatf("bench: fill of frame %0d while its line may be draining", frame));
        end
      frame_data[frame][256 * fill_beat +: 256] = fill_data;
      frame_known[frame][32 * fill_beat +: 32] = '1;
      for (int k = 0; k < IMAGES; k++) begin
        frame_image[frame][k][256 * fill_beat +: 256] = fill_data;
        frame_image_known[frame][k][32 * fill_beat +: 32] = '1;
      end
      if (id >= 0)
        refresh_line(id);
    end
  endfunction

  function automatic void check_eviction();
    int pending = evict_last - evict_first;
    if (!link_judged())
      return;
    if (!link_running(cycle) || cycle < link_leave + 1) begin
      if (evict_ready)
        fail("evict_ready high while the link is in reset");
      evict_offered_since = NEVER;
    end
    if (evict_rvalid) begin
      if (pending == 0) begin
        if (cycle > evict_ignore_until)
          fail("evict_rvalid with no eviction request outstanding");
      end else begin
        compare_eviction(evict_first % EVICT_SLOTS);
        evict_first++;
        pending--;
      end
    end
    if (pending > 0 && cycle >= evict_deadline[evict_first % EVICT_SLOTS]) begin
      int first = evict_first % EVICT_SLOTS;
      fail($sformatf("eviction request accepted in cycle %0d not answered in time", evict_accept[first]));
      evict_first++;
    end
    if (!link_running(cycle) || cycle < link_leave + 1)
      return;
    if (evict_ready && evict_last - evict_first > 0) begin
      int newest = (evict_last - 1) % EVICT_SLOTS;
      // ready means the held request is read by the next edge
      if (evict_accept[newest] < cycle) begin
        evict_deadline[newest] = smaller(evict_deadline[newest], cycle + 3);
        beat_until[evict_beat_slot[newest]] = smaller(beat_until[evict_beat_slot[newest]], cycle + 1);
      end
    end
    if (evict_valid && !evict_ready) begin
      if (evict_offered_since == NEVER)
        evict_offered_since = cycle;
      if (cycle - evict_offered_since == PORT_PATIENCE)
        fail($sformatf("eviction request offered for %0d cycles and not accepted", PORT_PATIENCE));
    end else
      evict_offered_since = NEVER;
    if (evict_valid && evict_ready) begin
      int n = evict_last % EVICT_SLOTS;
      int frame = int'(evict_way) * 64 + int'(evict_set);
      int id = frame_line[frame];
      evict_frame[n] = frame;
      evict_half[n] = int'(evict_beat);
      evict_accept[n] = cycle;
      evict_deadline[n] = cycle + EVICT_BOUND + 1;
      evict_base[n] = frame_data[frame][256 * evict_beat +: 256];
      evict_known[n] = frame_known[frame][32 * evict_beat +: 32];
      evict_start[n] = id >= 0 ? line_head[id] : -1;
      evict_open[n] = frame_open[frame];
      evict_reset[n] = frame_reset[frame];
      evict_images[n] = frame_images[frame];
      for (int k = 0; k < IMAGES; k++) begin
        evict_image[n][k] = frame_image[frame][k][256 * evict_beat +: 256];
        evict_image_known[n][k] = frame_image_known[frame][k][32 * evict_beat +: 32];
      end
      if (id >= 0 && line_owned(id))
        fail($sformatf("bench: eviction of line %h while the block owns it, with no snoop first", line_address[id]));
      evict_beat_slot[n] = new_beat(0, frame, int'(evict_beat));
      beat_done_min[evict_beat_slot[n]] = cycle + 1;
      beat_until[evict_beat_slot[n]] = cycle + EVICT_BOUND;
      evict_last++;
    end
  endfunction

  function automatic bit beat_matches(logic [255:0] image, logic [31:0] known);
    for (int j = 0; j < 32; j++)
      if (known[j] && evict_rdata[8 * j +: 8] != image[8 * j +: 8])
        return 0;
    return 1;
  endfunction

  // The beat holds the line as drained up to some entry of that line.
  function automatic bit chain_matches(int n, logic [255:0] image, logic [31:0] known);
    int beat = evict_half[n];
    bit matched = beat_matches(image, known);
    for (int s = evict_start[n]; s >= 0 && !matched; s = store_next[store_slot(s)]) begin
      int q = store_slot(s);
      int owner = slot(store_entry[q]);
      if (!loose && (store_entry[q] < 0 || !(entry_state[owner] == DRAINED
          || (entry_claim_fixed[owner] && entry_claim_min[owner] + 2 <= cycle))))
        break;
      if (store_chunk[q] / 2 != beat)
        continue;
      for (int j = 0; j < 16; j++)
        if (store_mask_of[q][j]) begin
          image[8 * (16 * (store_chunk[q] % 2) + j) +: 8] = store_data_of[q][8 * j +: 8];
          known[16 * (store_chunk[q] % 2) + j] = 1'b1;
        end
      matched = beat_matches(image, known);
    end
    return matched;
  endfunction

  function automatic void compare_eviction(int n);
    int frame = evict_frame[n];
    evictions_checked++;
    beat_until[evict_beat_slot[n]] = smaller(beat_until[evict_beat_slot[n]], cycle);
    if (!evict_open[n]) begin
      if (!chain_matches(n, evict_base[n], evict_known[n]))
        fail($sformatf("eviction of set %0d way %0d beat %0d accepted in cycle %0d: data %h, expected %h (known %h)",
                       frame % 64, frame / 64, evict_half[n], evict_accept[n], evict_rdata, evict_base[n], evict_known[n]));
      return;
    end

    // A beat taken while the frame was undecided is judged against the images of that time,
    // even when an earlier beat has settled the frame since.
    if (!frame_open[frame] || frame_reset[frame] != evict_reset[n]) begin
      bit matched = 0;
      if (frame_reset[frame] == evict_reset[n])
        matched = chain_matches(n, evict_image[n][frame_chosen[frame]], evict_image_known[n][frame_chosen[frame]]);
      else
        for (int k = 0; k < evict_images[n]; k++)
          matched |= chain_matches(n, evict_image[n][k], evict_image_known[n][k]);
      if (!matched)
        fail($sformatf("eviction of set %0d way %0d beat %0d accepted in cycle %0d: data %h is not the line that the frame settled on (%h)",
                       frame % 64, frame / 64, evict_half[n], evict_accept[n], evict_rdata, evict_image[n][frame_chosen[frame]]));
      return;
    end

    // each beat rules out the images that it does not match, and the last one left settles the frame
    for (int k = 0; k < frame_images[frame]; k++)
      if (!chain_matches(n, evict_image[n][k], evict_image_known[n][k]))
        frame_alive[frame][k] = 1'b0;
    if (frame_alive[frame] == '0) begin
      fail($sformatf("eviction of set %0d way %0d beat %0d after a core reset cut a drain: data %h is the line as drained up to none of its %0d entries (old beat %h, merged %h)",
                     frame % 64, frame / 64, evict_half[n], evict_rdata, frame_images[frame] - 1,
                     evict_image[n][0], evict_image[n][frame_images[frame] - 1]));
      frame_open[frame] = 0;
      frame_chosen[frame] = 0;
    end else if ($countones(frame_alive[frame]) == 1) begin
      for (int k = 0; k < frame_images[frame]; k++)
        if (frame_alive[frame][k]) begin
          frame_data[frame] = frame_image[frame][k];
          frame_known[frame] = frame_image_known[frame][k];
          frame_chosen[frame] = k;
        end
      frame_open[frame] = 0;
      if (frame_line[frame] >= 0)
        refresh_line(frame_line[frame]);
    end
  endfunction

  // EMPTY FLAG AND STORE READY
  function automatic void check_empty();
    bit must_low = 0;
    bit must_high;
    int straddling = -1;
    int straddle_count = 0;
    if (!judged())
      return;
    if (core_low || cycle < core_release + core_leave + 1) begin
      if (!sb_empty)
        fail("sb_empty low during a core reset");
      return;
    end
    if (last_handshake >= cycle - 2)
      must_low = 1;
    must_high = !must_low && placed_count == store_count && !loose;
    for (int q = larger(0, entry_alloc - entries - 24); q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] == CLEARED)
        continue;
      if (free_earliest(e) > cycle - 1 && !loose)
        must_low = 1;
      if (free_latest(e) > cycle - 1) begin
        must_high = 0;
        if (free_earliest(e) <= cycle - 1) begin
          straddling = q;
          straddle_count++;
        end
      end
    end
    if (must_low && sb_empty)
      fail("sb_empty high while the buffer holds a store");
    if (must_high && !sb_empty)
      fail("sb_empty low with every entry drained and no store waiting");
    if (must_low || must_high)
      return;
    if (sb_empty && loose && placed_count == store_count && last_handshake < cycle - 2) begin
      settle_empty();
      return;
    end
    // the flag tells when the last drain write happened
    if (!loose && straddle_count == 1 && placed_count == store_count && last_handshake < cycle - 2) begin
      int e = slot(straddling);
      if (sb_empty)
        narrow(e, entry_claim_min[e], smaller(entry_claim_max[e], cycle - 3));
      else
        narrow(e, larger(entry_claim_min[e], cycle - 2), entry_claim_max[e]);
    end
  endfunction

  function automatic void check_ready();
    bit must_high;
    if (!judged())
      return;
    if (store_ready[1] != store_ready[0])
      fail($sformatf("st1_ready %0d differs from st0_ready %0d", store_ready[1], store_ready[0]));
    if (core_low || cycle < core_release + core_leave + 1) begin
      if (store_ready[0])
        fail("st0_ready high while the core domain is in reset");
      if (!core_low && cycle >= core_release + 1)
        add_event(7, cycle + 1, NEVER);
      return;
    end
    if (!store_ready[0])
      add_event(7, cycle + 1, cycle + 2);
    must_high = !loose && cycle >= core_release + core_leave + 2 && last_handshake <= cycle - 5 && placed_count == store_count;
    for (int q = larger(0, entry_alloc - entries - 24); q < entry_alloc && must_high; q++) begin
      int e = slot(q);
      if (entry_state[e] != CLEARED && free_latest(e) > cycle - 2)
        must_high = 0;
    end
    if (must_high && !store_ready[0])
      fail("st0_ready low with every entry drained and no store waiting");
  endfunction

  // SNOOP ACKNOWLEDGMENT, TWO CYCLES AFTER EACH SNOOP
  function automatic void check_acknowledge();
    bit expected = snoop_sampled[(cycle - ACK_LATENCY) & 3] == cycle - ACK_LATENCY;
    if (!link_running(cycle) || !core_seen_reset)
      return;
    if (snp_ack != expected)
      fail(expected ? $sformatf("snoop of cycle %0d not acknowledged in cycle %0d", cycle - ACK_LATENCY, cycle)
                    : "snp_ack high with no snoop two cycles before");
  endfunction

  // RESETS
  function automatic void merge_images(int frame);
    logic [511:0] first;
    logic [63:0] agreed = '1;
    bit found = 0;
    for (int k = 0; k < frame_images[frame]; k++) begin
      if (!frame_alive[frame][k])
        continue;
      if (!found)
        first = frame_image[frame][k];
      found = 1;
      agreed &= frame_image_known[frame][k];
      for (int j = 0; j < 64; j++)
        if (frame_image[frame][k][8 * j +: 8] != first[8 * j +: 8])
          agreed[j] = 1'b0;
    end
    frame_image[frame][0] = first;
    frame_image_known[frame][0] = agreed;
    frame_images[frame] = 1;
    frame_alive[frame] = 1;
  endfunction

  function automatic void open_frame(int order);
    int e = slot(order);
    int frame = entry_frame[e];
    int k;
    if (!frame_open[frame]) begin
      frame_image[frame][0] = frame_data[frame];
      frame_image_known[frame][0] = frame_known[frame];
      frame_images[frame] = 1;
      frame_alive[frame] = 1;
    end

    // A frame left undecided by an earlier reset is cut again, and the two cuts are
    // independent. Its surviving images therefore become image 0, known only where they agree.
    if (frame_open[frame] && frame_reset[frame] != core_resets)
      merge_images(frame);
    frame_reset[frame] = core_resets;
    frame_open[frame] = 1;
    if (frame_images[frame] >= IMAGES)
      return;
    k = frame_images[frame];
    frame_image[frame][k] = frame_image[frame][k - 1];
    frame_image_known[frame][k] = frame_image_known[frame][k - 1];
    for (int s = line_head[entry_line_id[e]]; s >= 0; s = store_next[store_slot(s)])
      if (store_entry[store_slot(s)] == order)
        apply_store(frame_image[frame][k], frame_image_known[frame][k], s);
    frame_images[frame] = k + 1;
    frame_alive[frame][k] = 1'b1;
  endfunction

  function automatic void clear_core();
    bit cutting = 1;
    int target = -1;
    // A drain claimed up to two cycles after the first low sample may still write, also
    // for a grant sampled in the cycle before.
    if (grant_waiting && !grant_stale && index_known) begin
      target = entry_by_index(grant_entry, REQUESTED);
      if (target >= 0 && entry_generation[slot(target)] != grant_generation)
        target = -1;
    end
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (q == target)
        entry_frame[e] = grant_frame;
      if (((entry_state[e] == OWNED && !entry_cancel[e] && (entry_claim_fixed[e] || entry_own_min[e] <= cycle + 2))
           || q == target) && entry_frame[e] >= 0 && cutting)
        open_frame(q);
      else
        cutting = 0;
      entry_state[e] = CLEARED;
    end
    entry_head = entry_alloc;
    for (int id = 0; id < line_total; id++)
      if (line_head[id] >= 0) begin
        line_head[id] = -1;
        refresh_line(id);
      end
    placed_count = store_count;
    visible_count = store_count;
    index_known = 0;
    loose = 0;
    drain_last_min = -NEVER;
    drain_last_max = -NEVER;
    for (int k = 0; k < 8; k++) begin
      if (load_state[k][0] == TAKEN)
        load_state[k][0] = DROPPED;
      if (load_state[k][1] == TAKEN)
        load_state[k][1] = DROPPED;
    end
    for (int i = 0; i < 8; i++) begin
      event_count[i] = 0;
      counter_unsure[i] = 0;
    end
    window_min = smaller(window_min, WINDOW_RESET);
    window_max = larger(window_max, WINDOW_RESET);
    low_min = smaller(low_min, low_reset());
    low_max = larger(low_max, low_reset());
    high_min = smaller(high_min, high_reset());
    high_max = larger(high_max, high_reset());
    config_settling = 1;
    config_need_busy = 1;
    config_busy_seen = 0;
    if (generation_known)
      generation = !generation;
    owed_credits = outstanding;
    credits_since_reset = 0;
    for (int i = 0; i < ungranted_count; i++)
      ungranted_old[i] = 1;
    old_grants_due = ungranted_count;
    request_stall = 0;
    core_resets++;
  endfunction

  function automatic void clear_link();
    outstanding = 0;
    owed_credits = 0;
    credits_since_reset = 0;
    generation_known = 0;
    ungranted_count = 0;
    old_grants_due = 0;
    grant_waiting = 0;
    grant_stale = 0;
    if (fill_held)
      frame_known[beat_frame[fill_slot]][32 * beat_index[fill_slot] +: 32] = '0;
    fill_held = 0;
    evict_first = evict_last;
    evict_ignore_until = cycle + EVICT_BOUND + 4;
    snoop_waiting = 0;
    for (int i = 0; i < 4; i++)
      snoop_sampled[i] = -NEVER;
  endfunction

  // REQUESTS WAITING FOR THEIR GRANTS
  function automatic void add_ungranted(int entry, bit sent_generation);
    if (ungranted_count >= LINK_SLOTS) begin
      fail("model: more requests without a grant than it records");
      return;
    end
    ungranted_entry[ungranted_count] = entry;
    ungranted_generation[ungranted_count] = sent_generation;
    ungranted_old[ungranted_count] = 0;
    ungranted_count++;
  endfunction

  // A grant answers the oldest request of its entry and generation. The block must drop
  // one that answers a request sent before a core reset, even where a new request has the
  // same entry and generation.
  function automatic bit take_grant(int entry, bit sent_generation);
    for (int i = 0; i < ungranted_count; i++)
      if (ungranted_entry[i] == entry && ungranted_generation[i] == sent_generation) begin
        bit old = ungranted_old[i];
        for (int j = i; j < ungranted_count - 1; j++) begin
          ungranted_entry[j] = ungranted_entry[j + 1];
          ungranted_generation[j] = ungranted_generation[j + 1];
          ungranted_old[j] = ungranted_old[j + 1];
        end
        ungranted_count--;
        if (old)
          old_grants_due--;
        return old;
      end
    return 0;
  endfunction

  // LINK INPUTS OF THE CYCLE
  function automatic void record_link();
    if (own_credit && link_running(cycle)) begin
      if (outstanding == 0)
        fail("bench: credit returned with no request outstanding");
      else
        outstanding--;
      credits_since_reset++;
    end
    if (snp_valid && link_running(cycle))
      snoop_sampled[cycle & 3] = cycle;
    grant_waiting = own_grant_valid && link_running(cycle);
    grant_stale = grant_waiting && take_grant(int'(own_grant_entry), own_grant_gen);
    grant_entry = int'(own_grant_entry);
    grant_generation = own_grant_gen;
    grant_frame = int'(own_grant_way) * 64 + int'(own_grant_set);
    snoop_waiting = snp_valid && link_running(cycle);
    snoop_line_waiting = longint'(snp_line);
  endfunction

  // CONFIGURATION AND SNAPSHOT
  function automatic void widen_config(int window, int low, int high);
    window_min = smaller(window_min, window);
    window_max = larger(window_max, window);
    low_min = smaller(low_min, low);
    low_max = larger(low_max, low);
    high_min = smaller(high_min, high);
    high_max = larger(high_max, high);
    config_settling = 1;
    config_since = fabric_cycle;
  endfunction

  function automatic void settle_config();
    window_min = register_window;
    window_max = register_window;
    low_min = register_low;
    low_max = register_low;
    high_min = register_high;
    high_max = register_high;
    config_settling = 0;
    config_need_busy = 0;
    config_busy_seen = 0;
  endfunction

  function automatic void close_snapshot();
    for (int i = 0; i < 8; i++) begin
      int n = event_count[i];
      int first = n > EVENT_SLOTS ? n - EVENT_SLOTS : 0;
      count_low[i] = longint'(first);
      count_high[i] = longint'(first);
      for (int m = first; m < n; m++) begin
        if (event_latest[i][m % EVENT_SLOTS] <= snapshot_start)
          count_low[i]++;
        if (event_earliest[i][m % EVENT_SLOTS] <= cycle)
          count_high[i]++;
      end
      if (counter_unsure[i]) begin
        count_low[i] = 0;
        count_high[i] = 64'hffff_ffff;
      end
    end
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_state[e] == OWNED && entry_claim_fixed[e] && !entry_cancel[e] && entry_claim_min[e] + 2 <= cycle)
        count_high[3]++;
    end
    snapshot_running = 0;
    snapshot_taken = 1;
  endfunction

  function automatic void write_register(logic [7:0] address, logic [31:0] value);
    int number;
    case (address)
      8'h04: begin
        if (value[0] && !snapshot_running) begin
          snapshot_running = 1;
          snapshot_start = cycle;
          snapshot_since = fabric_cycle;
          snapshot_write_step = fabric_cycle;
        end
      end
      8'h08: begin
        number = int'(value[5:0]);
        if (number == 0)
          number = 1;
        register_window = smaller(number, entries);
        widen_config(register_window, register_low, register_high);
        config_write_step = fabric_cycle;
        config_busy_seen = 0;
      end
      8'h0C: begin
        register_low = smaller(int'(value[5:0]), entries);
        register_high = smaller(int'(value[13:8]), entries);
        widen_config(register_window, register_low, register_high);
        config_write_step = fabric_cycle;
        config_busy_seen = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void read_register(logic [7:0] address, logic [31:0] value);
    logic [31:0] expected = '0;
    int number;
    case (address)
      8'h00: begin
        if (!entries_known && value[7:0] >= 8'd24 && value[7:0] <= 8'd48)
          set_entries(int'(value[7:0]));
        expected = 32'h1D5B_0400 + 32'(entries);
      end
      8'h08: expected = register_window;
      8'h0C: expected = {18'b0, 6'(register_high), 2'b0, 6'(register_low)};
      8'h10: begin
        check_status(value);
        return;
      end
      8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C: begin
        number = (int'(address) - 32) / 4;
        if (snapshot_running)
          return;
        if (!snapshot_taken)
          expected = '0;
        else begin
          if (longint'(value) < count_low[number] || longint'(value) > count_high[number])
            fabric_fail($sformatf("COUNT%0d reads %0d, expected %0d to %0d", number, value, count_low[number], count_high[number]));
          return;
        end
      end
      default: expected = '0;
    endcase
    if (value != expected)
      fabric_fail($sformatf("read of offset %h gives %h, expected %h", address, value, expected));
  endfunction

  function automatic void check_status(logic [31:0] value);
    bit busy = value[0];
    bit snapping = value[1];
    if (value[31:2] != '0)
      fabric_fail($sformatf("STATUS reserved bits read %h", value));
    if (config_write_step == ahb_address_step && !busy)
      fabric_fail("CFG_BUSY low right after a configuration write");
    if (snapshot_write_step == ahb_address_step && !snapping)
      fabric_fail("SNAP_BUSY low right after a snapshot request");
    if (busy) begin
      config_busy_seen = 1;
      if (config_settling && !config_need_busy && fabric_cycle - config_since > HANDSHAKE_BOUND)
        fabric_fail($sformatf("CFG_BUSY still high %0d fabric cycles after a configuration write", fabric_cycle - config_since));
    end else if (config_settling && (!config_need_busy || config_busy_seen))
      settle_config();
    if (snapping) begin
      if (snapshot_running && fabric_cycle - snapshot_since > HANDSHAKE_BOUND && !core_low)
        fabric_fail($sformatf("SNAP_BUSY still high %0d fabric cycles after the request", fabric_cycle - snapshot_since));
    end else if (snapshot_running && snapshot_write_step != ahb_address_step)
      close_snapshot();
  endfunction

  // FABRIC DOMAIN
  function automatic void fabric_step();
    bit entering;
    if (!fabric_rst_n) begin
      // a reset that returns before the last one has left keeps the registers in reset
      if (!fabric_low) begin
        bit held = fabric_held(fabric_cycle);
        fabric_enter = test_mode ? 0 : 2;
        fabric_low_since = held ? fabric_cycle - fabric_enter : fabric_cycle;
        fabric_low = 1;
        fabric_release = NEVER;
      end
    end else if (fabric_low) begin
      fabric_low = 0;
      fabric_release = fabric_cycle;
      fabric_leave = test_mode ? 0 : 4;
    end
    entering = fabric_held(fabric_cycle) && !fabric_held(fabric_cycle - 1);
    if (!fabric_seen_reset) begin
      if (entering)
        reset_registers();
      return;
    end
    if (fabric_held(fabric_cycle - 1)) begin
      if (ahb_hreadyout)
        fabric_fail("ahb_hreadyout high while the fabric domain is in reset");
    end

    // data phase
    case (ahb_phase)
      READ_PHASE: begin
        if (!ahb_hreadyout || ahb_hresp)
          fabric_fail($sformatf("read of offset %h: hreadyout %0d hresp %0d, expected an OKAY with no wait",
                                ahb_address_held, ahb_hreadyout, ahb_hresp));
        else
          read_register(ahb_address_held, ahb_hrdata);
        ahb_phase = NO_PHASE;
      end
      WRITE_PHASE: begin
        if (!ahb_hreadyout || ahb_hresp)
          fabric_fail($sformatf("write of offset %h: hreadyout %0d hresp %0d, expected an OKAY with no wait",
                                ahb_address_held, ahb_hreadyout, ahb_hresp));
        write_register(ahb_address_held, ahb_hwdata);
        ahb_phase = NO_PHASE;
      end
      ERROR_FIRST: begin
        if (ahb_hreadyout || !ahb_hresp)
          fabric_fail("first ERROR cycle expected hreadyout low and hresp high");
        ahb_phase = ERROR_SECOND;
      end
      ERROR_SECOND: begin
        if (!ahb_hreadyout || !ahb_hresp)
          fabric_fail("second ERROR cycle expected hreadyout and hresp high");
        ahb_phase = NO_PHASE;
      end
      default: begin
        if (!fabric_low && fabric_cycle >= fabric_release + 6 && !ahb_hreadyout)
          fabric_fail("ahb_hreadyout low with no transfer in its data phase");
        if (!fabric_low && fabric_cycle >= fabric_release + 5 && ahb_hresp)
          fabric_fail("ahb_hresp high with no transfer in its data phase");
      end
    endcase

    // address phase
    if (ahb_phase == NO_PHASE && fabric_running(fabric_cycle) && ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      ahb_transfers++;
      ahb_address_held = ahb_haddr;
      ahb_address_step = fabric_cycle;
      if (ahb_hsize != 3'd2)
        ahb_phase = ERROR_FIRST;
      else
        ahb_phase = ahb_hwrite ? WRITE_PHASE : READ_PHASE;
    end

    // A transfer in its data phase at edge s+2 completes at that edge, and the reset then
    // clears what it wrote.
    if (entering)
      reset_registers();
  endfunction

  function automatic void reset_registers();
    register_window = WINDOW_RESET;
    register_low = low_reset();
    register_high = high_reset();
    widen_config(register_window, register_low, register_high);
    snapshot_running = 0;
    snapshot_taken = 0;
    ahb_phase = NO_PHASE;
    fabric_seen_reset = 1;
  endfunction

  always @(posedge fabric_clk) begin
    fabric_step();
    fabric_cycle++;
  end

  // LINK RESET
  // Let k be the first of 16 edges in a row at which both ports are sampled low. The link takes
  // the reset at edge k+19 and leaves it at j+4, where j is the first edge with either port
  // high, so it is held at edge t exactly when both were low at every edge from t-19 to t-4.
  // In test mode the ports drive the link reset directly.
  function automatic void update_link_reset();
    bit held;
    link_samples = {link_samples[18:0], !core_rst_n && !fabric_rst_n};
    held = test_mode ? link_samples[0] : &link_samples[19:4];
    if (held && !link_low) begin
      link_low = 1;
      link_enter = cycle;
      link_leave = NEVER;
      link_seen_reset = 1;
      clear_link();
    end else if (!held && link_low) begin
      link_low = 0;
      link_leave = cycle;
    end
  endfunction

  // CORE DOMAIN
  function automatic void core_step();
    if (!core_rst_n) begin
      // A reset sampled again before the registers have run since the last release is the same
      // reset, so the generation changes only once.
      if (!core_low) begin
        int enter = test_mode ? 1 : 3;
        bit continued = core_seen_reset && core_release + core_leave > cycle + enter - 2;
        core_low = 1;
        core_release = NEVER;
        if (!continued) begin
          core_low_since = cycle;
          core_enter = enter;
          clear_core();
        end
      end
      if (cycle >= core_low_since + core_enter)
        core_seen_reset = 1;
    end else if (core_low) begin
      core_low = 0;
      core_release = cycle;
      core_leave = test_mode ? 0 : 4;
    end
    update_link_reset();

    make_visible();
    place_stores();

    // outputs of this cycle
    check_acknowledge();
    if (core_seen_reset && core_low && !judged() && own_req_valid && link_running(cycle))
      take_late_request();
    if (judged()) begin
      if ((core_low || cycle < core_release + core_leave + 1) && own_req_valid)
        fail("own_req_valid high while the core domain is in reset");
      else
        check_request();
      check_empty();
      check_ready();
      check_answer(0);
      check_answer(1);
    end
    check_fill();
    check_eviction();
    analyse_load(0);
    analyse_load(1);

    // edge at the end of this cycle
    if (grant_waiting)
      apply_grant();
    if (snoop_waiting)
      apply_snoop();
    record_link();
    if (store_valid[0] && store_ready[0] && judged()) begin
      if (!running(cycle))
        fail("pair accepted while the core domain is in reset");
      else
        accept_pair();
    end
    if (store_valid[1] && !store_valid[0])
      fail("bench: st1_valid without st0_valid");
    record_load(0);
    record_load(1);
    complete_drains();
    update_claims();
    check_request_progress();
  endfunction

  always @(posedge core_clk) begin
    core_step();
    cycle++;
  end

  // QUERIES FOR THE BENCH
  function automatic bit line_buffered(longint address);
    if (!line_id_of.exists(address))
      return 0;
    return line_head[line_id_of[address]] >= 0;
  endfunction

  function automatic bit buffer_drained();
    return placed_count == store_count && entry_head == entry_alloc && !loose;
  endfunction

  function automatic longint youngest_line();
    if (entry_alloc == entry_head || entry_alloc == 0)
      return -1;
    return entry_line[slot(entry_alloc - 1)];
  endfunction

  function automatic int youngest_index();
    if (entry_alloc == entry_head || entry_alloc == 0 || !index_known)
      return -1;
    return (entry_alloc - 1 + index_offset) % entries;
  endfunction

  function automatic bit youngest_unowned();
    if (entry_alloc == entry_head || entry_alloc == 0)
      return 1;
    return entry_state[slot(entry_alloc - 1)] == IDLE;
  endfunction

  // A snoop is safe to model when no entry of its line may be near a drain claim.
  function automatic bit snoop_safe(longint address);
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_line[e] != address || entry_state[e] == DRAINED || entry_state[e] == CLEARED)
        continue;
      if (entry_state[e] == IDLE)
        continue;
      if (q - entry_head < 8)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit fill_safe(longint address);
    if (fill_held)
      return 0;
    for (int q = entry_head; q < entry_alloc; q++) begin
      int e = slot(q);
      if (entry_line[e] == address && entry_state[e] == OWNED)
        return 0;
    end
    return 1;
  endfunction

  function automatic logic [255:0] frame_beat(int frame, int beat);
    return frame_data[frame][256 * beat +: 256];
  endfunction

  function automatic bit frame_beat_known(int frame, int beat);
    return frame_known[frame][32 * beat +: 32] == '1;
  endfunction

  function automatic int frame_of_line(longint address);
    if (!line_id_of.exists(address))
      return -1;
    return line_frame[line_id_of[address]];
  endfunction

  function automatic void report();
    $display("model: %0d stores, %0d entries, %0d drains, %0d loads valid (%0d exact, %0d unchecked), %0d replays, %0d evictions checked, %0d grants dropped, %0d AHB transfers",
             stores_accepted, entry_alloc, drains_total, loads_valid, loads_exact, loads_unchecked, loads_replayed,
             evictions_checked, grants_dropped, ahb_transfers);
    if (loads_early > 0)
      $display("model: %0d loads saw a store accepted less than three cycles before them", loads_early);
    if (loose_count > 0)
      $display("model: %0d outcomes could not be told apart and were checked loosely", loose_count);
  endfunction

endmodule
