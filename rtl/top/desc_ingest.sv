// Descriptor parser. Beats are registered at the port, pass a three-slot input
// buffer into a head register, where their type is already decoded, and are
// parsed one per cycle into neighbor beats for node_sched and into counts and
// consumer lists for dep_tracker. Between tiles we hold the load stream
// closed, check that it is idle and only then raise tready for the header
// beat. A fault puts an error marker into the beat queue in stream order and
// drops the rest of the tile up to the next tuser beat, which the port then
// takes only as it would take a header.
module desc_ingest
  import agg_pkg::DESC_CONS;
  import agg_pkg::DESC_COUNTS;
  import agg_pkg::DESC_HEADER;
  import agg_pkg::DESC_L1;
  import agg_pkg::DESC_L2;
  import agg_pkg::DESC_NBR;
  import agg_pkg::ERR_DEGREE;
  import agg_pkg::ERR_FORMAT;
  import agg_pkg::ERR_HEADER;
  import agg_pkg::MAX_DEGREE;
  import agg_pkg::ROWS;
  import agg_pkg::TILE_NODES;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,

  input  logic          s_axis_desc_tvalid,
  output logic          s_axis_desc_tready,
  input  logic [127:0]  s_axis_desc_tdata,
  input  logic          s_axis_desc_tuser,
  input  logic          s_axis_desc_tlast,

  input  logic          load_done,
  input  logic          load_busy,
  input  logic          bist_running,
  input  logic          bist_request,

  output logic          tile_running,
  output logic          tile_start,
  output logic          load_hold,
  output logic          load_hold_next,
  input  logic          tile_end,
  input  logic          tile_abort,

  output logic          beat_valid,
  output logic [1:0]    beat_kind,
  output logic [71:0]   beat_rows,
  output logic [2:0]    beat_count,
  output logic          beat_first,
  output logic          beat_last,
  output logic          beat_zero,
  output logic          beat_layer,
  output logic [8:0]    beat_node,
  output logic [9:0]    beat_index,
  output logic [3:0]    beat_code,
  input  logic          beat_pop,

  output logic          count_valid,
  output logic [15:0]   count_select,
  output logic [79:0]   count_data,

  output logic          cons_valid,
  output logic [55:0]   cons_nodes,
  output logic [3:0]    cons_count,
  output logic          cons_end,
  output logic [9:0]    cons_index,
  input  logic          cons_ready
);

  // The checks start at the unit's first reset, since nothing is known before it
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int BEAT_DEPTH = 8;
  localparam int BEAT_POINTER = $clog2(BEAT_DEPTH);

  localparam logic [1:0] KIND_NBR = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef enum logic [2:0] {
    SEEK,
    WAIT,
    COUNTS,
    ITEM,
    CHECK,
    NBR,
    CONS,
    FINISH
  } parse_t;

  typedef enum logic [2:0] {
    CLAIM_FREE,
    CLAIM_CLOSE,
    CLAIM_GRANT,
    CLAIM_SETTLE,
    CLAIM_HELD,
    CLAIM_START
  } claim_t;

  // Input buffer. The ready logic keeps the slots and the port register at
  // three beats between them, so with the head register at most four beats
  // are accepted behind a fault.
  localparam int SLOTS = 3;

  logic [127:0]     slot_data [SLOTS];
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_user;
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_granted;
  logic [1:0]       slot_write;
  logic [1:0]       slot_read;
  logic [2:0]       in_count;
  logic [2:0]       in_count_next;
  logic             head_load;
  logic [127:0]     next_data;
  logic [3:0]       next_type;
  logic             next_user;
  logic             next_last;
  logic             next_granted;
  logic             in_ready;
  logic             expect_header;
  logic             expect_idle;
  logic             expect_taken;
  logic             held_rest;
  logic             grant_next;
  logic             ready_room;
  logic             offered;
  logic             expect_after;

  // Port register
  logic [127:0]     port_data;
  logic             port_valid;
  logic             port_ready;
  logic             port_user;
  logic             port_last;
  logic             port_granted;
  logic             error_drop;
  logic             take;
  logic             pop;
  logic             granted_popped;

  logic [127:0] head_data;
  logic         head_valid;
  logic         head_user;
  logic         head_last;
  logic         head_granted;
  logic         head_is_counts;
  logic         head_is_item;
  logic         head_is_l2;
  logic         head_is_nbr;
  logic         head_is_cons;
  logic         header_error;
  logic         held_header;
  logic         head_settled;
  logic [7:0]   head_over;

  // Header claim
  claim_t       claim;
  claim_t       claim_next;
  logic         start_ok;
  logic         port_request;
  logic         parse_request;

  // Parser
  parse_t       state;
  parse_t       state_next;
  logic [7:0]   n_tile;
  logic [4:0]   count_beats;
  logic [3:0]   count_position;
  logic [9:0]   item_total;
  logic [9:0]   item_index;
  logic         item_layer;
  logic [8:0]   item_node;
  logic [12:0]  item_degree;
  logic [7:0]   item_consumers;
  logic         item_tlast;
  logic [7:0]   claimed_group;
  logic [12:0]  nbr_left;
  logic [7:0]   cons_left;
  logic         nbr_final;
  logic         cons_final;
  logic         nbr_first;
  logic [ROWS-1:0] row_claimed;
  logic         claim_set;
  logic         claim_any;
  logic [8:0]   claim_row;
  logic         claim_hit;
  logic [8:0]   last_row;

  logic         start_now;
  logic         check_error;
  logic [3:0]   check_code;
  logic         cons_range_error;
  logic         item_has_cons;
  logic [7:0]   beat_nodes_end;
  logic         count_push;
  logic         cons_push;
  logic [3:0]   cons_count_next;
  logic         cons_end_next;

  // Beat queue
  logic [1:0]   queue_kind [BEAT_DEPTH];
  logic [71:0]  queue_rows [BEAT_DEPTH];
  logic [2:0]   queue_count [BEAT_DEPTH];
  logic         queue_first [BEAT_DEPTH];
  logic         queue_last [BEAT_DEPTH];
  logic         queue_zero [BEAT_DEPTH];
  logic         queue_layer [BEAT_DEPTH];
  logic [8:0]   queue_node [BEAT_DEPTH];
  logic [9:0]   queue_index [BEAT_DEPTH];
  logic [3:0]   queue_code [BEAT_DEPTH];
  logic [BEAT_POINTER-1:0] queue_write;
  logic [BEAT_POINTER-1:0] queue_read;
  logic [BEAT_POINTER:0]   queue_used;
  logic         queue_room;

  logic         stage_valid;
  logic [1:0]   stage_kind;
  logic [71:0]  stage_rows;
  logic [2:0]   stage_count;
  logic         stage_first;
  logic         stage_last;
  logic         stage_zero;
  logic         stage_layer;
  logic [8:0]   stage_node;
  logic [9:0]   stage_index;
  logic [3:0]   stage_code;

  logic         push;
  logic [1:0]   push_kind;
  logic [71:0]  push_rows;
  logic [2:0]   push_count;
  logic         push_first;
  logic         push_last;
  logic         push_zero;
  logic         push_layer;
  logic [8:0]   push_node;
  logic [9:0]   push_index;
  logic [3:0]   push_code;

  logic [71:0]  head_rows;

  // Port register
  // Every descriptor input is captured on every edge with no logic in front,
  // because the port wires arrive late from the south edge. A beat moves on
  // only when the registered tready shows it was taken.
  assign s_axis_desc_tready = in_ready && core_rst_n;

  always_ff @(posedge clk) begin
    port_valid <= s_axis_desc_tvalid;
    port_data <= s_axis_desc_tdata;
    port_user <= s_axis_desc_tuser;
    port_last <= s_axis_desc_tlast;
    port_granted <= expect_header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= s_axis_desc_tready;
    end
  end

  assign take = port_valid && port_ready;
  assign offered = port_valid && !port_ready;

  assign head_load = (!head_valid || pop) && (in_count != '0);
  assign in_count_next = take ? in_count + 3'd1 - 3'(head_load) : in_count - 3'(head_load);

  // After a fault the rest of the tile is taken like a header, one beat per
  // claim, unless a header of the next tile is already in or entering the
  // buffer, whose beats must flow behind it.
  assign error_drop = (push && push_kind == KIND_ERROR && state_next == SEEK)
                      || (tile_abort && state != SEEK && state != WAIT);
  assign held_rest = (head_valid && head_user && !head_granted && !pop)
                     || |(slot_full & slot_user & ~slot_granted);
  assign expect_idle = expect_header || (error_drop && !held_rest);
  assign expect_taken = port_last || (expect_header && !port_user)
                        || (error_drop && !held_rest && !(port_user && !expect_header));
  assign expect_after = take ? expect_taken : expect_idle;
  assign grant_next = (claim == CLAIM_CLOSE) && start_ok && !parse_request;
  assign ready_room = (in_count + 3'(take)) < 3'(SLOTS);

  // Ready is high at most every other cycle. A beat taken while it is high is
  // seen only on the next edge, and if that beat carries tlast the port must
  // already be closed in the cycle after it, to avoid taking the next header
  // without a grant. Ready ignores the parser's pop, so that it does not wait
  // for the parse. BIST closes the port from the edge of its start, which
  // bist_request announces two cycles ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      expect_header <= expect_after;
      in_ready <= !in_ready && ready_room && (!expect_after || grant_next)
                  && !bist_running && !bist_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
      slot_full <= '0;
      in_count <= '0;
      head_valid <= 1'b0;
      granted_popped <= 1'b0;
    end else begin
      if (take) begin
        slot_write <= (slot_write == 2'(SLOTS - 1)) ? 2'd0 : slot_write + 2'd1;
      end
      if (head_load) begin
        slot_read <= (slot_read == 2'(SLOTS - 1)) ? 2'd0 : slot_read + 2'd1;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (take && slot_write == 2'(i)) begin
          slot_full[i] <= 1'b1;
        end else if (head_load && slot_read == 2'(i)) begin
          slot_full[i] <= 1'b0;
        end
      end
      in_count <= in_count_next;
      head_valid <= head_load || (head_valid && !pop);
      granted_popped <= pop && head_granted;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (take && slot_write == 2'(i)) begin
        slot_data[i] <= port_data;
        slot_user[i] <= port_user;
        slot_last[i] <= port_last;
        slot_granted[i] <= port_granted;
      end
    end
  end

  // Head register with the beat type decoded
  always_comb begin
    case (slot_read)
      2'd1: begin
        next_data = slot_data[1];
        next_user = slot_user[1];
        next_last = slot_last[1];
        next_granted = slot_granted[1];
      end
      2'd2: begin
        next_data = slot_data[2];
        next_user = slot_user[2];
        next_last = slot_last[2];
        next_granted = slot_granted[2];
      end
      default: begin
        next_data = slot_data[0];
        next_user = slot_user[0];
        next_last = slot_last[0];
        next_granted = slot_granted[0];
      end
    endcase
  end

  assign next_type = next_data[127:124];

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= next_data;
      head_user <= next_user;
      head_last <= next_last;
      head_granted <= next_granted;
      head_is_counts <= (next_type == DESC_COUNTS);
      head_is_item <= (next_type == DESC_L1) || (next_type == DESC_L2);
      head_is_l2 <= (next_type == DESC_L2);
      head_is_nbr <= (next_type == DESC_NBR);
      head_is_cons <= (next_type == DESC_CONS);
      header_error <= (next_type != DESC_HEADER) || (next_data[7:0] == 8'd0)
                      || (next_data[7:0] > 8'(TILE_NODES)) || next_last;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_head_rows
    assign head_rows[9*k +: 9] = head_data[16*k +: 9];
  end

  // A tuser beat taken inside a tile waits in the buffer for its own start
  assign held_header = (head_valid && head_user && !head_granted)
                       || |(slot_full & slot_user & ~slot_granted)
                       || (take && port_user && !port_granted);

  // Header claim
  assign start_ok = load_done && !tile_running && !bist_running && !load_busy;
  // A header claim starts from a beat offered and not taken in the previous
  // cycle, which the stream rules keep on offer
  assign port_request = expect_header && offered && (in_count != 3'(SLOTS))
                        && !held_header && state != WAIT;
  assign parse_request = (state == WAIT);

  always_comb begin
    claim_next = claim;
    case (claim)
      CLAIM_FREE: begin
        if ((port_request || parse_request) && start_ok) begin
          claim_next = CLAIM_CLOSE;
        end
      end
      CLAIM_CLOSE: begin
        if (!start_ok) begin
          claim_next = CLAIM_FREE;
        end else if (parse_request) begin
          claim_next = CLAIM_START;
        end else begin
          claim_next = CLAIM_GRANT;
        end
      end
      CLAIM_GRANT: begin
        claim_next = CLAIM_SETTLE;
      end
      CLAIM_SETTLE: begin
        claim_next = take ? CLAIM_HELD : CLAIM_FREE;
      end
      CLAIM_HELD: begin
        if (granted_popped) begin
          claim_next = CLAIM_FREE;
        end
      end
      default: begin
        if (start_now) begin
          claim_next = CLAIM_FREE;
        end
      end
    endcase
  end

  // The load stream stays closed for one cycle after a grant that took no
  // beat, so that its ready does not wait for tvalid
  always_comb begin
    case (claim)
      CLAIM_FREE: load_hold_next = (port_request || parse_request) && start_ok;
      CLAIM_CLOSE: load_hold_next = start_ok;
      CLAIM_GRANT: load_hold_next = 1'b1;
      CLAIM_SETTLE: load_hold_next = 1'b1;
      CLAIM_HELD: load_hold_next = !granted_popped;
      default: load_hold_next = !start_now;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim <= CLAIM_FREE;
      load_hold <= 1'b0;
    end else begin
      claim <= claim_next;
      load_hold <= load_hold_next;
    end
  end

  // Tile state
  assign start_now = (!header_error || queue_room)
                     && ((state == SEEK && head_valid && head_user && head_granted)
                         || (state == WAIT && claim == CLAIM_START));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_running <= 1'b0;
      tile_start <= 1'b0;
    end else begin
      tile_start <= start_now;
      if (start_now) begin
        tile_running <= 1'b1;
      end else if (tile_end) begin
        tile_running <= 1'b0;
      end
    end
  end

  // Field checks
  assign item_has_cons = !item_layer && item_consumers != 8'd0;

  always_comb begin
    check_error = 1'b1;
    check_code = ERR_FORMAT;
    if (item_degree > 13'(MAX_DEGREE)) begin
      check_code = ERR_DEGREE;
    end else if (!item_layer && item_consumers > 8'(TILE_NODES)) begin
      check_code = ERR_FORMAT;
    end else if (!item_layer && (claimed_group[item_node[2:0]] || claim_hit)) begin
      check_code = ERR_FORMAT;
    end else if (item_layer && {1'b0, item_node[6:0]} >= n_tile) begin
      check_code = ERR_FORMAT;
    end else if (item_tlast && (item_degree != 13'd0 || item_has_cons)) begin
      check_code = ERR_FORMAT;
    end else begin
      check_error = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    head_settled <= !head_load;
    for (int k = 0; k < 8; k++) begin
      head_over[k] <= ({1'b0, head_data[16*k +: 7]} >= n_tile);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_nodes_end[k] = (cons_left > 8'(k)) && head_over[k];
    end
    cons_range_error = |beat_nodes_end;
  end

  // Parser
  always_comb begin
    state_next = state;
    pop = 1'b0;
    push = 1'b0;
    push_kind = KIND_NBR;
    push_rows = head_rows;
    push_count = nbr_final ? 3'(nbr_left - 13'd1) : 3'd7;
    push_first = nbr_first;
    push_last = nbr_final;
    push_zero = 1'b0;
    push_layer = item_layer;
    push_node = item_node;
    push_index = item_index;
    push_code = ERR_FORMAT;
    count_push = 1'b0;
    cons_push = 1'b0;
    cons_count_next = cons_final ? cons_left[3:0] : 4'd8;
    cons_end_next = cons_final;

    case (state)
      SEEK: begin
        if (head_valid) begin
          if (head_user && head_granted) begin
            if (!header_error) begin
              pop = 1'b1;
              state_next = COUNTS;
            end else if (queue_room) begin
              pop = 1'b1;
              push = 1'b1;
              push_kind = KIND_ERROR;
              push_index = '0;
            end
          end else if (head_user) begin
            state_next = WAIT;
          end else begin
            pop = 1'b1;
          end
        end
      end

      WAIT: begin
        if (claim == CLAIM_START) begin
          if (!header_error) begin
            pop = 1'b1;
            state_next = COUNTS;
          end else if (queue_room) begin
            pop = 1'b1;
            push = 1'b1;
            push_kind = KIND_ERROR;
            push_index = '0;
            state_next = SEEK;
          end
        end
      end

      COUNTS: begin
        if (head_valid) begin
          if (head_user) begin
            if (queue_room) begin
              push = 1'b1;
              push_kind = KIND_ERROR;
              push_code = ERR_HEADER;
              push_index = '0;
              state_next = WAIT;
            end
          end else if (!head_is_counts
                       || (head_last && {1'b0, count_position} != count_beats - 5'd1)) begin
            if (queue_room) begin
              pop = 1'b1;
              push = 1'b1;
              push_kind = KIND_ERROR;
              push_index = '0;
              state_next = SEEK;
            end
          end else begin
            pop = 1'b1;
            count_push = 1'b1;
            if ({1'b0, count_position} == count_beats - 5'd1) begin
              state_next = head_last ? FINISH : ITEM;
            end
          end
        end
      end

      ITEM: begin
        if (head_valid) begin
          if (head_user) begin
            if (queue_room) begin
              push = 1'b1;
              push_kind = KIND_ERROR;
              push_code = ERR_HEADER;
              push_index = item_total;
              state_next = WAIT;
            end
          end else if (head_is_item) begin
            pop = 1'b1;
            state_next = CHECK;
          end else if (queue_room) begin
            pop = 1'b1;
            push = 1'b1;
            push_kind = KIND_ERROR;
            push_index = item_total;
            state_next = SEEK;
          end
        end
      end

      CHECK: begin
        push_rows = '0;
        push_count = 3'd0;
        push_first = 1'b1;
        push_last = 1'b1;
        push_zero = 1'b1;
        if (check_error) begin
          if (queue_room) begin
            push = 1'b1;
            push_kind = KIND_ERROR;
            push_code = check_code;
            state_next = SEEK;
          end
        end else if (item_degree != 13'd0) begin
          state_next = NBR;
        end else if (queue_room && (item_has_cons || item_layer || cons_ready)) begin
          // A degree-0 node is one zero beat
          push = 1'b1;
          cons_push = !item_layer && !item_has_cons;
          cons_count_next = 4'd0;
          cons_end_next = 1'b1;
          if (item_has_cons) begin
            state_next = CONS;
          end else begin
            state_next = item_tlast ? FINISH : ITEM;
          end
        end
      end

      NBR: begin
        if (head_valid) begin
          if (head_user) begin
            if (queue_room) begin
              push = 1'b1;
              push_kind = KIND_ERROR;
              push_code = ERR_HEADER;
              state_next = WAIT;
            end
          end else if (!head_is_nbr
                       || (head_last && !(nbr_final && !item_has_cons))) begin
            if (queue_room) begin
              pop = 1'b1;
              push = 1'b1;
              push_kind = KIND_ERROR;
              state_next = SEEK;
            end
          end else if (queue_room && (!nbr_final || item_layer || item_has_cons || cons_ready)) begin
            pop = 1'b1;
            push = 1'b1;
            if (nbr_final) begin
              cons_push = !item_layer && !item_has_cons;
              cons_count_next = 4'd0;
              cons_end_next = 1'b1;
              if (item_has_cons) begin
                state_next = CONS;
              end else begin
                state_next = head_last ? FINISH : ITEM;
              end
            end
          end
        end
      end

      // A consumer beat waits one cycle in the head, where its range flags
      // are formed, because comparing it with n_tile in the cycle of its
      // load does not fit the clock
      CONS: begin
        if (head_valid && head_settled) begin
          if (head_user) begin
            if (queue_room) begin
              push = 1'b1;
              push_kind = KIND_ERROR;
              push_code = ERR_HEADER;
              state_next = WAIT;
            end
          end else if (!head_is_cons || cons_range_error
                       || (head_last && !cons_final)) begin
            if (queue_room) begin
              pop = 1'b1;
              push = 1'b1;
              push_kind = KIND_ERROR;
              state_next = SEEK;
            end
          end else if (cons_ready) begin
            pop = 1'b1;
            cons_push = 1'b1;
            if (cons_final) begin
              state_next = head_last ? FINISH : ITEM;
            end
          end
        end
      end

      default: begin
        if (queue_room) begin
          push = 1'b1;
          push_kind = KIND_END;
          state_next = SEEK;
        end
      end
    endcase

  end

  // Parser registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEEK;
    end else if (tile_abort && state != SEEK && state != WAIT) begin
      state <= SEEK;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_tile <= '0;
      count_beats <= '0;
      count_position <= '0;
      item_total <= '0;
      item_index <= '0;
      item_layer <= 1'b0;
      item_node <= '0;
      item_degree <= '0;
      item_consumers <= '0;
      item_tlast <= 1'b0;
      nbr_left <= '0;
      cons_left <= '0;
      nbr_final <= 1'b1;
      cons_final <= 1'b1;
      nbr_first <= 1'b0;
    end else begin
      if (start_now) begin
        n_tile <= head_data[7:0];
        count_beats <= 5'((head_data[7:0] + 8'd7) >> 3);
        count_position <= '0;
        item_total <= '0;
      end

      if (count_push) begin
        count_position <= count_position + 4'd1;
      end

      if (state == ITEM && pop) begin
        item_index <= item_total;
        item_layer <= head_is_l2;
        item_node <= head_is_l2 ? {2'b00, head_data[6:0]} : head_data[8:0];
        item_degree <= head_data[21:9];
        item_consumers <= head_is_l2 ? 8'd0 : head_data[29:22];
        item_tlast <= head_last;
      end

      if (state == CHECK && state_next != CHECK && !check_error) begin
        item_total <= item_total + 10'd1;
        nbr_left <= item_degree;
        cons_left <= item_consumers;
        nbr_final <= (item_degree <= 13'd8);
        cons_final <= (item_consumers <= 8'd8);
        nbr_first <= 1'b1;
      end

      if (state == NBR && pop) begin
        nbr_left <= nbr_left - 13'd8;
        nbr_final <= (nbr_left <= 13'd16);
        nbr_first <= 1'b0;
      end

      if (state == CONS && pop) begin
        cons_left <= cons_left - 8'd8;
        cons_final <= (cons_left <= 8'd16);
      end
    end
  end

  // Rows claimed by layer-1 items of this tile. The lookup is split over
  // ITEM and CHECK, eight rows taken in ITEM and one picked in CHECK.
  always_ff @(posedge clk) begin
    if (state == ITEM) begin
      claimed_group <= row_claimed[8*head_data[8:3] +: 8];
    end
  end

  // A claimed row is written one edge after its check, from registers. The
  // next item may read its group before that write lands, so the check also
  // compares with the last claimed row.
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      claim_set <= 1'b0;
      claim_any <= 1'b0;
    end else begin
      claim_set <= (state == CHECK) && (state_next != CHECK) && !check_error && !item_layer;
      if (claim_set) begin
        claim_any <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      claim_row <= item_node;
    end
    if (claim_set) begin
      last_row <= claim_row;
    end
  end

  assign claim_hit = claim_any && (last_row == item_node);

  // Cleared on the edge after a tile starts, which is still ahead of the
  // first item, and read only inside a tile
  always_ff @(posedge clk) begin
    if (tile_start) begin
      row_claimed <= '0;
    end else if (claim_set) begin
      row_claimed[claim_row] <= 1'b1;
    end
  end

  // Count beats, entries past n_tile as zero, and consumer entries leave
  // through registers
  always_ff @(posedge clk) begin
    if (!rst_n || tile_abort) begin
      count_valid <= 1'b0;
      cons_valid <= 1'b0;
    end else begin
      count_valid <= count_push;
      cons_valid <= cons_push;
    end
  end

  // Data registers load in their states, so the valid alone waits for the
  // parser's decision
  // The count beat leaves as a one-hot select of its eight nodes
  always_ff @(posedge clk) begin
    if (!rst_n || tile_abort) begin
      count_select <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        count_select[g] <= count_push && (count_position == 4'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == COUNTS) begin
      for (int k = 0; k < 8; k++) begin
        count_data[10*k +: 10] <= ({1'b0, count_position, 3'(k)} < n_tile) ? head_data[16*k +: 10] : 10'd0;
      end
    end
    if (state == CHECK || state == NBR || state == CONS) begin
      for (int k = 0; k < 8; k++) begin
        cons_nodes[7*k +: 7] <= head_data[16*k +: 7];
      end
      cons_count <= cons_count_next;
      cons_end <= cons_end_next;
      cons_index <= item_index;
    end
  end

  // Beat queue, written from a stage register
  assign queue_room = ({1'b0, queue_used} + (BEAT_POINTER + 2)'(stage_valid)) < (BEAT_POINTER + 2)'(BEAT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || tile_abort) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

  // The stage loads every cycle, and stage_valid says whether it holds a push
  always_ff @(posedge clk) begin
    stage_kind <= push_kind;
    stage_rows <= push_rows;
    stage_count <= push_count;
    stage_first <= push_first;
    stage_last <= push_last;
    stage_zero <= push_zero;
    stage_layer <= push_layer;
    stage_node <= push_node;
    stage_index <= push_index;
    stage_code <= push_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_abort) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      if (stage_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (beat_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_used <= queue_used + (BEAT_POINTER + 1)'(stage_valid) - (BEAT_POINTER + 1)'(beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      queue_kind[queue_write] <= stage_kind;
      queue_rows[queue_write] <= stage_rows;
      queue_count[queue_write] <= stage_count;
      queue_first[queue_write] <= stage_first;
      queue_last[queue_write] <= stage_last;
      queue_zero[queue_write] <= stage_zero;
      queue_layer[queue_write] <= stage_layer;
      queue_node[queue_write] <= stage_node;
      queue_index[queue_write] <= stage_index;
      queue_code[queue_write] <= stage_code;
    end
  end

  assign beat_valid = (queue_used != '0);
  assign beat_kind = queue_kind[queue_read];
  assign beat_rows = queue_rows[queue_read];
  assign beat_count = queue_count[queue_read];
  assign beat_first = queue_first[queue_read];
  assign beat_last = queue_last[queue_read];
  assign beat_zero = queue_zero[queue_read];
  assign beat_layer = queue_layer[queue_read];
  assign beat_node = queue_node[queue_read];
  assign beat_index = queue_index[queue_read];
  assign beat_code = queue_code[queue_read];

  queue_pop_when_valid: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    beat_pop |-> beat_valid
  );

  queue_write_with_room: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    stage_valid |-> (queue_used != (BEAT_POINTER + 1)'(BEAT_DEPTH) || beat_pop)
  );

  buffer_write_with_room: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    take |-> (in_count != 3'(SLOTS) || head_load)
  );

  closed_after_tlast: assert property (
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || core_rst_n !== 1'b1)
    take && port_last |-> !in_ready
  );

  // tready is gated by core_rst_n, whose rise is timed as a false path. That
  // holds because in_ready is still cleared by this unit's reset copy then.
  ready_low_at_core_release: assert property (
    @(posedge clk) disable iff (!checks_on)
    $rose(core_rst_n) |-> !in_ready
  );

endmodule
