// Control, status and configuration registers in the core domain. An access
// arrives from axil_front as a flip of req_toggle. One edge samples the flip
// and the next performs the access, registers the read data and flips
// resp_toggle. The toggles are cleared by the lite reset and held through a
// core reset, which clears the configuration through the unit's copy rst_n
// and the status and counters through a second copy of its own.
module ctrl_regs
  import agg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        lite_rst_seen_n,

  input  logic        req_toggle,
  input  logic        req_write,
  // Byte address bits 1:0 are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        resp_toggle,
  output logic [31:0] resp_rdata,
  output logic        irq_core,

  output logic        cfg_virus,
  output logic [7:0]  cfg_agg_scale1,
  output logic [4:0]  cfg_agg_shift1,
  output logic [7:0]  cfg_agg_scale2,
  output logic [4:0]  cfg_agg_shift2,
  output logic [7:0]  cfg_dense_scale1,
  output logic [4:0]  cfg_dense_shift1,
  output logic        cfg_dense_relu1,
  output logic [7:0]  cfg_dense_scale2,
  output logic [4:0]  cfg_dense_shift2,
  output logic        cfg_dense_relu2,
  output logic        cfg_bist_inject_en,
  output logic [5:0]  cfg_bist_inject_macro,

  output logic        bist_start,
  output logic        bist_request,
  input  logic        engine_idle,

  input  logic        tile_running,
  input  logic        load_done,
  input  logic        bist_running,
  input  logic        tile_done_set,
  input  logic        tile_error_set,
  input  logic [3:0]  error_code,
  input  logic [9:0]  error_item,
  input  logic        bist_done_set,
  input  logic [47:0] bist_fail,
  input  logic        load_error_set,
  input  logic        tile_ended,
  input  logic        result_sent
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Word offsets
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_CMD = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ERROR = 6'h03;
  localparam logic [5:0] ADDR_AGG_Q1 = 6'h04;
  localparam logic [5:0] ADDR_AGG_Q2 = 6'h05;
  localparam logic [5:0] ADDR_DENSE_Q1 = 6'h06;
  localparam logic [5:0] ADDR_DENSE_Q2 = 6'h07;
  localparam logic [5:0] ADDR_BIST_FAIL_LO = 6'h08;
  localparam logic [5:0] ADDR_BIST_FAIL_HI = 6'h09;
  localparam logic [5:0] ADDR_BIST_INJECT = 6'h0A;
  localparam logic [5:0] ADDR_TILES = 6'h0B;
  localparam logic [5:0] ADDR_RESULTS = 6'h0C;
  localparam logic [5:0] ADDR_PARAM = 6'h0D;

  localparam logic [31:0] PARAM_VALUE = {8'd0, 8'(S_MIN), 8'(VQ_DEPTH), 8'(LANES)};

  logic        req_seen;
  logic        req_last;
  logic        request_write;
  logic [5:0]  request_word;
  // Reserved data bits are sampled but never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  request_strobe;
  logic        access;
  logic        write_access;
  logic [5:0]  word;

  logic [3:0]  irq_enable;
  logic        tile_done;
  logic        tile_error;
  logic        bist_done;
  logic        bist_command;
  logic        bist_command_q;
  logic        load_error;
  logic [3:0]  status_clear;
  logic        error_capture;
  logic [3:0]  error_code_q;
  logic [9:0]  error_item_q;
  logic        status_rst_n;
  logic [31:0] tiles;
  logic [31:0] tiles_plus;
  logic        tiles_carry;
  logic [31:0] results;
  logic [31:0] results_plus;
  logic        results_carry;
  logic [31:0] read_value;

  // Request and response toggles
  always_ff @(posedge clk) begin
    if (!lite_rst_seen_n) begin
      req_seen <= 1'b0;
      req_last <= 1'b0;
      resp_toggle <= 1'b0;
    end else begin
      req_seen <= req_toggle;
      if (core_rst_n) begin
        req_last <= req_seen;
        resp_toggle <= req_seen;
      end
    end
  end

  // The fields are held from the toggle on and are sampled with it
  always_ff @(posedge clk) begin
    request_write <= req_write;
    request_word <= req_addr[7:2];
    request_data <= req_wdata;
    request_strobe <= req_wstrb;
  end

  // The toggles and the access stop with the synchronizer output, not with
  // the copy, so that no access runs on the edge after the pin falls
  assign access = (req_seen != req_last) && lite_rst_seen_n && core_rst_n;
  assign write_access = access && request_write;
  assign word = request_word;

  // Register writes
  assign status_clear = (write_access && word == ADDR_STATUS && request_strobe[1])
                        ? request_data[11:8] : 4'b0000;
  assign error_capture = tile_error_set && (!tile_error || status_clear[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_virus <= 1'b0;
      irq_enable <= '0;
      cfg_agg_scale1 <= '0;
      cfg_agg_shift1 <= '0;
      cfg_agg_scale2 <= '0;
      cfg_agg_shift2 <= '0;
      cfg_dense_scale1 <= '0;
      cfg_dense_shift1 <= '0;
      cfg_dense_relu1 <= 1'b0;
      cfg_dense_scale2 <= '0;
      cfg_dense_shift2 <= '0;
      cfg_dense_relu2 <= 1'b0;
      cfg_bist_inject_en <= 1'b0;
      cfg_bist_inject_macro <= '0;
    end else if (write_access) begin
      case (word)
        ADDR_CTRL: begin
          if (request_strobe[0]) begin
            cfg_virus <= request_data[0];
            irq_enable <= request_data[4:1];
          end
        end
        ADDR_AGG_Q1: begin
          if (request_strobe[0]) cfg_agg_scale1 <= request_data[7:0];
          if (request_strobe[1]) cfg_agg_shift1 <= request_data[12:8];
        end
        ADDR_AGG_Q2: begin
          if (request_strobe[0]) cfg_agg_scale2 <= request_data[7:0];
          if (request_strobe[1]) cfg_agg_shift2 <= request_data[12:8];
        end
        ADDR_DENSE_Q1: begin
          if (request_strobe[0]) cfg_dense_scale1 <= request_data[7:0];
          if (request_strobe[1]) cfg_dense_shift1 <= request_data[12:8];
          if (request_strobe[2]) cfg_dense_relu1 <= request_data[16];
        end
        ADDR_DENSE_Q2: begin
          if (request_strobe[0]) cfg_dense_scale2 <= request_data[7:0];
          if (request_strobe[1]) cfg_dense_shift2 <= request_data[12:8];
          if (request_strobe[2]) cfg_dense_relu2 <= request_data[16];
        end
        ADDR_BIST_INJECT: begin
          if (request_strobe[0]) cfg_bist_inject_macro <= request_data[5:0];
          if (request_strobe[3]) cfg_bist_inject_en <= request_data[31];
        end
        default: begin
        end
      endcase
    end
  end

  // A start command in this cycle. The idle check comes one cycle later, when a
  // load beat or a descriptor header taken in this cycle has reached its
  // register, so no stream pin reaches bist_start. bist_request closes the
  // streams over both cycles, and bist_running from bist_start on.
  assign bist_command = write_access && word == ADDR_CMD && request_strobe[0] && request_data[0];
  assign bist_request = bist_command || bist_command_q;

  // Status, error and counters
  always_ff @(posedge clk) begin
    status_rst_n <= core_rst_n;
  end

  // The counters take both halves incremented a cycle ahead, with the carry
  // of the low half, because their events come at least two cycles apart
  // (one per tile, and one per two-beat result)
  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      tiles_plus <= 32'd1;
      tiles_carry <= 1'b0;
      results_plus <= 32'd1;
      results_carry <= 1'b0;
    end else begin
      tiles_plus[15:0] <= tiles[15:0] + 16'd1;
      tiles_plus[31:16] <= tiles[31:16] + 16'd1;
      tiles_carry <= (tiles[15:0] == 16'hFFFF);
      results_plus[15:0] <= results[15:0] + 16'd1;
      results_plus[31:16] <= results[31:16] + 16'd1;
      results_carry <= (results[15:0] == 16'hFFFF);
    end
  end

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      tile_done <= 1'b0;
      tile_error <= 1'b0;
      bist_done <= 1'b0;
      load_error <= 1'b0;
      error_code_q <= '0;
      error_item_q <= '0;
      tiles <= '0;
      results <= '0;
      bist_command_q <= 1'b0;
      bist_start <= 1'b0;
      irq_core <= 1'b0;
    end else begin
      // An event in the same cycle as its clear wins
      tile_done <= tile_done_set || (tile_done && !status_clear[0]);
      tile_error <= tile_error_set || (tile_error && !status_clear[1]);
      bist_done <= bist_done_set || (bist_done && !status_clear[2]);
      load_error <= load_error_set || (load_error && !status_clear[3]);

      if (error_capture) begin
        error_code_q <= error_code;
        error_item_q <= error_item;
      end else if (status_clear[1]) begin
        error_code_q <= '0;
        error_item_q <= '0;
      end

      if (tile_ended) begin
        tiles[15:0] <= tiles_plus[15:0];
        if (tiles_carry) begin
          tiles[31:16] <= tiles_plus[31:16];
        end
      end
      if (result_sent) begin
        results[15:0] <= results_plus[15:0];
        if (results_carry) begin
          results[31:16] <= results_plus[31:16];
        end
      end

      bist_command_q <= bist_command;
      bist_start <= bist_command_q && engine_idle;
      irq_core <= |({load_error, bist_done, tile_error, tile_done} & irq_enable);
    end
  end

  // Registered read mux
  always_comb begin
    case (word)
      ADDR_CTRL: read_value = {27'd0, irq_enable, cfg_virus};
      ADDR_STATUS: read_value = {20'd0, load_error, bist_done, tile_error, tile_done,
                                 5'd0, bist_running, load_done, tile_running};
      ADDR_ERROR: read_value = {6'd0, error_item_q, 12'd0, error_code_q};
      ADDR_AGG_Q1: read_value = {19'd0, cfg_agg_shift1, cfg_agg_scale1};
      ADDR_AGG_Q2: read_value = {19'd0, cfg_agg_shift2, cfg_agg_scale2};
      ADDR_DENSE_Q1: read_value = {15'd0, cfg_dense_relu1, 3'd0, cfg_dense_shift1,
                                   cfg_dense_scale1};
      ADDR_DENSE_Q2: read_value = {15'd0, cfg_dense_relu2, 3'd0, cfg_dense_shift2,
                                   cfg_dense_scale2};
      ADDR_BIST_FAIL_LO: read_value = bist_fail[31:0];
      ADDR_BIST_FAIL_HI: read_value = {16'd0, bist_fail[47:32]};
      ADDR_BIST_INJECT: read_value = {cfg_bist_inject_en, 25'd0, cfg_bist_inject_macro};
      ADDR_TILES: read_value = tiles;
      ADDR_RESULTS: read_value = results;
      ADDR_PARAM: read_value = PARAM_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !request_write) begin
      resp_rdata <= read_value;
    end
  end

  tile_events_apart: assert property (
    @(posedge clk) disable iff (!checks_on || status_rst_n !== 1'b1 || core_rst_n !== 1'b1)
    tile_ended |=> !tile_ended
  );

  result_events_apart: assert property (
    @(posedge clk) disable iff (!checks_on || status_rst_n !== 1'b1 || core_rst_n !== 1'b1)
    result_sent |=> !result_sent
  );

endmodule
