// Double-buffered operand vector of the dense update
module operand_buf #(
  parameter int LANES = agg_pkg::LANES,
  localparam int BYTES = (LANES / 2 >= 8) ? LANES / 16 : 1,
  localparam int GROUPS = 128 / BYTES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                  clk,
  input  logic                  cfg_virus,
  input  logic                  scan_en,

  input  logic                  write,
  input  logic                  write_half,
  input  logic [1023:0]         write_data,

  input  logic                  read,
  input  logic                  read_half,
  input  logic [GROUP_BITS-1:0] read_group,
  output logic [8*BYTES-1:0]    operand
);

  logic [1023:0] half_data [2];
  logic [1:0]    half_load;
  logic [1:0]    half_clk;
  logic          operand_clk;

  // Halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_load[h] = write & (write_half == h[0]);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (half_load[h]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (half_clk[h])
    );

    logic [1023:0] data;

    always_ff @(posedge half_clk[h]) begin
      if (half_load[h]) begin
        data <= write_data;
      end
    end

    assign half_data[h] = data;
  end

  // Operand read
  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (read),
    .force_open (cfg_virus),
    .scan_en    (scan_en),
    .gclk       (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (read) begin
      operand <= half_data[read_half][8*BYTES*read_group +: 8*BYTES];
    end
  end

endmodule
