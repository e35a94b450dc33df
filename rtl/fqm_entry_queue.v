// Ordered queue of flow entries with removal by slot, used as the insert queue and the stash.
module fqm_entry_queue #(
  parameter DEPTH = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,      // opens the clock gates in scan shift

  // TAIL
  input  wire                 push,
  input  wire [47:0]          push_key,
  input  wire [8:0]           push_ctx,

  // HEAD
  input  wire                 take,         // head entry leaves, must be valid
  input  wire                 rotate,       // head entry leaves and its copy on push_key enters, never with push
  output wire                 head_valid,
  output wire [47:0]          head_key,
  output wire [8:0]           head_ctx,

  // SLOTS
  input  wire                 kill,         // sweep removes one slot
  input  wire [5:0]           kill_slot,
  output reg  [DEPTH-1:0]     entry_valid,
  output wire [DEPTH*48-1:0]  entry_key,
  output wire [DEPTH*9-1:0]   entry_ctx,
  output reg  [5:0]           used          // slots from head to tail, holes included
);

  reg [5:0]  head;
  reg [5:0]  tail;

  // POINTERS
  // A hole left by the sweep at the head is stepped over at once.
  wire advance;
  wire enter;
  wire [5:0] head_next;
  wire [5:0] tail_next;

  reg        head_entry_valid;
  reg [47:0] head_entry_key;
  reg [8:0]  head_entry_ctx;
  integer h;

  always @(*) begin
    head_entry_valid = 1'b0;
    head_entry_key = 48'd0;
    head_entry_ctx = 9'd0;
    for (h = 0; h < DEPTH; h = h + 1) begin
      if (head == h[5:0]) begin
        head_entry_valid = entry_valid[h];
        head_entry_key = entry_key[h*48 +: 48];
        head_entry_ctx = entry_ctx[h*9 +: 9];
      end
    end
  end

  assign head_valid = (used != 6'd0) && head_entry_valid;
  assign head_key = head_entry_key;
  assign head_ctx = head_entry_ctx;
  assign advance = take || rotate || ((used != 6'd0) && !head_entry_valid);
  assign enter = push || rotate;
  assign head_next = (head == DEPTH - 1) ? 6'd0 : head + 6'd1;
  assign tail_next = (tail == DEPTH - 1) ? 6'd0 : tail + 6'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 6'd0;
      tail <= 6'd0;
      used <= 6'd0;
    end else begin
      if (advance) begin
        head <= head_next;
      end
      if (enter) begin
        tail <= tail_next;
      end
      if (enter && !advance) begin
        used <= used + 6'd1;
      end else if (advance && !enter) begin
        used <= used - 6'd1;
      end
    end
  end

  // ENTRIES
  // In a full queue the head slot is also the tail slot, so a rotated entry
  // is written over itself.
  integer v;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= {DEPTH{1'b0}};
    end else begin
      for (v = 0; v < DEPTH; v = v + 1) begin
        if (enter && (tail == v[5:0])) begin
          entry_valid[v] <= 1'b1;
        end else if (((take || rotate) && (head == v[5:0])) || (kill && (kill_slot == v[5:0]))) begin
          entry_valid[v] <= 1'b0;
        end
      end
    end
  end

  // One clock gate per slot, open at the edge that writes the slot. Each slot's registers stand
  // in their own generate block, since an array written under several clocks reads as a memory.
  genvar s;

  generate
    for (s = 0; s < DEPTH; s = s + 1) begin : g_slot
      wire       slot_load = enter && (tail == s);
      wire       slot_clk;
      reg [47:0] key_q;
      reg [8:0]  ctx_q;

      fqm_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        key_q <= push_key;
        ctx_q <= push_ctx;
      end

      assign entry_key[s*48 +: 48] = key_q;
      assign entry_ctx[s*9 +: 9] = ctx_q;
    end
  endgenerate

endmodule
