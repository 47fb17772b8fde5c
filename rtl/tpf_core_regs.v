// Core end of the register crossings, the event counters and the configuration copy.
module tpf_core_regs (
  input          clk_core,
  input          rst_n,             // core reset, synchronized
  input          ahb_rst_n,         // hresetn synchronized into clk_core
  input          scan_en,

  // CONFIGURATION TRANSFER FROM HCLK
  input          cfg_req,
  input  [70:0]  cfg_data,          // walk budget [70:67], source mask [66:3], CTRL [2:0]
  output         cfg_ack,

  // CORE ACCESS FROM HCLK
  input          access_req,
  input  [7:0]   access_addr,       // haddr[9:2]
  input          access_write,
  input          access_wdata,      // hwdata[0]
  output         access_ack,
  output [31:0]  access_rdata,
  output         access_error,

  // STATUS TO HCLK
  output [3:0]   core_status,       // BIST fail, BIST done, BIST busy, ready

  // CONFIGURATION
  output         cfg_enable,
  output         cfg_fb_enable,
  output         cfg_own_replay,
  output [63:0]  cfg_source_mask,
  output [3:0]   cfg_walk_budget,
  output         cfg_valid,

  // EVENTS
  input          ev_accepted,
  input          ev_trained,
  input  [2:0]   ev_opened,
  input          ev_trigger,
  input  [2:0]   ev_fine,
  input          ev_issued,
  input          ev_duplicate,
  input  [4:0]   ev_drops,
  input          ev_feedback,
  input          core_ready,

  // BIST
  output         bist_start,
  input          bist_busy,
  input          bist_done,
  input  [15:0]  bist_cycles,
  input  [17:0]  bist_fail,
  input  [197:0] bist_fail_addr
);

  localparam [7:0] WORD_CYCLES = 8'd7;
  localparam [7:0] WORD_FAIL = 8'd8;
  localparam [7:0] WORD_FAIL_ADDR = 8'd16;
  localparam [7:0] WORD_COUNTERS = 8'd64;

  // Either reset clears this end of every crossing.
  wire crossing_rst_n = rst_n & ahb_rst_n;

  wire cfg_req_sync;
  wire access_req_sync;

  tpf_sync #(
    .WIDTH (1)
  ) u_cfg_req_sync (
    .clk   (clk_core),
    .rst_n (crossing_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  tpf_sync #(
    .WIDTH (1)
  ) u_access_req_sync (
    .clk   (clk_core),
    .rst_n (crossing_rst_n),
    .d     (access_req),
    .q     (access_req_sync)
  );

  // CONFIGURATION
  reg        cfg_ack_q;
  reg        cfg_valid_q;
  reg [2:0]  cfg_ctrl_q;
  reg [63:0] cfg_source_mask_q;
  reg [3:0]  cfg_walk_budget_q;

  wire cfg_take = cfg_req_sync && !cfg_ack_q;
  wire cfg_clk;

  always @(posedge clk_core) begin
    if (!crossing_rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      if (cfg_take)
        cfg_valid_q <= 1'b1;
      cfg_ack_q <= cfg_req_sync;
    end
  end

  // The copy loads only when a transfer is taken, and in reset, so its clock gate is its
  // load enable.
  tpf_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_take || !rst_n),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_ctrl_q <= 3'b111;
      cfg_source_mask_q <= {64{1'b1}};
      cfg_walk_budget_q <= 4'd4;
    end else begin
      cfg_ctrl_q <= cfg_data[2:0];
      cfg_source_mask_q <= cfg_data[66:3];
      cfg_walk_budget_q <= cfg_data[70:67];
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_enable = cfg_ctrl_q[0];
  assign cfg_fb_enable = cfg_ctrl_q[1];
  assign cfg_own_replay = cfg_ctrl_q[2];
  assign cfg_source_mask = cfg_source_mask_q;
  assign cfg_walk_budget = cfg_walk_budget_q;

  // EVENT REGISTERS
  reg       ev_accepted_q;
  reg       ev_trained_q;
  reg [2:0] ev_opened_q;
  reg       ev_trigger_q;
  reg [2:0] ev_fine_q;
  reg       ev_issued_q;
  reg       ev_duplicate_q;
  reg [4:0] ev_drops_q;
  reg       ev_feedback_q;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      ev_accepted_q <= 1'b0;
      ev_trained_q <= 1'b0;
      ev_opened_q <= 3'd0;
      ev_trigger_q <= 1'b0;
      ev_fine_q <= 3'd0;
      ev_issued_q <= 1'b0;
      ev_duplicate_q <= 1'b0;
      ev_drops_q <= 5'd0;
      ev_feedback_q <= 1'b0;
    end else begin
      ev_accepted_q <= ev_accepted;
      ev_trained_q <= ev_trained;
      ev_opened_q <= ev_opened;
      ev_trigger_q <= ev_trigger;
      ev_fine_q <= ev_fine;
      ev_issued_q <= ev_issued;
      ev_duplicate_q <= ev_duplicate;
      ev_drops_q <= ev_drops;
      ev_feedback_q <= ev_feedback;
    end
  end

  // COUNTERS
  reg [31:0] count_accepted_q;
  reg [31:0] count_trained_q;
  reg [31:0] count_opened_q;
  reg [31:0] count_triggers_q;
  reg [31:0] count_fine_q;
  reg [31:0] count_issued_q;
  reg [31:0] count_duplicates_q;
  reg [31:0] count_drops_q;
  reg [31:0] count_feedback_q;

  // The accepted and trained counters move in nearly every cycle of traffic. Each of the
  // others is clocked only when its event register is not zero, and in reset.
  wire [6:0] counter_enable = {ev_feedback_q, |ev_drops_q, ev_duplicate_q, ev_issued_q, |ev_fine_q,
                               ev_trigger_q, |ev_opened_q} | {7{!rst_n}};
  wire [6:0] counter_clk;

  genvar c;
  generate
    for (c = 0; c < 7; c = c + 1) begin : g_counter_gate
      tpf_clock_gate u_counter_gate (
        .clk         (clk_core),
        .enable      (counter_enable[c]),
        .test_enable (scan_en),
        .gclk        (counter_clk[c])
      );
    end
  endgenerate

  always @(posedge clk_core) begin
    if (!rst_n) begin
      count_accepted_q <= 32'd0;
      count_trained_q <= 32'd0;
    end else begin
      count_accepted_q <= count_accepted_q + {31'd0, ev_accepted_q};
      count_trained_q <= count_trained_q + {31'd0, ev_trained_q};
    end
  end

  always @(posedge counter_clk[0]) begin
    if (!rst_n)
      count_opened_q <= 32'd0;
    else
      count_opened_q <= count_opened_q + {29'd0, ev_opened_q};
  end

  always @(posedge counter_clk[1]) begin
    if (!rst_n)
      count_triggers_q <= 32'd0;
    else
      count_triggers_q <= count_triggers_q + {31'd0, ev_trigger_q};
  end

  always @(posedge counter_clk[2]) begin
    if (!rst_n)
      count_fine_q <= 32'd0;
    else
      count_fine_q <= count_fine_q + {29'd0, ev_fine_q};
  end

  always @(posedge counter_clk[3]) begin
    if (!rst_n)
      count_issued_q <= 32'd0;
    else
      count_issued_q <= count_issued_q + {31'd0, ev_issued_q};
  end

  always @(posedge counter_clk[4]) begin
    if (!rst_n)
      count_duplicates_q <= 32'd0;
    else
      count_duplicates_q <= count_duplicates_q + {31'd0, ev_duplicate_q};
  end

  always @(posedge counter_clk[5]) begin
    if (!rst_n)
      count_drops_q <= 32'd0;
    else
      count_drops_q <= count_drops_q + {27'd0, ev_drops_q};
  end

  always @(posedge counter_clk[6]) begin
    if (!rst_n)
      count_feedback_q <= 32'd0;
    else
      count_feedback_q <= count_feedback_q + {31'd0, ev_feedback_q};
  end

  // CORE ACCESS
  // A request is captured in one cycle and answered in the next, so the read mux
  // works on registered, core-domain copies of the address.
  reg        access_taken_q;
  reg        access_ack_q;
  reg [7:0]  access_addr_q;
  reg        access_write_q;
  reg        access_wdata_q;
  reg [31:0] access_rdata_q;
  reg        access_error_q;
  reg        bist_start_q;
  reg [31:0] read_data;
  reg [10:0] fail_addr_word;
  integer    n;

  always @(*) begin
    fail_addr_word = 11'd0;
    for (n = 0; n < 18; n = n + 1) begin
      if (access_addr_q == WORD_FAIL_ADDR + n[7:0])
        fail_addr_word = bist_fail_addr[11*n +: 11];
    end
  end

  always @(*) begin
    case (access_addr_q)
      WORD_CYCLES:       read_data = {16'd0, bist_cycles};
      WORD_FAIL:         read_data = {14'd0, bist_fail};
      WORD_COUNTERS:     read_data = count_accepted_q;
      WORD_COUNTERS + 1: read_data = count_trained_q;
      WORD_COUNTERS + 2: read_data = count_opened_q;
      WORD_COUNTERS + 3: read_data = count_triggers_q;
      WORD_COUNTERS + 4: read_data = count_fine_q;
      WORD_COUNTERS + 5: read_data = count_issued_q;
      WORD_COUNTERS + 6: read_data = count_duplicates_q;
      WORD_COUNTERS + 7: read_data = count_drops_q;
      WORD_COUNTERS + 8: read_data = count_feedback_q;
      default:           read_data = {21'd0, fail_addr_word};
    endcase
  end

  always @(posedge clk_core) begin
    if (!crossing_rst_n) begin
      access_taken_q <= 1'b0;
      access_ack_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= 1'b0;
      if (!access_req_sync) begin
        access_taken_q <= 1'b0;
        access_ack_q <= 1'b0;
      end else if (!access_taken_q) begin
        access_taken_q <= 1'b1;
      end else if (!access_ack_q) begin
        access_ack_q <= 1'b1;
        bist_start_q <= access_write_q && access_wdata_q && !bist_busy;
      end
    end
  end

  // The captured request and the answer change only while a request waits for its
  // acknowledge, and in reset, so the clock gate is their load enable.
  wire access_clk;

  tpf_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      ((access_req_sync && !access_ack_q) || !crossing_rst_n),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always @(posedge access_clk) begin
    if (!crossing_rst_n) begin
      access_addr_q <= 8'd0;
      access_write_q <= 1'b0;
      access_wdata_q <= 1'b0;
    end else if (!access_taken_q) begin
      access_addr_q <= access_addr;
      access_write_q <= access_write;
      access_wdata_q <= access_wdata;
    end
  end

  // The answer outlives a core reset. The slave can still take an acknowledge that it
  // synchronized before the reset, and then reads this data up to an hclk cycle later.
  always @(posedge access_clk) begin
    if (!ahb_rst_n) begin
      access_rdata_q <= 32'd0;
      access_error_q <= 1'b0;
    end else if (crossing_rst_n && access_taken_q) begin
      access_rdata_q <= access_write_q ? 32'd0 : read_data;
      access_error_q <= access_write_q && access_wdata_q && bist_busy;
    end
  end

  assign access_ack = access_ack_q;
  assign access_rdata = access_rdata_q;
  assign access_error = access_error_q;
  assign bist_start = bist_start_q;

  // STATUS
  reg [3:0] status_q;

  always @(posedge clk_core) begin
    if (!rst_n)
      status_q <= 4'd0;
    else
      status_q <= {|bist_fail, bist_done, bist_busy, core_ready};
  end

  assign core_status = status_q;

endmodule
