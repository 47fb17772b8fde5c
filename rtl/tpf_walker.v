// One history walker: position, pages sent and the stop rules.
module tpf_walker (
  input         clk,
  input         rst_n,
  input         discard,
  input  [2:0]  opens,              // positions reserved in this cycle, from a flop
  input  [3:0]  budget,

  // START, FROM THE TRIGGER ALLOCATOR
  input         start,
  input  [15:0] start_position,     // next position to read
  input  [13:0] start_behind,       // next count less start_position

  // RING READ AND ITS RESULT
  input         grant,              // a read of position is issued in this cycle
  input         won,                // the result went into a fine lookup flop
  input         lost,               // the result found its fine lookup flop taken
  input         check_fail,

  output        busy,
  output        live,               // a result arriving now belongs to the walk
  output        request,
  output [15:0] position,
  output [1:0]  depth
);

  reg        busy_q;
  reg        idle_q;                // copy of !busy_q for the start loads, away from the request
  reg        rollback_q;            // a result was lost in the cycle before
  reg        inflight_q;
  reg [15:0] position_q;
  reg [15:0] back_q;                // position read two cycles before a rollback
  reg [13:0] behind_q;              // count less position, -1 when one beyond the count
  reg        stop_count_q;          // behind_q is 0, 4,096 or more, or -1
  reg [3:0]  sent_q;
  reg [3:0]  budget_q;              // WALK_BUDGET as the walk started
  reg        spent_q;               // sent_q has reached the budget

  // STOP RULES
  // The distance to the count is kept in a register, and so is its stop flag, so the
  // read request comes straight from flops. A rollback moves the position back by one
  // or two.
  wire [13:0] opens_less_one = {{11{opens == 3'd0}}, opens - 3'd1};
  wire [2:0]  back_step = inflight_q ? 3'd2 : 3'd1;
  wire [13:0] hold_addend = rollback_q ? {11'd0, opens} + {11'd0, back_step} : {11'd0, opens};
  wire [13:0] behind_hold = behind_q + hold_addend;
  wire [13:0] behind_step = behind_q + opens_less_one;
  wire stop_step = (behind_step == 14'd0) || (behind_step[13:12] != 2'd0);
  wire stop_hold = (behind_hold == 14'd0) || (behind_hold[13:12] != 2'd0);
  wire stop_start = (start_behind == 14'd0) || (start_behind[13:12] != 2'd0);

  wire [3:0] sent_next = sent_q + 4'd1;
  wire last_page = sent_next >= budget_q;
  wire done_sending = won && last_page;
  wire stop = stop_count_q || spent_q;

  // WALK STATE
  // A walk that breaks a stop rule ends only in a cycle with no result arriving, so that
  // the end does not wait for the ring data.
  wire ending = check_fail || done_sending || (stop && !rollback_q && !inflight_q);

  always @(posedge clk) begin
    if (!rst_n || discard) begin
      busy_q <= 1'b0;
      idle_q <= 1'b1;
      rollback_q <= 1'b0;
      inflight_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      idle_q <= 1'b0;
      rollback_q <= 1'b0;
      inflight_q <= 1'b1;
    end else if (busy_q) begin
      rollback_q <= lost;
      inflight_q <= grant;
      if (ending) begin
        busy_q <= 1'b0;
        idle_q <= 1'b1;
      end
    end
  end

  // POSITION
  // Kept apart from the end of the walk, which depends on the ring data late in the cycle.
  // An idle walker loads the allocator's start values in every cycle, so that the start
  // decision only sets busy_q.
  always @(posedge clk) begin
    if (idle_q) begin
      position_q <= start_position;
      behind_q <= start_behind;
      stop_count_q <= stop_start;
      sent_q <= 4'd0;
      budget_q <= budget;
      spent_q <= 1'b0;
    end else begin
      back_q <= position_q - 16'd1;
      if (won)
        sent_q <= sent_next;
      spent_q <= won ? last_page : (sent_q >= budget_q);
      if (rollback_q)
        position_q <= back_q;
      else if (grant)
        position_q <= position_q + 16'd1;
      behind_q <= (grant && !rollback_q) ? behind_step : behind_hold;
      stop_count_q <= (grant && !rollback_q) ? stop_step : stop_hold;
    end
  end

  assign busy = busy_q;
  assign live = busy_q && !rollback_q;
  assign request = busy_q && !stop && !rollback_q;
  assign position = position_q;
  assign depth = (sent_q == 4'd0) ? 2'd1 : (sent_q == 4'd1) ? 2'd2 : 2'd3;

endmodule
