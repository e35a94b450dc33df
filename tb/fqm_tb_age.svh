  // IDLE AGE OF MOVED ENTRIES
  // Each case moves the entry of an idle flow after the sweep may have aged
  // it, into a place that the sweep can reach later in the same pass. Every
  // move restarts the age, so each packet that comes within 0.9 pass of the
  // flow's last dequeue must hit and find the flow on its own context.
  localparam int AGE_TRIALS = 3;            // eviction trials, one pass each
  localparam int AGE_LEAD = 80;             // cycles from the marking dequeue to the sweep's visit
  localparam int AGE_READS = 130;           // cycles kept free for the reads before a packet
  localparam int AGE_PACKETS = 14;          // packets of the rotating flow
  localparam int AGE_ROUNDS = 14;           // packet rounds of the stashed triple
  localparam int AGE_CHURN = 4;             // flows whose retirements reload the retry budget
  localparam int AGE_CHURN_PERIOD = 9400;   // cycles between their packets, above the retirement bound

  bit age_used_row [256];

  // a bucket in a bank at random, on a row that no other bucket of the case uses
  function automatic logic [8:0] age_bucket(input int lowest, input int count);
    int row;
    do
      row = lowest + random_below(count);
    while (age_used_row[row]);
    age_used_row[row] = 1;
    return 9'(random_below(2) * 256 + row);
  endfunction

  // idle time before a packet, 0.25 to 0.9 pass
  function automatic int age_gap();
    return SWEEP_PASS / 4 + random_below(SWEEP_PASS * 9 / 10 - SWEEP_PASS / 4);
  endfunction

  // One cell of each idle flow. Every cell must hit, so LEARN_COUNT holds and
  // each flow keeps its context. Returns the number of flows learned again.
  task automatic age_cells(input logic [47:0] keys [$], input string where, output int learned);
    logic [31:0] learned_before;
    logic [31:0] learned_after;
    int          contexts [$];
    foreach (keys[i])
      contexts.push_back(context_of_key(keys[i]));
    reg_read(REG_LEARN_COUNT, learned_before);
    foreach (keys[i])
      void'(push_descriptor(keys[i], 1, 1));
    wait_model_idle();
    reg_read(REG_LEARN_COUNT, learned_after);
    learned = int'(learned_after - learned_before);
    if (learned != 0)
      bench_error($sformatf("%s: %0d of %0d idle flows missed and were learned again", where, learned, keys.size()));
    // a flow whose context went to another flow is seen by LEARN_COUNT alone
    foreach (keys[i])
      if (contexts[i] >= 0 && context_of_key(keys[i]) != contexts[i])
        bench_error($sformatf("%s: key %h went to context %0d, expected its context %0d", where, keys[i],
                              context_of_key(keys[i]), contexts[i]));
  endtask

  task automatic age_dequeue(input logic [47:0] keys [$], output longint accepted);
    int id;
    foreach (keys[i])
      id = push_dequeue(context_of_key(keys[i]));
    while (!accept_edge_of.exists(id))
      @(posedge clk_core);
    accepted = accept_edge_of[id];
    wait_model_idle();
  endtask

  // EVICTION
  // Flow A sits in way 0 of a row early in the pass, and its way-1 row comes
  // 96 to 160 rows later. The holder takes way 0 of a shared bucket, so the
  // blocker goes to way 1 of its bucket x. A is dequeued just before the
  // sweep's visit of its row. From 0.15 pass later, and before the sweep
  // reaches A's way-1 row, the evictor on A's way-0 bucket and x finds both
  // taken and moves A into that row. A's next packet comes 0.75 to 0.85 pass
  // after its mark.
  task automatic age_eviction_case();
    logic [47:0] flow [AGE_TRIALS];
    logic [47:0] evictor [AGE_TRIALS];
    logic [47:0] blocker [AGE_TRIALS];
    logic [47:0] holder [AGE_TRIALS];
    logic [47:0] single [$];
    logic [8:0]  flow0 [AGE_TRIALS];
    logic [8:0]  flow1 [AGE_TRIALS];
    logic [8:0]  shared0;
    logic [8:0]  shared1 [AGE_TRIALS];
    logic [31:0] learned;
    logic [31:0] retired;
    logic [31:0] moves;
    logic [31:0] puts;
    logic [31:0] value;
    int          rows [$];
    int          model;
    int          row;
    int          id;
    int          found;
    int          kept = 0;
    int          missed = 0;
    longint      pass;
    longint      visit;
    longint      late_visit;
    longint      marked;
    longint      evict_at;
    longint      cell_at;

    // way-0 rows below 48 in rising order, so each trial fits in the pass after the last
    foreach (age_used_row[r])
      age_used_row[r] = 0;
    for (int t = 0; t < AGE_TRIALS; t++)
      rows.push_back(int'(age_bucket(0, 48) & 9'h0FF));
    rows.sort();
    for (int t = 0; t < AGE_TRIALS; t++) begin
      flow0[t] = 9'(random_below(2) * 256 + rows[t]);
      flow1[t] = age_bucket(rows[t] + 96, 65);
      shared0 = age_bucket(0, 256);
      shared1[t] = age_bucket(0, 256);
      flow[t] = key_with_buckets(flow0[t], flow1[t], random_key());
      holder[t] = key_with_buckets(shared0, age_bucket(0, 256), random_key());
      blocker[t] = key_with_buckets(shared0, shared1[t], random_key());
      evictor[t] = key_with_buckets(flow0[t], shared1[t], random_key());
    end

    both_resets();
    wait_pass_origin("age, eviction");

    // FLOWS IN PLACE
    // Each keeps one cell queued, A until its trial starts.
    for (int t = 0; t < AGE_TRIALS; t++) begin
      send_expect(flow[t], 1, 1, 0, $sformatf("age, eviction trial %0d, flow", t));
      send_expect(holder[t], 1, 1, 0, $sformatf("age, eviction trial %0d, holder", t));
    end
    wait_register(REG_IQ_USED, 0, "age, eviction, flows placed");
    wait_cycles(MOVER_SETTLE);
    for (int t = 0; t < AGE_TRIALS; t++)
      send_expect(blocker[t], 1, 1, 0, $sformatf("age, eviction trial %0d, blocker", t));
    wait_register(REG_IQ_USED, 0, "age, eviction, blockers placed");
    wait_cycles(MOVER_SETTLE);
    for (int t = 0; t < AGE_TRIALS; t++) begin
      if (!find_entry(flow[t], model, row) || model != bank_model(0, flow0[t]) || row != int'(flow0[t][7:0]))
        bench_error($sformatf("age: eviction trial %0d, flow A is not in its way-0 row", t));
      if (!find_entry(blocker[t], model, row) || model != bank_model(1, shared1[t]) || row != int'(shared1[t][7:0]))
        bench_error($sformatf("age: eviction trial %0d, the blocker is not in its way-1 row", t));
    end

    for (int t = 0; t < AGE_TRIALS; t++) begin
      bit ok;
      ok = 1;
      single.delete();
      single.push_back(flow[t]);

      // mark A just before the sweep's visit of its way-0 row
      pass = pass_at(cycle);
      visit = pass_start(pass) + sweep_offset(0, flow0[t]);
      if (visit - AGE_LEAD < cycle + 2 * AGE_READS) begin
        pass++;
        visit += SWEEP_PASS;
      end
      late_visit = pass_start(pass) + sweep_offset(1, flow1[t]);
      reg_read(REG_LEARN_COUNT, learned);
      reg_read(REG_RETIRE_COUNT, retired);
      reg_read(REG_MOVE_COUNT, moves);
      reg_read(REG_STASH_PUT_COUNT, puts);
      if (cycle > visit - AGE_LEAD - 4)
        bench_error($sformatf("age: eviction trial %0d starts too late for the visit of pass %0d", t, pass));
      id = push_dequeue(context_of_key(flow[t]), visit - AGE_LEAD);
      while (!accept_edge_of.exists(id))
        @(posedge clk_core);
      marked = accept_edge_of[id];

      // eviction of A into its way-1 row, ahead of the sweep
      evict_at = marked + SWEEP_PASS * 15 / 100
                 + random_below(int'(late_visit - marked - 200 - SWEEP_PASS * 15 / 100));
      id = push_descriptor(evictor[t], 1, 1, evict_at);
      while (!accept_edge_of.exists(id))
        @(posedge clk_core);
      if (accept_edge_of[id] + 40 > late_visit)
        bench_error($sformatf("age: eviction trial %0d, the evictor comes too close to the sweep's visit of row %0d",
                              t, flow1[t][7:0]));
      wait_model_idle();
      reg_read(REG_MOVE_COUNT, value);
      if (value != moves + 1)
        bench_error($sformatf("age: eviction trial %0d, MOVE_COUNT rose by %0d, expected the one eviction", t,
                              value - moves));
      reg_expect(REG_STASH_PUT_COUNT, puts);
      reg_expect(REG_IQ_USED, 0);
      if (!find_entry(flow[t], model, row) || model != bank_model(1, flow1[t]) || row != int'(flow1[t][7:0]))
        bench_error($sformatf("age: eviction trial %0d, flow A was not moved into its way-1 row", t));

      // A's next packet
      cell_at = marked + SWEEP_PASS * 3 / 4 + random_below(SWEEP_PASS / 10);
      if (cycle > cell_at - AGE_READS)
        bench_error($sformatf("age: eviction trial %0d, no time left before the next packet", t));
      wait_until(cell_at - AGE_READS);
      reg_read(REG_RETIRE_COUNT, value);
      if (value != retired) begin
        bench_error($sformatf("age: eviction trial %0d, RETIRE_COUNT rose by %0d within %0d cycles of the mark, %0d after the move",
                              t, value - retired, cycle - marked, cycle - accept_edge_of[id]));
        ok = 0;
      end
      age_cells(single, $sformatf("age: eviction trial %0d, next packet %0d cycles after the mark", t, cycle - marked),
                found);
      if (found != 0) begin
        missed++;
        ok = 0;
      end
      reg_expect(REG_LEARN_COUNT, learned + 1);
      if (ok)
        kept++;
    end

    $display("age: eviction, %0d of %0d moved flows found retired by their next packet", missed, AGE_TRIALS);
    $display("COVER age_eviction_kept %0d", kept);
    if (kept == 0)
      bench_error("age: no evicted flow kept its context");

    drain_all();
    wait_retired_bounded("age, after the eviction trials");
    check_counters("age, after the eviction trials");
    check_table_empty("age, after the eviction trials");
  endtask

  // ROTATION
  // Thirteen flows on one bucket pair fill both rows and the stash, and each
  // keeps one cell queued. Two to four more flows of the pair wait in the
  // insert queue, which is not full, so every probe rotates the head into
  // another slot. The first waiting flow is idle between its packets.
  task automatic age_rotation_case();
    logic [47:0] fill [$];
    logic [47:0] waiting [$];
    logic [47:0] single [$];
    logic [31:0] retired;
    logic [31:0] value;
    logic [8:0]  way0;
    logic [8:0]  way1;
    longint      dequeued_at;
    longint      cell_at;
    int          waiting_count;
    int          found;
    int          missed = 0;

    foreach (age_used_row[r])
      age_used_row[r] = 0;
    way0 = age_bucket(0, 256);
    way1 = age_bucket(0, 256);
    for (int i = 0; i < ROTATION_FILL; i++)
      fill.push_back(key_with_buckets(way0, way1, random_key()));
    waiting_count = 2 + random_below(3);
    for (int i = 0; i < waiting_count; i++)
      waiting.push_back(key_with_buckets(way0, way1, random_key()));
    single.push_back(waiting[0]);

    both_resets();
    wait_pass_origin("age, rotation");

    // FULL STASH
    foreach (fill[i]) begin
      send_expect(fill[i], 1, 1, 0, $sformatf("age, rotation, fill flow %0d", i));
      wait_register(REG_IQ_USED, 0, "age, rotation, fill flow placed");
      wait_cycles(MOVER_SETTLE);
    end
    reg_expect(REG_STASH_USED, STASH_DEPTH);

    // WAITING FLOWS
    foreach (waiting[i])
      send_expect(waiting[i], 1, 1, 0, $sformatf("age, rotation, waiting flow %0d", i));
    wait_model_idle();
    wait_cycles(MOVER_SETTLE);
    reg_expect(REG_IQ_USED, waiting_count);
    reg_expect(REG_STASH_USED, STASH_DEPTH);
    reg_read(REG_RETIRE_COUNT, retired);
    age_dequeue(single, dequeued_at);

    for (int p = 0; p < AGE_PACKETS; p++) begin
      cell_at = dequeued_at + age_gap();
      wait_until(cell_at - AGE_READS);
      reg_read(REG_RETIRE_COUNT, value);
      if (value != retired) begin
        bench_error($sformatf("age: rotation, RETIRE_COUNT rose by %0d within %0d cycles of the waiting flow's last dequeue",
                              value - retired, cycle - dequeued_at));
        retired = value;
      end
      age_cells(single, $sformatf("age: rotation, packet %0d, %0d cycles after the last dequeue", p,
                                  cycle - dequeued_at), found);
      missed += found;
      reg_expect(REG_IQ_USED, waiting_count);
      reg_expect(REG_STASH_USED, STASH_DEPTH);
      age_dequeue(single, dequeued_at);
    end

    $display("age: rotation behind %0d waiting flows, %0d of %0d packets found the idle flow retired", waiting_count,
             missed, AGE_PACKETS);
    $display("COVER age_rotation_kept %0d", AGE_PACKETS - missed);
    if (missed == AGE_PACKETS)
      bench_error("age: the rotating flow never kept its context");

    drain_all();
    check_counters("age, after the rotation");
    check_context_balance("age, after the rotation");
  endtask

  // STASH RETRIES
  // Eleven colliding triples fill the stash. The three flows of the first
  // triple are idle between their packets, and the others keep a cell queued.
  // Churn flows on rows early in the pass retire about twice a pass, and each
  // removal reloads the retry budget, so the retries move every triple through
  // its rows and the stash. The first triple's way-1 row comes after those
  // retries, so an entry aged in the stash can land there ahead of the sweep.
  // Each round counts the stash puts since the last.
  task automatic age_retry_case();
    logic [47:0] tested [$];
    logic [47:0] churn [AGE_CHURN];
    logic [47:0] single [$];
    logic [31:0] puts;
    logic [31:0] puts_before;
    logic [8:0]  way0;
    logic [8:0]  way1;
    longint      churn_at [AGE_CHURN];
    longint      dequeued_at;
    longint      cell_at;
    longint      churn_dequeued;
    int          next;
    int          found;
    int          missed = 0;
    int          moved = 0;

    foreach (age_used_row[r])
      age_used_row[r] = 0;
    for (int j = 0; j < AGE_CHURN; j++)
      churn[j] = key_with_buckets(age_bucket(0, 16), age_bucket(0, 256), random_key());
    way0 = age_bucket(0, 256);
    way1 = age_bucket(70, 40);
    for (int i = 0; i < 3; i++)
      tested.push_back(key_with_buckets(way0, way1, random_key()));

    both_resets();
    wait_pass_origin("age, stash retries");

    // FULL STASH
    for (int t = 0; t < STASH_DEPTH; t++) begin
      if (t > 0) begin
        way0 = age_bucket(0, 256);
        way1 = age_bucket(0, 256);
      end
      for (int i = 0; i < 3; i++)
        void'(push_descriptor(t == 0 ? tested[i] : key_with_buckets(way0, way1, random_key()), 1, 1));
      wait_model_idle();
      wait_cycles(80);
    end
    wait_register(REG_STASH_USED, STASH_DEPTH, "age, stash retries, full stash");
    for (int j = 0; j < AGE_CHURN; j++)
      churn_at[j] = cycle + 200 + j * AGE_CHURN_PERIOD / AGE_CHURN;
    reg_read(REG_STASH_PUT_COUNT, puts_before);
    age_dequeue(tested, dequeued_at);
    cell_at = dequeued_at + age_gap();

    for (int round = 0; round < AGE_ROUNDS; ) begin
      next = 0;
      for (int j = 1; j < AGE_CHURN; j++)
        if (churn_at[j] < churn_at[next])
          next = j;

      // a churn packet, dequeued at once, unless the next round is close
      if (churn_at[next] < cell_at - AGE_READS - 250) begin
        wait_until(churn_at[next]);
        single.delete();
        single.push_back(churn[next]);
        send_expect(churn[next], 1, 1, 0, $sformatf("age, stash retries, churn flow %0d", next));
        wait_model_idle();
        age_dequeue(single, churn_dequeued);
        churn_at[next] += AGE_CHURN_PERIOD;
        continue;
      end

      wait_until(cell_at - AGE_READS);
      reg_read(REG_STASH_PUT_COUNT, puts);
      if (puts - puts_before >= STASH_DEPTH)
        moved++;
      age_cells(tested, $sformatf("age: stash retries, round %0d, %0d cycles after the last dequeue, %0d stash puts",
                                  round, cycle - dequeued_at, puts - puts_before), found);
      missed += found;
      reg_read(REG_STASH_PUT_COUNT, puts_before);
      age_dequeue(tested, dequeued_at);
      cell_at = dequeued_at + age_gap();
      round++;
    end

    $display("age: stash retries, %0d of %0d packets found their flow retired, %0d rounds with a whole retry round before them",
             missed, 3 * AGE_ROUNDS, moved);
    $display("COVER age_retry_moved %0d", moved);
    if (moved == 0)
      bench_error("age: no round of stash retries moved the idle triple");

    drain_all();
    check_counters("age, after the stash retries");
    check_context_balance("age, after the stash retries");
  endtask

  task automatic age_phase();
    // the same keys and times on every RTL, whatever the earlier phases drew
    random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'hD1B54A32D192ED03);
    age_eviction_case();
    age_rotation_case();
    age_retry_case();
  endtask
