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

  // ONE WRITE PER EDGE
  // A dequeue that meets an enqueue at one edge writes its mark one edge later.
  // Both sides commit at most every second edge, so that edge is free, and the
  // late mark can only be a set, which keeps the sweep waiting one more cycle.
  reg         late_valid;
  reg  [8:0]  late_ctx;
  reg         late_mark;

  wire        write_valid = enqueue_valid | dequeue_valid | late_valid;
  wire [8:0]  write_ctx = enqueue_valid ? enqueue_ctx : (dequeue_valid ? dequeue_ctx : late_ctx);
  wire        write_mark = enqueue_valid ? enqueue_mark : (dequeue_valid ? dequeue_mark : late_mark);

  assign check_mark = marks[check_ctx];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_ctx <= 9'd0;
      late_mark <= 1'b0;
    end else begin
      late_valid <= dequeue_valid & enqueue_valid & (dequeue_ctx != enqueue_ctx);
      late_ctx <= dequeue_ctx;
      late_mark <= dequeue_mark;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks <= 512'd0;
    end else begin
      for (i = 0; i < 512; i = i + 1) begin
        if (clear && (clear_ctx == i[8:0])) begin
          marks[i] <= 1'b0;
        end else if (write_valid && (write_ctx == i[8:0])) begin
          marks[i] <= write_mark;
        end
      end
    end
  end

endmodule
