// Enqueue side of the queue unit, from the lookup result to the enqueue commit.
module fqm_enqueue (
  input  wire         clk,
  input  wire         rst_n,

  // LOOKUP RESULT
  input  wire         lk_valid,
  input  wire         lk_drop,
  input  wire [8:0]   lk_ctx,
  input  wire         lk_sop,
  input  wire         lk_eop,

  // CONTEXT READ DATA, PORT A
  input  wire [28:15] head_q,
  input  wire [27:0]  tail_q,

  // DEQUEUE HISTORY, AGES 0 TO 4
  input  wire [3:0]   dh_valid,       // ages 0 to 3
  input  wire [35:0]  dh_ctx,         // ages 0 to 3
  input  wire [64:0]  dh_count,

  // DEQUEUE COMMITTING AT THE SAME EDGE, ORDERED FIRST
  input  wire         dq_commit,
  input  wire [8:0]   dq_ctx,
  input  wire [11:0]  dq_cell,
  input  wire [8:0]   dq_next_ctx,    // dequeue that decides in the next cycle

  // FREE LIST AND LIMIT
  input  wire [11:0]  free_top,
  input  wire [12:0]  free_cells,
  input  wire [12:0]  queue_limit,

  // SWEEP CHECK
  input  wire [8:0]   check_ctx,
  output wire         check_busy,

  // COMMIT AT THE COMING EDGE
  output wire         cm_valid,
  output wire [8:0]   cm_ctx,
  output wire         cm_pop,
  output wire [31:0]  cm_tail_word,
  output wire         cm_head_write,
  output wire [14:0]  cm_head_field,
  output wire         cm_link_write,
  output wire [11:0]  cm_link_cell,
  output wire [15:0]  cm_link_word,
  output wire         cm_mark,
  output wire         cm_event,

  // ENQUEUE HISTORY, AGES 0 TO 2
  output wire [2:0]   eh_valid,
  output wire [17:0]  eh_ctx,         // ages 0 and 1
  output wire [38:0]  eh_count,
  output wire [2:0]   eh_open,
  output wire [2:0]   eh_head_write,
  output wire [44:0]  eh_head_field,

  // BUFFER WRITER, EVENTS AND GAUGES
  output reg          bw_valid,
  output reg  [11:0]  bw_cell,
  output reg          bw_drop,
  output reg          ev_enq,
  output reg          ev_drop_q,
  output reg          ev_err_pkt,
  output reg          ev_framing,
  output reg          ev_parity,
  output wire [9:0]   open_packets
);

  // PIPELINE C6 TO C8
  reg         s6_valid;
  reg         s6_drop;
  reg  [8:0]  s6_ctx;
  reg         s6_sop;
  reg         s6_eop;
  reg         s7_valid;
  reg         s7_drop;
  reg  [8:0]  s7_ctx;
  reg         s7_sop;
  reg         s7_eop;
  reg         s8_valid;
  reg         s8_drop;
  reg  [8:0]  s8_ctx;
  reg         s8_sop;
  reg         s8_eop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s6_valid <= lk_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  always @(posedge clk) begin
    s6_drop <= lk_drop;
    s6_ctx <= lk_ctx;
    s6_sop <= lk_sop;
    s6_eop <= lk_eop;
    s7_drop <= s6_drop;
    s7_ctx <= s6_ctx;
    s7_sop <= s6_sop;
    s7_eop <= s6_eop;
    s8_drop <= s7_drop;
    s8_ctx <= s7_ctx;
    s8_sop <= s7_sop;
    s8_eop <= s7_eop;
  end

  assign check_busy = (lk_valid & ~lk_drop & (lk_ctx == check_ctx))
                    | (s6_valid & ~s6_drop & (s6_ctx == check_ctx))
                    | (s7_valid & ~s7_drop & (s7_ctx == check_ctx))
                    | (s8_valid & ~s8_drop & (s8_ctx == check_ctx));

  // ENQUEUE HISTORY
  reg         hist_valid [0:2];
  reg  [8:0]  hist_ctx [0:1];
  reg  [11:0] hist_ptr [0:1];
  reg  [12:0] hist_count [0:2];
  reg         hist_open [0:2];
  reg         hist_discard [0:1];
  reg         hist_head_write [0:2];
  reg  [14:0] hist_head_field [0:2];

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_hist_out
      assign eh_valid[g] = hist_valid[g];
      if (g < 2) begin : g_ctx
        assign eh_ctx[g*9 +: 9] = hist_ctx[g];
      end
      assign eh_count[g*13 +: 13] = hist_count[g];
      assign eh_open[g] = hist_open[g];
      assign eh_head_write[g] = hist_head_write[g];
      assign eh_head_field[g*15 +: 15] = hist_head_field[g];
    end
  endgenerate

  // CONTEXT MATCHES, ONE CYCLE AHEAD
  // Each history entry moves one age per cycle, so its compare with the
  // descriptor in C8 is made a cycle earlier against C7, and the newest match
  // is registered as a one-hot select.
  reg         tail_select;
  reg  [4:0]  count_select;
  reg         same_context;
  reg  [4:0]  count_match_next;
  reg  [4:0]  count_select_next;

  always @* begin : count_priority
    integer i;
    reg     newer;

    count_match_next[0] = dq_commit & (dq_ctx == s7_ctx);
    for (i = 1; i < 5; i = i + 1) begin
      count_match_next[i] = dh_valid[i-1] & (dh_ctx[(i-1)*9 +: 9] == s7_ctx);
    end
    newer = 1'b0;
    for (i = 0; i < 5; i = i + 1) begin
      count_select_next[i] = count_match_next[i] & ~newer;
      newer = newer | count_match_next[i];
    end
  end

  always @(posedge clk) begin
    tail_select <= hist_valid[0] & (hist_ctx[0] == s7_ctx);
    count_select <= count_select_next;
    same_context <= dq_next_ctx == s7_ctx;
  end

  // NEWEST TAIL WORD
  // The tail read was sampled at C7, so the enqueue committed at the edge
  // before this cycle has not reached it. Enqueues commit at every second edge,
  // so that one stands at age 1 and the one before it is already in the table.
  wire        tail_forwarded = tail_select;
  wire [11:0] tail_ptr = tail_forwarded ? hist_ptr[1] : tail_q[11:0];
  wire [12:0] tail_count = tail_forwarded ? hist_count[1] : tail_q[24:12];
  wire        tail_open = tail_forwarded ? hist_open[1] : tail_q[25];
  wire        tail_discard = tail_forwarded ? hist_discard[1] : tail_q[26];

  // NEWEST DEQUEUE COUNT
  // Dequeue counts are written two edges after their commit, so every dequeue
  // committed in the last five edges is taken from the history.
  reg  [12:0] head_count;
  wire        head_forwarded = |count_select;

  always @* begin : count_lookup
    integer i;

    head_count = head_forwarded ? 13'd0 : head_q[27:15];
    for (i = 0; i < 5; i = i + 1) begin
      head_count = head_count | ({13{count_select[i]}} & dh_count[i*13 +: 13]);
    end
  end

  // PACKET AND DROP RULES
  // The rules are evaluated twice, without and with a cell dequeued at the
  // same edge, and the dequeue decision picks one late in the cycle.
  reg  [9:0]  reserved;

  function automatic [4:0] rule;    // {queue, open, discard, error, empty}
    input [12:0] length;
    input [12:0] free;
    input        sop;
    input        eop;
    input        open;
    input        discard;
    input [9:0]  reserved_now;
    input [12:0] limit;
    reg          room_one;
    reg          room_two;
    reg          fits_one;
    reg          fits_two;
    reg          queue;
    reg          open_next;
    reg          discard_next;
    reg          error_flag;
    begin
      room_one = free >= ({3'd0, reserved_now} + 13'd1);
      room_two = free >= ({3'd0, reserved_now} + 13'd2);
      fits_one = ({1'b0, length} + 14'd1) <= {1'b0, limit};
      fits_two = ({1'b0, length} + 14'd2) <= {1'b0, limit};
      queue = 1'b0;
      open_next = open;
      discard_next = discard;
      error_flag = 1'b0;
      if (!open) begin
        if (sop && eop) begin
          queue = room_one & fits_one;
        end else if (sop) begin
          queue = room_two & fits_two;
          open_next = queue;
        end
      end else if (eop) begin
        queue = 1'b1;
        error_flag = discard;
        open_next = 1'b0;
        discard_next = 1'b0;
      end else if (!discard) begin
        queue = room_two & fits_two;
        discard_next = ~queue;
      end
      rule = {queue, open_next, discard_next, error_flag, length == 13'd0};
    end
  endfunction

  wire        named = s8_valid & ~s8_drop;
  wire [12:0] length_alone = tail_count - head_count;
  wire [12:0] length_after = length_alone - {12'd0, same_context};
  wire [4:0]  rule_alone = rule(length_alone, free_cells, s8_sop, s8_eop, tail_open, tail_discard, reserved, queue_limit);
  wire [4:0]  rule_after = rule(length_after, free_cells + 13'd1, s8_sop, s8_eop, tail_open, tail_discard, reserved, queue_limit);
  wire [4:0]  outcome = dq_commit ? rule_after : rule_alone;
  wire        queue = outcome[4];
  wire        open_next = outcome[3];
  wire        discard_next = outcome[2];
  wire        error_flag = outcome[1];
  wire        empty = outcome[0];
  wire [11:0] new_cell = dq_commit ? dq_cell : free_top;

  wire        queued = named & queue;
  wire [12:0] count_up = tail_count + 13'd1;
  wire [12:0] count_next = queue ? count_up : tail_count;
  wire [11:0] ptr_next = queue ? new_cell : tail_ptr;

  // Parities are formed from parts known early, so only a few gates follow
  // the dequeue decision.
  wire        cell_parity = dq_commit ? (^dq_cell) : (^free_top);
  wire        kept_parity = (^tail_count) ^ (^tail_ptr);
  wire        moved_parity = (^count_up) ^ cell_parity;
  wire        tail_parity = discard_next ^ open_next ^ (queue ? moved_parity : kept_parity);
  wire [14:0] link_field = {error_flag ^ s8_eop ^ cell_parity, error_flag, s8_eop, new_cell};
  wire [26:0] tail_body = {discard_next, open_next, count_next, ptr_next};

  // COMMIT
  assign cm_valid = named;
  assign cm_ctx = s8_ctx;
  assign cm_pop = queued;
  assign cm_tail_word = {4'd0, tail_parity, tail_body};
  assign cm_head_write = queued & empty;
  assign cm_head_field = link_field;
  assign cm_link_write = queued & ~empty;
  assign cm_link_cell = tail_ptr;
  assign cm_link_word = {1'b0, link_field};
  assign cm_mark = ~queue & empty & ~open_next;
  assign cm_event = queued & empty;
  assign open_packets = reserved;

  wire [9:0]  reserved_up = reserved + 10'd1;
  wire [9:0]  reserved_down = reserved - 10'd1;
  wire        opens = queued & ~tail_open & ~s8_eop;
  wire        closes = queued & tail_open & s8_eop;
  wire        parity_bad = named & ((~tail_forwarded & (^tail_q[27:0])) | (~head_forwarded & (^head_q[28:15])));

  always @(posedge clk or negedge rst_n) begin : control_registers
    integer i;

    if (!rst_n) begin
      reserved <= 10'd0;
      bw_valid <= 1'b0;
      bw_cell <= 12'd0;
      bw_drop <= 1'b0;
      ev_enq <= 1'b0;
      ev_drop_q <= 1'b0;
      ev_err_pkt <= 1'b0;
      ev_framing <= 1'b0;
      ev_parity <= 1'b0;
      for (i = 0; i < 3; i = i + 1) begin
        hist_valid[i] <= 1'b0;
      end
    end else begin
      if (opens) begin
        reserved <= reserved_up;
      end else if (closes) begin
        reserved <= reserved_down;
      end
      bw_valid <= s8_valid;
      bw_cell <= queued ? new_cell : 12'd0;
      bw_drop <= s8_valid & ~queued;
      ev_enq <= queued;
      ev_drop_q <= named & ~queue;
      ev_err_pkt <= queued & error_flag;
      ev_framing <= named & tail_open & s8_sop;
      ev_parity <= parity_bad;
      hist_valid[0] <= named;
      hist_valid[1] <= hist_valid[0];
      hist_valid[2] <= hist_valid[1];
    end
  end

  always @(posedge clk) begin : history_registers
    integer i;

    hist_ctx[0] <= s8_ctx;
    hist_ptr[0] <= ptr_next;
    hist_count[0] <= count_next;
    hist_open[0] <= open_next;
    hist_discard[0] <= discard_next;
    hist_ctx[1] <= hist_ctx[0];
    hist_ptr[1] <= hist_ptr[0];
    hist_discard[1] <= hist_discard[0];
    hist_head_write[0] <= queued & empty;
    hist_head_field[0] <= link_field;
    for (i = 1; i < 3; i = i + 1) begin
      hist_count[i] <= hist_count[i-1];
      hist_open[i] <= hist_open[i-1];
      hist_head_write[i] <= hist_head_write[i-1];
      hist_head_field[i] <= hist_head_field[i-1];
    end
  end

endmodule
