// Load stream into the slices' feature and weight macros. Beats are taken
// into an input register, where the header of each packet is checked and its
// data beats are counted off into rows or weight words, and then written by
// one spine stage per column to slices k and k+4. load_done is set when a
// clean tlast beat has reached the macros, and a load error drops the beats up
// to and including the next tlast. The column data registers load through a
// clock gate per column.
module load_dist
  import agg_pkg::LOAD_FEATURE;
  import agg_pkg::LOAD_WEIGHT_LO;
  import agg_pkg::LOAD_WEIGHT_HI;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          cfg_virus,

  input  logic          s_axis_load_tvalid,
  output logic          s_axis_load_tready,
  input  logic [511:0]  s_axis_load_tdata,
  input  logic          s_axis_load_tlast,

  input  logic          open_next,
  input  logic          clear_load_done,
  output logic          load_done,
  output logic          load_error_set,
  output logic          packet_busy,
  output logic          drained,

  output logic [7:0]    load_valid,
  output logic [15:0]   load_target,
  output logic [71:0]   load_addr,
  output logic [1023:0] load_data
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
  localparam int COLUMN_WIDTH = 128;

  localparam logic [3:0] KIND_FEATURE = 4'd1;
  localparam logic [3:0] KIND_WEIGHT = 4'd2;
  localparam logic [10:0] FEATURE_ROWS = 11'd512;
  localparam logic [10:0] WEIGHT_WORDS = 11'd128;

  typedef enum logic [1:0] {
    HEADER,
    FEATURE_DATA,
    WEIGHT_DATA,
    DROP
  } mode_t;

  logic               valid_seen;
  logic               open_seen;
  logic               in_valid;
  logic               in_last;
  logic [511:0]       in_data;

  mode_t              mode;
  logic [8:0]         address;
  logic [9:0]         remaining;
  logic [1:0]         phase;

  logic [3:0]         header_kind;
  logic [8:0]         header_first;
  logic [9:0]         header_count;
  logic [10:0]        header_end;
  logic               header_kind_ok;
  logic               header_range_ok;
  logic               header_error;
  logic               header_beat;
  logic               data_beat;
  logic               last_phase;
  logic               last_beat;
  logic               early_last;
  logic               write;
  logic               ready;
  logic               done_token;

  logic               done_spine;
  logic               done_port;
  logic               port_written;
  logic [1:0]         column_target [COLUMNS];
  logic [8:0]         column_address [COLUMNS];
  logic [COLUMN_WIDTH-1:0] column_data [COLUMNS];
  logic [COLUMNS-1:0] column_clk;

  // Input register. The ready register takes open_next, which the top forms
  // from the next state of the tile, claim and BIST flags, and is held low by
  // the unit's own reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= open_next;
    end
  end

  assign s_axis_load_tready = ready && core_rst_n;

  // The stream's inputs go straight into flip-flops beside their pins. The
  // beat was taken at the last edge if tvalid was high and tready was open
  // then, which open_seen holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_seen <= 1'b0;
    end else begin
      open_seen <= s_axis_load_tready;
    end
  end

  always_ff @(posedge clk) begin
    valid_seen <= s_axis_load_tvalid;
    in_data <= s_axis_load_tdata;
    in_last <= s_axis_load_tlast;
  end

  assign in_valid = valid_seen && open_seen;

  // Header check
  assign header_kind = in_data[3:0];
  assign header_first = in_data[24:16];
  assign header_count = in_data[41:32];
  assign header_end = {2'b00, header_first} + {1'b0, header_count};
  assign header_kind_ok = (header_kind == KIND_FEATURE) || (header_kind == KIND_WEIGHT);
  assign header_range_ok = header_end <= ((header_kind == KIND_FEATURE) ? FEATURE_ROWS : WEIGHT_WORDS);
  assign header_error = !header_kind_ok || !header_range_ok
                        || (in_last && header_count != 10'd0);
  assign header_beat = in_valid && (mode == HEADER);

  // Data beat position: a row is two beats, a weight word four
  assign data_beat = in_valid && (mode == FEATURE_DATA || mode == WEIGHT_DATA);
  assign last_phase = (mode == FEATURE_DATA) ? phase[0] : (phase == 2'd3);
  assign last_beat = last_phase && (remaining == 10'd1);
  assign early_last = data_beat && in_last && !last_beat;
  assign write = data_beat && !early_last;

  assign done_token = (write && last_beat && in_last)
                      || (header_beat && !header_error && header_count == 10'd0 && in_last);

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= HEADER;
      load_error_set <= 1'b0;
    end else begin
      load_error_set <= (header_beat && header_error) || early_last;

      if (header_beat) begin
        if (header_error) begin
          mode <= in_last ? HEADER : DROP;
        end else if (header_count != 10'd0) begin
          mode <= (header_kind == KIND_FEATURE) ? FEATURE_DATA : WEIGHT_DATA;
        end
      end else if (data_beat) begin
        if (in_last || last_beat) begin
          mode <= HEADER;
        end
      end else if (in_valid && mode == DROP && in_last) begin
        mode <= HEADER;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
      remaining <= '0;
      phase <= 2'd0;
    end else if (header_beat) begin
      address <= header_first;
      remaining <= header_count;
      phase <= 2'd0;
    end else if (write) begin
      if (last_phase) begin
        address <= address + 9'd1;
        remaining <= remaining - 10'd1;
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Spine stage, phase bit 0 picks slices 0 to 3 or 4 to 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= {{COLUMNS{write && phase[0]}}, {COLUMNS{write && !phase[0]}}};
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_target[c] <= 2'd0;
        column_address[c] <= '0;
      end else if (write) begin
        column_target[c] <= (mode == FEATURE_DATA) ? LOAD_FEATURE
                            : (phase[1] ? LOAD_WEIGHT_HI : LOAD_WEIGHT_LO);
        column_address[c] <= address;
      end
    end

    // The column data loads on every beat in the input register, header
    // beats too, and load_valid alone marks a write. The gate's enable thus
    // comes from two flip-flops and not from the header and count logic,
    // which would not reach the far columns' gates in time.
    clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (column_clk[c])
    );

    logic [COLUMN_WIDTH-1:0] data;

    always_ff @(posedge column_clk[c]) begin
      if (in_valid) begin
        data <= in_data[COLUMN_WIDTH*c +: COLUMN_WIDTH];
      end
    end

    assign column_data[c] = data;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign load_target[2*s +: 2] = column_target[s % COLUMNS];
    assign load_addr[9*s +: 9] = column_address[s % COLUMNS];
    assign load_data[COLUMN_WIDTH*s +: COLUMN_WIDTH] = column_data[s % COLUMNS];
  end

  // Done and drain tracking over the spine stage and the slice port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_spine <= 1'b0;
      done_port <= 1'b0;
      port_written <= 1'b0;
      load_done <= 1'b0;
    end else begin
      // A clear also drops a done still on its way. Without that, a BIST
      // start or a tile header could be followed by a stale load_done.
      done_spine <= done_token && !clear_load_done;
      done_port <= done_spine && !clear_load_done;
      port_written <= |load_valid;
      if (clear_load_done) begin
        load_done <= 1'b0;
      end else if (done_port) begin
        load_done <= 1'b1;
      end
    end
  end

  assign drained = !in_valid && !(|load_valid) && !port_written && !done_spine && !done_port;

  // A beat in the input register counts. A BIST start is decided in the cycle
  // after its request, when a header taken in the request's cycle is there.
  assign packet_busy = in_valid || (mode != HEADER);

  // tready is gated by core_rst_n, whose rise is timed as a false path. That
  // holds because ready is still cleared by this unit's reset copy then.
  ready_low_at_core_release: assert property (
    @(posedge clk) disable iff (!checks_on)
    $rose(core_rst_n) |-> !ready
  );

endmodule
