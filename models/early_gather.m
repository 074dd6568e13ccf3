-- early window gather: frames that commit, cancel or are cut by a clock loss, against
-- the window ring, the parser slots, the verdict queues and the forwarders of one lane

const
  PORTS: 2;
  FRAMES: 3;              -- frames offered on port 0
  OTHER_FRAMES: 2;        -- frames offered on port 1, at most FRAMES
  WORDS: 2;               -- window beats of every frame
  ENTRIES: 2;             -- verdict queue entries per port
  RING: 2;                -- window ring slots
  SLOTS: 2;               -- parser slots
  FLIGHT: 1;              -- beat reads between the read request and the ring write
  LOSS_PORT: 0;           -- the port whose receive clock may stop
  CLOCK_LOSS: true;       -- that clock stops once, or never
  SWAPS: 1;               -- table commits by the host
  DRAIN_BEFORE_FREE: true; -- a released ring slot waits for its beats in flight
  BANK_AT_START: true;     -- a frame takes its table bank at frame_start, not at the open
  LOST_FILLS_LOST: true;   -- a window cut by a clock loss fills its entry with lost, not void
  BEHIND_IS_EMPTY: true;   -- a published pointer behind the last descriptor taken gives no word
  HANDOFF_ON_WINDOW: true; -- a result goes to the extractor only once its window is complete
  FREE_AFTER_READS: true;  -- a released ring slot also waits until no read is left to issue for it
  RETURN_AFTER_WRITE: true; -- a slot returns to the free list the cycle after its last beat lands
  CLEAR_WINS: true;        -- window_open and a beat_write of one slot in one cycle leave the count at zero
  MARK_WAITS_ALONE: true;  -- no cancel, cut or kind 3 drop while a mark waits for drop_ready
  FROZEN_OPENS_DESCRIBED: true; -- after a clock loss a window opens only on a described frame

type
  port_t: 0..PORTS - 1;
  frame_t: 0..FRAMES - 1;
  fcount_t: 0..FRAMES;
  wcount_t: 0..WORDS;
  entry_t: 0..ENTRIES - 1;
  ecount_t: 0..ENTRIES;
  ring_t: scalarset(RING);
  rcount_t: 0..RING;
  rpos_t: 0..RING - 1;
  slot_t: scalarset(SLOTS);
  scount_t: 0..SLOTS;
  spos_t: 0..SLOTS - 1;
  flight_t: 0..FLIGHT - 1;
  fl_count_t: 0..FLIGHT;
  bank_t: 0..1;
  fate_t: enum { PENDING, COMMITTED, CANCELLED, CUT };
  entry_state_t: enum { E_FREE, E_RESERVED, E_VERDICT, E_VOID, E_LOST };
  window_state_t: enum { W_IDLE, W_OPEN, W_READING };
  ring_state_t: enum { R_FREE, R_USED, R_DRAINING };

  token_t: record
    port: port_t;
    frame: frame_t;
    entry: entry_t;
    ring: ring_t;
    bank: bank_t;
  end;

  beat_t: record
    port: port_t;
    frame: frame_t;
    ring: ring_t;
  end;

  owner_t: record
    valid: boolean;
    port: port_t;
    frame: frame_t;
  end;

var
  -- receive side
  rx_frame: array [port_t] of fcount_t;
  rx_words: array [port_t] of wcount_t;
  rx_desc: array [port_t] of fcount_t;
  rx_lost: array [port_t] of boolean;
  rx_pub: array [port_t] of 0..WORDS * FRAMES;
  losses: array [port_t] of 0..1;
  fate: array [port_t] of array [frame_t] of fate_t;

  -- crossings into core_clk, frozen on a clock loss
  frozen: array [port_t] of boolean;
  core_desc: array [port_t] of fcount_t;
  frozen_ptr: array [port_t] of 0..WORDS * FRAMES;
  base: array [port_t] of fcount_t;

  -- gatherer
  g_frame: array [port_t] of fcount_t;
  w_state: array [port_t] of window_state_t;
  w_frame: array [port_t] of frame_t;
  w_entry: array [port_t] of entry_t;
  w_ring: array [port_t] of ring_t;
  w_issued: array [port_t] of wcount_t;
  w_bank: array [port_t] of bank_t;
  flight: array [flight_t] of beat_t;
  flight_count: fl_count_t;
  start_queue: array [rpos_t] of token_t;
  start_count: rcount_t;

  -- window ring, with the beat count of each slot kept for the parser
  ring_state: array [ring_t] of ring_state_t;
  ring_count: array [ring_t] of 0..WORDS + FLIGHT;
  ring_owner: array [ring_t] of owner_t;
  ring_stale: array [ring_t] of boolean;

  -- parser slots, handed out in frame_start order, and the extractor and classifier
  slot_valid: array [slot_t] of boolean;
  slot_done: array [slot_t] of boolean;
  slot_token: array [slot_t] of token_t;
  order: array [spos_t] of slot_t;
  order_count: scount_t;
  back_valid: boolean;
  back_token: token_t;

  -- the gatherer's one waiting mark, written into the verdict queue in a cycle without a verdict
  mark_valid: boolean;
  mark_port: port_t;
  mark_entry: entry_t;
  mark_state: entry_state_t;

  -- tables
  active: bank_t;
  swap_busy: boolean;
  old_bank: bank_t;
  swaps: 0..SWAPS;

  -- verdict queues and forwarders
  vq_state: array [port_t] of array [entry_t] of entry_state_t;
  vq_frame: array [port_t] of array [entry_t] of frame_t;
  vq_head: array [port_t] of entry_t;
  vq_tail: array [port_t] of entry_t;
  vq_count: array [port_t] of ecount_t;
  fwd_desc: array [port_t] of fcount_t;
  clearing: array [port_t] of boolean;

function offered(p: port_t): fcount_t;
begin
  return p = LOSS_PORT ? FRAMES : OTHER_FRAMES;
end;

function published(p: port_t): 0..WORDS * FRAMES;
begin
  if frozen[p] then return frozen_ptr[p]; endif;
  return rx_pub[p];
end;

function described(p: port_t; f: fcount_t): boolean;
begin
  return f - base[p] < core_desc[p];
end;

-- the published pointer of a short frame may still lag when its descriptor arrives, and the
-- faulty reading takes a pointer behind the frame start as a whole window of words
function behind(p: port_t; f: fcount_t): boolean;
begin
  return !BEHIND_IS_EMPTY & published(p) < WORDS * (f - base[p]);
end;

-- words after the last descriptor seen belong to one open frame, whatever the receive side did
function openable(p: port_t; f: fcount_t): boolean;
begin
  if f >= offered(p) then return false; endif;
  if described(p, f) then return true; endif;
  if frozen[p] & FROZEN_OPENS_DESCRIBED then return false; endif;
  return f - base[p] = core_desc[p] & (WORDS * (f - base[p]) < published(p) | behind(p, f));
end;

function readable(p: port_t; f: frame_t; k: wcount_t): boolean;
begin
  return WORDS * (f - base[p]) + k < published(p) | described(p, f) | behind(p, f);
end;

function word_written(p: port_t; f: frame_t; k: wcount_t): boolean;
begin
  return f < rx_frame[p] | (f = rx_frame[p] & k < rx_words[p]);
end;

function in_flight(r: ring_t): boolean;
begin
  for i: flight_t do
    if i < flight_count & flight[i].ring = r then return true; endif;
  endfor;
  return false;
end;

function flights(r: ring_t): fl_count_t;
var n: fl_count_t;
begin
  n := 0;
  for i: flight_t do
    if i < flight_count & flight[i].ring = r then n := n + 1; endif;
  endfor;
  return n;
end;

-- some window still has reads to issue into the slot
function gathering(r: ring_t): boolean;
begin
  for p: port_t do
    if w_state[p] != W_IDLE & w_ring[p] = r then return true; endif;
  endfor;
  return false;
end;

function port_in_flight(p: port_t): boolean;
begin
  for i: flight_t do
    if i < flight_count & flight[i].port = p then return true; endif;
  endfor;
  return false;
end;

function busy(b: bank_t): boolean;
begin
  for s: slot_t do
    if slot_valid[s] & slot_token[s].bank = b then return true; endif;
  endfor;
  if back_valid & back_token.bank = b then return true; endif;
  return false;
end;

-- every frame that will still read the tables, whether or not it is counted in busy()
function reads_bank(b: bank_t): boolean;
begin
  if busy(b) then return true; endif;
  if !BANK_AT_START then
    for i: rpos_t do
      if i < start_count & start_queue[i].bank = b then return true; endif;
    endfor;
    for p: port_t do
      if w_state[p] = W_OPEN & w_bank[p] = b then return true; endif;
    endfor;
  endif;
  return false;
end;

function resolved(): boolean;
begin
  for p: port_t do
    if rx_frame[p] != offered(p) | frozen[p] | w_state[p] != W_IDLE | g_frame[p] != offered(p) | vq_count[p] != 0 then
      return false;
    endif;
  endfor;
  for r: ring_t do
    if ring_state[r] = R_DRAINING then return false; endif;
  endfor;
  return flight_count = 0 & start_count = 0 & order_count = 0 & !back_valid & !mark_valid;
end;

procedure free_ring(r: ring_t);
begin
  ring_state[r] := R_FREE;
  ring_count[r] := 0;
  ring_stale[r] := false;
  ring_owner[r].valid := false;
  undefine ring_owner[r].port;
  undefine ring_owner[r].frame;
end;

-- every path frees a slot through here: verdict, cancel, cut and kind 3 drop
-- a draining slot's count, stale flag and owner are never read, so they are cleared here and
-- states that differ only in them count once
procedure release_ring(r: ring_t);
begin
  if DRAIN_BEFORE_FREE then
    ring_state[r] := R_DRAINING;
    ring_count[r] := 0;
    ring_stale[r] := false;
    ring_owner[r].valid := false;
    undefine ring_owner[r].port;
    undefine ring_owner[r].frame;
  else
    free_ring(r);
  endif;
end;

procedure set_mark(p: port_t; e: entry_t; m: entry_state_t);
begin
  mark_valid := true;
  mark_port := p;
  mark_entry := e;
  mark_state := m;
end;

procedure open_window(p: port_t; r: ring_t);
begin
  ring_state[r] := R_USED;
  ring_count[r] := 0;
  ring_stale[r] := false;
  ring_owner[r].valid := true;
  ring_owner[r].port := p;
  ring_owner[r].frame := g_frame[p];
  w_state[p] := W_OPEN;
  w_frame[p] := g_frame[p];
  w_entry[p] := vq_tail[p];
  w_ring[p] := r;
  w_issued[p] := 0;
  -- the bank of an open window is read only where the frame takes it at the open
  if BANK_AT_START then
    undefine w_bank[p];
  else
    w_bank[p] := active;
  endif;
  assert vq_state[p][vq_tail[p]] = E_FREE "reserved entry still in use";
  vq_state[p][vq_tail[p]] := E_RESERVED;
  vq_frame[p][vq_tail[p]] := g_frame[p];
  vq_tail[p] := (vq_tail[p] + 1) % ENTRIES;
  vq_count[p] := vq_count[p] + 1;
end;

procedure land_beat();
var r: ring_t;
begin
  r := flight[0].ring;
  -- a beat that lands after its slot was given to another window counts as that window's
  if ring_state[r] = R_USED then
    if !(ring_owner[r].port = flight[0].port & ring_owner[r].frame = flight[0].frame) then
      ring_stale[r] := true;
    endif;
    if ring_count[r] < WORDS + FLIGHT then
      ring_count[r] := ring_count[r] + 1;
    endif;
  endif;
  for i: flight_t do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    endif;
  endfor;
  undefine flight[flight_count - 1];
  flight_count := flight_count - 1;
end;

procedure close_window(p: port_t);
begin
  w_state[p] := W_IDLE;
  undefine w_frame[p];
  undefine w_entry[p];
  undefine w_ring[p];
  w_issued[p] := 0;
  undefine w_bank[p];
end;

startstate
begin
  for p: port_t do
    rx_frame[p] := 0; rx_words[p] := 0; rx_desc[p] := 0; rx_lost[p] := false; losses[p] := 0; rx_pub[p] := 0;
    for f: frame_t do fate[p][f] := PENDING; endfor;
    frozen[p] := false; core_desc[p] := 0; frozen_ptr[p] := 0; base[p] := 0;
    g_frame[p] := 0;
    close_window(p);
    for e: entry_t do vq_state[p][e] := E_FREE; undefine vq_frame[p][e]; endfor;
    vq_head[p] := 0; vq_tail[p] := 0; vq_count[p] := 0;
    fwd_desc[p] := 0;
    clearing[p] := false;
  endfor;
  for i: flight_t do undefine flight[i]; endfor;
  flight_count := 0;
  for i: rpos_t do undefine start_queue[i]; endfor;
  start_count := 0;
  for r: ring_t do
    ring_state[r] := R_FREE; ring_count[r] := 0; ring_stale[r] := false;
    ring_owner[r].valid := false; undefine ring_owner[r].port; undefine ring_owner[r].frame;
  endfor;
  for s: slot_t do slot_valid[s] := false; slot_done[s] := false; undefine slot_token[s]; endfor;
  for i: spos_t do undefine order[i]; endfor;
  order_count := 0;
  back_valid := false; undefine back_token;
  mark_valid := false; undefine mark_port; undefine mark_entry; undefine mark_state;
  active := 0; swap_busy := false; old_bank := 0; swaps := 0;
end;

-- receive side

ruleset p: port_t do

-- the first frame of the other port is short: its words are published only after its end,
-- at once, and its descriptor may reach core_clk first, while the next frame starts only
-- once they are
rule "word written"
  !rx_lost[p] & rx_frame[p] < offered(p) & rx_words[p] < WORDS
  & (p = LOSS_PORT | rx_frame[p] = 0 | rx_pub[p] >= WORDS)
==>
begin
  rx_words[p] := rx_words[p] + 1;
  if p = LOSS_PORT | rx_frame[p] != 0 then
    rx_pub[p] := rx_pub[p] + 1;
  endif;
end;

rule "published pointer steps"
  p != LOSS_PORT & rx_frame[p] = 1 & rx_pub[p] < WORDS
==>
begin
  rx_pub[p] := WORDS;
end;

ruleset good: boolean do
rule "frame ends, committed or cancelled"
  !rx_lost[p] & rx_frame[p] < offered(p) & rx_words[p] = WORDS
==>
begin
  fate[p][rx_frame[p]] := good ? COMMITTED : CANCELLED;
  rx_desc[p] := rx_desc[p] + 1;
  rx_frame[p] := rx_frame[p] + 1;
  rx_words[p] := 0;
end;
endruleset;

rule "receive clock lost"
  CLOCK_LOSS & p = LOSS_PORT & !rx_lost[p] & losses[p] = 0
==>
begin
  rx_lost[p] := true;
  losses[p] := 1;
  frozen_ptr[p] := rx_pub[p];
  frozen[p] := true;
  if rx_frame[p] < offered(p) & rx_words[p] > 0 then
    fate[p][rx_frame[p]] := CUT;
    rx_frame[p] := rx_frame[p] + 1;
  endif;
  rx_words[p] := 0;
end;

rule "descriptor tail reaches core_clk"
  !frozen[p] & core_desc[p] < rx_desc[p]
==>
begin
  core_desc[p] := core_desc[p] + 1;
end;

-- gatherer

ruleset r: ring_t do
rule "window open"
  w_state[p] = W_IDLE & openable(p, g_frame[p]) & vq_count[p] < ENTRIES & ring_state[r] = R_FREE
==>
begin
  open_window(p, r);
end;

-- a slot returned in the cycle in which its last beat lands, opened in that cycle
rule "window open as the slot's last beat lands"
  !RETURN_AFTER_WRITE
  & w_state[p] = W_IDLE & openable(p, g_frame[p]) & vq_count[p] < ENTRIES
  & ring_state[r] = R_DRAINING & !gathering(r) & flight_count > 0 & flight[0].ring = r & flights(r) = 1
==>
begin
  open_window(p, r);
  if !CLEAR_WINS then
    land_beat();
  else
    for i: flight_t do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      endif;
    endfor;
    undefine flight[flight_count - 1];
    flight_count := flight_count - 1;
  endif;
end;
endruleset;

rule "beat read"
  (w_state[p] = W_OPEN | w_state[p] = W_READING) & w_issued[p] < WORDS
  & readable(p, w_frame[p], w_issued[p]) & flight_count < FLIGHT
==>
begin
  assert word_written(p, w_frame[p], w_issued[p]) "beat read before its word was written";
  flight[flight_count].port := p;
  flight[flight_count].frame := w_frame[p];
  flight[flight_count].ring := w_ring[p];
  flight_count := flight_count + 1;
  w_issued[p] := w_issued[p] + 1;
  if w_state[p] = W_READING & w_issued[p] = WORDS then
    close_window(p);
  endif;
end;

rule "window closed, committed"
  w_state[p] = W_OPEN & described(p, w_frame[p]) & fate[p][w_frame[p]] = COMMITTED
  & start_count < RING
==>
begin
  start_queue[start_count].port := p;
  start_queue[start_count].frame := w_frame[p];
  start_queue[start_count].entry := w_entry[p];
  start_queue[start_count].ring := w_ring[p];
  if BANK_AT_START then
    undefine start_queue[start_count].bank;
  else
    start_queue[start_count].bank := w_bank[p];
  endif;
  start_count := start_count + 1;
  g_frame[p] := g_frame[p] + 1;
  if w_issued[p] = WORDS then
    close_window(p);
  else
    w_state[p] := W_READING;
  endif;
end;

rule "window closed, cancelled"
  w_state[p] = W_OPEN & described(p, w_frame[p]) & fate[p][w_frame[p]] = CANCELLED
  & (!mark_valid | !MARK_WAITS_ALONE)
==>
begin
  assert vq_state[p][w_entry[p]] = E_RESERVED "cancel of an entry not reserved";
  set_mark(p, w_entry[p], E_VOID);
  release_ring(w_ring[p]);
  g_frame[p] := g_frame[p] + 1;
  close_window(p);
end;

-- the descriptor of an open window can no longer arrive once the pointers are frozen
rule "window cut by the clock loss"
  w_state[p] = W_OPEN & frozen[p] & !described(p, w_frame[p])
  & (!mark_valid | !MARK_WAITS_ALONE)
==>
begin
  set_mark(p, w_entry[p], LOST_FILLS_LOST ? E_LOST : E_VOID);
  release_ring(w_ring[p]);
  g_frame[p] := g_frame[p] + 1;
  close_window(p);
end;

-- forwarder

rule "forwarder acts on the head entry"
  vq_count[p] > 0 & vq_state[p][vq_head[p]] != E_RESERVED
==>
var e: entry_t; f: frame_t;
begin
  e := vq_head[p];
  f := vq_frame[p][e];
  assert vq_state[p][e] != E_FREE "head entry not reserved";
  switch vq_state[p][e]
  case E_VERDICT:
    assert fwd_desc[p] < core_desc[p] "verdict without a committed frame";
    assert base[p] + fwd_desc[p] = f "verdict applied to another frame";
    assert fate[p][f] = COMMITTED "a cancelled frame reaches the transmit side";
    fwd_desc[p] := fwd_desc[p] + 1;
  case E_VOID:
    assert fwd_desc[p] < core_desc[p] & base[p] + fwd_desc[p] = f "void entry releases another frame";
    assert fate[p][f] = CANCELLED "void entry for a frame that was not cancelled";
    fwd_desc[p] := fwd_desc[p] + 1;
  case E_LOST:
    assert fwd_desc[p] = core_desc[p] "lost window left a frame unreleased";
  endswitch;
  -- a resolved frame's fate is forgotten, so that states differ only in what is still live
  fate[p][f] := PENDING;
  vq_state[p][e] := E_FREE;
  undefine vq_frame[p][e];
  vq_head[p] := (vq_head[p] + 1) % ENTRIES;
  vq_count[p] := vq_count[p] - 1;
end;

-- the drain is judged in one cycle and the read side cleared in the next, while the
-- gatherer goes on
rule "drain complete"
  frozen[p] & !clearing[p] & w_state[p] = W_IDLE & !port_in_flight(p)
  & vq_count[p] = 0 & fwd_desc[p] = core_desc[p]
==>
begin
  clearing[p] := true;
end;

rule "read side cleared, port rejoins"
  clearing[p]
==>
begin
  assert w_state[p] = W_IDLE & vq_count[p] = 0 & !port_in_flight(p) "window or entry of the port at the clear";
  clearing[p] := false;
  frozen[p] := false;
  rx_lost[p] := false;
  for f: frame_t do
    if f < rx_frame[p] then fate[p][f] := PENDING; endif;
  endfor;
  base[p] := rx_frame[p];
  g_frame[p] := rx_frame[p];
  rx_desc[p] := 0;
  rx_pub[p] := 0;
  core_desc[p] := 0;
  frozen_ptr[p] := 0;
  fwd_desc[p] := 0;
end;

endruleset;

-- a beat lands in the ring and in the parser's window copies three cycles after its read
rule "beat written"
  flight_count > 0
==>
begin
  land_beat();
end;

ruleset r: ring_t do
rule "released ring slot returned"
  ring_state[r] = R_DRAINING & !in_flight(r) & (!gathering(r) | !FREE_AFTER_READS)
==>
begin
  free_ring(r);
end;
endruleset;

-- marks go to the verdict queue in a cycle without a classifier verdict
rule "mark written"
  mark_valid
==>
begin
  assert vq_state[mark_port][mark_entry] = E_RESERVED "mark for an entry not reserved";
  vq_state[mark_port][mark_entry] := mark_state;
  mark_valid := false;
  undefine mark_port;
  undefine mark_entry;
  undefine mark_state;
end;

-- parser: frames enter in close order and leave in the same order

-- before the first commit tables_valid is low, and the head of the start queue takes a
-- kind 3 drop verdict through the mark path instead of a parser slot
rule "frame_start, kind 3 drop"
  start_count > 0 & swaps = 0 & (!mark_valid | !MARK_WAITS_ALONE)
==>
begin
  set_mark(start_queue[0].port, start_queue[0].entry, E_VERDICT);
  release_ring(start_queue[0].ring);
  for i: rpos_t do
    if i + 1 < start_count then
      start_queue[i] := start_queue[i + 1];
    endif;
  endfor;
  undefine start_queue[start_count - 1];
  start_count := start_count - 1;
end;

ruleset s: slot_t do
rule "frame_start"
  start_count > 0 & swaps > 0 & !slot_valid[s]
==>
begin
  slot_valid[s] := true;
  slot_done[s] := false;
  slot_token[s] := start_queue[0];
  if BANK_AT_START then
    slot_token[s].bank := active;
  endif;
  order[order_count] := s;
  order_count := order_count + 1;
  for i: rpos_t do
    if i + 1 < start_count then
      start_queue[i] := start_queue[i + 1];
    endif;
  endfor;
  undefine start_queue[start_count - 1];
  start_count := start_count - 1;
end;

-- a walk may reach its terminal node before the last beat of its window has landed
rule "walk ends"
  slot_valid[s] & !slot_done[s] & ring_count[slot_token[s].ring] >= 1
==>
begin
  assert !ring_stale[slot_token[s].ring] "window holds a beat of another frame";
  slot_done[s] := true;
end;
endruleset;

rule "result handed out in start order"
  order_count > 0 & slot_done[order[0]] & !back_valid
  & (ring_count[slot_token[order[0]].ring] >= WORDS | !HANDOFF_ON_WINDOW)
==>
var s: slot_t;
begin
  s := order[0];
  back_valid := true;
  back_token := slot_token[s];
  slot_valid[s] := false;
  slot_done[s] := false;
  undefine slot_token[s];
  for i: spos_t do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    endif;
  endfor;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

-- the extractor reads the whole window, at the latest before the verdict
rule "verdict written"
  back_valid
==>
var p: port_t; e: entry_t; r: ring_t;
begin
  p := back_token.port;
  e := back_token.entry;
  r := back_token.ring;
  assert ring_count[r] >= WORDS "extractor reads a beat not yet written";
  assert !ring_stale[r] "extractor reads a beat of another frame";
  assert vq_state[p][e] = E_RESERVED & vq_frame[p][e] = back_token.frame "verdict written into another frame's entry";
  vq_state[p][e] := E_VERDICT;
  release_ring(r);
  back_valid := false;
  undefine back_token;
end;

-- tables

rule "host commit"
  !swap_busy & swaps < SWAPS
==>
begin
  old_bank := active;
  active := 1 - active;
  swap_busy := true;
  swaps := swaps + 1;
end;

rule "swap complete"
  swap_busy & !busy(old_bank)
==>
begin
  swap_busy := false;
end;

rule "host writes the shadow bank"
  !swap_busy & swaps < SWAPS
==>
begin
  assert !reads_bank(1 - active) "host write to a bank that a frame will read";
end;

-- legitimate end, so that a state with no enabled rule elsewhere counts as a deadlock
rule "every frame resolved"
  resolved()
==>
begin
end;

invariant "every slot and entry released at the end"
  resolved()
  ->
  ((forall r: ring_t do ring_state[r] = R_FREE endforall)
   & (forall s: slot_t do !slot_valid[s] endforall)
   & (forall p: port_t do forall e: entry_t do vq_state[p][e] = E_FREE endforall endforall)
   & (forall p: port_t do fwd_desc[p] = core_desc[p] endforall));

invariant "no frame of the shadow bank outside a swap"
  swap_busy | !busy(1 - active);
