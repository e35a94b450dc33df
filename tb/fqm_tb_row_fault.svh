  // ROW-FAULT LIST AND SCRUB COUNT
  // Seven rows: A holds a live flow, B is upset twice, C is a row that no
  // lookup reads, D, E and F fill the list, and X finds it full of young
  // entries. E is a way-0 row, so that new flows can be aimed at it while it
  // is disabled and after it is freed. Each step upsets its rows early in a
  // pass, before the sweep reaches them, so the ages of the entries are known.
  localparam int FAULT_ROWS = 7;
  localparam int FAULT_A = 0;
  localparam int FAULT_B = 1;
  localparam int FAULT_C = 2;
  localparam int FAULT_D = 3;
  localparam int FAULT_E = 4;
  localparam int FAULT_F = 5;
  localparam int FAULT_X = 6;
  localparam int FAULT_GAP = 32;           // cycles between the cells of flow A
  localparam int SCRUB_WAIT = SWEEP_PASS + 400;

  int fault_logical [FAULT_ROWS];
  int fault_row [FAULT_ROWS];

  function automatic int fault_id(input int place);
    return 256 * logical_model[fault_logical[place]] + fault_row[place];
  endfunction

  function automatic logic [8:0] fault_bucket(input int place);
    return 9'((fault_logical[place] % 2) * 256 + fault_row[place]);
  endfunction

  task automatic upset_place(input int place);
    upset_row(logical_model[fault_logical[place]], fault_row[place], random_below(59));
  endtask

  // waits for the start of the next pass and returns its number
  task automatic next_pass_start(output longint pass);
    pass = pass_at(cycle) + 1;
    wait_until(pass_start(pass) + 20);
  endtask

  task automatic row_fault_phase();
    logic [47:0] flow_a;
    logic [47:0] avoided;
    logic [47:0] returned;
    logic [31:0] value;
    logic [31:0] parity_base;
    longint      upset_at;
    longint      scrubbed_at;
    longint      visit;
    longint      pass;
    bit          used_row [256];
    int          ids [$];
    int          watched_before [$];
    int          model;
    int          row;
    int          bank;
    int          lost_context;
    int          bad_lookups;
    int          swap;
    int unsigned total;
    int          disabled = 0;
    int          young_kept = 0;
    int          write_ignored = 0;
    int          replaced = 0;
    int          full = 0;
    int          unread = 0;
    int          skipped = 0;
    int          avoided_count = 0;
    int          returned_count = 0;

    foreach (used_row[r])
      used_row[r] = 0;
    for (int p = 0; p < FAULT_ROWS; p++) begin
      do
        fault_row[p] = 32 + random_below(200);
      while (used_row[fault_row[p]]);
      used_row[fault_row[p]] = 1;
      fault_logical[p] = (p == FAULT_A || p == FAULT_B || p == FAULT_E) ? random_below(2) : random_below(4);
    end
    // X comes after D in the sweep's order, so D takes the last free entry
    if (fault_row[FAULT_X] < fault_row[FAULT_D]) begin
      swap = fault_row[FAULT_X];
      fault_row[FAULT_X] = fault_row[FAULT_D];
      fault_row[FAULT_D] = swap;
    end
    flow_a = key_with_buckets(fault_bucket(FAULT_A), 9'(random_below(2) * 256 + 240 + random_below(8)), random_key());
    avoided = key_with_buckets(fault_bucket(FAULT_E), 9'(random_below(2) * 256 + 248 + random_below(4)), random_key());
    returned = key_with_buckets(fault_bucket(FAULT_E), 9'(random_below(2) * 256 + 252 + random_below(4)), random_key());

    both_resets();
    wait_pass_origin("row faults");
    sch_mode = SCH_BUSY;
    send_expect(flow_a, 1, 1, 0, "row faults, flow A");
    wait_register(REG_IQ_USED, 0, "row faults, flow A placed");
    wait_cycles(MOVER_SETTLE);
    if (!find_entry(flow_a, model, row) || model != logical_model[fault_logical[FAULT_A]] || row != fault_row[FAULT_A])
      bench_error("row faults: flow A is not in row A");
    measure_lookup_delay(flow_a);
    wait_model_idle();
    reg_read(REG_PARITY_COUNT, parity_base);

    // ONE UPSET EACH: A under lookups, B, and C that no lookup reads
    next_pass_start(pass);
    upset_flow(flow_a, random_below(59), bank, row, lost_context);
    upset_at = cycle;
    upset_place(FAULT_B);
    upset_place(FAULT_C);
    ids.delete();
    while (scrubs_of[logical_model[fault_logical[FAULT_A]]][fault_row[FAULT_A]] == 0 && cycle < upset_at + SCRUB_WAIT) begin
      ids.push_back(push_descriptor(flow_a, 1, 1));
      wait_cycles(FAULT_GAP);
    end
    wait_scrubs(3, SCRUB_WAIT, "row faults, first upsets");
    wait_model_idle();
    scrubbed_at = scrub_at[logical_model[fault_logical[FAULT_A]]][fault_row[FAULT_A]];
    bad_lookups = 0;
    foreach (ids[i])
      if (accept_edge_of.exists(ids[i]) && accept_edge_of[ids[i]] + lookup_read_delay > upset_at
          && accept_edge_of[ids[i]] + lookup_read_delay < scrubbed_at - 1)
        bad_lookups++;
    reg_read(REG_PARITY_COUNT, value);
    if (scrubbed_at >= 0)
      $display("row faults: row A scrubbed %0d cycles after its upset, %0d parity errors from %0d lookups of flow A",
               scrubbed_at - upset_at, value - parity_base, bad_lookups);
    // the path start that places flow A again reads row A too, which may count
    if (int'(value - parity_base) > bad_lookups + 2 || int'(value - parity_base) < bad_lookups - 2)
      bench_error($sformatf("row faults: PARITY_COUNT rose by %0d, from %0d lookups of flow A on its bad row",
                            value - parity_base, bad_lookups));
    if (scrubs_of[logical_model[fault_logical[FAULT_C]]][fault_row[FAULT_C]] == 1)
      unread++;
    expect_scrub_count("row faults, first upsets");
    row_fault_check("row faults, first upsets");
    expect_fault_status("row faults, first upsets");
    foreach (rf_id[i])
      if (rf_state[i] == RF_DISABLED)
        bench_error("row faults: a row disabled after one upset");

    // B AGAIN; D TAKES THE LAST ENTRY AND X FINDS ONLY YOUNG ONES
    next_pass_start(pass);
    upset_place(FAULT_B);
    upset_place(FAULT_D);
    upset_place(FAULT_X);
    wait_scrubs(6, SCRUB_WAIT, "row faults, B again");
    expect_scrub_count("row faults, B again");
    row_fault_check("row faults, B again");
    expect_fault_status("row faults, B again");
    if (row_fault_state_of(fault_id(FAULT_B)) == RF_DISABLED)
      disabled++;
    else
      bench_error($sformatf("row faults: %s not disabled at its second scrub", row_name(fault_id(FAULT_B))));
    if (row_fault_state_of(fault_id(FAULT_X)) == RF_FREE && rf_full)
      young_kept++;
    else
      bench_error("row faults: a watched entry younger than two passes was replaced");

    // a write to a watched entry changes nothing and clears ROW_FAULT_FULL
    row_fault_clear(row_fault_index(fault_id(FAULT_A)), "row faults, write to a watched entry");
    row_fault_check("row faults, write to a watched entry");
    expect_fault_status("row faults, write to a watched entry");
    if (row_fault_state_of(fault_id(FAULT_A)) == RF_WATCHED && !rf_full)
      write_ignored++;

    // E REPLACES ONE OF THE WATCHED ENTRIES OF AGE 2
    next_pass_start(pass);
    watched_before.delete();
    foreach (rf_id[i])
      if (rf_state[i] == RF_WATCHED && pass - rf_pass[i] >= 2)
        watched_before.push_back(rf_id[i]);
    upset_place(FAULT_E);
    wait_scrubs(7, SCRUB_WAIT, "row faults, E");
    expect_scrub_count("row faults, E");
    row_fault_check("row faults, E");
    expect_fault_status("row faults, E");
    begin
      int kept;
      kept = 0;
      foreach (watched_before[i])
        if (row_fault_state_of(watched_before[i]) == RF_WATCHED)
          kept++;
      if (row_fault_state_of(fault_id(FAULT_E)) != RF_WATCHED || row_fault_state_of(fault_id(FAULT_D)) != RF_WATCHED
          || watched_before.size() == 0 || kept != watched_before.size() - 1)
        bench_error($sformatf("row faults: after E, E watched %0d, D watched %0d, %0d of %0d watched rows of age 2 kept",
                              row_fault_state_of(fault_id(FAULT_E)) == RF_WATCHED,
                              row_fault_state_of(fault_id(FAULT_D)) == RF_WATCHED, kept, watched_before.size()));
      else
        replaced++;
      foreach (watched_before[i])
        if (row_fault_state_of(watched_before[i]) != RF_WATCHED)
          $display("row faults: E replaced the entry of %s", row_name(watched_before[i]));
    end

    // THE WATCHED ROWS AGAIN, SO ALL FOUR ARE DISABLED
    next_pass_start(pass);
    total = model_scrubs;
    foreach (rf_id[i])
      if (rf_state[i] == RF_WATCHED) begin
        for (int p = 0; p < FAULT_ROWS; p++)
          if (fault_id(p) == rf_id[i])
            upset_place(p);
        total++;
      end
    wait_scrubs(total, SCRUB_WAIT, "row faults, list disabled");
    expect_scrub_count("row faults, list disabled");
    row_fault_check("row faults, list disabled");
    foreach (rf_state[i])
      if (rf_state[i] == RF_DISABLED)
        disabled++;
    expect_fault_status("row faults, list disabled");
    if (row_fault_state_of(fault_id(FAULT_E)) != RF_DISABLED)
      bench_error("row faults: E not disabled at its second scrub");

    // F FINDS THE LIST DISABLED, AND B UPSET AGAIN IS LEFT ALONE
    next_pass_start(pass);
    upset_place(FAULT_F);
    upset_place(FAULT_B);
    upset_at = cycle;
    wait_scrubs(total + 1, SCRUB_WAIT, "row faults, F");
    visit = sweep_visit(fault_logical[FAULT_B] / 2, fault_bucket(FAULT_B), upset_at + 8);
    wait_until(visit + 2 * SCRUB_LATENCY);
    if (scrubs_of[logical_model[fault_logical[FAULT_B]]][fault_row[FAULT_B]] != 2
        || ^fqm_sram_faults::stored[logical_model[fault_logical[FAULT_B]]][fault_row[FAULT_B]][58:0] != 1'b1)
      bench_error($sformatf("row faults: disabled %s scrubbed after an upset", row_name(fault_id(FAULT_B))));
    else
      skipped++;
    expect_scrub_count("row faults, F");
    row_fault_check("row faults, F");
    expect_fault_status("row faults, F");
    if (rf_full && row_fault_state_of(fault_id(FAULT_F)) == RF_FREE)
      full++;

    // a new flow does not go into disabled row E
    send_expect(avoided, 1, 1, 0, "row faults, flow aimed at disabled E");
    wait_placed(avoided, "row faults, flow aimed at disabled E");
    if (find_entry(avoided, model, row) && model == logical_model[fault_logical[FAULT_E]] && row == fault_row[FAULT_E])
      bench_error("row faults: a new flow placed into a disabled row");
    else
      avoided_count++;

    // FREES
    // E returns to service, and the write clears ROW_FAULT_FULL
    row_fault_clear(row_fault_index(fault_id(FAULT_E)), "row faults, free E");
    expect_fault_status("row faults, E freed");
    send_expect(returned, 1, 1, 0, "row faults, flow aimed at E after its clear");
    wait_placed(returned, "row faults, flow aimed at E after its clear");
    if (find_entry(returned, model, row) && model == logical_model[fault_logical[FAULT_E]] && row == fault_row[FAULT_E])
      returned_count++;
    else
      bench_error("row faults: a new flow not placed into its freed way-0 row");

    // B, still bad, returns to service and is scrubbed
    row_fault_clear(row_fault_index(fault_id(FAULT_B)), "row faults, free B");
    wait_scrubs(total + 2, SCRUB_WAIT, "row faults, B freed");
    expect_scrub_count("row faults, B freed");
    row_fault_check("row faults, B freed");
    if (row_fault_state_of(fault_id(FAULT_B)) != RF_WATCHED)
      bench_error("row faults: B not watched after its clear and scrub");

    // software writes back every entry: the disabled ones are freed, B stays watched
    for (int i = 0; i < RF_ENTRIES; i++)
      row_fault_clear(i, "row faults, write every entry");
    row_fault_check("row faults, every entry written");
    expect_fault_status("row faults, every entry written");
    foreach (rf_state[i])
      if (rf_state[i] == RF_DISABLED || (rf_state[i] == RF_WATCHED && rf_id[i] != fault_id(FAULT_B)))
        bench_error("row faults: an entry other than B's left after every entry was written");

    $display("COVER row_fault_disabled %0d", disabled);
    $display("COVER row_fault_young_kept %0d", young_kept);
    $display("COVER row_fault_watched_write_ignored %0d", write_ignored);
    $display("COVER row_fault_replaced %0d", replaced);
    $display("COVER row_fault_full %0d", full);
    $display("COVER scrub_unread_row %0d", unread);
    $display("COVER disabled_row_not_scrubbed %0d", skipped);
    $display("COVER disabled_row_avoided %0d", avoided_count);
    $display("COVER freed_row_used %0d", returned_count);
    if (disabled == 0 || young_kept == 0 || write_ignored == 0 || replaced == 0 || full == 0 || unread == 0
        || skipped == 0 || avoided_count == 0 || returned_count == 0)
      bench_error("row faults: a case of the row-fault list was not reached");

    cls_mode = CLS_LIST;
    drain_all();
    reg_read(REG_PARITY_COUNT, value);
    parity_least = value;
    parity_most = value;
    check_counters("after the row faults");
    check_table_empty("after the row faults");
  endtask
