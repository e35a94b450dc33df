// Wrapping 32-bit event counter that any register write clears.
module fqm_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,     // opens the clock gates in scan shift
  input  wire        clear,
  input  wire [1:0]  amount,
  output wire        high_load,   // enable of the shared gate of the high halves
  input  wire        high_clk,    // that gate's clock
  output wire [31:0] value
);

  reg [15:0] low_q;
  reg [15:0] high_q;
  reg        low_ones_q;      // low half is 0xFFFF
  reg        low_top_ones_q;  // low half is 0xFFFE or 0xFFFF

  // The carry into the high half comes from flags kept beside the low half. Synthesis merged an
  // unregistered carry into one 32-bit ripple chain that missed the clock.
  wire [15:0] low_next = low_q + {14'd0, amount};
  wire        carry = amount[1] ? low_top_ones_q : amount[0] & low_ones_q;

  // CLOCK GATE OF THE LOW HALF
  // It also opens in reset, as the free map's gates do.
  wire low_load = clear | (amount != 2'd0) | ~rst_n;
  wire low_clk;

  assign high_load = clear | ((amount != 2'd0) & carry);

  fqm_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  // a clear wins over an increment in the same cycle
  always @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= 16'd0;
      low_ones_q <= 1'b0;
      low_top_ones_q <= 1'b0;
    end else if (clear) begin
      low_q <= 16'd0;
      low_ones_q <= 1'b0;
      low_top_ones_q <= 1'b0;
    end else if (amount != 2'd0) begin
      low_q <= low_next;
      low_ones_q <= &low_next;
      low_top_ones_q <= &low_next[15:1];
    end
  end

  // The high halves of all counters share one gate, so each keeps its own load condition.
  always @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= 16'd0;
    end else if (clear) begin
      high_q <= 16'd0;
    end else if ((amount != 2'd0) && carry) begin
      high_q <= high_q + 16'd1;
    end
  end

  assign value = {high_q, low_q};

endmodule
