// Lookup pipeline from the classifier port to the lookup result, stages C0 to C5.
module fqm_lookup #(
  parameter DEPTH = 16
) (
  input  wire                clk,
  input  wire                rst_n,

  // CLASSIFIER
  input  wire                cls_valid,
  output reg                 cls_ready,
  input  wire [47:0]         cls_key,
  input  wire                cls_sop,
  input  wire                cls_eop,

  // CONTROL
  input  wire                ready_slot,     // cls_ready may rise at the coming edge
  input  wire                lookup_open,
  input  wire [5:0]          iq_used,

  // BANK READ REQUEST, C1
  input  wire                mover_hash,     // the next edge loads the mover's key for hashing
  input  wire [47:0]         mover_key,
  input  wire [5:0]          rotate0,
  input  wire [5:0]          rotate1,
  output reg  [47:0]         hash_key0,      // key rotated for way 0
  output reg  [47:0]         hash_key1,
  input  wire [8:0]          hash0,
  input  wire [8:0]          hash1,
  output wire                read_request,
  output wire [1:0]          read_bank,      // bank bit of way 0 and way 1
  output wire [15:0]         read_row,

  // HIT DECISION INPUTS, C4
  input  wire [235:0]        read_data,
  input  wire                write_valid,
  input  wire [1:0]          write_bank,
  input  wire [7:0]          write_row,
  input  wire [57:0]         write_data,
  input  wire [2*DEPTH+1:0]  held_valid,     // evicted entry, carried entry, insert queue, stash
  input  wire [(2*DEPTH+2)*48-1:0] held_key,
  input  wire [(2*DEPTH+2)*9-1:0]  held_ctx,

  // STAGES SEEN BY THE SWEEP
  output wire                decide_valid,
  output wire [47:0]         decide_key,
  output wire [2*DEPTH+1:0]  decide_held_match,
  output wire                decided_hit,
  output wire [8:0]          decided_ctx,
  output wire                busy,

  // ALLOCATION AND INSERT
  input  wire [8:0]          free_index,
  input  wire                free_any,
  output wire                alloc,
  output wire                insert_valid,
  output wire [47:0]         insert_key,

  // RESULT, C5
  output reg                 lk_valid,
  output reg                 lk_drop,
  output reg                 lk_new,
  output reg  [8:0]          lk_ctx,
  output reg                 lk_sop,
  output reg                 lk_eop,
  output reg                 ev_desc,
  output reg                 ev_hit,
  output reg                 ev_learn,
  output reg                 ev_drop,
  output reg                 ev_learn_drop,
  output reg                 ev_parity
);

  // C0 ACCEPT
  wire        accept;
  reg         c0_valid;
  reg  [47:0] c0_key;
  reg         c0_sop;
  reg         c0_eop;

  assign accept = cls_valid && cls_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= accept;
    end
  end

  // The key registers also hold the mover's key in the cycle after frame 3,
  // which no lookup uses, so the shared hash units need no input mux. The
  // seed rotation is done before the registers to keep it out of the hash cycle.
  wire [47:0] load_key;
  wire [47:0] load_key0;
  wire [47:0] load_key1;

  assign load_key = mover_hash ? mover_key : cls_key;

  fqm_key_rotate u_rotate0 (
    .key     (load_key),
    .rotate  (rotate0),
    .rotated (load_key0)
  );

  fqm_key_rotate u_rotate1 (
    .key     (load_key),
    .rotate  (rotate1),
    .rotated (load_key1)
  );

  always @(posedge clk) begin
    hash_key0 <= load_key0;
    hash_key1 <= load_key1;
    c0_key <= load_key;
    c0_sop <= cls_sop;
    c0_eop <= cls_eop;
  end

  // C1 HASHES
  assign read_request = c0_valid;
  assign read_bank = {hash1[8], hash0[8]};
  assign read_row = {hash1[7:0], hash0[7:0]};

  reg         c1_valid;
  reg  [47:0] c1_key;
  reg         c1_sop;
  reg         c1_eop;
  reg  [1:0]  c1_bank;
  reg  [15:0] c1_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always @(posedge clk) begin
    c1_key <= c0_key;
    c1_sop <= c0_sop;
    c1_eop <= c0_eop;
    c1_bank <= read_bank;
    c1_row <= read_row;
  end

  // C2 BANK READ, C3 READ REGISTER
  reg         c2_valid;
  reg  [47:0] c2_key;
  reg         c2_sop;
  reg         c2_eop;
  reg  [1:0]  c2_bank;
  reg  [15:0] c2_row;
  reg         c3_valid;
  reg  [47:0] c3_key;
  reg         c3_sop;
  reg         c3_eop;
  reg  [1:0]  c3_bank;
  reg  [15:0] c3_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
  end

  always @(posedge clk) begin
    c2_key <= c1_key;
    c2_sop <= c1_sop;
    c2_eop <= c1_eop;
    c2_bank <= c1_bank;
    c2_row <= c1_row;
    c3_key <= c2_key;
    c3_sop <= c2_sop;
    c3_eop <= c2_eop;
    c3_bank <= c2_bank;
    c3_row <= c2_row;
  end

  // C4 HIT DECISION
  wire       hit;
  wire [8:0] hit_ctx;
  wire       parity_error;
  wire [2*DEPTH+1:0] held_match;

  fqm_hit_decision #(.HELD(2*DEPTH+2)) u_hit_decision (
    .key          (c3_key),
    .way_bank     (c3_bank),
    .way_row      (c3_row),
    .read_data    (read_data),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .write_data   (write_data),
    .held_valid   (held_valid),
    .held_key     (held_key),
    .held_ctx     (held_ctx),
    .hit          (hit),
    .hit_ctx      (hit_ctx),
    .held_match   (held_match),
    .parity_error (parity_error)
  );

  reg         c4_valid;
  reg         c4_hit;
  reg  [8:0]  c4_ctx;
  reg  [47:0] c4_key;
  reg         c4_sop;
  reg         c4_eop;
  reg         c4_parity;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c4_hit <= 1'b0;
      c4_parity <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c4_hit <= c3_valid && hit;
      c4_parity <= c3_valid && parity_error;
    end
  end

  always @(posedge clk) begin
    c4_ctx <= hit_ctx;
    c4_key <= c3_key;
    c4_sop <= c3_sop;
    c4_eop <= c3_eop;
  end

  assign decide_valid = c3_valid;
  assign decide_key = c3_key;
  assign decide_held_match = held_match;
  assign decided_hit = c4_valid && c4_hit;
  assign decided_ctx = c4_ctx;
  assign busy = c0_valid || c1_valid || c2_valid || c3_valid || c4_valid || lk_valid;

  // C5 CONTEXT AND RESULT
  // A new flow that finds the insert queue full is dropped with no context
  // taken. It is never pushed, so a later descriptor of its key misses.
  wire iq_full;
  wire learn;
  wire learn_drop;
  wire drop;

  assign iq_full = (iq_used == DEPTH);
  assign learn = c4_valid && !c4_hit && c4_sop && free_any && !iq_full;
  assign learn_drop = c4_valid && !c4_hit && c4_sop && iq_full;
  assign drop = c4_valid && !c4_hit && !learn;
  assign alloc = learn;
  assign insert_valid = learn;
  assign insert_key = c4_key;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      lk_drop <= 1'b0;
      lk_new <= 1'b0;
      lk_ctx <= 9'd0;
      lk_sop <= 1'b0;
      lk_eop <= 1'b0;
      ev_desc <= 1'b0;
      ev_hit <= 1'b0;
      ev_learn <= 1'b0;
      ev_drop <= 1'b0;
      ev_learn_drop <= 1'b0;
      ev_parity <= 1'b0;
    end else begin
      lk_valid <= c4_valid;
      lk_drop <= drop;
      lk_new <= learn;
      lk_ctx <= c4_hit ? c4_ctx : free_index;
      lk_sop <= c4_sop;
      lk_eop <= c4_eop;
      ev_desc <= c4_valid;
      ev_hit <= c4_valid && c4_hit;
      ev_learn <= learn;
      ev_drop <= drop;
      ev_learn_drop <= learn_drop;
      ev_parity <= c4_parity;
    end
  end

  // CLASSIFIER READY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_ready <= 1'b0;
    end else begin
      cls_ready <= ready_slot && lookup_open;
    end
  end

endmodule
