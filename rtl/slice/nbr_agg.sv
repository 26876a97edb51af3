// The aggregator adds one neighbor row per cycle into sixteen 20-bit sums. A
// beat reads its row from the feature macros in layer 1 or the embedding macros
// in layer 2, with row bit 8 choosing the macro, and the sums take the row two
// edges after the read. The first beat of a node loads the sums and a zero beat
// clears them. Feature loads and write-backs share the same macro ports. Each
// embedding macro has its own address, because a write-back into one may meet a
// layer-2 read of the other.
module nbr_agg (
  input  logic               clk,
  input  logic               rst_n,
  // Slice reset pin, for the checks only
  input  logic               slice_rst_n,
  input  logic               cfg_virus,
  input  logic               scan_en,

  input  logic               agg_valid,
  input  logic               agg_first,
  input  logic               agg_last,
  input  logic               agg_zero,
  input  logic               agg_layer,
  input  logic [8:0]         agg_row,

  input  logic               load_valid,
  input  logic [1:0]         load_target,
  input  logic [8:0]         load_addr,
  input  logic [127:0]       load_data,

  input  logic               wb_valid,
  input  logic [8:0]         wb_row,
  input  logic [127:0]       wb_data,

  output logic [1:0]         feature_ce,
  output logic [1:0]         feature_we,
  output logic [7:0]         feature_addr,
  output logic [127:0]       feature_wdata,
  output logic [1:0]         embed_ce,
  output logic [1:0]         embed_we,
  output logic [7:0]         embed_addr [2],
  output logic [127:0]       embed_wdata,
  input  logic [127:0]       feature_rdata [2],
  input  logic [127:0]       embed_rdata [2],

  output logic               sum_valid,
  output logic               sum_layer,
  output logic signed [19:0] sum [16]
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  logic              read;
  logic              load_feature;
  logic              valid1;
  logic              first1;
  logic              last1;
  logic              zero1;
  logic              layer1;
  logic              bank1;
  logic              valid2;
  logic              first2;
  logic              last2;
  logic              zero2;
  logic              layer2;
  logic              bank2;
  logic [127:0]      row_data;
  logic signed [7:0] row_byte [16];
  logic              sum_clk;

  // Macro requests
  assign read = agg_valid & ~agg_zero;
  assign load_feature = load_valid & (load_target == agg_pkg::LOAD_FEATURE);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      feature_we[m] = load_feature & (load_addr[8] == m[0]);
      feature_ce[m] = feature_we[m] | (read & ~agg_layer & (agg_row[8] == m[0]));
      embed_we[m] = wb_valid & (wb_row[8] == m[0]);
      embed_ce[m] = embed_we[m] | (read & agg_layer & (agg_row[8] == m[0]));
      embed_addr[m] = embed_we[m] ? wb_row[7:0] : agg_row[7:0];
    end
  end

  assign feature_addr = load_feature ? load_addr[7:0] : agg_row[7:0];
  assign feature_wdata = load_data;
  assign embed_wdata = wb_data;

  // Beat pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid1 <= agg_valid;
      valid2 <= valid1;
      sum_valid <= valid2 & last2;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= agg_first;
    last1 <= agg_last;
    zero1 <= agg_zero;
    layer1 <= agg_layer;
    bank1 <= agg_row[8];
    first2 <= first1;
    last2 <= last1;
    zero2 <= zero1;
    layer2 <= layer1;
    bank2 <= bank1;
  end

  // Sums
  always_comb begin
    case ({layer2, bank2})
      2'b00: row_data = feature_rdata[0];
      2'b01: row_data = feature_rdata[1];
      2'b10: row_data = embed_rdata[0];
      default: row_data = embed_rdata[1];
    endcase
    for (int f = 0; f < 16; f++) begin
      row_byte[f] = row_data[8*f +: 8];
    end
  end

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid2),
    .force_open (cfg_virus),
    .scan_en    (scan_en),
    .gclk       (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (valid2) begin
      sum_layer <= layer2;
      for (int f = 0; f < 16; f++) begin
        if (zero2) begin
          sum[f] <= '0;
        end else if (first2) begin
          sum[f] <= 20'(row_byte[f]);
        end else begin
          sum[f] <= sum[f] + 20'(row_byte[f]);
        end
      end
    end
  end

  // Command rules
  wb_beside_read: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    !(wb_valid && read && agg_layer && (wb_row[8] == agg_row[8])));

  load_outside_tile: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    !(load_valid && (agg_valid || wb_valid)));

  for (genvar k = 1; k < agg_pkg::AGG_SPACING; k++) begin : g_spacing
    last_beat_spacing: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
      (agg_valid && agg_last) |-> !$past(agg_valid && agg_last, k));
  end

endmodule
