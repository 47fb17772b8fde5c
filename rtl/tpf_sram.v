// SRAM macro wrapper, selecting the fakeram macro by its size.
module tpf_sram #(
  parameter ADDR_BITS = 8,
  parameter DATA_BITS = 34
) (
  input                  clk,
  input                  ce,
  input                  we,
  input  [ADDR_BITS-1:0] addr,
  input  [DATA_BITS-1:0] wdata,
  output [DATA_BITS-1:0] rdata
);

  // Every branch names its block g_macro, so the macro is always u_sram.g_macro.u_macro.
  generate
    if (ADDR_BITS == 11 && DATA_BITS == 39) begin : g_macro
      fakeram7_2048x39 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
      );
    end else if (ADDR_BITS == 8 && DATA_BITS == 34) begin : g_macro
      fakeram7_256x34 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
      );
    end else if (ADDR_BITS == 8 && DATA_BITS == 64) begin : g_macro
      fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
      );
    end else begin : g_unsupported
      // No macro of this size exists, so elaboration must stop here.
      tpf_sram_size_not_available u_macro ();
    end
  endgenerate

endmodule
