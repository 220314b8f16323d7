-- Scoreboard messages between the decoder, the encoder, the history copies and the verifiers.

const
  WIN   : 8;   -- window bytes
  WB    : 2;   -- bytes per word
  NW    : 4;   -- words in the window
  DMIN  : 2;   -- smallest distance read from a history copy
  DMAX  : 5;   -- largest distance
  ENC   : 12;  -- encoder bytes in one run
  KWAIT : 2;   -- lookups a rebuild insert loses before it takes the port
  PMAX  : 31;

type
  pos_t  : 0..PMAX;
  val_t  : -1..PMAX;  -- -1 is undefined data
  lane_t : 0..WB-1;
  addr_t : 0..WIN-1;
  word_t : 0..(PMAX / WB);
  mask_t : array [lane_t] of boolean;

  kind_t : enum { DATA, CLOSE };
  land_t : record
    kind : kind_t;
    pos  : pos_t;
  end;

  op_t : record
    land : boolean;
    copy3 : boolean;  -- also written to hist3
    word : word_t;
    mask : mask_t;
  end;

  part_t : record
    v    : boolean;
    word : word_t;
    mask : mask_t;
  end;

var
  n       : pos_t;
  first   : pos_t;

  -- decoder
  dec     : pos_t;
  active  : boolean;                   -- rb_active
  insok   : boolean;
  waited  : 0..KWAIT;
  landq   : array [0..1] of land_t;
  landc   : 0..2;

  -- encoder and verifier
  gen     : pos_t;
  encq    : array [0..1] of pos_t;
  encc    : 0..2;
  want    : 0..PMAX + 1;               -- stalled on this source, PMAX + 1 for none

  -- scoreboard
  seen    : pos_t;                     -- encoder bytes taken
  pend    : part_t;
  lcur    : part_t;
  lword   : part_t;                    -- complete landing word waiting for the port
  over    : boolean;                   -- end of the rebuild seen
  wmark   : pos_t;
  inflight : 0..2;                     -- landing writes not yet acknowledged
  wq      : array [0..1] of op_t;
  wqc     : 0..2;
  acks    : array [0..1] of word_t;
  ackc    : 0..2;

  -- history copies
  mem     : array [addr_t] of val_t;   -- hist0 to hist2
  mem3    : array [addr_t] of val_t;   -- hist3
  written3 : 0..WIN;                   -- encoder bytes in hist3 after the rebuild
  slot3   : boolean;

-- HELPERS

function emptymask() : mask_t;
var m : mask_t;
begin
  for l : lane_t do m[l] := false; end;
  return m;
end;

function anymask(m : mask_t) : boolean;
begin
  for l : lane_t do
    if m[l] then return true; end;
  end;
  return false;
end;

procedure clearpart(var p : part_t);
begin
  p.v := false;
  undefine p.word;
  undefine p.mask;
end;

procedure pushwrite(land : boolean; copy3 : boolean; word : word_t; mask : mask_t);
begin
  assert wqc < 2 "write queue overflow";
  wq[wqc].land := land;
  wq[wqc].copy3 := copy3;
  wq[wqc].word := word;
  wq[wqc].mask := mask;
  wqc := wqc + 1;
end;

function stalled() : boolean;
begin
  return want <= PMAX;
end;

-- Every encoder byte of the word is taken and written, and no encoder write
-- to the word is waiting. The pipeline model shows this for every byte at
-- DMIN or more behind the encoder.
function settled(r : pos_t) : boolean;
var
  w : word_t;
begin
  w := r / WB;
  if w * WB + WB - 1 < n then return true; end;
  if w * WB + WB - 1 >= seen then return false; end;
  if pend.v then
    if pend.word = w then return false; end;
  end;
  for i : 0..1 do
    if i < wqc then
      if !wq[i].land & wq[i].word = w then return false; end;
    end;
  end;
  return true;
end;

-- The boundary word that holds N - 1 counts as not landed until the
-- watermark reaches N.
function pending(s : pos_t) : boolean;
begin
  if wmark >= n then return false; end;
  if s >= wmark & s < n then return true; end;
  return s / WB = (n - 1) / WB & n % WB != 0;
end;

procedure start(offset : pos_t);
begin
  n := offset;
  if n > WIN then first := n - WIN; else first := 0; end;
  dec := 0;
  active := n > 0;
  insok := false;
  waited := 0;
  for i : 0..1 do undefine landq[i]; end;
  landc := 0;
  gen := n;
  for i : 0..1 do undefine encq[i]; end;
  encc := 0;
  want := PMAX + 1;
  seen := n;
  clearpart(pend);
  clearpart(lcur);
  clearpart(lword);
  over := n = 0;
  wmark := first;
  inflight := 0;
  for i : 0..1 do undefine wq[i]; end;
  wqc := 0;
  for i : 0..1 do undefine acks[i]; end;
  ackc := 0;
  for a : addr_t do mem[a] := -1; mem3[a] := -1; end;
  written3 := 0;
  slot3 := false;
end;

function finished() : boolean;
begin
  return !active & landc = 0 & gen >= n + ENC & encc = 0 & !pend.v
         & !lcur.v & !lword.v & wqc = 0 & ackc = 0 & wmark = n & !stalled();
end;

-- START

ruleset pick : 0..2 do
  startstate "append"
  begin
    if pick = 0 then start(5);
    elsif pick = 1 then start(11);
    else start(12);
    end;
  end;
end;

-- DECODER

rule "decoder insert granted"
  active & dec < n & !insok & (stalled() | waited = KWAIT | gen >= n + ENC)
==>
begin
  insok := true;
  waited := 0;
end;

rule "decoder hands over a byte"
  active & dec < n & insok & landc < 2
==>
begin
  mem3[dec % WIN] := dec;
  landq[landc].kind := DATA;
  landq[landc].pos := dec;
  landc := landc + 1;
  dec := dec + 1;
  insok := false;
end;

rule "decoder ends the rebuild"
  active & dec = n & landc < 2
==>
begin
  landq[landc].kind := CLOSE;
  undefine landq[landc].pos;
  landc := landc + 1;
  active := false;
end;

-- ENCODER

-- The encoder takes a byte only when the word DMIN back is settled.
ruleset hit : boolean do
  rule "encoder sends a byte"
    !stalled() & gen < n + ENC & encc < 2
    & (gen < n + DMIN | settled(gen - DMIN))
  ==>
  begin
    if hit & active & dec < n & !insok then
      if waited = KWAIT then
        insok := true;
        waited := 0;
      else
        waited := waited + 1;
      end;
    end;
    encq[encc] := gen;
    encc := encc + 1;
    gen := gen + 1;
  end;
end;

ruleset k : 0..DMAX - DMIN do
  rule "verifier stalls on the watermark"
    !stalled() & gen >= DMIN + k + 1 & pending(gen - 1 - DMIN - k)
  ==>
  begin
    want := gen - 1 - DMIN - k;
  end;
end;

rule "verifier released"
  stalled() & !pending(want)
==>
begin
  want := PMAX + 1;
end;

-- SCOREBOARD

rule "scoreboard takes an encoder byte"
  encc > 0 & wqc < 2
==>
var b : pos_t;
begin
  b := encq[0];
  assert b = seen "encoder byte out of order";
  if encc = 2 then encq[0] := encq[1]; end;
  undefine encq[encc - 1];
  encc := encc - 1;
  seen := seen + 1;
  if !pend.v then
    pend.v := true;
    pend.word := b / WB;
    pend.mask := emptymask();
  end;
  assert pend.word = b / WB "encoder merge lost a word";
  pend.mask[b % WB] := true;
  if b % WB = WB - 1 then
    pushwrite(false, !active, pend.word, pend.mask);
    clearpart(pend);
  end;
end;

rule "scoreboard writes a partial encoder word"
  pend.v & encc = 0 & wqc < 2
==>
begin
  pushwrite(false, !active, pend.word, pend.mask);
  clearpart(pend);
end;

rule "scoreboard takes a landing message"
  landc > 0 & !lword.v
==>
var b : pos_t;
begin
  if landq[0].kind = CLOSE then
    assert !over "second end of the rebuild";
    over := true;
  else
    assert !over "landing byte after the end of the rebuild";
    b := landq[0].pos;
    if b >= first & b < n then
      if !lcur.v then
        lcur.v := true;
        lcur.word := b / WB;
        lcur.mask := emptymask();
      end;
      assert lcur.word = b / WB "landing bytes out of order";
      lcur.mask[b % WB] := true;
      if b % WB = WB - 1 | b = n - 1 then
        lword := lcur;
        clearpart(lcur);
      end;
    end;
  end;
  landq[0] := landq[1];
  undefine landq[1];
  landc := landc - 1;
  if landc = 0 then undefine landq[0]; end;
end;

rule "scoreboard writes a landing word"
  lword.v & wqc < 2 & inflight < 2
==>
var m : mask_t;
begin
  m := lword.mask;
  for l : lane_t do
    if lword.word * WB + l + WIN < seen then m[l] := false; end;
  end;
  pushwrite(true, false, lword.word, m);
  inflight := inflight + 1;
  clearpart(lword);
end;

rule "scoreboard takes an acknowledge"
  ackc > 0
==>
begin
  assert inflight > 0 "acknowledge without a landing write";
  assert acks[0] = wmark / WB "acknowledge out of order";
  if (wmark / WB) * WB + WB < n then
    wmark := (wmark / WB) * WB + WB;
  else
    wmark := n;
  end;
  inflight := inflight - 1;
  if ackc = 2 then acks[0] := acks[1]; end;
  undefine acks[ackc - 1];
  ackc := ackc - 1;
end;

-- HISTORY COPIES

-- One step of the macros takes at most one write and one read of each copy.
-- A read of the word written in the same step returns undefined data.
ruleset w : boolean; k : 0..DMAX - DMIN + 1; k3 : 0..DMAX - DMIN + 1 do
  rule "history step"
    (w -> (wqc > 0 & ackc < 2))
    & (k > 0 -> (gen >= DMIN + k & !stalled() & !pending(gen - DMIN - k) & settled(gen - DMIN - k)))
    & (k3 > 0 -> (gen >= DMIN + k3 & !stalled() & slot3 & settled(gen - DMIN - k3)))
    & (w | k > 0 | k3 > 0)
  ==>
  var
    o : op_t;
    a : addr_t;
    v : val_t;
    r : 0..PMAX + 1;
    r3 : 0..PMAX + 1;
  begin
    if k > 0 then r := gen - DMIN - k; else r := PMAX + 1; end;
    if k3 > 0 then r3 := gen - DMIN - k3; else r3 := PMAX + 1; end;
    if r <= PMAX then
      assert !(w & anymask(wq[0].mask) & wq[0].word % NW = (r / WB) % NW) "verifier uses a word written in the same step";
      assert mem[r % WIN] = r "verifier reads a wrong byte";
    end;
    if r3 <= PMAX then
      assert !(w & wq[0].copy3 & anymask(wq[0].mask) & wq[0].word % NW = (r3 / WB) % NW) "slot 3 uses a word written in the same step";
      assert mem3[r3 % WIN] = r3 "slot 3 reads a wrong byte";
    end;
    if w then
      o := wq[0];
      wq[0] := wq[1];
      undefine wq[1];
      wqc := wqc - 1;
      if wqc = 0 then undefine wq[0]; end;
      for l : lane_t do
        if o.mask[l] then
          a := (o.word * WB + l) % WIN;
          v := o.word * WB + l;
          assert mem[a] < v "older byte written over a newer one";
          mem[a] := v;
          if o.copy3 then
            assert !active "hist3 written by the encoder during the rebuild";
            mem3[a] := v;
            if written3 < WIN then written3 := written3 + 1; end;
          end;
        end;
      end;
      if written3 = WIN then slot3 := true; end;
      if o.land then
        acks[ackc] := o.word;
        ackc := ackc + 1;
      end;
    end;
  end;
end;

rule "next dataset"
  finished()
==>
begin
  for p := n + ENC - WIN to n + ENC - 1 do
    if p >= first then
      assert mem[p % WIN] = p "final window or encoder byte lost";
    end;
  end;
  start(n);
end;

-- PROPERTIES

invariant "watermark within the window"
  wmark >= first & wmark <= n;

invariant "insert starvation bounded"
  waited <= KWAIT;
