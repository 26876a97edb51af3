-- Dependency tracker and node_sched issue pipeline, one rule firing per clock

const
  N_TILE : 3;
  N_ROWS : 4;
  ROWS_PER_MACRO : 2;
  MAX_L1 : 3;
  MAX_L2 : 2;
  MAX_COUNT : MAX_L1 + 1;
  MAX_DEGREE : 4;

  -- Scaled pipeline, in clock edges
  VQ_DEPTH : 1;
  DENSE_PERIOD : 2;
  DENSE_LATENCY : 3;
  WB_DEPTH : 2;
  PACKER_DEPTH : 1;
  CONS_DEPTH : 4;

  -- The tracker applies a write-back command four edges after issue, when
  -- the macro write has happened in every slice (BCAST_TO_PORT + 1).
  WB_APPLY : 4;

  -- Broken variants: the first two true, or the last false
  COMPLETE_AT_DENSE : false;
  IN_FLIGHT_TO_WRITE : false;
  STUCK_CHECK : true;

type
  Node : 0..N_TILE - 1;
  Row : 0..N_ROWS - 1;
  Macro : 0..(N_ROWS / ROWS_PER_MACRO) - 1;
  Count : 0..MAX_COUNT;
  L2Index : 0..MAX_L2 - 1;
  Degree : 0..MAX_DEGREE;
  NodeSet : array [Node] of boolean;
  RowSet : array [Row] of boolean;
  NodeMask : 0..(1 << N_TILE) - 1;

  -- 0 is no beat, 1 tlast, then layer-1 items by consumer mask and degree
  -- (1 or MAX_DEGREE), then layer-2 items of degree 0, or of degree 1 or
  -- MAX_DEGREE on one row
  Choice : 0..1 + 2 * (1 << N_TILE) + N_TILE * (1 + N_ROWS * 2) - 1;

  ErrorCode : enum { ERR_NONE, ERR_NOT_DONE, ERR_STUCK, ERR_UNDERFLOW };

  ItemKind : enum { ITEM_L1, ITEM_L2 };
  Item : record
    kind : ItemKind;
    row : Row;
    node : Node;
    degree : Degree;
    index : L2Index;
  end;

  Vector : record
    kind : ItemKind;
    row : Row;
    index : L2Index;
    stale : boolean;
    ready : boolean;
  end;

  ConsEntry : record
    node : Node;
    empty : boolean;
    last : boolean;
  end;

var
  -- desc_ingest
  ingest_l1 : 0..MAX_L1;
  ingest_l2 : 0..MAX_L2;
  ingest_done : boolean;
  queued : Item;

  -- node_sched
  issuing : Item;
  beats_left : Degree;
  issuing_stale : boolean;
  vq : array [0..VQ_DEPTH - 1] of Vector;
  vq_count : 0..VQ_DEPTH;
  dense_busy : 0..DENSE_PERIOD;
  dense_pipe : array [1..DENSE_LATENCY] of Vector;
  wb_buffer : array [0..WB_DEPTH - 1] of Row;
  wb_count : 0..WB_DEPTH;
  packer : array [0..PACKER_DEPTH - 1] of Vector;
  packer_count : 0..PACKER_DEPTH;
  written : RowSet;

  -- dep_tracker
  apply_line : array [1..WB_APPLY] of Row;
  pending : array [Node] of Count;
  done : RowSet;
  in_flight : 0..MAX_L1;
  applied : 0..MAX_L1;
  cons : array [0..CONS_DEPTH - 1] of ConsEntry;
  cons_count : 0..CONS_DEPTH;
  error_code : ErrorCode;

  -- result stream
  next_result : 0..MAX_L2;

  -- observers
  count_error : 0..2;
  skip_first : boolean;
  has_l2 : NodeSet;
  producer : array [Row] of NodeSet;
  read_bad : boolean;
  stale_sent : array [L2Index] of boolean;
  not_done_seen : array [L2Index] of boolean;
  ended : boolean;

function bit(mask : 0..255; position : 0..7) : boolean;
begin
  return ((mask >> position) & 1) = 1;
end;

function macro_of(row : Row) : Macro;
begin
  return row / ROWS_PER_MACRO;
end;

function cons_needed(mask : NodeMask) : 1..N_TILE;
var total : 0..N_TILE;
begin
  total := 0;
  for t : Node do
    if bit(mask, t) then
      total := total + 1;
    endif;
  endfor;
  if total = 0 then
    return 1;
  endif;
  return total;
end;

-- Head item may issue its first beat this cycle
function head_issues() : boolean;
begin
  if error_code != ERR_NONE | beats_left > 0 | isundefined(queued.kind)
     | vq_count = VQ_DEPTH then
    return false;
  endif;
  if queued.kind = ITEM_L1 then
    return true;
  endif;
  return pending[queued.node] = 0;
end;

-- A read of the macro that the full write-back buffer must write next
function bubble_on(row : Row) : boolean;
begin
  return wb_count = WB_DEPTH & macro_of(row) = macro_of(wb_buffer[0]);
end;

function head_leaves() : boolean;
begin
  if !head_issues() then
    return false;
  endif;
  if queued.kind = ITEM_L2 & queued.degree > 0 then
    return !bubble_on(queued.row);
  endif;
  return true;
end;

function can_parse() : boolean;
begin
  return !ingest_done & error_code = ERR_NONE
         & (isundefined(queued.kind) | head_leaves());
end;

-- Descriptor beats come back to back, so a beat is missing only while the
-- item buffer is full. A layer-1 item never lists a node whose layer-2 item
-- came before it. A layer-2 item reads one row, either a row whose layer-1
-- item lists its node or the row that no layer-1 item writes.
function choice_legal(choice : Choice) : boolean;
var mask : 0..255;
var option : 0..255;
var node : Node;
var row : Row;
begin
  if !can_parse() then
    return choice = 0;
  endif;
  if choice = 0 then
    return false;
  endif;
  if choice = 1 then
    return true;
  endif;
  if choice < 2 + 2 * (1 << N_TILE) then
    mask := (choice - 2) % (1 << N_TILE);
    return ingest_l1 < MAX_L1 & cons_count + cons_needed(mask) <= CONS_DEPTH
           & !(exists t : Node do bit(mask, t) & has_l2[t] end);
  endif;
  if ingest_l2 = MAX_L2 then
    return false;
  endif;
  option := choice - 2 - 2 * (1 << N_TILE);
  node := option / (1 + N_ROWS * 2);
  option := option % (1 + N_ROWS * 2);
  if option = 0 then
    return true;
  endif;
  row := (option - 1) / 2;
  return producer[row][node] | row = N_ROWS - 1;
end;

procedure stop_tile(code : ErrorCode);
begin
  if error_code = ERR_NONE then
    error_code := code;
  endif;
end;

-- Tile start, after the count beats

-- Counts are added to the pending table as each consumer list is parsed
-- instead of from the count beats. For a stream that keeps the order rule
-- the table is the same whenever a layer-2 item reads it. count_error 1
-- declares one more input for node 0 than it has, and 2 one fewer, by
-- leaving out the first consumer entry of node 0.
ruleset error_kind : 0..2 do
  startstate "tile header and counts"
  begin
    ingest_l1 := 0;
    ingest_l2 := 0;
    ingest_done := false;
    undefine queued;

    undefine issuing;
    beats_left := 0;
    issuing_stale := false;
    undefine vq;
    vq_count := 0;
    dense_busy := 0;
    undefine dense_pipe;
    undefine wb_buffer;
    wb_count := 0;
    undefine packer;
    packer_count := 0;

    undefine apply_line;
    for t : Node do
      pending[t] := 0;
    endfor;
    count_error := error_kind;
    if error_kind = 1 then
      pending[0] := 1;
    endif;
    skip_first := error_kind = 2;
    in_flight := 0;
    applied := 0;
    undefine cons;
    cons_count := 0;
    error_code := ERR_NONE;

    next_result := 0;
    for r : Row do
      written[r] := false;
      done[r] := false;
      for t : Node do
        producer[r][t] := false;
      endfor;
    endfor;
    for t : Node do
      has_l2[t] := false;
    endfor;
    read_bad := false;
    for i : L2Index do
      stale_sent[i] := false;
      not_done_seen[i] := false;
    endfor;
    ended := false;
  end;
end;

-- One clock

ruleset choice : Choice; ready : boolean do
  rule "clock"
    !ended & choice_legal(choice) & (ready | packer_count > 0)
  ==>
  var
    old_pending : array [Node] of Count;
    old_done : RowSet;
    old_written : RowSet;
    old_in_flight : 0..MAX_L1;
    old_applied : 0..MAX_L1;
    old_packer_count : 0..PACKER_DEPTH;
    old_dense_busy : 0..DENSE_PERIOD;
    old_vq_ready : boolean;
    apply_row : Row;
    beat_row : Row;
    beat_reads : boolean;
    beat_item : Item;
    beat_first : boolean;
    wb_issue : boolean;
    leaving : Vector;
    decremented : boolean;
    decrement_node : Node;
    l2_in_pipe : 0..DENSE_LATENCY;
    mask : 0..255;
    option : 0..255;
    entry : Item;
    vector : Vector;
  begin
    undefine apply_row;
    undefine beat_row;
    undefine beat_item;
    undefine leaving;
    undefine entry;
    undefine vector;
    undefine decrement_node;
    old_pending := pending;
    old_done := done;
    old_written := written;
    old_in_flight := in_flight;
    old_applied := applied;
    old_packer_count := packer_count;
    old_dense_busy := dense_busy;
    old_vq_ready := vq_count > 0;
    if old_vq_ready then
      old_vq_ready := vq[0].ready;
    endif;
    beat_reads := false;
    beat_first := false;
    wb_issue := false;
    decremented := false;

    -- Stuck check on the registered tables
    if STUCK_CHECK & error_code = ERR_NONE & beats_left = 0
       & !isundefined(queued.kind) then
      if queued.kind = ITEM_L2 & old_pending[queued.node] != 0
         & old_in_flight = 0 then
        stop_tile(ERR_STUCK);
        cover "stuck error" true;
      endif;
    endif;

    -- Consumer decrement, one entry per clock
    if error_code = ERR_NONE & old_applied > 0 & cons_count > 0 then
      if !cons[0].empty then
        if old_pending[cons[0].node] = 0 then
          stop_tile(ERR_UNDERFLOW);
          cover "underflow error" true;
        else
          -- Written to the table after the issue step, so that the release
          -- sees the count of the previous clock
          decremented := true;
          decrement_node := cons[0].node;
          if beats_left = 0 & !isundefined(queued.kind) then
            if queued.kind = ITEM_L2 & queued.node = cons[0].node
               & old_pending[cons[0].node] = 1 then
              cover "last decrement under a waiting head" true;
            endif;
          endif;
        endif;
      endif;
      if cons[0].last then
        if !IN_FLIGHT_TO_WRITE then
          in_flight := in_flight - 1;
        endif;
        applied := applied - 1;
      endif;
      for i : 0..CONS_DEPTH - 1 do
        if i + 1 < cons_count then
          cons[i] := cons[i + 1];
        endif;
      endfor;
      cons_count := cons_count - 1;
      undefine cons[cons_count];
    endif;

    -- Write applied after the macro write
    if !isundefined(apply_line[WB_APPLY]) then
      apply_row := apply_line[WB_APPLY];
      cover "write applied while an older item still decrements" old_applied > 0;
      done[apply_row] := true;
      if error_code = ERR_NONE then
        applied := applied + 1;
        if IN_FLIGHT_TO_WRITE then
          in_flight := in_flight - 1;
        endif;
      endif;
    endif;
    for stage := WB_APPLY to 2 by -1 do
      if isundefined(apply_line[stage - 1]) then
        undefine apply_line[stage];
      else
        apply_line[stage] := apply_line[stage - 1];
      endif;
    endfor;
    undefine apply_line[1];

    -- Beat for this clock
    if beats_left > 0 then
      beat_item := issuing;
    elsif head_issues() then
      beat_item := queued;
      beat_first := true;
      undefine queued;
    endif;
    if !isundefined(beat_item.kind) then
      if beat_item.kind = ITEM_L2 & beat_item.degree > 0 then
        beat_reads := true;
        beat_row := beat_item.row;
      endif;
    endif;

    -- Write-back takes a clock whose macro is free, or a bubble when full
    if wb_count > 0 then
      if !beat_reads then
        wb_issue := true;
      elsif macro_of(beat_row) != macro_of(wb_buffer[0]) then
        wb_issue := true;
      elsif bubble_on(beat_row) then
        wb_issue := true;
        cover "forced write takes a bubble" true;
        -- The bubble: the beat goes back and issues next clock
        if beat_first then
          queued := beat_item;
        endif;
        undefine beat_item;
        beat_reads := false;
        beat_first := false;
      endif;
    endif;
    if wb_issue then
      written[wb_buffer[0]] := true;
      if !COMPLETE_AT_DENSE then
        apply_line[1] := wb_buffer[0];
      endif;
      for i : 0..WB_DEPTH - 1 do
        if i + 1 < wb_count then
          wb_buffer[i] := wb_buffer[i + 1];
        endif;
      endfor;
      wb_count := wb_count - 1;
      undefine wb_buffer[wb_count];
    endif;

    -- Beat effects
    if !isundefined(beat_item.kind) then
      if beat_first then
        vector.kind := beat_item.kind;
        vector.ready := false;
        vector.stale := false;
        if beat_item.kind = ITEM_L1 then
          vector.row := beat_item.row;
          in_flight := in_flight + 1;
        else
          vector.index := beat_item.index;
          cover "decrement and release in one clock" decremented;
        endif;
        vq[vq_count] := vector;
        vq_count := vq_count + 1;
        issuing_stale := false;
        if beat_item.degree > 1 then
          issuing := beat_item;
          beats_left := beat_item.degree - 1;
        endif;
      else
        beats_left := beats_left - 1;
      endif;
      if beat_reads then
        if !old_done[beat_row] then
          not_done_seen[beat_item.index] := true;
          stop_tile(ERR_NOT_DONE);
          cover "not_done error" true;
        endif;
        if !old_written[beat_row] then
          issuing_stale := true;
        endif;
      endif;
      if beats_left = 0 then
        vq[vq_count - 1].stale := issuing_stale;
        vq[vq_count - 1].ready := true;
        issuing_stale := false;
        undefine issuing;
      endif;
    endif;

    if decremented then
      pending[decrement_node] := old_pending[decrement_node] - 1;
    endif;

    -- Dense results
    if !isundefined(dense_pipe[DENSE_LATENCY].kind) then
      leaving := dense_pipe[DENSE_LATENCY];
      if leaving.kind = ITEM_L1 then
        if wb_count = WB_DEPTH then
          error "write-back buffer overflow";
        endif;
        wb_buffer[wb_count] := leaving.row;
        wb_count := wb_count + 1;
        if COMPLETE_AT_DENSE then
          apply_line[1] := leaving.row;
        endif;
      else
        if packer_count = PACKER_DEPTH then
          error "packer overflow";
        endif;
        packer[packer_count] := leaving;
        packer_count := packer_count + 1;
      endif;
    endif;
    for stage := DENSE_LATENCY to 2 by -1 do
      dense_pipe[stage] := dense_pipe[stage - 1];
    endfor;
    undefine dense_pipe[1];

    -- Gather and dense start
    if old_dense_busy > 0 then
      dense_busy := old_dense_busy - 1;
    endif;
    l2_in_pipe := 0;
    for stage := 2 to DENSE_LATENCY do
      if !isundefined(dense_pipe[stage].kind) then
        if dense_pipe[stage].kind = ITEM_L2 then
          l2_in_pipe := l2_in_pipe + 1;
        endif;
      endif;
    endfor;
    if old_dense_busy = 0 & old_vq_ready then
      if vq[0].kind = ITEM_L1 | packer_count + l2_in_pipe < PACKER_DEPTH
      then
        dense_pipe[1] := vq[0];
        dense_busy := DENSE_PERIOD - 1;
        for i : 0..VQ_DEPTH - 1 do
          if i + 1 < vq_count then
            vq[i] := vq[i + 1];
          endif;
        endfor;
        vq_count := vq_count - 1;
        undefine vq[vq_count];
      endif;
    endif;

    -- Result stream
    if old_packer_count > 0 & !ready then
      if old_in_flight > 0 & vq_count = VQ_DEPTH then
        cover "result stall backs up to issue with an item in flight" true;
      endif;
    endif;
    if old_packer_count > 0 & ready then
      if packer[0].index != next_result then
        error "result out of layer-2 order";
      endif;
      stale_sent[packer[0].index] := packer[0].stale;
      next_result := next_result + 1;
      for i : 0..PACKER_DEPTH - 1 do
        if i + 1 < packer_count then
          packer[i] := packer[i + 1];
        endif;
      endfor;
      packer_count := packer_count - 1;
      undefine packer[packer_count];
    endif;

    -- Descriptor beat
    if choice = 1 then
      ingest_done := true;
    elsif choice >= 2 & choice < 2 + 2 * (1 << N_TILE) then
      mask := (choice - 2) % (1 << N_TILE);
      entry.kind := ITEM_L1;
      entry.row := ingest_l1;
      if choice - 2 < (1 << N_TILE) then
        entry.degree := 1;
      else
        entry.degree := MAX_DEGREE;
      endif;
      queued := entry;
      ingest_l1 := ingest_l1 + 1;
      cover "layer-1 item lists every tile node" mask = (1 << N_TILE) - 1;
      for t : Node do
        producer[entry.row][t] := bit(mask, t);
        if bit(mask, t) then
          if t = 0 & skip_first then
            skip_first := false;
          else
            pending[t] := pending[t] + 1;
          endif;
        endif;
      endfor;
      if mask = 0 then
        cons[cons_count].empty := true;
        cons[cons_count].last := true;
        cons_count := cons_count + 1;
      else
        for t : Node do
          if bit(mask, t) then
            cons[cons_count].empty := false;
            cons[cons_count].node := t;
            cons[cons_count].last := (mask >> (t + 1)) = 0;
            cons_count := cons_count + 1;
          endif;
        endfor;
      endif;
    elsif choice >= 2 + 2 * (1 << N_TILE) then
      option := choice - 2 - 2 * (1 << N_TILE);
      entry.kind := ITEM_L2;
      entry.node := option / (1 + N_ROWS * 2);
      option := option % (1 + N_ROWS * 2);
      entry.index := ingest_l2;
      if option = 0 then
        entry.degree := 0;
      else
        entry.row := (option - 1) / 2;
        if (option - 1) % 2 = 0 then
          entry.degree := 1;
        else
          entry.degree := MAX_DEGREE;
        endif;
        if !producer[entry.row][entry.node] then
          read_bad := true;
        endif;
      endif;
      queued := entry;
      has_l2[entry.node] := true;
      ingest_l2 := ingest_l2 + 1;
    endif;
    if error_code != ERR_NONE then
      ingest_done := true;
      undefine queued;
    endif;

    -- After an error the consumer FIFO is flushed and no decrement is applied
    if error_code != ERR_NONE then
      undefine cons;
      cons_count := 0;
      applied := 0;
    endif;

    -- Tile end
    if ingest_done & isundefined(queued.kind) & beats_left = 0 & vq_count = 0
       & dense_busy = 0 & wb_count = 0 & packer_count = 0
       & forall stage : 1..DENSE_LATENCY do isundefined(dense_pipe[stage].kind) end
       & forall stage : 1..WB_APPLY do isundefined(apply_line[stage]) end
       & (error_code != ERR_NONE | (in_flight = 0 & applied = 0 & cons_count = 0))
    then
      if !read_bad & (count_error = 0 | skip_first) then
        assert error_code = ERR_NONE "legal tile ended with an error";
        assert next_result = ingest_l2 "legal tile lost a result";
      endif;
      if count_error = 2 & !skip_first then
        assert error_code != ERR_NONE "count too low went unnoticed";
      endif;
      if count_error = 1 & has_l2[0] then
        assert error_code != ERR_NONE "count too high went unnoticed";
      endif;
      if read_bad then
        assert error_code != ERR_NONE "read of a row never written went unnoticed";
      endif;
      for i : L2Index do
        if i < next_result & stale_sent[i] then
          assert not_done_seen[i] "stale read without not_done";
        endif;
      endfor;
      ended := true;
    endif;
  end;
end;

rule "engine idle after tile"
  ended
==>
begin
end;

-- Properties

invariant "ownership: done only after the macro write"
  forall r : Row do done[r] -> written[r] end;

liveness "every tile ends"
  ended;
