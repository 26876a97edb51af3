// Four-state start of risnjak_agg: no control output is unknown once both resets have acted

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.709;
  localparam int RESET_ACLK_CYCLES = 6;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;

  logic          clk;
  logic          rst_n;
  logic          s_axil_aclk;
  logic          s_axil_aresetn;
  logic          s_axil_awvalid;
  wire           s_axil_awready;
  logic [7:0]    s_axil_awaddr;
  logic          s_axil_wvalid;
  wire           s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  wire           s_axil_bvalid;
  logic          s_axil_bready;
  wire  [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  wire           s_axil_arready;
  logic [7:0]    s_axil_araddr;
  wire           s_axil_rvalid;
  logic          s_axil_rready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           irq;
  logic          s_axis_load_tvalid;
  wire           s_axis_load_tready;
  logic [511:0]  s_axis_load_tdata;
  logic          s_axis_load_tlast;
  logic          s_axis_desc_tvalid;
  wire           s_axis_desc_tready;
  logic [127:0]  s_axis_desc_tdata;
  logic [0:0]    s_axis_desc_tuser;
  logic          s_axis_desc_tlast;
  wire           m_axis_emb_tvalid;
  logic          m_axis_emb_tready;
  wire  [511:0]  m_axis_emb_tdata;
  wire  [6:0]    m_axis_emb_tuser;
  wire           m_axis_emb_tlast;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  risnjak_agg dut (.*);

  // Every output but the two data buses, 37 bits
  wire [36:0] control = {
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
    s_axil_rresp, irq, s_axis_load_tready, s_axis_desc_tready, m_axis_emb_tvalid, m_axis_emb_tuser,
    m_axis_emb_tlast, scan_out
  };

  string names [37];
  int unknown_bits;
  int unknown_cycles;
  int first_unknown_cycle;

  function automatic void name_bits();
    int bit_index;
    bit_index = 36;
    names[bit_index--] = "s_axil_awready";
    names[bit_index--] = "s_axil_wready";
    names[bit_index--] = "s_axil_bvalid";
    for (int i = 1; i >= 0; i--) names[bit_index--] = $sformatf("s_axil_bresp[%0d]", i);
    names[bit_index--] = "s_axil_arready";
    names[bit_index--] = "s_axil_rvalid";
    for (int i = 1; i >= 0; i--) names[bit_index--] = $sformatf("s_axil_rresp[%0d]", i);
    names[bit_index--] = "irq";
    names[bit_index--] = "s_axis_load_tready";
    names[bit_index--] = "s_axis_desc_tready";
    names[bit_index--] = "m_axis_emb_tvalid";
    for (int i = 6; i >= 0; i--) names[bit_index--] = $sformatf("m_axis_emb_tuser[%0d]", i);
    names[bit_index--] = "m_axis_emb_tlast";
    for (int i = 15; i >= 0; i--) names[bit_index--] = $sformatf("scan_out[%0d]", i);
  endfunction

  // Clocks: s_axil_aclk rises with every other clk edge
  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2);
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #(CLK_PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  initial begin
    name_bits();
    unknown_bits = 0;
    unknown_cycles = 0;
    first_unknown_cycle = -1;

    // Idle, known inputs from time zero
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    s_axis_load_tvalid = 1'b0;
    s_axis_load_tdata = '0;
    s_axis_load_tlast = 1'b0;
    s_axis_desc_tvalid = 1'b0;
    s_axis_desc_tdata = '0;
    s_axis_desc_tuser = '0;
    s_axis_desc_tlast = 1'b0;
    m_axis_emb_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets held, then released away from the edges
    repeat (2 * RESET_ACLK_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (!$isunknown(control)) continue;
      unknown_cycles++;
      if (first_unknown_cycle < 0) begin
        first_unknown_cycle = cycle;
        for (int i = 0; i < 37; i++) begin
          if ($isunknown(control[i])) begin
            unknown_bits++;
            $display("xcheck: %s is %b at cycle %0d after release", names[i], control[i], cycle + SETTLE_CYCLES);
          end
        end
      end
    end

    $display("xcheck: %0d of %0d cycles had an unknown control output, %0d bits at the first",
             unknown_cycles, CHECK_CYCLES, unknown_bits);
    if (unknown_cycles == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
