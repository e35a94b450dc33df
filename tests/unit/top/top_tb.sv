// Unit bench for the register port crossing, the resets and the memory BIST of the top level.
`timescale 1ns/1ps

module top_tb;

  real core_period_ns = 7.143;
  real reg_half_ns = 16.6665;
  real reset_ns = 134.0;     // the specification's minimum, 4 clk_reg periods
  localparam [11:0] QUEUE_LIMIT_ADDR = 12'h020;
  localparam [11:0] BIST_STATUS_ADDR = 12'h300;
  localparam [11:0] DROP_COUNT_ADDR = 12'h110;
  localparam [11:0] PARITY_COUNT_ADDR = 12'h12C;
  localparam [11:0] CONTROL_ADDR = 12'h004;
  localparam [11:0] SEED0_ADDR = 12'h010;
  localparam [11:0] STATUS_ADDR = 12'h008;
  localparam [11:0] ID_ADDR = 12'h000;

  // CLOCKS
  reg  clk_core = 1'b0;
  reg  clk_reg = 1'b0;
  real reg_stretch_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_reg can be stretched once to move its phase against clk_core
  always begin
    #(reg_half_ns + reg_stretch_ns);
    reg_stretch_ns = 0.0;
    clk_reg = 1'b1;
    #(reg_half_ns);
    clk_reg = 1'b0;
  end

  // DUT
  reg         rst_core_n = 1'b1;
  reg         rst_reg_n = 1'b1;
  reg         cls_valid = 1'b1;
  wire        cls_ready;
  reg         sch_deq_valid = 1'b1;
  wire        sch_deq_ready;
  reg         reg_req = 1'b0;
  wire        reg_ack;
  reg         reg_we = 1'b0;
  reg  [11:0] reg_addr = 12'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire [31:0] reg_rdata;
  reg         mbist_en = 1'b0;
  wire        mbist_done;
  wire        mbist_fail;
  wire [7:0]  scan_out;
  wire        bw_valid;
  wire [11:0] bw_cell;
  wire        bw_drop;
  wire        sch_cell_valid;
  wire [11:0] sch_cell;
  wire        sch_cell_eop;
  wire        sch_cell_err;
  wire        sch_evt_valid;
  wire [8:0]  sch_evt_ctx;
  wire        sch_evt_nonempty;

  roller_fqm dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .cls_valid        (cls_valid),
    .cls_ready        (cls_ready),
    .cls_key          (48'h0123456789AB),
    .cls_sop          (1'b1),
    .cls_eop          (1'b1),
    .bw_valid         (bw_valid),
    .bw_cell          (bw_cell),
    .bw_drop          (bw_drop),
    .sch_deq_valid    (sch_deq_valid),
    .sch_deq_ready    (sch_deq_ready),
    .sch_deq_ctx      (9'd0),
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
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .mbist_en         (mbist_en),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  integer errors = 0;

  // no output is judged before the first reset has acted
  reg reset_done = 1'b0;

  reg reg_reset_done = 1'b0;

  always @(posedge rst_core_n) begin
    reset_done = 1'b1;
  end

  always @(posedge rst_reg_n) begin
    reg_reset_done = 1'b1;
  end

  task automatic fail_check(input string what);
    errors = errors + 1;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, what);
  endtask

  // REGISTER MASTER
  // Four-phase master on clk_reg. rst_reg_n resets it too, so it abandons its request at once.
  localparam [1:0] M_IDLE = 2'd0;
  localparam [1:0] M_WAIT_ACK = 2'd1;
  localparam [1:0] M_WAIT_LOW = 2'd2;

  reg  [1:0]  master_state = M_IDLE;
  reg         command_valid = 1'b0;
  reg         command_we = 1'b0;
  reg  [11:0] command_addr = 12'd0;
  reg  [31:0] command_wdata = 32'd0;
  reg  [31:0] command_rdata = 32'd0;
  reg         command_done = 1'b0;
  reg         command_abandoned = 1'b0;
  reg         command_withdraw = 1'b0;

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      if (master_state != M_IDLE) begin
        command_abandoned <= 1'b1;
        command_valid <= 1'b0;
      end
      master_state <= M_IDLE;
      reg_req <= 1'b0;
    end else begin
      case (master_state)
        M_IDLE: begin
          if (reg_ack) begin
            fail_check("reg_ack high while no request is pending");
          end
          if (command_valid) begin
            reg_req <= 1'b1;
            reg_we <= command_we;
            reg_addr <= command_addr;
            reg_wdata <= command_wdata;
            master_state <= M_WAIT_ACK;
          end
        end
        M_WAIT_ACK: begin
          if (command_withdraw && !reg_ack) begin
            // a master that gives up before the answer
            reg_req <= 1'b0;
            master_state <= M_IDLE;
            command_valid <= 1'b0;
            command_abandoned <= 1'b1;
          end else if (reg_ack) begin
            command_rdata <= reg_rdata;
            reg_req <= 1'b0;
            master_state <= M_WAIT_LOW;
          end
        end
        M_WAIT_LOW: begin
          if (!reg_ack) begin
            master_state <= M_IDLE;
            command_valid <= 1'b0;
            command_done <= 1'b1;
          end
        end
        default: begin
          master_state <= M_IDLE;
        end
      endcase
    end
  end

  // ACCESS MONITOR
  // Every access that the core carries out must be the master's current request, at most once per core reset,
  // and every acknowledge must follow such an access.
  reg  [12:0] model_queue_limit = 13'd1024;
  reg  [31:0] model_drop_count = 32'd0;
  reg  [31:0] model_parity_count = 32'd0;
  reg  [31:0] model_read_low = 32'd0;
  reg  [31:0] model_read_high = 32'd0;
  reg         model_read_known = 1'b0;
  integer     clears_with_event = 0;
  reg  [1:0]  drop_events_q = 2'd0;
  reg  [1:0]  parity_events_q = 2'd0;
  reg         drop_clear_q = 1'b0;
  reg         parity_clear_q = 1'b0;
  integer     executed_count = 0;
  integer     accesses_seen = 0;

  always @(posedge clk_core) begin
    if (reset_done && dut.u_reg_core.access_q) begin
      accesses_seen = accesses_seen + 1;
      if (dut.u_reg_core.req_we != reg_we
          || {dut.u_reg_core.req_addr, 2'b00} != reg_addr
          || reg_we && dut.u_reg_core.req_wdata != reg_wdata) begin
        fail_check($sformatf("core carried out %s %h, but the request is %s %h",
                             dut.u_reg_core.req_we ? "write" : "read", {dut.u_reg_core.req_addr, 2'b00},
                             reg_we ? "write" : "read", reg_addr));
      end
      executed_count = executed_count + 1;
      if (executed_count > 1) begin
        fail_check("core carried out one request twice without a core reset");
      end
      model_read_known = 1'b0;
      if (!dut.u_reg_core.req_we) begin
        case ({dut.u_reg_core.req_addr, 2'b00})
          ID_ADDR: begin
            model_read_known = 1'b1;
            model_read_low = 32'h46514D31;
            model_read_high = 32'h46514D31;
          end
          QUEUE_LIMIT_ADDR: begin
            model_read_known = 1'b1;
            model_read_low = {19'd0, model_queue_limit};
            model_read_high = {19'd0, model_queue_limit};
          end
          DROP_COUNT_ADDR: begin
            model_read_known = 1'b1;
            model_read_low = model_drop_count;
            model_read_high = drop_clear_q ? 32'd0 : model_drop_count + drop_events_q;
          end
          PARITY_COUNT_ADDR: begin
            model_read_known = 1'b1;
            model_read_low = model_parity_count;
            model_read_high = parity_clear_q ? 32'd0 : model_parity_count + parity_events_q;
          end
          default: begin
            model_read_known = 1'b0;
          end
        endcase
      end
    end

    // register models, held at their reset values while the core is in reset
    if (!reset_done || !rst_core_n) begin
      model_queue_limit = 13'd1024;
      model_drop_count = 32'd0;
      model_parity_count = 32'd0;
      drop_events_q = 2'd0;
      parity_events_q = 2'd0;
      drop_clear_q = 1'b0;
      parity_clear_q = 1'b0;
    end else begin
      if (dut.u_reg_core.access_q && dut.u_reg_core.req_we && {dut.u_reg_core.req_addr, 2'b00} == QUEUE_LIMIT_ADDR) begin
        model_queue_limit = dut.u_reg_core.req_wdata[12:0];
      end
      // Event pulses are registered before they count, and a clear lands one cycle after the access, so the
      // counter models follow one cycle behind. A clear wins over an increment that lands with it.
      if (drop_clear_q) begin
        if (drop_events_q != 2'd0) begin
          clears_with_event = clears_with_event + 1;
        end
        model_drop_count = 32'd0;
      end else begin
        model_drop_count = model_drop_count + drop_events_q;
      end
      if (parity_clear_q) begin
        model_parity_count = 32'd0;
      end else begin
        model_parity_count = model_parity_count + parity_events_q;
      end
      drop_events_q = dut.ev_drop_tbl + dut.ev_drop_q;
      parity_events_q = dut.ev_parity_tbl + dut.ev_parity_q;
      drop_clear_q = dut.u_reg_core.access_q && dut.u_reg_core.req_we
                     && {dut.u_reg_core.req_addr, 2'b00} == DROP_COUNT_ADDR;
      parity_clear_q = dut.u_reg_core.access_q && dut.u_reg_core.req_we
                       && {dut.u_reg_core.req_addr, 2'b00} == PARITY_COUNT_ADDR;
    end
  end

  always @(negedge rst_core_n) begin
    model_queue_limit = 13'd1024;
    model_drop_count = 32'd0;
    model_parity_count = 32'd0;
    drop_events_q = 2'd0;
    parity_events_q = 2'd0;
    drop_clear_q = 1'b0;
    parity_clear_q = 1'b0;
    executed_count = 0;
  end

  always @(posedge clk_reg) begin
    if (master_state == M_WAIT_ACK && reg_ack && rst_reg_n) begin
      if (executed_count == 0) begin
        fail_check("acknowledge for a request that the core did not carry out");
      end
      if (!reg_we && model_read_known && reg_rdata != model_read_low && reg_rdata != model_read_high) begin
        fail_check($sformatf("read %h returned %h, expected %h or %h", reg_addr, reg_rdata, model_read_low,
                             model_read_high));
      end
    end
  end

  always @(posedge reg_req) begin
    executed_count = 0;
  end

  // an access must start while the master still holds its request, allowing for the crossing
  realtime request_fall_ns = 0.0;

  always @(negedge reg_req) begin
    request_fall_ns = $realtime;
  end

  always @(posedge clk_core) begin
    if (reset_done && dut.u_reg_core.access_q && !reg_req && $realtime - request_fall_ns > 75.0) begin
      fail_check("core carried out an access after the master had lowered its request");
    end
  end

  // CLOSED REGISTER PORT
  // reg_ack must not rise from a core reset until the first sweep after it has ended, or a BIST run holds the datapath
  reg core_open = 1'b0;
  reg last_reg_ack = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_open <= 1'b0;
    end else if (dut.table_init_done && dut.queue_init_done || dut.bist_holding) begin
      core_open <= 1'b1;
    end
  end

  always @(posedge clk_reg) begin
    if (reset_done && reg_reset_done && reg_ack && !last_reg_ack && (!core_open || !rst_core_n)) begin
      fail_check("reg_ack rose while the core was in reset or in its first sweep");
    end
    last_reg_ack <= reg_ack;
  end

  // ROUND TRIP
  // clk_reg edges from the edge that first samples a reg_req change to the first edge that samples the
  // same change of reg_ack. Only accesses that follow a whole access with no reset since are counted,
  // because the first access after rst_reg_n also waits for the core's ready flag to cross again.
  integer trip_edge = 0;
  integer trip_start = 0;
  integer trip_rise_min = 1000;
  integer trip_rise_max = 0;
  integer trip_fall_min = 1000;
  integer trip_fall_max = 0;
  integer trips = 0;
  reg     trip_clean = 1'b0;
  reg     trip_settled = 1'b0;
  reg     trip_request = 1'b0;
  reg     trip_ack = 1'b0;

  always @(negedge rst_core_n or negedge rst_reg_n) begin
    trip_clean = 1'b0;
    trip_settled = 1'b0;
  end

  always @(posedge clk_reg) begin
    trip_edge = trip_edge + 1;
    if (reg_req && !trip_request) begin
      trip_start = trip_edge;
      trip_clean = rst_core_n && rst_reg_n && core_open && trip_settled;
    end
    if (!reg_req && trip_request) begin
      trip_start = trip_edge;
    end
    if (trip_clean && reg_ack && !trip_ack) begin
      trip_rise_min = trip_edge - trip_start < trip_rise_min ? trip_edge - trip_start : trip_rise_min;
      trip_rise_max = trip_edge - trip_start > trip_rise_max ? trip_edge - trip_start : trip_rise_max;
    end
    if (trip_clean && !reg_ack && trip_ack && !reg_req) begin
      trip_fall_min = trip_edge - trip_start < trip_fall_min ? trip_edge - trip_start : trip_fall_min;
      trip_fall_max = trip_edge - trip_start > trip_fall_max ? trip_edge - trip_start : trip_fall_max;
      trips = trips + 1;
    end
    if (rst_core_n && rst_reg_n && !reg_ack && trip_ack && !reg_req) begin
      trip_settled = 1'b1;
    end
    trip_request = reg_req;
    trip_ack = reg_ack;
  end

  // MACRO ENABLE SEQUENCE
  // No read or write on any macro at the edges just before and just after BIST_EN changes.
  wire [13:0] macro_bist_en = {
    dut.u_link7.u_macro.A_BIST_EN, dut.u_link6.u_macro.A_BIST_EN, dut.u_link5.u_macro.A_BIST_EN,
    dut.u_link4.u_macro.A_BIST_EN, dut.u_link3.u_macro.A_BIST_EN, dut.u_link2.u_macro.A_BIST_EN,
    dut.u_link1.u_macro.A_BIST_EN, dut.u_link0.u_macro.A_BIST_EN, dut.u_ctx_tail.u_macro.A_BIST_EN,
    dut.u_ctx_head.u_macro.A_BIST_EN, dut.u_ft_w1b1.u_macro.A_BIST_EN, dut.u_ft_w1b0.u_macro.A_BIST_EN,
    dut.u_ft_w0b1.u_macro.A_BIST_EN, dut.u_ft_w0b0.u_macro.A_BIST_EN};

  `define FQM_TB_ACCESS_1P(m) ( \
    m.u_macro.A_MEN & (m.u_macro.A_WEN | m.u_macro.A_REN) \
    | m.u_macro.A_BIST_MEN & (m.u_macro.A_BIST_WEN | m.u_macro.A_BIST_REN))
  `define FQM_TB_ACCESS_2P(m) ( \
    `FQM_TB_ACCESS_1P(m) \
    | m.u_macro.B_MEN & (m.u_macro.B_WEN | m.u_macro.B_REN) \
    | m.u_macro.B_BIST_MEN & (m.u_macro.B_BIST_WEN | m.u_macro.B_BIST_REN))

  wire [13:0] macro_access = {
    `FQM_TB_ACCESS_2P(dut.u_link7), `FQM_TB_ACCESS_2P(dut.u_link6), `FQM_TB_ACCESS_2P(dut.u_link5),
    `FQM_TB_ACCESS_2P(dut.u_link4), `FQM_TB_ACCESS_2P(dut.u_link3), `FQM_TB_ACCESS_2P(dut.u_link2),
    `FQM_TB_ACCESS_2P(dut.u_link1), `FQM_TB_ACCESS_2P(dut.u_link0), `FQM_TB_ACCESS_2P(dut.u_ctx_tail),
    `FQM_TB_ACCESS_2P(dut.u_ctx_head), `FQM_TB_ACCESS_1P(dut.u_ft_w1b1), `FQM_TB_ACCESS_1P(dut.u_ft_w1b0),
    `FQM_TB_ACCESS_1P(dut.u_ft_w0b1), `FQM_TB_ACCESS_1P(dut.u_ft_w0b0)};

  reg [13:0] last_bist_en = 14'd0;
  reg [13:0] last_access = 14'd0;
  integer    bist_en_changes = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (macro_bist_en != last_bist_en) begin
        bist_en_changes = bist_en_changes + 1;
        if ((last_access | macro_access) & (macro_bist_en ^ last_bist_en)) begin
          fail_check($sformatf("macro access next to a BIST_EN change: en %h access %h/%h",
                               macro_bist_en, last_access, macro_access));
        end
      end
    end
    last_bist_en = macro_bist_en;
    last_access = macro_access;
  end

  // CLOSED PORTS
  // From the edge after the synchronized mbist_en rises, the classifier and scheduler ports stay closed.
  reg request_held;

  always @(posedge clk_core) begin
    request_held <= dut.mbist_request;
  end

  always @(posedge clk_core) begin
    if (reset_done && dut.mbist_request && request_held && (cls_ready || sch_deq_ready)) begin
      fail_check("a datapath port is open during BIST");
    end
  end

  // REGISTER ACCESS TASKS
  task automatic reg_access(input bit we, input [11:0] addr, input [31:0] wdata, output [31:0] rdata);
    integer guard;
    @(posedge clk_reg);
    command_we <= we;
    command_addr <= addr;
    command_wdata <= wdata;
    command_done <= 1'b0;
    command_abandoned <= 1'b0;
    command_valid <= 1'b1;
    guard = 0;
    @(posedge clk_reg);
    while (!command_done && !command_abandoned && guard < 4000) begin
      @(posedge clk_reg);
      guard = guard + 1;
    end
    if (guard >= 4000) begin
      fail_check($sformatf("register access to %h timed out", addr));
    end
    rdata = command_rdata;
  endtask

  task automatic reg_write(input [11:0] addr, input [31:0] wdata);
    reg [31:0] ignored;
    reg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic reg_read(input [11:0] addr, output [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic wait_idle();
    while (master_state != M_IDLE || command_valid) begin
      @(posedge clk_reg);
    end
  endtask

  // RESET SWEEP
  // Phase reached by the handshake when each reset asserted: clk_reg side {request, acknowledge}
  // and the core access strobe.
  integer phase_hits [0:3][0:4];

  task automatic note_phase(input integer kind);
    integer phase;
    phase = {dut.u_reg_if.request_q, dut.u_reg_if.acknowledge_q};
    phase_hits[kind][phase] = phase_hits[kind][phase] + 1;
    if (dut.u_reg_core.access_q) begin
      phase_hits[kind][4] = phase_hits[kind][4] + 1;
    end
  endtask

  // kind 0: rst_core_n alone, 1: rst_reg_n alone, 2: both, rst_reg_n asserted later,
  // 3: both, rst_core_n asserted later; in both cases rst_core_n is released first
  task automatic reset_during_access(input integer kind, input real offset_ns, input [12:0] tag);
    reg [31:0] value;
    integer guard;
    wait_idle();
    reg_stretch_ns = $urandom_range(0, 33);
    @(posedge clk_reg);
    command_we <= 1'b1;
    command_addr <= QUEUE_LIMIT_ADDR;
    command_wdata <= {19'd0, tag};
    command_done <= 1'b0;
    command_abandoned <= 1'b0;
    command_valid <= 1'b1;
    @(posedge reg_req);
    #(offset_ns);
    note_phase(kind);
    if (kind == 0 || kind == 2) begin
      rst_core_n = 1'b0;
    end
    if (kind != 0) begin
      rst_reg_n = 1'b0;
    end
    if (kind == 3) begin
      #(offset_ns / 8.0);
      rst_core_n = 1'b0;
    end
    if (kind == 2) begin
      #(offset_ns / 8.0);
    end
    #(reset_ns - 1.0);

    // the next access is raised at the first clk_reg edge after the reset ends
    if (kind != 0) begin
      command_we <= 1'b0;
      command_addr <= ID_ADDR;
      command_done <= 1'b0;
      command_abandoned <= 1'b0;
      command_valid <= 1'b1;
    end
    #1.0;
    if (kind != 1) begin
      rst_core_n = 1'b1;
    end
    if (kind >= 2) begin
      #(offset_ns / 8.0);
    end
    if (kind != 0) begin
      rst_reg_n = 1'b1;
    end

    // rst_core_n alone: the held request is served after the sweep
    guard = 0;
    while (!command_done && guard < 4000) begin
      @(posedge clk_reg);
      guard = guard + 1;
    end
    if (!command_done) begin
      fail_check($sformatf("access after reset kind %0d was never served", kind));
    end
    reg_read(QUEUE_LIMIT_ADDR, value);
    reg_read(ID_ADDR, value);
    reg_read(QUEUE_LIMIT_ADDR, value);
    if (kind >= 2 && value[12:0] != 13'd1024) begin
      fail_check($sformatf("QUEUE_LIMIT %h after both resets", value));
    end
    if (kind == 0 && value[12:0] != tag && value[12:0] != 13'd1024) begin
      fail_check($sformatf("QUEUE_LIMIT %h after a write of %h across rst_core_n", value, tag));
    end
  endtask

  // BIST
  task automatic run_bist(input bit expect_fail, input [13:0] expect_bits);
    reg [31:0] value;
    integer guard;
    integer changes_before;
    changes_before = bist_en_changes;
    #($urandom_range(0, 20));
    mbist_en = 1'b1;
    // the register port keeps working while the BIST runs
    repeat (20) @(posedge clk_reg);
    reg_read(BIST_STATUS_ADDR, value);
    if (value[17] != 1'b1) begin
      fail_check($sformatf("BIST_STATUS %h while running", value));
    end
    guard = 0;
    while (!mbist_done && guard < 20000) begin
      @(posedge clk_core);
      guard = guard + 1;
    end
    if (!mbist_done) begin
      fail_check("mbist_done never rose");
    end
    $display("BIST finished %0d core cycles after the status read", guard);
    if (mbist_fail != expect_fail) begin
      fail_check($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail));
    end
    reg_read(BIST_STATUS_ADDR, value);
    if (value != {14'd0, 1'b0, 1'b1, 2'd0, expect_bits}) begin
      fail_check($sformatf("BIST_STATUS %h, expected fail bits %h", value, expect_bits));
    end
    if (cls_ready || sch_deq_ready) begin
      fail_check("ports open while mbist_en is high");
    end
    mbist_en = 1'b0;
    guard = 0;
    while (!cls_ready && guard < 200) begin
      @(posedge clk_core);
      guard = guard + 1;
    end
    if (!cls_ready) begin
      fail_check("classifier port did not open after BIST");
    end
    if (guard < 40) begin
      fail_check($sformatf("classifier port opened %0d cycles after BIST, before the sweep", guard));
    end
    if (!mbist_done || mbist_fail != expect_fail) begin
      fail_check("mbist_done or mbist_fail changed when mbist_en fell");
    end
    if (bist_en_changes != changes_before + 2) begin
      fail_check($sformatf("BIST_EN changed %0d times in one run", bist_en_changes - changes_before));
    end
  endtask

  // SEQUENCE
  string test_name;
  integer kind;
  integer step;
  reg [31:0] value;
  reg [31:0] first_count;

  initial begin
    for (kind = 0; kind < 4; kind = kind + 1) begin
      for (step = 0; step < 5; step = step + 1) begin
        phase_hits[kind][step] = 0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "regport";
    end
    if ($value$plusargs("reset_ns=%f", reset_ns)) begin
      $display("resets held for %0.1f ns", reset_ns);
    end
    // The crossing must not rely on the 4:1 ratio of the two clocks, so one run uses a faster clk_reg.
    if (test_name == "regport_fast") begin
      reg_half_ns = 12.5;
      test_name = "regport";
    end
    // both resets fall after time 0, so that the flops see an edge from any start state
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(reset_ns + $urandom_range(0, 30));
    rst_core_n = 1'b1;
    #($urandom_range(1, 30));
    rst_reg_n = 1'b1;

    // register map basics
    reg_read(ID_ADDR, value);
    if (value != 32'h46514D31) begin
      fail_check($sformatf("ID %h", value));
    end
    reg_read(STATUS_ADDR, value);
    if (value != 32'h02000002) begin
      fail_check($sformatf("STATUS %h after reset", value));
    end

    if (test_name == "regport") begin
      // counters: two drops in one cycle count two, a write clears and wins over an increment
      for (step = 0; step < 12; step = step + 1) begin
        reg_stretch_ns = $urandom_range(0, 9);
        reg_write(DROP_COUNT_ADDR, 32'd5);
        reg_read(DROP_COUNT_ADDR, first_count);
        reg_read(PARITY_COUNT_ADDR, value);
        reg_read(DROP_COUNT_ADDR, value);
        if (value <= first_count) begin
          fail_check($sformatf("DROP_COUNT %0d then %0d", first_count, value));
        end
      end
      $display("DROP_COUNT clears in a cycle with a drop: %0d of 12", clears_with_event);
      if (clears_with_event == 0) begin
        fail_check("no counter clear met an increment");
      end
      reg_write(PARITY_COUNT_ADDR, 32'd0);
      reg_read(PARITY_COUNT_ADDR, value);

      // seed write rule
      reg_write(SEED0_ADDR, 32'h12345678);
      reg_read(SEED0_ADDR, value);
      if (value != 32'hFFFFFFFF) begin
        fail_check($sformatf("SEED0 took a write while lookups ran: %h", value));
      end
      reg_write(CONTROL_ADDR, 32'd0);
      reg_write(SEED0_ADDR, 32'h12345678);
      reg_read(SEED0_ADDR, value);
      if (value != 32'h12345678) begin
        fail_check($sformatf("SEED0 %h after a write with lookups off", value));
      end
      reg_write(CONTROL_ADDR, 32'd1);

      // each reset at its minimum length, started at every phase of an access
      for (kind = 0; kind < 4; kind = kind + 1) begin
        for (step = 0; step < 150; step = step + 1) begin
          reset_during_access(kind, 0.5 + step * 2.9, 13'(100 + step));
        end
      end
      for (kind = 0; kind < 4; kind = kind + 1) begin
        $display("reset kind %0d at handshake phase idle %0d, requested %0d, answered %0d, releasing %0d, core access %0d",
                 kind, phase_hits[kind][0], phase_hits[kind][2], phase_hits[kind][3], phase_hits[kind][1],
                 phase_hits[kind][4]);
        for (step = 0; step < 5; step = step + 1) begin
          if (phase_hits[kind][step] == 0) begin
            fail_check($sformatf("reset kind %0d never hit handshake phase %0d", kind, step));
          end
        end
      end
      $display("core accesses seen: %0d", accesses_seen);

      // a request withdrawn while the port is still closed after rst_core_n is never carried out
      wait_idle();
      rst_core_n = 1'b0;
      #(reset_ns);
      rst_core_n = 1'b1;
      step = accesses_seen;
      command_we <= 1'b1;
      command_addr <= QUEUE_LIMIT_ADDR;
      command_wdata <= 32'd77;
      command_done <= 1'b0;
      command_abandoned <= 1'b0;
      command_valid <= 1'b1;
      repeat (9) @(posedge clk_reg);
      command_withdraw <= 1'b1;
      @(posedge clk_reg);
      @(posedge clk_reg);
      command_withdraw <= 1'b0;
      repeat (60) @(posedge clk_reg);
      if (accesses_seen != step) begin
        fail_check("a request withdrawn before the port opened was carried out");
      end
      reg_read(QUEUE_LIMIT_ADDR, value);
      if (value != 32'd1024) begin
        fail_check($sformatf("QUEUE_LIMIT %h after a withdrawn write", value));
      end
    end else if (test_name == "bist") begin
      run_bist(1'b0, 14'd0);
      // a second run from the same state, then an abandoned one
      run_bist(1'b0, 14'd0);
      mbist_en = 1'b1;
      repeat (300) @(posedge clk_core);
      mbist_en = 1'b0;
      step = 0;
      while (!cls_ready && step < 200) begin
        @(posedge clk_core);
        step = step + 1;
      end
      if (!cls_ready) begin
        fail_check("classifier port did not open after an abandoned run");
      end
      if (mbist_done || mbist_fail) begin
        fail_check("mbist_done or mbist_fail set by an abandoned run");
      end
      reg_read(BIST_STATUS_ADDR, value);
      if (value[17:16] != 2'b00) begin
        fail_check($sformatf("BIST_STATUS %h after an abandoned run", value));
      end

      // BIST requested through rst_core_n: the datapath stays held and the register port opens for the run
      wait_idle();
      rst_core_n = 1'b0;
      mbist_en = 1'b1;
      #(reset_ns);
      rst_core_n = 1'b1;
      repeat (60) @(posedge clk_reg);
      reg_read(BIST_STATUS_ADDR, value);
      if (value[17:16] != 2'b10) begin
        fail_check($sformatf("BIST_STATUS %h in a run started from reset", value));
      end
      step = 0;
      while (!mbist_done && step < 20000) begin
        @(posedge clk_core);
        step = step + 1;
      end
      if (!mbist_done || mbist_fail) begin
        fail_check("run started from reset did not pass");
      end
      mbist_en = 1'b0;
      step = 0;
      while (!cls_ready && step < 3000) begin
        @(posedge clk_core);
        step = step + 1;
      end
      if (!cls_ready) begin
        fail_check("classifier port did not open after a run started from reset");
      end
    end else if (test_name == "bist_fail") begin
      // stuck read bits: way 1 bank 0 port A, tail table port B only, link 3 port A
      force dut.u_ft_w1b0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[37] = 1'b1;
      force dut.u_ctx_tail.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[3] = 1'b0;
      force dut.u_link3.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r[15] = 1'b0;
      run_bist(1'b1, 14'b00_0010_0010_0100);
      release dut.u_ft_w1b0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[37];
      release dut.u_ctx_tail.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[3];
      release dut.u_link3.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r[15];
      run_bist(1'b0, 14'd0);
    end else begin
      fail_check({"unknown test ", test_name});
    end

    $display("round trip at %0.3f ns and %0.3f ns over %0d accesses: reg_ack seen high %0d to %0d clk_reg edges after reg_req is first seen high, low %0d to %0d edges after reg_req is first seen low",
             core_period_ns, 2.0 * reg_half_ns, trips, trip_rise_min, trip_rise_max, trip_fall_min, trip_fall_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
