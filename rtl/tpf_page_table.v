// Open-page table of the slice, twelve entries in flops with LRU replacement.
module tpf_page_table (
  input             clk,
  input             rst_n,
  input             flush,              // BIST start, discards every entry
  input             scan_en,
  input             link_ready,         // the slice's obs_ready

  // OBSERVATION
  input             obs_valid,
  input      [33:0] obs_page,
  input      [5:0]  obs_offset,
  input      [7:0]  obs_set,
  input      [17:0] obs_tag,
  input             obs_miss,

  // OPEN AND RING POSITION
  output            open_valid,
  input             open_ready,
  output     [3:0]  open_entry,
  input             pos_valid,
  input             pos_ready,
  input      [3:0]  pos_entry,
  input      [15:0] pos_position,
  input      [15:0] pos_count,

  // COARSE LOOKUP CANDIDATE
  output            coarse_valid,
  output            coarse_possible,    // covers coarse_valid, from flops
  output     [33:0] coarse_page,
  output     [7:0]  coarse_set,
  output     [17:0] coarse_tag,
  output     [5:0]  coarse_offset,

  // CLOSE
  input             close_room,         // a forced close can pass to the sequencer next cycle
  output            close_valid,
  output            close_possible,     // covers close_valid, from flops
  output            close_forced,
  output reg [33:0] close_page,
  output reg [15:0] close_position,
  output reg [63:0] close_record
);

  localparam ENTRIES = 12;
  localparam [3:0] OLDEST = 4'd11;
  localparam [15:0] FORCE_DISTANCE = 16'd2048;

  // SLICE INPUT REGISTER
  reg        obs_valid_q;
  reg [33:0] obs_page_q;
  reg [5:0]  obs_offset_q;
  reg [7:0]  obs_set_q;
  reg [17:0] obs_tag_q;
  reg        obs_miss_q;

  always @(posedge clk) begin
    if (!rst_n || flush)
      obs_valid_q <= 1'b0;
    else
      obs_valid_q <= obs_valid && link_ready;
  end

  // Data registers load every cycle and are read only behind their valid bit.
  always @(posedge clk) begin
    obs_page_q <= obs_page;
    obs_offset_q <= obs_offset;
    obs_set_q <= obs_set;
    obs_tag_q <= obs_tag;
    obs_miss_q <= obs_miss;
  end

  // POSITION INPUT REGISTER
  // The reservation count is registered too, which delays a forced close by one cycle. The
  // forced close distance of 2,048 leaves room for that and for the worst wait of a page
  // due together with the others of its slice before the ring would skip the write.
  reg        pos_valid_q;
  reg [3:0]  pos_entry_q;
  reg [15:0] pos_position_q;
  reg [15:0] pos_count_q;

  always @(posedge clk) begin
    pos_count_q <= pos_count;
  end

  always @(posedge clk) begin
    if (!rst_n || flush)
      pos_valid_q <= 1'b0;
    else
      pos_valid_q <= pos_valid && pos_ready;
  end

  always @(posedge clk) begin
    pos_entry_q <= pos_entry;
    pos_position_q <= pos_position;
  end

  // ENTRIES
  reg  [ENTRIES-1:0] valid_q;
  reg  [ENTRIES-1:0] known_q;          // ring position has arrived
  reg  [ENTRIES-1:0] stale_q;          // position 2,048 or more behind the count
  wire [33:0]        entry_page     [0:ENTRIES-1];
  wire [15:0]        entry_position [0:ENTRIES-1];
  wire [59:0]        entry_offsets  [0:ENTRIES-1];
  wire [3:0]         entry_count    [0:ENTRIES-1];
  reg  [3:0]         age_q          [0:ENTRIES-1];  // 0 most recent, a permutation of 0 to 11

  wire [ENTRIES-1:0] match;
  wire [ENTRIES-1:0] append;
  wire [ENTRIES-1:0] victim;
  wire [ENTRIES-1:0] stale_now;

  // PAGE COMPARE AND OFFSET SEARCH
  // A new line is found by searching the held offsets: while fewer than ten are held
  // they are exactly the touched lines, and with ten held nothing is appended.
  genvar e;
  genvar k;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_compare
      wire [9:0] held;
      for (k = 0; k < 10; k = k + 1) begin : g_offset
        localparam [3:0] SLOT = k;
        assign held[k] = (entry_count[e] > SLOT) && (entry_offsets[e][6*k +: 6] == obs_offset_q);
      end
      assign match[e] = obs_valid_q && valid_q[e] && (entry_page[e] == obs_page_q);
      assign append[e] = obs_valid_q && match[e] && !(|held) && (entry_count[e] < 4'd10);
      assign victim[e] = age_q[e] == OLDEST;
      assign stale_now[e] = valid_q[e] && known_q[e] && ((pos_count_q - entry_position[e]) >= FORCE_DISTANCE);
    end
  endgenerate

  // OPEN, EVICT AND FORCED CLOSE
  wire               page_hit = |match;
  wire               full = &valid_q;
  wire               open = obs_valid_q && !page_hit;
  wire               evict = open && full;
  wire [ENTRIES-1:0] free = ~valid_q;
  wire [ENTRIES-1:0] free_first = free & ~(free - 1'b1);
  wire [ENTRIES-1:0] target = full ? victim : free_first;
  wire [ENTRIES-1:0] stale_ready = stale_q & valid_q & known_q;
  wire [ENTRIES-1:0] stale_first = stale_ready & ~(stale_ready - 1'b1);
  wire [ENTRIES-1:0] opened = open ? target : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] touched = page_hit ? match : target;

  // A forced close frees its entry at once and sends the entry a cycle later. A touch in
  // the deciding cycle is then in the record, and the close select comes from flops
  // only. The freed entry keeps the table short of full, so no eviction meets the send.
  reg  [ENTRIES-1:0] sending_q;         // forced entry, sent this cycle
  wire               sending = |sending_q;
  wire               force_close = (|stale_ready) && !evict && !sending && close_room;
  wire [ENTRIES-1:0] forced = force_close ? stale_first : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] close_select = sending ? sending_q : victim;

  always @(posedge clk) begin
    if (!rst_n || flush)
      sending_q <= {ENTRIES{1'b0}};
    else
      sending_q <= forced;
  end

  always @(posedge clk) begin
    if (rst_n && !flush)
      assert (!(evict && sending));
  end

  assign close_valid = evict || sending;
  assign close_forced = sending;
  assign close_possible = (obs_valid_q && full) || sending;

  // LRU AGE OF THE TOUCHED ENTRY
  reg [3:0] touched_age;
  reg [3:0] target_index;
  integer   n;

  always @* begin
    touched_age = 4'd0;
    target_index = 4'd0;
    for (n = 0; n < ENTRIES; n = n + 1) begin
      touched_age = touched_age | ({4{touched[n]}} & age_q[n]);
      target_index = target_index | ({4{target[n]}} & n[3:0]);
    end
  end

  // CLOSED ENTRY
  always @* begin
    close_page = 34'd0;
    close_position = 16'd0;
    close_record = 64'd0;
    for (n = 0; n < ENTRIES; n = n + 1) begin
      close_page = close_page | ({34{close_select[n]}} & entry_page[n]);
      close_position = close_position | ({16{close_select[n]}} & entry_position[n]);
      close_record = close_record | ({64{close_select[n]}} & {entry_offsets[n], entry_count[n]});
    end
  end

  // ENTRY STATE
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [3:0] INDEX = e;
      wire position_here = pos_valid_q && (pos_entry_q == INDEX);

      always @(posedge clk) begin
        if (!rst_n || flush) begin
          valid_q[e] <= 1'b0;
          known_q[e] <= 1'b0;
          stale_q[e] <= 1'b0;
        end else begin
          stale_q[e] <= stale_now[e];
          if (opened[e]) begin
            valid_q[e] <= 1'b1;
            known_q[e] <= 1'b0;
          end else if (forced[e]) begin
            valid_q[e] <= 1'b0;
          end else if (position_here) begin
            known_q[e] <= 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n)
          age_q[e] <= INDEX;
        else if (obs_valid_q && touched[e])
          age_q[e] <= 4'd0;
        else if (obs_valid_q && (age_q[e] < touched_age))
          age_q[e] <= age_q[e] + 4'd1;
      end

      wire       page_clk;
      wire       position_clk;
      reg [33:0] page_q;
      reg [15:0] position_q;

      assign entry_page[e] = page_q;
      assign entry_position[e] = position_q;

      tpf_clock_gate u_page_gate (
        .clk         (clk),
        .enable      (opened[e]),
        .test_enable (scan_en),
        .gclk        (page_clk)
      );

      always @(posedge page_clk) begin
        page_q <= obs_page_q;
      end

      tpf_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (position_here),
        .test_enable (scan_en),
        .gclk        (position_clk)
      );

      always @(posedge position_clk) begin
        position_q <= pos_position_q;
      end

      // Offsets and count change only on an open or an append, which wait for the full
      // page compare late in the cycle. The gate opens instead for the entry that an open
      // would take and for valid entries whose low eight page bits match, which settles
      // early, and the loads below still select on the full compare.
      wire record_possible = obs_valid_q && (target[e] || (valid_q[e] && (page_q[7:0] == obs_page_q[7:0])));
      wire        record_clk;
      wire [59:0] offsets;                // offset k at [6*k +: 6]
      reg  [3:0]  count_q;

      assign entry_count[e] = count_q;
      assign entry_offsets[e] = offsets;

      tpf_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_possible),
        .test_enable (scan_en),
        .gclk        (record_clk)
      );

      always @(posedge record_clk) begin
        if (opened[e])
          count_q <= 4'd1;
        else if (append[e])
          count_q <= count_q + 4'd1;
      end

      for (k = 0; k < 10; k = k + 1) begin : g_offset
        localparam [3:0] SLOT = k;
        wire first = (SLOT == 4'd0) && opened[e];
        wire next = append[e] && (count_q == SLOT);
        reg [5:0] offset_q;

        assign offsets[6*k +: 6] = offset_q;

        always @(posedge record_clk) begin
          if (first || next)
            offset_q <= obs_offset_q;
        end
      end
    end
  endgenerate

  // OPEN TO THE SEQUENCER
  reg       open_valid_q;
  reg [3:0] open_entry_q;

  always @(posedge clk) begin
    if (!rst_n || flush)
      open_valid_q <= 1'b0;
    else
      open_valid_q <= open;
  end

  always @(posedge clk) begin
    open_entry_q <= target_index;
  end

  assign open_valid = open_valid_q;
  assign open_entry = open_entry_q;

  // The sequencer takes every open in the cycle it is offered.
  always @(posedge clk) begin
    if (rst_n && open_valid_q)
      assert (open_ready);
  end

  // COARSE LOOKUP CANDIDATE
  assign coarse_valid = open && obs_miss_q;
  assign coarse_possible = obs_valid_q && obs_miss_q;
  assign coarse_page = obs_page_q;
  assign coarse_set = obs_set_q;
  assign coarse_tag = obs_tag_q;
  assign coarse_offset = obs_offset_q;

endmodule
