  // CONTEXT RECLAIM
  // From a reset the flows take contexts 0 to 4 in order. Context 1 loses its
  // entry with its queue empty and its packet closed, so it is observed in
  // pass 3 and freed in pass 4. Context 2 stays live but sends nothing from
  // pass 4 on, and the mover carries its entry across the sweep in pass 5, so
  // that only the move names it in its observation. Context 3 loses its entry
  // with its packet open and is never freed. Context 5 sends a packet every
  // 2,790 cycles, closer than one pass, with one dequeued just before its
  // check pass 12, and must keep its context across it.
  localparam int KEEP_ALIVE = 1500;        // cycles between cells that keep a flow from retiring
  localparam int STEADY_GAP = 2790;        // cycles between the packets of the steady flow

  task automatic reclaim_phase();
    logic [47:0] keeper;
    logic [47:0] closed_flow;
    logic [47:0] moved_flow;
    logic [47:0] open_flow;
    logic [47:0] holder;
    logic [47:0] evictor;
    logic [47:0] steady;
    logic [47:0] keys [$];
    logic [47:0] alive [$];
    logic [8:0]  keeper0;
    logic [8:0]  moved0;
    logic [8:0]  moved1;
    logic [8:0]  holder1;
    logic [31:0] value;
    logic [31:0] free_before;
    logic [31:0] free_after;
    logic [31:0] retired_before;
    logic [31:0] retired_after;
    logic [31:0] learned_before;
    bit          used_row [256];
    bit          sure;
    longint      started;
    longint      freed_seen;
    longint      next_cell;
    longint      moved_at;
    longint      check_pass;
    int          model;
    int          row;
    int          bank;
    int          lost_context;
    int          freed = 0;
    int          moved_across = 0;
    int          open_kept = 0;
    int          steady_kept = 0;

    // rows: the moved flow's way-0 row late in a pass and its way-1 row early, the rest between
    foreach (used_row[r])
      used_row[r] = 0;
    moved0 = 9'((random_below(2) << 8) + 200 + random_below(40));
    moved1 = 9'((random_below(2) << 8) + 20 + random_below(8));
    used_row[moved0[7:0]] = 1;
    used_row[moved1[7:0]] = 1;
    keys.delete();
    for (int k = 0; k < 6; k++) begin
      logic [8:0] way0;
      logic [8:0] way1;
      do
        way0 = 9'((random_below(2) << 8) + 40 + random_below(150));
      while (used_row[way0[7:0]]);
      used_row[way0[7:0]] = 1;
      do
        way1 = 9'((random_below(2) << 8) + 40 + random_below(150));
      while (used_row[way1[7:0]]);
      used_row[way1[7:0]] = 1;
      keys.push_back(key_with_buckets(way0, way1, random_key()));
    end
    keeper = keys[0];
    closed_flow = keys[1];
    moved_flow = key_with_buckets(moved0, moved1, random_key());
    open_flow = keys[3];
    keeper0 = bucket_of(keeper, 0);
    holder1 = bucket_of(keys[4], 1);
    holder = key_with_buckets(keeper0, holder1, random_key());
    evictor = key_with_buckets(moved0, holder1, random_key());
    steady = keys[5];

    both_resets();
    wait_pass_origin("reclaim");
    $display("reclaim: pass 1 starts at edge %0d, %0d cycles after the ports opened", pass_origin,
             pass_origin - first_open_edge);
    sch_mode = SCH_BUSY;

    // contexts 0 to 5 in order; the holder finds the keeper's way-0 row taken
    keys = '{keeper, closed_flow, moved_flow, open_flow, holder, steady};
    foreach (keys[k]) begin
      send_expect(keys[k], 1, k != 3, 0, $sformatf("reclaim, flow %0d", k));
      wait_model_idle();
      wait_register(REG_IQ_USED, 0, "reclaim, flows placed");
      wait_cycles(MOVER_SETTLE);
      if (context_of_key(keys[k]) != k)
        bench_error($sformatf("reclaim: flow %0d after reset got context %0d", k, context_of_key(keys[k])));
    end
    if (!find_entry(holder, model, row) || model != bank_model(1, holder1) || row != int'(holder1[7:0]))
      bench_error("reclaim: the holder is not in its way-1 row");
    if (!find_entry(moved_flow, model, row) || model != bank_model(0, moved0) || row != int'(moved0[7:0]))
      bench_error("reclaim: the moved flow is not in its way-0 row");

    // LOSSES
    upset_flow(closed_flow, random_below(59), bank, row, lost_context);
    if (lost_context != 1)
      bench_error($sformatf("reclaim: the closed flow lost context %0d, expected 1", lost_context));
    upset_flow(open_flow, random_below(59), bank, row, lost_context);
    if (lost_context != 3)
      bench_error($sformatf("reclaim: the open flow lost context %0d, expected 3", lost_context));
    if (cycle >= pass_start(3) - 100)
      bench_error("reclaim: the entries were lost too late for the observation in pass 3");
    check_pass = reclaim_pass(1, sure);
    $display("reclaim: contexts 1 and 3 lost in pass %0d; context 1 is checked in pass %0d (the bench's model: pass %0d, certain %0d)",
             pass_at(cycle), 2 * 1 + 2, check_pass, sure);
    if (check_pass != 4 || !sure)
      bench_error($sformatf("reclaim: the bench's model frees context 1 in pass %0d, expected 4", check_pass));
    if (reclaim_pass(3, sure) >= 0)
      bench_error("reclaim: the bench's model would free the context of the open packet");

    // CONTEXT 1, FREED IN PASS 4
    alive = '{holder, moved_flow, steady};
    cells_until(pass_start(4) - 700, alive, KEEP_ALIVE);
    wait_model_idle();
    reg_read(REG_FREE_CTX, free_before);
    reg_read(REG_RETIRE_COUNT, retired_before);
    read_at_least(REG_RECLAIM_COUNT, pass_start(4) - 150, value, started);
    if (value != 0)
      bench_error($sformatf("reclaim: RECLAIM_COUNT %0d in a read that started %0d cycles before pass 4", value,
                            pass_start(4) - started));
    freed_seen = -1;
    next_cell = cycle + KEEP_ALIVE;
    while (freed_seen < 0 && cycle < pass_start(5) + RECLAIM_LATENCY + 300) begin
      if (cycle >= next_cell) begin
        foreach (alive[i])
          void'(push_descriptor(alive[i], 1, 1));
        next_cell = cycle + KEEP_ALIVE;
      end
      started = cycle;
      reg_read(REG_RECLAIM_COUNT, value);
      if (value != 0)
        freed_seen = started;
    end
    if (freed_seen < 0 || value != 1 || freed_seen > pass_start(5) + RECLAIM_LATENCY)
      bench_error($sformatf("reclaim: RECLAIM_COUNT %0d by cycle %0d, expected 1 within pass 4 (cycles %0d to %0d)",
                            value, cycle, pass_start(4), pass_start(5)));
    else begin
      freed++;
      $display("reclaim: context 1 freed in pass %0d, first seen by a read that started %0d cycles into it",
               pass_at(freed_seen), freed_seen - pass_start(pass_at(freed_seen)));
    end
    wait_model_idle();
    reg_read(REG_FREE_CTX, free_after);
    reg_read(REG_RETIRE_COUNT, retired_after);
    if (free_after != free_before + 1 || retired_after != retired_before)
      bench_error($sformatf("reclaim: FREE_CTX %0d to %0d and RETIRE_COUNT %0d to %0d across the reclaim of context 1",
                            free_before, free_after, retired_before, retired_after));

    // CONTEXT 2, LIVE AND MOVED ACROSS THE SWEEP IN PASS 5
    cells_until(pass_start(4) + sweep_offset(0, moved0) + 40, alive, KEEP_ALIVE);
    void'(push_descriptor(moved_flow, 1, 1));
    alive = '{holder, steady};
    cells_until(pass_start(5) + sweep_offset(1, moved1) + 200, alive, KEEP_ALIVE);
    wait_model_idle();
    reg_read(REG_LEARN_COUNT, learned_before);
    void'(push_descriptor(evictor, 1, 1));
    wait_placed(evictor, "reclaim, evictor");
    wait_cycles(16);
    if (!find_entry(moved_flow, model, row) || model != bank_model(1, moved1) || row != int'(moved1[7:0])) begin
      bench_error("reclaim: the evictor did not move the flow of context 2 into its way-1 row");
    end else begin
      moved_at = fqm_sram_faults::write_at[model][row] + model_edge_offset;
      if (moved_at > pass_start(5) + sweep_offset(1, moved1) && moved_at < pass_start(5) + sweep_offset(0, moved0))
        moved_across++;
      else
        bench_error($sformatf("reclaim: context 2 moved at cycle %0d, outside the sweep's way between its rows in pass 5",
                              moved_at));
    end

    // after the checks of pass 6, before the sweep reaches the flow's row
    alive = '{steady};
    cells_until(pass_start(6) + 160, alive, KEEP_ALIVE);
    if (pass_start(6) + sweep_offset(1, moved1) < cycle + 2 * L_BW)
      bench_error("reclaim: no time for the cell of context 2 before the sweep's read in pass 6");
    void'(push_descriptor(moved_flow, 1, 1));
    reg_read(REG_RECLAIM_COUNT, value);
    if (value != 1)
      bench_error($sformatf("reclaim: RECLAIM_COUNT %0d after the check of context 2 in pass 6, expected 1", value));
    wait_model_idle();
    reg_read(REG_LEARN_COUNT, value);
    if (value != learned_before + 1)
      bench_error($sformatf("reclaim: %0d flows learned across pass 6, expected the evictor alone", value - learned_before));
    if (context_of_key(moved_flow) != 2)
      bench_error($sformatf("reclaim: the moved flow's cell went to context %0d, expected 2", context_of_key(moved_flow)));

    // CONTEXT 3, LOST WITH ITS PACKET OPEN
    cells_until(pass_start(9) + RECLAIM_LATENCY + 100, alive, KEEP_ALIVE);
    reg_read(REG_RECLAIM_COUNT, value);
    if (value != 1)
      bench_error($sformatf("reclaim: RECLAIM_COUNT %0d after the check of context 3 in pass 8, expected 1", value));
    reg_read(REG_OPEN_PACKETS, value);
    if (value != 1)
      bench_error($sformatf("reclaim: OPEN_PACKETS %0d after pass 8, expected the lost open packet", value));
    else if (context_leaked[3])
      open_kept++;

    // CONTEXT 5 ACROSS ITS CHECK PASS
    cells_until(pass_start(12) - 40, alive, STEADY_GAP);
    void'(push_descriptor(steady, 1, 1));
    wait_model_idle();
    reg_read(REG_LEARN_COUNT, learned_before);
    reg_read(REG_RETIRE_COUNT, retired_before);
    cells_until(pass_start(13) + 200, alive, STEADY_GAP);
    wait_model_idle();
    reg_read(REG_LEARN_COUNT, value);
    reg_read(REG_RETIRE_COUNT, retired_after);
    if (value != learned_before || retired_after != retired_before || context_of_key(steady) != 5)
      bench_error($sformatf("reclaim: across the check pass of context 5, %0d learned, %0d retired, the steady flow on context %0d",
                            value - learned_before, retired_after - retired_before, context_of_key(steady)));
    else
      steady_kept++;

    // the sweep's reads of row 0 keep the pass length
    if ((fqm_sram_faults::phase_read_at[pass_origin_bank][0][pass_origin_edge % 4] - pass_origin_edge) % SWEEP_PASS != 0
        || fqm_sram_faults::phase_read_at[pass_origin_bank][0][pass_origin_edge % 4] <= pass_origin_edge)
      bench_error($sformatf("reclaim: the sweep read row 0 at edge %0d, not a whole number of passes after edge %0d",
                            fqm_sram_faults::phase_read_at[pass_origin_bank][0][pass_origin_edge % 4], pass_origin_edge));

    $display("COVER reclaim_freed %0d", freed);
    $display("COVER reclaim_live_moved %0d", moved_across);
    $display("COVER reclaim_open_kept %0d", open_kept);
    $display("COVER reclaim_steady_kept %0d", steady_kept);
    if (freed == 0)
      bench_error("reclaim: no lost context was freed in its predicted pass");
    if (moved_across == 0)
      bench_error("reclaim: no live flow was moved across the sweep in its observation pass");
    if (open_kept == 0)
      bench_error("reclaim: the context of the open packet was not seen to stay");
    if (steady_kept == 0)
      bench_error("reclaim: the steady flow was not seen across its check pass");

    cls_mode = CLS_LIST;
    drain_all();
    check_counters("after the reclaim phase");
    check_context_balance("after the reclaim phase");
    check_table_empty("after the reclaim phase");
  endtask
