// Dependency tracker with the pending-input count of every tile node, the done map
// of the 512 first-layer rows and the consumer lists of layer-1 items that
// have not yet released their consumers. Each write-complete event from
// node_sched sets its row's done bit and lets the oldest consumer list
// decrement its nodes, one per cycle, in issue order. The counts share one
// read-modify-write path: a node's count is read in the cycle before its
// decrement, with a bypass from the decrement ahead of it. A layer-1 item is
// in flight from its first issued beat until its last decrement is applied.
module dep_tracker
  import agg_pkg::ROWS;
  import agg_pkg::TILE_NODES;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // Synchronizer output, for the checks only
  input  logic                  core_rst_n,

  input  logic                  tile_start,
  input  logic                  tile_abort,

  input  logic                  count_valid,
  input  logic [15:0]           count_select,
  input  logic [79:0]           count_data,

  input  logic                  cons_valid,
  input  logic [55:0]           cons_nodes,
  input  logic [3:0]            cons_count,
  input  logic                  cons_end,
  input  logic [9:0]            cons_index,
  output logic                  cons_ready,

  input  logic                  l1_start,
  input  logic                  written_valid,
  input  logic [8:0]            written_row,

  output logic [TILE_NODES-1:0] zero_flags,
  output logic [ROWS-1:0]       done_map,
  output logic                  in_flight_zero,
  output logic                  idle,
  output logic                  underflow_valid,
  output logic [9:0]            underflow_index
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int CONS_DEPTH = 16;
  localparam int CONS_POINTER = $clog2(CONS_DEPTH);
  localparam int COUNT_BITS = 10;

  logic [COUNT_BITS-1:0] pending [TILE_NODES];
  logic [TILE_NODES-1:0] count_write;
  logic [79:0]           count_value;
  logic                  stopped;
  logic                  clear;

  // Consumer queue
  logic [55:0]             queue_nodes [CONS_DEPTH];
  logic [3:0]              queue_count [CONS_DEPTH];
  logic                    queue_end [CONS_DEPTH];
  logic [9:0]              queue_index [CONS_DEPTH];
  logic [CONS_POINTER-1:0] queue_write;
  logic [CONS_POINTER-1:0] queue_read;
  logic [CONS_POINTER:0]   queue_used;
  logic                    queue_pop;
  logic                    head_valid;
  logic                    to_head;
  logic                    from_queue;

  logic [55:0]           head_nodes;
  logic [3:0]            head_count;
  logic                  head_end;
  logic [9:0]            head_index;

  // Release pipeline
  logic [9:0]            written_pending;
  logic                  pending_nonzero;
  logic [9:0]            in_flight;
  logic [9:0]            pending_up;
  logic [9:0]            pending_down;
  logic [9:0]            in_flight_up;
  logic [9:0]            in_flight_down;
  logic [2:0]            position;
  logic                  release_active;
  logic                  entry_done;
  logic                  item_finish;

  logic                  apply_valid;
  logic [6:0]            apply_node;
  logic [9:0]            apply_index;
  logic                  apply_finish;

  // Read-modify-write of the counts
  logic [6:0]            read_node;
  logic [COUNT_BITS-1:0] read_count;
  logic [COUNT_BITS-1:0] apply_count;
  logic [COUNT_BITS-1:0] apply_less;
  logic                  apply_zero;
  logic                  apply_write;

  assign clear = !rst_n || tile_start;

  // Consumer queue with its head in registers, CONS_DEPTH + 1 beats in all,
  // so a list of 128 consumers and the first beat of the next one fit. Ready
  // counts the entry in desc_ingest's output register. An entry goes straight
  // to the head only when the head is empty, which keeps the release decision
  // off the queue's write enables.
  assign cons_ready = ({1'b0, queue_used} + (CONS_POINTER + 2)'(head_valid) + (CONS_POINTER + 2)'(cons_valid))
                      < (CONS_POINTER + 2)'(CONS_DEPTH + 1);
  assign to_head = cons_valid && (queue_used == '0) && !head_valid;
  assign from_queue = (queue_used != '0) && (!head_valid || queue_pop);

  always_ff @(posedge clk) begin
    if (clear || tile_abort) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
      head_valid <= 1'b0;
    end else begin
      if (cons_valid && !to_head) begin
        queue_write <= queue_write + 1'b1;
      end
      if (from_queue) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_used <= queue_used + (CONS_POINTER + 1)'(cons_valid && !to_head) - (CONS_POINTER + 1)'(from_queue);
      head_valid <= to_head || from_queue || (head_valid && !queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cons_valid && !to_head) begin
      queue_nodes[queue_write] <= cons_nodes;
      queue_count[queue_write] <= cons_count;
      queue_end[queue_write] <= cons_end;
      queue_index[queue_write] <= cons_index;
    end
    if (to_head) begin
      head_nodes <= cons_nodes;
      head_count <= cons_count;
      head_end <= cons_end;
      head_index <= cons_index;
    end else if (from_queue) begin
      head_nodes <= queue_nodes[queue_read];
      head_count <= queue_count[queue_read];
      head_end <= queue_end[queue_read];
      head_index <= queue_index[queue_read];
    end else if (release_active) begin
      // The head shifts by one node per decrement, so the next node is
      // always in its low bits and the count read needs no position select
      head_nodes <= {7'd0, head_nodes[55:7]};
    end
  end

  // Walk the oldest written item's entries
  assign release_active = !stopped && pending_nonzero && head_valid;
  assign entry_done = (head_count == 4'd0) || ({1'b0, position} == head_count - 4'd1);
  assign queue_pop = release_active && entry_done;
  assign item_finish = queue_pop && head_end;

  always_ff @(posedge clk) begin
    if (clear || tile_abort) begin
      position <= '0;
    end else if (release_active) begin
      position <= entry_done ? 3'd0 : position + 3'd1;
    end
  end

  // pending_nonzero keeps written_pending != 0 in a register of its own, so
  // the release decision needs no zero test of the count
  always_ff @(posedge clk) begin
    if (clear || tile_abort) begin
      written_pending <= '0;
      pending_nonzero <= 1'b0;
    end else if (!stopped && written_valid && !item_finish) begin
      written_pending <= pending_up;
      pending_nonzero <= 1'b1;
    end else if (!stopped && !written_valid && item_finish) begin
      written_pending <= pending_down;
      pending_nonzero <= (written_pending != 10'd1);
    end
  end

  pending_flag_matches: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    pending_nonzero == (written_pending != '0)
  );

  always_ff @(posedge clk) begin
    if (clear || tile_abort) begin
      apply_valid <= 1'b0;
      apply_finish <= 1'b0;
    end else begin
      apply_valid <= release_active && (head_count != 4'd0);
      apply_finish <= item_finish;
    end
  end

  // Count read, one cycle ahead of the decrement. Two lists in a row can
  // name the same node, so the decrement in flight is passed on.
  assign read_node = head_nodes[6:0];
  assign read_count = pending[read_node];

  always_ff @(posedge clk) begin
    apply_node <= read_node;
    apply_index <= head_index;
    if (apply_write && apply_node == read_node) begin
      apply_count <= apply_less;
    end else begin
      apply_count <= read_count;
    end
  end

  // A decrement of a zero count is an error and leaves the count at zero
  assign apply_less = apply_count - 1'b1;
  assign apply_zero = (apply_count == '0);
  assign apply_write = apply_valid && !apply_zero;

  // Count beats pass one register with a write enable per node, because a
  // common enable would fan out to 80 flops
  always_ff @(posedge clk) begin
    if (clear || tile_abort) begin
      count_write <= '0;
    end else begin
      for (int t = 0; t < TILE_NODES; t++) begin
        count_write[t] <= count_select[t / 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      count_value <= count_data;
    end
  end

  // The count beats write every node below n_tile, and desc_ingest stops a
  // tile at any node at or above it, so the table needs neither a reset nor
  // a clear at tile start
  for (genvar t = 0; t < TILE_NODES; t++) begin : g_pending
    always_ff @(posedge clk) begin
      if (count_write[t]) begin
        pending[t] <= count_value[COUNT_BITS*(t % 8) +: COUNT_BITS];
      end else if (apply_write && apply_node == 7'(t)) begin
        pending[t] <= apply_less;
      end
    end

    assign zero_flags[t] = (pending[t] == '0);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      underflow_valid <= 1'b0;
    end else begin
      underflow_valid <= apply_valid && apply_zero;
    end
  end

  always_ff @(posedge clk) begin
    underflow_index <= apply_index;
  end

  // Done map, cleared like the counts
  always_ff @(posedge clk) begin
    if (tile_start) begin
      done_map <= '0;
    end else if (written_valid) begin
      done_map[written_row] <= 1'b1;
    end
  end

  // Items in flight, with both next values formed ahead of the select
  assign pending_up = written_pending + 10'd1;
  assign pending_down = written_pending - 10'd1;
  assign in_flight_up = in_flight + 10'd1;
  assign in_flight_down = in_flight - 10'd1;

  always_ff @(posedge clk) begin
    if (clear || tile_abort) begin
      in_flight <= '0;
    end else if (l1_start && !apply_finish) begin
      in_flight <= in_flight_up;
    end else if (!l1_start && apply_finish) begin
      in_flight <= in_flight_down;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stopped <= 1'b0;
    end else if (tile_abort) begin
      stopped <= 1'b1;
    end
  end

  assign in_flight_zero = (in_flight == '0);
  assign idle = stopped || (in_flight == '0 && !apply_valid && !apply_finish);

  in_flight_never_wraps: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    apply_finish |-> (in_flight != '0 || l1_start)
  );

  counts_before_release: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    (count_valid || count_write != '0) |-> !release_active && !apply_valid
  );

  consumer_push_with_room: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    cons_valid |-> (queue_used != (CONS_POINTER + 1)'(CONS_DEPTH) || from_queue)
  );

endmodule
