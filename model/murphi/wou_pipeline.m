-- WOU pipeline cycle model

const
  NUM_PASIDS : 3;
  NUM_SLOTS : 2;
  NUM_LINES : 2;
  NUM_MISSES : 2;
  NUM_EPOCHS : 3;
  MESH_CREDITS : 1;
  NUM_SEQ : 3;
  NUM_GENS : 2;
  MAX_WRITES : 4;
  MAX_INVALIDATIONS : 1;

  -- Each rule is in force at 1. Setting one to 0 gives its counterexample.
  RULE_EPOCH_IN_REGISTERS : 1;
  RULE_HELD_TO_LAST_FLIT : 1;
  RULE_JOIN_IN_RESPONSE : 1;
  RULE_DROP_STALE_DOMAIN : 1;
  RULE_BIND_MISSES : 1;
  RULE_POP_LINK_BYPASS : 1;
  RULE_MASK_CANDIDATES : 1;
  RULE_READY_COVERS_C3 : 1;
  RULE_RESPONDED_ENTRY : 1;
  RULE_ENTRY_EPOCH : 1;
  RULE_INV_IN_ORDER : 1;
  RULE_CLEAR_DOMAIN : 1;
  RULE_TAIL_SAME_CYCLE : 1;
  RULE_FAULT_IN_DRAIN : 1;

type
  Pasid : scalarset(NUM_PASIDS);
  Slot : 0..NUM_SLOTS-1;
  Line : 0..NUM_LINES-1;
  Miss : 0..NUM_MISSES-1;
  Epoch : 0..NUM_EPOCHS-1;
  Seq : 0..NUM_SEQ-1;
  Gen : 0..NUM_GENS-1;
  LineCount : 0..NUM_LINES;
  WriteCount : 0..NUM_SEQ;
  Beats : 1..2;

  -- A physical page is named by the PASID and mapping generation it was walked for.
  Page : record
    pasid : Pasid;
    gen : Gen;
  end;

  Kind : enum { FirstBeat, SecondBeat, Invalidation };
  SlotState : enum { SlotFree, SlotActive, SlotTeardown };
  LineState : enum { LineFree, LineInPipe, LineWaiting, LineTranslated, LineFaulted, LineSent };
  MissState : enum { MissFree, MissWalking, MissResponded };
  Action : enum { Idle, WriteOne, WriteTwo, UpperBeat, Invalidate };

  Beat : record
    valid : boolean;
    kind : Kind;
    pasid : Pasid;
    beats : Beats;
    seq : Seq;
    gen : Gen;
  end;

  Lookup : record
    valid : boolean;
    slot : Slot;
    line : Line;
    bound : boolean;
    epoch : Epoch;
    tagValid : boolean;
    tagSlot : Slot;
    tagEpoch : Epoch;
    tagPage : Page;
  end;

  Result : record
    valid : boolean;
    slot : Slot;
    line : Line;
    epoch : Epoch;
    hit : boolean;
    page : Page;
  end;

  SlotEntry : record
    state : SlotState;
    pasid : Pasid;
    head : Line;
    tail : Line;
    listed : LineCount;
    held : LineCount;
    domainValid : boolean;
    domainEpoch : Epoch;
  end;

  LineEntry : record
    state : LineState;
    slot : Slot;
    pasid : Pasid;
    seq : Seq;
    gen : Gen;
    beats : Beats;
    complete : boolean;
    next : Line;
    hasMiss : boolean;
    miss : Miss;
    page : Page;
  end;

  MissEntry : record
    state : MissState;
    slot : Slot;
    epoch : Epoch;
    pasid : Pasid;
    gen : Gen;
    fault : boolean;
    page : Page;
    waiters : LineCount;
  end;

  Drain : record
    valid : boolean;
    line : Line;
    half : 0..1;
  end;

  Flit : record
    valid : boolean;
    line : Line;
    last : boolean;
  end;

  State : record
    -- pipeline
    stageI : Beat;
    stageC1 : Beat;
    stageC2 : Lookup;
    stageC3 : Result;
    stageC4 : Drain;
    stageC5 : Drain;
    stageC6 : Flit;

    -- tables
    slots : array [Slot] of SlotEntry;
    lines : array [Line] of LineEntry;
    misses : array [Miss] of MissEntry;
    ctxEpoch : array [Slot] of Epoch;
    tagValid : boolean;
    tagSlot : Slot;
    tagEpoch : Epoch;
    tagPage : Page;

    -- precomputed candidates
    slotCandidateValid : boolean;
    slotCandidate : Slot;
    lineCandidateValid : boolean;
    lineCandidate : Line;

    -- single-port writes waiting for their port
    epochWriteValid : boolean;
    epochWriteSlot : Slot;
    epochWriteValue : Epoch;
    domainWriteValid : boolean;
    domainWriteSlot : Slot;
    domainWriteEpoch : Epoch;

    openValid : boolean;
    openLine : Line;
    writeOpen : boolean;
    openPasid : Pasid;
    openSeq : Seq;
    openGen : Gen;

    roundRobin : Slot;
    credits : 0..MESH_CREDITS;
    inMesh : 0..MESH_CREDITS;

    -- teardown
    invActive : boolean;
    invPasid : Pasid;
    invWaitTail : boolean;
    invTail : Line;
    invAckReady : boolean;
    invEarlier : WriteCount;
    invHandshake : boolean;

    -- reference
    accepted : array [Pasid] of Seq;
    departed : array [Pasid] of Seq;
    outstanding : array [Pasid] of WriteCount;
    gen : array [Pasid] of Gen;

    -- bounds of the run
    writesLeft : 0..MAX_WRITES;
    invalidationsLeft : 0..MAX_INVALIDATIONS;
  end;

var
  st : State;

function FirstBeatsIn(b : Beat) : 0..1;
begin
  if b.valid then
    if b.kind = FirstBeat then return 1; endif;
  endif;
  return 0;
end;

function Takeable(o : State; s : Slot) : boolean;
begin
  if o.slots[s].state = SlotFree then return true; endif;
  if o.slots[s].state != SlotActive | o.slots[s].held > 0 then return false; endif;
  for m : Miss do
    if o.misses[m].state != MissFree then
      if o.misses[m].slot = s then return false; endif;
    endif;
  endfor;
  return true;
end;

function CountFreeLines(o : State) : LineCount;
var n : LineCount;
begin
  n := 0;
  for l : Line do
    if o.lines[l].state = LineFree then n := n + 1; endif;
  endfor;
  return n;
end;

function CountFreeMisses(o : State) : 0..NUM_MISSES;
var n : 0..NUM_MISSES;
begin
  n := 0;
  for m : Miss do
    if o.misses[m].state = MissFree then n := n + 1; endif;
  endfor;
  return n;
end;

function CountTakeable(o : State) : 0..NUM_SLOTS;
var n : 0..NUM_SLOTS;
begin
  n := 0;
  for s : Slot do
    if Takeable(o, s) then n := n + 1; endif;
  endfor;
  return n;
end;

-- tl_ready, registered: computed from the state at the start of the cycle
function TlReady(o : State) : boolean;
var ahead : 0..4;
var lookups : 0..4;
begin
  if o.invHandshake then return false; endif;
  ahead := FirstBeatsIn(o.stageI) + FirstBeatsIn(o.stageC1);
  lookups := ahead;
  if o.stageC2.valid then lookups := lookups + 1; endif;
  if o.stageC3.valid then
    if !o.stageC3.hit then lookups := lookups + 1; endif;
  endif;
  if CountFreeLines(o) <= ahead then return false; endif;
  if CountTakeable(o) <= ahead then return false; endif;
  if RULE_READY_COVERS_C3 = 1 then
    if CountFreeMisses(o) <= lookups then return false; endif;
  else
    if CountFreeMisses(o) <= FirstBeatsIn(o.stageI) then return false; endif;
  endif;
  return true;
end;

-- the lookup port of the cache is taken by C1 when it holds a first beat
function RspReady(o : State) : boolean;
begin
  return FirstBeatsIn(o.stageC1) = 0;
end;

function SlotOf(o : State; p : Pasid; var found : boolean) : Slot;
begin
  for s : Slot do
    if o.slots[s].state != SlotFree then
      if o.slots[s].pasid = p then
        found := true;
        return s;
      endif;
    endif;
  endfor;
  found := false;
  return 0;
end;

function NextEpoch(e : Epoch) : Epoch;
begin
  if e = NUM_EPOCHS-1 then return 0; endif;
  return e + 1;
end;

procedure FreeLine(var n : State; l : Line);
begin
  undefine n.lines[l];
  n.lines[l].state := LineFree;
end;

-- Retire or send the last flit of a line
procedure Depart(var n : State; l : Line; atPop : boolean);
var p : Pasid;
var s : Slot;
var m : Miss;
begin
  p := n.lines[l].pasid;
  s := n.lines[l].slot;
  assert n.lines[l].seq = n.departed[p] "write of a PASID left out of order";
  n.departed[p] := (n.departed[p] + 1) % NUM_SEQ;
  n.outstanding[p] := n.outstanding[p] - 1;
  if n.invActive & n.invPasid = p & n.invEarlier > 0 then
    n.invEarlier := n.invEarlier - 1;
  endif;

  if n.lines[l].hasMiss then
    m := n.lines[l].miss;
    n.misses[m].waiters := n.misses[m].waiters - 1;
  endif;

  if RULE_HELD_TO_LAST_FLIT = 1 | atPop then
    n.slots[s].held := n.slots[s].held - 1;
    if n.slots[s].held = 0 then undefine n.slots[s].tail; endif;
    if n.invWaitTail & n.invTail = l then
      n.invWaitTail := false;
      n.invAckReady := true;
    endif;
  endif;

  FreeLine(n, l);
end;

procedure Translate(var n : State; l : Line; m : Miss; fault : boolean; page : Page);
begin
  if fault then
    n.lines[l].state := LineFaulted;
  else
    n.lines[l].state := LineTranslated;
    n.lines[l].page := page;
  endif;
end;

-- Clear the domain entry when an epoch is written
procedure ClearDomain(var n : State; s : Slot);
begin
  if RULE_CLEAR_DOMAIN = 1 then
    n.slots[s].domainValid := false;
    undefine n.slots[s].domainEpoch;
  endif;
end;

-- Match an invalidation against the slot registers
procedure MatchInvalidation(o : State; var n : State; p : Pasid; var epochPort : boolean);
var s : Slot;
var found : boolean;
begin
  s := SlotOf(o, p, found);
  if !found then
    n.invAckReady := true;
    return;
  endif;
  epochPort := true;
  if RULE_EPOCH_IN_REGISTERS = 1 then
    n.ctxEpoch[s] := NextEpoch(o.ctxEpoch[s]);
    if n.ctxEpoch[s] = 0 then
      undefine n.tagSlot; undefine n.tagEpoch; undefine n.tagPage;
      n.tagValid := false;
    endif;
  else
    n.epochWriteValid := true;
    n.epochWriteSlot := s;
    n.epochWriteValue := NextEpoch(o.ctxEpoch[s]);
  endif;
  ClearDomain(n, s);

  -- A tail line that leaves in this cycle counts as left, else the acknowledgement waits forever.
  if (RULE_TAIL_SAME_CYCLE = 1 & n.slots[s].held = 0) | o.slots[s].held = 0 then
    n.invAckReady := true;
  else
    n.invWaitTail := true;
    n.invTail := o.slots[s].tail;
    n.slots[s].state := SlotTeardown;
  endif;
end;

procedure ResetState();
begin
  undefine st;
  st.stageI.valid := false;
  st.stageC1.valid := false;
  st.stageC2.valid := false;
  st.stageC3.valid := false;
  st.stageC4.valid := false;
  st.stageC5.valid := false;
  st.stageC6.valid := false;
  for s : Slot do
    st.slots[s].state := SlotFree;
    st.slots[s].listed := 0;
    st.slots[s].held := 0;
    st.slots[s].domainValid := false;
    st.ctxEpoch[s] := 0;
  endfor;
  for l : Line do
    st.lines[l].state := LineFree;
  endfor;
  for m : Miss do
    st.misses[m].state := MissFree;
  endfor;
  st.tagValid := false;
  st.slotCandidateValid := true;
  st.slotCandidate := 0;
  st.lineCandidateValid := true;
  st.lineCandidate := 0;
  st.epochWriteValid := false;
  st.domainWriteValid := false;
  st.openValid := false;
  st.writeOpen := false;
  st.roundRobin := 0;
  st.credits := MESH_CREDITS;
  st.inMesh := 0;
  st.invActive := false;
  st.invWaitTail := false;
  st.invAckReady := false;
  st.invEarlier := 0;
  st.invHandshake := false;
  st.writesLeft := MAX_WRITES;
  st.invalidationsLeft := MAX_INVALIDATIONS;
  for p : Pasid do
    st.accepted[p] := 0;
    st.departed[p] := 0;
    st.outstanding[p] := 0;
    st.gen[p] := 0;
  endfor;
end;

startstate "reset"
begin
  ResetState();
endstartstate;

-- inputs offered in this cycle
function Offered(action : Action; var p : Pasid; response : 0..NUM_MISSES; fault : boolean; credit : boolean) : boolean;
begin
  if action = WriteOne | action = WriteTwo then
    if st.writeOpen | !TlReady(st) | st.outstanding[p] >= NUM_SEQ - 1 | st.writesLeft = 0 then return false; endif;
  elsif action = UpperBeat then
    if !st.writeOpen | !TlReady(st) then return false; endif;
  elsif action = Invalidate then
    if st.invActive | st.invalidationsLeft = 0 then return false; endif;
  endif;
  if response != NUM_MISSES then
    if !RspReady(st) | st.misses[response].state != MissWalking then return false; endif;
  elsif fault then
    return false;
  endif;
  if credit & st.inMesh = 0 then return false; endif;
  return true;
end;

-- One core_clk cycle
procedure Cycle(action : Action; var p : Pasid; response : 0..NUM_MISSES; fault : boolean; credit : boolean);
var o : State;
var n : State;
var b : Beat;
var s : Slot;
var l : Line;
var m : Miss;
var found : boolean;
var popped : boolean;
var poppedSlot : Slot;
var linked : boolean;
var linkedSlot : Slot;
var linkedLine : Line;
var epochPort : boolean;
var hit : boolean;
var page : Page;
var done : boolean;
var newDomainWrite : boolean;
begin
  o := st;
  n := st;
  popped := false;
  linked := false;
  epochPort := false;
  newDomainWrite := false;
  n.invHandshake := false;

  -- C6: flit on the mesh, or a faulted line retired without one
  n.stageC6.valid := false;
  undefine n.stageC6.line;
  undefine n.stageC6.last;
  if o.stageC6.valid then
    l := o.stageC6.line;
    if o.lines[l].state != LineFaulted then
      assert o.lines[l].page.pasid = o.lines[l].pasid & o.lines[l].page.gen = o.lines[l].gen
        "flit sent with another mapping's page";
      n.inMesh := n.inMesh + 1;
    endif;
    if o.stageC6.last then
      Depart(n, l, false);
    endif;
  endif;

  -- C5: read a half with a credit
  if o.stageC5.valid then
    l := o.stageC5.line;
    if o.lines[l].state = LineFaulted | o.credits > 0 then
      if o.lines[l].state != LineFaulted then n.credits := o.credits - 1; endif;
      n.stageC6.valid := true;
      n.stageC6.line := l;
      n.stageC6.last := (o.lines[l].state = LineFaulted | o.stageC5.half + 1 = o.lines[l].beats);
      if n.stageC6.last then
        n.stageC5 := o.stageC4;
        n.stageC4.valid := false;
        undefine n.stageC4.line; undefine n.stageC4.half;
      else
        n.stageC5.half := 1;
      endif;
    endif;
  else
    n.stageC5 := o.stageC4;
    n.stageC4.valid := false;
    undefine n.stageC4.line; undefine n.stageC4.half;
  endif;

  -- C4: pick a ready head, round robin
  if !n.stageC4.valid then
    done := false;
    for k : 0..NUM_SLOTS-1 do
      s := (o.roundRobin + k) % NUM_SLOTS;
      if !done & o.slots[s].listed > 0 then
        l := o.slots[s].head;
        if o.lines[l].complete & (o.lines[l].state = LineTranslated | o.lines[l].state = LineFaulted) then
          done := true;
          popped := true;
          poppedSlot := s;
          n.roundRobin := (s + 1) % NUM_SLOTS;
          n.slots[s].listed := o.slots[s].listed - 1;
          if o.slots[s].listed > 1 then
            n.slots[s].head := o.lines[l].next;
          else
            undefine n.slots[s].head;
          endif;
          if o.lines[l].state = LineFaulted & RULE_FAULT_IN_DRAIN = 0 then
            Depart(n, l, true);
          else
            if o.lines[l].state != LineFaulted then n.lines[l].state := LineSent; endif;
            n.stageC4.valid := true;
            n.stageC4.line := l;
            n.stageC4.half := 0;
            if RULE_HELD_TO_LAST_FLIT = 0 then
              n.slots[s].held := n.slots[s].held - 1;
              if n.invWaitTail & n.invTail = l then
                n.invWaitTail := false;
                n.invAckReady := true;
              endif;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- walker response
  if response != NUM_MISSES then
    m := response;
    s := o.misses[m].slot;
    page.pasid := o.misses[m].pasid;
    page.gen := o.misses[m].gen;
    n.misses[m].state := MissResponded;
    n.misses[m].fault := fault;
    if !fault then n.misses[m].page := page; endif;
    if RULE_ENTRY_EPOCH = 0 | o.ctxEpoch[s] = o.misses[m].epoch then
      if !fault then
        n.tagValid := true;
        n.tagSlot := s;
        n.tagEpoch := o.misses[m].epoch;
        n.tagPage := page;
      endif;
      newDomainWrite := true;
      n.domainWriteValid := true;
      n.domainWriteSlot := s;
      n.domainWriteEpoch := o.misses[m].epoch;
    endif;
    for t : Line do
      if o.lines[t].state = LineWaiting then
        if o.lines[t].miss = m then Translate(n, t, m, fault, page); endif;
      endif;
    endfor;
  endif;

  -- C3: header write, join or allocate a miss entry
  n.stageC3.valid := false;
  undefine n.stageC3.slot; undefine n.stageC3.line; undefine n.stageC3.epoch;
  undefine n.stageC3.hit; undefine n.stageC3.page;
  if o.stageC3.valid then
    l := o.stageC3.line;
    s := o.stageC3.slot;
    if o.stageC3.hit then
      n.lines[l].state := LineTranslated;
      n.lines[l].page := o.stageC3.page;
    else
      found := false;
      for t : Miss do
        if !found & o.misses[t].state != MissFree then
          if o.misses[t].slot = s & (RULE_ENTRY_EPOCH = 0 | o.misses[t].epoch = o.stageC3.epoch) then
            found := true;
            m := t;
          endif;
        endif;
      endfor;
      if found then
        n.misses[m].waiters := n.misses[m].waiters + 1;
        n.lines[l].hasMiss := true;
        n.lines[l].miss := m;
        n.lines[l].state := LineWaiting;
        if o.misses[m].state = MissResponded then
          if RULE_RESPONDED_ENTRY = 1 then
            page := o.misses[m].page;
            Translate(n, l, m, o.misses[m].fault, page);
          endif;
        elsif response = m & RULE_JOIN_IN_RESPONSE = 1 then
          page.pasid := o.misses[m].pasid;
          page.gen := o.misses[m].gen;
          Translate(n, l, m, fault, page);
        endif;
      else
        for t : Miss do
          if !found & o.misses[t].state = MissFree then
            found := true;
            m := t;
          endif;
        endfor;
        assert found "miss reached C3 with no free entry";
        n.misses[m].state := MissWalking;
        n.misses[m].slot := s;
        n.misses[m].epoch := o.stageC3.epoch;
        n.misses[m].pasid := o.lines[l].pasid;
        n.misses[m].gen := o.lines[l].gen;
        n.misses[m].waiters := 1;
        n.lines[l].hasMiss := true;
        n.lines[l].miss := m;
        n.lines[l].state := LineWaiting;
        -- walker request carries the domain only if it is of this epoch
        if o.slots[s].domainValid then
          assert o.slots[s].domainEpoch = o.stageC3.epoch "walker request carries a stale domain ID";
        endif;
      endif;
    endif;
  endif;

  -- free responded entries left without lines, after this cycle's joins
  for t : Miss do
    if n.misses[t].state = MissResponded then
      if n.misses[t].waiters = 0 then
        undefine n.misses[t];
        n.misses[t].state := MissFree;
      endif;
    endif;
  endfor;

  -- C2: compare the tag
  n.stageC2.valid := false;
  undefine n.stageC2.slot; undefine n.stageC2.line; undefine n.stageC2.bound;
  undefine n.stageC2.epoch; undefine n.stageC2.tagValid; undefine n.stageC2.tagSlot;
  undefine n.stageC2.tagEpoch; undefine n.stageC2.tagPage;
  if o.stageC2.valid then
    l := o.stageC2.line;
    hit := false;
    if o.stageC2.tagValid & (RULE_BIND_MISSES = 0 | !o.stageC2.bound) then
      if o.stageC2.tagSlot = o.stageC2.slot & o.stageC2.tagEpoch = o.stageC2.epoch then
        hit := true;
        assert o.stageC2.tagPage.pasid = o.lines[l].pasid & o.stageC2.tagPage.gen = o.lines[l].gen
          "write hit a translation of another PASID or an invalidated mapping";
      endif;
    endif;
    n.stageC3.valid := true;
    n.stageC3.slot := o.stageC2.slot;
    n.stageC3.line := l;
    n.stageC3.epoch := o.stageC2.epoch;
    n.stageC3.hit := hit;
    if hit then n.stageC3.page := o.stageC2.tagPage; endif;
  endif;

  -- C1: match, bind, take a line and link it
  n.stageC1 := o.stageI;
  b := o.stageC1;
  if b.valid then
    if b.kind = Invalidation then
      if RULE_INV_IN_ORDER = 1 then
        MatchInvalidation(o, n, b.pasid, epochPort);
      endif;
    elsif b.kind = SecondBeat then
      assert o.openValid "upper beat without an open write";
      n.lines[o.openLine].complete := true;
      n.openValid := false;
      undefine n.openLine;
    else
      s := SlotOf(o, b.pasid, found);
      n.stageC2.bound := false;
      if !found then
        assert o.slotCandidateValid "first beat in C1 found no slot";
        s := o.slotCandidate;
        assert Takeable(o, s) "slot candidate taken under a held line";
        n.slots[s].state := SlotActive;
        n.slots[s].pasid := b.pasid;
        n.stageC2.bound := true;
        epochPort := true;
        ClearDomain(n, s);
        if RULE_EPOCH_IN_REGISTERS = 1 then
          n.ctxEpoch[s] := NextEpoch(o.ctxEpoch[s]);
          if n.ctxEpoch[s] = 0 then
            undefine n.tagSlot; undefine n.tagEpoch; undefine n.tagPage;
            n.tagValid := false;
          endif;
          n.stageC2.epoch := n.ctxEpoch[s];
        else
          n.epochWriteValid := true;
          n.epochWriteSlot := s;
          n.epochWriteValue := NextEpoch(o.ctxEpoch[s]);
          n.stageC2.epoch := o.ctxEpoch[s];
          if RULE_BIND_MISSES = 1 then n.stageC2.epoch := NextEpoch(o.ctxEpoch[s]); endif;
        endif;
      else
        -- the u_ctx read returns the stored word, even when a write holds the port
        n.stageC2.epoch := o.ctxEpoch[s];
      endif;

      assert o.lineCandidateValid "first beat in C1 found no line";
      l := o.lineCandidate;
      assert o.lines[l].state = LineFree "line candidate already in use";
      n.lines[l].state := LineInPipe;
      n.lines[l].slot := s;
      n.lines[l].pasid := b.pasid;
      n.lines[l].seq := b.seq;
      n.lines[l].gen := b.gen;
      n.lines[l].beats := b.beats;
      n.lines[l].complete := (b.beats = 1);
      n.lines[l].hasMiss := false;
      if b.beats = 2 then
        n.openValid := true;
        n.openLine := l;
      endif;

      -- link at the tail, with the pop-and-link bypass
      linked := true;
      linkedSlot := s;
      linkedLine := l;
      if o.slots[s].listed = 0 then
        n.slots[s].head := l;
      elsif popped & poppedSlot = s & o.slots[s].listed = 1 then
        if RULE_POP_LINK_BYPASS = 1 then n.slots[s].head := l; endif;
        n.lines[o.slots[s].tail].next := l;
      else
        n.lines[o.slots[s].tail].next := l;
      endif;
      n.slots[s].tail := l;
      n.slots[s].listed := n.slots[s].listed + 1;
      n.slots[s].held := n.slots[s].held + 1;

      n.stageC2.valid := true;
      n.stageC2.slot := s;
      n.stageC2.line := l;
      n.stageC2.tagValid := o.tagValid;
      if o.tagValid then
        n.stageC2.tagSlot := o.tagSlot;
        n.stageC2.tagEpoch := o.tagEpoch;
        n.stageC2.tagPage := o.tagPage;
      endif;
    endif;
  endif;

  -- epoch write of the previous cycle takes the port
  if o.epochWriteValid then
    n.ctxEpoch[o.epochWriteSlot] := o.epochWriteValue;
    if o.epochWriteValue = 0 then
      undefine n.tagSlot; undefine n.tagEpoch; undefine n.tagPage;
      n.tagValid := false;
    endif;
    if !epochPort then
      n.epochWriteValid := false;
      undefine n.epochWriteSlot;
      undefine n.epochWriteValue;
    endif;
  endif;

  -- domain write, when C1 leaves the port free
  if o.domainWriteValid & !epochPort then
    s := o.domainWriteSlot;
    if RULE_DROP_STALE_DOMAIN = 0 | n.ctxEpoch[s] = o.domainWriteEpoch then
      n.slots[s].domainValid := true;
      n.slots[s].domainEpoch := o.domainWriteEpoch;
    endif;
    if !newDomainWrite then
      n.domainWriteValid := false;
      undefine n.domainWriteSlot;
      undefine n.domainWriteEpoch;
    endif;
  endif;

  -- candidates for the next cycle, masked with this cycle's C1
  n.slotCandidateValid := false;
  undefine n.slotCandidate;
  for t : Slot do
    if !n.slotCandidateValid & o.slots[t].state = SlotFree
       & !(RULE_MASK_CANDIDATES = 1 & linked & linkedSlot = t) then
      n.slotCandidateValid := true;
      n.slotCandidate := t;
    endif;
  endfor;
  for t : Slot do
    if !n.slotCandidateValid & Takeable(o, t)
       & !(RULE_MASK_CANDIDATES = 1 & linked & linkedSlot = t) then
      n.slotCandidateValid := true;
      n.slotCandidate := t;
    endif;
  endfor;
  n.lineCandidateValid := false;
  undefine n.lineCandidate;
  for t : Line do
    if !n.lineCandidateValid & o.lines[t].state = LineFree
       & !(RULE_MASK_CANDIDATES = 1 & linked & linkedLine = t) then
      n.lineCandidateValid := true;
      n.lineCandidate := t;
    endif;
  endfor;

  -- invalidation acknowledge, taken at once
  if o.invAckReady then
    assert o.invEarlier = 0 "invalidation acknowledged before an earlier write left";
    s := SlotOf(o, o.invPasid, found);
    if found then
      if n.slots[s].state = SlotTeardown then n.slots[s].state := SlotActive; endif;
    endif;
    n.invActive := false;
    n.invAckReady := false;
    undefine n.invPasid;
    undefine n.invTail;
  endif;

  -- west edge and invalidation handshakes
  undefine n.stageI;
  n.stageI.valid := false;
  if action = WriteOne | action = WriteTwo then
    n.stageI.valid := true;
    n.stageI.kind := FirstBeat;
    n.stageI.pasid := p;
    n.stageI.seq := o.accepted[p];
    n.stageI.gen := o.gen[p];
    n.accepted[p] := (o.accepted[p] + 1) % NUM_SEQ;
    n.outstanding[p] := n.outstanding[p] + 1;
    n.writesLeft := o.writesLeft - 1;
    if action = WriteOne then
      n.stageI.beats := 1;
    else
      n.stageI.beats := 2;
      n.writeOpen := true;
      n.openPasid := p;
    endif;
  elsif action = UpperBeat then
    n.stageI.valid := true;
    n.stageI.kind := SecondBeat;
    n.stageI.pasid := o.openPasid;
    n.writeOpen := false;
    undefine n.openPasid;
  elsif action = Invalidate then
    n.invActive := true;
    n.invPasid := p;
    n.invEarlier := n.outstanding[p];
    n.invalidationsLeft := o.invalidationsLeft - 1;
    n.invHandshake := true;
    n.gen[p] := (o.gen[p] + 1) % NUM_GENS;
    if RULE_INV_IN_ORDER = 1 then
      n.stageI.valid := true;
      n.stageI.kind := Invalidation;
      n.stageI.pasid := p;
    else
      MatchInvalidation(o, n, p, epochPort);
    endif;
  endif;

  -- mesh credit
  if credit then
    assert n.credits < MESH_CREDITS "credit returned with the counter full";
    n.credits := n.credits + 1;
    n.inMesh := n.inMesh - 1;
  endif;

  st := n;
end;

ruleset action : Action; p : Pasid; response : 0..NUM_MISSES; fault : boolean; credit : boolean do
  rule "cycle"
    (action = WriteOne | action = WriteTwo | action = Invalidate)
    & Offered(action, p, response, fault, credit)
  ==>
  begin
    Cycle(action, p, response, fault, credit);
  endrule;
endruleset;

ruleset action : Action; response : 0..NUM_MISSES; fault : boolean; credit : boolean do
  rule "cycle"
    (action = Idle | action = UpperBeat)
    & Offered(action, st.openPasid, response, fault, credit)
  ==>
  var p : Pasid;
  begin
    Cycle(action, p, response, fault, credit);
  endrule;
endruleset;

-- ownership
invariant "a slot with lines holds its lines"
  forall l : Line do
    st.lines[l].state = LineFree
    | (st.slots[st.lines[l].slot].state != SlotFree & st.slots[st.lines[l].slot].pasid = st.lines[l].pasid)
  endforall;

invariant "a waiting line has a live entry of its slot"
  forall l : Line do
    st.lines[l].state != LineWaiting
    | (st.lines[l].hasMiss & st.misses[st.lines[l].miss].state = MissWalking
       & st.misses[st.lines[l].miss].slot = st.lines[l].slot)
  endforall;

invariant "a listed head is a line of its slot"
  forall s : Slot do
    st.slots[s].listed = 0
    | (!isundefined(st.slots[s].head)
       & st.lines[st.slots[s].head].state != LineFree
       & st.lines[st.slots[s].head].slot = s)
  endforall;

-- data
invariant "domain ID is of the current epoch"
  forall s : Slot do
    !st.slots[s].domainValid | st.slots[s].domainEpoch = st.ctxEpoch[s]
    | (st.epochWriteValid & st.epochWriteSlot = s)
  endforall;

-- deadlock freedom
function Quiet() : boolean;
begin
  if st.invActive | st.writeOpen | st.stageI.valid | st.stageC1.valid | st.inMesh > 0 then
    return false;
  endif;
  for l : Line do
    if st.lines[l].state != LineFree then return false; endif;
  endfor;
  return true;
end;

-- Restart a spent run from reset, so only a stuck state that is not idle stutters.
rule "run complete"
  st.writesLeft = 0 & st.invalidationsLeft = 0 & Quiet()
==>
begin
  ResetState();
endrule;
