// Slice port registers
module slice_io (
  input  logic          clk,
  input  logic          scan_en,

  // Pins
  input  logic          rst_n,
  input  logic          bcast_agg_valid,
  input  logic          bcast_agg_first,
  input  logic          bcast_agg_last,
  input  logic          bcast_agg_zero,
  input  logic          bcast_agg_layer,
  input  logic [8:0]    bcast_agg_row,
  input  logic          bcast_gather,
  input  logic          bcast_dense_valid,
  input  logic          bcast_dense_layer,
  input  logic          bcast_dense_half,
  input  logic          bcast_wb_valid,
  input  logic [8:0]    bcast_wb_row,
  output logic          gather_out_valid,
  output logic [127:0]  gather_out_data,
  input  logic          gather_in_valid,
  input  logic          gather_in_half,
  input  logic [1023:0] gather_in_data,
  input  logic          load_valid,
  input  logic [1:0]    load_target,
  input  logic [8:0]    load_addr,
  input  logic [127:0]  load_data,
  output logic          result_valid,
  output logic [127:0]  result_data,
  input  logic          cfg_virus,
  input  logic [7:0]    cfg_agg_scale1,
  input  logic [4:0]    cfg_agg_shift1,
  input  logic [7:0]    cfg_agg_scale2,
  input  logic [4:0]    cfg_agg_shift2,
  input  logic [7:0]    cfg_dense_scale1,
  input  logic [4:0]    cfg_dense_shift1,
  input  logic          cfg_dense_relu1,
  input  logic [7:0]    cfg_dense_scale2,
  input  logic [4:0]    cfg_dense_shift2,
  input  logic          cfg_dense_relu2,
  input  logic          cfg_bist_inject_en,
  input  logic [2:0]    cfg_bist_inject_macro,
  input  logic          mbist_start,
  output logic          mbist_done,
  output logic [5:0]    mbist_fail,

  // Registered inputs
  output logic          rst_n_q,
  output logic          agg_valid_q,
  output logic          agg_first_q,
  output logic          agg_last_q,
  output logic          agg_zero_q,
  output logic          agg_layer_q,
  output logic [8:0]    agg_row_q,
  output logic          gather_q,
  output logic          dense_valid_q,
  output logic          dense_layer_q,
  output logic          dense_half_q,
  output logic          wb_valid_q,
  output logic [8:0]    wb_row_q,
  output logic          gather_in_valid_q,
  output logic          gather_in_half_q,
  output logic [1023:0] gather_in_data_q,
  output logic          load_valid_q,
  output logic [1:0]    load_target_q,
  output logic [8:0]    load_addr_q,
  output logic [127:0]  load_data_q,
  output logic          virus_q,
  output logic [7:0]    agg_scale1_q,
  output logic [4:0]    agg_shift1_q,
  output logic [7:0]    agg_scale2_q,
  output logic [4:0]    agg_shift2_q,
  output logic [7:0]    dense_scale1_q,
  output logic [4:0]    dense_shift1_q,
  output logic          dense_relu1_q,
  output logic [7:0]    dense_scale2_q,
  output logic [4:0]    dense_shift2_q,
  output logic          dense_relu2_q,
  output logic          bist_inject_en_q,
  output logic [2:0]    bist_inject_macro_q,
  output logic          mbist_start_q,

  // Output sources
  input  logic [127:0]  gather_head,
  input  logic          result_load,
  input  logic [127:0]  result_next,
  input  logic          mbist_done_next,
  input  logic [5:0]    mbist_fail_next
);

  logic gather_out_clk;
  logic result_clk;

  // Reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Commands
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      agg_valid_q <= 1'b0;
      gather_q <= 1'b0;
      dense_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
      gather_in_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      agg_valid_q <= bcast_agg_valid;
      gather_q <= bcast_gather;
      dense_valid_q <= bcast_dense_valid;
      wb_valid_q <= bcast_wb_valid;
      gather_in_valid_q <= gather_in_valid;
      load_valid_q <= load_valid;
      mbist_start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    agg_first_q <= bcast_agg_first;
    agg_last_q <= bcast_agg_last;
    agg_zero_q <= bcast_agg_zero;
    agg_layer_q <= bcast_agg_layer;
    agg_row_q <= bcast_agg_row;
    dense_layer_q <= bcast_dense_layer;
    dense_half_q <= bcast_dense_half;
    wb_row_q <= bcast_wb_row;
    gather_in_half_q <= gather_in_half;
    load_target_q <= load_target;
    load_addr_q <= load_addr;
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      virus_q <= 1'b0;
      bist_inject_en_q <= 1'b0;
    end else begin
      virus_q <= cfg_virus;
      bist_inject_en_q <= cfg_bist_inject_en;
    end
  end

  always_ff @(posedge clk) begin
    agg_scale1_q <= cfg_agg_scale1;
    agg_shift1_q <= cfg_agg_shift1;
    agg_scale2_q <= cfg_agg_scale2;
    agg_shift2_q <= cfg_agg_shift2;
    dense_scale1_q <= cfg_dense_scale1;
    dense_shift1_q <= cfg_dense_shift1;
    dense_relu1_q <= cfg_dense_relu1;
    dense_scale2_q <= cfg_dense_scale2;
    dense_shift2_q <= cfg_dense_shift2;
    dense_relu2_q <= cfg_dense_relu2;
    bist_inject_macro_q <= cfg_bist_inject_macro;
  end

  // Wide input data
  always_ff @(posedge clk) begin
    gather_in_data_q <= gather_in_data;
    load_data_q <= load_data;
  end

  // Gather output
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      gather_out_valid <= 1'b0;
    end else begin
      gather_out_valid <= gather_q;
    end
  end

  clock_gate u_gather_out_gate (
    .clk        (clk),
    .enable     (gather_q),
    .force_open (virus_q),
    .scan_en    (scan_en),
    .gclk       (gather_out_clk)
  );

  always_ff @(posedge gather_out_clk) begin
    if (gather_q) begin
      gather_out_data <= gather_head;
    end
  end

  // Result output
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .force_open (virus_q),
    .scan_en    (scan_en),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_load) begin
      result_data <= result_next;
    end
  end

  // BIST status
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= mbist_done_next;
      mbist_fail <= mbist_fail_next;
    end
  end

endmodule
