-- Bandicoot-EMLU arbiter, decoder and pass scoreboard, one rule per clock edge.
-- The loop is cut to its five registers (arbiter, one per stage, two on the
-- return), the shortest at which a returning pass still meets a write or a
-- first pass in the same slot.

const
  TABLES: 2;
  BANKS: 2;
  PACKETS: 4;
  OPS: 2 * PACKETS;
  FIFO_DEPTH: 2;
  COUNT_MAX: 7;

  -- Design choices, each turned off by the Makefile to show that a check catches it
  LOOKAHEAD_FILTERED: true;
  SHADOW_AT_GRANT: true;
  COUNT_AT_GRANT: true;
  FIRST_STOPS_FOR_WRITE: true;
  CFG_WAITS_FOR_ALL: true;

type
  table_t: 0..TABLES-1;
  bank_t: 0..BANKS-1;
  pass_t: 0..1;
  segments_t: 1..2;
  value_t: 0..3;
  count_t: 0..COUNT_MAX;
  serial_t: 0..OPS;
  seq_t: 0..PACKETS;
  version_t: 0..OPS;

  word_t: enum { W_ZERO, W_P0A, W_P0B, W_P1A, W_P1B, W_S1 };
  kind_t: enum { K_LOOKUP, K_WRITE0, K_WRITE1, K_MOVE, K_MOVE_SAME,
                 K_SEG1, K_SEG0, K_OFF1 };
  target_t: enum { T_ENTRY, T_CONFIG };
  grant_t: enum { G_NONE, G_RETURN, G_NEW };

  slot_t: record
    hit: boolean;
    value: value_t;
  end;
  result_t: array [table_t] of slot_t;

  config_t: record
    segments: segments_t;
    enable: boolean;
  end;
  configs_t: array [table_t] of config_t;
  tables_t: array [table_t] of array [bank_t] of word_t;

  op_t: record
    table: table_t;
    target: target_t;
    bank: bank_t;
    word: word_t;
    config: config_t;
    serial: serial_t;
  end;

  packet_t: record
    kind: kind_t;
    seq: seq_t;
    expect: result_t;
  end;

  -- control field and vector of one loop slot
  lane_t: record
    valid: boolean;
    write: boolean;
    seq: seq_t;
    pass: pass_t;
    last: pass_t;
    result: result_t;
    expect: result_t;
    seen: array [table_t] of version_t;
    op: op_t;
    acted: 0..2;
  end;

var
  -- parser link and reference state
  offered: 0..PACKETS;
  lookups: seq_t;
  serials: serial_t;
  ref_tables: tables_t;
  ref_configs: configs_t;

  -- input side and decoder
  ready_q: boolean;
  fifo: array [0..FIFO_DEPTH-1] of packet_t;
  fifo_count: 0..FIFO_DEPTH;
  dec_q: array [0..1] of op_t;
  dec_count: 0..2;

  -- arbiter
  grant_q: grant_t;
  new_q: lane_t;
  arb_q: lane_t;

  -- scoreboard and shadow configuration
  shadow: configs_t;
  passes_k: segments_t;
  pending: array [table_t] of count_t;
  in_flight: count_t;

  -- stages and return path
  stage_q: array [table_t] of lane_t;
  ret1_q: lane_t;
  ret_q: lane_t;
  tables: tables_t;
  configs: configs_t;
  version: array [table_t] of version_t;

  -- output side
  next_result: seq_t;
  next_drop: serial_t;

-- Entry words

function WordPass(w: word_t): pass_t;
begin
  if w = W_P1A | w = W_P1B then return 1; endif;
  return 0;
end;

function WordPrevious(w: word_t): value_t;
begin
  switch w
  case W_P1A: return 1;
  case W_P1B: return 2;
  else return 0;
  endswitch;
end;

function WordOwn(w: word_t): value_t;
begin
  switch w
  case W_P0A, W_S1: return 1;
  case W_P0B: return 2;
  else return 0;
  endswitch;
end;

function WordAction(w: word_t): value_t;
begin
  switch w
  case W_P1A: return 1;
  case W_P0A, W_P1B: return 2;
  case W_P0B, W_S1: return 3;
  else return 0;
  endswitch;
end;

-- One pass of one table

function StagePass(t: table_t; p: pass_t; s: slot_t; tab: tables_t;
                   cfg: configs_t): slot_t;
var
  r: slot_t;
  h: value_t;
  found: boolean;
  w: word_t;
begin
  r := s;
  if !cfg[t].enable then
    r.hit := false;
    r.value := 0;
    return r;
  endif;
  if p >= cfg[t].segments | (p > 0 & !s.hit) then
    return r;
  endif;

  if p = 0 then h := 0; else h := s.value; endif;
  found := false;
  w := W_ZERO;
  for b: bank_t do
    if !found & tab[t][b] != W_ZERO & WordPass(tab[t][b]) = p
       & WordPrevious(tab[t][b]) = h then
      found := true;
      w := tab[t][b];
    endif;
  endfor;

  if !found then
    r.hit := false;
    r.value := 0;
  elsif p = cfg[t].segments - 1 then
    r.hit := true;
    r.value := WordAction(w);
  else
    r.hit := true;
    r.value := WordOwn(w);
  endif;
  return r;
end;

function Passes(cfg: configs_t): segments_t;
var
  k: segments_t;
begin
  k := 1;
  for t: table_t do
    if cfg[t].enable & cfg[t].segments > k then k := cfg[t].segments; endif;
  endfor;
  return k;
end;

function Reference(tab: tables_t; cfg: configs_t): result_t;
var
  r: result_t;
begin
  for t: table_t do
    r[t].hit := false;
    r[t].value := 0;
  endfor;
  for p := 0 to Passes(cfg) - 1 do
    for t: table_t do
      r[t] := StagePass(t, p, r[t], tab, cfg);
    endfor;
  endfor;
  return r;
end;

-- Configuration packets as write ops

function FirstOp(k: kind_t): op_t;
var
  o: op_t;
begin
  undefine o;
  o.target := T_ENTRY;
  switch k
  case K_WRITE0:
    o.table := 0; o.bank := 0; o.word := W_P0B;
  case K_WRITE1:
    o.table := 0; o.bank := 1; o.word := W_P1B;
  case K_MOVE, K_MOVE_SAME:
    o.table := 1; o.word := W_S1;
    if k = K_MOVE then o.bank := 0; else o.bank := 1; endif;
  case K_SEG1:
    o.table := 1; o.target := T_CONFIG;
    o.config.segments := 2; o.config.enable := true;
  case K_SEG0:
    o.table := 0; o.target := T_CONFIG;
    o.config.segments := 1; o.config.enable := true;
  case K_OFF1:
    o.table := 1; o.target := T_CONFIG;
    o.config.segments := 1; o.config.enable := false;
  else
    error "lookup packet reached the decoder";
  endswitch;
  return o;
end;

function IsMove(k: kind_t): boolean;
begin
  return k = K_MOVE | k = K_MOVE_SAME;
end;

procedure ApplyOp(o: op_t; var tab: tables_t; var cfg: configs_t);
begin
  if o.target = T_ENTRY then
    tab[o.table][o.bank] := o.word;
  else
    cfg[o.table] := o.config;
  endif;
end;

-- Counters

procedure CountUp(var c: count_t);
begin
  if c = COUNT_MAX then error "scoreboard counter wrapped up"; endif;
  c := c + 1;
end;

procedure CountDown(var c: count_t);
begin
  if c = 0 then error "scoreboard counter wrapped down"; endif;
  c := c - 1;
end;

procedure CountFirst();
begin
  for t: table_t do
    if shadow[t].enable & shadow[t].segments > 1 then CountUp(pending[t]); endif;
  endfor;
  CountUp(in_flight);
end;

procedure CountReturn(p: pass_t);
begin
  for t: table_t do
    if shadow[t].enable & shadow[t].segments > 1 & p = shadow[t].segments - 1 then
      CountDown(pending[t]);
    endif;
  endfor;
end;

procedure ShadowWrite(o: op_t);
begin
  shadow[o.table] := o.config;
  passes_k := Passes(shadow);
end;

function WriteMayGo(o: op_t): boolean;
var
  idle: boolean;
begin
  if o.target = T_ENTRY then return pending[o.table] = 0; endif;
  if CFG_WAITS_FOR_ALL then return in_flight = 0; endif;

  -- Weaker hold: no lookup has a pass still to come on any table
  idle := true;
  for t: table_t do
    if pending[t] != 0 then idle := false; endif;
  endfor;
  return idle;
end;

-- One stage register takes its slot

function Stage(t: table_t; s: lane_t): lane_t;
var
  r: lane_t;
begin
  r := s;
  if !r.valid then return r; endif;

  if r.write then
    if r.op.table = t then
      if r.acted != 0 then error "write op acted twice"; endif;
      r.acted := 1;
      ApplyOp(r.op, tables, configs);
      if version[t] = OPS then error "version counter wrapped"; endif;
      version[t] := version[t] + 1;
    endif;
    return r;
  endif;

  if configs[t].enable & r.pass < configs[t].segments then
    if r.pass = 0 then
      r.seen[t] := version[t];
    else
      assert r.seen[t] = version[t] "folded lookup saw old and new entries";
    endif;
  endif;
  r.result[t] := StagePass(t, r.pass, r.result[t], tables, configs);
  return r;
end;

function Empty(): lane_t;
var
  r: lane_t;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function Returning(s: lane_t): boolean;
begin
  if !s.valid then return false; endif;
  if s.write then return false; endif;
  return s.pass != s.last;
end;

-- One clock edge; take is the parser handshake of this cycle

procedure Clock(take: boolean; k: kind_t);
var
  look_ahead: boolean;
  grant: grant_t;
  granted: lane_t;
  issue: lane_t;
  o: op_t;
  p: packet_t;
  pop_head: boolean;
begin
  -- Grant for the next cycle, from the return look-ahead
  if LOOKAHEAD_FILTERED then
    look_ahead := Returning(ret1_q);
  else
    look_ahead := ret1_q.valid;
  endif;
  granted := Empty();
  pop_head := false;
  if look_ahead then
    grant := G_RETURN;
    if COUNT_AT_GRANT & Returning(ret1_q) then CountReturn(ret1_q.pass + 1); endif;
  elsif dec_count > 0 & WriteMayGo(dec_q[0]) then
    grant := G_NEW;
    granted.valid := true;
    granted.write := true;
    granted.op := dec_q[0];
    granted.acted := 0;
    if SHADOW_AT_GRANT & dec_q[0].target = T_CONFIG then ShadowWrite(dec_q[0]); endif;
    dec_q[0] := dec_q[1];
    undefine dec_q[1];
    dec_count := dec_count - 1;
    if dec_count = 0 then undefine dec_q[0]; endif;
  elsif fifo_count > 0 & fifo[0].kind = K_LOOKUP
        & (dec_count = 0 | !FIRST_STOPS_FOR_WRITE) then
    grant := G_NEW;
    granted.valid := true;
    granted.write := false;
    granted.seq := fifo[0].seq;
    granted.expect := fifo[0].expect;
    granted.pass := 0;
    granted.last := passes_k - 1;
    for t: table_t do
      granted.result[t].hit := false;
      granted.result[t].value := 0;
    endfor;
    if COUNT_AT_GRANT then CountFirst(); endif;
    pop_head := true;
  else
    grant := G_NONE;
  endif;

  -- Arbiter mux, selected by last cycle's grant
  if grant_q = G_RETURN then
    issue := ret_q;
    if !issue.valid then error "return granted to an empty slot"; endif;
    if !issue.write then
      if issue.pass = issue.last then error "finished packet sent round again"; endif;
      issue.pass := issue.pass + 1;
      if !COUNT_AT_GRANT then CountReturn(issue.pass); endif;
    endif;
  elsif grant_q = G_NEW then
    issue := new_q;
    if !issue.write & !COUNT_AT_GRANT then CountFirst(); endif;
    if issue.write & !SHADOW_AT_GRANT & issue.op.target = T_CONFIG then
      ShadowWrite(issue.op);
    endif;
  else
    issue := Empty();
  endif;
  if Returning(ret_q) & grant_q != G_RETURN then error "returning pass lost"; endif;

  -- Landing register: finished packets leave, write slots are dropped
  if ret_q.valid then
    if ret_q.write then
      if ret_q.acted != 1 then error "write op returned without acting once"; endif;
      if ret_q.op.serial != next_drop then error "write op returned out of order"; endif;
      next_drop := next_drop + 1;
    elsif ret_q.pass = ret_q.last then
      if ret_q.seq != next_result then error "result out of arrival order"; endif;
      assert ret_q.result = ret_q.expect "lookup result differs from the state at its arrival";
      next_result := next_result + 1;
      CountDown(in_flight);
    endif;
  endif;

  -- Loop registers
  ret_q := ret1_q;
  ret1_q := stage_q[TABLES - 1];
  for t := TABLES - 1 to 1 by -1 do
    stage_q[t] := Stage(t, stage_q[t - 1]);
  endfor;
  stage_q[0] := Stage(0, arb_q);
  arb_q := issue;

  -- Decoder takes a configuration packet from the head
  if !pop_head & dec_count = 0 & fifo_count > 0 & fifo[0].kind != K_LOOKUP then
    dec_q[0] := FirstOp(fifo[0].kind);
    dec_q[0].serial := serials;
    dec_count := 1;
    if IsMove(fifo[0].kind) then
      dec_q[1] := dec_q[0];
      if fifo[0].kind = K_MOVE then dec_q[1].bank := 1; endif;
      dec_q[1].word := W_ZERO;
      dec_q[1].serial := serials + 1;
      dec_count := 2;
    endif;
    serials := serials + dec_count;
    pop_head := true;
  endif;
  if pop_head then
    for i := 0 to FIFO_DEPTH - 2 do fifo[i] := fifo[i + 1]; endfor;
    undefine fifo[FIFO_DEPTH - 1];
    fifo_count := fifo_count - 1;
  endif;

  -- Parser link
  if take then
    undefine p;
    p.kind := k;
    if k = K_LOOKUP then
      p.seq := lookups;
      p.expect := Reference(ref_tables, ref_configs);
      lookups := lookups + 1;
    else
      o := FirstOp(k);
      ApplyOp(o, ref_tables, ref_configs);
      if IsMove(k) then
        if k = K_MOVE then o.bank := 1; endif;
        o.word := W_ZERO;
        ApplyOp(o, ref_tables, ref_configs);
      endif;
    endif;
    if fifo_count = FIFO_DEPTH then error "input FIFO overflow"; endif;
    fifo[fifo_count] := p;
    fifo_count := fifo_count + 1;
    offered := offered + 1;
  endif;
  ready_q := fifo_count < FIFO_DEPTH;

  grant_q := grant;
  new_q := granted;
end;

ruleset k: kind_t do
  rule "clock, packet crosses the parser link"
    ready_q & offered < PACKETS
  ==>
  begin
    Clock(true, k);
  endrule;
endruleset;

rule "clock"
  true
==>
begin
  Clock(false, K_LOOKUP);
endrule;

startstate "configured"
begin
  offered := 0;
  lookups := 0;
  serials := 0;

  -- table 0: two-segment chain; table 1: one-segment entry in bank 1
  tables[0][0] := W_P0A;
  tables[0][1] := W_P1A;
  tables[1][0] := W_ZERO;
  tables[1][1] := W_S1;
  configs[0].segments := 2;
  configs[0].enable := true;
  configs[1].segments := 1;
  configs[1].enable := true;
  ref_tables := tables;
  ref_configs := configs;
  shadow := configs;
  passes_k := Passes(configs);
  for t: table_t do
    pending[t] := 0;
    version[t] := 0;
  endfor;
  in_flight := 0;

  ready_q := true;
  undefine fifo;
  fifo_count := 0;
  undefine dec_q;
  dec_count := 0;
  grant_q := G_NONE;
  new_q := Empty();
  arb_q := Empty();
  for t: table_t do stage_q[t] := Empty(); endfor;
  ret1_q := Empty();
  ret_q := Empty();
  next_result := 0;
  next_drop := 0;
endstartstate;

invariant "K follows the shadow configuration"
  passes_k = Passes(shadow);

invariant "no lookup counted without being in flight"
  forall t: table_t do pending[t] <= in_flight endforall;

liveness "every packet and write leaves"
  offered = PACKETS & fifo_count = 0 & dec_count = 0 & grant_q = G_NONE
  & !arb_q.valid & !ret1_q.valid & !ret_q.valid
  & forall t: table_t do !stage_q[t].valid endforall;
