// Per-flow queue manager with a cuckoo-hash flow table.
module roller_fqm #(
  parameter STASH_DEPTH = 16,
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

  // chains are stitched in the layout
  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
