// Table sweep that removes entries of retired contexts, frees those contexts and scrubs rows with bad parity.
module fqm_sweep #(
  parameter DEPTH = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [1:0]           frame,
  input  wire                 active,

  // BANK ACCESS, PHASE B
  output reg  [3:0]           access_men,
  output reg  [3:0]           access_wen,
  output reg  [31:0]          access_addr,
  output wire [1:0]           access_write_bank,
  input  wire [235:0]         read_data,

  // TABLE WRITES AND MOVER READS SINCE THE SWEEP READ
  input  wire                 write_valid,
  input  wire [1:0]           write_bank,
  input  wire [7:0]           write_row,
  input  wire [1:0]           pending_valid,
  input  wire [1:0]           pending_bank,
  input  wire [15:0]          pending_row,

  // LOOKUPS BEFORE THE RESULT PORT
  input  wire                 decide_valid,
  input  wire [47:0]          decide_key,
  input  wire [2*DEPTH:0]     decide_held_match,
  input  wire                 decided_hit,
  input  wire [8:0]           decided_ctx,
  input  wire                 result_valid,
  input  wire                 result_drop,
  input  wire [8:0]           result_ctx,

  // HELD ENTRIES
  input  wire [DEPTH-1:0]     stash_valid,
  input  wire [DEPTH*9-1:0]   stash_ctx,
  output wire                 stash_kill,
  input  wire [DEPTH-1:0]     iq_valid,
  input  wire [DEPTH*9-1:0]   iq_ctx,
  output wire                 iq_kill,
  output wire [5:0]           kill_slot,
  input  wire                 carry_valid,
  input  wire [8:0]           carry_ctx,
  output wire                 carry_kill,

  // SCRUBS AND THE ROW-FAULT LIST
  output wire [9:0]           item_row,        // way, bank and row of the pre-filter
  input  wire                 item_disabled,
  output reg                  scrub_done,      // a scrub committed at the edge before
  output reg  [9:0]           scrub_row,

  // RECLAIM
  output wire                 pass_start,
  output wire                 spare_check,
  output wire                 seen_valid,
  output wire [8:0]           seen_ctx,
  input  wire [8:0]           reclaim_ctx,
  input  wire                 reclaim_check,
  input  wire                 reclaim_free,

  // CONTEXT RELEASE
  output wire                 sw_check,
  output wire [8:0]           sw_check_ctx,
  input  wire                 sw_check_ok,
  output wire                 sw_free,
  output wire [8:0]           sw_free_ctx,
  output reg                  release_valid,
  output reg  [8:0]           release_ctx,
  output reg                  table_released,
  output reg                  ev_retire
);

  localparam [10:0] STASH_FIRST = 11'd1024;
  localparam [10:0] IQ_FIRST = STASH_FIRST + DEPTH;
  localparam [10:0] CARRY_ITEM = IQ_FIRST + DEPTH;

  localparam [1:0] KIND_TABLE = 2'd0;
  localparam [1:0] KIND_STASH = 2'd1;
  localparam [1:0] KIND_IQ = 2'd2;
  localparam [1:0] KIND_CARRY = 2'd3;

  wire prefilter;
  wire check;

  assign prefilter = active && (frame == 2'd0);
  assign check = active && (frame == 2'd1);

  // ITEM ORDER: TABLE BY ROW AND BANK, THEN STASH, INSERT QUEUE, CARRIED ENTRY
  reg  [10:0] item;
  reg  [10:0] read_item;
  reg         read_item_valid;
  wire        item_in_table;

  assign item_in_table = !item[10];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item <= 11'd0;
      read_item <= 11'd0;
      read_item_valid <= 1'b0;
    end else if (check) begin
      item <= (item == CARRY_ITEM) ? 11'd0 : item + 11'd1;
      read_item <= item;
      read_item_valid <= 1'b1;
    end
  end

  // PRE-FILTER, FIRST CYCLE OF THE FRAME
  reg  [1:0]  kind;
  reg  [5:0]  slot;
  reg         found;
  reg         occupied;     // found, or a valid bit with bad parity
  reg  [8:0]  found_ctx;
  wire [58:0] bank_data;
  integer i;

  assign bank_data = read_data[read_item[1:0]*59 +: 59];

  always @(*) begin
    kind = KIND_TABLE;
    slot = 6'd0;
    found = 1'b0;
    occupied = 1'b0;
    found_ctx = bank_data[56:48];
    if (read_item < STASH_FIRST) begin
      found = bank_data[57] && !(^bank_data);
      occupied = bank_data[57];
    end else if (read_item < IQ_FIRST) begin
      kind = KIND_STASH;
      slot = read_item[5:0] - STASH_FIRST[5:0];
    end else if (read_item < CARRY_ITEM) begin
      kind = KIND_IQ;
      slot = read_item[5:0] - IQ_FIRST[5:0];
    end else begin
      kind = KIND_CARRY;
      found = carry_valid;
      occupied = carry_valid;
      found_ctx = carry_ctx;
    end
    for (i = 0; i < DEPTH; i = i + 1) begin
      if ((kind == KIND_STASH) && (slot == i[5:0])) begin
        found = stash_valid[i];
        occupied = stash_valid[i];
        found_ctx = stash_ctx[i*9 +: 9];
      end
      if ((kind == KIND_IQ) && (slot == i[5:0])) begin
        found = iq_valid[i];
        occupied = iq_valid[i];
        found_ctx = iq_ctx[i*9 +: 9];
      end
    end
  end

  reg         cand_valid;
  reg  [1:0]  cand_kind;
  reg  [5:0]  cand_slot;
  reg  [1:0]  cand_bank;
  reg  [7:0]  cand_row;
  reg  [47:0] cand_key;
  reg  [8:0]  cand_ctx;
  reg  [2*DEPTH:0] cand_held;    // one-hot place of a held candidate
  reg  [2*DEPTH:0] held_select;
  integer k;

  always @(*) begin
    held_select = {(2*DEPTH+1){1'b0}};
    held_select[2*DEPTH] = (kind == KIND_CARRY);
    for (k = 0; k < DEPTH; k = k + 1) begin
      held_select[k] = (kind == KIND_STASH) && (slot == k[5:0]);
      held_select[DEPTH + k] = (kind == KIND_IQ) && (slot == k[5:0]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (prefilter) begin
      cand_valid <= read_item_valid && found;
    end else if (check) begin
      cand_valid <= 1'b0;
    end
  end

  // A frame whose place holds nothing lends its check to the reclaim, so the
  // context register takes the reclaim's candidate and sw_check_ctx needs no
  // select. The choice leaves parity out, to keep it off the pre-filter's
  // parity tree.
  reg cand_occupied;

  always @(posedge clk) begin
    if (prefilter) begin
      cand_kind <= kind;
      cand_slot <= slot;
      cand_bank <= read_item[1:0];
      cand_row <= read_item[9:2];
      cand_key <= bank_data[47:0];
      cand_ctx <= (read_item_valid && occupied) ? found_ctx : reclaim_ctx;
      cand_held <= held_select;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_occupied <= 1'b0;
    end else if (prefilter) begin
      cand_occupied <= read_item_valid && occupied;
    end
  end

  assign seen_valid = prefilter && read_item_valid && found;
  assign seen_ctx = found_ctx;
  assign pass_start = check && (item == 11'd0);

  // SCRUB CANDIDATE
  // A table row with bad parity is written back empty, unless the row-fault
  // list has disabled it. The flag is a pulse from the pre-filter cycle, so it
  // is only ever set in the check cycle.
  reg cand_scrub;

  assign item_row = {read_item[1:0], read_item[9:2]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_scrub <= 1'b0;
    end else begin
      cand_scrub <= prefilter && read_item_valid && (read_item < STASH_FIRST) && (^bank_data) && !item_disabled;
    end
  end

  // CHECK, SECOND CYCLE OF THE FRAME
  // The entry is kept when its row was written or is held by the mover for
  // a move not yet written, or when a lookup between the hit decision and
  // the result port has found it. The queue side adds the retire mark and
  // its own stages through sw_check_ok.
  wire row_written;
  wire row_pending;
  wire still_held;
  wire lookup_found;
  wire sweep_free;

  assign row_written = write_valid && (write_bank == cand_bank) && (write_row == cand_row);
  assign row_pending = (pending_valid[0] && ({1'b0, pending_bank[0]} == cand_bank) && (pending_row[7:0] == cand_row)) || (pending_valid[1] && ({1'b1, pending_bank[1]} == cand_bank) && (pending_row[15:8] == cand_row));
  assign still_held = (cand_kind == KIND_TABLE) ? !row_written && !row_pending : |({carry_valid, iq_valid, stash_valid} & cand_held);

  // The hit decision in this cycle is late, so it gates only the commit and
  // not the question to the queue side.
  assign lookup_found = (decide_valid && (((cand_kind == KIND_TABLE) && (decide_key == cand_key)) || |(decide_held_match & cand_held))) || (decided_hit && (decided_ctx == cand_ctx)) || (result_valid && !result_drop && (result_ctx == cand_ctx));
  assign spare_check = check && !cand_occupied && !cand_scrub;
  assign sw_check = (check && cand_valid && still_held) || reclaim_check;
  assign sw_check_ctx = cand_ctx;
  assign sweep_free = check && cand_valid && still_held && sw_check_ok && !lookup_found;
  assign sw_free = sweep_free || reclaim_free;
  assign sw_free_ctx = cand_ctx;
  assign stash_kill = sweep_free && (cand_kind == KIND_STASH);
  assign iq_kill = sweep_free && (cand_kind == KIND_IQ);
  assign carry_kill = sweep_free && (cand_kind == KIND_CARRY);
  assign kill_slot = cand_slot;

  // BANK REQUEST
  // The removal writes bank cand_bank while the next item reads the following
  // bank, so both fit the same phase-B access.
  wire table_remove;
  wire table_scrub;
  wire table_write;

  assign table_remove = sweep_free && (cand_kind == KIND_TABLE);
  assign table_scrub = cand_scrub && still_held;
  assign table_write = table_remove || table_scrub;
  assign access_write_bank = cand_bank;

  // Each bank is selected by a compare, not by a part-select with a variable
  // base. Synthesis writes that part-select as a select at a negative offset,
  // which a simulator was seen to read as offset zero for banks 1 to 3.
  integer n;

  always @(*) begin
    access_men = 4'd0;
    access_wen = 4'd0;
    access_addr = 32'd0;
    for (n = 0; n < 4; n = n + 1) begin
      if (table_write && (cand_bank == n[1:0])) begin
        access_men[n] = 1'b1;
        access_wen[n] = 1'b1;
        access_addr[n*8 +: 8] = cand_row;
      end
      if (check && item_in_table && (item[1:0] == n[1:0])) begin
        access_men[n] = 1'b1;
        access_addr[n*8 +: 8] = item[9:2];
      end
    end
  end

  // RELEASE, ONE EDGE LATER INTO THE FREE MAP
  // A context freed by the reclaim takes the same path but reloads no retry budget.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_ctx <= 9'd0;
      table_released <= 1'b0;
      ev_retire <= 1'b0;
    end else begin
      release_valid <= sw_free;
      release_ctx <= cand_ctx;
      table_released <= table_remove;
      ev_retire <= sweep_free;
    end
  end

  // COMMITTED SCRUBS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_done <= 1'b0;
      scrub_row <= 10'd0;
    end else begin
      scrub_done <= table_scrub;
      scrub_row <= {cand_bank, cand_row};
    end
  end

endmodule
