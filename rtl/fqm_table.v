// Flow-table unit of the queue manager.
module fqm_table #(
  parameter STASH_DEPTH = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         list_rst_n,     // rst_core_n alone, for the row-fault list
  input  wire         scan_en,        // opens the clock gates in scan shift

  // CLASSIFIER
  input  wire         cls_valid,
  output wire         cls_ready,
  input  wire [47:0]  cls_key,
  input  wire         cls_sop,
  input  wire         cls_eop,

  // LOOKUP RESULT
  output wire         lk_valid,
  output wire         lk_drop,
  output wire         lk_new,
  output wire [8:0]   lk_ctx,
  output wire         lk_sop,
  output wire         lk_eop,

  // CONTEXT RELEASE
  output wire         sw_check,
  output wire [8:0]   sw_check_ctx,
  input  wire         sw_check_ok,
  output wire         sw_free,
  output wire [8:0]   sw_free_ctx,
  output wire         age_restart,    // an entry was moved to another place
  output wire [8:0]   age_restart_ctx,
  output reg          sweep_pass,     // the sweep started a pass

  // INITIALIZATION
  input  wire         queue_init_done,
  output reg          table_init_done,

  // FLOW-TABLE BANKS W0B0, W0B1, W1B0, W1B1
  output reg  [3:0]   ft_men,
  output reg  [3:0]   ft_wen,
  output reg  [3:0]   ft_ren,
  output reg  [31:0]  ft_addr,
  output wire [255:0] ft_din,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] ft_dout,          // bits 63:59 of each bank are always zero
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION AND STATUS
  input  wire [31:0]  cfg_seed0,
  input  wire [31:0]  cfg_seed1,
  input  wire         cfg_lookup_en,
  output reg          tbl_empty,
  input  wire [3:0]   row_fault_clear,
  output wire [47:0]  row_fault,
  output wire         row_disabled,
  output wire         row_fault_full,

  // EVENTS AND GAUGES
  output wire         ev_desc,
  output wire         ev_hit,
  output wire         ev_learn,
  output wire         ev_drop_tbl,
  output wire         ev_learn_drop,
  output wire         ev_move,
  output wire         ev_stash_put,
  output wire         ev_retire,
  output wire         ev_parity_tbl,
  output wire         ev_scrub,
  output wire         ev_reclaim,
  output wire [9:0]   g_free_ctx,
  output wire [5:0]   g_stash_used,
  output wire [5:0]   g_iq_used
);

  localparam DEPTH = STASH_DEPTH;
  localparam HELD = 2 * DEPTH + 2;

  // FRAME OF TWO SLOTS
  // The banks make lookup reads at frame edges 0 and 2 (phase A), the mover's
  // access at edge 1 and the sweep's at edge 3 (phase B).
  reg [1:0] frame;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // TABLE INITIALIZATION
  reg       init_busy;
  reg [7:0] init_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= 8'd0;
      table_init_done <= 1'b0;
    end else begin
      if (init_busy) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'd255) begin
          init_busy <= 1'b0;
        end
      end
      table_init_done <= !init_busy;
    end
  end

  // HASH SETTINGS
  // Seeds change only while lookups are off and the table is empty.
  reg  [5:0] rotate0;
  reg  [5:0] rotate1;
  reg  [8:0] seed_term0;
  reg  [8:0] seed_term1;
  wire [8:0] seed_bucket0;
  wire [8:0] seed_bucket1;

  fqm_hash_seed #(.POLY(32'h04C11DB7)) u_seed_hash0 (
    .seed      (cfg_seed0),
    .seed_term (seed_bucket0)
  );

  fqm_hash_seed #(.POLY(32'h1EDC6F41)) u_seed_hash1 (
    .seed      (cfg_seed1),
    .seed_term (seed_bucket1)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate0 <= 6'd0;
      rotate1 <= 6'd0;
      seed_term0 <= 9'd0;
      seed_term1 <= 9'd0;
    end else begin
      rotate0 <= (cfg_seed0[5:0] >= 6'd48) ? cfg_seed0[5:0] - 6'd48 : cfg_seed0[5:0];
      rotate1 <= (cfg_seed1[5:0] >= 6'd48) ? cfg_seed1[5:0] - 6'd48 : cfg_seed1[5:0];
      seed_term0 <= seed_bucket0;
      seed_term1 <= seed_bucket1;
    end
  end

  // BUCKET HASHES
  // The lookup hashes in the cycles after frames 0 and 2, the mover after frame 3.
  wire [47:0] hash_key0;
  wire [47:0] hash_key1;
  wire [47:0] mover_key;
  wire [8:0]  hash0;
  wire [8:0]  hash1;

  fqm_hash #(.POLY(32'h04C11DB7)) u_hash0 (
    .rotated   (hash_key0),
    .seed_term (seed_term0),
    .bucket    (hash0)
  );

  fqm_hash #(.POLY(32'h1EDC6F41)) u_hash1 (
    .rotated   (hash_key1),
    .seed_term (seed_term1),
    .bucket    (hash1)
  );

  // READ REGISTERS AT THE MACRO PINS
  reg [235:0] read_data;
  integer r;

  always @(posedge clk) begin
    for (r = 0; r < 4; r = r + 1) begin
      read_data[r*59 +: 59] <= ft_dout[r*64 +: 59];
    end
  end

  // WIRES BETWEEN THE PARTS
  wire                  active;
  wire [5:0]            iq_used;
  wire [5:0]            stash_used;
  wire [DEPTH-1:0]      iq_valid;
  wire [DEPTH*48-1:0]   iq_key;
  wire [DEPTH*9-1:0]    iq_ctx;
  wire [DEPTH-1:0]      stash_valid;
  wire [DEPTH*48-1:0]   stash_key;
  wire [DEPTH*9-1:0]    stash_ctx;
  wire                  iq_head_valid;
  wire [47:0]           iq_head_key;
  wire [8:0]            iq_head_ctx;
  wire                  stash_head_valid;
  wire [47:0]           stash_head_key;
  wire [8:0]            stash_head_ctx;
  wire                  carry_valid;
  wire [47:0]           carry_key;
  wire [8:0]            carry_ctx;
  wire                  lookup_read;
  wire [1:0]            lookup_bank;
  wire [15:0]           lookup_row;
  wire                  decide_valid;
  wire [47:0]           decide_key;
  wire [HELD-1:0]       decide_held_match;
  wire                  decided_hit;
  wire [8:0]            decided_ctx;
  wire                  lookup_busy;
  wire [8:0]            free_index;
  wire                  free_any;
  wire [9:0]            free_count;
  wire                  alloc;
  wire                  insert_valid;
  wire [47:0]           insert_key;
  wire                  lookup_parity;
  wire                  mover_parity;
  wire                  release_valid;
  wire [8:0]            release_ctx;
  wire                  table_released;
  wire [3:0]            mover_men;
  wire [3:0]            mover_wen;
  wire [31:0]           mover_addr;
  wire [63:0]           mover_data;
  wire [1:0]            mover_write_bank;
  wire [1:0]            pending_valid;
  wire [1:0]            pending_bank;
  wire [15:0]           pending_row;
  wire [1:0]            pending_disabled;
  wire                  evict_valid;
  wire [47:0]           evict_key;
  wire [8:0]            evict_ctx;
  wire                  mover_busy;
  wire                  retry_carried;
  wire                  take_valid;
  wire [8:0]            take_ctx;
  wire                  iq_take;
  wire                  iq_rotate;
  wire                  stash_take;
  wire                  stash_push;
  wire                  carry_kill;
  wire                  stash_kill;
  wire                  iq_kill;
  wire [5:0]            kill_slot;
  wire [3:0]            sweep_men;
  wire [3:0]            sweep_wen;
  wire [31:0]           sweep_addr;
  wire [1:0]            sweep_write_bank;
  wire [9:0]            item_row;
  wire                  item_disabled;
  wire                  scrub_done;
  wire [9:0]            scrub_row;
  wire                  pass_start;
  wire                  spare_check;
  wire                  seen_valid;
  wire [8:0]            seen_ctx;
  wire [8:0]            reclaim_ctx;
  wire                  reclaim_check;
  wire                  reclaim_free;

  assign active = table_init_done;

  // WRITE HISTORY
  // The write that the banks make at this edge is kept for one cycle and
  // forwarded to the lookup that read its bank at the edge before.
  reg        ft_init;
  reg [63:0] ft_data;
  reg [1:0]  ft_write_bank;
  reg        write_valid;
  reg [1:0]  write_bank;
  reg [7:0]  write_row;
  reg [57:0] write_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= 2'd0;
      write_row <= 8'd0;
      write_data <= 58'd0;
    end else begin
      write_valid <= !ft_init && ft_men[ft_write_bank] && ft_wen[ft_write_bank];
      write_bank <= ft_write_bank;
      write_row <= ft_addr[ft_write_bank*8 +: 8];
      write_data <= ft_data[57:0];
    end
  end

  // BANK REGISTERS
  reg [3:0]  men_next;
  reg [3:0]  wen_next;
  reg [31:0] addr_next;
  reg [63:0] data_next;
  reg [1:0]  write_bank_next;

  // The lookup's hash arrives late in its cycle, so its request is selected last.
  always @(*) begin
    men_next = 4'd0;
    wen_next = 4'd0;
    addr_next = 32'd0;
    data_next = 64'd0;
    write_bank_next = 2'd0;
    if (init_busy) begin
      men_next = 4'b1111;
      wen_next = 4'b1111;
      addr_next = {4{init_row}};
    end else if (frame == 2'd3) begin
      men_next = mover_men;
      wen_next = mover_wen;
      addr_next = mover_addr;
      data_next = mover_data;
      write_bank_next = mover_write_bank;
    end else if (frame == 2'd1) begin
      men_next = sweep_men;
      wen_next = sweep_wen;
      addr_next = sweep_addr;
      write_bank_next = sweep_write_bank;
    end
    if (!init_busy && !frame[0]) begin
      men_next = {lookup_read && lookup_bank[1], lookup_read && !lookup_bank[1], lookup_read && lookup_bank[0], lookup_read && !lookup_bank[0]};
      addr_next = {lookup_row[15:8], lookup_row[15:8], lookup_row[7:0], lookup_row[7:0]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ft_men <= 4'd0;
      ft_wen <= 4'd0;
      ft_ren <= 4'd0;
      ft_addr <= 32'd0;
      ft_data <= 64'd0;
      ft_write_bank <= 2'd0;
      ft_init <= 1'b0;
    end else begin
      ft_men <= men_next;
      ft_wen <= wen_next;
      ft_ren <= men_next & ~wen_next;
      ft_addr <= addr_next;
      ft_data <= data_next;
      ft_write_bank <= write_bank_next;
      ft_init <= init_busy;
    end
  end

  assign ft_din = {4{ft_data}};

  // LOOKUP PIPELINE
  wire [HELD-1:0]    held_valid;
  wire [HELD*48-1:0] held_key;
  wire [HELD*9-1:0]  held_ctx;

  assign held_valid = {evict_valid, carry_valid, iq_valid, stash_valid};
  assign held_key = {evict_key, carry_key, iq_key, stash_key};
  assign held_ctx = {evict_ctx, carry_ctx, iq_ctx, stash_ctx};

  fqm_lookup #(.DEPTH(DEPTH)) u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .cls_valid         (cls_valid),
    .cls_ready         (cls_ready),
    .cls_key           (cls_key),
    .cls_sop           (cls_sop),
    .cls_eop           (cls_eop),
    .ready_slot        (!frame[0]),
    .lookup_open       (table_init_done && queue_init_done && cfg_lookup_en),
    .iq_used           (iq_used),
    .mover_hash        (frame == 2'd2),
    .mover_key         (mover_key),
    .rotate0           (rotate0),
    .rotate1           (rotate1),
    .hash_key0         (hash_key0),
    .hash_key1         (hash_key1),
    .hash0             (hash0),
    .hash1             (hash1),
    .read_request      (lookup_read),
    .read_bank         (lookup_bank),
    .read_row          (lookup_row),
    .read_data         (read_data),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_data        (write_data),
    .held_valid        (held_valid),
    .held_key          (held_key),
    .held_ctx          (held_ctx),
    .decide_valid      (decide_valid),
    .decide_key        (decide_key),
    .decide_held_match (decide_held_match),
    .decided_hit       (decided_hit),
    .decided_ctx       (decided_ctx),
    .busy              (lookup_busy),
    .free_index        (free_index),
    .free_any          (free_any),
    .alloc             (alloc),
    .insert_valid      (insert_valid),
    .insert_key        (insert_key),
    .lk_valid          (lk_valid),
    .lk_drop           (lk_drop),
    .lk_new            (lk_new),
    .lk_ctx            (lk_ctx),
    .lk_sop            (lk_sop),
    .lk_eop            (lk_eop),
    .ev_desc           (ev_desc),
    .ev_hit            (ev_hit),
    .ev_learn          (ev_learn),
    .ev_drop           (ev_drop_tbl),
    .ev_learn_drop     (ev_learn_drop),
    .ev_parity         (lookup_parity)
  );

  // CONTEXT FREE MAP
  fqm_ctx_free_map u_free_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc         (alloc),
    .release_valid (release_valid),
    .release_ctx   (release_ctx),
    .free_index    (free_index),
    .free_any      (free_any),
    .free_count    (free_count)
  );

  // INSERT QUEUE AND STASH
  // A rotation puts back the mover's copy of the probed head, which saves a
  // second read of the head.
  wire [47:0] iq_push_key;
  wire [8:0]  iq_push_ctx;

  assign iq_push_key = iq_rotate ? carry_key : insert_key;
  assign iq_push_ctx = iq_rotate ? carry_ctx : free_index;

  fqm_entry_queue #(.DEPTH(DEPTH)) u_insert_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (insert_valid),
    .push_key    (iq_push_key),
    .push_ctx    (iq_push_ctx),
    .take        (iq_take),
    .rotate      (iq_rotate),
    .head_valid  (iq_head_valid),
    .head_key    (iq_head_key),
    .head_ctx    (iq_head_ctx),
    .kill        (iq_kill),
    .kill_slot   (kill_slot),
    .entry_valid (iq_valid),
    .entry_key   (iq_key),
    .entry_ctx   (iq_ctx),
    .used        (iq_used)
  );

  fqm_entry_queue #(.DEPTH(DEPTH)) u_stash (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (stash_push),
    .push_key    (carry_key),
    .push_ctx    (carry_ctx),
    .take        (stash_take),
    .rotate      (1'b0),
    .head_valid  (stash_head_valid),
    .head_key    (stash_head_key),
    .head_ctx    (stash_head_ctx),
    .kill        (stash_kill),
    .kill_slot   (kill_slot),
    .entry_valid (stash_valid),
    .entry_key   (stash_key),
    .entry_ctx   (stash_ctx),
    .used        (stash_used)
  );

  // CUCKOO MOVER
  fqm_reloc #(.DEPTH(DEPTH)) u_reloc (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame             (frame),
    .active            (active),
    .hash_key_next     (mover_key),
    .hash0             (hash0),
    .hash1             (hash1),
    .iq_head_valid     (iq_head_valid),
    .iq_head_key       (iq_head_key),
    .iq_head_ctx       (iq_head_ctx),
    .iq_used           (iq_used),
    .iq_take           (iq_take),
    .iq_rotate         (iq_rotate),
    .stash_head_valid  (stash_head_valid),
    .stash_head_key    (stash_head_key),
    .stash_head_ctx    (stash_head_ctx),
    .stash_used        (stash_used),
    .stash_all_live    (&stash_valid),
    .stash_take        (stash_take),
    .stash_push        (stash_push),
    .carry_valid       (carry_valid),
    .carry_key         (carry_key),
    .carry_ctx         (carry_ctx),
    .carry_kill        (carry_kill),
    .table_released    (table_released),
    .access_men        (mover_men),
    .access_wen        (mover_wen),
    .access_addr       (mover_addr),
    .access_data       (mover_data),
    .access_write_bank (mover_write_bank),
    .read_data         (read_data),
    .pending_valid     (pending_valid),
    .pending_bank      (pending_bank),
    .pending_row       (pending_row),
    .row_disabled      (pending_disabled),
    .evict_valid       (evict_valid),
    .evict_key         (evict_key),
    .evict_ctx         (evict_ctx),
    .take_valid        (take_valid),
    .take_ctx          (take_ctx),
    .busy              (mover_busy),
    .retry_carried     (retry_carried),
    .ev_move           (ev_move),
    .ev_stash_put      (ev_stash_put),
    .ev_parity         (mover_parity)
  );

  // TABLE SWEEP
  fqm_sweep #(.DEPTH(DEPTH)) u_sweep (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame             (frame),
    .active            (active),
    .access_men        (sweep_men),
    .access_wen        (sweep_wen),
    .access_addr       (sweep_addr),
    .access_write_bank (sweep_write_bank),
    .read_data         (read_data),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .pending_valid     (pending_valid),
    .pending_bank      (pending_bank),
    .pending_row       (pending_row),
    .decide_valid      (decide_valid),
    .decide_key        (decide_key),
    .decide_held_match (decide_held_match[HELD-2:0]),
    .decided_hit       (decided_hit),
    .decided_ctx       (decided_ctx),
    .result_valid      (lk_valid),
    .result_drop       (lk_drop),
    .result_ctx        (lk_ctx),
    .stash_valid       (stash_valid),
    .stash_ctx         (stash_ctx),
    .stash_kill        (stash_kill),
    .iq_valid          (iq_valid),
    .iq_ctx            (iq_ctx),
    .iq_kill           (iq_kill),
    .kill_slot         (kill_slot),
    .carry_valid       (carry_valid),
    .carry_ctx         (carry_ctx),
    .carry_kill        (carry_kill),
    .item_row          (item_row),
    .item_disabled     (item_disabled),
    .scrub_done        (scrub_done),
    .scrub_row         (scrub_row),
    .pass_start        (pass_start),
    .spare_check       (spare_check),
    .seen_valid        (seen_valid),
    .seen_ctx          (seen_ctx),
    .reclaim_ctx       (reclaim_ctx),
    .reclaim_check     (reclaim_check),
    .reclaim_free      (reclaim_free),
    .sw_check          (sw_check),
    .sw_check_ctx      (sw_check_ctx),
    .sw_check_ok       (sw_check_ok),
    .sw_free           (sw_free),
    .sw_free_ctx       (sw_free_ctx),
    .release_valid     (release_valid),
    .release_ctx       (release_ctx),
    .table_released    (table_released),
    .ev_retire         (ev_retire)
  );

  // ROW-FAULT LIST
  fqm_row_fault u_row_fault (
    .clk              (clk),
    .rst_n            (list_rst_n),
    .pass_end         (pass_start),
    .scrub_valid      (scrub_done),
    .scrub_row        (scrub_row),
    .item_row         (item_row),
    .item_disabled    (item_disabled),
    .pending_bank     (pending_bank),
    .pending_row      (pending_row),
    .pending_disabled (pending_disabled),
    .clear            (row_fault_clear),
    .entries          (row_fault),
    .any_disabled     (row_disabled),
    .full             (row_fault_full)
  );

  assign ev_scrub = scrub_done;

  // CONTEXT RECLAIM
  fqm_reclaim u_reclaim (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .spare_check    (spare_check),
    .seen_valid     (seen_valid),
    .seen_ctx       (seen_ctx),
    .carry_valid    (carry_valid),
    .carry_ctx      (carry_ctx),
    .evict_valid    (evict_valid),
    .evict_ctx      (evict_ctx),
    .push_valid     (insert_valid || iq_rotate),
    .push_ctx       (iq_push_ctx),
    .write_valid    (write_valid),
    .write_entry    (write_data[57]),
    .write_ctx      (write_data[56:48]),
    .decided_hit    (decided_hit),
    .decided_ctx    (decided_ctx),
    .result_valid   (lk_valid && !lk_drop),
    .result_ctx     (lk_ctx),
    .check_ok       (sw_check_ok),
    .candidate      (reclaim_ctx),
    .check          (reclaim_check),
    .free           (reclaim_free),
    .ev_reclaim     (ev_reclaim)
  );

  // AGE RESTART
  // Every move of an entry into another place restarts its context's idle age,
  // so the sweep's two visits that free a context are of one place, a pass
  // apart. An entry taken into the carry, pushed into the stash or rotated
  // into another slot restarts at the next edge, before the sweep can check it
  // there. A row write restarts one edge later, which is still before the
  // sweep can read the row back, because an eviction or a chained start takes
  // another entry into the carry at the same commit. A rotation in a full
  // insert queue writes the head slot over itself and restarts nothing.
  reg       restart_next;
  reg [8:0] restart_next_ctx;
  reg       row_written;
  reg [8:0] row_written_ctx;
  reg       row_restart;
  reg [8:0] row_restart_ctx;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_next <= 1'b0;
      restart_next_ctx <= 9'd0;
      row_written <= 1'b0;
      row_written_ctx <= 9'd0;
      row_restart <= 1'b0;
      row_restart_ctx <= 9'd0;
      sweep_pass <= 1'b0;
    end else begin
      restart_next <= take_valid || stash_push || (iq_rotate && (iq_used != DEPTH));
      restart_next_ctx <= take_valid ? take_ctx : carry_ctx;
      row_written <= |mover_wen;
      row_written_ctx <= carry_ctx;
      row_restart <= row_written;
      row_restart_ctx <= row_written_ctx;
      sweep_pass <= pass_start;
    end
  end

  // Commits come every fourth edge at most, so the two never meet.
  assign age_restart = restart_next || row_restart;
  assign age_restart_ctx = restart_next ? restart_next_ctx : row_restart_ctx;

  // STATUS
  assign ev_parity_tbl = lookup_parity || mover_parity;
  assign g_free_ctx = free_count;
  // An entry that a retry is placing still counts as a stash entry, so the
  // gauge does not dip while a retry that will fail is under way.
  assign g_stash_used = stash_used + {5'd0, retry_carried};
  assign g_iq_used = iq_used;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_empty <= 1'b0;
    end else begin
      tbl_empty <= (free_count == 10'd512) && (iq_used == 6'd0) && (stash_used == 6'd0) && !carry_valid && !mover_busy && !lookup_busy && !release_valid;
    end
  end

endmodule
