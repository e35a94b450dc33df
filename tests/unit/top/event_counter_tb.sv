// Unit bench for the event counter: random increments of one and two, clears, and carries into the high half.
`timescale 1ns/1ps

module event_counter_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         clear = 1'b0;
  reg  [1:0]  amount = 2'd0;
  wire [31:0] value;
  reg  [31:0] model = 32'd0;
  integer     errors = 0;
  integer     carries = 0;
  integer     cycle;

  always #5 clk = ~clk;

  fqm_event_counter dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .amount (amount),
    .value  (value)
  );

  initial begin
    #12;
    rst_n = 1'b1;
    for (cycle = 0; cycle < 400000; cycle = cycle + 1) begin
      @(negedge clk);
      if (value != model) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("BENCH FAIL cycle %0d: counter %h, model %h", cycle, value, model);
        end
      end
      // mostly counting, with rare clears and some idle cycles
      clear = $urandom_range(0, 199999) == 0;
      amount = 2'($urandom_range(0, 2));
      if ($urandom_range(0, 9) == 0) begin
        amount = 2'd0;
      end
      @(posedge clk);
      #1;
      if (clear) begin
        model = 32'd0;
      end else begin
        if (model[15:0] + {14'd0, amount} > 17'hFFFF) begin
          carries = carries + 1;
        end
        model = model + {30'd0, amount};
      end
    end
    $display("carries into the high half: %0d, final value %h", carries, model);
    if (errors == 0 && carries >= 4) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d carries", errors, carries);
    end
    $finish;
  end

endmodule
