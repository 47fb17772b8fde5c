// Temporal-correlation prefetch engine for one memory channel's cache.

// The slice's own sign-off runs this top as its bench, which may not set the slice's
// parameters. It defines TPF_SLICE_ALONE, and the slices keep their default, the value
// that the hardened slice is built with.
`ifdef TPF_SLICE_ALONE
`define TPF_SLICE_PARAMETERS
`else
`define TPF_SLICE_PARAMETERS #(.REPLAY_STREAMS (REPLAY_STREAMS))
`endif
module tpf_top #(
  parameter REPLAY_STREAMS = 12
) (
  // CORE CLOCK AND RESET
  input         clk_core,
  input         rst_core_n,

  // OBSERVATION
  input         obs_valid,
  output        obs_ready,
  input  [39:0] obs_line,
  input         obs_hit,
  input         obs_demand,
  input  [5:0]  obs_source,

  // PREFETCH REQUEST
  output        pf_valid,
  input         pf_ready,
  output [39:0] pf_line,
  output [1:0]  pf_confidence,
  output [1:0]  pf_depth,

  // FEEDBACK
  input         fb_valid,
  output        fb_ready,
  input  [39:0] fb_line,
  input  [1:0]  fb_kind,

  // AHB-LITE
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [11:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,

  // TEST
  input         test_mode,
  input         scan_en,
  input  [59:0] scan_in,
  output [59:0] scan_out
);

  // RESETS
  // Each reset is synchronized into both clock domains. The core logic and the slices are
  // reset from one more register, so that all of them leave reset in the same cycle.
  wire core_rst_sync_n;
  wire ahb_rst_sync_n;
  wire core_rst_in_hclk_n;
  wire ahb_rst_in_core_n;
  reg  core_rst_n;

  tpf_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  tpf_reset_sync u_ahb_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (ahb_rst_sync_n)
  );

  tpf_reset_sync u_core_reset_in_hclk (
    .clk       (hclk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_in_hclk_n)
  );

  tpf_reset_sync u_ahb_reset_in_core (
    .clk       (clk_core),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (ahb_rst_in_core_n)
  );

  always @(posedge clk_core) begin
    core_rst_n <= core_rst_sync_n;
  end

  // CONFIGURATION, STATE AND EVENTS
  wire         cfg_enable;
  wire         cfg_fb_enable;
  wire         cfg_own_replay;
  wire [63:0]  cfg_source_mask;
  wire [3:0]   cfg_walk_budget;
  wire         cfg_valid;
  wire         core_ready;
  wire         ring_init_done;
  wire         ev_accepted;
  wire         ev_trained;
  wire         ev_feedback;
  wire [2:0]   ev_opened;
  wire         ev_trigger;
  wire         ev_trigger_drop;
  wire [2:0]   ev_fine;
  wire         ev_issued;
  wire         ev_duplicate;
  wire [4:0]   ev_drops;

  // BIST CONTROL
  wire         bist_start;
  wire         bist_busy;
  wire         bist_done;
  wire [15:0]  bist_cycles;
  wire [17:0]  bist_fail;
  wire [197:0] bist_fail_addr;
  wire         quiesce;
  wire         reinit;
  wire [3:0]   slice_bist_start;
  wire [3:0]   slice_bist_done;
  wire [15:0]  slice_bist_fail;
  wire [127:0] slice_bist_fail_addr;
  wire         ring_bist_sel;
  wire         even_bist_ce;
  wire         even_bist_we;
  wire [10:0]  even_bist_addr;
  wire [38:0]  even_bist_wdata;
  wire [38:0]  even_bist_rdata;
  wire         odd_bist_ce;
  wire         odd_bist_we;
  wire [10:0]  odd_bist_addr;
  wire [38:0]  odd_bist_wdata;
  wire [38:0]  odd_bist_rdata;

  // SLICE LINKS, SLICE s AT [s]
  wire [3:0]   link_obs_valid;
  wire [3:0]   link_obs_ready;
  wire [33:0]  link_obs_page;
  wire [5:0]   link_obs_offset;
  wire [7:0]   link_obs_set;
  wire [17:0]  link_obs_tag;
  wire         link_obs_miss;
  wire [3:0]   link_fb_valid;
  wire [3:0]   link_fb_ready;
  wire [7:0]   link_fb_set;
  wire [17:0]  link_fb_tag;
  wire [1:0]   link_fb_kind;
  wire [3:0]   open_valid;
  wire [3:0]   open_ready;
  wire [15:0]  open_entry;
  wire [3:0]   pos_valid;
  wire [3:0]   pos_ready;
  wire [15:0]  pos_entry;
  wire [63:0]  pos_position;
  wire [15:0]  pos_count;
  wire [3:0]   close_valid;
  wire [3:0]   close_ready;
  wire [135:0] close_page;
  wire [63:0]  close_position;
  wire [15:0]  close_count;
  wire [3:0]   close_forced;
  wire [3:0]   close_forced_ready;
  wire [3:0]   trig_valid;
  wire [3:0]   trig_ready;
  wire [135:0] trig_page;
  wire [47:0]  trig_position;
  wire [3:0]   fine_valid;
  wire [3:0]   fine_ready;
  wire [135:0] fine_page;
  wire [31:0]  fine_set;
  wire [71:0]  fine_tag;
  wire [7:0]   fine_depth;
  wire [3:0]   rpl_valid;
  wire [3:0]   rpl_ready;
  wire [159:0] rpl_line;
  wire [7:0]   rpl_confidence;
  wire [7:0]   rpl_depth;
  wire [11:0]  slice_drops;
  wire [3:0]   slice_init_done;

  // INTAKE
  tpf_intake u_intake (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rst_async_n     (core_rst_sync_n),
    .obs_valid       (obs_valid),
    .obs_ready       (obs_ready),
    .obs_line        (obs_line),
    .obs_hit         (obs_hit),
    .obs_demand      (obs_demand),
    .obs_source      (obs_source),
    .fb_valid        (fb_valid),
    .fb_ready        (fb_ready),
    .fb_line         (fb_line),
    .fb_kind         (fb_kind),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_fb_enable   (cfg_fb_enable),
    .cfg_source_mask (cfg_source_mask),
    .quiesce         (quiesce),
    .reinit          (reinit),
    .ring_init_done  (ring_init_done),
    .slice_init_done (slice_init_done),
    .core_ready      (core_ready),
    .link_obs_valid  (link_obs_valid),
    .link_obs_ready  (link_obs_ready),
    .link_obs_page   (link_obs_page),
    .link_obs_offset (link_obs_offset),
    .link_obs_set    (link_obs_set),
    .link_obs_tag    (link_obs_tag),
    .link_obs_miss   (link_obs_miss),
    .link_fb_valid   (link_fb_valid),
    .link_fb_ready   (link_fb_ready),
    .link_fb_set     (link_fb_set),
    .link_fb_tag     (link_fb_tag),
    .link_fb_kind    (link_fb_kind),
    .ev_accepted     (ev_accepted),
    .ev_trained      (ev_trained),
    .ev_feedback     (ev_feedback)
  );

  // HISTORY SEQUENCER
  tpf_history #(
    .REPLAY_STREAMS (REPLAY_STREAMS)
  ) u_history (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .quiesce         (quiesce),
    .reinit          (reinit),
    .cfg_walk_budget (cfg_walk_budget),
    .ring_init_done  (ring_init_done),
    .open_valid      (open_valid),
    .open_ready      (open_ready),
    .open_entry      (open_entry),
    .pos_valid       (pos_valid),
    .pos_ready       (pos_ready),
    .pos_entry       (pos_entry),
    .pos_position    (pos_position),
    .pos_count       (pos_count),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_page      (close_page),
    .close_position  (close_position),
    .close_count     (close_count),
    .close_forced    (close_forced),
    .close_forced_ready (close_forced_ready),
    .trig_valid      (trig_valid),
    .trig_ready      (trig_ready),
    .trig_page       (trig_page),
    .trig_position   (trig_position),
    .fine_valid      (fine_valid),
    .fine_ready      (fine_ready),
    .fine_page       (fine_page),
    .fine_set        (fine_set),
    .fine_tag        (fine_tag),
    .fine_depth      (fine_depth),
    .ev_opened       (ev_opened),
    .ev_trigger      (ev_trigger),
    .ev_trigger_drop (ev_trigger_drop),
    .ev_fine         (ev_fine),
    .ring_bist_sel   (ring_bist_sel),
    .even_bist_ce    (even_bist_ce),
    .even_bist_we    (even_bist_we),
    .even_bist_addr  (even_bist_addr),
    .even_bist_wdata (even_bist_wdata),
    .even_bist_rdata (even_bist_rdata),
    .odd_bist_ce     (odd_bist_ce),
    .odd_bist_we     (odd_bist_we),
    .odd_bist_addr   (odd_bist_addr),
    .odd_bist_wdata  (odd_bist_wdata),
    .odd_bist_rdata  (odd_bist_rdata)
  );

  // ISSUE STAGE
  tpf_issue u_issue (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rst_async_n    (core_rst_sync_n),
    .scan_en        (scan_en),
    .quiesce        (quiesce),
    .rpl_valid      (rpl_valid),
    .rpl_ready      (rpl_ready),
    .rpl_line       (rpl_line),
    .rpl_confidence (rpl_confidence),
    .rpl_depth      (rpl_depth),
    .pf_valid       (pf_valid),
    .pf_ready       (pf_ready),
    .pf_line        (pf_line),
    .pf_confidence  (pf_confidence),
    .pf_depth       (pf_depth),
    .ev_issued      (ev_issued),
    .ev_duplicate   (ev_duplicate)
  );

  // SLICES
  tpf_slice `TPF_SLICE_PARAMETERS u_slice0 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:12]),
    .scan_out       (scan_out[23:12]),
    .obs_valid      (link_obs_valid[0]),
    .obs_ready      (link_obs_ready[0]),
    .obs_page       (link_obs_page),
    .obs_offset     (link_obs_offset),
    .obs_set        (link_obs_set),
    .obs_tag        (link_obs_tag),
    .obs_miss       (link_obs_miss),
    .fb_valid       (link_fb_valid[0]),
    .fb_ready       (link_fb_ready[0]),
    .fb_set         (link_fb_set),
    .fb_tag         (link_fb_tag),
    .fb_kind        (link_fb_kind),
    .open_valid     (open_valid[0]),
    .open_ready     (open_ready[0]),
    .open_entry     (open_entry[3:0]),
    .pos_valid      (pos_valid[0]),
    .pos_ready      (pos_ready[0]),
    .pos_entry      (pos_entry[3:0]),
    .pos_position   (pos_position[15:0]),
    .pos_count      (pos_count),
    .close_valid    (close_valid[0]),
    .close_ready    (close_ready[0]),
    .close_page     (close_page[33:0]),
    .close_position (close_position[15:0]),
    .close_count    (close_count[3:0]),
    .close_forced   (close_forced[0]),
    .close_forced_ready (close_forced_ready[0]),
    .trig_valid     (trig_valid[0]),
    .trig_ready     (trig_ready[0]),
    .trig_page      (trig_page[33:0]),
    .trig_position  (trig_position[11:0]),
    .fine_valid     (fine_valid[0]),
    .fine_ready     (fine_ready[0]),
    .fine_page      (fine_page[33:0]),
    .fine_set       (fine_set[7:0]),
    .fine_tag       (fine_tag[17:0]),
    .fine_depth     (fine_depth[1:0]),
    .rpl_valid      (rpl_valid[0]),
    .rpl_ready      (rpl_ready[0]),
    .rpl_line       (rpl_line[39:0]),
    .rpl_confidence (rpl_confidence[1:0]),
    .rpl_depth      (rpl_depth[1:0]),
    .cfg_own_replay (cfg_own_replay),
    .bist_start     (slice_bist_start[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[3:0]),
    .bist_fail_addr (slice_bist_fail_addr[31:0]),
    .stat_drops     (slice_drops[2:0]),
    .init_done      (slice_init_done[0])
  );

  tpf_slice `TPF_SLICE_PARAMETERS u_slice1 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:24]),
    .scan_out       (scan_out[35:24]),
    .obs_valid      (link_obs_valid[1]),
    .obs_ready      (link_obs_ready[1]),
    .obs_page       (link_obs_page),
    .obs_offset     (link_obs_offset),
    .obs_set        (link_obs_set),
    .obs_tag        (link_obs_tag),
    .obs_miss       (link_obs_miss),
    .fb_valid       (link_fb_valid[1]),
    .fb_ready       (link_fb_ready[1]),
    .fb_set         (link_fb_set),
    .fb_tag         (link_fb_tag),
    .fb_kind        (link_fb_kind),
    .open_valid     (open_valid[1]),
    .open_ready     (open_ready[1]),
    .open_entry     (open_entry[7:4]),
    .pos_valid      (pos_valid[1]),
    .pos_ready      (pos_ready[1]),
    .pos_entry      (pos_entry[7:4]),
    .pos_position   (pos_position[31:16]),
    .pos_count      (pos_count),
    .close_valid    (close_valid[1]),
    .close_ready    (close_ready[1]),
    .close_page     (close_page[67:34]),
    .close_position (close_position[31:16]),
    .close_count    (close_count[7:4]),
    .close_forced   (close_forced[1]),
    .close_forced_ready (close_forced_ready[1]),
    .trig_valid     (trig_valid[1]),
    .trig_ready     (trig_ready[1]),
    .trig_page      (trig_page[67:34]),
    .trig_position  (trig_position[23:12]),
    .fine_valid     (fine_valid[1]),
    .fine_ready     (fine_ready[1]),
    .fine_page      (fine_page[67:34]),
    .fine_set       (fine_set[15:8]),
    .fine_tag       (fine_tag[35:18]),
    .fine_depth     (fine_depth[3:2]),
    .rpl_valid      (rpl_valid[1]),
    .rpl_ready      (rpl_ready[1]),
    .rpl_line       (rpl_line[79:40]),
    .rpl_confidence (rpl_confidence[3:2]),
    .rpl_depth      (rpl_depth[3:2]),
    .cfg_own_replay (cfg_own_replay),
    .bist_start     (slice_bist_start[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[7:4]),
    .bist_fail_addr (slice_bist_fail_addr[63:32]),
    .stat_drops     (slice_drops[5:3]),
    .init_done      (slice_init_done[1])
  );

  tpf_slice `TPF_SLICE_PARAMETERS u_slice2 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:36]),
    .scan_out       (scan_out[47:36]),
    .obs_valid      (link_obs_valid[2]),
    .obs_ready      (link_obs_ready[2]),
    .obs_page       (link_obs_page),
    .obs_offset     (link_obs_offset),
    .obs_set        (link_obs_set),
    .obs_tag        (link_obs_tag),
    .obs_miss       (link_obs_miss),
    .fb_valid       (link_fb_valid[2]),
    .fb_ready       (link_fb_ready[2]),
    .fb_set         (link_fb_set),
    .fb_tag         (link_fb_tag),
    .fb_kind        (link_fb_kind),
    .open_valid     (open_valid[2]),
    .open_ready     (open_ready[2]),
    .open_entry     (open_entry[11:8]),
    .pos_valid      (pos_valid[2]),
    .pos_ready      (pos_ready[2]),
    .pos_entry      (pos_entry[11:8]),
    .pos_position   (pos_position[47:32]),
    .pos_count      (pos_count),
    .close_valid    (close_valid[2]),
    .close_ready    (close_ready[2]),
    .close_page     (close_page[101:68]),
    .close_position (close_position[47:32]),
    .close_count    (close_count[11:8]),
    .close_forced   (close_forced[2]),
    .close_forced_ready (close_forced_ready[2]),
    .trig_valid     (trig_valid[2]),
    .trig_ready     (trig_ready[2]),
    .trig_page      (trig_page[101:68]),
    .trig_position  (trig_position[35:24]),
    .fine_valid     (fine_valid[2]),
    .fine_ready     (fine_ready[2]),
    .fine_page      (fine_page[101:68]),
    .fine_set       (fine_set[23:16]),
    .fine_tag       (fine_tag[53:36]),
    .fine_depth     (fine_depth[5:4]),
    .rpl_valid      (rpl_valid[2]),
    .rpl_ready      (rpl_ready[2]),
    .rpl_line       (rpl_line[119:80]),
    .rpl_confidence (rpl_confidence[5:4]),
    .rpl_depth      (rpl_depth[5:4]),
    .cfg_own_replay (cfg_own_replay),
    .bist_start     (slice_bist_start[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[11:8]),
    .bist_fail_addr (slice_bist_fail_addr[95:64]),
    .stat_drops     (slice_drops[8:6]),
    .init_done      (slice_init_done[2])
  );

  tpf_slice `TPF_SLICE_PARAMETERS u_slice3 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[59:48]),
    .scan_out       (scan_out[59:48]),
    .obs_valid      (link_obs_valid[3]),
    .obs_ready      (link_obs_ready[3]),
    .obs_page       (link_obs_page),
    .obs_offset     (link_obs_offset),
    .obs_set        (link_obs_set),
    .obs_tag        (link_obs_tag),
    .obs_miss       (link_obs_miss),
    .fb_valid       (link_fb_valid[3]),
    .fb_ready       (link_fb_ready[3]),
    .fb_set         (link_fb_set),
    .fb_tag         (link_fb_tag),
    .fb_kind        (link_fb_kind),
    .open_valid     (open_valid[3]),
    .open_ready     (open_ready[3]),
    .open_entry     (open_entry[15:12]),
    .pos_valid      (pos_valid[3]),
    .pos_ready      (pos_ready[3]),
    .pos_entry      (pos_entry[15:12]),
    .pos_position   (pos_position[63:48]),
    .pos_count      (pos_count),
    .close_valid    (close_valid[3]),
    .close_ready    (close_ready[3]),
    .close_page     (close_page[135:102]),
    .close_position (close_position[63:48]),
    .close_count    (close_count[15:12]),
    .close_forced   (close_forced[3]),
    .close_forced_ready (close_forced_ready[3]),
    .trig_valid     (trig_valid[3]),
    .trig_ready     (trig_ready[3]),
    .trig_page      (trig_page[135:102]),
    .trig_position  (trig_position[47:36]),
    .fine_valid     (fine_valid[3]),
    .fine_ready     (fine_ready[3]),
    .fine_page      (fine_page[135:102]),
    .fine_set       (fine_set[31:24]),
    .fine_tag       (fine_tag[71:54]),
    .fine_depth     (fine_depth[7:6]),
    .rpl_valid      (rpl_valid[3]),
    .rpl_ready      (rpl_ready[3]),
    .rpl_line       (rpl_line[159:120]),
    .rpl_confidence (rpl_confidence[7:6]),
    .rpl_depth      (rpl_depth[7:6]),
    .cfg_own_replay (cfg_own_replay),
    .bist_start     (slice_bist_start[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[15:12]),
    .bist_fail_addr (slice_bist_fail_addr[127:96]),
    .stat_drops     (slice_drops[11:9]),
    .init_done      (slice_init_done[3])
  );
  // DROP COUNT
  // Each slice reports its drops of the cycle as a count.
  assign ev_drops = {2'd0, slice_drops[2:0]} + {2'd0, slice_drops[5:3]} + {2'd0, slice_drops[8:6]}
                    + {2'd0, slice_drops[11:9]} + {4'd0, ev_trigger_drop};

  // MEMORY BIST
  tpf_bist_top u_bist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .cycles          (bist_cycles),
    .fail            (bist_fail),
    .fail_addr       (bist_fail_addr),
    .quiesce         (quiesce),
    .reinit          (reinit),
    .slice_start     (slice_bist_start),
    .slice_done      (slice_bist_done),
    .slice_fail      (slice_bist_fail),
    .slice_fail_addr (slice_bist_fail_addr),
    .ring_sel        (ring_bist_sel),
    .even_ce         (even_bist_ce),
    .even_we         (even_bist_we),
    .even_addr       (even_bist_addr),
    .even_wdata      (even_bist_wdata),
    .even_rdata      (even_bist_rdata),
    .odd_ce          (odd_bist_ce),
    .odd_we          (odd_bist_we),
    .odd_addr        (odd_bist_addr),
    .odd_wdata       (odd_bist_wdata),
    .odd_rdata       (odd_bist_rdata)
  );

  // REGISTER CROSSINGS
  wire         cfg_req;
  wire [70:0]  cfg_data;
  wire         cfg_ack;
  wire         access_req;
  wire [7:0]   access_addr;
  wire         access_write;
  wire         access_wdata;
  wire         access_ack;
  wire [31:0]  access_rdata;
  wire         access_error;
  wire [3:0]   core_status;

  tpf_core_regs u_core_regs (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .ahb_rst_n       (ahb_rst_in_core_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .access_req      (access_req),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .core_status     (core_status),
    .cfg_enable      (cfg_enable),
    .cfg_fb_enable   (cfg_fb_enable),
    .cfg_own_replay  (cfg_own_replay),
    .cfg_source_mask (cfg_source_mask),
    .cfg_walk_budget (cfg_walk_budget),
    .cfg_valid       (cfg_valid),
    .ev_accepted     (ev_accepted),
    .ev_trained      (ev_trained),
    .ev_opened       (ev_opened),
    .ev_trigger      (ev_trigger),
    .ev_fine         (ev_fine),
    .ev_issued       (ev_issued),
    .ev_duplicate    (ev_duplicate),
    .ev_drops        (ev_drops),
    .ev_feedback     (ev_feedback),
    .core_ready      (core_ready),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_cycles     (bist_cycles),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr)
  );

  tpf_ahb_regs u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rst_n        (ahb_rst_sync_n),
    .core_rst_n   (core_rst_in_hclk_n),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .access_req   (access_req),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .core_status  (core_status)
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[11:0] = 12'd0;

endmodule
