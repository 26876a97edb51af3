// Dense results are requantized as sat8((acc * scale + round(shift)) >>> shift)
// with an optional ReLU, four outputs per cycle. The next node overwrites the
// accumulators one edge after they settle, so all sixteen are held and shifted
// through the pipeline one group of four at a time. A layer-1 result waits in
// the write-back buffer for its embedding row, and a layer-2 result leaves on
// the result port.
module dense_requant #(
  parameter int WB_DEPTH = agg_pkg::WB_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_virus,
  input  logic                scan_en,

  input  logic [7:0]          scale1,
  input  logic [4:0]          shift1,
  input  logic                relu1,
  input  logic [7:0]          scale2,
  input  logic [4:0]          shift2,
  input  logic                relu2,

  input  logic                acc_valid,
  input  logic                acc_layer,
  input  logic signed [31:0]  acc [16],

  output logic                result_load,
  output logic [127:0]        result_next,

  input  logic                wb_pop,
  output logic [127:0]        wb_head
);

  localparam int PTR_BITS = (WB_DEPTH > 1) ? $clog2(WB_DEPTH) : 1;

  logic [7:0]         scale;
  logic signed [4:0]  scale_low;
  logic signed [4:0]  scale_high;
  logic [30:0]        round;
  logic [39:7]        mask;
  logic [4:0]         shift;
  logic               relu;
  logic               layer;
  logic [30:0]        round1;
  logic [30:0]        round2;

  logic signed [31:0] held [16];
  logic               held_load;
  logic               held_clk;
  logic               feeding;
  logic [1:0]         feed_group;

  logic               valid1;
  logic               valid2;
  logic               done;
  logic [1:0]         group1;
  logic [1:0]         group2;
  logic signed [35:0] part_low [4];
  logic signed [35:0] part_high [4];
  logic signed [39:0] rounded [4];
  logic [7:0]         shifted [4];
  logic [7:0]         clamped [4];
  logic [3:0]         group_load;
  logic [3:0]         group_clk;
  logic [127:0]       result;

  logic [127:0]        wb_entry [WB_DEPTH];
  logic [WB_DEPTH-1:0] wb_clk;
  logic [WB_DEPTH-1:0] wb_load;
  logic                wb_push;
  logic [PTR_BITS-1:0] wb_write_ptr;
  logic [PTR_BITS-1:0] wb_read_ptr;
  logic [PTR_BITS:0]   wb_count;

  // Settings of the node, taken with its accumulators
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      layer <= acc_layer;
      scale <= acc_layer ? scale2 : scale1;
      shift <= acc_layer ? shift2 : shift1;
      relu <= acc_layer ? relu2 : relu1;
      round <= (acc_layer ? round2 : round1);
    end
  end

  assign round1 = (shift1 == 5'd0) ? 31'd0 : (31'd1 << (shift1 - 5'd1));
  assign round2 = (shift2 == 5'd0) ? 31'd0 : (31'd1 << (shift2 - 5'd1));

  // Held accumulators, shifted down by one group of four per cycle
  assign held_load = acc_valid | feeding;

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (held_load),
    .force_open (cfg_virus),
    .scan_en    (scan_en),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (acc_valid) begin
      held <= acc;
    end else if (feeding) begin
      for (int o = 0; o < 12; o++) begin
        held[o] <= held[o + 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_group <= 2'd0;
    end else if (acc_valid) begin
      feeding <= 1'b1;
      feed_group <= 2'd0;
    end else if (feeding) begin
      feeding <= (feed_group != 2'd3);
      feed_group <= feed_group + 2'd1;
    end
  end

  // Stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      done <= 1'b0;
    end else begin
      valid1 <= feeding;
      valid2 <= valid1;
      done <= valid2 & (group2 == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    group1 <= feed_group;
    group2 <= group1;
  end

  // Partial products
  assign scale_low = {1'b0, scale[3:0]};
  assign scale_high = {1'b0, scale[7:4]};

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      part_low[u] <= 36'(held[u] * scale_low);
      part_high[u] <= 36'(held[u] * scale_high);
    end
  end

  // Product and rounding
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      rounded[u] <= 40'(part_low[u]) + (40'(part_high[u]) <<< 4) + 40'(signed'({1'b0, round}));
    end
  end

  // Shift, range check, saturation and ReLU into the result word. The mask marks
  // the bits that must all equal the sign for the shifted value to fit in eight
  // bits.
  always_comb begin
    for (int b = 7; b < 40; b++) begin
      mask[b] = (6'(shift) + 6'd7 <= 6'(b));
    end
    for (int u = 0; u < 4; u++) begin
      shifted[u] = 8'(rounded[u] >>> shift);
      if (!rounded[u][39] && ((rounded[u][39:7] & mask) != '0)) begin
        clamped[u] = 8'h7f;
      end else if (rounded[u][39] && (relu || ((~rounded[u][39:7] & mask) != '0))) begin
        clamped[u] = relu ? 8'h00 : 8'h80;
      end else begin
        clamped[u] = shifted[u];
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [31:0] data;

    assign group_load[g] = valid2 & (group2 == 2'(g));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_load[g]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      if (group_load[g]) begin
        for (int u = 0; u < 4; u++) begin
          data[8*u +: 8] <= clamped[u];
        end
      end
    end

    assign result[32*g +: 32] = data;
  end

  // Layer-2 result
  assign result_load = done & layer;
  assign result_next = result;

  // Write-back buffer
  assign wb_push = done & ~layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_write_ptr <= '0;
      wb_read_ptr <= '0;
      wb_count <= '0;
    end else begin
      if (wb_push) begin
        wb_write_ptr <= (wb_write_ptr == PTR_BITS'(WB_DEPTH - 1)) ? '0 : wb_write_ptr + 1'b1;
      end
      if (wb_pop) begin
        wb_read_ptr <= (wb_read_ptr == PTR_BITS'(WB_DEPTH - 1)) ? '0 : wb_read_ptr + 1'b1;
      end
      wb_count <= wb_count + (PTR_BITS + 1)'(wb_push) - (PTR_BITS + 1)'(wb_pop);
    end
  end

  for (genvar k = 0; k < WB_DEPTH; k++) begin : g_wb_entry
    logic [127:0] data;

    assign wb_load[k] = wb_push & (wb_write_ptr == PTR_BITS'(k));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (wb_load[k]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (wb_clk[k])
    );

    always_ff @(posedge wb_clk[k]) begin
      if (wb_load[k]) begin
        data <= result;
      end
    end

    assign wb_entry[k] = data;
  end

  assign wb_head = wb_entry[wb_read_ptr];

  // Command rules
  wb_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    wb_pop |-> (wb_count != '0));

  wb_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    wb_push |-> ((wb_count != (PTR_BITS + 1)'(WB_DEPTH)) || wb_pop));

endmodule
