-- RULE SWITCHES
-- Each switch holds the decided rule. The make fragment also runs the model
-- once with each switch inverted and expects a counterexample.
const
  FETCH_INTO_BUFFER: true;          -- F3 always takes its word, never waits in the read register
  COUNT_F3_IN_FLIGHT: true;         -- F1 counts the word in F3 as in flight
  LOAD_USE_BY_STAGE: true;          -- D holds while the load is in X, M1 or M2, not for 3 cycles
  DROP_REDIRECT_CYCLE_FETCH: true;  -- the fetch granted in the redirect cycle is stale too
  KILL_WRONG_PATH: true;            -- the instruction issued in the decision cycle is dropped in X
  SOURCE_FROM_F3: true;             -- a word that F3 writes as the next head has its fields registered

-- SIZES
const
  PCS: 8;
  BANKS: 2;
  DEPTH: 4;

type
  Pc: 0..PCS-1;
  Bank: 0..BANKS-1;
  Count: 0..DEPTH;
  Slot: 0..DEPTH-1;
  Master: enum {FETCH, LSU, SCRUBBER};
  Kind: enum {ALU, MULDIV, BRANCH, LOAD, STORE, PARTIAL};
  Place: enum {IMEM0, IMEM1, OTHER};    -- OTHER is the bus or a peripheral
  Scrub: enum {NO_SCRUB, SCRUB0, SCRUB1};

  -- Fetched word: the read that the core took it from. The last field is not
  -- design state: it is set on every word in flight at a redirect, so that a
  -- stale word is caught even when it has the address that D expects.
  Word: record
    master: Master;
    pc: Pc;
    before_redirect: boolean;
  end;

  Fetch: record
    valid: boolean;
    stale: boolean;
    pc: Pc;
  end;

  -- The last field is not design state: it marks an instruction that D issued
  -- behind a taken branch in X, so that the checks can see it act.
  Instr: record
    valid: boolean;
    pc: Pc;
    kind: Kind;
    place: Place;
    taken: boolean;
    target: Pc;
    wrong_path: boolean;
  end;

  ReadReg: record
    fresh: boolean;                     -- loaded at the end of the last cycle
    word: Word;
  end;

  Pending: record
    valid: boolean;
    word: Word;
  end;

-- STATE
var
  f1_pc: Pc;
  f2: Fetch;
  f3: Fetch;
  buffer: array [Slot] of Word;         -- head is the instruction in D
  count: Count;
  source: Pending;                      -- register read fields, registered for the next head

  redirect: boolean;                    -- X decided a redirect in the last cycle
  redirect_target: Pc;

  x: Instr;
  x_new: boolean;                       -- entered X at the last edge
  m1: Instr;
  m1_step: 0..3;                        -- read, wait, merge, write of a read-modify-write
  m2: Instr;
  m3: Instr;
  use_count: 0..3;

  macro_out: array [Bank] of Pending;
  read_reg: array [Bank] of ReadReg;
  arch_pc: Pc;                          -- next pc in program order

-- PROCEDURES
procedure clear_fetch(var f: Fetch);
begin
  f.valid := false;
  undefine f.stale;
  undefine f.pc;
end;

procedure clear_instr(var i: Instr);
begin
  i.valid := false;
  undefine i.pc;
  undefine i.kind;
  undefine i.place;
  undefine i.taken;
  undefine i.target;
  undefine i.wrong_path;
end;

function bank_of(pc: Pc): Bank;
begin
  return pc % BANKS;
end;

function place_bank(p: Place): Bank;
begin
  if p = IMEM0 then
    return 0;
  end;
  return 1;
end;

function is_load(i: Instr): boolean;
begin
  return i.valid & i.kind = LOAD;
end;

function memory_access(i: Instr): boolean;
begin
  return i.valid & (i.kind = LOAD | i.kind = STORE | i.kind = PARTIAL);
end;

-- X keeps what it needs to finish, M1 to M3 only memory accesses
procedure to_x(var i: Instr);
begin
  undefine i.pc;
  if !(i.kind = LOAD | i.kind = STORE | i.kind = PARTIAL) then
    undefine i.place;
  end;
end;

procedure to_memory(var i: Instr);
begin
  if !memory_access(i) then
    clear_instr(i);
  else
    undefine i.taken;
    undefine i.target;
    undefine i.wrong_path;
  end;
end;

procedure take_word(bank: Bank; master: Master; pc: Pc; var reads: array [Bank] of Pending);
begin
  reads[bank].valid := true;
  reads[bank].word.master := master;
  if master = FETCH then
    reads[bank].word.pc := pc;
    reads[bank].word.before_redirect := false;
  else
    undefine reads[bank].word.pc;
    undefine reads[bank].word.before_redirect;
  end;
end;

procedure mark_before_redirect(var w: Word);
begin
  if !isundefined(w.master) then
    if w.master = FETCH then
      w.before_redirect := true;
    end;
  end;
end;

-- Program addresses matter only relative to each other and by bank, so every
-- address is moved down by the same even amount to keep arch_pc at 0 or 1.
procedure move_pc(var pc: Pc; amount: Pc);
begin
  if !isundefined(pc) then
    pc := (pc + PCS - amount) % PCS;
  end;
end;

procedure normalize();
var
  amount: Pc;
begin
  amount := arch_pc - arch_pc % BANKS;
  move_pc(arch_pc, amount);
  move_pc(f1_pc, amount);
  move_pc(f2.pc, amount);
  move_pc(f3.pc, amount);
  for s: Slot do
    move_pc(buffer[s].pc, amount);
  endfor;
  move_pc(source.word.pc, amount);
  for b: Bank do
    move_pc(macro_out[b].word.pc, amount);
    move_pc(read_reg[b].word.pc, amount);
  endfor;
  move_pc(x.target, amount);
  move_pc(redirect_target, amount);
end;

-- START: boot is done, the core fetches from 0
startstate "run"
  f1_pc := 0;
  clear_fetch(f2);
  clear_fetch(f3);
  for s: Slot do
    undefine buffer[s];
  endfor;
  count := 0;
  source.valid := false;
  undefine source.word;
  redirect := false;
  undefine redirect_target;
  clear_instr(x);
  x_new := false;
  clear_instr(m1);
  m1_step := 0;
  clear_instr(m2);
  clear_instr(m3);
  use_count := 0;
  for b: Bank do
    macro_out[b].valid := false;
    undefine macro_out[b].word;
    read_reg[b].fresh := false;
    undefine read_reg[b].word;
  endfor;
  arch_pc := 0;
endstartstate;

-- CYCLE
-- Parameters give what the program and the outside do in this cycle: the
-- instruction that D issues, whether a multi-cycle X or M1 access ends, and
-- whether the scrubber asks for a bank.
ruleset kind: Kind; place: Place; dep: boolean; taken: boolean; back: 1..2;
        x_done: boolean; m1_done: boolean; scrub: Scrub do
  rule "cycle"
    (kind = LOAD | kind = STORE | kind = PARTIAL | place = IMEM0)
    & (kind = BRANCH | !taken)
    & (taken | back = 1)
    & (count = 0 -> kind = ALU)
    & (dep -> count > 0 & (is_load(x) | is_load(m1) | is_load(m2) | use_count > 0))
    & (x_done -> x.valid & x.kind = MULDIV)
    & (m1_done -> memory_access(m1) & m1.place = OTHER)
  ==>
  var
    used: array [Bank] of boolean;
    locked: array [Bank] of boolean;
    reads: array [Bank] of Pending;
    m1_go: boolean;
    x_go: boolean;
    d_go: boolean;
    decide: boolean;
    f1_req: boolean;
    f1_gnt: boolean;
    f3_hold: boolean;
    in_flight: 0..2;
    b: Bank;
    head: Word;
    issued: Instr;
    written: boolean;
  begin
    for i: Bank do
      used[i] := false;
      locked[i] := false;
      reads[i].valid := false;
      undefine reads[i].word;
    endfor;

    -- M3: load answer from the read register, two cycles after M1
    if is_load(m3) & m3.place != OTHER then
      b := place_bank(m3.place);
      assert read_reg[b].fresh & read_reg[b].word.master = LSU "load decoded from a stale read register";
    end;

    -- M1: loads and stores win their bank, a partial store holds M1 for three cycles
    m1_go := true;
    if memory_access(m1) & m1.place != OTHER then
      b := place_bank(m1.place);
      used[b] := true;
      if m1.kind = LOAD then
        take_word(b, LSU, 0, reads);
      elsif m1.kind = PARTIAL then
        switch m1_step
        case 0:                         -- read
          take_word(b, LSU, 0, reads);
          m1_go := false;
        case 1:                         -- wait
          locked[b] := true;
          m1_go := false;
        case 2:                         -- merge
          assert read_reg[b].fresh & read_reg[b].word.master = LSU "merge from a stale read register";
          locked[b] := true;
          m1_go := false;
        case 3:                         -- write and grant
        endswitch;
      end;
    elsif memory_access(m1) then
      m1_go := m1_done;
    end;

    -- X: the instruction that entered with the registered redirect is dropped.
    -- A multi-cycle operation ends when the outside says so. A taken branch decides
    -- a redirect in every cycle that it is in X, whether or not it leaves, and fetch
    -- and D act on it one cycle later.
    if KILL_WRONG_PATH & redirect & x_new then
      clear_instr(x);
    end;
    if x.valid then
      assert !x.wrong_path "wrong-path instruction executed in X";
    end;
    x_go := m1_go & (!x.valid | x.kind != MULDIV | x_done);
    decide := x.valid & x.kind = BRANCH & x.taken;

    -- D: the head of the instruction buffer, issued behind a deciding branch too
    d_go := count > 0 & x_go & !redirect;
    if d_go & dep then
      if LOAD_USE_BY_STAGE then
        d_go := !(is_load(x) | is_load(m1) | is_load(m2));
      else
        d_go := use_count = 0;
      end;
    end;

    -- F3: the word is taken from the read register in this cycle, whatever D does
    f3_hold := false;
    if f3.valid & !f3.stale & !redirect then
      if FETCH_INTO_BUFFER then
        assert read_reg[bank_of(f3.pc)].fresh "fetch answer not taken in the cycle after the access";
      else
        f3_hold := count = DEPTH & !d_go;
      end;
    end;

    -- F1: stop while the buffer and the fetches in flight would overflow it
    in_flight := 0;
    if f2.valid & !f2.stale then
      in_flight := in_flight + 1;
    end;
    if COUNT_F3_IN_FLIGHT & f3.valid & !f3.stale then
      in_flight := in_flight + 1;
    end;
    if FETCH_INTO_BUFFER then
      f1_req := count + in_flight < DEPTH;
    else
      f1_req := !f3_hold;
    end;
    b := bank_of(f1_pc);
    f1_gnt := f1_req & !used[b] & !locked[b];
    if f1_gnt then
      used[b] := true;
      take_word(b, FETCH, f1_pc, reads);
    end;

    -- scrubber: any free bank
    if scrub = SCRUB0 & !used[0] & !locked[0] then
      take_word(0, SCRUBBER, 0, reads);
    elsif scrub = SCRUB1 & !used[1] & !locked[1] then
      take_word(1, SCRUBBER, 0, reads);
    end;

    -- EDGE
    -- register read fields for the head after this edge. They are selected from
    -- the state before the edge, as the fetch unit does, and the invariant
    -- compares them with the buffer after it.
    written := f3.valid & !f3.stale & !f3_hold & !redirect;
    if redirect then
      source.valid := false;
      undefine source.word;
    elsif d_go | count = 0 then
      if d_go & count > 1 then
        source.valid := true;
        source.word := buffer[1];
      elsif written & SOURCE_FROM_F3 then
        source.valid := true;
        source.word := read_reg[bank_of(f3.pc)].word;
      else
        source.valid := false;
        undefine source.word;
      end;
    end;

    -- instruction buffer
    if d_go then
      head := buffer[0];
      if !decide then
        assert head.master = FETCH & head.pc = arch_pc & !head.before_redirect "instruction decoded out of order or from a stale read register";
      end;
      for s: Slot do
        if s < DEPTH - 1 then
          buffer[s] := buffer[s + 1];
        end;
      endfor;
      undefine buffer[DEPTH - 1];
      count := count - 1;
      issued.valid := true;
      issued.pc := head.pc;
      issued.kind := kind;
      issued.wrong_path := decide;
      if kind = LOAD | kind = STORE | kind = PARTIAL then
        issued.place := place;
      else
        undefine issued.place;
      end;
      if kind = BRANCH then
        issued.taken := taken;
        if taken then
          issued.target := (head.pc + PCS - back) % PCS;
        else
          undefine issued.target;
        end;
      else
        undefine issued.taken;
        undefine issued.target;
      end;
      if !decide then
        if kind = BRANCH & taken then
          arch_pc := issued.target;
        else
          arch_pc := (head.pc + 1) % PCS;
        end;
      end;
    else
      clear_instr(issued);
    end;

    if redirect then
      for s: Slot do
        undefine buffer[s];
      endfor;
      count := 0;
    elsif written then
      assert count < DEPTH "fetched word lost: instruction buffer full";
      buffer[count] := read_reg[bank_of(f3.pc)].word;
      count := count + 1;
    end;

    -- fetch stages; a redirect makes every fetch granted up to now stale
    if !f3_hold then
      f3 := f2;
      if redirect & f3.valid then
        f3.stale := true;
      end;
      if f1_gnt then
        f2.valid := true;
        f2.stale := redirect & DROP_REDIRECT_CYCLE_FETCH;
        f2.pc := f1_pc;
      else
        clear_fetch(f2);
      end;
    end;
    if redirect then
      f1_pc := redirect_target;
    elsif f1_gnt then
      f1_pc := (f1_pc + 1) % PCS;
    end;

    -- registered redirect, taken before X moves on
    redirect := decide;
    if decide then
      redirect_target := x.target;
    else
      undefine redirect_target;
    end;

    -- execute and memory stages; M2 and M3 never stall
    m3 := m2;
    if !is_load(m3) then
      clear_instr(m3);
    end;
    if m1_go then
      m2 := m1;
      m1_step := 0;
      if x_go then
        m1 := x;
        to_memory(m1);
        x := issued;
        if x.valid then
          to_x(x);
        end;
        x_new := issued.valid;
      else
        clear_instr(m1);
        x_new := false;
      end;
    else
      clear_instr(m2);
      if m1.kind = PARTIAL & m1.place != OTHER then
        m1_step := m1_step + 1;
      end;
      x_new := false;
    end;

    if LOAD_USE_BY_STAGE then
      use_count := 0;
    elsif x_new & x.kind = LOAD then
      use_count := 3;
    elsif use_count > 0 then
      use_count := use_count - 1;
    end;

    if x_new & dep then
      assert !(is_load(m1) | is_load(m2) | is_load(m3)) "load result used before it reaches W";
    end;

    -- macros and read registers
    if redirect then
      for i: Bank do
        mark_before_redirect(reads[i].word);
        mark_before_redirect(macro_out[i].word);
        mark_before_redirect(read_reg[i].word);
      endfor;
    end;
    for i: Bank do
      if macro_out[i].valid then
        read_reg[i].fresh := true;
        read_reg[i].word := macro_out[i].word;
      else
        read_reg[i].fresh := false;
        if FETCH_INTO_BUFFER then
          undefine read_reg[i].word;
        end;
      end;
      macro_out[i] := reads[i];
    endfor;

    normalize();
  endrule;
endruleset;

-- PROPERTIES
invariant "register read fields are those of the head"
  count > 0 -> source.valid & source.word = buffer[0];

liveness "an instruction issues" x_new;
liveness "fetch granted" f2.valid & !f2.stale;
