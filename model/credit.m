-- Credit loop of the send engine

-- The counters run modulo 8 with a window of 4 in place of 4096 and 2048,
-- and a packet takes at most 3 blocks in place of 66. The check stays exact
-- as long as a packet is shorter than the window, as it is at full size.
-- One data VL is modeled. The arbiter may pass it over in any cycle, which
-- stands for grants to the other VLs, whose counters are separate flops.
const
  VL_COUNT : 1;
  MODULUS : 8;
  WINDOW : 4;
  MAX_BLOCKS : 3;
  BUFFER : 6;
  DEPTH : 5;
  CHANNEL_DEPTH : 2;
  RESETS : 1;

  -- design choices, each set to the value that the engine uses
  GRANT_SPACING : 2;
  DEBIT_DELAY : 2;
  LINK_REINIT : true;
  DROP_STALE_UPDATES : true;
  PARTNER_CLAMP : true;

type
  vl_t : 0..VL_COUNT-1;
  count_t : 0..MODULUS-1;
  blocks_t : 1..MAX_BLOCKS;
  head_t : 0..MAX_BLOCKS;
  occupancy_t : 0..BUFFER;
  depth_t : 0..DEPTH;
  channel_count_t : 0..CHANNEL_DEPTH;

  packet_t : record
    vl : vl_t;
    blocks : blocks_t;
  end;

  -- a wire item is a packet, or the flow control packet of a link
  -- re-initialization that carries FCTBS zero for every VL
  wire_item_t : record
    marker : boolean;
    vl : vl_t;
    blocks : blocks_t;
  end;

  update_t : record
    vl : vl_t;
    fccl : count_t;
  end;

var
  -- engine
  in_reset : boolean;
  resets_left : 0..RESETS;
  fctbs : array [vl_t] of count_t;
  fccl : array [vl_t] of count_t;
  head : array [vl_t] of head_t;
  grant_valid : boolean;
  grant : packet_t;
  debit_valid : boolean;
  debit : packet_t;
  fc_valid : boolean;
  fc : update_t;

  -- granted packets not yet complete on the wire
  pending : array [0..DEPTH-1] of packet_t;
  pending_count : depth_t;

  -- link, in order
  wire : array [0..DEPTH-1] of wire_item_t;
  wire_count : depth_t;
  channel : array [0..CHANNEL_DEPTH-1] of update_t;
  channel_count : channel_count_t;

  -- link partner
  abr : array [vl_t] of count_t;
  occupancy : array [vl_t] of occupancy_t;
  awaiting_init : boolean;

function wrap (value : 0..4*MODULUS) : count_t;
begin
  return value % MODULUS;
end;

function credit_ok (vl : vl_t; blocks : head_t) : boolean;
begin
  return wrap(fccl[vl] + 2*MODULUS - fctbs[vl] - blocks) <= WINDOW;
end;

function advertised (vl : vl_t) : count_t;
var free : occupancy_t;
begin
  free := BUFFER - occupancy[vl];
  if PARTNER_CLAMP & free > WINDOW then
    return wrap(abr[vl] + WINDOW);
  end;
  return wrap(abr[vl] + free);
end;

function blocks_in_flight (vl : vl_t) : 0..2*DEPTH*MAX_BLOCKS;
var sum : 0..2*DEPTH*MAX_BLOCKS;
begin
  sum := 0;
  for i : 0..DEPTH-1 do
    if i < pending_count & pending[i].vl = vl then
      sum := sum + pending[i].blocks;
    end;
    if i < wire_count & !wire[i].marker & wire[i].vl = vl then
      sum := sum + wire[i].blocks;
    end;
  end;
  return sum;
end;

function marker_in_flight () : boolean;
begin
  return exists i : 0..DEPTH-1 do i < wire_count & wire[i].marker end;
end;

procedure pop_pending ();
begin
  for i : 0..DEPTH-2 do
    pending[i] := pending[i+1];
  end;
  undefine pending[DEPTH-1];
  pending_count := pending_count - 1;
end;

procedure pop_wire ();
begin
  for i : 0..DEPTH-2 do
    wire[i] := wire[i+1];
  end;
  undefine wire[DEPTH-1];
  wire_count := wire_count - 1;
end;

procedure pop_channel ();
begin
  for i : 0..CHANNEL_DEPTH-2 do
    channel[i] := channel[i+1];
  end;
  undefine channel[CHANNEL_DEPTH-1];
  channel_count := channel_count - 1;
end;

procedure clear_engine ();
begin
  for v : vl_t do
    fctbs[v] := 0;
    fccl[v] := 0;
    head[v] := 0;
  end;
  grant_valid := false;
  undefine grant;
  debit_valid := false;
  undefine debit;
  fc_valid := false;
  undefine fc;
  undefine pending;
  pending_count := 0;
end;

startstate
begin
  in_reset := false;
  resets_left := RESETS;
  clear_engine();
  undefine wire;
  wire_count := 0;
  undefine channel;
  channel_count := 0;
  for v : vl_t do
    abr[v] := 0;
    occupancy[v] := 0;
  end;
  awaiting_init := false;
end;

-- One core clock edge. The arbiter choice and the next head of the granted
-- VL are left free, and so is whether the link presents an update.
ruleset choice : vl_t; next_head : head_t; deliver : boolean do
  rule "clock edge"
    !in_reset
  ==>
  var
    arbitrate : boolean;
    debit_now : boolean;
    landed : packet_t;
  begin
    -- sample conditions before any flop changes
    arbitrate := (GRANT_SPACING = 1 | !grant_valid)
                 & head[choice] != 0
                 & credit_ok(choice, head[choice]);
    if DEBIT_DELAY = 2 then
      debit_now := grant_valid;
      if debit_now then landed := grant; end;
    else
      debit_now := debit_valid;
      if debit_now then landed := debit; end;
    end;

    -- load FCCL from the edge register, which a same-cycle grant does not see
    if fc_valid then
      fccl[fc.vl] := fc.fccl;
    end;

    -- debit FCTBS and hand the packet to the link
    if debit_now then
      fctbs[landed.vl] := wrap(fctbs[landed.vl] + landed.blocks);
      assert pending_count < DEPTH "pending queue overflow";
      pending[pending_count] := landed;
      pending_count := pending_count + 1;
    end;

    -- shift the grant pipeline
    if DEBIT_DELAY = 3 then
      debit_valid := grant_valid;
      if grant_valid then debit := grant; else undefine debit; end;
    end;

    -- register a grant and show the next head from flops
    if arbitrate then
      grant_valid := true;
      grant.vl := choice;
      grant.blocks := head[choice];
      head[choice] := next_head;
    else
      grant_valid := false;
      undefine grant;
    end;

    -- register an update from the link
    if deliver & channel_count > 0 then
      fc_valid := true;
      fc := channel[0];
      pop_channel();
    else
      fc_valid := false;
      undefine fc;
    end;
  end;
end;

-- Host queues a packet on an idle VL
ruleset v : vl_t; blocks : blocks_t do
  rule "queue packet"
    !in_reset & head[v] = 0
  ==>
  begin
    head[v] := blocks;
  end;
end;

-- Core reset alone, a link-level event
rule "core reset"
  !in_reset & resets_left > 0
==>
begin
  in_reset := true;
  resets_left := resets_left - 1;
  clear_engine();

  -- re-initialize flow control behind the packets already on the wire
  if LINK_REINIT then
    assert wire_count < DEPTH "wire overflow";
    wire[wire_count].marker := true;
    wire_count := wire_count + 1;
    awaiting_init := true;
  end;

  -- drop updates the partner computed against its old ABR
  if DROP_STALE_UPDATES then
    undefine channel;
    channel_count := 0;
  end;
end;

rule "reset release"
  in_reset
==>
begin
  in_reset := false;
end;

-- While the core is in reset an update is lost, as fc_valid is ignored
rule "update lost in reset"
  in_reset & channel_count > 0
==>
begin
  pop_channel();
end;

-- Link layer transmits the oldest granted packet
rule "transmit"
  pending_count > 0
==>
begin
  assert wire_count < DEPTH "wire overflow";
  wire[wire_count].marker := false;
  wire[wire_count].vl := pending[0].vl;
  wire[wire_count].blocks := pending[0].blocks;
  wire_count := wire_count + 1;
  pop_pending();
end;

-- Partner receives the oldest wire item
rule "receive"
  wire_count > 0
==>
var item : wire_item_t;
begin
  item := wire[0];
  pop_wire();
  if item.marker then
    for v : vl_t do
      abr[v] := 0;
    end;
    awaiting_init := false;
  else
    assert occupancy[item.vl] + item.blocks <= BUFFER "partner buffer overrun";
    occupancy[item.vl] := occupancy[item.vl] + item.blocks;
    abr[item.vl] := wrap(abr[item.vl] + item.blocks);
  end;
end;

-- Partner frees one block
ruleset v : vl_t do
  rule "drain"
    occupancy[v] > 0
  ==>
  begin
    occupancy[v] := occupancy[v] - 1;
  end;
end;

-- Partner sends its limit when it changes, and again periodically
ruleset v : vl_t do
  rule "send update"
    !awaiting_init
    & channel_count < CHANNEL_DEPTH
    & (channel_count = 0
       | channel[channel_count-1].vl != v
       | channel[channel_count-1].fccl != advertised(v))
  ==>
  begin
    channel[channel_count].vl := v;
    channel[channel_count].fccl := advertised(v);
    channel_count := channel_count + 1;
  end;
end;

-- Engine credit never exceeds the partner space left after what is in flight
invariant "credit within partner space"
  forall v : vl_t do
    wrap(fccl[v] + MODULUS - fctbs[v]) + blocks_in_flight(v) + occupancy[v] <= BUFFER
  end;

-- Counters agree once the link is quiet
invariant "FCTBS matches ABR when idle"
  (!in_reset & !awaiting_init & pending_count = 0 & wire_count = 0
   & !grant_valid & !debit_valid)
  ->
  forall v : vl_t do fctbs[v] = abr[v] end;

invariant "check matches partner space when idle"
  (!in_reset & !awaiting_init & pending_count = 0 & wire_count = 0
   & !grant_valid & !debit_valid)
  ->
  forall v : vl_t do
    fccl[v] = advertised(v)
    ->
    forall b : blocks_t do
      credit_ok(v, b) = (b + occupancy[v] <= BUFFER & b <= WINDOW)
    end
  end;

-- A head packet can always get credit once the partner drains. The reset is
-- spent first, so the property cannot be met by clearing the queues.
liveness "head packet gets credit"
  resets_left = 0 & !in_reset
  & forall v : vl_t do head[v] = 0 | credit_ok(v, head[v]) end;
