// Core-clock side of the register port with the register file.
module fqm_reg_core (
  input  wire        clk,
  input  wire        rst_n,            // rst_core_n alone
  input  wire        handshake_rst_n,  // either reset, released in clk_core
  input  wire        scan_en,          // opens the clock gates in scan shift

  // FROM AND TO CLK_REG
  input  wire        req_level,
  input  wire        req_we,
  input  wire [9:0]  req_addr,
  input  wire [31:0] req_wdata,
  output wire        ack_level,
  output wire        core_ready,
  output wire [31:0] rdata,

  // CONFIGURATION
  output wire [31:0] cfg_seed0,
  output wire [31:0] cfg_seed1,
  output wire        cfg_lookup_en,
  output wire [12:0] cfg_queue_limit,

  // STATUS
  input  wire        table_init_done,
  input  wire        queue_init_done,
  input  wire        tbl_empty,
  input  wire        bist_holding,
  input  wire [13:0] bist_fail,
  input  wire        bist_done,
  input  wire        bist_running,
  input  wire [47:0] row_fault,
  input  wire        row_disabled,
  input  wire        row_fault_full,
  output reg  [3:0]  row_fault_clear,

  // EVENTS
  input  wire        ev_desc,
  input  wire        ev_hit,
  input  wire        ev_learn,
  input  wire        ev_drop_tbl,
  input  wire        ev_learn_drop,
  input  wire        ev_move,
  input  wire        ev_stash_put,
  input  wire        ev_retire,
  input  wire        ev_parity_tbl,
  input  wire        ev_scrub,
  input  wire        ev_reclaim,
  input  wire        ev_enq,
  input  wire        ev_drop_q,
  input  wire        ev_deq,
  input  wire        ev_deq_empty,
  input  wire        ev_err_pkt,
  input  wire        ev_parity_q,
  input  wire        ev_framing,

  // GAUGES
  input  wire [9:0]  g_free_ctx,
  input  wire [5:0]  g_stash_used,
  input  wire [5:0]  g_iq_used,
  input  wire [12:0] g_free_cells,
  input  wire [9:0]  g_open_packets
);

  // WORD ADDRESSES
  localparam [9:0] ADDR_ID               = 10'h000;
  localparam [9:0] ADDR_CONTROL          = 10'h001;
  localparam [9:0] ADDR_STATUS           = 10'h002;
  localparam [9:0] ADDR_SEED0            = 10'h004;
  localparam [9:0] ADDR_SEED1            = 10'h005;
  localparam [9:0] ADDR_QUEUE_LIMIT      = 10'h008;
  localparam [9:0] ADDR_DESC_COUNT       = 10'h040;
  localparam [9:0] ADDR_HIT_COUNT        = 10'h041;
  localparam [9:0] ADDR_LEARN_COUNT      = 10'h042;
  localparam [9:0] ADDR_ENQ_COUNT        = 10'h043;
  localparam [9:0] ADDR_DROP_COUNT       = 10'h044;
  localparam [9:0] ADDR_DEQ_COUNT        = 10'h045;
  localparam [9:0] ADDR_DEQ_EMPTY_COUNT  = 10'h046;
  localparam [9:0] ADDR_MOVE_COUNT       = 10'h047;
  localparam [9:0] ADDR_STASH_PUT_COUNT  = 10'h048;
  localparam [9:0] ADDR_RETIRE_COUNT     = 10'h049;
  localparam [9:0] ADDR_ERROR_COUNT      = 10'h04A;
  localparam [9:0] ADDR_PARITY_COUNT     = 10'h04B;
  localparam [9:0] ADDR_FRAMING_COUNT    = 10'h04C;
  localparam [9:0] ADDR_LEARN_DROP_COUNT = 10'h04D;
  localparam [9:0] ADDR_SCRUB_COUNT      = 10'h04E;
  localparam [9:0] ADDR_RECLAIM_COUNT    = 10'h04F;
  localparam [9:0] ADDR_FREE_CTX         = 10'h080;
  localparam [9:0] ADDR_FREE_CELLS       = 10'h081;
  localparam [9:0] ADDR_STASH_USED       = 10'h082;
  localparam [9:0] ADDR_IQ_USED          = 10'h083;
  localparam [9:0] ADDR_OPEN_PACKETS     = 10'h084;
  localparam [9:0] ADDR_ROW_FAULT0       = 10'h088;
  localparam [9:0] ADDR_ROW_FAULT1       = 10'h089;
  localparam [9:0] ADDR_ROW_FAULT2       = 10'h08A;
  localparam [9:0] ADDR_ROW_FAULT3       = 10'h08B;
  localparam [9:0] ADDR_BIST_STATUS      = 10'h0C0;

  localparam [31:0] ID_VALUE = 32'h46514D31;
  localparam [7:0]  REVISION = 8'h02;      // function revision of release 1.4

  // READY AFTER RESET
  // The port opens once the first initialization sweep after rst_core_n ends, or once the memory BIST holds the datapath.
  reg ready_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (table_init_done & queue_init_done | bist_holding) begin
      ready_q <= 1'b1;
    end
  end

  // HANDSHAKE
  wire req_sync;

  fqm_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  reg access_q;
  reg ack_q;

  // access_q is cleared by rst_core_n only. The register file then acts on a full-cycle strobe even when rst_reg_n asserts during the access.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= req_sync & ~ack_q & ~access_q & ready_q;
    end
  end

  always @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= access_q | ack_q & req_sync;
    end
  end

  wire write = access_q & req_we;
  wire read = access_q & ~req_we;

  // CONTROL AND CONFIGURATION
  reg        lookup_en_q;
  reg [31:0] seed0_q;
  reg [31:0] seed1_q;
  reg [12:0] queue_limit_q;
  reg [3:0]  lookup_idle_q;

  // Seeds change only after lookups have been off for 15 cycles, so no descriptor hashed with the old seed is still in flight.
  wire seed_write_ok = ~lookup_en_q & tbl_empty & (lookup_idle_q == 4'hF);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_idle_q <= 4'd0;
    end else if (lookup_en_q) begin
      lookup_idle_q <= 4'd0;
    end else if (lookup_idle_q != 4'hF) begin
      lookup_idle_q <= lookup_idle_q + 4'd1;
    end
  end

  // The configuration registers load only at a register write, behind a gate of their own.
  wire config_clk;

  fqm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_en_q <= 1'b1;
      seed0_q <= 32'hFFFFFFFF;
      seed1_q <= 32'h0000FFFF;
      queue_limit_q <= 13'd1024;
    end else if (write) begin
      if (req_addr == ADDR_CONTROL) begin
        lookup_en_q <= req_wdata[0];
      end
      if (req_addr == ADDR_SEED0 && seed_write_ok) begin
        seed0_q <= req_wdata;
      end
      if (req_addr == ADDR_SEED1 && seed_write_ok) begin
        seed1_q <= req_wdata;
      end
      if (req_addr == ADDR_QUEUE_LIMIT) begin
        queue_limit_q <= req_wdata[12:0];
      end
    end
  end

  // EVENT REGISTERS
  // The pulses come from all over the datapath, so they are registered here before the 32-bit increments.
  reg [17:0] event_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= 18'd0;
    end else begin
      event_q <= {ev_reclaim, ev_scrub,
                  ev_learn_drop, ev_framing, ev_parity_q, ev_err_pkt, ev_deq_empty, ev_deq, ev_drop_q, ev_enq,
                  ev_parity_tbl, ev_retire, ev_stash_put, ev_move, ev_drop_tbl, ev_learn, ev_hit, ev_desc};
    end
  end

  wire desc_event = event_q[0];
  wire hit_event = event_q[1];
  wire learn_event = event_q[2];
  wire drop_tbl_event = event_q[3];
  wire move_event = event_q[4];
  wire stash_put_event = event_q[5];
  wire retire_event = event_q[6];
  wire parity_tbl_event = event_q[7];
  wire enq_event = event_q[8];
  wire drop_q_event = event_q[9];
  wire deq_event = event_q[10];
  wire deq_empty_event = event_q[11];
  wire err_pkt_event = event_q[12];
  wire parity_q_event = event_q[13];
  wire framing_event = event_q[14];
  wire learn_drop_event = event_q[15];
  wire scrub_event = event_q[16];
  wire reclaim_event = event_q[17];

  // COUNTER CLEARS
  // A clear lands one cycle after the access strobe, so the crossing address only feeds a short decode.
  reg [15:0] clear_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 16'd0;
    end else begin
      clear_q[0] <= write & (req_addr == ADDR_DESC_COUNT);
      clear_q[1] <= write & (req_addr == ADDR_HIT_COUNT);
      clear_q[2] <= write & (req_addr == ADDR_LEARN_COUNT);
      clear_q[3] <= write & (req_addr == ADDR_ENQ_COUNT);
      clear_q[4] <= write & (req_addr == ADDR_DROP_COUNT);
      clear_q[5] <= write & (req_addr == ADDR_DEQ_COUNT);
      clear_q[6] <= write & (req_addr == ADDR_DEQ_EMPTY_COUNT);
      clear_q[7] <= write & (req_addr == ADDR_MOVE_COUNT);
      clear_q[8] <= write & (req_addr == ADDR_STASH_PUT_COUNT);
      clear_q[9] <= write & (req_addr == ADDR_RETIRE_COUNT);
      clear_q[10] <= write & (req_addr == ADDR_ERROR_COUNT);
      clear_q[11] <= write & (req_addr == ADDR_PARITY_COUNT);
      clear_q[12] <= write & (req_addr == ADDR_FRAMING_COUNT);
      clear_q[13] <= write & (req_addr == ADDR_LEARN_DROP_COUNT);
      clear_q[14] <= write & (req_addr == ADDR_SCRUB_COUNT);
      clear_q[15] <= write & (req_addr == ADDR_RECLAIM_COUNT);
    end
  end

  // ROW-FAULT CLEARS
  // They land one cycle after the access, as the counter clears do.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_fault_clear <= 4'd0;
    end else begin
      row_fault_clear[0] <= write & (req_addr == ADDR_ROW_FAULT0);
      row_fault_clear[1] <= write & (req_addr == ADDR_ROW_FAULT1);
      row_fault_clear[2] <= write & (req_addr == ADDR_ROW_FAULT2);
      row_fault_clear[3] <= write & (req_addr == ADDR_ROW_FAULT3);
    end
  end

  // COUNTERS
  wire [31:0] desc_count;
  wire [31:0] hit_count;
  wire [31:0] learn_count;
  wire [31:0] enq_count;
  wire [31:0] drop_count;
  wire [31:0] deq_count;
  wire [31:0] deq_empty_count;
  wire [31:0] move_count;
  wire [31:0] stash_put_count;
  wire [31:0] retire_count;
  wire [31:0] error_count;
  wire [31:0] parity_count;
  wire [31:0] framing_count;
  wire [31:0] learn_drop_count;
  wire [31:0] scrub_count;
  wire [31:0] reclaim_count;

  // CLOCK GATE OF THE HIGH HALVES
  // A high half loads only at a clear or a carry, so all sixteen share one gate. This gate and
  // the configuration gate also open in reset, as the free map's gates do.
  wire [15:0] high_load;
  wire        high_clk;

  fqm_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((|high_load) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  fqm_event_counter u_desc_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[0]),
    .high_clk  (high_clk),
    .clear     (clear_q[0]),
    .amount    ({1'b0, desc_event}),
    .value     (desc_count)
  );

  fqm_event_counter u_hit_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[1]),
    .high_clk  (high_clk),
    .clear     (clear_q[1]),
    .amount    ({1'b0, hit_event}),
    .value     (hit_count)
  );

  fqm_event_counter u_learn_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[2]),
    .high_clk  (high_clk),
    .clear     (clear_q[2]),
    .amount    ({1'b0, learn_event}),
    .value     (learn_count)
  );

  fqm_event_counter u_enq_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[3]),
    .high_clk  (high_clk),
    .clear     (clear_q[3]),
    .amount    ({1'b0, enq_event}),
    .value     (enq_count)
  );

  // both units may drop in one cycle
  fqm_event_counter u_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[4]),
    .high_clk  (high_clk),
    .clear     (clear_q[4]),
    .amount    ({drop_tbl_event & drop_q_event, drop_tbl_event ^ drop_q_event}),
    .value     (drop_count)
  );

  fqm_event_counter u_deq_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[5]),
    .high_clk  (high_clk),
    .clear     (clear_q[5]),
    .amount    ({1'b0, deq_event}),
    .value     (deq_count)
  );

  fqm_event_counter u_deq_empty_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[6]),
    .high_clk  (high_clk),
    .clear     (clear_q[6]),
    .amount    ({1'b0, deq_empty_event}),
    .value     (deq_empty_count)
  );

  fqm_event_counter u_move_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[7]),
    .high_clk  (high_clk),
    .clear     (clear_q[7]),
    .amount    ({1'b0, move_event}),
    .value     (move_count)
  );

  fqm_event_counter u_stash_put_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[8]),
    .high_clk  (high_clk),
    .clear     (clear_q[8]),
    .amount    ({1'b0, stash_put_event}),
    .value     (stash_put_count)
  );

  fqm_event_counter u_retire_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[9]),
    .high_clk  (high_clk),
    .clear     (clear_q[9]),
    .amount    ({1'b0, retire_event}),
    .value     (retire_count)
  );

  fqm_event_counter u_error_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[10]),
    .high_clk  (high_clk),
    .clear     (clear_q[10]),
    .amount    ({1'b0, err_pkt_event}),
    .value     (error_count)
  );

  // parity errors come from both units
  fqm_event_counter u_parity_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[11]),
    .high_clk  (high_clk),
    .clear     (clear_q[11]),
    .amount    ({parity_tbl_event & parity_q_event, parity_tbl_event ^ parity_q_event}),
    .value     (parity_count)
  );

  fqm_event_counter u_framing_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[12]),
    .high_clk  (high_clk),
    .clear     (clear_q[12]),
    .amount    ({1'b0, framing_event}),
    .value     (framing_count)
  );

  fqm_event_counter u_learn_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[13]),
    .high_clk  (high_clk),
    .clear     (clear_q[13]),
    .amount    ({1'b0, learn_drop_event}),
    .value     (learn_drop_count)
  );

  fqm_event_counter u_scrub_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[14]),
    .high_clk  (high_clk),
    .clear     (clear_q[14]),
    .amount    ({1'b0, scrub_event}),
    .value     (scrub_count)
  );

  fqm_event_counter u_reclaim_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .high_load (high_load[15]),
    .high_clk  (high_clk),
    .clear     (clear_q[15]),
    .amount    ({1'b0, reclaim_event}),
    .value     (reclaim_count)
  );

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (req_addr)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CONTROL:          read_value = {31'd0, lookup_en_q};
      ADDR_STATUS:           read_value = {REVISION, 20'd0, row_fault_full, row_disabled, tbl_empty, ~(table_init_done & queue_init_done)};
      ADDR_SEED0:            read_value = seed0_q;
      ADDR_SEED1:            read_value = seed1_q;
      ADDR_QUEUE_LIMIT:      read_value = {19'd0, queue_limit_q};
      ADDR_DESC_COUNT:       read_value = desc_count;
      ADDR_HIT_COUNT:        read_value = hit_count;
      ADDR_LEARN_COUNT:      read_value = learn_count;
      ADDR_ENQ_COUNT:        read_value = enq_count;
      ADDR_DROP_COUNT:       read_value = drop_count;
      ADDR_DEQ_COUNT:        read_value = deq_count;
      ADDR_DEQ_EMPTY_COUNT:  read_value = deq_empty_count;
      ADDR_MOVE_COUNT:       read_value = move_count;
      ADDR_STASH_PUT_COUNT:  read_value = stash_put_count;
      ADDR_RETIRE_COUNT:     read_value = retire_count;
      ADDR_ERROR_COUNT:      read_value = error_count;
      ADDR_PARITY_COUNT:     read_value = parity_count;
      ADDR_FRAMING_COUNT:    read_value = framing_count;
      ADDR_LEARN_DROP_COUNT: read_value = learn_drop_count;
      ADDR_SCRUB_COUNT:      read_value = scrub_count;
      ADDR_RECLAIM_COUNT:    read_value = reclaim_count;
      ADDR_FREE_CTX:         read_value = {22'd0, g_free_ctx};
      ADDR_FREE_CELLS:       read_value = {19'd0, g_free_cells};
      ADDR_STASH_USED:       read_value = {26'd0, g_stash_used};
      ADDR_IQ_USED:          read_value = {26'd0, g_iq_used};
      ADDR_OPEN_PACKETS:     read_value = {22'd0, g_open_packets};
      ADDR_ROW_FAULT0:       read_value = {14'd0, row_fault[11:10], 6'd0, row_fault[9:0]};
      ADDR_ROW_FAULT1:       read_value = {14'd0, row_fault[23:22], 6'd0, row_fault[21:12]};
      ADDR_ROW_FAULT2:       read_value = {14'd0, row_fault[35:34], 6'd0, row_fault[33:24]};
      ADDR_ROW_FAULT3:       read_value = {14'd0, row_fault[47:46], 6'd0, row_fault[45:36]};
      ADDR_BIST_STATUS:      read_value = {14'd0, bist_running, bist_done, 2'd0, bist_fail};
      default:               read_value = 32'd0;
    endcase
  end

  // No reset: clk_reg may be capturing this when rst_core_n asserts, and it is held until the next read.
  reg [31:0] rdata_q;
  wire       rdata_clk;

  fqm_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  assign ack_level = ack_q;
  assign core_ready = ready_q;
  assign rdata = rdata_q;
  assign cfg_seed0 = seed0_q;
  assign cfg_seed1 = seed1_q;
  assign cfg_lookup_en = lookup_en_q;
  assign cfg_queue_limit = queue_limit_q;

endmodule
