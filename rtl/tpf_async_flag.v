// Flag cleared asynchronously by an external reset, set and cleared on the clock.
module tpf_async_flag (
  input  clk,
  input  clear_n,        // asynchronous clear, active low
  input  set,
  input  clear,
  output q
);

  reg flag_q;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      flag_q <= 1'b0;
    else if (set)
      flag_q <= 1'b1;
    else if (clear)
      flag_q <= 1'b0;
  end

  assign q = flag_q;

endmodule
