// Unit testbench of the flow-table unit with the kit's SRAM models.
`timescale 1ns/1ps
module tb_fqm_table;

  localparam DEPTH = `TB_DEPTH;
  bit [31:0] seed0 = 32'hFFFFFFFF;
  bit [31:0] seed1 = 32'h0000FFFF;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = !clk;

  // DUT
  reg          cls_valid = 1'b0;
  wire         cls_ready;
  reg  [47:0]  cls_key = 48'd0;
  reg          cls_sop = 1'b0;
  reg          cls_eop = 1'b0;
  wire         lk_valid;
  wire         lk_drop;
  wire         lk_new;
  wire [8:0]   lk_ctx;
  wire         lk_sop;
  wire         lk_eop;
  wire         sw_check;
  wire [8:0]   sw_check_ctx;
  wire         sw_check_ok;
  wire         sw_free;
  wire [8:0]   sw_free_ctx;
  wire         table_init_done;
  wire [3:0]   ft_men;
  wire [3:0]   ft_wen;
  wire [3:0]   ft_ren;
  wire [31:0]  ft_addr;
  wire [255:0] ft_din;
  wire [255:0] ft_dout;
  wire         tbl_empty;
  wire         ev_desc;
  wire         ev_hit;
  wire         ev_learn;
  wire         ev_drop_tbl;
  wire         ev_learn_drop;
  wire         ev_move;
  wire         ev_stash_put;
  wire         ev_retire;
  wire         ev_parity_tbl;
  wire [9:0]   g_free_ctx;
  wire [5:0]   g_stash_used;
  wire [5:0]   g_iq_used;
  wire [47:0]  row_fault;
  wire         row_disabled;
  wire         row_fault_full;
  wire         ev_scrub;
  wire         ev_reclaim;

  fqm_table #(.STASH_DEPTH(DEPTH)) dut (
    .clk (clk), .rst_n (rst_n), .list_rst_n (rst_n),
    .cls_valid (cls_valid), .cls_ready (cls_ready), .cls_key (cls_key), .cls_sop (cls_sop), .cls_eop (cls_eop),
    .lk_valid (lk_valid), .lk_drop (lk_drop), .lk_new (lk_new), .lk_ctx (lk_ctx), .lk_sop (lk_sop), .lk_eop (lk_eop),
    .sw_check (sw_check), .sw_check_ctx (sw_check_ctx), .sw_check_ok (sw_check_ok), .sw_free (sw_free), .sw_free_ctx (sw_free_ctx),
    .queue_init_done (1'b1), .table_init_done (table_init_done),
    .ft_men (ft_men), .ft_wen (ft_wen), .ft_ren (ft_ren), .ft_addr (ft_addr), .ft_din (ft_din), .ft_dout (ft_dout),
    .cfg_seed0 (seed0), .cfg_seed1 (seed1), .cfg_lookup_en (1'b1), .tbl_empty (tbl_empty),
    .row_fault_clear (4'd0), .row_fault (row_fault), .row_disabled (row_disabled), .row_fault_full (row_fault_full),
    .ev_desc (ev_desc), .ev_hit (ev_hit), .ev_learn (ev_learn), .ev_drop_tbl (ev_drop_tbl), .ev_learn_drop (ev_learn_drop), .ev_move (ev_move),
    .ev_stash_put (ev_stash_put), .ev_retire (ev_retire), .ev_parity_tbl (ev_parity_tbl), .ev_scrub (ev_scrub), .ev_reclaim (ev_reclaim),
    .g_free_ctx (g_free_ctx), .g_stash_used (g_stash_used), .g_iq_used (g_iq_used)
  );

  genvar gb;
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : g_bank
      fqm_sram_1p256x64 u_ram (
        .clk (clk), .men (ft_men[gb]), .wen (ft_wen[gb]), .ren (ft_ren[gb]), .addr (ft_addr[gb*8 +: 8]),
        .din (ft_din[gb*64 +: 64]), .bm ({64{1'b1}}), .dout (ft_dout[gb*64 +: 64]),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (8'd0),
        .bist_din (64'd0), .bist_bm (64'd0)
      );
    end
  endgenerate

  // HASH FROM THE SPECIFICATION
  function automatic [8:0] bucket(input [47:0] key, input int way);
    reg [31:0] crc;
    reg [31:0] poly;
    reg [47:0] rotated;
    int amount;
    crc = (way == 0) ? seed0 : seed1;
    poly = (way == 0) ? 32'h04C11DB7 : 32'h1EDC6F41;
    amount = crc[5:0] % 48;
    rotated = (amount == 0) ? key : ((key << amount) | (key >> (48 - amount)));
    for (int i = 47; i >= 0; i--) begin
      if (crc[31] ^ rotated[i]) crc = (crc << 1) ^ poly;
      else crc = crc << 1;
    end
    return crc[8:0];
  endfunction

  // Keys that share buckets differ by a vector of the null space of the hash's linear part.
  bit [47:0] null_both [$];
  bit [47:0] null_way0 [$];
  bit [47:0] null_way1 [$];

  task automatic build_null(input int ways);
    bit [17:0] piv_sig [18];
    bit [47:0] piv_combo [18];
    bit piv_used [18];
    bit [17:0] s;
    bit [47:0] c;
    bit placed;
    for (int b = 0; b < 18; b++) piv_used[b] = 0;
    for (int i = 0; i < 48; i++) begin
      c = 48'd1 << i;
      s = {bucket(c, 1) ^ bucket(48'd0, 1), bucket(c, 0) ^ bucket(48'd0, 0)};
      if (ways == 1) s[17:9] = 0;
      if (ways == 3) s[8:0] = 0;
      placed = 0;
      for (int b = 17; b >= 0 && !placed; b--) begin
        if (s[b]) begin
          if (piv_used[b]) begin
            s ^= piv_sig[b];
            c ^= piv_combo[b];
          end else begin
            piv_used[b] = 1;
            piv_sig[b] = s;
            piv_combo[b] = c;
            placed = 1;
          end
        end
      end
      if (!placed) begin
        if (ways == 2) null_both.push_back(c);
        else if (ways == 1) null_way0.push_back(c);
        else null_way1.push_back(c);
      end
    end
  endtask

  // QUEUE-SIDE STAND-IN
  // The mark is set by the test and cleared by a release. Like the queue side,
  // it refuses a release while the result port or three commit stages name the context.
  reg  [511:0] mark = 512'd0;
  bit          mark_at_learn [bit [47:0]];
  reg          hold = 1'b0;
  reg  [9:0]   q_stage0 = 10'd0;
  reg  [9:0]   q_stage1 = 10'd0;
  reg  [9:0]   q_stage2 = 10'd0;
  wire         queue_names;

  always @(posedge clk) begin
    if (sw_free) mark[sw_free_ctx] <= 1'b0;
    q_stage0 <= {lk_valid && !lk_drop, lk_ctx};
    q_stage1 <= q_stage0;
    q_stage2 <= q_stage1;
  end

  assign queue_names = (lk_valid && !lk_drop && lk_ctx == sw_check_ctx) || (q_stage0 == {1'b1, sw_check_ctx}) || (q_stage1 == {1'b1, sw_check_ctx}) || (q_stage2 == {1'b1, sw_check_ctx});
  assign sw_check_ok = sw_check && mark[sw_check_ctx] && !hold && !queue_names;

  // REFERENCE MODEL AND SCOREBOARD
  int          ctx_of_key [bit [47:0]];
  bit [47:0]   key_of_ctx [int];
  bit [49:0]   sent [$];          // sop, eop, key of accepted descriptors
  longint      sent_edge [$];
  longint      edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;
  int errors = 0;
  bit last_ready = 0;
  longint last_result_edge = -1;

  // insert-queue level in the C5 cycle of the result seen at this edge
  reg [5:0] iq_used_c5 = 6'd0;

  always @(posedge clk) begin
    last_ready <= cls_ready;
    iq_used_c5 <= g_iq_used;
    if (lk_valid) last_result_edge <= edge_count;
  end
  int lookups = 0;
  int hits = 0;
  int learns = 0;
  int drops = 0;
  int learn_drops = 0;
  int learn_drop_events = 0;
  int probes_lost = 0;
  int probe_writes = 0;
  int rotations = 0;
  int moves = 0;
  int stash_puts = 0;
  int retires = 0;
  int parity_events = 0;
  int refused_lookup = 0;
  int refused_pending = 0;
  int refused_written = 0;
  int checks_refused_by_queue = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (lk_valid) begin
        bit [49:0] d;
        lookups++;
        if (sent.size() == 0) fail("result without a descriptor");
        else begin
          d = sent.pop_front();
          if (edge_count - sent_edge.pop_front() != 6) fail("result not registered at edge 5 after acceptance");
          if (lk_sop !== d[49] || lk_eop !== d[48]) fail("flags out of order");
          if (ctx_of_key.exists(d[47:0])) begin
            if (lk_drop || lk_new) fail($sformatf("present key %h missed", d[47:0]));
            else if (lk_ctx != ctx_of_key[d[47:0]]) fail($sformatf("key %h hit context %0d, expected %0d", d[47:0], lk_ctx, ctx_of_key[d[47:0]]));
            else hits++;
          end else if (d[49] && iq_used_c5 == DEPTH) begin
            if (!lk_drop || lk_new) fail($sformatf("new flow %h learned into a full insert queue", d[47:0]));
            learn_drops++;
            drops++;
          end else if (d[49] && key_of_ctx.size() < 512) begin
            if (!lk_new || lk_drop) fail($sformatf("absent key %h not learned", d[47:0]));
            else if (key_of_ctx.exists(lk_ctx)) fail($sformatf("context %0d given twice", lk_ctx));
            else begin
              ctx_of_key[d[47:0]] = lk_ctx;
              key_of_ctx[lk_ctx] = d[47:0];
              if (mark_at_learn.exists(d[47:0])) mark[lk_ctx] <= 1'b1;
              learns++;
            end
          end else begin
            if (!lk_drop) fail($sformatf("key %h should be dropped", d[47:0]));
            drops++;
          end
        end
      end
      if (sw_check && !sw_check_ok) checks_refused_by_queue++;
      if (sw_free) begin
        if (!key_of_ctx.exists(sw_free_ctx)) fail($sformatf("free of unused context %0d", sw_free_ctx));
        else begin
          ctx_of_key.delete(key_of_ctx[sw_free_ctx]);
          key_of_ctx.delete(sw_free_ctx);
        end
        if (!mark[sw_free_ctx]) fail("free without a mark");
        retires++;
      end
      if (dut.u_sweep.check && dut.u_sweep.cand_valid) begin
        if (dut.u_sweep.lookup_found) refused_lookup++;
        if (dut.u_sweep.cand_kind == 0 && dut.u_sweep.row_pending) refused_pending++;
        if (dut.u_sweep.cand_kind == 0 && dut.u_sweep.row_written) refused_written++;
      end
      if (dut.stash_push && dut.u_stash.entry_valid[dut.u_stash.tail[4:0]]) fail("stash push onto a live entry");
      if (dut.insert_valid && dut.u_insert_queue.entry_valid[dut.u_insert_queue.tail[4:0]]) fail("insert onto a live entry");
      if (cls_ready && last_ready) fail("cls_ready high in two cycles in a row");
      if (lk_valid && last_result_edge >= 0 && (edge_count - last_result_edge) % 2 != 0) fail("results at edges of both parities");
      if (dut.insert_valid && dut.iq_rotate) fail("learn and rotation at one edge");
      if (dut.iq_rotate && !dut.u_insert_queue.head_valid) fail("rotation of an invalid head");
      if (dut.u_reloc.decide && dut.u_reloc.state == 3 && !dut.iq_head_valid) probes_lost++;
      if (dut.u_reloc.probe_write) probe_writes++;
      if (dut.iq_rotate) rotations++;
      if (ev_learn_drop) learn_drop_events++;
      if (ev_move) moves++;
      if (ev_stash_put) stash_puts++;
      if (ev_parity_tbl) parity_events++;
    end
  end

  // TRACE
  bit trace = 0;
  reg [DEPTH-1:0] last_stash_valid = 0;

  always @(negedge clk) begin
    if (trace && rst_n) begin
      if (dut.u_reloc.commit && dut.u_reloc.action != 0)
        $display("%0t mover action %0d way %0d carry %h next %h", $time, dut.u_reloc.action, dut.u_reloc.action_way, dut.carry_key, dut.u_reloc.next_key);
      if (dut.u_sweep.check && dut.u_sweep.cand_valid)
        $display("%0t sweep check kind %0d slot %0d ctx %0d held %0d found %0d check %0d ok %0d mark %0d", $time, dut.u_sweep.cand_kind, dut.u_sweep.cand_slot, dut.u_sweep.cand_ctx, dut.u_sweep.still_held, dut.u_sweep.lookup_found, sw_check, sw_check_ok, mark[dut.u_sweep.cand_ctx]);
      if (sw_free)
        $display("%0t sweep frees %0d kind %0d slot %0d bank %0d row %0d", $time, sw_free_ctx, dut.u_sweep.cand_kind, dut.u_sweep.cand_slot, dut.u_sweep.cand_bank, dut.u_sweep.cand_row);
      if (dut.stash_valid != last_stash_valid) $display("%0t stash valid %b -> %b", $time, last_stash_valid, dut.stash_valid);
      last_stash_valid = dut.stash_valid;
      if (lk_valid)
        $display("%0t result drop %0d new %0d ctx %0d", $time, lk_drop, lk_new, lk_ctx);
      if (dut.stash_push || dut.stash_take || dut.iq_take || dut.stash_kill || dut.iq_kill || dut.carry_kill) begin
        $display("%0t push %0d take %0d iq take %0d kills %0d %0d %0d slot %0d", $time, dut.stash_push, dut.stash_take, dut.iq_take, dut.stash_kill, dut.iq_kill, dut.carry_kill, dut.kill_slot);
        $display("   stash head %0d tail %0d used %0d valid %b", dut.u_stash.head, dut.u_stash.tail, dut.u_stash.used, dut.stash_valid);
        for (int i = 0; i < DEPTH; i++) $write(" %h", dut.stash_key[i*48 +: 16]);
        $display("");
      end
      if (|(ft_men & ft_wen))
        $display("%0t write banks %b addr %h data %h", $time, ft_men & ft_wen, ft_addr, ft_din[63:0]);
    end
  end

  always @(posedge clk) begin
    if (trace && (dut.stash_kill || dut.iq_kill || dut.carry_kill || sw_free))
      $display("%0t posedge kill %0d %0d %0d free %0d ctx %0d check %0d ok %0d mark %0d", $time, dut.stash_kill, dut.iq_kill, dut.carry_kill, sw_free, sw_free_ctx, sw_check, sw_check_ok, mark[sw_check_ctx]);
  end

  // DESCRIPTOR DRIVER
  bit [49:0] to_send [$];

  always @(posedge clk) begin
    if (cls_valid && cls_ready) begin
      sent.push_back({cls_sop, cls_eop, cls_key});
      sent_edge.push_back(edge_count);
      void'(to_send.pop_front());
    end
  end

  always @(negedge clk) begin
    if (to_send.size() != 0) begin
      cls_valid <= 1'b1;
      {cls_sop, cls_eop, cls_key} <= to_send[0];
    end else begin
      cls_valid <= 1'b0;
    end
  end

  task automatic send(input [47:0] key, input bit sop = 1);
    to_send.push_back({sop, 1'b1, key});
  endtask

  task automatic drain(input int extra = 20);
    while (to_send.size() != 0 || sent.size() != 0) @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit = 20000);
    int n = 0;
    drain();
    while ((g_iq_used != 0 || dut.u_reloc.busy) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) fail($sformatf("mover did not settle: insert queue %0d, stash %0d, busy %0d, budget %0d", g_iq_used, g_stash_used, dut.u_reloc.busy, dut.u_reloc.budget));
  endtask

  // Test-side inputs of the unit change at the falling edge only.
  task automatic retire(input [47:0] key);
    @(negedge clk);
    if (ctx_of_key.exists(key)) mark[ctx_of_key[key]] = 1'b1;
  endtask

  task automatic wait_retired(input [47:0] key, input int limit = 12000);
    int n = 0;
    while (ctx_of_key.exists(key) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) fail($sformatf("key %h not retired", key));
  endtask

  // STRUCTURE CHECK
  // Every flow of the model is held exactly once, with its context, and nothing else is held.
  task automatic check_structure();
    int seen [bit [47:0]];
    bit [63:0] word;
    // at the falling edge a write still in the bank registers counts as held
    @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      if (ft_men[b] && ft_wen[b] && ft_din[b*64 + 57]) seen[ft_din[b*64 +: 48]] = seen.exists(ft_din[b*64 +: 48]) ? seen[ft_din[b*64 +: 48]] + 1 : 1;
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        case (b)
          0: word = g_bank[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
          1: word = g_bank[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
          2: word = g_bank[2].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
          default: word = g_bank[3].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
        endcase
        if (ft_men[b] && ft_wen[b] && ft_addr[b*8 +: 8] == r[7:0]) word = 64'd0;
        if (word[57]) begin
          if (^word[58:0]) fail("stored parity wrong");
          if (bucket(word[47:0], b / 2) != {b[0], r[7:0]}) fail($sformatf("key %h in the wrong bucket", word[47:0]));
          seen[word[47:0]] = seen.exists(word[47:0]) ? seen[word[47:0]] + 1 : 1;
          if (ctx_of_key.exists(word[47:0]) && ctx_of_key[word[47:0]] != word[56:48]) fail("table context wrong");
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (dut.stash_valid[i]) seen[dut.stash_key[i*48 +: 48]] = seen.exists(dut.stash_key[i*48 +: 48]) ? seen[dut.stash_key[i*48 +: 48]] + 1 : 1;
      if (dut.iq_valid[i]) seen[dut.iq_key[i*48 +: 48]] = seen.exists(dut.iq_key[i*48 +: 48]) ? seen[dut.iq_key[i*48 +: 48]] + 1 : 1;
    end
    if (dut.carry_valid) seen[dut.carry_key] = seen.exists(dut.carry_key) ? seen[dut.carry_key] + 1 : 1;
    foreach (seen[k]) begin
      if (!ctx_of_key.exists(k)) fail($sformatf("key %h held but not live", k));
      else if (seen[k] != 1) fail($sformatf("key %h held %0d times", k, seen[k]));
    end
    foreach (ctx_of_key[k]) if (!seen.exists(k)) fail($sformatf("live key %h not held", k));
    if (g_free_ctx + key_of_ctx.size() != 512) fail($sformatf("free count %0d with %0d live", g_free_ctx, key_of_ctx.size()));
    for (int c = 0; c < 512; c++) begin
      if (dut.u_free_map.free_map[c] == key_of_ctx.exists(c)) fail($sformatf("free map wrong at %0d", c));
    end
  endtask

  // A distinct null-space vector for every n > 0, never one of the two that make up the groups.
  function automatic bit [47:0] null_combo(input int n);
    bit [47:0] v = 48'd0;
    for (int j = 0; j < 12; j++) if (n[j]) v ^= null_both[2 + j];
    return v;
  endfunction

  // Sixteen keys whose buckets fall on four rows of each way, eight slots in all.
  function automatic bit [47:0] crowded(input bit [47:0] base, input int n);
    bit [47:0] k = base;
    if (n[0]) k ^= null_way0[0];
    if (n[1]) k ^= null_way0[1];
    if (n[2]) k ^= null_way1[0];
    if (n[3]) k ^= null_way1[1];
    return k;
  endfunction

  // TESTS
  string test_name;
  bit [47:0] keys [$];
  int move_base;
  int put_base;

  task automatic t_learn();
    // one new flow in every four slots, which the mover keeps up with at depth 8
    for (int i = 0; i < 200; i++) begin
      keys.push_back({$urandom, $urandom} & 48'hFFFF_FFFF_FFFF);
      send(keys[i]);
      send(keys[$urandom % (i + 1)]);
      send(keys[$urandom % (i + 1)]);
      if (i % 2 == 0) send(keys[$urandom % (i + 1)]);
      else send(48'h123456789ABC, 0);
    end
    send(48'h123456789ABC, 0);
    wait_idle();
    check_structure();
    if (hits < 400) fail("too few hits");
  endtask

  // Keys crowded on few buckets force evictions while all of them are looked up.
  task automatic t_moves();
    bit [47:0] base = 48'hA5A5_0000_1234;
    for (int i = 0; i < 7; i++) keys.push_back(crowded(base, i * 2 + 1));
    for (int i = 0; i < 7; i++) begin
      send(keys[i]);
      for (int n = 0; n < 40; n++) send(keys[$urandom % (i + 1)]);
    end
    for (int n = 0; n < 300; n++) send(keys[$urandom % 7]);
    wait_idle();
    check_structure();
    if (moves == 0) fail("no move happened");
  endtask

  // Three keys with both buckets equal: the third fails after 16 moves.
  task automatic t_stash();
    bit [47:0] base = 48'h0F0F_5555_0001;
    keys.push_back(base);
    keys.push_back(base ^ null_both[0]);
    keys.push_back(base ^ null_both[1]);
    send(keys[0]);
    send(keys[1]);
    wait_idle();
    move_base = moves;
    send(keys[2]);
    for (int n = 0; n < 60; n++) send(keys[n % 3]);
    wait_idle();
    if (moves - move_base != 16) fail($sformatf("%0d moves, expected 16", moves - move_base));
    if (stash_puts != 1) fail($sformatf("%0d stash puts, expected 1", stash_puts));
    if (g_stash_used != 1) fail("stash not holding the failed entry");
    check_structure();
    // an unrelated retirement starts retries that must fail, and the gauge holds meanwhile
    keys.push_back(48'h0F0F_AAAA_0002);
    send(keys[3]);
    wait_idle();
    retire(keys[3]);
    wait_retired(keys[3]);
    move_base = moves;
    for (int n = 0; n < 1500; n++) begin
      @(posedge clk);
      if (g_stash_used != 1) fail("stash gauge left 1 during failing retries");
    end
    if (moves == move_base) fail("no retry after a retirement");
    // retire one of the three, the stashed entry must return to the table
    retire(keys[0]);
    wait_retired(keys[0]);
    repeat (400) @(posedge clk);
    if (g_stash_used != 0) fail("stash retry did not place the entry");
    for (int n = 0; n < 20; n++) send(keys[1 + n % 2]);
    wait_idle();
    check_structure();
  endtask

  // Full stash and a waiting insert: a retry must run although the insert queue is not empty.
  task automatic t_full_stash();
    int group_of [bit [47:0]];
    bit [47:0] base;
    bit [47:0] head_key;
    int g = 0;
    while (g_stash_used != DEPTH && g < 4 * DEPTH) begin
      base = {16'hC000 + g[15:0], $urandom};
      for (int k = 0; k < 3 && g_stash_used != DEPTH; k++) begin
        keys.push_back(base ^ (k == 0 ? 48'd0 : null_both[k - 1]));
        group_of[keys[$]] = g;
        send(keys[$]);
        drain(150);
      end
      g++;
    end
    if (g_stash_used != DEPTH) fail($sformatf("stash holds %0d, expected %0d", g_stash_used, DEPTH));
    // a new flow on the buckets of a full group waits in the insert queue
    head_key = dut.u_stash.head_key;
    foreach (keys[i]) begin
      if (group_of[keys[i]] != group_of[head_key]) begin
        keys.push_back(keys[i] ^ null_both[0] ^ null_both[1]);
        break;
      end
    end
    send(keys[$]);
    for (int n = 0; n < 50; n++) send(keys[$]);
    drain(200);
    if (g_iq_used != 1) fail("new flow should wait in the insert queue");
    // free a slot in the buckets of the stash head
    foreach (keys[i]) begin
      if (group_of.exists(keys[i]) && group_of[keys[i]] == group_of[head_key] && keys[i] != head_key && ctx_of_key.exists(keys[i]) && !mark[ctx_of_key[keys[i]]]) begin
        retire(keys[i]);
        wait_retired(keys[i]);
        break;
      end
    end
    wait_idle(30000);
    if (g_iq_used != 0) fail("insert queue still blocked");
    // the retired flow would come back onto full buckets and wait, so only live flows are sent
    for (int n = 0; n < 100; n++) begin
      bit [47:0] k = keys[$urandom % keys.size()];
      if (ctx_of_key.exists(k)) send(k);
    end
    wait_idle();
    check_structure();
  endtask

  // Stash filled by failed insert paths, one group of three keys per bucket pair
  bit [47:0] group_stashed;
  bit [47:0] group_in_table;

  task automatic fill_stash_by_groups();
    bit [47:0] group [$][3];
    int in_stash;
    bit used_bucket [2][512];
    bit [47:0] base;
    foreach (used_bucket[w, b]) used_bucket[w][b] = 0;
    for (int g = 0; g < DEPTH; g++) begin
      // every group on buckets of its own in both ways
      do base = {16'hD000 + g[15:0], $urandom};
      while (used_bucket[0][bucket(base, 0)] || used_bucket[1][bucket(base, 1)]);
      used_bucket[0][bucket(base, 0)] = 1;
      used_bucket[1][bucket(base, 1)] = 1;
      group.push_back('{base, base ^ null_both[0], base ^ null_both[1]});
      for (int k = 0; k < 3; k++) begin
        keys.push_back(group[g][k]);
        send(group[g][k]);
      end
      // a full insert queue would drop the next group's new flows
      wait_idle();
    end
    repeat (4) @(posedge clk);
    if (g_stash_used != DEPTH) fail($sformatf("stash holds %0d, expected %0d", g_stash_used, DEPTH));
    if (stash_puts != DEPTH || moves != 16 * DEPTH) fail($sformatf("%0d stash puts and %0d moves after the fill", stash_puts, moves));
    if (dut.u_reloc.budget != 0) fail("retry budget not empty after the fill");
    check_structure();
    // the second group, behind the stash head, has one key stashed and two in table rows
    group_stashed = 48'd0;
    group_in_table = 48'd0;
    for (int k = 0; k < 3; k++) begin
      in_stash = 0;
      for (int i = 0; i < DEPTH; i++) if (dut.stash_valid[i] && dut.stash_key[i*48 +: 48] == group[1][k]) in_stash = 1;
      if (in_stash) group_stashed = group[1][k];
      else if (group_in_table == 48'd0) group_in_table = group[1][k];
    end
    if (group_stashed == 48'd0 || group_in_table == 48'd0) fail("second group not split between table and stash");
    if (dut.u_stash.head_key == group_stashed) fail("second group's entry at the stash head");
    move_base = moves;
    put_base = stash_puts;
  endtask

  // A new flow after the release must be inserted, so the insert queue empties.
  task automatic insert_after_release(input int stash_expected);
    int live = 0;
    keys.push_back({16'hBEEF, $urandom});
    send(keys[$]);
    for (int n = 0; n < 20; n++) send(keys[$]);
    wait_idle(30000);
    repeat (4) @(posedge clk);
    if (g_iq_used != 0) fail($sformatf("insert queue still holds %0d", g_iq_used));
    for (int i = 0; i < DEPTH; i++) live += dut.stash_valid[i];
    if (live != stash_expected) fail($sformatf("stash holds %0d live entries, expected %0d", live, stash_expected));
    check_structure();
  endtask

  // Full stash, then a table entry of the second group retired: that group's
  // stashed entry must be retried into the freed row.
  task automatic t_full_free_row();
    fill_stash_by_groups();
    retire(group_in_table);
    wait_retired(group_in_table);
    repeat (2000) @(posedge clk);
    if (moves == move_base) fail("no stash retry after a table row was freed");
    if (g_stash_used != DEPTH - 1) fail($sformatf("stash holds %0d after the release, expected %0d", g_stash_used, DEPTH - 1));
    insert_after_release(DEPTH - 1);
  endtask

  // Full stash, then the stashed entry of the second group retired: the hole
  // that it leaves behind the head must not keep the stash full for ever.
  task automatic t_full_stash_hole();
    fill_stash_by_groups();
    retire(group_stashed);
    wait_retired(group_stashed);
    insert_after_release(DEPTH - 1);
    if (moves == move_base) fail("the stash head never moved past the hole");
    if (stash_puts - put_base > DEPTH - 1) fail($sformatf("%0d failed retries to pass one hole", stash_puts - put_base));
  endtask

  // Full stash: new flows on full buckets rotate through the insert queue, a
  // new flow with a free bucket behind them is placed by the probe, and once
  // the queue is full a new flow and its continuation are dropped without a
  // lost slot. Retiring the waiting flows then removes probed heads.
  task automatic t_probe();
    bit [47:0] blocked [$];
    bit [47:0] free_key;
    bit taken [2][512];
    int slots_lost = 0;
    int writes_base;
    int free_base;
    int drop_base;
    longint round_start;
    longint longest = 0;
    fill_stash_by_groups();
    foreach (taken[w, b]) taken[w][b] = 0;
    foreach (keys[i]) begin
      taken[0][bucket(keys[i], 0)] = 1;
      taken[1][bucket(keys[i], 1)] = 1;
    end
    for (int i = 0; i < DEPTH - 1; i++) blocked.push_back(keys[3 * i] ^ null_combo(1 + i));
    do free_key = {16'hF7EE, $urandom};
    while (taken[0][bucket(free_key, 0)]);
    writes_base = probe_writes;
    foreach (blocked[i]) send(blocked[i]);
    send(free_key);
    drain(40);
    repeat (8 * 4 * DEPTH) @(posedge clk);
    if (probe_writes - writes_base != 1) fail($sformatf("%0d probe writes, expected 1", probe_writes - writes_base));
    if (rotations == 0) fail("no head rotated");
    if (g_iq_used != DEPTH - 1) fail($sformatf("insert queue holds %0d, expected %0d", g_iq_used, DEPTH - 1));
    if (g_stash_used != DEPTH) fail("stash no longer full");
    check_structure();
    // the queue fills, then the next new flow is dropped whole
    keys.push_back(keys[3] ^ null_combo(100));
    blocked.push_back(keys[$]);
    send(keys[$]);
    drain(4);
    if (g_iq_used != DEPTH) fail("insert queue not full");
    free_base = g_free_ctx;
    drop_base = learn_drops;
    do free_key = {16'hF7EF, $urandom};
    while (taken[0][bucket(free_key, 0)]);
    to_send.push_back({1'b1, 1'b0, free_key});
    to_send.push_back({1'b0, 1'b1, free_key});
    for (int n = 0; n < 6; n++) send(blocked[n]);
    while (to_send.size() != 0) begin
      @(posedge clk);
      if (cls_valid && !cls_ready && dut.frame[0]) slots_lost++;
    end
    drain(20);
    if (slots_lost != 0) fail("classifier stalled by a full insert queue");
    if (learn_drops - drop_base != 1) fail($sformatf("%0d learn drops, expected 1", learn_drops - drop_base));
    if (g_free_ctx != free_base) fail("a dropped new flow took a context");
    if (ctx_of_key.exists(free_key)) fail("dropped flow learned");
    check_structure();
    // retire the waiting flows while the probe runs
    writes_base = probes_lost;
    foreach (blocked[i]) retire(blocked[i]);
    foreach (blocked[i]) wait_retired(blocked[i]);
    wait_idle(30000);
    if (g_iq_used != 0) fail("insert queue not empty after the retirements");
    check_structure();
    // rounds of flows marked as they are learned, so that the sweep removes
    // insert-queue entries while the probe runs, at a new offset each round
    for (int round = 0; round < 8; round++) begin
      blocked.delete();
      for (int i = 0; i < DEPTH - 1; i++) blocked.push_back(keys[3 * i] ^ null_combo(128 + 32 * round + i));
      do free_key = {16'hF7F0 + round[15:0], $urandom};
      while (taken[0][bucket(free_key, 0)]);
      blocked.insert(round % DEPTH, free_key);
      foreach (blocked[i]) mark_at_learn[blocked[i]] = 1;
      repeat (round * 3 + 1) @(posedge clk);
      foreach (blocked[i]) send(blocked[i]);
      drain(4);
      // a rotating entry can step over the sweep's position, so a pass may miss it
      round_start = edge_count;
      foreach (blocked[i]) wait_retired(blocked[i], 10 * 4 * (1024 + 2 * DEPTH + 1));
      if (edge_count - round_start > longest) longest = edge_count - round_start;
      wait_idle(30000);
      check_structure();
    end
    $display("probe: %0d writes, %0d rotations, %0d probed heads removed by the sweep, longest round %0d cycles", probe_writes, rotations, probes_lost, longest);
    if (probes_lost == 0) fail("the sweep never removed a probed head");
  endtask

  // Releases: refused while the queue side holds, then done.
  task automatic t_release();
    for (int i = 0; i < 20; i++) begin
      keys.push_back({16'h7000, $urandom});
      send(keys[i]);
    end
    wait_idle();
    @(negedge clk);
    hold = 1'b1;
    retire(keys[3]);
    repeat (10000) @(posedge clk);
    if (!ctx_of_key.exists(keys[3])) fail("released while held");
    if (checks_refused_by_queue == 0) fail("sweep never asked");
    @(negedge clk);
    hold = 1'b0;
    // within one sweep pass of 4 x (1024 + 2 x depth + 1) cycles
    wait_retired(keys[3], 4 * (1024 + 2 * DEPTH + 1) + 16);
    send(keys[3]);
    wait_idle();
    if (!ctx_of_key.exists(keys[3])) fail("retired flow not learned again");
    check_structure();
  endtask

  // A marked flow looked up at random gaps: no release while a lookup of it is in flight.
  task automatic t_inflight();
    for (int i = 0; i < 8; i++) begin
      keys.push_back({16'h3300 + i[15:0], $urandom});
      send(keys[i]);
    end
    wait_idle();
    for (int round = 0; round < 60; round++) begin
      for (int i = 0; i < 8; i++) if (ctx_of_key.exists(keys[i])) retire(keys[i]);
      for (int n = 0; n < 400; n++) begin
        send(keys[$urandom % 8]);
        repeat ($urandom % 7) @(posedge clk);
      end
    end
    wait_idle();
    check_structure();
    if (refused_lookup == 0) fail("no release met a lookup in flight");
  endtask

  // Moves, retirements and lookups at once, for the mover's prefetched victim.
  task automatic t_churn();
    bit [47:0] pool [$];
    for (int i = 0; i < 16; i++) pool.push_back(crowded(48'h5A5A_0000_0000, i));
    for (int i = 0; i < 16; i++) pool.push_back(crowded(48'h5A5A_0000_0000 ^ null_both[0], i));
    for (int i = 0; i < 40; i++) pool.push_back({16'h2200, $urandom});
    for (int n = 0; n < 12000; n++) begin
      bit [47:0] k = pool[$urandom % pool.size()];
      send(k);
      if ($urandom % 8 == 0) begin
        bit [47:0] r = pool[$urandom % pool.size()];
        @(negedge clk);
        if (ctx_of_key.exists(r)) mark[ctx_of_key[r]] = 1'b1;
      end
      if ($urandom % 4 == 0) repeat ($urandom % 5) @(posedge clk);
    end
    // the crowded pool can exceed table and stash, so retire flows until every descriptor is through
    while (to_send.size() != 0 || sent.size() != 0) begin
      repeat (500) @(posedge clk);
      @(negedge clk);
      foreach (key_of_ctx[c]) if ($urandom % 4 == 0) mark[c] = 1'b1;
    end
    drain(100);
    check_structure();
    @(negedge clk);
    foreach (key_of_ctx[c]) mark[c] = 1'b1;
    wait_idle(40000);
    repeat (2 * 4400) @(posedge clk);
    check_structure();
    if (key_of_ctx.size() != 0 || !tbl_empty) fail("table not empty after retiring every flow");
    $display("churn: refused for a pending mover read %0d, for a written row %0d", refused_pending, refused_written);
    if (refused_pending == 0) fail("no release met a pending mover read");
  endtask

  // A corrupted entry is treated as absent and counted.
  task automatic t_parity();
    int b;
    int r;
    keys.push_back(48'h1111_2222_3333);
    send(keys[0]);
    wait_idle();
    b = {1'b0, bucket(keys[0], 0) >> 8};
    r = bucket(keys[0], 0) & 8'hFF;
    if (b == 0) g_bank[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r][5] ^= 1'b1;
    else g_bank[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r][5] ^= 1'b1;
    ctx_of_key.delete(keys[0]);
    send(keys[0], 0);
    drain();
    if (parity_events == 0) fail("parity error not counted");
  endtask

  // New flows of two packets of two cells each, at the full slot rate, must not lower cls_ready.
  task automatic t_storm();
    longint start;
    int learn_base;
    int drop_base;
    int slots_lost = 0;
    int accepted = 0;
    for (int i = 0; i < 240; i++) begin
      keys.push_back({16'h5100, $urandom});
      for (int p = 0; p < 2; p++) begin
        to_send.push_back({1'b1, 1'b0, keys[i]});
        to_send.push_back({1'b0, 1'b1, keys[i]});
      end
    end
    @(posedge clk);
    start = edge_count;
    while (to_send.size() != 0) begin
      @(posedge clk);
      if (cls_valid && cls_ready) accepted++;
      if (cls_valid && !cls_ready && dut.frame[0]) slots_lost++;
    end
    $display("storm: %0d descriptors in %0d cycles, %0d slots without ready", accepted, edge_count - start, slots_lost);
    wait_idle();
    check_structure();
    if (slots_lost != 0) fail("classifier stalled by learning");
    // single-cell new flows at full rate exceed the mover's rate, so the
    // insert queue fills and the excess is dropped without a lost slot
    learn_base = learns;
    drop_base = learn_drops;
    for (int i = 0; i < 100; i++) send({16'h5200, $urandom});
    start = edge_count;
    while (to_send.size() != 0) begin
      @(posedge clk);
      if (cls_valid && !cls_ready && dut.frame[0]) slots_lost++;
    end
    drain(0);
    $display("storm: 100 single-cell new flows in %0d cycles, %0d learned, %0d dropped", edge_count - start, learns - learn_base, learn_drops - drop_base);
    if (slots_lost != 0) fail("classifier stalled by a full insert queue");
    if (learns - learn_base + learn_drops - drop_base != 100) fail("new flows neither learned nor dropped");
    if (learn_drops == drop_base) fail("insert queue never full");
    wait_idle();
    check_structure();
  endtask

  // Reset in mid-traffic clears every flow, and the unit learns again after its initialization.
  task automatic t_reset();
    for (int i = 0; i < 64; i++) begin
      keys.push_back({16'h7777, $urandom});
      send(keys[i]);
    end
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    to_send.delete();
    repeat (4) @(negedge clk);
    if (cls_ready || lk_valid || ft_men != 0) fail("outputs active in reset");
    sent.delete();
    sent_edge.delete();
    ctx_of_key.delete();
    key_of_ctx.delete();
    mark = 512'd0;
    rst_n = 1'b1;
    while (!table_init_done) @(posedge clk);
    repeat (4) @(posedge clk);
    if (!tbl_empty) fail("table not empty after reset");
    check_structure();
    for (int i = 0; i < 64; i++) send(keys[i]);
    for (int i = 0; i < 64; i++) send(keys[i]);
    wait_idle();
    check_structure();
  endtask

  initial begin
    int cycles;
    void'($value$plusargs("seed0=%h", seed0));
    void'($value$plusargs("seed1=%h", seed1));
    if (!$value$plusargs("test=%s", test_name)) test_name = "learn";
    trace = $test$plusargs("trace");
    build_null(2);
    build_null(1);
    build_null(3);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (!table_init_done) begin
      @(posedge clk);
      cycles++;
    end
    $display("table init took %0d cycles", cycles);
    repeat (4) @(posedge clk);
    if (!tbl_empty) fail("table not empty after init");
    case (test_name)
      "learn": t_learn();
      "moves": t_moves();
      "stash": t_stash();
      "full_stash": t_full_stash();
      "full_free_row": t_full_free_row();
      "full_stash_hole": t_full_stash_hole();
      "release": t_release();
      "inflight": t_inflight();
      "churn": t_churn();
      "parity": t_parity();
      "reset": t_reset();
      "storm": t_storm();
      "probe": t_probe();
      default: fail("unknown test");
    endcase
    $display("%s: lookups %0d hits %0d learns %0d drops %0d moves %0d stash puts %0d retires %0d parity %0d refused(lookup) %0d",
             test_name, lookups, hits, learns, drops, moves, stash_puts, retires, parity_events, refused_lookup);
    if (learn_drop_events != learn_drops) fail($sformatf("%0d learn drop events for %0d learn drops", learn_drop_events, learn_drops));
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
