`timescale 1ns/1ps

// MARCH SEQUENCE
// Every BIST engine must run March C- at one operation a cycle: w0 up; r0, w1 up; r1, w0
// up; r0, w1 down; r1, w0 down; r0 up. The first operation comes within four cycles of the
// start, and done rises within eight cycles of the last one, never before it. Words are
// all zeros or all ones, and only written data is compared.
module tpf_march_check #(
  parameter ADDR_BITS = 8,
  parameter DATA_BITS = 34
) (
  input                 clk,
  input                 rst_n,
  input                 start,
  input                 done,
  input                 mem_ce,
  input                 mem_we,
  input [ADDR_BITS-1:0] mem_addr,
  input [DATA_BITS-1:0] mem_wdata
);

  localparam int WORDS = 1 << ADDR_BITS;
  localparam int OPERATIONS = 10 * WORDS;

  bit     reset_seen = 1'b0;           // nothing is judged before reset has acted
  bit     marching = 1'b0;
  bit     ended = 1'b0;
  int     waited = 0;
  int     index = 0;
  int     marches = 0;
  int     failures = 0;
  string  path;

  initial
    path = $sformatf("%m");

  // operation n of the march: write enable, address and the value written or read
  function automatic void expected(int n, output bit write, output int address, output bit value);
    int element_start[6] = '{0, WORDS, 3 * WORDS, 5 * WORDS, 7 * WORDS, 9 * WORDS};
    int element = 5;
    int offset;
    for (int e = 5; e >= 0; e--)
      if (n < element_start[e])
        element = e - 1;
    offset = n - element_start[element];
    case (element)
      0: begin write = 1'b1; address = offset; value = 1'b0; end
      5: begin write = 1'b0; address = offset; value = 1'b0; end
      default: begin
        write = offset[0];
        address = (element >= 3) ? WORDS - 1 - offset / 2 : offset / 2;
        value = (element == 1 || element == 3) ? offset[0] : !offset[0];
      end
    endcase
  endfunction

  function automatic void report(string text);
    failures++;
    if (failures <= 3)
      $display("FAIL march %s: %s", path, text);
  endfunction

  always @(posedge clk) begin
    bit write;
    int address;
    bit value;
    if (!rst_n) begin
      reset_seen = 1'b1;
      marching = 1'b0;
      ended = 1'b0;
    end else if (!reset_seen) begin
    end else if (start) begin
      marching = 1'b1;
      ended = 1'b0;
      waited = 0;
      index = 0;
      marches++;
    end else if (marching && index < OPERATIONS) begin
      if (done)
        report($sformatf("done after %0d of %0d operations", index, OPERATIONS));
      if (!mem_ce && index == 0 && waited < 4) begin
        waited++;
      end else begin
        expected(index, write, address, value);
        if (!mem_ce || mem_we != write || int'(mem_addr) != address || (write && mem_wdata != {DATA_BITS{value}}))
          report($sformatf("operation %0d: ce %0d we %0d address %0d data %0d, expected we %0d address %0d data %0d",
                           index, mem_ce, mem_we, mem_addr, mem_wdata[0], write, address, value));
        index++;
        waited = 0;
      end
    end else if (marching) begin
      waited++;
      if (done) begin
        marching = 1'b0;
        ended = 1'b1;
      end else if (waited > 8) begin
        report($sformatf("no done %0d cycles after the last operation", waited));
        marching = 1'b0;
      end
    end
  end

  final begin
    if (marching)
      report($sformatf("march unfinished after %0d operations", index));
    $display("CHECK march %m: %0d marches, %0d failures", marches, failures);
  end

endmodule

// SLICE BIST DONE
// The slice link's done flag is low from reset until a start, then rises once and stays
// high until the next start or reset.
module tpf_slice_done_check (
  input clk,
  input rst_n,
  input bist_start,
  input bist_done
);

  bit reset_seen = 1'b0;
  bit started = 1'b0;
  bit held = 1'b0;
  bit start_q = 1'b0;
  int failures = 0;
  int rises = 0;
  string path;

  initial
    path = $sformatf("%m");

  function automatic void report(string text);
    failures++;
    if (failures <= 3)
      $display("FAIL slice BIST done %s: %s", path, text);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      started = 1'b0;
      held = 1'b0;
    end else if (reset_seen) begin
      if (start_q) begin
        started = 1'b1;
        held = 1'b0;
      end
      if (bist_done && !started)
        report("done high with no start since reset");
      if (held && !bist_done && !start_q)
        report("done fell with no start");
      if (bist_done && !held)
        rises++;
      held = bist_done;
    end
    start_q = rst_n && bist_start;
  end

  final
    $display("CHECK slice BIST done %m: %0d rises, %0d failures", rises, failures);

endmodule

// COARSE LOOKUPS AFTER RESET
// A coarse lookup starts only for a trigger candidate taken since the core reset. With
// +preset_coarse_queue the queue is given one lookup while the reset is held, as if the
// reset had arrived while a lookup waited for the banks, which the bench cannot time.
module tpf_coarse_check (
  input       clk,
  input       rst_n,
  input       coarse_valid,
  input       b_valid_q,
  input [1:0] b_kind_q
);

  bit  reset_seen = 1'b0;
  int  requested = 0;
  int  started = 0;
  int  reset_edges = 0;
  int  total = 0;
  int  failures = 0;
  bit  preset;

  initial
    preset = $test$plusargs("preset_coarse_queue");

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      requested = 0;
      started = 0;
      reset_edges++;
    end else if (reset_seen) begin
      reset_edges = 0;
      if (b_valid_q && b_kind_q == 2'd0) begin
        started++;
        total++;
        if (started > requested) begin
          failures++;
          if (failures <= 3)
            $display("FAIL coarse lookups %m: lookup %0d started with %0d requested since reset", started, requested);
        end
      end
      if (coarse_valid)
        requested++;
    end
  end

  always @(negedge clk)
    if (preset && reset_edges == 4)
      tpf_index.u_coarse_queue.valid_q = 2'b01;

  final
    $display("CHECK coarse lookups %m: %0d lookups, %0d failures", total, failures);

endmodule

// TRAINING COUNTER CARRY
// Bit 29 of the trained counter takes 2^29 observations to reach, so with
// +preset_trained_counter the counter is moved to 32 below 2^29 after the 64th training
// observation and moved back after another 512. In between it must have carried into
// bit 29. The bench reads the counter only after that, and sees its own count.
module tpf_counter_check (
  input clk_core,
  input rst_n
);

  localparam bit [31:0] CARRY = 32'h2000_0000;

  bit        preset;
  bit [31:0] offset = '0;
  int        stage = 0;
  int        failures = 0;

  initial
    preset = $test$plusargs("preset_trained_counter");

  always @(negedge clk_core) begin
    if (preset && rst_n) begin
      if (stage == 0 && tpf_core_regs.count_trained_q >= 32'd64) begin
        offset = CARRY - 32'd32 - tpf_core_regs.count_trained_q;
        tpf_core_regs.count_trained_q = tpf_core_regs.count_trained_q + offset;
        stage = 1;
      end else if (stage == 1 && tpf_core_regs.count_trained_q >= CARRY + 32'd480) begin
        tpf_core_regs.count_trained_q = tpf_core_regs.count_trained_q - offset;
        stage = 2;
      end else if (stage == 1 && tpf_core_regs.count_trained_q < CARRY - 32'd32) begin
        failures++;
        $display("FAIL trained counter %m: %h after the preset to %h, no carry into bit 29",
                 tpf_core_regs.count_trained_q, CARRY - 32'd32);
        stage = 2;
      end
    end
  end

  final begin
    if (preset && stage != 2) begin
      failures++;
      $display("FAIL trained counter %m: the preset never ended (stage %0d)", stage);
    end
    $display("CHECK trained counter %m: %0s, %0d failures", preset ? "preset" : "not preset", failures);
  end

endmodule

// CLOCK GATES IN TRAFFIC
// With +check_gates_in_traffic, judged from the first cycle obs_ready is high until the end
// of the run, in cycles with both resets high, test_mode low and BIST idle:
// - a BIST engine's registers change only in reset and in BIST, so the slices' and the
//   ring's engine gates and the BIST controller's gate stay shut;
// - a walker's registers change while it walks, while a trigger waits for a walker, and in
//   one cycle after each walk while its depth returns to 1, so each walker's gate is open in
//   no more cycles than those together.
module tpf_gate_check #(
  parameter WALKERS = 12
) (
  input clk_core,
  input rst_core_n,
  input hresetn,
  input test_mode,
  input obs_ready
);

  bit     asked;
  bit     traffic = 1'b0;
  longint cycles = 0;
  longint bist_open[6];
  longint walker_open[WALKERS];
  longint walker_busy[WALKERS];
  longint walker_starts[WALKERS];
  longint waiting = 0;
  longint widest = 0;
  int     failures = 0;
  wire [5:0] bist_gates = {tpf_top.u_bist.u_control_gate.enable, tpf_top.u_bist.u_engine_gate.enable,
                           tpf_top.u_slice3.u_bist.u_engine_gate.enable, tpf_top.u_slice2.u_bist.u_engine_gate.enable,
                           tpf_top.u_slice1.u_bist.u_engine_gate.enable, tpf_top.u_slice0.u_bist.u_engine_gate.enable};
  wire [WALKERS-1:0] walker_gates;
  string  bist_names[6] = '{"u_slice0.u_bist", "u_slice1.u_bist", "u_slice2.u_bist", "u_slice3.u_bist",
                            "u_bist engines", "u_bist control"};

  genvar w;
  generate
    for (w = 0; w < WALKERS; w++) begin : g_walker
      assign walker_gates[w] = tpf_top.u_history.gen_walker_gate[w].u_walker_gate.enable;
    end
  endgenerate

  initial begin
    asked = $test$plusargs("check_gates_in_traffic");
    for (int i = 0; i < WALKERS; i++) begin
      walker_open[i] = 0;
      walker_busy[i] = 0;
      walker_starts[i] = 0;
      if (i < 6)
        bist_open[i] = 0;
    end
  end

  // The gate cell takes its enable at the rising edge, so the sample there is the edge it passes.
  always @(posedge clk_core) begin
    if (obs_ready)
      traffic = 1'b1;
    if (asked && traffic && rst_core_n && hresetn && !test_mode && !tpf_top.u_bist.busy && !tpf_top.u_bist.quiesce) begin
      cycles++;
      for (int i = 0; i < 6; i++)
        if (bist_gates[i])
          bist_open[i]++;
      if (tpf_top.u_history.trigger_any)
        waiting++;
      for (int i = 0; i < WALKERS; i++) begin
        if (walker_gates[i])
          walker_open[i]++;
        if (tpf_top.u_history.walker_busy[i])
          walker_busy[i]++;
        if (tpf_top.u_history.walker_start[i])
          walker_starts[i]++;
      end
    end
  end

  final begin
    if (!asked)
      $display("CHECK gates in traffic %m: not asked");
    else begin
      for (int i = 0; i < 6; i++)
        if (bist_open[i] != 0) begin
          failures++;
          $display("FAIL gates in traffic: %s open in %0d of %0d cycles without reset or BIST", bist_names[i],
                   bist_open[i], cycles);
        end
      for (int i = 0; i < WALKERS; i++) begin
        if (walker_open[i] > walker_busy[i] + waiting + walker_starts[i]) begin
          failures++;
          $display("FAIL gates in traffic: walker %0d open in %0d cycles, busy %0d, a trigger waiting %0d, %0d walks",
                   i, walker_open[i], walker_busy[i], waiting, walker_starts[i]);
        end
        if (walker_open[i] > widest)
          widest = walker_open[i];
      end
      if (cycles == 0) begin
        failures++;
        $display("FAIL gates in traffic: no cycle of traffic was judged");
      end
      $display("CHECK gates in traffic %m: %0d cycles, walkers open up to %0d, %0d failures", cycles, widest, failures);
    end
  end

endmodule

// CLOSE UPDATE WAY
// A close update writes the way that holds the page's tag, else an invalid way (way 0
// first), else the way whose recently used bit is 0. The way is judged against the two
// words read in cycle A, where the rule gives one way. Both resets and test mode are
// judged alike, since in test mode the words come from the collars' capture registers.
module tpf_close_way_check (
  input        clk,
  input        rst_n,
  input        b_valid_q,
  input [1:0]  b_kind_q,
  input [17:0] b_tag_q,
  input [33:0] read_word0,
  input [33:0] read_word1,
  input        write_valid,
  input        write_way
);

  bit reset_seen = 1'b0;
  bit pending = 1'b0;
  bit expected = 1'b0;
  int judged = 0;
  int failures = 0;

  function automatic int rule(bit [33:0] word0, bit [33:0] word1, bit [17:0] tag);
    bit hit0 = word0[33] && word0[32:15] == tag;
    bit hit1 = word1[33] && word1[32:15] == tag;
    if (hit0)
      return 0;
    if (hit1)
      return 1;
    if (!word0[33])
      return 0;
    if (!word1[33])
      return 1;
    if (word0[0] != word1[0])
      return word0[0] ? 1 : 0;
    return -1;
  endfunction

  always @(posedge clk) begin
    int way;
    if (!rst_n) begin
      reset_seen = 1'b1;
      pending = 1'b0;
    end else if (reset_seen) begin
      if (pending) begin
        judged++;
        if (!write_valid || write_way != expected) begin
          failures++;
          if (failures <= 3)
            $display("FAIL close way %m: write of way %0d (valid %0d), the words read give way %0d", write_way,
                     write_valid, expected);
        end
      end
      way = rule(read_word0, read_word1, b_tag_q);
      pending = b_valid_q && b_kind_q == 2'd1 && way >= 0;
      expected = (way == 1);
    end
  end

  final
    $display("CHECK close way %m: %0d closes judged, %0d failures", judged, failures);

endmodule

// WALKER BUDGET
// An idle walker loads the sequencer's budget at each edge of its clock, so that a walk
// keeps the budget of the edge at which it starts. After an edge at which the walker was
// idle, its budget register must hold the budget that it saw there.
module tpf_walker_budget_check (
  input       clk,
  input       rst_n,
  input       idle_q,
  input [3:0] budget,
  input [3:0] budget_q
);

  bit       armed = 1'b0;
  bit [3:0] expected;
  int       judged = 0;
  int       failures = 0;

  always @(posedge clk) begin
    if (armed && rst_n) begin
      judged++;
      if (budget_q !== expected) begin
        failures++;
        if (failures <= 3)
          $display("FAIL walker budget %m: budget %0d, the sequencer gave %0d at the edge before", budget_q,
                   expected);
      end
    end
    armed = idle_q === 1'b1;
    expected = budget;
  end

  final
    $display("CHECK walker budget %m: %0d edges judged, %0d failures", judged, failures);

endmodule

// BINDINGS
bind tpf_bist_engine tpf_march_check #(
  .ADDR_BITS (ADDR_BITS),
  .DATA_BITS (DATA_BITS)
) u_march_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .start     (start),
  .done      (done),
  .mem_ce    (mem_ce),
  .mem_we    (mem_we),
  .mem_addr  (mem_addr),
  .mem_wdata (mem_wdata)
);

bind tpf_bist_slice tpf_slice_done_check u_done_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .bist_start (bist_start),
  .bist_done  (bist_done)
);

bind tpf_index tpf_coarse_check u_coarse_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .coarse_valid (coarse_valid),
  .b_valid_q    (b_valid_q),
  .b_kind_q     (b_kind_q)
);

bind tpf_core_regs tpf_counter_check u_counter_check (
  .clk_core (clk_core),
  .rst_n    (rst_n)
);

bind tpf_top tpf_gate_check #(
  .WALKERS (REPLAY_STREAMS)
) u_gate_check (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .hresetn    (hresetn),
  .test_mode  (test_mode),
  .obs_ready  (obs_ready)
);

bind tpf_slice tpf_close_way_check u_close_way_check (
  .clk         (clk_core),
  .rst_n       (rst_n),
  .b_valid_q   (u_index.b_valid_q),
  .b_kind_q    (u_index.b_kind_q),
  .b_tag_q     (u_index.b_tag_q),
  .read_word0  (u_index.read_word0),
  .read_word1  (u_index.read_word1),
  .write_valid (u_close.write_valid),
  .write_way   (u_close.write_way)
);

bind tpf_walker tpf_walker_budget_check u_budget_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .idle_q   (idle_q),
  .budget   (budget),
  .budget_q (budget_q)
);
