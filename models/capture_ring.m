-- capture ring: two lanes with their staged verdicts, reservation pointers, job queues and
-- capture FIFOs, the ring writer, RING_WRITE, RING_READ and the host read buffer, with a reset
-- of either domain at any step

const
  RECORDS: 3;   -- capture verdicts offered in all
  WORDS: 2;     -- FIFO entries and ring words per record
  FIFO: 4;      -- entries of each lane's FIFO
  POINTER_BITS: 3;
  RING: 5;      -- ring words, one of which always stays empty
  JOBS: 2;      -- job queue entries of each lane
  JOB_LIMIT: JOBS;
  RESETS: 1;    -- resets of each domain
  READ_GRAY: true;

type
  lane_t: 0..1;
  gid_t: 0..RECORDS;               -- 0 is no record
  seq_t: 0..RECORDS;
  index_t: 0..WORDS - 1;
  done_t: 0..WORDS;
  fptr_t: 0..2 * FIFO - 1;
  faddr_t: 0..FIFO - 1;
  froom_t: 0..FIFO;
  rptr_t: 0..RING - 1;
  job_index_t: 0..JOBS - 1;
  job_count_t: 0..JOBS;
  gap_t: 0..2;
  fate_t: enum { OFFERED, QUEUED, COMMITTED, WRITTEN, DROPPED, FLUSHED };
  entry_t: record
    gid: gid_t;
    seq: seq_t;
    index: index_t;
  end;
  job_t: record
    valid: boolean;
    stale: boolean;
    gid: gid_t;
    seq: seq_t;
    done: done_t;
  end;
  word_t: record
    valid: boolean;
    gid: gid_t;
    index: index_t;
    position: rptr_t;
    epoch: boolean;
  end;

var
  -- core side, decision stage under the core reset
  stage_valid: array [lane_t] of boolean;
  stage_fresh: array [lane_t] of boolean;
  verdict_gap: array [lane_t] of gap_t;
  turn: boolean;
  restore: boolean;
  flush_wait: 0..3;

  -- room flags, registered and never reset
  open: boolean;
  fits: array [lane_t] of boolean;
  ring_room: rptr_t;
  fifo_room: array [lane_t] of froom_t;

  -- core side, lane jobs under the core reset
  jobs: array [lane_t] of array [job_index_t] of job_t;
  written: array [lane_t] of 0..JOBS * WORDS;

  -- core side, pointers under the power-on reset and the hold
  fifo: array [lane_t] of array [faddr_t] of entry_t;
  committed: array [lane_t] of fptr_t;
  reserved: array [lane_t] of fptr_t;
  published: array [lane_t] of fptr_t;
  read_seen: array [lane_t] of fptr_t;
  committed_seq: seq_t;
  reserved_seq: seq_t;
  committed_ring: rptr_t;
  reserved_ring: rptr_t;
  restart_epoch: boolean;
  restart_value: rptr_t;
  ring_write_seen: rptr_t;
  initialized_seen: boolean;
  flush_pending: boolean;
  core_word: word_t;
  core_acknowledged: boolean;

  core_in_reset: boolean;
  hold: boolean;
  ring_read: rptr_t;

  -- sdram_clk side
  sdram_in_reset: boolean;
  initialized: boolean;
  read_pointer: array [lane_t] of fptr_t;
  read_previous: array [lane_t] of fptr_t;
  published_seen: array [lane_t] of fptr_t;
  writer_busy: boolean;
  writer_lane: lane_t;
  writer_gid: gid_t;
  writer_index: index_t;
  ring_position: rptr_t;
  next_seq: seq_t;
  ring_write: rptr_t;
  fetch: rptr_t;
  held: word_t;
  sdram_epoch: boolean;
  ring: array [rptr_t] of entry_t;

  -- host, and records followed by identity
  host_position: rptr_t;
  host_index: index_t;
  host_gid: gid_t;
  host_last: gid_t;
  offered: 0..RECORDS;
  next_gid: 1..RECORDS + 1;
  last_written: gid_t;
  fate: array [gid_t] of fate_t;
  core_resets: 0..RESETS;
  sdram_resets: 0..RESETS;

function fifo_held(l: lane_t; from: fptr_t): 0..2 * FIFO - 1;
begin
  return (from + 2 * FIFO - read_seen[l]) % (2 * FIFO);
end;

-- a binary pointer sampled as it changes can show any mix of its old and new bits
function mixes(old_value: fptr_t; new_value: fptr_t; sample: fptr_t): boolean;
var a, b, c: fptr_t;
begin
  a := old_value;
  b := new_value;
  c := sample;
  for k: 1..POINTER_BITS do
    if c % 2 != a % 2 & c % 2 != b % 2 then return false; endif;
    a := a / 2;
    b := b / 2;
    c := c / 2;
  endfor;
  return true;
end;

function ring_base(from: rptr_t): rptr_t;
begin
  return (ring_read + 2 * RING - from - 1) % RING;
end;

function job_count(l: lane_t): job_count_t;
var count: job_count_t;
begin
  count := 0;
  for j: job_index_t do
    if jobs[l][j].valid then count := count + 1; endif;
  endfor;
  return count;
end;

-- the copy works on the oldest job not yet copied
function copy_job(l: lane_t): job_count_t;
begin
  for j: job_index_t do
    if jobs[l][j].valid & jobs[l][j].done < WORDS then return j; endif;
  endfor;
  return JOBS;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.gid;
  undefine w.index;
  undefine w.position;
  undefine w.epoch;
end;

procedure clear_job(var j: job_t);
begin
  j.valid := false;
  j.stale := false;
  undefine j.gid;
  undefine j.seq;
  undefine j.done;
end;

procedure pop_job(l: lane_t);
begin
  for j: job_index_t do
    if j < JOBS - 1 then jobs[l][j] := jobs[l][j + 1]; endif;
  endfor;
  clear_job(jobs[l][JOBS - 1]);
end;

procedure clear_room();
begin
  undefine open;
  undefine ring_room;
  for l: lane_t do
    undefine fits[l];
    undefine fifo_room[l];
  endfor;
end;

-- the hold follows the SDRAM reset asynchronously and clears the ring pointers
procedure clear_pointers();
begin
  for l: lane_t do
    committed[l] := 0;
    reserved[l] := 0;
    published[l] := 0;
    read_seen[l] := 0;
    written[l] := 0;
    for j: job_index_t do
      if jobs[l][j].valid then jobs[l][j].stale := true; endif;
    endfor;
  endfor;
  committed_seq := 0;
  reserved_seq := 0;
  committed_ring := 0;
  reserved_ring := 0;
  restart_epoch := false;
  restart_value := 0;
  ring_write_seen := 0;
  initialized_seen := false;
  clear_word(core_word);
  core_acknowledged := false;
end;

startstate
begin
  for l: lane_t do
    stage_valid[l] := false;
    stage_fresh[l] := false;
    verdict_gap[l] := 0;
    for j: job_index_t do clear_job(jobs[l][j]); endfor;
    for a: faddr_t do
      fifo[l][a].gid := 0;
      fifo[l][a].seq := 0;
      fifo[l][a].index := 0;
    endfor;
    read_pointer[l] := 0;
    undefine read_previous[l];
    published_seen[l] := 0;
  endfor;
  turn := false;
  restore := false;
  flush_wait := 0;
  clear_room();
  clear_pointers();
  flush_pending := false;
  core_in_reset := false;
  hold := false;
  ring_read := 0;
  sdram_in_reset := false;
  initialized := false;
  writer_busy := false;
  undefine writer_lane;
  undefine writer_gid;
  undefine writer_index;
  ring_position := 0;
  next_seq := 0;
  ring_write := 0;
  fetch := 0;
  clear_word(held);
  sdram_epoch := false;
  for p: rptr_t do
    ring[p].gid := 0;
    ring[p].seq := 0;
    ring[p].index := 0;
  endfor;
  host_position := 0;
  host_index := 0;
  host_gid := 0;
  host_last := 0;
  offered := 0;
  next_gid := 1;
  last_written := 0;
  for g: gid_t do fate[g] := OFFERED; endfor;
  core_resets := 0;
  sdram_resets := 0;
end;

-- One core cycle of the decision stage, with a capture verdict from either lane or none.
-- Every register of the stage takes its next value from the values before the cycle, as in
-- the RTL. The rule is enabled only while the stage has work, so a stuck path is still seen.
ruleset request0: boolean; request1: boolean do
rule "core cycle"
  !core_in_reset
  & (request0 -> verdict_gap[0] = 0) & (request1 -> verdict_gap[1] = 0)
  & offered + (request0 ? 1 : 0) + (request1 ? 1 : 0) <= RECORDS
  & (request0 | request1 | stage_valid[0] | stage_valid[1] | restore
     | verdict_gap[0] != 0 | verdict_gap[1] != 0 | flush_pending & !hold)
==>
var
  request: array [lane_t] of boolean;
  ready: array [lane_t] of boolean;
  take: array [lane_t] of boolean;
  full: array [lane_t] of boolean;
  next_fits: array [lane_t] of boolean;
  next_fifo_room: array [lane_t] of froom_t;
  next_ring_room: rptr_t;
  base: rptr_t;
  room: boolean;
  decide: boolean;
  accept: boolean;
  pick: lane_t;
  slot: job_count_t;
begin
  request[0] := request0;
  request[1] := request1;
  for l: lane_t do
    ready[l] := stage_valid[l] & !stage_fresh[l];
    take[l] := false;
    full[l] := job_count(l) >= JOB_LIMIT;
  endfor;

  -- one decision, the lanes in turn
  decide := ready[0] | ready[1];
  accept := false;
  if ready[1] & (!ready[0] | turn) then pick := 1; else pick := 0; endif;
  if decide then
    take[pick] := true;
    room := false;
    if open then room := fits[pick]; endif;
    accept := room;
    turn := pick = 0;
  endif;

  -- room for the next decision, from the reservation pointers before this one
  if restore then
    base := ring_base(committed_ring);
    for l: lane_t do next_fifo_room[l] := FIFO - fifo_held(l, committed[l]); endfor;
  else
    base := ring_base(reserved_ring);
    for l: lane_t do next_fifo_room[l] := FIFO - fifo_held(l, reserved[l]); endfor;
  endif;
  next_ring_room := base;
  if accept then
    assert base >= WORDS "ring reservation beyond the free space";
    next_ring_room := base - WORDS;
    next_fifo_room[pick] := next_fifo_room[pick] - WORDS;
  endif;

  -- registered flags, which see a record of the other lane accepted in this cycle
  for l: lane_t do
    if isundefined(ring_room) | isundefined(fifo_room[l]) then
      undefine next_fits[l];
    else
      next_fits[l] := (accept ? ring_room >= 2 * WORDS : ring_room >= WORDS)
                      & fifo_room[l] >= WORDS
                      & !full[l];
    endif;
  endfor;

  -- reservation of the whole record, or a drop counted at once
  if decide then
    if accept then
      assert !restore "record accepted in the restore cycle";
      assert fifo_held(pick, reserved[pick]) + WORDS <= FIFO
        "FIFO reservation beyond the space seen through the crossing";
      assert job_count(pick) < JOBS "job queue overflow";
      slot := job_count(pick);
      jobs[pick][slot].valid := true;
      jobs[pick][slot].stale := false;
      jobs[pick][slot].gid := next_gid;
      jobs[pick][slot].seq := reserved_seq;
      jobs[pick][slot].done := 0;
      fate[next_gid] := QUEUED;
      reserved[pick] := (reserved[pick] + WORDS) % (2 * FIFO);
      reserved_seq := reserved_seq + 1;
      reserved_ring := (reserved_ring + WORDS) % RING;
    else
      fate[next_gid] := DROPPED;
    endif;
    next_gid := next_gid + 1;
  endif;

  -- the reservation pointers fall back to the committed ones after a core reset
  if restore then
    for l: lane_t do reserved[l] := committed[l]; endfor;
    reserved_seq := committed_seq;
    reserved_ring := committed_ring;
    restore := false;
  endif;

  -- open only once the flush has cleared RING_READ
  if hold then
    open := false;
  else
    open := initialized_seen & (flush_wait = 3 | !flush_pending);
  endif;

  -- flush reaches host_core, which clears RING_READ in the cycle after the pulse
  if flush_pending & !hold then
    if flush_wait = 1 then
      ring_read := 0;
      host_position := 0;
      host_index := 0;
    endif;
    if flush_wait = 3 then
      flush_pending := false;
      flush_wait := 0;
    else
      flush_wait := flush_wait + 1;
    endif;
  endif;

  -- staging, at most one verdict every three cycles per lane
  for l: lane_t do
    assert !(request[l] & stage_valid[l] & !take[l]) "staged verdict overwritten";
    stage_fresh[l] := request[l];
    stage_valid[l] := request[l] | stage_valid[l] & !take[l];
    if request[l] then
      offered := offered + 1;
      verdict_gap[l] := 2;
    elsif verdict_gap[l] != 0 then
      verdict_gap[l] := verdict_gap[l] - 1;
    endif;
  endfor;
  if offered = RECORDS then
    for l: lane_t do verdict_gap[l] := 0; endfor;
  endif;

  ring_room := next_ring_room;
  for l: lane_t do
    if isundefined(next_fits[l]) then undefine fits[l]; else fits[l] := next_fits[l]; endif;
    fifo_room[l] := next_fifo_room[l];
  endfor;

  -- registers that no decision can read next are left undefined
  if !stage_valid[0] & !stage_valid[1] then
    undefine ring_room;
    for l: lane_t do undefine fifo_room[l]; endfor;
  endif;
  for l: lane_t do
    if !stage_valid[l] | stage_fresh[l] then undefine fits[l]; endif;
  endfor;
  if !(stage_valid[0] & !stage_fresh[0]) & !(stage_valid[1] & !stage_fresh[1]) then
    undefine open;
  endif;
end;
endruleset;

-- the copy writes one entry per cycle, oldest job first
ruleset l: lane_t do
rule "copy writes an entry"
  !core_in_reset & !hold & copy_job(l) < JOBS & !jobs[l][copy_job(l)].stale
==>
var j: job_index_t;
    fill: fptr_t;
begin
  j := copy_job(l);
  fill := (committed[l] + written[l]) % (2 * FIFO);
  assert (fill + 2 * FIFO - read_pointer[l]) % (2 * FIFO) < FIFO
    "FIFO entry overwritten before it was read";
  fifo[l][fill % FIFO].gid := jobs[l][j].gid;
  fifo[l][fill % FIFO].seq := jobs[l][j].seq;
  fifo[l][fill % FIFO].index := jobs[l][j].done;
  written[l] := written[l] + 1;
  jobs[l][j].done := jobs[l][j].done + 1;
end;
endruleset;

-- a copied record is committed only in acceptance order across both lanes
ruleset l: lane_t do
rule "record committed"
  !core_in_reset & !hold & jobs[l][0].valid & !jobs[l][0].stale
  & jobs[l][0].done = WORDS & jobs[l][0].seq = committed_seq
==>
begin
  committed[l] := (committed[l] + WORDS) % (2 * FIFO);
  written[l] := written[l] - WORDS;
  committed_seq := committed_seq + 1;
  committed_ring := (committed_ring + WORDS) % RING;
  assert fate[jobs[l][0].gid] = QUEUED "record committed twice";
  fate[jobs[l][0].gid] := COMMITTED;
  pop_job(l);
end;
endruleset;

ruleset l: lane_t do
rule "stale job dropped"
  !core_in_reset & jobs[l][0].valid & jobs[l][0].stale
==>
begin
  assert fate[jobs[l][0].gid] = QUEUED "stale job counted twice";
  fate[jobs[l][0].gid] := DROPPED;
  pop_job(l);
end;
endruleset;

-- the Gray pointer that crosses follows the committed pointer one entry at a time
ruleset l: lane_t do
rule "pointer published"
  !hold & published[l] != committed[l]
==>
begin
  published[l] := (published[l] + 1) % (2 * FIFO);
end;
endruleset;

ruleset l: lane_t do
rule "read pointer reaches core_clk"
  !hold & read_seen[l] != read_pointer[l]
==>
begin
  read_seen[l] := read_pointer[l];
end;
endruleset;

ruleset l: lane_t; sample: fptr_t do
rule "binary read pointer sampled in core_clk"
  !READ_GRAY & !hold & !isundefined(read_previous[l])
  & read_seen[l] != sample & mixes(read_previous[l], read_pointer[l], sample)
==>
begin
  read_seen[l] := sample;
end;
endruleset;

ruleset l: lane_t do
rule "write pointer reaches sdram_clk"
  !sdram_in_reset & published_seen[l] != published[l]
==>
begin
  published_seen[l] := published[l];
end;
endruleset;

rule "initialized reaches core_clk"
  !hold & initialized_seen != initialized
==>
begin
  initialized_seen := initialized;
end;

rule "RING_WRITE reaches core_clk"
  !hold & ring_write_seen != ring_write
==>
begin
  ring_write_seen := ring_write;
end;

-- sdram_clk: the ring writer takes the record whose sequence number is next
ruleset l: lane_t do
rule "writer starts a record"
  !sdram_in_reset & initialized & !writer_busy & published_seen[l] != read_pointer[l]
  & fifo[l][read_pointer[l] % FIFO].seq = next_seq
==>
begin
  writer_busy := true;
  writer_lane := l;
  writer_gid := fifo[l][read_pointer[l] % FIFO].gid;
  writer_index := 0;
  assert fifo[l][read_pointer[l] % FIFO].index = 0 "record started in its middle";
end;
endruleset;

rule "writer moves a word"
  !sdram_in_reset & writer_busy & published_seen[writer_lane] != read_pointer[writer_lane]
==>
var e: entry_t;
begin
  e := fifo[writer_lane][read_pointer[writer_lane] % FIFO];
  assert e.gid = writer_gid & e.index = writer_index "record taken apart";
  assert fate[e.gid] = COMMITTED "record read before its commit";
  if !flush_pending then
    assert (ring_position + RING - ring_read) % RING >= (ring_write + RING - ring_read) % RING
      "unread ring word overwritten";
  endif;
  ring[ring_position] := e;
  ring_position := (ring_position + 1) % RING;
  if !READ_GRAY then read_previous[writer_lane] := read_pointer[writer_lane]; endif;
  read_pointer[writer_lane] := (read_pointer[writer_lane] + 1) % (2 * FIFO);
  if writer_index = WORDS - 1 then
    assert writer_gid > last_written "record written twice or out of acceptance order";
    last_written := writer_gid;
    fate[writer_gid] := WRITTEN;
    ring_write := ring_position;
    next_seq := next_seq + 1;
    writer_busy := false;
    undefine writer_lane;
    undefine writer_gid;
    undefine writer_index;
  else
    writer_index := writer_index + 1;
  endif;
end;

-- host read buffer, one held word crossing by request and acknowledge
rule "buffer fetches a word"
  !sdram_in_reset & !held.valid & fetch != ring_write
==>
begin
  held.valid := true;
  held.gid := ring[fetch].gid;
  held.index := ring[fetch].index;
  held.position := fetch;
  held.epoch := sdram_epoch;
  fetch := (fetch + 1) % RING;
end;

rule "restart reaches sdram_clk"
  !sdram_in_reset & sdram_epoch != restart_epoch
==>
begin
  sdram_epoch := restart_epoch;
  fetch := restart_value;
end;

rule "word reaches core_clk"
  !hold & held.valid & !core_word.valid & !core_acknowledged
==>
begin
  core_word := held;
end;

rule "acknowledge reaches sdram_clk"
  !sdram_in_reset & core_acknowledged & held.valid
==>
begin
  clear_word(held);
  core_acknowledged := false;
end;

-- a word of an earlier restart is taken and thrown away
rule "stale word discarded"
  !hold & core_word.valid & core_word.epoch != restart_epoch
==>
begin
  clear_word(core_word);
  core_acknowledged := true;
end;

rule "host takes a word"
  !core_in_reset & !flush_pending & core_word.valid & core_word.epoch = restart_epoch
==>
begin
  assert core_word.position = host_position "host word from the wrong ring position";
  if host_index = 0 then
    assert core_word.index = 0 "host record starts in its middle";
    assert core_word.gid > host_last "host record repeated or out of order";
    host_gid := core_word.gid;
  else
    assert core_word.gid = host_gid & core_word.index = host_index "host record taken apart";
  endif;
  if host_index = WORDS - 1 then
    host_last := host_gid;
    host_index := 0;
  else
    host_index := host_index + 1;
  endif;
  host_position := (host_position + 1) % RING;
  clear_word(core_word);
  core_acknowledged := true;
end;

rule "host writes RING_READ"
  !core_in_reset & host_index = 0 & ring_read != host_position
==>
begin
  ring_read := host_position;
  if !hold & (!flush_pending | flush_wait = 3) then
    restart_epoch := !restart_epoch;
    restart_value := host_position;
  endif;
end;

-- SDRAM power-up sequence
rule "SDRAM initialized"
  !sdram_in_reset & !initialized
==>
begin
  initialized := true;
end;

-- resets
rule "core reset asserts"
  !core_in_reset & core_resets < RESETS
==>
begin
  core_in_reset := true;
  core_resets := core_resets + 1;
  for l: lane_t do
    for j: job_index_t do
      if jobs[l][j].valid then fate[jobs[l][j].gid] := DROPPED; endif;
      clear_job(jobs[l][j]);
    endfor;
    written[l] := 0;
    stage_valid[l] := false;
    stage_fresh[l] := false;
    verdict_gap[l] := 0;
  endfor;
  turn := false;
  flush_wait := 0;
  clear_room();
end;

rule "core reset releases"
  core_in_reset
==>
begin
  core_in_reset := false;
  restore := true;
end;

rule "SDRAM reset asserts"
  !sdram_in_reset & sdram_resets < RESETS
==>
begin
  sdram_in_reset := true;
  sdram_resets := sdram_resets + 1;
  initialized := false;
  for l: lane_t do
    read_pointer[l] := 0;
    undefine read_previous[l];
    published_seen[l] := 0;
  endfor;
  writer_busy := false;
  undefine writer_lane;
  undefine writer_gid;
  undefine writer_index;
  ring_position := 0;
  next_seq := 0;
  ring_write := 0;
  fetch := 0;
  clear_word(held);
  sdram_epoch := false;
  hold := true;
  if !isundefined(open) then open := false; endif;
  flush_pending := true;
  flush_wait := 0;
  clear_pointers();
  for g: gid_t do
    if fate[g] = COMMITTED then fate[g] := FLUSHED; endif;
  endfor;
end;

rule "SDRAM reset releases"
  sdram_in_reset
==>
begin
  sdram_in_reset := false;
end;

rule "hold releases in core_clk"
  hold & !sdram_in_reset
==>
begin
  hold := false;
end;

-- a core reset or a flush never leaves RING_WRITE inside a record
invariant "RING_WRITE at a record boundary"
  ring_write = 0 | ring[(ring_write + RING - 1) % RING].index = WORDS - 1;

invariant "FIFO reservation within the space seen"
  forall l: lane_t do fifo_held(l, reserved[l]) <= FIFO endforall;

-- every record offered is resolved and every written record reaches the host
rule "all records resolved"
  offered = RECORDS & !stage_valid[0] & !stage_valid[1]
  & !core_in_reset & !hold & !sdram_in_reset & !flush_pending & !restore
  & !jobs[0][0].valid & !jobs[1][0].valid & !writer_busy
  & read_pointer[0] = committed[0] & read_pointer[1] = committed[1]
  & host_position = ring_write & host_index = 0 & ring_read = host_position
==>
begin
  for g: gid_t do
    if g != 0 & g < next_gid then
      assert fate[g] = WRITTEN | fate[g] = DROPPED | fate[g] = FLUSHED
        "record neither written nor counted";
    endif;
  endfor;
end;
