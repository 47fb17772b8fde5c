// Issue stage: merges the slices' replay lines, drops recent duplicates and drives the prefetch port.
module tpf_issue (
  input          clk,
  input          rst_n,
  input          rst_async_n,   // reset synchronizer output, falls without a clock edge
  input          scan_en,
  input          quiesce,

  // REPLAY LINES, SLICE s AT [s]
  input  [3:0]   rpl_valid,
  output [3:0]   rpl_ready,
  input  [159:0] rpl_line,
  input  [7:0]   rpl_confidence,
  input  [7:0]   rpl_depth,

  // PREFETCH PORT
  output         pf_valid,
  input          pf_ready,
  output [39:0]  pf_line,
  output [1:0]   pf_confidence,
  output [1:0]   pf_depth,

  // EVENTS
  output         ev_issued,
  output         ev_duplicate
);

  localparam FILTER_SLOTS = 33;           // 32 lines and the slot being filled

  genvar s;
  integer i;

  // INPUT BUFFERS
  wire [3:0]   head_valid;
  wire [3:0]   head_pop;
  wire [175:0] head_data;                 // line, confidence, depth for each slice

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_input
      tpf_link_buffer #(
        .WIDTH (44)
      ) u_input_buffer (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .flush     (quiesce),
        .in_valid  (rpl_valid[s]),
        .in_ready  (rpl_ready[s]),
        .in_data   ({rpl_line[40*s +: 40], rpl_confidence[2*s +: 2], rpl_depth[2*s +: 2]}),
        .out_valid (head_valid[s]),
        .out_ready (head_pop[s]),
        .out_data  (head_data[44*s +: 44])
      );
    end
  endgenerate

  // MERGE
  reg  [1:0] merge_last;
  wire       candidate_valid;
  wire [1:0] merge_pick;

  tpf_round_robin u_merge_arbiter (
    .request (head_valid),
    .last    (merge_last),
    .any     (candidate_valid),
    .pick    (merge_pick)
  );

  wire [43:0] candidate = head_data[44*merge_pick +: 44];
  wire [39:0] candidate_line = candidate[43:4];

  // DUPLICATE FILTER
  // Holds the last 32 lines loaded into the output stage. A 33rd slot, marked by the
  // one-hot staging register, takes the candidate in every cycle and is left out of the
  // compare. A load only rotates the staging register, so the compare result does not
  // fan out to the slots.
  reg  [FILTER_SLOTS-1:0]    recent_valid;
  wire [40*FILTER_SLOTS-1:0] recent_line;
  reg  [FILTER_SLOTS-1:0]    staging;
  reg  [FILTER_SLOTS-1:0]    recent_match;

  always @* begin
    for (i = 0; i < FILTER_SLOTS; i = i + 1)
      recent_match[i] = recent_valid[i] && !staging[i] && (recent_line[40*i +: 40] == candidate_line);
  end

  // OUTPUT STAGE
  // The prefetch register and a spare register behind it. A candidate moves when the spare
  // register is empty, so pf_ready reaches only the output stage. BIST keeps the prefetch
  // register and empties the spare one.
  reg        pf_valid_q;
  reg [43:0] pf_data_q;
  reg        spare_valid_q;
  reg [43:0] spare_data_q;

  wire duplicate = |recent_match;
  wire take = candidate_valid && !spare_valid_q && !quiesce;
  wire load = take && !duplicate;
  wire drop = take && duplicate;

  assign head_pop = take ? (4'b0001 << merge_pick) : 4'b0000;

  always @(posedge clk) begin
    if (!rst_n) begin
      merge_last <= 2'd3;
      recent_valid <= {FILTER_SLOTS{1'b0}};
      staging <= {{(FILTER_SLOTS-1){1'b0}}, 1'b1};
    end else if (quiesce) begin
      recent_valid <= {FILTER_SLOTS{1'b0}};
      staging <= {{(FILTER_SLOTS-1){1'b0}}, 1'b1};
    end else begin
      if (take)
        merge_last <= merge_pick;
      recent_valid <= recent_valid | staging;
      if (load)
        staging <= {staging[FILTER_SLOTS-2:0], staging[FILTER_SLOTS-1]};
    end
  end

  // Each slot has its own clock gate, which saves a hold mux on every line bit
  generate
    for (s = 0; s < FILTER_SLOTS; s = s + 1) begin : gen_slot
      wire       slot_clk;
      reg [39:0] line_q;

      tpf_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (staging[s]),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always @(posedge slot_clk) begin
        line_q <= candidate_line;
      end

      assign recent_line[40*s +: 40] = line_q;
    end
  endgenerate

  wire pf_taken = pf_valid_q && pf_ready;
  wire pf_load = !pf_valid_q || pf_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      pf_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (pf_load) begin
      pf_valid_q <= (spare_valid_q && !quiesce) || load;
      spare_valid_q <= 1'b0;
    end else begin
      spare_valid_q <= (spare_valid_q && !quiesce) || load;
    end
  end

  always @(posedge clk) begin
    if (pf_load)
      pf_data_q <= spare_valid_q ? spare_data_q : candidate;
    if (!spare_valid_q)
      spare_data_q <= candidate;
  end

  // The beat is withdrawn as the core reset asserts, ahead of the registered reset that
  // clears pf_valid_q, so no beat is handed over while rst_core_n is low. The stage itself
  // does not read the asynchronous reset, and is cleared within two edges.
  assign pf_valid = pf_valid_q && rst_async_n;
  assign pf_line = pf_data_q[43:4];
  assign pf_confidence = pf_data_q[3:2];
  assign pf_depth = pf_data_q[1:0];

  // EVENTS
  reg issued_q;
  reg duplicate_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      duplicate_q <= 1'b0;
    end else begin
      issued_q <= pf_taken;
      duplicate_q <= drop;
    end
  end

  assign ev_issued = issued_q;
  assign ev_duplicate = duplicate_q;

endmodule
