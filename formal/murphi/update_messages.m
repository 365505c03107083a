-- ============================================================================
-- update_messages.m   coefficient update messages, engine and distributor
-- ============================================================================

-- PLANT selects one known fault, 0 for the protocol as specified. STALL
-- lets status entries wait at the distributor across frame boundaries.
-- SPLIT lets the lane stages take frame F slot by slot after the resolve.
const
  PLANT       : 0;
  STALL       : 0;
  SPLIT       : 0;
  STAGES      : 2;
  BACKLOG     : 3;
  LANES       : 2;
  WORDS       : 2;
  COEF_DEPTH  : 2;
  STAT_DEPTH  : 3;
  MODULUS     : 4;
  VALUES      : 2;
  FLIPS       : 1;
  RESETS      : 1;
  ALIGNS      : 1;

type
  lane_t   : 0..LANES-1;
  stage_t  : 0..STAGES-1;
  word_t   : 0..WORDS-1;
  bank_t   : 0..1;
  value_t  : 0..VALUES-1;
  epoch_t  : 0..MODULUS-1;
  tag_t    : 0..MODULUS-1;
  mask_t   : array [lane_t] of boolean;
  banks_t  : array [lane_t] of bank_t;

  coef_kind_t : enum { C_WRITE, C_APPLY };
  coef_entry_t : record
    kind  : coef_kind_t;
    aged  : boolean;
    lane  : lane_t;
    word  : word_t;
    value : value_t;
    tag   : tag_t;
    epoch : epoch_t;
    mask  : mask_t;
  end;

  stat_kind_t : enum { S_WINDOW_END, S_OUTCOME, S_UNTRAINED, S_SYNC };
  stat_entry_t : record
    kind      : stat_kind_t;
    aged      : boolean;
    tag       : tag_t;
    good      : boolean;
    applied   : boolean;
    epoch     : epoch_t;
    mask      : mask_t;
    bank      : array [lane_t] of bank_t;
  end;

  coef_index_t : 0..COEF_DEPTH-1;
  stat_index_t : 0..STAT_DEPTH-1;
  back_index_t : 0..BACKLOG-1;
  slot_kind_t  : enum { K_OUTCOME, K_UNTRAINED, K_WINDOW_END };

  closed_state_t : enum { CL_EMPTY, CL_WAIT_APPLY, CL_TAKEN };
  engine_state_t : enum { E_RESET, E_SYNC_WAIT, E_RUN };
  port_state_t   : enum { PORT_DOWN, PORT_RESOLVED, PORT_UP };
  back_state_t   : enum { B_FREE, B_WAIT };

var
  flips       : 0..FLIPS;
  resets      : 0..RESETS;
  aligns      : 0..ALIGNS;

  -- crossings
  coef_fifo   : array [coef_index_t] of coef_entry_t;
  coef_count  : 0..COEF_DEPTH;
  stat_fifo   : array [stat_index_t] of stat_entry_t;
  stat_count  : 0..STAT_DEPTH;
  xing_reset  : boolean;
  xing_seen   : boolean;

  -- status entries waiting at the distributor, in order (STALL = 1), or
  -- one slot per kind sent by fixed priority (PLANT = 8)
  backlog       : array [back_index_t] of stat_entry_t;
  backlog_count : 0..BACKLOG;
  slot          : array [slot_kind_t] of stat_entry_t;
  slot_full     : array [slot_kind_t] of boolean;

  -- distributor
  dsp_bank        : array [lane_t] of bank_t;
  dsp_untrained   : mask_t;
  dsp_written     : mask_t;
  dsp_coef        : array [lane_t] of array [bank_t] of array [word_t] of value_t;
  dsp_epoch       : epoch_t;
  dsp_tag         : tag_t;
  open_good       : boolean;
  open_cancel     : mask_t;
  closed_state    : closed_state_t;
  closed_tag      : tag_t;
  closed_bad      : boolean;
  closed_cancel   : mask_t;
  closed_epoch    : epoch_t;
  closed_mask     : mask_t;

  -- apply port and lane stages (crossbar, then equalizer), each with its
  -- own bank bits and the next slot of F that it takes
  port_state      : port_state_t;
  port_mask       : mask_t;
  stage_bank      : array [stage_t] of banks_t;
  stage_next      : array [stage_t] of 0..LANES;

  -- engine
  engine_state    : engine_state_t;
  lane_bank       : array [lane_t] of bank_t;
  lane_restart    : mask_t;
  loop_state      : array [lane_t] of array [bank_t] of value_t;
  last_epoch      : epoch_t;
  front_busy      : boolean;
  front_tag       : tag_t;
  front_mask      : mask_t;
  front_todo      : mask_t;
  front_lane      : lane_t;
  front_word      : 0..WORDS;
  front_value     : value_t;
  hold_valid      : boolean;
  hold_tag        : tag_t;
  hold_good       : boolean;
  hold_cancel     : mask_t;
  window_cancel   : mask_t;
  back_state      : back_state_t;
  back_tag        : tag_t;
  back_epoch      : epoch_t;
  pending_mask    : mask_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function empty_mask(): mask_t;
var m : mask_t;
begin
  for l : lane_t do m[l] := false; endfor;
  return m;
end;

function mask_empty(m : mask_t): boolean;
begin
  for l : lane_t do
    if m[l] then return false; endif;
  endfor;
  return true;
end;

function coef_aged(): boolean;
begin
  for i : coef_index_t do
    if i < coef_count then
      if coef_fifo[i].aged then return true; endif;
    endif;
  endfor;
  return false;
end;

function stat_aged(): boolean;
begin
  for i : stat_index_t do
    if i < stat_count then
      if stat_fifo[i].aged then return true; endif;
    endif;
  endfor;
  for i : back_index_t do
    if i < backlog_count then
      if backlog[i].aged then return true; endif;
    endif;
  endfor;
  for k : slot_kind_t do
    if slot_full[k] then
      if slot[k].aged then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Entries may cross one frame boundary at most.
procedure age_entries();
begin
  for i : coef_index_t do
    if i < coef_count then coef_fifo[i].aged := true; endif;
  endfor;
  for i : stat_index_t do
    if i < stat_count then stat_fifo[i].aged := true; endif;
  endfor;
  for i : back_index_t do
    if i < backlog_count then backlog[i].aged := true; endif;
  endfor;
  for k : slot_kind_t do
    if slot_full[k] then slot[k].aged := true; endif;
  endfor;
end;

procedure clear_waiting();
begin
  undefine backlog;
  backlog_count := 0;
  undefine slot;
  for k : slot_kind_t do slot_full[k] := false; endfor;
end;

procedure clear_fifos();
begin
  undefine coef_fifo;
  coef_count := 0;
  undefine stat_fifo;
  stat_count := 0;
  clear_waiting();
end;

procedure push_coef(e : coef_entry_t);
begin
  assert coef_count < COEF_DEPTH "coefficient FIFO overflow";
  coef_fifo[coef_count] := e;
  coef_fifo[coef_count].aged := false;
  coef_count := coef_count + 1;
end;

procedure pop_coef();
begin
  for i : coef_index_t do
    if i + 1 < coef_count then coef_fifo[i] := coef_fifo[i + 1]; endif;
  endfor;
  coef_count := coef_count - 1;
  undefine coef_fifo[coef_count];
end;

procedure write_fifo(e : stat_entry_t);
begin
  assert stat_count < STAT_DEPTH "status FIFO overflow";
  stat_fifo[stat_count] := e;
  stat_count := stat_count + 1;
end;

function waiting_count(): 0..BACKLOG + 3;
var n : 0..BACKLOG + 3;
begin
  n := backlog_count;
  for k : slot_kind_t do
    if slot_full[k] then n := n + 1; endif;
  endfor;
  return n;
end;

function slot_of(k : stat_kind_t): slot_kind_t;
begin
  if k = S_OUTCOME then return K_OUTCOME; endif;
  if k = S_UNTRAINED then return K_UNTRAINED; endif;
  return K_WINDOW_END;
end;

-- An UNTRAINED entry joins the last queued one when no other kind follows it.
procedure queue_entry(e : stat_entry_t);
var last : 0..BACKLOG;
begin
  last := 0;
  for i : back_index_t do
    if i < backlog_count then
      if backlog[i].kind != S_UNTRAINED then last := i + 1; endif;
    endif;
  endfor;
  if e.kind = S_UNTRAINED & last < backlog_count then
    for l : lane_t do
      if e.mask[l] then backlog[backlog_count - 1].mask[l] := true; endif;
    endfor;
  else
    assert backlog_count < BACKLOG "status backlog overflow";
    backlog[backlog_count] := e;
    backlog_count := backlog_count + 1;
  endif;
end;

-- The former writer: one slot per kind, a later entry of the kind replaces
-- or joins the waiting one.
procedure slot_entry(e : stat_entry_t);
var k : slot_kind_t;
begin
  k := slot_of(e.kind);
  if k = K_UNTRAINED & slot_full[k] then
    for l : lane_t do
      if e.mask[l] then slot[k].mask[l] := true; endif;
    endfor;
  else
    slot[k] := e;
    slot_full[k] := true;
  endif;
end;

-- Entries pushed into a crossing in reset are lost.
procedure push_stat(e : stat_entry_t);
var entry : stat_entry_t;
begin
  entry := e;
  entry.aged := false;
  if !xing_reset then
    if STALL = 0 | (stat_count < STAT_DEPTH & waiting_count() = 0) then
      write_fifo(entry);
    elsif PLANT = 8 then
      slot_entry(entry);
    else
      queue_entry(entry);
    endif;
  endif;
end;

-- Room for n more entries where the distributor puts them.
function stat_room(n : 0..2): boolean;
begin
  if STALL = 0 then return stat_count + n <= STAT_DEPTH; endif;
  return waiting_count() + n <= BACKLOG;
end;

-- The tag stands for F. The RTL compares the whole frame number, so a
-- window may end only while no window that the engine has yet to apply
-- carries the same tag.
function tag_in_use(t : tag_t): boolean;
begin
  if front_busy & front_tag = t then return true; endif;
  if hold_valid & hold_tag = t then return true; endif;
  for i : coef_index_t do
    if i < coef_count then
      if coef_fifo[i].kind = C_APPLY & coef_fifo[i].tag = t then return true; endif;
    endif;
  endfor;
  for i : stat_index_t do
    if i < stat_count then
      if stat_fifo[i].kind = S_WINDOW_END & stat_fifo[i].tag = t then return true; endif;
    endif;
  endfor;
  for i : back_index_t do
    if i < backlog_count then
      if backlog[i].kind = S_WINDOW_END & backlog[i].tag = t then return true; endif;
    endif;
  endfor;
  if slot_full[K_WINDOW_END] then
    if slot[K_WINDOW_END].tag = t then return true; endif;
  endif;
  return false;
end;

procedure pop_stat();
begin
  for i : stat_index_t do
    if i + 1 < stat_count then stat_fifo[i] := stat_fifo[i + 1]; endif;
  endfor;
  stat_count := stat_count - 1;
  undefine stat_fifo[stat_count];
end;

procedure send_outcome(tag : tag_t; applied : boolean; epoch : epoch_t);
var e : stat_entry_t;
begin
  undefine e;
  e.kind := S_OUTCOME;
  e.tag := tag;
  e.applied := applied;
  e.epoch := epoch;
  push_stat(e);
end;

procedure send_untrained(m : mask_t);
var e : stat_entry_t;
begin
  undefine e;
  e.kind := S_UNTRAINED;
  e.mask := m;
  push_stat(e);
end;

procedure send_sync();
var e : stat_entry_t;
begin
  undefine e;
  e.kind := S_SYNC;
  e.bank := dsp_bank;
  e.mask := dsp_untrained;
  e.epoch := dsp_epoch;
  e.aged := false;
  write_fifo(e);
end;

procedure clear_closed();
begin
  closed_state := CL_EMPTY;
  undefine closed_tag;
  undefine closed_bad;
  undefine closed_cancel;
  undefine closed_epoch;
  undefine closed_mask;
end;

procedure clear_front();
begin
  front_busy := false;
  undefine front_tag;
  undefine front_mask;
  undefine front_todo;
  undefine front_lane;
  undefine front_word;
  undefine front_value;
end;

procedure clear_hold();
begin
  hold_valid := false;
  undefine hold_tag;
  undefine hold_good;
  undefine hold_cancel;
end;

procedure clear_back();
begin
  back_state := B_FREE;
  undefine back_tag;
  undefine back_epoch;
  pending_mask := empty_mask();
end;

procedure drop_port();
begin
  port_state := PORT_DOWN;
  undefine port_mask;
end;

-- Frame F has been resolved and the last stage has yet to take it.
function lanes_taking(): boolean;
begin
  return stage_next[STAGES - 1] < LANES;
end;

-- Each stage takes the slots of F in order, behind the stage before it.
function stage_may_take(s : stage_t): boolean;
begin
  if stage_next[s] = LANES | port_state = PORT_RESOLVED then return false; endif;
  if s = 0 then return true; endif;
  return stage_next[s - 1] > stage_next[s];
end;

-- The lanes take F with the resolve, or later slot by slot behind the port.
procedure present_apply(m : mask_t);
begin
  if SPLIT = 0 then
    for s : stage_t do
      for l : lane_t do
        if m[l] then stage_bank[s][l] := 1 - stage_bank[s][l]; endif;
      endfor;
    endfor;
  else
    port_mask := m;
    if PLANT = 10 then port_state := PORT_RESOLVED; else port_state := PORT_UP; endif;
    for s : stage_t do stage_next[s] := 0; endfor;
  endif;
end;

-- Subsets by tag: both lanes, lane 0, lane 1, both lanes.
function subset_of(tag : tag_t; l : lane_t): boolean;
begin
  return tag = 0 | tag = 3 | tag = l + 1;
end;

-- Lanes flipped since the previous window end are left out.
procedure start_front(tag : tag_t; good : boolean; cancel : mask_t);
var lanes : mask_t;
begin
  for l : lane_t do
    lanes[l] := subset_of(tag, l) & (PLANT = 6 | !cancel[l]);
  endfor;
  if good & !mask_empty(lanes) then
    front_busy := true;
    front_tag := tag;
    front_mask := lanes;
    front_todo := lanes;
    front_word := WORDS;
    undefine front_lane;
    undefine front_value;
  endif;
end;

-- Engine side of a crossing reset.
procedure engine_reset();
begin
  engine_state := E_RESET;
  clear_front();
  clear_hold();
  clear_back();
  window_cancel := empty_mask();
  if PLANT != 1 then
    undefine lane_bank;
    undefine lane_restart;
    undefine last_epoch;
  endif;
end;

-- Distributor side of a crossing reset.
procedure distributor_xing_reset();
begin
  if PLANT != 2 | closed_state != CL_TAKEN then
    clear_closed();
  endif;
  open_good := false;
  dsp_written := empty_mask();
  clear_waiting();
  xing_seen := true;
  if PLANT = 10 & port_state = PORT_RESOLVED then drop_port(); endif;
end;

-- Reference for a lane's loop state: what its active coefficients hold.
function active_value(l : lane_t): value_t;
begin
  if dsp_untrained[l] then return 0; endif;
  return dsp_coef[l][dsp_bank[l]][0];
end;

-- Distributor flips at frame F.
procedure resolve_at_f();
var flipped : mask_t;
begin
  flipped := empty_mask();
  if closed_state = CL_TAKEN & !closed_bad then
    for l : lane_t do
      if closed_mask[l] & !closed_cancel[l] then
        assert dsp_written[l] "flip of a lane without complete shadow";
        for k : word_t do
          assert dsp_coef[l][1 - dsp_bank[l]][k] = loop_state[l][1 - dsp_bank[l]]
            "flipped coefficients differ from shadow loop state";
        endfor;
        undefine dsp_coef[l][dsp_bank[l]];
        dsp_bank[l] := 1 - dsp_bank[l];
        dsp_untrained[l] := false;
        dsp_written[l] := false;
        flipped[l] := true;
      endif;
    endfor;
    dsp_epoch := closed_epoch;
  endif;
  if closed_state = CL_TAKEN then
    send_outcome(closed_tag, !closed_bad, closed_epoch);
  endif;
  clear_closed();
  if !mask_empty(flipped) then present_apply(flipped); endif;
end;

procedure bin_flip(l : lane_t);
var m : mask_t;
begin
  dsp_untrained[l] := true;
  undefine dsp_coef[l][dsp_bank[l]];
  open_cancel[l] := true;
  if closed_state != CL_EMPTY & PLANT != 5 then
    closed_cancel[l] := true;
  endif;
  m := empty_mask();
  m[l] := true;
  send_untrained(m);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power up"
begin
  flips := 0;
  resets := 0;
  aligns := 0;
  clear_fifos();
  assert STALL = 1 | PLANT != 8 "the former writer needs STALL = 1";

  for l : lane_t do
    dsp_bank[l] := 0;
    for b : bank_t do
      undefine dsp_coef[l][b];
      undefine loop_state[l][b];
    endfor;
  endfor;
  dsp_untrained := empty_mask();
  for l : lane_t do dsp_untrained[l] := true; endfor;
  dsp_written := empty_mask();
  dsp_epoch := 0;
  dsp_tag := 0;
  open_good := false;
  open_cancel := empty_mask();
  clear_closed();

  port_state := PORT_DOWN;
  undefine port_mask;
  for s : stage_t do
    stage_bank[s] := dsp_bank;
    stage_next[s] := LANES;
  endfor;

  xing_reset := true;
  xing_seen := true;
  engine_state := E_RESET;
  lane_bank := dsp_bank;
  lane_restart := dsp_untrained;
  last_epoch := 0;
  window_cancel := empty_mask();
  clear_front();
  clear_hold();
  clear_back();
end;

-- ----------------------------------------------------------------------------
-- dsp timeline
-- ----------------------------------------------------------------------------

rule "window end"
  closed_state = CL_EMPTY & !coef_aged() & !stat_aged() & stat_room(1)
  & (STALL = 0 | !tag_in_use(dsp_tag)) & !lanes_taking()
==>
var e : stat_entry_t;
begin
  age_entries();
  closed_state := CL_WAIT_APPLY;
  closed_tag := dsp_tag;
  closed_bad := !open_good;
  closed_cancel := open_cancel;
  undefine closed_epoch;
  undefine closed_mask;

  undefine e;
  e.kind := S_WINDOW_END;
  e.tag := dsp_tag;
  e.good := open_good;
  push_stat(e);

  dsp_tag := (dsp_tag + 1) % MODULUS;
  open_good := !xing_reset;
  open_cancel := empty_mask();
end;

rule "frame F"
  closed_state != CL_EMPTY & !coef_aged() & !stat_aged() & stat_room(1)
==>
begin
  age_entries();
  resolve_at_f();
end;

-- A bin flip at the boundary of F itself, where the flip is outside [S, F).
ruleset l : lane_t do
  rule "frame F with bin flip"
    closed_state = CL_TAKEN & !coef_aged() & !stat_aged()
    & stat_room(2) & flips < FLIPS
  ==>
  var m : mask_t;
  begin
    flips := flips + 1;
    age_entries();
    if PLANT = 3 then
      m := empty_mask();
      m[l] := true;
      send_untrained(m);
      dsp_untrained[l] := true;
      open_cancel[l] := true;
      resolve_at_f();
      dsp_untrained[l] := true;
    else
      resolve_at_f();
      bin_flip(l);
    endif;
  end;
endruleset;

-- Lane stages
-- The crossbar reads slot 0 of F twelve cycles after the boundary and the
-- equalizer follows it, so both take F well before the next window end.
-- Each stage reads the apply port at its own slot. The RTL resampler and
-- equalizer follow the crossbar's apply tag instead, which is one of the
-- orders taken here.
ruleset s : stage_t do
  rule "lane stage takes slot of F"
    SPLIT = 1 & stage_may_take(s)
  ==>
  var l : lane_t;
  begin
    l := stage_next[s];
    if port_state = PORT_UP then
      if port_mask[l] then stage_bank[s][l] := 1 - stage_bank[s][l]; endif;
    endif;
    stage_next[s] := stage_next[s] + 1;
    if s = STAGES - 1 & stage_next[s] = LANES & port_state != PORT_DOWN then
      drop_port();
    endif;
  end;
endruleset;

-- The former distributor took the resolved masks into its port register a
-- cycle after the resolve, and a crossing reset in that cycle lost them.
rule "distributor holds resolved apply"
  port_state = PORT_RESOLVED
==>
begin
  port_state := PORT_UP;
end;

rule "bad frame"
  open_good | (closed_state != CL_EMPTY & !closed_bad)
==>
begin
  open_good := false;
  if closed_state != CL_EMPTY then closed_bad := true; endif;
end;

ruleset l : lane_t do
  rule "bin flip"
    stat_room(1) & flips < FLIPS & stage_next[0] = LANES
  ==>
  begin
    flips := flips + 1;
    bin_flip(l);
  end;
endruleset;

rule "global alignment"
  stat_room(1) & !xing_reset & aligns < ALIGNS
==>
begin
  aligns := aligns + 1;
  if closed_state = CL_TAKEN & PLANT != 11 then
    send_outcome(closed_tag, false, closed_epoch);
  endif;
  clear_closed();
  open_good := false;
  if PLANT = 9 & port_state != PORT_DOWN then drop_port(); endif;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "comb reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_fifos();
  engine_reset();
  xing_reset := true;
  xing_seen := false;
end;

rule "dsp reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_fifos();
  engine_reset();
  xing_reset := true;
  xing_seen := true;
  for l : lane_t do
    dsp_bank[l] := 0;
    dsp_untrained[l] := true;
  endfor;
  dsp_written := empty_mask();
  dsp_epoch := 0;
  dsp_tag := 0;
  open_good := false;
  open_cancel := empty_mask();
  clear_closed();
  drop_port();
  for s : stage_t do
    stage_bank[s] := dsp_bank;
    stage_next[s] := LANES;
  endfor;
end;

rule "distributor sees crossing reset"
  xing_reset & !xing_seen
==>
begin
  distributor_xing_reset();
end;

rule "crossing reset released"
  xing_reset & xing_seen
==>
begin
  xing_reset := false;
  if PLANT = 1 then
    engine_state := E_RUN;
  else
    engine_state := E_SYNC_WAIT;
    send_sync();
  endif;
end;

-- ----------------------------------------------------------------------------
-- Distributor
-- ----------------------------------------------------------------------------

rule "distributor takes entry"
  coef_count > 0 & !xing_reset & stat_room(1)
==>
var e : coef_entry_t;
begin
  e := coef_fifo[0];
  pop_coef();

  if e.kind = C_WRITE then
    if closed_state = CL_TAKEN then
      assert !closed_mask[e.lane] "write to a lane with an apply taken";
    endif;
    for s : stage_t do
      assert stage_next[s] > e.lane | stage_next[s] = LANES "write to a lane before it has taken F";
    endfor;
    dsp_coef[e.lane][1 - dsp_bank[e.lane]][e.word] := e.value;
    if e.word = WORDS - 1 then dsp_written[e.lane] := true; endif;
  else
    if closed_state = CL_WAIT_APPLY & closed_tag = e.tag then
      for l : lane_t do
        if e.mask[l] then
          assert dsp_written[l] "apply names a lane without complete shadow";
        endif;
      endfor;
      closed_state := CL_TAKEN;
      closed_epoch := e.epoch;
      closed_mask := e.mask;
    else
      assert !(closed_state = CL_TAKEN & closed_tag = e.tag) "second apply for one window";
      send_outcome(e.tag, false, e.epoch);
    endif;
  endif;
end;

-- The writer waits for room in the status FIFO. The backlog gives up its
-- oldest entry, the former writer its entry of the highest priority.
rule "distributor writes status entry"
  STALL = 1 & !xing_reset & stat_count < STAT_DEPTH & waiting_count() > 0
==>
var k : slot_kind_t;
begin
  if PLANT = 8 then
    if slot_full[K_OUTCOME] then
      k := K_OUTCOME;
    elsif slot_full[K_UNTRAINED] then
      k := K_UNTRAINED;
    else
      k := K_WINDOW_END;
    endif;
    write_fifo(slot[k]);
    slot_full[k] := false;
    undefine slot[k];
  else
    write_fifo(backlog[0]);
    for i : back_index_t do
      if i + 1 < backlog_count then backlog[i] := backlog[i + 1]; endif;
    endfor;
    backlog_count := backlog_count - 1;
    undefine backlog[backlog_count];
  endif;
end;

-- ----------------------------------------------------------------------------
-- Engine status handling
-- ----------------------------------------------------------------------------

rule "engine takes status entry"
  stat_count > 0 & engine_state != E_RESET
==>
var e : stat_entry_t;
begin
  e := stat_fifo[0];
  pop_stat();

  if engine_state = E_SYNC_WAIT then
    assert e.kind = S_SYNC "unexpected entry while waiting for sync";
    lane_bank := e.bank;
    lane_restart := e.mask;
    last_epoch := e.epoch;
    engine_state := E_RUN;

  elsif e.kind = S_SYNC then
    error "sync while running";

  elsif e.kind = S_WINDOW_END then
    if !front_busy & !hold_valid then
      start_front(e.tag, e.good, window_cancel);
    elsif !front_busy then
      start_front(hold_tag, hold_good, hold_cancel);
      hold_tag := e.tag;
      hold_good := e.good;
      hold_cancel := window_cancel;
    elsif !hold_valid then
      hold_valid := true;
      hold_tag := e.tag;
      hold_good := e.good;
      hold_cancel := window_cancel;
    else
      clear_front();
      hold_tag := e.tag;
      hold_good := e.good;
      hold_cancel := window_cancel;
    endif;
    window_cancel := empty_mask();

  elsif e.kind = S_OUTCOME then
    assert back_state = B_WAIT "outcome with no apply outstanding";
    assert e.tag = back_tag & e.epoch = back_epoch "outcome for another apply";
    if e.applied then
      for l : lane_t do
        if pending_mask[l] then
          undefine loop_state[l][lane_bank[l]];
          lane_bank[l] := 1 - lane_bank[l];
          lane_restart[l] := false;
        endif;
      endfor;
      last_epoch := e.epoch;
    endif;
    clear_back();

  else
    for l : lane_t do
      if e.mask[l] then
        lane_restart[l] := true;
        window_cancel[l] := true;
        if hold_valid & PLANT != 7 then hold_cancel[l] := true; endif;
        if PLANT != 4 then pending_mask[l] := false; endif;
        if front_busy then
          front_mask[l] := false;
          front_todo[l] := false;
        endif;
      endif;
    endfor;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Engine front and back stages
-- ----------------------------------------------------------------------------

rule "front takes held window"
  engine_state = E_RUN & !front_busy & hold_valid
==>
begin
  start_front(hold_tag, hold_good, hold_cancel);
  clear_hold();
end;

ruleset l : lane_t do
  rule "front reads lane"
    engine_state = E_RUN & front_busy & front_word = WORDS
    & front_todo[l] & !pending_mask[l]
  ==>
  var old : value_t;
  begin
    if lane_restart[l] then old := 0; else old := loop_state[l][lane_bank[l]]; endif;
    if !(dsp_untrained[l] & !lane_restart[l]) then
      assert old = active_value(l) "loop state read is not the committed one";
    endif;
    front_lane := l;
    front_value := (old + 1) % VALUES;
    front_todo[l] := false;
    loop_state[l][1 - lane_bank[l]] := front_value;
    front_word := 0;
  end;
endruleset;

rule "front pushes write"
  engine_state = E_RUN & front_busy & front_word < WORDS & coef_count < COEF_DEPTH
==>
var e : coef_entry_t;
begin
  undefine e;
  e.kind := C_WRITE;
  e.lane := front_lane;
  e.word := front_word;
  e.value := front_value;
  push_coef(e);
  front_word := front_word + 1;
end;

rule "back pushes apply"
  engine_state = E_RUN & front_busy & front_word = WORDS & mask_empty(front_todo)
  & back_state = B_FREE & coef_count < COEF_DEPTH
==>
var e : coef_entry_t;
begin
  if mask_empty(front_mask) then
    clear_front();
  else
    back_state := B_WAIT;
    back_tag := front_tag;
    back_epoch := (last_epoch + 1) % MODULUS;
    pending_mask := front_mask;

    undefine e;
    e.kind := C_APPLY;
    e.tag := back_tag;
    e.epoch := back_epoch;
    e.mask := pending_mask;
    push_coef(e);
    clear_front();
  endif;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Engine view of the lanes once every status entry in flight is taken.
procedure drain_entry(e : stat_entry_t; var bank : banks_t; var restart : mask_t;
                      var pending : mask_t; var epoch : epoch_t);
begin
  if e.kind = S_SYNC then
    bank := e.bank;
    restart := e.mask;
    epoch := e.epoch;
  elsif e.kind = S_UNTRAINED then
    for l : lane_t do
      if e.mask[l] then
        restart[l] := true;
        pending[l] := false;
      endif;
    endfor;
  elsif e.kind = S_OUTCOME then
    if e.applied then
      for l : lane_t do
        if pending[l] then
          bank[l] := 1 - bank[l];
          restart[l] := false;
        endif;
      endfor;
      epoch := e.epoch;
    endif;
    pending := empty_mask();
  endif;
end;

procedure drain_all(var bank : banks_t; var restart : mask_t; var epoch : epoch_t);
var pending : mask_t;
begin
  bank := lane_bank;
  restart := lane_restart;
  pending := pending_mask;
  epoch := last_epoch;
  for i : stat_index_t do
    if i < stat_count then drain_entry(stat_fifo[i], bank, restart, pending, epoch); endif;
  endfor;
  for i : back_index_t do
    if i < backlog_count then drain_entry(backlog[i], bank, restart, pending, epoch); endif;
  endfor;
  for k : slot_kind_t do
    if slot_full[k] then drain_entry(slot[k], bank, restart, pending, epoch); endif;
  endfor;
end;

function drained_matches(): boolean;
var bank : banks_t;
var restart : mask_t;
var epoch : epoch_t;
begin
  drain_all(bank, restart, epoch);
  return bank = dsp_bank & restart = dsp_untrained & epoch = dsp_epoch;
end;

-- Every stage runs each lane on the distributor's bank, and the engine's
-- committed loop state is that bank.
function lane_banks_match(): boolean;
var bank : banks_t;
var restart : mask_t;
var epoch : epoch_t;
begin
  for s : stage_t do
    if stage_bank[s] != dsp_bank then return false; endif;
  endfor;
  if engine_state = E_RUN & !xing_reset then
    drain_all(bank, restart, epoch);
    return bank = stage_bank[0];
  endif;
  return true;
end;

invariant "ownership"
  (engine_state = E_RUN & !xing_reset) -> drained_matches();

invariant "lane banks once every stage has taken F"
  !lanes_taking() -> lane_banks_match();

invariant "one apply outstanding"
  closed_state = CL_TAKEN -> back_state = B_WAIT | engine_state != E_RUN | xing_reset;

liveness "returns to idle"
  engine_state = E_RUN & !xing_reset & coef_count = 0 & stat_count = 0 & waiting_count() = 0
  & !front_busy & !hold_valid & back_state = B_FREE & closed_state = CL_EMPTY
  & !lanes_taking();
