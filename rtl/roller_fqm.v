// Per-flow queue manager with a cuckoo-hash flow table.
module roller_fqm #(
  parameter STASH_DEPTH = 11,
  parameter SCAN_CHAINS = 8
) (
  input  wire                   clk_core,
  input  wire                   clk_reg,
  input  wire                   rst_core_n,
  input  wire                   rst_reg_n,

  // CLASSIFIER
  input  wire                   cls_valid,
  output wire                   cls_ready,
  input  wire [47:0]            cls_key,
  input  wire                   cls_sop,
  input  wire                   cls_eop,

  // BUFFER WRITER
  output wire                   bw_valid,
  output wire [11:0]            bw_cell,
  output wire                   bw_drop,

  // SCHEDULER
  input  wire                   sch_deq_valid,
  output wire                   sch_deq_ready,
  input  wire [8:0]             sch_deq_ctx,
  output wire                   sch_cell_valid,
  output wire [11:0]            sch_cell,
  output wire                   sch_cell_eop,
  output wire                   sch_cell_err,
  output wire                   sch_evt_valid,
  output wire [8:0]             sch_evt_ctx,
  output wire                   sch_evt_nonempty,

  // REGISTER PORT
  input  wire                   reg_req,
  output wire                   reg_ack,
  input  wire                   reg_we,
  input  wire [11:0]            reg_addr,
  input  wire [31:0]            reg_wdata,
  output wire [31:0]            reg_rdata,

  // TEST
  input  wire                   test_mode,
  input  wire                   scan_en,
  input  wire [SCAN_CHAINS-1:0] scan_in,
  output wire [SCAN_CHAINS-1:0] scan_out,
  input  wire                   mbist_en,
  output wire                   mbist_done,
  output wire                   mbist_fail
);

  // RESETS
  wire rst_core_sync_n;    // rst_core_n in clk_core
  wire rst_reg_sync_n;     // rst_reg_n in clk_reg
  wire rst_reg_core_n;     // rst_reg_n in clk_core
  wire rst_core_reg_n;     // rst_core_n in clk_reg
  wire func_run;
  wire rst_func_n;
  wire mbist_request;

  fqm_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  fqm_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  fqm_reset_sync u_reg_reset_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_core_n)
  );

  fqm_reset_sync u_core_reset_reg_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_reg_n)
  );

  // either reset clears both ends of the register handshake
  wire handshake_core_rst_n = rst_core_sync_n & rst_reg_core_n;
  wire handshake_reg_rst_n = rst_reg_sync_n & rst_core_reg_n;

  // The datapath reset comes from one flop, because an AND of the BIST request and the controller's run flag
  // can glitch when both change at one edge. The datapath is held from the edge after the synchronized mbist_en
  // rises until the BIST controller has returned the macros. In test mode scan controls it through rst_core_n.
  reg func_release;

  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      func_release <= 1'b0;
    end else begin
      func_release <= func_run & ~mbist_request;
    end
  end

  assign rst_func_n = rst_core_sync_n & (func_release | test_mode);

  // MEMORY BIST REQUEST
  fqm_sync #(
    .RESET_VALUE (1'b0)
  ) u_mbist_en_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (mbist_en),
    .q     (mbist_request)
  );

  // TABLE TO QUEUE
  wire       lk_valid;
  wire       lk_drop;
  wire       lk_new;
  wire [8:0] lk_ctx;
  wire       lk_sop;
  wire       lk_eop;
  wire       sw_check;
  wire [8:0] sw_check_ctx;
  wire       sw_check_ok;
  wire       sw_free;
  wire [8:0] sw_free_ctx;
  wire       age_restart;
  wire [8:0] age_restart_ctx;
  wire       sweep_pass;
  wire       table_init_done;
  wire       queue_init_done;

  // CONFIGURATION
  wire [31:0] cfg_seed0;
  wire [31:0] cfg_seed1;
  wire        cfg_lookup_en;
  wire [12:0] cfg_queue_limit;

  // EVENTS AND GAUGES
  wire        ev_desc;
  wire        ev_hit;
  wire        ev_learn;
  wire        ev_drop_tbl;
  wire        ev_learn_drop;
  wire        ev_move;
  wire        ev_stash_put;
  wire        ev_retire;
  wire        ev_parity_tbl;
  wire        ev_enq;
  wire        ev_drop_q;
  wire        ev_deq;
  wire        ev_deq_empty;
  wire        ev_err_pkt;
  wire        ev_parity_q;
  wire        ev_framing;
  wire        ev_scrub;
  wire        ev_reclaim;
  wire        tbl_empty;
  wire [9:0]  g_free_ctx;
  wire [5:0]  g_stash_used;
  wire [5:0]  g_iq_used;
  wire [12:0] g_free_cells;
  wire [9:0]  g_open_packets;

  // ROW-FAULT LIST
  wire [3:0]  row_fault_clear;
  wire [47:0] row_fault;
  wire        row_disabled;
  wire        row_fault_full;

  // FLOW-TABLE BANK PORTS
  wire [3:0]   ft_men;
  wire [3:0]   ft_wen;
  wire [3:0]   ft_ren;
  wire [31:0]  ft_addr;
  wire [255:0] ft_din;
  wire [255:0] ft_dout;

  // CONTEXT TABLE PORTS
  wire        hd_a_men;
  wire        hd_a_wen;
  wire        hd_a_ren;
  wire [8:0]  hd_a_addr;
  wire [31:0] hd_a_din;
  wire [31:0] hd_a_bm;
  wire [31:0] hd_a_dout;
  wire        hd_b_men;
  wire        hd_b_wen;
  wire        hd_b_ren;
  wire [8:0]  hd_b_addr;
  wire [31:0] hd_b_din;
  wire [31:0] hd_b_bm;
  wire [31:0] hd_b_dout;
  wire        tl_a_men;
  wire        tl_a_wen;
  wire        tl_a_ren;
  wire [8:0]  tl_a_addr;
  wire [31:0] tl_a_din;
  wire [31:0] tl_a_bm;
  wire [31:0] tl_a_dout;
  wire        tl_b_men;
  wire        tl_b_wen;
  wire        tl_b_ren;
  wire [8:0]  tl_b_addr;
  wire [31:0] tl_b_din;
  wire [31:0] tl_b_bm;
  wire [31:0] tl_b_dout;

  // LINK MEMORY PORTS
  wire [7:0]   ln_a_men;
  wire [7:0]   ln_a_wen;
  wire [7:0]   ln_a_ren;
  wire [71:0]  ln_a_addr;
  wire [127:0] ln_a_din;
  wire [127:0] ln_a_bm;
  wire [127:0] ln_a_dout;
  wire [7:0]   ln_b_men;
  wire [7:0]   ln_b_wen;
  wire [7:0]   ln_b_ren;
  wire [71:0]  ln_b_addr;
  wire [127:0] ln_b_din;
  wire [127:0] ln_b_bm;
  wire [127:0] ln_b_dout;

  // BIST PINS
  wire        bist_en;
  wire        bist_ft_men;
  wire        bist_a_men;
  wire        bist_a_wen;
  wire        bist_a_ren;
  wire        bist_b_men;
  wire [8:0]  bist_addr;
  wire        bist_data;
  wire        bist_holding;
  wire        bist_running;
  wire [13:0] bist_fail;

  // TABLE SIDE
  fqm_table #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_table (
    .clk             (clk_core),
    .rst_n           (rst_func_n),
    .list_rst_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .cls_valid       (cls_valid),
    .cls_ready       (cls_ready),
    .cls_key         (cls_key),
    .cls_sop         (cls_sop),
    .cls_eop         (cls_eop),
    .lk_valid        (lk_valid),
    .lk_drop         (lk_drop),
    .lk_new          (lk_new),
    .lk_ctx          (lk_ctx),
    .lk_sop          (lk_sop),
    .lk_eop          (lk_eop),
    .sw_check        (sw_check),
    .sw_check_ctx    (sw_check_ctx),
    .sw_check_ok     (sw_check_ok),
    .sw_free         (sw_free),
    .sw_free_ctx     (sw_free_ctx),
    .age_restart     (age_restart),
    .age_restart_ctx (age_restart_ctx),
    .sweep_pass      (sweep_pass),
    .table_init_done (table_init_done),
    .queue_init_done (queue_init_done),
    .cfg_seed0       (cfg_seed0),
    .cfg_seed1       (cfg_seed1),
    .cfg_lookup_en   (cfg_lookup_en),
    .tbl_empty       (tbl_empty),
    .row_fault_clear (row_fault_clear),
    .row_fault       (row_fault),
    .row_disabled    (row_disabled),
    .row_fault_full  (row_fault_full),
    .ev_desc         (ev_desc),
    .ev_hit          (ev_hit),
    .ev_learn        (ev_learn),
    .ev_drop_tbl     (ev_drop_tbl),
    .ev_learn_drop   (ev_learn_drop),
    .ev_move         (ev_move),
    .ev_stash_put    (ev_stash_put),
    .ev_retire       (ev_retire),
    .ev_parity_tbl   (ev_parity_tbl),
    .ev_scrub        (ev_scrub),
    .ev_reclaim      (ev_reclaim),
    .g_free_ctx      (g_free_ctx),
    .g_stash_used    (g_stash_used),
    .g_iq_used       (g_iq_used),
    .ft_men          (ft_men),
    .ft_wen          (ft_wen),
    .ft_ren          (ft_ren),
    .ft_addr         (ft_addr),
    .ft_din          (ft_din),
    .ft_dout         (ft_dout)
  );

  // QUEUE SIDE
  fqm_queue u_queue (
    .clk              (clk_core),
    .rst_n            (rst_func_n),
    .scan_en          (scan_en),
    .lk_valid         (lk_valid),
    .lk_drop          (lk_drop),
    .lk_new           (lk_new),
    .lk_ctx           (lk_ctx),
    .lk_sop           (lk_sop),
    .lk_eop           (lk_eop),
    .sw_check         (sw_check),
    .sw_check_ctx     (sw_check_ctx),
    .sw_check_ok      (sw_check_ok),
    .sw_free          (sw_free),
    .sw_free_ctx      (sw_free_ctx),
    .age_restart      (age_restart),
    .age_restart_ctx  (age_restart_ctx),
    .sweep_pass       (sweep_pass),
    .queue_init_done  (queue_init_done),
    .cfg_queue_limit  (cfg_queue_limit),
    .bw_valid         (bw_valid),
    .bw_cell          (bw_cell),
    .bw_drop          (bw_drop),
    .sch_deq_valid    (sch_deq_valid),
    .sch_deq_ready    (sch_deq_ready),
    .sch_deq_ctx      (sch_deq_ctx),
    .sch_cell_valid   (sch_cell_valid),
    .sch_cell         (sch_cell),
    .sch_cell_eop     (sch_cell_eop),
    .sch_cell_err     (sch_cell_err),
    .sch_evt_valid    (sch_evt_valid),
    .sch_evt_ctx      (sch_evt_ctx),
    .sch_evt_nonempty (sch_evt_nonempty),
    .ev_enq           (ev_enq),
    .ev_drop_q        (ev_drop_q),
    .ev_deq           (ev_deq),
    .ev_deq_empty     (ev_deq_empty),
    .ev_err_pkt       (ev_err_pkt),
    .ev_parity_q      (ev_parity_q),
    .ev_framing       (ev_framing),
    .g_free_cells     (g_free_cells),
    .g_open_packets   (g_open_packets),
    .hd_a_men         (hd_a_men),
    .hd_a_wen         (hd_a_wen),
    .hd_a_ren         (hd_a_ren),
    .hd_a_addr        (hd_a_addr),
    .hd_a_din         (hd_a_din),
    .hd_a_bm          (hd_a_bm),
    .hd_a_dout        (hd_a_dout),
    .hd_b_men         (hd_b_men),
    .hd_b_wen         (hd_b_wen),
    .hd_b_ren         (hd_b_ren),
    .hd_b_addr        (hd_b_addr),
    .hd_b_din         (hd_b_din),
    .hd_b_bm          (hd_b_bm),
    .hd_b_dout        (hd_b_dout),
    .tl_a_men         (tl_a_men),
    .tl_a_wen         (tl_a_wen),
    .tl_a_ren         (tl_a_ren),
    .tl_a_addr        (tl_a_addr),
    .tl_a_din         (tl_a_din),
    .tl_a_bm          (tl_a_bm),
    .tl_a_dout        (tl_a_dout),
    .tl_b_men         (tl_b_men),
    .tl_b_wen         (tl_b_wen),
    .tl_b_ren         (tl_b_ren),
    .tl_b_addr        (tl_b_addr),
    .tl_b_din         (tl_b_din),
    .tl_b_bm          (tl_b_bm),
    .tl_b_dout        (tl_b_dout),
    .ln_a_men         (ln_a_men),
    .ln_a_wen         (ln_a_wen),
    .ln_a_ren         (ln_a_ren),
    .ln_a_addr        (ln_a_addr),
    .ln_a_din         (ln_a_din),
    .ln_a_bm          (ln_a_bm),
    .ln_a_dout        (ln_a_dout),
    .ln_b_men         (ln_b_men),
    .ln_b_wen         (ln_b_wen),
    .ln_b_ren         (ln_b_ren),
    .ln_b_addr        (ln_b_addr),
    .ln_b_din         (ln_b_din),
    .ln_b_bm          (ln_b_bm),
    .ln_b_dout        (ln_b_dout)
  );

  // REGISTER PORT
  wire        req_level;
  wire        req_we;
  wire [9:0]  req_addr;
  wire [31:0] req_wdata;
  wire        ack_level;
  wire        core_ready;
  wire [31:0] core_rdata;

  fqm_reg_if u_reg_if (
    .clk         (clk_reg),
    .rst_n       (handshake_reg_rst_n),
    .rdata_rst_n (rst_reg_sync_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr[11:2]),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .req_level   (req_level),
    .req_we      (req_we),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_level   (ack_level),
    .core_ready  (core_ready),
    .core_rdata  (core_rdata)
  );

  fqm_reg_core u_reg_core (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .handshake_rst_n (handshake_core_rst_n),
    .scan_en         (scan_en),
    .req_level       (req_level),
    .req_we          (req_we),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_level       (ack_level),
    .core_ready      (core_ready),
    .rdata           (core_rdata),
    .cfg_seed0       (cfg_seed0),
    .cfg_seed1       (cfg_seed1),
    .cfg_lookup_en   (cfg_lookup_en),
    .cfg_queue_limit (cfg_queue_limit),
    .table_init_done (table_init_done),
    .queue_init_done (queue_init_done),
    .tbl_empty       (tbl_empty),
    .bist_holding    (bist_holding),
    .bist_fail       (bist_fail),
    .bist_done       (mbist_done),
    .bist_running    (bist_running),
    .row_fault       (row_fault),
    .row_disabled    (row_disabled),
    .row_fault_full  (row_fault_full),
    .row_fault_clear (row_fault_clear),
    .ev_desc         (ev_desc),
    .ev_hit          (ev_hit),
    .ev_learn        (ev_learn),
    .ev_drop_tbl     (ev_drop_tbl),
    .ev_learn_drop   (ev_learn_drop),
    .ev_move         (ev_move),
    .ev_stash_put    (ev_stash_put),
    .ev_retire       (ev_retire),
    .ev_parity_tbl   (ev_parity_tbl),
    .ev_scrub        (ev_scrub),
    .ev_reclaim      (ev_reclaim),
    .ev_enq          (ev_enq),
    .ev_drop_q       (ev_drop_q),
    .ev_deq          (ev_deq),
    .ev_deq_empty    (ev_deq_empty),
    .ev_err_pkt      (ev_err_pkt),
    .ev_parity_q     (ev_parity_q),
    .ev_framing      (ev_framing),
    .g_free_ctx      (g_free_ctx),
    .g_stash_used    (g_stash_used),
    .g_iq_used       (g_iq_used),
    .g_free_cells    (g_free_cells),
    .g_open_packets  (g_open_packets)
  );

  // MEMORY BIST
  fqm_mbist u_mbist (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .request     (mbist_request),
    .func_run    (func_run),
    .holding     (bist_holding),
    .running     (bist_running),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .fail_bits   (bist_fail),
    .bist_en     (bist_en),
    .ft_men      (bist_ft_men),
    .a_men       (bist_a_men),
    .a_wen       (bist_a_wen),
    .a_ren       (bist_a_ren),
    .b_men       (bist_b_men),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .ft_dout     (ft_dout),
    .head_a_dout (hd_a_dout),
    .head_b_dout (hd_b_dout),
    .tail_a_dout (tl_a_dout),
    .tail_b_dout (tl_b_dout),
    .link_a_dout (ln_a_dout),
    .link_b_dout (ln_b_dout)
  );

  // FLOW-TABLE BANKS
  fqm_sram_1p256x64 u_ft_w0b0 (
    .clk       (clk_core),
    .men       (ft_men[0]),
    .wen       (ft_wen[0]),
    .ren       (ft_ren[0]),
    .addr      (ft_addr[7:0]),
    .din       (ft_din[63:0]),
    .bm        ({64{1'b1}}),
    .dout      (ft_dout[63:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_ft_men),
    .bist_wen  (bist_a_wen),
    .bist_ren  (bist_a_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  fqm_sram_1p256x64 u_ft_w0b1 (
    .clk       (clk_core),
    .men       (ft_men[1]),
    .wen       (ft_wen[1]),
    .ren       (ft_ren[1]),
    .addr      (ft_addr[15:8]),
    .din       (ft_din[127:64]),
    .bm        ({64{1'b1}}),
    .dout      (ft_dout[127:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_ft_men),
    .bist_wen  (bist_a_wen),
    .bist_ren  (bist_a_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  fqm_sram_1p256x64 u_ft_w1b0 (
    .clk       (clk_core),
    .men       (ft_men[2]),
    .wen       (ft_wen[2]),
    .ren       (ft_ren[2]),
    .addr      (ft_addr[23:16]),
    .din       (ft_din[191:128]),
    .bm        ({64{1'b1}}),
    .dout      (ft_dout[191:128]),
    .bist_en   (bist_en),
    .bist_men  (bist_ft_men),
    .bist_wen  (bist_a_wen),
    .bist_ren  (bist_a_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  fqm_sram_1p256x64 u_ft_w1b1 (
    .clk       (clk_core),
    .men       (ft_men[3]),
    .wen       (ft_wen[3]),
    .ren       (ft_ren[3]),
    .addr      (ft_addr[31:24]),
    .din       (ft_din[255:192]),
    .bm        ({64{1'b1}}),
    .dout      (ft_dout[255:192]),
    .bist_en   (bist_en),
    .bist_men  (bist_ft_men),
    .bist_wen  (bist_a_wen),
    .bist_ren  (bist_a_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  // CONTEXT HEAD AND TAIL TABLES

  fqm_sram_2p512x32 u_ctx_head (
    .clk         (clk_core),
    .a_men       (hd_a_men),
    .a_wen       (hd_a_wen),
    .a_ren       (hd_a_ren),
    .a_addr      (hd_a_addr),
    .a_din       (hd_a_din),
    .a_bm        (hd_a_bm),
    .a_dout      (hd_a_dout),
    .b_men       (hd_b_men),
    .b_wen       (hd_b_wen),
    .b_ren       (hd_b_ren),
    .b_addr      (hd_b_addr),
    .b_din       (hd_b_din),
    .b_bm        (hd_b_bm),
    .b_dout      (hd_b_dout),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({32{1'b0}}),
    .bist_bm     ({32{1'b1}})
  );

  fqm_sram_2p512x32 u_ctx_tail (
    .clk         (clk_core),
    .a_men       (tl_a_men),
    .a_wen       (tl_a_wen),
    .a_ren       (tl_a_ren),
    .a_addr      (tl_a_addr),
    .a_din       (tl_a_din),
    .a_bm        (tl_a_bm),
    .a_dout      (tl_a_dout),
    .b_men       (tl_b_men),
    .b_wen       (tl_b_wen),
    .b_ren       (tl_b_ren),
    .b_addr      (tl_b_addr),
    .b_din       (tl_b_din),
    .b_bm        (tl_b_bm),
    .b_dout      (tl_b_dout),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({32{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({32{1'b0}}),
    .bist_bm     ({32{1'b1}})
  );

  // LINK MEMORIES

  fqm_sram_2p512x16 u_link0 (
    .clk         (clk_core),
    .a_men       (ln_a_men[0]),
    .a_wen       (ln_a_wen[0]),
    .a_ren       (ln_a_ren[0]),
    .a_addr      (ln_a_addr[8:0]),
    .a_din       (ln_a_din[15:0]),
    .a_bm        (ln_a_bm[15:0]),
    .a_dout      (ln_a_dout[15:0]),
    .b_men       (ln_b_men[0]),
    .b_wen       (ln_b_wen[0]),
    .b_ren       (ln_b_ren[0]),
    .b_addr      (ln_b_addr[8:0]),
    .b_din       (ln_b_din[15:0]),
    .b_bm        (ln_b_bm[15:0]),
    .b_dout      (ln_b_dout[15:0]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({16{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({16{1'b0}}),
    .bist_bm     ({16{1'b1}})
  );

  fqm_sram_2p512x16 u_link1 (
    .clk         (clk_core),
    .a_men       (ln_a_men[1]),
    .a_wen       (ln_a_wen[1]),
    .a_ren       (ln_a_ren[1]),
    .a_addr      (ln_a_addr[17:9]),
    .a_din       (ln_a_din[31:16]),
    .a_bm        (ln_a_bm[31:16]),
    .a_dout      (ln_a_dout[31:16]),
    .b_men       (ln_b_men[1]),
    .b_wen       (ln_b_wen[1]),
    .b_ren       (ln_b_ren[1]),
    .b_addr      (ln_b_addr[17:9]),
    .b_din       (ln_b_din[31:16]),
    .b_bm        (ln_b_bm[31:16]),
    .b_dout      (ln_b_dout[31:16]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({16{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({16{1'b0}}),
    .bist_bm     ({16{1'b1}})
  );

  fqm_sram_2p512x16 u_link2 (
    .clk         (clk_core),
    .a_men       (ln_a_men[2]),
    .a_wen       (ln_a_wen[2]),
    .a_ren       (ln_a_ren[2]),
    .a_addr      (ln_a_addr[26:18]),
    .a_din       (ln_a_din[47:32]),
    .a_bm        (ln_a_bm[47:32]),
    .a_dout      (ln_a_dout[47:32]),
    .b_men       (ln_b_men[2]),
    .b_wen       (ln_b_wen[2]),
    .b_ren       (ln_b_ren[2]),
    .b_addr      (ln_b_addr[26:18]),
    .b_din       (ln_b_din[47:32]),
    .b_bm        (ln_b_bm[47:32]),
    .b_dout      (ln_b_dout[47:32]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({16{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({16{1'b0}}),
    .bist_bm     ({16{1'b1}})
  );

  fqm_sram_2p512x16 u_link3 (
    .clk         (clk_core),
    .a_men       (ln_a_men[3]),
    .a_wen       (ln_a_wen[3]),
    .a_ren       (ln_a_ren[3]),
    .a_addr      (ln_a_addr[35:27]),
    .a_din       (ln_a_din[63:48]),
    .a_bm        (ln_a_bm[63:48]),
    .a_dout      (ln_a_dout[63:48]),
    .b_men       (ln_b_men[3]),
    .b_wen       (ln_b_wen[3]),
    .b_ren       (ln_b_ren[3]),
    .b_addr      (ln_b_addr[35:27]),
    .b_din       (ln_b_din[63:48]),
    .b_bm        (ln_b_bm[63:48]),
    .b_dout      (ln_b_dout[63:48]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({16{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({16{1'b0}}),
    .bist_bm     ({16{1'b1}})
  );

  fqm_sram_2p512x16 u_link4 (
    .clk         (clk_core),
    .a_men       (ln_a_men[4]),
    .a_wen       (ln_a_wen[4]),
    .a_ren       (ln_a_ren[4]),
    .a_addr      (ln_a_addr[44:36]),
    .a_din       (ln_a_din[79:64]),
    .a_bm        (ln_a_bm[79:64]),
    .a_dout      (ln_a_dout[79:64]),
    .b_men       (ln_b_men[4]),
    .b_wen       (ln_b_wen[4]),
    .b_ren       (ln_b_ren[4]),
    .b_addr      (ln_b_addr[44:36]),
    .b_din       (ln_b_din[79:64]),
    .b_bm        (ln_b_bm[79:64]),
    .b_dout      (ln_b_dout[79:64]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({16{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({16{1'b0}}),
    .bist_bm     ({16{1'b1}})
  );

  fqm_sram_2p512x16 u_link5 (
    .clk         (clk_core),
    .a_men       (ln_a_men[5]),
    .a_wen       (ln_a_wen[5]),
    .a_ren       (ln_a_ren[5]),
    .a_addr      (ln_a_addr[53:45]),
    .a_din       (ln_a_din[95:80]),
    .a_bm        (ln_a_bm[95:80]),
    .a_dout      (ln_a_dout[95:80]),
    .b_men       (ln_b_men[5]),
    .b_wen       (ln_b_wen[5]),
    .b_ren       (ln_b_ren[5]),
    .b_addr      (ln_b_addr[53:45]),
    .b_din       (ln_b_din[95:80]),
    .b_bm        (ln_b_bm[95:80]),
    .b_dout      (ln_b_dout[95:80]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({16{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({16{1'b0}}),
    .bist_bm     ({16{1'b1}})
  );

  fqm_sram_2p512x16 u_link6 (
    .clk         (clk_core),
    .a_men       (ln_a_men[6]),
    .a_wen       (ln_a_wen[6]),
    .a_ren       (ln_a_ren[6]),
    .a_addr      (ln_a_addr[62:54]),
    .a_din       (ln_a_din[111:96]),
    .a_bm        (ln_a_bm[111:96]),
    .a_dout      (ln_a_dout[111:96]),
    .b_men       (ln_b_men[6]),
    .b_wen       (ln_b_wen[6]),
    .b_ren       (ln_b_ren[6]),
    .b_addr      (ln_b_addr[62:54]),
    .b_din       (ln_b_din[111:96]),
    .b_bm        (ln_b_bm[111:96]),
    .b_dout      (ln_b_dout[111:96]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({16{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({16{1'b0}}),
    .bist_bm     ({16{1'b1}})
  );

  fqm_sram_2p512x16 u_link7 (
    .clk         (clk_core),
    .a_men       (ln_a_men[7]),
    .a_wen       (ln_a_wen[7]),
    .a_ren       (ln_a_ren[7]),
    .a_addr      (ln_a_addr[71:63]),
    .a_din       (ln_a_din[127:112]),
    .a_bm        (ln_a_bm[127:112]),
    .a_dout      (ln_a_dout[127:112]),
    .b_men       (ln_b_men[7]),
    .b_wen       (ln_b_wen[7]),
    .b_ren       (ln_b_ren[7]),
    .b_addr      (ln_b_addr[71:63]),
    .b_din       (ln_b_din[127:112]),
    .b_bm        (ln_b_bm[127:112]),
    .b_dout      (ln_b_dout[127:112]),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  ({16{bist_data}}),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (bist_b_men),
    .bist_b_addr (bist_addr),
    .bist_b_din  ({16{1'b0}}),
    .bist_bm     ({16{1'b1}})
  );

  // SCAN
  // Chains are stitched in the layout, so scan_in has no load here and scan_en only opens the clock
  // gates. Byte-offset bits are ignored.
  wire unused_pins = ^{scan_in, reg_addr[1:0]};

  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
