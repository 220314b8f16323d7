-- Scoreboard write port, landing and watermark stall, one rule per clock cycle.

const
  WIN   : 16;  -- window bytes
  WB    : 4;   -- bytes per word
  NW    : 4;   -- words in the window
  DMIN  : 4;   -- smallest distance read from the SRAM
  DMAX  : 5;   -- largest distance, the window less the write lead and a word
  ENC   : 18;  -- encoder bytes in one run
  PMAX  : 47;

type
  pos_t  : 0..PMAX;
  val_t  : -1..PMAX;  -- -1 is undefined data
  lane_t : 0..WB-1;
  addr_t : 0..WIN-1;
  word_t : 0..11;
  mask_t : array [lane_t] of boolean;
  pick_t : 0..2;  -- no candidate, DMIN or DMAX
  group_t : 0..2; -- no group, one byte or four bytes

  pair_t : record
    v   : boolean;
    pos : pos_t;
    two : boolean;
    la  : boolean;
  end;

  op_t : record
    v    : boolean;
    land : boolean;
    word : word_t;
    mask : mask_t;
  end;

  part_t : record
    v    : boolean;
    word : word_t;
    mask : mask_t;
    full : boolean;
  end;

  entry_t : record
    word : word_t;
    mask : mask_t;
  end;

var
  n      : pos_t;                      -- append offset N
  first  : pos_t;                      -- max(0, N - WIN)
  st     : array [1..4] of pair_t;     -- encoder cycles 1 to 4
  fresh  : boolean;                    -- the cycle-1 pair arrived this cycle
  dist   : 0..DMAX;                    -- distance of the cycle-4 pair, 0 for none
  gen    : pos_t;                      -- next encoder position
  enc    : pos_t;                      -- encoder bytes seen at cycle 1 end here
  pend   : part_t;                     -- encoder merge register
  wr1    : op_t;                       -- write port register
  wr2    : op_t;                       -- channel register at the macro pins
  sram   : array [addr_t] of val_t;
  wmark  : pos_t;
  cur    : part_t;                     -- landing word being assembled
  fifo   : array [0..1] of entry_t;
  count  : 0..2;
  dec    : pos_t;                      -- next position the decoder hands over

-- HELPERS

procedure clearop(var o : op_t);
begin
  o.v := false;
  undefine o.land;
  undefine o.word;
  undefine o.mask;
end;

procedure clearpart(var p : part_t);
begin
  p.v := false;
  undefine p.word;
  undefine p.mask;
  undefine p.full;
end;

procedure clearpair(var p : pair_t);
begin
  p.v := false;
  undefine p.pos;
  undefine p.two;
  undefine p.la;
end;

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

function lastsource(q : pos_t; two : boolean; la : boolean; d : pos_t) : pos_t;
begin
  if la then return q + 2 - d; end;
  if two then return q + 1 - d; end;
  return q - d;
end;

function needed(i : 0..2; two : boolean; la : boolean) : boolean;
begin
  if i = 0 then return true; end;
  if i = 1 then return two; end;
  return la;
end;

-- Landing bytes go into the assembly word. A word is complete at lane 3 or
-- at N - 1, and only the last word of the window can complete second.
procedure landbyte(b : pos_t; var second : boolean);
begin
  if b < first | b >= n then return; end;
  if !cur.v then
    cur.v := true;
    cur.word := b / WB;
    cur.mask := emptymask();
    cur.full := false;
  end;
  assert cur.word = b / WB "landing bytes out of order";
  assert !cur.full "landing byte after the last word";
  cur.mask[b % WB] := true;
  if b % WB = WB - 1 | b = n - 1 then
    if !second then
      assert count < 2 "landing queue overflow";
      fifo[count].word := cur.word;
      fifo[count].mask := cur.mask;
      count := count + 1;
      clearpart(cur);
      second := true;
    else
      assert b = n - 1 "second completion that is not the last word";
      cur.full := true;
    end;
  end;
end;

-- START

procedure start(offset : pos_t);
begin
  n := offset;
  if n > WIN then first := n - WIN; else first := 0; end;
  for k : 1..4 do clearpair(st[k]); end;
  fresh := false;
  dist := 0;
  gen := n;
  enc := n;
  clearpart(pend);
  clearop(wr1);
  clearop(wr2);
  for a : addr_t do sram[a] := -1; end;
  wmark := first;
  clearpart(cur);
  for i : 0..1 do undefine fifo[i]; end;
  count := 0;
  if first >= 2 then dec := first - 2; else dec := 0; end;
end;

ruleset pickn : 0..3 do
  startstate "append"
  begin
    if pickn = 0 then start(0);
    elsif pickn = 1 then start(6);
    elsif pickn = 2 then start(18);
    else start(20);
    end;
  end;
end;

-- ONE CYCLE

function finished() : boolean;
begin
  return gen >= n + ENC & !st[1].v & !st[2].v & !st[3].v & !st[4].v
         & !pend.v & !wr1.v & !wr2.v & dec >= n & count = 0 & !cur.v
         & wmark = n;
end;

ruleset kind : 0..3; pick : pick_t; choice : group_t do
  rule "cycle"
    !finished()
    & (kind = 0 | gen < n + ENC)
    & (pick = 0 | st[3].v)
    & (choice = 0 | (count < 2 & dec < n))
  ==>
  var
    hold    : boolean;
    q       : pos_t;
    s       : pos_t;
    rword   : word_t;
    reading : boolean;
    bad     : boolean;
    ew      : boolean;
    op      : op_t;
    b       : pos_t;
    lane    : lane_t;
    second  : boolean;
    ready   : boolean;
    size    : 0..4;
    group   : 0..4;
    a       : addr_t;
    v       : val_t;
    d       : pos_t;
  begin
    -- watermark check and stall at cycle 4
    hold := false;
    reading := false;
    if st[4].v & dist > 0 then
      q := st[4].pos;
      rword := lastsource(q, st[4].two, st[4].la, dist) / WB;
      for i : 0..2 do
        if needed(i, st[4].two, st[4].la) then
          s := q + i - dist;
          if s / WB = rword & s >= wmark & s < n then hold := true; end;
          if s / WB = rword & wmark < n & s / WB = (n - 1) / WB then hold := true; end;
        end;
      end;
      reading := !hold;
    end;

    -- history read against the SRAM before this edge's write
    if reading then
      bad := wr2.v & anymask(wr2.mask) & wr2.word % NW = rword % NW;
      for i : 0..2 do
        if needed(i, st[4].two, st[4].la) then
          s := q + i - dist;
          if s / WB = rword then
            assert !bad "verifier uses a word written in the same cycle";
            assert sram[s % WIN] = s "verifier reads a wrong byte";
          end;
        end;
      end;
    end;

    -- encoder merge
    ew := st[1].v & fresh;
    clearop(op);
    if ew then
      assert st[1].pos = enc "encoder bytes not contiguous";
      for i : 0..1 do
        if i = 0 | st[1].two then
          b := st[1].pos + i;
          lane := b % WB;
          if !pend.v then
            pend.v := true;
            pend.word := b / WB;
            pend.mask := emptymask();
            pend.full := false;
          end;
          assert pend.word = b / WB "encoder merge lost a word";
          pend.mask[lane] := true;
          if lane = WB - 1 then
            assert !op.v "two encoder words in one cycle";
            op.v := true;
            op.land := false;
            op.word := pend.word;
            op.mask := pend.mask;
            clearpart(pend);
          end;
        end;
      end;
    elsif pend.v then
      op.v := true;
      op.land := false;
      op.word := pend.word;
      op.mask := pend.mask;
      clearpart(pend);
    end;

    -- landing write in a free slot, newer encoder bytes masked off
    ready := count < 2;
    if !op.v & count > 0 then
      op.v := true;
      op.land := true;
      op.word := fifo[0].word;
      op.mask := fifo[0].mask;
      for l : lane_t do
        if fifo[0].word * WB + l + WIN < enc then op.mask[l] := false; end;
      end;
      fifo[0] := fifo[1];
      undefine fifo[1];
      count := count - 1;
      if count = 0 then undefine fifo[0]; end;
    end;
    if cur.v & count < 2 then
      if cur.full then
        fifo[count].word := cur.word;
        fifo[count].mask := cur.mask;
        count := count + 1;
        clearpart(cur);
      end;
    end;

    -- SRAM write at this edge, watermark follows it
    if wr2.v then
      for l : lane_t do
        if wr2.mask[l] then
          a := (wr2.word * WB + l) % WIN;
          v := wr2.word * WB + l;
          assert sram[a] < v "older byte written over a newer one";
          sram[a] := v;
        end;
      end;
      if wr2.land then
        assert wr2.word = wmark / WB "landing write out of order";
        if (wmark / WB) * WB + WB < n then
          wmark := (wmark / WB) * WB + WB;
        else
          wmark := n;
        end;
        for p := (wmark - 1) / WB * WB to wmark - 1 do
          if p >= first then
            assert sram[p % WIN] >= p | p + WIN < enc "watermark passes a byte that is not landed";
          end;
        end;
      end;
    end;
    wr2 := wr1;
    wr1 := op;

    -- encoder position
    if ew then
      if st[1].two then enc := enc + 2; else enc := enc + 1; end;
    end;

    -- landing group from the decoder
    if choice > 0 & ready & dec < n then
      if choice = 1 then group := 1; else group := 4; end;
      if dec + group <= n then size := group; else size := n - dec; end;
      second := false;
      for i : 0..3 do
        if i < size then landbyte(dec + i, second); end;
      end;
      dec := dec + size;
    end;

    -- pipeline advance
    if hold then
      fresh := false;
    else
      st[4] := st[3];
      dist := 0;
      if st[3].v & pick > 0 then
        if pick = 1 then d := DMIN; else d := DMAX; end;
        if d <= st[3].pos then dist := d; end;
      end;
      st[3] := st[2];
      st[2] := st[1];
      if kind > 0 & gen < n + ENC then
        st[1].v := true;
        st[1].pos := gen;
        st[1].two := kind >= 2 & gen + 1 < n + ENC;
        st[1].la := kind = 3 & st[1].two & gen + 2 < n + ENC;
        if st[1].two then gen := gen + 2; else gen := gen + 1; end;
        fresh := true;
      else
        clearpair(st[1]);
        fresh := false;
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
      assert sram[p % WIN] = p "final window or encoder byte lost";
    end;
  end;
  start(n);
end;

-- PROPERTIES

invariant "watermark within the window"
  wmark >= first & wmark <= n;

