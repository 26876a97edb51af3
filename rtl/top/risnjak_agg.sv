// Top of the aggregation engine: control path, spine buses and the eight slices
module risnjak_agg (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          s_axil_aclk,
  input  logic          s_axil_aresetn,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [7:0]    s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          irq,

  input  logic          s_axis_load_tvalid,
  output logic          s_axis_load_tready,
  input  logic [511:0]  s_axis_load_tdata,
  input  logic          s_axis_load_tlast,

  input  logic          s_axis_desc_tvalid,
  output logic          s_axis_desc_tready,
  input  logic [127:0]  s_axis_desc_tdata,
  input  logic [0:0]    s_axis_desc_tuser,
  input  logic          s_axis_desc_tlast,

  output logic          m_axis_emb_tvalid,
  input  logic          m_axis_emb_tready,
  output logic [511:0]  m_axis_emb_tdata,
  output logic [6:0]    m_axis_emb_tuser,
  output logic          m_axis_emb_tlast,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int SLICES = agg_pkg::SLICES;
  localparam int COLUMNS = 4;

  // Resets
  logic core_rst_n;
  logic lite_rst_n;
  logic core_rst_seen_n;
  logic lite_rst_seen_n;
  logic ctrl_rst_n;
  logic bist_rst_n;
  logic load_rst_n;
  logic ingest_rst_n;
  logic tracker_rst_n;
  logic sched_rst_n;
  logic bcast_rst_n;
  logic gather_rst_n;
  logic packer_rst_n;
  logic [COLUMNS-1:0] slice_rst_n;
  logic [COLUMNS-1:0] slice_pin_rst_n;

  // Register access
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_toggle;
  logic [31:0] resp_rdata;
  logic        irq_core;

  // Configuration
  logic        cfg_virus;
  logic [7:0]  cfg_agg_scale1;
  logic [4:0]  cfg_agg_shift1;
  logic [7:0]  cfg_agg_scale2;
  logic [4:0]  cfg_agg_shift2;
  logic [7:0]  cfg_dense_scale1;
  logic [4:0]  cfg_dense_shift1;
  logic        cfg_dense_relu1;
  logic [7:0]  cfg_dense_scale2;
  logic [4:0]  cfg_dense_shift2;
  logic        cfg_dense_relu2;
  logic        cfg_bist_inject_en;
  logic [5:0]  cfg_bist_inject_macro;

  // One copy per column, each driving slices k and k+4
  logic       spine_virus [COLUMNS];
  logic [7:0] spine_agg_scale1 [COLUMNS];
  logic [4:0] spine_agg_shift1 [COLUMNS];
  logic [7:0] spine_agg_scale2 [COLUMNS];
  logic [4:0] spine_agg_shift2 [COLUMNS];
  logic [7:0] spine_dense_scale1 [COLUMNS];
  logic [4:0] spine_dense_shift1 [COLUMNS];
  logic       spine_dense_relu1 [COLUMNS];
  logic [7:0] spine_dense_scale2 [COLUMNS];
  logic [4:0] spine_dense_shift2 [COLUMNS];
  logic       spine_dense_relu2 [COLUMNS];
  logic [1:0] spine_inject_en [COLUMNS];
  logic [2:0] spine_inject_macro [COLUMNS];

  // Macro 6s + m is macro m of slice s
  logic [2:0] inject_slice;
  logic [2:0] inject_local;
  logic       inject_in_range;

  assign inject_in_range = cfg_bist_inject_macro < 6'(6 * SLICES);
  assign inject_slice = 3'(cfg_bist_inject_macro / 6);
  assign inject_local = 3'(cfg_bist_inject_macro % 6);

  // Engine state
  logic        bist_start;
  logic        bist_request;
  logic        bist_running;
  logic        bist_done_set;
  logic [47:0] bist_fail;
  logic        engine_idle;
  logic        load_done;
  logic        load_error_set;
  logic        load_packet_busy;
  logic        load_drained;
  logic        load_hold;
  logic        load_hold_next;
  logic        load_open_next;
  logic        tile_running;
  logic        tile_start;
  logic        tile_end;
  logic        tile_abort;
  logic        tile_error_set;
  logic [3:0]  error_code;
  logic [9:0]  error_item;
  logic        node_sent;

  // Descriptor beats
  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic [71:0] beat_rows;
  logic [2:0]  beat_count;
  logic        beat_first;
  logic        beat_last;
  logic        beat_zero;
  logic        beat_layer;
  logic [8:0]  beat_node;
  logic [9:0]  beat_index;
  logic [3:0]  beat_code;
  logic        beat_pop;
  logic        count_valid;
  logic [15:0] count_select;
  logic [79:0] count_data;
  logic        cons_valid;
  logic [55:0] cons_nodes;
  logic [3:0]  cons_count;
  logic        cons_end;
  logic [9:0]  cons_index;
  logic        cons_ready;

  // Tracker
  logic                            l1_start;
  logic                            written_valid;
  logic [8:0]                      written_row;
  logic [agg_pkg::TILE_NODES-1:0]  zero_flags;
  logic [agg_pkg::ROWS-1:0]        done_map;
  logic                            in_flight_zero;
  logic                            tracker_idle;
  logic                            underflow_valid;
  logic [9:0]                      underflow_index;

  // Issue register
  logic        issue_agg_valid;
  logic        issue_agg_first;
  logic        issue_agg_last;
  logic        issue_agg_zero;
  logic        issue_agg_layer;
  logic [8:0]  issue_agg_row;
  logic        issue_gather;
  logic        issue_gather_half;
  logic        issue_dense_valid;
  logic        issue_dense_layer;
  logic        issue_dense_half;
  logic        issue_wb_valid;
  logic [8:0]  issue_wb_row;
  logic        tag_valid;
  logic [6:0]  tag_node;

  // Slice buses
  logic [7:0]    bcast_agg_valid;
  logic [7:0]    bcast_agg_first;
  logic [7:0]    bcast_agg_last;
  logic [7:0]    bcast_agg_zero;
  logic [7:0]    bcast_agg_layer;
  logic [71:0]   bcast_agg_row;
  logic [7:0]    bcast_gather;
  logic [7:0]    bcast_dense_valid;
  logic [7:0]    bcast_dense_layer;
  logic [7:0]    bcast_dense_half;
  logic [7:0]    bcast_wb_valid;
  logic [71:0]   bcast_wb_row;
  logic [7:0]    gather_out_valid;
  logic [1023:0] gather_out_data;
  logic [7:0]    gather_in_valid;
  logic [7:0]    gather_in_half;
  logic [8191:0] gather_in_data;
  logic [7:0]    load_valid;
  logic [15:0]   load_target;
  logic [71:0]   load_addr;
  logic [1023:0] load_data;
  logic [7:0]    result_valid;
  logic [1023:0] result_data;
  logic [7:0]    mbist_start;
  logic [7:0]    mbist_done;
  logic [47:0]   mbist_fail;

  // Resets and their views in the other domain
  rst_sync u_core_rst (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  rst_sync u_lite_rst (
    .clk    (s_axil_aclk),
    .arst_n (s_axil_aresetn),
    .rst_n  (lite_rst_n)
  );

  // Neither view is cleared by its own domain's reset, so a lite reset does
  // not look like a core reset to the front and a core reset keeps the toggles.
  sync_2ff #(.RESET_VALUE(1'b0)) u_core_rst_seen (
    .clk   (s_axil_aclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_seen_n)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_lite_rst_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (lite_rst_n),
    .q     (lite_rst_seen_n)
  );

  // Each unit takes its synchronous reset from its own copy of core_rst_n, so
  // the synchronizer drives only these flops and the gating of the port
  // handshakes. A copy asserts one edge after the pin falls and releases one
  // edge after the synchronizer, while the gated ports open with the
  // synchronizer; their ready and valid registers are still held by the copy.
  always_ff @(posedge clk) begin
    ctrl_rst_n <= core_rst_n;
    bist_rst_n <= core_rst_n;
    load_rst_n <= core_rst_n;
    ingest_rst_n <= core_rst_n;
    tracker_rst_n <= core_rst_n;
    sched_rst_n <= core_rst_n;
    bcast_rst_n <= core_rst_n;
    gather_rst_n <= core_rst_n;
    packer_rst_n <= core_rst_n;
  end

  // Each slice pin is its copy gated by core_rst_n. A slice then enters reset
  // with the pin even when its copy starts high, and its checks, which also
  // watch the pin, never see the state from before reset. The copy still sets
  // the release edge, so only the asynchronous assertion passes the gate, as
  // at the ports.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_slice_rst
    always_ff @(posedge clk) begin
      slice_rst_n[c] <= core_rst_n;
    end

    assign slice_pin_rst_n[c] = slice_rst_n[c] && core_rst_n;

    // The gate's path from core_rst_n is untimed, because the copy is still
    // low whenever core_rst_n rises
    slice_copy_low_at_release: assert property (
      @(posedge clk) disable iff (!checks_on) $rose(core_rst_n) |-> !slice_rst_n[c]
    );
  end

  // Control port and registers
  axil_front u_axil_front (
    .s_axil_aclk     (s_axil_aclk),
    .lite_rst_n      (lite_rst_n),
    .core_rst_n      (core_rst_n),
    .core_rst_seen_n (core_rst_seen_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .resp_toggle     (resp_toggle),
    .resp_rdata      (resp_rdata),
    .irq_core        (irq_core),
    .irq             (irq)
  );

  // A header claim keeps BIST from starting beside a tile
  assign engine_idle = !tile_running && !bist_running && !load_packet_busy && !load_hold;

  ctrl_regs u_ctrl_regs (
    .clk                   (clk),
    .rst_n                 (ctrl_rst_n),
    .core_rst_n            (core_rst_n),
    .lite_rst_seen_n       (lite_rst_seen_n),
    .req_toggle            (req_toggle),
    .req_write             (req_write),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .req_wstrb             (req_wstrb),
    .resp_toggle           (resp_toggle),
    .resp_rdata            (resp_rdata),
    .irq_core              (irq_core),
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
    .bist_start            (bist_start),
    .bist_request          (bist_request),
    .engine_idle           (engine_idle),
    .tile_running          (tile_running),
    .load_done             (load_done),
    .bist_running          (bist_running),
    .tile_done_set         (tile_end),
    .tile_error_set        (tile_error_set),
    .error_code            (error_code),
    .error_item            (error_item),
    .bist_done_set         (bist_done_set),
    .bist_fail             (bist_fail),
    .load_error_set        (load_error_set),
    .tile_ended            (tile_end),
    .result_sent           (node_sent)
  );

  // Configuration spine registers, one copy per column. They take the
  // configuration again on every edge, so they need no reset of their own and
  // the reset copies do not have to reach across the spine.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_spine
    always_ff @(posedge clk) begin
      spine_virus[c] <= cfg_virus;
      spine_agg_scale1[c] <= cfg_agg_scale1;
      spine_agg_shift1[c] <= cfg_agg_shift1;
      spine_agg_scale2[c] <= cfg_agg_scale2;
      spine_agg_shift2[c] <= cfg_agg_shift2;
      spine_dense_scale1[c] <= cfg_dense_scale1;
      spine_dense_shift1[c] <= cfg_dense_shift1;
      spine_dense_relu1[c] <= cfg_dense_relu1;
      spine_dense_scale2[c] <= cfg_dense_scale2;
      spine_dense_shift2[c] <= cfg_dense_shift2;
      spine_dense_relu2[c] <= cfg_dense_relu2;
      spine_inject_en[c][0] <= cfg_bist_inject_en && inject_in_range && (inject_slice == 3'(c));
      spine_inject_en[c][1] <= cfg_bist_inject_en && inject_in_range && (inject_slice == 3'(c + COLUMNS));
      spine_inject_macro[c] <= inject_local;
    end
  end

  // Memory BIST
  mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .start        (bist_start),
    .load_drained (load_drained),
    .running      (bist_running),
    .done_set     (bist_done_set),
    .fail         (bist_fail),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Load stream. A tile starts only under a header claim, and BIST runs from
  // the second edge after its command, which bist_request covers, so these
  // terms cover the next cycle.
  assign load_open_next = !tile_running && !load_hold && !load_hold_next
                          && !bist_running && !bist_request;

  load_dist u_load_dist (
    .clk                (clk),
    .rst_n              (load_rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_virus          (cfg_virus),
    .s_axis_load_tvalid (s_axis_load_tvalid),
    .s_axis_load_tready (s_axis_load_tready),
    .s_axis_load_tdata  (s_axis_load_tdata),
    .s_axis_load_tlast  (s_axis_load_tlast),
    .open_next          (load_open_next),
    .clear_load_done    (tile_start || bist_start),
    .load_done          (load_done),
    .load_error_set     (load_error_set),
    .packet_busy        (load_packet_busy),
    .drained            (load_drained),
    .load_valid         (load_valid),
    .load_target        (load_target),
    .load_addr          (load_addr),
    .load_data          (load_data)
  );

  // Descriptors, tracker and scheduler
  desc_ingest u_desc_ingest (
    .clk                (clk),
    .rst_n              (ingest_rst_n),
    .core_rst_n         (core_rst_n),
    .s_axis_desc_tvalid (s_axis_desc_tvalid),
    .s_axis_desc_tready (s_axis_desc_tready),
    .s_axis_desc_tdata  (s_axis_desc_tdata),
    .s_axis_desc_tuser  (s_axis_desc_tuser[0]),
    .s_axis_desc_tlast  (s_axis_desc_tlast),
    .load_done          (load_done),
    .load_busy          (load_packet_busy),
    .bist_running       (bist_running),
    .bist_request       (bist_request),
    .tile_running       (tile_running),
    .tile_start         (tile_start),
    .load_hold          (load_hold),
    .load_hold_next     (load_hold_next),
    .tile_end           (tile_end),
    .tile_abort         (tile_abort),
    .beat_valid         (beat_valid),
    .beat_kind          (beat_kind),
    .beat_rows          (beat_rows),
    .beat_count         (beat_count),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_zero          (beat_zero),
    .beat_layer         (beat_layer),
    .beat_node          (beat_node),
    .beat_index         (beat_index),
    .beat_code          (beat_code),
    .beat_pop           (beat_pop),
    .count_valid        (count_valid),
    .count_select       (count_select),
    .count_data         (count_data),
    .cons_valid         (cons_valid),
    .cons_nodes         (cons_nodes),
    .cons_count         (cons_count),
    .cons_end           (cons_end),
    .cons_index         (cons_index),
    .cons_ready         (cons_ready)
  );

  dep_tracker u_dep_tracker (
    .clk             (clk),
    .rst_n           (tracker_rst_n),
    .core_rst_n      (core_rst_n),
    .tile_start      (tile_start),
    .tile_abort      (tile_abort),
    .count_valid     (count_valid),
    .count_select    (count_select),
    .count_data      (count_data),
    .cons_valid      (cons_valid),
    .cons_nodes      (cons_nodes),
    .cons_count      (cons_count),
    .cons_end        (cons_end),
    .cons_index      (cons_index),
    .cons_ready      (cons_ready),
    .l1_start        (l1_start),
    .written_valid   (written_valid),
    .written_row     (written_row),
    .zero_flags      (zero_flags),
    .done_map        (done_map),
    .in_flight_zero  (in_flight_zero),
    .idle            (tracker_idle),
    .underflow_valid (underflow_valid),
    .underflow_index (underflow_index)
  );

  node_sched u_node_sched (
    .clk               (clk),
    .rst_n             (sched_rst_n),
    .core_rst_n        (core_rst_n),
    .tile_start        (tile_start),
    .tile_end          (tile_end),
    .tile_abort        (tile_abort),
    .beat_valid        (beat_valid),
    .beat_kind         (beat_kind),
    .beat_rows         (beat_rows),
    .beat_count        (beat_count),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_zero         (beat_zero),
    .beat_layer        (beat_layer),
    .beat_node         (beat_node),
    .beat_index        (beat_index),
    .beat_code         (beat_code),
    .beat_pop          (beat_pop),
    .l1_start          (l1_start),
    .written_valid     (written_valid),
    .written_row       (written_row),
    .zero_flags        (zero_flags),
    .done_map          (done_map),
    .in_flight_zero    (in_flight_zero),
    .tracker_idle      (tracker_idle),
    .underflow_valid   (underflow_valid),
    .underflow_index   (underflow_index),
    .tag_valid         (tag_valid),
    .tag_node          (tag_node),
    .node_sent         (node_sent),
    .issue_agg_valid   (issue_agg_valid),
    .issue_agg_first   (issue_agg_first),
    .issue_agg_last    (issue_agg_last),
    .issue_agg_zero    (issue_agg_zero),
    .issue_agg_layer   (issue_agg_layer),
    .issue_agg_row     (issue_agg_row),
    .issue_gather      (issue_gather),
    .issue_gather_half (issue_gather_half),
    .issue_dense_valid (issue_dense_valid),
    .issue_dense_layer (issue_dense_layer),
    .issue_dense_half  (issue_dense_half),
    .issue_wb_valid    (issue_wb_valid),
    .issue_wb_row      (issue_wb_row),
    .tile_error_set    (tile_error_set),
    .error_code        (error_code),
    .error_item        (error_item)
  );

  // Spine buses
  addr_bcast u_addr_bcast (
    .clk               (clk),
    .rst_n             (bcast_rst_n),
    .issue_agg_valid   (issue_agg_valid),
    .issue_agg_first   (issue_agg_first),
    .issue_agg_last    (issue_agg_last),
    .issue_agg_zero    (issue_agg_zero),
    .issue_agg_layer   (issue_agg_layer),
    .issue_agg_row     (issue_agg_row),
    .issue_gather      (issue_gather),
    .issue_dense_valid (issue_dense_valid),
    .issue_dense_layer (issue_dense_layer),
    .issue_dense_half  (issue_dense_half),
    .issue_wb_valid    (issue_wb_valid),
    .issue_wb_row      (issue_wb_row),
    .bcast_agg_valid   (bcast_agg_valid),
    .bcast_agg_first   (bcast_agg_first),
    .bcast_agg_last    (bcast_agg_last),
    .bcast_agg_zero    (bcast_agg_zero),
    .bcast_agg_layer   (bcast_agg_layer),
    .bcast_agg_row     (bcast_agg_row),
    .bcast_gather      (bcast_gather),
    .bcast_dense_valid (bcast_dense_valid),
    .bcast_dense_layer (bcast_dense_layer),
    .bcast_dense_half  (bcast_dense_half),
    .bcast_wb_valid    (bcast_wb_valid),
    .bcast_wb_row      (bcast_wb_row)
  );

  all_gather u_all_gather (
    .clk               (clk),
    .rst_n             (gather_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .cfg_virus         (cfg_virus),
    .gather_out_valid  (gather_out_valid),
    .gather_out_data   (gather_out_data),
    .issue_gather      (issue_gather),
    .issue_gather_half (issue_gather_half),
    .gather_in_valid   (gather_in_valid),
    .gather_in_half    (gather_in_half),
    .gather_in_data    (gather_in_data)
  );

  result_packer u_result_packer (
    .clk               (clk),
    .rst_n             (packer_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .cfg_virus         (cfg_virus),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .tag_valid         (tag_valid),
    .tag_node          (tag_node),
    .m_axis_emb_tvalid (m_axis_emb_tvalid),
    .m_axis_emb_tready (m_axis_emb_tready),
    .m_axis_emb_tdata  (m_axis_emb_tdata),
    .m_axis_emb_tuser  (m_axis_emb_tuser),
    .m_axis_emb_tlast  (m_axis_emb_tlast),
    .node_sent         (node_sent)
  );

  // Slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    agg_slice u_slice (
      .clk                   (clk),
      .rst_n                 (slice_pin_rst_n[s % COLUMNS]),
      .bcast_agg_valid       (bcast_agg_valid[s]),
      .bcast_agg_first       (bcast_agg_first[s]),
      .bcast_agg_last        (bcast_agg_last[s]),
      .bcast_agg_zero        (bcast_agg_zero[s]),
      .bcast_agg_layer       (bcast_agg_layer[s]),
      .bcast_agg_row         (bcast_agg_row[9*s +: 9]),
      .bcast_gather          (bcast_gather[s]),
      .bcast_dense_valid     (bcast_dense_valid[s]),
      .bcast_dense_layer     (bcast_dense_layer[s]),
      .bcast_dense_half      (bcast_dense_half[s]),
      .bcast_wb_valid        (bcast_wb_valid[s]),
      .bcast_wb_row          (bcast_wb_row[9*s +: 9]),
      .gather_out_valid      (gather_out_valid[s]),
      .gather_out_data       (gather_out_data[128*s +: 128]),
      .gather_in_valid       (gather_in_valid[s]),
      .gather_in_half        (gather_in_half[s]),
      .gather_in_data        (gather_in_data[1024*s +: 1024]),
      .load_valid            (load_valid[s]),
      .load_target           (load_target[2*s +: 2]),
      .load_addr             (load_addr[9*s +: 9]),
      .load_data             (load_data[128*s +: 128]),
      .result_valid          (result_valid[s]),
      .result_data           (result_data[128*s +: 128]),
      .cfg_virus             (spine_virus[s % COLUMNS]),
      .cfg_agg_scale1        (spine_agg_scale1[s % COLUMNS]),
      .cfg_agg_shift1        (spine_agg_shift1[s % COLUMNS]),
      .cfg_agg_scale2        (spine_agg_scale2[s % COLUMNS]),
      .cfg_agg_shift2        (spine_agg_shift2[s % COLUMNS]),
      .cfg_dense_scale1      (spine_dense_scale1[s % COLUMNS]),
      .cfg_dense_shift1      (spine_dense_shift1[s % COLUMNS]),
      .cfg_dense_relu1       (spine_dense_relu1[s % COLUMNS]),
      .cfg_dense_scale2      (spine_dense_scale2[s % COLUMNS]),
      .cfg_dense_shift2      (spine_dense_shift2[s % COLUMNS]),
      .cfg_dense_relu2       (spine_dense_relu2[s % COLUMNS]),
      .cfg_bist_inject_en    (spine_inject_en[s % COLUMNS][s / COLUMNS]),
      .cfg_bist_inject_macro (spine_inject_macro[s % COLUMNS]),
      .mbist_start           (mbist_start[s]),
      .mbist_done            (mbist_done[s]),
      .mbist_fail            (mbist_fail[6*s +: 6]),
      .scan_en               (scan_en),
      .scan_in               (scan_in[2*s +: 2]),
      .scan_out              (scan_out[2*s +: 2])
    );
  end

  // Fixed address latency: every slice port gets an aggregation beat
  // BCAST_TO_PORT edges after issue, the port register being the slice's own
  for (genvar s = 0; s < SLICES; s++) begin : g_address_latency
    address_on_time: assert property (
      @(posedge clk) disable iff (!checks_on || core_rst_n !== 1'b1 || bcast_rst_n !== 1'b1)
      bcast_agg_valid[s] == $past(issue_agg_valid, agg_pkg::SPINE_STAGES)
        && (!bcast_agg_valid[s] || bcast_agg_row[9*s +: 9] == $past(issue_agg_row, agg_pkg::SPINE_STAGES))
    );
  end

endmodule
