// Aggregated sums are requantized as sat8((s * scale + round(shift)) >>> shift).
// The sums of a node are copied after its last beat, so the multipliers switch
// once per node and not on every beat. The product is built from two 4-bit
// halves of the scale, and the range check uses a mask of the bits above the
// result, so it runs beside the shift. Each stage carries the settings of its
// own layer because nodes can end in consecutive cycles.
module agg_requant (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_virus,
  input  logic               scan_en,

  input  logic [7:0]         scale1,
  input  logic [4:0]         shift1,
  input  logic [7:0]         scale2,
  input  logic [4:0]         shift2,

  input  logic               sum_valid,
  input  logic               sum_layer,
  input  logic signed [19:0] sum [16],

  output logic               vec_valid,
  output logic [127:0]       vec_data
);

  logic [30:0]        round [2];
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               layer1;
  logic               layer2;
  logic [7:0]         scale;
  logic signed [4:0]  scale_low;
  logic signed [4:0]  scale_high;
  logic [30:0]        round_sel;
  logic [4:0]         shift_sel;
  logic [31:7]        mask;
  logic signed [19:0] node_sum [16];
  logic signed [23:0] part_low [16];
  logic signed [23:0] part_high [16];
  logic signed [31:0] rounded [16];
  logic [7:0]         shifted [16];
  logic [7:0]         low_byte [16];
  logic [15:0]        over;
  logic [15:0]        under;
  logic               copy_clk;

  // Rounding constants
  always_ff @(posedge clk) begin
    round[0] <= (shift1 == 5'd0) ? 31'd0 : (31'd1 << (shift1 - 5'd1));
    round[1] <= (shift2 == 5'd0) ? 31'd0 : (31'd1 << (shift2 - 5'd1));
  end

  // Stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      vec_valid <= 1'b0;
    end else begin
      valid1 <= sum_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      vec_valid <= valid3;
    end
  end

  // Sums of the node
  clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .force_open (cfg_virus),
    .scan_en    (scan_en),
    .gclk       (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (sum_valid) begin
      layer1 <= sum_layer;
      scale <= sum_layer ? scale2 : scale1;
      node_sum <= sum;
    end
  end

  // Partial products
  assign scale_low = {1'b0, scale[3:0]};
  assign scale_high = {1'b0, scale[7:4]};

  always_ff @(posedge clk) begin
    layer2 <= layer1;
    round_sel <= round[layer1];
    for (int f = 0; f < 16; f++) begin
      part_low[f] <= 24'(node_sum[f] * scale_low);
      part_high[f] <= 24'(node_sum[f] * scale_high);
    end
  end

  // Product and rounding
  always_ff @(posedge clk) begin
    shift_sel <= layer2 ? shift2 : shift1;
    for (int f = 0; f < 16; f++) begin
      rounded[f] <= 32'(part_low[f]) + (32'(part_high[f]) <<< 4) + signed'({1'b0, round_sel});
    end
  end

  // Shift and range check. The mask marks the bits that must all equal the sign
  // for the shifted value to fit in eight bits.
  always_comb begin
    for (int b = 7; b < 32; b++) begin
      mask[b] = (6'(shift_sel) + 6'd7 <= 6'(b));
    end
    for (int f = 0; f < 16; f++) begin
      shifted[f] = 8'(rounded[f] >>> shift_sel);
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 16; f++) begin
      low_byte[f] <= shifted[f];
      over[f] <= ~rounded[f][31] & ((rounded[f][31:7] & mask) != '0);
      under[f] <= rounded[f][31] & ((~rounded[f][31:7] & mask) != '0);
    end
  end

  // Saturation, written into the vector queue on the next edge
  always_comb begin
    for (int f = 0; f < 16; f++) begin
      if (over[f]) begin
        vec_data[8*f +: 8] = 8'h7f;
      end else if (under[f]) begin
        vec_data[8*f +: 8] = 8'h80;
      end else begin
        vec_data[8*f +: 8] = low_byte[f];
      end
    end
  end

endmodule
