-- WOU message model

const
  NUM_PASIDS : 2;
  NUM_SLOTS : 1;
  NUM_LINES : 2;
  NUM_MISSES : 2;
  NUM_WAYS : 1;
  NUM_EPOCHS : 3;
  MESH_CREDITS : 1;
  INGRESS_DEPTH : 2;
  NUM_SEQ : 4;

  -- Each rule is in force at 1. Setting one to 0 gives its counterexample.
  RULE_JOIN_EPOCH : 1;
  RULE_RESPONSE_EPOCH : 1;
  RULE_INV_IN_ORDER : 1;
  RULE_HELD_TO_LAST_FLIT : 1;
  RULE_RESPONDED_ENTRY : 1;

type
  Pasid : 0..NUM_PASIDS-1;
  Slot : 0..NUM_SLOTS-1;
  Line : 0..NUM_LINES-1;
  Miss : 0..NUM_MISSES-1;
  Way : 0..NUM_WAYS-1;
  Epoch : 0..NUM_EPOCHS-1;
  Seq : 0..NUM_SEQ-1;
  LineCount : 0..NUM_LINES;
  WriteCount : 0..NUM_SEQ;
  Beats : 1..2;

  -- A physical page is named by the mapping it was walked under.
  Page : record
    pasid : Pasid;
    epoch : Epoch;
  end;

  SlotState : enum { SlotFree, SlotActive, SlotTeardown };
  LineState : enum { LineFree, LineWaiting, LineTranslated, LineFaulted, LineDraining };
  MissState : enum { MissFree, MissWalking, MissResponded };
  ItemKind : enum { FirstBeat, SecondBeat, Invalidation };

  SlotEntry : record
    state : SlotState;
    pasid : Pasid;
    epoch : Epoch;
    domainValid : boolean;
    domainEpoch : Epoch;
    head : Line;
    tail : Line;
    listed : LineCount;
    held : LineCount;
  end;

  LineEntry : record
    state : LineState;
    slot : Slot;
    pasid : Pasid;
    epoch : Epoch;
    seq : Seq;
    complete : boolean;
    hasMiss : boolean;
    miss : Miss;
    page : Page;
    hasNext : boolean;
    next : Line;
    beats : Beats;
  end;

  MissEntry : record
    state : MissState;
    slot : Slot;
    pasid : Pasid;
    epoch : Epoch;
    fault : boolean;
    page : Page;
    waiters : LineCount;
  end;

  CacheEntry : record
    valid : boolean;
    slot : Slot;
    epoch : Epoch;
    page : Page;
  end;

  Item : record
    kind : ItemKind;
    pasid : Pasid;
    beats : Beats;
    seq : Seq;
  end;

  Walk : record
    busy : boolean;
    pasid : Pasid;
    epoch : Epoch;
  end;

var
  slots : array [Slot] of SlotEntry;
  lines : array [Line] of LineEntry;
  misses : array [Miss] of MissEntry;
  cache : array [Way] of CacheEntry;
  walker : array [Miss] of Walk;

  ingress : array [0..INGRESS_DEPTH-1] of Item;
  ingressCount : 0..INGRESS_DEPTH;

  -- transaction layer
  writeOpen : boolean;
  openPasid : Pasid;
  openLine : Line;
  openLinePending : boolean;

  -- drain and mesh
  drainBusy : boolean;
  drainLine : Line;
  drainFlits : Beats;
  credits : 0..MESH_CREDITS;
  inMesh : 0..MESH_CREDITS;

  -- teardown
  invActive : boolean;
  invEntered : boolean;
  invPasid : Pasid;
  invWaitTail : boolean;
  invTail : Line;
  invAckReady : boolean;

  -- reference order
  accepted : array [Pasid] of Seq;
  departed : array [Pasid] of Seq;
  outstanding : array [Pasid] of WriteCount;
  invEarlier : WriteCount;

function FreeLines() : LineCount;
var n : LineCount;
begin
  n := 0;
  for l : Line do
    if lines[l].state = LineFree then n := n + 1; endif;
  endfor;
  return n;
end;

function FreeMisses() : 0..NUM_MISSES;
var n : 0..NUM_MISSES;
begin
  n := 0;
  for m : Miss do
    if misses[m].state = MissFree then n := n + 1; endif;
  endfor;
  return n;
end;

function QueuedFirstBeats() : 0..INGRESS_DEPTH;
var n : 0..INGRESS_DEPTH;
begin
  n := 0;
  for i : 0..INGRESS_DEPTH-1 do
    if i < ingressCount then
      if ingress[i].kind = FirstBeat then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function SlotOf(p : Pasid; var found : boolean) : Slot;
begin
  for s : Slot do
    if slots[s].state != SlotFree then
      if slots[s].pasid = p then
        found := true;
        return s;
      endif;
    endif;
  endfor;
  found := false;
  return 0;
end;

function SlotHasMiss(s : Slot) : boolean;
begin
  for m : Miss do
    if misses[m].state != MissFree then
      if misses[m].slot = s then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Walk every list and count each line once
function ListsConsistent() : boolean;
var seen : array [Line] of boolean;
var l : Line;
begin
  for t : Line do seen[t] := false; endfor;
  for s : Slot do
    if slots[s].listed > 0 then
      l := slots[s].head;
      for i : 1..NUM_LINES do
        if i <= slots[s].listed then
          if seen[l] | lines[l].state = LineFree | lines[l].state = LineDraining | lines[l].slot != s then
            return false;
          endif;
          seen[l] := true;
          if i < slots[s].listed then
            if !lines[l].hasNext then return false; endif;
            l := lines[l].next;
          elsif l != slots[s].tail then
            return false;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for t : Line do
    if !seen[t] & lines[t].state != LineFree & lines[t].state != LineDraining then
      return false;
    endif;
  endfor;
  return true;
end;

procedure Push(kind : ItemKind; p : Pasid; beats : Beats; seq : Seq);
begin
  ingress[ingressCount].kind := kind;
  ingress[ingressCount].pasid := p;
  if kind = FirstBeat then
    ingress[ingressCount].beats := beats;
    ingress[ingressCount].seq := seq;
  endif;
  ingressCount := ingressCount + 1;
end;

procedure Pop();
begin
  for i : 0..INGRESS_DEPTH-2 do
    ingress[i] := ingress[i+1];
  endfor;
  ingressCount := ingressCount - 1;
  undefine ingress[INGRESS_DEPTH-1];
end;

-- Bump the epoch, flushing the cache first on a wrap.
procedure BumpEpoch(s : Slot);
begin
  if slots[s].epoch = NUM_EPOCHS-1 then
    for w : Way do
      undefine cache[w];
      cache[w].valid := false;
    endfor;
    slots[s].epoch := 0;
  else
    slots[s].epoch := slots[s].epoch + 1;
  endif;
  slots[s].domainValid := false;
  undefine slots[s].domainEpoch;
end;

procedure Translate(l : Line; m : Miss);
begin
  if misses[m].fault then
    lines[l].state := LineFaulted;
  else
    lines[l].state := LineTranslated;
    lines[l].page := misses[m].page;
  endif;
end;

procedure FreeLine(l : Line);
begin
  undefine lines[l];
  lines[l].state := LineFree;
end;

-- Account a write that has left the block
procedure Depart(l : Line);
var p : Pasid;
var s : Slot;
var m : Miss;
begin
  p := lines[l].pasid;
  s := lines[l].slot;
  assert lines[l].seq = departed[p] "write of a PASID left out of order";
  departed[p] := (departed[p] + 1) % NUM_SEQ;
  outstanding[p] := outstanding[p] - 1;
  if invActive & invPasid = p & invEarlier > 0 then
    invEarlier := invEarlier - 1;
  endif;

  if lines[l].hasMiss then
    m := lines[l].miss;
    misses[m].waiters := misses[m].waiters - 1;
    if misses[m].waiters = 0 & misses[m].state = MissResponded then
      undefine misses[m];
      misses[m].state := MissFree;
    endif;
  endif;

  if RULE_HELD_TO_LAST_FLIT = 1 then
    slots[s].held := slots[s].held - 1;
    if invActive & invEntered & invWaitTail & invTail = l then
      invWaitTail := false;
      invAckReady := true;
    endif;
  endif;

  FreeLine(l);
end;

-- Unlink the head line of a slot
procedure Unlink(s : Slot; l : Line);
begin
  if lines[l].hasNext then
    slots[s].head := lines[l].next;
  else
    undefine slots[s].head;
    if RULE_HELD_TO_LAST_FLIT = 0 then undefine slots[s].tail; endif;
  endif;
  slots[s].listed := slots[s].listed - 1;
  if RULE_HELD_TO_LAST_FLIT = 0 then
    slots[s].held := slots[s].held - 1;
    if invActive & invEntered & invWaitTail & invTail = l then
      invWaitTail := false;
      invAckReady := true;
    endif;
  endif;
end;

-- Match an invalidation against the slots
procedure EnterInvalidation();
var s : Slot;
var found : boolean;
begin
  invEntered := true;
  s := SlotOf(invPasid, found);
  if !found then
    invAckReady := true;
  else
    BumpEpoch(s);
    if slots[s].held = 0 then
      invAckReady := true;
    else
      invWaitTail := true;
      invTail := slots[s].tail;
      slots[s].state := SlotTeardown;
    endif;
  endif;
end;

-- Take a first beat into C1
procedure EnterWrite(p : Pasid; beats : Beats; seq : Seq);
var s : Slot;
var found : boolean;
var bound : boolean;
var l : Line;
var hit : boolean;
var joined : boolean;
begin
  s := SlotOf(p, found);
  bound := false;
  if !found then
    for t : Slot do
      if !found & slots[t].state = SlotFree then
        s := t;
        found := true;
      endif;
    endfor;
    for t : Slot do
      if !found & slots[t].state = SlotActive & slots[t].held = 0 & !SlotHasMiss(t) then
        s := t;
        found := true;
      endif;
    endfor;
    assert found "first beat found no slot";
    if slots[s].state = SlotFree then
      slots[s].epoch := 0;
    else
      BumpEpoch(s);
    endif;
    slots[s].state := SlotActive;
    slots[s].pasid := p;
    slots[s].domainValid := false;
    undefine slots[s].domainEpoch;
    bound := true;
  endif;

  -- take and link a line
  found := false;
  for t : Line do
    if !found & lines[t].state = LineFree then
      l := t;
      found := true;
    endif;
  endfor;
  assert found "first beat found no free line";
  lines[l].state := LineWaiting;
  lines[l].slot := s;
  lines[l].pasid := p;
  lines[l].epoch := slots[s].epoch;
  lines[l].seq := seq;
  lines[l].beats := beats;
  lines[l].complete := (beats = 1);
  lines[l].hasNext := false;
  lines[l].hasMiss := false;
  if slots[s].listed = 0 then
    slots[s].head := l;
  else
    lines[slots[s].tail].hasNext := true;
    lines[slots[s].tail].next := l;
  endif;
  slots[s].tail := l;
  slots[s].listed := slots[s].listed + 1;
  slots[s].held := slots[s].held + 1;
  if beats = 2 then
    openLine := l;
    openLinePending := true;
  endif;

  -- look up the cache
  hit := false;
  if !bound then
    for w : Way do
      if cache[w].valid then
        if cache[w].slot = s & cache[w].epoch = slots[s].epoch then
          assert cache[w].page.pasid = p & cache[w].page.epoch = lines[l].epoch
            "write hit a translation of another epoch";
          lines[l].state := LineTranslated;
          lines[l].page := cache[w].page;
          hit := true;
        endif;
      endif;
    endfor;
  endif;

  -- join or allocate a miss entry
  if !hit then
    joined := false;
    for m : Miss do
      if !joined & misses[m].state != MissFree then
        if misses[m].slot = s & (RULE_JOIN_EPOCH = 0 | misses[m].epoch = lines[l].epoch) then
          joined := true;
          lines[l].hasMiss := true;
          lines[l].miss := m;
          misses[m].waiters := misses[m].waiters + 1;
          if misses[m].state = MissResponded & RULE_RESPONDED_ENTRY = 1 then
            Translate(l, m);
          endif;
        endif;
      endif;
    endfor;
    if !joined then
      for m : Miss do
        if !joined & misses[m].state = MissFree then
          joined := true;
          misses[m].state := MissWalking;
          misses[m].slot := s;
          misses[m].pasid := p;
          misses[m].epoch := lines[l].epoch;
          misses[m].waiters := 1;
          lines[l].hasMiss := true;
          lines[l].miss := m;
          assert !walker[m].busy "walker request for a tag already outstanding";
          walker[m].busy := true;
          walker[m].pasid := p;
          walker[m].epoch := lines[l].epoch;
        endif;
      endfor;
      assert joined "miss found no free entry";
    endif;
  endif;
end;

startstate "reset"
begin
  for s : Slot do
    undefine slots[s];
    slots[s].state := SlotFree;
    slots[s].listed := 0;
    slots[s].held := 0;
    slots[s].domainValid := false;
  endfor;
  for l : Line do
    FreeLine(l);
  endfor;
  for m : Miss do
    undefine misses[m];
    misses[m].state := MissFree;
    undefine walker[m];
    walker[m].busy := false;
  endfor;
  for w : Way do
    undefine cache[w];
    cache[w].valid := false;
  endfor;
  undefine ingress;
  ingressCount := 0;
  writeOpen := false;
  undefine openPasid;
  undefine openLine;
  openLinePending := false;
  drainBusy := false;
  undefine drainLine;
  undefine drainFlits;
  credits := MESH_CREDITS;
  inMesh := 0;
  invActive := false;
  invEntered := false;
  undefine invPasid;
  invWaitTail := false;
  undefine invTail;
  invAckReady := false;
  for p : Pasid do
    accepted[p] := 0;
    departed[p] := 0;
    outstanding[p] := 0;
  endfor;
  invEarlier := 0;
endstartstate;

-- transaction layer
ruleset p : Pasid; beats : Beats do
  rule "first beat"
    !writeOpen & ingressCount < INGRESS_DEPTH
    & FreeLines() > QueuedFirstBeats()
    & FreeMisses() > QueuedFirstBeats()
    & outstanding[p] < NUM_SEQ - 1
  ==>
  begin
    Push(FirstBeat, p, beats, accepted[p]);
    accepted[p] := (accepted[p] + 1) % NUM_SEQ;
    outstanding[p] := outstanding[p] + 1;
    if beats = 2 then
      writeOpen := true;
      openPasid := p;
    endif;
  endrule;
endruleset;

rule "second beat"
  writeOpen & ingressCount < INGRESS_DEPTH
==>
begin
  Push(SecondBeat, openPasid, 2, 0);
  writeOpen := false;
  undefine openPasid;
endrule;

-- invalidation source
ruleset p : Pasid do
  rule "invalidation request"
    !invActive & ingressCount < INGRESS_DEPTH
  ==>
  begin
    invActive := true;
    invPasid := p;
    invEarlier := outstanding[p];
    if RULE_INV_IN_ORDER = 1 then
      Push(Invalidation, p, 1, 0);
    else
      EnterInvalidation();
    endif;
  endrule;
endruleset;

rule "invalidation acknowledge"
  invActive & invAckReady
==>
var s : Slot;
var found : boolean;
begin
  assert invEarlier = 0 "invalidation acknowledged before an earlier write left";
  s := SlotOf(invPasid, found);
  if found then
    if slots[s].state = SlotTeardown then slots[s].state := SlotActive; endif;
  endif;
  invActive := false;
  invEntered := false;
  undefine invPasid;
  invAckReady := false;
  undefine invTail;
endrule;

-- C1 to C3, one item at a time in handshake order
rule "enter first beat"
  ingressCount > 0 & ingress[0].kind = FirstBeat
  & (exists s : Slot do
       slots[s].state = SlotFree
       | (slots[s].state != SlotFree & slots[s].pasid = ingress[0].pasid)
       | (slots[s].state = SlotActive & slots[s].held = 0 & !SlotHasMiss(s))
     endexists)
==>
begin
  EnterWrite(ingress[0].pasid, ingress[0].beats, ingress[0].seq);
  Pop();
endrule;

rule "enter second beat"
  ingressCount > 0 & ingress[0].kind = SecondBeat
==>
begin
  assert openLinePending "second beat without an open write";
  assert lines[openLine].pasid = ingress[0].pasid "second beat of another PASID";
  lines[openLine].complete := true;
  openLinePending := false;
  undefine openLine;
  Pop();
endrule;

rule "enter invalidation"
  ingressCount > 0 & ingress[0].kind = Invalidation
==>
begin
  EnterInvalidation();
  Pop();
endrule;

-- walker
ruleset m : Miss; fault : boolean do
  rule "walker response"
    walker[m].busy
  ==>
  var s : Slot;
  var page : Page;
  var done : boolean;
  begin
    assert misses[m].state = MissWalking "walker response for an entry that is not walking";
    s := misses[m].slot;
    page.pasid := walker[m].pasid;
    page.epoch := walker[m].epoch;
    undefine walker[m];
    walker[m].busy := false;

    misses[m].state := MissResponded;
    misses[m].fault := fault;
    if !fault then misses[m].page := page; endif;

    if RULE_RESPONSE_EPOCH = 0 | slots[s].epoch = misses[m].epoch then
      if !fault then
        done := false;
        for w : Way do
          if !done & !cache[w].valid then
            cache[w].valid := true;
            cache[w].slot := s;
            cache[w].epoch := misses[m].epoch;
            cache[w].page := page;
            done := true;
          endif;
        endfor;
        if !done then
          cache[0].slot := s;
          cache[0].epoch := misses[m].epoch;
          cache[0].page := page;
        endif;
      endif;
      slots[s].domainValid := true;
      slots[s].domainEpoch := misses[m].epoch;
    endif;

    for l : Line do
      if lines[l].state = LineWaiting then
        if lines[l].hasMiss then
          if lines[l].miss = m then Translate(l, m); endif;
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- drain
ruleset s : Slot do
  rule "drain pick"
    !drainBusy & slots[s].listed > 0
    & lines[slots[s].head].complete
    & (lines[slots[s].head].state = LineTranslated | lines[slots[s].head].state = LineFaulted)
  ==>
  var l : Line;
  begin
    l := slots[s].head;
    Unlink(s, l);
    if lines[l].state = LineFaulted then
      Depart(l);
    else
      lines[l].state := LineDraining;
      drainBusy := true;
      drainLine := l;
      drainFlits := lines[l].beats;
    endif;
  endrule;
endruleset;

rule "send flit"
  drainBusy & credits > 0
==>
var l : Line;
begin
  l := drainLine;
  assert lines[l].page.pasid = lines[l].pasid & lines[l].page.epoch = lines[l].epoch
    "flit sent with the translation of another epoch";
  credits := credits - 1;
  inMesh := inMesh + 1;
  if drainFlits = 1 then
    drainBusy := false;
    undefine drainLine;
    undefine drainFlits;
    Depart(l);
  else
    drainFlits := drainFlits - 1;
  endif;
endrule;

rule "mesh credit"
  inMesh > 0
==>
begin
  assert credits < MESH_CREDITS "credit returned with the counter full";
  inMesh := inMesh - 1;
  credits := credits + 1;
endrule;

-- ownership
invariant "a line is linked once"
  forall l : Line do
    lines[l].state = LineFree
    | lines[l].state = LineDraining
    | (exists s : Slot do
         lines[l].slot = s & slots[s].state != SlotFree
       endexists)
  endforall;

invariant "a line is owned by the slot of its PASID"
  forall l : Line do
    lines[l].state = LineFree | lines[l].state = LineDraining
    | (slots[lines[l].slot].state != SlotFree & slots[lines[l].slot].pasid = lines[l].pasid)
  endforall;

invariant "a waiting line has one live miss entry of its slot, epoch and page"
  forall l : Line do
    lines[l].state != LineWaiting
    | (lines[l].hasMiss
       & misses[lines[l].miss].state = MissWalking
       & misses[lines[l].miss].slot = lines[l].slot
       & misses[lines[l].miss].epoch = lines[l].epoch)
  endforall;

invariant "every listed line is on exactly one list"
  ListsConsistent();

-- data
invariant "domain ID is of the current epoch"
  forall s : Slot do
    !slots[s].domainValid | slots[s].domainEpoch = slots[s].epoch
  endforall;

invariant "translated line holds its own epoch's page"
  forall l : Line do
    lines[l].state != LineTranslated
    | (lines[l].page.pasid = lines[l].pasid & lines[l].page.epoch = lines[l].epoch)
  endforall;

-- order
invariant "acknowledgement is not held by later writes"
  !(invActive & invEntered & invEarlier = 0 & !invAckReady);

-- deadlock freedom
liveness "every write leaves and every invalidation is acknowledged"
  !invActive & ingressCount = 0 & !writeOpen
  & forall l : Line do lines[l].state = LineFree endforall;
