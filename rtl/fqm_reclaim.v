// Reclaim of contexts that no entry names any more, one candidate per two sweep passes.
module fqm_reclaim (
  input  wire       clk,
  input  wire       rst_n,

  // SWEEP
  input  wire       pass_start,       // the sweep's read of the first place loads at this edge
  input  wire       spare_check,      // check cycle with neither a sweep candidate nor a scrub
  input  wire       seen_valid,       // valid entry with good parity in the sweep's pre-filter
  input  wire [8:0] seen_ctx,

  // PLACES THAT AN ENTRY MOVES THROUGH
  input  wire       carry_valid,
  input  wire [8:0] carry_ctx,
  input  wire       evict_valid,      // entry that the mover has decided to evict
  input  wire [8:0] evict_ctx,
  input  wire       push_valid,       // entry entering the insert queue
  input  wire [8:0] push_ctx,
  input  wire       write_valid,      // table write made at the edge before
  input  wire       write_entry,      // that write holds a valid entry
  input  wire [8:0] write_ctx,
  input  wire       decided_hit,
  input  wire [8:0] decided_ctx,
  input  wire       result_valid,     // lookup result that names a context
  input  wire [8:0] result_ctx,

  // QUEUE SIDE AND FREE MAP
  input  wire       check_ok,
  output reg  [8:0] candidate,
  output wire       check,
  output wire       free,
  output reg        ev_reclaim
);

  localparam [1:0] WAIT = 2'd0;
  localparam [1:0] OBSERVE = 2'd1;
  localparam [1:0] CHECK = 2'd2;

  reg [1:0] phase;
  reg       named;
  reg [1:0] checks;

  // NAMING EVENTS
  // The sweep's read is registered before its compare, off the pre-filter's
  // parity path. It lands in the check cycle, at the latest the one that
  // ends the pass, and stays out of the free decision.
  reg       seen_valid_q;
  reg [8:0] seen_ctx_q;
  wire      named_now;
  wire      named_in_flight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid_q <= 1'b0;
      seen_ctx_q <= 9'd0;
    end else begin
      seen_valid_q <= seen_valid;
      seen_ctx_q <= seen_ctx;
    end
  end

  assign named_now = (seen_valid_q && (seen_ctx_q == candidate)) || named_in_flight;
  assign named_in_flight = (carry_valid && (carry_ctx == candidate))
                     || (evict_valid && (evict_ctx == candidate))
                     || (push_valid && (push_ctx == candidate))
                     || (write_valid && write_entry && (write_ctx == candidate))
                     || (decided_hit && (decided_ctx == candidate))
                     || (result_valid && (result_ctx == candidate));

  // CHECKS IN THE PASS AFTER THE OBSERVATION
  // No check is made once the candidate is named. A check sets the age bit
  // of a marked context, and on a live flow that would shorten its idle time.
  // A free context is never marked, so the queue side never passes one.
  assign check = spare_check && (phase == CHECK) && (checks != 2'd2) && !named;
  assign free = check && (checks == 2'd1) && check_ok && !named_in_flight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= WAIT;
      candidate <= 9'd0;
      named <= 1'b0;
      checks <= 2'd0;
      ev_reclaim <= 1'b0;
    end else begin
      ev_reclaim <= free;
      if (pass_start) begin
        checks <= 2'd0;
        case (phase)
          OBSERVE: begin
            phase <= CHECK;
            named <= named || named_now;
          end
          CHECK: begin
            phase <= OBSERVE;
            candidate <= candidate + 9'd1;
            named <= 1'b0;
          end
          default: begin
            phase <= OBSERVE;
            named <= 1'b0;
          end
        endcase
      end else begin
        named <= named || named_now;
        if (check) begin
          checks <= checks + 2'd1;
        end
      end
    end
  end

endmodule
