// March C- memory BIST controller for all fourteen macros in parallel.
module fqm_mbist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         request,        // mbist_en, synchronized

  // DATAPATH RESET AND STATUS
  output wire         func_run,       // low holds the datapath in reset
  output wire         holding,
  output wire         running,
  output wire         done,
  output wire         fail,
  output wire [13:0]  fail_bits,

  // BIST PINS, SHARED BY ALL MACROS
  output wire         bist_en,
  output wire         ft_men,
  output wire         a_men,
  output wire         a_wen,
  output wire         a_ren,
  output wire         b_men,
  output wire [8:0]   bist_addr,
  output wire         bist_data,

  // READ DATA
  input  wire [255:0] ft_dout,
  input  wire [31:0]  head_a_dout,
  input  wire [31:0]  head_b_dout,
  input  wire [31:0]  tail_a_dout,
  input  wire [31:0]  tail_b_dout,
  input  wire [127:0] link_a_dout,
  input  wire [127:0] link_b_dout
);

  // STATES
  localparam [2:0] STARTUP = 3'd0;
  localparam [2:0] IDLE    = 3'd1;
  localparam [2:0] QUIESCE = 3'd2;
  localparam [2:0] MARCH   = 3'd3;
  localparam [2:0] DRAIN   = 3'd4;
  localparam [2:0] LEAVE   = 3'd5;
  localparam [2:0] HOLD    = 3'd6;

  reg [2:0]  state_q;
  reg [1:0]  wait_q;
  reg [2:0]  element_q;
  reg        second_q;
  reg [8:0]  addr_q;
  reg        aborted_q;
  reg        func_run_q;
  reg        done_q;
  reg        fail_q;
  reg [13:0] fail_bits_q;
  reg        bist_en_q;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0,
  // then on the two-port macros 6 up rB0 wA1 and 7 up rB1.
  wire two_ops = (element_q >= 3'd1 && element_q <= 3'd4) || element_q == 3'd6;
  wire descending = element_q == 3'd3 || element_q == 3'd4;
  wire solid_element = element_q >= 3'd1 && element_q <= 3'd4;
  wire op_write = element_q == 3'd0 || two_ops && second_q;
  wire op_read_b = element_q == 3'd7 || element_q == 3'd6 && !second_q;
  wire op_value = element_q == 3'd6 || solid_element && element_q[0];
  wire op_expect = element_q == 3'd7 || solid_element && !element_q[0];
  wire op_single_port = element_q <= 3'd5;
  wire op_ft = op_single_port && !addr_q[8];

  wire last_op = !two_ops || second_q;
  wire last_addr = descending ? addr_q == 9'd0 : addr_q == 9'd511;
  wire [2:0] next_element = element_q + 3'd1;
  wire next_descending = next_element == 3'd3 || next_element == 3'd4;
  wire [8:0] step_addr = descending ? addr_q - 9'd1 : addr_q + 9'd1;

  wire begin_run = (state_q == IDLE || state_q == STARTUP && wait_q == 2'd2) && request;
  wire abort = (state_q == QUIESCE || state_q == MARCH) && !request;

  // SEQUENCER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STARTUP;
      wait_q <= 2'd0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= 9'd0;
      aborted_q <= 1'b0;
      func_run_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      bist_en_q <= 1'b0;
    end else if (begin_run) begin
      state_q <= QUIESCE;
      wait_q <= 2'd0;
      aborted_q <= 1'b0;
      func_run_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (abort) begin
      state_q <= DRAIN;
      wait_q <= 2'd0;
      aborted_q <= 1'b1;
    end else begin
      case (state_q)
        STARTUP: begin
          // wait for the first real sample of mbist_en
          if (wait_q == 2'd2) begin
            state_q <= IDLE;
            func_run_q <= 1'b1;
          end else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        QUIESCE: begin
          // Datapath enables have been low for two cycles when BIST_EN rises, and the drive registers
          // keep the BIST enables low for one more edge.
          if (wait_q == 2'd1) begin
            state_q <= MARCH;
            bist_en_q <= 1'b1;
            element_q <= 3'd0;
            second_q <= 1'b0;
            addr_q <= 9'd0;
          end else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        MARCH: begin
          if (!last_op) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_addr) begin
              addr_q <= step_addr;
            end else if (element_q == 3'd7) begin
              state_q <= DRAIN;
              wait_q <= 2'd0;
            end else begin
              element_q <= next_element;
              addr_q <= next_descending ? 9'd511 : 9'd0;
            end
          end
        end
        DRAIN: begin
          // enables are already low, and the last compare lands before BIST_EN falls
          if (wait_q == 2'd2) begin
            state_q <= LEAVE;
            bist_en_q <= 1'b0;
          end else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        LEAVE: begin
          state_q <= HOLD;
          done_q <= !aborted_q;
          fail_q <= !aborted_q && fail_bits_q != 14'd0;
        end
        HOLD: begin
          if (!request) begin
            state_q <= IDLE;
            func_run_q <= 1'b1;
          end
        end
        default: begin
          state_q <= state_q;
        end
      endcase
    end
  end

  // DRIVE REGISTERS
  reg       ft_men_q;
  reg       a_men_q;
  reg       a_wen_q;
  reg       a_ren_q;
  reg       b_men_q;
  reg [8:0] drive_addr_q;
  reg       drive_data_q;
  reg       drive_expect_q;
  reg       drive_check_ft_q;
  reg       drive_check_a_q;
  reg       drive_check_b_q;

  wire issue = state_q == MARCH && request;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ft_men_q <= 1'b0;
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      b_men_q <= 1'b0;
      drive_addr_q <= 9'd0;
      drive_data_q <= 1'b0;
      drive_expect_q <= 1'b0;
      drive_check_ft_q <= 1'b0;
      drive_check_a_q <= 1'b0;
      drive_check_b_q <= 1'b0;
    end else begin
      ft_men_q <= issue && op_ft;
      a_men_q <= issue && (op_single_port || op_write);
      a_wen_q <= issue && op_write;
      a_ren_q <= issue && !op_write && !op_read_b;
      b_men_q <= issue && op_read_b;
      drive_addr_q <= addr_q;
      drive_data_q <= op_value;
      drive_expect_q <= op_expect;
      drive_check_ft_q <= issue && op_ft && !op_write;
      drive_check_a_q <= issue && op_single_port && !op_write;
      drive_check_b_q <= issue && op_read_b;
    end
  end

  // COMPARE PIPELINE
  // stage 1 is the cycle of the macro read, stage 2 holds the captured read data
  reg stage1_check_ft_q;
  reg stage1_check_a_q;
  reg stage1_check_b_q;
  reg stage1_expect_q;
  reg stage2_check_ft_q;
  reg stage2_check_a_q;
  reg stage2_check_b_q;
  reg stage2_expect_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_check_ft_q <= 1'b0;
      stage1_check_a_q <= 1'b0;
      stage1_check_b_q <= 1'b0;
      stage1_expect_q <= 1'b0;
      stage2_check_ft_q <= 1'b0;
      stage2_check_a_q <= 1'b0;
      stage2_check_b_q <= 1'b0;
      stage2_expect_q <= 1'b0;
    end else begin
      stage1_check_ft_q <= drive_check_ft_q;
      stage1_check_a_q <= drive_check_a_q;
      stage1_check_b_q <= drive_check_b_q;
      stage1_expect_q <= drive_expect_q;
      stage2_check_ft_q <= stage1_check_ft_q;
      stage2_check_a_q <= stage1_check_a_q;
      stage2_check_b_q <= stage1_check_b_q;
      stage2_expect_q <= stage1_expect_q;
    end
  end

  // CAPTURE REGISTERS
  // 640 flops take macro read data only in BIST read cycles, so they sit behind two clock gates.
  wire capture_a_clk;
  wire capture_b_clk;

  fqm_clock_gate u_capture_a_gate (
    .clk         (clk),
    .enable      (stage1_check_a_q),
    .test_enable (test_mode),
    .gated_clk   (capture_a_clk)
  );

  fqm_clock_gate u_capture_b_gate (
    .clk         (clk),
    .enable      (stage1_check_b_q),
    .test_enable (test_mode),
    .gated_clk   (capture_b_clk)
  );

  reg [255:0] capture_ft_q;
  reg [31:0]  capture_head_a_q;
  reg [31:0]  capture_tail_a_q;
  reg [127:0] capture_link_a_q;
  reg [31:0]  capture_head_b_q;
  reg [31:0]  capture_tail_b_q;
  reg [127:0] capture_link_b_q;

  always @(posedge capture_a_clk) begin
    capture_ft_q <= ft_dout;
    capture_head_a_q <= head_a_dout;
    capture_tail_a_q <= tail_a_dout;
    capture_link_a_q <= link_a_dout;
  end

  always @(posedge capture_b_clk) begin
    capture_head_b_q <= head_b_dout;
    capture_tail_b_q <= tail_b_dout;
    capture_link_b_q <= link_b_dout;
  end

  // COMPARE
  wire [13:0] mismatch;
  genvar bank;
  genvar link;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_ft_compare
      assign mismatch[bank] = stage2_check_ft_q && capture_ft_q[bank*64 +: 64] != {64{stage2_expect_q}};
    end
  endgenerate

  assign mismatch[4] = stage2_check_a_q && capture_head_a_q != {32{stage2_expect_q}}
                    || stage2_check_b_q && capture_head_b_q != {32{stage2_expect_q}};
  assign mismatch[5] = stage2_check_a_q && capture_tail_a_q != {32{stage2_expect_q}}
                    || stage2_check_b_q && capture_tail_b_q != {32{stage2_expect_q}};

  generate
    for (link = 0; link < 8; link = link + 1) begin : g_link_compare
      assign mismatch[6+link] = stage2_check_a_q && capture_link_a_q[link*16 +: 16] != {16{stage2_expect_q}}
                             || stage2_check_b_q && capture_link_b_q[link*16 +: 16] != {16{stage2_expect_q}};
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits_q <= 14'd0;
    end else if (begin_run) begin
      fail_bits_q <= 14'd0;
    end else begin
      fail_bits_q <= fail_bits_q | mismatch;
    end
  end

  assign func_run = func_run_q;
  assign holding = state_q >= QUIESCE && state_q <= HOLD;
  assign running = state_q >= QUIESCE && state_q <= LEAVE;
  assign done = done_q;
  assign fail = fail_q;
  assign fail_bits = fail_bits_q;
  assign bist_en = bist_en_q;
  assign ft_men = ft_men_q;
  assign a_men = a_men_q;
  assign a_wen = a_wen_q;
  assign a_ren = a_ren_q;
  assign b_men = b_men_q;
  assign bist_addr = drive_addr_q;
  assign bist_data = drive_data_q;

endmodule
