// Queue state events in commit order, one per cycle.
module fqm_queue_events (
  input  wire        clk,
  input  wire        rst_n,

  // EVENTS AT THE COMING EDGE, FIRST BEFORE SECOND
  input  wire        first_valid,
  input  wire [8:0]  first_ctx,
  input  wire        first_nonempty,
  input  wire        second_valid,
  input  wire [8:0]  second_ctx,
  input  wire        second_nonempty,

  // SCHEDULER
  output reg         evt_valid,
  output reg  [8:0]  evt_ctx,
  output reg         evt_nonempty
);

  // INPUT REGISTERS
  // The decisions arrive late in the cycle, so they are registered before the
  // queue logic.
  reg         first_q;
  reg  [9:0]  first_event;
  reg         second_q;
  reg  [9:0]  second_event;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
      first_event <= 10'd0;
      second_event <= 10'd0;
    end else begin
      first_q <= first_valid;
      second_q <= second_valid;
      first_event <= {first_nonempty, first_ctx};
      second_event <= {second_nonempty, second_ctx};
    end
  end

  // BACKLOG
  // At most two events arrive in two cycles and one leaves per cycle, so one
  // waiting entry is enough.
  reg         held_valid;
  reg  [9:0]  held_event;

  wire        take_held = held_valid;
  wire        take_first = ~held_valid & first_q;
  wire [9:0]  out_event = held_valid ? held_event : (first_q ? first_event : second_event);
  wire        out_valid = held_valid | first_q | second_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_event <= 10'd0;
      evt_valid <= 1'b0;
      evt_ctx <= 9'd0;
      evt_nonempty <= 1'b0;
    end else begin
      evt_valid <= out_valid;
      evt_ctx <= out_event[8:0];
      evt_nonempty <= out_event[9];
      if (take_held) begin
        held_valid <= first_q | second_q;
        held_event <= first_q ? first_event : second_event;
      end else if (take_first) begin
        held_valid <= second_q;
        held_event <= second_event;
      end else begin
        held_valid <= 1'b0;
      end
    end
  end

endmodule
