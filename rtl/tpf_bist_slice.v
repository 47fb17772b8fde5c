// Slice BIST controller running the four slice SRAMs in parallel.
module tpf_bist_slice (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         bist_start,
  output        bist_done,
  output [3:0]  bist_fail,        // index way 0, index way 1, record way 0, record way 1
  output [31:0] bist_fail_addr,   // 8 bits each, same order
  output        bist_sel,

  // INDEX WAY 0
  output        idx0_ce,
  output        idx0_we,
  output [7:0]  idx0_addr,
  output [33:0] idx0_wdata,
  input  [33:0] idx0_rdata,

  // INDEX WAY 1
  output        idx1_ce,
  output        idx1_we,
  output [7:0]  idx1_addr,
  output [33:0] idx1_wdata,
  input  [33:0] idx1_rdata,

  // RECORD WAY 0
  output        rec0_ce,
  output        rec0_we,
  output [7:0]  rec0_addr,
  output [63:0] rec0_wdata,
  input  [63:0] rec0_rdata,

  // RECORD WAY 1
  output        rec1_ce,
  output        rec1_we,
  output [7:0]  rec1_addr,
  output [63:0] rec1_wdata,
  input  [63:0] rec1_rdata
);

  wire [3:0] engine_done;
  reg        bist_sel_q;           // collar select, held from start to done
  reg        bist_done_q;
  wire       engine_clk;

  // ENGINE CLOCK
  // The engines run from the start until the select falls, after all of them are done,
  // and then hold their results. The gate is also open in reset, which clears them.
  tpf_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (bist_start || bist_sel_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // ENGINES
  tpf_bist_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (34)
  ) u_idx0 (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .done      (engine_done[0]),
    .fail      (bist_fail[0]),
    .fail_addr (bist_fail_addr[7:0]),
    .mem_ce    (idx0_ce),
    .mem_we    (idx0_we),
    .mem_addr  (idx0_addr),
    .mem_wdata (idx0_wdata),
    .mem_rdata (idx0_rdata)
  );

  tpf_bist_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (34)
  ) u_idx1 (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .done      (engine_done[1]),
    .fail      (bist_fail[1]),
    .fail_addr (bist_fail_addr[15:8]),
    .mem_ce    (idx1_ce),
    .mem_we    (idx1_we),
    .mem_addr  (idx1_addr),
    .mem_wdata (idx1_wdata),
    .mem_rdata (idx1_rdata)
  );

  tpf_bist_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_rec0 (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .done      (engine_done[2]),
    .fail      (bist_fail[2]),
    .fail_addr (bist_fail_addr[23:16]),
    .mem_ce    (rec0_ce),
    .mem_we    (rec0_we),
    .mem_addr  (rec0_addr),
    .mem_wdata (rec0_wdata),
    .mem_rdata (rec0_rdata)
  );

  tpf_bist_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_rec1 (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .done      (engine_done[3]),
    .fail      (bist_fail[3]),
    .fail_addr (bist_fail_addr[31:24]),
    .mem_ce    (rec1_ce),
    .mem_we    (rec1_we),
    .mem_addr  (rec1_addr),
    .mem_wdata (rec1_wdata),
    .mem_rdata (rec1_rdata)
  );

  // SELECT AND DONE
  // The engines clear their done flags on the start edge, so the AND below only sees
  // this run's results.
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      bist_done_q <= 1'b0;
    end else if (bist_start) begin
      bist_sel_q <= 1'b1;
      bist_done_q <= 1'b0;
    end else if (bist_sel_q && (&engine_done)) begin
      bist_sel_q <= 1'b0;
      bist_done_q <= 1'b1;
    end
  end

  assign bist_sel = bist_sel_q;
  assign bist_done = bist_done_q;

endmodule
