// Two-entry link buffer whose ready comes straight from a flop.
module tpf_link_buffer #(
  parameter WIDTH = 8,
  parameter HEAD_GATE = 0            // 1: an empty buffer keeps its last data instead of following in_data
) (
  input              clk,
  input              scan_en,
  input              rst_n,
  input              flush,          // empties the buffer and takes every beat without keeping it
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             head_valid;
  reg             tail_valid;
  reg [WIDTH-1:0] head_data;
  reg [WIDTH-1:0] tail_data;
  reg             ready_q;

  wire push = in_valid && ready_q;
  wire pop = head_valid && out_ready;
  wire head_load = !head_valid || pop;
  wire head_valid_next = head_load ? (tail_valid || push) : 1'b1;
  wire tail_valid_next = head_load ? (tail_valid && push) : (tail_valid || push);

  // VALID AND READY
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q <= !tail_valid_next;
    end
  end

  // DATA
  // The tail loads by its clock gate, on a push. An empty head follows in_data in every
  // cycle, so its clock can stop only where its data is unread while it is empty
  // (HEAD_GATE). The gate then opens whenever a beat can reach it.
  wire head_clk;
  wire tail_clk;

  generate
    if (HEAD_GATE) begin : g_head_gate
      tpf_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (tail_valid || in_valid),
        .test_enable (scan_en),
        .gclk        (head_clk)
      );
    end else begin : g_head_free
      assign head_clk = clk;
    end
  endgenerate

  tpf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always @(posedge head_clk) begin
    if (head_load)
      head_data <= tail_valid ? tail_data : in_data;
  end

  always @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
