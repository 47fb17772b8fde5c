// Offset-order record banks, one a way, read for replay and written at close.
module tpf_record (
  input         clk,
  input         test_mode,
  input         scan_en,
  input         bist_sel,

  // ACCESS IN CYCLE A+2
  input  [7:0]  access_set,
  input         read_valid,
  input         read_way,
  input         write_valid,
  input         write_way,
  input  [63:0] write_record,

  // RECORD IN CYCLE A+3
  output [63:0] record,

  // BIST PORTS OF THE TWO WAYS
  input         bist_way0_ce,
  input         bist_way0_we,
  input  [7:0]  bist_way0_addr,
  input  [63:0] bist_way0_wdata,
  output [63:0] bist_way0_rdata,
  input         bist_way1_ce,
  input         bist_way1_we,
  input  [7:0]  bist_way1_addr,
  input  [63:0] bist_way1_wdata,
  output [63:0] bist_way1_rdata
);

  // A read and a write never meet, because no lookup or update starts in the cycle
  // that an update writes back.
  wire        read0 = read_valid && !read_way;
  wire        read1 = read_valid && read_way;
  wire        write0 = write_valid && !write_way;
  wire        write1 = write_valid && write_way;
  wire [63:0] read_word0;
  wire [63:0] read_word1;
  reg         read_way_q;

  // BANKS
  tpf_sram_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_way0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (read0 || write0),
    .we         (write0),
    .addr       (access_set),
    .wdata      (write_record),
    .rdata      (read_word0),
    .bist_ce    (bist_way0_ce),
    .bist_we    (bist_way0_we),
    .bist_addr  (bist_way0_addr),
    .bist_wdata (bist_way0_wdata),
    .bist_rdata (bist_way0_rdata)
  );

  tpf_sram_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_way1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (read1 || write1),
    .we         (write1),
    .addr       (access_set),
    .wdata      (write_record),
    .rdata      (read_word1),
    .bist_ce    (bist_way1_ce),
    .bist_we    (bist_way1_we),
    .bist_addr  (bist_way1_addr),
    .bist_wdata (bist_way1_wdata),
    .bist_rdata (bist_way1_rdata)
  );

  // WAY SELECT
  always @(posedge clk) begin
    read_way_q <= read_way;
  end

  assign record = read_way_q ? read_word1 : read_word0;

endmodule
