// SRAM collar with the BIST port mux and the scan bypass register.
module tpf_sram_collar #(
  parameter ADDR_BITS = 8,
  parameter DATA_BITS = 34
) (
  input                  clk,
  input                  test_mode,
  input                  scan_en,
  input                  bist_sel,

  // FUNCTIONAL PORT
  input                  ce,
  input                  we,
  input  [ADDR_BITS-1:0] addr,
  input  [DATA_BITS-1:0] wdata,
  output [DATA_BITS-1:0] rdata,

  // BIST PORT
  input                  bist_ce,
  input                  bist_we,
  input  [ADDR_BITS-1:0] bist_addr,
  input  [DATA_BITS-1:0] bist_wdata,
  output [DATA_BITS-1:0] bist_rdata
);

  wire                 port_ce;
  wire                 port_we;
  wire [ADDR_BITS-1:0] port_addr;
  wire [DATA_BITS-1:0] port_wdata;
  wire [DATA_BITS-1:0] macro_rdata;
  wire [DATA_BITS-1:0] control_fold;
  reg  [DATA_BITS-1:0] bypass_q;

  // PORT SELECT
  assign port_ce = bist_sel ? bist_ce : ce;
  assign port_we = bist_sel ? bist_we : we;
  assign port_addr = bist_sel ? bist_addr : addr;
  assign port_wdata = bist_sel ? bist_wdata : wdata;

  // MACRO
  tpf_sram #(
    .ADDR_BITS (ADDR_BITS),
    .DATA_BITS (DATA_BITS)
  ) u_sram (
    .clk   (clk),
    .ce    (port_ce & ~test_mode),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (macro_rdata)
  );

  // SCAN BYPASS
  // In test mode the register folds every macro input into the read data, so the
  // logic driving the macro is observed and the logic after it is controlled. Its clock
  // runs only in test mode. The load still selects on test_mode, so that the functional
  // modes' case analysis keeps the macro inputs' paths into the register untimed.
  wire bypass_clk;

  assign control_fold = {{(DATA_BITS - ADDR_BITS - 2){1'b0}}, port_ce, port_we, port_addr};

  tpf_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gclk        (bypass_clk)
  );

  always @(posedge bypass_clk) begin
    if (test_mode)
      bypass_q <= port_wdata ^ control_fold;
  end

  // Single mux level on the read path, which carries the index compare.
  assign rdata = test_mode ? bypass_q : macro_rdata;
  assign bist_rdata = rdata;

endmodule
