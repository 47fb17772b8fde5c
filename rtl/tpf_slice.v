// One slice of the prefetch engine: open pages, index, records and replay streams.
module tpf_slice #(
  parameter REPLAY_STREAMS = 12
) (
  input         clk_core,
  input         rst_n,              // synchronous, registered at the top
  input         test_mode,
  input         scan_en,
  input  [11:0] scan_in,
  output [11:0] scan_out,

  // OBSERVATION FROM THE INTAKE
  input         obs_valid,
  output        obs_ready,
  input  [33:0] obs_page,
  input  [5:0]  obs_offset,
  input  [7:0]  obs_set,
  input  [17:0] obs_tag,
  input         obs_miss,

  // FEEDBACK FROM THE INTAKE
  input         fb_valid,
  output        fb_ready,
  input  [7:0]  fb_set,
  input  [17:0] fb_tag,
  input  [1:0]  fb_kind,

  // PAGE OPEN AND RING POSITION
  output        open_valid,
  input         open_ready,
  output [3:0]  open_entry,
  input         pos_valid,
  output        pos_ready,
  input  [3:0]  pos_entry,
  input  [15:0] pos_position,
  input  [15:0] pos_count,          // reservation count, broadcast every cycle

  // PAGE CLOSE
  output        close_valid,
  input         close_ready,
  output [33:0] close_page,
  output [15:0] close_position,
  output [3:0]  close_count,
  output        close_forced,
  input         close_forced_ready,

  // TRIGGER TO THE HISTORY SEQUENCER
  output        trig_valid,
  input         trig_ready,
  output [33:0] trig_page,
  output [11:0] trig_position,

  // FINE LOOKUP FROM A WALKER
  input         fine_valid,
  output        fine_ready,
  input  [33:0] fine_page,
  input  [7:0]  fine_set,
  input  [17:0] fine_tag,
  input  [1:0]  fine_depth,

  // REPLAY LINES TO THE ISSUE STAGE
  output        rpl_valid,
  input         rpl_ready,
  output [39:0] rpl_line,
  output [1:0]  rpl_confidence,
  output [1:0]  rpl_depth,

  // STATIC CONFIGURATION
  input         cfg_own_replay,

  // MEMORY BIST
  input         bist_start,
  output        bist_done,
  output [3:0]  bist_fail,          // index way 0, index way 1, record way 0, record way 1
  output [31:0] bist_fail_addr,     // 8 bits each, same order

  // DROP EVENTS FOR THE COUNTERS
  output [2:0]  stat_drops,

  output        init_done
);

  // BIST START AND RE-INITIALIZATION
  // A start discards every open page, queue, stream slot and the trigger flop. The
  // index sweep waits until the controller has handed the collars back.
  reg  bist_start_q;
  reg  bist_busy_q;
  reg  bist_seen_q;
  wire bist_sel;
  wire flush = bist_start_q;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      bist_busy_q <= 1'b0;
      bist_seen_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
      if (bist_start_q) begin
        bist_busy_q <= 1'b1;
        bist_seen_q <= 1'b0;
      end else if (bist_busy_q && bist_sel) begin
        bist_seen_q <= 1'b1;
      end else if (bist_busy_q && bist_seen_q) begin
        bist_busy_q <= 1'b0;
      end
    end
  end

  // LINK READY
  wire initialized;
  reg  pos_ready_q;

  always @(posedge clk_core) begin
    pos_ready_q <= rst_n;
  end

  assign obs_ready = initialized;
  assign fb_ready = initialized;
  assign fine_ready = initialized;
  assign pos_ready = pos_ready_q;
  assign init_done = initialized;

  // PAGE TABLE
  wire        coarse_valid;
  wire        coarse_possible;
  wire [33:0] coarse_page;
  wire [7:0]  coarse_set;
  wire [17:0] coarse_tag;
  wire [5:0]  coarse_offset;
  wire        close_room;
  wire        event_valid;
  wire        event_possible;
  wire        event_forced;
  wire [33:0] event_page;
  wire [15:0] event_position;
  wire [63:0] event_record;

  tpf_page_table u_page_table (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .flush          (flush),
    .scan_en        (scan_en),
    .link_ready     (initialized),
    .obs_valid      (obs_valid),
    .obs_page       (obs_page),
    .obs_offset     (obs_offset),
    .obs_set        (obs_set),
    .obs_tag        (obs_tag),
    .obs_miss       (obs_miss),
    .open_valid     (open_valid),
    .open_ready     (open_ready),
    .open_entry     (open_entry),
    .pos_valid      (pos_valid),
    .pos_ready      (pos_ready_q),
    .pos_entry      (pos_entry),
    .pos_position   (pos_position),
    .pos_count      (pos_count),
    .coarse_valid   (coarse_valid),
    .coarse_possible (coarse_possible),
    .coarse_page    (coarse_page),
    .coarse_set     (coarse_set),
    .coarse_tag     (coarse_tag),
    .coarse_offset  (coarse_offset),
    .close_room     (close_room),
    .close_valid    (event_valid),
    .close_possible (event_possible),
    .close_forced   (event_forced),
    .close_page     (event_page),
    .close_position (event_position),
    .close_record   (event_record)
  );

  // CLOSE
  wire        update_valid;
  wire [7:0]  update_set;
  wire [17:0] update_tag;
  wire        update_start;
  wire        update_possible;
  wire [17:0] compare_tag;
  wire [1:0]  compare_hit;
  wire [1:0]  compare_free;
  wire        compare_recent0;
  wire [1:0]  compare_confidence0;
  wire [1:0]  compare_confidence1;
  wire        close_write_valid;
  wire        close_write_way;
  wire [33:0] close_write_entry;
  wire [63:0] close_write_record;
  wire        close_drop;

  tpf_close u_close (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .flush               (flush),
    .scan_en             (scan_en),
    .event_valid         (event_valid),
    .event_possible      (event_possible),
    .event_forced        (event_forced),
    .event_page          (event_page),
    .event_position      (event_position),
    .event_record        (event_record),
    .close_room          (close_room),
    .close_valid         (close_valid),
    .close_ready         (close_ready),
    .close_page          (close_page),
    .close_position      (close_position),
    .close_count         (close_count),
    .close_forced        (close_forced),
    .close_forced_ready  (close_forced_ready),
    .update_valid        (update_valid),
    .update_set          (update_set),
    .update_tag          (update_tag),
    .update_start        (update_start),
    .update_possible     (update_possible),
    .compare_tag         (compare_tag),
    .compare_hit         (compare_hit),
    .compare_free        (compare_free),
    .compare_recent0     (compare_recent0),
    .compare_confidence0 (compare_confidence0),
    .compare_confidence1 (compare_confidence1),
    .write_valid         (close_write_valid),
    .write_way           (close_write_way),
    .write_entry         (close_write_entry),
    .write_record        (close_write_record),
    .drop                (close_drop)
  );

  // INDEX
  wire        read_valid;
  wire        read_way;
  wire [7:0]  access_set;
  wire        load_valid;
  wire [33:0] load_page;
  wire        load_skip;
  wire [5:0]  load_skip_offset;
  wire [1:0]  load_confidence;
  wire [1:0]  load_depth;
  wire        coarse_drop;
  wire        fine_drop;
  wire        feedback_drop;
  wire        trig_drop;
  wire        idx0_ce;
  wire        idx0_we;
  wire [7:0]  idx0_addr;
  wire [33:0] idx0_wdata;
  wire [33:0] idx0_rdata;
  wire        idx1_ce;
  wire        idx1_we;
  wire [7:0]  idx1_addr;
  wire [33:0] idx1_wdata;
  wire [33:0] idx1_rdata;

  tpf_index u_index (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .flush               (flush),
    .bist_busy           (bist_busy_q),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .bist_sel            (bist_sel),
    .cfg_own_replay      (cfg_own_replay),
    .init_done           (initialized),
    .coarse_valid        (coarse_valid),
    .coarse_possible     (coarse_possible),
    .coarse_page         (coarse_page),
    .coarse_set          (coarse_set),
    .coarse_tag          (coarse_tag),
    .coarse_offset       (coarse_offset),
    .fb_valid            (fb_valid),
    .fb_set              (fb_set),
    .fb_tag              (fb_tag),
    .fb_kind             (fb_kind),
    .fine_valid          (fine_valid),
    .fine_page           (fine_page),
    .fine_set            (fine_set),
    .fine_tag            (fine_tag),
    .fine_depth          (fine_depth),
    .update_valid        (update_valid),
    .update_set          (update_set),
    .update_tag          (update_tag),
    .update_start        (update_start),
    .update_possible     (update_possible),
    .compare_tag         (compare_tag),
    .compare_hit         (compare_hit),
    .compare_free        (compare_free),
    .compare_recent0     (compare_recent0),
    .compare_confidence0 (compare_confidence0),
    .compare_confidence1 (compare_confidence1),
    .close_write_valid   (close_write_valid),
    .close_write_way     (close_write_way),
    .close_write_entry   (close_write_entry),
    .read_valid          (read_valid),
    .read_way            (read_way),
    .access_set          (access_set),
    .load_valid          (load_valid),
    .load_page           (load_page),
    .load_skip           (load_skip),
    .load_skip_offset    (load_skip_offset),
    .load_confidence     (load_confidence),
    .load_depth          (load_depth),
    .trig_valid          (trig_valid),
    .trig_ready          (trig_ready),
    .trig_page           (trig_page),
    .trig_position       (trig_position),
    .bist_way0_ce        (idx0_ce),
    .bist_way0_we        (idx0_we),
    .bist_way0_addr      (idx0_addr),
    .bist_way0_wdata     (idx0_wdata),
    .bist_way0_rdata     (idx0_rdata),
    .bist_way1_ce        (idx1_ce),
    .bist_way1_we        (idx1_we),
    .bist_way1_addr      (idx1_addr),
    .bist_way1_wdata     (idx1_wdata),
    .bist_way1_rdata     (idx1_rdata),
    .coarse_drop         (coarse_drop),
    .fine_drop           (fine_drop),
    .feedback_drop       (feedback_drop),
    .trig_drop           (trig_drop)
  );

  // RECORD
  wire [63:0] record;
  wire        rec0_ce;
  wire        rec0_we;
  wire [7:0]  rec0_addr;
  wire [63:0] rec0_wdata;
  wire [63:0] rec0_rdata;
  wire        rec1_ce;
  wire        rec1_we;
  wire [7:0]  rec1_addr;
  wire [63:0] rec1_wdata;
  wire [63:0] rec1_rdata;

  tpf_record u_record (
    .clk             (clk_core),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist_sel        (bist_sel),
    .access_set      (access_set),
    .read_valid      (read_valid),
    .read_way        (read_way),
    .write_valid     (close_write_valid),
    .write_way       (close_write_way),
    .write_record    (close_write_record),
    .record          (record),
    .bist_way0_ce    (rec0_ce),
    .bist_way0_we    (rec0_we),
    .bist_way0_addr  (rec0_addr),
    .bist_way0_wdata (rec0_wdata),
    .bist_way0_rdata (rec0_rdata),
    .bist_way1_ce    (rec1_ce),
    .bist_way1_we    (rec1_we),
    .bist_way1_addr  (rec1_addr),
    .bist_way1_wdata (rec1_wdata),
    .bist_way1_rdata (rec1_rdata)
  );

  // REPLAY
  wire replay_drop;

  tpf_replay #(
    .REPLAY_STREAMS (REPLAY_STREAMS)
  ) u_replay (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .flush            (flush),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_page        (load_page),
    .load_skip        (load_skip),
    .load_skip_offset (load_skip_offset),
    .load_confidence  (load_confidence),
    .load_depth       (load_depth),
    .record           (record),
    .rpl_valid        (rpl_valid),
    .rpl_ready        (rpl_ready),
    .rpl_line         (rpl_line),
    .rpl_confidence   (rpl_confidence),
    .rpl_depth        (rpl_depth),
    .drop             (replay_drop)
  );

  // MEMORY BIST
  tpf_bist_slice u_bist (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start_q),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .bist_sel       (bist_sel),
    .idx0_ce        (idx0_ce),
    .idx0_we        (idx0_we),
    .idx0_addr      (idx0_addr),
    .idx0_wdata     (idx0_wdata),
    .idx0_rdata     (idx0_rdata),
    .idx1_ce        (idx1_ce),
    .idx1_we        (idx1_we),
    .idx1_addr      (idx1_addr),
    .idx1_wdata     (idx1_wdata),
    .idx1_rdata     (idx1_rdata),
    .rec0_ce        (rec0_ce),
    .rec0_we        (rec0_we),
    .rec0_addr      (rec0_addr),
    .rec0_wdata     (rec0_wdata),
    .rec0_rdata     (rec0_rdata),
    .rec1_ce        (rec1_ce),
    .rec1_we        (rec1_we),
    .rec1_addr      (rec1_addr),
    .rec1_wdata     (rec1_wdata),
    .rec1_rdata     (rec1_rdata)
  );

  // DROP COUNT
  reg [2:0] drops_q;

  always @(posedge clk_core) begin
    if (!rst_n)
      drops_q <= 3'd0;
    else
      drops_q <= {2'd0, coarse_drop} + {2'd0, close_drop} + {2'd0, fine_drop} +
                 {2'd0, feedback_drop} + {2'd0, trig_drop} + {2'd0, replay_drop};
  end

  assign stat_drops = drops_q;

  // SCAN
  // The chains are stitched after placement, and the outputs stay low until then.
  assign scan_out = 12'd0;

endmodule
