  // LIVENESS UNDER MOVES AND THE CARRY TAKE
  localparam int LIVENESS_BOUND = 3 * SWEEP_PASS + 12;      // last decision to release while moves go on
  localparam int LIVENESS_CARRY = 4 * (1024 + 2 * STASH_DEPTH);  // offset of the carried entry's place in a pass
  localparam int LIVENESS_CHURN_PASSES = 5;                 // passes with two churn dequeues each
  localparam int LIVENESS_CHURN_ROWS = 24;                  // churn rows, visited first in each pass
  localparam int LIVENESS_DEQUEUE_AT = 1900;                // offset of the churn dequeues, after the retries
  localparam int LIVENESS_ROW_LOW = 110;                    // rows A and B, visited after the bursts end
  localparam int LIVENESS_ROW_COUNT = 61;
  localparam int LIVENESS_IDLE_LEAD = 600;                  // cycles from the last decision to the pass start
  localparam int LIVENESS_IDLE_SPREAD = 300;
  localparam int LIVENESS_TRIALS = 4;                       // carry takes, after one that calibrates
  localparam int LIVENESS_LEAD = 120;                       // cycles from the victim's dequeue to its visit

  localparam int LIVENESS_UNWATCHED = 0;
  localparam int LIVENESS_CHURN_ROW = 1;
  localparam int LIVENESS_FLOW_ROW = 2;

  bit          liveness_used_row [256];
  int          liveness_kind [4][256];
  logic [47:0] liveness_key [4][256];       // key last written into a watched row
  int          liveness_churn_removed = 0;
  longint      liveness_removed_at [$];     // removals from the rows of the idle flows
  logic [47:0] liveness_removed_key [$];
  longint      liveness_write_at [$];       // mover writes into those rows
  logic [47:0] liveness_write_key [$];

  function automatic logic [8:0] liveness_bucket(input int lowest, input int count);
    int row;
    do
      row = lowest + random_below(count);
    while (liveness_used_row[row]);
    liveness_used_row[row] = 1;
    return 9'(random_below(2) * 256 + row);
  endfunction

  function automatic void liveness_watch(input int way, input logic [8:0] bucket, input int kind);
    int model;
    int row;
    model = bank_model(way, bucket);
    row = int'(bucket[7:0]);
    fqm_sram_faults::watched_row[model][row] = 1;
    liveness_kind[model][row] = kind;
    liveness_key[model][row] = fqm_sram_faults::stored[model][row][47:0];
  endfunction

  function automatic void liveness_unwatch();
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 256; r++) begin
        fqm_sram_faults::watched_row[m][r] = 0;
        liveness_kind[m][r] = LIVENESS_UNWATCHED;
      end
    fqm_sram_faults::watch_log.delete();
    liveness_churn_removed = 0;
    liveness_removed_at.delete();
    liveness_removed_key.delete();
    liveness_write_at.delete();
    liveness_write_key.delete();
  endfunction

  // Only the sweep writes zeros into a row without bad parity, so each such write is a removal.
  function automatic void liveness_scan();
    while (fqm_sram_faults::watch_log.size() > 0) begin
      fqm_sram_faults::access_t item;
      int kind;
      item = fqm_sram_faults::watch_log.pop_front();
      kind = liveness_kind[item.bank][item.row];
      if (item.word == 64'd0 && kind == LIVENESS_CHURN_ROW) begin
        liveness_churn_removed++;
      end else if (item.word == 64'd0 && kind == LIVENESS_FLOW_ROW) begin
        liveness_removed_at.push_back(item.at + model_edge_offset);
        liveness_removed_key.push_back(liveness_key[item.bank][item.row]);
      end else if (kind == LIVENESS_FLOW_ROW) begin
        liveness_write_at.push_back(item.at + model_edge_offset);
        liveness_write_key.push_back(item.word[47:0]);
      end
      liveness_key[item.bank][item.row] = item.word[47:0];
    end
  endfunction

  // MOVES THAT NEVER STOP
  // Three flows share way-0 bucket A and way-1 bucket B on one row in the
  // middle of the table, so two hold the rows and one the stash. Churn flows
  // on rows near the start of the table retire two per pass, and each removal
  // reloads the retry budget, so early in every pass the stashed entry is
  // retried until the budget runs out and each retry moves all three. The
  // bursts must end before the sweep reaches row A, 1,760 cycles or more into
  // the pass, which the case checks. The three go idle shortly before a pass
  // start, so the pass bit frees two at the row visits after the second pass
  // start, and the third, which the retry after those removals moves from the
  // stash into a visited row, one pass later. That is at most 2 x 4,188 + 900
  // + 16 x 170 + 15 = 12,011 cycles after the last decision, within the
  // specification's 12,576. None may be freed within one pass of its last
  // decision.
  task automatic liveness_moves_case();
    logic [47:0] flows [3];
    logic [47:0] churn [2 * LIVENESS_CHURN_PASSES];
    logic [8:0]  bucket_a;
    logic [8:0]  bucket_b;
    logic [8:0]  churn0 [2 * LIVENESS_CHURN_PASSES];
    logic [8:0]  churn1 [2 * LIVENESS_CHURN_PASSES];
    logic [31:0] retired_base;
    logic [31:0] learned;
    logic [31:0] value;
    logic [31:0] puts_before;
    logic [31:0] moves_before;
    logic [31:0] puts_after;
    logic [31:0] moves_after;
    longint      mark_at [3];
    longint      seen_at [3];
    longint      first_mark;
    longint      last_mark;
    longint      started;
    longint      first_release;
    longint      widest;
    longint      previous;
    int          flow_ids [3];
    int          row;
    int          lead;
    int          released;
    int          freed_in_bound;
    int          moves_seen;
    int          late_moves;
    longint      pass;

    // BUCKETS
    foreach (liveness_used_row[r])
      liveness_used_row[r] = 0;
    row = LIVENESS_ROW_LOW + random_below(LIVENESS_ROW_COUNT);
    liveness_used_row[row] = 1;
    bucket_a = 9'(random_below(2) * 256 + row);
    bucket_b = 9'(random_below(2) * 256 + row);
    foreach (flows[i])
      flows[i] = key_with_buckets(bucket_a, bucket_b, random_key());
    foreach (churn[j]) begin
      churn0[j] = liveness_bucket(0, LIVENESS_CHURN_ROWS);
      churn1[j] = liveness_bucket(200, 56);
      churn[j] = key_with_buckets(churn0[j], churn1[j], random_key());
    end
    lead = LIVENESS_IDLE_LEAD + random_below(LIVENESS_IDLE_SPREAD);

    both_resets();
    wait_pass_origin("liveness, moves");
    liveness_unwatch();

    // FLOWS IN PLACE, EACH WITH ONE CELL QUEUED
    foreach (flows[i])
      send_expect(flows[i], 1, 1, 0, $sformatf("liveness, colliding flow %0d", i));
    wait_register(REG_STASH_USED, 1, "liveness, third colliding flow stashed");
    wait_cycles(MOVER_SETTLE);
    reg_expect(REG_STASH_PUT_COUNT, 1);
    foreach (churn[j])
      send_expect(churn[j], 1, 1, 0, $sformatf("liveness, churn flow %0d", j));
    wait_register(REG_IQ_USED, 0, "liveness, churn flows placed");
    wait_cycles(MOVER_SETTLE);
    foreach (churn[j]) begin
      int model;
      int found_row;
      if (!find_entry(churn[j], model, found_row) || model != bank_model(0, churn0[j])
          || found_row != int'(churn0[j][7:0]))
        bench_error($sformatf("liveness: churn flow %0d is not in its way-0 row", j));
    end
    liveness_watch(0, bucket_a, LIVENESS_FLOW_ROW);
    liveness_watch(1, bucket_b, LIVENESS_FLOW_ROW);
    foreach (churn[j]) begin
      liveness_watch(0, churn0[j], LIVENESS_CHURN_ROW);
      liveness_watch(1, churn1[j], LIVENESS_CHURN_ROW);
    end
    reg_read(REG_RETIRE_COUNT, retired_base);

    // DEQUEUES
    // Churn flows dequeued in pass p retire at their row visits in pass p + 2.
    pass = pass_at(cycle) + 1;
    for (int k = 0; k < LIVENESS_CHURN_PASSES; k++) begin
      if (k == 3)
        foreach (flows[i])
          flow_ids[i] = push_dequeue(context_of_key(flows[i]), pass_start(pass + 3) - lead);
      for (int j = 2 * k; j < 2 * k + 2; j++)
        void'(push_dequeue(context_of_key(churn[j]), pass_start(pass + k) + LIVENESS_DEQUEUE_AT + 40 * (j % 2)));
    end
    foreach (flows[i]) begin
      while (!accept_edge_of.exists(flow_ids[i]))
        @(posedge clk_core);
      mark_at[i] = accept_edge_of[flow_ids[i]] + 3;
    end
    first_mark = mark_at[0];
    last_mark = mark_at[2];
    reg_read(REG_STASH_PUT_COUNT, puts_before);
    reg_read(REG_MOVE_COUNT, moves_before);

    // RELEASES
    // RETIRE_COUNT less the churn removals seen at the banks. A removal shows at
    // the bank a few cycles before the count, so a poll may see one too few,
    // never one too many. A poll that starts after the bound and still misses a
    // release fails.
    released = 0;
    foreach (seen_at[i])
      seen_at[i] = -1;
    while (1) begin
      int now_released;
      started = cycle;
      reg_read(REG_RETIRE_COUNT, value);
      liveness_scan();
      now_released = int'(value - retired_base) - liveness_churn_removed;
      if (now_released > 3) begin
        bench_error($sformatf("liveness: %0d releases besides the churn flows", now_released));
        break;
      end
      if (now_released > released) begin
        if (cycle < first_mark + SWEEP_PASS)
          bench_error($sformatf("liveness: a colliding flow freed within %0d cycles of its last decision",
                                cycle - first_mark));
        for (int k = released; k < now_released; k++)
          seen_at[k] = cycle;
        released = now_released;
      end
      if (released == 3)
        break;
      if (started > last_mark + LIVENESS_BOUND) begin
        bench_error($sformatf("liveness: %0d of 3 colliding flows freed %0d cycles after their last decision",
                              released, started - last_mark));
        break;
      end
    end
    reg_read(REG_STASH_PUT_COUNT, puts_after);
    reg_read(REG_MOVE_COUNT, moves_after);
    liveness_scan();

    // TIMES AT THE BANKS
    freed_in_bound = 0;
    foreach (liveness_removed_at[n]) begin
      longint since;
      int index;
      index = -1;
      foreach (flows[i])
        if (flows[i] == liveness_removed_key[n])
          index = i;
      if (index < 0) begin
        bench_error($sformatf("liveness: row A or B emptied at cycle %0d, key %h not one of the colliding flows",
                              liveness_removed_at[n], liveness_removed_key[n]));
        continue;
      end
      since = liveness_removed_at[n] - mark_at[index];
      $display("liveness: colliding flow %0d removed from its row %0d cycles after its last decision, pass %0d",
               index, since, pass_at(liveness_removed_at[n]));
      if (since < SWEEP_PASS)
        bench_error($sformatf("liveness: colliding flow %0d removed %0d cycles after its last decision", index, since));
      else if (since <= LIVENESS_BOUND)
        freed_in_bound++;
    end

    // MOVES BEFORE THE FIRST RELEASE
    first_release = seen_at[0] >= 0 ? seen_at[0] : cycle;
    if (liveness_removed_at.size() > 0 && liveness_removed_at[0] < first_release)
      first_release = liveness_removed_at[0];
    widest = 0;
    previous = first_mark;
    moves_seen = 0;
    late_moves = 0;
    foreach (liveness_write_at[n]) begin
      if (liveness_write_at[n] < first_mark)
        continue;
      if (liveness_write_at[n] > first_release)
        break;
      if (liveness_write_at[n] - previous > widest)
        widest = liveness_write_at[n] - previous;
      if (liveness_write_at[n] - pass_start(pass_at(liveness_write_at[n])) >= 16 * row)
        late_moves++;
      previous = liveness_write_at[n];
      moves_seen++;
    end
    if (first_release - previous > widest)
      widest = first_release - previous;
    $display("liveness: %0d releases seen by RETIRE_COUNT at %0d, %0d and %0d cycles after the last decision (bound %0d)",
             released, seen_at[0] < 0 ? -1 : seen_at[0] - last_mark, seen_at[1] < 0 ? -1 : seen_at[1] - last_mark,
             seen_at[2] < 0 ? -1 : seen_at[2] - last_mark, LIVENESS_BOUND);
    $display("liveness: %0d stash puts and %0d moves in %0d cycles after the last decision (%0.1f and %0.1f a pass)",
             puts_after - puts_before, moves_after - moves_before, cycle - last_mark,
             real'(puts_after - puts_before) * SWEEP_PASS / (cycle - last_mark),
             real'(moves_after - moves_before) * SWEEP_PASS / (cycle - last_mark));
    $display("liveness: %0d writes into rows A and B before the first release, widest gap %0d cycles (pass %0d)",
             moves_seen, widest, SWEEP_PASS);
    $display("COVER liveness_moved_contexts_freed %0d", freed_in_bound);
    if (widest >= SWEEP_PASS || moves_seen == 0)
      bench_error($sformatf("liveness: the colliding flows stayed in place for %0d cycles, so the moves did not come every pass",
                            widest));
    if (freed_in_bound == 0)
      bench_error("liveness: no colliding flow removed from a row within the bound");

    // A move behind the sweep's position could defer a release by a pass.
    if (late_moves > 0)
      bench_error($sformatf("liveness: %0d writes into rows A and B after the sweep passed row %0d", late_moves, row));

    // A FREED KEY IS LEARNED AGAIN
    reg_read(REG_LEARN_COUNT, learned);
    foreach (flows[i])
      send_expect(flows[i], 1, 1, 0, $sformatf("liveness, colliding flow %0d after the bound", i));
    wait_model_idle();
    reg_read(REG_LEARN_COUNT, value);
    if (value != learned + 3)
      bench_error($sformatf("liveness: %0d of 3 colliding flows learned again after the bound", value - learned));

    liveness_unwatch();
    drain_all();
    wait_retired("liveness, after the moves");
    check_counters("liveness, after the moves");
    check_table_empty("liveness, after the moves");
  endtask

  // CARRY TAKE IN THE SWEEP'S CARRY FRAME
  // The holder takes way 0 of a shared bucket, so the blocker lands in way 1
  // of bucket x. Victim V is dequeued just before the sweep's visit of its
  // way-0 row, which ages it. The evictor, on V's way-0 bucket and x, is
  // timed so that its eviction takes V into the carry at the edge before the
  // sweep checks the carried entry in that pass. The take clears the age, so
  // V must keep its context, and its next packet, within one pass of the
  // dequeue, must hit. Trial 0 keeps its victim busy and only measures the
  // time from the evictor's acceptance to its write.
  task automatic liveness_carry_case();
    logic [47:0] victim [LIVENESS_TRIALS + 1];
    logic [47:0] holder [LIVENESS_TRIALS + 1];
    logic [47:0] blocker [LIVENESS_TRIALS + 1];
    logic [47:0] evictor [LIVENESS_TRIALS + 1];
    logic [8:0]  victim0 [LIVENESS_TRIALS + 1];
    logic [8:0]  victim1 [LIVENESS_TRIALS + 1];
    logic [8:0]  shared1 [LIVENESS_TRIALS + 1];
    logic [31:0] retired;
    logic [31:0] learned;
    logic [31:0] value;
    longint      delay;
    longint      take_write;
    longint      dequeued_at;
    longint      visit;
    longint      written;
    longint      pass;
    int          id;
    int          model;
    int          row;
    int          context_index;
    int          hits = 0;
    int          retirements = 0;
    int          relearned = 0;

    foreach (liveness_used_row[r])
      liveness_used_row[r] = 0;
    for (int t = 0; t <= LIVENESS_TRIALS; t++) begin
      logic [8:0] shared0;
      victim0[t] = liveness_bucket(64, 192);
      victim1[t] = liveness_bucket(0, 256);
      shared0 = liveness_bucket(0, 256);
      shared1[t] = liveness_bucket(0, 256);
      victim[t] = key_with_buckets(victim0[t], victim1[t], random_key());
      holder[t] = key_with_buckets(shared0, liveness_bucket(0, 256), random_key());
      blocker[t] = key_with_buckets(shared0, shared1[t], random_key());
      evictor[t] = key_with_buckets(victim0[t], shared1[t], random_key());
    end

    both_resets();
    wait_pass_origin("liveness, carry take");
    liveness_unwatch();

    // FLOWS IN PLACE, EACH WITH ONE CELL QUEUED
    for (int t = 0; t <= LIVENESS_TRIALS; t++) begin
      send_expect(victim[t], 1, 1, 0, $sformatf("liveness, carry trial %0d, victim", t));
      send_expect(holder[t], 1, 1, 0, $sformatf("liveness, carry trial %0d, holder", t));
    end
    wait_register(REG_IQ_USED, 0, "liveness, victims placed");
    wait_cycles(MOVER_SETTLE);
    for (int t = 0; t <= LIVENESS_TRIALS; t++)
      send_expect(blocker[t], 1, 1, 0, $sformatf("liveness, carry trial %0d, blocker", t));
    wait_register(REG_IQ_USED, 0, "liveness, blockers placed");
    wait_cycles(MOVER_SETTLE);
    for (int t = 0; t <= LIVENESS_TRIALS; t++) begin
      if (!find_entry(victim[t], model, row) || model != bank_model(0, victim0[t]) || row != int'(victim0[t][7:0]))
        bench_error($sformatf("liveness: carry trial %0d, the victim is not in its way-0 row", t));
      if (!find_entry(blocker[t], model, row) || model != bank_model(1, shared1[t]) || row != int'(shared1[t][7:0]))
        bench_error($sformatf("liveness: carry trial %0d, the blocker is not in its way-1 row", t));
      liveness_watch(0, victim0[t], LIVENESS_FLOW_ROW);
    end

    // ACCEPTANCE TO WRITE
    id = push_descriptor(evictor[0], 1, 1);
    while (!accept_edge_of.exists(id))
      @(posedge clk_core);
    wait_model_idle();
    liveness_scan();
    delay = -1;
    foreach (liveness_write_at[n])
      if (liveness_write_key[n] == evictor[0])
        delay = liveness_write_at[n] - accept_edge_of[id];
    if (delay < 0 || delay > 60) begin
      bench_error($sformatf("liveness: the calibrating eviction was not written within 60 cycles (%0d)", delay));
      liveness_unwatch();
      return;
    end

    for (int t = 1; t <= LIVENESS_TRIALS; t++) begin
      bit hit;
      liveness_write_at.delete();
      liveness_write_key.delete();

      // the victim's visit and the carry frame of one pass
      pass = pass_at(cycle);
      visit = pass_start(pass) + sweep_offset(0, victim0[t]);
      while (visit - LIVENESS_LEAD < cycle + 200) begin
        pass++;
        visit += SWEEP_PASS;
      end
      take_write = pass_start(pass) + LIVENESS_CARRY + 2;
      reg_read(REG_RETIRE_COUNT, retired);
      reg_read(REG_LEARN_COUNT, learned);
      context_index = context_of_key(victim[t]);
      id = push_dequeue(context_index, visit - LIVENESS_LEAD);
      while (!accept_edge_of.exists(id))
        @(posedge clk_core);
      dequeued_at = accept_edge_of[id];
      if (dequeued_at + 3 >= visit - 4)
        bench_error($sformatf("liveness: carry trial %0d, the victim's dequeue came after its visit", t));
      id = push_descriptor(evictor[t], 1, 1, take_write - delay);
      wait_until(take_write + 8);
      liveness_scan();
      written = -1;
      foreach (liveness_write_at[n])
        if (liveness_write_key[n] == evictor[t])
          written = liveness_write_at[n];
      hit = written == take_write;
      if (hit)
        hits++;
      else
        $display("liveness: carry trial %0d, eviction written at %0d, %0d cycles from the carry frame", t, written,
                 written - take_write);
      wait_model_idle();
      if (!find_entry(victim[t], model, row) || model != bank_model(1, victim1[t]) || row != int'(victim1[t][7:0]))
        bench_error($sformatf("liveness: carry trial %0d, the evicted victim is not in its way-1 row", t));

      // next packet within one pass of the dequeue
      wait_until(dequeued_at + SWEEP_PASS * 9 / 10);
      reg_read(REG_RETIRE_COUNT, value);
      if (value != retired) begin
        retirements += int'(value - retired);
        bench_error($sformatf("liveness: carry trial %0d, %0d retirements within %0d cycles of the victim's dequeue, the take %0d cycles from the carry frame",
                              t, value - retired, cycle - dequeued_at, written - take_write));
      end
      send_expect(victim[t], 1, 1, 0, $sformatf("liveness, carry trial %0d, next packet", t));
      wait_model_idle();

      // the evictor is the only learn
      reg_read(REG_LEARN_COUNT, value);
      if (value != learned + 1 || context_of_key(victim[t]) != context_index) begin
        relearned++;
        bench_error($sformatf("liveness: carry trial %0d, the victim's next packet %0d cycles after its dequeue was learned again",
                              t, cycle - dequeued_at));
      end
    end

    $display("liveness: %0d of %0d evictions took the aged victim into the carry in the sweep's carry frame, %0d retirements, %0d victims learned again",
             hits, LIVENESS_TRIALS, retirements, relearned);
    $display("COVER liveness_carry_take %0d", hits);
    if (hits == 0)
      bench_error("liveness: no eviction fell in the sweep's carry frame");

    liveness_unwatch();
    drain_all();
    wait_retired_bounded("liveness, after the carry takes");
    check_counters("liveness, after the carry takes");
    check_table_empty("liveness, after the carry takes");
  endtask

  task automatic age_liveness_phase();
    liveness_moves_case();
    liveness_carry_case();
  endtask
