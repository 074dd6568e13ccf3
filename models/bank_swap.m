-- bank swap against the lane pipeline, one rule firing per core cycle

const
  PARSER_SLOTS: 2;
  BUSY_LAG: 1;          -- cycles from a stage's contents to the loader's view of bank_busy
  GATHER_COUNTED: true; -- the gatherer's registered token is part of bank_busy

type
  bank_t: 0..1;
  slot_t: 0..PARSER_SLOTS - 1;
  finish_t: 0..PARSER_SLOTS;
  frame_t: record
    valid: boolean;
    bank: bank_t;
  end;
  lag_t: 0..BUSY_LAG;
  settle_t: 0..BUSY_LAG + 1;

var
  active: bank_t;
  swap_busy: boolean;
  old_bank: bank_t;
  settle: settle_t;
  gather: frame_t;
  parser: array [slot_t] of frame_t;
  extract: frame_t;
  classify: frame_t;
  busy_seen: array [lag_t] of array [bank_t] of boolean;

function busy_now(b: bank_t): boolean;
begin
  if GATHER_COUNTED & gather.valid & gather.bank = b then return true; endif;
  for s: slot_t do
    if parser[s].valid & parser[s].bank = b then return true; endif;
  endfor;
  if extract.valid & extract.bank = b then return true; endif;
  if classify.valid & classify.bank = b then return true; endif;
  return false;
end;

function in_use(b: bank_t): boolean;
begin
  if gather.valid & gather.bank = b then return true; endif;
  for s: slot_t do
    if parser[s].valid & parser[s].bank = b then return true; endif;
  endfor;
  if extract.valid & extract.bank = b then return true; endif;
  if classify.valid & classify.bank = b then return true; endif;
  return false;
end;

startstate
begin
  active := 0;
  swap_busy := false;
  old_bank := 0;
  settle := 0;
  gather.valid := false;
  undefine gather.bank;
  for s: slot_t do
    parser[s].valid := false;
    undefine parser[s].bank;
  endfor;
  extract.valid := false;
  undefine extract.bank;
  classify.valid := false;
  undefine classify.bank;
  for l: lag_t do
    for b: bank_t do
      busy_seen[l][b] := false;
    endfor;
  endfor;
end;

ruleset arrive: boolean; commit: boolean; write: boolean; parser_done: finish_t;
        extract_done: boolean; classify_done: boolean do
rule "core cycle"
  var next_gather: frame_t;
      next_parser: array [slot_t] of frame_t;
      next_extract: frame_t;
      next_classify: frame_t;
      placed: boolean;
begin
  -- host write goes to the shadow bank and must never meet a frame that reads it
  if write & !swap_busy then
    assert !in_use(1 - active) "host write to a bank that a frame still reads";
  endif;

  next_gather := gather;
  next_parser := parser;
  next_extract := extract;
  next_classify := classify;

  -- classifier retires
  if classify.valid & classify_done then
    next_classify.valid := false;
    undefine next_classify.bank;
  endif;

  -- extractor hands over
  if extract.valid & extract_done & !next_classify.valid then
    next_classify := extract;
    next_extract.valid := false;
    undefine next_extract.bank;
  endif;

  -- parser hands over one finished slot
  if parser_done < PARSER_SLOTS then
    if parser[parser_done].valid & !next_extract.valid then
      next_extract := parser[parser_done];
      next_parser[parser_done].valid := false;
      undefine next_parser[parser_done].bank;
    endif;
  endif;

  -- gathered token enters a free parser slot
  if gather.valid then
    placed := false;
    for s: slot_t do
      if !placed & !parser[s].valid then
        next_parser[s] := gather;
        placed := true;
      endif;
    endfor;
    if placed then
      next_gather.valid := false;
      undefine next_gather.bank;
    endif;
  endif;

  -- gather start takes the active bank of this cycle
  if arrive & !next_gather.valid & !gather.valid then
    next_gather.valid := true;
    next_gather.bank := active;
  endif;

  -- loader
  -- the busy view lags the pipeline, so a swap stays open until a view taken after the commit shows the old bank idle
  if swap_busy & settle = 0 & !busy_seen[BUSY_LAG][old_bank] then
    swap_busy := false;
  elsif commit & !swap_busy then
    old_bank := active;
    active := 1 - active;
    swap_busy := true;
    settle := BUSY_LAG + 1;
  elsif settle > 0 then
    settle := settle - 1;
  endif;

  for l: lag_t do
    if l = BUSY_LAG then
    else
      busy_seen[BUSY_LAG - l] := busy_seen[BUSY_LAG - l - 1];
    endif;
  endfor;
  for b: bank_t do
    busy_seen[0][b] := busy_now(b);
  endfor;

  gather := next_gather;
  parser := next_parser;
  extract := next_extract;
  classify := next_classify;
end;
endruleset;

invariant "no frame of the shadow bank outside a swap"
  swap_busy | !in_use(1 - active);
