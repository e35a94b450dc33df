// Queue-side stand-in that keeps both ports of every context and link macro busy for the top-level unit bench.
module fqm_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lk_valid,
  input  wire         lk_drop,
  input  wire         lk_new,
  input  wire [8:0]   lk_ctx,
  input  wire         lk_sop,
  input  wire         lk_eop,
  input  wire         sw_check,
  input  wire [8:0]   sw_check_ctx,
  output wire         sw_check_ok,
  input  wire         sw_free,
  input  wire [8:0]   sw_free_ctx,
  input  wire         age_restart,
  input  wire [8:0]   age_restart_ctx,
  input  wire         sweep_pass,
  output wire [511:0] retire_map,
  output wire         queue_init_done,
  input  wire [12:0]  cfg_queue_limit,
  output wire         bw_valid,
  output wire [11:0]  bw_cell,
  output wire         bw_drop,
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
  output wire         ev_enq,
  output wire         ev_drop_q,
  output wire         ev_deq,
  output wire         ev_deq_empty,
  output wire         ev_err_pkt,
  output wire         ev_parity_q,
  output wire         ev_framing,
  output wire [12:0]  g_free_cells,
  output wire [9:0]   g_open_packets,
  output wire         hd_a_men,
  output wire         hd_a_wen,
  output wire         hd_a_ren,
  output wire [8:0]   hd_a_addr,
  output wire [31:0]  hd_a_din,
  output wire [31:0]  hd_a_bm,
  input  wire [31:0]  hd_a_dout,
  output wire         hd_b_men,
  output wire         hd_b_wen,
  output wire         hd_b_ren,
  output wire [8:0]   hd_b_addr,
  output wire [31:0]  hd_b_din,
  output wire [31:0]  hd_b_bm,
  input  wire [31:0]  hd_b_dout,
  output wire         tl_a_men,
  output wire         tl_a_wen,
  output wire         tl_a_ren,
  output wire [8:0]   tl_a_addr,
  output wire [31:0]  tl_a_din,
  output wire [31:0]  tl_a_bm,
  input  wire [31:0]  tl_a_dout,
  output wire         tl_b_men,
  output wire         tl_b_wen,
  output wire         tl_b_ren,
  output wire [8:0]   tl_b_addr,
  output wire [31:0]  tl_b_din,
  output wire [31:0]  tl_b_bm,
  input  wire [31:0]  tl_b_dout,
  output wire [7:0]   ln_a_men,
  output wire [7:0]   ln_a_wen,
  output wire [7:0]   ln_a_ren,
  output wire [71:0]  ln_a_addr,
  output wire [127:0] ln_a_din,
  output wire [127:0] ln_a_bm,
  input  wire [127:0] ln_a_dout,
  output wire [7:0]   ln_b_men,
  output wire [7:0]   ln_b_wen,
  output wire [7:0]   ln_b_ren,
  output wire [71:0]  ln_b_addr,
  output wire [127:0] ln_b_din,
  output wire [127:0] ln_b_bm,
  input  wire [127:0] ln_b_dout
);

  // short sweep on port A, then reads on both ports in every cycle
  reg [8:0] count_q;
  reg       init_done_q;
  reg       slot_q;
  reg       men_q;
  reg       sweep_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 9'd0;
      init_done_q <= 1'b0;
      slot_q <= 1'b0;
      men_q <= 1'b0;
      sweep_q <= 1'b0;
    end else begin
      count_q <= count_q + 9'd1;
      slot_q <= ~slot_q;
      men_q <= 1'b1;
      sweep_q <= ~init_done_q;
      if (count_q == 9'd41) begin
        init_done_q <= 1'b1;
      end
    end
  end

  // port B reads the row that port A does not touch, so the ports never meet on one word
  wire [8:0] row_a = count_q;
  wire [8:0] row_b = ~count_q;

  assign sw_check_ok = 1'b0;
  assign retire_map = 512'd0;
  assign queue_init_done = init_done_q;
  assign bw_valid = 1'b0;
  assign bw_cell = 12'd0;
  assign bw_drop = 1'b0;
  assign sch_deq_ready = init_done_q & slot_q;
  assign sch_cell_valid = 1'b0;
  assign sch_cell = 12'd0;
  assign sch_cell_eop = 1'b0;
  assign sch_cell_err = 1'b0;
  assign sch_evt_valid = 1'b0;
  assign sch_evt_ctx = 9'd0;
  assign sch_evt_nonempty = 1'b0;
  assign ev_enq = 1'b0;
  assign ev_drop_q = init_done_q & count_q[1:0] == 2'd0;
  assign ev_deq = sch_deq_valid & sch_deq_ready;
  assign ev_deq_empty = 1'b0;
  assign ev_err_pkt = 1'b0;
  assign ev_parity_q = 1'b0;
  assign ev_framing = 1'b0;
  assign g_free_cells = 13'd4096;
  assign g_open_packets = 10'd0;
  assign hd_a_men = men_q;
  assign hd_a_wen = sweep_q;
  assign hd_a_ren = ~sweep_q;
  assign hd_a_addr = row_a;
  assign hd_a_din = 32'd0;
  assign hd_a_bm = 32'hFFFFFFFF;
  assign hd_b_men = men_q & ~sweep_q;
  assign hd_b_wen = 1'b0;
  assign hd_b_ren = 1'b1;
  assign hd_b_addr = row_b;
  assign hd_b_din = 32'd0;
  assign hd_b_bm = 32'hFFFFFFFF;
  assign tl_a_men = men_q;
  assign tl_a_wen = sweep_q;
  assign tl_a_ren = ~sweep_q;
  assign tl_a_addr = row_a;
  assign tl_a_din = 32'd0;
  assign tl_a_bm = 32'hFFFFFFFF;
  assign tl_b_men = men_q & ~sweep_q;
  assign tl_b_wen = 1'b0;
  assign tl_b_ren = 1'b1;
  assign tl_b_addr = row_b;
  assign tl_b_din = 32'd0;
  assign tl_b_bm = 32'hFFFFFFFF;
  assign ln_a_men = {8{men_q}};
  assign ln_a_wen = {8{sweep_q}};
  assign ln_a_ren = {8{~sweep_q}};
  assign ln_a_addr = {8{row_a}};
  assign ln_a_din = {8{7'd0, row_a}};
  assign ln_a_bm = {128{1'b1}};
  assign ln_b_men = {8{men_q & ~sweep_q}};
  assign ln_b_wen = 8'd0;
  assign ln_b_ren = 8'hFF;
  assign ln_b_addr = {8{row_b}};
  assign ln_b_din = 128'd0;
  assign ln_b_bm = {128{1'b1}};

  wire unused_inputs = ^{lk_valid, lk_drop, lk_new, lk_ctx, lk_sop, lk_eop, sw_check, sw_check_ctx, sw_free, sw_free_ctx, age_restart, age_restart_ctx, sweep_pass,
                         cfg_queue_limit, sch_deq_ctx, hd_a_dout, hd_b_dout, tl_a_dout, tl_b_dout, ln_a_dout, ln_b_dout};

endmodule
