-- SIZE
-- One rule firing is one clock cycle of vperm_gather_arb, and its parameters are what the
-- sequencer and the index queue offer in that cycle. The window entries, slots, pick registers,
-- grant registers and delay lines below are the RTL's own registers at the size of the message
-- model.
const
  LANES: 4;
  WIN: 3;
  DLV: 2;         -- grant registers to the report on dlv_lane (DLV_LAT)
  GROUPS: 1;
  NOPS: 3;
  MAXB: 2;
  BOUND: 14;      -- cycles without a retire while the window holds a beat
  MIXED: NOPS + 1;
  OPS: 1 + GROUPS + GROUPS * 2 * (MAXB + 1);
  PATTERNS: 6;

  -- FAULT 1 refills a granted slot with its own element, 2 counts a lost element as done,
  -- 3 starts a LOAD while beats are still in the window
  FAULT: 0;

type
  lane_t: 0..LANES - 1;
  pos_t: 0..LANES - 1;
  tag_t: 0..WIN - 1;
  count_t: 0..WIN;
  op_t: 0..NOPS - 1;
  opcount_t: 0..NOPS;
  beat_t: 0..MAXB;
  group_t: 0..GROUPS - 1;
  version_t: 0..MIXED;
  choice_t: 0..OPS - 1;
  pattern_t: 0..PATTERNS;   -- 0 offers no index beat

  element_t: record
    active: boolean;
    pos: pos_t;
    waiting: boolean;
    flight: boolean;
    hits: 0..2;
    seen: version_t;
  end;

  entry_t: record
    gid: op_t;
    beat: beat_t;
    last: boolean;
    wide: boolean;
    lane: array [lane_t] of element_t;
  end;

  command_t: record
    valid: boolean;
    gid: op_t;
    wide: boolean;
    beats: beat_t;
    taken: beat_t;
  end;

  slot_t: record
    valid: boolean;
    tag: tag_t;
    age: tag_t;
    pos: pos_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- sequencer and banks
  issued: opcount_t;
  loading: 0..1;
  load_group: group_t;
  load_version: version_t;
  version: array [group_t] of version_t;
  gather_group: array [op_t] of group_t;
  expect: array [op_t] of version_t;

  -- arbiter registers
  current: command_t;
  queued: command_t;
  window: array [tag_t] of entry_t;
  head: tag_t;
  count: count_t;
  wide: boolean;
  slot: array [lane_t] of slot_t;
  won: array [lane_t] of slot_t;     -- the pick, with the age as it was then
  grant: array [lane_t] of slot_t;
  delay: array [lane_t] of array [1..DLV] of stage_t;
  done: array [lane_t] of boolean;   -- the lane's element of the head beat is done

  -- network report pipeline
  delivered: array [0..DLV - 1] of array [lane_t] of boolean;

  -- checks
  retired_gid: op_t;
  retired_beat: beat_t;
  retired_last: boolean;
  retired_any: boolean;
  since: 0..BOUND;

-- INDEX PATTERNS

-- Same menu as the message model: 0 to 3 are 32-bit beats, 4 and 5 are 64-bit beats.
function source(p: 0..PATTERNS - 1; l: lane_t): -1..LANES - 1;
begin
  switch p
  case 0:
    return l;
  case 1:
    if l = 1 then return 2; elsif l = 2 then return 1; else return l; endif;
  case 2:
    return 1 - l % 2;
  case 3:
    if l = 1 then return 3; elsif l = 3 then return 0; else return -1; endif;
  case 4:
    if l % 2 = 0 then return 0; else return -1; endif;
  else
    if l = 0 then return 2; else return -1; endif;
  endswitch;
end;

-- COMBINATIONAL HELPERS

function entry_age(t: tag_t): tag_t;
begin
  return (t - head + WIN) % WIN;
end;

function in_window(t: tag_t): boolean;
begin
  return entry_age(t) < count;
end;

function busy(): boolean;
begin
  return current.valid | queued.valid | count > 0;
end;

function width_ok(): boolean;
begin
  return count = 0 | wide = current.wide;
end;

function ixb_ready(): boolean;
begin
  return current.valid & current.taken < current.beats & count < WIN & width_ok();
end;

function bank(p: pos_t): 0..1;
begin
  return p / 2;
end;

function older(a_age: tag_t; a_lane: lane_t; b_age: tag_t; b_lane: lane_t): boolean;
begin
  return a_age < b_age | (a_age = b_age & a_lane < b_lane);
end;

-- Pairwise pick: a slot wins its bank unless an older slot asks for the same bank.
function wins(l: lane_t): boolean;
begin
  if !slot[l].valid then
    return false;
  endif;
  for m: lane_t do
    if m != l & slot[m].valid then
      if bank(slot[m].pos) = bank(slot[l].pos) & older(slot[m].age, m, slot[l].age, l) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Oldest waiting element of lane l other than the slot's own.
function candidate(l: lane_t): -1..WIN - 1;
var t: tag_t;
begin
  for i: 0..WIN - 1 do
    if i < count then
      t := (head + i) % WIN;
      if window[t].lane[l].waiting & (!slot[l].valid | slot[l].tag != t | FAULT = 1) then
        return t;
      endif;
    endif;
  endfor;
  return -1;
end;

-- Lanes that a round of grants delivers through the two-stage output half.
function route(g: array [lane_t] of slot_t): array [lane_t] of boolean;
var position: array [lane_t] of pos_t;
var alive: array [lane_t] of boolean;
begin
  for l: lane_t do
    alive[l] := g[l].valid;
    if g[l].valid then
      position[l] := g[l].pos % 2 + 2 * (l / 2);
    else
      position[l] := 0;
    endif;
  endfor;
  for stage: 0..1 do
    if stage = 1 then
      for l: lane_t do
        if alive[l] then
          position[l] := 2 * (position[l] / 2) + l % 2;
        endif;
      endfor;
    endif;
    for a: lane_t do
      for b: lane_t do
        if a < b & alive[a] & alive[b] then
          if position[a] = position[b] then
            if older(g[a].age, a, g[b].age, b) then
              alive[b] := false;
            else
              alive[a] := false;
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return alive;
end;

-- ONE CLOCK CYCLE

ruleset op: choice_t; p: pattern_t do
  rule "cycle"
    (op = 0 |
     (issued < NOPS & op <= GROUPS & loading = 0 &
      (!busy() | (FAULT = 3 & !current.valid & !queued.valid))) |
     (issued < NOPS & op > GROUPS & !queued.valid & loading = 0)) &
    (p = 0 | (ixb_ready() & current.wide = (p > 4)))
  ==>
  var win: array [lane_t] of boolean;
  var pick: array [lane_t] of -1..WIN - 1;
  var report: array [lane_t] of boolean;
  var lost: array [lane_t] of boolean;
  var rtag: array [lane_t] of tag_t;
  var arrive: array [lane_t] of boolean;
  var retire: boolean;
  var ixb_fire: boolean;
  var empty_alloc: boolean;
  var tail: tag_t;
  var drop: 0..1;
  var fresh: command_t;
  var next_slot: array [lane_t] of slot_t;
  var next_won: array [lane_t] of slot_t;
  var s: -1..LANES - 1;
  var t: tag_t;
  var g: group_t;
  var read_version: version_t;
  var write_group: -1..GROUPS - 1;
  begin
    -- reports, grants and candidates from the registers
    for l: lane_t do
      report[l] := delay[l][DLV].valid;
      if report[l] then
        rtag[l] := delay[l][DLV].tag;
        lost[l] := !delivered[DLV - 1][l];
      else
        lost[l] := false;
      endif;
      win[l] := wins(l);
      pick[l] := candidate(l);
    endfor;
    arrive := route(grant);

    retire := count > 0;
    for l: lane_t do
      if !done[l] then
        retire := false;
      endif;
    endfor;
    if retire then
      drop := 1;
    else
      drop := 0;
    endif;

    ixb_fire := p != 0;
    empty_alloc := current.valid & current.beats = 0 & count < WIN & width_ok();
    tail := (head + count) % WIN;

    -- bank writes of a LOAD happen this cycle
    write_group := -1;
    if loading > 0 then
      write_group := load_group;
    elsif op >= 1 & op <= GROUPS then
      write_group := op - 1;
    endif;

    -- bank reads for the grants on the outputs
    for l: lane_t do
      if grant[l].valid then
        t := grant[l].tag;
        assert window[t].lane[l].flight "granted element not in flight";
        g := gather_group[window[t].gid];
        if write_group = g then
          read_version := MIXED;
        else
          read_version := version[g];
        endif;
        window[t].lane[l].seen := read_version;
      endif;
    endfor;

    -- delivery reports
    for l: lane_t do
      if report[l] then
        t := rtag[l];
        assert in_window(t) "report for a retired entry";
        assert window[t].lane[l].flight "report for an element not in flight";
        window[t].lane[l].flight := false;
        if lost[l] then
          window[t].lane[l].waiting := true;
        else
          assert window[t].lane[l].hits = 0 "element delivered twice";
          assert window[t].lane[l].seen = expect[window[t].gid] "element read a stale or half-written group";
          window[t].lane[l].hits := 1;
        endif;
      endif;
    endfor;

    -- picks
    for l: lane_t do
      if win[l] then
        t := slot[l].tag;
        assert window[t].lane[l].waiting & !window[t].lane[l].flight "grant of an element that is not waiting";
        window[t].lane[l].waiting := false;
        window[t].lane[l].flight := true;
        next_won[l] := slot[l];
      else
        next_won[l].valid := false;
        undefine next_won[l].tag;
        undefine next_won[l].age;
        undefine next_won[l].pos;
      endif;
    endfor;
    for l: lane_t do
      for m: lane_t do
        if win[l] & win[m] then
          assert window[slot[l].tag].wide = window[slot[m].tag].wide "grants of mixed width in one cycle";
        endif;
      endfor;
    endfor;

    -- retire
    if retire then
      for l: lane_t do
        if window[head].lane[l].active then
          assert window[head].lane[l].hits = 1 "active element retired undelivered";
        else
          assert window[head].lane[l].hits = 0 "inactive element delivered";
        endif;
      endfor;
      if window[head].beat = 0 then
        if retired_any then
          assert retired_last "gather retired before the previous one ended";
          assert window[head].gid > retired_gid "gathers retired out of order";
        endif;
      else
        assert retired_any "beats retired out of order";
        assert !retired_last & window[head].gid = retired_gid & window[head].beat = retired_beat + 1
          "beats retired out of order";
      endif;
      retired_any := true;
      retired_gid := window[head].gid;
      retired_beat := window[head].beat;
      retired_last := window[head].last;
    endif;

    -- slot update
    for l: lane_t do
      if !slot[l].valid | win[l] then
        if pick[l] != -1 then
          next_slot[l].valid := true;
          next_slot[l].tag := pick[l];
          next_slot[l].age := entry_age(pick[l]) - drop;
          next_slot[l].pos := window[pick[l]].lane[l].pos;
        elsif ixb_fire & source(p - 1, l) != -1 then
          next_slot[l].valid := true;
          next_slot[l].tag := tail;
          next_slot[l].age := count - drop;
          next_slot[l].pos := source(p - 1, l);
        else
          next_slot[l].valid := false;
          undefine next_slot[l].tag;
          undefine next_slot[l].age;
          undefine next_slot[l].pos;
        endif;
      elsif pick[l] != -1 & entry_age(pick[l]) < slot[l].age then
        next_slot[l].valid := true;
        next_slot[l].tag := pick[l];
        next_slot[l].age := entry_age(pick[l]) - drop;
        next_slot[l].pos := window[pick[l]].lane[l].pos;
      else
        next_slot[l] := slot[l];
        next_slot[l].age := slot[l].age - drop;
      endif;
    endfor;

    -- window
    if retire then
      undefine window[head];
    endif;
    if ixb_fire | empty_alloc then
      window[tail].gid := current.gid;
      window[tail].beat := current.taken;
      window[tail].last := current.beats = 0 | current.taken + 1 = current.beats;
      window[tail].wide := current.wide;
      for l: lane_t do
        if ixb_fire then
          s := source(p - 1, l);
        else
          s := -1;
        endif;
        window[tail].lane[l].flight := false;
        window[tail].lane[l].hits := 0;
        undefine window[tail].lane[l].seen;
        if s = -1 then
          window[tail].lane[l].active := false;
          window[tail].lane[l].waiting := false;
          undefine window[tail].lane[l].pos;
        else
          window[tail].lane[l].active := true;
          window[tail].lane[l].waiting := true;
          window[tail].lane[l].pos := s;
        endif;
      endfor;
      wide := current.wide;
    endif;
    if retire then
      head := (head + 1) % WIN;
    endif;
    if ixb_fire | empty_alloc then
      count := count + 1 - drop;
    else
      count := count - drop;
    endif;
    if count = 0 & !(ixb_fire | empty_alloc) then
      undefine wide;
    endif;

    -- done flags of the next cycle's head beat, where an entry taken in this cycle is unfinished
    for l: lane_t do
      if count = 0 then
        done[l] := true;
      else
        done[l] := !window[head].lane[l].waiting & !window[head].lane[l].flight;
        if FAULT = 2 & report[l] & lost[l] & rtag[l] = head then
          done[l] := true;
        endif;
        if (ixb_fire | empty_alloc) & tail = head then
          done[l] := false;
        endif;
      endif;
    endfor;

    -- delay lines
    for l: lane_t do
      for j: 2..DLV do
        delay[l][DLV + 2 - j] := delay[l][DLV + 1 - j];
      endfor;
      delay[l][1].valid := grant[l].valid;
      if grant[l].valid then
        delay[l][1].tag := grant[l].tag;
      else
        undefine delay[l][1].tag;
      endif;
    endfor;
    for j: 1..DLV - 1 do
      delivered[DLV - j] := delivered[DLV - 1 - j];
    endfor;
    for l: lane_t do
      delivered[0][l] := arrive[l] & grant[l].valid;
    endfor;
    slot := next_slot;
    grant := won;
    won := next_won;

    -- commands
    if ixb_fire then
      current.taken := current.taken + 1;
    endif;
    if (ixb_fire & current.taken = current.beats) | empty_alloc then
      current := queued;
      queued.valid := false;
      undefine queued.gid;
      undefine queued.wide;
      undefine queued.beats;
      undefine queued.taken;
    endif;

    -- sequencer
    if loading = 1 then
      version[load_group] := load_version;
      loading := 0;
      undefine load_group;
      undefine load_version;
    endif;
    if op >= 1 & op <= GROUPS then
      issued := issued + 1;
      loading := 1;
      load_group := op - 1;
      load_version := issued;
      version[op - 1] := MIXED;
    elsif op > GROUPS then
      fresh.valid := true;
      fresh.gid := issued;
      fresh.wide := ((op - GROUPS - 1) / (MAXB + 1)) % 2 = 1;
      fresh.beats := (op - GROUPS - 1) % (MAXB + 1);
      fresh.taken := 0;
      gather_group[issued] := (op - GROUPS - 1) / (2 * (MAXB + 1));
      expect[issued] := version[gather_group[issued]];
      issued := issued + 1;
      if current.valid then
        queued := fresh;
      else
        current := fresh;
      endif;
    endif;

    -- progress
    if count > 0 & !retire then
      assert since + 1 < BOUND "oldest beat did not retire in time";
      since := since + 1;
    else
      since := 0;
    endif;
  end;
endruleset;

-- START

startstate
begin
  issued := 0;
  loading := 0;
  undefine load_group;
  undefine load_version;
  for g: group_t do
    version[g] := 0;
  endfor;
  undefine gather_group;
  undefine expect;
  current.valid := false;
  undefine current.gid;
  undefine current.wide;
  undefine current.beats;
  undefine current.taken;
  queued := current;
  undefine window;
  head := 0;
  count := 0;
  undefine wide;
  for l: lane_t do
    slot[l].valid := false;
    undefine slot[l].tag;
    undefine slot[l].age;
    undefine slot[l].pos;
    for j: 1..DLV do
      delay[l][j].valid := false;
      undefine delay[l][j].tag;
    endfor;
    done[l] := true;
    for j: 0..DLV - 1 do
      delivered[j][l] := false;
    endfor;
  endfor;
  won := slot;
  grant := slot;
  retired_any := false;
  undefine retired_gid;
  undefine retired_beat;
  retired_last := false;
  since := 0;
end;

-- PROPERTIES

invariant "slot age matches its entry"
  forall l: lane_t do
    slot[l].valid -> (in_window(slot[l].tag) & slot[l].age = entry_age(slot[l].tag) &
                      window[slot[l].tag].lane[l].waiting &
                      slot[l].pos = window[slot[l].tag].lane[l].pos)
  endforall;

invariant "waiting and in-flight bits only in the window"
  forall t: tag_t do forall l: lane_t do
    !in_window(t) -> isundefined(window[t].lane[l].waiting)
  endforall endforall;

-- The RTL keeps an open bit per element (waiting or in flight) and finds the entry of an
-- element in flight in its pick registers or its delay line.
invariant "in flight exactly when the delay line carries the element"
  forall t: tag_t do forall l: lane_t do
    in_window(t) ->
      (window[t].lane[l].flight =
       ((won[l].valid & won[l].tag = t) |
        (grant[l].valid & grant[l].tag = t) |
        exists j: 1..DLV do delay[l][j].valid & delay[l][j].tag = t endexists))
  endforall endforall;

-- Ages on the grant outputs were taken at the pick, up to two retires ago. Among the grants of
-- one cycle they still order the elements as their beats are ordered in the window.
invariant "grant ages order the beats in flight"
  forall l: lane_t do forall m: lane_t do
    (grant[l].valid & grant[m].valid) ->
      ((grant[l].age < grant[m].age) = (entry_age(grant[l].tag) < entry_age(grant[m].tag)) &
       (grant[l].age = grant[m].age) = (grant[l].tag = grant[m].tag))
  endforall endforall;
