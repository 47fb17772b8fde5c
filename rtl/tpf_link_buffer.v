// Two-entry link buffer whose ready comes straight from a flop.
module tpf_link_buffer #(
  parameter WIDTH = 8
) (
  input              clk,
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
  always @(posedge clk) begin
    if (head_load)
      head_data <= tail_valid ? tail_data : in_data;
    if (push)
      tail_data <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
