-- ============================================================================
-- update_messages.m   coefficient update messages, engine and distributor
-- ============================================================================

-- PLANT selects one known fault, 0 for the protocol as specified.
const
  PLANT       : 0;
  LANES       : 2;
  WORDS       : 2;
  COEF_DEPTH  : 2;
  STAT_DEPTH  : 3;
  MODULUS     : 4;
  VALUES      : 2;
  FLIPS       : 1;
  RESETS      : 1;
  ALIGNS      : 1;
  HALF        : 0;
  PIPE        : 2;
  SLIPS       : 0;

type
  lane_t   : 0..LANES-1;
  word_t   : 0..WORDS-1;
  bank_t   : 0..1;
  value_t  : 0..VALUES-1;
  epoch_t  : 0..MODULUS-1;
  tag_t    : 0..MODULUS-1;
  mask_t   : array [lane_t] of boolean;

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

  -- Events on their way from the dsp cycle to the half-rate step
  step_kind_t : enum { P_WINDOW_END, P_FRAME_F, P_BAD, P_FLIP, P_ALIGN, P_ENTRY, P_XRESET };
  step_event_t : record
    kind  : step_kind_t;
    held  : boolean;
    lane  : lane_t;
    entry : coef_entry_t;
  end;
  pipe_index_t : 0..PIPE-1;

  closed_state_t : enum { CL_EMPTY, CL_WAIT_APPLY, CL_TAKEN };
  engine_state_t : enum { E_RESET, E_SYNC_WAIT, E_RUN };
  back_state_t   : enum { B_FREE, B_WAIT };

var
  flips       : 0..FLIPS;
  resets      : 0..RESETS;
  aligns      : 0..ALIGNS;
  slips       : 0..SLIPS;

  -- crossings
  coef_fifo   : array [coef_index_t] of coef_entry_t;
  coef_count  : 0..COEF_DEPTH;
  stat_fifo   : array [stat_index_t] of stat_entry_t;
  stat_count  : 0..STAT_DEPTH;
  xing_reset  : boolean;
  xing_seen   : boolean;

  -- half-rate step pipeline, in dsp-cycle order
  pipe        : array [pipe_index_t] of step_event_t;
  pipe_count  : 0..PIPE;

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
end;

procedure clear_fifos();
begin
  undefine coef_fifo;
  coef_count := 0;
  undefine stat_fifo;
  stat_count := 0;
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

-- Entries pushed into a crossing in reset are lost.
procedure push_stat(e : stat_entry_t);
begin
  if !xing_reset then
    assert stat_count < STAT_DEPTH "status FIFO overflow";
    stat_fifo[stat_count] := e;
    stat_fifo[stat_count].aged := false;
    stat_count := stat_count + 1;
  endif;
end;

procedure pop_stat();
begin
  for i : stat_index_t do
    if i + 1 < stat_count then stat_fifo[i] := stat_fifo[i + 1]; endif;
  endfor;
  stat_count := stat_count - 1;
  undefine stat_fifo[stat_count];
end;

-- The pipeline never waits, so an event is pushed only where it has room.
procedure push_step(kind : step_kind_t; l : lane_t; e : coef_entry_t);
begin
  assert pipe_count < PIPE "step pipeline overflow";
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].held := xing_reset;
  if kind != P_WINDOW_END then undefine pipe[pipe_count].held; endif;
  pipe[pipe_count].lane := l;
  pipe[pipe_count].entry := e;
  if kind != P_FLIP then undefine pipe[pipe_count].lane; endif;
  if kind != P_ENTRY then undefine pipe[pipe_count].entry; endif;
  pipe_count := pipe_count + 1;
end;

procedure pop_step();
begin
  for i : pipe_index_t do
    if i + 1 < pipe_count then pipe[i] := pipe[i + 1]; endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure flush_steps();
begin
  undefine pipe;
  pipe_count := 0;
end;

function pipe_holds(kind : step_kind_t): boolean;
begin
  for i : pipe_index_t do
    if i < pipe_count then
      if pipe[i].kind = kind then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Frame boundaries are 32 dsp cycles apart and bin flips fall half a frame
-- from them, while the pipeline holds 6 cycles, so none of these meet in it.
-- Alignments and crossing resets change the records that the boundary
-- rules read, so a boundary waits until they have been stepped.
function boundary_free(): boolean;
begin
  return pipe_count < PIPE & !pipe_holds(P_WINDOW_END) & !pipe_holds(P_FRAME_F)
         & !pipe_holds(P_FLIP) & !pipe_holds(P_ALIGN) & !pipe_holds(P_XRESET);
end;

function flip_free(): boolean;
begin
  return pipe_count < PIPE
         & (PLANT = 9 | (!pipe_holds(P_WINDOW_END) & !pipe_holds(P_FRAME_F)));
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
  push_stat(e);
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
  xing_seen := true;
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
end;

-- ----------------------------------------------------------------------------
-- Distributor steps
-- ----------------------------------------------------------------------------

-- held: the crossing was in reset in the dsp cycle of the window end.
procedure window_end_step(held : boolean);
var e : stat_entry_t;
begin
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
  open_good := !held;
  open_cancel := empty_mask();
end;

procedure bad_frame_step();
begin
  open_good := false;
  if closed_state != CL_EMPTY then closed_bad := true; endif;
end;

-- The lane state and the crossbar take a flip in its own cycle.
procedure flip_now(l : lane_t);
begin
  dsp_untrained[l] := true;
  undefine dsp_coef[l][dsp_bank[l]];
end;

-- The records and the UNTRAINED entry take it at its step.
procedure flip_step(l : lane_t);
var m : mask_t;
begin
  open_cancel[l] := true;
  if closed_state != CL_EMPTY & PLANT != 5 then
    closed_cancel[l] := true;
  endif;
  m := empty_mask();
  m[l] := true;
  send_untrained(m);
end;

procedure alignment_step();
begin
  if closed_state = CL_TAKEN then
    send_outcome(closed_tag, false, closed_epoch);
  endif;
  clear_closed();
  open_good := false;
end;

procedure entry_step(e : coef_entry_t);
begin
  if e.kind = C_WRITE then
    if closed_state = CL_TAKEN then
      assert !closed_mask[e.lane] "write to a lane with an apply taken";
    endif;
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

-- Engine, FIFOs and the status writer take a comb reset at once.
procedure comb_reset_now();
begin
  clear_fifos();
  engine_reset();
  xing_reset := true;
  xing_seen := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power up"
begin
  flips := 0;
  resets := 0;
  aligns := 0;
  slips := 0;
  clear_fifos();
  flush_steps();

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

-- With HALF = 1 an event changes the records only at its half-rate step.
-- What happens in its own dsp cycle (FIFO ages, pops, lane state, resets of
-- the engine side) is done here.
rule "window end"
  closed_state = CL_EMPTY & !coef_aged() & !stat_aged() & stat_count < STAT_DEPTH
  & (HALF = 0 | boundary_free())
==>
var none : coef_entry_t;
begin
  age_entries();
  if HALF = 0 then
    window_end_step(xing_reset);
  else
    undefine none;
    push_step(P_WINDOW_END, 0, none);
  endif;
end;

rule "frame F"
  closed_state != CL_EMPTY & !coef_aged() & !stat_aged() & stat_count < STAT_DEPTH
  & (HALF = 0 | boundary_free())
==>
var none : coef_entry_t;
begin
  age_entries();
  if HALF = 0 then
    resolve_at_f();
  else
    undefine none;
    push_step(P_FRAME_F, 0, none);
  endif;
end;

-- A bin flip at the boundary of F itself, where the flip is outside [S, F).
-- With HALF = 1 the same order is "frame F" stepped, then "bin flip".
ruleset l : lane_t do
  rule "frame F with bin flip"
    HALF = 0 & closed_state = CL_TAKEN & !coef_aged() & !stat_aged()
    & stat_count + 2 <= STAT_DEPTH & flips < FLIPS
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
      flip_now(l);
      flip_step(l);
    endif;
  end;
endruleset;

rule "bad frame"
  (open_good | (closed_state != CL_EMPTY & !closed_bad))
  & (HALF = 0 | pipe_count < PIPE)
==>
var none : coef_entry_t;
begin
  if HALF = 0 then
    bad_frame_step();
  else
    undefine none;
    push_step(P_BAD, 0, none);
  endif;
end;

ruleset l : lane_t do
  rule "bin flip"
    stat_count < STAT_DEPTH & flips < FLIPS & (HALF = 0 | flip_free())
  ==>
  var none : coef_entry_t;
  begin
    flips := flips + 1;
    flip_now(l);
    if HALF = 0 then
      flip_step(l);
    else
      undefine none;
      push_step(P_FLIP, l, none);
    endif;
  end;
endruleset;

rule "global alignment"
  stat_count < STAT_DEPTH & !xing_reset & aligns < ALIGNS
  & (HALF = 0 | pipe_count < PIPE)
==>
var none : coef_entry_t;
begin
  aligns := aligns + 1;
  if HALF = 0 then
    alignment_step();
  else
    undefine none;
    push_step(P_ALIGN, 0, none);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "comb reset"
  resets < RESETS & (HALF = 0 | pipe_count < PIPE)
==>
var none : coef_entry_t;
begin
  resets := resets + 1;
  comb_reset_now();
  if HALF = 1 then
    undefine none;
    push_step(P_XRESET, 0, none);
  endif;
end;

rule "dsp reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_fifos();
  flush_steps();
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
end;

-- A phase error of the half-rate clock resets the half-rate side and the
-- pipeline at once, and requests a comb reset so that both ends of the
-- crossing start again. Events in the pipeline are lost.
rule "half-rate phase error"
  HALF = 1 & slips < SLIPS
==>
begin
  slips := slips + 1;
  flush_steps();
  if PLANT = 10 then
    xing_reset := true;
  else
    comb_reset_now();
  endif;
  distributor_xing_reset();
end;

rule "distributor sees crossing reset"
  HALF = 0 & xing_reset & !xing_seen
==>
begin
  distributor_xing_reset();
end;

-- With HALF = 1 the status writer leaves the crossing reset only after the
-- step of the reset has left the pipeline.
rule "crossing reset released"
  xing_reset & (xing_seen | (HALF = 1 & PLANT = 8))
==>
begin
  xing_reset := false;
  if PLANT = 1 then
    engine_state := E_RUN;
  else
    -- An engine that no reset reached keeps running (PLANT = 10).
    if engine_state = E_RESET | PLANT != 10 then
      engine_state := E_SYNC_WAIT;
    endif;
    send_sync();
  endif;
end;

-- ----------------------------------------------------------------------------
-- Distributor
-- ----------------------------------------------------------------------------

rule "distributor takes entry"
  coef_count > 0 & !xing_reset & stat_count < STAT_DEPTH
  & (HALF = 0 | pipe_count < PIPE)
==>
var e : coef_entry_t;
begin
  e := coef_fifo[0];
  pop_coef();
  if HALF = 0 then
    entry_step(e);
  else
    push_step(P_ENTRY, 0, e);
  endif;
end;

-- Two dsp cycles are stepped per half-rate edge, in order, so stepping one
-- event at a time gives the same sequence.
rule "half-rate step"
  HALF = 1 & pipe_count > 0 & stat_count < STAT_DEPTH
==>
var ev : step_event_t;
begin
  ev := pipe[0];
  pop_step();
  switch ev.kind
  case P_WINDOW_END: window_end_step(ev.held);
  case P_FRAME_F:    resolve_at_f();
  case P_BAD:        bad_frame_step();
  case P_FLIP:       flip_step(ev.lane);
  case P_ALIGN:      alignment_step();
  case P_ENTRY:      entry_step(ev.entry);
  case P_XRESET:     distributor_xing_reset();
  endswitch;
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
function drained_matches(): boolean;
var bank : array [lane_t] of bank_t;
var restart : mask_t;
var pending : mask_t;
var epoch : epoch_t;
begin
  bank := lane_bank;
  restart := lane_restart;
  pending := pending_mask;
  epoch := last_epoch;
  for i : stat_index_t do
    if i < stat_count then
      if stat_fifo[i].kind = S_SYNC then
        bank := stat_fifo[i].bank;
        restart := stat_fifo[i].mask;
        epoch := stat_fifo[i].epoch;
      elsif stat_fifo[i].kind = S_UNTRAINED then
        for l : lane_t do
          if stat_fifo[i].mask[l] then
            restart[l] := true;
            pending[l] := false;
          endif;
        endfor;
      elsif stat_fifo[i].kind = S_OUTCOME then
        if stat_fifo[i].applied then
          for l : lane_t do
            if pending[l] then
              bank[l] := 1 - bank[l];
              restart[l] := false;
            endif;
          endfor;
          epoch := stat_fifo[i].epoch;
        endif;
        pending := empty_mask();
      endif;
    endif;
  endfor;
  return bank = dsp_bank & restart = dsp_untrained & epoch = dsp_epoch;
end;

invariant "ownership"
  (engine_state = E_RUN & !xing_reset & pipe_count = 0) -> drained_matches();

invariant "one apply outstanding"
  closed_state = CL_TAKEN -> back_state = B_WAIT | engine_state != E_RUN | xing_reset;

liveness "returns to idle"
  engine_state = E_RUN & !xing_reset & coef_count = 0 & stat_count = 0 & pipe_count = 0
  & !front_busy & !hold_valid & back_state = B_FREE & closed_state = CL_EMPTY;
