// History sequencer: ring positions, ring writes and the walkers that read the ring.
module tpf_history #(
  parameter REPLAY_STREAMS = 12
) (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          scan_en,
  input          quiesce,
  input          reinit,
  input  [3:0]   cfg_walk_budget,
  output         ring_init_done,

  // PAGE OPEN AND POSITION, SLICE s AT [s]
  input  [3:0]   open_valid,
  output [3:0]   open_ready,
  input  [15:0]  open_entry,
  output [3:0]   pos_valid,
  input  [3:0]   pos_ready,
  output [15:0]  pos_entry,
  output [63:0]  pos_position,
  output [15:0]  pos_count,

  // PAGE CLOSE
  input  [3:0]   close_valid,
  output [3:0]   close_ready,
  input  [135:0] close_page,
  input  [63:0]  close_position,
  input  [15:0]  close_count,
  input  [3:0]   close_forced,
  output [3:0]   close_forced_ready,

  // TRIGGER
  input  [3:0]   trig_valid,
  output [3:0]   trig_ready,
  input  [135:0] trig_page,
  input  [47:0]  trig_position,

  // FINE LOOKUP
  output [3:0]   fine_valid,
  input  [3:0]   fine_ready,
  output [135:0] fine_page,
  output [31:0]  fine_set,
  output [71:0]  fine_tag,
  output [7:0]   fine_depth,

  // EVENTS
  output [2:0]   ev_opened,
  output         ev_trigger,
  output         ev_trigger_drop,
  output [2:0]   ev_fine,

  // RING BIST PORTS
  input          ring_bist_sel,
  input          even_bist_ce,
  input          even_bist_we,
  input  [10:0]  even_bist_addr,
  input  [38:0]  even_bist_wdata,
  output [38:0]  even_bist_rdata,
  input          odd_bist_ce,
  input          odd_bist_we,
  input  [10:0]  odd_bist_addr,
  input  [38:0]  odd_bist_wdata,
  output [38:0]  odd_bist_rdata
);

  localparam WALKERS = REPLAY_STREAMS;

  genvar s;
  genvar w;
  integer i;

  // RING ZERO SWEEP
  reg        sweep_active;
  reg [10:0] sweep_addr;

  always @(posedge clk) begin
    if (!rst_n || reinit) begin
      sweep_active <= 1'b1;
      sweep_addr <= 11'd0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 11'd1;
      if (&sweep_addr)
        sweep_active <= 1'b0;
    end
  end

  assign ring_init_done = !sweep_active;

  // RESERVATION COUNT
  // Opens are registered first, then given positions in slice order, so the position
  // reaches the slice two cycles after its open.
  reg [15:0] count;
  reg        lap_done;                // the count has reached 8,192 at least once
  reg [3:0]  open_q;
  reg [2:0]  opens;                   // number of opens in open_q
  reg [15:0] open_entry_q;
  reg [3:0]  pos_valid_q;
  reg [15:0] pos_entry_q;
  reg [63:0] pos_position_q;

  wire [1:0]  opens_before2 = {1'b0, open_q[0]} + {1'b0, open_q[1]};
  wire [1:0]  opens_before3 = opens_before2 + {1'b0, open_q[2]};
  wire [15:0] position1 = count + {15'd0, open_q[0]};
  wire [15:0] position2 = count + {14'd0, opens_before2};
  wire [15:0] position3 = count + {14'd0, opens_before3};
  wire [15:0] count_next = count + {13'd0, opens};

  always @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 4'd0;
      opens <= 3'd0;
      pos_valid_q <= 4'd0;
    end else begin
      open_q <= open_valid;
      opens <= {2'd0, open_valid[0]} + {2'd0, open_valid[1]} + {2'd0, open_valid[2]} + {2'd0, open_valid[3]};
      pos_valid_q <= open_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || reinit) begin
      count <= 16'd4096;
      lap_done <= 1'b0;
    end else begin
      count <= count_next;
      if (count[15:13] != 3'd0)
        lap_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    open_entry_q <= open_entry;
    pos_entry_q <= open_entry_q;
    pos_position_q <= {position3, position2, position1, count};
  end

  assign open_ready = 4'b1111;
  assign pos_valid = pos_valid_q;
  assign pos_entry = pos_entry_q;
  assign pos_position = pos_position_q;
  assign pos_count = count;

  // CLOSE LANES
  // Each slice's closes arrive on one link. Evictions' closes go into a two-entry buffer,
  // and a forced close into a register of its own, so that an eviction never waits behind
  // a forced close. The slice decides a forced close only while that register is empty
  // (close_forced_ready).
  wire [3:0]   evict_valid;
  wire [3:0]   evict_pop;
  wire [135:0] evict_page;
  wire [63:0]  evict_position;
  wire [15:0]  evict_count;
  wire [3:0]   evict_skip;
  wire [3:0]   forced_valid;
  wire [135:0] forced_page;
  wire [63:0]  forced_position;
  wire [15:0]  forced_count;
  wire [3:0]   forced_skip;
  wire [3:0]   forced_pop;

  // A close 4,096 or more behind the count is dropped without a write. The rule is
  // applied with the count of the cycle in which the close arrives, which keeps the
  // subtraction off the bank port.
  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_close
      wire [15:0] behind = count - close_position[16*s +: 16];
      wire        skip = behind >= 16'd4096;
      wire        take_forced = close_valid[s] && close_ready[s] && close_forced[s];

      // The ring reads an empty buffer's data nowhere, so its head is gated too.
      tpf_link_buffer #(
        .WIDTH     (55),
        .HEAD_GATE (1)
      ) u_close_buffer (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .flush     (quiesce),
        .in_valid  (close_valid[s] && !close_forced[s]),
        .in_ready  (close_ready[s]),
        .in_data   ({skip, close_page[34*s +: 34], close_position[16*s +: 16], close_count[4*s +: 4]}),
        .out_valid (evict_valid[s]),
        .out_ready (evict_pop[s]),
        .out_data  ({evict_skip[s], evict_page[34*s +: 34], evict_position[16*s +: 16], evict_count[4*s +: 4]})
      );

      reg        forced_valid_q;
      reg        forced_skip_q;
      reg [53:0] forced_data_q;

      always @(posedge clk) begin
        if (!rst_n || quiesce)
          forced_valid_q <= 1'b0;
        else if (take_forced)
          forced_valid_q <= 1'b1;
        else if (forced_pop[s])
          forced_valid_q <= 1'b0;
      end

      always @(posedge clk) begin
        if (take_forced) begin
          forced_skip_q <= skip;
          forced_data_q <= {close_page[34*s +: 34], close_position[16*s +: 16], close_count[4*s +: 4]};
        end
      end

      assign forced_valid[s] = forced_valid_q;
      assign forced_skip[s] = forced_skip_q;
      assign {forced_page[34*s +: 34], forced_position[16*s +: 16], forced_count[4*s +: 4]} = forced_data_q;

      // The slice sends a forced close only into an empty register.
      always @(posedge clk) begin
        if (rst_n && !quiesce)
          assert (!(take_forced && forced_valid_q));
      end
    end
  endgenerate

  assign close_forced_ready = ~forced_valid;

  // RING WRITE ARBITRATION
  // In each bank, evictions' closes go first and forced closes take what is left, each
  // round robin by slice. A training observation evicts one page at most, so evictions'
  // closes come one a cycle at most and are written as they arrive.
  wire       writes_open = !quiesce && !sweep_active;
  wire [3:0] evict_want = evict_valid & ~evict_skip & {4{writes_open}};
  wire [3:0] forced_want = forced_valid & ~forced_skip & {4{writes_open}};
  wire [3:0] even_evict_request;
  wire [3:0] odd_evict_request;
  wire [3:0] even_forced_request;
  wire [3:0] odd_forced_request;

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_request
      assign even_evict_request[s] = evict_want[s] && !evict_position[16*s];
      assign odd_evict_request[s] = evict_want[s] && evict_position[16*s];
      assign even_forced_request[s] = forced_want[s] && !forced_position[16*s];
      assign odd_forced_request[s] = forced_want[s] && forced_position[16*s];
    end
  endgenerate

  reg  [1:0] even_evict_last;
  reg  [1:0] odd_evict_last;
  reg  [1:0] even_forced_last;
  reg  [1:0] odd_forced_last;
  wire       even_evict_any;
  wire       odd_evict_any;
  wire       even_forced_any;
  wire       odd_forced_any;
  wire [1:0] even_evict_pick;
  wire [1:0] odd_evict_pick;
  wire [1:0] even_forced_pick;
  wire [1:0] odd_forced_pick;

  tpf_round_robin u_even_evict_arbiter (
    .request (even_evict_request),
    .last    (even_evict_last),
    .any     (even_evict_any),
    .pick    (even_evict_pick)
  );

  tpf_round_robin u_odd_evict_arbiter (
    .request (odd_evict_request),
    .last    (odd_evict_last),
    .any     (odd_evict_any),
    .pick    (odd_evict_pick)
  );

  tpf_round_robin u_even_forced_arbiter (
    .request (even_forced_request),
    .last    (even_forced_last),
    .any     (even_forced_any),
    .pick    (even_forced_pick)
  );

  tpf_round_robin u_odd_forced_arbiter (
    .request (odd_forced_request),
    .last    (odd_forced_last),
    .any     (odd_forced_any),
    .pick    (odd_forced_pick)
  );

  wire even_write = even_evict_any || even_forced_any;
  wire odd_write = odd_evict_any || odd_forced_any;
  wire even_forced_write = !even_evict_any && even_forced_any;
  wire odd_forced_write = !odd_evict_any && odd_forced_any;

  always @(posedge clk) begin
    if (!rst_n) begin
      even_evict_last <= 2'd3;
      odd_evict_last <= 2'd3;
      even_forced_last <= 2'd3;
      odd_forced_last <= 2'd3;
    end else begin
      if (even_evict_any)
        even_evict_last <= even_evict_pick;
      if (odd_evict_any)
        odd_evict_last <= odd_evict_pick;
      if (even_forced_write)
        even_forced_last <= even_forced_pick;
      if (odd_forced_write)
        odd_forced_last <= odd_forced_pick;
    end
  end

  wire [3:0] even_evict_grant = even_evict_any ? (4'b0001 << even_evict_pick) : 4'b0000;
  wire [3:0] odd_evict_grant = odd_evict_any ? (4'b0001 << odd_evict_pick) : 4'b0000;
  wire [3:0] even_forced_grant = even_forced_write ? (4'b0001 << even_forced_pick) : 4'b0000;
  wire [3:0] odd_forced_grant = odd_forced_write ? (4'b0001 << odd_forced_pick) : 4'b0000;

  assign evict_pop = evict_valid & (evict_skip | even_evict_grant | odd_evict_grant);
  assign forced_pop = forced_valid & (forced_skip | even_forced_grant | odd_forced_grant);

  reg [10:0] even_write_addr;
  reg [38:0] even_write_data;
  reg [10:0] odd_write_addr;
  reg [38:0] odd_write_data;

  always @* begin
    even_write_addr = 11'd0;
    even_write_data = 39'd0;
    odd_write_addr = 11'd0;
    odd_write_data = 39'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (even_evict_grant[i]) begin
        even_write_addr = even_write_addr | evict_position[16*i+1 +: 11];
        even_write_data = even_write_data | {evict_page[34*i +: 34], evict_position[16*i+12], evict_count[4*i +: 4]};
      end
      if (odd_evict_grant[i]) begin
        odd_write_addr = odd_write_addr | evict_position[16*i+1 +: 11];
        odd_write_data = odd_write_data | {evict_page[34*i +: 34], evict_position[16*i+12], evict_count[4*i +: 4]};
      end
      if (even_forced_grant[i]) begin
        even_write_addr = even_write_addr | forced_position[16*i+1 +: 11];
        even_write_data = even_write_data | {forced_page[34*i +: 34], forced_position[16*i+12], forced_count[4*i +: 4]};
      end
      if (odd_forced_grant[i]) begin
        odd_write_addr = odd_write_addr | forced_position[16*i+1 +: 11];
        odd_write_data = odd_write_data | {forced_page[34*i +: 34], forced_position[16*i+12], forced_count[4*i +: 4]};
      end
    end
  end

  // TRIGGER REGISTERS
  reg [3:0]   trigger_valid_q;
  reg [3:0]   trigger_ready_q;
  reg [135:0] trigger_page_q;
  reg [47:0]  trigger_position_q;
  reg [1:0]   trigger_last;
  wire        trigger_any;
  wire [1:0]  trigger_pick;
  wire        trigger_take;

  tpf_round_robin u_trigger_arbiter (
    .request (trigger_valid_q),
    .last    (trigger_last),
    .any     (trigger_any),
    .pick    (trigger_pick)
  );

  wire [3:0] trigger_load = trig_valid & trigger_ready_q;
  wire [3:0] trigger_taken = trigger_take ? (4'b0001 << trigger_pick) : 4'b0000;
  wire [3:0] trigger_valid_next = trigger_load | (trigger_valid_q & ~trigger_taken);

  always @(posedge clk) begin
    if (!rst_n) begin
      trigger_valid_q <= 4'd0;
      trigger_ready_q <= 4'd0;
      trigger_last <= 2'd3;
    end else if (quiesce) begin
      trigger_valid_q <= 4'd0;
      trigger_ready_q <= 4'b1111;
    end else begin
      trigger_valid_q <= trigger_valid_next;
      trigger_ready_q <= ~trigger_valid_next;
      if (trigger_take)
        trigger_last <= trigger_pick;
    end
  end

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_trigger
      wire trigger_clk;

      tpf_clock_gate u_trigger_gate (
        .clk         (clk),
        .enable      (trigger_load[s]),
        .test_enable (scan_en),
        .gclk        (trigger_clk)
      );

      always @(posedge trigger_clk) begin
        trigger_page_q[34*s +: 34] <= trig_page[34*s +: 34];
        trigger_position_q[12*s +: 12] <= trig_position[12*s +: 12];
      end
    end
  endgenerate

  assign trig_ready = trigger_ready_q;

  // WALK BUDGET
  // A local copy, because the configuration register stands at the far end of the column.
  reg [3:0] walk_budget;

  always @(posedge clk) begin
    walk_budget <= cfg_walk_budget;
  end

  // WALKER STATE
  wire [WALKERS-1:0]    walker_busy;
  wire [WALKERS-1:0]    walker_live;
  wire [WALKERS-1:0]    walker_request;
  wire [16*WALKERS-1:0] walker_position;
  wire [2*WALKERS-1:0]  walker_depth;
  wire [WALKERS-1:0]    walker_start;
  wire [WALKERS-1:0]    walker_grant;
  wire [WALKERS-1:0]    walker_won;
  wire [WALKERS-1:0]    walker_lost;
  wire [WALKERS-1:0]    walker_check_fail;
  wire [15:0]           start_position;
  wire [13:0]           start_behind;
  wire [WALKERS-1:0]    walker_clk;

  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : gen_walker
      tpf_walker u_walker (
        .clk            (walker_clk[w]),
        .rst_n          (rst_n),
        .discard        (quiesce),
        .opens          (opens),
        .budget         (walk_budget),
        .start          (walker_start[w]),
        .start_position (start_position),
        .start_behind   (start_behind),
        .grant          (walker_grant[w]),
        .won            (walker_won[w]),
        .lost           (walker_lost[w]),
        .check_fail     (walker_check_fail[w]),
        .busy           (walker_busy[w]),
        .live           (walker_live[w]),
        .request        (walker_request[w]),
        .position       (walker_position[16*w +: 16]),
        .depth          (walker_depth[2*w +: 2])
      );
    end
  endgenerate

  // TRIGGER ALLOCATION
  // The trigger's 12-bit position becomes P below the count. The walker reads P and P+1
  // in the same cycle, so it is only started when neither bank is written.
  wire [11:0] trigger_p12 = trigger_position_q[12*trigger_pick +: 12];
  wire [33:0] trigger_page_picked = trigger_page_q[34*trigger_pick +: 34];

  // The distance from P to the count is count[11:0] - p12, read as 4,096 when it is 0.
  wire [12:0] lead = {1'b0, count[11:0]} - {1'b0, trigger_p12};
  wire        lead_zero = lead[11:0] == 12'd0;
  wire        p_wraps = lead[12] || lead_zero;
  wire [3:0]  p_high = count[15:12] - {3'd0, p_wraps};
  wire        p_lap = p_high[0];
  wire        next_lap = p_high[0] ^ (&trigger_p12);
  wire        never_written = !lap_done && (p_high == 4'd0);

  wire [WALKERS-1:0] walker_free = ~walker_busy;
  wire [WALKERS-1:0] free_lowest = walker_free & (~walker_free + {{(WALKERS-1){1'b0}}, 1'b1});
  reg  [3:0]         free_index;

  always @* begin
    free_index = 4'd0;
    for (i = 0; i < WALKERS; i = i + 1) begin
      if (free_lowest[i])
        free_index = free_index | i[3:0];
    end
  end

  wire banks_open = !sweep_active && !even_write && !odd_write;
  wire trigger_drop = !(|walker_free) || (walk_budget == 4'd0);
  wire allocate = trigger_any && !quiesce && !trigger_drop && !never_written && banks_open;

  assign trigger_take = trigger_any && !quiesce && (trigger_drop || never_written || banks_open);
  assign walker_start = allocate ? free_lowest : {WALKERS{1'b0}};

  // WALKER CLOCKS
  // An idle walker loads the allocator's start values in every cycle, but they are read
  // only from the cycle it starts. Its clock therefore runs while it is busy, and while a
  // trigger waits and it is the lowest free walker, which covers its start without the
  // allocation decision. Its depth is another matter: the fine lookup flops load it in
  // every cycle and drive it to the slices, so the clock also runs until an idle walker's
  // depth is back at 1. Reset and discard open the gate.
  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : gen_walker_gate
      wire depth_left = walker_depth[2*w +: 2] != 2'd1;

      tpf_clock_gate u_walker_gate (
        .clk         (clk),
        .enable      (walker_busy[w] || depth_left || (trigger_any && free_lowest[w]) || !rst_n || quiesce),
        .test_enable (scan_en),
        .gclk        (walker_clk[w])
      );
    end
  endgenerate

  // The walk goes on from P+2. When P+1 is the count, P+2 lies one beyond it, start_behind
  // comes out as -1 and the walker stops after the check. P+1 is then read anyway, and
  // reads as not current.
  wire [12:0] start_low = {1'b0, trigger_p12} + 13'd2;
  wire [3:0]  count_high_less = count[15:12] - 4'd1;
  wire [3:0]  count_high_more = count[15:12] + 4'd1;
  wire [3:0]  start_high = (p_wraps == start_low[12]) ? count[15:12] :
                           p_wraps                    ? count_high_less :
                           count_high_more;

  assign start_position = {start_high, start_low[11:0]};

  // Distance from start_position to the next count
  assign start_behind = {1'b0, lead_zero, lead[11:0]} + {11'd0, opens} - 14'd2;

  wire [10:0] alloc_even_addr = trigger_p12[0] ? (trigger_p12[11:1] + 11'd1) : trigger_p12[11:1];
  wire [10:0] alloc_odd_addr = trigger_p12[11:1];

  // WALKER READS, LOWEST WALKER FIRST IN EACH BANK
  // A waiting trigger takes both banks even when it is dropped, so the bank ports do not
  // wait for the allocation decision.
  wire trigger_read = trigger_any && !quiesce && banks_open;
  wire walker_banks_open = banks_open && !trigger_read;

  reg [WALKERS-1:0] even_request;
  reg [WALKERS-1:0] odd_request;

  always @* begin
    for (i = 0; i < WALKERS; i = i + 1) begin
      even_request[i] = walker_request[i] && !walker_position[16*i];
      odd_request[i] = walker_request[i] && walker_position[16*i];
    end
  end

  wire [WALKERS-1:0] one = {{(WALKERS-1){1'b0}}, 1'b1};
  wire [WALKERS-1:0] even_lowest = even_request & (~even_request + one);
  wire [WALKERS-1:0] odd_lowest = odd_request & (~odd_request + one);
  wire [WALKERS-1:0] even_grant = walker_banks_open ? even_lowest : {WALKERS{1'b0}};
  wire [WALKERS-1:0] odd_grant = walker_banks_open ? odd_lowest : {WALKERS{1'b0}};
  wire               even_walker_read = walker_banks_open && (|even_request);
  wire               odd_walker_read = walker_banks_open && (|odd_request);

  assign walker_grant = even_grant | odd_grant;

  reg [3:0]  even_walker_index;
  reg [3:0]  odd_walker_index;
  reg [10:0] even_walker_addr;
  reg [10:0] odd_walker_addr;
  reg        even_walker_lap;
  reg        odd_walker_lap;

  always @* begin
    even_walker_index = 4'd0;
    odd_walker_index = 4'd0;
    even_walker_addr = 11'd0;
    odd_walker_addr = 11'd0;
    even_walker_lap = 1'b0;
    odd_walker_lap = 1'b0;
    for (i = 0; i < WALKERS; i = i + 1) begin
      if (even_lowest[i]) begin
        even_walker_index = even_walker_index | i[3:0];
        even_walker_addr = even_walker_addr | walker_position[16*i+1 +: 11];
        even_walker_lap = even_walker_lap | walker_position[16*i+12];
      end
      if (odd_lowest[i]) begin
        odd_walker_index = odd_walker_index | i[3:0];
        odd_walker_addr = odd_walker_addr | walker_position[16*i+1 +: 11];
        odd_walker_lap = odd_walker_lap | walker_position[16*i+12];
      end
    end
  end

  // RING BANK PORTS
  // Priority in each bank: zero sweep, close write, trigger allocation, walker read.
  wire        even_ce = sweep_active || even_write || trigger_read
                        || even_walker_read;
  wire        even_we = sweep_active || even_write;
  wire [10:0] even_addr = sweep_active ? sweep_addr :
                          even_write   ? even_write_addr :
                          trigger_read ? alloc_even_addr :
                          even_walker_addr;
  wire [38:0] even_wdata = sweep_active ? 39'd0 : even_write_data;
  wire [38:0] even_rdata;

  wire        odd_ce = sweep_active || odd_write || trigger_read
                       || odd_walker_read;
  wire        odd_we = sweep_active || odd_write;
  wire [10:0] odd_addr = sweep_active ? sweep_addr :
                         odd_write    ? odd_write_addr :
                         trigger_read ? alloc_odd_addr :
                         odd_walker_addr;
  wire [38:0] odd_wdata = sweep_active ? 39'd0 : odd_write_data;
  wire [38:0] odd_rdata;

  tpf_sram_collar #(
    .ADDR_BITS (11),
    .DATA_BITS (39)
  ) u_ring_even (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_sel   (ring_bist_sel),
    .ce         (even_ce),
    .we         (even_we),
    .addr       (even_addr),
    .wdata      (even_wdata),
    .rdata      (even_rdata),
    .bist_ce    (even_bist_ce),
    .bist_we    (even_bist_we),
    .bist_addr  (even_bist_addr),
    .bist_wdata (even_bist_wdata),
    .bist_rdata (even_bist_rdata)
  );

  tpf_sram_collar #(
    .ADDR_BITS (11),
    .DATA_BITS (39)
  ) u_ring_odd (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_sel   (ring_bist_sel),
    .ce         (odd_ce),
    .we         (odd_we),
    .addr       (odd_addr),
    .wdata      (odd_wdata),
    .rdata      (odd_rdata),
    .bist_ce    (odd_bist_ce),
    .bist_we    (odd_bist_we),
    .bist_addr  (odd_bist_addr),
    .bist_wdata (odd_bist_wdata),
    .bist_rdata (odd_bist_rdata)
  );

  // READ TAGS
  reg        even_read_valid;
  reg [3:0]  even_read_walker;
  reg        even_read_lap;
  reg        even_read_check;           // the trigger check word
  reg        even_read_after_check;     // P+1, sent only if the check passes
  reg        odd_read_valid;
  reg [3:0]  odd_read_walker;
  reg        odd_read_lap;
  reg        odd_read_check;
  reg        odd_read_after_check;
  reg [33:0] check_page;                // loaded in every cycle, used in the one after a start

  always @(posedge clk) begin
    if (!rst_n || quiesce) begin
      even_read_valid <= 1'b0;
      odd_read_valid <= 1'b0;
      even_read_check <= 1'b0;
      odd_read_check <= 1'b0;
    end else begin
      even_read_valid <= allocate || even_walker_read;
      odd_read_valid <= allocate || odd_walker_read;
      even_read_check <= allocate && !trigger_p12[0];
      odd_read_check <= allocate && trigger_p12[0];
    end
  end

  always @(posedge clk) begin
    even_read_walker <= allocate ? free_index : even_walker_index;
    odd_read_walker <= allocate ? free_index : odd_walker_index;
    even_read_lap <= allocate ? (trigger_p12[0] ? next_lap : p_lap) : even_walker_lap;
    odd_read_lap <= allocate ? (trigger_p12[0] ? p_lap : next_lap) : odd_walker_lap;
    even_read_after_check <= allocate && trigger_p12[0];
    odd_read_after_check <= allocate && !trigger_p12[0];
    check_page <= trigger_page_picked;
  end

  // READ RESULTS
  // This is the later-page path: ring data to trigger check, hash and fine lookup flop in
  // one cycle.
  wire [33:0] even_page = even_rdata[38:5];
  wire [33:0] odd_page = odd_rdata[38:5];
  wire        even_current = even_rdata[4] == even_read_lap;
  wire        odd_current = odd_rdata[4] == odd_read_lap;
  wire [1:0]  even_home;
  wire [7:0]  even_set;
  wire [17:0] even_tag;
  wire [1:0]  odd_home;
  wire [7:0]  odd_set;
  wire [17:0] odd_tag;

  tpf_page_hash u_even_hash (
    .page (even_page),
    .home (even_home),
    .set  (even_set),
    .tag  (even_tag)
  );

  tpf_page_hash u_odd_hash (
    .page (odd_page),
    .home (odd_home),
    .set  (odd_set),
    .tag  (odd_tag)
  );

  wire even_check_ok = even_read_check && even_current && (even_page == check_page);
  wire odd_check_ok = odd_read_check && odd_current && (odd_page == check_page);
  wire check_pass = even_check_ok || odd_check_ok;
  wire check_done = even_read_check || odd_read_check;
  wire [3:0] check_walker = even_read_check ? even_read_walker : odd_read_walker;

  wire [15:0] live_padded = {{(16-WALKERS){1'b0}}, walker_live};
  wire [31:0] depth_padded = {{(32-2*WALKERS){1'b0}}, walker_depth};

  // A result that asks for a fine lookup flop. Only P+1 waits for the check, and the
  // check word in the other bank never asks, so the choice between the banks can be
  // made before the check is known.
  wire even_asks_any = even_read_valid && !even_read_check && even_current && live_padded[even_read_walker];
  wire odd_asks_any = odd_read_valid && !odd_read_check && odd_current && live_padded[odd_read_walker];
  wire even_want = even_asks_any && (!even_read_after_check || check_pass);
  wire odd_want = odd_asks_any && (!odd_read_after_check || check_pass);
  wire odd_first = odd_read_walker < even_read_walker;
  wire [1:0] even_depth = depth_padded[2*even_read_walker +: 2];
  wire [1:0] odd_depth = depth_padded[2*odd_read_walker +: 2];

  // FINE LOOKUP FLOPS, ONE A SLICE, LOWEST WALKER FIRST
  reg [3:0]   fine_valid_q;
  reg [135:0] fine_page_q;
  reg [31:0]  fine_set_q;
  reg [71:0]  fine_tag_q;
  reg [7:0]   fine_depth_q;
  wire [3:0]  even_win;
  wire [3:0]  odd_win;
  wire [3:0]  fine_free = ~fine_valid_q | fine_ready;

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_fine
      wire even_asks = even_want && (even_home == s);
      wire odd_asks = odd_want && (odd_home == s);
      wire flop_free = fine_free[s];

      assign even_win[s] = even_asks && flop_free && (!odd_asks || !odd_first);
      assign odd_win[s] = odd_asks && flop_free && (!even_asks || odd_first);

      always @(posedge clk) begin
        if (!rst_n || quiesce)
          fine_valid_q[s] <= 1'b0;
        else if (even_win[s] || odd_win[s])
          fine_valid_q[s] <= 1'b1;
        else if (fine_ready[s])
          fine_valid_q[s] <= 1'b0;
      end

      // The data loads whenever the flop is free, so only the valid bit waits for the
      // trigger check.
      wire even_candidate = even_asks_any && (even_home == s);
      wire odd_candidate = odd_asks_any && (odd_home == s);
      wire take_odd = odd_candidate && (!even_candidate || odd_first);

      always @(posedge clk) begin
        if (flop_free) begin
          fine_page_q[34*s +: 34] <= take_odd ? odd_page : even_page;
          fine_set_q[8*s +: 8] <= take_odd ? odd_set : even_set;
          fine_tag_q[18*s +: 18] <= take_odd ? odd_tag : even_tag;
          fine_depth_q[2*s +: 2] <= take_odd ? odd_depth : even_depth;
        end
      end
    end
  endgenerate

  assign fine_valid = fine_valid_q;
  assign fine_page = fine_page_q;
  assign fine_set = fine_set_q;
  assign fine_tag = fine_tag_q;
  assign fine_depth = fine_depth_q;

  // RESULTS BACK TO THE WALKERS
  // The walkers' copy of the win, kept off the fine flops' enable tree
  wire even_home_free = fine_free[even_home];
  wire odd_home_free = fine_free[odd_home];
  wire same_home = even_home == odd_home;
  wire even_won = even_want && even_home_free && !(odd_want && same_home && odd_first);
  wire odd_won = odd_want && odd_home_free && !(even_want && same_home && !odd_first);
  wire even_lost = even_want && !even_won;
  wire odd_lost = odd_want && !odd_won;

  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : gen_result
      wire from_even = even_read_walker == w;
      wire from_odd = odd_read_walker == w;

      assign walker_won[w] = (even_won && from_even) || (odd_won && from_odd);
      assign walker_lost[w] = (even_lost && from_even) || (odd_lost && from_odd);
      assign walker_check_fail[w] = check_done && !check_pass && (check_walker == w);
    end
  endgenerate

  // EVENTS
  reg [2:0] opened_q;
  reg       trigger_q;
  reg       trigger_drop_q;
  reg [2:0] fine_sent_q;

  wire [3:0] fine_sent = fine_valid_q & fine_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      opened_q <= 3'd0;
      trigger_q <= 1'b0;
      trigger_drop_q <= 1'b0;
      fine_sent_q <= 3'd0;
    end else begin
      opened_q <= opens;
      trigger_q <= trigger_take;
      trigger_drop_q <= trigger_take && trigger_drop;
      fine_sent_q <= {2'd0, fine_sent[0]} + {2'd0, fine_sent[1]} + {2'd0, fine_sent[2]} + {2'd0, fine_sent[3]};
    end
  end

  assign ev_opened = opened_q;
  assign ev_trigger = trigger_q;
  assign ev_trigger_drop = trigger_drop_q;
  assign ev_fine = fine_sent_q;

endmodule
