// AXI4-Lite slave of the control registers, in the s_axil_aclk domain. It
// takes one access at a time, a read before a waiting write, and hands it to
// ctrl_regs by flipping req_toggle with the other req_* fields held until
// resp_toggle flips back. While the core is seen in reset it accepts nothing
// and answers an access already handed over with SLVERR and read data 0.
module axil_front (
  input  logic        s_axil_aclk,
  input  logic        lite_rst_n,
  input  logic        core_rst_n,
  input  logic        core_rst_seen_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_toggle,
  input  logic [31:0] resp_rdata,

  input  logic        irq_core,
  output logic        irq
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge s_axil_aclk) begin
    if (!lite_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  logic        arready_q;
  logic        awready_q;
  logic        pending;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic        irq_q;

  logic        idle;
  logic        read_taken;
  logic        write_taken;
  logic        answered;

  // Port outputs
  assign s_axil_arready = arready_q & lite_rst_n & core_rst_n;
  assign s_axil_awready = awready_q & lite_rst_n & core_rst_n;
  assign s_axil_wready = awready_q & lite_rst_n & core_rst_n;
  assign s_axil_bvalid = bvalid_q & lite_rst_n;
  assign s_axil_rvalid = rvalid_q & lite_rst_n;
  assign s_axil_bresp = {slverr_q, 1'b0};
  assign s_axil_rresp = {slverr_q, 1'b0};
  assign s_axil_rdata = rdata_q;
  assign irq = irq_q;

  // Access steps
  assign idle = !arready_q && !awready_q && !pending && !bvalid_q && !rvalid_q;
  assign read_taken = s_axil_arvalid && s_axil_arready;
  assign write_taken = s_axil_awvalid && s_axil_wvalid && s_axil_awready;
  assign answered = pending && (resp_toggle == req_toggle);

  always_ff @(posedge s_axil_aclk) begin
    if (!lite_rst_n) begin
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      pending <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= '0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_core;

      // Ready for one cycle, reads first
      arready_q <= idle && core_rst_seen_n && s_axil_arvalid;
      awready_q <= idle && core_rst_seen_n && !s_axil_arvalid
                   && s_axil_awvalid && s_axil_wvalid;

      // Hand the access over
      if (read_taken) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b0;
        req_addr <= s_axil_araddr;
        pending <= 1'b1;
      end
      if (write_taken) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b1;
        req_addr <= s_axil_awaddr;
        req_wdata <= s_axil_wdata;
        req_wstrb <= s_axil_wstrb;
        pending <= 1'b1;
      end

      // Response from the core
      if (answered) begin
        pending <= 1'b0;
        slverr_q <= 1'b0;
        bvalid_q <= req_write;
        rvalid_q <= !req_write;
        if (!req_write) begin
          rdata_q <= resp_rdata;
        end
      end else if (pending && !core_rst_seen_n) begin
        // The register file holds its toggles through a core reset. We turn
        // req_toggle back to keep the access from running after it.
        pending <= 1'b0;
        slverr_q <= 1'b1;
        bvalid_q <= req_write;
        rvalid_q <= !req_write;
        rdata_q <= '0;
        req_toggle <= !req_toggle;
      end

      // Response taken
      if (bvalid_q && s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (rvalid_q && s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // The ready gating by core_rst_n matters only at its fall, which comes
  // with the pin. When it rises, core_rst_seen_n still holds both ready
  // registers low for two more edges, so the path from the core synchronizer
  // to awready, wready and arready is a false path. This checks that premise.
  ready_low_at_core_release: assert property (
    @(posedge s_axil_aclk) disable iff (!checks_on || lite_rst_n !== 1'b1)
    $rose(core_rst_n) |-> !arready_q && !awready_q
  );

endmodule
