diff --git a/model/roller_fqm_model.py b/model/roller_fqm_model.py
index e8811a3..707b220 100644
--- a/model/roller_fqm_model.py
+++ b/model/roller_fqm_model.py
@@ -29,6 +29,7 @@ WAY_POLYNOMIALS = (0x04C11DB7, 0x1EDC6F41)
 
 # REGISTER MAP
 ID_VALUE = 0x46514D31
+REVISION = 0x01  # STATUS[31:24]
 REG_ID = 0x000
 REG_CONTROL = 0x004
 REG_STATUS = 0x008
@@ -538,7 +539,7 @@ class RollerFqmModel:
         if address == REG_ID:
             return ID_VALUE
         if address == REG_STATUS:
-            return int(self.table_empty()) << 1
+            return REVISION << 24 | int(self.table_empty()) << 1
         if address in self.registers:
             return self.registers[address]
         if address in COUNTERS:
diff --git a/tb/fqm_tb_cases.svh b/tb/fqm_tb_cases.svh
index 9132f65..a5f15e0 100644
--- a/tb/fqm_tb_cases.svh
+++ b/tb/fqm_tb_cases.svh
@@ -1,5 +1,16 @@
   `include "cases.svh"
 
+  // The cases are read beside the folder of this file, so that a patched
+  // copy of the sources reads its own cases and not those of the checkout.
+  function automatic string case_folder();
+    string here;
+    here = `__FILE__;
+    for (int i = here.len() - 1; i >= 0; i--)
+      if (here[i] == "/")
+        return {here.substr(0, i), "../tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
   localparam int CASE_WORDS = 8193;
   localparam int CASE_GAP = 16;
   localparam logic [3:0] OP_DESC = 4'd1;
@@ -76,9 +87,9 @@
       case_expected[i] = '0;
       case_events[i] = '0;
     end
-    $readmemh({"tests/cases/", name, ".ops.hex"}, case_ops);
-    $readmemh({"tests/cases/", name, ".exp.hex"}, case_expected);
-    $readmemh({"tests/cases/", name, ".evt.hex"}, case_events);
+    $readmemh({case_folder(), name, ".ops.hex"}, case_ops);
+    $readmemh({case_folder(), name, ".exp.hex"}, case_expected);
+    $readmemh({case_folder(), name, ".evt.hex"}, case_events);
     op_count = int'(case_ops[0][31:0]);
     expected_count = int'(case_expected[0][31:0]);
     event_count = int'(case_events[0][31:0]);
diff --git a/tb/fqm_tb_model.svh b/tb/fqm_tb_model.svh
index c300e47..f29b423 100644
--- a/tb/fqm_tb_model.svh
+++ b/tb/fqm_tb_model.svh
@@ -62,6 +62,11 @@
   int open_packets = 0;
   int queue_limit = 1024;
 
+  // A table entry corrupted by a soft error loses its flow, and its context
+  // stays allocated until the next reset or BIST run.
+  bit context_leaked [CONTEXTS];
+  int leaked_contexts = 0;
+
   // MODEL COUNTERS
   localparam int CNT_DESC = 0;
   localparam int CNT_ENQ = 1;
@@ -74,6 +79,8 @@
   localparam int CNT_KINDS = 8;
 
   int unsigned model_count [CNT_KINDS];
+  longint parity_least = 0;      // PARITY_COUNT expected within these
+  longint parity_most = 0;
   int tolerated_decisions = 0;   // drops of flows that may have found every context taken
   bit learn_drop_allowed = 0;    // a sequence that expects a learn drop
   int unsigned learn_drop_doubt = 0;   // drops that LEARN_DROP_COUNT may or may not count
@@ -130,15 +137,46 @@
     return flow_cells[flow].size();
   endfunction
 
+  // contexts that cannot be free, lost ones included
   function automatic int held_context_count();
     int count;
     count = 0;
     for (int c = 0; c < CONTEXTS; c++)
-      if (context_flow[c] >= 0 && flow_held(context_flow[c]))
+      if (context_leaked[c] || (context_flow[c] >= 0 && flow_held(context_flow[c])))
         count++;
     return count;
   endfunction
 
+  // The flow's entry was corrupted, so its next lookup misses. Its cells and
+  // packet state stay with the old context under a flow that no key reaches.
+  function automatic int model_detach_flow(input int flow);
+    int old_flow;
+    int context_index;
+    context_index = flow_context[flow];
+    if (context_index < 0 || flow_count >= MAX_FLOWS) begin
+      bench_error($sformatf("key %h holds no context to lose", flow_key[flow]));
+      return -1;
+    end
+    old_flow = flow_count++;
+    flow_key[old_flow] = flow_key[flow];
+    flow_cells[old_flow] = flow_cells[flow];
+    flow_open[old_flow] = flow_open[flow];
+    flow_discard[old_flow] = flow_discard[flow];
+    flow_start_dropped[old_flow] = 0;
+    flow_context[old_flow] = context_index;
+    context_flow[context_index] = old_flow;
+    foreach (flow_cells[old_flow][i])
+      cell_owner[flow_cells[old_flow][i]] = old_flow;
+    flow_cells[flow].delete();
+    flow_open[flow] = 0;
+    flow_discard[flow] = 0;
+    flow_start_dropped[flow] = 0;
+    flow_context[flow] = -1;
+    context_leaked[context_index] = 1;
+    leaked_contexts++;
+    return context_index;
+  endfunction
+
   function automatic void model_reset(input bit core_reset);
     for (int f = 0; f < flow_count; f++) begin
       flow_cells[f].delete();
@@ -151,7 +189,9 @@
       context_flow[c] = -1;
       scheduler_inflight[c] = 0;
       context_event_state[c] = 0;
+      context_leaked[c] = 0;
     end
+    leaked_contexts = 0;
     free_stack.delete();
     for (int x = 0; x < CELLS; x++) begin
       cell_live[x] = 0;
@@ -175,6 +215,8 @@
       for (int k = 0; k < CNT_KINDS; k++)
         model_count[k] = 0;
       learn_drop_doubt = 0;
+      parity_least = 0;
+      parity_most = 0;
       table_drops = 0;
       miss_continuations = 0;
       rule_drops = 0;
@@ -200,6 +242,9 @@
 
   function automatic void bind_context(input int flow, input int context_index);
     int previous;
+    if (context_leaked[context_index])
+      bench_error($sformatf("context %0d, lost with a corrupted table entry, given to key %h",
+                            context_index, flow_key[flow]));
     previous = context_flow[context_index];
     if (previous >= 0 && previous != flow) begin
       if (flow_held(previous))
@@ -271,7 +316,7 @@
       for (int c = 0; c < CONTEXTS; c++) begin
         if (context_flow[c] >= 0) begin
           bound++;
-          if (!flow_held(context_flow[c]))
+          if (!flow_held(context_flow[c]) && !context_leaked[c])
             soft_bound++;
         end
       end
diff --git a/tb/fqm_tb_scrub.svh b/tb/fqm_tb_scrub.svh
new file mode 100644
index 0000000..ea5fc6a
--- /dev/null
+++ b/tb/fqm_tb_scrub.svh
@@ -0,0 +1,310 @@
+  // SOFT ERRORS AND STUCK BITS IN THE FLOW TABLE
+  localparam int SCRUB_LATENCY = 16;   // cycles from the sweep's read of a row until its last count has landed
+  localparam int SCRUB_QUIET = 2048;   // cycles in which PARITY_COUNT must hold after one pass
+  localparam int SCRUB_FLOWS = 24;     // flows of the background traffic
+  localparam int SCRUB_GAP = 32;       // cycles between lookups of the key on a stuck row
+  localparam int STUCK_PASSES = 2;
+  localparam int SILENT_LOOKUPS = 16;  // lookups of a row upset long before
+
+  logic [47:0] watched_key = '0;
+  int          watched_lookups = 0;    // descriptors of watched_key accepted
+
+  always @(posedge clk_core)
+    if (dp_live && cls_valid && cls_ready === 1'b1 && cls_key == watched_key)
+      watched_lookups++;
+
+  // Flips one bit of the table entry of a key and takes the flow off its
+  // context in the model. The bank and row come from the memory model.
+  task automatic upset_flow(input logic [47:0] key, input int bit_index, output int bank, output int row,
+                            output int lost_context);
+    int done;
+    int waited;
+    bank = -1;
+    row = -1;
+    lost_context = -1;
+    done = fqm_sram_faults::upsets_done;
+    fqm_sram_faults::upset_entry(key, bit_index);
+    waited = 0;
+    while (fqm_sram_faults::upsets_done == done) begin
+      @(posedge clk_core);
+      if (++waited > 2000) begin
+        bench_error($sformatf("no table entry of key %h to upset", key));
+        fqm_sram_faults::upset_pending = 0;
+        return;
+      end
+    end
+    bank = fqm_sram_faults::upset_done_bank;
+    row = fqm_sram_faults::upset_done_row;
+    lost_context = model_detach_flow(flow_of(key));
+  endtask
+
+  task automatic upset_row(input int bank, input int row, input int bit_index);
+    int done;
+    int waited;
+    done = fqm_sram_faults::upsets_done;
+    fqm_sram_faults::upset_word(bank, row, bit_index);
+    waited = 0;
+    while (fqm_sram_faults::upsets_done == done) begin
+      @(posedge clk_core);
+      if (++waited > 100) begin
+        bench_error($sformatf("row %0d of bank model %0d not upset", row, bank));
+        fqm_sram_faults::upset_pending = 0;
+        return;
+      end
+    end
+  endtask
+
+  task automatic window_open(input int slots);
+    window_descriptors = 0;
+    window_enqueued = 0;
+    window_dropped = 0;
+    window_dequeued = 0;
+    window_empty = 0;
+    window_learn_drops = 0;
+    window_table_drops = 0;
+    window_miss_continuations = 0;
+    @(negedge clk_core);
+    while (last_cls_accept != cycle)
+      @(negedge clk_core);
+    window_start = cycle + 2;
+    window_end = window_start + 2 * slots;
+  endtask
+
+  task automatic read_table_counters(output logic [31:0] values [4]);
+    reg_read(REG_LEARN_COUNT, values[0]);
+    reg_read(REG_RETIRE_COUNT, values[1]);
+    reg_read(REG_MOVE_COUNT, values[2]);
+    reg_read(REG_STASH_PUT_COUNT, values[3]);
+  endtask
+
+  task automatic expect_table_counters(input logic [31:0] baseline [4], input int learns, input string where);
+    logic [31:0] after [4];
+    read_table_counters(after);
+    if (after[0] - baseline[0] != learns)
+      bench_error($sformatf("%s: %0d flows learned, expected %0d", where, after[0] - baseline[0], learns));
+    if (after[1] != baseline[1])
+      bench_error($sformatf("%s: %0d contexts retired, expected none", where, after[1] - baseline[1]));
+    if (after[2] != baseline[2] || after[3] != baseline[3])
+      bench_error($sformatf("%s: %0d moves and %0d stash puts, expected none", where, after[2] - baseline[2],
+                            after[3] - baseline[3]));
+  endtask
+
+  // Flow F sits in way 0 of a bucket pair and flow G in way 1 of the same
+  // pair, so every lookup of G also reads F's row. After an upset of F's
+  // entry, G's lookups count until the sweep has passed the row and never
+  // after. The stuck bit sits in an empty row that only a key which is never
+  // learned reads, because the mover would place new flows in it. An empty
+  // row upset at the same time must read clean two passes later.
+  task automatic scrub_case();
+    logic [8:0]  bucket0;
+    logic [8:0]  bucket1;
+    logic [8:0]  stuck_bucket;
+    logic [8:0]  empty_bucket;
+    logic [47:0] flow_f;
+    logic [47:0] flow_g;
+    logic [47:0] orphan;
+    logic [47:0] orphan_empty;
+    logic [47:0] key;
+    logic [31:0] baseline [4];
+    logic [31:0] moves;
+    logic [31:0] parity_after_pass;
+    logic [31:0] parity_base;
+    logic [31:0] value;
+    longint start;
+    longint upset_edge;
+    longint deadline;
+    int window_slots;
+    int bank;
+    int row;
+    int lost_context;
+    int lookups_at_deadline;
+    int stuck_bit;
+    int count;
+    int passes;
+    int id;
+
+    bucket0 = 9'(random_below(512));
+    bucket1 = 9'(random_below(512));
+    do
+      stuck_bucket = {bucket0[8], 8'(random_below(256))};
+    while (stuck_bucket == bucket0);
+    do
+      empty_bucket = {bucket0[8], 8'(random_below(256))};
+    while (empty_bucket == bucket0 || empty_bucket == stuck_bucket);
+    flow_f = key_with_buckets(bucket0, bucket1, random_key());
+    flow_g = key_with_buckets(bucket0, bucket1, random_key());
+    orphan = key_with_buckets(stuck_bucket, random_below(512), random_key());
+    orphan_empty = key_with_buckets(empty_bucket, random_below(512), random_key());
+
+    // F first, so it takes way 0, then G
+    reg_read(REG_MOVE_COUNT, moves);
+    send_expect(flow_f, 1, 1, 0, "flow F");
+    wait_register(REG_IQ_USED, 0, "flow F placed");
+    wait_cycles(MOVER_SETTLE);
+    send_expect(flow_g, 1, 1, 0, "flow G");
+    wait_register(REG_IQ_USED, 0, "flow G placed");
+    wait_cycles(MOVER_SETTLE);
+    reg_expect(REG_MOVE_COUNT, moves);
+    reg_expect(REG_STASH_USED, 0);
+
+    // background flows that never use these buckets, learned one by one
+    pool_key.delete();
+    pool_busy.delete();
+    random_left.delete();
+    while (pool_key.size() < SCRUB_FLOWS) begin
+      key = random_key();
+      if (bucket_of(key, 0) != bucket0 && bucket_of(key, 0) != stuck_bucket && bucket_of(key, 0) != empty_bucket
+          && bucket_of(key, 1) != bucket1 && !flow_index.exists(key)) begin
+        void'(flow_of(key));
+        pool_key.push_back(key);
+        pool_busy.push_back(0);
+        random_left.push_back(0);
+      end
+    end
+    start = cycle;
+    foreach (pool_key[i])
+      void'(push_descriptor(pool_key[i], 1, 1, start + LEARN_SPACING * i));
+    wait_model_idle();
+    wait_register(REG_IQ_USED, 0, "background flows placed");
+    pool_key.push_back(flow_g);
+    pool_busy.push_back(0);
+    random_left.push_back(0);
+
+    // full-rate traffic, with G in one descriptor of four
+    random_gap_percent = 0;
+    random_framing_percent = 0;
+    random_orphan_percent = 0;
+    random_favourite = pool_key.size() - 1;
+    random_favourite_percent = 25;
+    cls_mode = CLS_RANDOM;
+    sch_mode = SCH_BUSY;
+    wait_cycles(1000);
+    wait_mover_quiet("before the soft error");
+    reg_expect(REG_PARITY_COUNT, 0);
+    read_table_counters(baseline);
+
+    // a packet of F just before, so that its context is not aged out
+    id = push_descriptor(flow_f, 1, 1);
+    while (!desc_done.exists(id))
+      @(posedge clk_core);
+    wait_cycles(40);
+
+    // SOFT ERROR
+    window_slots = (SWEEP_PASS + SCRUB_LATENCY + SCRUB_QUIET + 800) / 2;
+    window_open(window_slots);
+    watched_key = flow_g;
+    watched_lookups = 0;
+    upset_flow(flow_f, random_below(59), bank, row, lost_context);
+    upset_edge = cycle;
+    $display("soft error at edge %0d in the entry of F (context %0d): bank model %0d row %0d, way 0 bank %0d row %0d by the hash",
+             upset_edge, lost_context, bank, row, bucket0[8], bucket0[7:0]);
+    if (row != int'(bucket0[7:0]))
+      bench_error($sformatf("soft error: F sits in row %0d, its way-0 row is %0d", row, bucket0[7:0]));
+
+    // the count stops once the sweep has passed the row
+    deadline = upset_edge + SWEEP_PASS + SCRUB_LATENCY;
+    while (cycle < deadline)
+      @(posedge clk_core);
+    lookups_at_deadline = watched_lookups;
+    reg_read(REG_PARITY_COUNT, parity_after_pass);
+    $display("soft error: PARITY_COUNT %0d one pass later, from %0d lookups of G", parity_after_pass, watched_lookups);
+    if (parity_after_pass == 0 || parity_after_pass > watched_lookups)
+      bench_error($sformatf("soft error: PARITY_COUNT %0d one pass after it, with %0d lookups of G on its row",
+                            parity_after_pass, watched_lookups));
+    wait_cycles(SCRUB_QUIET);
+    reg_read(REG_PARITY_COUNT, value);
+    if (value != parity_after_pass)
+      bench_error($sformatf("soft error: PARITY_COUNT rose from %0d to %0d in the %0d cycles after one sweep pass, with %0d more lookups of G on its row",
+                            parity_after_pass, value, SCRUB_QUIET, watched_lookups - lookups_at_deadline));
+
+    // F misses once, is learned again and takes the cleared row
+    id = push_descriptor(flow_f, 1, 1);
+    while (!desc_done.exists(id))
+      @(posedge clk_core);
+    wait_register(REG_IQ_USED, 0, "F learned again");
+    wait_cycles(MOVER_SETTLE);
+    for (int i = 0; i < 3; i++) begin
+      id = push_descriptor(flow_f, 1, 1);
+      while (!desc_done.exists(id))
+        @(posedge clk_core);
+      wait_cycles(40);
+    end
+    if (context_of_key(flow_f) < 0 || context_of_key(flow_f) == lost_context)
+      bench_error($sformatf("F learned again on context %0d, its lost context was %0d", context_of_key(flow_f),
+                            lost_context));
+    expect_table_counters(baseline, 1, "soft error");
+    reg_expect(REG_PARITY_COUNT, parity_after_pass);
+    $display("soft error: F learned again on context %0d, placed without a move", context_of_key(flow_f));
+    pool_key.push_back(flow_f);
+    pool_busy.push_back(0);
+    random_left.push_back(0);
+
+    // the slot rate over the whole case
+    while (cycle < window_end + L_BW + L_DQ + 64)
+      @(posedge clk_core);
+    if (window_descriptors != window_slots || window_enqueued != window_slots || window_dropped != 0)
+      bench_error($sformatf("soft error window: %0d descriptors, %0d queued and %0d dropped in %0d slots",
+                            window_descriptors, window_enqueued, window_dropped, window_slots));
+    $display("soft error window, edges %0d to %0d: %0.3f cycles per enqueued cell", window_start, window_end,
+             per_enqueued_cell());
+    window_start = -1;
+    window_end = -1;
+
+    // STUCK BIT
+    stuck_bit = random_below(59);
+    read_table_counters(baseline);
+    reg_read(REG_PARITY_COUNT, parity_base);
+    fqm_sram_faults::stick(bank, int'(stuck_bucket[7:0]), stuck_bit, 1'b1);
+    upset_row(bank, int'(empty_bucket[7:0]), random_below(59));
+    watched_key = orphan;
+    watched_lookups = 0;
+    start = cycle;
+    while (cycle < start + STUCK_PASSES * SWEEP_PASS) begin
+      id = push_descriptor(orphan, 0, watched_lookups % 2);
+      wait_cycles(SCRUB_GAP);
+    end
+    while (!desc_done.exists(id))
+      @(posedge clk_core);
+    wait_cycles(SCRUB_LATENCY);
+    fqm_sram_faults::unstick_all();
+    reg_read(REG_PARITY_COUNT, value);
+    count = int'(value - parity_base);
+    passes = int'((cycle - start) / SWEEP_PASS) + 1;
+    $display("stuck bit %0d of way 0 bank %0d row %0d: %0d parity errors from %0d lookups in %0d cycles",
+             stuck_bit, stuck_bucket[8], stuck_bucket[7:0], count, watched_lookups, cycle - start);
+    // a lookup that read the row in the cycle before the sweep rewrote it sees the write
+    if (count > watched_lookups || count < watched_lookups - passes)
+      bench_error($sformatf("stuck bit: %0d parity errors from %0d lookups of its row in %0d passes",
+                            count, watched_lookups, passes));
+    expect_table_counters(baseline, 0, "stuck bit");
+
+    // the empty row upset two passes ago reads clean
+    watched_key = orphan_empty;
+    watched_lookups = 0;
+    for (int i = 0; i < SILENT_LOOKUPS; i++) begin
+      id = push_descriptor(orphan_empty, 0, i % 2);
+      wait_cycles(SCRUB_GAP);
+    end
+    while (!desc_done.exists(id))
+      @(posedge clk_core);
+    wait_cycles(SCRUB_LATENCY);
+    reg_read(REG_PARITY_COUNT, parity_base);
+    $display("upset of empty row %0d of way 0 bank %0d: %0d parity errors from %0d lookups two passes later",
+             empty_bucket[7:0], empty_bucket[8], parity_base - value, watched_lookups);
+    if (parity_base != value)
+      bench_error($sformatf("upset of an empty row: PARITY_COUNT rose by %0d over %0d lookups of it two passes later",
+                            parity_base - value, watched_lookups));
+    value = parity_base;
+    watched_key = '0;
+
+    // stop and retire all; the context of F's old entry stays allocated
+    random_favourite = -1;
+    random_stop();
+    random_forget_packets();
+    close_open_packets();
+    drain_all();
+    parity_least = value;
+    parity_most = value;
+    check_counters("after the soft error and the stuck bit");
+    check_table_empty("after the soft error and the stuck bit");
+  endtask
diff --git a/tb/fqm_tb_tests.svh b/tb/fqm_tb_tests.svh
index 9343787..0c96c4e 100644
--- a/tb/fqm_tb_tests.svh
+++ b/tb/fqm_tb_tests.svh
@@ -288,7 +288,7 @@
     // reset values
     reg_expect(REG_ID, ID_VALUE);
     reg_expect(REG_CONTROL, 32'h1, 32'h1);
-    reg_expect(REG_STATUS, 32'h2, 32'h3);
+    reg_expect(REG_STATUS, {REVISION, 24'h000002});
     reg_expect(REG_SEED0, 32'hFFFFFFFF);
     reg_expect(REG_SEED1, 32'h0000FFFF);
     reg_expect(REG_QUEUE_LIMIT, 1024, 32'h1FFF);
@@ -349,13 +349,40 @@
     check_counters("registers");
 
     // More drops than the low half of DROP_COUNT holds, from continuation
-    // cells of a flow that was never learned.
+    // cells of a flow that was never learned. A stuck bit in the row of its
+    // way-0 bucket, in every bank, makes each of them a parity error too, so
+    // the high half of PARITY_COUNT counts as well.
     begin
       logic [47:0] unknown;
-      unknown = random_key();
+      logic [7:0] row;
+      logic [31:0] value;
+      longint started;
+      int passes;
+      bit row_used;
+      do begin
+        unknown = random_key();
+        row = bucket_of(unknown, 0)[7:0];
+        row_used = 0;
+        foreach (keys[i])
+          if (bucket_of(keys[i], 0)[7:0] == row || bucket_of(keys[i], 1)[7:0] == row)
+            row_used = 1;
+      end while (row_used);
+      reg_expect(REG_PARITY_COUNT, 0);
+      fqm_sram_faults::stick(-1, int'(row), random_below(59), 1'b1);
+      started = cycle;
       for (int i = 0; i < 65600; i++)
         void'(push_descriptor(unknown, 0, i % 2));
       wait_model_idle(200000);
+      fqm_sram_faults::unstick_all();
+
+      // The sweep of release 1.1 rewrites the row once in each pass, and a
+      // lookup that read it in the cycle before that write sees the write.
+      passes = int'((cycle - started) / SWEEP_PASS) + 1;
+      parity_least = 65600 - 2 * passes;
+      parity_most = 65600;
+      reg_read(REG_PARITY_COUNT, value);
+      if (value[31:16] != 16'd1)
+        bench_error($sformatf("PARITY_COUNT %h after 65,600 lookups of a stuck row, expected a high half of 1", value));
       check_counters("continuation cells of an unknown flow");
     end
 
@@ -934,6 +961,9 @@
       check_counters("after the churn");
       check_table_empty("after the churn");
     end
+
+    // soft error and stuck bit in the table under traffic
+    scrub_case();
   endtask
 
   // RESETS
@@ -1191,12 +1221,18 @@
     model_count[CNT_FRAMING] = value;
   endtask
 
-  task automatic run_bist(input string where);
+  // A stuck read bit is set in one bank once the datapath is held, and
+  // cleared before mbist_en falls, so no functional read sees it.
+  task automatic run_bist(input string where, input int stuck_bank = -1, input int stuck_macro = -1);
     logic [31:0] value;
+    logic [13:0] fail_expected;
     int waited;
+    fail_expected = stuck_macro >= 0 ? 14'(1) << stuck_macro : 14'd0;
     mbist_en = 1;
     datapath_reset_begin(0);
     wait_cycles(BIST_SETTLE + 2);
+    if (stuck_bank >= 0)
+      fqm_sram_faults::stick(stuck_bank, random_below(256), random_below(64), random_chance(50));
     if (mbist_done !== 1'b0)
       bench_error($sformatf("%s: mbist_done still high after a new run started", where));
     reg_read(REG_BIST_STATUS, value);
@@ -1212,17 +1248,39 @@
       end
     end
     $display("%s: BIST took %0d cycles", where, waited);
-    if (mbist_fail !== 1'b0)
-      bench_error($sformatf("%s: mbist_fail high", where));
-    reg_expect(REG_BIST_STATUS, 32'h00010000, 32'h0003FFFF);
+    if (mbist_fail !== (fail_expected != 0))
+      bench_error($sformatf("%s: mbist_fail %b at mbist_done", where, mbist_fail));
+    reg_expect(REG_BIST_STATUS, {14'd0, 2'b01, 2'b00, fail_expected}, 32'h0003FFFF);
+    fqm_sram_faults::unstick_all();
     #(0.001 * random_below(8000));
     mbist_en = 0;
     release_cycle = cycle;
     wait_live();
-    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
+    if (mbist_done !== 1'b1 || mbist_fail !== (fail_expected != 0))
       bench_error($sformatf("%s: BIST result not kept after mbist_en fell", where));
   endtask
 
+  // The bench places a flow in a bank that it knows from the hash, and the
+  // upset of that flow's entry names the bank's model. A stuck bit there must
+  // fail that macro alone.
+  task automatic stuck_bit_bist();
+    logic [8:0] bucket0;
+    logic [47:0] key;
+    int bank;
+    int row;
+    int lost_context;
+    wait_retired("before the stuck-bit BIST run");
+    bucket0 = 9'(random_below(512));
+    key = key_with_buckets(bucket0, random_below(512), random_key());
+    send_expect(key, 1, 1, 0, "flow placed for the stuck-bit run");
+    wait_register(REG_IQ_USED, 0, "flow placed for the stuck-bit run");
+    upset_flow(key, random_below(59), bank, row, lost_context);
+    if (row != int'(bucket0[7:0]))
+      bench_error($sformatf("flow placed for the stuck-bit run sits in row %0d, its way-0 row is %0d", row, bucket0[7:0]));
+    $display("stuck-bit run: bank model %0d holds way 0 bank %0d", bank, bucket0[8]);
+    run_bist("BIST with a stuck read bit", bank, int'(bucket0[8]));
+  endtask
+
   task automatic test_mbist();
     start_up();
     random_pool(100, 1, 3);
@@ -1238,6 +1296,7 @@
     random_forget_packets();
     close_open_packets();
     drain_all();
+    stuck_bit_bist();
     run_bist("second BIST run");
     traffic_for(600);
     random_stop();
diff --git a/tb/fqm_tb_traffic.svh b/tb/fqm_tb_traffic.svh
index b73a597..533e41a 100644
--- a/tb/fqm_tb_traffic.svh
+++ b/tb/fqm_tb_traffic.svh
@@ -184,6 +184,8 @@
   int random_gap_percent = 20;
   int random_framing_percent = 3;
   int random_orphan_percent = 3;
+  int random_favourite = -1;          // pool index taken more often, or none
+  int random_favourite_percent = 0;
 
   function automatic void random_pool(input int plain_keys, input int groups, input int group_size);
     pool_fill(plain_keys);
@@ -213,6 +215,8 @@
     if (random_chance(random_gap_percent))
       return;
     index = random_below(pool_key.size());
+    if (random_favourite >= 0 && random_chance(random_favourite_percent))
+      index = random_favourite;
     key = pool_key[index];
     if (random_left[index] > 0) begin
       random_left[index]--;
diff --git a/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v b/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
new file mode 100644
index 0000000..033b60f
--- /dev/null
+++ b/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
@@ -0,0 +1,170 @@
+// Behavioral 256x64 single-port memory with BIST port and injected faults, for the testbench runs.
+
+// FAULTS
+// The testbench sets these and the memory models read them, so no fault
+// needs a reference into the design.
+package fqm_sram_faults;
+
+  // BANK NUMBERS
+  // Each model takes the next number when its initial block runs at time
+  // zero. On the RTL the simulator runs them in instance order, which gives
+  // u_ft_w0b0, u_ft_w0b1, u_ft_w1b0 and u_ft_w1b1 the numbers 0 to 3. A
+  // netlist may list the macros in another order, so a testbench learns the
+  // number of a bank from the report of an upset on a flow that it placed.
+  int banks = 0;
+
+  function automatic int enroll();
+    enroll = banks;
+    banks++;
+  endfunction
+
+  // SOFT ERRORS
+  // A request is taken at the next clock edge of the bank that it names,
+  // after that edge's own access. With no bank named it waits for the first
+  // edge at which some bank holds a valid entry with good parity and the
+  // given key, so it also catches an entry that lands in the table later.
+  bit          upset_pending = 0;
+  int          upset_bank = -1;
+  int          upset_row = 0;
+  int          upset_bit = 0;
+  logic [47:0] upset_key = '0;
+
+  int          upsets_done = 0;
+  int          upset_done_bank = -1;
+  int          upset_done_row = -1;
+  logic [63:0] upset_done_word = '0;   // the row after the flip
+
+  function automatic void upset_word(input int bank, input int row, input int bit_index);
+    upset_bank = bank;
+    upset_row = row;
+    upset_bit = bit_index;
+    upset_pending = 1;
+  endfunction
+
+  function automatic void upset_entry(input logic [47:0] key, input int bit_index);
+    upset_bank = -1;
+    upset_key = key;
+    upset_bit = bit_index;
+    upset_pending = 1;
+  endfunction
+
+  function automatic bit holds_entry(input logic [63:0] word, input logic [47:0] key);
+    return word[57] && word[47:0] == key && ^word[58:0] == 1'b0;
+  endfunction
+
+  // STUCK READ BITS
+  // A stuck bit changes what every read of its row returns, on either port,
+  // and leaves the stored word alone. A bank of -1 stands for every bank.
+  typedef struct {
+    int bank;
+    int row;
+    int bit_index;
+    bit value;
+  } stuck_bit_t;
+
+  stuck_bit_t stuck_bits [$];
+
+  function automatic void stick(input int bank, input int row, input int bit_index, input bit value);
+    stuck_bit_t fault;
+    fault.bank = bank;
+    fault.row = row;
+    fault.bit_index = bit_index;
+    fault.value = value;
+    stuck_bits.push_back(fault);
+  endfunction
+
+  function automatic void unstick_all();
+    stuck_bits.delete();
+  endfunction
+
+  function automatic logic [63:0] as_read(input int bank, input int row, input logic [63:0] word);
+    logic [63:0] result;
+    result = word;
+    foreach (stuck_bits[i])
+      if ((stuck_bits[i].bank < 0 || stuck_bits[i].bank == bank) && stuck_bits[i].row == row)
+        result[stuck_bits[i].bit_index] = stuck_bits[i].value;
+    return result;
+  endfunction
+
+endpackage
+
+module RM_IHPSG13_1P_256x64_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [7:0]  A_ADDR,
+  input  wire [63:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [63:0] A_DOUT,
+  input  wire [63:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [7:0]  A_BIST_ADDR,
+  input  wire [63:0] A_BIST_DIN,
+  input  wire [63:0] A_BIST_BM
+);
+
+  int bank;
+
+  initial bank = fqm_sram_faults::enroll();
+
+  // PORT SELECT
+  // BIST_EN hands every pin, the clock included, to the BIST port.
+  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
+  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
+
+  logic [63:0] memory [0:255];
+  logic [63:0] read_data;
+
+  // ACCESS
+  // A write under the bit mask; with the read enable too, the output shows
+  // the written word. The output holds between reads. An upset is taken
+  // after the access of its edge, so a write to the row at that edge does
+  // not undo it.
+  always @(posedge clock) begin
+    logic [63:0] word;
+    int row;
+
+    if (enable && write) begin
+      word = (memory[address] & ~mask) | (data & mask);
+      memory[address] = word;
+      if (read)
+        read_data <= fqm_sram_faults::as_read(bank, int'(address), word);
+    end else if (enable && read) begin
+      read_data <= fqm_sram_faults::as_read(bank, int'(address), memory[address]);
+    end
+
+    if (fqm_sram_faults::upset_pending) begin
+      row = -1;
+      if (fqm_sram_faults::upset_bank == bank) begin
+        row = fqm_sram_faults::upset_row;
+      end else if (fqm_sram_faults::upset_bank < 0) begin
+        for (int r = 0; r < 256; r++)
+          if (row < 0 && fqm_sram_faults::holds_entry(memory[r], fqm_sram_faults::upset_key))
+            row = r;
+      end
+      if (row >= 0) begin
+        word = memory[row];
+        word[fqm_sram_faults::upset_bit] = ~word[fqm_sram_faults::upset_bit];
+        memory[row] = word;
+        fqm_sram_faults::upset_pending = 0;
+        fqm_sram_faults::upsets_done++;
+        fqm_sram_faults::upset_done_bank = bank;
+        fqm_sram_faults::upset_done_row = row;
+        fqm_sram_faults::upset_done_word = word;
+      end
+    end
+  end
+
+  assign A_DOUT = read_data;
+
+endmodule
diff --git a/tb/roller_fqm_tb.sv b/tb/roller_fqm_tb.sv
index ec57b72..7cfaf1f 100644
--- a/tb/roller_fqm_tb.sv
+++ b/tb/roller_fqm_tb.sv
@@ -44,6 +44,7 @@ module roller_fqm_tb;
   localparam logic [11:0] REG_OPEN_PACKETS = 12'h210;
   localparam logic [11:0] REG_BIST_STATUS = 12'h300;
   localparam logic [31:0] ID_VALUE = 32'h46514D31;
+  localparam logic [7:0] REVISION = 8'h01;   // STATUS[31:24]
 
   // DUT PORTS
   logic                   clk_core = 0;
@@ -723,6 +724,10 @@ module roller_fqm_tb;
       model_count[kind] = 0;
     if (kind == CNT_LEARN_DROP)
       learn_drop_doubt = 0;
+    if ({address[11:2], 2'b00} == REG_PARITY_COUNT) begin
+      parity_least = 0;
+      parity_most = 0;
+    end
     if ({address[11:2], 2'b00} inside {REG_LEARN_COUNT, REG_RETIRE_COUNT})
       learn_retire_cleared = 1;
   endfunction
@@ -941,8 +946,8 @@ module roller_fqm_tb;
       bench_error($sformatf("%s: LEARN_DROP_COUNT %0d, expected %0d plus up to %0d that may have been learn drops",
                             where, value, model_count[CNT_LEARN_DROP], learn_drop_doubt));
     reg_read(REG_PARITY_COUNT, value);
-    if (value != 0)
-      bench_error($sformatf("%s: PARITY_COUNT %0d", where, value));
+    if (value < parity_least || value > parity_most)
+      bench_error($sformatf("%s: PARITY_COUNT %0d, expected %0d to %0d", where, value, parity_least, parity_most));
     reg_read(REG_FREE_CELLS, value);
     if (value != CELLS - live_cells)
       bench_error($sformatf("%s: FREE_CELLS %0d, expected %0d", where, value, CELLS - live_cells));
@@ -982,16 +987,19 @@ module roller_fqm_tb;
     logic [31:0] value;
     wait_retired(where);
     reg_read(REG_STATUS, value);
-    if (value[1:0] != 2'b10)
-      bench_error($sformatf("%s: STATUS %h, expected TABLE_EMPTY and not INIT_BUSY", where, value));
+    // a context lost with a corrupted entry keeps TABLE_EMPTY low
+    if (value != {REVISION, 22'd0, leaked_contexts == 0, 1'b0})
+      bench_error($sformatf("%s: STATUS %h, expected %h (%0d contexts lost with corrupted entries)", where, value,
+                            {REVISION, 22'd0, leaked_contexts == 0, 1'b0}, leaked_contexts));
     reg_expect(REG_STASH_USED, 0);
     reg_expect(REG_IQ_USED, 0);
     if (!learn_retire_cleared) begin
       logic [31:0] retired;
       reg_read(REG_LEARN_COUNT, value);
       reg_read(REG_RETIRE_COUNT, retired);
-      if (retired != value)
-        bench_error($sformatf("%s: RETIRE_COUNT %0d, LEARN_COUNT %0d with an empty table", where, retired, value));
+      if (retired + leaked_contexts != value)
+        bench_error($sformatf("%s: RETIRE_COUNT %0d, LEARN_COUNT %0d with an empty table and %0d contexts lost",
+                              where, retired, value, leaked_contexts));
     end
   endtask
 
@@ -1004,6 +1012,7 @@ module roller_fqm_tb;
 
   `include "fqm_tb_traffic.svh"
   `include "fqm_tb_sweep.svh"
+  `include "fqm_tb_scrub.svh"
   `include "fqm_tb_tests.svh"
   `include "fqm_tb_mc.svh"
 
diff --git a/tests/cases/reg_reset.exp.hex b/tests/cases/reg_reset.exp.hex
index 8126112..bd181ea 100644
--- a/tests/cases/reg_reset.exp.hex
+++ b/tests/cases/reg_reset.exp.hex
@@ -2,7 +2,7 @@
 00000000000000000000002e
 30000000ffffffff46514d31
 30040001ffffffff00000001
-30080002ffffffff00000002
+30080002ffffffff01000002
 30100003ffffffffffffffff
 30140004ffffffff0000ffff
 30200005ffffffff00000400
diff --git a/tests/cases/reg_write.exp.hex b/tests/cases/reg_write.exp.hex
index 3599ab5..b9cd450 100644
--- a/tests/cases/reg_write.exp.hex
+++ b/tests/cases/reg_write.exp.hex
@@ -1,7 +1,7 @@
 // Generated by model/gen_cases.py (make cases). Do not edit.
 000000000000000000000052
 30000001ffffffff46514d31
-30080003ffffffff00000002
+30080003ffffffff01000002
 33000005ffffffff00000000
 32000007ffffffff00000200
 32040009ffffffff00001000
@@ -60,7 +60,7 @@
 3208005bffffffff00000000
 320c005cffffffff00000000
 3210005dffffffff00000000
-3008005effffffff00000000
+3008005effffffff01000000
 3100006dffffffff00000000
 3104006effffffff00000000
 3108006fffffffff00000000
@@ -80,5 +80,5 @@
 2000007d00007fff00007005
 3124007fffffffff00000001
 32000080ffffffff00000200
-30080081ffffffff00000002
+30080081ffffffff01000002
 31240083ffffffff00000000
diff --git a/tests/cases/retire_race.exp.hex b/tests/cases/retire_race.exp.hex
index 6713a56..52a425e 100644
--- a/tests/cases/retire_race.exp.hex
+++ b/tests/cases/retire_race.exp.hex
@@ -2411,7 +2411,7 @@
 20000bc000007fff00006002
 20000bc100007fff00006001
 32000bc3ffffffff00000200
-30080bc4ffffffff00000002
+30080bc4ffffffff01000002
 31000bc5ffffffff000004b5
 310c0bc6ffffffff000004b5
 31140bc7ffffffff000004b5
diff --git a/tests/cases/retire_reuse.exp.hex b/tests/cases/retire_reuse.exp.hex
index 44135a5..d5f3b91 100644
--- a/tests/cases/retire_reuse.exp.hex
+++ b/tests/cases/retire_reuse.exp.hex
@@ -12,11 +12,11 @@
 1000000a00001fff00000000
 1000000b00001fff00000003
 2000000c00007fff00006003
-3008000effffffff00000000
+3008000effffffff01000000
 2000000f00007fff00006002
 2000001000007fff00006001
 2000001100007fff00006000
-30080013ffffffff00000002
+30080013ffffffff01000002
 32000014ffffffff00000200
 31240015ffffffff00000005
 320c0016ffffffff00000000
diff --git a/tests/cases/seed_change.exp.hex b/tests/cases/seed_change.exp.hex
index 7867899..1d74cee 100644
--- a/tests/cases/seed_change.exp.hex
+++ b/tests/cases/seed_change.exp.hex
@@ -8,7 +8,7 @@
 2000000800007fff00006000
 2000000900007fff00006001
 2000000a00007fff00006002
-3008000cffffffff00000002
+3008000cffffffff01000002
 3200000dffffffff00000200
 30100010ffffffff5a5a5a03
 30140011ffffffff3c3c3c2a
@@ -114,4 +114,4 @@
 2000007900007fff00006028
 2000007a00007fff00006014
 2000007b00007fff00006029
-3008007dffffffff00000002
+3008007dffffffff01000002
diff --git a/tests/cases/stash_full.exp.hex b/tests/cases/stash_full.exp.hex
index 2698d37..3a49810 100644
--- a/tests/cases/stash_full.exp.hex
+++ b/tests/cases/stash_full.exp.hex
@@ -71,7 +71,7 @@
 2000004500007fff00006010
 2000004600007fff00006021
 32000048ffffffff00000200
-30080049ffffffff00000002
+30080049ffffffff01000002
 3124004affffffff00000011
 3208004bffffffff00000000
 320c004cffffffff00000000
diff --git a/tests/cases/stash_three.exp.hex b/tests/cases/stash_three.exp.hex
index 4ebe953..1e287f3 100644
--- a/tests/cases/stash_three.exp.hex
+++ b/tests/cases/stash_three.exp.hex
@@ -48,7 +48,7 @@
 2000003200007fff0000600e
 2000003300007fff00006006
 2000003400007fff0000600f
-30080036ffffffff00000002
+30080036ffffffff01000002
 32000037ffffffff00000200
 32080038ffffffff00000000
 320c0039ffffffff00000000
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 958e78e..9182932 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -351,7 +351,7 @@ def read_value(model, address):
 def test_reset_values():
     model = fresh_model()
     expected = {
-        fqm.REG_ID: 0x46514D31, fqm.REG_CONTROL: 1, fqm.REG_STATUS: 2,
+        fqm.REG_ID: 0x46514D31, fqm.REG_CONTROL: 1, fqm.REG_STATUS: 0x01000002,
         fqm.REG_SEED0: 0xFFFFFFFF, fqm.REG_SEED1: 0x0000FFFF, fqm.REG_QUEUE_LIMIT: 1024,
         fqm.REG_FREE_CTX: 512, fqm.REG_FREE_CELLS: 4096, fqm.REG_BIST_STATUS: 0,
     }
diff --git a/tests/unit/top/top_tb.sv b/tests/unit/top/top_tb.sv
index 4472564..c6f569b 100644
--- a/tests/unit/top/top_tb.sv
+++ b/tests/unit/top/top_tb.sv
@@ -610,7 +610,7 @@ module top_tb;
       fail_check($sformatf("ID %h", value));
     end
     reg_read(STATUS_ADDR, value);
-    if (value != 32'h2) begin
+    if (value != 32'h01000002) begin
       fail_check($sformatf("STATUS %h after reset", value));
     end
 
--- a/tests/netlist/scan_chains.py
+++ b/tests/netlist/scan_chains.py
@@ -98,6 +98,7 @@
     parser.add_argument("--header", required=True)
     parser.add_argument("--broken", help="also write a copy with one flop dropped from chain BREAK_CHAIN")
     parser.add_argument("--break-chain", type=int, default=3)
+    parser.add_argument("--show", nargs="*", default=[], help="print the chain and place of these flops")
     args = parser.parse_args()
 
     instances, drivers, assigns = read_netlist(args.netlist)
@@ -124,6 +125,13 @@
     for index, length in enumerate(lengths):
         print(f"chain {index} {clocks[index]} {length} flops, inverted {inverted[index]}")
 
+    places = {flop: (index, place) for index, (flops, _) in enumerate(chains) for place, flop in enumerate(flops)}
+    for name in args.show:
+        if name not in places:
+            sys.exit(f"scan_chains: {name} is in no chain")
+        index, place = places[name]
+        print(f"{name} is flop {place + 1} of {lengths[index]} in chain {index}")
+
     # Broken copy for the check's own failure run: the middle flop of one chain is bypassed.
     if args.broken:
         flops = chains[args.break_chain][0]
