`timescale 1ns/1ps
module tpf_crossing_monitor (
  input         hclk,
  input         clk_core,
  input         rst_core_n,
  input         hresetn,

  // CONFIGURATION TRANSFER
  input         cfg_req,
  input         cfg_req_sync1,
  input         cfg_req_sync2,
  input         cfg_ack,
  input         cfg_ack_sync1,
  input         cfg_ack_sync2,
  input         cfg_dirty,
  input         cfg_valid,
  input  [70:0] cfg_data,
  input  [70:0] cfg_copy,
  input  [70:0] cfg_registers,

  // CORE ACCESS
  input         access_req,
  input         access_req_sync1,
  input         access_req_sync2,
  input         access_taken,
  input         access_ack,
  input         access_ack_sync1,
  input         access_ack_sync2,
  input         bist_start,

  // STATUS
  input  [3:0]  status_core,
  input  [3:0]  status_sync1,
  input  [3:0]  status_sync2,

  // RESET SYNCHRONIZERS
  input         core_reset_sync1,
  input         core_reset_sync2,
  input         core_reset,
  input         ahb_reset_sync1,
  input         ahb_reset_sync2,
  input         core_reset_in_hclk1,
  input         core_reset_in_hclk2,
  input         ahb_reset_in_core1,
  input         ahb_reset_in_core2,
  input         early
);

  localparam CFG = 0;
  localparam ACCESS = 1;

  // EDGE COUNTS
  // Every count is taken at the port's clock edge, before any register of that edge has
  // changed, so an event seen at a register is dated by the edge that made it.
  longint hclk_edges = 0;
  longint core_edges = 0;

  always @(posedge hclk)
    hclk_edges = hclk_edges + 1;
  always @(posedge clk_core)
    core_edges = core_edges + 1;

  // HANDSHAKE STATE
  wire [1:0] in_flight = {
    access_req | access_req_sync1 | access_req_sync2 | access_taken | access_ack | access_ack_sync1 | access_ack_sync2,
    cfg_req | cfg_req_sync1 | cfg_req_sync2 | cfg_ack | cfg_ack_sync1 | cfg_ack_sync2
  };

  integer transfers [0:1];
  longint request_hclk [0:1];
  longint request_core [0:1];
  integer failures = 0;
  integer bist_starts = 0;
  integer bist_start_transfer = -1;
  integer applied_since_release = 0;   // configuration transfers applied since the last reset ended
  longint last_release_core = 0;
  reg [70:0] request_data;
  reg [70:0] applied_data;
  reg [70:0] first_applied;            // data of the first transfer applied after the last reset ended

  initial begin
    transfers[CFG] = 0;
    transfers[ACCESS] = 0;
    request_hclk[CFG] = 0;
    request_hclk[ACCESS] = 0;
    request_core[CFG] = 0;
    request_core[ACCESS] = 0;
  end

  function string name_of(input integer handshake);
    return handshake == CFG ? "cfg" : "access";
  endfunction

  task automatic note_request(input integer handshake);
    transfers[handshake] = transfers[handshake] + 1;
    request_hclk[handshake] = hclk_edges;
    request_core[handshake] = core_edges;
    $display("CROSSING %s request %0d hclk %0d core %0d at %0.3f ns", name_of(handshake), transfers[handshake],
             hclk_edges, core_edges, $realtime);
  endtask

  function automatic longint hclk_offset(input integer handshake);
    return hclk_edges - request_hclk[handshake];
  endfunction

  function automatic longint core_offset(input integer handshake);
    return core_edges - request_core[handshake];
  endfunction

  task automatic note(input integer handshake, input string what);
    $display("CROSSING %s %s %0d hclk %0d core %0d", name_of(handshake), what, transfers[handshake],
             hclk_offset(handshake), core_offset(handshake));
  endtask

  // CONFIGURATION TRANSFER
  always @(posedge cfg_req)
    if (hresetn === 1'b1)
      note_request(CFG);
  always @(posedge cfg_req_sync2)
    note(CFG, "take");
  always @(negedge cfg_req)
    note(CFG, "release");
  always @(posedge cfg_ack_sync2)
    note(CFG, "acknowledged");
  always @(negedge in_flight[CFG])
    note(CFG, "ended");

  // The data that a request carries is read half an hclk cycle after it rises, because the
  // data register sits behind a clock gate and loads a delta later than the request.
  always @(posedge cfg_req) begin
    @(negedge hclk);
    request_data = cfg_data;
  end

  // The core applies a transfer at the edge at which its acknowledge rises. The copy is read
  // half a cycle later and must hold exactly the data of the request, since a write made
  // while a transfer is in flight belongs to the next one.
  always @(posedge cfg_ack) begin
    note(CFG, "apply");
    @(negedge clk_core);
    applied_data = cfg_copy;
    if (applied_since_release == 0)
      first_applied = applied_data;
    applied_since_release = applied_since_release + 1;
    $display("CROSSING cfg applied %0d data %h", transfers[CFG], applied_data);
    if (applied_data !== request_data) begin
      failures = failures + 1;
      $display("CROSSING FAIL cfg transfer %0d applied %h, its request carried %h: a write made while the transfer was in flight was sent with it",
               transfers[CFG], applied_data, request_data);
    end
  end

  // CORE ACCESS
  always @(posedge access_req)
    if (hresetn === 1'b1)
      note_request(ACCESS);
  always @(posedge access_req_sync2)
    note(ACCESS, "take");
  always @(posedge access_ack)
    note(ACCESS, "answer");
  always @(negedge access_req)
    note(ACCESS, "release");
  always @(posedge access_ack_sync2)
    note(ACCESS, "acknowledged");
  always @(negedge in_flight[ACCESS])
    note(ACCESS, "ended");

  always @(posedge bist_start) begin
    bist_starts = bist_starts + 1;
    bist_start_transfer = transfers[ACCESS];
    note(ACCESS, "bist_start");
  end

  // STATUS AND RESETS
  always @(status_core)
    $display("CROSSING status core %b core %0d", status_core, core_edges);
  always @(status_sync2)
    $display("CROSSING status hclk %b hclk %0d", status_sync2, hclk_edges);
  always @(core_reset_in_hclk2)
    $display("CROSSING core reset in hclk %b hclk %0d", core_reset_in_hclk2, hclk_edges);
  always @(ahb_reset_in_core2)
    $display("CROSSING ahb reset in core %b core %0d", ahb_reset_in_core2, core_edges);
  always @(core_reset)
    $display("CROSSING core reset %b core %0d", core_reset, core_edges);

  always @(rst_core_n)
    $display("CROSSING port rst_core_n %b hclk %0d core %0d at %0.3f ns", rst_core_n, hclk_edges, core_edges, $realtime);
  always @(hresetn)
    $display("CROSSING port hresetn %b hclk %0d core %0d at %0.3f ns", hresetn, hclk_edges, core_edges, $realtime);
  always @(ahb_reset_sync2)
    $display("CROSSING ahb reset %b hclk %0d", ahb_reset_sync2, hclk_edges);

  // The hclk edges at which each reset last ended inside the AHB-Lite slave
  longint ahb_release_hclk = 0;
  longint core_release_hclk = 0;

  always @(posedge ahb_reset_sync2)
    ahb_release_hclk = hclk_edges;
  always @(posedge core_reset_in_hclk2)
    core_release_hclk = hclk_edges;
  always @(early)
    $display("CROSSING early %b hclk %0d", early, hclk_edges);

  always @(posedge rst_core_n or posedge hresetn) begin
    applied_since_release = 0;
    last_release_core = core_edges;
  end

  // RESET PLACEMENT
  // The stimulus names the crossing, the transfer, the clock and the cycle in which it means
  // a reset to fall. The monitor judges that from its own state at the falling edge.
  integer intended_handshake = -1;
  integer intended_transfer = 0;
  integer intended_clock = 0;                // 0 hclk, 1 clk_core
  longint intended_cycle = 0;
  integer placed = 0;
  integer misplaced = 0;
  integer placed_last = 0;

  task automatic judge_placement(input string reset);
    longint offset;
    if (intended_handshake < 0)
      return;
    offset = intended_clock == 0 ? hclk_offset(intended_handshake) : core_offset(intended_handshake);
    if (in_flight[intended_handshake] === 1'b1 && transfers[intended_handshake] == intended_transfer
        && offset == intended_cycle) begin
      placed = placed + 1;
      placed_last = 1;
      $display("CROSSING PLACED %s fell in %s transfer %0d, %s cycle %0d, at %0.3f ns", reset, name_of(intended_handshake),
               intended_transfer, intended_clock == 0 ? "hclk" : "clk_core", offset, $realtime);
    end else begin
      misplaced = misplaced + 1;
      placed_last = 0;
      $display("CROSSING MISPLACED %s meant for %s transfer %0d %s cycle %0d, fell with transfer %0d in flight %b at cycle %0d",
               reset, name_of(intended_handshake), intended_transfer, intended_clock == 0 ? "hclk" : "clk_core",
               intended_cycle, transfers[intended_handshake], in_flight[intended_handshake], offset);
    end
    intended_handshake = -1;
  endtask

  always @(negedge rst_core_n)
    judge_placement("rst_core_n");
  always @(negedge hresetn)
    judge_placement("hresetn");

endmodule
