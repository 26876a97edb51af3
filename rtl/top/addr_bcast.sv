// Spine stages of the slice command bundle, one copy per column then per slice
module addr_bcast (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_agg_valid,
  input  logic        issue_agg_first,
  input  logic        issue_agg_last,
  input  logic        issue_agg_zero,
  input  logic        issue_agg_layer,
  input  logic [8:0]  issue_agg_row,
  input  logic        issue_gather,
  input  logic        issue_dense_valid,
  input  logic        issue_dense_layer,
  input  logic        issue_dense_half,
  input  logic        issue_wb_valid,
  input  logic [8:0]  issue_wb_row,

  output logic [7:0]  bcast_agg_valid,
  output logic [7:0]  bcast_agg_first,
  output logic [7:0]  bcast_agg_last,
  output logic [7:0]  bcast_agg_zero,
  output logic [7:0]  bcast_agg_layer,
  output logic [71:0] bcast_agg_row,
  output logic [7:0]  bcast_gather,
  output logic [7:0]  bcast_dense_valid,
  output logic [7:0]  bcast_dense_layer,
  output logic [7:0]  bcast_dense_half,
  output logic [7:0]  bcast_wb_valid,
  output logic [71:0] bcast_wb_row
);

  localparam int COLUMNS = 4;
  localparam int SLICES = 8;

  // Flag order in a bundle
  localparam int AGG_VALID = 0;
  localparam int AGG_FIRST = 1;
  localparam int AGG_LAST = 2;
  localparam int AGG_ZERO = 3;
  localparam int AGG_LAYER = 4;
  localparam int GATHER = 5;
  localparam int DENSE_VALID = 6;
  localparam int DENSE_LAYER = 7;
  localparam int DENSE_HALF = 8;
  localparam int WB_VALID = 9;
  localparam int FLAGS = 10;

  logic [FLAGS-1:0] issue_flags;
  logic [FLAGS-1:0] column_flags [COLUMNS];
  logic [8:0]       column_agg_row [COLUMNS];
  logic [8:0]       column_wb_row [COLUMNS];
  logic [FLAGS-1:0] slice_flags [SLICES];
  logic [8:0]       slice_agg_row [SLICES];
  logic [8:0]       slice_wb_row [SLICES];

  assign issue_flags[AGG_VALID] = issue_agg_valid;
  assign issue_flags[AGG_FIRST] = issue_agg_first;
  assign issue_flags[AGG_LAST] = issue_agg_last;
  assign issue_flags[AGG_ZERO] = issue_agg_zero;
  assign issue_flags[AGG_LAYER] = issue_agg_layer;
  assign issue_flags[GATHER] = issue_gather;
  assign issue_flags[DENSE_VALID] = issue_dense_valid;
  assign issue_flags[DENSE_LAYER] = issue_dense_layer;
  assign issue_flags[DENSE_HALF] = issue_dense_half;
  assign issue_flags[WB_VALID] = issue_wb_valid;

  // First stage, per column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_flags[c] <= '0;
      end else begin
        column_flags[c] <= issue_flags;
      end
    end

    always_ff @(posedge clk) begin
      column_agg_row[c] <= issue_agg_row;
      column_wb_row[c] <= issue_wb_row;
    end
  end

  // Second stage, per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_flags[s] <= '0;
      end else begin
        slice_flags[s] <= column_flags[s % COLUMNS];
      end
    end

    always_ff @(posedge clk) begin
      slice_agg_row[s] <= column_agg_row[s % COLUMNS];
      slice_wb_row[s] <= column_wb_row[s % COLUMNS];
    end

    assign bcast_agg_valid[s] = slice_flags[s][AGG_VALID];
    assign bcast_agg_first[s] = slice_flags[s][AGG_FIRST];
    assign bcast_agg_last[s] = slice_flags[s][AGG_LAST];
    assign bcast_agg_zero[s] = slice_flags[s][AGG_ZERO];
    assign bcast_agg_layer[s] = slice_flags[s][AGG_LAYER];
    assign bcast_gather[s] = slice_flags[s][GATHER];
    assign bcast_dense_valid[s] = slice_flags[s][DENSE_VALID];
    assign bcast_dense_layer[s] = slice_flags[s][DENSE_LAYER];
    assign bcast_dense_half[s] = slice_flags[s][DENSE_HALF];
    assign bcast_wb_valid[s] = slice_flags[s][WB_VALID];
    assign bcast_agg_row[9*s +: 9] = slice_agg_row[s];
    assign bcast_wb_row[9*s +: 9] = slice_wb_row[s];
  end

endmodule
