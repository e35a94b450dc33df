// Register-clock side of the four-phase register port crossing.
module fqm_reg_if (
  input  wire        clk,
  input  wire        rst_n,          // either reset, released in clk_reg
  input  wire        rdata_rst_n,    // rst_reg_n alone, released in clk_reg

  // REGISTER PINS
  input  wire        reg_req,
  output wire        reg_ack,
  input  wire        reg_we,
  input  wire [9:0]  reg_addr,       // word address
  input  wire [31:0] reg_wdata,
  output wire [31:0] reg_rdata,

  // TO AND FROM CLK_CORE
  output wire        req_level,
  output wire        req_we,
  output wire [9:0]  req_addr,       // word address
  output wire [31:0] req_wdata,
  input  wire        ack_level,
  input  wire        core_ready,
  input  wire [31:0] core_rdata      // stable while ack_level is high
);

  // SYNCHRONIZERS
  wire ack_sync;
  wire ready_sync;

  // The acknowledge synchronizer resets to one, so a new request waits until a low acknowledge has crossed.
  fqm_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  fqm_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // HANDSHAKE
  reg request_q;
  reg acknowledge_q;

  wire start = reg_req & ready_sync & ~ack_sync & ~request_q & ~acknowledge_q;
  wire answer = request_q & ~acknowledge_q & ack_sync;
  wire finish = request_q & acknowledge_q & ~reg_req;
  wire close = ~request_q & acknowledge_q & ~ack_sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
      if (answer) begin
        acknowledge_q <= 1'b1;
      end else if (close) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // CAPTURED REQUEST
  // No reset here: clk_core may be sampling these when rst_reg_n asserts, and clearing them then could tear a write.
  reg        we_q;
  reg [9:0]  addr_q;
  reg [31:0] wdata_q;

  always @(posedge clk) begin
    if (start) begin
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // CAPTURED READ DATA
  reg [31:0] rdata_q;

  always @(posedge clk or negedge rdata_rst_n) begin
    if (!rdata_rst_n) begin
      rdata_q <= 32'd0;
    end else if (answer & ~we_q) begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_ack = acknowledge_q;
  assign reg_rdata = rdata_q;
  assign req_level = request_q;
  assign req_we = we_q;
  assign req_addr = addr_q;
  assign req_wdata = wdata_q;

endmodule
