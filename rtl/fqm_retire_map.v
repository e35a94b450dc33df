// Retire marks and idle ages of the 512 contexts.
module fqm_retire_map (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,         // opens the clock gates in scan shift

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
  input  wire         check,
  input  wire [8:0]   check_ctx,
  output wire         check_mark,      // marked, and already marked at an earlier sweep visit
  output reg  [511:0] marks,

  // ENTRY MOVED TO ANOTHER PLACE, START OF A SWEEP PASS
  input  wire         restart,
  input  wire [8:0]   restart_ctx,
  input  wire         pass_start
);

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

  // IDLE AGE
  // A context is released only after a whole pass with no enqueue, drop or
  // dequeue decision, so a flow that pauses between packets for less than a
  // pass keeps its context. Either the sweep visits its entry twice at one
  // place, where the first visit sets the age bit and a move of the entry
  // clears it, or two pass starts go by. The pass bit records the first pass
  // start. At the second the mark falls and the pass bit alone stands for the
  // release, which no move clears, so the mover cannot hold off for ever a
  // context whose entry it keeps moving, such as a stash entry that retries
  // keep failing to place. A visit sets the age bit of any context, since it
  // counts only while the mark is set.
  reg  [511:0] aged;
  reg  [511:0] passed;
  wire [511:0] ripe;

  assign check_mark = ripe[check_ctx];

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

  // DECODE
  // Each address is split into three one-hot groups of eight, so a mark needs
  // only two small AND gates and a mux.
  wire [7:0]  write_low = 8'd1 << write_ctx[2:0];
  wire [7:0]  write_mid = 8'd1 << write_ctx[5:3];
  wire [7:0]  write_high = write_valid ? (8'd1 << write_ctx[8:6]) : 8'd0;
  wire [7:0]  clear_low = 8'd1 << clear_ctx[2:0];
  wire [7:0]  clear_mid = 8'd1 << clear_ctx[5:3];
  wire [7:0]  clear_high = clear ? (8'd1 << clear_ctx[8:6]) : 8'd0;
  wire [7:0]  check_low = 8'd1 << check_ctx[2:0];
  wire [7:0]  check_mid = 8'd1 << check_ctx[5:3];
  wire [7:0]  check_high = check ? (8'd1 << check_ctx[8:6]) : 8'd0;
  wire [7:0]  restart_low = 8'd1 << restart_ctx[2:0];
  wire [7:0]  restart_mid = 8'd1 << restart_ctx[5:3];
  wire [7:0]  restart_high = restart ? (8'd1 << restart_ctx[8:6]) : 8'd0;

  // CLOCK GATES, ONE PER GROUP OF 32 CONTEXTS
  // A mark or age changes only at a write, clear, check or restart of its own context, or at
  // the start of a pass. The gates also open in reset, as those of the free map do.
  wire [15:0] group_load;
  wire [15:0] group_clk;
  genvar q;

  generate
    for (q = 0; q < 16; q = q + 1) begin : g_group
      assign group_load[q] = (write_valid && (write_ctx[8:5] == q)) || (clear && (clear_ctx[8:5] == q))
                             || (check && (check_ctx[8:5] == q)) || (restart && (restart_ctx[8:5] == q))
                             || pass_start || !rst_n;

      fqm_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_load[q]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[q])
      );
    end
  endgenerate

  genvar g;
  generate
    for (g = 0; g < 512; g = g + 1) begin : g_mark
      wire hit_write = write_high[g/64] & write_mid[(g/8)%8] & write_low[g%8];
      wire hit_clear = clear_high[g/64] & clear_mid[(g/8)%8] & clear_low[g%8];
      wire hit_check = check_high[g/64] & check_mid[(g/8)%8] & check_low[g%8];
      wire hit_restart = restart_high[g/64] & restart_mid[(g/8)%8] & restart_low[g%8];

      assign ripe[g] = marks[g] ? aged[g] : passed[g];

      always @(posedge group_clk[g/32] or negedge rst_n) begin
        if (!rst_n) begin
          marks[g] <= 1'b0;
        end else if (hit_clear) begin
          marks[g] <= 1'b0;
        end else if (hit_write) begin
          marks[g] <= write_mark;
        end else if (pass_start && passed[g]) begin
          marks[g] <= 1'b0;
        end
      end

      always @(posedge group_clk[g/32] or negedge rst_n) begin
        if (!rst_n) begin
          aged[g] <= 1'b0;
        end else if (hit_clear || hit_write || hit_restart) begin
          aged[g] <= 1'b0;
        end else if (hit_check) begin
          aged[g] <= 1'b1;
        end
      end

      always @(posedge group_clk[g/32] or negedge rst_n) begin
        if (!rst_n) begin
          passed[g] <= 1'b0;
        end else if (hit_clear || hit_write) begin
          passed[g] <= 1'b0;
        end else if (pass_start && marks[g]) begin
          passed[g] <= 1'b1;
        end
      end
    end
  endgenerate

endmodule
