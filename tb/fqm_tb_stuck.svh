  // STUCK BITS UNDER FULL-RATE TRAFFIC
  // Two way-0 rows of one row number, which the sweep reads four cycles
  // apart. In the first a bit sticks at 1, so zeros read bad there. In the
  // second a bit sticks at 0 under a 1 of the entry that it holds, so zeros
  // read good. Each row holds a flow when its bit sticks. A new flow aimed at
  // each row follows the first scrub, and in the second row it is placed and
  // lost. One more follows the second scrub and must go to its way-1 row.
  localparam int STUCK_GAP = 64;           // cycles between the cells of each flow aimed at the rows
  localparam int STUCK_FLOWS = 24;         // background flows

  task automatic stuck_phase();
    logic [8:0]  bucket_bad;
    logic [8:0]  bucket_good;
    logic [8:0]  way1 [5];
    logic [47:0] first_bad;
    logic [47:0] first_good;
    logic [47:0] second_good;
    logic [47:0] late_bad;
    logic [47:0] late_good;
    logic [47:0] key;
    logic [47:0] aimed [$];
    logic [31:0] baseline [5];
    logic [31:0] final_value [5];
    logic [31:0] value;
    longint      stuck_at;
    longint      first_scrub;
    longint      second_scrub;
    longint      good_write;
    longint      good_first_scrub;
    longint      end_at;
    longint      next_cell;
    longint      start;
    int          bit_bad;
    int          bit_good;
    int          model_bad;
    int          model_good;
    int          row;
    int          model;
    int          place_row;
    int          stage;
    int          writes_bad;
    int          writes_good;
    int          lost_bad;
    int          lost_good;
    int          parity_expected;
    int          window_slots;
    int          zeros_bad = 0;
    int          zeros_good = 0;

    // rows and keys
    row = 32 + random_below(200);
    bucket_bad = 9'(random_below(2) * 256 + row);
    bucket_good = {~bucket_bad[8], bucket_bad[7:0]};
    foreach (way1[i])
      way1[i] = 9'(random_below(2) * 256 + 236 + 4 * i + random_below(4));
    first_bad = key_with_buckets(bucket_bad, way1[0], random_key());
    do
      bit_bad = random_below(48);
    while (first_bad[bit_bad] != 1'b0);
    first_good = key_with_buckets(bucket_good, way1[1], random_key());
    do
      bit_good = random_below(48);
    while (first_good[bit_good] != 1'b1);
    do
      second_good = key_with_buckets(bucket_good, way1[2], random_key());
    while (second_good[bit_good] != 1'b1);
    late_bad = key_with_buckets(bucket_bad, way1[3], random_key());
    late_good = key_with_buckets(bucket_good, way1[4], random_key());

    both_resets();
    wait_pass_origin("stuck bits");
    model_bad = bank_model(0, bucket_bad);
    model_good = bank_model(0, bucket_good);

    // background flows on other buckets, learned one by one
    pool_key.delete();
    pool_busy.delete();
    random_left.delete();
    while (pool_key.size() < STUCK_FLOWS) begin
      bit clash;
      key = random_key();
      clash = bucket_of(key, 0) == bucket_bad || bucket_of(key, 0) == bucket_good || flow_index.exists(key);
      foreach (way1[i])
        if (bucket_of(key, 1) == way1[i])
          clash = 1;
      if (!clash) begin
        void'(flow_of(key));
        pool_key.push_back(key);
        pool_busy.push_back(0);
        random_left.push_back(0);
      end
    end
    sch_mode = SCH_BUSY;
    start = cycle;
    foreach (pool_key[i])
      void'(push_descriptor(pool_key[i], 1, 1, start + LEARN_SPACING * i));
    wait_model_idle();
    wait_register(REG_IQ_USED, 0, "stuck bits, background flows placed");
    send_expect(first_bad, 1, 1, 0, "stuck bits, flow of the first row");
    send_expect(first_good, 1, 1, 0, "stuck bits, flow of the second row");
    wait_register(REG_IQ_USED, 0, "stuck bits, flows placed");
    wait_cycles(MOVER_SETTLE);
    if (!find_entry(first_bad, model, place_row) || model != model_bad || place_row != row)
      bench_error("stuck bits: the first row's flow is not in its way-0 row");
    if (!find_entry(first_good, model, place_row) || model != model_good || place_row != row)
      bench_error("stuck bits: the second row's flow is not in its way-0 row");
    measure_lookup_delay(first_bad);
    wait_model_idle();
    fqm_sram_faults::watched_row[model_bad][row] = 1;
    fqm_sram_faults::watched_row[model_good][row] = 1;
    fqm_sram_faults::watch_log.delete();

    // full-rate traffic around the cells of the aimed flows
    random_gap_percent = 0;
    random_framing_percent = 0;
    random_orphan_percent = 0;
    random_favourite = -1;
    cls_fill_ahead = 1;
    cls_mode = CLS_RANDOM;
    aimed = '{first_bad, first_good};
    cell_ids.delete();
    cell_keys.delete();
    cells_until(cycle + 400, aimed, STUCK_GAP);
    reg_read(REG_LEARN_COUNT, baseline[0]);
    reg_read(REG_RETIRE_COUNT, baseline[1]);
    reg_read(REG_MOVE_COUNT, baseline[2]);
    reg_read(REG_STASH_PUT_COUNT, baseline[3]);
    reg_read(REG_PARITY_COUNT, baseline[4]);
    window_open(1 << 24);
    lost_keys.delete();

    // STUCK BITS, right after the sweep has read both rows; the two flows send
    // cells from before, so that the sweep does not retire them
    cells_until(sweep_visit(0, {1'b1, bucket_bad[7:0]}, cycle + 100) + 8, aimed, STUCK_GAP);
    @(negedge clk_core);
    fqm_sram_faults::stick(model_bad, row, bit_bad, 1'b1);
    fqm_sram_faults::stick(model_good, row, bit_good, 1'b0);
    stuck_at = cycle;
    void'(model_detach_flow(flow_of(first_bad), stuck_at + 1 - lookup_read_delay));
    void'(model_detach_flow(flow_of(first_good), stuck_at + 1 - lookup_read_delay));
    $display("stuck bits: key bit %0d at 1 in way 0 bank %0d row %0d, key bit %0d at 0 in way 0 bank %0d row %0d, at cycle %0d",
             bit_bad, bucket_bad[8], row, bit_good, bucket_good[8], row, stuck_at);

    next_cell = cycle;
    stage = 0;
    end_at = -1;
    first_scrub = -1;
    second_scrub = -1;
    good_first_scrub = -1;
    while (1) begin
      if (cycle >= next_cell) begin
        foreach (aimed[i]) begin
          cell_ids.push_back(push_descriptor(aimed[i], 1, 1));
          cell_keys.push_back(aimed[i]);
        end
        next_cell = cycle + STUCK_GAP;
      end
      if (stage == 0 && scrubs_of[model_bad][row] >= 1 && scrubs_of[model_good][row] >= 1) begin
        first_scrub = cycle;
        good_first_scrub = scrub_at[model_good][row];
        aimed.push_back(second_good);
        aimed.push_back(late_bad);
        stage = 1;
      end else if (stage == 1 && scrubs_of[model_bad][row] >= 2 && scrubs_of[model_good][row] >= 2) begin
        second_scrub = cycle;
        aimed.push_back(late_good);
        end_at = cycle + SWEEP_PASS + 200;
        stage = 2;
      end
      if (stage == 0 && cycle > stuck_at + SWEEP_PASS + 400) begin
        bench_error("stuck bits: the rows were not scrubbed within a pass of the stuck bits");
        break;
      end
      if (stage == 1 && cycle > first_scrub + SWEEP_PASS + 400) begin
        bench_error($sformatf("stuck bits: %0d and %0d scrubs of the rows a pass after their first", scrubs_of[model_bad][row],
                              scrubs_of[model_good][row]));
        break;
      end
      if (stage == 2 && cycle >= end_at)
        break;
      @(posedge clk_core);
    end
    reg_read(REG_LEARN_COUNT, final_value[0]);
    reg_read(REG_RETIRE_COUNT, final_value[1]);
    reg_read(REG_MOVE_COUNT, final_value[2]);
    reg_read(REG_STASH_PUT_COUNT, final_value[3]);

    // the slot rate over the stuck bits
    window_end = window_start + 2 * ((cycle - window_start) / 2 + 1);
    window_slots = int'((window_end - window_start) / 2);
    while (cycle < window_end + L_BW + L_DQ + 64)
      @(posedge clk_core);
    if (window_descriptors != window_slots || window_enqueued != window_slots || window_dropped != 0)
      bench_error($sformatf("stuck bits: %0d descriptors, %0d queued and %0d dropped in %0d slots",
                            window_descriptors, window_enqueued, window_dropped, window_slots));
    $display("stuck bits, edges %0d to %0d: %0.3f cycles per enqueued cell", window_start, window_end,
             per_enqueued_cell());
    window_start = -1;
    window_end = -1;
    cls_fill_ahead = 0;
    random_stop();

    // WRITES INTO THE ROWS
    // scrubs only in the first row; in the second one flow between the scrubs
    writes_bad = 0;
    writes_good = 0;
    good_write = -1;
    foreach (fqm_sram_faults::watch_log[i]) begin
      fqm_sram_faults::access_t item;
      item = fqm_sram_faults::watch_log[i];
      if (item.word == 64'd0)
        continue;
      if (item.bank == model_bad) begin
        writes_bad++;
      end else begin
        writes_good++;
        good_write = item.at + model_edge_offset;
        if (item.word[47:0] != second_good || good_write < good_first_scrub || good_write > second_scrub)
          bench_error($sformatf("stuck bits: key %h written into the second row at cycle %0d, its scrubs at %0d and %0d",
                                item.word[47:0], good_write, first_scrub, second_scrub));
      end
    end
    lost_bad = 0;
    lost_good = 0;
    foreach (lost_keys[i]) begin
      if (lost_keys[i] == first_bad || lost_keys[i] == late_bad)
        lost_bad++;
      else if (lost_keys[i] == first_good || lost_keys[i] == second_good || lost_keys[i] == late_good)
        lost_good++;
      else
        bench_error($sformatf("stuck bits: key %h lost, which the rows do not hold", lost_keys[i]));
    end
    $display("stuck bits: %0d and %0d contexts lost, %0d and %0d flows written into the rows, scrubs at cycles %0d and %0d",
             lost_bad, lost_good, writes_bad, writes_good, scrub_at[model_bad][row], scrub_at[model_good][row]);
    if (writes_bad != 0 || lost_bad != 1)
      bench_error($sformatf("stuck bit reading zeros as bad: %0d flows placed and %0d contexts lost, expected 0 and 1",
                            writes_bad, lost_bad));
    if (writes_good != 1 || lost_good != 2)
      bench_error($sformatf("stuck bit reading zeros as good: %0d flows placed and %0d contexts lost, expected 1 and 2, the specification's bound",
                            writes_good, lost_good));
    if (final_value[0] - baseline[0] != 6)
      bench_error($sformatf("stuck bits: %0d flows learned, expected 6 (both lost flows again, the flow lost in the second row twice, two late flows)",
                            final_value[0] - baseline[0]));
    if (final_value[1] != baseline[1] || final_value[2] != baseline[2] || final_value[3] != baseline[3])
      bench_error($sformatf("stuck bits: %0d retirements, %0d moves and %0d stash puts, expected none",
                            final_value[1] - baseline[1], final_value[2] - baseline[2], final_value[3] - baseline[3]));

    // SCRUBS AND ROW FAULTS
    if (scrubs_of[model_bad][row] != 2 || scrubs_of[model_good][row] != 2 || model_scrubs != 4)
      bench_error($sformatf("stuck bits: %0d and %0d scrubs of the rows, %0d in all, expected 2, 2 and 4",
                            scrubs_of[model_bad][row], scrubs_of[model_good][row], model_scrubs));
    expect_scrub_count("stuck bits");
    row_fault_check("stuck bits");
    expect_fault_status("stuck bits");
    if (row_fault_state_of(256 * model_bad + row) == RF_DISABLED && writes_bad == 0 && lost_bad == 1)
      zeros_bad++;
    if (row_fault_state_of(256 * model_good + row) == RF_DISABLED && writes_good == 1 && lost_good == 2)
      zeros_good++;

    // PARITY_COUNT: lookups while their way-0 row read bad, less the forwarded ones
    parity_expected = 0;
    foreach (cell_ids[i]) begin
      longint read_at;
      if (!accept_edge_of.exists(cell_ids[i]))
        continue;
      read_at = accept_edge_of[cell_ids[i]] + lookup_read_delay;
      if (read_at <= stuck_at)
        continue;
      if (cell_keys[i] == first_bad || cell_keys[i] == late_bad)
        parity_expected++;
      else if (read_at < good_first_scrub - 1 || (good_write >= 0 && read_at > good_write
               && read_at < scrub_at[model_good][row] - 1))
        parity_expected++;
    end
    // Four path starts read a bad way-0 row: the two lost flows learned again,
    // the second row's flow learned again after its loss, and the late flow of
    // the first row. The specification counts lookups only, so these are
    // allowed and not required.
    reg_read(REG_PARITY_COUNT, value);
    $display("stuck bits: PARITY_COUNT rose by %0d, %0d lookups read a bad row", value - baseline[4], parity_expected);
    if (int'(value - baseline[4]) > parity_expected + 4 + 2 || int'(value - baseline[4]) < parity_expected - 6)
      bench_error($sformatf("stuck bits: PARITY_COUNT rose by %0d, from %0d lookups of the rows while they read bad",
                            value - baseline[4], parity_expected));

    $display("COVER stuck_zeros_bad %0d", zeros_bad);
    $display("COVER stuck_zeros_good %0d", zeros_good);
    if (zeros_bad == 0 || zeros_good == 0)
      bench_error("stuck bits: a stuck row was not disabled within its bound");

    // stop and retire all; the lost contexts stay allocated
    fqm_sram_faults::unstick_all();
    fqm_sram_faults::watched_row[model_bad][row] = 0;
    fqm_sram_faults::watched_row[model_good][row] = 0;
    fqm_sram_faults::watch_log.delete();
    random_forget_packets();
    close_open_packets();
    drain_all();
    reg_read(REG_PARITY_COUNT, value);
    parity_least = value;
    parity_most = value;
    check_counters("after the stuck bits");
    check_table_empty("after the stuck bits");
  endtask
