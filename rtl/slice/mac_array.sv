// The dense array multiplies the gathered vector by the slice's 16 weight
// columns with LANES INT8 lanes and sums into sixteen INT32 accumulators. Each
// weight macro holds 8 output columns of both layers and serves half the lanes,
// so a word of 32 weights lasts 64 / LANES cycles. In step n, lane k takes
// weight m = n * LANES / 2 + k of its half, which joins input m / 8 to column
// m % 8, so both halves use the same operand bytes.
module mac_array #(
  parameter int LANES = agg_pkg::LANES,
  localparam int HALF_LANES = LANES / 2,
  localparam int STEPS = 2048 / LANES,
  localparam int STEP_BITS = $clog2(STEPS),
  localparam int WORD_STEPS = 32 / HALF_LANES,
  localparam int WORD_STEP_BITS = $clog2(WORD_STEPS),
  localparam int BYTES = (HALF_LANES >= 8) ? HALF_LANES / 8 : 1,
  localparam int GROUP_BITS = $clog2(128 / BYTES),
  localparam int COLUMN_BITS = 16 + $clog2(BYTES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // Slice reset pin, for the checks only
  input  logic                  slice_rst_n,
  input  logic                  cfg_virus,
  input  logic                  scan_en,

  input  logic                  dense_valid,
  input  logic                  dense_layer,
  input  logic                  dense_half,

  input  logic                  load_valid,
  input  logic [1:0]            load_target,
  input  logic [6:0]            load_word,
  input  logic [127:0]          load_data,

  output logic                  operand_read,
  output logic                  operand_half,
  output logic [GROUP_BITS-1:0] operand_group,
  input  logic [8*BYTES-1:0]    operand,

  output logic [1:0]            weight_ce,
  output logic [1:0]            weight_we,
  output logic [5:0]            weight_addr,
  output logic [255:0]          weight_wdata,
  input  logic [255:0]          weight_rdata [2],

  output logic                  acc_valid,
  output logic                  acc_layer,
  output logic signed [31:0]    acc [16]
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  logic                         fetch;
  logic                         running;
  logic [STEP_BITS-1:0]         step;
  logic                         node_half;
  logic                         node_layer;
  logic                         layer_now;
  logic                         weight_read;
  logic                         load_low;
  logic                         load_high;
  logic [127:0]                 low_half;
  logic                         low_clk;

  logic                         valid1;
  logic                         valid2;
  logic                         valid3;
  logic                         valid4;
  logic                         first1;
  logic                         first2;
  logic                         first3;
  logic                         first4;
  logic                         last1;
  logic                         last2;
  logic                         last3;
  logic                         last4;
  logic                         layer1;
  logic                         layer2;
  logic                         layer3;
  logic                         layer4;
  logic [WORD_STEP_BITS-1:0]    slot1;
  logic [WORD_STEP_BITS-1:0]    slot2;
  logic [WORD_STEP_BITS-1:0]    slot3;

  logic [8*BYTES-1:0]           operand2 [2];
  logic [WORD_STEP_BITS-1:0]    word_slot2 [2];
  logic signed [15:0]           product [2][HALF_LANES];
  logic signed [COLUMN_BITS-1:0] column_sum [16];
  logic signed [COLUMN_BITS-1:0] column_next [16];
  logic                         acc_clk;

  // Step sequencer
  assign fetch = dense_valid | running;
  assign layer_now = dense_valid ? dense_layer : node_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else begin
      running <= fetch & (step != STEP_BITS'(STEPS - 1));
      if (fetch) begin
        step <= step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dense_valid) begin
      node_half <= dense_half;
      node_layer <= dense_layer;
    end
  end

  // Operand and weight reads
  assign operand_read = fetch;
  assign operand_half = dense_valid ? dense_half : node_half;
  assign operand_group = GROUP_BITS'(step >> (STEP_BITS - GROUP_BITS));

  if (WORD_STEPS > 1) begin : g_word_start
    assign weight_read = fetch & (step[WORD_STEP_BITS-1:0] == '0);
  end else begin : g_word_every
    assign weight_read = fetch;
  end

  // Weight loads
  assign load_low = load_valid & (load_target == agg_pkg::LOAD_WEIGHT_LO);
  assign load_high = load_valid & (load_target == agg_pkg::LOAD_WEIGHT_HI);

  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (load_low),
    .force_open (cfg_virus),
    .scan_en    (scan_en),
    .gclk       (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (load_low) begin
      low_half <= load_data;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      weight_we[h] = load_high & (load_word[6] == h[0]);
      weight_ce[h] = weight_we[h] | weight_read;
    end
  end

  assign weight_addr = load_high ? load_word[5:0] : {layer_now, 5'(step >> WORD_STEP_BITS)};
  assign weight_wdata = {load_data, low_half};

  // Step pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      valid1 <= fetch;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      acc_valid <= valid4 & last4;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= (step == '0);
    last1 <= (step == STEP_BITS'(STEPS - 1));
    layer1 <= layer_now;
    slot1 <= WORD_STEP_BITS'(step);
    first2 <= first1;
    last2 <= last1;
    layer2 <= layer1;
    slot2 <= slot1;
    first3 <= first2;
    last3 <= last2;
    layer3 <= layer2;
    slot3 <= slot2;
    first4 <= first3;
    last4 <= last3;
    layer4 <= layer3;
  end

  // Operand delay, aligned with the weight read data. Each half of the array
  // has its own copy, placed beside its weight macro.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      operand2[h] <= operand;
      word_slot2[h] <= slot1;
    end
  end

  // Products
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < HALF_LANES; k++) begin
        product[h][k] <= signed'(operand2[h][8*(k/8) +: 8])
                       * signed'(weight_rdata[h][8*(HALF_LANES*int'(word_slot2[h]) + k) +: 8]);
      end
    end
  end

  // Lane sums per column
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 8; c++) begin
        column_next[8*h + c] = '0;
        if (HALF_LANES >= 8) begin
          for (int r = 0; r < BYTES; r++) begin
            column_next[8*h + c] = column_next[8*h + c] + COLUMN_BITS'(product[h][8*r + c]);
          end
        end else if ((HALF_LANES * int'(slot3)) % 8 == c - (c % HALF_LANES)) begin
          column_next[8*h + c] = COLUMN_BITS'(product[h][c % HALF_LANES]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    column_sum <= column_next;
  end

  // Accumulators
  clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (valid4),
    .force_open (cfg_virus),
    .scan_en    (scan_en),
    .gclk       (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (valid4) begin
      acc_layer <= layer4;
      for (int o = 0; o < 16; o++) begin
        if (first4) begin
          acc[o] <= 32'(column_sum[o]);
        end else begin
          acc[o] <= acc[o] + 32'(column_sum[o]);
        end
      end
    end
  end

  // Command rules
  dense_when_idle: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    dense_valid |-> !running);

endmodule
