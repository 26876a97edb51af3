// Feature slice of the aggregation engine
module agg_slice (
  input  logic          clk,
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

  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out
);

  localparam int BYTES = (agg_pkg::LANES / 2 >= 8) ? agg_pkg::LANES / 16 : 1;
  localparam int GROUP_BITS = $clog2(128 / BYTES);
  localparam int VEC_WIDTH = 128 / agg_pkg::AGG_SPACING;
  localparam int VEC_GROUP_BITS = (agg_pkg::AGG_SPACING > 1) ? $clog2(agg_pkg::AGG_SPACING) : 1;

  // Registered ports
  logic          rst_n_q;
  logic          agg_valid_q;
  logic          agg_first_q;
  logic          agg_last_q;
  logic          agg_zero_q;
  logic          agg_layer_q;
  logic [8:0]    agg_row_q;
  logic          gather_q;
  logic          dense_valid_q;
  logic          dense_layer_q;
  logic          dense_half_q;
  logic          wb_valid_q;
  logic [8:0]    wb_row_q;
  logic          gather_in_valid_q;
  logic          gather_in_half_q;
  logic [1023:0] gather_in_data_q;
  logic          load_valid_q;
  logic [1:0]    load_target_q;
  logic [8:0]    load_addr_q;
  logic [127:0]  load_data_q;
  logic          virus_q;
  logic [7:0]    agg_scale1_q;
  logic [4:0]    agg_shift1_q;
  logic [7:0]    agg_scale2_q;
  logic [4:0]    agg_shift2_q;
  logic [7:0]    dense_scale1_q;
  logic [4:0]    dense_shift1_q;
  logic          dense_relu1_q;
  logic [7:0]    dense_scale2_q;
  logic [4:0]    dense_shift2_q;
  logic          dense_relu2_q;
  logic          bist_inject_en_q;
  logic [2:0]    bist_inject_macro_q;
  logic          mbist_start_q;

  // Datapath
  logic                        sum_valid;
  logic                        sum_layer;
  logic signed [19:0]          sum [16];
  logic                        vec_write;
  logic [VEC_GROUP_BITS-1:0]   vec_group;
  logic [VEC_WIDTH-1:0]        vec_data;
  logic                        vec_push;
  logic [127:0]                gather_head;
  logic                        operand_read;
  logic                        operand_half;
  logic [GROUP_BITS-1:0]       operand_group;
  logic [8*BYTES-1:0]          operand;
  logic                        acc_valid;
  logic                        acc_layer;
  logic signed [31:0]          acc [16];
  logic                        result_load;
  logic [127:0]                result_next;
  logic [127:0]                wb_head;

  // Macro ports
  logic [1:0]    feature_ce;
  logic [1:0]    feature_we;
  logic [7:0]    feature_addr;
  logic [127:0]  feature_wdata;
  logic [1:0]    embed_ce;
  logic [1:0]    embed_we;
  logic [7:0]    embed_addr [2];
  logic [127:0]  embed_wdata;
  logic [1:0]    weight_ce;
  logic [1:0]    weight_we;
  logic [5:0]    weight_addr;
  logic [255:0]  weight_wdata;
  logic [127:0]  feature_rdata [2];
  logic [127:0]  embed_rdata [2];
  logic [255:0]  weight_rdata [2];
  logic [127:0]  rdata_row [4];

  // BIST
  logic          bist_sel;
  logic [5:0]    bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic [127:0]  bist_wdata_row [4];
  logic [255:0]  bist_wdata_weight [2];
  logic          mbist_done_next;
  logic [5:0]    mbist_fail_next;

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  slice_io u_io (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_n                 (rst_n),
    .bcast_agg_valid       (bcast_agg_valid),
    .bcast_agg_first       (bcast_agg_first),
    .bcast_agg_last        (bcast_agg_last),
    .bcast_agg_zero        (bcast_agg_zero),
    .bcast_agg_layer       (bcast_agg_layer),
    .bcast_agg_row         (bcast_agg_row),
    .bcast_gather          (bcast_gather),
    .bcast_dense_valid     (bcast_dense_valid),
    .bcast_dense_layer     (bcast_dense_layer),
    .bcast_dense_half      (bcast_dense_half),
    .bcast_wb_valid        (bcast_wb_valid),
    .bcast_wb_row          (bcast_wb_row),
    .gather_out_valid      (gather_out_valid),
    .gather_out_data       (gather_out_data),
    .gather_in_valid       (gather_in_valid),
    .gather_in_half        (gather_in_half),
    .gather_in_data        (gather_in_data),
    .load_valid            (load_valid),
    .load_target           (load_target),
    .load_addr             (load_addr),
    .load_data             (load_data),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .cfg_virus             (cfg_virus),
    .cfg_agg_scale1        (cfg_agg_scale1),
    .cfg_agg_shift1        (cfg_agg_shift1),
    .cfg_agg_scale2        (cfg_agg_scale2),
    .cfg_agg_shift2        (cfg_agg_shift2),
    .cfg_dense_scale1      (cfg_dense_scale1),
    .cfg_dense_shift1      (cfg_dense_shift1),
    .cfg_dense_relu1       (cfg_dense_relu1),
    .cfg_dense_scale2      (cfg_dense_scale2),
    .cfg_dense_shift2      (cfg_dense_shift2),
    .cfg_dense_relu2       (cfg_dense_relu2),
    .cfg_bist_inject_en    (cfg_bist_inject_en),
    .cfg_bist_inject_macro (cfg_bist_inject_macro),
    .mbist_start           (mbist_start),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .rst_n_q               (rst_n_q),
    .agg_valid_q           (agg_valid_q),
    .agg_first_q           (agg_first_q),
    .agg_last_q            (agg_last_q),
    .agg_zero_q            (agg_zero_q),
    .agg_layer_q           (agg_layer_q),
    .agg_row_q             (agg_row_q),
    .gather_q              (gather_q),
    .dense_valid_q         (dense_valid_q),
    .dense_layer_q         (dense_layer_q),
    .dense_half_q          (dense_half_q),
    .wb_valid_q            (wb_valid_q),
    .wb_row_q              (wb_row_q),
    .gather_in_valid_q     (gather_in_valid_q),
    .gather_in_half_q      (gather_in_half_q),
    .gather_in_data_q      (gather_in_data_q),
    .load_valid_q          (load_valid_q),
    .load_target_q         (load_target_q),
    .load_addr_q           (load_addr_q),
    .load_data_q           (load_data_q),
    .virus_q               (virus_q),
    .agg_scale1_q          (agg_scale1_q),
    .agg_shift1_q          (agg_shift1_q),
    .agg_scale2_q          (agg_scale2_q),
    .agg_shift2_q          (agg_shift2_q),
    .dense_scale1_q        (dense_scale1_q),
    .dense_shift1_q        (dense_shift1_q),
    .dense_relu1_q         (dense_relu1_q),
    .dense_scale2_q        (dense_scale2_q),
    .dense_shift2_q        (dense_shift2_q),
    .dense_relu2_q         (dense_relu2_q),
    .bist_inject_en_q      (bist_inject_en_q),
    .bist_inject_macro_q   (bist_inject_macro_q),
    .mbist_start_q         (mbist_start_q),
    .gather_head           (gather_head),
    .result_load           (result_load),
    .result_next           (result_next),
    .mbist_done_next       (mbist_done_next),
    .mbist_fail_next       (mbist_fail_next)
  );

  // Aggregation
  nbr_agg u_agg (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .slice_rst_n   (rst_n),
    .cfg_virus     (virus_q),
    .scan_en       (scan_en),
    .agg_valid     (agg_valid_q),
    .agg_first     (agg_first_q),
    .agg_last      (agg_last_q),
    .agg_zero      (agg_zero_q),
    .agg_layer     (agg_layer_q),
    .agg_row       (agg_row_q),
    .load_valid    (load_valid_q),
    .load_target   (load_target_q),
    .load_addr     (load_addr_q),
    .load_data     (load_data_q),
    .wb_valid      (wb_valid_q),
    .wb_row        (wb_row_q),
    .wb_data       (wb_head),
    .feature_ce    (feature_ce),
    .feature_we    (feature_we),
    .feature_addr  (feature_addr),
    .feature_wdata (feature_wdata),
    .embed_ce      (embed_ce),
    .embed_we      (embed_we),
    .embed_addr    (embed_addr),
    .embed_wdata   (embed_wdata),
    .feature_rdata (feature_rdata),
    .embed_rdata   (embed_rdata),
    .sum_valid     (sum_valid),
    .sum_layer     (sum_layer),
    .sum           (sum)
  );

  agg_requant u_agg_requant (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .slice_rst_n (rst_n),
    .cfg_virus (virus_q),
    .scan_en   (scan_en),
    .scale1    (agg_scale1_q),
    .shift1    (agg_shift1_q),
    .scale2    (agg_scale2_q),
    .shift2    (agg_shift2_q),
    .sum_valid (sum_valid),
    .sum_layer (sum_layer),
    .sum       (sum),
    .vec_write (vec_write),
    .vec_group (vec_group),
    .vec_data  (vec_data),
    .vec_push  (vec_push)
  );

  vec_queue u_vec_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .slice_rst_n (rst_n),
    .cfg_virus   (virus_q),
    .scan_en     (scan_en),
    .write       (vec_write),
    .write_group (vec_group),
    .write_data  (vec_data),
    .push        (vec_push),
    .pop         (gather_q),
    .head        (gather_head)
  );

  // Dense update
  operand_buf u_operand_buf (
    .clk        (clk),
    .cfg_virus  (virus_q),
    .scan_en    (scan_en),
    .write      (gather_in_valid_q),
    .write_half (gather_in_half_q),
    .write_data (gather_in_data_q),
    .read       (operand_read),
    .read_half  (operand_half),
    .read_group (operand_group),
    .operand    (operand)
  );

  mac_array u_mac_array (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .slice_rst_n   (rst_n),
    .cfg_virus     (virus_q),
    .scan_en       (scan_en),
    .dense_valid   (dense_valid_q),
    .dense_layer   (dense_layer_q),
    .dense_half    (dense_half_q),
    .load_valid    (load_valid_q),
    .load_target   (load_target_q),
    .load_word     (load_addr_q[6:0]),
    .load_data     (load_data_q),
    .operand_read  (operand_read),
    .operand_half  (operand_half),
    .operand_group (operand_group),
    .operand       (operand),
    .weight_ce     (weight_ce),
    .weight_we     (weight_we),
    .weight_addr   (weight_addr),
    .weight_wdata  (weight_wdata),
    .weight_rdata  (weight_rdata),
    .acc_valid     (acc_valid),
    .acc_layer     (acc_layer),
    .acc           (acc)
  );

  dense_requant u_dense_requant (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .slice_rst_n (rst_n),
    .cfg_virus   (virus_q),
    .scan_en     (scan_en),
    .scale1      (dense_scale1_q),
    .shift1      (dense_shift1_q),
    .relu1       (dense_relu1_q),
    .scale2      (dense_scale2_q),
    .shift2      (dense_shift2_q),
    .relu2       (dense_relu2_q),
    .acc_valid   (acc_valid),
    .acc_layer   (acc_layer),
    .acc         (acc),
    .result_load (result_load),
    .result_next (result_next),
    .wb_pop      (wb_valid_q),
    .wb_head     (wb_head)
  );

  // Macros 0 and 1 hold feature rows, 2 and 3 first-layer embedding rows
  for (genvar m = 0; m < 2; m++) begin : g_feature
    sram_256x128 u_sram (
      .clk        (clk),
      .cfg_virus  (virus_q),
      .ce         (feature_ce[m]),
      .we         (feature_we[m]),
      .addr       (feature_addr),
      .wdata      (feature_wdata),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce[m]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata_row[m]),
      .rdata      (feature_rdata[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_embed
    sram_256x128 u_sram (
      .clk        (clk),
      .cfg_virus  (virus_q),
      .ce         (embed_ce[m]),
      .we         (embed_we[m]),
      .addr       (embed_addr[m]),
      .wdata      (embed_wdata),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce[m + 2]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata_row[m + 2]),
      .rdata      (embed_rdata[m])
    );
  end

  // Macros 4 and 5 hold the weights of output halves 0 and 1
  for (genvar m = 0; m < 2; m++) begin : g_weight
    sram_64x256 u_sram (
      .clk        (clk),
      .cfg_virus  (virus_q),
      .ce         (weight_ce[m]),
      .we         (weight_we[m]),
      .addr       (weight_addr),
      .wdata      (weight_wdata),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce[m + 4]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr[5:0]),
      .bist_wdata (bist_wdata_weight[m]),
      .rdata      (weight_rdata[m])
    );
  end

  // Memory BIST
  assign rdata_row[0] = feature_rdata[0];
  assign rdata_row[1] = feature_rdata[1];
  assign rdata_row[2] = embed_rdata[0];
  assign rdata_row[3] = embed_rdata[1];

  slice_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .start             (mbist_start_q),
    .inject_en         (bist_inject_en_q),
    .inject_macro      (bist_inject_macro_q),
    .bist_sel          (bist_sel),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata_row    (bist_wdata_row),
    .bist_wdata_weight (bist_wdata_weight),
    .rdata_row         (rdata_row),
    .rdata_weight      (weight_rdata),
    .done              (mbist_done_next),
    .fail              (mbist_fail_next)
  );

endmodule
