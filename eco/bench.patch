--- a/design.json
+++ b/design.json
@@ -56,18 +56,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=merge",
-      "+test=forward",
-      "+test=ownership",
-      "+test=drain",
-      "+test=array",
-      "+test=empty",
-      "+test=ahb",
-      "+test=core_reset",
-      "+test=fabric_reset",
-      "+test=random +seed=9",
-      "+test=cases"
+      "+test=workload +eco=snoop_hold",
+      "+test=merge +eco=snoop_hold",
+      "+test=forward +eco=snoop_hold",
+      "+test=ownership +eco=snoop_hold",
+      "+test=drain,snoop_hold +eco=snoop_hold",
+      "+test=array +eco=snoop_hold",
+      "+test=empty +eco=snoop_hold",
+      "+test=ahb +eco=snoop_hold",
+      "+test=core_reset +eco=snoop_hold",
+      "+test=fabric_reset +eco=snoop_hold",
+      "+test=random +seed=9 +eco=snoop_hold",
+      "+test=cases +eco=snoop_hold"
     ]
   },
   "spec": "doc/interface.rst",
--- a/model/l1d_store_model.sv
+++ b/model/l1d_store_model.sv
@@ -72,6 +72,7 @@
   // LIMITS OF THE SPECIFICATION
   localparam int OWN_CREDITS = 4;
   localparam int ACK_LATENCY = 2;
+  localparam int ACK_BOUND = 4;
   localparam int LOAD_LATENCY = 5;
   localparam int FILL_BOUND = 12;
   localparam int EVICT_BOUND = 16;
@@ -90,6 +91,7 @@
   localparam int EVENT_SLOTS = 16384;
   localparam int BEAT_SLOTS = 16;
   localparam int EVICT_SLOTS = 16;
+  localparam int ACK_SLOTS = 16;
   localparam int NEVER = 32'h3fff_ffff;
 
   typedef enum int {IDLE, REQUESTED, OWNED, DRAINED, CLEARED} entry_state_t;
@@ -115,6 +117,9 @@
   bit loose = 0;
   bit verbose = 0;
 
+  // REVISION
+  bit snoop_hold = 0;             // the ECO's drain write holds a snoop's acknowledgment
+
   // CORE RESET
   bit core_low = 0;
   int core_low_since = 0;
@@ -141,7 +146,6 @@
   bit grant_stale = 0;
   bit generation_known = 0;
   bit generation = 0;
-  int snoop_sampled [4];
   bit grant_waiting = 0;
   int grant_entry;
   bit grant_generation;
@@ -150,6 +154,19 @@
   longint snoop_line_waiting;
   int request_stall = 0;
 
+  // SNOOPS WAITING FOR THEIR ACKNOWLEDGMENT, IN ORDER
+  int ack_sampled [ACK_SLOTS];
+  longint ack_line [ACK_SLOTS];
+  int ack_hold_min [ACK_SLOTS];        // a held acknowledgment comes in this cycle at the earliest
+  int ack_hold_max [ACK_SLOTS];        // and in this one at the latest
+  int ack_claim [ACK_SLOTS];           // claim cycle of the write that holds it
+  int ack_first = 0;
+  int ack_last = 0;
+  int ack_previous = -NEVER;
+  int acks_total = 0;
+  int acks_held = 0;
+  int ack_latency_most = 0;
+
   // STORES
   longint store_line [STORE_SLOTS];
   int store_line_id [STORE_SLOTS];
@@ -338,8 +355,6 @@
       load_state[k][0] = NO_LOAD;
       load_state[k][1] = NO_LOAD;
     end
-    for (int i = 0; i < 4; i++)
-      snoop_sampled[i] = -NEVER;
     for (int i = 0; i < 8; i++) begin
       event_count[i] = 0;
       counter_unsure[i] = 0;
@@ -1222,6 +1237,11 @@
     int sampled = cycle - 1;
     if (verbose)
       $display("model %0d: snoop of line %h sampled in cycle %0d applies", cycle, snoop_line_waiting, sampled);
+
+    // The model clears the entries at the first low sample of a core reset, while the design
+    // may still claim up to two cycles later and hold the acknowledgment for that write.
+    if (snoop_hold && core_low && sampled >= core_low_since - 1 && sampled <= core_low_since + 1)
+      hold_acknowledge(-NEVER, sampled + ACK_BOUND, NEVER);
     for (int q = entry_head; q < entry_alloc; q++) begin
       int e = slot(q);
       if (entry_state[e] != OWNED || entry_line[e] != snoop_line_waiting)
@@ -1240,13 +1260,33 @@
       end else if (entry_claim_max[e] <= sampled - 1) begin
         // written and freed before the snoop applies
       end else if (entry_claim_min[e] >= sampled && entry_claim_max[e] <= sampled + 1) begin
-        entry_cancel[e] = 1;
-        add_event(6, cycle, cycle + 3);
-      end else
+        if (snoop_hold)
+          hold_acknowledge(entry_claim_min[e] + 3, entry_claim_max[e] + 3, entry_claim_min[e]);
+        else begin
+          entry_cancel[e] = 1;
+          add_event(6, cycle, cycle + 3);
+        end
+      end else begin
+        if (snoop_hold)
+          hold_acknowledge(-NEVER, smaller(entry_claim_max[e], sampled + 1) + 3, NEVER);
         go_loose("a snoop near a drain claim");
+      end
     end
   endfunction
 
+  // The snoop being applied is the youngest one waiting for its acknowledgment.
+  function automatic void hold_acknowledge(int earliest, int latest, int claim);
+    int n;
+    if (ack_last == ack_first)
+      return;
+    n = (ack_last - 1) % ACK_SLOTS;
+    if (ack_sampled[n] != cycle - 1)
+      return;
+    ack_hold_min[n] = larger(ack_hold_min[n], earliest);
+    ack_hold_max[n] = larger(ack_hold_max[n], latest);
+    ack_claim[n] = smaller(ack_claim[n], claim);
+  endfunction
+
   // LOAD REQUEST, COMPARE, ARRAY READ AND ANSWER
   function automatic void record_load(int pipe);
     int k = cycle & 7;
@@ -1920,14 +1960,58 @@
       fail("st0_ready low with every entry drained and no store waiting");
   endfunction
 
-  // SNOOP ACKNOWLEDGMENT, TWO CYCLES AFTER EACH SNOOP
+  // SNOOP ACKNOWLEDGMENTS, IN SNOOP ORDER
+  // Each comes two cycles after its snoop, or after the one before it if that one came
+  // later. Under the snoop hold, a drain write that the snoop met delays it to the cycle
+  // after the write.
+  function automatic void add_snoop();
+    int n = ack_last % ACK_SLOTS;
+    if (ack_last - ack_first >= ACK_SLOTS) begin
+      fail("model: more snoops waiting for their acknowledgment than it records");
+      return;
+    end
+    ack_sampled[n] = cycle;
+    ack_line[n] = longint'(snp_line);
+    ack_hold_min[n] = -NEVER;
+    ack_hold_max[n] = -NEVER;
+    ack_claim[n] = NEVER;
+    ack_last++;
+  endfunction
+
   function automatic void check_acknowledge();
-    bit expected = snoop_sampled[(cycle - ACK_LATENCY) & 3] == cycle - ACK_LATENCY;
+    int n;
+    int sampled;
+    int earliest;
+    int latest;
     if (!link_running(cycle) || !core_seen_reset)
       return;
-    if (snp_ack != expected)
-      fail(expected ? $sformatf("snoop of cycle %0d not acknowledged in cycle %0d", cycle - ACK_LATENCY, cycle)
-                    : "snp_ack high with no snoop two cycles before");
+    if (ack_first == ack_last) begin
+      if (snp_ack)
+        fail("snp_ack high with no snoop waiting for its acknowledgment");
+      return;
+    end
+    n = ack_first % ACK_SLOTS;
+    sampled = ack_sampled[n];
+    earliest = larger(larger(sampled + ACK_LATENCY, ack_hold_min[n]), ack_previous + 1);
+    latest = larger(larger(sampled + ACK_LATENCY, ack_hold_max[n]), ack_previous + 1);
+    if (!snp_ack && cycle < latest)
+      return;
+    if (!snp_ack)
+      fail($sformatf("snoop of cycle %0d (line %h) not acknowledged in cycle %0d", sampled, ack_line[n], cycle));
+    else if (cycle < earliest && ack_claim[n] != NEVER)
+      fail($sformatf("snoop of cycle %0d (line %h) acknowledged in cycle %0d, expected in cycle %0d: the snoop hold keeps it until the cycle after the write of the drain claimed in cycle %0d",
+                     sampled, ack_line[n], cycle, earliest, ack_claim[n]));
+    else if (cycle < earliest)
+      fail($sformatf("snoop of cycle %0d (line %h) acknowledged in cycle %0d, expected in cycle %0d",
+                     sampled, ack_line[n], cycle, earliest));
+    else begin
+      acks_total++;
+      if (cycle > larger(sampled + ACK_LATENCY, ack_previous + 1))
+        acks_held++;
+      ack_latency_most = larger(ack_latency_most, cycle - sampled);
+    end
+    ack_previous = cycle;
+    ack_first++;
   endfunction
 
   // RESETS
@@ -2042,6 +2126,10 @@
     old_grants_due = ungranted_count;
     request_stall = 0;
     core_resets++;
+
+    // the reset may cut the hold of an acknowledgment
+    for (int i = ack_first; i < ack_last; i++)
+      ack_hold_min[i % ACK_SLOTS] = -NEVER;
   endfunction
 
   function automatic void clear_link();
@@ -2059,8 +2147,8 @@
     evict_first = evict_last;
     evict_ignore_until = cycle + EVICT_BOUND + 4;
     snoop_waiting = 0;
-    for (int i = 0; i < 4; i++)
-      snoop_sampled[i] = -NEVER;
+    ack_first = ack_last;
+    ack_previous = -NEVER;
   endfunction
 
   // REQUESTS WAITING FOR THEIR GRANTS
@@ -2105,7 +2193,7 @@
       credits_since_reset++;
     end
     if (snp_valid && link_running(cycle))
-      snoop_sampled[cycle & 3] = cycle;
+      add_snoop();
     grant_waiting = own_grant_valid && link_running(cycle);
     grant_stale = grant_waiting && take_grant(int'(own_grant_entry), own_grant_gen);
     grant_entry = int'(own_grant_entry);
@@ -2515,6 +2603,8 @@
              evictions_checked, grants_dropped, ahb_transfers);
     if (loads_early > 0)
       $display("model: %0d loads saw a store accepted less than three cycles before them", loads_early);
+    $display("model: %0d snoop acknowledgments, %0d held by a drain write, the latest %0d cycles after its snoop",
+             acks_total, acks_held, ack_latency_most);
     if (loose_count > 0)
       $display("model: %0d outcomes could not be told apart and were checked loosely", loose_count);
   endfunction
--- a/tb/l1d_store_drivers.svh
+++ b/tb/l1d_store_drivers.svh
@@ -237,6 +237,7 @@
   int credits_sent = 0;
   int snoops_sent = 0;
   int acks_seen = 0;
+  int ack_cycles [$];
   int grant_delay = 2;
   int grant_jitter = 0;
   int grant_after_fill = 0;
@@ -292,8 +293,10 @@
     bit sent;
     if (own_req_valid === 1'b1 && !l2_in_reset)
       take_request(int'(own_req_entry), own_req_gen, longint'(own_req_line), tb_cycle - 1);
-    if (snp_ack === 1'b1)
+    if (snp_ack === 1'b1) begin
       acks_seen++;
+      ack_cycles.push_back(tb_cycle - 1);
+    end
 
     if (!credits_held && credit_due.size() > 0 && credit_due[0] <= tb_cycle) begin
       own_credit <= 1'b1;
--- a/tb/l1d_store_tb.sv
+++ b/tb/l1d_store_tb.sv
@@ -240,31 +240,60 @@
   `include "../tests/cases/random.svh"
   `include "../tests/cases/counterexamples.svh"
   `include "../tests/cases/link.svh"
+  `include "../tests/cases/snoop_hold.svh"
+
+  // TESTS OF ONE RUN, SEPARATED BY COMMAS
+  function automatic void split_tests(string text, output string names [$]);
+    int start = 0;
+    names.delete();
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text.getc(i) == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
 
   // RUN
+  // +eco=snoop_hold holds every test to the rules of the ECO revision, which the
+  // snoop_hold test selects by itself.
   initial begin
     string test = "workload";
+    string revision = "";
+    string names [$];
     int seed = 1;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("eco=%s", revision));
+    split_tests(test, names);
+    model.snoop_hold = revision == "snoop_hold";
+    foreach (names[i])
+      if (names[i] == "snoop_hold")
+        model.snoop_hold = 1;
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
-    $display("test %s, seed %0d, core period %0.3f ns", test, seed, core_period);
+    if (model.snoop_hold)
+      $display("test %s, seed %0d, core period %0.3f ns, snoop hold revision", test, seed, core_period);
+    else
+      $display("test %s, seed %0d, core period %0.3f ns", test, seed, core_period);
+    if (revision != "" && revision != "snoop_hold")
+      model.fail($sformatf("bench: unknown revision %s", revision));
     power_on();
-    case (test)
-      "workload": test_workload();
-      "merge": test_merge();
-      "forward": test_forward();
-      "ownership": test_ownership();
-      "drain": test_drain();
-      "array": test_array();
-      "empty": test_empty();
-      "ahb": test_ahb();
-      "core_reset": test_core_reset();
-      "fabric_reset": test_fabric_reset();
-      "random": test_random();
-      "cases": test_cases();
-      default: model.fail($sformatf("bench: unknown test %s", test));
-    endcase
+    foreach (names[i])
+      case (names[i])
+        "workload": test_workload();
+        "merge": test_merge();
+        "forward": test_forward();
+        "ownership": test_ownership();
+        "drain": test_drain();
+        "array": test_array();
+        "empty": test_empty();
+        "ahb": test_ahb();
+        "core_reset": test_core_reset();
+        "fabric_reset": test_fabric_reset();
+        "random": test_random();
+        "cases": test_cases();
+        "snoop_hold": test_snoop_hold();
+        default: model.fail($sformatf("bench: unknown test %s", names[i]));
+      endcase
     finish_test();
   end
 
--- a/tests/cases/drain.svh
+++ b/tests/cases/drain.svh
@@ -82,7 +82,8 @@
     wait_cycles(30);
 
     // A SNOOP DURING THE DRAIN'S READ-MODIFY-WRITE
-    // The claim is in cycle c, two edges after the grant. A snoop in c-1 or c cancels the write.
+    // The claim is in cycle c, two edges after the grant. A snoop in c-1 or c cancels the write,
+    // or in the snoop hold revision lets it finish and holds the acknowledgment.
     configure(8, 0, 0);
     for (int offset = -2; offset <= 1; offset++)
       for (int busy = 0; busy < 2; busy++) begin
@@ -98,7 +99,7 @@
           load_half(BASE, claim - 5, claim + 5);
         wait_until(claim + 16);
 
-        // the array still holds the old line while the entry asks again
+        // the array holds the old line while the entry asks again, or the merged one after a hold
         evict_line(line);
         wait_evictions(60);
         hold_line.delete(line);
--- /dev/null
+++ b/tests/cases/snoop_hold.svh
@@ -0,0 +1,283 @@
+// Snoops of the head's line around its drain claim, under the snoop hold of the ECO revision.
+
+  // the heads' lines lie in way 6 (half 0), the entries around them in way 7 (half 1)
+  localparam longint HOLD_BASE = 34'h3_5c00_0180;
+  localparam longint HOLD_AROUND = HOLD_BASE + 64;
+
+  typedef enum int {LINE_ALONE, LINE_OWNED_BEHIND, LINE_REQUESTED_BEHIND} sharing_t;
+
+  logic [31:0] lost_count;
+
+  // loads on both pipes from first to last: pipe 0 reads the head's chunk, pipe 1 its half
+  function automatic void load_around(longint line, int chunk, int first, int last);
+    for (int t = first; t <= last; t++) begin
+      load(0, line, chunk, 16'hffff, t);
+      load(1, HOLD_BASE + 40 + longint'(t % 4), t % 4, 16'hffff, t);
+    end
+  endfunction
+
+  function automatic string cycle_name(int offset);
+    if (offset == 0)
+      return "c";
+    return offset < 0 ? $sformatf("c%0d", offset) : $sformatf("c+%0d", offset);
+  endfunction
+
+  // named through variables, since a conditional of two literals pads the shorter one
+  function automatic string sharing_name(sharing_t sharing);
+    string name;
+    case (sharing)
+      LINE_ALONE: name = "line alone";
+      LINE_OWNED_BEHIND: name = "line owned behind";
+      default: name = "line requested behind";
+    endcase
+    return name;
+  endfunction
+
+  function automatic string loads_name(bit busy);
+    string name = "";
+    if (busy)
+      name = ", under loads";
+    return name;
+  endfunction
+
+  function automatic int requests_waiting(longint line);
+    int count = 0;
+    foreach (requests[i])
+      if (requests[i].line == line)
+        count++;
+    return count;
+  endfunction
+
+  // acknowledgments seen since the mark, against the cycles expected
+  function automatic void expect_acks(int mark, int expected [$], string what);
+    string seen = "";
+    string wanted = "";
+    bit same = ack_cycles.size() - mark == expected.size();
+    foreach (expected[i]) begin
+      wanted = {wanted, $sformatf(" %0d", expected[i])};
+      if (same && ack_cycles[mark + i] != expected[i])
+        same = 0;
+    end
+    for (int i = mark; i < ack_cycles.size(); i++)
+      seen = {seen, $sformatf(" %0d", ack_cycles[i])};
+    if (!same)
+      model.fail($sformatf("%s: snp_ack in cycles%s, expected in cycles%s", what, seen, wanted));
+  endfunction
+
+  function automatic void expect_held(int held, int expected, string what);
+    if (model.acks_held - held != expected)
+      model.fail($sformatf("%s: %0d acknowledgments held by a drain write, expected %0d", what, model.acks_held - held, expected));
+  endfunction
+
+  // The eviction request follows the acknowledgment by two cycles, one more than an L2
+  // needs to see it.
+  task automatic evict_after_ack(int mark, longint line, int limit);
+    while (ack_cycles.size() <= mark && tb_cycle < limit)
+      @(negedge core_clk);
+    evict_line(line);
+  endtask
+
+  task automatic expect_lost(int expected, string what);
+    logic [31:0] value;
+    snapshot_count(6, value);
+    if (value - lost_count != 32'(expected))
+      model.fail($sformatf("%s: COUNT6 rose by %0d, expected %0d", what, value - lost_count, expected));
+    lost_count = value;
+  endtask
+
+  // ONE SNOOP OF THE HEAD'S LINE
+  // The entry ahead is claimed in c-2, so the head, owned from c-6, is claimed in c. A younger
+  // entry of the same line sits behind a third line, and either owns the line or waits for its
+  // grant until the line has been read back. An owned one is claimed in c+4, so a snoop in c+3
+  // or c+4 is held by that claim instead.
+  task automatic snoop_head(int offset, sharing_t sharing, bit busy);
+    longint line = HOLD_BASE + longint'(offset + 3);
+    longint ahead = HOLD_AROUND + 8 + longint'(offset + 3);
+    longint between = HOLD_AROUND + 16 + longint'(offset + 3);
+    bit behind = sharing != LINE_ALONE;
+    bit head_lost = offset <= -2;
+    bit head_held = offset == -1 || offset == 0;
+    bit behind_held = sharing == LINE_OWNED_BEHIND && (offset == 3 || offset == 4);
+    int lost = int'(head_lost) + int'(sharing == LINE_OWNED_BEHIND && !behind_held);
+    int entry_of [4];
+    bit generation_of [4];
+    int claim;
+    int mark;
+    int held_before;
+    int expected [$];
+    string what;
+
+    hold_line[line] = 1;
+    hold_line[ahead] = 1;
+    hold_line[between] = 1;
+    store_one(ahead, 0, 16'hffff, 0);
+    store_one(line, 1, random_mask(), 0);
+    if (behind) begin
+      store_one(between, 2, 16'hffff, 0);
+      store_one(line, 3, random_mask(), 0);
+    end
+    take_over_request(ahead, entry_of[0], generation_of[0], 40);
+    take_over_request(line, entry_of[1], generation_of[1], 40);
+    if (behind) begin
+      take_over_request(between, entry_of[2], generation_of[2], 40);
+      take_over_request(line, entry_of[3], generation_of[3], 40);
+    end
+
+    // grants in time order, the entry ahead last
+    claim = tb_cycle + 14;
+    if (sharing == LINE_OWNED_BEHIND)
+      grant_by_hand(claim - 10, entry_of[3], generation_of[3], frame_for(line));
+    if (behind)
+      grant_by_hand(claim - 9, entry_of[2], generation_of[2], frame_for(between));
+    grant_by_hand(claim - 8, entry_of[1], generation_of[1], frame_for(line));
+    grant_by_hand(claim - 4, entry_of[0], generation_of[0], frame_for(ahead));
+    snoop(line, claim + offset);
+    if (busy)
+      load_around(line, 1, claim - 6, claim + 6);
+    what = $sformatf("snoop_hold: snoop in %s, claim c in cycle %0d, %s%s", cycle_name(offset), claim,
+                     sharing_name(sharing), loads_name(busy));
+    $display("%s", what);
+    mark = ack_cycles.size();
+    held_before = model.acks_held;
+    evict_after_ack(mark, line, claim + 24);
+    wait_until(claim + 24);
+
+    // a held acknowledgment comes in the cycle after the write, at edge c+2 or c+6
+    if (head_held)
+      expected.push_back(claim + 3);
+    else if (behind_held)
+      expected.push_back(claim + 7);
+    else
+      expected.push_back(claim + offset + 2);
+    expect_acks(mark, expected, what);
+    expect_held(held_before, int'(head_held || behind_held), what);
+    if (requests_waiting(line) != lost)
+      model.fail($sformatf("%s: %0d ownership requests for the line after the snoop, expected %0d",
+                           what, requests_waiting(line), lost));
+
+    // the line read back, the L2 grants the entry that waited
+    wait_evictions(60);
+    if (sharing == LINE_REQUESTED_BEHIND)
+      grant_by_hand(tb_cycle + 2, entry_of[3], generation_of[3], frame_for(line));
+    hold_line.delete(line);
+    hold_line.delete(ahead);
+    hold_line.delete(between);
+    wait_empty(200);
+    expect_lost(lost, what);
+  endtask
+
+  // SNOOPS IN A ROW AROUND TWO CLAIMS
+  // Heads of lines 0 and 2 are claimed in c and c+2, behind the entry of line 1 claimed in c-2.
+  // Lines 3 and 4 were drained long before. Each row gives the snooped lines, their cycles
+  // after c, and the cycles after c of their acknowledgments.
+  typedef struct {
+    int line [5];
+    int at [5];
+    int ack [5];
+  } order_case_t;
+
+  task automatic snoop_order(order_case_t row, bit busy);
+    longint lines [5];
+    int entry_of [3];
+    bit generation_of [3];
+    int claim;
+    int mark;
+    int held_before;
+    int holds = 0;
+    int expected [$];
+    string what;
+
+    lines[0] = HOLD_BASE + 16;
+    lines[1] = HOLD_AROUND + 24;
+    lines[2] = HOLD_BASE + 17;
+    lines[3] = HOLD_AROUND + 8;
+    lines[4] = HOLD_AROUND + 9;
+    for (int i = 0; i < 3; i++)
+      hold_line[lines[i]] = 1;
+    store_one(lines[1], 0, 16'hffff, 0);
+    store_one(lines[0], 1, random_mask(), 0);
+    store_one(lines[2], 2, random_mask(), 0);
+    take_over_request(lines[1], entry_of[1], generation_of[1], 40);
+    take_over_request(lines[0], entry_of[0], generation_of[0], 40);
+    take_over_request(lines[2], entry_of[2], generation_of[2], 40);
+
+    claim = tb_cycle + 14;
+    grant_by_hand(claim - 10, entry_of[2], generation_of[2], frame_for(lines[2]));
+    grant_by_hand(claim - 8, entry_of[0], generation_of[0], frame_for(lines[0]));
+    grant_by_hand(claim - 4, entry_of[1], generation_of[1], frame_for(lines[1]));
+    // a hold counts where it, and not the order, puts the acknowledgment later than two cycles
+    for (int i = 0; i < 5; i++) begin
+      snoop(lines[row.line[i]], claim + row.at[i]);
+      expected.push_back(claim + row.ack[i]);
+      if (row.ack[i] > row.at[i] + 2 && (i == 0 || row.ack[i] > row.ack[i - 1] + 1))
+        holds++;
+    end
+    if (busy)
+      load_around(lines[0], 1, claim - 6, claim + 8);
+    what = $sformatf("snoop_hold: snoops of lines %0d %0d %0d %0d %0d in cycles %s %s %s %s %s, claims in cycles %0d and %0d%s",
+                     row.line[0], row.line[1], row.line[2], row.line[3], row.line[4],
+                     cycle_name(row.at[0]), cycle_name(row.at[1]), cycle_name(row.at[2]), cycle_name(row.at[3]),
+                     cycle_name(row.at[4]), claim, claim + 2, loads_name(busy));
+    $display("%s", what);
+    mark = ack_cycles.size();
+    held_before = model.acks_held;
+    evict_after_ack(mark, lines[0], claim + 24);
+    wait_until(claim + 24);
+
+    expect_acks(mark, expected, what);
+    expect_held(held_before, holds, what);
+    if (requests_waiting(lines[0]) + requests_waiting(lines[2]) != 0)
+      model.fail($sformatf("%s: a held head asked for its line again", what));
+    evict_line(lines[2]);
+    wait_evictions(100);
+    for (int i = 0; i < 3; i++)
+      hold_line.delete(lines[i]);
+    wait_empty(200);
+    expect_lost(0, what);
+  endtask
+
+  task automatic test_snoop_hold();
+    order_case_t rows [3];
+
+    for (int i = 0; i < 8; i++) begin
+      prefill(HOLD_BASE + longint'(i));
+      prefill(HOLD_AROUND + 8 + longint'(i));
+      prefill(HOLD_AROUND + 16 + longint'(i));
+    end
+    for (int i = 0; i < 4; i++)
+      prefill(HOLD_BASE + 40 + longint'(i));
+    prefill(HOLD_BASE + 16);
+    prefill(HOLD_BASE + 17);
+    prefill(HOLD_AROUND + 24);
+    wait_fills(400);
+    configure(8, 0, 0);
+    hold_lines_on = 1;
+    snapshot_count(6, lost_count);
+
+    // EACH CYCLE AROUND THE CLAIM
+    for (int offset = -3; offset <= 4; offset++) begin
+      snoop_head(offset, LINE_ALONE, 0);
+      snoop_head(offset, LINE_ALONE, 1);
+      snoop_head(offset, LINE_OWNED_BEHIND, 0);
+      snoop_head(offset, LINE_OWNED_BEHIND, 1);
+      snoop_head(offset, LINE_REQUESTED_BEHIND, 0);
+    end
+
+    // ACKNOWLEDGMENTS IN SNOOP ORDER
+    // A held acknowledgment pushes the later ones back, never more than four cycles after their snoops.
+    rows[0] = '{line: '{0, 1, 3, 2, 4}, at: '{-1, 0, 1, 2, 5}, ack: '{3, 4, 5, 6, 7}};
+    rows[1] = '{line: '{0, 3, 2, 4, 1}, at: '{0, 1, 3, 4, 6}, ack: '{3, 4, 5, 6, 8}};
+    rows[2] = '{line: '{0, 2, 3, 4, 1}, at: '{-1, 1, 2, 3, 4}, ack: '{3, 5, 6, 7, 8}};
+    for (int r = 0; r < 3; r++) begin
+      snoop_order(rows[r], 0);
+      snoop_order(rows[r], 1);
+    end
+
+    if (model.ack_latency_most > 4)
+      model.fail($sformatf("snoop_hold: an acknowledgment came %0d cycles after its snoop, the L2 allows four",
+                           model.ack_latency_most));
+    $display("snoop_hold: %0d acknowledgments held by a drain write, the latest %0d cycles after its snoop",
+             model.acks_held, model.ack_latency_most);
+    hold_lines_on = 0;
+    configure(8, 8, 24);
+  endtask
