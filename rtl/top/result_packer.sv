// Layer-2 results from the eight slices, sent as two 512-bit beats per node.
// A result is written whole into the next free entry, and its tile node comes
// from node_sched into the same entry before or with it. The output register
// takes beat 0 (slices 0 to 3) and then beat 1 (slices 4 to 7), so slice k and
// slice k+4 both leave at column k. Each entry and the output data register
// load through their own clock gate.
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

  localparam int DEPTH = agg_pkg::PACKER_DEPTH;
  localparam int POINTER_BITS = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : 3;
  localparam int BEAT_WIDTH = 512;

  logic [2*BEAT_WIDTH-1:0]   entry_data [DEPTH];
  logic [6:0]                entry_node [DEPTH];
  logic [DEPTH-1:0]          entry_full;
  logic [DEPTH-1:0]          entry_tagged;
  logic [POINTER_BITS-1:0]   tag_pointer;
  logic [POINTER_BITS-1:0]   fill_pointer;
  logic [POINTER_BITS-1:0]   head_pointer;
  logic                      beat;

  logic                      out_valid;
  logic                      head_full;
  logic [DEPTH-1:0]          entry_full_next;
  logic [POINTER_BITS-1:0]   head_pointer_next;
  logic                      out_valid_next;
  logic [3:0]                full_copy;
  logic [3:0]                valid_copy;
  logic [POINTER_BITS-1:0]   pointer_copy [4];
  logic [3:0]                beat_copy;
  logic [3:0]                load_column;
  logic                      out_last;
  logic [6:0]                out_user;
  logic [BEAT_WIDTH-1:0]     out_data;

  logic                      result_in;
  logic                      taken;
  logic                      advance;
  logic                      send;
  logic [DEPTH-1:0]          fill_select;
  logic [DEPTH-1:0]          tag_select;
  logic [DEPTH-1:0]          free_select;
  logic [DEPTH-1:0]          entry_clk;
  logic [3:0]                out_clk;

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Stream outputs
  assign m_axis_emb_tvalid = out_valid && core_rst_n;
  assign m_axis_emb_tdata = out_data;
  assign m_axis_emb_tuser = out_user;
  assign m_axis_emb_tlast = out_last;

  assign result_in = result_valid[0];
  assign taken = m_axis_emb_tvalid && m_axis_emb_tready;
  assign advance = !out_valid || taken;
  assign send = advance && head_full;

  assign head_full = entry_full[head_pointer];

  // The output data register loads on one select per column. Each column has
  // its own copies of head_full, out_valid, the head pointer and the beat, so
  // that the late tready passes a single gate into a select of 128 flops and
  // no register drives the data multiplexers of all 512.
  assign entry_full_next = (entry_full & ~free_select) | fill_select;
  assign head_pointer_next = (send && beat) ? next_pointer(head_pointer) : head_pointer;
  assign out_valid_next = advance ? head_full : out_valid;

  for (genvar c = 0; c < 4; c++) begin : g_load_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full_copy[c] <= 1'b0;
        valid_copy[c] <= 1'b0;
        pointer_copy[c] <= '0;
        beat_copy[c] <= 1'b0;
      end else begin
        full_copy[c] <= entry_full_next[head_pointer_next];
        valid_copy[c] <= out_valid_next;
        pointer_copy[c] <= head_pointer_next;
        beat_copy[c] <= send ? !beat : beat;
      end
    end

    assign load_column[c] = m_axis_emb_tready ? full_copy[c] && (!valid_copy[c] || core_rst_n)
                                              : full_copy[c] && !valid_copy[c];
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign fill_select[i] = result_in && (fill_pointer == POINTER_BITS'(i));
    assign tag_select[i] = tag_valid && (tag_pointer == POINTER_BITS'(i));
    assign free_select[i] = send && beat && (head_pointer == POINTER_BITS'(i));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (fill_select[i]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (entry_clk[i])
    );

    logic [2*BEAT_WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      if (fill_select[i]) begin
        data <= result_data;
      end
    end

    assign entry_data[i] = data;

    always_ff @(posedge clk) begin
      if (tag_select[i]) begin
        entry_node[i] <= tag_node;
      end
    end
  end

  // Entry flags and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
      entry_tagged <= '0;
      tag_pointer <= '0;
      fill_pointer <= '0;
      head_pointer <= '0;
      beat <= 1'b0;
    end else begin
      entry_full <= entry_full_next;
      entry_tagged <= (entry_tagged & ~free_select) | tag_select;
      if (tag_valid) begin
        tag_pointer <= next_pointer(tag_pointer);
      end
      if (result_in) begin
        fill_pointer <= next_pointer(fill_pointer);
      end
      if (send) begin
        beat <= !beat;
        if (beat) begin
          head_pointer <= next_pointer(head_pointer);
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_user <= '0;
      node_sent <= 1'b0;
    end else begin
      node_sent <= taken && out_last;
      out_valid <= out_valid_next;
      if (send) begin
        out_last <= beat;
        out_user <= entry_node[head_pointer];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_out_column
    clock_gate u_gate (
      .clk        (clk),
      .enable     (load_column[c]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (out_clk[c])
    );

    logic [127:0] data;

    always_ff @(posedge out_clk[c]) begin
      if (load_column[c]) begin
        data <= entry_data[pointer_copy[c]][BEAT_WIDTH*beat_copy[c] + 128*c +: 128];
      end
    end

    assign out_data[128*c +: 128] = data;
  end

  column_copies_agree: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    full_copy == {4{head_full}} && valid_copy == {4{out_valid}} && beat_copy == {4{beat}}
    && pointer_copy[0] == head_pointer && pointer_copy[1] == head_pointer
    && pointer_copy[2] == head_pointer && pointer_copy[3] == head_pointer
  );

  column_load_is_send: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    load_column == {4{send}}
  );

  // Credits in node_sched keep every entry free until it is written
  result_into_free_entry: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    result_in |-> !entry_full[fill_pointer]
  );

  tag_into_free_entry: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    tag_valid |-> !entry_tagged[tag_pointer]
  );

  result_has_tag: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    result_in |-> (entry_tagged[fill_pointer] || (tag_valid && tag_pointer == fill_pointer))
  );

  slices_in_step: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    result_valid == '0 || result_valid == '1
  );

endmodule
