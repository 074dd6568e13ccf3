-- host request and acknowledge toggles across qspi_sck and core_clk, with core resets

const
  REQUESTS: 3;

type
  id_t: 0..REQUESTS;
  request_t: 1..REQUESTS;
  count_t: 0..2;

var
  -- qspi_sck side
  req: boolean;
  ack_synced: boolean;
  held: id_t;
  outstanding: id_t;
  next_id: 1..REQUESTS + 1;
  reset_seen: boolean;
  completed: array [request_t] of boolean;
  reported: array [request_t] of boolean;

  -- core_clk side
  in_reset: boolean;
  req_synced: boolean;
  last_seen: boolean;
  ack: boolean;
  seen_por: boolean;
  executed: array [request_t] of count_t;
  failed_sticky: boolean;
  resets: 0..2;

startstate
begin
  req := false; ack_synced := false; held := 0; outstanding := 0; next_id := 1; reset_seen := false;
  in_reset := false; req_synced := false; last_seen := false; ack := false; seen_por := false;
  failed_sticky := false; resets := 0;
  for r: request_t do
    completed[r] := false; reported[r] := false; executed[r] := 0;
  endfor;
end;

-- a new request from a completed word or address phase
rule "host issues"
  next_id <= REQUESTS & outstanding = 0
==>
begin
  reset_seen := in_reset;
  if ack_synced = req then
    req := !req;
    held := next_id;
    outstanding := next_id;
  else
    reported[next_id] := true;
  endif;
  next_id := next_id + 1;
end;

-- the transaction ends before the acknowledge: the status byte says not ready or failed
rule "host gives up"
  outstanding != 0
==>
begin
  reported[outstanding] := true;
  outstanding := 0;
end;

rule "acknowledge reaches qspi_sck"
  ack_synced != ack
==>
begin
  ack_synced := ack;
end;

rule "host sees the acknowledge"
  outstanding != 0 & ack_synced = req
==>
begin
  if reset_seen then
    reported[outstanding] := true;
  else
    completed[outstanding] := true;
  endif;
  outstanding := 0;
end;

rule "request reaches core_clk"
  !in_reset & req_synced != req
==>
begin
  req_synced := req;
end;

rule "core executes"
  !in_reset & req_synced != last_seen
==>
begin
  assert held != 0 "request toggle without held data";
  executed[held] := executed[held] + 1;
  last_seen := req_synced;
  ack := req_synced;
  seen_por := req_synced;
end;

-- asynchronous assert also sets the qspi_sck side flag, which needs no clock
rule "core reset asserts"
  !in_reset & resets < 2
==>
begin
  in_reset := true;
  resets := resets + 1;
  req_synced := false;
  last_seen := false;
  ack := false;
  reset_seen := true;
end;

rule "core reset releases"
  in_reset
==>
begin
  in_reset := false;
  req_synced := req;
  if req_synced != seen_por then
    failed_sticky := true;
  endif;
  last_seen := req_synced;
  ack := req_synced;
  seen_por := req_synced;
end;

invariant "no request runs twice"
  forall r: request_t do executed[r] <= 1 endforall;

invariant "a completed request ran once"
  forall r: request_t do completed[r] -> executed[r] = 1 endforall;

invariant "a request that never ran is reported"
  forall r: request_t do
    (r < next_id & r != outstanding & executed[r] = 0) -> (reported[r] | failed_sticky)
  endforall;

-- legitimate end, so that a state with no enabled rule elsewhere counts as a deadlock
rule "all requests resolved"
  next_id > REQUESTS & outstanding = 0
==>
begin
end;
