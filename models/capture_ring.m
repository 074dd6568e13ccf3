-- capture ring: two lanes with their capture FIFOs, the ring writer, RING_WRITE,
-- RING_READ and the host read buffer, with a reset of either domain at any step

const
  RECORDS: 3;   -- capture verdicts offered in all
  WORDS: 2;     -- FIFO entries and ring words per record
  FIFO: 3;      -- entries of each lane's FIFO
  RING: 5;      -- ring words, one of which always stays empty
  RESETS: 1;    -- resets of each domain

type
  lane_t: 0..1;
  gid_t: 0..RECORDS;               -- 0 is no record
  seq_t: 0..RECORDS;
  index_t: 0..WORDS - 1;
  done_t: 0..WORDS;
  fptr_t: 0..2 * FIFO - 1;
  faddr_t: 0..FIFO - 1;
  fcount_t: 0..FIFO;
  rptr_t: 0..RING - 1;
  rcount_t: 0..RING;
  job_index_t: 0..1;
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
  -- core side, working state under the core reset and the hold
  jobs: array [lane_t] of array [job_index_t] of job_t;
  written: array [lane_t] of 0..2 * WORDS;
  reserved: array [lane_t] of fcount_t;
  open_seq: seq_t;
  open_ring: rcount_t;

  -- core side, pointers under the power-on reset and the hold
  fifo: array [lane_t] of array [faddr_t] of entry_t;
  committed: array [lane_t] of fptr_t;
  published: array [lane_t] of fptr_t;
  read_seen: array [lane_t] of fptr_t;
  committed_seq: seq_t;
  committed_ring: rptr_t;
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
  next_gid: 1..RECORDS + 1;
  last_written: gid_t;
  is_committed: array [gid_t] of boolean;
  is_lost: array [gid_t] of boolean;
  core_resets: 0..RESETS;
  sdram_resets: 0..RESETS;

function fifo_used(l: lane_t): fcount_t;
begin
  return (committed[l] + 2 * FIFO - read_seen[l]) % (2 * FIFO);
end;

function ring_free(): rcount_t;
begin
  return (ring_read + 2 * RING - 1 - committed_ring - open_ring) % RING;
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
  jobs[l][0] := jobs[l][1];
  clear_job(jobs[l][1]);
end;

-- the hold follows the SDRAM reset asynchronously and clears the ring pointers
procedure clear_pointers();
begin
  for l: lane_t do
    committed[l] := 0;
    published[l] := 0;
    read_seen[l] := 0;
    written[l] := 0;
    reserved[l] := 0;
    for j: job_index_t do
      if jobs[l][j].valid then jobs[l][j].stale := true; endif;
    endfor;
  endfor;
  open_seq := 0;
  open_ring := 0;
  committed_seq := 0;
  committed_ring := 0;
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
    for j: job_index_t do clear_job(jobs[l][j]); endfor;
    for a: faddr_t do
      fifo[l][a].gid := 0;
      fifo[l][a].seq := 0;
      fifo[l][a].index := 0;
    endfor;
    read_pointer[l] := 0;
    published_seen[l] := 0;
  endfor;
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
  next_gid := 1;
  last_written := 0;
  for g: gid_t do is_committed[g] := false; is_lost[g] := false; endfor;
  core_resets := 0;
  sdram_resets := 0;
end;

-- core_clk: a capture verdict is accepted with room reserved, or dropped at once
ruleset l: lane_t do
rule "verdict with capture"
  !core_in_reset & next_gid <= RECORDS & !jobs[l][1].valid
==>
var slot: job_index_t;
begin
  if !hold & !flush_pending & initialized_seen & ring_free() >= WORDS
     & fifo_used(l) + reserved[l] + WORDS <= FIFO then
    if jobs[l][0].valid then slot := 1; else slot := 0; endif;
    jobs[l][slot].valid := true;
    jobs[l][slot].stale := false;
    jobs[l][slot].gid := next_gid;
    jobs[l][slot].seq := committed_seq + open_seq;
    jobs[l][slot].done := 0;
    open_seq := open_seq + 1;
    open_ring := open_ring + WORDS;
    reserved[l] := reserved[l] + WORDS;
  endif;
  next_gid := next_gid + 1;
end;
endruleset;

-- the copy writes one entry per cycle, oldest job first
function copy_job(l: lane_t): job_index_t;
begin
  if jobs[l][0].valid & jobs[l][0].done < WORDS then return 0; endif;
  return 1;
end;

ruleset l: lane_t do
rule "copy writes an entry"
  !core_in_reset & !hold & jobs[l][copy_job(l)].valid & !jobs[l][copy_job(l)].stale
  & jobs[l][copy_job(l)].done < WORDS
==>
var j: job_index_t;
begin
  j := copy_job(l);
  fifo[l][(committed[l] + written[l]) % FIFO].gid := jobs[l][j].gid;
  fifo[l][(committed[l] + written[l]) % FIFO].seq := jobs[l][j].seq;
  fifo[l][(committed[l] + written[l]) % FIFO].index := jobs[l][j].done;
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
  reserved[l] := reserved[l] - WORDS;
  committed_seq := committed_seq + 1;
  open_seq := open_seq - 1;
  committed_ring := (committed_ring + WORDS) % RING;
  open_ring := open_ring - WORDS;
  is_committed[jobs[l][0].gid] := true;
  pop_job(l);
end;
endruleset;

ruleset l: lane_t do
rule "record dropped by the hold"
  !core_in_reset & jobs[l][0].valid & jobs[l][0].stale
==>
begin
  is_lost[jobs[l][0].gid] := true;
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

-- the flush reaches host_core once the core is out of reset, and clears RING_READ there
rule "ring flushed"
  flush_pending & !hold & !core_in_reset
==>
begin
  flush_pending := false;
  ring_read := 0;
  host_position := 0;
  host_index := 0;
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
  assert is_committed[e.gid] & !is_lost[e.gid] "record read before its commit";
  if !flush_pending then
    assert (ring_position + RING - ring_read) % RING >= (ring_write + RING - ring_read) % RING
      "unread ring word overwritten";
  endif;
  ring[ring_position] := e;
  ring_position := (ring_position + 1) % RING;
  read_pointer[writer_lane] := (read_pointer[writer_lane] + 1) % (2 * FIFO);
  if writer_index = WORDS - 1 then
    assert writer_gid > last_written "record written twice or out of acceptance order";
    last_written := writer_gid;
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
  if !hold & !flush_pending then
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
      if jobs[l][j].valid then is_lost[jobs[l][j].gid] := true; endif;
      clear_job(jobs[l][j]);
    endfor;
    written[l] := 0;
    reserved[l] := 0;
  endfor;
  open_seq := 0;
  open_ring := 0;
end;

rule "core reset releases"
  core_in_reset
==>
begin
  core_in_reset := false;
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
  flush_pending := true;
  clear_pointers();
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

-- every record offered is resolved and every written record reaches the host
rule "all records resolved"
  next_gid > RECORDS & !core_in_reset & !hold & !sdram_in_reset & !flush_pending
  & !jobs[0][0].valid & !jobs[1][0].valid & !writer_busy
  & read_pointer[0] = committed[0] & read_pointer[1] = committed[1]
  & host_position = ring_write & host_index = 0 & ring_read = host_position
==>
begin
end;
