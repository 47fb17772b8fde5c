// Observation and feedback intake: port registers, training filter and links to the home slices.
module tpf_intake (
  input         clk,
  input         rst_n,              // synchronous
  input         scan_en,
  input         rst_async_n,        // reset synchronizer output, falls without a clock edge

  // OBSERVATION PORT
  input         obs_valid,
  output        obs_ready,
  input  [39:0] obs_line,
  input         obs_hit,
  input         obs_demand,
  input  [5:0]  obs_source,

  // FEEDBACK PORT
  input         fb_valid,
  output        fb_ready,
  input  [39:0] fb_line,
  input  [1:0]  fb_kind,

  // CONFIGURATION AND ENGINE STATE
  input         cfg_valid,
  input         cfg_enable,
  input         cfg_fb_enable,
  input  [63:0] cfg_source_mask,
  input         quiesce,
  input         reinit,
  input         ring_init_done,
  input  [3:0]  slice_init_done,
  output        core_ready,

  // OBSERVATION LINKS, ONE VALID A SLICE
  output [3:0]  link_obs_valid,
  input  [3:0]  link_obs_ready,
  output [33:0] link_obs_page,
  output [5:0]  link_obs_offset,
  output [7:0]  link_obs_set,
  output [17:0] link_obs_tag,
  output        link_obs_miss,

  // FEEDBACK LINKS, ONE VALID A SLICE
  output [3:0]  link_fb_valid,
  input  [3:0]  link_fb_ready,
  output [7:0]  link_fb_set,
  output [17:0] link_fb_tag,
  output [1:0]  link_fb_kind,

  // EVENTS
  output        ev_accepted,
  output        ev_trained,
  output        ev_feedback
);

  // READY
  // The two ready flops are kept apart because the observation and feedback ports sit on
  // opposite sides of the die.
  reg obs_ready_q;
  reg fb_ready_q;

  wire engine_ready = cfg_valid && ring_init_done && (&slice_init_done) && (&link_obs_ready)
                      && (&link_fb_ready) && !quiesce && !reinit;

  always @(posedge clk) begin
    if (!rst_n) begin
      obs_ready_q <= 1'b0;
      fb_ready_q <= 1'b0;
    end else begin
      obs_ready_q <= engine_ready;
      fb_ready_q <= engine_ready;
    end
  end

  assign obs_ready = obs_ready_q && rst_async_n;
  assign fb_ready = fb_ready_q && rst_async_n;
  assign core_ready = obs_ready_q;

  // OBSERVATION PORT REGISTER
  reg        obs_in_valid;
  reg [39:0] obs_in_line;
  reg        obs_in_hit;
  reg        obs_in_demand;
  reg [5:0]  obs_in_source;

  always @(posedge clk) begin
    if (!rst_n)
      obs_in_valid <= 1'b0;
    else
      obs_in_valid <= obs_valid && obs_ready;
  end

  always @(posedge clk) begin
    obs_in_line <= obs_line;
    obs_in_hit <= obs_hit;
    obs_in_demand <= obs_demand;
    obs_in_source <= obs_source;
  end

  // TRAINING FILTER AND HASH
  wire [1:0]  obs_home;
  wire [7:0]  obs_set;
  wire [17:0] obs_tag;

  tpf_page_hash u_obs_hash (
    .page (obs_in_line[39:6]),
    .home (obs_home),
    .set  (obs_set),
    .tag  (obs_tag)
  );

  wire source_enabled = cfg_source_mask[obs_in_source];
  wire train = obs_in_valid && obs_in_demand && source_enabled && cfg_enable && !quiesce;

  // OBSERVATION LINK FLOP
  // A beat is shown for one cycle only. The slices' ready is part of the engine ready, so
  // every beat sent after initialization is taken.
  reg [3:0]  obs_link_valid_q;
  reg [33:0] obs_link_page_q;
  reg [5:0]  obs_link_offset_q;
  reg [7:0]  obs_link_set_q;
  reg [17:0] obs_link_tag_q;
  reg        obs_link_miss_q;

  wire [3:0] obs_home_select = 4'b0001 << obs_home;

  always @(posedge clk) begin
    if (!rst_n)
      obs_link_valid_q <= 4'b0;
    else
      obs_link_valid_q <= train ? obs_home_select : 4'b0;
  end

  always @(posedge clk) begin
    if (train) begin
      obs_link_page_q <= obs_in_line[39:6];
      obs_link_offset_q <= obs_in_line[5:0];
      obs_link_set_q <= obs_set;
      obs_link_tag_q <= obs_tag;
      obs_link_miss_q <= !obs_in_hit;
    end
  end

  assign link_obs_valid = obs_link_valid_q;
  assign link_obs_page = obs_link_page_q;
  assign link_obs_offset = obs_link_offset_q;
  assign link_obs_set = obs_link_set_q;
  assign link_obs_tag = obs_link_tag_q;
  assign link_obs_miss = obs_link_miss_q;

  // FEEDBACK PORT REGISTER
  reg        fb_in_valid;
  reg [33:0] fb_in_page;
  reg [1:0]  fb_in_kind;

  always @(posedge clk) begin
    if (!rst_n)
      fb_in_valid <= 1'b0;
    else
      fb_in_valid <= fb_valid && fb_ready;
  end

  always @(posedge clk) begin
    fb_in_page <= fb_line[39:6];
    fb_in_kind <= fb_kind;
  end

  // FEEDBACK HASH AND LINK FLOP
  wire [1:0]  fb_home;
  wire [7:0]  fb_set;
  wire [17:0] fb_tag;

  tpf_page_hash u_fb_hash (
    .page (fb_in_page),
    .home (fb_home),
    .set  (fb_set),
    .tag  (fb_tag)
  );

  wire fb_send = fb_in_valid && cfg_fb_enable && !quiesce;

  reg [3:0]  fb_link_valid_q;
  reg [7:0]  fb_link_set_q;
  reg [17:0] fb_link_tag_q;
  reg [1:0]  fb_link_kind_q;

  wire [3:0] fb_home_select = 4'b0001 << fb_home;

  always @(posedge clk) begin
    if (!rst_n)
      fb_link_valid_q <= 4'b0;
    else
      fb_link_valid_q <= fb_send ? fb_home_select : 4'b0;
  end

  wire fb_link_clk;

  tpf_clock_gate u_fb_link_gate (
    .clk         (clk),
    .enable      (fb_send),
    .test_enable (scan_en),
    .gclk        (fb_link_clk)
  );

  always @(posedge fb_link_clk) begin
    fb_link_set_q <= fb_set;
    fb_link_tag_q <= fb_tag;
    fb_link_kind_q <= fb_in_kind;
  end

  assign link_fb_valid = fb_link_valid_q;
  assign link_fb_set = fb_link_set_q;
  assign link_fb_tag = fb_link_tag_q;
  assign link_fb_kind = fb_link_kind_q;

  // EVENTS
  reg trained_q;

  always @(posedge clk) begin
    if (!rst_n)
      trained_q <= 1'b0;
    else
      trained_q <= train;
  end

  assign ev_accepted = obs_in_valid;
  assign ev_trained = trained_q;
  assign ev_feedback = fb_in_valid;

endmodule
