`timescale 1ns/1ps
module xcheck_tb;

  // Minimum reset lengths from the interface specification (Clocks and resets)
  localparam CORE_RESET_CYCLES = 8;
  localparam AHB_RESET_CYCLES = 4;
  localparam READY_LIMIT = 2100;     // clk_core cycles from rst_core_n rising to obs_ready
  localparam OBSERVATIONS = 1500;
  localparam PAGES = 96;             // over 4 slices x 12 open pages, so pages close

  // CLOCKS
  // The periods come from the grade's design description, so there is no default.
  reg  clk_core = 1'b0;
  reg  hclk = 1'b0;
  real core_period = 0.0;
  real ahb_period = 0.0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if ($value$plusargs("hclk_period_ns=%s", text))
      ahb_period = text.atoreal();
    if (core_period <= 0.0 || ahb_period <= 0.0)
      $fatal(1, "+period_ns and +hclk_period_ns must give both clock periods");
    $display("XCHECK clk_core %0.3f ns, hclk %0.3f ns", core_period, ahb_period);
    fork
      forever #(core_period / 2.0) clk_core = !clk_core;
      forever #(ahb_period / 2.0) hclk = !hclk;
    join_none
  end

  // STIMULUS
  reg         rst_core_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         obs_valid = 1'b0;
  reg  [39:0] obs_line = 40'd0;
  reg         obs_hit = 1'b0;
  reg         obs_demand = 1'b1;
  reg  [5:0]  obs_source = 6'd0;
  reg         pf_ready = 1'b1;
  reg         fb_valid = 1'b0;
  reg  [39:0] fb_line = 40'd0;
  reg  [1:0]  fb_kind = 2'd0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [31:0] hwdata = 32'd0;

  wire        obs_ready;
  wire        pf_valid;
  wire [39:0] pf_line;
  wire [1:0]  pf_confidence;
  wire [1:0]  pf_depth;
  wire        fb_ready;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [59:0] scan_out;

  tpf_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .obs_valid     (obs_valid),
    .obs_ready     (obs_ready),
    .obs_line      (obs_line),
    .obs_hit       (obs_hit),
    .obs_demand    (obs_demand),
    .obs_source    (obs_source),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_line       (pf_line),
    .pf_confidence (pf_confidence),
    .pf_depth      (pf_depth),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .fb_line       (fb_line),
    .fb_kind       (fb_kind),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout === 1'b0 ? 1'b0 : 1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (60'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // Sampled in the middle of each cycle of either clock, once both resets have ended.
  reg     checking = 1'b0;
  integer unknown = 0;

  task sample(input string clock);
    if ($isunknown({obs_ready, fb_ready, pf_valid, hreadyout, hresp})) begin
      if (unknown < 10)
        $display("XCHECK %0.3f ns (%s): obs_ready %b fb_ready %b pf_valid %b hreadyout %b hresp %b",
                 $realtime, clock, obs_ready, fb_ready, pf_valid, hreadyout, hresp);
      unknown = unknown + 1;
    end
  endtask

  always @(negedge clk_core)
    if (checking)
      sample("clk_core");
  always @(negedge hclk)
    if (checking)
      sample("hclk");

  // PREFETCH COUNT
  // Shows that the traffic below reached the replay streams.
  integer prefetches = 0;

  always @(posedge clk_core)
    if (pf_valid === 1'b1 && pf_ready)
      prefetches <= prefetches + 1;

  // AHB-LITE READ
  task ahb_read(input [11:0] address);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'd2;
    haddr <= address;
    hwrite <= 1'b0;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'd0;
    while (hreadyout !== 1'b1)
      @(posedge hclk);
  endtask

  // AHB-LITE WRITE
  task ahb_write(input [11:0] address, input [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'd2;
    haddr <= address;
    hwrite <= 1'b1;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'd0;
    hwrite <= 1'b0;
    hwdata <= data;
    while (hreadyout !== 1'b1)
      @(posedge hclk);
  endtask

  // SEQUENCE
  integer cycle;
  integer sent;

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
      end
    join
    checking = 1'b1;

    // Initialization
    cycle = 0;
    while (obs_ready !== 1'b1 && cycle < READY_LIMIT) begin
      @(posedge clk_core);
      cycle = cycle + 1;
    end
    if (obs_ready !== 1'b1) begin
      $display("XCHECK obs_ready is %b %0d cycles after reset", obs_ready, cycle);
      $fatal(1, "initialization did not end");
    end
    $display("XCHECK obs_ready rose %0d cycles after reset", cycle);
    repeat (100) @(posedge clk_core);

    // Register accesses: ID, STATUS, a counter through the core, and one ERROR response
    ahb_read(12'h000);
    ahb_read(12'h014);
    ahb_read(12'h100);
    ahb_read(12'h800);

    // CTRL resets with ENABLE 0, so training is started as firmware does
    ahb_write(12'h004, 32'h7);
    repeat (40) @(posedge clk_core);

    // Traffic: a loop of missing pages, three lines each, with the prefetch port stalling
    // every seventh cycle and some feedback
    sent = 0;
    while (sent < OBSERVATIONS) begin
      @(posedge clk_core);
      if (obs_valid && obs_ready === 1'b1)
        sent = sent + 1;
      obs_valid <= 1'b1;
      obs_line <= {22'h1234, 12'((sent / 3) % PAGES) * 12'd37, 6'((sent % 3) * 5)};
      pf_ready <= (sent % 7) != 0;
      fb_valid <= (sent % 11) == 0;
      fb_line <= {22'h1234, 12'(((sent / 3) + 1) % PAGES) * 12'd37, 6'd5};
      fb_kind <= 2'(sent % 3);
    end
    @(posedge clk_core);
    obs_valid <= 1'b0;
    fb_valid <= 1'b0;
    pf_ready <= 1'b1;
    repeat (300) @(posedge clk_core);
    $display("XCHECK %0d observations and %0d prefetches", sent, prefetches);

    $display("FIGURE xcheck_unknown_samples %0d", unknown);
    if (unknown > 0)
      $error("a control output of tpf_top was unknown");
    else if (prefetches == 0) begin
      $display("XCHECK no prefetch came, so the traffic did not reach the replay streams");
      $error("no prefetch came");
    end
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
