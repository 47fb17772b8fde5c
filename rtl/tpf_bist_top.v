// Top BIST controller: ring banks, slice controllers, quiesce and re-initialization.
module tpf_bist_top (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          start,              // pulse from the core registers
  output         busy,
  output         done,
  output [15:0]  cycles,
  output [17:0]  fail,
  output [197:0] fail_addr,          // SRAM n at [11n+10:11n]
  output         quiesce,
  output         reinit,

  // SLICE CONTROLLERS
  output [3:0]   slice_start,
  input  [3:0]   slice_done,
  input  [15:0]  slice_fail,
  input  [127:0] slice_fail_addr,

  // RING BANKS
  output         ring_sel,
  output         even_ce,
  output         even_we,
  output [10:0]  even_addr,
  output [38:0]  even_wdata,
  input  [38:0]  even_rdata,
  output         odd_ce,
  output         odd_we,
  output [10:0]  odd_addr,
  output [38:0]  odd_wdata,
  input  [38:0]  odd_rdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] DRAIN = 2'd1;
  localparam [1:0] MARCH = 2'd2;
  localparam [1:0] FINISH = 2'd3;

  reg [1:0]  state_q;
  reg [3:0]  drain_q;
  reg        march_start_q;
  reg        bist_sel_q;             // ring collar select
  reg        busy_q;
  reg        done_q;
  reg        quiesce_q;
  reg        reinit_q;
  reg [15:0] cycles_q;

  wire       even_done;
  wire       odd_done;
  wire       even_fail;
  wire       odd_fail;
  wire [10:0] even_fail_addr;
  wire [10:0] odd_fail_addr;

  // A start is taken when idle, including the cycle of reinit.
  wire accept_start = start && (state_q == IDLE || state_q == FINISH);

  // CLOCK GATES
  // Nothing in the controller changes in the idle state without a start, and the ring
  // engines run from their start until the select falls, after both are done. Reset
  // opens both gates.
  wire control_clk;
  wire engine_clk;

  tpf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start || (state_q != IDLE) || !rst_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  tpf_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (march_start_q || bist_sel_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // CONTROL
  // The slices finish a 256-word march long before the ring banks, and their done flags
  // are sampled only once both ring engines are done, after any earlier done has cleared.
  always @(posedge control_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      drain_q <= 4'd0;
      march_start_q <= 1'b0;
      bist_sel_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      quiesce_q <= 1'b0;
      reinit_q <= 1'b0;
    end else begin
      march_start_q <= 1'b0;
      reinit_q <= 1'b0;
      case (state_q)
        DRAIN: begin
          drain_q <= drain_q + 4'd1;
          if (drain_q == 4'd15) begin
            state_q <= MARCH;
            march_start_q <= 1'b1;
            bist_sel_q <= 1'b1;
          end
        end
        MARCH: begin
          if (!march_start_q && even_done && odd_done && (&slice_done)) begin
            state_q <= FINISH;
            bist_sel_q <= 1'b0;
            busy_q <= 1'b0;
            done_q <= 1'b1;
            reinit_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
          quiesce_q <= 1'b0;
        end
      endcase
      if (accept_start) begin
        state_q <= DRAIN;
        drain_q <= 4'd0;
        busy_q <= 1'b1;
        done_q <= 1'b0;
        quiesce_q <= 1'b1;
      end
    end
  end

  // CYCLE COUNT
  always @(posedge control_clk) begin
    if (!rst_n)
      cycles_q <= 16'd0;
    else if (accept_start)
      cycles_q <= 16'd0;
    else if (busy_q)
      cycles_q <= cycles_q + 16'd1;
  end

  // RING ENGINES
  tpf_bist_engine #(
    .ADDR_BITS (11),
    .DATA_BITS (39)
  ) u_even (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (march_start_q),
    .done      (even_done),
    .fail      (even_fail),
    .fail_addr (even_fail_addr),
    .mem_ce    (even_ce),
    .mem_we    (even_we),
    .mem_addr  (even_addr),
    .mem_wdata (even_wdata),
    .mem_rdata (even_rdata)
  );

  tpf_bist_engine #(
    .ADDR_BITS (11),
    .DATA_BITS (39)
  ) u_odd (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (march_start_q),
    .done      (odd_done),
    .fail      (odd_fail),
    .fail_addr (odd_fail_addr),
    .mem_ce    (odd_ce),
    .mem_we    (odd_we),
    .mem_addr  (odd_addr),
    .mem_wdata (odd_wdata),
    .mem_rdata (odd_rdata)
  );

  // RESULTS
  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_slice_addr
      assign fail_addr[11*(n+2) +: 11] = {3'b000, slice_fail_addr[8*n +: 8]};
    end
  endgenerate

  assign fail_addr[10:0] = even_fail_addr;
  assign fail_addr[21:11] = odd_fail_addr;
  assign fail = {slice_fail, odd_fail, even_fail};

  assign busy = busy_q;
  assign done = done_q;
  assign cycles = cycles_q;
  assign quiesce = quiesce_q;
  assign reinit = reinit_q;
  assign slice_start = {4{march_start_q}};
  assign ring_sel = bist_sel_q;

endmodule
