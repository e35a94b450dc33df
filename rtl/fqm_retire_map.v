// Retire marks of the 512 contexts, one flop each.
module fqm_retire_map (
  input  wire         clk,
  input  wire         rst_n,

  // UPDATES AT THE COMING EDGE, IN THIS ORDER
  input  wire         dequeue_valid,
  input  wire [8:0]   dequeue_ctx,
  input  wire         dequeue_mark,
  input  wire         enqueue_valid,
  input  wire [8:0]   enqueue_ctx,
  input  wire         enqueue_mark,
  input  wire         clear,
  input  wire [8:0]   clear_ctx,

  // SWEEP
  input  wire [8:0]   check_ctx,
  output wire         check_mark,
  output reg  [511:0] marks
);

  integer i;

  assign check_mark = marks[check_ctx];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks <= 512'd0;
    end else begin
      for (i = 0; i < 512; i = i + 1) begin
        if (clear && (clear_ctx == i[8:0])) begin
          marks[i] <= 1'b0;
        end else if (enqueue_valid && (enqueue_ctx == i[8:0])) begin
          marks[i] <= enqueue_mark;
        end else if (dequeue_valid && (dequeue_ctx == i[8:0])) begin
          marks[i] <= dequeue_mark;
        end
      end
    end
  end

endmodule
