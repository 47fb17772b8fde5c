`timescale 1ns/1ps
module crossing_tb;

  // Minimum reset lengths and the ready limit of the interface specification (Clocks and resets)
  localparam CORE_RESET_CYCLES = 8;
  localparam AHB_RESET_CYCLES = 4;
  localparam READY_LIMIT = 2100;
  localparam BIST_LIMIT = 25000;
  localparam AHB_WAIT_LIMIT = 400;
  localparam CFG = 0;
  localparam ACCESS = 1;

  // REGISTER MAP
  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] SRC_MASK_LO = 12'h008;
  localparam [11:0] SRC_MASK_HI = 12'h00C;
  localparam [11:0] WALK_BUDGET = 12'h010;
  localparam [11:0] STATUS = 12'h014;
  localparam [11:0] BIST_CTRL = 12'h018;
  localparam [11:0] BIST_CYCLES = 12'h01C;
  localparam [11:0] BIST_FAIL = 12'h020;
  localparam [11:0] COUNTERS = 12'h100;

  // RANDOM NUMBERS
  // The bench's own generator, so that a seed gives the same run in every simulator.
  longint unsigned state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned draw(input int unsigned range);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return range == 0 ? 0 : int'(state[47:16] % range);
  endfunction

  // The traffic has a generator of its own, so that its draws at clock edges never depend
  // on the order in which the simulator runs processes of one time step.
  longint unsigned traffic_state = 64'hBF58476D1CE4E5B9;

  function automatic int unsigned traffic_draw(input int unsigned range);
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 7);
    traffic_state = traffic_state ^ (traffic_state << 17);
    return int'(traffic_state[47:16] % range);
  endfunction

  function automatic real fraction();
    return 0.1 + 0.8 * real'(draw(1000)) / 1000.0;
  endfunction

  // CLOCKS
  reg  clk_core = 1'b0;
  reg  hclk = 1'b0;
  real core_period = 0.0;
  real ahb_period = 0.0;
  real hclk_phase = 0.0;
  string crossing = "";
  string reset_kind = "";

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

  // ERRORS
  // An error can name its check, so that a case failing on a listed miss alone is told
  // apart from any other failure.
  integer errors = 0;
  integer case_errors = 0;
  string  case_name = "start";
  string  case_checks = "";

  task automatic error(input string message, input string check = "other");
    errors = errors + 1;
    case_errors = case_errors + 1;
    if (case_checks == "")
      case_checks = check;
    else if (!(case_checks == check))
      case_checks = {case_checks, ",", check};
    $display("ERROR %s: %s [%s] (%0.3f ns)", case_name, message, check, $realtime);
  endtask

  // REGISTER MODEL
  reg [2:0]  model_ctrl = 3'b110;
  reg [31:0] model_mask_lo = 32'hFFFFFFFF;
  reg [31:0] model_mask_hi = 32'hFFFFFFFF;
  reg [3:0]  model_budget = 4'd4;
  reg [15:0] model_bist_cycles = 16'd0;
  reg        model_bist_done = 1'b0;
  longint    accepted = 0;               // observations taken since the last core reset

  task automatic model_reset_registers();
    model_ctrl = 3'b110;
    model_mask_lo = 32'hFFFFFFFF;
    model_mask_hi = 32'hFFFFFFFF;
    model_budget = 4'd4;
  endtask

  task automatic model_write(input [11:0] address, input [31:0] data);
    case (address)
      CTRL:        model_ctrl = data[2:0];
      SRC_MASK_LO: model_mask_lo = data;
      SRC_MASK_HI: model_mask_hi = data;
      WALK_BUDGET: model_budget = data[3:0];
      default: ;
    endcase
  endtask

  function automatic [70:0] model_config();
    return {model_budget, model_mask_hi, model_mask_lo, model_ctrl};
  endfunction

  // OBSERVATION TRAFFIC
  // Random observations and feedback while enabled. A beat is counted when it is taken.
  reg traffic = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && obs_valid && obs_ready === 1'b1)
      accepted = accepted + 1;
    // Observations are held valid through a reset, so that one is offered in the first
    // cycle after it.
    if (traffic && (traffic_draw(4) != 0 || rst_core_n !== 1'b1 || hresetn !== 1'b1)) begin
      obs_valid <= 1'b1;
      obs_line <= {traffic_draw(256), traffic_draw(1 << 24), 8'd0} >> 8;
      obs_hit <= traffic_draw(2);
      obs_demand <= traffic_draw(8) != 0;
      obs_source <= traffic_draw(64);
      fb_valid <= traffic_draw(4) == 0;
      fb_line <= {traffic_draw(256), traffic_draw(1 << 24), 8'd0} >> 8;
      fb_kind <= traffic_draw(4);
    end else begin
      obs_valid <= 1'b0;
      fb_valid <= 1'b0;
    end
  end

  always @(negedge rst_core_n)
    accepted = 0;

  real last_core_edge = 0.0;

  always @(posedge clk_core)
    last_core_edge = $realtime;

  // READY RULES
  // obs_ready and fb_ready are low at once with rst_core_n, from the third clk_core edge
  // after hresetn falls, and until the core has applied a configuration transfer after the
  // later reset ended.
  integer edges_since_ahb_reset = 1000;
  reg     ready_checks = 1'b0;

  always @(negedge hresetn)
    edges_since_ahb_reset = 0;

  always @(posedge clk_core) begin
    if (hresetn === 1'b1 || edges_since_ahb_reset < 3)
      edges_since_ahb_reset = edges_since_ahb_reset + 1;
  end

  always @(negedge clk_core) begin
    if (ready_checks) begin
      if (rst_core_n === 1'b0 && (obs_ready !== 1'b0 || fb_ready !== 1'b0 || pf_valid !== 1'b0))
        error($sformatf("obs_ready %b fb_ready %b pf_valid %b while rst_core_n is low", obs_ready, fb_ready, pf_valid));
      if (hresetn === 1'b0 && edges_since_ahb_reset >= 3 && (obs_ready !== 1'b0 || fb_ready !== 1'b0))
        error($sformatf("obs_ready %b fb_ready %b after two clk_core cycles of hresetn", obs_ready, fb_ready));
      if ((obs_ready === 1'b1 || fb_ready === 1'b1) && dut.u_crossing_monitor.applied_since_release == 0)
        error("obs_ready high before a configuration transfer was applied after the reset ended");
    end
  end

  always @(negedge hclk)
    if (ready_checks && hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      error($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));

  // obs_ready must rise within the limit of rst_core_n rising, unless BIST runs after it.
  longint core_release_edge = -1;
  reg     bist_since_release = 1'b0;

  always @(posedge rst_core_n) begin
    core_release_edge = dut.u_crossing_monitor.core_edges;
    bist_since_release = 1'b0;
  end

  always @(posedge dut.u_crossing_monitor.bist_start)
    bist_since_release = 1'b1;

  always @(posedge obs_ready)
    if (core_release_edge >= 0) begin
      if (!bist_since_release && dut.u_crossing_monitor.core_edges - core_release_edge > READY_LIMIT)
        error($sformatf("obs_ready rose %0d clk_core cycles after rst_core_n", dut.u_crossing_monitor.core_edges - core_release_edge));
      core_release_edge = -1;
    end

  // The slave reads the core reset from a copy taken at each hclk edge, so it still takes a
  // core's answer at the first hclk edge after rst_core_n falls.
  longint core_fall_hclk = -1;

  always @(negedge rst_core_n)
    core_fall_hclk = dut.u_crossing_monitor.hclk_edges;

  // Configuration transfers applied after obs_ready rose, counted from the end of each reset
  longint ready_core_edge = -1;
  integer applied_after_ready = 0;

  always @(posedge rst_core_n or posedge hresetn) begin
    ready_core_edge = -1;
    applied_after_ready = 0;
  end

  always @(posedge obs_ready)
    if (ready_core_edge < 0)
      ready_core_edge = dut.u_crossing_monitor.core_edges;

  always @(posedge dut.u_crossing_monitor.cfg_ack)
    if (ready_core_edge >= 0 && dut.u_crossing_monitor.core_edges > ready_core_edge)
      applied_after_ready = applied_after_ready + 1;

  always @(negedge rst_core_n) begin
    #0.001;
    if (ready_checks && (obs_ready !== 1'b0 || fb_ready !== 1'b0 || pf_valid !== 1'b0))
      error($sformatf("obs_ready %b fb_ready %b pf_valid %b did not fall with rst_core_n", obs_ready, fb_ready, pf_valid));
  end

  // AHB-LITE TRANSFER
  // A transfer that hresetn interrupts is abandoned, as the master is reset with the slave.
  // Response 0 OKAY, 1 ERROR, 2 abandoned.
  longint end_hclk = 0;                  // the hclk edge at which the last data phase ended

  task automatic ahb_transfer(input write, input [11:0] address, input [31:0] wdata, output [31:0] rdata,
                              output integer response, input bit at_edge = 0);
    integer waits;
    if (!at_edge)
      @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'd2;
    haddr <= address;
    hwrite <= write;
    hsize <= 3'd2;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'd0;
    hwrite <= 1'b0;
    hwdata <= wdata;
    waits = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT && hresetn === 1'b1) begin
      @(negedge hclk);
      waits = waits + 1;
    end
    rdata = hrdata;
    end_hclk = dut.u_crossing_monitor.hclk_edges;
    response = hresetn !== 1'b1 ? 2 : hresp === 1'b1 ? 1 : 0;
    if (hresetn === 1'b1 && hreadyout !== 1'b1)
      error($sformatf("transfer at %h did not end in %0d hclk cycles", address, AHB_WAIT_LIMIT));
    if (response == 1) begin
      @(posedge hclk);
      if (hresp !== 1'b1 && hresetn === 1'b1)
        error($sformatf("ERROR response at %h lasted one cycle", address));
    end
  endtask

  // Two configuration writes back to back, the second address phase in the first one's data
  // phase, so that the second is made at the edge at which the first one's transfer starts.
  task automatic write_pair(input [11:0] first, input [31:0] first_data, input [11:0] second,
                            input [31:0] second_data, output integer response);
    response = 0;
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'd2;
    haddr <= first;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    @(posedge hclk);
    hwdata <= first_data;
    haddr <= second;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && hresetn === 1'b1)
      @(negedge hclk);
    if (hresetn !== 1'b1 || hresp !== 1'b0)
      response = hresetn !== 1'b1 ? 2 : 1;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'd0;
    hwrite <= 1'b0;
    hwdata <= second_data;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && hresetn === 1'b1)
      @(negedge hclk);
    if (response == 0 && (hresetn !== 1'b1 || hresp !== 1'b0))
      response = hresetn !== 1'b1 ? 2 : 1;
  endtask

  task automatic write_register(input [11:0] address, input [31:0] data);
    reg [31:0] rdata;
    integer    response;
    ahb_transfer(1'b1, address, data, rdata, response);
    if (response != 0)
      error($sformatf("write of %h to %h gave response %0d", data, address, response));
    else
      model_write(address, data);
  endtask

  task automatic read_register(input [11:0] address, output [31:0] data);
    integer response;
    ahb_transfer(1'b0, address, 32'd0, data, response);
    if (response != 0)
      error($sformatf("read of %h gave response %0d", address, response));
  endtask

  task automatic expect_register(input [11:0] address, input [31:0] expected, input string what);
    reg [31:0] data;
    read_register(address, data);
    if (data !== expected)
      error($sformatf("%s (%h) read %h, expected %h", what, address, data, expected));
  endtask

  // SETTLING
  // Waits until the engine is ready and no configuration change is pending.
  task automatic settle(input integer limit);
    reg [31:0] status;
    integer    waited;
    waited = 0;
    while (obs_ready !== 1'b1 && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (obs_ready !== 1'b1)
      error($sformatf("obs_ready did not rise within %0d clk_core cycles", limit));
    status = 32'h20;
    waited = 0;
    while (status[5] !== 1'b0 && waited < 50) begin
      read_register(STATUS, status);
      waited = waited + 1;
    end
    if (status[5] !== 1'b0)
      error($sformatf("STATUS %h: CFG_PENDING did not clear", status));
  endtask

  task automatic check_state(input string when);
    reg [31:0] status;
    reg [31:0] data;
    expect_register(CTRL, {29'd0, model_ctrl}, {when, " CTRL"});
    expect_register(SRC_MASK_LO, model_mask_lo, {when, " SRC_MASK_LO"});
    expect_register(SRC_MASK_HI, model_mask_hi, {when, " SRC_MASK_HI"});
    expect_register(WALK_BUDGET, {28'd0, model_budget}, {when, " WALK_BUDGET"});
    read_register(STATUS, status);
    if (status[5:0] !== {2'b00, model_bist_done, 3'b001})
      error($sformatf("%s STATUS read %h, expected READY %0d BIST_DONE %0d", when, status, 1, model_bist_done));
    if (dut.u_crossing_monitor.cfg_copy !== model_config())
      error($sformatf("%s the core's configuration %h differs from the registers' %h", when,
                      dut.u_crossing_monitor.cfg_copy, model_config()));
    expect_register(BIST_CYCLES, {16'd0, model_bist_cycles}, {when, " BIST_CYCLES"});
    expect_register(BIST_FAIL, 32'd0, {when, " BIST_FAIL"});
    traffic = 1'b0;
    repeat (8) @(posedge clk_core);
    read_register(COUNTERS, data);
    if (data !== accepted[31:0])
      error($sformatf("%s accepted counter read %0d, the bench took %0d", when, data, accepted));
  endtask

  // TRANSFERS AFTER THE RESET
  // A configuration write held from the first cycle after hresetn is made after the reset's
  // own transfer has been loaded with the reset values, so a second transfer carries it,
  // unless the slave still sees the core in reset when its own reset ends. Then the first
  // transfer after the resets carries it, or a second one after a transfer of the reset
  // values when the core reset ends one hclk edge after the slave's own, and both are
  // applied before obs_ready rises. With only reads after the reset, the one transfer
  // carries the registers as they are.
  task automatic check_transfers(input string name, input string which);
    integer    applied;
    integer    expected_transfers;
    reg [70:0] first;
    reg [70:0] last;
    reg [70:0] expected;
    reg [70:0] reset_values;
    longint    ahb_release;
    longint    core_release;
    string     check;
    applied = dut.u_crossing_monitor.applied_since_release;
    first = dut.u_crossing_monitor.first_applied;
    last = dut.u_crossing_monitor.applied_data;
    ahb_release = dut.u_crossing_monitor.ahb_release_hclk;
    core_release = dut.u_crossing_monitor.core_release_hclk;
    reset_values = {4'd4, 64'hFFFFFFFF_FFFFFFFF, 3'b110};
    expected = model_config();
    expected_transfers = 1;
    check = name == "cfg" ? "held_write_transfer" : "reset_transfer";
    if (name == "cfg" && which == "rst_core_n") begin
      if (applied < 1)
        error("no configuration transfer after rst_core_n");
      return;
    end
    if (name == "cfg" && (which == "hresetn" || core_release <= ahb_release)) begin
      expected = reset_values;
      expected_transfers = 2;
    end else if (name == "cfg" && core_release == ahb_release + 1 && applied == 2) begin
      expected = reset_values;
      expected_transfers = 2;
      $display("NOTE %s: the held write came in a second transfer, the core reset seen one hclk edge after the slave's",
               case_name);
    end
    if (applied != expected_transfers || first !== expected)
      error($sformatf("after %s %0d transfers, the first with %h; expected %0d, the first with %h (slave reset ended at hclk %0d, core reset seen at hclk %0d)",
                      which, applied, first, expected_transfers, expected, ahb_release, core_release), check);
    if (last !== model_config())
      error($sformatf("after %s the last transfer carried %h, not the registers' %h", which, last, model_config()), check);
    if (name == "cfg" && which == "both" && core_release > ahb_release && applied_after_ready != 0)
      error($sformatf("after both %0d of %0d transfers were applied after obs_ready rose (slave reset ended at hclk %0d, core reset seen at hclk %0d)",
                      applied_after_ready, applied, ahb_release, core_release), check);
  endtask

  // BIST
  task automatic run_bist();
    write_register(BIST_CTRL, 32'd1);
    wait_bist();
  endtask

  task automatic wait_bist();
    reg [31:0] status;
    integer    waited;
    waited = 0;
    while (dut.u_crossing_monitor.status_core[1] !== 1'b1 && waited < 64) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    while (dut.u_crossing_monitor.status_core[1] === 1'b1 && waited < BIST_LIMIT + 100) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    read_register(STATUS, status);
    if (status[3] !== 1'b1 || status[4] !== 1'b0)
      error($sformatf("STATUS %h after BIST: not done or failed", status));
    read_register(BIST_CYCLES, status);
    if (status < 20480 || status > BIST_LIMIT)
      error($sformatf("BIST_CYCLES %0d outside 20480 to %0d", status, BIST_LIMIT));
    model_bist_cycles = status[15:0];
    model_bist_done = 1'b1;
  endtask

  // RESETS
  // Each reset is held for its minimum length with its clock running, and released at a
  // random point of the cycle after that.
  real core_release = 0.0;
  real ahb_release = 0.0;

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(fraction() * core_period);
    rst_core_n = 1'b1;
    core_release = $realtime;
  endtask

  task automatic pulse_ahb_reset();
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #(fraction() * ahb_period);
    hresetn = 1'b1;
    ahb_release = $realtime;
  endtask

  task automatic pulse_resets(input string which);
    if (which == "rst_core_n")
      pulse_core_reset();
    else if (which == "hresetn")
      pulse_ahb_reset();
    else
      fork
        pulse_core_reset();
        pulse_ahb_reset();
      join
  endtask

  task automatic reset_models(input string which);
    if (which != "rst_core_n")
      model_reset_registers();
    if (which != "hresetn") begin
      model_bist_cycles = 16'd0;
      model_bist_done = 1'b0;
    end
  endtask

  // FIRST CYCLE AFTER THE RESETS
  // An access whose address phase is on the first hclk edge after the reset ends, after
  // hresetn when both fell. A core read gets ERROR when the slave sees the core in reset at
  // its address phase, which lasts until three hclk edges after rst_core_n rises: two in
  // the reset synchronizer and one in the slave's copy of it.
  reg busy = 1'b0;

  task automatic first_access(input string name, input string which);
    reg [31:0] data;
    integer    response;
    reg [31:0] wdata;
    reg        core_in_reset;
    longint    late;
    reset_models(which);
    // The ERROR response to a core access that rst_core_n cuts off starts at the second hclk
    // edge after the fall, so at 1 GHz it can still hold the bus when a reset of minimum
    // length ends. The access is then made as soon as the bus is free.
    if (busy && which == "rst_core_n") begin
      late = dut.u_crossing_monitor.hclk_edges;
      wait (!busy);
      $display("NOTE %s: the interrupted transfer held the bus for %0d hclk edges after the reset ended", case_name,
               dut.u_crossing_monitor.hclk_edges - late);
    end
    if (busy)
      error("the interrupted transfer still held the bus when the reset ended");
    core_in_reset = dut.u_crossing_monitor.core_reset_in_hclk2 !== 1'b1
                    || dut.u_crossing_monitor.core_release_hclk == dut.u_crossing_monitor.hclk_edges;
    if (name == "cfg") begin
      wdata = draw(8);
      ahb_transfer(1'b1, CTRL, wdata, data, response, 1'b1);
      if (response != 0)
        error($sformatf("write in the first cycle after the reset gave response %0d", response));
      else
        model_write(CTRL, wdata);
    end else begin
      ahb_transfer(1'b0, name == "access" ? COUNTERS : BIST_CYCLES, 32'd0, data, response, 1'b1);
      if (response != (core_in_reset ? 1 : 0))
        error($sformatf("core read in the first cycle after the reset, with the core %s, gave response %0d",
                        core_in_reset ? "in reset" : "out of reset", response));
      // After a start that reached the core, BIST_CYCLES counts the run.
      if (response == 0 && name == "bist_results" && data !== {16'd0, model_bist_cycles})
        error($sformatf("BIST_CYCLES read %h in the first cycle after the reset, expected %h", data, model_bist_cycles));
    end
  endtask

  // CASE
  // One transfer of a crossing, with the reset falling in a chosen cycle of one clock,
  // counted from the edge at which the request rose. Returns 0 when that cycle lies past the
  // end of the transfer's acknowledge, so the window has been covered.
  integer cases = 0;
  integer failed_cases = 0;

  function automatic integer handshake_of(input string name);
    return name == "cfg" ? CFG : ACCESS;
  endfunction

  task automatic run_case(input string name, input string which, input integer clock, input integer cycle,
                          output integer in_window);
    integer    handshake;
    integer    transfer;
    integer    response;
    integer    placed_before;
    integer    monitor_failures;
    integer    starts_before;
    reg [31:0] rdata;
    reg [11:0] address;
    reg [31:0] wdata;
    reg        write;
    reg        answered;
    reg        taken_at_fall;
    longint    transfer_end;
    reg        aborted;
    reg [11:0] second_address;
    reg [31:0] second_wdata;
    reg [31:0] expected_read;

    handshake = handshake_of(name);
    case_errors = 0;
    case_checks = "";
    case_name = $sformatf("%s %s %s %0d", name, which, clock == 0 ? "hclk" : "clk_core", cycle);

    // RANDOM START STATE
    if (name == "bist_results" && !model_bist_done)
      run_bist();
    settle(READY_LIMIT + 100);
    traffic = 1'b1;
    repeat (draw(3)) begin
      address = 12'h004 + 4 * draw(4);
      write_register(address, address == CTRL ? draw(8) : address == WALK_BUDGET ? draw(16) : {draw(1 << 16), draw(1 << 16)});
    end
    settle(100);
    repeat (draw(24)) @(posedge hclk);
    monitor_failures = dut.u_crossing_monitor.failures;
    placed_before = dut.u_crossing_monitor.placed;
    starts_before = dut.u_crossing_monitor.bist_starts;
    transfer = dut.u_crossing_monitor.transfers[handshake] + 1;

    // TRANSFER
    if (name == "cfg") begin
      write = 1'b1;
      address = 12'h004 + 4 * draw(4);
      wdata = address == CTRL ? draw(8) : address == WALK_BUDGET ? draw(16) : {draw(1 << 16), draw(1 << 16)};
      second_address = 12'h004 + 4 * draw(4);
      second_wdata = second_address == CTRL ? draw(8) : second_address == WALK_BUDGET ? draw(16)
                     : {draw(1 << 16), draw(1 << 16)};
    end else if (name == "bist_start") begin
      write = 1'b1;
      address = BIST_CTRL;
      wdata = 32'd1;
    end else if (name == "bist_results") begin
      write = 1'b0;
      address = draw(2) ? BIST_CYCLES : BIST_FAIL;
      wdata = 32'd0;
    end else begin
      write = 1'b0;
      address = COUNTERS;
      wdata = 32'd0;
    end
    expected_read = address == BIST_CYCLES ? {16'd0, model_bist_cycles} : 32'd0;
    answered = 1'b0;
    aborted = 1'b0;
    transfer_end = -1;
    in_window = 1;

    busy = 1'b1;
    fork
      begin
        if (name == "cfg") begin
          write_pair(address, wdata, second_address, second_wdata, response);
          if (response == 0) begin
            model_write(address, wdata);
            model_write(second_address, second_wdata);
          end
        end else begin
          ahb_transfer(write, address, wdata, rdata, response);
          transfer_end = end_hclk;
        end
        busy = 1'b0;
      end
      begin
        wait (dut.u_crossing_monitor.transfers[handshake] >= transfer);
        if (clock == 0)
          wait (dut.u_crossing_monitor.hclk_edges - dut.u_crossing_monitor.request_hclk[handshake] == cycle
                || dut.u_crossing_monitor.in_flight[handshake] !== 1'b1);
        else
          wait (dut.u_crossing_monitor.core_edges - dut.u_crossing_monitor.request_core[handshake] == cycle
                || dut.u_crossing_monitor.in_flight[handshake] !== 1'b1);
        // The first clk_core cycle is what is left of it after the request's hclk edge.
        if (clock == 0)
          #(fraction() * ahb_period);
        else if (cycle == 0)
          #(fraction() * (last_core_edge + core_period - $realtime));
        else
          #(fraction() * core_period);
        if (dut.u_crossing_monitor.in_flight[handshake] !== 1'b1
            || dut.u_crossing_monitor.transfers[handshake] != transfer) begin
          in_window = 0;
        end else begin
          dut.u_crossing_monitor.intended_handshake = handshake;
          dut.u_crossing_monitor.intended_transfer = transfer;
          dut.u_crossing_monitor.intended_clock = clock;
          dut.u_crossing_monitor.intended_cycle = cycle;
          answered = hreadyout === 1'b1;
          if (which == "both")
            fork
              pulse_core_reset();
              begin
                pulse_ahb_reset();
                first_access(name, which);
              end
            join
          else begin
            pulse_resets(which);
            first_access(name, which);
          end
        end
      end
    join

    if (!in_window) begin
      $display("WINDOW %s %s %s ends before cycle %0d", name, which, clock == 0 ? "hclk" : "clk_core", cycle);
      if (name == "bist_start")
        wait_bist();
      settle(READY_LIMIT + 100);
      return;
    end

    // OUTCOME OF THE INTERRUPTED TRANSFER
    // An answer that the slave takes at the first hclk edge after rst_core_n falls ends OKAY.
    taken_at_fall = response == 0 && transfer_end == core_fall_hclk + 1;
    if (which == "rst_core_n" && (name != "cfg")) begin
      if (!answered && !taken_at_fall && response != 1)
        error($sformatf("core access interrupted by rst_core_n before its answer ended with response %0d at hclk edge %0d after the fall, not ERROR",
                        response, transfer_end - core_fall_hclk));
      if (answered && response != 0)
        error($sformatf("core access answered before rst_core_n ended with response %0d", response));
    end else if (which != "rst_core_n" && response == 1) begin
      error("a transfer interrupted by hresetn ended with ERROR");
    end else if (which == "rst_core_n" && response != 0) begin
      error($sformatf("configuration write ended with response %0d", response));
    end
    if (which == "rst_core_n" && name == "bist_results" && (answered || taken_at_fall) && response == 0
        && rdata !== expected_read)
      error($sformatf("BIST result read %s gave %h, expected %h", answered ? "before the reset" : "at the reset's first hclk edge",
                      rdata, expected_read));

    // RECOVERY
    if (name == "bist_start" && which == "hresetn" && dut.u_crossing_monitor.bist_starts != starts_before) begin
      $display("NOTE %s: the start reached the core before hresetn, BIST runs", case_name);
      wait_bist();
    end
    settle(READY_LIMIT + 100);
    check_transfers(name, which);
    check_state("after the reset");
    if (dut.u_crossing_monitor.placed == placed_before)
      error("the monitor did not confirm the reset's cycle");
    if (dut.u_crossing_monitor.failures != monitor_failures)
      error("the crossing monitor failed the transfer");
    traffic = 1'b1;

    cases = cases + 1;
    if (case_errors != 0)
      failed_cases = failed_cases + 1;
    $display("CASE %s %s %s %0d %s %s %s", name, which, clock == 0 ? "hclk" : "clk_core", cycle,
             case_errors == 0 ? "PASS" : "FAIL",
             dut.u_crossing_monitor.placed != placed_before ? "placed" : "misplaced", case_errors == 0 ? "-" : case_checks);
  endtask

  // RESETS WHILE BIST RUNS
  // A configuration write, or a reset, at a random cycle of a BIST run.
  task automatic run_bist_case(input string which, input integer point);
    integer    delay;
    reg        placed;
    integer    placed_before;
    integer    monitor_failures;
    reg [11:0] address;
    reg [31:0] wdata;

    case_errors = 0;
    case_checks = "";
    case_name = $sformatf("bist_running %s %0d", which, point);
    settle(READY_LIMIT + 100);
    traffic = 1'b1;
    monitor_failures = dut.u_crossing_monitor.failures;
    placed_before = dut.u_crossing_monitor.placed;
    write_register(BIST_CTRL, 32'd1);
    delay = point == 0 ? 1 + draw(16) : point == 1 ? 100 + draw(20000) : 20300 + draw(150);
    wait (dut.u_crossing_monitor.status_core[1] === 1'b1);
    repeat (delay) @(posedge clk_core);
    #(fraction() * core_period);
    placed = dut.u_crossing_monitor.status_core[1] === 1'b1;
    if (!placed)
      error("BIST had ended before the intended cycle");

    if (which == "write") begin
      address = 12'h004 + 4 * draw(4);
      wdata = address == CTRL ? draw(8) : address == WALK_BUDGET ? draw(16) : {draw(1 << 16), draw(1 << 16)};
      write_register(address, wdata);
      wait_bist();
    end else begin
      dut.u_crossing_monitor.intended_handshake = -1;
      pulse_resets(which);
      reset_models(which);
      if (which == "hresetn")
        wait_bist();
      else if (dut.u_crossing_monitor.status_core[1] !== 1'b0)
        error("BIST still busy after rst_core_n");
    end
    settle(READY_LIMIT + BIST_LIMIT);
    check_state("after BIST");
    if (dut.u_crossing_monitor.failures != monitor_failures)
      error("the crossing monitor failed a transfer");
    traffic = 1'b1;

    cases = cases + 1;
    if (case_errors != 0)
      failed_cases = failed_cases + 1;
    $display("CASE bist_running %s clk_core %0d %s %s %s", which, delay, case_errors == 0 ? "PASS" : "FAIL",
             placed ? "placed" : "misplaced", case_errors == 0 ? "-" : case_checks);
  endtask

  // MAIN
  initial begin
    string  text;
    integer seed;
    integer in_window;
    integer clock;
    integer cycle;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if ($value$plusargs("hclk_period_ns=%s", text))
      ahb_period = text.atoreal();
    if (core_period <= 0.0 || ahb_period <= 0.0)
      $fatal(1, "+period_ns and +hclk_period_ns must give both clock periods");
    if (!$value$plusargs("crossing=%s", crossing) || !$value$plusargs("reset=%s", reset_kind))
      $fatal(1, "+crossing= and +reset= name the cases");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = state ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    traffic_state = traffic_state ^ (longint'(seed) * 64'h94D049BB133111EB);
    repeat (4) void'(draw(1));
    hclk_phase = ahb_period * real'(draw(1000)) / 1000.0;
    $display("CROSSING_TB %s %s seed %0d clk_core %0.3f ns hclk %0.3f ns phase %0.3f ns", crossing, reset_kind, seed,
             core_period, ahb_period, hclk_phase);

    fork
      forever #(core_period / 2.0) clk_core = !clk_core;
      begin
        #(hclk_phase);
        forever #(ahb_period / 2.0) hclk = !hclk;
      end
    join_none

    // Both resets from a random start, then the first configuration.
    #(ahb_period * 8);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    settle(READY_LIMIT + 100);
    ready_checks = 1'b1;
    write_register(CTRL, 32'h7);
    settle(100);

    if (crossing == "bist_running") begin
      for (cycle = 0; cycle < 3; cycle = cycle + 1) begin
        run_bist_case("write", cycle);
        run_bist_case("rst_core_n", cycle);
        run_bist_case("hresetn", cycle);
        run_bist_case("both", cycle);
      end
    end else begin
      for (clock = 0; clock < 2; clock = clock + 1) begin
        in_window = 1;
        for (cycle = 0; in_window && cycle < 64; cycle = cycle + 1)
          run_case(crossing, reset_kind, clock, cycle, in_window);
      end
    end

    $display("MONITOR placed %0d misplaced %0d failures %0d", dut.u_crossing_monitor.placed,
             dut.u_crossing_monitor.misplaced, dut.u_crossing_monitor.failures);
    $display("SUMMARY %s %s cases %0d failed %0d errors %0d", crossing, reset_kind, cases, failed_cases, errors);
    $display(errors == 0 && cases > 0 ? "CROSSING PASS" : "CROSSING FAIL");
    $finish;
  end

endmodule
