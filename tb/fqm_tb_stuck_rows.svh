  // FIVE STUCK ROWS IN ONE BANK
  // Five way-0 rows of one bank each hold a flow when a bit sticks in all
  // five at once, with cells of those flows and of background flows going on.
  // The first four rows in sweep order take the four entries of the list, and
  // the fifth finds no free entry and none of age 2. A new flow aimed at each
  // row follows the first scrubs and one more aimed at the fifth row follows
  // its second scrub. Run once with the bits at 1 (zeros read bad) and once at
  // 0 under a 1 of the held entries (zeros read good).
  localparam int STUCK_ROWS = 5;
  localparam int ROWS_GAP = 96;            // cycles between the cells of every flow
  localparam int ROWS_BACKGROUND = 8;

  task automatic stuck_rows_run(input bit zeros_bad, output bit ok);
    logic [8:0]  bucket [STUCK_ROWS];
    logic [47:0] holder [STUCK_ROWS];
    logic [47:0] aimed [STUCK_ROWS];
    logic [47:0] again;
    logic [47:0] late;
    logic [47:0] key;
    logic [47:0] alive [$];
    logic [31:0] value;
    bit          used_row [256];
    bit          used_way1 [512];
    int          stuck_bit [STUCK_ROWS];
    int          rows [STUCK_ROWS];
    int          writes [STUCK_ROWS];
    int          lost [STUCK_ROWS];
    int          bank;
    int          model;
    int          place_row;
    int          place_model;
    int          next_way1;
    longint      stuck_pass;
    longint      end_at;
    string       name;

    ok = 1;
    name = zeros_bad ? "stuck rows, zeros bad" : "stuck rows, zeros good";

    // rows in sweep order and keys
    foreach (used_row[r])
      used_row[r] = 0;
    foreach (used_way1[b])
      used_way1[b] = 0;
    bank = random_below(2);
    for (int i = 0; i < STUCK_ROWS; i++)
      rows[i] = 40 + 36 * i + random_below(28);
    next_way1 = 0;
    for (int i = 0; i < STUCK_ROWS; i++) begin
      used_row[rows[i]] = 1;
      bucket[i] = 9'(bank * 256 + rows[i]);
    end
    for (int i = 0; i < STUCK_ROWS; i++) begin
      holder[i] = key_with_buckets(bucket[i], 9'(random_below(2) * 256 + 8 + next_way1), random_key());
      used_way1[bucket_of(holder[i], 1)] = 1;
      next_way1++;
      do begin
        stuck_bit[i] = random_below(48);
      end while (holder[i][stuck_bit[i]] != (zeros_bad ? 1'b0 : 1'b1));
      do begin
        aimed[i] = key_with_buckets(bucket[i], 9'(random_below(2) * 256 + 8 + next_way1), random_key());
      end while (!zeros_bad && aimed[i][stuck_bit[i]] != 1'b1);
      used_way1[bucket_of(aimed[i], 1)] = 1;
      next_way1++;
    end
    do begin
      again = key_with_buckets(bucket[STUCK_ROWS - 1], 9'(random_below(2) * 256 + 8 + next_way1), random_key());
    end while (!zeros_bad && again[stuck_bit[STUCK_ROWS - 1]] != 1'b1);
    used_way1[bucket_of(again, 1)] = 1;
    next_way1++;
    do begin
      late = key_with_buckets(bucket[0], 9'(random_below(2) * 256 + 8 + next_way1), random_key());
    end while (!zeros_bad && late[stuck_bit[0]] != 1'b1);
    used_way1[bucket_of(late, 1)] = 1;

    both_resets();
    wait_pass_origin(name);
    model = bank_model(0, bucket[0]);
    sch_mode = SCH_BUSY;

    // background flows on other rows, then the holders
    alive.delete();
    while (alive.size() < ROWS_BACKGROUND) begin
      key = random_key();
      if (int'(bucket_of(key, 0)) / 256 == bank && used_row[int'(bucket_of(key, 0)) % 256])
        continue;
      if (used_way1[bucket_of(key, 1)] || flow_index.exists(key))
        continue;
      used_way1[bucket_of(key, 1)] = 1;
      alive.push_back(key);
    end
    foreach (alive[i])
      send_expect(alive[i], 1, 1, 0, $sformatf("%s, background flow %0d", name, i));
    foreach (holder[i]) begin
      send_expect(holder[i], 1, 1, 0, $sformatf("%s, holder %0d", name, i));
      alive.push_back(holder[i]);
    end
    wait_model_idle();
    wait_register(REG_IQ_USED, 0, $sformatf("%s, flows placed", name));
    wait_cycles(MOVER_SETTLE);
    foreach (holder[i])
      if (!find_entry(holder[i], place_model, place_row) || place_model != model || place_row != rows[i])
        bench_error($sformatf("%s: holder %0d is not in its way-0 row", name, i));
    measure_lookup_delay(holder[0]);
    wait_model_idle();
    for (int i = 0; i < STUCK_ROWS; i++)
      fqm_sram_faults::watched_row[model][rows[i]] = 1;
    fqm_sram_faults::watch_log.delete();
    lost_keys.delete();

    // STUCK BITS, early in a pass, before the sweep reaches the rows
    stuck_pass = pass_at(cycle) + 1;
    cells_until(pass_start(stuck_pass) + 20, alive, ROWS_GAP);
    @(negedge clk_core);
    for (int i = 0; i < STUCK_ROWS; i++)
      fqm_sram_faults::stick(model, rows[i], stuck_bit[i], zeros_bad ? 1'b1 : 1'b0);
    foreach (holder[i])
      void'(model_detach_flow(flow_of(holder[i]), cycle + 1 - lookup_read_delay));
    $display("%s: way 0 bank %0d rows %0d %0d %0d %0d %0d stuck in pass %0d", name, bank, rows[0], rows[1], rows[2],
             rows[3], rows[4], stuck_pass);

    // first scrubs in this pass, then a flow aimed at each row
    cells_until(pass_start(stuck_pass) + sweep_offset(0, bucket[STUCK_ROWS - 1]) + 2 * SCRUB_LATENCY, alive, ROWS_GAP);
    for (int i = 0; i < STUCK_ROWS; i++)
      if (scrubs_of[model][rows[i]] != 1)
        bench_error($sformatf("%s: row %0d scrubbed %0d times in the pass of its stuck bit", name, rows[i],
                              scrubs_of[model][rows[i]]));
    row_fault_check($sformatf("%s, first scrubs", name));
    expect_fault_status($sformatf("%s, first scrubs", name));
    foreach (aimed[i])
      alive.push_back(aimed[i]);

    // second scrubs in the next pass; one more flow aimed at the fifth row
    cells_until(pass_start(stuck_pass + 1) + sweep_offset(0, bucket[STUCK_ROWS - 1]) + 2 * SCRUB_LATENCY, alive,
                ROWS_GAP);
    row_fault_check($sformatf("%s, second scrubs", name));
    expect_fault_status($sformatf("%s, second scrubs", name));
    alive.push_back(again);
    alive.push_back(late);
    end_at = pass_start(stuck_pass + 2) + sweep_offset(0, bucket[STUCK_ROWS - 1]) + 2 * SCRUB_LATENCY;
    cells_until(end_at, alive, ROWS_GAP);
    wait_model_idle();

    // ROW-FAULT LIST
    row_fault_check(name);
    expect_fault_status(name);
    expect_scrub_count(name);
    for (int i = 0; i < STUCK_ROWS - 1; i++)
      if (row_fault_state_of(256 * model + rows[i]) != RF_DISABLED) begin
        bench_error($sformatf("%s: row %0d, number %0d in sweep order, not disabled", name, rows[i], i + 1));
        ok = 0;
      end
    if (row_fault_state_of(256 * model + rows[STUCK_ROWS - 1]) != RF_FREE) begin
      bench_error($sformatf("%s: the fifth row %0d recorded in the list", name, rows[STUCK_ROWS - 1]));
      ok = 0;
    end
    reg_read(REG_STATUS, value);
    if (value[3:2] != 2'b11) begin
      bench_error($sformatf("%s: STATUS %h, expected ROW_FAULT_FULL and ROW_DISABLED", name, value));
      ok = 0;
    end
    if (scrubs_of[model][rows[STUCK_ROWS - 1]] != 3) begin
      bench_error($sformatf("%s: the fifth row scrubbed %0d times in three passes, expected 3", name,
                            scrubs_of[model][rows[STUCK_ROWS - 1]]));
      ok = 0;
    end

    // CONTEXTS LOST
    // Each row loses the entry that it held and every flow written into it.
    foreach (writes[i]) begin
      writes[i] = 0;
      lost[i] = 0;
    end
    foreach (fqm_sram_faults::watch_log[j]) begin
      fqm_sram_faults::access_t item;
      item = fqm_sram_faults::watch_log[j];
      if (item.word == 64'd0)
        continue;
      for (int i = 0; i < STUCK_ROWS; i++)
        if (item.row == rows[i])
          writes[i]++;
    end
    foreach (lost_keys[j]) begin
      int found;
      found = -1;
      for (int i = 0; i < STUCK_ROWS; i++)
        if (lost_keys[j] == holder[i] || lost_keys[j] == aimed[i] || (i == STUCK_ROWS - 1 && lost_keys[j] == again)
            || (i == 0 && lost_keys[j] == late))
          found = i;
      if (found < 0) begin
        bench_error($sformatf("%s: key %h lost, which none of the rows held", name, lost_keys[j]));
        ok = 0;
      end else begin
        lost[found]++;
      end
    end
    $display("%s: contexts lost per row %0d %0d %0d %0d %0d, flows written %0d %0d %0d %0d %0d", name, lost[0], lost[1],
             lost[2], lost[3], lost[4], writes[0], writes[1], writes[2], writes[3], writes[4]);
    for (int i = 0; i < STUCK_ROWS; i++) begin
      int expected_writes;
      expected_writes = zeros_bad ? 0 : i == STUCK_ROWS - 1 ? 2 : 1;
      if (writes[i] != expected_writes || lost[i] != 1 + writes[i]) begin
        bench_error($sformatf("%s: row %0d had %0d flows written and lost %0d contexts, expected %0d and %0d", name,
                              rows[i], writes[i], lost[i], expected_writes, 1 + expected_writes));
        ok = 0;
      end
      if (i < STUCK_ROWS - 1 && lost[i] > 2) begin
        bench_error($sformatf("%s: disabled row %0d cost %0d contexts, above the specification's two", name, rows[i],
                              lost[i]));
        ok = 0;
      end
    end

    // stop, let the rows go back to service and drain
    fqm_sram_faults::unstick_all();
    for (int i = 0; i < STUCK_ROWS; i++)
      fqm_sram_faults::watched_row[model][rows[i]] = 0;
    fqm_sram_faults::watch_log.delete();
    for (int i = 0; i < RF_ENTRIES; i++)
      row_fault_clear(i, $sformatf("%s, rows freed", name));
    expect_fault_status($sformatf("%s, rows freed", name));
    drain_all();
    reg_read(REG_PARITY_COUNT, value);
    parity_least = value;
    parity_most = value;
    check_counters($sformatf("after %s", name));
  endtask

  task automatic stuck_rows_phase();
    bit ok;
    int zeros_bad = 0;
    int zeros_good = 0;
    stuck_rows_run(1, ok);
    if (ok)
      zeros_bad++;
    stuck_rows_run(0, ok);
    if (ok)
      zeros_good++;
    $display("COVER stuck_rows_zeros_bad %0d", zeros_bad);
    $display("COVER stuck_rows_zeros_good %0d", zeros_good);
    if (zeros_bad == 0 || zeros_good == 0)
      bench_error("stuck rows: five stuck rows in one bank not held to the specification's outcome");
  endtask
