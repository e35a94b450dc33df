// Dequeue side of the queue unit, from the scheduler request to the head update.
module fqm_dequeue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         init_done,

  // SCHEDULER REQUEST
  input  wire         sch_deq_valid,
  input  wire [8:0]   sch_deq_ctx,
  output reg          sch_deq_ready,
  output wire         accept,

  // CONTEXT AND LINK READ DATA, PORT B
  input  wire [28:0]  head_q,
  input  wire [27:0]  tail_q,
  input  wire [127:0] link_q,

  // ENQUEUE HISTORY, AGES 0 TO 2
  input  wire [2:0]   eh_valid,
  input  wire [17:0]  eh_ctx,         // ages 0 and 1
  input  wire [38:0]  eh_count,
  input  wire [2:0]   eh_open,
  input  wire [2:0]   eh_head_write,
  input  wire [44:0]  eh_head_field,

  input  wire [8:0]   eq_ctx,         // enqueue deciding in this cycle

  // ENQUEUE LINK WRITE ISSUED IN THIS CYCLE ON PORT A
  input  wire         link_write,
  input  wire [11:0]  link_write_cell,
  input  wire [15:0]  link_write_word,

  // FREE LIST TOP FOR THE PUSH
  input  wire [11:0]  free_top,

  // LINK READ
  output wire         link_read_next,
  output wire [8:0]   link_row,

  // DECISION AT THE COMING EDGE
  output wire         dq_commit,
  output wire [8:0]   dq_ctx,
  output wire [8:0]   dq_next_ctx,
  output wire [11:0]  dq_cell,
  output wire [15:0]  dq_push_word,
  output wire         dq_mark,
  output wire         dq_event,

  // HEAD WRITE, ISSUED AT THE COMING EDGE
  output wire         head_write,
  output wire [8:0]   head_write_ctx,
  output wire [31:0]  head_write_word,
  output wire         head_write_full,

  // DEQUEUE HISTORY, AGES 0 TO 4
  output wire [3:0]   dh_valid,       // ages 0 to 3
  output wire [35:0]  dh_ctx,         // ages 0 to 3
  output wire [64:0]  dh_count,

  // RESPONSE AND EVENTS
  output reg          sch_cell_valid,
  output reg  [11:0]  sch_cell,
  output reg          sch_cell_eop,
  output reg          sch_cell_err,
  output reg          ev_deq,
  output reg          ev_deq_empty,
  output reg          ev_parity
);

  // ACCEPTANCE
  // Requests are taken in every second cycle, so dequeues commit only at edges
  // of one parity and a dequeue never sees another one at age 0 or 2.
  assign accept = sch_deq_valid & sch_deq_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_deq_ready <= 1'b0;
    end else begin
      sch_deq_ready <= init_done & ~sch_deq_ready;
    end
  end

  // PIPELINE D0 TO D4
  reg         q0_valid;
  reg  [8:0]  q0_ctx;
  reg         q1_valid;
  reg  [8:0]  q1_ctx;
  reg         q2_valid;
  reg  [8:0]  q2_ctx;
  reg         q3_commit;
  reg  [11:9] q3_cell;
  reg  [13:0] q3_count;
  reg         q3_last;
  reg  [8:0]  q3_ctx;
  reg         q3_forward;
  reg  [15:0] q3_forward_word;
  reg         q4_commit;
  reg  [11:9] q4_cell;
  reg  [13:0] q4_count;
  reg         q4_last;
  reg  [8:0]  q4_ctx;
  reg         q4_forward;
  reg  [15:0] q4_forward_word;

  assign link_read_next = q1_valid;

  // DEQUEUE HISTORY
  // Age 1 is the dequeue in D4, whose new head comes from the link word that
  // arrives in this cycle. The enqueue side reads the counts of all ages.
  reg         hist_valid [0:3];
  reg  [8:0]  hist_ctx [0:3];
  reg  [13:0] hist_count [0:4];
  reg         hist_head_write [0:3];
  reg  [14:0] head_field_age2;
  reg  [14:0] hist_head_field;       // head of the dequeue at age 3

  wire [15:0] link_word = link_q[q4_cell*16 +: 16];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] next_word = q4_forward ? q4_forward_word : link_word;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar g;
  generate
    for (g = 0; g < 5; g = g + 1) begin : g_hist_out
      if (g < 4) begin : g_ctx
        assign dh_valid[g] = hist_valid[g];
        assign dh_ctx[g*9 +: 9] = hist_ctx[g];
      end
      assign dh_count[g*13 +: 13] = hist_count[g][12:0];
    end
  endgenerate

  // NEWEST HEAD, DEQUEUE COUNT, ENQUEUE COUNT AND PACKET STATE
  // Dequeues commit at every second edge, so in D2 the two dequeues before
  // this one stand at ages 1 and 3, and the one at age 1 is in D4 with its new
  // head arriving now. Enqueues can stand at any age from 0 to 2. At one age
  // the enqueue comes after the dequeue, so the last match below is the newest.
  // Context compares are made one cycle ahead against D1 and registered.
  reg         dequeue_match_1;
  reg         dequeue_match_3;
  reg  [2:0]  enqueue_match;

  always @(posedge clk) begin
    dequeue_match_1 <= hist_ctx[0] == q1_ctx;
    dequeue_match_3 <= hist_ctx[2] == q1_ctx;
    enqueue_match[0] <= eq_ctx == q1_ctx;
    enqueue_match[1] <= eh_ctx[0 +: 9] == q1_ctx;
    enqueue_match[2] <= eh_ctx[9 +: 9] == q1_ctx;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  reg  [14:0] head_field;             // parity bit checked at the table only
  /* verilator lint_on UNUSEDSIGNAL */
  reg         head_field_forwarded;
  reg  [12:0] head_count;
  reg         head_count_forwarded;
  reg  [12:0] tail_count;
  reg         tail_open;
  reg         tail_forwarded;

  always @* begin : head_lookup
    integer i;

    head_field = head_q[14:0];
    head_field_forwarded = 1'b0;
    head_count = head_q[27:15];
    head_count_forwarded = 1'b0;
    tail_count = tail_q[24:12];
    tail_open = tail_q[25];
    tail_forwarded = 1'b0;
    if (hist_valid[3] && dequeue_match_3) begin
      head_count = hist_count[3][12:0];
      head_count_forwarded = 1'b1;
      if (hist_head_write[3]) begin
        head_field = hist_head_field;
        head_field_forwarded = 1'b1;
      end
    end
    for (i = 2; i >= 0; i = i - 1) begin
      if ((i == 1) && hist_valid[1] && dequeue_match_1) begin
        head_count = hist_count[1][12:0];
        head_count_forwarded = 1'b1;
        if (hist_head_write[1]) begin
          head_field = next_word[14:0];
          head_field_forwarded = 1'b1;
        end
      end
      if (eh_valid[i] && enqueue_match[i]) begin
        tail_count = eh_count[i*13 +: 13];
        tail_open = eh_open[i];
        tail_forwarded = 1'b1;
        if (eh_head_write[i]) begin
          head_field = eh_head_field[i*15 +: 15];
          head_field_forwarded = 1'b1;
        end
      end
    end
  end

  // DECISION IN D2
  // Emptiness and the last cell are equality tests of the two counts, so no
  // subtraction sits on the decision path.
  wire [11:0] head_cell = head_field[11:0];
  wire [12:0] count_next = head_count + 13'd1;
  wire        nonempty = tail_count != head_count;
  wire        last = tail_count == count_next;
  wire [13:0] count_field = {^count_next, count_next};

  assign link_row = head_cell[8:0];
  assign dq_commit = q2_valid & nonempty;
  assign dq_ctx = q2_ctx;
  assign dq_next_ctx = q1_ctx;
  assign dq_cell = head_cell;
  assign dq_push_word = {1'b0, ^free_top, 2'b00, free_top};
  assign dq_mark = (~nonempty | last) & ~tail_open;
  assign dq_event = q2_valid & last;

  // The enqueue link write issued in this cycle is missed by the link read of
  // this cycle, so its word is kept for the head update.
  wire        forward = link_write & (link_write_cell == head_cell);

  wire        parity_table = q2_valid & ((~head_field_forwarded & nonempty & (^head_q[14:0]))
                                       | (~head_count_forwarded & (^head_q[28:15]))
                                       | (~tail_forwarded & (^tail_q[27:0])));
  wire        parity_link = q4_commit & ~q4_last & ~q4_forward & (^link_word[14:0]);

  // HEAD WRITE IN D4
  // A dequeue that empties the queue writes only the count, so a later head
  // written by an enqueue into the empty queue is kept. The parity of the new
  // head is formed again, so a link word error is counted once.
  assign head_write = q4_commit;
  assign head_write_ctx = q4_ctx;
  assign head_write_word = {3'd0, q4_count, ^next_word[13:0], next_word[13:0]};
  assign head_write_full = ~q4_last;

  always @(posedge clk or negedge rst_n) begin : control_registers
    integer i;

    if (!rst_n) begin
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_commit <= 1'b0;
      q4_commit <= 1'b0;
      sch_cell_valid <= 1'b0;
      sch_cell <= 12'd0;
      sch_cell_eop <= 1'b0;
      sch_cell_err <= 1'b0;
      ev_deq <= 1'b0;
      ev_deq_empty <= 1'b0;
      ev_parity <= 1'b0;
      for (i = 0; i < 4; i = i + 1) begin
        hist_valid[i] <= 1'b0;
      end
    end else begin
      q0_valid <= accept;
      q1_valid <= q0_valid;
      q2_valid <= q1_valid;
      q3_commit <= q2_valid & nonempty;
      q4_commit <= q3_commit;
      sch_cell_valid <= q2_valid & nonempty;
      sch_cell <= (q2_valid & nonempty) ? head_cell : 12'd0;
      sch_cell_eop <= q2_valid & nonempty & head_field[12];
      sch_cell_err <= q2_valid & nonempty & head_field[13];
      ev_deq <= q2_valid & nonempty;
      ev_deq_empty <= q2_valid & ~nonempty;
      ev_parity <= parity_table | parity_link;
      hist_valid[0] <= q2_valid & nonempty;
      for (i = 1; i < 4; i = i + 1) begin
        hist_valid[i] <= hist_valid[i-1];
      end
    end
  end

  always @(posedge clk) begin : data_registers
    integer i;

    q0_ctx <= sch_deq_ctx;
    q1_ctx <= q0_ctx;
    q2_ctx <= q1_ctx;
    q3_ctx <= q2_ctx;
    q3_cell <= head_cell[11:9];
    q3_count <= count_field;
    q3_last <= last;
    q3_forward <= forward;
    q3_forward_word <= link_write_word;
    q4_ctx <= q3_ctx;
    q4_cell <= q3_cell;
    q4_count <= q3_count;
    q4_last <= q3_last;
    q4_forward <= q3_forward;
    q4_forward_word <= q3_forward_word;
    hist_ctx[0] <= q2_ctx;
    hist_count[0] <= count_field;
    hist_head_write[0] <= ~last;
    head_field_age2 <= next_word[14:0];
    hist_head_field <= head_field_age2;
    for (i = 1; i < 5; i = i + 1) begin
      hist_count[i] <= hist_count[i-1];
    end
    for (i = 1; i < 4; i = i + 1) begin
      hist_ctx[i] <= hist_ctx[i-1];
      hist_head_write[i] <= hist_head_write[i-1];
    end
  end

endmodule
