// Four-state run from unknown state: every control output must be known once the resets have acted.
`timescale 1ns/1ps

module x_reset_tb;

  localparam real CORE_PERIOD_NS = 7.143;
  localparam real REG_PERIOD_NS = 33.333;
  localparam int SETTLE_EDGES = 4;         // clk_core edges after both releases before checking
  localparam int INIT_TIMEOUT = 2000;
  localparam int IDLE_TAIL = 300;

  // PORTS
  logic        clk_core = 0;
  logic        clk_reg = 0;
  logic        rst_core_n = 0;
  logic        rst_reg_n = 0;
  logic        cls_valid = 0;
  logic [47:0] cls_key = '0;
  logic        cls_sop = 0;
  logic        cls_eop = 0;
  logic        sch_deq_valid = 0;
  logic [8:0]  sch_deq_ctx = '0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [7:0]  scan_out;

  roller_fqm dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .cls_valid        (cls_valid),
    .cls_ready        (cls_ready),
    .cls_key          (cls_key),
    .cls_sop          (cls_sop),
    .cls_eop          (cls_eop),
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
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h0),
    .scan_out         (scan_out),
    .mbist_en         (1'b0),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;

  // CONTROL OUTPUTS
  wire [8:0] controls = {cls_ready, bw_valid, bw_drop, sch_deq_ready, sch_cell_valid,
                         sch_evt_valid, reg_ack, mbist_done, mbist_fail};
  string control_names [9] = '{"cls_ready", "bw_valid", "bw_drop", "sch_deq_ready", "sch_cell_valid",
                               "sch_evt_valid", "reg_ack", "mbist_done", "mbist_fail"};

  bit checking = 0;
  int core_edges = 0;
  int reg_edges = 0;
  int errors = 0;

  task automatic check_controls(string clock);
    for (int index = 0; index < 9; index++) begin
      if ($isunknown(controls[8 - index])) begin
        if (errors < 20)
          $display("%s edge at %0.3f ns: %s is %b", clock, $realtime, control_names[index], controls[8 - index]);
        errors++;
      end
    end
  endtask

  int written_cells = 0;
  int dequeued_cells = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      core_edges++;
      check_controls("clk_core");
      written_cells += bw_valid === 1'b1;
      dequeued_cells += sch_cell_valid === 1'b1;
    end
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      reg_edges++;
      check_controls("clk_reg");
    end
  end

  // TRAFFIC
  task automatic send(input logic [47:0] key, input bit sop, input bit eop);
    int waited = 0;
    @(negedge clk_core);
    cls_valid = 1;
    cls_key = key;
    cls_sop = sop;
    cls_eop = eop;
    do begin
      @(posedge clk_core);
      if (++waited > 100)
        $fatal(1, "X CHECK FAIL: descriptor %h not accepted", key);
    end while (cls_ready !== 1'b1);
    @(negedge clk_core);
    cls_valid = 0;
    cls_key = '0;
    cls_sop = 0;
    cls_eop = 0;
  endtask

  task automatic dequeue(input logic [8:0] context_index);
    int waited = 0;
    @(negedge clk_core);
    sch_deq_valid = 1;
    sch_deq_ctx = context_index;
    do begin
      @(posedge clk_core);
      if (++waited > 100)
        $fatal(1, "X CHECK FAIL: dequeue of %0d not accepted", context_index);
    end while (sch_deq_ready !== 1'b1);
    @(negedge clk_core);
    sch_deq_valid = 0;
    sch_deq_ctx = '0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      if (++waited > 200)
        $fatal(1, "X CHECK FAIL: no reg_ack for %h", address);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      if (++waited > 200)
        $fatal(1, "X CHECK FAIL: reg_ack did not fall for %h", address);
    end while (reg_ack !== 1'b0);
    reg_we = 0;
  endtask

  // RUN
  initial begin
    logic [31:0] value;
    automatic int waited = 0;
    string release_order;

    // Reset from time 0, longer than four clk_reg periods. +release_order=core or reg
    // lets that reset go 500 ns before the other.
    if (!$value$plusargs("release_order=%s", release_order))
      release_order = "both";
    #200;
    case (release_order)
      "both": ;
      "core": begin
        rst_core_n = 1;
        #500;
      end
      "reg": begin
        rst_reg_n = 1;
        #500;
      end
      default: $fatal(1, "X CHECK FAIL: release order %s", release_order);
    endcase
    rst_reg_n = 1;
    rst_core_n = 1;
    repeat (SETTLE_EDGES) @(posedge clk_core);
    checking = 1;

    // Initialization
    while (cls_ready !== 1'b1) begin
      @(posedge clk_core);
      if (++waited > INIT_TIMEOUT)
        $fatal(1, "X CHECK FAIL: cls_ready not seen within %0d cycles", INIT_TIMEOUT);
    end
    $display("cls_ready after %0d clk_core edges", core_edges);

    // Registers
    reg_access(0, 12'h000, 32'h0, value);
    $display("ID %h", value);
    reg_access(1, 12'h020, 32'd64, value);

    // Six flows, a three-cell packet on the first, then dequeues of each
    for (int flow = 0; flow < 6; flow++)
      send(48'h0A0B_0C00_0000 + 48'h1_0001 * flow, 1, 1);
    send(48'h0A0B_0C00_0000, 1, 0);
    send(48'h0A0B_0C00_0000, 0, 0);
    send(48'h0A0B_0C00_0000, 0, 1);
    send(48'h0F0F_0000_0001, 0, 1);
    repeat (20) @(posedge clk_core);
    for (int round = 0; round < 2; round++)
      for (int context_index = 0; context_index < 6; context_index++)
        dequeue(context_index);
    dequeue(9'd300);
    reg_access(0, 12'h10C, 32'h0, value);
    $display("ENQ_COUNT %0d", value);

    // Ten descriptors give ten bw_valid. Contexts 0 to 5 are learned in order, so the
    // two rounds return two cells of context 0 and one of each other, and 300 is empty.
    repeat (IDLE_TAIL) @(posedge clk_core);
    $display("bw_valid %0d times, sch_cell_valid %0d times", written_cells, dequeued_cells);
    if (written_cells != 10 || dequeued_cells != 7) begin
      $display("traffic did not pass: expected 10 and 7");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "X CHECK FAIL: %0d errors", errors);
    $display("X CHECK PASS: 9 control outputs known at %0d clk_core and %0d clk_reg edges, release order %s",
             core_edges, reg_edges, release_order);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD_NS * 10000);
    $fatal(1, "X CHECK FAIL: watchdog expired");
  end

endmodule
