const
  BIN_COUNT: 2;
  MEMBER_COUNT: 2;
  QUEUE_DEPTH: 3;
  MOVE_LIMIT: 2;
  INTERVAL_LIMIT: 1;
  TABLE_LIMIT: 1;

type
  slice_t: 0..1;
  bin_t: 0..BIN_COUNT - 1;
  member_t: 0..MEMBER_COUNT - 1;
  tag_t: 0..3;
  interval_t: 0..INTERVAL_LIMIT;
  weight_t: 0..2;
  entry_weight_t: 1..2;

  message_kind_t: enum { ARM, DECIDE, TABLE_READ, TABLE_WRITE, POP, INTERVAL_END, REPORT, TABLE_DONE };

  message_t: record
    kind: message_kind_t;
    bin: bin_t;
    old_member: member_t;
    new_member: member_t;
    tag: tag_t;
    commit: boolean;
    idle: boolean;
    weight: weight_t;
    interval: interval_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of message_t;
  end;

  slice_phase_t: enum { SLICE_IDLE, SLICE_WATCH, SLICE_HOLD, SLICE_OVERRIDE };

  slice_state_t: record
    phase: slice_phase_t;
    map: array [bin_t] of member_t;
    watch: message_t;
    checked: boolean;
    busy: boolean;
    weight: weight_t;
    head_valid: boolean;
    head_bin: bin_t;
    head_member: member_t;
    head_weight: weight_t;
    shadow_weight: array [bin_t] of weight_t;
    interval: interval_t;
  end;

  engine_phase_t: enum { ENGINE_IDLE, ENGINE_REPORTS, ENGINE_COOLDOWN, ENGINE_TABLE };

var
  slice: array [slice_t] of slice_state_t;
  to_slice: array [slice_t] of queue_t;
  to_top: array [slice_t] of queue_t;
  engine: engine_phase_t;
  move: message_t;
  reported: array [slice_t] of boolean;
  weight_sum: 0..4;
  done: array [slice_t] of boolean;
  draining: boolean;
  interval: interval_t;
  next_tag: tag_t;
  moves_left: 0..MOVE_LIMIT;
  intervals_left: 0..INTERVAL_LIMIT;
  tables_left: 0..TABLE_LIMIT;
  moved: array [bin_t] of boolean;

procedure send(var queue: queue_t; message: message_t);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure receive(var queue: queue_t);
begin
  for k := 0 to QUEUE_DEPTH - 2 do
    queue.entry[k] := queue.entry[k + 1];
  endfor;
  undefine queue.entry[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;
end;

procedure broadcast(message: message_t);
begin
  for i: slice_t do
    send(to_slice[i], message);
  endfor;
end;

function blank(kind: message_kind_t): message_t;
var
  message: message_t;
begin
  undefine message;
  message.kind := kind;
  return message;
end;

function quiet(): boolean;
begin
  return forall i: slice_t do to_slice[i].count = 0 & to_top[i].count = 0 & slice[i].phase = SLICE_IDLE endforall;
end;

function maps_agree(): boolean;
begin
  return forall i: slice_t do forall j: slice_t do
           forall b: bin_t do slice[i].map[b] = slice[j].map[b] endforall
         endforall endforall;
end;

-- shadow lists hold at most one entry, popped or not
procedure load_shadow(i: slice_t; valid: boolean; bin: bin_t; weight: weight_t);
begin
  alias s: slice[i] do
    for b: bin_t do
      s.shadow_weight[b] := 0;
    endfor;
    s.head_valid := valid;
    if valid then
      s.head_bin := bin;
      s.head_member := s.map[bin];
      s.head_weight := weight;
      s.shadow_weight[bin] := weight;
    else
      undefine s.head_bin;
      undefine s.head_member;
      undefine s.head_weight;
    endif;
  endalias;
end;

ruleset valid0: boolean; bin0: bin_t; weight0: entry_weight_t; valid1: boolean; bin1: bin_t; weight1: entry_weight_t do
startstate "interval start"
  undefine slice;
  for i: slice_t do
    slice[i].phase := SLICE_IDLE;
    for b: bin_t do
      slice[i].map[b] := 0;
    endfor;
    slice[i].interval := 0;
    to_slice[i].count := 0;
    undefine to_slice[i].entry;
    to_top[i].count := 0;
    undefine to_top[i].entry;
  endfor;
  for i: slice_t do
    if i = 0 then
      load_shadow(i, valid0, bin0, weight0);
    else
      load_shadow(i, valid1, bin1, weight1);
    endif;
  endfor;
  engine := ENGINE_IDLE;
  undefine move;
  undefine reported;
  undefine weight_sum;
  undefine done;
  draining := true;
  interval := 0;
  next_tag := 1;
  moves_left := MOVE_LIMIT;
  intervals_left := INTERVAL_LIMIT;
  tables_left := TABLE_LIMIT;
  for b: bin_t do
    moved[b] := false;
  endfor;
endstartstate;
endruleset;

-- move engine: pop the heaviest head, then skip or arm
ruleset i: slice_t; new_member: member_t; skip: boolean do
rule "take head"
  engine = ENGINE_IDLE & draining & moves_left > 0 & slice[i].head_valid &
  to_slice[i].count = 0 &
  forall j: slice_t do !slice[j].head_valid | slice[j].head_weight <= slice[i].head_weight endforall &
  new_member != slice[i].head_member
==>
var
  message: message_t;
begin
  message := blank(POP);
  message.interval := interval;
  send(to_slice[i], message);
  slice[i].head_valid := false;
  moves_left := moves_left - 1;

  if !skip then
    message := blank(ARM);
    message.bin := slice[i].head_bin;
    message.old_member := slice[i].head_member;
    message.new_member := new_member;
    message.tag := next_tag;
    message.interval := interval;
    move := message;
    broadcast(message);
    next_tag := (next_tag + 1) % 4;
    for j: slice_t do
      reported[j] := false;
    endfor;
    weight_sum := 0;
    engine := ENGINE_REPORTS;
  endif;
end;
endruleset;

ruleset i: slice_t do
rule "report reaches top"
  to_top[i].count > 0 & to_top[i].entry[0].kind = REPORT
==>
var
  message: message_t;
  commit: boolean;
begin
  message := to_top[i].entry[0];
  receive(to_top[i]);
  if engine != ENGINE_REPORTS | reported[i] | message.tag != move.tag then
    error "unexpected report";
  endif;
  assert message.interval = move.interval "weight reported from another interval";
  reported[i] := true;
  weight_sum := weight_sum + message.weight;
  if !message.idle then
    move.commit := false;
  elsif isundefined(move.commit) then
    move.commit := true;
  endif;

  if forall j: slice_t do reported[j] endforall then
    commit := move.commit;
    message := blank(DECIDE);
    message.commit := commit;
    message.tag := move.tag;
    broadcast(message);
    if commit then
      assert !moved[move.bin] "bin moved twice in one interval";
      moved[move.bin] := true;
    endif;
    undefine reported;
    undefine weight_sum;
    engine := ENGINE_COOLDOWN;
  endif;
end;
endruleset;

-- the next ARM is 40 cycles later, when every slice has made its map write
rule "cooldown ends"
  engine = ENGINE_COOLDOWN &
  forall i: slice_t do slice[i].phase = SLICE_IDLE | slice[i].phase = SLICE_WATCH endforall &
  forall i: slice_t do forall k := 0 to QUEUE_DEPTH - 1 do
    k >= to_slice[i].count | to_slice[i].entry[k].kind != DECIDE endforall endforall
==>
begin
  undefine move;
  engine := ENGINE_IDLE;
end;

-- table access engine
ruleset write: boolean; bin: bin_t; member: member_t do
rule "software table access"
  engine = ENGINE_IDLE & tables_left > 0
==>
var
  message: message_t;
begin
  if write then
    message := blank(TABLE_WRITE);
    message.new_member := member;
  else
    message := blank(TABLE_READ);
  endif;
  message.bin := bin;
  broadcast(message);
  for i: slice_t do
    done[i] := false;
  endfor;
  tables_left := tables_left - 1;
  engine := ENGINE_TABLE;
end;
endruleset;

ruleset i: slice_t do
rule "table done reaches top"
  to_top[i].count > 0 & to_top[i].entry[0].kind = TABLE_DONE
==>
begin
  receive(to_top[i]);
  if engine != ENGINE_TABLE | done[i] then
    error "unexpected table done";
  endif;
  done[i] := true;
  if forall j: slice_t do done[j] endforall then
    undefine done;
    engine := ENGINE_IDLE;
  endif;
end;
endruleset;

-- interval end discards the rest of the drain
ruleset valid0: boolean; bin0: bin_t; weight0: entry_weight_t; valid1: boolean; bin1: bin_t; weight1: entry_weight_t do
rule "interval end"
  intervals_left > 0 & (valid0 | !valid1)
==>
var
  message: message_t;
begin
  intervals_left := intervals_left - 1;
  interval := interval + 1;
  draining := false;
  message := blank(INTERVAL_END);
  message.interval := interval;
  message.bin := bin0;
  message.weight := weight0;
  message.commit := valid0;
  for i: slice_t do
    if i != 0 then
      message.bin := bin1;
      message.weight := weight1;
      message.commit := valid1;
    endif;
    send(to_slice[i], message);
  endfor;
  for b: bin_t do
    moved[b] := false;
  endfor;
end;
endruleset;

rule "dump ends"
  !draining & interval > 0 & forall i: slice_t do slice[i].interval = interval endforall
==>
begin
  draining := true;
end;

-- slices
ruleset i: slice_t do
rule "slice takes message"
  to_slice[i].count > 0
==>
var
  message: message_t;
  reply: message_t;
begin
  message := to_slice[i].entry[0];
  receive(to_slice[i]);
  alias s: slice[i] do
    switch message.kind

    case ARM:
      if s.phase != SLICE_IDLE then
        error "ARM while a move is open";
      endif;
      s.watch := message;
      s.phase := SLICE_WATCH;
      s.checked := false;
      s.busy := false;
      s.weight := s.shadow_weight[message.bin];
      s.watch.interval := s.interval;

    case DECIDE:
      if s.phase != SLICE_HOLD | message.tag != s.watch.tag then
        error "decision without a report";
      endif;
      if message.commit then
        s.phase := SLICE_OVERRIDE;
      else
        s.phase := SLICE_IDLE;
        undefine s.watch;
      endif;

    case TABLE_READ, TABLE_WRITE:
      if s.phase != SLICE_IDLE then
        error "table access during a move";
      endif;
      if message.kind = TABLE_WRITE then
        s.map[message.bin] := message.new_member;
        moved[message.bin] := false;
      endif;
      send(to_top[i], blank(TABLE_DONE));

    case POP:
      if s.interval != message.interval then
        error "pop reaches a new shadow list";
      endif;

    case INTERVAL_END:
      s.interval := message.interval;
      load_shadow(i, message.commit, message.bin, message.weight);

    else
      error "unexpected message";
    endswitch;
  endalias;
end;

rule "descriptor on watched bin"
  slice[i].phase = SLICE_WATCH & !slice[i].busy
==>
begin
  slice[i].busy := true;
end;

ruleset idle: boolean do
rule "move check slot"
  slice[i].phase = SLICE_WATCH & !slice[i].checked
==>
begin
  alias s: slice[i] do
    s.checked := true;
    if !idle | s.map[s.watch.bin] != s.watch.old_member then
      s.busy := true;
    endif;
  endalias;
end;
endruleset;

rule "report"
  slice[i].phase = SLICE_WATCH & slice[i].checked
==>
var
  message: message_t;
begin
  alias s: slice[i] do
    message := blank(REPORT);
    message.idle := !s.busy;
    message.weight := s.weight;
    message.tag := s.watch.tag;
    message.interval := s.watch.interval;
    send(to_top[i], message);
    s.phase := SLICE_HOLD;
    undefine s.checked;
    undefine s.busy;
    undefine s.weight;
  endalias;
end;

rule "map write slot"
  slice[i].phase = SLICE_OVERRIDE
==>
begin
  alias s: slice[i] do
    s.map[s.watch.bin] := s.watch.new_member;
    s.phase := SLICE_IDLE;
    undefine s.watch;
  endalias;
end;
endruleset;

rule "rest"
  engine = ENGINE_IDLE & quiet()
==>
begin
end;

invariant "maps agree when no move or write is open"
  engine = ENGINE_IDLE & quiet() -> maps_agree();

liveness "engine returns to idle"
  engine = ENGINE_IDLE & quiet();
