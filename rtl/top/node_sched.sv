// Node scheduler. It issues one aggregation beat per cycle in stream order and
// times every gather, dense and write-back command from a model of the
// slices' vector queue, operand halves, dense array and write-back buffer,
// counted in issue-register edges since all commands take the same path. A
// write-back waits for a cycle in which its embedding macro is not read and
// takes a beat's slot only when its entry has waited 2P cycles. Its macro
// write is the write-complete event that dep_tracker acts on.
module node_sched
  import agg_pkg::AGG_LAT;
  import agg_pkg::AGG_SPACING;
  import agg_pkg::BCAST_TO_PORT;
  import agg_pkg::DENSE_CYCLES;
  import agg_pkg::DENSE_LAT;
  import agg_pkg::ERR_NOT_DONE;
  import agg_pkg::ERR_STUCK;
  import agg_pkg::ERR_UNDERFLOW;
  import agg_pkg::GATHER_LATENCY;
  import agg_pkg::PACKER_DEPTH;
  import agg_pkg::ROWS;
  import agg_pkg::TILE_NODES;
  import agg_pkg::VQ_DEPTH;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // Synchronizer output, for the checks only
  input  logic                  core_rst_n,

  input  logic                  tile_start,
  output logic                  tile_end,
  output logic                  tile_abort,

  input  logic                  beat_valid,
  input  logic [1:0]            beat_kind,
  input  logic [71:0]           beat_rows,
  input  logic [2:0]            beat_count,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic                  beat_zero,
  input  logic                  beat_layer,
  input  logic [8:0]            beat_node,
  input  logic [9:0]            beat_index,
  input  logic [3:0]            beat_code,
  output logic                  beat_pop,

  output logic                  l1_start,
  output logic                  written_valid,
  output logic [8:0]            written_row,
  input  logic [TILE_NODES-1:0] zero_flags,
  input  logic [ROWS-1:0]       done_map,
  input  logic                  in_flight_zero,
  input  logic                  tracker_idle,
  input  logic                  underflow_valid,
  input  logic [9:0]            underflow_index,

  output logic                  tag_valid,
  output logic [6:0]            tag_node,
  input  logic                  node_sent,

  output logic                  issue_agg_valid,
  output logic                  issue_agg_first,
  output logic                  issue_agg_last,
  output logic                  issue_agg_zero,
  output logic                  issue_agg_layer,
  output logic [8:0]            issue_agg_row,
  output logic                  issue_gather,
  output logic                  issue_gather_half,
  output logic                  issue_dense_valid,
  output logic                  issue_dense_layer,
  output logic                  issue_dense_half,
  output logic                  issue_wb_valid,
  output logic [8:0]            issue_wb_row,

  output logic                  tile_error_set,
  output logic [3:0]            error_code,
  output logic [9:0]            error_item
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int P = DENSE_CYCLES;

  // Waits are ages in issue-register edges. An age is read in the cycle
  // before the later command enters the register, hence the minus one.
  localparam int GATHER_AGE = AGG_LAT - 1;
  localparam int DENSE_AGE = GATHER_LATENCY;
  localparam int REFILL_AGE = P - GATHER_LATENCY - 1;
  localparam int SPACING_AGE = P - 1;
  localparam int WB_READY_AGE = DENSE_LAT - 1;
  localparam int WB_URGENT_AGE = 2 * P - 1;
  localparam int WB_AGE_BITS = $clog2(WB_URGENT_AGE + 2);
  localparam int HALF_AGE_BITS = $clog2(P + 1);
  localparam int GAP_BITS = $clog2(AGG_SPACING + 1);

  // Write complete is one edge after the command reaches the slice port
  localparam int WRITE_DELAY = BCAST_TO_PORT;

  localparam int WB_SLOTS = 4;
  localparam int STUCK_CYCLES = 4;

  localparam logic [1:0] KIND_NBR = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    STOP,
    DRAIN
  } tile_t;

  tile_t        tile_state;

  // Beat stages
  logic         next_valid;
  logic [1:0]   next_kind;
  logic [71:0]  next_rows;
  logic [2:0]   next_count;
  logic         next_first;
  logic         next_last;
  logic         next_zero;
  logic         next_layer;
  logic [8:0]   next_node;
  logic [9:0]   next_index;
  logic [3:0]   next_code;

  logic         cur_valid;
  logic [1:0]   cur_kind;
  logic [71:0]  cur_rows;
  logic [2:0]   cur_count;
  logic         cur_first;
  logic         cur_last;
  logic         cur_zero;
  logic         cur_layer;
  logic [8:0]   cur_node;
  logic [9:0]   cur_index;
  logic [3:0]   cur_code;
  logic [2:0]   cur_position;
  logic         cur_at_start;
  logic         cur_at_end;
  logic         cur_released;
  logic         next_released;
  logic         held_released;
  logic         cur_moved;
  logic         in_node;

  logic         cur_beat;
  logic         cur_marker;
  logic         cur_done;
  logic [8:0]   cand_row;
  logic         cand_first;
  logic         cand_last;
  logic         cand_end;
  logic         hold_release;
  logic         hold_queue;
  logic         hold_stop;
  logic         hold_spacing;
  logic [GAP_BITS-1:0] last_gap;
  logic         collide;
  logic         beat_go;
  logic         cur_load;
  logic         next_load;
  logic         flush;

  // Vector queue model
  localparam int VQ_BITS = $clog2(VQ_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(PACKER_DEPTH + 1);

  logic [VQ_DEPTH-1:0] vq_valid;
  logic [VQ_BITS-1:0]  vq_used;
  logic [VQ_BITS-1:0]  vq_slot;
  logic                vq_layer [VQ_DEPTH];
  logic [8:0]          vq_node [VQ_DEPTH];
  logic [3:0]          vq_age [VQ_DEPTH];
  logic                vq_head_ready;
  logic                vq_push;
  logic                vq_full;
  logic                gather_go;
  logic                gather_half;
  logic [CREDIT_BITS-1:0] credits;

  // Operand halves and the dense array
  logic [1:0]               half_full;
  logic                     half_layer [2];
  logic [8:0]               half_node [2];
  logic [2:0]               half_gathered [2];
  logic [HALF_AGE_BITS-1:0] half_age [2];
  logic [HALF_AGE_BITS-1:0] since_dense;
  logic                     dense_half;
  logic                     dense_go;
  logic                     half_free;
  logic [1:0]               half_free_for;
  logic [1:0]               half_gathered_ok;
  logic                     spacing_ok;

  // Write-back buffer model
  localparam int WB_BITS = $clog2(WB_SLOTS + 1);
  localparam int WB_POINTER = $clog2(WB_SLOTS);

  logic [WB_SLOTS-1:0]    wb_valid;
  logic [WB_BITS-1:0]     wb_used;
  logic [WB_POINTER-1:0]  wb_write;
  logic [WB_POINTER-1:0]  wb_read;
  logic [WB_POINTER-1:0]  wb_read_after;
  logic [8:0]             wb_head_row;
  logic [WB_POINTER-1:0]  wb_read_next;
  logic [WB_SLOTS-1:0]    wb_ready_soon;
  logic [WB_SLOTS-1:0]    wb_urgent_soon;
  logic [WB_BITS-1:0]     wb_used_next;
  logic [WB_AGE_BITS-1:0] wb_age_next [WB_SLOTS];
  logic                   wb_full;
  logic [8:0]             wb_row [WB_SLOTS];
  logic [WB_AGE_BITS-1:0] wb_age [WB_SLOTS];
  logic                   wb_ready;
  logic                   wb_urgent;
  logic                   wb_go;
  logic                   wb_push;
  logic [WRITE_DELAY-1:0] write_valid_delay;
  logic [8:0]             write_row_delay [WRITE_DELAY];

  // Errors
  logic         check_valid;
  logic [9:0]   check_index;
  logic [9:0]   not_done_index;
  logic         not_done;
  logic [2:0]   stuck_count;
  logic         stuck;
  logic         error_valid;
  logic         new_error;
  logic [3:0]   new_code;
  logic [9:0]   new_item;
  logic         marker_seen;
  logic         marker_error;
  logic         run_error;
  logic         abort_now;
  logic         drained;

  // Current beat
  assign cur_beat = cur_valid && (cur_kind == KIND_NBR);
  assign cur_marker = cur_valid && (cur_kind != KIND_NBR);
  assign cand_row = cur_rows[9*cur_position +: 9];
  assign cand_first = cur_first && cur_at_start;
  assign cand_end = cur_at_end;
  assign cand_last = cur_last && cand_end;

  // Issue conditions
  assign hold_release = cand_first && cur_layer && !cur_released;
  assign hold_queue = cand_last && vq_full;
  assign hold_stop = cand_first && (tile_state != RUN);
  assign hold_spacing = cand_last && (last_gap < GAP_BITS'(AGG_SPACING));
  assign collide = cur_layer && !cur_zero && (cand_row[8] == wb_head_row[8]);

  assign beat_go = cur_beat && (tile_state == RUN || tile_state == STOP)
                   && !hold_release && !hold_queue && !hold_stop && !hold_spacing
                   && !(wb_urgent && collide);

  assign wb_go = wb_ready && (wb_urgent || !(beat_go && collide));

  // Edges between last beats in the issue register, which the slice's
  // requantizer needs at least AGG_SPACING apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_gap <= GAP_BITS'(AGG_SPACING);
    end else if (beat_go && cand_last) begin
      last_gap <= GAP_BITS'(1);
    end else if (last_gap != GAP_BITS'(AGG_SPACING)) begin
      last_gap <= last_gap + 1'b1;
    end
  end

  // Beat stage moves
  assign cur_done = beat_go && cand_end;
  assign cur_load = !cur_valid || cur_done;
  assign next_load = !next_valid || cur_load;
  assign flush = abort_now || (tile_state == DRAIN) || (tile_state == IDLE);
  assign beat_pop = next_load && beat_valid && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
      cur_position <= '0;
      in_node <= 1'b0;
    end else if (flush) begin
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
      cur_position <= '0;
      in_node <= 1'b0;
    end else begin
      if (next_load) begin
        next_valid <= beat_valid;
      end
      if (cur_load) begin
        cur_valid <= next_valid;
        cur_position <= '0;
      end else if (beat_go) begin
        cur_position <= cur_position + 3'd1;
      end
      if (beat_go) begin
        in_node <= !cand_last;
      end
    end
  end

  // Position flags, formed for both outcomes of beat_go ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cur_at_start <= 1'b1;
      cur_at_end <= cur_load ? (next_count == 3'd0) : (cur_count == 3'd0);
    end else if (cur_load) begin
      cur_at_start <= 1'b1;
      cur_at_end <= (next_count == 3'd0);
    end else if (beat_go) begin
      cur_at_start <= (cur_position == 3'd7);
      cur_at_end <= (cur_position + 3'd1 == cur_count);
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_kind <= beat_kind;
      next_rows <= beat_rows;
      next_count <= beat_count;
      next_first <= beat_first;
      next_last <= beat_last;
      next_zero <= beat_zero;
      next_layer <= beat_layer;
      next_node <= beat_node;
      next_index <= beat_index;
      next_code <= beat_code;
    end
    if (cur_load) begin
      cur_kind <= next_kind;
      cur_rows <= next_rows;
      cur_count <= next_count;
      cur_first <= next_first;
      cur_last <= next_last;
      cur_zero <= next_zero;
      cur_layer <= next_layer;
      cur_node <= next_node;
      cur_index <= next_index;
      cur_code <= next_code;
    end
  end

  // Counts only fall within a tile, so a release seen one cycle late still
  // holds. Both stages are looked up, and the move picks one afterwards.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_released <= 1'b0;
      held_released <= 1'b0;
      cur_moved <= 1'b0;
    end else begin
      next_released <= zero_flags[next_node[6:0]];
      held_released <= zero_flags[cur_node[6:0]];
      cur_moved <= cur_load;
    end
  end

  assign cur_released = cur_moved ? next_released : held_released;

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_agg_valid <= 1'b0;
      issue_gather <= 1'b0;
      issue_dense_valid <= 1'b0;
      issue_wb_valid <= 1'b0;
      l1_start <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      issue_agg_valid <= beat_go;
      issue_gather <= gather_go;
      issue_dense_valid <= dense_go;
      issue_wb_valid <= wb_go;
      l1_start <= beat_go && cand_first && !cur_layer;
      tag_valid <= gather_go && vq_layer[0];
    end
  end

  always_ff @(posedge clk) begin
    issue_agg_first <= cand_first;
    issue_agg_last <= cand_last;
    issue_agg_zero <= cur_zero;
    issue_agg_layer <= cur_layer;
    issue_agg_row <= cand_row;
    issue_gather_half <= gather_half;
    issue_dense_layer <= half_layer[dense_half];
    issue_dense_half <= dense_half;
    issue_wb_row <= wb_head_row;
    tag_node <= vq_node[0][6:0];
  end

  // A node holds a vector queue entry from its last beat to its gather
  assign vq_push = beat_go && cand_last;
  assign vq_full = vq_valid[VQ_DEPTH-1];
  assign gather_go = vq_valid[0] && vq_head_ready && half_free
                     && (!vq_layer[0] || credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vq_used <= '0;
    end else begin
      vq_used <= vq_used + VQ_BITS'(vq_push) - VQ_BITS'(gather_go);
    end
  end

  assign vq_slot = gather_go ? vq_used - 1'b1 : vq_used;

  // The head's age compare, formed from the ages before they move
  always_ff @(posedge clk) begin
    if (vq_push && vq_slot == '0) begin
      vq_head_ready <= 1'b0;
    end else if (gather_go) begin
      vq_head_ready <= (vq_age[1] >= 4'(GATHER_AGE - 1));
    end else begin
      vq_head_ready <= (vq_age[0] >= 4'(GATHER_AGE - 1));
    end
  end

  for (genvar i = 0; i < VQ_DEPTH; i++) begin : g_vq
    assign vq_valid[i] = (vq_used > VQ_BITS'(i));

    always_ff @(posedge clk) begin
      if (vq_push && vq_slot == VQ_BITS'(i)) begin
        vq_layer[i] <= cur_layer;
        vq_node[i] <= cur_node;
        vq_age[i] <= '0;
      end else if (gather_go && i < VQ_DEPTH - 1) begin
        vq_layer[i] <= vq_layer[(i + 1) % VQ_DEPTH];
        vq_node[i] <= vq_node[(i + 1) % VQ_DEPTH];
        vq_age[i] <= (vq_age[(i + 1) % VQ_DEPTH] == '1) ? '1 : vq_age[(i + 1) % VQ_DEPTH] + 1'b1;
      end else begin
        vq_age[i] <= (vq_age[i] == '1) ? '1 : vq_age[i] + 1'b1;
      end
    end
  end

  // Result packer credits, taken at a layer-2 gather and returned when sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(PACKER_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(gather_go && vq_layer[0]) + CREDIT_BITS'(node_sent);
    end
  end

  // Operand halves, taken in turn by gathers and by dense commands
  assign dense_go = half_full[dense_half] && half_gathered_ok[dense_half] && spacing_ok
                    && (half_layer[dense_half] || !wb_full);

  // Registered compares of the half ages, the gather age and the dense
  // spacing, each formed from the value before its update
  for (genvar h = 0; h < 2; h++) begin : g_half_free
    assign half_free_for[h] = !half_full[h] && !(dense_go && dense_half == 1'(h))
                              && (half_age[h] >= HALF_AGE_BITS'(REFILL_AGE - 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_free <= 1'b1;
      spacing_ok <= 1'b1;
    end else begin
      half_free <= half_free_for[gather_half ^ gather_go];
      spacing_ok <= !dense_go && (since_dense >= HALF_AGE_BITS'(SPACING_AGE - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= '0;
      gather_half <= 1'b0;
      dense_half <= 1'b0;
      since_dense <= HALF_AGE_BITS'(P);
      half_age[0] <= HALF_AGE_BITS'(P);
      half_age[1] <= HALF_AGE_BITS'(P);
    end else begin
      if (gather_go) begin
        gather_half <= !gather_half;
      end
      if (dense_go) begin
        dense_half <= !dense_half;
      end
      since_dense <= dense_go ? '0
                   : (since_dense == HALF_AGE_BITS'(P)) ? since_dense : since_dense + 1'b1;
      for (int h = 0; h < 2; h++) begin
        if (gather_go && gather_half == h[0]) begin
          half_full[h] <= 1'b1;
        end else if (dense_go && dense_half == h[0]) begin
          half_full[h] <= 1'b0;
        end
        if (dense_go && dense_half == h[0]) begin
          half_age[h] <= '0;
        end else if (half_age[h] != HALF_AGE_BITS'(P)) begin
          half_age[h] <= half_age[h] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (gather_go && gather_half == h[0]) begin
        half_layer[h] <= vq_layer[0];
        half_node[h] <= vq_node[0];
        half_gathered[h] <= '0;
        half_gathered_ok[h] <= 1'b0;
      end else begin
        if (half_gathered[h] != 3'd7) begin
          half_gathered[h] <= half_gathered[h] + 3'd1;
        end
        half_gathered_ok[h] <= (half_gathered[h] >= 3'(DENSE_AGE - 1));
      end
    end
  end

  // A write-back buffer entry lasts from the dense command to the write-back
  assign wb_push = dense_go && !half_layer[dense_half];

  // The write-back model is a ring, so a new entry never depends on this
  // cycle's write-back decision. Ready and urgent are formed for both
  // possible heads and picked by wb_go.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_used <= '0;
      wb_write <= '0;
      wb_read <= '0;
    end else begin
      wb_used <= wb_used_next;
      if (wb_push) begin
        wb_write <= wb_write + 1'b1;
      end
      if (wb_go) begin
        wb_read <= wb_read + 1'b1;
      end
    end
  end

  assign wb_used_next = wb_used + WB_BITS'(wb_push) - WB_BITS'(wb_go);
  assign wb_full = (wb_used == WB_BITS'(WB_SLOTS));
  assign wb_read_after = wb_read + 1'b1;
  assign wb_read_next = wb_go ? wb_read_after : wb_read;

  for (genvar i = 0; i < WB_SLOTS; i++) begin : g_wb
    logic take_new;

    assign wb_valid[i] = (wb_used > WB_BITS'(i));
    assign take_new = wb_push && (wb_write == WB_POINTER'(i));
    assign wb_age_next[i] = take_new ? '0
                            : (wb_age[i] == WB_AGE_BITS'(WB_URGENT_AGE)) ? wb_age[i] : wb_age[i] + 1'b1;

    always_ff @(posedge clk) begin
      if (take_new) begin
        wb_row[i] <= half_node[dense_half];
      end
      wb_age[i] <= wb_age_next[i];
    end

    assign wb_ready_soon[i] = (wb_age[i] >= WB_AGE_BITS'(WB_READY_AGE - 1));
    assign wb_urgent_soon[i] = (wb_age[i] >= WB_AGE_BITS'(WB_URGENT_AGE - 1));
  end

  // The head row is copied from the ring every cycle. It is one cycle stale
  // only after an entry is written at the head, whose age is then 0, so
  // wb_ready and wb_urgent are low while it is used.
  always_ff @(posedge clk) begin
    wb_head_row <= wb_row[wb_read_next];
  end

  // An entry written in this cycle has age 0 and is neither ready nor
  // urgent, so only entries already in the ring are looked at and wb_push is
  // left out of both flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ready <= 1'b0;
      wb_urgent <= 1'b0;
    end else if (wb_go) begin
      wb_ready <= (wb_used >= WB_BITS'(2)) && wb_ready_soon[wb_read_after];
      wb_urgent <= (wb_used >= WB_BITS'(2)) && wb_urgent_soon[wb_read_after];
    end else begin
      wb_ready <= (wb_used != '0) && wb_ready_soon[wb_read];
      wb_urgent <= (wb_used != '0) && wb_urgent_soon[wb_read];
    end
  end

  // Write complete, when the write-back reaches the embedding macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_delay <= '0;
    end else begin
      write_valid_delay <= {write_valid_delay[WRITE_DELAY-2:0], issue_wb_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_row_delay[0] <= issue_wb_row;
    for (int k = 1; k < WRITE_DELAY; k++) begin
      write_row_delay[k] <= write_row_delay[k-1];
    end
  end

  assign written_valid = write_valid_delay[WRITE_DELAY-1];
  assign written_row = write_row_delay[WRITE_DELAY-1];

  // Layer-2 reads are checked against the done map after issue, with the
  // done bits as they stand after the issue edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= beat_go && cur_layer && !cur_zero;
    end
  end

  always_ff @(posedge clk) begin
    check_index <= cur_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      not_done <= 1'b0;
    end else begin
      not_done <= check_valid && !done_map[issue_agg_row];
    end
  end

  always_ff @(posedge clk) begin
    not_done_index <= check_index;
  end

  // A waiting layer-2 head with nothing in flight can never be released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stuck_count <= '0;
    end else if (tile_state == RUN && cur_beat && hold_release && in_flight_zero) begin
      stuck_count <= (stuck_count == 3'(STUCK_CYCLES)) ? stuck_count : stuck_count + 3'd1;
    end else begin
      stuck_count <= '0;
    end
  end

  assign stuck = (stuck_count == 3'(STUCK_CYCLES - 1)) && tile_state == RUN
                 && cur_beat && hold_release && in_flight_zero;

  // The first error of a tile is kept
  assign marker_seen = cur_marker && (cur_kind == KIND_ERROR);
  assign marker_error = marker_seen && (tile_state == RUN || tile_state == STOP);

  always_comb begin
    new_error = 1'b1;
    new_code = ERR_NOT_DONE;
    new_item = not_done_index;
    if (not_done) begin
      new_code = ERR_NOT_DONE;
      new_item = not_done_index;
    end else if (underflow_valid) begin
      new_code = ERR_UNDERFLOW;
      new_item = underflow_index;
    end else if (stuck) begin
      new_code = ERR_STUCK;
      new_item = cur_index;
    end else if (marker_error) begin
      new_code = cur_code;
      new_item = cur_index;
    end else begin
      new_error = 1'b0;
    end
  end

  assign run_error = not_done || underflow_valid || stuck;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      tile_error_set <= 1'b0;
      error_code <= '0;
      error_item <= '0;
    end else begin
      tile_error_set <= 1'b0;
      if (tile_start) begin
        error_valid <= 1'b0;
      end else if (new_error && !error_valid && tile_state != IDLE) begin
        error_valid <= 1'b1;
        tile_error_set <= 1'b1;
        error_code <= new_code;
        error_item <= new_item;
      end
    end
  end

  // A running error lets the node being issued finish. An error marker inside
  // a node drops the rest of it, which leaves nothing behind in the slices
  // because a node only enters the vector queue with its last beat.
  assign abort_now = (tile_state == RUN && (marker_seen || (run_error && !in_node && !beat_go)))
                     || (tile_state == STOP && (!in_node || marker_seen));

  assign drained = !cur_valid && !next_valid && (vq_valid == '0) && (half_full == '0)
                   && (wb_valid == '0) && !issue_wb_valid && (write_valid_delay == '0)
                   && (credits == CREDIT_BITS'(PACKER_DEPTH)) && !tag_valid && !check_valid && !not_done
                   && !l1_start && !underflow_valid && tracker_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_state <= IDLE;
      tile_end <= 1'b0;
      tile_abort <= 1'b0;
    end else begin
      tile_end <= 1'b0;
      tile_abort <= abort_now;
      case (tile_state)
        IDLE: begin
          if (tile_start) begin
            tile_state <= RUN;
          end
        end
        RUN: begin
          if (abort_now) begin
            tile_state <= DRAIN;
          end else if (run_error) begin
            tile_state <= STOP;
          end else if (cur_marker && cur_kind == KIND_END) begin
            tile_state <= DRAIN;
          end
        end
        STOP: begin
          if (abort_now) begin
            tile_state <= DRAIN;
          end
        end
        default: begin
          if (drained && !tile_end) begin
            tile_end <= 1'b1;
            tile_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Slice rules
  queue_model_in_range: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    vq_push |-> (!vq_full || gather_go)
  );

  packer_credit_in_range: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    credits <= CREDIT_BITS'(PACKER_DEPTH)
  );

  write_back_model_in_range: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    wb_push |-> (!wb_full || wb_go)
  );

  // Registered flags against the compares they stand for
  position_flags_match: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    cur_valid |-> (cur_at_start == (cur_position == 3'd0)) && (cur_at_end == (cur_position == cur_count))
  );

  issue_flags_match: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    (!vq_valid[0] || vq_head_ready == (vq_age[0] >= 4'(GATHER_AGE)))
    && (half_free == (!half_full[gather_half] && (half_age[gather_half] >= HALF_AGE_BITS'(REFILL_AGE))))
    && (spacing_ok == (since_dense >= HALF_AGE_BITS'(SPACING_AGE)))
    && (!half_full[dense_half] || half_gathered_ok[dense_half] == (half_gathered[dense_half] >= 3'(DENSE_AGE)))
  );

  head_row_when_ready: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    wb_ready |-> wb_head_row == wb_row[wb_read]
  );

endmodule
