// Layer-2 results from the eight slices, sent as two 512-bit beats per node.
// Each slice writes its 128 bits of a result into the next free entry on its
// own result_valid, and the tile node comes from node_sched into the same
// entry before or with it. The beats move from the head entry into the
// output register, beat 0 (slices 0 to 3) and then beat 1 (slices 4 to 7), so
// slices k and k+4 both leave at column k. The late tready reaches one flip-flop
// beside its pin, sent, which marks the beat taken at that edge and drops tvalid
// in the next cycle. Every control copy, one per column and one for the port
// signals, reads sent from a register and loads the next beat in that cycle.
// A beat can therefore leave at most every other cycle.
module result_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          cfg_virus,

  input  logic [7:0]    result_valid,
  input  logic [1023:0] result_data,
  input  logic          tag_valid,
  input  logic [6:0]    tag_node,

  output logic          m_axis_emb_tvalid,
  input  logic          m_axis_emb_tready,
  output logic [511:0]  m_axis_emb_tdata,
  output logic [6:0]    m_axis_emb_tuser,
  output logic          m_axis_emb_tlast,
  output logic          node_sent
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int DEPTH = agg_pkg::PACKER_DEPTH;
  localparam int POINTER_BITS = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : 3;
  localparam int SLICES = 8;
  localparam int COLUMNS = 4;
  localparam int SLICE_WIDTH = 128;

  // Copies 0 to 3 serve the columns, copy 4 the port signals and the tags
  localparam int COPIES = COLUMNS + 1;
  localparam int PORT = COLUMNS;

  logic [DEPTH-1:0]        entry_full [COPIES];
  logic [POINTER_BITS-1:0] fill_pointer [COPIES];
  logic [POINTER_BITS-1:0] head_pointer [COPIES];
  logic [COPIES-1:0]       beat;
  logic [COPIES-1:0]       out_valid;
  logic [COPIES-1:0]       result_in;
  logic [COPIES-1:0]       head_full;
  logic [COPIES-1:0]       move;
  logic                    sent;

  logic [SLICE_WIDTH-1:0]  entry_data [DEPTH][SLICES];
  logic [6:0]              entry_node [DEPTH];
  logic [DEPTH-1:0]        entry_tagged;
  logic [POINTER_BITS-1:0] tag_pointer;
  logic [DEPTH-1:0]        tag_select;

  logic [6:0]              out_user;
  logic                    out_last;

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Stream outputs
  assign m_axis_emb_tvalid = out_valid[PORT] && !sent && core_rst_n;
  assign m_axis_emb_tuser = out_user;
  assign m_axis_emb_tlast = out_last;

  // Control copies
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    assign result_in[k] = result_valid[(k == PORT) ? 0 : k];
    assign head_full[k] = entry_full[k][head_pointer[k]];
    assign move[k] = head_full[k] && (!out_valid[k] || sent);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_full[k] <= '0;
        fill_pointer[k] <= '0;
        head_pointer[k] <= '0;
        beat[k] <= 1'b0;
        out_valid[k] <= 1'b0;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          if (result_in[k] && fill_pointer[k] == POINTER_BITS'(i)) begin
            entry_full[k][i] <= 1'b1;
          end else if (move[k] && beat[k] && head_pointer[k] == POINTER_BITS'(i)) begin
            entry_full[k][i] <= 1'b0;
          end
        end
        if (result_in[k]) begin
          fill_pointer[k] <= next_pointer(fill_pointer[k]);
        end
        if (move[k]) begin
          beat[k] <= !beat[k];
          out_valid[k] <= 1'b1;
          if (beat[k]) begin
            head_pointer[k] <= next_pointer(head_pointer[k]);
          end
        end else if (sent) begin
          out_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Entries, written per slice
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic fill;
      logic gclk;
      logic [SLICE_WIDTH-1:0] data;

      assign fill = result_valid[s] && (fill_pointer[s % COLUMNS] == POINTER_BITS'(i));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (fill),
        .force_open (cfg_virus),
        .scan_en    (scan_en),
        .gclk       (gclk)
      );

      always_ff @(posedge gclk) begin
        if (fill) begin
          data <= result_data[SLICE_WIDTH*s +: SLICE_WIDTH];
        end
      end

      assign entry_data[i][s] = data;
    end

    assign tag_select[i] = tag_valid && (tag_pointer == POINTER_BITS'(i));

    always_ff @(posedge clk) begin
      if (tag_select[i]) begin
        entry_node[i] <= tag_node;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_tagged <= '0;
      tag_pointer <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (tag_select[i]) begin
          entry_tagged[i] <= 1'b1;
        end else if (move[PORT] && beat[PORT] && head_pointer[PORT] == POINTER_BITS'(i)) begin
          entry_tagged[i] <= 1'b0;
        end
      end
      if (tag_valid) begin
        tag_pointer <= next_pointer(tag_pointer);
      end
    end
  end

  // The handshake, taken beside the tready pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= m_axis_emb_tvalid && m_axis_emb_tready;
    end
  end

  // The last beat of a node was taken at the last edge. out_last still holds
  // that beat's flag in this cycle, since the next beat loads at its end.
  assign node_sent = sent && out_last;

  // Port flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_user <= '0;
      out_last <= 1'b0;
    end else begin
      if (move[PORT]) begin
        out_user <= entry_node[head_pointer[PORT]];
        out_last <= beat[PORT];
      end
    end
  end

  // Output data register, one part per column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_out_column
    logic gclk;
    logic [SLICE_WIDTH-1:0] data;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (move[c]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      if (move[c]) begin
        data <= beat[c] ? entry_data[head_pointer[c]][c + COLUMNS] : entry_data[head_pointer[c]][c];
      end
    end

    assign m_axis_emb_tdata[SLICE_WIDTH*c +: SLICE_WIDTH] = data;
  end

  // Checks
  for (genvar k = 0; k < COLUMNS; k++) begin : g_copy_check
    copies_agree: assert property (
      @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
      entry_full[k] == entry_full[PORT] && fill_pointer[k] == fill_pointer[PORT]
      && head_pointer[k] == head_pointer[PORT] && beat[k] == beat[PORT]
      && out_valid[k] == out_valid[PORT]
    );
  end

  // Credits in node_sched keep every entry free until it is written
  result_into_free_entry: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    result_in[PORT] |-> !entry_full[PORT][fill_pointer[PORT]]
  );

  tag_into_free_entry: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    tag_valid |-> !entry_tagged[tag_pointer]
  );

  result_has_tag: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    result_in[PORT] |-> (entry_tagged[fill_pointer[PORT]] || (tag_valid && tag_pointer == fill_pointer[PORT]))
  );

  slices_in_step: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    result_valid == '0 || result_valid == '1
  );

  beat_held_until_taken: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    m_axis_emb_tvalid && !m_axis_emb_tready |=> !core_rst_n
    || (m_axis_emb_tvalid && $stable(m_axis_emb_tdata) && $stable(m_axis_emb_tuser) && $stable(m_axis_emb_tlast))
  );

  // tvalid is gated by core_rst_n, whose rise is timed as a false path. That
  // holds because out_valid is still cleared by this unit's reset copy then.
  valid_low_at_core_release: assert property (
    @(posedge clk) disable iff (!checks_on)
    $rose(core_rst_n) |-> !out_valid[PORT]
  );

endmodule
