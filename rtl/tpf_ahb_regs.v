// AHB-Lite register slave with the hclk end of the register crossings.
module tpf_ahb_regs (
  input         hclk,
  input         hresetn,           // raw, for hreadyout and the early address phase
  input         rst_n,             // hresetn synchronized into hclk
  input         core_rst_n,        // rst_core_n synchronized into hclk
  input         scan_en,

  // AHB-LITE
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

  // CONFIGURATION TRANSFER TO THE CORE
  output        cfg_req,
  output [70:0] cfg_data,          // walk budget [70:67], source mask [66:3], CTRL [2:0]
  input         cfg_ack,

  // CORE ACCESS
  output        access_req,
  output [7:0]  access_addr,       // haddr[9:2]
  output        access_write,
  output        access_wdata,      // hwdata[0]
  input         access_ack,
  input  [31:0] access_rdata,
  input         access_error,

  // STATUS FROM THE CORE
  input  [3:0]  core_status        // BIST fail, BIST done, BIST busy, ready
);

  localparam [31:0] DESIGN_ID = 32'h54504631;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] DECODE = 2'd1;
  localparam [1:0] CORE = 2'd2;
  localparam [1:0] ERROR = 2'd3;

  // Either reset clears this end of every crossing.
  wire crossing_rst_n = rst_n & core_rst_n;

  wire       cfg_ack_sync;
  wire       access_ack_sync;
  wire [3:0] status_sync;

  tpf_sync #(
    .WIDTH (1)
  ) u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (crossing_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  tpf_sync #(
    .WIDTH (1)
  ) u_access_ack_sync (
    .clk   (hclk),
    .rst_n (crossing_rst_n),
    .d     (access_ack),
    .q     (access_ack_sync)
  );

  tpf_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (crossing_rst_n),
    .d     (core_status),
    .q     (status_sync)
  );

  // CORE RESET AS DATA
  // core_rst_n asserts without a clock, so it reaches the transfer registers at different
  // moments. They read this copy instead, which asserts at an hclk edge. Only the crossing
  // ends and STATUS.CORE_RESET take core_rst_n itself.
  reg core_reset_q;

  always @(posedge hclk) begin
    core_reset_q <= !core_rst_n;
  end

  // ADDRESS PHASE
  reg  [11:0] phase_addr_q;
  reg         phase_write_q;
  reg  [2:0]  phase_size_q;
  reg         phase_core_reset_q;  // the core was in reset at the address phase
  wire        early_q;

  wire address_valid = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);

  // The address phase registers have no reset, so a transfer that arrives while the
  // internal reset still holds is kept. The core's reset state is taken with the address
  // phase, since a transfer that starts while the core is in reset ends with ERROR.
  always @(posedge hclk) begin
    if (address_valid) begin
      phase_addr_q <= haddr;
      phase_write_q <= hwrite;
      phase_size_q <= hsize;
      phase_core_reset_q <= core_reset_q;
    end
  end

  // Marks a transfer taken during the internal reset. Only hresetn itself clears it.
  tpf_async_flag u_early (
    .clk     (hclk),
    .clear_n (hresetn),
    .set     (address_valid && !rst_n),
    .clear   (rst_n),
    .q       (early_q)
  );

  // DECODE
  wire [9:0] word = phase_addr_q[11:2];
  wire is_id = (word == 10'd0);
  wire is_ctrl = (word == 10'd1);
  wire is_mask_lo = (word == 10'd2);
  wire is_mask_hi = (word == 10'd3);
  wire is_budget = (word == 10'd4);
  wire is_status = (word == 10'd5);
  wire is_bist_ctrl = (word == 10'd6);
  wire is_bist_result = (word == 10'd7) || (word == 10'd8);
  wire is_fail_addr = (word >= 10'd16) && (word <= 10'd33);
  wire is_counter = (word >= 10'd64) && (word <= 10'd72);
  wire word_access = (phase_size_q == 3'd2) && (phase_addr_q[1:0] == 2'b00);
  wire local_write = is_ctrl || is_mask_lo || is_mask_hi || is_budget;
  wire local_read = local_write || is_id || is_status;
  wire core_read = is_bist_result || is_fail_addr || is_counter;
  wire needs_core = phase_write_q ? is_bist_ctrl : core_read;
  wire allowed = phase_write_q ? (local_write || is_bist_ctrl) : (local_read || core_read);
  wire bad = !word_access || !allowed;

  // REGISTERS
  reg [1:0]  state_q;
  reg        hreadyout_q;
  reg        hresp_q;
  reg [31:0] hrdata_q;
  reg [2:0]  ctrl_q;
  reg [31:0] mask_lo_q;
  reg [31:0] mask_hi_q;
  reg [3:0]  budget_q;
  reg        cfg_req_q;
  reg        cfg_dirty_q;              // configuration changed since the last transfer
  reg [70:0] cfg_data_q;
  reg        access_req_q;
  reg [7:0]  access_addr_q;
  reg        access_write_q;
  reg        access_wdata_q;

  wire cfg_write = (state_q == DECODE) && !bad && !needs_core && phase_write_q;
  wire cfg_pending = cfg_dirty_q || cfg_req_q;
  wire [5:0] status = {cfg_pending, status_sync[3:1], !core_rst_n, status_sync[0]};

  reg [31:0] read_data;

  always @(*) begin
    case (word[2:0])
      3'd0:    read_data = DESIGN_ID;
      3'd1:    read_data = {29'd0, ctrl_q};
      3'd2:    read_data = mask_lo_q;
      3'd3:    read_data = mask_hi_q;
      3'd4:    read_data = {28'd0, budget_q};
      default: read_data = {26'd0, status};
    endcase
  end

  // The configuration registers are written only from the decode state, and reset.
  wire config_clk;

  tpf_clock_gate u_config_gate (
    .clk         (hclk),
    .enable      ((state_q == DECODE) || !rst_n),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl_q <= 3'b110;
      mask_lo_q <= 32'hFFFFFFFF;
      mask_hi_q <= 32'hFFFFFFFF;
      budget_q <= 4'd4;
    end else if (cfg_write) begin
      if (is_ctrl)
        ctrl_q <= hwdata[2:0];
      if (is_mask_lo)
        mask_lo_q <= hwdata;
      if (is_mask_hi)
        mask_hi_q <= hwdata;
      if (is_budget)
        budget_q <= hwdata[3:0];
    end
  end

  // TRANSFER CONTROL
  always @(posedge hclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          hresp_q <= 1'b0;
          if (early_q || address_valid) begin
            state_q <= DECODE;
            hreadyout_q <= 1'b0;
          end else begin
            hreadyout_q <= 1'b1;
          end
        end
        DECODE: begin
          if (bad || (needs_core && (phase_core_reset_q || core_reset_q))) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
            hrdata_q <= 32'd0;
          end else if (needs_core) begin
            state_q <= CORE;
          end else begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            if (!phase_write_q)
              hrdata_q <= read_data;
          end
        end
        CORE: begin
          if (core_reset_q) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
            hrdata_q <= 32'd0;
          end else if (access_req_q && access_ack_sync) begin
            if (access_error) begin
              state_q <= ERROR;
              hresp_q <= 1'b1;
              hrdata_q <= 32'd0;
            end else begin
              state_q <= IDLE;
              hreadyout_q <= 1'b1;
              hrdata_q <= access_rdata;
            end
          end
        end
        default: begin                 // first ERROR cycle, the second follows in IDLE
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // CORE ACCESS HANDSHAKE
  // The request waits for the previous acknowledge to fall, and the held address and
  // data stay stable until the acknowledge arrives.
  always @(posedge hclk) begin
    if (!crossing_rst_n) begin
      access_req_q <= 1'b0;
      access_addr_q <= 8'd0;
      access_write_q <= 1'b0;
      access_wdata_q <= 1'b0;
    end else if (access_req_q) begin
      if (access_ack_sync)
        access_req_q <= 1'b0;
    end else if (state_q == CORE && !access_ack_sync) begin
      access_req_q <= 1'b1;
      access_addr_q <= phase_addr_q[9:2];
      access_write_q <= phase_write_q;
      access_wdata_q <= hwdata[0];
    end
  end

  assign access_req = access_req_q;
  assign access_addr = access_addr_q;
  assign access_write = access_write_q;
  assign access_wdata = access_wdata_q;

  // CONFIGURATION TRANSFER
  // Every change and every reset of either side sends the whole configuration. A write
  // that lands during a transfer leaves the flag set, so the next transfer carries it.
  wire cfg_send = !cfg_req_q && !cfg_ack_sync && cfg_dirty_q;

  always @(posedge hclk) begin
    if (!crossing_rst_n) begin
      cfg_req_q <= 1'b0;
      cfg_dirty_q <= 1'b1;
    end else begin
      if (cfg_send)
        cfg_req_q <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req_q <= 1'b0;
      cfg_dirty_q <= cfg_write || (cfg_dirty_q && !cfg_send);
    end
  end

  wire transfer_clk;

  tpf_clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (cfg_send),
    .test_enable (scan_en),
    .gclk        (transfer_clk)
  );

  always @(posedge transfer_clk) begin
    cfg_data_q <= {budget_q, mask_hi_q, mask_lo_q, ctrl_q};
  end

  assign cfg_req = cfg_req_q;
  assign cfg_data = cfg_data_q;

  // OUTPUTS
  // hreadyout is high whenever hresetn is low, and low while a transfer taken during the
  // internal reset waits.
  assign hreadyout = !hresetn || (hreadyout_q && !early_q);
  assign hresp = hresetn && hresp_q;
  assign hrdata = hrdata_q;

endmodule
