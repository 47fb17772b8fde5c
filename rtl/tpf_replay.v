// Replay stream slots emitting one line a cycle into the slice's rpl_ flop.
module tpf_replay #(
  parameter REPLAY_STREAMS = 12
) (
  input         clk,
  input         rst_n,
  input         flush,
  input         scan_en,

  // RECORD LOAD IN CYCLE A+3
  input         load_valid,
  input  [33:0] load_page,
  input         load_skip,             // remove the trigger's own offset
  input  [5:0]  load_skip_offset,
  input  [1:0]  load_confidence,
  input  [1:0]  load_depth,
  input  [63:0] record,

  // REPLAY LINES
  output        rpl_valid,
  input         rpl_ready,
  output [39:0] rpl_line,
  output [1:0]  rpl_confidence,
  output [1:0]  rpl_depth,

  output        drop
);

  localparam SLOTS = REPLAY_STREAMS;

  // RECORD DECODE
  // The trigger's own offset is removed from the list, which closes the gap behind it.
  wire [3:0]  record_count = record[3:0];
  wire [59:0] record_list = record[63:4];
  wire [9:0]  own_offset;
  wire [8:0]  after_own;              // own offset at or below k
  wire [59:0] load_list;

  genvar k;
  generate
    for (k = 0; k < 10; k = k + 1) begin : g_decode
      localparam [3:0] SLOT = k;
      assign own_offset[k] = load_skip && (record_count > SLOT) && (record_list[6*k+5:6*k] == load_skip_offset);
      if (k == 0) begin : g_first
        assign after_own[k] = own_offset[k];
        assign load_list[6*k+5:6*k] = after_own[k] ? record_list[6*k+11:6*k+6] : record_list[6*k+5:6*k];
      end else if (k < 9) begin : g_shift
        assign after_own[k] = after_own[k-1] || own_offset[k];
        assign load_list[6*k+5:6*k] = after_own[k] ? record_list[6*k+11:6*k+6] : record_list[6*k+5:6*k];
      end else begin : g_last
        assign load_list[6*k+5:6*k] = record_list[6*k+5:6*k];
      end
    end
  endgenerate

  // A record has a line to replay unless its only line is the skipped one. Offsets in a
  // record are distinct, so this needs only the first offset's compare.
  wire       own_found = |own_offset;
  wire       load_line = load_valid && ((record_count > 4'd1) || ((record_count == 4'd1) && !own_offset[0]));
  wire       load_more = (record_count > 4'd2) || ((record_count == 4'd2) && !own_offset[0] && !own_offset[1]);

  // SLOT STATE
  reg  [SLOTS-1:0] slot_valid_q;
  wire [33:0]      slot_page         [0:SLOTS-1];
  wire [5:0]       slot_offset       [0:SLOTS-1];   // next offset of the slot's list
  wire [3:0]       slot_left         [0:SLOTS-1];
  wire [1:0]       slot_confidence   [0:SLOTS-1];
  wire [1:0]       slot_depth        [0:SLOTS-1];

  reg              force_valid_q;                    // a record's first line still waits
  reg  [3:0]       force_slot_q;
  reg  [3:0]       last_slot_q;                      // last slot served round robin

  // OUTPUT BUFFER
  // Three lines, the rpl_ flop first. A record's first line may enter while one place is
  // free and a slot's line while two are, so both can enter in one cycle and the slots
  // never wait on the record's contents.
  reg  [2:0]       line_valid_q;                     // thermometer code
  reg  [43:0]      line_q            [0:2];

  // FREE SLOT
  wire [SLOTS-1:0] free = ~slot_valid_q;
  wire [SLOTS-1:0] free_first = free & ~(free - 1'b1);
  wire             free_any = |free;
  wire             record_room = !line_valid_q[2];
  wire             slot_room = !line_valid_q[1];
  wire             load_take = load_line && free_any;
  wire             record_push = load_take && record_room;
  wire             list_shift = record_room;         // first line leaves at load, known before the record

  assign drop = load_line && !free_any;

  // ROUND ROBIN
  reg  [SLOTS-1:0] after_last;
  reg  [3:0]       free_index;
  reg  [3:0]       round_index;
  integer          n;

  always @* begin
    for (n = 0; n < SLOTS; n = n + 1)
      after_last[n] = n[3:0] > last_slot_q;
  end

  wire [SLOTS-1:0] later = slot_valid_q & after_last;
  wire [SLOTS-1:0] round_pool = (|later) ? later : slot_valid_q;
  wire [SLOTS-1:0] round_pick = round_pool & ~(round_pool - 1'b1);

  always @* begin
    free_index = 4'd0;
    round_index = 4'd0;
    for (n = 0; n < SLOTS; n = n + 1) begin
      free_index = free_index | ({4{free_first[n]}} & n[3:0]);
      round_index = round_index | ({4{round_pick[n]}} & n[3:0]);
    end
  end

  // EMISSION
  // A record whose first line cannot enter has its slot served next, ahead of the round
  // robin, unless a newer record's first line has taken its place.
  wire             emit = slot_room && (force_valid_q || (|slot_valid_q));
  wire             round_emit = emit && !force_valid_q;
  reg  [SLOTS-1:0] grant;
  reg  [43:0]      slot_line;

  always @* begin
    slot_line = 44'd0;
    for (n = 0; n < SLOTS; n = n + 1) begin
      grant[n] = force_valid_q ? (force_slot_q == n[3:0]) : round_pick[n];
      slot_line = slot_line | ({44{grant[n]}} & {slot_page[n], slot_offset[n], slot_confidence[n], slot_depth[n]});
    end
  end

  wire [43:0] record_line = {load_page, load_list[5:0], load_confidence, load_depth};

  // SLOTS
  // Data of the free slot is loaded whenever a record arrives, and only its valid bit
  // depends on the record's contents. Each slot's page and its offset list sit behind
  // clock gates of their own.
  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      wire       loading = load_valid && free_first[s];
      wire       emitting = emit && grant[s];
      wire       load_clk;
      wire       step_clk;
      reg [33:0] page_q;
      reg [1:0]  confidence_q;
      reg [1:0]  depth_q;
      reg [59:0] list_q;                   // next offset at [5:0]
      reg [3:0]  left_q;

      assign slot_page[s] = page_q;
      assign slot_confidence[s] = confidence_q;
      assign slot_depth[s] = depth_q;
      assign slot_offset[s] = list_q[5:0];
      assign slot_left[s] = left_q;

      always @(posedge clk) begin
        if (!rst_n || flush)
          slot_valid_q[s] <= 1'b0;
        else if (load_take && free_first[s])
          slot_valid_q[s] <= !record_room || load_more;
        else if (emitting)
          slot_valid_q[s] <= slot_left[s] != 4'd1;
      end

      tpf_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (loading),
        .test_enable (scan_en),
        .gclk        (load_clk)
      );

      always @(posedge load_clk) begin
        page_q <= load_page;
        confidence_q <= load_confidence;
        depth_q <= load_depth;
      end

      tpf_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (loading || emitting),
        .test_enable (scan_en),
        .gclk        (step_clk)
      );

      always @(posedge step_clk) begin
        if (loading) begin
          list_q <= list_shift ? {6'd0, load_list[59:6]} : load_list;
          left_q <= record_count - ({3'd0, own_found} + {3'd0, list_shift});
        end else begin
          list_q <= {6'd0, list_q[59:6]};
          left_q <= left_q - 4'd1;
        end
      end
    end
  endgenerate

  // FORCED SLOT AND ROUND-ROBIN POINTER
  always @(posedge clk) begin
    if (!rst_n || flush)
      force_valid_q <= 1'b0;
    else if (load_take && !record_room)
      force_valid_q <= 1'b1;
    else if (emit)
      force_valid_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (load_take && !record_room)
      force_slot_q <= free_index;
  end

  always @(posedge clk) begin
    if (!rst_n)
      last_slot_q <= 4'd0;
    else if (round_emit)
      last_slot_q <= round_index;
  end

  // OUTPUT BUFFER CONTROL
  // New lines land behind the lines kept, the record's first. The next state is formed
  // with and without a pop, and rpl_ready selects between them last, so it never reaches
  // the slot logic.
  wire [2:0] kept_popped = {1'b0, line_valid_q[2:1]};
  wire [2:0] record_popped = record_push ? {kept_popped[1:0], 1'b1} : kept_popped;
  wire [2:0] valid_popped = emit ? {record_popped[1:0], 1'b1} : record_popped;
  wire [2:0] record_place_popped = record_push ? (record_popped & ~kept_popped) : 3'd0;
  wire [2:0] record_held = record_push ? {line_valid_q[1:0], 1'b1} : line_valid_q;
  wire [2:0] valid_held = emit ? {record_held[1:0], 1'b1} : record_held;
  wire [2:0] record_place_held = record_push ? (record_held & ~line_valid_q) : 3'd0;
  wire       pop = rpl_ready;

  always @(posedge clk) begin
    if (!rst_n || flush)
      line_valid_q <= 3'd0;
    else
      line_valid_q <= pop ? valid_popped : valid_held;
  end

  genvar b;
  generate
    for (b = 0; b < 3; b = b + 1) begin : g_line
      wire [43:0] above;
      wire [43:0] popped;
      wire [43:0] held;

      if (b < 2) begin : g_inner
        assign above = line_q[b + 1];
      end else begin : g_last
        assign above = line_q[b];
      end

      assign popped = record_place_popped[b] ? record_line :
                      (valid_popped[b] && !kept_popped[b] && !record_place_popped[b]) ? slot_line :
                      above;
      assign held = record_place_held[b] ? record_line :
                    (valid_held[b] && !line_valid_q[b] && !record_place_held[b]) ? slot_line :
                    line_q[b];

      always @(posedge clk) begin
        line_q[b] <= pop ? popped : held;
      end
    end
  endgenerate

  assign rpl_valid = line_valid_q[0];
  assign rpl_line = line_q[0][43:4];
  assign rpl_confidence = line_q[0][3:2];
  assign rpl_depth = line_q[0][1:0];

endmodule
