// Shift-register queue whose head is a flop, dropping its oldest entry when full.
module tpf_drop_queue #(
  parameter DEPTH = 4,
  parameter WIDTH = 8
) (
  input              clk,
  input              scan_en,
  input              clear,          // synchronous, empties the queue
  input              push,
  input              may_push,       // high in every cycle with push, and settled early
  input  [WIDTH-1:0] push_data,
  input              pop,            // only with head_valid
  input              may_pop,        // high in every cycle with pop, and settled early
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output [DEPTH-1:0] occupied,       // thermometer code, entry 0 first
  output             drop            // the oldest entry was pushed out this cycle
);

  wire [WIDTH*DEPTH-1:0] entries;        // entry i at [WIDTH*i +: WIDTH]
  reg  [DEPTH-1:0]       valid_q;

  // NEXT STATE WITH AND WITHOUT A POP
  // Both are formed from the registers and push, and pop selects between them last,
  // because pop can come late (a port's ready or the arbiter's grant).
  wire             full = valid_q[DEPTH-1];
  wire [DEPTH-1:0] top = valid_q & ~{1'b0, valid_q[DEPTH-1:1]};
  wire [DEPTH-1:0] above_top = {valid_q[DEPTH-2:0], 1'b1} & ~valid_q;
  wire [DEPTH-1:0] valid_popped = push ? valid_q : {1'b0, valid_q[DEPTH-1:1]};
  wire [DEPTH-1:0] valid_kept = push ? {valid_q[DEPTH-2:0], 1'b1} : valid_q;
  wire [DEPTH-1:0] write_popped = push ? top : {DEPTH{1'b0}};
  wire [DEPTH-1:0] write_kept = !push ? {DEPTH{1'b0}} :
                                full ? {1'b1, {(DEPTH-1){1'b0}}} :
                                above_top;

  assign drop = push && full && !pop;

  always @(posedge clk) begin
    if (clear)
      valid_q <= {DEPTH{1'b0}};
    else
      valid_q <= pop ? valid_popped : valid_kept;
  end

  // ENTRY CLOCK GATES
  // An entry changes only on a pop, or on a push that writes it or moves a full queue
  // down. Push and pop can come late in the cycle, so the gates open on may_push and
  // may_pop instead, and the muxes below keep an entry whose gate opens without a change.
  // The last entry only takes a push, since a pop fills it from itself.
  wire [DEPTH-1:0] may_write = !may_push ? {DEPTH{1'b0}} :
                               full ? {DEPTH{1'b1}} :
                               above_top;

  // ENTRIES
  // A full queue that is pushed without a pop moves down by one like a pop, and takes the
  // new entry at the top. Each entry is a register of its own block, since the entries
  // have clocks of their own.
  wire shift_kept = push && full;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      reg  [WIDTH-1:0] entry_q;
      wire [WIDTH-1:0] above;
      wire [WIDTH-1:0] popped;
      wire [WIDTH-1:0] kept;
      wire             entry_enable;
      wire             entry_clk;

      assign entries[WIDTH*i +: WIDTH] = entry_q;

      if (i < DEPTH - 1) begin : g_inner
        assign above = entries[WIDTH*(i+1) +: WIDTH];
        assign entry_enable = may_pop || may_write[i];
      end else begin : g_last
        assign above = entry_q;
        assign entry_enable = may_write[i];
      end

      tpf_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      assign popped = write_popped[i] ? push_data : above;
      assign kept = write_kept[i] ? push_data :
                    shift_kept ? above :
                    entry_q;

      always @(posedge entry_clk) begin
        entry_q <= pop ? popped : kept;
      end
    end
  endgenerate

  assign head_valid = valid_q[0];
  assign head_data = entries[WIDTH-1:0];
  assign occupied = valid_q;

endmodule
