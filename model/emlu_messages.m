-- Bandicoot-EMLU table writes, moves and folded lookups as messages.
-- Every slot acts on all stages in the order it is issued, because the loop
-- is in order, and a pass may return at any time after the one ahead of it.

const
  TABLES: 2;
  BANKS: 2;
  PACKETS: 4;
  OPS: 2 * PACKETS;
  LOOP_SLOTS: OPS;
  COUNT_MAX: 7;

  -- Design choices, each turned off by the Makefile to show that a check catches it
  ENTRY_WAITS_FOR_FOLD: true;
  CFG_WAITS_FOR_ALL: true;
  FIRST_STOPS_FOR_WRITE: true;
  FIRST_STOPS_FOR_CLEAR: true;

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

  flight_t: record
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

  -- input FIFO and decoder
  fifo: array [0..PACKETS-1] of packet_t;
  fifo_count: 0..PACKETS;
  dec: array [0..1] of op_t;
  dec_count: 0..2;

  -- scoreboard and shadow configuration
  shadow: configs_t;
  passes_k: segments_t;
  pending: array [table_t] of count_t;
  in_flight: count_t;

  -- loop
  loop: array [0..LOOP_SLOTS-1] of flight_t;
  loop_count: 0..LOOP_SLOTS;

  -- stage memories and registers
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

-- Stages

procedure StagesLookup(var f: flight_t);
begin
  for t: table_t do
    if configs[t].enable & f.pass < configs[t].segments then
      if f.pass = 0 then
        f.seen[t] := version[t];
      else
        assert f.seen[t] = version[t] "folded lookup saw old and new entries";
      endif;
    endif;
    f.result[t] := StagePass(t, f.pass, f.result[t], tables, configs);
  endfor;
end;

procedure StagesWrite(var f: flight_t);
begin
  for t: table_t do
    if f.op.table = t then
      if f.acted != 0 then error "write op acted twice"; endif;
      f.acted := 1;
      ApplyOp(f.op, tables, configs);
      if version[t] = OPS then error "version counter wrapped"; endif;
      version[t] := version[t] + 1;
    endif;
  endfor;
end;

procedure LoopPush(f: flight_t);
begin
  if loop_count = LOOP_SLOTS then error "loop overflow"; endif;
  loop[loop_count] := f;
  loop_count := loop_count + 1;
end;

-- Scoreboard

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

function WriteMayGo(o: op_t): boolean;
begin
  if o.target = T_ENTRY then
    return pending[o.table] = 0 | !ENTRY_WAITS_FOR_FOLD;
  endif;
  if CFG_WAITS_FOR_ALL then return in_flight = 0; endif;

  -- Per-table hold of a register write, which is unsafe
  return pending[o.table] = 0;
end;

-- Parser link: a packet crosses and the reference state moves on

ruleset k: kind_t do
  rule "packet arrives"
    offered < PACKETS
  ==>
  var
    p: packet_t;
    o: op_t;
  begin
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
    fifo[fifo_count] := p;
    fifo_count := fifo_count + 1;
    offered := offered + 1;
  endrule;
endruleset;

-- Decoder takes the head configuration packet

rule "decode"
  fifo_count > 0 & fifo[0].kind != K_LOOKUP & dec_count = 0
==>
begin
  dec[0] := FirstOp(fifo[0].kind);
  dec[0].serial := serials;
  dec_count := 1;
  if IsMove(fifo[0].kind) then
    dec[1] := dec[0];
    if fifo[0].kind = K_MOVE then dec[1].bank := 1; endif;
    dec[1].word := W_ZERO;
    dec[1].serial := serials + 1;
    dec_count := 2;
  endif;
  serials := serials + dec_count;

  for i := 0 to PACKETS - 2 do fifo[i] := fifo[i + 1]; endfor;
  undefine fifo[PACKETS - 1];
  fifo_count := fifo_count - 1;
endrule;

-- Arbiter: a waiting write

rule "issue write"
  dec_count > 0 & WriteMayGo(dec[0])
==>
var
  f: flight_t;
begin
  undefine f;
  f.write := true;
  f.op := dec[0];
  f.acted := 0;
  StagesWrite(f);
  LoopPush(f);

  if dec[0].target = T_CONFIG then
    shadow[dec[0].table] := dec[0].config;
    passes_k := Passes(shadow);
  endif;

  dec[0] := dec[1];
  undefine dec[1];
  dec_count := dec_count - 1;
  if dec_count = 0 then undefine dec[0]; endif;
endrule;

-- Arbiter: a first pass from the head packet

rule "issue first pass"
  fifo_count > 0 & fifo[0].kind = K_LOOKUP
  & (dec_count = 0 | !FIRST_STOPS_FOR_WRITE
     | (!FIRST_STOPS_FOR_CLEAR & dec_count = 1 & dec[0].target = T_ENTRY
        & dec[0].word = W_ZERO))
==>
var
  f: flight_t;
begin
  undefine f;
  f.write := false;
  f.seq := fifo[0].seq;
  f.pass := 0;
  f.last := passes_k - 1;
  f.expect := fifo[0].expect;
  for t: table_t do
    f.result[t].hit := false;
    f.result[t].value := 0;
    if shadow[t].enable & shadow[t].segments > 1 then
      CountUp(pending[t]);
    endif;
  endfor;
  CountUp(in_flight);
  StagesLookup(f);
  LoopPush(f);

  for i := 0 to PACKETS - 2 do fifo[i] := fifo[i + 1]; endfor;
  undefine fifo[PACKETS - 1];
  fifo_count := fifo_count - 1;
endrule;

-- Return path: the oldest slot comes back and takes the next slot first

rule "slot returns"
  loop_count > 0
==>
var
  f: flight_t;
begin
  f := loop[0];
  for i := 0 to LOOP_SLOTS - 2 do loop[i] := loop[i + 1]; endfor;
  undefine loop[LOOP_SLOTS - 1];
  loop_count := loop_count - 1;

  if f.write then
    if f.acted != 1 then error "write op returned without acting once"; endif;
    if f.op.serial != next_drop then error "write op returned out of order"; endif;
    next_drop := next_drop + 1;
  elsif f.pass = f.last then
    if f.seq != next_result then error "result out of arrival order"; endif;
    assert f.result = f.expect "lookup result differs from the state at its arrival";
    next_result := next_result + 1;
    CountDown(in_flight);
  else
    f.pass := f.pass + 1;
    for t: table_t do
      if shadow[t].enable & shadow[t].segments > 1
         & f.pass = shadow[t].segments - 1 then
        CountDown(pending[t]);
      endif;
    endfor;
    StagesLookup(f);
    LoopPush(f);
  endif;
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

  undefine fifo;
  fifo_count := 0;
  undefine dec;
  dec_count := 0;
  for t: table_t do
    pending[t] := 0;
    version[t] := 0;
  endfor;
  in_flight := 0;
  undefine loop;
  loop_count := 0;
  next_result := 0;
  next_drop := 0;
endstartstate;

invariant "shadow configuration matches the stages when no op is in flight"
  loop_count = 0 -> shadow = configs;

invariant "no lookup counted without being in flight"
  forall t: table_t do pending[t] <= in_flight endforall;

liveness "every packet and write leaves"
  offered = PACKETS & fifo_count = 0 & dec_count = 0 & loop_count = 0;
