// Aggregated sums are requantized as sat8((s * scale + round(shift)) >>> shift),
// a few features per cycle. The sums of a node are copied after its last beat
// and shifted down by one group per cycle, so the next node's beats can reuse the
// sum registers at once. The last beats of two nodes are at least GROUPS cycles
// apart, which frees the copy just in time. Each stage carries its own layer
// because the groups of two nodes can follow each other without a gap.
module agg_requant #(
  parameter int GROUPS = agg_pkg::AGG_SPACING,
  localparam int WIDTH = 16 / GROUPS,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // Slice reset pin, for the checks only
  input  logic                  slice_rst_n,
  input  logic                  cfg_virus,
  input  logic                  scan_en,

  input  logic [7:0]            scale1,
  input  logic [4:0]            shift1,
  input  logic [7:0]            scale2,
  input  logic [4:0]            shift2,

  input  logic                  sum_valid,
  input  logic                  sum_layer,
  input  logic signed [19:0]    sum [16],

  output logic                  vec_write,
  output logic [GROUP_BITS-1:0] vec_group,
  output logic [8*WIDTH-1:0]    vec_data,
  output logic                  vec_push
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  logic [30:0]           round [2];
  logic                  feeding;
  logic [GROUP_BITS-1:0] feed_group;
  logic                  held_load;
  logic                  held_clk;
  logic signed [19:0]    held [16];
  logic                  layer;
  logic [7:0]            scale;
  logic signed [4:0]     scale_low;
  logic signed [4:0]     scale_high;

  logic                  valid1;
  logic                  valid2;
  logic                  valid3;
  logic [GROUP_BITS-1:0] group1;
  logic [GROUP_BITS-1:0] group2;
  logic [GROUP_BITS-1:0] group3;
  logic                  layer1;
  logic [30:0]           round_sel;
  logic [4:0]            shift_sel;
  logic [31:7]           mask;
  logic signed [23:0]    part_low [WIDTH];
  logic signed [23:0]    part_high [WIDTH];
  logic signed [31:0]    rounded [WIDTH];
  logic [7:0]            shifted [WIDTH];
  logic [7:0]            low_byte [WIDTH];
  logic [WIDTH-1:0]      over;
  logic [WIDTH-1:0]      under;

  // Rounding constants
  always_ff @(posedge clk) begin
    round[0] <= (shift1 == 5'd0) ? 31'd0 : (31'd1 << (shift1 - 5'd1));
    round[1] <= (shift2 == 5'd0) ? 31'd0 : (31'd1 << (shift2 - 5'd1));
  end

  // Group sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_group <= '0;
    end else if (sum_valid) begin
      feeding <= 1'b1;
      feed_group <= '0;
    end else if (feeding) begin
      feeding <= (feed_group != LAST_GROUP);
      feed_group <= feed_group + 1'b1;
    end
  end

  // Sums of the node, shifted down by one group per cycle
  assign held_load = sum_valid | feeding;

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (held_load),
    .force_open (cfg_virus),
    .scan_en    (scan_en),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (sum_valid) begin
      held <= sum;
    end else if (feeding) begin
      for (int f = 0; f < 16 - WIDTH; f++) begin
        held[f] <= held[f + WIDTH];
      end
    end
  end

  always_ff @(posedge held_clk) begin
    if (sum_valid) begin
      layer <= sum_layer;
      scale <= sum_layer ? scale2 : scale1;
    end
  end

  // Stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= feeding;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    group1 <= feed_group;
    group2 <= group1;
    group3 <= group2;
  end

  // Partial products
  assign scale_low = {1'b0, scale[3:0]};
  assign scale_high = {1'b0, scale[7:4]};

  always_ff @(posedge clk) begin
    layer1 <= layer;
    round_sel <= round[layer];
    for (int u = 0; u < WIDTH; u++) begin
      part_low[u] <= 24'(held[u] * scale_low);
      part_high[u] <= 24'(held[u] * scale_high);
    end
  end

  // Product and rounding
  always_ff @(posedge clk) begin
    shift_sel <= layer1 ? shift2 : shift1;
    for (int u = 0; u < WIDTH; u++) begin
      rounded[u] <= 32'(part_low[u]) + (32'(part_high[u]) <<< 4) + signed'({1'b0, round_sel});
    end
  end

  // Shift and range check. The mask marks the bits that must all equal the sign
  // for the shifted value to fit in eight bits.
  always_comb begin
    for (int b = 7; b < 32; b++) begin
      mask[b] = (6'(shift_sel) + 6'd7 <= 6'(b));
    end
    for (int u = 0; u < WIDTH; u++) begin
      shifted[u] = 8'(rounded[u] >>> shift_sel);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < WIDTH; u++) begin
      low_byte[u] <= shifted[u];
      over[u] <= ~rounded[u][31] & ((rounded[u][31:7] & mask) != '0);
      under[u] <= rounded[u][31] & ((~rounded[u][31:7] & mask) != '0);
    end
  end

  // Saturation, written into the vector queue on the next edge
  always_comb begin
    for (int u = 0; u < WIDTH; u++) begin
      if (over[u]) begin
        vec_data[8*u +: 8] = 8'h7f;
      end else if (under[u]) begin
        vec_data[8*u +: 8] = 8'h80;
      end else begin
        vec_data[8*u +: 8] = low_byte[u];
      end
    end
  end

  assign vec_write = valid3;
  assign vec_group = group3;
  assign vec_push = valid3 & (group3 == LAST_GROUP);

  // Command rules
  requant_free: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    sum_valid |-> (!feeding || (feed_group == LAST_GROUP)));

endmodule
