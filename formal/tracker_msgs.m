-- Dependency tracker release protocol, as messages between the top units

const
  N_TILE : 2;
  N_ROWS : 3;
  MAX_L1 : 2;
  MAX_L2 : 2;
  MAX_COUNT : 2;
  WB_DEPTH : 2;
  ITEM_DEPTH : 1;
  CONS_DEPTH : 2;
  CMD_DEPTH : 3;
  TRACK_DEPTH : 3;
  REPLY_DEPTH : 2;
  DENSE_DEPTH : 1;
  MAX_READS : 1;

  -- True moves the write complete from the macro write to the dense result
  -- entering the write-back buffer. Only the broken variant sets it.
  COMPLETE_AT_DENSE : false;

type
  Node : 0..N_TILE - 1;
  Row : 0..N_ROWS - 1;
  Count : 0..MAX_COUNT;
  L2Index : 0..MAX_L2 - 1;
  NodeSet : array [Node] of boolean;
  RowSet : array [Row] of boolean;
  NodeMask : 0..(1 << N_TILE) - 1;
  RowMask : 0..(1 << N_ROWS) - 1;

  ErrorCode : enum { ERR_NONE, ERR_NOT_DONE, ERR_STUCK, ERR_UNDERFLOW };

  ItemKind : enum { ITEM_L1, ITEM_L2, ITEM_END };
  Item : record
    kind : ItemKind;
    row : Row;
    node : Node;
    reads : RowSet;
    index : L2Index;
  end;

  ConsKind : enum { CONS_NODE, CONS_END };
  ConsEntry : record
    kind : ConsKind;
    node : Node;
    row : Row;
  end;

  CmdKind : enum { CMD_AGG1, CMD_WB, CMD_READ, CMD_L2END };
  Cmd : record
    kind : CmdKind;
    row : Row;
    index : L2Index;
  end;

  TrackKind : enum { TRK_L1_START, TRK_L2_HEAD, TRK_NBR, TRK_WR_COMPLETE };
  TrackMsg : record
    kind : TrackKind;
    row : Row;
    node : Node;
    index : L2Index;
  end;

  ReplyKind : enum { REPLY_RELEASE, REPLY_STOP };

  DenseKind : enum { DENSE_L1, DENSE_L2 };
  DenseEntry : record
    kind : DenseKind;
    row : Row;
    index : L2Index;
    stale : boolean;
  end;


var
  -- desc_ingest
  ingest_state : enum { IN_GEN, IN_CONS, IN_DONE };
  ingest_cons : NodeSet;
  ingest_row : Row;
  ingest_l1 : 0..MAX_L1;
  ingest_l2 : 0..MAX_L2;

  -- channels
  items : array [0..ITEM_DEPTH - 1] of Item;
  item_count : 0..ITEM_DEPTH;
  cons : array [0..CONS_DEPTH - 1] of ConsEntry;
  cons_count : 0..CONS_DEPTH;
  cmds : array [0..CMD_DEPTH - 1] of Cmd;
  cmd_count : 0..CMD_DEPTH;
  track : array [0..TRACK_DEPTH - 1] of TrackMsg;
  track_count : 0..TRACK_DEPTH;
  replies : array [0..REPLY_DEPTH - 1] of ReplyKind;
  reply_count : 0..REPLY_DEPTH;
  ready : array [0..WB_DEPTH - 1] of Row;
  ready_count : 0..WB_DEPTH;

  -- node_sched
  sched_state : enum { NS_IDLE, NS_WAIT, NS_RELEASED, NS_END, NS_STOPPED };
  sched_head : Item;
  sched_reserved : 0..WB_DEPTH;

  -- slice
  dense : array [0..DENSE_DEPTH - 1] of DenseEntry;
  dense_count : 0..DENSE_DEPTH;
  wb_buffer : array [0..WB_DEPTH - 1] of Row;
  wb_count : 0..WB_DEPTH;
  written : RowSet;
  read_stale : boolean;

  -- dep_tracker
  tracker_state : enum { TR_RUN, TR_WAIT, TR_STOPPED };
  pending : array [Node] of Count;
  done : RowSet;
  flying : RowSet;
  in_flight : 0..MAX_L1;
  applied : array [0..MAX_L1 - 1] of Row;
  applied_count : 0..MAX_L1;
  waiting_node : Node;
  error_code : ErrorCode;

  -- result port
  next_result : 0..MAX_L2;

  -- observers
  declared : array [Node] of Count;
  listed : array [Node] of 0..MAX_L1;
  has_l2 : NodeSet;
  producer : array [Row] of NodeSet;
  order_bad : boolean;
  read_bad : boolean;
  stale_sent : array [L2Index] of boolean;
  not_done_seen : array [L2Index] of boolean;
  ended : boolean;

function bit(mask : 0..255; position : 0..7) : boolean;
begin
  return ((mask >> position) & 1) = 1;
end;

function read_count(entry : Item) : 0..N_ROWS;
var total : 0..N_ROWS;
begin
  total := 0;
  for r : Row do
    if entry.reads[r] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function mask_size(mask : RowMask) : 0..N_ROWS;
var total : 0..N_ROWS;
begin
  total := 0;
  for r : Row do
    if bit(mask, r) then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- Channel procedures

procedure push_item(entry : Item);
begin
  items[item_count] := entry;
  item_count := item_count + 1;
end;

procedure pop_item();
begin
  for i : 0..ITEM_DEPTH - 1 do
    if i + 1 < item_count then
      items[i] := items[i + 1];
    endif;
  endfor;
  item_count := item_count - 1;
  undefine items[item_count];
end;

procedure push_cons(kind : ConsKind; node : Node; row : Row);
begin
  cons[cons_count].kind := kind;
  if kind = CONS_NODE then
    cons[cons_count].node := node;
  else
    cons[cons_count].row := row;
  endif;
  cons_count := cons_count + 1;
end;

procedure pop_cons();
begin
  for i : 0..CONS_DEPTH - 1 do
    if i + 1 < cons_count then
      cons[i] := cons[i + 1];
    endif;
  endfor;
  cons_count := cons_count - 1;
  undefine cons[cons_count];
end;

procedure push_cmd(kind : CmdKind; row : Row; index : L2Index);
begin
  cmds[cmd_count].kind := kind;
  if kind = CMD_L2END then
    cmds[cmd_count].index := index;
  else
    cmds[cmd_count].row := row;
  endif;
  cmd_count := cmd_count + 1;
end;

procedure pop_cmd();
begin
  for i : 0..CMD_DEPTH - 1 do
    if i + 1 < cmd_count then
      cmds[i] := cmds[i + 1];
    endif;
  endfor;
  cmd_count := cmd_count - 1;
  undefine cmds[cmd_count];
end;

procedure push_track(kind : TrackKind; row : Row; node : Node; index : L2Index);
begin
  track[track_count].kind := kind;
  if kind = TRK_L2_HEAD then
    track[track_count].node := node;
  else
    track[track_count].row := row;
  endif;
  if kind = TRK_NBR then
    track[track_count].index := index;
  endif;
  track_count := track_count + 1;
end;

procedure pop_track();
begin
  for i : 0..TRACK_DEPTH - 1 do
    if i + 1 < track_count then
      track[i] := track[i + 1];
    endif;
  endfor;
  track_count := track_count - 1;
  undefine track[track_count];
end;

procedure push_reply(kind : ReplyKind);
begin
  replies[reply_count] := kind;
  reply_count := reply_count + 1;
end;

procedure pop_reply();
begin
  for i : 0..REPLY_DEPTH - 1 do
    if i + 1 < reply_count then
      replies[i] := replies[i + 1];
    endif;
  endfor;
  reply_count := reply_count - 1;
  undefine replies[reply_count];
end;

procedure pop_ready();
begin
  for i : 0..WB_DEPTH - 1 do
    if i + 1 < ready_count then
      ready[i] := ready[i + 1];
    endif;
  endfor;
  ready_count := ready_count - 1;
  undefine ready[ready_count];
end;

procedure pop_wb();
begin
  for i : 0..WB_DEPTH - 1 do
    if i + 1 < wb_count then
      wb_buffer[i] := wb_buffer[i + 1];
    endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wb_buffer[wb_count];
end;

procedure pop_dense();
begin
  for i : 0..DENSE_DEPTH - 1 do
    if i + 1 < dense_count then
      dense[i] := dense[i + 1];
    endif;
  endfor;
  dense_count := dense_count - 1;
  undefine dense[dense_count];
end;

procedure pop_applied();
begin
  for i : 0..MAX_L1 - 1 do
    if i + 1 < applied_count then
      applied[i] := applied[i + 1];
    endif;
  endfor;
  applied_count := applied_count - 1;
  undefine applied[applied_count];
end;

-- Tracker error

procedure stop_tile(code : ErrorCode);
begin
  if error_code = ERR_NONE then
    error_code := code;
  endif;
  tracker_state := TR_STOPPED;
  undefine waiting_node;
  while applied_count > 0 do
    pop_applied();
  endwhile;
  push_reply(REPLY_STOP);
end;

-- Start of a tile, after the count beats

ruleset count0 : Count; count1 : Count do
  startstate "tile header and counts"
  begin
    ingest_state := IN_GEN;
    undefine ingest_cons;
    undefine ingest_row;
    ingest_l1 := 0;
    ingest_l2 := 0;
    for r : Row do
      written[r] := false;
      done[r] := false;
      flying[r] := false;
      for t : Node do
        producer[r][t] := false;
      endfor;
    endfor;

    undefine items;
    item_count := 0;
    undefine cons;
    cons_count := 0;
    undefine cmds;
    cmd_count := 0;
    undefine track;
    track_count := 0;
    undefine replies;
    reply_count := 0;
    undefine ready;
    ready_count := 0;

    sched_state := NS_IDLE;
    undefine sched_head;
    sched_reserved := 0;

    undefine dense;
    dense_count := 0;
    undefine wb_buffer;
    wb_count := 0;
    read_stale := false;

    tracker_state := TR_RUN;
    pending[0] := count0;
    pending[1] := count1;
    declared[0] := count0;
    declared[1] := count1;
    in_flight := 0;
    undefine applied;
    applied_count := 0;
    undefine waiting_node;
    error_code := ERR_NONE;

    next_result := 0;
    for t : Node do
      listed[t] := 0;
      has_l2[t] := false;
    endfor;
    order_bad := false;
    read_bad := false;
    for i : L2Index do
      stale_sent[i] := false;
      not_done_seen[i] := false;
    endfor;
    ended := false;
  end;
end;

-- desc_ingest

-- Rows are alike here, so layer-1 items take rows 0, 1 and so on. The last
-- row has no layer-1 item and stands for a halo or two-hop row.
ruleset mask : NodeMask do
  rule "ingest layer-1 item"
    ingest_state = IN_GEN & error_code = ERR_NONE & ingest_l1 < MAX_L1
    & item_count < ITEM_DEPTH
  ==>
  var entry : Item;
  var row : Row;
  begin
    row := ingest_l1;
    undefine entry;
    entry.kind := ITEM_L1;
    entry.row := row;
    push_item(entry);
    ingest_l1 := ingest_l1 + 1;
    for t : Node do
      ingest_cons[t] := bit(mask, t);
      producer[row][t] := bit(mask, t);
      if bit(mask, t) then
        listed[t] := listed[t] + 1;
        if has_l2[t] then
          order_bad := true;
        endif;
      endif;
    endfor;
    ingest_row := row;
    ingest_state := IN_CONS;
  end;
end;

rule "ingest consumer entry"
  ingest_state = IN_CONS & cons_count < CONS_DEPTH
==>
var pushed : boolean;
begin
  if exists t : Node do ingest_cons[t] end then
    pushed := false;
    for t : Node do
      if ingest_cons[t] & !pushed then
        push_cons(CONS_NODE, t, 0);
        ingest_cons[t] := false;
        pushed := true;
      endif;
    endfor;
  else
    push_cons(CONS_END, 0, ingest_row);
    undefine ingest_cons;
    undefine ingest_row;
    ingest_state := IN_GEN;
  endif;
end;

ruleset node : Node; mask : RowMask do
  rule "ingest layer-2 item"
    ingest_state = IN_GEN & error_code = ERR_NONE & ingest_l2 < MAX_L2
    & item_count < ITEM_DEPTH & mask_size(mask) <= MAX_READS
  ==>
  var entry : Item;
  begin
    undefine entry;
    entry.kind := ITEM_L2;
    entry.node := node;
    entry.index := ingest_l2;
    for r : Row do
      entry.reads[r] := bit(mask, r);
      if bit(mask, r) & !producer[r][node] then
        read_bad := true;
      endif;
    endfor;
    push_item(entry);
    has_l2[node] := true;
    ingest_l2 := ingest_l2 + 1;
  end;
end;

rule "ingest tlast"
  ingest_state = IN_GEN & error_code = ERR_NONE & item_count < ITEM_DEPTH
==>
var entry : Item;
begin
  undefine entry;
  entry.kind := ITEM_END;
  push_item(entry);
  ingest_state := IN_DONE;
end;

-- After an error the rest of the tile is dropped, including the rest of a
-- consumer list, because the tracker applies no decrement once stopped.
rule "ingest drops rest of tile"
  ingest_state != IN_DONE & error_code != ERR_NONE
==>
begin
  undefine ingest_cons;
  undefine ingest_row;
  ingest_state := IN_DONE;
end;

-- node_sched

rule "issue layer-1 item"
  sched_state = NS_IDLE & item_count > 0 & items[0].kind = ITEM_L1
  & sched_reserved < WB_DEPTH & cmd_count < CMD_DEPTH
  & track_count < TRACK_DEPTH
==>
begin
  push_track(TRK_L1_START, items[0].row, 0, 0);
  push_cmd(CMD_AGG1, items[0].row, 0);
  sched_reserved := sched_reserved + 1;
  pop_item();
end;

rule "layer-2 item reaches head"
  sched_state = NS_IDLE & item_count > 0 & items[0].kind = ITEM_L2
  & track_count < TRACK_DEPTH
==>
begin
  sched_head := items[0];
  push_track(TRK_L2_HEAD, 0, items[0].node, 0);
  sched_state := NS_WAIT;
  pop_item();
end;

rule "tlast reaches head"
  sched_state = NS_IDLE & item_count > 0 & items[0].kind = ITEM_END
==>
begin
  pop_item();
  sched_state := NS_END;
end;

rule "drop item after error"
  sched_state = NS_STOPPED & item_count > 0
==>
begin
  pop_item();
end;

rule "node_sched takes reply"
  reply_count > 0
==>
begin
  if replies[0] = REPLY_RELEASE then
    if sched_state != NS_WAIT then
      error "release while no layer-2 item waits";
    endif;
    sched_state := NS_RELEASED;
  else
    sched_state := NS_STOPPED;
    undefine sched_head;
  endif;
  pop_reply();
end;

-- Every read goes out with its done check, then the zero or last beat
rule "issue released layer-2 item"
  sched_state = NS_RELEASED
  & cmd_count + read_count(sched_head) + 1 <= CMD_DEPTH
  & track_count + read_count(sched_head) <= TRACK_DEPTH
==>
begin
  for r : Row do
    if sched_head.reads[r] then
      push_cmd(CMD_READ, r, 0);
      push_track(TRK_NBR, r, 0, sched_head.index);
    endif;
  endfor;
  push_cmd(CMD_L2END, 0, sched_head.index);
  undefine sched_head;
  sched_state := NS_IDLE;
end;

rule "issue write-back command"
  ready_count > 0 & cmd_count < CMD_DEPTH
==>
begin
  push_cmd(CMD_WB, ready[0], 0);
  sched_reserved := sched_reserved - 1;
  pop_ready();
end;

-- slice, all eight taken together

rule "slice takes command"
  cmd_count > 0
  & (cmds[0].kind != CMD_AGG1 | (dense_count < DENSE_DEPTH))
  & (cmds[0].kind != CMD_L2END | (dense_count < DENSE_DEPTH))
  & (cmds[0].kind != CMD_WB | COMPLETE_AT_DENSE | track_count < TRACK_DEPTH)
==>
begin
  switch cmds[0].kind
  case CMD_AGG1:
    dense[dense_count].kind := DENSE_L1;
    dense[dense_count].row := cmds[0].row;
    dense_count := dense_count + 1;
  case CMD_READ:
    if !written[cmds[0].row] then
      read_stale := true;
      cover "read of a row not yet written" true;
    endif;
  case CMD_L2END:
    dense[dense_count].kind := DENSE_L2;
    dense[dense_count].index := cmds[0].index;
    dense[dense_count].stale := read_stale;
    dense_count := dense_count + 1;
    read_stale := false;
  case CMD_WB:
    if wb_count = 0 then
      error "write-back command with an empty buffer";
    endif;
    cover "write-back behind a full buffer" wb_count = WB_DEPTH;
    if wb_buffer[0] != cmds[0].row then
      error "write-back command for another row";
    endif;
    written[cmds[0].row] := true;
    pop_wb();
    if !COMPLETE_AT_DENSE then
      push_track(TRK_WR_COMPLETE, cmds[0].row, 0, 0);
    endif;
  endswitch;
  pop_cmd();
end;

rule "dense result of layer-1 item"
  dense_count > 0 & dense[0].kind = DENSE_L1 & ready_count < WB_DEPTH
  & (!COMPLETE_AT_DENSE | track_count < TRACK_DEPTH)
==>
begin
  if wb_count = WB_DEPTH then
    error "write-back buffer overflow";
  endif;
  wb_buffer[wb_count] := dense[0].row;
  wb_count := wb_count + 1;
  ready[ready_count] := dense[0].row;
  ready_count := ready_count + 1;
  if COMPLETE_AT_DENSE then
    push_track(TRK_WR_COMPLETE, dense[0].row, 0, 0);
  endif;
  pop_dense();
end;

-- The result stream takes the packer output directly, so a stall of the
-- stream is this rule not firing.
rule "layer-2 result sent"
  dense_count > 0 & dense[0].kind = DENSE_L2
==>
begin
  if dense[0].index != next_result then
    error "result out of layer-2 order";
  endif;
  stale_sent[dense[0].index] := dense[0].stale;
  next_result := next_result + 1;
  pop_dense();
end;

-- dep_tracker

rule "tracker takes event"
  track_count > 0 & reply_count < REPLY_DEPTH
==>
begin
  alias message : track[0] do
  switch message.kind
  case TRK_L1_START:
    if tracker_state = TR_WAIT then
      error "layer-1 issue while a layer-2 item waits";
    endif;
    if flying[message.row] | done[message.row] then
      error "layer-1 issue of a row already in flight or done";
    endif;
    flying[message.row] := true;
    in_flight := in_flight + 1;
  case TRK_L2_HEAD:
    if tracker_state = TR_WAIT then
      error "second layer-2 head while one waits";
    endif;
    if tracker_state = TR_RUN then
      waiting_node := message.node;
      tracker_state := TR_WAIT;
    endif;
  case TRK_NBR:
    if tracker_state = TR_WAIT then
      error "layer-2 read while a layer-2 item waits";
    endif;
    if !done[message.row] then
      not_done_seen[message.index] := true;
      if tracker_state = TR_RUN then
        stop_tile(ERR_NOT_DONE);
        cover "not_done error" true;
      endif;
    endif;
  case TRK_WR_COMPLETE:
    if !flying[message.row] | done[message.row] then
      error "write complete for a row not in flight";
    endif;
    done[message.row] := true;
    if tracker_state != TR_STOPPED then
      applied[applied_count] := message.row;
      applied_count := applied_count + 1;
    endif;
  endswitch;
  end;
  pop_track();
end;

rule "tracker applies consumer entry"
  tracker_state != TR_STOPPED & applied_count > 0 & cons_count > 0
  & reply_count < REPLY_DEPTH
==>
begin
  if cons[0].kind = CONS_NODE then
    if pending[cons[0].node] = 0 then
      stop_tile(ERR_UNDERFLOW);
      cover "underflow error" true;
    else
      pending[cons[0].node] := pending[cons[0].node] - 1;
    endif;
  else
    if cons[0].row != applied[0] then
      error "consumer list ends for another row";
    endif;
    flying[cons[0].row] := false;
    in_flight := in_flight - 1;
    pop_applied();
  endif;
  pop_cons();
end;

rule "tracker drops consumer entry"
  tracker_state = TR_STOPPED & cons_count > 0
==>
begin
  pop_cons();
end;

rule "tracker releases head"
  tracker_state = TR_WAIT & pending[waiting_node] = 0
  & reply_count < REPLY_DEPTH
==>
begin
  push_reply(REPLY_RELEASE);
  cover "release while consumer entries wait" cons_count > 0;
  undefine waiting_node;
  tracker_state := TR_RUN;
end;

rule "tracker finds head stuck"
  tracker_state = TR_WAIT & pending[waiting_node] != 0 & in_flight = 0
  & reply_count < REPLY_DEPTH
==>
begin
  stop_tile(ERR_STUCK);
  cover "stuck error" true;
end;

-- Tile end and its checks

rule "tile ends"
  !ended & ingest_state = IN_DONE
  & (sched_state = NS_END | sched_state = NS_STOPPED)
  & item_count = 0 & cons_count = 0 & cmd_count = 0 & track_count = 0
  & reply_count = 0 & ready_count = 0
  & dense_count = 0 & wb_count = 0 & applied_count = 0
  & (tracker_state = TR_STOPPED | in_flight = 0)
==>
begin
  if !order_bad & !read_bad & forall t : Node do listed[t] = declared[t] end then
    assert error_code = ERR_NONE "legal tile ended with an error";
    assert next_result = ingest_l2 "legal tile lost a result";
  endif;
  if exists t : Node do listed[t] > declared[t] end then
    assert error_code != ERR_NONE "count too low went unnoticed";
  endif;
  if exists t : Node do has_l2[t] & listed[t] < declared[t] end then
    assert error_code != ERR_NONE "count too high went unnoticed";
  endif;
  if order_bad then
    assert error_code != ERR_NONE "layer-2 item before its input went unnoticed";
  endif;
  for i : L2Index do
    if i < next_result & stale_sent[i] then
      assert not_done_seen[i] "stale read without not_done";
    endif;
  endfor;
  ended := true;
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
