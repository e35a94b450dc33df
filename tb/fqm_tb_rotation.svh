  // IDLE INSERT-QUEUE ENTRIES ROTATING IN THEIR OBSERVATION PASS
  // Thirteen flows on one bucket pair fill both rows and the stash, and no
  // removal reloads the retry budget after they are placed. Three more flows
  // on the same pair wait in the insert queue, where every probe finds both
  // buckets taken and rotates the head. Each of the three is left idle with
  // its packet closed through the observation pass of its own context, and
  // the reclaim must not free it in the check pass that follows. Three dummy
  // flows take contexts 5 to 7 first and retire, so that the waiting flows
  // get those contexts and their passes come early.
  localparam int ROTATION_FILL = STASH_DEPTH + 2;
  localparam int ROTATION_WAITING = 3;
  localparam int ROTATION_LEAD = 200;      // cycles before the observation pass that the last decision must precede
  localparam int ROTATION_CHECKED = 600;   // cycles into the check pass when its checks have shown

  task automatic rotation_phase();
    logic [47:0] fill [$];
    logic [47:0] dummy [$];
    logic [47:0] waiting [$];
    logic [31:0] value;
    logic [31:0] learned;
    logic [31:0] free_before;
    logic [8:0]  way0;
    logic [8:0]  way1;
    bit          used_row [256];
    longint      observe;
    longint      limit;
    int          context_index;
    int          kept = 0;
    int          swept = 0;

    // buckets
    foreach (used_row[r])
      used_row[r] = 0;
    way0 = 9'(random_below(2) * 256 + 40 + random_below(180));
    used_row[way0[7:0]] = 1;
    do
      way1 = 9'(random_below(2) * 256 + 40 + random_below(180));
    while (used_row[way1[7:0]]);
    used_row[way1[7:0]] = 1;
    for (int i = 0; i < ROTATION_FILL; i++)
      fill.push_back(key_with_buckets(way0, way1, random_key()));
    for (int i = 0; i < ROTATION_WAITING; i++)
      waiting.push_back(key_with_buckets(way0, way1, random_key()));
    for (int i = 0; i < 3; i++) begin
      logic [8:0] dummy0;
      logic [8:0] dummy1;
      do
        dummy0 = 9'(random_below(2) * 256 + 40 + random_below(180));
      while (used_row[dummy0[7:0]]);
      used_row[dummy0[7:0]] = 1;
      do
        dummy1 = 9'(random_below(2) * 256 + 40 + random_below(180));
      while (used_row[dummy1[7:0]]);
      used_row[dummy1[7:0]] = 1;
      dummy.push_back(key_with_buckets(dummy0, dummy1, random_key()));
    end

    both_resets();
    wait_pass_origin("rotation");

    // FULL STASH
    // The fill flows keep one cell queued, so no sweep visit or reclaim frees them.
    for (int i = 0; i < ROTATION_FILL + 3; i++) begin
      logic [47:0] key;
      key = i < 5 ? fill[i] : i < 8 ? dummy[i - 5] : fill[i - 3];
      send_expect(key, 1, 1, 0, $sformatf("rotation, flow %0d", i));
      wait_register(REG_IQ_USED, 0, "rotation, flow placed");
      wait_cycles(MOVER_SETTLE);
      if (context_of_key(key) != i)
        bench_error($sformatf("rotation: flow %0d after reset got context %0d", i, context_of_key(key)));
    end
    reg_expect(REG_STASH_USED, STASH_DEPTH);
    foreach (dummy[i])
      void'(push_dequeue(context_of_key(dummy[i])));
    wait_model_idle();

    // the dummies retire, and the retries that their removals allow fail
    limit = cycle + 3 * SWEEP_PASS;
    do begin
      wait_cycles(200);
      reg_read(REG_RETIRE_COUNT, value);
    end while (value < 3 && cycle < limit);
    if (value != 3)
      bench_error($sformatf("rotation: RETIRE_COUNT %0d, expected the three dummy flows", value));
    wait_mover_quiet("rotation, retries after the dummies");
    reg_expect(REG_STASH_USED, STASH_DEPTH);

    // WAITING FLOWS
    reg_read(REG_LEARN_COUNT, learned);
    foreach (waiting[i])
      send_expect(waiting[i], 1, 1, 0, $sformatf("rotation, waiting flow %0d", i));
    wait_model_idle();
    foreach (waiting[i])
      if (context_of_key(waiting[i]) != 5 + i)
        bench_error($sformatf("rotation: waiting flow %0d got context %0d, expected %0d", i,
                              context_of_key(waiting[i]), 5 + i));
    wait_cycles(MOVER_SETTLE);
    reg_expect(REG_IQ_USED, ROTATION_WAITING);
    reg_expect(REG_STASH_USED, STASH_DEPTH);
    reg_expect(REG_LEARN_COUNT, learned + ROTATION_WAITING);

    // OBSERVATION AND CHECK PASS OF EACH WAITING FLOW
    // The queued cell is dequeued after the previous pass's visits of the
    // insert queue. A rotating entry can still meet the sweep twice in one
    // pass, which retires its flow as a sweep visit may. The reclaim must
    // never free it.
    foreach (waiting[i]) begin
      bit ok;
      logic [31:0] retired_before;
      logic [31:0] retired_after;
      ok = 1;
      context_index = context_of_key(waiting[i]);
      observe = 2 * context_index + 1;
      if (cycle > pass_start(observe) - ROTATION_LEAD) begin
        bench_error($sformatf("rotation: waiting flow %0d reaches its observation pass %0d too late", i, observe));
        break;
      end
      wait_until(pass_start(observe) + 100);
      void'(push_dequeue(context_index));
      wait_model_idle();
      reg_read(REG_FREE_CTX, free_before);
      reg_read(REG_RETIRE_COUNT, retired_before);
      wait_until(pass_start(observe + 1) + ROTATION_CHECKED);
      reg_read(REG_RECLAIM_COUNT, value);
      if (value != 0) begin
        bench_error($sformatf("rotation: RECLAIM_COUNT %0d after the check pass of context %0d, held by a waiting flow",
                              value, context_index));
        ok = 0;
      end
      reg_read(REG_RETIRE_COUNT, retired_after);
      if (retired_after != retired_before) begin
        // retired by the sweep: the flow is learned again and waits once more
        if (retired_after != retired_before + 1)
          bench_error($sformatf("rotation: %0d retirements across the check pass of context %0d",
                                retired_after - retired_before, context_index));
        reg_expect(REG_IQ_USED, ROTATION_WAITING - 1);
        reg_read(REG_LEARN_COUNT, learned);
        send_expect(waiting[i], 1, 1, 0, $sformatf("rotation, waiting flow %0d after its retirement", i));
        wait_model_idle();
        reg_expect(REG_LEARN_COUNT, learned + 1);
        reg_expect(REG_IQ_USED, ROTATION_WAITING);
        $display("rotation: waiting flow %0d retired by the sweep in its observation or check pass", i);
        swept++;
        continue;
      end
      reg_read(REG_FREE_CTX, value);
      if (value != free_before) begin
        bench_error($sformatf("rotation: FREE_CTX %0d to %0d across the check pass of context %0d", free_before, value,
                              context_index));
        ok = 0;
      end
      reg_expect(REG_IQ_USED, ROTATION_WAITING);
      reg_read(REG_LEARN_COUNT, learned);
      send_expect(waiting[i], 1, 1, 0, $sformatf("rotation, waiting flow %0d after its check pass", i));
      wait_model_idle();
      reg_read(REG_LEARN_COUNT, value);
      if (value != learned || context_of_key(waiting[i]) != context_index) begin
        bench_error($sformatf("rotation: after its check pass waiting flow %0d learned %0d times, on context %0d, expected %0d",
                              i, value - learned, context_of_key(waiting[i]), context_index));
        ok = 0;
      end
      if (ok)
        kept++;
    end

    $display("COVER rotation_context_kept %0d", kept);
    $display("rotation: %0d of %0d waiting flows retired by the sweep instead", swept, ROTATION_WAITING);
    if (kept == 0)
      bench_error("rotation: no waiting flow kept its context across its check pass");

    drain_all();
    check_counters("after the rotation phase");
  endtask
