`timescale 1ns/1ps
// The AHB-Lite slave alone, with core_rst_n asserting at the edge where a core read's
// acknowledge is taken, as each transfer register may see it on either side of that edge.
module tpf_reset_split_tb;
  localparam SPLIT_REGISTERS = 5;                 // state, hreadyout, hresp, hrdata, phase core reset
  localparam PATTERNS = 1 << (SPLIT_REGISTERS + 1);
  localparam [1:0] CORE = 2'd2;
  localparam [11:0] COUNTER_ADDRESS = 12'h100;    // first counter, a core register
  localparam [31:0] ANSWER = 32'h1234_5678;

  reg         hclk = 1'b0;
  reg         hresetn = 1'b0;
  reg         rst_n = 1'b0;
  reg         core_rst_early_n = 1'b0;            // falls half a cycle before the split edge
  reg         core_rst_late_n = 1'b0;             // falls just after it
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         access_ack = 1'b0;
  reg         split_edge = 1'b0;
  reg         data_phase = 1'b0;
  reg         judged = 1'b0;
  integer     errors = 0;

  always #1 hclk = !hclk;

  // EARLY AND LATE COPIES
  wire        early_access_req;
  wire        late_access_req;
  wire [31:0] early_hrdata;
  wire [31:0] late_hrdata;
  wire        early_hreadyout;
  wire        late_hreadyout;
  wire        early_hresp;
  wire        late_hresp;

  tpf_ahb_regs early (
    .hclk (hclk), .hresetn (hresetn), .rst_n (rst_n), .core_rst_n (core_rst_early_n), .scan_en (1'b0),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (1'b0), .hsize (3'd2), .hwdata (32'd0),
    .hready (1'b1), .hrdata (early_hrdata), .hreadyout (early_hreadyout), .hresp (early_hresp),
    .cfg_req (), .cfg_data (), .cfg_ack (1'b0),
    .access_req (early_access_req), .access_addr (), .access_write (), .access_wdata (),
    .access_ack (access_ack), .access_rdata (ANSWER), .access_error (1'b0), .core_status (4'd0)
  );

  tpf_ahb_regs late (
    .hclk (hclk), .hresetn (hresetn), .rst_n (rst_n), .core_rst_n (core_rst_late_n), .scan_en (1'b0),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (1'b0), .hsize (3'd2), .hwdata (32'd0),
    .hready (1'b1), .hrdata (late_hrdata), .hreadyout (late_hreadyout), .hresp (late_hresp),
    .cfg_req (), .cfg_data (), .cfg_ack (1'b0),
    .access_req (late_access_req), .access_addr (), .access_write (), .access_wdata (),
    .access_ack (access_ack), .access_rdata (ANSWER), .access_error (1'b0), .core_status (4'd0)
  );

  // SPLIT COPIES
  // Bit r of a pattern takes register r from the early copy after the split edge, and the
  // top bit gives the copy's own reset the early timing. Every other register follows the
  // copy's own timing.
  genvar p;
  generate
    for (p = 0; p < PATTERNS; p = p + 1) begin : g_split
      localparam [SPLIT_REGISTERS:0] PATTERN = p;
      wire [31:0] hrdata;
      wire        hreadyout;
      wire        hresp;
      reg         error_first = 1'b0;
      reg         answered = 1'b0;

      tpf_ahb_regs dut (
        .hclk (hclk), .hresetn (hresetn), .rst_n (rst_n),
        .core_rst_n (PATTERN[SPLIT_REGISTERS] ? core_rst_early_n : core_rst_late_n), .scan_en (1'b0),
        .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (1'b0), .hsize (3'd2), .hwdata (32'd0),
        .hready (1'b1), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
        .cfg_req (), .cfg_data (), .cfg_ack (1'b0),
        .access_req (), .access_addr (), .access_write (), .access_wdata (),
        .access_ack (access_ack), .access_rdata (ANSWER), .access_error (1'b0), .core_status (4'd0)
      );

      always @(posedge hclk) begin
        if (split_edge) begin
          #0.2;
          dut.state_q = PATTERN[0] ? early.state_q : late.state_q;
          dut.hreadyout_q = PATTERN[1] ? early.hreadyout_q : late.hreadyout_q;
          dut.hresp_q = PATTERN[2] ? early.hresp_q : late.hresp_q;
          dut.hrdata_q = PATTERN[3] ? early.hrdata_q : late.hrdata_q;
          dut.phase_core_reset_q = PATTERN[4] ? early.phase_core_reset_q : late.phase_core_reset_q;
        end
      end

      // The response as the master samples it, from the data phase on
      always @(posedge hclk) begin
        if (data_phase && !answered) begin
          if (!hreadyout) begin
            if (hresp)
              error_first <= 1'b1;
          end else if (hresp && !error_first) begin
            $error("SPLIT pattern %b: hresp high with hreadyout high, without the first ERROR cycle", PATTERN);
            errors = errors + 1;
            answered <= 1'b1;
          end else if (!hresp && error_first) begin
            $error("SPLIT pattern %b: the first ERROR cycle was followed by OKAY", PATTERN);
            errors = errors + 1;
            answered <= 1'b1;
          end else if (!hresp && hrdata !== ANSWER) begin
            $error("SPLIT pattern %b: OKAY with hrdata %h, the core answered %h", PATTERN, hrdata, ANSWER);
            errors = errors + 1;
            answered <= 1'b1;
          end else begin
            answered <= 1'b1;
          end
        end
      end

      always @(posedge judged) begin
        if (!answered) begin
          $error("SPLIT pattern %b: the read had no response", PATTERN);
          errors = errors + 1;
        end
      end
    end
  endgenerate

  // STIMULUS
  // Both resets end, a core read is sent, and the core answers it. The split edge is the
  // one at which the late copy takes the synchronized acknowledge in its CORE state.
  initial begin
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    core_rst_early_n = 1'b1;
    core_rst_late_n = 1'b1;
    repeat (4) @(negedge hclk);
    hsel = 1'b1;
    haddr = COUNTER_ADDRESS;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data_phase = 1'b1;
    wait (late_access_req);
    repeat (2) @(negedge hclk);
    access_ack = 1'b1;
    while (!(late.state_q == CORE && late_access_req && late.access_ack_sync))
      @(negedge hclk);
    core_rst_early_n = 1'b0;
    split_edge = 1'b1;
    @(posedge hclk);
    #0.1;
    core_rst_late_n = 1'b0;
    @(negedge hclk);
    split_edge = 1'b0;
    repeat (8) @(negedge hclk);
    judged = 1'b1;
    #0.1;
    $display("SPLIT early copy: hresp %b hrdata %h, late copy: hresp %b hrdata %h",
             early_hresp, early_hrdata, late_hresp, late_hrdata);
    if (errors == 0)
      $display("SPLIT PASS: %0d split patterns, each ended OKAY with the answer or with the ERROR pair", PATTERNS);
    else
      $display("SPLIT FAIL: %0d of %0d split patterns broke the response", errors, PATTERNS);
    $finish;
  end

  initial begin
    #2000;
    $error("SPLIT the read was never answered");
    $finish;
  end
endmodule
