// Page close: the buffer toward the sequencer and the index and record update.
module tpf_close (
  input         clk,
  input         rst_n,
  input         flush,
  input         scan_en,

  // CLOSED PAGE FROM THE PAGE TABLE
  input         event_valid,
  input         event_possible,        // covers event_valid, from flops
  input         event_forced,
  input  [33:0] event_page,
  input  [15:0] event_position,
  input  [63:0] event_record,
  output        close_room,

  // CLOSE TO THE SEQUENCER
  output        close_valid,
  input         close_ready,
  output [33:0] close_page,
  output [15:0] close_position,
  output [3:0]  close_count,
  output        close_forced,
  input         close_forced_ready,    // the sequencer holds no forced close of this slice

  // UPDATE QUEUE HEAD TO THE ARBITER
  output        update_valid,
  output [7:0]  update_set,
  output [17:0] update_tag,
  input         update_start,
  input         update_possible,       // covers update_start, from flops

  // INDEX COMPARE IN CYCLE A+1
  input  [17:0] compare_tag,
  input  [1:0]  compare_hit,
  input  [1:0]  compare_free,          // way holds no valid entry
  input         compare_recent0,       // way 0's recently used bit
  input  [1:0]  compare_confidence0,
  input  [1:0]  compare_confidence1,

  // WRITE-BACK IN CYCLE A+2
  output        write_valid,
  output        write_way,
  output [33:0] write_entry,
  output [63:0] write_record,

  output        drop
);

  // CLOSE BUFFER
  wire        buffer_drop;
  wire [3:0]  buffer_occupied;         // thermometer code
  wire [54:0] buffer_head;

  tpf_drop_queue #(
    .DEPTH (4),
    .WIDTH (55)
  ) u_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (!rst_n || flush),
    .push       (event_valid),
    .may_push   (event_possible),
    .push_data  ({event_forced, event_page, event_position, event_record[3:0]}),
    .pop        (close_valid && close_ready),
    .may_pop    (close_valid),
    .head_valid (close_valid),
    .head_data  (buffer_head),
    .occupied   (buffer_occupied),
    .drop       (buffer_drop)
  );

  assign close_forced = buffer_head[54];
  assign close_page = buffer_head[53:20];
  assign close_position = buffer_head[19:4];
  assign close_count = buffer_head[3:0];

  // A forced close joins the buffer the cycle after it is decided, and only an empty
  // one. Room therefore means an empty buffer, or one that holds only an eviction's close
  // leaving now, so that no earlier forced close is still on its way, and the sequencer's
  // forced close register free. A slice that evicts in every other cycle then still finds
  // room in the cycles between.
  assign close_room = close_forced_ready && !buffer_occupied[1]
                      && (!buffer_occupied[0] || (close_ready && !close_forced));

  // The ring write of a close is never dropped.
  always @(posedge clk) begin
    if (rst_n && !flush)
      assert (!buffer_drop);
  end

  // UPDATE QUEUE
  wire [7:0]   event_set;
  wire [17:0]  event_tag;
  wire [101:0] update_head;

  tpf_page_hash u_hash (
    .page (event_page),
    .home (),
    .set  (event_set),
    .tag  (event_tag)
  );

  tpf_drop_queue #(
    .DEPTH (4),
    .WIDTH (102)
  ) u_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (!rst_n || flush),
    .push       (event_valid),
    .may_push   (event_possible),
    .push_data  ({event_set, event_tag, event_position[11:0], event_record}),
    .pop        (update_start),
    .may_pop    (update_possible),
    .head_valid (update_valid),
    .head_data  (update_head),
    .occupied   (),
    .drop       (drop)
  );

  assign update_set = update_head[101:94];
  assign update_tag = update_head[93:76];

  // CYCLE A: QUEUE HEAD INTO THE PIPELINE
  reg        compare_valid_q;
  reg [11:0] compare_position_q;
  reg [63:0] compare_record_q;

  always @(posedge clk) begin
    if (!rst_n || flush)
      compare_valid_q <= 1'b0;
    else
      compare_valid_q <= update_start;
  end

  // Loaded every cycle, so the late grant only reaches the valid bit.
  always @(posedge clk) begin
    compare_position_q <= update_head[75:64];
    compare_record_q <= update_head[63:0];
  end

  // CYCLE A+1: WAY CHOICE AND NEW ENTRY
  // The page's own way first, then an invalid way (way 0 first), then the way whose
  // recently used bit is 0. The other way is rewritten from its registered read word in
  // cycle A+2, so no wide select hangs on the compare here.
  wire        chosen_way = compare_hit[0] ? 1'b0 :
                           compare_hit[1] ? 1'b1 :
                           compare_free[0] ? 1'b0 :
                           compare_free[1] ? 1'b1 :
                           compare_recent0;
  wire [1:0]  new_confidence = compare_hit[0] ? compare_confidence0 :
                               compare_hit[1] ? compare_confidence1 :
                               2'd1;

  reg        write_valid_q;
  reg        write_way_q;
  reg [33:0] write_entry_q;
  reg [63:0] write_record_q;

  always @(posedge clk) begin
    if (!rst_n || flush)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= compare_valid_q;
  end

  always @(posedge clk) begin
    write_way_q <= chosen_way;
    write_entry_q <= {1'b1, compare_tag, compare_position_q, new_confidence, 1'b1};
    write_record_q <= compare_record_q;
  end

  // CYCLE A+2: WRITE BOTH INDEX WAYS AND THE CHOSEN RECORD
  assign write_valid = write_valid_q;
  assign write_way = write_way_q;
  assign write_entry = write_entry_q;
  assign write_record = write_record_q;

endmodule
