-- Packet order through slots, VL queues and the arbiter

-- One QP is observed and carries PSNs. Every other message belongs to some
-- other QP, has one packet, and only takes slots and queue entries. VL index
-- DATA_VLS stands for VL15. The engine's 16-entry VL queues are cut to
-- QUEUE_DEPTH.
const
  SLOTS : 3;
  CAP : 2;
  DATA_VLS : 2;
  QUEUE_DEPTH : 2;
  VL15_DEPTH : 2;
  GRANTED_DEPTH : 2;
  PSN_MODULUS : 3;
  MAX_PACKETS : 2;
  VL15 : DATA_VLS;
  OBSERVED_WORDS : 2 * (DATA_VLS + 1);
  DRAIN_LIMIT : 24;

  -- design choices, each set to the value that the engine uses
  RELEASE_AT_HEADER : true;
  NEXT_MESSAGE_AFTER_RELEASE : true;
  WRITEBACK_WITH_RELEASE : true;
  RESERVE_VL15 : true;

  -- run set-up: data VLs that never get credit (bit 0 for VL0), and
  -- whether the observed QP sends at all
  STARVED : 0;
  OBSERVED_QP : true;

type
  slot_t : 0..SLOTS-1;
  serve_t : 0..SLOTS;
  vl_t : 0..DATA_VLS;
  data_vl_t : 0..DATA_VLS-1;
  owner_t : enum { observed, other };
  psn_t : 0..PSN_MODULUS-1;
  packets_t : 1..MAX_PACKETS;
  emitted_t : 0..MAX_PACKETS;
  word_t : 0..OBSERVED_WORDS+DATA_VLS+1;

  slot_state_t : record
    busy : boolean;
    owner : owner_t;
    vl : vl_t;
    packets : packets_t;
    emitted : emitted_t;
    psn : psn_t;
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
  end;

var
  -- head of the work-request port
  port_valid : boolean;
  port_owner : owner_t;
  port_vl : vl_t;
  port_packets : packets_t;

  -- observed QP in the QP context and address vector tables. The address
  -- vector VL is kept only while a send of the observed QP waits at the
  -- port, since it is read at slot start alone.
  qpc_psn : psn_t;
  av_vl : vl_t;
  writeback_pending : boolean;
  writeback_psn : psn_t;

  slots : array [slot_t] of slot_state_t;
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

function can_emit (s : slot_t) : boolean;
begin
  if !slots[s].busy then
    return false;
  end;
  return slots[s].emitted < slots[s].packets
    & count_of(slots[s].vl) < depth_of(slots[s].vl);
end;

function eligible (vl : data_vl_t) : boolean;
begin
  return queue_count[vl] > 0 & credit[vl];
end;

function request_vl () : vl_t;
begin
  if port_owner = observed then
    return av_vl;
  end;
  return port_vl;
end;

-- A second message of the observed QP waits for the first one's slot
function observed_waits () : boolean;
begin
  for s : slot_t do
    if slots[s].busy then
      if slots[s].owner = observed then
        if NEXT_MESSAGE_AFTER_RELEASE | slots[s].emitted < slots[s].packets then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function can_accept () : boolean;
var vl : vl_t;
begin
  if !port_valid then
    return false;
  end;
  if !(exists s : slot_t do !slots[s].busy end) then
    return false;
  end;
  if port_owner = observed & observed_waits() then
    return false;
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
      if !starved(slots[s].vl) then
        return false;
      end;
    end;
  end;
  if port_valid then
    if port_owner = other & !starved(port_vl) then
      return false;
    end;
    if port_owner = observed & !starved(av_vl) & !observed_waits() then
      return false;
    end;
  end;
  return true;
end;

procedure write_back (psn : psn_t);
begin
  if WRITEBACK_WITH_RELEASE then
    qpc_psn := psn;
  else
    writeback_pending := true;
    writeback_psn := psn;
  end;
end;

-- A released slot keeps its cached header fields, as the flops do, so a
-- header formed late reads whatever the slot holds by then.
procedure release (s : slot_t);
begin
  if slots[s].owner = observed & NEXT_MESSAGE_AFTER_RELEASE then
    write_back(slots[s].psn);
  end;
  slots[s].busy := false;
  undefine slots[s].packets;
  undefine slots[s].emitted;
  undefine slots[s].psn;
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
  qpc_psn := 0;
  undefine av_vl;
  writeback_pending := false;
  undefine writeback_psn;
  for s : slot_t do
    undefine slots[s];
    slots[s].busy := false;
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
-- VL with a packet and credit, and the scheduler may serve any slot with
-- work or none.
ruleset form : boolean; pick : data_vl_t; serve : serve_t; word : word_t do
  rule "clock edge"
    (form | granted_count > 0)
    & (eligible(pick) | (pick = 0 & !(exists v : data_vl_t do eligible(v) end)))
    & (serve = SLOTS | can_emit(serve))
    & (word = 0
       | ((OBSERVED_QP | word > OBSERVED_WORDS) & (!port_valid | can_accept())))
    & (!draining
       | (form & word = 0 & !settled()
          & (serve != SLOTS | !(exists s : slot_t do can_emit(s) end))))
  ==>
  var
    take_header : boolean;
    header : granted_t;
    take_grant : boolean;
    arbitrate : boolean;
    winner : vl_t;
    emit : boolean;
    emit_vl : vl_t;
    accept : boolean;
    accept_vl : vl_t;
    target : slot_t;
    found : boolean;
    entry : descriptor_t;
  begin
    -- sample the header builder
    take_header := form & granted_count > 0;
    if take_header then
      header := granted[0];
    end;

    -- sample the registered grant
    take_grant := grant_valid;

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
    emit := serve != SLOTS;
    if emit then
      emit_vl := slots[serve].vl;
    end;

    -- sample slot start, lowest free slot first
    accept := can_accept();
    if accept then
      accept_vl := request_vl();
      found := false;
      for s : slot_t do
        if !found & !slots[s].busy then
          found := true;
          target := s;
        end;
      end;
    end;

    -- form a header from the slot's cached fields
    if take_header then
      pop_granted();
      assert slots[header.packet.slot].owner = header.packet.owner
        "header built with another QP's fields";
      assert slots[header.packet.slot].vl = header.vl
        "header built with another VL";
      if header.packet.owner = observed then
        assert header.packet.psn = wire_psn "observed QP out of PSN order";
        wire_psn := next_psn(wire_psn);
      end;
      if header.packet.last & RELEASE_AT_HEADER then
        release(header.packet.slot);
      end;
    end;

    -- move the granted head to the header builder
    if take_grant then
      if grant_vl = VL15 then
        entry := vl15_queue[0];
      else
        entry := queue[grant_vl][0];
      end;
      pop_queue(grant_vl);
      assert granted_count < GRANTED_DEPTH "granted queue overflow";
      granted[granted_count].vl := grant_vl;
      granted[granted_count].packet := entry;
      granted_count := granted_count + 1;
      if entry.last & !RELEASE_AT_HEADER then
        release(entry.slot);
      end;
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
      entry.last := slots[serve].emitted + 1 = slots[serve].packets;
      if slots[serve].owner = observed then
        entry.psn := slots[serve].psn;
        slots[serve].psn := next_psn(slots[serve].psn);
      end;
      push_queue(emit_vl, entry);
      slots[serve].emitted := slots[serve].emitted + 1;
      if entry.last & entry.owner = observed & !NEXT_MESSAGE_AFTER_RELEASE then
        write_back(slots[serve].psn);
      end;
    end;

    -- start a message, reading the QP context and address vector once
    if accept then
      slots[target].busy := true;
      slots[target].owner := port_owner;
      slots[target].vl := accept_vl;
      slots[target].packets := port_packets;
      slots[target].emitted := 0;
      if port_owner = observed then
        slots[target].psn := qpc_psn;
      end;
    end;

    -- present the next word
    if accept | !port_valid then
      load_port(word);
    end;

    -- count drain cycles
    if draining then
      assert drain_cycles < DRAIN_LIMIT "work not drained in time";
      drain_cycles := drain_cycles + 1;
    end;
  end;
end;

-- Link partner returns or withholds credit
ruleset v : data_vl_t do
  rule "credit changes"
    !draining & !starved(v)
  ==>
  begin
    credit[v] := !credit[v];
  end;
end;

-- APB rewrites the waiting send's address vector to another VL
ruleset v : vl_t do
  rule "path change"
    !draining & port_valid & port_owner = observed & av_vl != v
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
  forall v : data_vl_t do
    forall i : 0..QUEUE_DEPTH-1 do
      i < queue_count[v]
      ->
      (slots[queue[v][i].slot].busy
       & slots[queue[v][i].slot].owner = queue[v][i].owner)
    end
  end;
