-- Packet order through slots, header contexts, VL queues and the arbiter

-- One QP is observed and carries PSNs. Every other message belongs to some
-- other QP, has one packet, and only takes slots, contexts and queue
-- entries. VL index DATA_VLS stands for VL15. The engine's 16-entry VL queues
-- are cut to QUEUE_DEPTH, and its 16 header contexts to CONTEXTS. A send of
-- the observed QP takes a free slot even while earlier messages of the QP
-- hold slots, and waits there behind them.
const
  SLOTS : 3;
  CONTEXTS : 4;
  CAP : 2;
  DATA_VLS : 2;
  QUEUE_DEPTH : 2;
  VL15_DEPTH : 2;
  GRANTED_DEPTH : 1;
  PSN_MODULUS : 3;
  MAX_PACKETS : 2;
  VL15 : DATA_VLS;
  OBSERVED_WORDS : 2 * (DATA_VLS + 1);
  DRAIN_LIMIT : 27;

  -- design choices, each set to the value that the engine uses
  NEXT_MESSAGE_AFTER_RELEASE : true;
  WRITEBACK_WITH_RELEASE : true;
  RESERVE_VL15 : true;
  WAIT_IN_SLOT : true;
  HAND_OVER_PSN : true;
  REREAD_AFTER_RELEASE : true;
  ACCEPT_AT_RELEASE : false;

  -- design choices of the header contexts
  RELEASE_AFTER_LAST_GRANT : true;
  PACKET_RECORDS_CONTEXT : true;
  TARGET_HAS_CONTEXT : true;
  OWED_FROM_ACCEPT : true;
  OWED_TO_LAST_HEADER : true;
  OWED_AFTER_RELEASE : true;
  FREE_ONLY_UNOWNED : true;

  -- run set-up: data VLs that never get credit (bit 0 for VL0), whether
  -- the observed QP sends at all, and whether it may use those VLs
  STARVED : 0;
  OBSERVED_QP : true;
  OBSERVED_ON_STARVED : true;

type
  slot_t : scalarset(SLOTS);
  context_t : scalarset(CONTEXTS);
  vl_t : 0..DATA_VLS;
  data_vl_t : 0..DATA_VLS-1;
  owner_t : enum { observed, other };
  psn_t : 0..PSN_MODULUS-1;
  packets_t : 1..MAX_PACKETS;
  left_t : 0..MAX_PACKETS;
  word_t : 0..OBSERVED_WORDS+DATA_VLS+1;

  -- behind names the slots that held earlier messages of the QP at
  -- acceptance and have not been released since
  slot_state_t : record
    busy : boolean;
    owner : owner_t;
    vl : vl_t;
    left : left_t;
    psn : psn_t;
    behind : array [slot_t] of boolean;
    has_context : boolean;
    context : context_t;
  end;

  -- The header fields are cut to the owner and the VL. A context is owed
  -- from its message's acceptance until the message's last header is formed,
  -- and free while no slot owns it and it is not owed.
  context_state_t : record
    owed : boolean;
    owner : owner_t;
    vl : vl_t;
  end;

  -- The owner is not held by the engine. It follows the packet to check the
  -- header.
  descriptor_t : record
    slot : slot_t;
    last : boolean;
    psn : psn_t;
    owner : owner_t;
  end;

  granted_t : record
    vl : vl_t;
    packet : descriptor_t;
    context : context_t;
  end;

var
  -- head of the work-request port
  port_valid : boolean;
  port_owner : owner_t;
  port_vl : vl_t;
  port_packets : packets_t;

  -- context read for the observed send at the port, made a cycle before
  -- it can be accepted
  port_read : boolean;
  port_psn : psn_t;

  -- observed QP in the QP context and address vector tables. The address
  -- vector VL is kept only while a send of the observed QP waits at the
  -- port, since it is read at slot start alone.
  qpc_psn : psn_t;
  av_vl : vl_t;
  writeback_pending : boolean;
  writeback_psn : psn_t;

  slots : array [slot_t] of slot_state_t;
  contexts : array [context_t] of context_state_t;
  queue : array [data_vl_t] of array [0..QUEUE_DEPTH-1] of descriptor_t;
  queue_count : array [data_vl_t] of 0..QUEUE_DEPTH;
  vl15_queue : array [0..VL15_DEPTH-1] of descriptor_t;
  vl15_count : 0..VL15_DEPTH;
  credit : array [data_vl_t] of boolean;
  grant_valid : boolean;
  grant_vl : vl_t;
  granted : array [0..GRANTED_DEPTH-1] of granted_t;
  granted_count : 0..GRANTED_DEPTH;

  -- next PSN of the observed QP expected on the wire
  wire_psn : psn_t;

  -- drain check: requests stop, credit returns, the header builder keeps up
  draining : boolean;
  drain_cycles : 0..DRAIN_LIMIT;

function starved (vl : vl_t) : boolean;
begin
  return vl != VL15 & ((STARVED >> vl) & 1) = 1;
end;

function next_psn (psn : psn_t) : psn_t;
begin
  return (psn + 1) % PSN_MODULUS;
end;

function count_of (vl : vl_t) : 0..VL15_DEPTH;
begin
  if vl = VL15 then
    return vl15_count;
  end;
  return queue_count[vl];
end;

function depth_of (vl : vl_t) : 0..VL15_DEPTH;
begin
  if vl = VL15 then
    return VL15_DEPTH;
  end;
  return QUEUE_DEPTH;
end;

function queued (vl : vl_t; i : 0..QUEUE_DEPTH+VL15_DEPTH) : descriptor_t;
begin
  if vl = VL15 then
    return vl15_queue[i];
  end;
  return queue[vl][i];
end;

function slots_on (vl : vl_t) : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for s : slot_t do
    if slots[s].busy then
      if slots[s].vl = vl then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function data_slots () : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for s : slot_t do
    if slots[s].busy then
      if slots[s].vl != VL15 then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function waiting (s : slot_t) : boolean;
begin
  return exists t : slot_t do slots[s].behind[t] end;
end;

function can_emit (s : slot_t) : boolean;
begin
  if !slots[s].busy then
    return false;
  end;
  if WAIT_IN_SLOT & waiting(s) then
    return false;
  end;
  return slots[s].left > 0
    & count_of(slots[s].vl) < depth_of(slots[s].vl);
end;

-- Every packet of the slot's message is queued, and none is left in its VL
-- queue but one granted at this edge
function can_release (s : slot_t) : boolean;
var
  vl : vl_t;
  entry : descriptor_t;
begin
  if !slots[s].busy then
    return false;
  end;
  if slots[s].left > 0 then
    return false;
  end;
  if !RELEASE_AFTER_LAST_GRANT then
    return true;
  end;
  vl := slots[s].vl;
  for i : 0..QUEUE_DEPTH+VL15_DEPTH-1 do
    if i < count_of(vl) then
      entry := queued(vl, i);
      if entry.slot = s & !(i = 0 & grant_valid & grant_vl = vl) then
        return false;
      end;
    end;
  end;
  return true;
end;

function eligible (vl : data_vl_t) : boolean;
begin
  return queue_count[vl] > 0 & credit[vl];
end;

-- The arbiter picks a data VL at this edge if one has a packet and credit
function arbitrate_data () : boolean;
begin
  return !grant_valid & granted_count < GRANTED_DEPTH & vl15_count = 0;
end;

function request_vl () : vl_t;
begin
  if port_owner = observed then
    return av_vl;
  end;
  return port_vl;
end;

function owned (c : context_t) : boolean;
begin
  return exists s : slot_t do slots[s].has_context & slots[s].context = c end;
end;

function free_context (c : context_t) : boolean;
begin
  return (!owned(c) | !FREE_ONLY_UNOWNED) & !contexts[c].owed;
end;

function can_give () : boolean;
begin
  return (exists s : slot_t do !slots[s].has_context end)
    & (exists c : context_t do free_context(c) end);
end;

function can_target (s : slot_t) : boolean;
begin
  return !slots[s].busy & (slots[s].has_context | !TARGET_HAS_CONTEXT);
end;

-- A context whose fields a header or an active slot may still need
function context_in_use (c : context_t) : boolean;
begin
  if contexts[c].owed then
    return true;
  end;
  if exists s : slot_t do slots[s].busy & slots[s].has_context & slots[s].context = c end then
    return true;
  end;
  if PACKET_RECORDS_CONTEXT then
    for i : 0..GRANTED_DEPTH-1 do
      if i < granted_count then
        if granted[i].context = c then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function can_accept (retire : boolean; finished : slot_t) : boolean;
var vl : vl_t;
begin
  if !port_valid then
    return false;
  end;
  if !(exists s : slot_t do can_target(s) end) then
    return false;
  end;
  if port_owner = observed then
    if !port_read then
      return false;
    end;
    if !ACCEPT_AT_RELEASE & retire & slots[finished].owner = observed then
      return false;
    end;
  end;
  vl := request_vl();
  if vl != VL15 then
    if slots_on(vl) >= CAP then
      return false;
    end;
    if RESERVE_VL15 & data_slots() >= SLOTS - 1 then
      return false;
    end;
  end;
  return true;
end;

function observed_in_flight () : boolean;
begin
  for s : slot_t do
    if slots[s].busy then
      if slots[s].owner = observed then
        return true;
      end;
    end;
  end;
  for v : data_vl_t do
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_count[v] then
        if queue[v][i].owner = observed then
          return true;
        end;
      end;
    end;
  end;
  for i : 0..VL15_DEPTH-1 do
    if i < vl15_count then
      if vl15_queue[i].owner = observed then
        return true;
      end;
    end;
  end;
  for i : 0..GRANTED_DEPTH-1 do
    if i < granted_count then
      if granted[i].packet.owner = observed then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Work left only on starved VLs, or a request held behind such work
function settled () : boolean;
begin
  if grant_valid | granted_count > 0 | vl15_count > 0 then
    return false;
  end;
  for v : data_vl_t do
    if !starved(v) & queue_count[v] > 0 then
      return false;
    end;
  end;
  for s : slot_t do
    if slots[s].busy then
      if !starved(slots[s].vl) & !waiting(s) then
        return false;
      end;
    end;
  end;
  if port_valid then
    if !starved(request_vl()) then
      return false;
    end;
  end;
  return true;
end;

-- A context read not yet used by an acceptance is stale once the
-- context changes, and is made again
procedure context_written ();
begin
  if REREAD_AFTER_RELEASE then
    port_read := false;
    undefine port_psn;
  end;
end;

procedure write_back (psn : psn_t);
begin
  if WRITEBACK_WITH_RELEASE then
    qpc_psn := psn;
    context_written();
  else
    writeback_pending := true;
    writeback_psn := psn;
  end;
end;

-- Let the messages behind slot s go on. The last earlier message to go
-- hands over its next PSN, which the context read at acceptance lacks.
procedure hand_over (s : slot_t);
begin
  for t : slot_t do
    if slots[t].busy then
      if slots[t].behind[s] then
        slots[t].behind[s] := false;
        if HAND_OVER_PSN & !waiting(t) then
          slots[t].psn := slots[s].psn;
        end;
      end;
    end;
  end;
end;

-- The slot gives up its context, which stays owed to the message's headers.
-- A slot without a context keeps the index in the engine. Only the runs in
-- which the index is still read keep it here.
procedure release (s : slot_t);
begin
  if slots[s].owner = observed & NEXT_MESSAGE_AFTER_RELEASE then
    write_back(slots[s].psn);
    hand_over(s);
  end;
  if !OWED_FROM_ACCEPT then
    contexts[slots[s].context].owed := true;
  end;
  if !OWED_AFTER_RELEASE then
    contexts[slots[s].context].owed := false;
  end;
  slots[s].busy := false;
  slots[s].has_context := false;
  if PACKET_RECORDS_CONTEXT & TARGET_HAS_CONTEXT then
    undefine slots[s].context;
  end;
  undefine slots[s].owner;
  undefine slots[s].vl;
  undefine slots[s].left;
  undefine slots[s].psn;
  undefine slots[s].behind;
end;

procedure pop_granted ();
begin
  for i : 0..GRANTED_DEPTH-1 do
    if i < GRANTED_DEPTH-1 then
      granted[i] := granted[i+1];
    end;
  end;
  undefine granted[GRANTED_DEPTH-1];
  granted_count := granted_count - 1;
end;

procedure pop_queue (vl : vl_t);
begin
  if vl = VL15 then
    for i : 0..VL15_DEPTH-1 do
      if i < VL15_DEPTH-1 then
        vl15_queue[i] := vl15_queue[i+1];
      end;
    end;
    undefine vl15_queue[VL15_DEPTH-1];
    vl15_count := vl15_count - 1;
  else
    for i : 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH-1 then
        queue[vl][i] := queue[vl][i+1];
      end;
    end;
    undefine queue[vl][QUEUE_DEPTH-1];
    queue_count[vl] := queue_count[vl] - 1;
  end;
end;

procedure push_queue (vl : vl_t; entry : descriptor_t);
begin
  if vl = VL15 then
    vl15_queue[vl15_count] := entry;
    vl15_count := vl15_count + 1;
  else
    queue[vl][queue_count[vl]] := entry;
    queue_count[vl] := queue_count[vl] + 1;
  end;
end;

-- Words: 0 none, then a send of the observed QP for each packet count and
-- VL, then a one-packet send of another QP for each VL
procedure load_port (word : word_t);
begin
  undefine port_owner;
  undefine port_vl;
  undefine port_packets;
  undefine av_vl;
  port_read := false;
  undefine port_psn;
  port_valid := word != 0;
  if word >= 1 & word <= OBSERVED_WORDS then
    port_owner := observed;
    port_packets := (word - 1) / (DATA_VLS + 1) + 1;
    av_vl := (word - 1) % (DATA_VLS + 1);
  elsif word > OBSERVED_WORDS then
    port_owner := other;
    port_vl := word - OBSERVED_WORDS - 1;
    port_packets := 1;
  end;
end;

startstate
begin
  port_valid := false;
  undefine port_owner;
  undefine port_vl;
  undefine port_packets;
  port_read := false;
  undefine port_psn;
  qpc_psn := 0;
  undefine av_vl;
  writeback_pending := false;
  undefine writeback_psn;
  undefine contexts;
  for c : context_t do
    contexts[c].owed := false;
  end;
  for s : slot_t do
    undefine slots[s];
    slots[s].busy := false;
    slots[s].has_context := false;
  end;
  -- give each slot a context of its own
  for s : slot_t do
    for c : context_t do
      if !slots[s].has_context & !owned(c) then
        slots[s].has_context := true;
        slots[s].context := c;
      end;
    end;
  end;
  undefine queue;
  for v : data_vl_t do
    queue_count[v] := 0;
  end;
  undefine vl15_queue;
  vl15_count := 0;
  for v : data_vl_t do
    credit[v] := false;
  end;
  grant_valid := false;
  undefine grant_vl;
  undefine granted;
  granted_count := 0;
  wire_psn := 0;
  draining := false;
  drain_cycles := 0;
end;

-- One core clock edge. Every condition is taken from the flops before the
-- edge, so nothing freed at this edge is seen before the next cycle. The
-- header builder may be busy, the arbitration tables may pick any data
-- VL with a packet and credit, the scheduler may serve any slot with work
-- or none, and a slot may be released at the edge that takes its last
-- packet from the VL queue or at any later edge, which stands for the DMA.
-- A send takes the first free slot with a context. Such slots differ only
-- in their numbers, so under symmetry this covers the engine's lowest one.
ruleset form : boolean; pick : data_vl_t; segment : boolean; serve : slot_t;
        retire : boolean; finished : slot_t do
  rule "clock edge"
    (form | granted_count > 0)
    & ((!segment | !retire) -> serve = finished)
    & (segment -> can_emit(serve))
    & (retire -> can_release(finished))
    & ((arbitrate_data() & eligible(pick))
       | (pick = 0 & !(arbitrate_data() & exists v : data_vl_t do eligible(v) end)))
    & (!draining
       | (form & !settled() & !can_give()
          & (segment | !(exists s : slot_t do can_emit(s) end))
          & (retire | !(exists s : slot_t do can_release(s) end))))
  ==>
  var
    take_header : boolean;
    header : granted_t;
    header_context : context_t;
    take_grant : boolean;
    grant_entry : descriptor_t;
    grant_context : context_t;
    arbitrate : boolean;
    winner : vl_t;
    emit : boolean;
    emit_vl : vl_t;
    accept : boolean;
    target : slot_t;
    found : boolean;
    accept_vl : vl_t;
    read_context : boolean;
    read_psn : psn_t;
    accept_psn : psn_t;
    accept_behind : array [slot_t] of boolean;
    entry : descriptor_t;
  begin
    -- sample the header builder
    take_header := form & granted_count > 0;
    if take_header then
      header := granted[0];
      if PACKET_RECORDS_CONTEXT then
        header_context := header.context;
      else
        header_context := slots[header.packet.slot].context;
      end;
    end;

    -- sample the registered grant and the context of its slot
    take_grant := grant_valid;
    if take_grant then
      grant_entry := queued(grant_vl, 0);
      if PACKET_RECORDS_CONTEXT then
        grant_context := slots[grant_entry.slot].context;
      end;
    end;

    -- sample arbitration, VL15 first and exempt from credit
    arbitrate := false;
    if !grant_valid & granted_count < GRANTED_DEPTH then
      if vl15_count > 0 then
        arbitrate := true;
        winner := VL15;
      elsif eligible(pick) then
        arbitrate := true;
        winner := pick;
      end;
    end;

    -- sample segmentation of one slot
    emit := segment;
    if emit then
      emit_vl := slots[serve].vl;
    end;

    -- sample the context read of an observed send at the port
    read_context := port_valid & !port_read;
    if read_context then
      read_context := port_owner = observed;
    end;
    if read_context then
      read_psn := qpc_psn;
    end;

    -- sample slot start, behind the slots that the QP holds
    accept := can_accept(retire, finished);
    if accept then
      found := false;
      for s : slot_t do
        if !found & can_target(s) then
          found := true;
          target := s;
        end;
      end;
      accept_vl := request_vl();
      for t : slot_t do
        accept_behind[t] := false;
        if port_owner = observed & slots[t].busy then
          if slots[t].owner = observed then
            accept_behind[t] := NEXT_MESSAGE_AFTER_RELEASE
              | slots[t].left > 1
              | (slots[t].left = 1 & !(emit & serve = t));
          end;
        end;
      end;
      if port_owner = observed then
        accept_psn := port_psn;
      end;
    end;

    -- take the context read, which a write-back at this edge makes stale
    if read_context then
      port_read := true;
      port_psn := read_psn;
    end;

    -- form a header from the packet's context. An idle context's fields
    -- are undefined, because its flops hold whatever message was loaded last.
    if take_header then
      pop_granted();
      assert !isundefined(contexts[header_context].owner)
        & contexts[header_context].owner = header.packet.owner
        "header built with another QP's fields";
      assert !isundefined(contexts[header_context].vl)
        & contexts[header_context].vl = header.vl
        "header built with another VL";
      if header.packet.owner = observed then
        assert header.packet.psn = wire_psn "observed QP out of PSN order";
        wire_psn := next_psn(wire_psn);
      end;
      if header.packet.last | !OWED_TO_LAST_HEADER then
        contexts[header_context].owed := false;
      end;
    end;

    -- move the granted head to the header builder with its slot's context
    if take_grant then
      pop_queue(grant_vl);
      assert granted_count < GRANTED_DEPTH "granted queue overflow";
      granted[granted_count].vl := grant_vl;
      granted[granted_count].packet := grant_entry;
      if PACKET_RECORDS_CONTEXT then
        granted[granted_count].context := grant_context;
        undefine granted[granted_count].packet.slot;
      end;
      granted_count := granted_count + 1;
    end;

    -- release one slot, writing its PSN back
    if retire then
      release(finished);
    end;

    -- register the grant
    if arbitrate then
      grant_valid := true;
      grant_vl := winner;
    else
      grant_valid := false;
      undefine grant_vl;
    end;

    -- queue one descriptor
    if emit then
      undefine entry;
      entry.slot := serve;
      entry.owner := slots[serve].owner;
      entry.last := slots[serve].left = 1;
      if slots[serve].owner = observed then
        entry.psn := slots[serve].psn;
        slots[serve].psn := next_psn(slots[serve].psn);
      end;
      push_queue(emit_vl, entry);
      slots[serve].left := slots[serve].left - 1;
      if entry.last & entry.owner = observed & !NEXT_MESSAGE_AFTER_RELEASE then
        write_back(slots[serve].psn);
        hand_over(serve);
      end;
    end;

    -- start a message, loading the slot's context with its header fields
    if accept then
      slots[target].busy := true;
      slots[target].owner := port_owner;
      slots[target].vl := accept_vl;
      slots[target].left := port_packets;
      slots[target].behind := accept_behind;
      if port_owner = observed then
        slots[target].psn := accept_psn;
      end;
      slots[target].has_context := true;
      contexts[slots[target].context].owner := port_owner;
      contexts[slots[target].context].vl := accept_vl;
      if OWED_FROM_ACCEPT then
        contexts[slots[target].context].owed := true;
      end;
    end;

    -- take the accepted word off the port
    if accept then
      load_port(0);
    end;

    -- drop the credit of empty VLs, which the next packet finds either way
    if !draining then
      for v : data_vl_t do
        if queue_count[v] = 0 then
          credit[v] := false;
        end;
      end;
    end;

    -- undefine the fields of idle contexts
    for c : context_t do
      if !context_in_use(c) then
        undefine contexts[c].owner;
        undefine contexts[c].vl;
      end;
    end;

    -- count drain cycles
    if draining then
      assert drain_cycles < DRAIN_LIMIT "work not drained in time";
      drain_cycles := drain_cycles + 1;
    end;
  end;
end;

-- A slot without a context gets a free one, at any time after its release
-- and at once while draining
ruleset s : slot_t; c : context_t do
  rule "context handed out"
    !slots[s].has_context & free_context(c)
  ==>
  begin
    slots[s].has_context := true;
    slots[s].context := c;
  end;
end;

-- The host presents the next word, seen at the next clock edge
ruleset word : word_t do
  rule "word arrives"
    !draining & !port_valid & word != 0
    & (word > OBSERVED_WORDS
       | (OBSERVED_QP & (OBSERVED_ON_STARVED | !starved((word - 1) % (DATA_VLS + 1)))))
  ==>
  begin
    load_port(word);
  end;
end;

-- Link partner returns or withholds credit
ruleset v : data_vl_t do
  rule "credit changes"
    !draining & !starved(v) & queue_count[v] > 0
  ==>
  begin
    credit[v] := !credit[v];
  end;
end;

-- APB rewrites the waiting send's address vector to another VL
ruleset v : vl_t do
  rule "path change"
    !draining & port_valid & port_owner = observed & av_vl != v
    & (OBSERVED_ON_STARVED | !starved(v))
  ==>
  begin
    av_vl := v;
  end;
end;

-- A PSN write-back delayed behind other SRAM accesses
rule "write-back lands"
  writeback_pending
==>
begin
  qpc_psn := writeback_psn;
  writeback_pending := false;
  undefine writeback_psn;
  context_written();
end;

-- Requests stop and every VL with credit gets it back
rule "start drain"
  !draining
==>
begin
  draining := true;
  drain_cycles := 0;
  for v : data_vl_t do
    credit[v] := !starved(v);
  end;
end;

invariant "context PSN matches the wire when the QP is idle"
  (!observed_in_flight() & !writeback_pending) -> qpc_psn = wire_psn;

-- Every queued packet still owns its slot
invariant "queued packets keep their slot"
  (forall v : data_vl_t do
     forall i : 0..QUEUE_DEPTH-1 do
       i < queue_count[v]
       ->
       (slots[queue[v][i].slot].busy
        & slots[queue[v][i].slot].owner = queue[v][i].owner)
     end
   end)
  & (forall i : 0..VL15_DEPTH-1 do
       i < vl15_count
       ->
       (slots[vl15_queue[i].slot].busy
        & slots[vl15_queue[i].slot].owner = vl15_queue[i].owner)
     end);

-- A context stays owed only while a slot or a granted packet needs it, so
-- none is lost to the pool
invariant "owed contexts are in use"
  PACKET_RECORDS_CONTEXT
  ->
  forall c : context_t do
    contexts[c].owed
    ->
    ((exists s : slot_t do slots[s].busy & slots[s].has_context & slots[s].context = c end)
     | (exists i : 0..GRANTED_DEPTH-1 do i < granted_count & granted[i].context = c end))
  end;

-- A waiting slot names only busy slots of its own QP
invariant "waiting slots wait on busy slots of their QP"
  forall s : slot_t do
    slots[s].busy
    ->
    forall t : slot_t do
      slots[s].behind[t] -> (slots[t].busy & slots[t].owner = slots[s].owner & t != s)
    end
  end;
