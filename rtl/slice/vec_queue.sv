// Queue of requantized vectors waiting for the all-gather. An entry is filled
// one group at a time and counts as pushed with its last group.
module vec_queue #(
  parameter int DEPTH = agg_pkg::VQ_DEPTH,
  parameter int GROUPS = agg_pkg::AGG_SPACING,
  localparam int GROUP_WIDTH = 128 / GROUPS,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // Slice reset pin, for the checks only
  input  logic                   slice_rst_n,
  input  logic                   cfg_virus,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic [GROUP_BITS-1:0]  write_group,
  input  logic [GROUP_WIDTH-1:0] write_data,
  input  logic                   push,
  input  logic                   pop,
  output logic [127:0]           head
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [127:0]        entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
    end
  end

  // Entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic                   load;
      logic                   group_clk;
      logic [GROUP_WIDTH-1:0] data;

      assign load = write & (write_ptr == PTR_BITS'(k)) & (write_group == GROUP_BITS'(g));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (load),
        .force_open (cfg_virus),
        .scan_en    (scan_en),
        .gclk       (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (load) begin
          data <= write_data;
        end
      end

      assign entry[k][GROUP_WIDTH*g +: GROUP_WIDTH] = data;
    end
  end

  assign head = entry[read_ptr];

  // Command rules
  gather_when_ready: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    pop |-> (count != '0));

  queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    write |-> ((count != (PTR_BITS + 1)'(DEPTH)) || pop));

  push_with_write: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    push |-> write);

endmodule
