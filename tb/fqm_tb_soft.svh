  // SOFT ERRORS AND STUCK BITS, RELEASE 1.4
  localparam int RECLAIM_ROUND = 1024;     // passes until a candidate comes back
  localparam int IDLE_MARGIN = 16;         // a decision closer than this to a check pass may clear the age bit
  localparam int RECLAIM_LATENCY = 16;     // cycles from the end of a check pass until its release shows

  always @(negedge clk_core)
    model_edge_offset = cycle - fqm_sram_faults::clock_edges;

  // PASS ORIGIN
  // Every pass starts with the sweep's reads of row 0 in the four banks, four
  // cycles apart, which no lookup or move makes. The first such run after the
  // reset or BIST run starts pass 1.
  always @(posedge clk_core)
    if (pass_origin < 0 && release_cycle >= 0 && fqm_sram_faults::row0_reads.size() >= 4)
      pass_origin_find();

  // The table's initialization sweep only writes, and its first pass starts
  // before the ports open, while the link memories' sweep still runs.
  function automatic void pass_origin_find();
    int count;
    bit used [4];
    bit found;
    while (fqm_sram_faults::row0_reads.size() > 0
           && fqm_sram_faults::row0_reads[0].at + model_edge_offset < release_cycle)
      void'(fqm_sram_faults::row0_reads.pop_front());
    count = fqm_sram_faults::row0_reads.size();
    for (int i = 0; i < count; i++) begin
      foreach (used[b])
        used[b] = 0;
      used[fqm_sram_faults::row0_reads[i].bank] = 1;
      found = 1;
      for (int step = 1; step < 4; step++) begin
        bit hit;
        hit = 0;
        for (int j = i + 1; j < count; j++) begin
          if (!hit && fqm_sram_faults::row0_reads[j].at == fqm_sram_faults::row0_reads[i].at + 4 * step
              && !used[fqm_sram_faults::row0_reads[j].bank]) begin
            hit = 1;
            used[fqm_sram_faults::row0_reads[j].bank] = 1;
          end
        end
        if (!hit)
          found = 0;
      end
      if (found) begin
        pass_origin_edge = fqm_sram_faults::row0_reads[i].at;
        pass_origin_bank = fqm_sram_faults::row0_reads[i].bank;
        pass_origin = pass_origin_edge + model_edge_offset;
        return;
      end
    end
  endfunction

  function automatic longint pass_start(input longint pass);
    return pass_origin + (pass - 1) * SWEEP_PASS;
  endfunction

  function automatic longint pass_at(input longint at);
    return (at - pass_origin) / SWEEP_PASS + 1;
  endfunction

  // The cycle of the sweep's first read of a table place at or after a cycle.
  function automatic longint sweep_visit(input int way, input logic [8:0] bucket, input longint after);
    longint at;
    at = pass_start(pass_at(after)) + sweep_offset(way, bucket);
    while (at < after)
      at += SWEEP_PASS;
    return at;
  endfunction

  function automatic int mover_phase();
    return int'((pass_origin_edge + 2) % 4);
  endfunction

  task automatic wait_pass_origin(input string where);
    int waited;
    waited = 0;
    while (pass_origin < 0) begin
      @(posedge clk_core);
      if (++waited > 2000) begin
        bench_error($sformatf("%s: the sweep's first pass not seen after the reset (%0d reads of row 0 logged)", where,
                              fqm_sram_faults::row0_reads.size()));
        foreach (fqm_sram_faults::row0_reads[i])
          if (i < 12)
            $display("  row 0 read: bank model %0d edge %0d (cycle %0d), release at %0d", fqm_sram_faults::row0_reads[i].bank,
                     fqm_sram_faults::row0_reads[i].at, fqm_sram_faults::row0_reads[i].at + model_edge_offset, release_cycle);
        return;
      end
    end
  endtask

  // CONTEXT RECLAIM
  // Candidate c is observed in pass 2c + 1 and checked in pass 2c + 2, modulo
  // 1,024 passes. A loss inside the observation leaves open whether the sweep
  // read the entry first, and a decision close to the check pass whether the
  // age bit holds, so such a pass may or may not free the context.
  function automatic longint reclaim_pass(input int context_index, output bit sure);
    longint observe;
    longint loss;
    sure = 0;
    if (pass_origin < 0 || lost_idle_since[context_index] < 0)
      return -1;
    loss = lost_named_until[context_index] - NAMED_MARGIN;
    observe = 2 * context_index + 1;
    while (pass_start(observe + 1) <= loss || pass_start(observe + 2) <= lost_idle_since[context_index]
           || observe + 1 <= lost_skip_pass[context_index])
      observe += RECLAIM_ROUND;
    sure = pass_start(observe) >= lost_named_until[context_index]
           && lost_idle_since[context_index] <= pass_start(observe + 1) - IDLE_MARGIN;
    return observe + 1;
  endfunction

  function automatic bit reclaim_may_have_freed(input int context_index);
    bit sure;
    longint check_pass;
    check_pass = reclaim_pass(context_index, sure);
    return check_pass >= 0 && cycle >= pass_start(check_pass);
  endfunction

  function automatic void reclaim_apply(input int context_index);
    int flow;
    flow = context_flow[context_index];
    if (flow >= 0)
      flow_context[flow] = -1;
    context_flow[context_index] = -1;
    context_leaked[context_index] = 0;
    leaked_contexts--;
    model_reclaims++;
    lost_unresolved[context_index] = 0;
    for (int i = lost_list.size() - 1; i >= 0; i--)
      if (lost_list[i] == context_index)
        lost_list.delete(i);
  endfunction

  always @(posedge clk_core)
    if (lost_list.size() > 0)
      reclaim_follow();

  function automatic void reclaim_follow();
    for (int i = lost_list.size() - 1; i >= 0; i--) begin
      int context_index;
      bit sure;
      longint check_pass;
      context_index = lost_list[i];
      if (lost_unresolved[context_index])
        continue;
      check_pass = reclaim_pass(context_index, sure);
      if (check_pass < 0 || cycle < pass_start(check_pass + 1) + RECLAIM_LATENCY)
        continue;
      if (sure)
        reclaim_apply(context_index);
      else
        lost_unresolved[context_index] = 1;
    end
  endfunction

  // Lost contexts that the reclaim may be freeing now.
  function automatic int reclaim_open_count();
    int count;
    count = 0;
    foreach (lost_list[i]) begin
      bit sure;
      longint check_pass;
      check_pass = reclaim_pass(lost_list[i], sure);
      if (lost_unresolved[lost_list[i]] || (check_pass >= 0 && cycle >= pass_start(check_pass)))
        count++;
    end
    return count;
  endfunction

  // Waits until no lost context is in a pass that may free it, then settles
  // the passes that may or may not have freed one by RECLAIM_COUNT.
  task automatic reclaim_sync(input string where);
    logic [31:0] value;
    longint end_cycle;
    int open [$];
    if (lost_list.size() == 0)
      return;
    do begin
      end_cycle = -1;
      foreach (lost_list[i]) begin
        bit sure;
        longint check_pass;
        check_pass = reclaim_pass(lost_list[i], sure);
        if (check_pass >= 0 && !lost_unresolved[lost_list[i]] && cycle >= pass_start(check_pass) - 1500
            && cycle <= pass_start(check_pass + 1) + RECLAIM_LATENCY
            && pass_start(check_pass + 1) + RECLAIM_LATENCY + 1 > end_cycle)
          end_cycle = pass_start(check_pass + 1) + RECLAIM_LATENCY + 1;
      end
      while (cycle < end_cycle)
        @(posedge clk_core);
    end while (end_cycle >= 0);
    foreach (lost_list[i])
      if (lost_unresolved[lost_list[i]])
        open.push_back(lost_list[i]);
    if (open.size() == 0)
      return;
    reg_read(REG_RECLAIM_COUNT, value);
    if (value == model_reclaims) begin
      foreach (open[i]) begin
        bit sure;
        lost_skip_pass[open[i]] = reclaim_pass(open[i], sure);
        lost_unresolved[open[i]] = 0;
      end
    end else if (value == model_reclaims + open.size()) begin
      foreach (open[i])
        reclaim_apply(open[i]);
    end else begin
      bench_error($sformatf("%s: RECLAIM_COUNT %0d, expected %0d with up to %0d lost contexts that may have been freed",
                            where, value, model_reclaims, open.size()));
      foreach (open[i])
        lost_unresolved[open[i]] = 0;
    end
  endtask

  // LOSS BY A WRITE
  // A valid entry written where a stuck bit makes it read bad parity is lost
  // from that write on. Lookups that read the row at the edge before the write
  // still get the entry by forwarding.
  fqm_sram_faults::access_t lost_writes [$];

  always @(posedge clk_core)
    if (fqm_sram_faults::bad_write_log.size() > 0 || lost_writes.size() > 0)
      lost_by_write();

  function automatic void lost_by_write();
    while (fqm_sram_faults::bad_write_log.size() > 0)
      lost_writes.push_back(fqm_sram_faults::bad_write_log.pop_front());
    for (int i = lost_writes.size() - 1; i >= 0; i--) begin
      logic [47:0] key;
      int context_index;
      int flow;
      key = lost_writes[i].word[47:0];
      context_index = int'(lost_writes[i].word[56:48]);
      flow = flow_index.exists(key) ? flow_index[key] : -1;
      if (flow >= 0 && flow_context[flow] == context_index && !context_leaked[context_index]) begin
        void'(model_detach_flow(flow, lost_writes[i].at + 1 - lookup_read_delay + model_edge_offset));
        lost_writes.delete(i);
      end else if (cycle > lost_writes[i].at + model_edge_offset + 64) begin
        bench_error($sformatf("entry of key %h on context %0d written into bank model %0d row %0d, where it reads bad parity, and the bench has no live flow of it",
                              key, context_index, lost_writes[i].bank, lost_writes[i].row));
        lost_writes.delete(i);
      end
    end
  endfunction

  // ROW-FAULT LIST
  // The model keeps the entries as a set, because the specification does not
  // say which free entry a row takes or where the replacement pointer starts.
  // After a replacement among several watched entries of age 2 it is unsure
  // which one went until the registers are read again. The age of a watched
  // entry is the number of pass ends since its scrub.
  always @(posedge clk_core)
    while (fqm_sram_faults::scrub_log.size() > 0)
      row_fault_scrub(fqm_sram_faults::scrub_log.pop_front());

  function automatic void row_fault_reset();
    foreach (rf_id[i]) begin
      rf_id[i] = -1;
      rf_state[i] = RF_FREE;
    end
    rf_full = 0;
    rf_unsure = 0;
    model_scrubs = 0;
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 256; r++) begin
        scrubs_of[m][r] = 0;
        scrub_at[m][r] = -1;
        scrub_pass_of[m][r] = -1;
      end
  endfunction

  function automatic string row_name(input int id);
    int logical;
    logical = model_logical[id / 256];
    return $sformatf("way %0d bank %0d row %0d", logical / 2, logical % 2, id % 256);
  endfunction

  function automatic void row_fault_scrub(input fqm_sram_faults::access_t item);
    int id;
    int found;
    int watched;
    longint pass;
    id = 256 * item.bank + item.row;
    pass = pass_origin >= 0 ? pass_at(item.at + model_edge_offset) : -1;
    scrubs_of[item.bank][item.row]++;
    scrub_at[item.bank][item.row] = item.at + model_edge_offset;
    scrub_pass_of[item.bank][item.row] = pass;
    found = -1;
    watched = 0;
    foreach (rf_id[i]) begin
      if (rf_state[i] != RF_FREE && rf_id[i] == id)
        found = i;
      if (rf_state[i] == RF_WATCHED && (pass < 0 || rf_pass[i] < 0 || pass - rf_pass[i] >= 2))
        watched++;
    end
    if (pass < 0)
      bench_error($sformatf("%s scrubbed before the bench found the sweep's passes", row_name(id)));
    if (found >= 0 && rf_state[found] == RF_DISABLED) begin
      bench_error($sformatf("%s scrubbed while its row-fault entry is disabled", row_name(id)));
      return;
    end
    model_scrubs++;
    if (found >= 0) begin
      rf_state[found] = RF_DISABLED;
      return;
    end
    foreach (rf_id[i]) begin
      if (rf_state[i] == RF_FREE) begin
        rf_id[i] = id;
        rf_state[i] = RF_WATCHED;
        rf_pass[i] = pass;
        return;
      end
    end

    // no free entry: a watched entry of age 2 is replaced, else the row is not recorded
    if (watched == 0) begin
      rf_full = 1;
      return;
    end
    if (watched > 1)
      rf_unsure = 1;
    foreach (rf_id[i]) begin
      if (rf_state[i] == RF_WATCHED && (pass < 0 || rf_pass[i] < 0 || pass - rf_pass[i] >= 2)) begin
        rf_id[i] = id;
        rf_pass[i] = pass;
        return;
      end
    end
  endfunction

  function automatic bit row_fault_any_disabled();
    foreach (rf_state[i])
      if (rf_state[i] == RF_DISABLED)
        return 1;
    return 0;
  endfunction

  function automatic int row_fault_state_of(input int id);
    foreach (rf_id[i])
      if (rf_state[i] != RF_FREE && rf_id[i] == id)
        return rf_state[i];
    return RF_FREE;
  endfunction

  // STATUS bits 3 and 2 as the model has them
  function automatic logic [1:0] status_fault_bits();
    return {rf_full, row_fault_any_disabled()};
  endfunction

  // Reads the four entries and holds them against the model. After a
  // replacement the model takes the registers, once the disabled rows are
  // found in them. The entries then stand in register order.
  task automatic row_fault_check(input string where);
    logic [31:0] value;
    int ids [RF_ENTRIES];
    int states [RF_ENTRIES];
    int seen_before;
    bit match;
    for (int attempt = 0; attempt < 3; attempt++) begin
      seen_before = fqm_sram_faults::scrubs_seen;
      for (int i = 0; i < RF_ENTRIES; i++) begin
        reg_read(REG_ROW_FAULT0 + 12'(4 * i), value);
        ids[i] = 256 * logical_model[value[9:8]] + int'(value[7:0]);
        states[i] = value[17:16] == 2'b01 ? RF_WATCHED : value[17:16] == 2'b10 ? RF_DISABLED : RF_FREE;
        if (value[17:16] == 2'b11)
          bench_error($sformatf("%s: ROW_FAULT%0d %h is both watched and disabled", where, i, value));
        if (value[31:18] != 0 || value[15:10] != 0 || (value[17:16] == 2'b00 && value != 0))
          bench_error($sformatf("%s: ROW_FAULT%0d %h has bits outside its fields, or a free entry reads other than 0",
                                where, i, value));
      end
      if (fqm_sram_faults::scrubs_seen == seen_before)
        break;
    end

    // the same set of rows and states, in any order; after a replacement the
    // watched entries are taken as read
    match = 1;
    for (int i = 0; i < RF_ENTRIES; i++) begin
      int in_model;
      int in_registers;
      if (states[i] == RF_FREE || (rf_unsure && states[i] == RF_WATCHED))
        continue;
      in_model = 0;
      in_registers = 0;
      foreach (rf_id[j]) begin
        if (rf_state[j] == states[i] && rf_id[j] == ids[i])
          in_model++;
        if (states[j] == states[i] && ids[j] == ids[i])
          in_registers++;
      end
      if (in_model != in_registers)
        match = 0;
    end
    foreach (rf_id[j]) begin
      bit present;
      present = 0;
      foreach (ids[i])
        if (states[i] == rf_state[j] && ids[i] == rf_id[j])
          present = 1;
      if (rf_state[j] != RF_FREE && !present) begin
        if (rf_unsure && rf_state[j] == RF_WATCHED)
          continue;
        match = 0;
      end
    end
    if (!match) begin
      string model_text;
      string register_text;
      model_text = "";
      register_text = "";
      foreach (rf_id[j])
        if (rf_state[j] != RF_FREE)
          model_text = {model_text, $sformatf(" [%s %s]", row_name(rf_id[j]),
                                              rf_state[j] == RF_WATCHED ? "watched" : "disabled")};
      foreach (ids[i])
        if (states[i] != RF_FREE)
          register_text = {register_text, $sformatf(" [%s %s]", row_name(ids[i]),
                                                    states[i] == RF_WATCHED ? "watched" : "disabled")};
      bench_error($sformatf("%s: ROW_FAULT0 to 3 hold%s, expected%s%s", where,
                            register_text == "" ? " nothing" : register_text,
                            model_text == "" ? " nothing" : model_text, rf_unsure ? " (a watched entry replaced)" : ""));
    end
    foreach (ids[i]) begin
      rf_id[i] = states[i] == RF_FREE ? -1 : ids[i];
      rf_state[i] = states[i];
      rf_pass[i] = states[i] == RF_FREE ? -1 : scrub_pass_of[ids[i] / 256][ids[i] % 256];
    end
    rf_unsure = 0;
  endtask

  // Writes entry index after reading it, so the model knows the row. Only a
  // disabled entry is freed.
  task automatic row_fault_clear(input int index, input string where);
    row_fault_check(where);
    reg_write(REG_ROW_FAULT0 + 12'(4 * index), random_word());
    if (rf_state[index] == RF_DISABLED) begin
      rf_id[index] = -1;
      rf_state[index] = RF_FREE;
    end
  endtask

  function automatic int row_fault_index(input int id);
    foreach (rf_id[i])
      if (rf_state[i] != RF_FREE && rf_id[i] == id)
        return i;
    return -1;
  endfunction

  task automatic expect_fault_status(input string where);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[3:2] != status_fault_bits())
      bench_error($sformatf("%s: STATUS %h, expected ROW_FAULT_FULL %0d and ROW_DISABLED %0d", where, value,
                            rf_full, row_fault_any_disabled()));
    if (value[31:24] != REVISION)
      bench_error($sformatf("%s: STATUS %h, expected revision %h", where, value, REVISION));
  endtask

  task automatic expect_scrub_count(input string where);
    logic [31:0] value;
    reg_read(REG_SCRUB_COUNT, value);
    if (value != model_scrubs)
      bench_error($sformatf("%s: SCRUB_COUNT %0d, %0d scrubs seen at the table banks", where, value, model_scrubs));
  endtask

  // Waits until the pins have shown a number of scrubs since reset.
  task automatic wait_scrubs(input int unsigned total, input int limit, input string where);
    longint end_cycle;
    end_cycle = cycle + limit;
    while (model_scrubs < total && cycle < end_cycle)
      @(posedge clk_core);
    wait_cycles(RECLAIM_LATENCY);
    if (model_scrubs != total)
      bench_error($sformatf("%s: %0d scrubs seen at the table banks, expected %0d", where, model_scrubs, total));
  endtask

  // COMMON STEPS
  function automatic bit find_entry(input logic [47:0] key, output int model, output int row);
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 256; r++)
        if (fqm_sram_faults::holds_entry(fqm_sram_faults::stored[m][r], key)) begin
          model = m;
          row = r;
          return 1;
        end
    model = -1;
    row = -1;
    return 0;
  endfunction

  function automatic int bank_model(input int way, input logic [8:0] bucket);
    return logical_model[2 * way + int'(bucket[8])];
  endfunction

  task automatic wait_until(input longint at);
    while (cycle < at)
      @(posedge clk_core);
  endtask

  task automatic wait_placed(input logic [47:0] key, input string what);
    int model;
    int row;
    int waited;
    waited = 0;
    while (!find_entry(key, model, row)) begin
      wait_cycles(8);
      waited += 8;
      if (waited > 2000) begin
        bench_error($sformatf("%s: key %h not written into the table", what, key));
        return;
      end
    end
  endtask

  // The lookup of a placed key reads its rows a fixed number of edges after
  // its acceptance, which the per-phase read log of the memory models shows.
  task automatic measure_lookup_delay(input logic [47:0] key);
    int model;
    int row;
    int id;
    longint accepted;
    if (!find_entry(key, model, row)) begin
      bench_error($sformatf("key %h not in the table to time a lookup", key));
      return;
    end
    id = push_descriptor(key, 1, 1);
    while (!accept_edge_of.exists(id))
      @(posedge clk_core);
    wait_cycles(12);
    accepted = accept_edge_of[id] - model_edge_offset;
    for (int delay = 1; delay < 8; delay++) begin
      if (fqm_sram_faults::phase_read_at[model][row][(accepted + delay) % 4] == accepted + delay) begin
        lookup_read_delay = delay;
        return;
      end
    end
    bench_error($sformatf("no table read of key %h within 8 edges of its acceptance", key));
  endtask

  // cells of a list of keys every spacing cycles until a cycle, noted in cell_ids and cell_keys
  int          cell_ids [$];
  logic [47:0] cell_keys [$];

  task automatic cells_until(input longint end_cycle, input logic [47:0] keys [$], input int spacing);
    longint next;
    next = cycle;
    while (cycle < end_cycle) begin
      if (cycle >= next) begin
        foreach (keys[i]) begin
          cell_ids.push_back(push_descriptor(keys[i], 1, 1));
          cell_keys.push_back(keys[i]);
        end
        next = cycle + spacing;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic read_at_least(input logic [11:0] address, input longint not_before, output logic [31:0] value,
                               output longint started);
    wait_until(not_before);
    started = cycle;
    reg_read(address, value);
  endtask

  `include "fqm_tb_reclaim.svh"
  `include "fqm_tb_row_fault.svh"
  `include "fqm_tb_stuck.svh"
  `include "fqm_tb_rotation.svh"
  `include "fqm_tb_stuck_rows.svh"
  `include "fqm_tb_age.svh"
