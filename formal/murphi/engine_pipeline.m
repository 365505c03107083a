-- ============================================================================
-- engine_pipeline.m   update engine front and back stages, cycle by cycle
-- ============================================================================

-- PLANT selects one known fault, 0 for the pipeline as specified.
const
  PLANT       : 0;
  LANES       : 2;
  COEF_DEPTH  : 2;
  STAT_DEPTH  : 3;
  MODULUS     : 4;
  VALUES      : 2;
  FLIPS       : 2;

type
  lane_t   : 0..LANES-1;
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
    value : value_t;
    tag   : tag_t;
    epoch : epoch_t;
    mask  : mask_t;
  end;

  stat_kind_t : enum { S_WINDOW_END, S_OUTCOME, S_UNTRAINED };
  stat_entry_t : record
    kind    : stat_kind_t;
    aged    : boolean;
    tag     : tag_t;
    good    : boolean;
    applied : boolean;
    epoch   : epoch_t;
    mask    : mask_t;
  end;

  coef_index_t : 0..COEF_DEPTH-1;
  stat_index_t : 0..STAT_DEPTH-1;

  closed_state_t : enum { CL_EMPTY, CL_WAIT_APPLY, CL_TAKEN };

  stage_t : record
    valid   : boolean;
    lane    : lane_t;
    bank    : bank_t;
    restart : boolean;
    value   : value_t;
  end;

var
  flips       : 0..FLIPS;

  -- crossings
  coef_fifo   : array [coef_index_t] of coef_entry_t;
  coef_count  : 0..COEF_DEPTH;
  stat_fifo   : array [stat_index_t] of stat_entry_t;
  stat_count  : 0..STAT_DEPTH;

  -- distributor
  dsp_bank        : array [lane_t] of bank_t;
  dsp_untrained   : mask_t;
  dsp_written     : mask_t;
  dsp_coef        : array [lane_t] of array [bank_t] of value_t;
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

  -- engine tables
  lane_bank       : array [lane_t] of bank_t;
  lane_restart    : mask_t;
  loop_state      : array [lane_t] of array [bank_t] of value_t;
  last_epoch      : epoch_t;
  window_cancel   : mask_t;

  -- engine front stage
  front_busy      : boolean;
  front_tag       : tag_t;
  front_mask      : mask_t;
  front_todo      : mask_t;
  stage_rd        : stage_t;
  stage_ex        : stage_t;
  stage_wb        : stage_t;
  hold_valid      : boolean;
  hold_tag        : tag_t;
  hold_good       : boolean;
  hold_cancel     : mask_t;

  -- engine back stage
  back_wait       : boolean;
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

function any_aged(): boolean;
begin
  for i : coef_index_t do
    if i < coef_count then
      if coef_fifo[i].aged then return true; endif;
    endif;
  endfor;
  for i : stat_index_t do
    if i < stat_count then
      if stat_fifo[i].aged then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure age_entries();
begin
  for i : coef_index_t do
    if i < coef_count then coef_fifo[i].aged := true; endif;
  endfor;
  for i : stat_index_t do
    if i < stat_count then stat_fifo[i].aged := true; endif;
  endfor;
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

procedure push_stat(e : stat_entry_t);
begin
  assert stat_count < STAT_DEPTH "status FIFO overflow";
  stat_fifo[stat_count] := e;
  stat_fifo[stat_count].aged := false;
  stat_count := stat_count + 1;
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

procedure clear_closed();
begin
  closed_state := CL_EMPTY;
  undefine closed_tag;
  undefine closed_bad;
  undefine closed_cancel;
  undefine closed_epoch;
  undefine closed_mask;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

function active_value(l : lane_t): value_t;
begin
  if dsp_untrained[l] then return 0; endif;
  return dsp_coef[l][dsp_bank[l]];
end;

-- Subsets by tag: both lanes, lane 0, lane 1, both lanes.
function subset_of(tag : tag_t; l : lane_t): boolean;
begin
  return tag = 0 | tag = 3 | tag = l + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after sync"
begin
  flips := 0;
  undefine coef_fifo;
  coef_count := 0;
  undefine stat_fifo;
  stat_count := 0;

  for l : lane_t do
    dsp_bank[l] := 0;
    undefine dsp_coef[l];
    undefine loop_state[l];
  endfor;
  dsp_untrained := empty_mask();
  for l : lane_t do dsp_untrained[l] := true; endfor;
  dsp_written := empty_mask();
  dsp_epoch := 0;
  dsp_tag := 0;
  open_good := true;
  open_cancel := empty_mask();
  clear_closed();

  lane_bank := dsp_bank;
  lane_restart := dsp_untrained;
  last_epoch := 0;
  window_cancel := empty_mask();

  front_busy := false;
  undefine front_tag;
  undefine front_mask;
  undefine front_todo;
  clear_stage(stage_rd);
  clear_stage(stage_ex);
  clear_stage(stage_wb);
  hold_valid := false;
  undefine hold_tag;
  undefine hold_good;
  undefine hold_cancel;

  back_wait := false;
  undefine back_tag;
  undefine back_epoch;
  pending_mask := empty_mask();
end;

-- ----------------------------------------------------------------------------
-- Distributor, abstract
-- ----------------------------------------------------------------------------

rule "window end"
  closed_state = CL_EMPTY & !any_aged() & stat_count < STAT_DEPTH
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
  open_good := true;
  open_cancel := empty_mask();
end;

rule "frame F"
  closed_state != CL_EMPTY & !any_aged() & stat_count < STAT_DEPTH
==>
begin
  age_entries();
  if closed_state = CL_TAKEN & !closed_bad then
    for l : lane_t do
      if closed_mask[l] & !closed_cancel[l] then
        assert dsp_written[l] "flip of a lane without complete shadow";
        assert dsp_coef[l][1 - dsp_bank[l]] = loop_state[l][1 - dsp_bank[l]]
          "flipped coefficients differ from shadow loop state";
        undefine dsp_coef[l][dsp_bank[l]];
        dsp_bank[l] := 1 - dsp_bank[l];
        dsp_untrained[l] := false;
        dsp_written[l] := false;
      endif;
    endfor;
    dsp_epoch := closed_epoch;
  endif;
  if closed_state = CL_TAKEN then
    send_outcome(closed_tag, !closed_bad, closed_epoch);
  endif;
  clear_closed();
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
    stat_count < STAT_DEPTH & flips < FLIPS
  ==>
  var e : stat_entry_t;
  begin
    flips := flips + 1;
    dsp_untrained[l] := true;
    undefine dsp_coef[l][dsp_bank[l]];
    open_cancel[l] := true;
    if closed_state != CL_EMPTY then closed_cancel[l] := true; endif;

    undefine e;
    e.kind := S_UNTRAINED;
    e.mask := empty_mask();
    e.mask[l] := true;
    push_stat(e);
  end;
endruleset;

rule "distributor takes entry"
  coef_count > 0 & stat_count < STAT_DEPTH
==>
var e : coef_entry_t;
begin
  e := coef_fifo[0];
  pop_coef();

  if e.kind = C_WRITE then
    if closed_state = CL_TAKEN then
      assert !closed_mask[e.lane] "write to a lane with an apply taken";
    endif;
    dsp_coef[e.lane][1 - dsp_bank[e.lane]] := e.value;
    dsp_written[e.lane] := true;
  elsif closed_state = CL_WAIT_APPLY & closed_tag = e.tag then
    for l : lane_t do
      if e.mask[l] then
        assert dsp_written[l] "apply names a lane without complete shadow";
      endif;
    endfor;
    closed_state := CL_TAKEN;
    closed_epoch := e.epoch;
    closed_mask := e.mask;
  else
    send_outcome(e.tag, false, e.epoch);
  endif;
end;

procedure start_window(tag : tag_t; good : boolean; cancel : mask_t;
                       var lanes : mask_t; var todo : mask_t);
begin
  for l : lane_t do
    lanes[l] := subset_of(tag, l) & !cancel[l];
  endfor;
  if good & !mask_empty(lanes) then
    front_busy := true;
    front_tag := tag;
    todo := lanes;
  else
    undefine lanes;
    undefine todo;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Engine clock
-- ----------------------------------------------------------------------------

-- Every register below takes its next value from the values at the start of
-- the cycle, so a table write is seen by reads from the next cycle on.
rule "comb clock"
  true
==>
var e              : stat_entry_t;
var take           : boolean;
var stall          : boolean;
var next_rd        : stage_t;
var next_ex        : stage_t;
var next_wb        : stage_t;
var next_bank      : array [lane_t] of bank_t;
var next_restart   : mask_t;
var next_pending   : mask_t;
var next_front     : mask_t;
var next_todo      : mask_t;
var next_hold      : mask_t;
var next_cancel    : mask_t;
var read_lane      : lane_t;
var read_ok        : boolean;
var old            : value_t;
var entry          : coef_entry_t;
var handover       : boolean;
var front_free     : boolean;
var untrained      : mask_t;
var keep_new       : boolean;
begin
  next_bank := lane_bank;
  next_restart := lane_restart;
  next_pending := pending_mask;
  next_front := front_mask;
  next_todo := front_todo;
  next_hold := hold_cancel;
  next_cancel := window_cancel;
  untrained := empty_mask();

  take := stat_count > 0;
  if take then
    e := stat_fifo[0];
    pop_stat();
  else
    undefine e;
  endif;

  -- write-back stage
  stall := stage_wb.valid & coef_count = COEF_DEPTH;
  if stage_wb.valid & !stall then
    loop_state[stage_wb.lane][1 - stage_wb.bank] := stage_wb.value;
    undefine entry;
    entry.kind := C_WRITE;
    entry.lane := stage_wb.lane;
    entry.value := stage_wb.value;
    push_coef(entry);
  endif;

  -- execute and read stages
  if stall then
    next_wb := stage_wb;
    next_ex := stage_ex;
    next_rd := stage_rd;
  else
    next_wb := stage_ex;
    if stage_rd.valid then
      if stage_rd.restart then
        old := 0;
      else
        old := loop_state[stage_rd.lane][stage_rd.bank];
      endif;
      if front_mask[stage_rd.lane]
         & !(dsp_untrained[stage_rd.lane] & !lane_restart[stage_rd.lane]) then
        assert old = active_value(stage_rd.lane) "loop state read is not the committed one";
      endif;
      next_ex := stage_rd;
      next_ex.value := (old + 1) % VALUES;
    else
      clear_stage(next_ex);
    endif;

    clear_stage(next_rd);
    read_ok := false;
    if front_busy then
      for l : lane_t do
        if !read_ok & front_todo[l] & (PLANT = 3 | !pending_mask[l]) then
          read_ok := true;
          read_lane := l;
        endif;
      endfor;
    endif;
    if read_ok then
      next_rd.valid := true;
      next_rd.lane := read_lane;
      next_rd.bank := lane_bank[read_lane];
      next_rd.restart := lane_restart[read_lane];
      next_todo[read_lane] := false;
    endif;
  endif;

  -- back stage takes the finished window
  handover := false;
  front_free := !front_busy;
  if front_busy & mask_empty(front_todo) & !stage_rd.valid
     & (PLANT = 1 | (!stage_ex.valid & !stage_wb.valid))
     & !back_wait & coef_count < COEF_DEPTH then
    front_free := true;
    handover := !mask_empty(front_mask);
  endif;
  if handover then
    back_wait := true;
    back_tag := front_tag;
    back_epoch := (last_epoch + 1) % MODULUS;
    next_pending := front_mask;
    undefine entry;
    entry.kind := C_APPLY;
    entry.tag := front_tag;
    entry.epoch := back_epoch;
    entry.mask := front_mask;
    push_coef(entry);
  endif;

  -- status entry
  if take then
    if e.kind = S_OUTCOME then
      assert back_wait & !handover "outcome with no apply outstanding";
      assert e.tag = back_tag & e.epoch = back_epoch "outcome for another apply";
      if e.applied then
        for l : lane_t do
          if pending_mask[l] then
            undefine loop_state[l][lane_bank[l]];
            next_bank[l] := 1 - lane_bank[l];
            next_restart[l] := false;
          endif;
        endfor;
        last_epoch := e.epoch;
      endif;
      back_wait := false;
      undefine back_tag;
      undefine back_epoch;
      next_pending := empty_mask();
    elsif e.kind = S_UNTRAINED then
      untrained := e.mask;
    endif;
  endif;

  -- untrained lanes leave every window the engine holds
  for l : lane_t do
    if untrained[l] then
      next_restart[l] := true;
      next_cancel[l] := true;
      if PLANT != 2 then next_pending[l] := false; endif;
      next_front[l] := false;
      next_todo[l] := false;
      if hold_valid then next_hold[l] := true; endif;
    endif;
  endfor;

  -- window start or hold
  if front_free & front_busy then
    front_busy := false;
    undefine front_tag;
    undefine next_front;
    undefine next_todo;
  endif;
  if take & e.kind = S_WINDOW_END then
    keep_new := front_busy | hold_valid;
    if front_busy & hold_valid then
      -- both windows are past their frame F
      front_busy := false;
      undefine front_tag;
      undefine next_front;
      undefine next_todo;
      clear_stage(next_rd);
      clear_stage(next_ex);
      clear_stage(next_wb);
    elsif !front_busy & hold_valid then
      start_window(hold_tag, hold_good, next_hold, next_front, next_todo);
    elsif !front_busy then
      start_window(e.tag, e.good, next_cancel, next_front, next_todo);
    endif;
    if keep_new then
      hold_valid := true;
      hold_tag := e.tag;
      hold_good := e.good;
      next_hold := next_cancel;
    endif;
    next_cancel := empty_mask();
  elsif !front_busy & hold_valid then
    start_window(hold_tag, hold_good, next_hold, next_front, next_todo);
    hold_valid := false;
    undefine hold_tag;
    undefine hold_good;
    undefine next_hold;
  endif;

  stage_rd := next_rd;
  stage_ex := next_ex;
  stage_wb := next_wb;
  lane_bank := next_bank;
  lane_restart := next_restart;
  pending_mask := next_pending;
  front_mask := next_front;
  front_todo := next_todo;
  hold_cancel := next_hold;
  window_cancel := next_cancel;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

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
      if stat_fifo[i].kind = S_UNTRAINED then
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
  drained_matches();

invariant "one apply outstanding"
  closed_state = CL_TAKEN -> back_wait;

liveness "returns to idle"
  coef_count = 0 & stat_count = 0 & !front_busy & !hold_valid & !back_wait
  & closed_state = CL_EMPTY & !stage_rd.valid & !stage_ex.valid & !stage_wb.valid;
