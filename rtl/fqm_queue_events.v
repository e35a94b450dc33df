// Queue state events in commit order, one per cycle.
module fqm_queue_events (
  input  wire        clk,
  input  wire        rst_n,

  // EVENTS AT THE COMING EDGE, FIRST BEFORE SECOND
  input  wire        first_valid,
  input  wire [8:0]  first_ctx,
  input  wire        first_nonempty,
  input  wire        second_valid,
  input  wire [8:0]  second_ctx,
  input  wire        second_nonempty,

  // SCHEDULER
  output reg         evt_valid,
  output reg  [8:0]  evt_ctx,
  output reg         evt_nonempty
);

  localparam [1:0] DEPTH = 2'd3;

  reg  [9:0]  entry [0:2];
  reg  [1:0]  count;
  reg  [9:0]  merged [0:4];
  reg  [2:0]  merged_count;
  integer     i;

  // Two events can meet at one edge, and at most two arrive in two cycles,
  // so the backlog stays below two entries.
  always @* begin
    for (i = 0; i < 5; i = i + 1) begin
      merged[i] = 10'd0;
    end
    for (i = 0; i < 3; i = i + 1) begin
      if (i < count) begin
        merged[i] = entry[i];
      end
    end
    merged_count = {1'b0, count};
    if (first_valid) begin
      merged[merged_count] = {first_nonempty, first_ctx};
      merged_count = merged_count + 3'd1;
    end
    if (second_valid) begin
      merged[merged_count] = {second_nonempty, second_ctx};
      merged_count = merged_count + 3'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      evt_valid <= 1'b0;
      evt_ctx <= 9'd0;
      evt_nonempty <= 1'b0;
      for (i = 0; i < 3; i = i + 1) begin
        entry[i] <= 10'd0;
      end
    end else begin
      evt_valid <= merged_count != 3'd0;
      evt_ctx <= merged[0][8:0];
      evt_nonempty <= merged[0][9];
      for (i = 0; i < 3; i = i + 1) begin
        entry[i] <= merged[i + 1];
      end
      if (merged_count == 3'd0) begin
        count <= 2'd0;
      end else if (merged_count > {1'b0, DEPTH}) begin
        count <= DEPTH;
      end else begin
        count <= merged_count[1:0] - 2'd1;
      end
    end
  end

endmodule
