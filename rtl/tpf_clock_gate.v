// Clock gate, the kit's integrated clock gating cell.
module tpf_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  // The cell is instantiated rather than described as a latch, so synthesis keeps a
  // real clock gate for the tree builder and simulation sees the latch closing on the edge.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
