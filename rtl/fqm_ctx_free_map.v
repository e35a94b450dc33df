// Free map of the 512 flow contexts with a registered two-level search for the lowest free one.
module fqm_ctx_free_map (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,        // opens the clock gates in scan shift
  input  wire       alloc,          // take free_index at this edge
  input  wire       release_valid,  // return release_ctx at this edge
  input  wire [8:0] release_ctx,
  output reg  [8:0] free_index,
  output reg        free_any,
  output reg  [9:0] free_count
);

  // MAP
  reg  [511:0] free_map;
  wire [511:0] alloc_mask;
  wire [511:0] release_mask;
  wire [511:0] free_map_next;

  // Each mask bit is decoded from its strobe and an index compare, not by a
  // shift. release_ctx is unknown while no release is made (it can come from a
  // stash slot never written), and a shift by an unknown amount makes the whole
  // mask unknown in four-state simulation.
  genvar m;
  generate
    for (m = 0; m < 512; m = m + 1) begin : g_mask
      assign alloc_mask[m] = alloc && (free_index == m);
      assign release_mask[m] = release_valid && (release_ctx == m);
    end
  endgenerate

  assign free_map_next = (free_map & ~alloc_mask) | release_mask;

  // CLOCK GATES, ONE PER GROUP OF 32
  // A group changes only when the allocation or the release names one of its contexts. The gate
  // also opens in reset: a reset that is low from the start of a simulation has no falling edge,
  // so the registers take their reset value at a clock edge.
  wire [15:0] group_load;
  wire [15:0] group_clk;
  genvar q;

  generate
    for (q = 0; q < 16; q = q + 1) begin : g_group
      assign group_load[q] = (alloc && (free_index[8:5] == q)) || (release_valid && (release_ctx[8:5] == q)) || !rst_n;

      fqm_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_load[q]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[q])
      );

      always @(posedge group_clk[q] or negedge rst_n) begin
        if (!rst_n) begin
          free_map[q*32 +: 32] <= {32{1'b1}};
        end else begin
          free_map[q*32 +: 32] <= free_map_next[q*32 +: 32];
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 10'd512;
    end else if (alloc && !release_valid) begin
      free_count <= free_count - 10'd1;
    end else if (release_valid && !alloc) begin
      free_count <= free_count + 10'd1;
    end
  end

  // FIRST LEVEL, 16 GROUPS OF 32
  // It searches the next state of the map, so an allocation is excluded
  // from the result that the following allocation, two edges later, reads.
  reg [15:0] group_any;
  reg [79:0] group_low;
  reg [15:0] group_any_next;
  reg [79:0] group_low_next;
  integer g;
  integer b;

  always @(*) begin
    group_any_next = 16'd0;
    group_low_next = 80'd0;
    for (g = 0; g < 16; g = g + 1) begin
      group_any_next[g] = |free_map_next[g*32 +: 32];
      for (b = 31; b >= 0; b = b - 1) begin
        if (free_map_next[g*32 + b]) begin
          group_low_next[g*5 +: 5] = b[4:0];
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= {16{1'b1}};
      group_low <= 80'd0;
    end else begin
      group_any <= group_any_next;
      group_low <= group_low_next;
    end
  end

  // SECOND LEVEL
  reg [8:0] free_index_next;
  integer k;

  always @(*) begin
    free_index_next = 9'd0;
    for (k = 15; k >= 0; k = k - 1) begin
      if (group_any[k]) begin
        free_index_next = {k[3:0], group_low[k*5 +: 5]};
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_index <= 9'd0;
      free_any <= 1'b1;
    end else begin
      free_index <= free_index_next;
      free_any <= |group_any;
    end
  end

endmodule
