`timescale 1ns/1ps

// A slice alone, with its links driven as the sequencer and the intake drive them. The
// sequencer's close link stays not ready while the slice holds the close of an eviction,
// and a page is then made 2,048 positions old. Its forced close must wait until the held
// close leaves, so an observation of the page in between is an append, and the page's
// close carries the appended line.
module tpf_slice_close_tb;

  localparam int PAGES = 12;
  localparam bit [15:0] FIRST_POSITION = 16'd4096;
  localparam bit [15:0] FORCE_DISTANCE = 16'd2048;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        obs_valid = 1'b0;
  wire         obs_ready;
  logic [33:0] obs_page = '0;
  logic [5:0]  obs_offset = '0;
  wire         open_valid;
  wire  [3:0]  open_entry;
  logic        pos_valid = 1'b0;
  wire         pos_ready;
  logic [3:0]  pos_entry = '0;
  logic [15:0] pos_position = '0;
  logic [15:0] pos_count = FIRST_POSITION;
  wire         close_valid;
  logic        close_ready = 1'b1;
  wire  [33:0] close_page;
  wire  [15:0] close_position;
  wire  [3:0]  close_count;
  wire         init_done;

  // home 0, set and tag as the intake hashes them
  function automatic bit [33:0] page_of(int n);
    return {8'h00, 10'(n + 1), 10'h000, 4'h0, 2'b00};
  endfunction

  function automatic bit [7:0] set_of(bit [33:0] page);
    return page[9:2] ^ page[19:12] ^ page[29:22];
  endfunction

  function automatic bit [17:0] tag_of(bit [33:0] page);
    return page[27:10] ^ {page[33:28], 12'b0};
  endfunction

  tpf_slice dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (),
    .obs_valid      (obs_valid),
    .obs_ready      (obs_ready),
    .obs_page       (obs_page),
    .obs_offset     (obs_offset),
    .obs_set        (set_of(obs_page)),
    .obs_tag        (tag_of(obs_page)),
    .obs_miss       (1'b0),
    .fb_valid       (1'b0),
    .fb_ready       (),
    .fb_set         (8'd0),
    .fb_tag         (18'd0),
    .fb_kind        (2'd0),
    .open_valid     (open_valid),
    .open_ready     (1'b1),
    .open_entry     (open_entry),
    .pos_valid      (pos_valid),
    .pos_ready      (pos_ready),
    .pos_entry      (pos_entry),
    .pos_position   (pos_position),
    .pos_count      (pos_count),
    .close_valid    (close_valid),
    .close_ready    (close_ready),
    .close_page     (close_page),
    .close_position (close_position),
    .close_count    (close_count),
    .close_forced   (),
    .close_forced_ready (1'b1),
    .trig_valid     (),
    .trig_ready     (1'b1),
    .trig_page      (),
    .trig_position  (),
    .fine_valid     (1'b0),
    .fine_ready     (),
    .fine_page      (34'd0),
    .fine_set       (8'd0),
    .fine_tag       (18'd0),
    .fine_depth     (2'd0),
    .rpl_valid      (),
    .rpl_ready      (1'b1),
    .rpl_line       (),
    .rpl_confidence (),
    .rpl_depth      (),
    .cfg_own_replay (1'b1),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      (),
    .bist_fail_addr (),
    .stat_drops     (),
    .init_done      (init_done)
  );

  always #0.588 clk_core = ~clk_core;

  // SEQUENCER
  // Each open takes the next position, which reaches the slice two cycles later.
  logic [1:0]  open_pipe = '0;
  logic [3:0]  entry_pipe[2];
  bit [15:0]   next_position = FIRST_POSITION;
  bit [15:0]   count_jump = '0;
  int          opens = 0;
  int          failures = 0;
  bit [33:0]   closed_page[$];
  bit [3:0]    closed_count[$];

  always @(posedge clk_core) begin
    if (open_valid && rst_n)
      opens++;
    if (close_valid && close_ready && rst_n) begin
      closed_page.push_back(close_page);
      closed_count.push_back(close_count);
    end
    pos_valid <= open_pipe[1];
    pos_entry <= entry_pipe[1];
    pos_position <= next_position;
    if (open_pipe[1])
      next_position = next_position + 16'd1;
    pos_count <= (count_jump != 0) ? count_jump : next_position;
    open_pipe <= {open_pipe[0], open_valid && rst_n};
    entry_pipe[1] <= entry_pipe[0];
    entry_pipe[0] <= open_entry;
  end

  function automatic void report(string text);
    failures++;
    $display("FAIL slice close: %s", text);
  endfunction

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic observe(bit [33:0] page, bit [5:0] offset);
    obs_valid = 1'b1;
    obs_page = page;
    obs_offset = offset;
    tick();
    if (!obs_ready)
      report("obs_ready low after initialization");
    obs_valid = 1'b0;
    tick(3);
  endtask

  initial begin
    int opens_before;
    tick(10);
    rst_n = 1'b1;
    while (!init_done)
      tick();
    tick(4);

    // twelve pages, then every one touched again but page 1, which becomes the oldest
    for (int n = 0; n < PAGES; n++)
      observe(page_of(n), 6'd0);
    for (int n = 0; n < PAGES; n++)
      if (n != 1)
        observe(page_of(n), 6'd1);
    tick(8);

    // the eviction of page 1 waits in the slice while the sequencer takes no close
    close_ready = 1'b0;
    observe(page_of(PAGES), 6'd0);
    tick(4);
    if (!close_valid || close_page != page_of(1))
      report("the eviction's close is not waiting at the close link");

    // page 0 alone is due, page 1 a position short of it
    count_jump = FIRST_POSITION + FORCE_DISTANCE;
    tick(8);
    opens_before = opens;
    observe(page_of(0), 6'd2);
    tick(4);
    if (opens != opens_before)
      report("page 0 opened again: its forced close was decided while the close buffer held a close that did not leave");

    close_ready = 1'b1;
    tick(16);
    if (closed_page.size() != 2 || closed_page[0] != page_of(1) || closed_page[1] != page_of(0))
      report($sformatf("%0d closes, expected page 1's eviction, then page 0's forced close", closed_page.size()));
    else if (closed_count[1] != 4'd3)
      report($sformatf("page 0's forced close holds %0d lines, expected 3 with the line observed after it went stale",
                       closed_count[1]));
    $display("CHECK slice close: %0d closes, %0d failures", closed_page.size(), failures);
    $finish;
  end

  initial begin
    #20000;
    report("watchdog: the test did not end");
    $finish;
  end

endmodule
