`timescale 1ns/1ps
module xcheck_tb;

  // Minimum reset lengths from the interface specification (Clocks and resets)
  localparam CORE_RESET_CYCLES = 8;
  localparam AHB_RESET_CYCLES = 4;
  localparam READY_LIMIT = 2100;     // clk_core cycles from rst_core_n rising to obs_ready
  localparam OBSERVATIONS = 1500;
  localparam PAGES = 96;             // over 4 slices x 12 open pages, so pages close
  localparam AHB_WAIT_LIMIT = 400;   // hclk cycles a data phase may wait

  // REGISTER MAP
  localparam [11:0] ID = 12'h000;
  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] STATUS = 12'h014;
  localparam [11:0] BIST_CYCLES = 12'h01C;
  localparam [11:0] BIST_FAIL = 12'h020;
  localparam [11:0] BIST_ADDR = 12'h040;
  localparam [11:0] COUNTERS = 12'h100;
  localparam SRAMS = 18;
  localparam COUNTER_WORDS = 9;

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
  // Sampled in the middle of each cycle of either clock, the AHB-Lite outputs once hresetn
  // has ended and the core's once rst_core_n has.
  reg     core_checking = 1'b0;
  reg     ahb_checking = 1'b0;
  integer unknown = 0;

  task sample(input string clock);
    if ((core_checking && $isunknown({obs_ready, fb_ready, pf_valid})) ||
        (ahb_checking && $isunknown({hreadyout, hresp}))) begin
      if (unknown < 10)
        $display("XCHECK %0.3f ns (%s): obs_ready %b fb_ready %b pf_valid %b hreadyout %b hresp %b",
                 $realtime, clock, obs_ready, fb_ready, pf_valid, hreadyout, hresp);
      unknown = unknown + 1;
    end
    if (core_checking && pf_valid === 1'b1 && $isunknown({pf_line, pf_confidence, pf_depth})) begin
      if (unknown < 10)
        $display("XCHECK %0.3f ns (%s): prefetch beat pf_line %h pf_confidence %b pf_depth %b",
                 $realtime, clock, pf_line, pf_confidence, pf_depth);
      unknown = unknown + 1;
    end
  endtask

  always @(negedge clk_core)
    sample("clk_core");
  always @(negedge hclk)
    sample("hclk");

  // PREFETCH COUNT
  // Shows that the traffic below reached the replay streams.
  integer prefetches = 0;

  always @(posedge clk_core)
    if (pf_valid === 1'b1 && pf_ready)
      prefetches <= prefetches + 1;

  // AHB-LITE TRANSFER
  // The data phase ends at the first rising edge with hreadyout high, so hreadyout, hrdata
  // and hresp are looked at in the middle of each cycle, before that edge.
  integer access_faults = 0;

  task ahb_transfer(input write, input [11:0] address, input [31:0] wdata, output [31:0] rdata,
                    output response);
    integer waits;
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'd2;
    haddr <= address;
    hwrite <= write;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'd0;
    hwrite <= 1'b0;
    hwdata <= wdata;
    waits = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waits = waits + 1;
    end
    rdata = hrdata;
    response = hresp;
    if (hreadyout !== 1'b1) begin
      $display("XCHECK transfer at %h did not end in %0d hclk cycles", address, AHB_WAIT_LIMIT);
      access_faults = access_faults + 1;
    end
  endtask

  task ahb_write(input [11:0] address, input [31:0] data);
    reg [31:0] rdata;
    reg        response;
    ahb_transfer(1'b1, address, data, rdata, response);
    if (response !== 1'b0) begin
      $display("XCHECK write of %h to %h gave hresp %b", data, address, response);
      access_faults = access_faults + 1;
    end
  endtask

  // A register read must end OKAY with every data bit known.
  task check_read(input [11:0] address, input string name, input string when);
    reg [31:0] rdata;
    reg        response;
    ahb_transfer(1'b0, address, 32'd0, rdata, response);
    if (response !== 1'b0 || $isunknown(rdata)) begin
      $display("XCHECK %s: read of %s (%h) gave hrdata %h hresp %b", when, name, address, rdata, response);
      access_faults = access_faults + 1;
    end
  endtask

  task check_registers(input string when);
    integer n;
    integer faults;
    faults = access_faults;
    check_read(ID, "ID", when);
    check_read(STATUS, "STATUS", when);
    check_read(BIST_CYCLES, "BIST_CYCLES", when);
    check_read(BIST_FAIL, "BIST_FAIL", when);
    for (n = 0; n < SRAMS; n = n + 1)
      check_read(BIST_ADDR + 12'(4 * n), $sformatf("BIST_ADDR %0d", n), when);
    for (n = 0; n < COUNTER_WORDS; n = n + 1)
      check_read(COUNTERS + 12'(4 * n), $sformatf("counter %0d", n), when);
    $display("XCHECK %s: %0d register reads, %0d unknown or failed", when, 4 + SRAMS + COUNTER_WORDS,
             access_faults - faults);
  endtask

  // GATED REGISTERS
  // The include lists every register clocked by a clock gate, with the condition under
  // which it holds state that the specification defines.
  integer gated_in_use = 0;
  integer gated_unused = 0;
  integer gated_unknown = 0;
  bit     gated_judged[string];           // registers in use at some check

  task automatic gated_register(input string name, input bit unknown, input logic in_use, input string when);
    if (in_use === 1'b0) begin
      gated_unused = gated_unused + 1;
      return;
    end
    gated_in_use = gated_in_use + 1;
    gated_judged[name] = 1'b1;
    if (unknown) begin
      if (gated_unknown < 400)
        $display("XCHECK %s: gated register %s is unknown", when, name);
      gated_unknown = gated_unknown + 1;
    end
  endtask

  `include "gated_registers.svh"

  task check_gated(input string when, input bit report);
    gated_in_use = 0;
    gated_unused = 0;
    check_gated_registers(when);
    if (report)
      $display("XCHECK %s: %0d of %0d gated registers in use, %0d unused", when, gated_in_use, GATED_REGISTERS,
               gated_unused);
  endtask

  // SEQUENCE
  integer    cycle;
  integer    sent;
  reg [31:0] data;
  reg        response;

  initial begin
    // The clock enables are unknown at time 0, and the simulator clocks every gated register
    // on an unknown edge, which can apply a reset that a closed gate would never pass. So the
    // gated registers are made unknown once the core reset has held for its minimum length,
    // and the reset then holds as long again.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) unknown_gated_registers();
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
        ahb_checking = 1'b1;
      end
    join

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

    // Registers and gated state after initialization, and one ERROR response
    check_registers("after initialization");
    check_gated("after initialization", 1'b1);
    ahb_transfer(1'b0, 12'h800, 32'd0, data, response);
    if (response !== 1'b1) begin
      $display("XCHECK read of 800 gave hresp %b, expected ERROR", response);
      access_faults = access_faults + 1;
    end

    // CTRL resets with ENABLE 0, so training is started as firmware does
    ahb_write(CTRL, 32'h7);
    repeat (40) @(posedge clk_core);

    // Traffic: a loop of missing pages, three lines each, with the prefetch port stalling
    // every seventh cycle and some feedback
    sent = 0;
    cycle = 0;
    while (sent < OBSERVATIONS) begin
      @(posedge clk_core);
      if (obs_valid && obs_ready === 1'b1)
        sent = sent + 1;
      // Stream slots hold a record only while they replay, so they are judged in traffic
      if (cycle % 16 == 0)
        check_gated($sformatf("cycle %0d of traffic", cycle), 1'b0);
      cycle = cycle + 1;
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
    check_registers("after traffic");
    check_gated("after traffic", 1'b1);
    $display("XCHECK %0d of %0d gated registers were in use at a check", gated_judged.num(), GATED_REGISTERS);

    $display("FIGURE xcheck_unknown_samples %0d", unknown);
    $display("FIGURE xcheck_unknown_gated_registers %0d", gated_unknown);
    $display("FIGURE xcheck_register_access_faults %0d", access_faults);
    if (prefetches == 0)
      $display("XCHECK no prefetch came, so the traffic did not reach the replay streams");
    if (gated_judged.num() == 0)
      $display("XCHECK no gated register was in use at any check, so none was judged");
    if (unknown > 0 || gated_unknown > 0 || access_faults > 0 || prefetches == 0 || gated_judged.num() == 0)
      $error("unknown values, failed reads, or traffic that judged nothing");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
