// Memory BIST run on the netlist, with an optional stuck read bit in one macro.
`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD_NS = 7.143;
  localparam real REG_PERIOD_NS = 33.333;
  localparam int MACRO_COUNT = 14;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h300;

  // PORTS
  logic        clk_core = 0;
  logic        clk_reg = 0;
  logic        rst_core_n = 0;
  logic        rst_reg_n = 0;
  logic        mbist_en = 0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [11:0] reg_addr = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         mbist_done;
  wire         mbist_fail;
  wire         cls_ready;
  wire         bw_valid;
  wire  [11:0] bw_cell;
  wire         bw_drop;
  wire         sch_deq_ready;
  wire         sch_cell_valid;
  wire  [11:0] sch_cell;
  wire         sch_cell_eop;
  wire         sch_cell_err;
  wire         sch_evt_valid;
  wire  [8:0]  sch_evt_ctx;
  wire         sch_evt_nonempty;
  wire  [7:0]  scan_out;

  roller_fqm dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .cls_valid        (1'b0),
    .cls_ready        (cls_ready),
    .cls_key          (48'h0),
    .cls_sop          (1'b0),
    .cls_eop          (1'b0),
    .bw_valid         (bw_valid),
    .bw_cell          (bw_cell),
    .bw_drop          (bw_drop),
    .sch_deq_valid    (1'b0),
    .sch_deq_ready    (sch_deq_ready),
    .sch_deq_ctx      (9'h0),
    .sch_cell_valid   (sch_cell_valid),
    .sch_cell         (sch_cell),
    .sch_cell_eop     (sch_cell_eop),
    .sch_cell_err     (sch_cell_err),
    .sch_evt_valid    (sch_evt_valid),
    .sch_evt_ctx      (sch_evt_ctx),
    .sch_evt_nonempty (sch_evt_nonempty),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (32'h0),
    .reg_rdata        (reg_rdata),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h0),
    .scan_out         (scan_out),
    .mbist_en         (mbist_en),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;

  int errors = 0;

  function automatic void fail(string message);
    $display("error at %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // STUCK BIT
  // +stuck_macro=N holds read data bit STUCK_BIT of macro N (BIST_STATUS numbering) at 0,
  // on port A, or with +stuck_port_b on port B of a two-port macro.
  localparam int STUCK_BIT = 3;
  int stuck_macro = -1;
  bit stuck_port_b = 0;

  initial begin
    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    stuck_port_b = $test$plusargs("stuck_port_b");
    if (!stuck_port_b) begin
      case (stuck_macro)
        -1: ;
        0:  force dut.\u_ft_w0b0.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        1:  force dut.\u_ft_w0b1.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        2:  force dut.\u_ft_w1b0.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        3:  force dut.\u_ft_w1b1.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        4:  force dut.\u_ctx_head.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        5:  force dut.\u_ctx_tail.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        6:  force dut.\u_link0.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        7:  force dut.\u_link1.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        8:  force dut.\u_link2.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        9:  force dut.\u_link3.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        10: force dut.\u_link4.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        11: force dut.\u_link5.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        12: force dut.\u_link6.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        13: force dut.\u_link7.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
        default: $fatal(1, "MBIST FAIL: no macro %0d", stuck_macro);
      endcase
    end
    else begin
      case (stuck_macro)
        4:  force dut.\u_ctx_head.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        5:  force dut.\u_ctx_tail.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        6:  force dut.\u_link0.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        7:  force dut.\u_link1.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        8:  force dut.\u_link2.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        9:  force dut.\u_link3.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        10: force dut.\u_link4.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        11: force dut.\u_link5.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        12: force dut.\u_link6.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        13: force dut.\u_link7.u_macro .B_DOUT[STUCK_BIT] = 1'b0;
        default: $fatal(1, "MBIST FAIL: macro %0d has no port B", stuck_macro);
      endcase
    end
    if (stuck_macro >= 0)
      $display("read data bit %0d of macro %0d held at 0 on port %s", STUCK_BIT, stuck_macro, stuck_port_b ? "B" : "A");
  end

  // REGISTER READ
  // Four-phase handshake from the clk_reg side. An unknown acknowledge is an error.
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge clk_reg);
    reg_addr = address;
    reg_we = 0;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (++waited > 200)
        $fatal(1, "MBIST FAIL: no reg_ack for a read of %h", address);
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      if (++waited > 200)
        $fatal(1, "MBIST FAIL: reg_ack did not fall after a read of %h", address);
    end while (reg_ack !== 1'b0);
  endtask

  // EDGE COUNT
  // Edge 0 is the first clk_core edge that samples mbist_en = 1. Outputs are read at
  // the falling edge, so an output seen after edge n was updated by edge n.
  int edge_count = -1;
  int done_edge = -1;
  bit in_reset = 1;

  always @(posedge clk_core) begin
    if (edge_count >= 0 || mbist_en === 1'b1)
      edge_count++;
  end

  always @(negedge clk_core) begin
    if (!in_reset) begin
      if ($isunknown({mbist_done, mbist_fail}))
        fail($sformatf("mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
      if (mbist_fail === 1'b1 && done_edge < 0)
        fail($sformatf("mbist_fail high at edge %0d", edge_count));
      if (mbist_done === 1'b1 && done_edge < 0 && edge_count >= 0)
        done_edge = edge_count;
      if (mbist_done === 1'b1 && edge_count < 0)
        fail("mbist_done high before mbist_en");
    end
  end

  // RUN
  int mbist_cycles;
  logic [31:0] status;
  logic fail_at_done;

  initial begin
    if (!$value$plusargs("mbist_cycles=%d", mbist_cycles))
      $fatal(1, "MBIST FAIL: +mbist_cycles not given");

    // Reset longer than four clk_reg periods, then init and a few idle cycles.
    #200;
    rst_reg_n = 1;
    rst_core_n = 1;
    repeat (4) @(posedge clk_core);
    in_reset = 0;
    repeat (600) @(posedge clk_core);

    // mbist_en changes at a falling edge, so the next rising edge is edge 0.
    @(negedge clk_core);
    mbist_en = 1;
    while (done_edge < 0 && edge_count <= mbist_cycles + 2)
      @(negedge clk_core);
    if (done_edge < 0)
      fail($sformatf("mbist_done did not rise by edge %0d", mbist_cycles + 2));
    else if (done_edge != mbist_cycles)
      fail($sformatf("mbist_done rose at edge %0d, published at %0d", done_edge, mbist_cycles));
    else
      $display("mbist_done rose at edge %0d", done_edge);
    fail_at_done = mbist_fail;
    if (mbist_fail !== 1'b0)
      fail($sformatf("mbist_fail %b at the end", mbist_fail));

    // Per-macro result while mbist_en is still high, then once more after it falls.
    reg_read(ADDR_BIST_STATUS, status);
    $display("BIST_STATUS %h: fail bits %b, done %b, running %b", status, status[13:0], status[16], status[17]);
    if (status[13:0] !== '0) begin
      for (int macro = 0; macro < MACRO_COUNT; macro++)
        if (status[macro] !== 1'b0)
          fail($sformatf("macro %0d failed", macro));
    end
    if (status[17:16] !== 2'b01)
      fail("BIST_STATUS does not show the run done");

    @(negedge clk_core);
    mbist_en = 0;
    repeat (20) @(negedge clk_core);
    if (mbist_done !== 1'b1 || mbist_fail !== fail_at_done)
      fail("result not kept after mbist_en fell");

    if (errors != 0)
      $fatal(1, "MBIST FAIL: %0d errors", errors);
    $display("MBIST PASS: done at edge %0d, 14 macros pass", done_edge);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD_NS * 20000);
    $fatal(1, "MBIST FAIL: watchdog expired");
  end

endmodule
