// Cuckoo mover that places insert-queue and stash entries along paths of at most 16 moves.
module fqm_reloc #(
  parameter DEPTH = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   frame,
  input  wire         active,

  // HASH OF THE NEXT ENTRY, IN THE COMMIT CYCLE
  output reg  [47:0]  hash_key_next,   // loaded into the shared hash register at the decision edge
  input  wire [8:0]   hash0,
  input  wire [8:0]   hash1,

  // INSERT QUEUE HEAD
  input  wire         iq_head_valid,
  input  wire [47:0]  iq_head_key,
  input  wire [8:0]   iq_head_ctx,
  input  wire [5:0]   iq_used,
  output wire         iq_take,
  output wire         iq_rotate,       // head entry to the tail

  // STASH
  input  wire         stash_head_valid,
  input  wire [47:0]  stash_head_key,
  input  wire [8:0]   stash_head_ctx,
  input  wire [5:0]   stash_used,
  input  wire         stash_all_live,  // no slot between head and tail was emptied by the sweep
  output wire         stash_take,
  output wire         stash_push,

  // CARRIED ENTRY
  output reg          carry_valid,
  output reg  [47:0]  carry_key,
  output reg  [8:0]   carry_ctx,
  input  wire         carry_kill,
  input  wire         table_released,  // the sweep emptied a table slot

  // BANK ACCESS, PHASE B
  output reg  [3:0]   access_men,
  output reg  [3:0]   access_wen,
  output reg  [31:0]  access_addr,
  output wire [63:0]  access_data,
  output reg  [1:0]   access_write_bank,
  input  wire [235:0] read_data,

  // READS NOT YET WRITTEN BACK
  output reg  [1:0]   pending_valid,   // one per way
  output reg  [1:0]   pending_bank,
  output reg  [15:0]  pending_row,
  input  wire [1:0]   row_disabled,    // pending rows in the row-fault list, one per way

  // ENTRY DECIDED FOR EVICTION, UNTIL IT IS CARRIED
  output wire         evict_valid,
  output wire [47:0]  evict_key,
  output wire [8:0]   evict_ctx,

  // ENTRY TAKEN INTO THE CARRY AT THIS EDGE
  output wire         take_valid,
  output wire [8:0]   take_ctx,

  output wire         busy,
  output wire         retry_carried,   // the carried entry came from the stash and is not placed yet
  output reg          ev_move,
  output reg          ev_stash_put,
  output reg          ev_parity
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] FIRST = 3'd1;
  localparam [2:0] NEXT = 3'd2;
  localparam [2:0] PROBE = 3'd3;
  localparam [2:0] DEFER = 3'd4;

  localparam [3:0] NONE = 4'd0;
  localparam [3:0] START_IQ = 4'd1;
  localparam [3:0] START_STASH = 4'd2;
  localparam [3:0] PLACE = 4'd3;
  localparam [3:0] EVICT = 4'd4;
  localparam [3:0] TO_STASH = 4'd5;
  localparam [3:0] START_PROBE = 4'd6;
  localparam [3:0] ROTATE = 4'd7;
  localparam [3:0] READ_OTHER = 4'd8;

  reg [2:0]  state;
  reg [3:0]  action;
  reg        action_way;    // way written by PLACE and EVICT
  reg        deferred;      // the EVICT reads the victim's other bucket a frame later
  reg [47:0] next_key;      // entry to hash: a new start or the victim
  reg [8:0]  next_ctx;
  reg        next_way;      // way of the victim's other bucket, read in NEXT
  reg [4:0]  moves;
  reg        retry;         // the current path started from the stash
  reg [5:0]  budget;        // failed retries left
  reg        retry_charged; // the current retry counts against the budget

  wire decide;
  wire commit;

  assign decide = active && (frame == 2'd2);
  assign commit = active && (frame == 2'd3);
  assign busy = (state != IDLE) || (action != NONE);
  assign retry_carried = retry && carry_valid;

  // STATE OF THE ROWS READ
  // A row with bad parity or a disabled row is blocked, neither empty nor taken,
  // so the mover never places into it and never evicts from it.
  wire [58:0] way0_data;
  wire [58:0] way1_data;
  wire [56:0] victim_data;
  wire        way0_parity_bad;
  wire        way1_parity_bad;
  wire        way0_blocked;
  wire        way1_blocked;
  wire        way0_empty;
  wire        way1_empty;
  wire        way0_taken;
  wire        way1_taken;

  assign way0_data = pending_bank[0] ? read_data[59 +: 59] : read_data[0 +: 59];
  assign way1_data = pending_bank[1] ? read_data[177 +: 59] : read_data[118 +: 59];
  assign way0_parity_bad = ^way0_data;
  assign way1_parity_bad = ^way1_data;
  assign way0_blocked = way0_parity_bad || row_disabled[0];
  assign way1_blocked = way1_parity_bad || row_disabled[1];
  assign way0_empty = !way0_data[57] && !way0_blocked;
  assign way1_empty = !way1_data[57] && !way1_blocked;
  assign way0_taken = way0_data[57] && !way0_blocked;
  assign way1_taken = way1_data[57] && !way1_blocked;

  // DECISION, THIRD CYCLE OF THE FRAME
  reg [3:0] action_next;
  reg       action_way_next;
  reg       parity_seen;
  reg [3:0] start_next;
  reg       chain_next;
  wire      stash_full;
  wire      iq_empty;
  wire      from_stash;
  wire      victim_fast;
  wire      victim_way;
  wire      deferred_next;

  assign stash_full = (stash_used == DEPTH);
  assign iq_empty = (iq_used == 6'd0);

  // The choice between stash and insert queue is registered one cycle ahead,
  // off the path through the head muxes. A queue level that changes in between
  // only delays a retry or an insert by one frame.
  // A stash entry removed by the sweep leaves a hole that counts as used until
  // the head passes it, and only retries move the head. A full stash with a
  // hole is therefore retried without budget, or no insert could ever start.
  // Each retry brings the hole one entry nearer the head, so at most
  // DEPTH - 1 of them are needed.
  reg  from_stash_ahead;
  wire stash_hole;

  assign stash_hole = stash_full && !stash_all_live;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_stash_ahead <= 1'b0;
    end else begin
      from_stash_ahead <= ((budget != 6'd0) && (iq_empty || stash_full)) || stash_hole;
    end
  end

  assign from_stash = from_stash_ahead;

  // The victim is known before the buckets are judged: on the first move of
  // a path way 0, or way 1 when way 0 is disabled, and on every later one the
  // way just read.
  assign victim_way = (state == NEXT) ? next_way : row_disabled[0];
  assign victim_data = victim_way ? way1_data[56:0] : way0_data[56:0];

  // A guess from the valid bits and the disabled flags, without parity, of
  // whether the path goes on. It chooses which key is hashed next, so the
  // parity tree stays off the hash path. A wrong guess that the path ends
  // only keeps a new path from starting in the same access.
  assign victim_fast = (state == FIRST) ? ((way0_data[57] || row_disabled[0]) && (way1_data[57] || row_disabled[1])) : (next_way ? way1_data[57] : way0_data[57]);

  // With the stash full a path that fails would have no place, so the
  // insert-queue head is only probed for a free bucket.
  always @(*) begin
    start_next = NONE;
    if (from_stash && stash_head_valid) begin
      start_next = START_STASH;
    end else if (!from_stash && iq_head_valid) begin
      start_next = stash_full ? START_PROBE : START_IQ;
    end
  end

  always @(*) begin
    action_next = NONE;
    action_way_next = 1'b0;
    parity_seen = 1'b0;
    case (state)
      IDLE: begin
        action_next = start_next;
      end
      // With both rows blocked the entry goes to the stash, which has room
      // because a path starts only then.
      FIRST: begin
        parity_seen = way0_parity_bad || way1_parity_bad;
        if (!carry_valid) begin
          action_next = NONE;
        end else if (way0_empty) begin
          action_next = PLACE;
        end else if (way1_empty) begin
          action_next = PLACE;
          action_way_next = 1'b1;
        end else if (way0_taken) begin
          action_next = EVICT;
        end else if (way1_taken) begin
          action_next = EVICT;
          action_way_next = 1'b1;
        end else begin
          action_next = TO_STASH;
        end
      end
      NEXT: begin
        action_way_next = next_way;
        parity_seen = next_way ? way1_parity_bad : way0_parity_bad;
        if (!carry_valid) begin
          action_next = NONE;
        end else if (next_way ? way1_empty : way0_empty) begin
          action_next = PLACE;
        end else if ((next_way ? way1_blocked : way0_blocked) || (moves == 5'd16)) begin
          action_next = TO_STASH;
        end else begin
          action_next = EVICT;
        end
      end
      // The sweep removes held entries only at the edge that starts this
      // cycle, so a probed head that it removed shows here as invalid.
      PROBE: begin
        parity_seen = way0_parity_bad || way1_parity_bad;
        if (!iq_head_valid) begin
          action_next = NONE;
        end else if (way0_empty) begin
          action_next = PLACE;
        end else if (way1_empty) begin
          action_next = PLACE;
          action_way_next = 1'b1;
        end else begin
          action_next = ROTATE;
        end
      end
      // The victim carried since the last edge 0 is hashed now, and its
      // other bucket is read at the coming access.
      DEFER: begin
        action_way_next = !next_way;
        if (carry_valid) begin
          action_next = READ_OTHER;
        end
      end
      default: begin
        action_next = NONE;
      end
    endcase
    chain_next = (action_next == PLACE) && (state != PROBE) && !victim_fast && ((start_next == START_IQ) || (start_next == START_STASH));
  end

  // At a path start a parity error can make the guess hash the wrong key for
  // an eviction. The eviction then writes and carries as usual, and reads the
  // victim's other bucket one frame later.
  assign deferred_next = (action_next == EVICT) && !(victim_fast && (victim_way == action_way_next));

  // A path's last write can carry the start of the next path in the same
  // access, when the new path reads no bank that the write uses.
  reg chain;
  reg chain_stash;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      action <= NONE;
      action_way <= 1'b0;
      deferred <= 1'b0;
      chain <= 1'b0;
      chain_stash <= 1'b0;
      ev_parity <= 1'b0;
    end else if (decide) begin
      action <= action_next;
      action_way <= action_way_next;
      deferred <= deferred_next;
      chain <= chain_next;
      chain_stash <= (start_next == START_STASH);
      ev_parity <= parity_seen;
    end else begin
      ev_parity <= 1'b0;
      if (commit) begin
        action <= NONE;
        chain <= 1'b0;
      end
    end
  end

  // The start key's selects are all registered, so the late victim guess
  // chooses last.
  wire        walking;
  reg  [47:0] start_key;

  assign walking = (state != IDLE) && (state != DEFER);

  always @(*) begin
    if (state == DEFER) begin
      start_key = carry_key;
    end else if (from_stash) begin
      start_key = stash_head_key;
    end else begin
      start_key = iq_head_key;
    end
  end

  always @(*) begin
    if (walking && victim_fast) begin
      hash_key_next = victim_data[47:0];
    end else begin
      hash_key_next = start_key;
    end
  end

  // A deferred eviction takes its victim from the way decided, not guessed.
  wire [56:0] evicted_data;

  assign evicted_data = action_way_next ? way1_data[56:0] : way0_data[56:0];

  always @(posedge clk) begin
    if (decide) begin
      if (deferred_next) begin
        next_key <= evicted_data[47:0];
        next_ctx <= evicted_data[56:48];
      end else begin
        next_key <= hash_key_next;
        if (walking && victim_fast) begin
          next_ctx <= victim_data[56:48];
        end else if (state == DEFER) begin
          next_ctx <= carry_ctx;
        end else if (from_stash) begin
          next_ctx <= stash_head_ctx;
        end else begin
          next_ctx <= iq_head_ctx;
        end
      end
    end
  end

  // The victim stays in its row until the write at the next edge 1, so a
  // lookup that read the row after an upset finds it here instead.
  assign evict_valid = (action == EVICT);
  assign evict_key = next_key;
  assign evict_ctx = next_ctx;

  // BANK REQUEST
  // The write of the carried entry and the read of the victim's other
  // bucket go to different ways, so both fit the same phase-B access.
  wire       do_write;
  wire       do_evict;
  wire       do_other;
  wire       do_probe;
  wire       probe_write;
  wire       chain_clear;
  wire       do_start;
  wire       start_stash;
  wire [1:0] write_bank;
  wire [7:0] write_row;
  wire       parity_bit;

  assign do_write = commit && ((action == PLACE) || (action == EVICT));
  assign do_evict = commit && (action == EVICT);
  assign do_other = commit && (((action == EVICT) && !deferred) || (action == READ_OTHER));
  assign do_probe = commit && (action == START_PROBE);
  assign probe_write = commit && (action == PLACE) && (state == PROBE);
  assign write_bank = {action_way, pending_bank[action_way]};
  assign write_row = action_way ? pending_row[15:8] : pending_row[7:0];
  assign chain_clear = action_way ? (pending_bank[1] != hash1[8]) : (pending_bank[0] != hash0[8]);
  assign do_start = commit && ((action == START_IQ) || (action == START_STASH) || ((action == PLACE) && chain && chain_clear));
  assign start_stash = (action == START_STASH) || ((action == PLACE) && chain_stash);
  assign parity_bit = ^{1'b1, carry_ctx, carry_key};
  assign access_data = {5'd0, parity_bit, 1'b1, carry_ctx, carry_key};

  wire read_way0;
  wire read_way1;

  assign read_way0 = do_start || do_probe || (do_other && action_way);
  assign read_way1 = do_start || do_probe || (do_other && !action_way);

  integer b;

  always @(*) begin
    access_men = 4'd0;
    access_wen = 4'd0;
    access_write_bank = write_bank;
    access_addr = {hash1[7:0], hash1[7:0], hash0[7:0], hash0[7:0]};
    if (do_write) begin
      access_men[write_bank] = 1'b1;
      access_wen[write_bank] = 1'b1;
      for (b = 0; b < 4; b = b + 1) begin
        if (write_bank == b[1:0]) begin
          access_addr[b*8 +: 8] = write_row;
        end
      end
    end
    if (read_way0) begin
      access_men[{1'b0, hash0[8]}] = 1'b1;
    end
    if (read_way1) begin
      access_men[{1'b1, hash1[8]}] = 1'b1;
    end
  end

  // COMMIT, AT THE EDGE THAT LOADS THE BANK REGISTERS
  // Learns enter the insert queue at edges 1 and 3 of the frame and never
  // meet a rotation here at edge 0, so the queue needs one write port.
  assign iq_take = (do_start && !start_stash) || probe_write;
  assign iq_rotate = commit && (action == ROTATE);
  assign stash_take = do_start && start_stash;
  assign stash_push = commit && (action == TO_STASH);
  assign take_valid = do_start || do_evict;
  assign take_ctx = next_ctx;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      carry_valid <= 1'b0;
      moves <= 5'd0;
      retry <= 1'b0;
      next_way <= 1'b0;
      pending_valid <= 2'b00;
      pending_bank <= 2'b00;
      pending_row <= 16'd0;
      ev_move <= 1'b0;
      ev_stash_put <= 1'b0;
    end else begin
      ev_move <= do_evict;
      ev_stash_put <= stash_push;
      if (carry_kill) begin
        carry_valid <= 1'b0;
      end
      if (do_start) begin
        state <= FIRST;
        carry_valid <= 1'b1;
        moves <= 5'd0;
        retry <= start_stash;
        pending_valid <= 2'b11;
        pending_bank <= {hash1[8], hash0[8]};
        pending_row <= {hash1[7:0], hash0[7:0]};
      end else if (do_probe) begin
        state <= PROBE;
        pending_valid <= 2'b11;
        pending_bank <= {hash1[8], hash0[8]};
        pending_row <= {hash1[7:0], hash0[7:0]};
      end else if (commit) begin
        case (action)
          EVICT: begin
            state <= deferred ? DEFER : NEXT;
            carry_valid <= 1'b1;
            moves <= moves + 5'd1;
            next_way <= !action_way;
            if (deferred) begin
              pending_valid <= 2'b00;
            end else begin
              pending_valid <= action_way ? 2'b01 : 2'b10;
            end
            if (action_way) begin
              pending_bank[0] <= hash0[8];
              pending_row[7:0] <= hash0[7:0];
            end else begin
              pending_bank[1] <= hash1[8];
              pending_row[15:8] <= hash1[7:0];
            end
          end
          READ_OTHER: begin
            state <= NEXT;
            pending_valid <= action_way ? 2'b01 : 2'b10;
            if (action_way) begin
              pending_bank[0] <= hash0[8];
              pending_row[7:0] <= hash0[7:0];
            end else begin
              pending_bank[1] <= hash1[8];
              pending_row[15:8] <= hash1[7:0];
            end
          end
          PLACE, TO_STASH: begin
            state <= IDLE;
            carry_valid <= 1'b0;
            pending_valid <= 2'b00;
          end
          default: begin
            if (state != IDLE) begin
              state <= IDLE;
              pending_valid <= 2'b00;
            end
          end
        endcase
      end
    end
  end

  // A probed entry is copied for its write but stays in the insert queue, and
  // carry_valid stays low, so it is compared and swept there.
  always @(posedge clk) begin
    if (do_start || do_evict || do_probe) begin
      carry_key <= next_key;
      carry_ctx <= next_ctx;
    end
  end

  // RETRY BUDGET
  // Once a path has failed, a retry seldom succeeds before the sweep empties
  // a table slot, so each emptied slot allows one round of retries. This keeps
  // a stash whose entries cannot be placed from holding the mover for ever.
  // A retry already under way when a slot is emptied may have passed that
  // slot, so its failure is not charged to the new round; otherwise the round
  // is one retry short and the entry that fits the slot may never be tried.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_charged <= 1'b0;
    end else if (do_start) begin
      retry_charged <= start_stash;
    end else if (table_released) begin
      retry_charged <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget <= 6'd0;
    end else if (table_released) begin
      budget <= DEPTH;
    end else if (stash_push && retry_charged && (budget != 6'd0)) begin
      budget <= budget - 6'd1;
    end
  end

endmodule
