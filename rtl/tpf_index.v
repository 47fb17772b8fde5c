// Two-way page index with its arbiter, lookup queues and feedback update.
module tpf_index (
  input         clk,
  input         rst_n,
  input         flush,
  input         bist_busy,
  input         test_mode,
  input         scan_en,
  input         bist_sel,
  input         cfg_own_replay,
  output        init_done,

  // COARSE LOOKUP CANDIDATE
  input         coarse_valid,
  input         coarse_possible,       // covers coarse_valid, from flops
  input  [33:0] coarse_page,
  input  [7:0]  coarse_set,
  input  [17:0] coarse_tag,
  input  [5:0]  coarse_offset,

  // FEEDBACK LINK
  input         fb_valid,
  input  [7:0]  fb_set,
  input  [17:0] fb_tag,
  input  [1:0]  fb_kind,

  // FINE LOOKUP LINK
  input         fine_valid,
  input  [33:0] fine_page,
  input  [7:0]  fine_set,
  input  [17:0] fine_tag,
  input  [1:0]  fine_depth,

  // CLOSE UPDATE
  input         update_valid,
  input  [7:0]  update_set,
  input  [17:0] update_tag,
  output        update_start,
  output        update_possible,       // covers update_start, from flops
  output [17:0] compare_tag,
  output [1:0]  compare_hit,
  output [1:0]  compare_free,
  output        compare_recent0,
  output [1:0]  compare_confidence0,
  output [1:0]  compare_confidence1,
  input         close_write_valid,
  input         close_write_way,
  input  [33:0] close_write_entry,

  // RECORD ACCESS IN CYCLE A+2
  output        read_valid,
  output        read_way,
  output [7:0]  access_set,

  // REPLAY LOAD IN CYCLE A+3
  output        load_valid,
  output [33:0] load_page,
  output        load_skip,
  output [5:0]  load_skip_offset,
  output [1:0]  load_confidence,
  output [1:0]  load_depth,

  // TRIGGER
  output        trig_valid,
  input         trig_ready,
  output [33:0] trig_page,
  output [11:0] trig_position,

  // BIST PORTS OF THE TWO WAYS
  input         bist_way0_ce,
  input         bist_way0_we,
  input  [7:0]  bist_way0_addr,
  input  [33:0] bist_way0_wdata,
  output [33:0] bist_way0_rdata,
  input         bist_way1_ce,
  input         bist_way1_we,
  input  [7:0]  bist_way1_addr,
  input  [33:0] bist_way1_wdata,
  output [33:0] bist_way1_rdata,

  // DROPS
  output        coarse_drop,
  output        fine_drop,
  output        feedback_drop,
  output        trig_drop
);

  localparam [1:0] COARSE = 2'd0;
  localparam [1:0] CLOSE = 2'd1;
  localparam [1:0] FINE = 2'd2;
  localparam [1:0] FEEDBACK = 2'd3;

  localparam [1:0] USEFUL = 2'd0;
  localparam [1:0] LATE = 2'd1;
  localparam [1:0] USELESS = 2'd2;

  // FEEDBACK TRAINING
  // Useful and late raise the confidence, useless lowers it, both saturating, and dropped
  // changes nothing.
  function [1:0] trained;
    input [1:0] kind;
    input [1:0] confidence;
    begin
      trained = confidence;
      if (((kind == USEFUL) || (kind == LATE)) && (confidence != 2'd3))
        trained = confidence + 2'd1;
      else if ((kind == USELESS) && (confidence != 2'd0))
        trained = confidence - 2'd1;
    end
  endfunction

  // INDEX SWEEP
  // After reset and after BIST every valid bit is cleared, one set a cycle in both ways.
  reg       sweep_q;
  reg [7:0] sweep_set_q;
  reg       init_done_q;
  reg       own_replay_q;

  wire      sweep_write = sweep_q && !bist_busy;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      sweep_q <= 1'b1;
      sweep_set_q <= 8'd0;
      init_done_q <= 1'b0;
    end else if (sweep_write) begin
      sweep_set_q <= sweep_set_q + 8'd1;
      if (&sweep_set_q) begin
        sweep_q <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    own_replay_q <= cfg_own_replay;
  end

  assign init_done = init_done_q;

  // FEEDBACK INPUT REGISTER
  reg        fb_valid_q;
  reg [27:0] fb_data_q;

  always @(posedge clk) begin
    if (!rst_n || flush)
      fb_valid_q <= 1'b0;
    else
      fb_valid_q <= fb_valid && init_done_q;
  end

  always @(posedge clk) begin
    fb_data_q <= {fb_set, fb_tag, fb_kind};
  end

  // QUEUES
  // Every queue entry sits behind its own clock gate. The gates open on a push and a pop
  // formed without the page compare's coarse_valid and, where it can be left out, without
  // the fine lookup from the pins, so they settle early in the cycle.
  wire        coarse_head_valid;
  wire [65:0] coarse_head;
  wire        fine_head_valid;
  wire [61:0] fine_head;
  wire        feedback_head_valid;
  wire [27:0] feedback_head;
  wire        coarse_start;
  wire        close_start;
  wire        fine_start;
  wire        feedback_start;
  wire        banks_free;
  wire        fine_eligible;
  wire        feedback_eligible;
  wire        fine_take = fine_valid && init_done_q;

  tpf_drop_queue #(
    .DEPTH (2),
    .WIDTH (66)
  ) u_coarse_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (!rst_n || flush),
    .push       (coarse_valid && !(banks_free && !coarse_head_valid)),
    .may_push   (coarse_possible && !(banks_free && !coarse_head_valid)),
    .push_data  ({coarse_page, coarse_set, coarse_tag, coarse_offset}),
    .pop        (coarse_start && coarse_head_valid),
    .may_pop    (banks_free && coarse_head_valid),
    .head_valid (coarse_head_valid),
    .head_data  (coarse_head),
    .occupied   (),
    .drop       (coarse_drop)
  );

  tpf_drop_queue #(
    .DEPTH (4),
    .WIDTH (62)
  ) u_fine_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (!rst_n || flush),
    .push       (fine_take && !(fine_start && !fine_head_valid)),
    .may_push   (fine_take && (fine_head_valid || !fine_eligible || coarse_possible)),
    .push_data  ({fine_page, fine_set, fine_tag, fine_depth}),
    .pop        (fine_start && fine_head_valid),
    .may_pop    (fine_head_valid && fine_eligible),
    .head_valid (fine_head_valid),
    .head_data  (fine_head),
    .occupied   (),
    .drop       (fine_drop)
  );

  tpf_drop_queue #(
    .DEPTH (4),
    .WIDTH (28)
  ) u_feedback_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (!rst_n || flush),
    .push       (fb_valid_q),
    .may_push   (fb_valid_q),
    .push_data  (fb_data_q),
    .pop        (feedback_start),
    .may_pop    (feedback_eligible),
    .head_valid (feedback_head_valid),
    .head_data  (feedback_head),
    .occupied   (),
    .drop       (feedback_drop)
  );

  // PIPELINE REGISTERS
  reg        b_valid_q;                 // cycle A+1
  reg [1:0]  b_kind_q;
  reg [7:0]  b_set_q;
  reg [17:0] b_tag_q;
  reg [33:0] b_page_q;
  reg [5:0]  b_aux_q;                   // coarse: trigger offset, fine: depth, feedback: kind

  reg        c_update_q;                // cycle A+2
  reg        c_read_q;
  reg        c_feedback_write_q;
  reg        c_way_q;
  reg        c_coarse_q;
  reg [7:0]  c_set_q;
  reg [33:0] c_page_q;
  reg [5:0]  c_aux_q;
  reg [1:0]  c_confidence_q;
  reg [33:0] c_word0_q;                 // both ways as read
  reg [33:0] c_word1_q;
  reg [1:0]  c_trained0_q;              // confidence after the feedback beat
  reg [1:0]  c_trained1_q;

  reg        d_valid_q;                 // cycle A+3
  reg        d_coarse_q;
  reg [33:0] d_page_q;
  reg [5:0]  d_aux_q;
  reg [1:0]  d_confidence_q;

  // ARBITER
  // Coarse lookups, close updates, fine lookups, feedback updates, in that order. An
  // update waits while its set is locked from its cycle A to A+2 by an earlier update.
  wire b_update = b_valid_q && ((b_kind_q == CLOSE) || (b_kind_q == FEEDBACK));
  wire close_locked = (b_update && (b_set_q == update_set)) || (c_update_q && (c_set_q == update_set));
  wire feedback_locked = (b_update && (b_set_q == feedback_head[27:20])) ||
                         (c_update_q && (c_set_q == feedback_head[27:20]));
  wire write_back = close_write_valid || c_feedback_write_q;
  assign banks_free = init_done_q && !write_back;
  wire close_request = update_valid && !close_locked;
  wire fine_request = fine_head_valid || fine_take;
  wire feedback_request = feedback_head_valid && !feedback_locked;
  wire queued_request = coarse_head_valid || close_request || fine_request || feedback_request;

  // A new trigger candidate comes from the page compare late in its cycle, and a fine
  // lookup from the pins, so each steers only the last gate of a start and the last
  // select of every operand. The rest is decided among the queues first.
  wire coarse_direct = coarse_valid && !coarse_head_valid;
  wire start = banks_free && (coarse_direct || queued_request);
  wire close_eligible = banks_free && !coarse_head_valid && close_request;
  assign fine_eligible = banks_free && !coarse_head_valid && !close_request;
  assign feedback_eligible = banks_free && !coarse_head_valid && !close_request && !fine_head_valid && feedback_request;

  assign coarse_start = banks_free && (coarse_direct || coarse_head_valid);
  assign close_start = close_eligible && !coarse_valid;
  assign fine_start = fine_eligible && !coarse_valid && fine_request;
  assign feedback_start = feedback_eligible && !coarse_valid && !fine_take;
  assign update_start = close_start;

  // The close queue's clock gates take the grant without the late coarse_valid.
  assign update_possible = close_eligible;

  wire [33:0] fine_source_page = fine_head_valid ? fine_head[61:28] : fine_page;
  wire [7:0]  fine_source_set = fine_head_valid ? fine_head[27:20] : fine_set;
  wire [17:0] fine_source_tag = fine_head_valid ? fine_head[19:2] : fine_tag;
  wire [1:0]  fine_source_depth = fine_head_valid ? fine_head[1:0] : fine_depth;

  wire [7:0]  queued_set = coarse_head_valid ? coarse_head[31:24] :
                           close_request ? update_set :
                           fine_request ? fine_source_set :
                           feedback_head[27:20];
  wire [17:0] queued_tag = coarse_head_valid ? coarse_head[23:6] :
                           close_request ? update_tag :
                           fine_request ? fine_source_tag :
                           feedback_head[19:2];
  wire [1:0]  queued_kind = coarse_head_valid ? COARSE :
                            close_request ? CLOSE :
                            fine_request ? FINE :
                            FEEDBACK;
  wire [33:0] queued_page = coarse_head_valid ? coarse_head[65:32] : fine_source_page;
  wire [5:0]  queued_aux = coarse_head_valid ? coarse_head[5:0] :
                           fine_request ? {4'd0, fine_source_depth} :
                           {4'd0, feedback_head[1:0]};

  // INDEX BANKS
  // In cycle A+2 a close update writes its entry into the chosen way and the other way's
  // word back as read with its recently used bit cleared. A feedback update writes the
  // hit way's word with its new confidence.
  wire        feedback_write0 = c_feedback_write_q && !c_way_q;
  wire        feedback_write1 = c_feedback_write_q && c_way_q;
  wire [7:0]  idle_set = (banks_free && queued_request) ? queued_set :
                         sweep_q ? sweep_set_q :
                         c_set_q;
  wire [7:0]  bank_set = (banks_free && coarse_direct) ? coarse_set : idle_set;
  wire [33:0] close_word0 = close_write_way ? {c_word0_q[33:1], 1'b0} : close_write_entry;
  wire [33:0] close_word1 = close_write_way ? close_write_entry : {c_word1_q[33:1], 1'b0};
  wire [33:0] feedback_word0 = {c_word0_q[33:3], c_trained0_q, c_word0_q[0]};
  wire [33:0] feedback_word1 = {c_word1_q[33:3], c_trained1_q, c_word1_q[0]};
  wire [33:0] read_word0;
  wire [33:0] read_word1;

  tpf_sram_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (34)
  ) u_way0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (start || sweep_write || close_write_valid || feedback_write0),
    .we         (sweep_write || close_write_valid || feedback_write0),
    .addr       (bank_set),
    .wdata      (sweep_q ? 34'd0 : close_write_valid ? close_word0 : feedback_word0),
    .rdata      (read_word0),
    .bist_ce    (bist_way0_ce),
    .bist_we    (bist_way0_we),
    .bist_addr  (bist_way0_addr),
    .bist_wdata (bist_way0_wdata),
    .bist_rdata (bist_way0_rdata)
  );

  tpf_sram_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (34)
  ) u_way1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (start || sweep_write || close_write_valid || feedback_write1),
    .we         (sweep_write || close_write_valid || feedback_write1),
    .addr       (bank_set),
    .wdata      (sweep_q ? 34'd0 : close_write_valid ? close_word1 : feedback_word1),
    .rdata      (read_word1),
    .bist_ce    (bist_way1_ce),
    .bist_we    (bist_way1_we),
    .bist_addr  (bist_way1_addr),
    .bist_wdata (bist_way1_wdata),
    .bist_rdata (bist_way1_rdata)
  );

  // CYCLE A
  // The operand registers load every cycle, so the late start reaches only the valid bit.
  always @(posedge clk) begin
    if (!rst_n || flush)
      b_valid_q <= 1'b0;
    else
      b_valid_q <= start;
  end

  always @(posedge clk) begin
    b_kind_q <= coarse_direct ? COARSE : queued_kind;
    b_set_q <= coarse_direct ? coarse_set : queued_set;
    b_tag_q <= coarse_direct ? coarse_tag : queued_tag;
    b_page_q <= coarse_direct ? coarse_page : queued_page;
    b_aux_q <= coarse_direct ? coarse_offset : queued_aux;
  end

  // CYCLE A+1: TAG COMPARE AND WAY SELECT
  // Kept to an 18-bit equality, the valid bit and one 2:1 select before the registers,
  // because the macro's clock-to-output and the collar mux take the start of this cycle.
  // Whatever depends on one way's word alone is formed for both ways beforehand.
  wire        hit0 = read_word0[33] && (read_word0[32:15] == b_tag_q);
  wire        hit1 = read_word1[33] && (read_word1[32:15] == b_tag_q);
  wire        hit = hit0 || hit1;
  wire        lookup = (b_kind_q == COARSE) || (b_kind_q == FINE);
  wire        own_allowed = (b_kind_q == FINE) || own_replay_q;
  wire        replay0 = read_word0[2:1] != 2'd0;
  wire        replay1 = read_word1[2:1] != 2'd0;

  // A close update that started one cycle before this lookup writes its record in this
  // cycle, after the lookup read the index. If it gave the hit way to another page, the
  // record read next cycle would hold that page's offsets, so the replay is dropped.
  wire        record_taken = close_write_valid && (c_set_q == b_set_q) && (close_write_entry[32:15] != b_tag_q);
  wire        keep0 = replay0 && !(record_taken && !close_write_way);
  wire        keep1 = replay1 && !(record_taken && close_write_way);
  wire        record_read = b_valid_q && lookup && own_allowed && (hit0 ? keep0 : (hit1 && keep1));
  wire        trig_load = b_valid_q && (b_kind_q == COARSE) && hit;
  wire        feedback_write = b_valid_q && (b_kind_q == FEEDBACK) && hit;
  wire [11:0] hit_position = hit0 ? read_word0[14:3] : read_word1[14:3];
  wire [1:0]  hit_confidence = hit0 ? read_word0[2:1] : read_word1[2:1];

  assign compare_tag = b_tag_q;
  assign compare_hit = {hit1, hit0};
  assign compare_free = {!read_word1[33], !read_word0[33]};
  assign compare_recent0 = read_word0[0];
  assign compare_confidence0 = read_word0[2:1];
  assign compare_confidence1 = read_word1[2:1];

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      c_update_q <= 1'b0;
      c_read_q <= 1'b0;
      c_feedback_write_q <= 1'b0;
    end else begin
      c_update_q <= b_update;
      c_read_q <= record_read;
      c_feedback_write_q <= feedback_write;
    end
  end

  // Pipeline data registers load every cycle and are read only behind their valid bits.
  always @(posedge clk) begin
    c_way_q <= !hit0;
    c_coarse_q <= b_kind_q == COARSE;
    c_set_q <= b_set_q;
    c_page_q <= b_page_q;
    c_aux_q <= b_aux_q;
    c_confidence_q <= hit_confidence;
    c_word0_q <= read_word0;
    c_word1_q <= read_word1;
    c_trained0_q <= trained(b_aux_q[1:0], read_word0[2:1]);
    c_trained1_q <= trained(b_aux_q[1:0], read_word1[2:1]);
  end

  // TRIGGER FLOP
  // Newest wins: a trigger that replaces one not taken is dropped.
  reg        trig_valid_q;
  reg [33:0] trig_page_q;
  reg [11:0] trig_position_q;

  always @(posedge clk) begin
    if (!rst_n || flush)
      trig_valid_q <= 1'b0;
    else
      trig_valid_q <= trig_load || (trig_valid_q && !trig_ready);
  end

  always @(posedge clk) begin
    if (trig_load) begin
      trig_page_q <= b_page_q;
      trig_position_q <= hit_position;
    end
  end

  assign trig_drop = trig_load && trig_valid_q && !trig_ready;
  assign trig_valid = trig_valid_q;
  assign trig_page = trig_page_q;
  assign trig_position = trig_position_q;

  // CYCLE A+2: RECORD ACCESS
  assign read_valid = c_read_q;
  assign read_way = c_way_q;
  assign access_set = c_set_q;

  always @(posedge clk) begin
    if (!rst_n || flush)
      d_valid_q <= 1'b0;
    else
      d_valid_q <= c_read_q;
  end

  always @(posedge clk) begin
    d_coarse_q <= c_coarse_q;
    d_page_q <= c_page_q;
    d_aux_q <= c_aux_q;
    d_confidence_q <= c_confidence_q;
  end

  // CYCLE A+3: REPLAY LOAD
  assign load_valid = d_valid_q;
  assign load_page = d_page_q;
  assign load_skip = d_coarse_q;
  assign load_skip_offset = d_aux_q;
  assign load_confidence = d_confidence_q;
  assign load_depth = d_coarse_q ? 2'd0 : d_aux_q[1:0];

endmodule
