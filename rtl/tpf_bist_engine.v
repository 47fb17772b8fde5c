// March C- engine for one SRAM, with a pipelined read compare.
module tpf_bist_engine #(
  parameter ADDR_BITS = 8,
  parameter DATA_BITS = 34
) (
  input                  clk,
  input                  rst_n,
  input                  start,
  output                 done,
  output                 fail,
  output [ADDR_BITS-1:0] fail_addr,

  // MEMORY SIDE
  output                 mem_ce,
  output                 mem_we,
  output [ADDR_BITS-1:0] mem_addr,
  output [DATA_BITS-1:0] mem_wdata,
  input  [DATA_BITS-1:0] mem_rdata
);

  localparam GROUPS = (DATA_BITS + 7) / 8;
  localparam [ADDR_BITS-1:0] LAST_ADDR = {ADDR_BITS{1'b1}};

  // March elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up
  reg                 running_q;
  reg                 busy_q;
  reg                 done_q;
  reg [2:0]           element_q;
  reg                 second_q;            // second operation of a two-operation element
  reg [ADDR_BITS-1:0] addr_q;

  reg                 mem_ce_q;
  reg                 mem_we_q;
  reg [ADDR_BITS-1:0] mem_addr_q;
  reg                 mem_value_q;         // data written, or data expected on a read

  reg                 check1_valid_q;
  reg                 check1_expect_q;
  reg [ADDR_BITS-1:0] check1_addr_q;
  reg                 check2_valid_q;
  reg [GROUPS-1:0]    check2_groups_q;
  reg [ADDR_BITS-1:0] check2_addr_q;

  reg                 fail_q;
  reg [ADDR_BITS-1:0] fail_addr_q;

  // OPERATION DECODE
  wire two_ops = (element_q != 3'd0) && (element_q != 3'd5);
  wire op_read = (element_q != 3'd0) && !second_q;
  wire read_value = (element_q == 3'd2) || (element_q == 3'd4);
  wire write_value = (element_q == 3'd1) || (element_q == 3'd3);
  wire down = (element_q == 3'd3) || (element_q == 3'd4);
  wire last_op_of_word = !two_ops || second_q;
  wire last_word = down ? (addr_q == {ADDR_BITS{1'b0}}) : (addr_q == LAST_ADDR);
  wire next_down = (element_q == 3'd2) || (element_q == 3'd3);

  // SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= {ADDR_BITS{1'b0}};
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= {ADDR_BITS{1'b0}};
    end else if (running_q) begin
      if (!last_op_of_word) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_word) begin
          addr_q <= down ? addr_q - 1'b1 : addr_q + 1'b1;
        end else if (element_q == 3'd5) begin
          running_q <= 1'b0;
        end else begin
          element_q <= element_q + 3'd1;
          addr_q <= next_down ? LAST_ADDR : {ADDR_BITS{1'b0}};
        end
      end
    end
  end

  // MEMORY PORT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
      mem_addr_q <= {ADDR_BITS{1'b0}};
      mem_value_q <= 1'b0;
    end else begin
      mem_ce_q <= running_q && !start;
      mem_we_q <= running_q && !start && !op_read;
      mem_addr_q <= addr_q;
      mem_value_q <= op_read ? read_value : write_value;
    end
  end

  assign mem_ce = mem_ce_q;
  assign mem_we = mem_we_q;
  assign mem_addr = mem_addr_q;
  assign mem_wdata = {DATA_BITS{mem_value_q}};

  // COMPARE PIPELINE
  // Read data arrives the cycle after the read. The mismatch is first reduced to byte
  // groups and registered, and the fail state is updated one cycle later.
  reg [8*GROUPS-1:0] difference;
  reg [GROUPS-1:0]   group_mismatch;
  integer            g;

  always @(*) begin
    difference = {8*GROUPS{1'b0}};
    difference[DATA_BITS-1:0] = mem_rdata ^ {DATA_BITS{check1_expect_q}};
    for (g = 0; g < GROUPS; g = g + 1)
      group_mismatch[g] = |difference[8*g +: 8];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      check1_valid_q <= 1'b0;
      check1_expect_q <= 1'b0;
      check1_addr_q <= {ADDR_BITS{1'b0}};
      check2_valid_q <= 1'b0;
      check2_groups_q <= {GROUPS{1'b0}};
      check2_addr_q <= {ADDR_BITS{1'b0}};
    end else begin
      check1_valid_q <= mem_ce_q && !mem_we_q && !start;
      check1_expect_q <= mem_value_q;
      check1_addr_q <= mem_addr_q;
      check2_valid_q <= check1_valid_q && !start;
      check2_groups_q <= group_mismatch;
      check2_addr_q <= check1_addr_q;
    end
  end

  // RESULT
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_addr_q <= {ADDR_BITS{1'b0}};
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_addr_q <= {ADDR_BITS{1'b0}};
    end else begin
      if (check2_valid_q && (|check2_groups_q) && !fail_q) begin
        fail_q <= 1'b1;
        fail_addr_q <= check2_addr_q;
      end
      if (busy_q && !running_q && !mem_ce_q && !check1_valid_q && !check2_valid_q) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;
  assign fail_addr = fail_addr_q;

endmodule
