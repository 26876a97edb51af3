// 256 x 128 macro with the BIST port and registered read data
module sram_256x128 (
  input  logic         clk,
  input  logic         cfg_virus,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,

  output logic [127:0] rdata
);

  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [127:0] port_wdata;
  logic [127:0] macro_rdata;

  // Port select
  assign port_ce = bist_sel ? bist_ce : ce;
  assign port_we = port_ce & (bist_sel ? bist_we : we);
  assign port_addr = bist_sel ? bist_addr : addr;
  assign port_wdata = bist_sel ? bist_wdata : wdata;

  // The virus setting keeps the macro selected in every cycle, reading the
  // address already on the port. Readers take rdata only in the cycle after
  // their own read, and the weight address stays on one word while it is used.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (port_ce | cfg_virus),
    .we_in   (port_we),
    .addr_in (port_addr),
    .wd_in   (port_wdata),
    .rd_out  (macro_rdata)
  );

  // The read data register loads in every cycle. The macro output holds between
  // reads, so the register switches only after a read.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
