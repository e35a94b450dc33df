// Row-fault list of the table rows that the sweep has scrubbed.
module fqm_row_fault (
  input  wire         clk,
  input  wire         rst_n,              // rst_core_n alone, so the list outlives a BIST run

  // SWEEP
  input  wire         pass_end,           // the sweep ends a pass at this edge
  input  wire         scrub_valid,        // a scrub committed at the edge before
  input  wire [9:0]   scrub_row,          // way, bank and row
  input  wire [9:0]   item_row,           // row of the sweep's pre-filter
  output wire         item_disabled,

  // MOVER
  input  wire [1:0]   pending_bank,
  input  wire [15:0]  pending_row,
  output reg  [1:0]   pending_disabled,   // one per way, a cycle after the rows load

  // REGISTERS
  input  wire [3:0]   clear,              // frees an entry only if it is disabled
  output wire [47:0]  entries,            // per entry: [11] disabled, [10] watched, [9:0] row
  output wire         any_disabled,
  output reg          full
);

  reg [3:0]  watched;
  reg [3:0]  disabled;
  reg [39:0] address;
  reg [7:0]  age;                         // pass ends since the scrub of a watched row, up to 2
  reg [1:0]  pointer;                     // first entry to look at for a replacement

  // COMPARES
  reg [3:0] scrub_match;
  reg [3:0] item_match;
  reg [3:0] way0_match;
  reg [3:0] way1_match;
  integer n;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      scrub_match[n] = (watched[n] || disabled[n]) && (address[n*10 +: 10] == scrub_row);
      item_match[n] = disabled[n] && (address[n*10 +: 10] == item_row);
      way0_match[n] = disabled[n] && (address[n*10 +: 10] == {1'b0, pending_bank[0], pending_row[7:0]});
      way1_match[n] = disabled[n] && (address[n*10 +: 10] == {1'b1, pending_bank[1], pending_row[15:8]});
    end
  end

  assign item_disabled = |item_match;
  assign any_disabled = |disabled;

  // The mover decides two cycles after this register loads, so the compare
  // stays off its decision path.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_disabled <= 2'b00;
    end else begin
      pending_disabled <= {|way1_match, |way0_match};
    end
  end

  // ENTRY FOR A NEW ROW
  // The lowest free entry, else the first watched entry of age 2 from the
  // pointer on. A younger entry is never replaced, so a stuck row stays
  // watched until its scrub in the next pass disables it.
  reg       free_any;
  reg [1:0] free_pick;
  reg       aged_any;
  reg [1:0] aged_pick;
  reg [1:0] index;
  integer i;

  always @(*) begin
    free_any = 1'b0;
    free_pick = 2'd0;
    aged_any = 1'b0;
    aged_pick = pointer;
    for (i = 3; i >= 0; i = i - 1) begin
      if (!watched[i] && !disabled[i]) begin
        free_any = 1'b1;
        free_pick = i[1:0];
      end
      index = pointer + i[1:0];
      if (watched[index] && age[index*2 + 1]) begin
        aged_any = 1'b1;
        aged_pick = index;
      end
    end
  end

  wire scrub_known;
  wire scrub_new;
  wire scrub_replace;
  wire scrub_lost;

  assign scrub_known = scrub_valid && (|scrub_match);
  assign scrub_new = scrub_valid && !(|scrub_match) && free_any;
  assign scrub_replace = scrub_valid && !(|scrub_match) && !free_any && aged_any;
  assign scrub_lost = scrub_valid && !(|scrub_match) && !free_any && !aged_any;

  // ENTRIES
  // A scrub never updates a disabled entry and a register write frees only
  // a disabled one, so the two never meet on one entry.
  integer e;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watched <= 4'd0;
      disabled <= 4'd0;
      address <= 40'd0;
      age <= 8'd0;
    end else begin
      for (e = 0; e < 4; e = e + 1) begin
        if (clear[e] && disabled[e]) begin
          disabled[e] <= 1'b0;
          address[e*10 +: 10] <= 10'd0;
        end else if (scrub_known && scrub_match[e] && watched[e]) begin
          watched[e] <= 1'b0;
          disabled[e] <= 1'b1;
          age[e*2 +: 2] <= 2'd0;
        end else if ((scrub_new && (free_pick == e[1:0])) || (scrub_replace && (aged_pick == e[1:0]))) begin
          watched[e] <= 1'b1;
          address[e*10 +: 10] <= scrub_row;
          age[e*2 +: 2] <= 2'd0;
        end else if (pass_end && watched[e] && !age[e*2 + 1]) begin
          age[e*2 +: 2] <= age[e*2 +: 2] + 2'd1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (scrub_replace) begin
      pointer <= aged_pick + 2'd1;
    end
  end

  // FULL FLAG
  // A scrub that finds no entry wins over a register write at the same edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (scrub_lost) begin
      full <= 1'b1;
    end else if (|clear) begin
      full <= 1'b0;
    end
  end

  // READ-OUT
  genvar r;

  generate
    for (r = 0; r < 4; r = r + 1) begin : g_entry
      assign entries[r*12 +: 12] = {disabled[r], watched[r], address[r*10 +: 10]};
    end
  endgenerate

endmodule
