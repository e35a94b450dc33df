// Free cell stack whose top entries are held in registers and refilled from the link memory.
module fqm_cell_free_list (
  input  wire         clk,
  input  wire         rst_n,

  // PUSH AND POP AT THE COMING EDGE (push first)
  input  wire         push,
  input  wire [11:0]  push_cell,
  input  wire         pop,

  // LINK MEMORY PORT A
  input  wire [127:0] link_q,         // port A read data of all eight banks
  output wire         chase_next,     // port A reads all banks in the next cycle
  output wire [8:0]   chase_row,      // row of the read issued in this cycle

  // STATE
  output wire [11:0]  top,
  output wire [12:0]  free_cells,
  output wire         parity_error
);

  localparam [2:0] DEPTH = 3'd6;      // cached entries
  localparam [3:0] REFILL = 4'd4;     // refill while fewer are cached or in flight

  reg  [11:0] entry [0:DEPTH-1];
  reg  [2:0]  count;
  reg  [12:0] free_total;
  reg         chase0;                 // read issued in this cycle
  reg         chase1;                 // read issued one cycle ago
  reg         chase2;                 // read data arrives in this cycle
  reg  [2:0]  source1;                // bank of the read issued one cycle ago
  reg  [2:0]  source2;

  // CHASE RESULT
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] arrived_word = link_q[source2*16 +: 16];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [11:0] arrived = arrived_word[11:0];
  reg  [11:0] bottom;

  always @* begin
    case (count)
      3'd2: bottom = entry[1];
      3'd3: bottom = entry[2];
      3'd4: bottom = entry[3];
      3'd5: bottom = entry[4];
      3'd6: bottom = entry[5];
      default: bottom = entry[0];
    endcase
  end

  wire [11:0] chase_cell = chase2 ? arrived : bottom;

  assign chase_row = chase_cell[8:0];
  assign parity_error = chase2 & (^arrived_word[14:0]);
  assign top = (count != 3'd0) ? entry[0] : arrived;
  assign free_cells = free_total;

  // NEXT LIST
  // The list is built from the cached entries, the arriving refill below them,
  // then the push on top and the pop from the top, and cut to DEPTH entries.
  reg  [11:0] merged [0:DEPTH+1];
  reg  [3:0]  merged_count;
  reg  [11:0] next_entry [0:DEPTH-1];
  reg  [2:0]  next_count;
  reg  [12:0] next_free;

  always @* begin : next_list
    integer i;

    for (i = 0; i < 8; i = i + 1) begin
      merged[i] = 12'd0;
    end
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (i < count) begin
        merged[i + (push ? 1 : 0)] = entry[i];
      end
    end
    merged_count = {1'b0, count};
    if (chase2) begin
      merged[count + (push ? 3'd1 : 3'd0)] = arrived;
      merged_count = merged_count + 4'd1;
    end
    if (push) begin
      merged[0] = push_cell;
      merged_count = merged_count + 4'd1;
    end
    for (i = 0; i < DEPTH; i = i + 1) begin
      next_entry[i] = pop ? merged[i + 1] : merged[i];
    end
    if (pop) begin
      merged_count = merged_count - 4'd1;
    end
    next_count = (merged_count > {1'b0, DEPTH}) ? DEPTH : merged_count[2:0];
    next_free = free_total + {12'd0, push} - {12'd0, pop};
  end

  // REFILL
  // One read is in flight at a time and the next one starts from the arriving
  // word, so a refill follows the list at one cell per slot. Between a read
  // and its append at most two pushes arrive, so the list never overflows
  // while a read is in flight.
  // The decision uses the registered state only. The list shrinks only by a
  // pop, so a refill starts in the cycle after a pop and every later read two
  // cycles after the one before. Pops come at every second edge, so refill
  // reads fall between the enqueue link writes on port A.
  wire [3:0]  pending = {1'b0, count} + {3'd0, chase1} + {3'd0, chase2};
  assign chase_next = ~chase0 & (pending < REFILL) & ({9'd0, pending} < free_total);

  always @(posedge clk or negedge rst_n) begin : list_registers
    integer i;

    if (!rst_n) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        entry[i] <= i[11:0];
      end
      count <= DEPTH;
      free_total <= 13'd4096;
      chase0 <= 1'b0;
      chase1 <= 1'b0;
      chase2 <= 1'b0;
      source1 <= 3'd0;
      source2 <= 3'd0;
    end else begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        entry[i] <= next_entry[i];
      end
      count <= next_count;
      free_total <= next_free;
      chase0 <= chase_next;
      chase1 <= chase0;
      chase2 <= chase1;
      source1 <= chase_cell[11:9];
      source2 <= source1;
    end
  end

endmodule
