// Queue unit: context tables, cell links, free list, enqueue and dequeue.
module fqm_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,        // opens the clock gates in scan shift

  // LOOKUP RESULT
  input  wire         lk_valid,
  input  wire         lk_drop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         lk_new,         // a new context reads as empty and closed anyway
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [8:0]   lk_ctx,
  input  wire         lk_sop,
  input  wire         lk_eop,

  // SWEEP
  input  wire         sw_check,
  input  wire [8:0]   sw_check_ctx,
  output wire         sw_check_ok,
  input  wire         sw_free,
  input  wire [8:0]   sw_free_ctx,
  input  wire         age_restart,
  input  wire [8:0]   age_restart_ctx,
  input  wire         sweep_pass,

  // CONTROL
  output reg          queue_init_done,
  input  wire [12:0]  cfg_queue_limit,

  // BUFFER WRITER
  output wire         bw_valid,
  output wire [11:0]  bw_cell,
  output wire         bw_drop,

  // SCHEDULER
  input  wire         sch_deq_valid,
  output wire         sch_deq_ready,
  input  wire [8:0]   sch_deq_ctx,
  output wire         sch_cell_valid,
  output wire [11:0]  sch_cell,
  output wire         sch_cell_eop,
  output wire         sch_cell_err,
  output wire         sch_evt_valid,
  output wire [8:0]   sch_evt_ctx,
  output wire         sch_evt_nonempty,

  // COUNTER EVENTS AND GAUGES
  output wire         ev_enq,
  output wire         ev_drop_q,
  output wire         ev_deq,
  output wire         ev_deq_empty,
  output wire         ev_err_pkt,
  output reg          ev_parity_q,
  output wire         ev_framing,
  output wire [12:0]  g_free_cells,
  output wire [9:0]   g_open_packets,

  // HEAD TABLE
  output reg          hd_a_men,
  output reg          hd_a_wen,
  output reg          hd_a_ren,
  output reg  [8:0]   hd_a_addr,
  output reg  [31:0]  hd_a_din,
  output reg  [31:0]  hd_a_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  hd_a_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          hd_b_men,
  output reg          hd_b_wen,
  output reg          hd_b_ren,
  output reg  [8:0]   hd_b_addr,
  output reg  [31:0]  hd_b_din,
  output reg  [31:0]  hd_b_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  hd_b_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  // TAIL TABLE
  output reg          tl_a_men,
  output reg          tl_a_wen,
  output reg          tl_a_ren,
  output reg  [8:0]   tl_a_addr,
  output reg  [31:0]  tl_a_din,
  output wire [31:0]  tl_a_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  tl_a_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          tl_b_men,
  output wire         tl_b_wen,
  output reg          tl_b_ren,
  output reg  [8:0]   tl_b_addr,
  output wire [31:0]  tl_b_din,
  output wire [31:0]  tl_b_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  tl_b_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  // LINK MEMORIES
  output reg  [7:0]   ln_a_men,
  output reg  [7:0]   ln_a_wen,
  output reg  [7:0]   ln_a_ren,
  output wire [71:0]  ln_a_addr,
  output wire [127:0] ln_a_din,
  output wire [127:0] ln_a_bm,
  input  wire [127:0] ln_a_dout,
  output wire [7:0]   ln_b_men,
  output reg  [7:0]   ln_b_wen,
  output wire [7:0]   ln_b_ren,
  output wire [71:0]  ln_b_addr,
  output wire [127:0] ln_b_din,
  output wire [127:0] ln_b_bm,
  input  wire [127:0] ln_b_dout
);

  // READ DATA REGISTERS AT THE MACRO PINS
  reg  [28:15] head_a_q;
  reg  [27:0]  tail_a_q;
  reg  [28:0]  head_b_q;
  reg  [27:0]  tail_b_q;
  reg  [127:0] link_a_q;
  reg  [127:0] link_b_q;

  always @(posedge clk) begin
    head_a_q <= hd_a_dout[28:15];
    tail_a_q <= tl_a_dout[27:0];
    head_b_q <= hd_b_dout[28:0];
    tail_b_q <= tl_b_dout[27:0];
    link_a_q <= ln_a_dout;
    link_b_q <= ln_b_dout;
  end

  // INITIALIZATION SWEEP
  // Every row of the ten macros is written once on port A: the context words
  // to zero and each link word to the next cell, which forms the free list.
  reg          init_running;
  reg  [8:0]   init_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_running <= 1'b1;
      init_row <= 9'd0;
      queue_init_done <= 1'b0;
    end else if (init_running) begin
      init_row <= init_row + 9'd1;
      init_running <= (init_row != 9'd511);
      queue_init_done <= (init_row == 9'd511);
    end
  end

  // UNITS
  wire         check_busy;
  wire         check_mark;
  wire         cm_valid;
  wire [8:0]   cm_ctx;
  wire         cm_pop;
  wire [31:0]  cm_tail_word;
  wire         cm_head_write;
  wire [14:0]  cm_head_field;
  wire         cm_link_write;
  wire [11:0]  cm_link_cell;
  wire [15:0]  cm_link_word;
  wire         cm_mark;
  wire         cm_event;
  wire [2:0]   eh_valid;
  wire [17:0]  eh_ctx;
  wire [38:0]  eh_count;
  wire [2:0]   eh_open;
  wire [2:0]   eh_head_write;
  wire [44:0]  eh_head_field;
  wire [3:0]   dh_valid;
  wire [35:0]  dh_ctx;
  wire [64:0]  dh_count;
  wire         accept;
  wire         link_read_next;
  wire [8:0]   link_row;
  wire         dq_commit;
  wire [8:0]   dq_ctx;
  wire [8:0]   dq_next_ctx;
  wire [11:0]  dq_cell;
  wire [15:0]  dq_push_word;
  wire         dq_mark;
  wire         dq_event;
  wire         head_write;
  wire [8:0]   head_write_ctx;
  wire [31:0]  head_write_word;
  wire         head_write_full;
  wire [11:0]  free_top;
  wire [12:0]  free_cells;
  wire         chase_next;
  wire [8:0]   chase_row;
  wire         enqueue_parity;
  wire         dequeue_parity;
  wire         free_parity;

  // Link port A registers, also read by the dequeue side for forwarding.
  reg          link_a_write;
  reg          link_a_init;
  reg  [11:0]  link_a_cell;
  reg  [15:0]  link_a_word;

  fqm_enqueue u_enqueue (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_valid      (lk_valid),
    .lk_drop       (lk_drop),
    .lk_ctx        (lk_ctx),
    .lk_sop        (lk_sop),
    .lk_eop        (lk_eop),
    .head_q        (head_a_q),
    .tail_q        (tail_a_q[27:0]),
    .dh_valid      (dh_valid),
    .dh_ctx        (dh_ctx),
    .dh_count      (dh_count),
    .dq_commit     (dq_commit),
    .dq_ctx        (dq_ctx),
    .dq_cell       (dq_cell),
    .dq_next_ctx   (dq_next_ctx),
    .free_top      (free_top),
    .free_cells    (free_cells),
    .queue_limit   (cfg_queue_limit),
    .check_ctx     (sw_check_ctx),
    .check_busy    (check_busy),
    .cm_valid      (cm_valid),
    .cm_ctx        (cm_ctx),
    .cm_pop        (cm_pop),
    .cm_tail_word  (cm_tail_word),
    .cm_head_write (cm_head_write),
    .cm_head_field (cm_head_field),
    .cm_link_write (cm_link_write),
    .cm_link_cell  (cm_link_cell),
    .cm_link_word  (cm_link_word),
    .cm_mark       (cm_mark),
    .cm_event      (cm_event),
    .eh_valid      (eh_valid),
    .eh_ctx        (eh_ctx),
    .eh_count      (eh_count),
    .eh_open       (eh_open),
    .eh_head_write (eh_head_write),
    .eh_head_field (eh_head_field),
    .bw_valid      (bw_valid),
    .bw_cell       (bw_cell),
    .bw_drop       (bw_drop),
    .ev_enq        (ev_enq),
    .ev_drop_q     (ev_drop_q),
    .ev_err_pkt    (ev_err_pkt),
    .ev_framing    (ev_framing),
    .ev_parity     (enqueue_parity),
    .open_packets  (g_open_packets)
  );

  fqm_dequeue u_dequeue (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_done       (queue_init_done),
    .sch_deq_valid   (sch_deq_valid),
    .sch_deq_ctx     (sch_deq_ctx),
    .sch_deq_ready   (sch_deq_ready),
    .accept          (accept),
    .head_q          (head_b_q[28:0]),
    .tail_q          (tail_b_q[27:0]),
    .link_q          (link_b_q),
    .eh_valid        (eh_valid),
    .eh_ctx          (eh_ctx),
    .eh_count        (eh_count),
    .eh_open         (eh_open),
    .eh_head_write   (eh_head_write),
    .eh_head_field   (eh_head_field),
    .eq_ctx          (cm_ctx),
    .link_write      (link_a_write & ~link_a_init),
    .link_write_cell (link_a_cell),
    .link_write_word (link_a_word),
    .free_top        (free_top),
    .link_read_next  (link_read_next),
    .link_row        (link_row),
    .dq_commit       (dq_commit),
    .dq_ctx          (dq_ctx),
    .dq_next_ctx     (dq_next_ctx),
    .dq_cell         (dq_cell),
    .dq_push_word    (dq_push_word),
    .dq_mark         (dq_mark),
    .dq_event        (dq_event),
    .head_write      (head_write),
    .head_write_ctx  (head_write_ctx),
    .head_write_word (head_write_word),
    .head_write_full (head_write_full),
    .dh_valid        (dh_valid),
    .dh_ctx          (dh_ctx),
    .dh_count        (dh_count),
    .sch_cell_valid  (sch_cell_valid),
    .sch_cell        (sch_cell),
    .sch_cell_eop    (sch_cell_eop),
    .sch_cell_err    (sch_cell_err),
    .ev_deq          (ev_deq),
    .ev_deq_empty    (ev_deq_empty),
    .ev_parity       (dequeue_parity)
  );

  fqm_cell_free_list u_free_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (dq_commit),
    .push_cell    (dq_cell),
    .pop          (cm_pop),
    .link_q       (link_a_q),
    .chase_next   (chase_next),
    .chase_row    (chase_row),
    .top          (free_top),
    .free_cells   (free_cells),
    .parity_error (free_parity)
  );

  // Only a dequeue that returns a cell writes the mark. A dequeue of an empty
  // queue changes no state, and a mark written on a free context would let
  // the reclaim free it a second time.
  fqm_retire_map u_retire_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dequeue_valid (dq_commit),
    .dequeue_ctx   (dq_ctx),
    .dequeue_mark  (dq_mark),
    .enqueue_valid (cm_valid),
    .enqueue_ctx   (cm_ctx),
    .enqueue_mark  (cm_mark),
    .clear         (sw_free),
    .clear_ctx     (sw_free_ctx),
    .check         (sw_check),
    .check_ctx     (sw_check_ctx),
    .check_mark    (check_mark),
    .restart       (age_restart),
    .restart_ctx   (age_restart_ctx),
    .pass_start    (sweep_pass),
    .marks         ()
  );

  fqm_queue_events u_events (
    .clk             (clk),
    .rst_n           (rst_n),
    .first_valid     (dq_event),
    .first_ctx       (dq_ctx),
    .first_nonempty  (1'b0),
    .second_valid    (cm_event),
    .second_ctx      (cm_ctx),
    .second_nonempty (1'b1),
    .evt_valid       (sch_evt_valid),
    .evt_ctx         (sch_evt_ctx),
    .evt_nonempty    (sch_evt_nonempty)
  );

  assign sw_check_ok = sw_check & check_mark & ~check_busy;
  assign g_free_cells = free_cells;

  // HEAD AND TAIL PORT A
  // An enqueue that finds its queue empty writes the head field only. When the
  // dequeue side writes the same row at that edge, the field goes with the
  // dequeue's write on port B instead, so one row never takes two writes.
  wire         head_merge = head_write & cm_head_write & (head_write_ctx == cm_ctx);
  wire         read_a = lk_valid & ~lk_drop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_a_men <= 1'b0;
      hd_a_wen <= 1'b0;
      hd_a_ren <= 1'b0;
      tl_a_men <= 1'b0;
      tl_a_wen <= 1'b0;
      tl_a_ren <= 1'b0;
    end else begin
      hd_a_men <= init_running | (cm_head_write & ~head_merge) | read_a;
      hd_a_wen <= init_running | (cm_head_write & ~head_merge);
      hd_a_ren <= ~init_running & ~(cm_head_write & ~head_merge) & read_a;
      tl_a_men <= init_running | cm_valid | read_a;
      tl_a_wen <= init_running | cm_valid;
      tl_a_ren <= ~init_running & ~cm_valid & read_a;
    end
  end

  always @(posedge clk) begin
    if (init_running) begin
      hd_a_addr <= init_row;
      hd_a_din <= 32'd0;
      hd_a_bm <= 32'hFFFF_FFFF;
    end else if (cm_head_write) begin
      hd_a_addr <= cm_ctx;
      hd_a_din <= {17'd0, cm_head_field};
      hd_a_bm <= 32'h0000_7FFF;
    end else begin
      hd_a_addr <= lk_ctx;
      hd_a_din <= 32'd0;
      hd_a_bm <= 32'd0;
    end
    if (init_running) begin
      tl_a_addr <= init_row;
      tl_a_din <= 32'd0;
    end else if (cm_valid) begin
      tl_a_addr <= cm_ctx;
      tl_a_din <= cm_tail_word;
    end else begin
      tl_a_addr <= lk_ctx;
      tl_a_din <= 32'd0;
    end
  end

  assign tl_a_bm = 32'hFFFF_FFFF;

  // HEAD AND TAIL PORT B
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_b_men <= 1'b0;
      hd_b_wen <= 1'b0;
      hd_b_ren <= 1'b0;
      tl_b_men <= 1'b0;
      tl_b_ren <= 1'b0;
    end else begin
      hd_b_men <= head_write | accept;
      hd_b_wen <= head_write;
      hd_b_ren <= ~head_write & accept;
      tl_b_men <= accept;
      tl_b_ren <= accept;
    end
  end

  always @(posedge clk) begin
    if (head_write) begin
      hd_b_addr <= head_write_ctx;
      hd_b_din <= head_merge ? {head_write_word[31:15], cm_head_field} : head_write_word;
      hd_b_bm <= (head_merge | head_write_full) ? 32'hFFFF_FFFF : 32'h1FFF_8000;
    end else begin
      hd_b_addr <= sch_deq_ctx;
      hd_b_din <= 32'd0;
      hd_b_bm <= 32'd0;
    end
    tl_b_addr <= sch_deq_ctx;
  end

  assign tl_b_wen = 1'b0;
  assign tl_b_din = 32'd0;
  assign tl_b_bm = 32'd0;

  // LINK PORT A
  // Refill reads take all eight banks, because the row comes straight from the
  // word read one slot earlier and the bank is not known a cycle ahead.
  reg  [8:0]   link_a_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_a_men <= 8'd0;
      ln_a_wen <= 8'd0;
      ln_a_ren <= 8'd0;
      link_a_write <= 1'b0;
      link_a_init <= 1'b0;
    end else if (init_running) begin
      ln_a_men <= 8'hFF;
      ln_a_wen <= 8'hFF;
      ln_a_ren <= 8'd0;
      link_a_write <= 1'b1;
      link_a_init <= 1'b1;
    end else if (cm_link_write) begin
      ln_a_men <= 8'd1 << cm_link_cell[11:9];
      ln_a_wen <= 8'd1 << cm_link_cell[11:9];
      ln_a_ren <= 8'd0;
      link_a_write <= 1'b1;
      link_a_init <= 1'b0;
    end else begin
      ln_a_men <= {8{chase_next}};
      ln_a_wen <= 8'd0;
      ln_a_ren <= {8{chase_next}};
      link_a_write <= 1'b0;
      link_a_init <= 1'b0;
    end
  end

  always @(posedge clk) begin
    link_a_row <= init_running ? init_row : cm_link_cell[8:0];
    link_a_cell <= cm_link_cell;
    link_a_word <= cm_link_word;
  end

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_link_a
      wire [11:0] init_next = {bank[2:0], link_a_row} + 12'd1;
      assign ln_a_addr[bank*9 +: 9] = link_a_write ? link_a_row : chase_row;
      assign ln_a_din[bank*16 +: 16] = link_a_init ? {1'b0, ^init_next, 2'b00, init_next} : link_a_word;
      assign ln_a_bm[bank*16 +: 16] = 16'hFFFF;
    end
  endgenerate

  // LINK PORT B
  // Head link reads are prepared for all eight banks a cycle ahead. Their row
  // is the head found in this cycle, which may be the link word of the
  // previous dequeue, so the bank is known only in the cycle of the read: the
  // enables of the other seven banks are taken away then, combinationally, and
  // only the addressed bank reads. The others keep their last output, which
  // the dequeue does not select.
  reg          link_b_write;
  reg  [8:0]   link_b_row;
  reg  [15:0]  link_b_word;
  reg  [7:0]   ln_b_men_q;
  reg  [7:0]   ln_b_ren_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_b_men_q <= 8'd0;
      ln_b_wen <= 8'd0;
      ln_b_ren_q <= 8'd0;
      link_b_write <= 1'b0;
    end else if (dq_commit) begin
      ln_b_men_q <= 8'd1 << dq_cell[11:9];
      ln_b_wen <= 8'd1 << dq_cell[11:9];
      ln_b_ren_q <= 8'd0;
      link_b_write <= 1'b1;
    end else begin
      ln_b_men_q <= {8{link_read_next}};
      ln_b_wen <= 8'd0;
      ln_b_ren_q <= {8{link_read_next}};
      link_b_write <= 1'b0;
    end
  end

  wire [7:0]   link_b_read_bank = 8'd1 << dq_cell[11:9];

  assign ln_b_men = ln_b_men_q & (link_b_write ? 8'hFF : link_b_read_bank);
  assign ln_b_ren = ln_b_ren_q & link_b_read_bank;

  always @(posedge clk) begin
    link_b_row <= dq_cell[8:0];
    link_b_word <= dq_push_word;
  end

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_link_b
      assign ln_b_addr[bank*9 +: 9] = link_b_write ? link_b_row : link_row;
      assign ln_b_din[bank*16 +: 16] = link_b_word;
      assign ln_b_bm[bank*16 +: 16] = 16'hFFFF;
    end
  endgenerate

  // PARITY EVENT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_parity_q <= 1'b0;
    end else begin
      ev_parity_q <= enqueue_parity | dequeue_parity | free_parity;
    end
  end

endmodule
