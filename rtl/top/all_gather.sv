// All-gather of the slices' aggregated features. Each slice's 128 bits are
// taken into the gather register at its own column, pass one spine stage and
// then a second stage copied per column, which drives slices k and k+4. The
// valid and the operand half follow the gather command of node_sched through a
// delay line that meets gather_out exactly, which an assertion checks. Every
// data stage loads through a clock gate per slice or column.
module all_gather (
  input  logic          clk,
  input  logic          rst_n,
  // Synchronizer output, for the checks only
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          cfg_virus,
  input  logic [7:0]    gather_out_valid,
  input  logic [1023:0] gather_out_data,
  input  logic          issue_gather,
  input  logic          issue_gather_half,
  output logic [7:0]    gather_in_valid,
  output logic [7:0]    gather_in_half,
  output logic [8191:0] gather_in_data
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int COLUMNS = 4;
  localparam int SLICES = 8;
  localparam int WIDTH = 1024;
  localparam int SLICE_WIDTH = 128;

  // Edges from the command register of node_sched to gather_out: two spine
  // stages, the slice port and the vector queue output register
  localparam int COMMAND_TO_OUT = 4;

  logic [COMMAND_TO_OUT-1:0] command_valid_delay;
  logic [COMMAND_TO_OUT-1:0] command_half_delay;
  logic                    expect_valid;
  logic                    expect_half;

  logic                    gather_valid;
  logic                    gather_half;
  logic [WIDTH-1:0]        gather_data;
  logic                    spine_valid;
  logic                    spine_half;
  logic [WIDTH-1:0]        spine_data;
  logic [COLUMNS-1:0]      column_valid;
  logic [COLUMNS-1:0]      column_half;
  logic [WIDTH-1:0]        column_data [COLUMNS];

  logic [SLICES-1:0]       gather_clk;
  logic                    spine_clk;
  logic [COLUMNS-1:0]      column_clk;

  // Command delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_delay <= '0;
      command_half_delay <= '0;
    end else begin
      command_valid_delay <= {command_valid_delay[COMMAND_TO_OUT-2:0], issue_gather};
      command_half_delay <= {command_half_delay[COMMAND_TO_OUT-2:0], issue_gather_half};
    end
  end

  assign expect_valid = command_valid_delay[COMMAND_TO_OUT-1];
  assign expect_half = command_half_delay[COMMAND_TO_OUT-1];

  // Gather register, enabled per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_gather
    clock_gate u_gate (
      .clk        (clk),
      .enable     (gather_out_valid[s]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (gather_clk[s])
    );

    logic [SLICE_WIDTH-1:0] data;

    always_ff @(posedge gather_clk[s]) begin
      if (gather_out_valid[s]) begin
        data <= gather_out_data[SLICE_WIDTH*s +: SLICE_WIDTH];
      end
    end

    assign gather_data[SLICE_WIDTH*s +: SLICE_WIDTH] = data;
  end

  // Spine stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      gather_half <= 1'b0;
      spine_valid <= 1'b0;
      spine_half <= 1'b0;
    end else begin
      gather_valid <= expect_valid;
      gather_half <= expect_half;
      spine_valid <= gather_valid;
      spine_half <= gather_half;
    end
  end

  clock_gate u_spine_gate (
    .clk        (clk),
    .enable     (gather_valid),
    .force_open (cfg_virus),
    .scan_en    (scan_en),
    .gclk       (spine_clk)
  );

  // The spine and column stages have no hold multiplexer. Their input changes
  // only on the edge that raises their enable, so a gate held open by
  // cfg_virus reloads the value already there. The assertions below check it.
  always_ff @(posedge spine_clk) begin
    spine_data <= gather_data;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
        column_half[c] <= 1'b0;
      end else begin
        column_valid[c] <= spine_valid;
        column_half[c] <= spine_half;
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (spine_valid),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (column_clk[c])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge column_clk[c]) begin
      data <= spine_data;
    end

    assign column_data[c] = data;
  end

  // Slice outputs
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign gather_in_valid[s] = column_valid[s % COLUMNS];
    assign gather_in_half[s] = column_half[s % COLUMNS];
    assign gather_in_data[WIDTH*s +: WIDTH] = column_data[s % COLUMNS];
  end

  // Stage input equal to its output while the enable is low. A stage holds
  // nothing that is read until its first load after reset, so each check
  // starts there. The compare is four-state, because a row that was never
  // written reads as X in simulation and is held like any other value.
  logic spine_loaded;
  logic [COLUMNS-1:0] column_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_loaded <= 1'b0;
      column_loaded <= '0;
    end else begin
      spine_loaded <= spine_loaded || gather_valid;
      column_loaded <= column_loaded | {COLUMNS{spine_valid}};
    end
  end

  spine_input_held: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    (spine_loaded && !gather_valid) |-> (gather_data === spine_data)
  );

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_check
    column_input_held: assert property (
      @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
      (column_loaded[c] && !spine_valid) |-> (spine_data === column_data[c])
    );
  end

  // Every slice answers exactly when the command says
  gather_out_on_time: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    gather_out_valid == {SLICES{expect_valid}}
  );

endmodule
