// Table-side stand-in that keeps the flow-table banks busy for the top-level unit bench.
module fqm_table #(
  parameter STASH_DEPTH = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         list_rst_n,
  input  wire         cls_valid,
  output wire         cls_ready,
  input  wire [47:0]  cls_key,
  input  wire         cls_sop,
  input  wire         cls_eop,
  output wire         lk_valid,
  output wire         lk_drop,
  output wire         lk_new,
  output wire [8:0]   lk_ctx,
  output wire         lk_sop,
  output wire         lk_eop,
  output wire         sw_check,
  output wire [8:0]   sw_check_ctx,
  input  wire         sw_check_ok,
  output wire         sw_free,
  output wire [8:0]   sw_free_ctx,
  output wire         age_restart,
  output wire [8:0]   age_restart_ctx,
  output wire         sweep_pass,
  output wire         table_init_done,
  input  wire         queue_init_done,
  input  wire [31:0]  cfg_seed0,
  input  wire [31:0]  cfg_seed1,
  input  wire         cfg_lookup_en,
  output wire         tbl_empty,
  input  wire [3:0]   row_fault_clear,
  output wire [47:0]  row_fault,
  output wire         row_disabled,
  output wire         row_fault_full,
  output wire         ev_desc,
  output wire         ev_hit,
  output wire         ev_learn,
  output wire         ev_drop_tbl,
  output wire         ev_learn_drop,
  output wire         ev_move,
  output wire         ev_stash_put,
  output wire         ev_retire,
  output wire         ev_parity_tbl,
  output wire         ev_scrub,
  output wire         ev_reclaim,
  output wire [9:0]   g_free_ctx,
  output wire [5:0]   g_stash_used,
  output wire [5:0]   g_iq_used,
  output wire [3:0]   ft_men,
  output wire [3:0]   ft_wen,
  output wire [3:0]   ft_ren,
  output wire [31:0]  ft_addr,
  output wire [255:0] ft_din,
  input  wire [255:0] ft_dout
);

  // short sweep, then a read of every bank in every cycle
  reg [7:0] count_q;
  reg       init_done_q;
  reg       slot_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 8'd0;
      init_done_q <= 1'b0;
      slot_q <= 1'b0;
    end else begin
      count_q <= count_q + 8'd1;
      slot_q <= ~slot_q;
      if (count_q == 8'd39) begin
        init_done_q <= 1'b1;
      end
    end
  end

  reg [3:0] men_q;
  reg [3:0] wen_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 4'd0;
      wen_q <= 4'd0;
    end else begin
      men_q <= 4'hF;
      wen_q <= {4{~init_done_q}};
    end
  end

  assign cls_ready = init_done_q & queue_init_done & cfg_lookup_en & slot_q;
  assign lk_valid = 1'b0;
  assign lk_drop = 1'b0;
  assign lk_new = 1'b0;
  assign lk_ctx = 9'd0;
  assign lk_sop = 1'b0;
  assign lk_eop = 1'b0;
  assign sw_check = 1'b0;
  assign sw_check_ctx = 9'd0;
  assign sw_free = 1'b0;
  assign sw_free_ctx = 9'd0;
  assign age_restart = 1'b0;
  assign age_restart_ctx = 9'd0;
  assign sweep_pass = 1'b0;
  assign table_init_done = init_done_q;
  assign tbl_empty = 1'b1;
  assign row_fault = 48'd0;
  assign row_disabled = 1'b0;
  assign row_fault_full = 1'b0;
  assign ev_desc = cls_valid & cls_ready;
  assign ev_hit = 1'b0;
  assign ev_learn = 1'b0;
  assign ev_drop_tbl = init_done_q & count_q[1:0] == 2'd0;
  assign ev_learn_drop = 1'b0;
  assign ev_move = 1'b0;
  assign ev_stash_put = 1'b0;
  assign ev_retire = 1'b0;
  assign ev_parity_tbl = init_done_q & count_q[2:0] == 3'd1;
  assign ev_scrub = 1'b0;
  assign ev_reclaim = 1'b0;
  assign g_free_ctx = 10'd512;
  assign g_stash_used = 6'd0;
  assign g_iq_used = 6'd0;
  assign ft_men = men_q;
  assign ft_wen = wen_q;
  assign ft_ren = ~wen_q;
  assign ft_addr = {4{count_q}};
  assign ft_din = 256'd0;

  wire unused_inputs = ^{cls_key, cls_sop, cls_eop, sw_check_ok, cfg_seed0, cfg_seed1, ft_dout, STASH_DEPTH[0]};

endmodule
