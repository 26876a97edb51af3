// Dense results are requantized as sat8((acc * scale + round(shift)) >>> shift)
// with an optional ReLU, two outputs per cycle. The next node overwrites the
// accumulators one edge after they settle, so all sixteen are held and shifted
// through the pipeline one group of two at a time, which takes 8 of the dense
// period's 64 or more cycles. A layer-1 result waits in the write-back buffer
// for its embedding row, and a layer-2 result leaves on the result port.
module dense_requant #(
  parameter int WB_DEPTH = agg_pkg::WB_DEPTH,
  parameter int OUTPUTS = 2,
  localparam int GROUPS = 16 / OUTPUTS,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                clk,
  input  logic                rst_n,
  // Slice reset pin, for the checks only
  input  logic                slice_rst_n,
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

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int PTR_BITS = (WB_DEPTH > 1) ? $clog2(WB_DEPTH) : 1;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  logic [7:0]                  scale;
  logic signed [4:0]           scale_low;
  logic signed [4:0]           scale_high;
  logic [30:0]                 round;
  logic [39:7]                 mask;
  logic [4:0]                  shift;
  logic                        relu;
  logic                        layer;
  logic [30:0]                 round1;
  logic [30:0]                 round2;

  logic signed [31:0]          held [16];
  logic                        held_load;
  logic                        held_clk;
  logic                        feeding;
  logic [GROUP_BITS-1:0]       feed_group;

  logic                        valid1;
  logic                        valid2;
  logic                        done;
  logic [GROUP_BITS-1:0]       group1;
  logic [GROUP_BITS-1:0]       group2;
  logic signed [35:0]          part_low [OUTPUTS];
  logic signed [35:0]          part_high [OUTPUTS];
  logic signed [39:0]          rounded [OUTPUTS];
  logic [7:0]                  shifted [OUTPUTS];
  logic [7:0]                  clamped [OUTPUTS];
  logic [GROUPS-1:0]           group_load;
  logic [GROUPS-1:0]           group_clk;
  logic [127:0]                result;

  logic [127:0]                wb_entry [WB_DEPTH];
  logic [WB_DEPTH-1:0]         wb_clk;
  logic [WB_DEPTH-1:0]         wb_load;
  logic                        wb_push;
  logic [PTR_BITS-1:0]         wb_write_ptr;
  logic [PTR_BITS-1:0]         wb_read_ptr;
  logic [PTR_BITS:0]           wb_count;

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

  // Held accumulators, shifted down by one group per cycle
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
      for (int o = 0; o < 16 - OUTPUTS; o++) begin
        held[o] <= held[o + OUTPUTS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_group <= '0;
    end else if (acc_valid) begin
      feeding <= 1'b1;
      feed_group <= '0;
    end else if (feeding) begin
      feeding <= (feed_group != LAST_GROUP);
      feed_group <= feed_group + 1'b1;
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
      done <= valid2 & (group2 == LAST_GROUP);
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
    for (int u = 0; u < OUTPUTS; u++) begin
      part_low[u] <= 36'(held[u] * scale_low);
      part_high[u] <= 36'(held[u] * scale_high);
    end
  end

  // Product and rounding
  always_ff @(posedge clk) begin
    for (int u = 0; u < OUTPUTS; u++) begin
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
    for (int u = 0; u < OUTPUTS; u++) begin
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

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [8*OUTPUTS-1:0] data;

    assign group_load[g] = valid2 & (group2 == GROUP_BITS'(g));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_load[g]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      if (group_load[g]) begin
        for (int u = 0; u < OUTPUTS; u++) begin
          data[8*u +: 8] <= clamped[u];
        end
      end
    end

    assign result[8*OUTPUTS*g +: 8*OUTPUTS] = data;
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
  wb_when_ready: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    wb_pop |-> (wb_count != '0));

  wb_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || slice_rst_n !== 1'b1)
    wb_push |-> ((wb_count != (PTR_BITS + 1)'(WB_DEPTH)) || wb_pop));

endmodule
