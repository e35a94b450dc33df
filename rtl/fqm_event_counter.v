// Wrapping 32-bit event counter that any register write clears.
module fqm_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire [1:0]  amount,
  output wire [31:0] value
);

  reg [31:0] count_q;

  // a clear wins over an increment in the same cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 32'd0;
    end else if (clear) begin
      count_q <= 32'd0;
    end else if (amount != 2'd0) begin
      count_q <= count_q + {30'd0, amount};
    end
  end

  assign value = count_q;

endmodule
