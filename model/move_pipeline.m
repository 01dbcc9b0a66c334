const
  GAP: 2;
  SLOT_RUN: 3;
  ARM_FIRST: 8;
  REPORT_DELAY: 12;
  DECISION_DELAY: 3;
  ARM_SPACING: 30;
  LAST_CYCLE: ARM_FIRST + 2 * ARM_SPACING;
  IDLE: LAST_CYCLE + 1;

type
  slice_t: 0..1;
  bin_t: 0..1;
  member_t: 0..2;
  cycle_t: 0..LAST_CYCLE;
  stamp_t: 0..IDLE;
  tag_t: 0..1;
  stage_t: 4..9;
  run_t: 0..SLOT_RUN;
  west_t: enum { WEST_SLOT, WEST_BIN0, WEST_BIN1 };
  kind_t: enum { EMPTY, DESCRIPTOR, SCAN, CHECK, MAP_WRITE };
  check_t: enum { CHECK_OFF, CHECK_WAITING, CHECK_RUNNING, CHECK_DONE };
  word_t: array [bin_t] of stamp_t;

  entry_t: record
    kind: kind_t;
    bin: bin_t;
    hold: boolean;
    tag: tag_t;
    new_member: member_t;
    lane: member_t;
    word: word_t;
    spaced: boolean;
  end;

  move_t: record
    valid: boolean;
    bin: bin_t;
    old_member: member_t;
    new_member: member_t;
    tag: tag_t;
  end;

  slice_state_t: record
    pipe: array [stage_t] of entry_t;
    map: array [bin_t] of member_t;
    counter: word_t;
    run: run_t;
    watch: move_t;
    check: check_t;
    busy: boolean;
    report_idle: boolean;
    decision_valid: boolean;
    commit: boolean;
    decision_tag: tag_t;
    map_written: boolean;
    true_stamp: word_t;
    last_member: array [bin_t] of member_t;
  end;

  commit_record_t: record
    valid: boolean;
    member: member_t;
    report_cycle: cycle_t;
  end;

var
  clk: cycle_t;
  slice: array [slice_t] of slice_state_t;
  move: move_t;
  arm_cycle: cycle_t;
  second_bin: bin_t;
  committed: array [bin_t] of commit_record_t;

function writes_counter(kind: kind_t): boolean;
begin
  return kind = DESCRIPTOR | kind = SCAN;
end;

function report_cycle(): cycle_t;
begin
  return arm_cycle + REPORT_DELAY;
end;

function decision_cycle(): cycle_t;
begin
  return arm_cycle + REPORT_DELAY + DECISION_DELAY;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.kind := EMPTY;
end;

-- stamps older than the gap read as long idle, as the hardware judges them
procedure age_word(var word: word_t);
begin
  for b: bin_t do
    if !isundefined(word[b]) & word[b] != IDLE & clk + 1 - word[b] > GAP then
      word[b] := IDLE;
    endif;
  endfor;
end;

-- once a bin has been idle for the gap its last member no longer matters
procedure age_slice(i: slice_t);
begin
  alias s: slice[i] do
    age_word(s.counter);
    age_word(s.true_stamp);
    for k: stage_t do
      if writes_counter(s.pipe[k].kind) | s.pipe[k].kind = CHECK then
        age_word(s.pipe[k].word);
      endif;
    endfor;
    for b: bin_t do
      if s.true_stamp[b] = IDLE & forall k := 7 to 8 do s.pipe[k].kind != DESCRIPTOR | s.pipe[k].bin != b endforall then
        undefine s.last_member[b];
      endif;
    endfor;
  endalias;
end;

-- n+4: map and counter read, watch compare, slot choice
-- a slot chooses its operation at n, which is clk - 4 here
procedure stage_read(i: slice_t; west: west_t);
var
  entry: entry_t;
begin
  clear_entry(entry);
  alias s: slice[i] do

    if west = WEST_BIN0 | west = WEST_BIN1 then
      entry.kind := DESCRIPTOR;
      if west = WEST_BIN0 then entry.bin := 0; else entry.bin := 1; endif;
      entry.hold := false;
      if s.watch.valid & s.watch.bin = entry.bin then
        if clk < report_cycle() then
          s.busy := true;
        else
          entry.hold := true;
          entry.tag := s.watch.tag;
          entry.new_member := s.watch.new_member;
        endif;
      endif;
    elsif s.check = CHECK_WAITING & clk > arm_cycle + 4 then
      entry.kind := CHECK;
      entry.bin := s.watch.bin;
      s.check := CHECK_RUNNING;
    elsif s.watch.valid & s.decision_valid & s.commit & s.decision_tag = s.watch.tag & clk > decision_cycle() + 4 then
      entry.kind := MAP_WRITE;
      entry.bin := s.watch.bin;
      entry.new_member := s.watch.new_member;
    else
      entry.kind := SCAN;
    endif;

    if entry.kind = DESCRIPTOR | entry.kind = CHECK then
      entry.lane := s.map[entry.bin];
    endif;

    -- a read that meets a write of the word at one edge returns X
    if writes_counter(entry.kind) | entry.kind = CHECK then
      if writes_counter(s.pipe[7].kind) then
        undefine entry.word;
      else
        entry.word := s.counter;
      endif;
    endif;

    s.pipe[4] := entry;
  endalias;
end;

-- n+6: forwarding, stamp set, move check judged
procedure stage_modify(i: slice_t);
var
  word: word_t;
begin
  alias s: slice[i]; entry: slice[i].pipe[6] do
    if writes_counter(entry.kind) | entry.kind = CHECK then

      if writes_counter(s.pipe[7].kind) then
        word := s.pipe[7].word;
      elsif writes_counter(s.pipe[8].kind) then
        word := s.pipe[8].word;
      elsif writes_counter(s.pipe[9].kind) then
        word := s.pipe[9].word;
      else
        word := entry.word;
      endif;
      assert word = s.true_stamp "forwarded counter word differs from the last write";

      if entry.kind = DESCRIPTOR then
        entry.spaced := s.true_stamp[entry.bin] = IDLE;
        word[entry.bin] := clk;
        s.true_stamp[entry.bin] := clk;
      endif;

      if entry.kind = CHECK & s.check = CHECK_RUNNING then
        if word[entry.bin] != IDLE | entry.lane != s.watch.old_member then
          s.busy := true;
        endif;
        s.check := CHECK_DONE;
      endif;

      entry.word := word;
    endif;
  endalias;
end;

-- n+8: late binding and the order checks
procedure stage_bind(i: slice_t);
var
  member: member_t;
begin
  alias s: slice[i]; entry: slice[i].pipe[8] do
    if entry.kind = DESCRIPTOR then

      if entry.hold then
        assert s.decision_valid & s.decision_tag = entry.tag "held descriptor binds without its own decision";
        if s.commit then
          member := entry.new_member;
        else
          member := entry.lane;
        endif;
      else
        member := entry.lane;
      endif;

      if committed[entry.bin].valid & clk - 4 >= committed[entry.bin].report_cycle then
        assert member = committed[entry.bin].member "descriptor after commit misses the new member";
      endif;

      if !isundefined(s.last_member[entry.bin]) & member != s.last_member[entry.bin] then
        assert entry.spaced "member changed without an idle gap";
      endif;
      s.last_member[entry.bin] := member;
    endif;
  endalias;
end;

procedure arm(bin: bin_t; old_member: member_t; new_member: member_t; tag: tag_t);
begin
  for i: slice_t do
    assert !slice[i].watch.valid "override still on at the next ARM";
    for k := 4 to 7 do
      assert !(slice[i].pipe[k].kind = DESCRIPTOR & slice[i].pipe[k].hold) "held descriptor short of n+8 at the next ARM";
    endfor;
  endfor;

  move.valid := true;
  move.bin := bin;
  move.old_member := old_member;
  move.new_member := new_member;
  move.tag := tag;
  arm_cycle := clk;

  for i: slice_t do
    slice[i].watch := move;
    slice[i].check := CHECK_WAITING;
    slice[i].busy := false;
    slice[i].map_written := false;
    slice[i].decision_valid := false;
    undefine slice[i].commit;
    undefine slice[i].decision_tag;
  endfor;
end;

function maps_agree(): boolean;
begin
  return forall b: bin_t do slice[0].map[b] = slice[1].map[b] endforall;
end;

function engine_idle(): boolean;
begin
  return forall i: slice_t do
           !slice[i].watch.valid &
           forall k: stage_t do slice[i].pipe[k].kind != DESCRIPTOR | !slice[i].pipe[k].hold endforall
         endforall;
end;

ruleset choice: bin_t do
startstate "reset"
  clk := 0;
  second_bin := choice;
  undefine move;
  move.valid := false;
  undefine arm_cycle;
  for b: bin_t do
    committed[b].valid := false;
    undefine committed[b].member;
    undefine committed[b].report_cycle;
  endfor;
  for i: slice_t do
    undefine slice[i];
    for k: stage_t do
      clear_entry(slice[i].pipe[k]);
    endfor;
    for b: bin_t do
      slice[i].map[b] := 0;
      slice[i].counter[b] := IDLE;
      slice[i].true_stamp[b] := IDLE;
    endfor;
    slice[i].run := 0;
    slice[i].watch.valid := false;
    slice[i].check := CHECK_OFF;
    slice[i].busy := false;
    slice[i].decision_valid := false;
    slice[i].map_written := false;
  endfor;
endstartstate;
endruleset;

ruleset west0: west_t; west1: west_t do
rule "cycle"
  clk < LAST_CYCLE &
  (slice[0].run < SLOT_RUN | west0 = WEST_SLOT) &
  (slice[1].run < SLOT_RUN | west1 = WEST_SLOT) &
  -- slice 1 carries only the bin under move, which keeps the run under five minutes
  (west1 != WEST_BIN0 | !move.valid | move.bin = 0) &
  (west1 != WEST_BIN1 | move.valid & move.bin = 1)
==>
var
  west: west_t;
  all_idle: boolean;
begin
  for i: slice_t do
    if i = 0 then west := west0; else west := west1; endif;
    alias s: slice[i] do

      -- advance
      for k := 9 to 5 by -1 do
        s.pipe[k] := s.pipe[k - 1];
      endfor;
      if west = WEST_BIN0 | west = WEST_BIN1 then
        s.run := s.run + 1;
      else
        s.run := 0;
      endif;

      stage_read(i, west);
      stage_modify(i);
      stage_bind(i);

      -- n+7 counter write, map write in its slot
      if writes_counter(s.pipe[7].kind) then
        s.counter := s.pipe[7].word;
      endif;
      if s.pipe[4].kind = MAP_WRITE then
        s.map[s.pipe[4].bin] := s.pipe[4].new_member;
        s.map_written := true;
        s.watch.valid := false;
      endif;

      clear_entry(s.pipe[9]);
    endalias;
  endfor;

  -- report register loads at the end of E-1
  if move.valid & clk + 1 = report_cycle() then
    for i: slice_t do
      slice[i].report_idle := slice[i].check = CHECK_DONE & !slice[i].busy;
      slice[i].check := CHECK_OFF;
      undefine slice[i].busy;
    endfor;
  endif;

  -- decision stands in the slice input register at F
  if move.valid & clk + 1 = decision_cycle() then
    all_idle := forall i: slice_t do slice[i].report_idle endforall;
    for i: slice_t do
      slice[i].decision_valid := true;
      slice[i].commit := all_idle;
      slice[i].decision_tag := move.tag;
    endfor;
    for i: slice_t do
      undefine slice[i].report_idle;
    endfor;
    if all_idle then
      committed[move.bin].valid := true;
      committed[move.bin].member := move.new_member;
      committed[move.bin].report_cycle := report_cycle();
    endif;
  endif;

  -- an abort ends the watch after F
  if move.valid & clk = decision_cycle() then
    for i: slice_t do
      if !slice[i].commit then
        slice[i].watch.valid := false;
      endif;
    endfor;
  endif;

  if clk = ARM_FIRST then
    arm(0, 0, 1, 0);
  elsif clk = ARM_FIRST + ARM_SPACING then
    assert maps_agree() "maps differ after the first move";
    arm(second_bin, 0, 2, 1);
  endif;

  for i: slice_t do
    age_slice(i);
  endfor;

  clk := clk + 1;
end;
endruleset;

rule "rest"
  clk = LAST_CYCLE & engine_idle() & maps_agree()
==>
begin
end;
