const
  PROGRESS: false;     -- true for the progress run
  NODES: 2;
  PTRS: 3;             -- chunk pointers 1..PTRS, 0 is null
  ONCHIP_KEEP: 0;      -- free pointers kept on chip before a spill
  RING: 1;             -- free ring entries, one pointer each
  PARK: 2;             -- chunk queue
  VICTIMS: 2;          -- victim table
  CROSS: 1;            -- each crossing FIFO
  AXIQ: 1;             -- outstanding AXI4 requests of each channel
  RESETS: true;        -- false for the progress run

type
  Node: scalarset(NODES);
  Ptr: 0..PTRS;
  Count: 0..PTRS;
  RingIndex: 0..RING-1;
  Id: 0..2;

  Desc: record
    head: Ptr;
    tail: Ptr;
    count: Count;
    valid: boolean;
  end;

  Kind: enum { ChunkWrite, WriteBack, Spill, ChunkRead, Fill, Refill };

  Message: record
    kind: Kind;
    node: Node;        -- chunk owner or descriptor node
    ptr: Ptr;          -- chunk address or ring value
    succ: Ptr;
    entry: RingIndex;
    desc: Desc;
    epoch: boolean;    -- session that issued it, for the checks only
  end;

  Location: enum { Absent, Filling, NeedPointer, Cached };
  RingState: enum { Empty, Spilling, Acked, Refilling };
  Owner: enum { Fresh, Free, Reserved, Linked };
  StreamState: enum { Idle, Walk, Reading };

var
  -- CORE SIDE
  fatal: boolean;
  zeroed: boolean;
  epoch: boolean;

  location: array[Node] of Location;
  cache: array[Node] of record desc: Desc; dirty: boolean; pinned: boolean; end;
  victim: array[0..VICTIMS-1] of record node: Node; desc: Desc; end;
  victims: 0..VICTIMS;

  slot: array[Node] of record open: boolean; c: Ptr; s: Ptr; end;
  park: array[0..PARK-1] of record node: Node; c: Ptr; s: Ptr; end;
  parked: 0..PARK;
  pending: array[0..PTRS-1] of Ptr;   -- chunk writes waiting for B, issue order
  pendings: 0..PTRS;

  fresh: 0..PTRS;                     -- fresh pointers handed out
  onchip: array[0..PTRS-1] of Ptr;
  onchips: 0..PTRS;
  ring: array[RingIndex] of RingState;
  ring_write: RingIndex;
  ring_ack: RingIndex;
  ring_read: RingIndex;

  stream: record state: StreamState; node: Node; ptr: Ptr; left: Count; end;

  -- CROSSINGS
  request: array[0..CROSS-1] of Message;
  requests: 0..CROSS;
  response: array[0..CROSS-1] of Message;
  responses: 0..CROSS;

  -- MEM SIDE AND MEMORY
  axi_write: array[0..AXIQ-1] of Message;
  axi_writes: 0..AXIQ;
  axi_read: array[0..AXIQ-1] of Message;
  axi_reads: 0..AXIQ;
  discard_write: array[Id] of 0..AXIQ;
  discard_read: array[Id] of 0..AXIQ;

  memory_desc: array[Node] of Desc;
  memory_chunk: array[1..PTRS] of record node: Node; succ: Ptr; end;
  memory_ring: array[RingIndex] of Ptr;

  -- CHECKER STATE
  newest: array[Node] of Desc;
  owner: array[1..PTRS] of Owner;
  owner_node: array[1..PTRS] of Node;
  written: array[1..PTRS] of boolean;
  chain: array[Node] of array[0..PTRS-1] of Ptr;   -- linked chunks in append order
  chains: array[Node] of 0..PTRS;
  ring_value: array[RingIndex] of Ptr;

-- HELPERS

function id_of(k: Kind): Id;
begin
  switch k
  case ChunkWrite, ChunkRead: return 0;
  case WriteBack, Fill: return 1;
  else return 2;
  endswitch;
end;

function is_write(k: Kind): boolean;
begin
  return k = ChunkWrite | k = WriteBack | k = Spill;
end;

function zero_desc(): Desc;
var d: Desc;
begin
  d.head := 0; d.tail := 0; d.count := 0; d.valid := false;
  return d;
end;

function blank(k: Kind): Message;
var m: Message;
begin
  undefine m;
  m.kind := k;
  m.epoch := epoch;
  return m;
end;

procedure send(m: Message);
begin
  assert requests < CROSS "request crossing overflow";
  request[requests] := m;
  requests := requests + 1;
end;

function ptr_state(p: Ptr): 0..2;
begin
  for n: Node do
    if slot[n].open & slot[n].c = p then return 1; endif;
  endfor;
  for i: 0..PARK-1 do
    if i < parked then
      if park[i].c = p then return 2; endif;
    endif;
  endfor;
  for i: 0..PTRS-1 do
    if i < pendings then
      if pending[i] = p then return 2; endif;
    endif;
  endfor;
  return 0;
end;

function can_pop(): boolean;
begin
  return onchips > 0 | fresh < PTRS;
end;

function pop(n: Node): Ptr;
var p: Ptr;
begin
  if onchips > 0 then
    p := onchip[0];
    for i: 0..PTRS-2 do if i+1 < onchips then onchip[i] := onchip[i+1]; endif; endfor;
    onchips := onchips - 1;
    undefine onchip[onchips];
    assert p != 0 "null pointer handed out";
    assert owner[p] = Free "allocator hands out a pointer that is not free";
  else
    fresh := fresh + 1;
    p := fresh;
    assert owner[p] = Fresh "fresh pointer used twice";
  endif;
  owner[p] := Reserved;
  owner_node[p] := n;
  return p;
end;

procedure push_free(p: Ptr);
begin
  onchip[onchips] := p;
  onchips := onchips + 1;
end;

procedure set_desc(n: Node; d: Desc);
begin
  cache[n].desc := d;
  cache[n].dirty := true;
  newest[n] := d;
end;

procedure clear_core();
begin
  fatal := false;
  zeroed := false;
  epoch := !epoch;
  for n: Node do
    location[n] := Absent;
    undefine cache[n];
    slot[n].open := false;
    undefine slot[n].c;
    undefine slot[n].s;
    newest[n] := zero_desc();
    chains[n] := 0;
    undefine chain[n];
  endfor;
  undefine victim; victims := 0;
  undefine park; parked := 0;
  undefine pending; pendings := 0;
  fresh := 0;
  undefine onchip; onchips := 0;
  for i: RingIndex do ring[i] := Empty; endfor;
  undefine ring_value;
  ring_write := 0; ring_ack := 0; ring_read := 0;
  stream.state := Idle;
  undefine stream.node; undefine stream.ptr; undefine stream.left;
  for p: 1..PTRS do
    owner[p] := Fresh;
    undefine owner_node[p];
    written[p] := false;
  endfor;
end;

procedure clear_crossings();
begin
  undefine request; requests := 0;
  undefine response; responses := 0;
end;

function mem_quiet(): boolean;
begin
  for i: Id do
    if discard_write[i] > 0 | discard_read[i] > 0 then return false; endif;
  endfor;
  return true;
end;

function running(): boolean;
begin
  return !fatal & zeroed;
end;

startstate
begin
  epoch := false;
  clear_core();
  clear_crossings();
  undefine axi_write; axi_writes := 0;
  undefine axi_read; axi_reads := 0;
  for i: Id do discard_write[i] := 0; discard_read[i] := 0; endfor;
  for n: Node do memory_desc[n] := zero_desc(); endfor;
  undefine memory_chunk;
  for i: RingIndex do memory_ring[i] := 0; endfor;
  zeroed := true;
end;

-- SOFTWARE

-- The table is zeroed only once the mem side has finished every transfer of
-- the old session, since a late write-back would land over the zeroes.
rule "software zeroes the descriptor table"
  !zeroed & mem_quiet()
==>
begin
  for n: Node do memory_desc[n] := zero_desc(); endfor;
  zeroed := true;
end;

-- DESCRIPTOR CACHE

ruleset n: Node do

  rule "miss takes the kept copy"
    running() & location[n] = Absent & exists i: 0..VICTIMS-1 do i < victims & victim[i].node = n endexists
  ==>
  var k: 0..VICTIMS-1;
  begin
    for i: 0..VICTIMS-1 do
      if i < victims & victim[i].node = n then k := i; endif;
    endfor;
    assert victim[k].desc = newest[n] "victim table copy is not the newest descriptor";
    location[n] := Cached;
    cache[n].desc := victim[k].desc;
    cache[n].dirty := false;
    cache[n].pinned := false;
  end;

  rule "miss issues a fill"
    running() & location[n] = Absent & requests < CROSS
    & !exists i: 0..VICTIMS-1 do i < victims & victim[i].node = n endexists
  ==>
  var m: Message;
  begin
    m := blank(Fill);
    m.node := n;
    send(m);
    location[n] := Filling;
  end;

  rule "fill of a never-used list takes a pointer"
    running() & location[n] = NeedPointer & can_pop()
  ==>
  var d: Desc;
  begin
    d.head := pop(n);
    d.tail := d.head;
    d.count := 0;
    d.valid := true;
    location[n] := Cached;
    cache[n].pinned := false;
    set_desc(n, d);
  end;

  rule "evict"
    running() & location[n] = Cached & !cache[n].pinned
    & (!cache[n].dirty | (victims < VICTIMS & requests < CROSS))
  ==>
  var m: Message;
  begin
    if cache[n].dirty then
      victim[victims].node := n;
      victim[victims].desc := cache[n].desc;
      victims := victims + 1;
      m := blank(WriteBack);
      m.node := n;
      m.desc := cache[n].desc;
      send(m);
    endif;
    location[n] := Absent;
    undefine cache[n];
  end;

  -- APPENDS

  rule "append opens a slot"
    running() & location[n] = Cached & !slot[n].open & can_pop()
    & cache[n].desc.count < PTRS
  ==>
  var d: Desc; c: Ptr;
  begin
    d := cache[n].desc;
    c := d.tail;
    assert owner[c] = Reserved & owner_node[c] = n "opening chunk is not this list's reserved tail";
    owner[c] := Linked;
    chain[n][chains[n]] := c;
    chains[n] := chains[n] + 1;
    slot[n].open := true;
    slot[n].c := c;
    slot[n].s := pop(n);
    d.tail := slot[n].s;
    d.count := d.count + 1;
    set_desc(n, d);
  end;

  rule "slot closes and parks"
    running() & slot[n].open & parked < PARK
  ==>
  begin
    park[parked].node := n;
    park[parked].c := slot[n].c;
    park[parked].s := slot[n].s;
    parked := parked + 1;
    slot[n].open := false;
    undefine slot[n].c;
    undefine slot[n].s;
  end;

  -- STREAMS

  rule "stream starts"
    running() & stream.state = Idle & location[n] = Cached & !cache[n].pinned
    & cache[n].desc.count > 0
  ==>
  begin
    cache[n].pinned := true;
    stream.state := Walk;
    stream.node := n;
    stream.ptr := cache[n].desc.head;
    stream.left := cache[n].desc.count;
  end;

end;

rule "chunk writer issues a write"
  running() & parked > 0 & requests < CROSS
==>
var m: Message; c: Ptr;
begin
  c := park[0].c;
  assert owner[c] = Linked & owner_node[c] = park[0].node "chunk written while not linked";
  assert !written[c] "chunk written twice while linked";
  written[c] := true;
  m := blank(ChunkWrite);
  m.node := park[0].node;
  m.ptr := c;
  m.succ := park[0].s;
  send(m);
  pending[pendings] := c;
  pendings := pendings + 1;
  for i: 0..PARK-2 do if i+1 < parked then park[i] := park[i+1]; endif; endfor;
  parked := parked - 1;
  undefine park[parked];
end;

rule "stream reads a written chunk"
  running() & stream.state = Walk & stream.left > 0 & ptr_state(stream.ptr) = 0 & requests < CROSS
==>
var m: Message;
begin
  m := blank(ChunkRead);
  m.ptr := stream.ptr;
  send(m);
  stream.state := Reading;
end;

rule "stream ends"
  running() & stream.state = Walk & (stream.left = 0 | ptr_state(stream.ptr) = 1)
==>
var d: Desc;
begin
  d := cache[stream.node].desc;
  d.head := stream.ptr;
  set_desc(stream.node, d);
  cache[stream.node].pinned := false;
  stream.state := Idle;
  undefine stream.node; undefine stream.ptr; undefine stream.left;
end;

-- ALLOCATOR

rule "allocator spills"
  running() & onchips > ONCHIP_KEEP & ring[ring_write] = Empty & requests < CROSS
==>
var m: Message;
begin
  onchips := onchips - 1;
  m := blank(Spill);
  m.entry := ring_write;
  m.ptr := onchip[onchips];
  undefine onchip[onchips];
  send(m);
  ring[ring_write] := Spilling;
  ring_value[ring_write] := m.ptr;
  ring_write := (ring_write + 1) % RING;
end;

rule "allocator refills"
  running() & onchips = 0 & fresh = PTRS & ring[ring_read] = Acked & requests < CROSS
==>
var m: Message;
begin
  m := blank(Refill);
  m.entry := ring_read;
  send(m);
  ring[ring_read] := Refilling;
  ring_read := (ring_read + 1) % RING;
end;

-- RESPONSES AT THE CORE

rule "core takes a response"
  responses > 0
==>
var m: Message; n: Node; d: Desc; p: Ptr;
begin
  m := response[0];
  for i: 0..CROSS-1 do if i+1 < responses then response[i] := response[i+1]; endif; endfor;
  responses := responses - 1;
  undefine response[responses];
  assert m.epoch = epoch "response of a request from before the core reset";
  assert !fatal "response after a fatal stop";

  switch m.kind
  case ChunkWrite:
    assert pendings > 0 "unexpected B on ID 0";
    for i: 0..PTRS-2 do if i+1 < pendings then pending[i] := pending[i+1]; endif; endfor;
    pendings := pendings - 1;
    undefine pending[pendings];

  case WriteBack:
    assert victims > 0 "unexpected B on ID 1";
    for i: 0..VICTIMS-2 do if i+1 < victims then victim[i] := victim[i+1]; endif; endfor;
    victims := victims - 1;
    undefine victim[victims];

  case Spill:
    assert ring[ring_ack] = Spilling "unexpected B on ID 2";
    ring[ring_ack] := Acked;
    ring_ack := (ring_ack + 1) % RING;

  case ChunkRead:
    assert stream.state = Reading "unexpected R on ID 0";
    n := stream.node;
    p := stream.ptr;
    assert m.ptr = p "read data for another chunk";
    assert chains[n] > 0 & chain[n][0] = p "chunk read out of append order";
    assert m.node = n "chunk holds another list's rays";
    for i: 0..PTRS-2 do if i+1 < chains[n] then chain[n][i] := chain[n][i+1]; endif; endfor;
    chains[n] := chains[n] - 1;
    undefine chain[n][chains[n]];
    assert owner[p] = Linked & owner_node[p] = n "chunk freed while not linked to its list";
    owner[p] := Free;
    undefine owner_node[p];
    written[p] := false;
    push_free(p);
    d := cache[n].desc;
    d.count := d.count - 1;
    set_desc(n, d);
    stream.ptr := m.succ;
    stream.left := stream.left - 1;
    stream.state := Walk;

  case Fill:
    n := m.node;
    assert location[n] = Filling "unexpected R on ID 1";
    assert m.desc = newest[n] "fill returned a stale descriptor";
    if m.desc.valid then
      location[n] := Cached;
      cache[n].desc := m.desc;
      cache[n].dirty := false;
      cache[n].pinned := false;
    else
      location[n] := NeedPointer;
    endif;

  case Refill:
    assert ring[m.entry] = Refilling "unexpected R on ID 2";
    ring[m.entry] := Empty;
    assert m.ptr = ring_value[m.entry] "refill returned an entry that was not spilled";
    assert m.ptr != 0 & owner[m.ptr] = Free "refilled pointer is not free";
    undefine ring_value[m.entry];
    push_free(m.ptr);
  endswitch;
end;

-- MEM SIDE

rule "mem side issues a request"
  requests > 0 & mem_quiet()
  & (is_write(request[0].kind) -> axi_writes < AXIQ)
  & (!is_write(request[0].kind) -> axi_reads < AXIQ)
==>
var m: Message;
begin
  m := request[0];
  for i: 0..CROSS-1 do if i+1 < requests then request[i] := request[i+1]; endif; endfor;
  requests := requests - 1;
  undefine request[requests];
  if is_write(m.kind) then
    axi_write[axi_writes] := m;
    axi_writes := axi_writes + 1;
  else
    axi_read[axi_reads] := m;
    axi_reads := axi_reads + 1;
  endif;
end;

-- Memory completes the oldest request of one ID, in any order across IDs and
-- with no order between reads and writes.
ruleset k: 0..AXIQ-1 do

  rule "memory completes a write"
    k < axi_writes
    & !exists j: 0..AXIQ-1 do j < k & id_of(axi_write[j].kind) = id_of(axi_write[k].kind) endexists
    & (discard_write[id_of(axi_write[k].kind)] > 0 | responses < CROSS)
  ==>
  var m: Message;
  begin
    m := axi_write[k];
    for i: 0..AXIQ-1 do
      if i >= k & i+1 < axi_writes then axi_write[i] := axi_write[i+1]; endif;
    endfor;
    axi_writes := axi_writes - 1;
    undefine axi_write[axi_writes];
    switch m.kind
    case ChunkWrite:
      memory_chunk[m.ptr].node := m.node;
      memory_chunk[m.ptr].succ := m.succ;
    case WriteBack:
      memory_desc[m.node] := m.desc;
    else
      memory_ring[m.entry] := m.ptr;
    endswitch;
    if discard_write[id_of(m.kind)] > 0 then
      discard_write[id_of(m.kind)] := discard_write[id_of(m.kind)] - 1;
    else
      undefine m.desc; undefine m.succ; undefine m.ptr;
      if m.kind != WriteBack then undefine m.node; endif;
      response[responses] := m;
      responses := responses + 1;
    endif;
  end;

  rule "memory answers a read"
    k < axi_reads
    & !exists j: 0..AXIQ-1 do j < k & id_of(axi_read[j].kind) = id_of(axi_read[k].kind) endexists
    & (discard_read[id_of(axi_read[k].kind)] > 0 | responses < CROSS)
  ==>
  var m: Message;
  begin
    m := axi_read[k];
    for i: 0..AXIQ-1 do
      if i >= k & i+1 < axi_reads then axi_read[i] := axi_read[i+1]; endif;
    endfor;
    axi_reads := axi_reads - 1;
    undefine axi_read[axi_reads];
    switch m.kind
    case Fill:
      m.desc := memory_desc[m.node];
    case Refill:
      m.ptr := memory_ring[m.entry];
    case ChunkRead:
      m.node := memory_chunk[m.ptr].node;
      m.succ := memory_chunk[m.ptr].succ;
    endswitch;
    if discard_read[id_of(m.kind)] > 0 then
      discard_read[id_of(m.kind)] := discard_read[id_of(m.kind)] - 1;
    else
      response[responses] := m;
      responses := responses + 1;
    endif;
  end;

end;

-- RESETS

rule "core reset alone"
  RESETS
==>
begin
  for i: Id do
    discard_write[i] := 0;
    discard_read[i] := 0;
  endfor;
  for k: 0..AXIQ-1 do
    if k < axi_writes then
      discard_write[id_of(axi_write[k].kind)] := discard_write[id_of(axi_write[k].kind)] + 1;
    endif;
    if k < axi_reads then
      discard_read[id_of(axi_read[k].kind)] := discard_read[id_of(axi_read[k].kind)] + 1;
    endif;
  endfor;
  clear_crossings();
  clear_core();
end;

rule "mem reset alone"
  RESETS & !fatal
==>
begin
  undefine axi_write; axi_writes := 0;
  undefine axi_read; axi_reads := 0;
  for i: Id do discard_write[i] := 0; discard_read[i] := 0; endfor;
  clear_crossings();
  fatal := true;
end;

-- PROPERTIES

invariant "no pointer on two lists or free and linked"
  forall p: 1..PTRS do
    (owner[p] = Linked -> exists n: Node do exists i: 0..PTRS-1 do
        i < chains[n] & chain[n][i] = p & owner_node[p] = n endexists endexists)
    & (owner[p] = Free -> !exists n: Node do exists i: 0..PTRS-1 do
        i < chains[n] & chain[n][i] = p endexists endexists)
  endforall;

invariant "cached copy is the newest"
  forall n: Node do location[n] = Cached -> cache[n].desc = newest[n] endforall;

-- Every ray written reaches the drain and every request gets its answer.
liveness "all lists drain and memory traffic ends"
  !PROGRESS |
  (
  fatal | !zeroed
  | (requests = 0 & responses = 0 & axi_writes = 0 & axi_reads = 0 & parked = 0 & pendings = 0
     & victims = 0 & stream.state = Idle
     & forall n: Node do !slot[n].open & chains[n] = 0 endforall)
  );
