-- SIZE
-- Four lanes, two banks of two granules, a two-stage output half and a window of three beats
-- is the smallest size at which banks and switches both collide. Grant rounds and network
-- rounds interleave freely, which covers every delivery latency up to DEPTH rounds.
const
  LANES: 4;
  WIN: 3;
  GROUPS: 2;
  NOPS: 3;        -- micro-ops in one program
  MAXB: 2;        -- index beats of one gather
  DEPTH: 2;       -- grant rounds inside the network at once
  MIXED: NOPS + 1;

  -- FAULT 1 drops the LOAD and GATHER ordering, 2 the width drain, 3 the replay priority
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
  pattern_t: 0..5;
  state_t: enum { DONE, WAIT, FLIGHT };

  element_t: record
    active: boolean;
    pos: pos_t;       -- source granule
    state: state_t;
    hits: 0..2;       -- deliveries seen by staging
    seen: version_t;  -- bank version read at the grant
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
  end;

  grant_t: record
    valid: boolean;
    tag: tag_t;
    pos: pos_t;
    age: tag_t;
  end;

  round_t: array [lane_t] of grant_t;

var
  -- sequencer and banks
  issued: opcount_t;
  loading: boolean;
  load_group: group_t;
  load_version: version_t;
  version: array [group_t] of version_t;
  gather_group: array [op_t] of group_t;
  expect: array [op_t] of version_t;

  -- arbiter
  current: command_t;
  queued: command_t;
  window: array [tag_t] of entry_t;
  head: tag_t;
  count: count_t;
  slot: array [lane_t] of slot_t;

  -- network
  rounds: 0..DEPTH;
  network: array [0..DEPTH - 1] of round_t;

  -- checks
  retired_gid: op_t;
  retired_beat: beat_t;
  retired_last: boolean;
  retired_any: boolean;

-- INDEX PATTERNS

-- Source granule of lane l in pattern p, or -1 for a masked-off or out-of-range element.
-- Patterns 0 to 3 are 32-bit beats, 4 and 5 are 64-bit beats on lanes 0 and 2.
function source(p: pattern_t; l: lane_t): -1..LANES - 1;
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

-- HELPERS

function age(t: tag_t): tag_t;
begin
  return (t - head + WIN) % WIN;
end;

function bank(p: pos_t): 0..1;
begin
  return p / 2;
end;

function oldest_waiting(l: lane_t): -1..WIN - 1;
var t: tag_t;
begin
  for i: 0..WIN - 1 do
    if i < count then
      t := (head + i) % WIN;
      if window[t].lane[l].state = WAIT then
        return t;
      endif;
    endif;
  endfor;
  return -1;
end;

procedure refill(l: lane_t);
var t: -1..WIN - 1;
begin
  t := oldest_waiting(l);
  if t = -1 then
    slot[l].valid := false;
    undefine slot[l].tag;
  else
    slot[l].valid := true;
    slot[l].tag := t;
  endif;
end;

function wins(a_age: tag_t; a_lane: lane_t; b_age: tag_t; b_lane: lane_t): boolean;
begin
  return a_age < b_age | (a_age = b_age & a_lane < b_lane);
end;

procedure allocate(gid: op_t; beat: beat_t; last: boolean; wide: boolean; p: pattern_t; blank: boolean);
var t: tag_t;
var s: -1..LANES - 1;
begin
  t := (head + count) % WIN;
  window[t].gid := gid;
  window[t].beat := beat;
  window[t].last := last;
  window[t].wide := wide;
  for l: lane_t do
    if blank then
      s := -1;
    else
      s := source(p, l);
    endif;
    window[t].lane[l].hits := 0;
    undefine window[t].lane[l].seen;
    if s = -1 then
      window[t].lane[l].active := false;
      window[t].lane[l].state := DONE;
      undefine window[t].lane[l].pos;
    else
      window[t].lane[l].active := true;
      window[t].lane[l].state := WAIT;
      window[t].lane[l].pos := s;
    endif;
  endfor;
  count := count + 1;
  for l: lane_t do
    if !slot[l].valid then
      refill(l);
    endif;
  endfor;
end;

procedure advance_command();
begin
  current := queued;
  queued.valid := false;
  undefine queued.gid;
  undefine queued.wide;
  undefine queued.beats;
  undefine queued.taken;
end;

function width_free(wide: boolean): boolean;
begin
  return count = 0 | window[head].wide = wide | FAULT = 2;
end;

-- SEQUENCER

ruleset g: group_t do
  rule "issue load"
    issued < NOPS & !loading &
    (FAULT = 1 | (!current.valid & !queued.valid & count = 0))
  ==>
  begin
    issued := issued + 1;
    loading := true;
    load_group := g;
    load_version := issued;
    version[g] := MIXED;
  end;
endruleset;

rule "load last write"
  loading
==>
begin
  version[load_group] := load_version;
  loading := false;
  undefine load_group;
  undefine load_version;
end;

ruleset g: group_t; w: boolean; b: beat_t do
  rule "issue gather"
    issued < NOPS & !queued.valid & (FAULT = 1 | !loading)
  ==>
  var c: command_t;
  begin
    c.valid := true;
    c.gid := issued;
    c.wide := w;
    c.beats := b;
    c.taken := 0;
    gather_group[issued] := g;
    if loading & load_group = g then
      expect[issued] := load_version;
    else
      expect[issued] := version[g];
    endif;
    issued := issued + 1;
    if current.valid then
      queued := c;
    else
      current := c;
    endif;
  end;
endruleset;

-- INDEX BEATS

ruleset p: pattern_t do
  rule "index beat"
    current.valid & current.taken < current.beats & count < WIN &
    width_free(current.wide) & (current.wide = (p >= 4))
  ==>
  begin
    allocate(current.gid, current.taken, current.taken + 1 = current.beats, current.wide, p, false);
    current.taken := current.taken + 1;
    if current.taken = current.beats then
      advance_command();
    endif;
  end;
endruleset;

rule "empty gather"
  current.valid & current.beats = 0 & count < WIN & width_free(current.wide)
==>
begin
  allocate(current.gid, 0, true, current.wide, 0, true);
  advance_command();
end;

-- GRANT

rule "grant"
  rounds < DEPTH & exists l: lane_t do slot[l].valid endexists
==>
var r: round_t;
var best: -1..LANES - 1;
var t: tag_t;
var oldest_lane: -1..LANES - 1;
var oldest_tag: tag_t;
var wide_seen: boolean;
var width_set: boolean;
begin
  -- oldest waiting element of the window
  oldest_lane := -1;
  for i: 0..WIN - 1 do
    if i < count & oldest_lane = -1 then
      t := (head + i) % WIN;
      for l: lane_t do
        if oldest_lane = -1 & window[t].lane[l].state = WAIT then
          oldest_lane := l;
          oldest_tag := t;
        endif;
      endfor;
    endif;
  endfor;

  width_set := false;
  for l: lane_t do
    r[l].valid := false;
  endfor;

  for k: 0..1 do
    best := -1;
    for l: lane_t do
      if slot[l].valid then
        if bank(window[slot[l].tag].lane[l].pos) = k then
          if best = -1 then
            best := l;
          elsif wins(age(slot[l].tag), l, age(slot[best].tag), best) then
            best := l;
          endif;
        endif;
      endif;
    endfor;
    if best != -1 then
      t := slot[best].tag;
      r[best].valid := true;
      r[best].tag := t;
      r[best].pos := window[t].lane[best].pos;
      r[best].age := age(t);
      if width_set then
        assert window[t].wide = wide_seen "grants of mixed width in one round";
      endif;
      width_set := true;
      wide_seen := window[t].wide;
      window[t].lane[best].state := FLIGHT;
      window[t].lane[best].seen := version[gather_group[window[t].gid]];
    endif;
  endfor;

  if oldest_lane != -1 then
    assert r[oldest_lane].valid & r[oldest_lane].tag = oldest_tag "oldest waiting element not granted";
  endif;

  for l: lane_t do
    if r[l].valid then
      refill(l);
    else
      undefine r[l].tag;
      undefine r[l].pos;
      undefine r[l].age;
    endif;
  endfor;

  network[rounds] := r;
  rounds := rounds + 1;
end;

-- NETWORK AND DELIVERY REPORT

rule "network"
  rounds > 0
==>
var r: round_t;
var position: array [lane_t] of pos_t;
var alive: array [lane_t] of boolean;
var e: element_t;
var t: tag_t;
begin
  r := network[0];
  for i: 0..DEPTH - 2 do
    network[i] := network[i + 1];
  endfor;
  undefine network[DEPTH - 1];
  rounds := rounds - 1;

  -- stage exchanging bit 1, then the one exchanging bit 0
  for l: lane_t do
    alive[l] := r[l].valid;
    if r[l].valid then
      position[l] := r[l].pos % 2 + 2 * (l / 2);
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
            if wins(r[a].age, a, r[b].age, b) then
              alive[b] := false;
            else
              alive[a] := false;
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  for l: lane_t do
    if r[l].valid then
      t := r[l].tag;
      e := window[t].lane[l];
      assert (t - head + WIN) % WIN < count "report for a retired entry";
      assert e.state = FLIGHT "report for an element not in flight";
      if alive[l] then
        assert e.hits = 0 "element delivered twice";
        assert e.seen = expect[window[t].gid] "element read a stale or half-written group";
        window[t].lane[l].hits := e.hits + 1;
        window[t].lane[l].state := DONE;
      else
        window[t].lane[l].state := WAIT;
        if !slot[l].valid then
          slot[l].valid := true;
          slot[l].tag := t;
        elsif FAULT = 3 | age(t) < age(slot[l].tag) then
          slot[l].tag := t;
        endif;
      endif;
    endif;
  endfor;
end;

-- RETIRE

rule "retire"
  count > 0 & forall l: lane_t do window[head].lane[l].state = DONE endforall
==>
var w: entry_t;
begin
  w := window[head];
  for l: lane_t do
    if w.lane[l].active then
      assert w.lane[l].hits = 1 "active element not delivered exactly once";
    else
      assert w.lane[l].hits = 0 "inactive element delivered";
    endif;
  endfor;
  if w.beat = 0 then
    if retired_any then
      assert retired_last "gather retired before the previous one ended";
      assert w.gid > retired_gid "gathers retired out of order";
    endif;
  else
    assert retired_any "beats retired out of order";
    assert !retired_last & w.gid = retired_gid & w.beat = retired_beat + 1 "beats retired out of order";
  endif;
  retired_any := true;
  retired_gid := w.gid;
  retired_beat := w.beat;
  retired_last := w.last;

  undefine window[head];
  head := (head + 1) % WIN;
  count := count - 1;
end;

-- START

startstate
begin
  issued := 0;
  loading := false;
  undefine load_group;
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
  for l: lane_t do
    slot[l].valid := false;
    undefine slot[l].tag;
  endfor;
  rounds := 0;
  undefine network;
  retired_any := false;
  undefine retired_gid;
  undefine retired_beat;
  retired_last := false;
end;

-- PROPERTIES

invariant "slot holds the oldest waiting element of its lane"
  forall l: lane_t do
    (slot[l].valid -> ((slot[l].tag - head + WIN) % WIN < count &
                       oldest_waiting(l) = slot[l].tag)) &
    (!slot[l].valid -> oldest_waiting(l) = -1)
  endforall;

invariant "element in flight exactly when a network round carries it"
  forall t: tag_t do forall l: lane_t do
    (t - head + WIN) % WIN < count ->
      ((window[t].lane[l].state = FLIGHT) =
       exists i: 0..DEPTH - 1 do
         i < rounds & network[i][l].valid & network[i][l].tag = t
       endexists)
  endforall endforall;

liveness "every program completes"
  issued = NOPS & !loading & !current.valid & count = 0 & rounds = 0;
