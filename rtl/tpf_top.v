// Temporal-correlation prefetch engine for one memory channel's cache.
module tpf_top #(
  parameter REPLAY_STREAMS = 8
) (
  // CORE CLOCK AND RESET
  input         clk_core,
  input         rst_core_n,

  // OBSERVATION
  input         obs_valid,
  output        obs_ready,
  input  [39:0] obs_line,
  input         obs_hit,
  input         obs_demand,
  input  [5:0]  obs_source,

  // PREFETCH REQUEST
  output        pf_valid,
  input         pf_ready,
  output [39:0] pf_line,
  output [1:0]  pf_confidence,
  output [1:0]  pf_depth,

  // FEEDBACK
  input         fb_valid,
  output        fb_ready,
  input  [39:0] fb_line,
  input  [1:0]  fb_kind,

  // AHB-LITE
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [11:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,

  // TEST
  input         test_mode,
  input         scan_en,
  input  [59:0] scan_in,
  output [59:0] scan_out
);

endmodule
