// Unit testbench of the queue unit with the kit memory models and a small reference model.
`timescale 1ns/1ps
module tb_queue;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  // STIMULUS
  reg         lk_valid = 1'b0;
  reg         lk_drop = 1'b0;
  reg  [8:0]  lk_ctx = 9'd0;
  reg         lk_sop = 1'b0;
  reg         lk_eop = 1'b0;
  reg         sw_check = 1'b0;
  reg  [8:0]  sw_check_ctx = 9'd0;
  reg         sw_free = 1'b0;
  reg  [8:0]  sw_free_ctx = 9'd0;
  reg  [12:0] cfg_queue_limit = 13'd1024;
  reg         sch_deq_valid = 1'b0;
  reg  [8:0]  sch_deq_ctx = 9'd0;

  wire         sw_check_ok;
  wire [511:0] retire_map = dut.u_retire_map.marks;
  wire         queue_init_done;
  wire         bw_valid;
  wire [11:0]  bw_cell;
  wire         bw_drop;
  wire         sch_deq_ready;
  wire         sch_cell_valid;
  wire [11:0]  sch_cell;
  wire         sch_cell_eop;
  wire         sch_cell_err;
  wire         sch_evt_valid;
  wire [8:0]   sch_evt_ctx;
  wire         sch_evt_nonempty;
  wire         ev_enq;
  wire         ev_drop_q;
  wire         ev_deq;
  wire         ev_deq_empty;
  wire         ev_err_pkt;
  wire         ev_parity_q;
  wire         ev_framing;
  wire [12:0]  g_free_cells;
  wire [9:0]   g_open_packets;

  wire         hd_a_men, hd_a_wen, hd_a_ren, hd_b_men, hd_b_wen, hd_b_ren;
  wire [8:0]   hd_a_addr, hd_b_addr;
  wire [31:0]  hd_a_din, hd_a_bm, hd_a_dout, hd_b_din, hd_b_bm, hd_b_dout;
  wire         tl_a_men, tl_a_wen, tl_a_ren, tl_b_men, tl_b_wen, tl_b_ren;
  wire [8:0]   tl_a_addr, tl_b_addr;
  wire [31:0]  tl_a_din, tl_a_bm, tl_a_dout, tl_b_din, tl_b_bm, tl_b_dout;
  wire [7:0]   ln_a_men, ln_a_wen, ln_a_ren, ln_b_men, ln_b_wen, ln_b_ren;
  wire [71:0]  ln_a_addr, ln_b_addr;
  wire [127:0] ln_a_din, ln_a_bm, ln_a_dout, ln_b_din, ln_b_bm, ln_b_dout;

  fqm_queue dut (
    .clk (clk), .rst_n (rst_n),
    .lk_valid (lk_valid), .lk_drop (lk_drop), .lk_new (1'b0), .lk_ctx (lk_ctx), .lk_sop (lk_sop), .lk_eop (lk_eop),
    .sw_check (sw_check), .sw_check_ctx (sw_check_ctx), .sw_check_ok (sw_check_ok),
    .sw_free (sw_free), .sw_free_ctx (sw_free_ctx), .age_restart (1'b0), .age_restart_ctx (9'd0), .sweep_pass (1'b0),
    .queue_init_done (queue_init_done), .cfg_queue_limit (cfg_queue_limit),
    .bw_valid (bw_valid), .bw_cell (bw_cell), .bw_drop (bw_drop),
    .sch_deq_valid (sch_deq_valid), .sch_deq_ready (sch_deq_ready), .sch_deq_ctx (sch_deq_ctx),
    .sch_cell_valid (sch_cell_valid), .sch_cell (sch_cell), .sch_cell_eop (sch_cell_eop), .sch_cell_err (sch_cell_err),
    .sch_evt_valid (sch_evt_valid), .sch_evt_ctx (sch_evt_ctx), .sch_evt_nonempty (sch_evt_nonempty),
    .ev_enq (ev_enq), .ev_drop_q (ev_drop_q), .ev_deq (ev_deq), .ev_deq_empty (ev_deq_empty),
    .ev_err_pkt (ev_err_pkt), .ev_parity_q (ev_parity_q), .ev_framing (ev_framing),
    .g_free_cells (g_free_cells), .g_open_packets (g_open_packets),
    .hd_a_men (hd_a_men), .hd_a_wen (hd_a_wen), .hd_a_ren (hd_a_ren), .hd_a_addr (hd_a_addr),
    .hd_a_din (hd_a_din), .hd_a_bm (hd_a_bm), .hd_a_dout (hd_a_dout),
    .hd_b_men (hd_b_men), .hd_b_wen (hd_b_wen), .hd_b_ren (hd_b_ren), .hd_b_addr (hd_b_addr),
    .hd_b_din (hd_b_din), .hd_b_bm (hd_b_bm), .hd_b_dout (hd_b_dout),
    .tl_a_men (tl_a_men), .tl_a_wen (tl_a_wen), .tl_a_ren (tl_a_ren), .tl_a_addr (tl_a_addr),
    .tl_a_din (tl_a_din), .tl_a_bm (tl_a_bm), .tl_a_dout (tl_a_dout),
    .tl_b_men (tl_b_men), .tl_b_wen (tl_b_wen), .tl_b_ren (tl_b_ren), .tl_b_addr (tl_b_addr),
    .tl_b_din (tl_b_din), .tl_b_bm (tl_b_bm), .tl_b_dout (tl_b_dout),
    .ln_a_men (ln_a_men), .ln_a_wen (ln_a_wen), .ln_a_ren (ln_a_ren), .ln_a_addr (ln_a_addr),
    .ln_a_din (ln_a_din), .ln_a_bm (ln_a_bm), .ln_a_dout (ln_a_dout),
    .ln_b_men (ln_b_men), .ln_b_wen (ln_b_wen), .ln_b_ren (ln_b_ren), .ln_b_addr (ln_b_addr),
    .ln_b_din (ln_b_din), .ln_b_bm (ln_b_bm), .ln_b_dout (ln_b_dout)
  );

  // MEMORIES
  fqm_sram_2p512x32 u_head (
    .clk (clk),
    .a_men (hd_a_men), .a_wen (hd_a_wen), .a_ren (hd_a_ren), .a_addr (hd_a_addr), .a_din (hd_a_din), .a_bm (hd_a_bm), .a_dout (hd_a_dout),
    .b_men (hd_b_men), .b_wen (hd_b_wen), .b_ren (hd_b_ren), .b_addr (hd_b_addr), .b_din (hd_b_din), .b_bm (hd_b_bm), .b_dout (hd_b_dout),
    .bist_en (1'b0), .bist_a_men (1'b0), .bist_a_wen (1'b0), .bist_a_ren (1'b0), .bist_a_addr (9'd0), .bist_a_din (32'd0),
    .bist_b_men (1'b0), .bist_b_wen (1'b0), .bist_b_ren (1'b0), .bist_b_addr (9'd0), .bist_b_din (32'd0), .bist_bm (32'd0)
  );

  fqm_sram_2p512x32 u_tail (
    .clk (clk),
    .a_men (tl_a_men), .a_wen (tl_a_wen), .a_ren (tl_a_ren), .a_addr (tl_a_addr), .a_din (tl_a_din), .a_bm (tl_a_bm), .a_dout (tl_a_dout),
    .b_men (tl_b_men), .b_wen (tl_b_wen), .b_ren (tl_b_ren), .b_addr (tl_b_addr), .b_din (tl_b_din), .b_bm (tl_b_bm), .b_dout (tl_b_dout),
    .bist_en (1'b0), .bist_a_men (1'b0), .bist_a_wen (1'b0), .bist_a_ren (1'b0), .bist_a_addr (9'd0), .bist_a_din (32'd0),
    .bist_b_men (1'b0), .bist_b_wen (1'b0), .bist_b_ren (1'b0), .bist_b_addr (9'd0), .bist_b_din (32'd0), .bist_bm (32'd0)
  );

  genvar gb;
  generate
    for (gb = 0; gb < 8; gb = gb + 1) begin : g_link
      fqm_sram_2p512x16 u_link (
        .clk (clk),
        .a_men (ln_a_men[gb]), .a_wen (ln_a_wen[gb]), .a_ren (ln_a_ren[gb]), .a_addr (ln_a_addr[gb*9 +: 9]),
        .a_din (ln_a_din[gb*16 +: 16]), .a_bm (ln_a_bm[gb*16 +: 16]), .a_dout (ln_a_dout[gb*16 +: 16]),
        .b_men (ln_b_men[gb]), .b_wen (ln_b_wen[gb]), .b_ren (ln_b_ren[gb]), .b_addr (ln_b_addr[gb*9 +: 9]),
        .b_din (ln_b_din[gb*16 +: 16]), .b_bm (ln_b_bm[gb*16 +: 16]), .b_dout (ln_b_dout[gb*16 +: 16]),
        .bist_en (1'b0), .bist_a_men (1'b0), .bist_a_wen (1'b0), .bist_a_ren (1'b0), .bist_a_addr (9'd0), .bist_a_din (16'd0),
        .bist_b_men (1'b0), .bist_b_wen (1'b0), .bist_b_ren (1'b0), .bist_b_addr (9'd0), .bist_b_din (16'd0), .bist_bm (16'd0)
      );
    end
  endgenerate

  // MEMORY PORT RULES
  // Two writes of one word in one cycle are undefined in the macros.
  integer errors = 0;
  integer bank;
  always @(posedge clk) begin
    if (hd_a_men && hd_a_wen && hd_b_men && hd_b_wen && (hd_a_addr == hd_b_addr)) begin
      $error("head row %0d written on both ports", hd_a_addr);
      errors = errors + 1;
    end
    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (ln_a_men[bank] && ln_a_wen[bank] && ln_b_men[bank] && ln_b_wen[bank]
          && (ln_a_addr[bank*9 +: 9] == ln_b_addr[bank*9 +: 9])) begin
        $error("link word %0d written on both ports", bank * 512 + ln_a_addr[bank*9 +: 9]);
        errors = errors + 1;
      end
    end
  end

  int          cyc = 0;

  task automatic fail(input string text);
    $error("cycle %0d: %s", cyc, text);
    errors = errors + 1;
  endtask

  // PORT SCHEDULE
  // Each side keeps its reads and writes in different cycles of its slot, so
  // the port muxes never drop a read, and the refill never meets a link write.
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.cm_head_write && dut.read_a) fail("head port A read and write requested together");
      if (dut.cm_valid && dut.read_a) fail("tail port A read and write requested together");
      if (dut.head_write && dut.accept) fail("head port B read and write requested together");
      if (dut.dq_commit && dut.link_read_next) fail("link port B read and push requested together");
      if (dut.cm_link_write && dut.chase_next) fail("link port A refill and link write requested together");
      if (dut.u_events.held_valid && (dut.u_events.first_q || dut.u_events.second_q)) fail("event backlog overflow");
      if (dut.cm_pop && dut.u_free_list.count == 3'd0 && !dut.u_free_list.chase2 && !dut.dq_commit)
        fail("pop from an empty free-list cache");
      if (dut.dq_commit && dut.u_free_list.count == 3'd0 && (dut.u_free_list.chase1 || dut.u_free_list.chase0))
        fail("push while the free-list top is still being read");
    end
  end

  // REFERENCE MODEL
  // Commits are ordered by edge: an enqueue commits 4 edges after its lk_ cycle,
  // a dequeue 4 edges after the cycle of its request, and at one edge the
  // dequeue goes first.
  int          mq [512][$];
  bit          m_open [512];
  bit          m_discard [512];
  bit          m_mark [512];
  int          m_reserved;
  int          m_free [$];
  int          e_edge [$];
  int          e_info [$];
  int          d_edge [$];
  int          d_ctx [$];
  int          evt_expect [$];
  int          clear_pending = -1;
  int          late_ctx = -1;
  bit          late_mark;
  int          d_mark_ctx;
  bit          d_mark;
  int          stat_enq = 0, stat_drop = 0, stat_deq = 0, stat_empty = 0, stat_err = 0, stat_framing = 0;
  int          stat_checks = 0, stat_frees = 0, stat_refused = 0, stat_resets = 0;

  // Enqueue rule of one descriptor, in the model's order.
  task automatic model_enqueue(input int info, output bit exp_queue, output int exp_cell,
                               output bit exp_err, output bit exp_framing);
    int  ctx;
    bit  sop, eop, drop;
    int  len, word;
    bit  queue;
    ctx = info & 511;
    sop = info[9];
    eop = info[10];
    drop = info[11];
    exp_queue = 1'b0;
    exp_cell = 0;
    exp_err = 1'b0;
    exp_framing = 1'b0;
    if (drop) begin
      return;
    end
    len = mq[ctx].size();
    queue = 1'b0;
    if (!m_open[ctx]) begin
      if (sop && eop) begin
        queue = (m_free.size() >= m_reserved + 1) && (len + 1 <= cfg_queue_limit);
      end else if (sop) begin
        queue = (m_free.size() >= m_reserved + 2) && (len + 2 <= cfg_queue_limit);
        if (queue) begin
          m_open[ctx] = 1'b1;
          m_reserved = m_reserved + 1;
        end
      end
    end else begin
      exp_framing = sop;
      if (eop) begin
        queue = 1'b1;
        exp_err = m_discard[ctx];
        m_open[ctx] = 1'b0;
        m_discard[ctx] = 1'b0;
        m_reserved = m_reserved - 1;
      end else if (!m_discard[ctx]) begin
        queue = (m_free.size() >= m_reserved + 2) && (len + 2 <= cfg_queue_limit);
        if (!queue) begin
          m_discard[ctx] = 1'b1;
        end
      end
    end
    if (queue) begin
      exp_cell = m_free.pop_front();
      word = exp_cell | (int'(eop) << 12) | (int'(exp_err) << 13);
      if (mq[ctx].size() == 0) begin
        evt_expect.push_back(ctx | 512);
      end
      mq[ctx].push_back(word);
    end
    exp_queue = queue;
    m_mark[ctx] = (mq[ctx].size() == 0) && !m_open[ctx];
  endtask

  // Context named by a descriptor between its lk_ cycle and its commit.
  function automatic bit model_busy(input int ctx);
    int i;
    for (i = 0; i < e_edge.size(); i = i + 1) begin
      if (!e_info[i][11] && ((e_info[i] & 511) == ctx) && (e_edge[i] > cyc)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CHECKS AFTER EVERY EDGE
  always @(negedge clk) begin
    if (rst_n && queue_init_done) begin
      bit  d_here, e_here, exp_queue, exp_err, exp_framing, d_nonempty;
      int  exp_cell, word, ctx;
      d_here = 1'b0;
      e_here = 1'b0;
      d_nonempty = 1'b0;
      word = 0;
      exp_queue = 1'b0;
      exp_err = 1'b0;
      exp_framing = 1'b0;
      exp_cell = 0;

      // dequeue first
      if (d_edge.size() != 0 && d_edge[0] == cyc) begin
        d_here = 1'b1;
        ctx = d_ctx[0];
        void'(d_edge.pop_front());
        void'(d_ctx.pop_front());
        if (mq[ctx].size() != 0) begin
          d_nonempty = 1'b1;
          word = mq[ctx].pop_front();
          m_free.push_front(word & 4095);
          if (mq[ctx].size() == 0) begin
            evt_expect.push_back(ctx);
          end
        end
        d_mark_ctx = ctx;
        d_mark = (mq[ctx].size() == 0) && !m_open[ctx];
      end
      if (d_here != (sch_cell_valid | ev_deq_empty)) begin
        fail($sformatf("dequeue response present %0d expected %0d", sch_cell_valid | ev_deq_empty, d_here));
      end
      if (sch_cell_valid != d_nonempty) begin
        fail($sformatf("sch_cell_valid %0d expected %0d", sch_cell_valid, d_nonempty));
      end else if (d_nonempty) begin
        if (sch_cell != (word & 4095) || sch_cell_eop != word[12] || sch_cell_err != word[13]) begin
          fail($sformatf("sch_cell %0d eop %0d err %0d expected %0d %0d %0d", sch_cell, sch_cell_eop,
                         sch_cell_err, word & 4095, word[12], word[13]));
        end
      end
      if (ev_deq != d_nonempty || ev_deq_empty != (d_here && !d_nonempty)) begin
        fail("dequeue counter events");
      end
      if (d_nonempty) stat_deq++;
      if (d_here && !d_nonempty) stat_empty++;

      // A dequeue mark that meets an enqueue of another context is written one
      // edge later.
      if (late_ctx >= 0) begin
        m_mark[late_ctx] = late_mark;
        late_ctx = -1;
      end
      if (d_here) begin
        if (e_edge.size() != 0 && e_edge[0] == cyc && !e_info[0][11] && (e_info[0] & 511) != d_mark_ctx) begin
          late_ctx = d_mark_ctx;
          late_mark = d_mark;
        end else begin
          m_mark[d_mark_ctx] = d_mark;
        end
      end

      // then the enqueue
      if (e_edge.size() != 0 && e_edge[0] == cyc) begin
        e_here = 1'b1;
        model_enqueue(e_info[0], exp_queue, exp_cell, exp_err, exp_framing);
        if (bw_drop != !exp_queue || (exp_queue && bw_cell != exp_cell)) begin
          fail($sformatf("bw cell %0d drop %0d expected %0d %0d (ctx %0d info %h)", bw_cell, bw_drop,
                         exp_cell, !exp_queue, e_info[0] & 511, e_info[0]));
        end
        if (!e_info[0][11]) begin
          if (ev_enq != exp_queue || ev_drop_q != !exp_queue) fail("enqueue counter events");
          if (exp_queue) stat_enq++; else stat_drop++;
        end else if (ev_enq || ev_drop_q) begin
          fail("counter event for a table drop");
        end
        if (ev_err_pkt != (exp_queue && exp_err)) fail("error packet event");
        if (ev_framing != exp_framing) fail("framing event");
        if (exp_err && exp_queue) stat_err++;
        if (exp_framing) stat_framing++;
        void'(e_edge.pop_front());
        void'(e_info.pop_front());
      end
      if (bw_valid != e_here) begin
        fail($sformatf("bw_valid %0d expected %0d", bw_valid, e_here));
      end
      if (!e_here && (ev_enq || ev_drop_q || ev_err_pkt || ev_framing)) begin
        fail("enqueue event without a commit");
      end

      // sweep clear applied after both
      if (clear_pending >= 0) begin
        m_mark[clear_pending] = 1'b0;
        clear_pending = -1;
      end

      // state
      if (g_free_cells != m_free.size()) fail($sformatf("free cells %0d expected %0d", g_free_cells, m_free.size()));
      if (g_open_packets != m_reserved) fail($sformatf("open packets %0d expected %0d", g_open_packets, m_reserved));
      for (int c = 0; c < 512; c = c + 1) begin
        if (retire_map[c] != m_mark[c]) begin
          fail($sformatf("retire mark of context %0d is %0d, expected %0d", c, retire_map[c], m_mark[c]));
        end
      end
      if (ev_parity_q && !expect_parity) fail("parity event");

      // events in commit order
      if (sch_evt_valid) begin
        if (evt_expect.size() == 0) begin
          fail("unexpected queue event");
        end else begin
          int exp_evt;
          exp_evt = evt_expect.pop_front();
          if (sch_evt_ctx != (exp_evt & 511) || sch_evt_nonempty != exp_evt[9]) begin
            fail($sformatf("event ctx %0d nonempty %0d expected %0d %0d", sch_evt_ctx, sch_evt_nonempty,
                           exp_evt & 511, exp_evt[9]));
          end
        end
      end
    end
  end

  // DRIVERS
  int          e_phase = 0;
  int          last_lk = -10;

  // Drive in the cycle after the negedge check; the lk_ word is sampled at the
  // next edge.
  task automatic put_desc(input int ctx, input bit sop, input bit eop, input bit drop);
    while ((cyc % 2) != e_phase || cyc - last_lk < 2) begin
      @(negedge clk);
    end
    #0.5;
    lk_valid = 1'b1;
    lk_ctx = ctx[8:0];
    lk_sop = sop;
    lk_eop = eop;
    lk_drop = drop;
    last_lk = cyc;
    e_edge.push_back(cyc + 4);
    e_info.push_back((ctx & 511) | (int'(sop) << 9) | (int'(eop) << 10) | (int'(drop) << 11));
  endtask

  task automatic put_deq(input int ctx);
    forever begin
      if (sch_deq_ready && !sch_deq_valid) break;
      @(negedge clk);
    end
    #0.5;
    sch_deq_valid = 1'b1;
    sch_deq_ctx = ctx[8:0];
    d_edge.push_back(cyc + 4);
    d_ctx.push_back(ctx);
  endtask

  // Inputs drop at the next edge unless driven again.
  always @(posedge clk) begin
    cyc <= cyc + 1;
    #0.25;
    lk_valid = 1'b0;
    sch_deq_valid = 1'b0;
    sw_check = 1'b0;
    sw_free = 1'b0;
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Ask whether a context may be retired, as the sweep does, and free it if so.
  task automatic sweep_check(input int ctx, input bit do_free);
    bit expect_ok;
    @(negedge clk);
    #1;
    sw_check = 1'b1;
    sw_check_ctx = ctx[8:0];
    #0.5;
    expect_ok = m_mark[ctx] && !model_busy(ctx);
    stat_checks++;
    if (sw_check_ok != expect_ok) begin
      fail($sformatf("sw_check_ok for context %0d is %0d, expected %0d", ctx, sw_check_ok, expect_ok));
    end
    if (sw_check_ok && do_free) begin
      sw_free = 1'b1;
      sw_free_ctx = ctx[8:0];
      clear_pending = ctx;
      stat_frees++;
    end
    if (!sw_check_ok) stat_refused++;
  endtask

  // Wait until everything in flight has committed and the events are out.
  task automatic drain();
    while (e_edge.size() != 0 || d_edge.size() != 0) @(negedge clk);
    idle(4);
    if (evt_expect.size() != 0) fail($sformatf("%0d events missing", evt_expect.size()));
  endtask

  task automatic empty_all();
    for (int c = 0; c < 512; c = c + 1) begin
      while (mq[c].size() != 0) begin
        put_deq(c);
        @(negedge clk);
      end
    end
    drain();
  endtask

  // DIRECTED CASES
  task automatic case_fifo_order();
    for (int i = 0; i < 6; i = i + 1) put_desc(3, 1, 1, 0);
    for (int i = 0; i < 7; i = i + 1) put_deq(3);
    drain();
  endtask

  // Back-to-back dequeues of one context, with enqueues interleaved.
  task automatic case_back_to_back();
    for (int i = 0; i < 4; i = i + 1) put_desc(5, 1, 1, 0);
    idle(10);
    fork
      begin
        for (int i = 0; i < 8; i = i + 1) put_deq(5);
      end
      begin
        for (int i = 0; i < 4; i = i + 1) put_desc(5, 1, 1, 0);
      end
    join
    drain();
    empty_all();
  endtask

  // One-cell queue met by an enqueue and a dequeue at every offset, so that
  // the link write of the enqueue and the push of the dequeue meet on one word.
  task automatic case_one_cell_offsets();
    for (int offset = -8; offset <= 8; offset = offset + 1) begin
      put_desc(7, 1, 1, 0);
      drain();
      fork
        begin
          if (offset > 0) idle(offset);
          put_desc(7, 1, 1, 0);
        end
        begin
          if (offset < 0) idle(-offset);
          put_deq(7);
        end
      join
      put_deq(7);
      put_deq(7);
      drain();
      sweep_check(7, 0);
    end
  endtask

  // Sweep refused while a descriptor for the context is in flight.
  task automatic case_sweep_in_flight();
    put_desc(9, 1, 1, 0);
    put_deq(9);
    drain();
    for (int offset = 0; offset < 6; offset = offset + 1) begin
      fork
        put_desc(9, 1, 1, 0);
        begin
          idle(offset);
          sweep_check(9, 0);
        end
      join
      drain();
      put_deq(9);
      drain();
    end
    sweep_check(9, 1);
    drain();
  endtask

  // Packet left open while its queue drains is never marked.
  task automatic case_open_packet();
    put_desc(11, 1, 0, 0);
    put_deq(11);
    drain();
    sweep_check(11, 1);
    put_desc(11, 0, 0, 0);
    put_deq(11);
    drain();
    sweep_check(11, 1);
    put_desc(11, 0, 1, 0);
    put_deq(11);
    drain();
    sweep_check(11, 1);
    drain();
  endtask

  // Queue limit and running out of cells: whole packets are refused at their
  // start, and a cut packet ends with the error flag.
  task automatic case_limits();
    cfg_queue_limit = 13'd5;
    for (int i = 0; i < 3; i = i + 1) begin
      put_desc(13, 1, 0, 0);
      put_desc(13, 0, 0, 0);
      put_desc(13, 0, 0, 0);
      put_desc(13, 1, 0, 0);
      put_desc(13, 0, 1, 0);
    end
    put_desc(13, 0, 1, 0);
    drain();
    empty_all();
    cfg_queue_limit = 13'd4096;
    for (int i = 0; i < 4200; i = i + 1) begin
      put_desc(20 + (i % 3), (i % 4) == 0, (i % 4) == 3, 0);
    end
    put_desc(20, 0, 1, 0);
    put_desc(21, 0, 1, 0);
    put_desc(22, 0, 1, 0);
    drain();
    empty_all();
    cfg_queue_limit = 13'd1024;
  endtask

  // A flipped bit in a stored tail word is reported once as a parity error.
  // Bit 0 of the tail cell of an empty context is not used, so the queue
  // goes on as the model says.
  bit          expect_parity = 1'b0;
  int          parity_seen = 0;

  always @(negedge clk) begin
    if (ev_parity_q) parity_seen = parity_seen + 1;
  end

  // Flip one parity bit of a stored word whose other bits the unit uses, so
  // that only the parity event changes.
  task automatic flip_link(input int cell_index, input int bit_index);
    int row;
    row = cell_index & 511;
    case (cell_index >> 9)
      0: g_link[0].u_link.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row][bit_index] ^= 1'b1;
      1: g_link[1].u_link.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row][bit_index] ^= 1'b1;
      2: g_link[2].u_link.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row][bit_index] ^= 1'b1;
      3: g_link[3].u_link.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row][bit_index] ^= 1'b1;
      4: g_link[4].u_link.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row][bit_index] ^= 1'b1;
      5: g_link[5].u_link.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row][bit_index] ^= 1'b1;
      6: g_link[6].u_link.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row][bit_index] ^= 1'b1;
      default: g_link[7].u_link.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row][bit_index] ^= 1'b1;
    endcase
  endtask

  task automatic expect_one_parity(input string where);
    drain();
    if (parity_seen != 1) fail($sformatf("%s: parity events %0d, expected 1", where, parity_seen));
    parity_seen = 0;
  endtask

  task automatic case_parity();
    drain();
    expect_parity = 1'b1;
    parity_seen = 0;

    // tail cell bit 0 of an empty context, read by the next enqueue
    u_tail.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[500][0] ^= 1'b1;
    put_desc(500, 1, 1, 0);
    expect_one_parity("tail word");

    // head parity bit of a queued cell, read by the dequeue
    put_desc(502, 1, 1, 0);
    drain();
    u_head.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[502][14] ^= 1'b1;
    put_deq(502);
    expect_one_parity("head word");

    // link parity bit of a queued cell, read when its successor becomes head
    put_desc(501, 1, 1, 0);
    put_desc(501, 1, 1, 0);
    drain();
    flip_link(mq[501][0] & 4095, 14);
    put_deq(501);
    expect_one_parity("link word");

    expect_parity = 1'b0;
    put_deq(500);
    put_deq(501);
    drain();
  endtask

  // Reset in mid-traffic: descriptors and dequeues in flight are lost, the
  // sweep runs again, and the first descriptor and dequeue after it are served.
  task automatic case_reset();
    int first_ready;
    put_desc(30, 1, 1, 0);
    put_desc(31, 1, 0, 0);
    put_deq(30);
    put_desc(31, 0, 1, 0);
    put_deq(31);
    idle(1);
    @(negedge clk);
    rst_n = 1'b0;
    e_edge.delete();
    e_info.delete();
    d_edge.delete();
    d_ctx.delete();
    evt_expect.delete();
    m_free.delete();
    for (int c = 0; c < 4096; c = c + 1) m_free.push_back(c);
    for (int c = 0; c < 512; c = c + 1) begin
      mq[c].delete();
      m_open[c] = 1'b0;
      m_discard[c] = 1'b0;
      m_mark[c] = 1'b0;
    end
    for (int c = 0; c < 16; c = c + 1) pkt_left[c] = 0;
    m_reserved = 0;
    late_ctx = -1;
    clear_pending = -1;
    idle(4);
    rst_n = 1'b1;
    first_ready = 0;
    while (!queue_init_done) @(negedge clk);
    put_desc(30, 1, 1, 0);
    while (!sch_deq_ready) begin
      first_ready = first_ready + 1;
      @(negedge clk);
    end
    put_deq(30);
    put_deq(30);
    drain();
    if (stat_resets == 0 && first_ready > 2) fail("no dequeue slot right after the sweep");
    stat_resets++;
  endtask

  // A lower limit than a queue's length drops every descriptor of that queue
  // until it drains below the limit.
  task automatic case_limit_change();
    for (int i = 0; i < 6; i = i + 1) put_desc(40, 1, 1, 0);
    drain();
    cfg_queue_limit = 13'd2;
    put_desc(40, 1, 1, 0);
    for (int i = 0; i < 5; i = i + 1) put_deq(40);
    put_desc(40, 1, 1, 0);
    put_desc(40, 1, 0, 0);
    put_desc(40, 0, 1, 0);
    drain();
    cfg_queue_limit = 13'd1024;
    empty_all();
  endtask

  // RANDOM TRAFFIC
  // A few contexts and short packets, so that enqueues and dequeues of one
  // context meet at every offset.
  int          pkt_left [16];

  task automatic random_traffic(input int cycles, input int contexts, input int deq_percent);
    fork
      begin
        for (int i = 0; i < cycles / 2; i = i + 1) begin
          int c;
          bit sop, eop;
          c = $urandom_range(contexts - 1);
          if ($urandom_range(99) < 8) begin
            put_desc(c, 0, 0, 1);
          end else begin
            sop = (pkt_left[c] == 0);
            if (sop) pkt_left[c] = $urandom_range(3) + 1;
            pkt_left[c] = pkt_left[c] - 1;
            eop = (pkt_left[c] == 0);
            if ($urandom_range(99) < 3) sop = ~sop;
            put_desc(c, sop, eop, 0);
          end
          if ($urandom_range(99) < 20) idle(2 * $urandom_range(3));
        end
      end
      begin
        for (int i = 0; i < cycles / 2; i = i + 1) begin
          if ($urandom_range(99) < deq_percent) put_deq($urandom_range(contexts - 1));
          @(negedge clk);
          if ($urandom_range(99) < 5) sweep_check($urandom_range(contexts - 1), 1);
        end
      end
    join
    drain();
  endtask

  // MAIN
  int          seed = 1;
  int          init_cycles = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("phase=%d", e_phase));
    for (int c = 0; c < 4096; c = c + 1) m_free.push_back(c);
    for (int c = 0; c < 16; c = c + 1) pkt_left[c] = 0;
    m_reserved = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    while (!queue_init_done) begin
      @(posedge clk);
      init_cycles = init_cycles + 1;
    end
    $display("queue init done after %0d edges", init_cycles);
    idle(3);
    case_fifo_order();
    case_back_to_back();
    case_one_cell_offsets();
    case_sweep_in_flight();
    case_open_packet();
    case_limits();
    case_parity();
    case_limit_change();
    case_reset();
    random_traffic(20000, 4, 55);
    random_traffic(20000, 16, 45);
    random_traffic(10000, 2, 70);
    case_reset();
    random_traffic(4000, 4, 50);
    empty_all();
    $display("enqueued %0d dropped %0d dequeued %0d empty %0d error-ended %0d framing %0d", stat_enq, stat_drop,
             stat_deq, stat_empty, stat_err, stat_framing);
    $display("sweep checks %0d freed %0d refused %0d, resets %0d", stat_checks, stat_frees, stat_refused, stat_resets);
    if (errors == 0) $display("QUEUE UNIT PASS");
    else $display("QUEUE UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
