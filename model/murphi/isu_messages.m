-- CONFIGURATION

const
  LINE_COUNT : 1;
  VECTOR_COUNT : 2;
  WAY_COUNT : 1;
  COPY_BACK_ENTRIES : 1;
  PARK_SLOTS : 1;               -- two in the design, one here so that two vectors overflow it
  OTHER_MISSES : 1;             -- misses of lines outside the model

  -- Rule added after its counterexample was found. Setting it to false
  -- brings the counterexample back.
  FILL_COUNTS_WAITING_ENTRY : true;

  -- False drops the fill writer's pick, and parking then closes at the row
  -- read.
  PARKING_CLOSES_AT_PICK : true;

  ISU_AGENT : 0;
  HOME_AGENT : 1;
  CORE_BASE : 2;                -- core c is agent CORE_BASE + c

type
  line_t : scalarset (LINE_COUNT);
  vector_t : 0..VECTOR_COUNT-1;
  way_t : 0..WAY_COUNT-1;
  way_search_t : 0..WAY_COUNT;  -- WAY_COUNT when no way matches
  core_t : 0..1;
  agent_t : 0..3;
  copy_back_t : 0..COPY_BACK_ENTRIES-1;
  copy_back_search_t : 0..COPY_BACK_ENTRIES;
  count_t : 0..16;

  descriptor_t : record
    pir : array [vector_t] of boolean;
    on : boolean;
    sn : boolean;
    ndst : core_t;
  end;

  -- CHI MESSAGES

  opcode_t : enum {
    READ_UNIQUE, WRITE_BACK_FULL,
    COMP_ACK, SNP_RESP_I, SNP_RESP_DATA_I_PD, COPY_BACK_WR_DATA,
    COMP_DATA, COMP_DBID_RESP, SNP_UNIQUE
  };
  resp_t : enum { RESP_I, RESP_UD_PD };

  message_t : record
    opcode : opcode_t;
    data : descriptor_t;
    resp : resp_t;
    stash_valid : boolean;
    stash_nid : core_t;
    entry : copy_back_t;
  end;

  -- STASH UNIT

  entry_state_t : enum { READY, FETCHING, WAITING };

  coalesce_entry_t : record
    state : entry_state_t;
    mask : array [vector_t] of boolean;
  end;

  way_state_t : enum { INVALID, RESERVED, HELD, STASH, EVICT, COPYING };

  -- An undefined line in a way that is not INVALID or RESERVED is a line
  -- outside the model.
  way_entry_t : record
    state : way_state_t;
    line : line_t;
    data : descriptor_t;
    other_fetch : boolean;      -- RESERVED or EVICT for a line outside the model
  end;

  fetch_entry_t : record
    way : way_t;
    parked : array [vector_t] of boolean;
    open : boolean;
    picked : boolean;           -- in the fill writer's pick register
  end;

  fill_write_t : record
    line : line_t;
    data : descriptor_t;
    stash : boolean;
  end;

  copy_back_kind_t : enum { WRITE_BACK, STASH_COPY };

  copy_back_entry_t : record
    kind : copy_back_kind_t;
    other : boolean;            -- write-back of a line outside the model
    line : line_t;
    way : way_t;
    core : core_t;              -- NDST of a stash
    comp : boolean;             -- CompDBIDResp received
    notify : boolean;           -- notification not yet accepted
    snooped : boolean;
    granted : boolean;
    data : descriptor_t;        -- read from the way at the grant
  end;

  snoop_register_t : record
    line : line_t;
    has_data : boolean;
    data : descriptor_t;
    copy_back : copy_back_t;    -- its notification goes out first
  end;

  isu_t : record
    coalesce : array [line_t] of coalesce_entry_t;
    fetch : array [line_t] of fetch_entry_t;
    fill : array [line_t] of descriptor_t;
    fill_write : fill_write_t;
    ways : array [way_t] of way_entry_t;
    copy_back : array [copy_back_t] of copy_back_entry_t;
    snoop : snoop_register_t;
  end;

  -- HOME AND CORES

  home_state_t : enum { IDLE, SNOOPING, WAIT_ACK, WAIT_DATA };

  home_line_t : record
    state : home_state_t;
    requester : agent_t;
    owner : agent_t;            -- undefined while memory is the owner
    memory : descriptor_t;
    memory_valid : boolean;
    stash_valid : boolean;
    stash_nid : core_t;
  end;

  core_state_t : enum { ABSENT, PENDING, MODIFIED };

  core_line_t : record
    state : core_state_t;
    data : descriptor_t;
    notified : boolean;
    draining : boolean;         -- ON cleared, PIR not yet taken
  end;

var
  -- One slot for each direction, agent and line. Home handles one
  -- transaction a line at a time, so no slot ever needs a second message.
  requests : array [agent_t] of array [line_t] of message_t;
  responses : array [agent_t] of array [line_t] of message_t;
  deliveries : array [agent_t] of array [line_t] of message_t;
  notifications : array [core_t] of array [line_t] of boolean;

  isu : isu_t;
  home : array [line_t] of home_line_t;
  cores : array [core_t] of array [line_t] of core_line_t;

  vector_pending : array [line_t] of array [vector_t] of boolean;
  input_closed : boolean;
  other_misses_left : 0..OTHER_MISSES;
  ndst_changes_left : 0..1;
  sn_sets_left : 0..1;
  hypervisor_accesses_left : 0..2;

-- NETWORK

procedure send_request (source : agent_t; l : line_t; m : message_t);
begin
  if !isundefined (requests[source][l].opcode) then
    error "second request for one line";
  end;
  requests[source][l] := m;
end;

procedure send_response (source : agent_t; l : line_t; m : message_t);
begin
  if !isundefined (responses[source][l].opcode) then
    error "second response for one line";
  end;
  responses[source][l] := m;
end;

procedure deliver (target : agent_t; l : line_t; m : message_t);
begin
  if !isundefined (deliveries[target][l].opcode) then
    error "second message from home for one line";
  end;
  deliveries[target][l] := m;
end;

function plain (opcode : opcode_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.opcode := opcode;
  return m;
end;

function with_data (opcode : opcode_t; d : descriptor_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.opcode := opcode;
  m.data := d;
  return m;
end;

function network_empty () : boolean;
begin
  for a : agent_t do
    for l : line_t do
      if !isundefined (requests[a][l].opcode) then return false; end;
      if !isundefined (responses[a][l].opcode) then return false; end;
      if !isundefined (deliveries[a][l].opcode) then return false; end;
    end;
  end;
  for c : core_t do
    for l : line_t do
      if notifications[c][l] then return false; end;
    end;
  end;
  return true;
end;

-- STASH UNIT LOOKUPS

function way_has_line (w : way_t; l : line_t) : boolean;
begin
  return (isu.ways[w].state = HELD | isu.ways[w].state = STASH
          | isu.ways[w].state = EVICT | isu.ways[w].state = COPYING)
         & !isundefined (isu.ways[w].line) & isu.ways[w].line = l;
end;

function tag_way (l : line_t) : way_search_t;
begin
  for w : way_t do
    if way_has_line (w, l) then return w; end;
  end;
  return WAY_COUNT;
end;

-- The line's current copy is in the way in these states.
function way_owns (w : way_t; l : line_t) : boolean;
begin
  return way_has_line (w, l) & isu.ways[w].state != COPYING;
end;

function free_copy_back () : copy_back_search_t;
begin
  for e : copy_back_t do
    if isundefined (isu.copy_back[e].kind) then return e; end;
  end;
  return COPY_BACK_ENTRIES;
end;

function line_copy_back (l : line_t) : copy_back_search_t;
begin
  for e : copy_back_t do
    if !isundefined (isu.copy_back[e].kind) & !isu.copy_back[e].other & isu.copy_back[e].line = l then
      return e;
    end;
  end;
  return COPY_BACK_ENTRIES;
end;

function merge_mask (d : descriptor_t; mask : array [vector_t] of boolean) : descriptor_t;
var r : descriptor_t;
begin
  r := d;
  for v : vector_t do
    if mask[v] then
      r.pir[v] := true;
    end;
  end;
  return r;
end;

function bit_count (mask : array [vector_t] of boolean) : count_t;
var n : count_t;
begin
  n := 0;
  for v : vector_t do
    if mask[v] then n := n + 1; end;
  end;
  return n;
end;

function any_bit (mask : array [vector_t] of boolean) : boolean;
begin
  return bit_count (mask) > 0;
end;

procedure wake_waiting ();
begin
  for l : line_t do
    if !isundefined (isu.coalesce[l].state) & isu.coalesce[l].state = WAITING then
      isu.coalesce[l].state := READY;
    end;
  end;
end;

-- OWNERSHIP

function carries_line (m : message_t) : boolean;
begin
  if isundefined (m.opcode) then return false; end;
  if m.opcode = COMP_DATA | m.opcode = SNP_RESP_DATA_I_PD then return true; end;
  return m.opcode = COPY_BACK_WR_DATA & m.resp = RESP_UD_PD;
end;

function copy_back_holds (e : copy_back_t; l : line_t) : boolean;
begin
  return !isundefined (isu.copy_back[e].kind) & !isu.copy_back[e].other
         & isu.copy_back[e].line = l & isu.copy_back[e].granted;
end;

-- Every place that holds the current copy of the line counts once.
function owner_count (l : line_t) : count_t;
var n : count_t;
begin
  n := 0;
  for w : way_t do
    if way_owns (w, l) then n := n + 1; end;
  end;
  if !isundefined (isu.fill[l].on) then n := n + 1; end;
  if !isundefined (isu.fill_write.line) & isu.fill_write.line = l then n := n + 1; end;
  for e : copy_back_t do
    if copy_back_holds (e, l) then n := n + 1; end;
  end;
  if !isundefined (isu.snoop.line) & isu.snoop.line = l & isu.snoop.has_data then n := n + 1; end;
  for c : core_t do
    if cores[c][l].state = MODIFIED then n := n + 1; end;
  end;
  for a : agent_t do
    if carries_line (responses[a][l]) then n := n + 1; end;
    if carries_line (deliveries[a][l]) then n := n + 1; end;
  end;
  if home[l].memory_valid then n := n + 1; end;
  return n;
end;

function isu_owns (l : line_t) : boolean;
begin
  for w : way_t do
    if way_owns (w, l) then return true; end;
  end;
  for e : copy_back_t do
    if copy_back_holds (e, l) then return true; end;
  end;
  if !isundefined (isu.fill[l].on) then return true; end;
  if !isundefined (isu.fill_write.line) & isu.fill_write.line = l then return true; end;
  return !isundefined (isu.snoop.line) & isu.snoop.line = l & isu.snoop.has_data;
end;

-- Current copy of a line, valid only while the line has exactly one owner.
function owner_data (l : line_t) : descriptor_t;
begin
  for w : way_t do
    if way_owns (w, l) then return isu.ways[w].data; end;
  end;
  if !isundefined (isu.fill[l].on) then return isu.fill[l]; end;
  if !isundefined (isu.fill_write.line) & isu.fill_write.line = l then return isu.fill_write.data; end;
  for e : copy_back_t do
    if copy_back_holds (e, l) then return isu.copy_back[e].data; end;
  end;
  if !isundefined (isu.snoop.line) & isu.snoop.line = l & isu.snoop.has_data then return isu.snoop.data; end;
  for c : core_t do
    if cores[c][l].state = MODIFIED then return cores[c][l].data; end;
  end;
  for a : agent_t do
    if carries_line (responses[a][l]) then return responses[a][l].data; end;
    if carries_line (deliveries[a][l]) then return deliveries[a][l].data; end;
  end;
  return home[l].memory;
end;

-- Every vector sent and not yet taken by a core is in the coalescing entry,
-- parked in the fetch entry or in the current copy.
function vectors_kept (l : line_t) : boolean;
var d : descriptor_t;
    found : boolean;
begin
  if owner_count (l) != 1 then return false; end;
  d := owner_data (l);
  for v : vector_t do
    found := d.pir[v];
    if !isundefined (isu.coalesce[l].state) & isu.coalesce[l].mask[v] then found := true; end;
    if !isundefined (isu.fetch[l].way) & isu.fetch[l].parked[v] then found := true; end;
    if vector_pending[l][v] & !found then return false; end;
  end;
  return true;
end;

function vectors_not_restored (l : line_t) : boolean;
var d : descriptor_t;
begin
  if owner_count (l) != 1 then return false; end;
  d := owner_data (l);
  for v : vector_t do
    if d.pir[v] & !vector_pending[l][v] then
      return false;
    end;
  end;
  return true;
end;

-- A line is delivered when its current copy has ON clear and, unless SN
-- suppresses notifications, an empty PIR.
function line_delivered (l : line_t) : boolean;
var d : descriptor_t;
begin
  if owner_count (l) != 1 then return false; end;
  d := owner_data (l);
  if d.on then return false; end;
  if d.sn then return true; end;
  for v : vector_t do
    if d.pir[v] then return false; end;
  end;
  return true;
end;

function quiescent () : boolean;
begin
  if !network_empty () then return false; end;
  if !isundefined (isu.snoop.line) then return false; end;
  if !isundefined (isu.fill_write.line) then return false; end;
  for e : copy_back_t do
    if !isundefined (isu.copy_back[e].kind) then return false; end;
  end;
  for w : way_t do
    if isu.ways[w].state != INVALID & isu.ways[w].state != HELD then return false; end;
  end;
  for l : line_t do
    if !isundefined (isu.coalesce[l].state) then return false; end;
    if !isundefined (isu.fetch[l].way) then return false; end;
    if !isundefined (isu.fill[l].on) then return false; end;
    if home[l].state != IDLE then return false; end;
    for c : core_t do
      if cores[c][l].state = PENDING | cores[c][l].notified | cores[c][l].draining then return false; end;
    end;
  end;
  return true;
end;

-- START

startstate
  undefine requests;
  undefine responses;
  undefine deliveries;
  undefine isu;
  for w : way_t do
    isu.ways[w].state := INVALID;
  end;
  for l : line_t do
    home[l].state := IDLE;
    undefine home[l].requester;
    undefine home[l].owner;
    for v : vector_t do
      home[l].memory.pir[v] := false;
      vector_pending[l][v] := false;
    end;
    home[l].memory.on := false;
    home[l].memory.sn := false;
    home[l].memory.ndst := 0;
    home[l].memory_valid := true;
    undefine home[l].stash_valid;
    undefine home[l].stash_nid;
    for c : core_t do
      notifications[c][l] := false;
      cores[c][l].state := ABSENT;
      undefine cores[c][l].data;
      cores[c][l].notified := false;
      cores[c][l].draining := false;
    end;
  end;
  input_closed := false;
  other_misses_left := OTHER_MISSES;
  ndst_changes_left := 1;
  sn_sets_left := 1;
  hypervisor_accesses_left := 2;
end;

-- INGRESS

procedure open_entry (l : line_t; s : entry_state_t);
begin
  isu.coalesce[l].state := s;
  for u : vector_t do
    isu.coalesce[l].mask[u] := false;
  end;
end;

ruleset l : line_t; v : vector_t do
  rule "ingress message"
    !input_closed & !vector_pending[l][v]
  ==>
  begin
    vector_pending[l][v] := true;
    if !isundefined (isu.coalesce[l].state) then
      isu.coalesce[l].mask[v] := true;
    elsif !isundefined (isu.fetch[l].way) & isu.fetch[l].open then
      if bit_count (isu.fetch[l].parked) < PARK_SLOTS & !isu.fetch[l].picked then
        isu.fetch[l].parked[v] := true;
      else
        open_entry (l, FETCHING);
        isu.coalesce[l].mask[v] := true;
        cover "fetch entry full, message waits for the fill" bit_count (isu.fetch[l].parked) >= PARK_SLOTS;
        cover "message while its line is picked" isu.fetch[l].picked;
      end;
    else
      open_entry (l, READY);
      isu.coalesce[l].mask[v] := true;
      cover "message arrives during the fill write" !isundefined (isu.fetch[l].way);
    end;
  end;
end;

rule "close input"
  !input_closed
==>
begin
  input_closed := true;
end;

-- COPY-BACK ALLOCATION

procedure allocate_write_back (w : way_t; e : copy_back_t; other_fetch : boolean);
var m : message_t;
begin
  undefine isu.copy_back[e];
  isu.copy_back[e].kind := WRITE_BACK;
  isu.copy_back[e].way := w;
  isu.copy_back[e].comp := false;
  isu.copy_back[e].notify := false;
  isu.copy_back[e].snooped := false;
  isu.copy_back[e].granted := false;
  isu.copy_back[e].other := isundefined (isu.ways[w].line);
  if !isu.copy_back[e].other then
    isu.copy_back[e].line := isu.ways[w].line;
    m := plain (WRITE_BACK_FULL);
    m.stash_valid := false;
    m.entry := e;
    send_request (ISU_AGENT, isu.ways[w].line, m);
  end;
  isu.ways[w].state := EVICT;
  isu.ways[w].other_fetch := other_fetch;
end;

procedure allocate_stash (w : way_t; e : copy_back_t);
var m : message_t;
begin
  undefine isu.copy_back[e];
  isu.copy_back[e].kind := STASH_COPY;
  isu.copy_back[e].other := false;
  isu.copy_back[e].line := isu.ways[w].line;
  isu.copy_back[e].way := w;
  isu.copy_back[e].core := isu.ways[w].data.ndst;
  isu.copy_back[e].comp := false;
  isu.copy_back[e].notify := true;
  isu.copy_back[e].snooped := false;
  isu.copy_back[e].granted := false;
  m := plain (WRITE_BACK_FULL);
  m.stash_valid := true;
  m.stash_nid := isu.ways[w].data.ndst;
  m.entry := e;
  send_request (ISU_AGENT, isu.ways[w].line, m);
  isu.ways[w].state := STASH;
end;

-- MERGE

-- Stage C of a merge, with R and W folded in. The bank takes no issue while
-- a fill write is in progress. The victim choice stands for pseudo-LRU.
ruleset l : line_t; choice : way_t do
  rule "merge issue"
    !isundefined (isu.coalesce[l].state) & isu.coalesce[l].state = READY
    & isundefined (isu.fill_write.line)
    & (choice = 0 | isu.ways[choice].state = HELD)
  ==>
  var w : way_search_t;
      victim : way_search_t;
      e : copy_back_search_t;
  begin
    w := tag_way (l);
    if w != WAY_COUNT then
      switch isu.ways[w].state
      case HELD:
        -- Once the fill owes the stash, a HELD line always has ON or SN set
        -- and a merge never owes one.
        if isu.ways[w].data.on | isu.ways[w].data.sn | FILL_COUNTS_WAITING_ENTRY then
          isu.ways[w].data := merge_mask (isu.ways[w].data, isu.coalesce[l].mask);
          undefine isu.coalesce[l];
        else
          e := free_copy_back ();
          if e = COPY_BACK_ENTRIES then
            isu.coalesce[l].state := WAITING;
          else
            isu.ways[w].data := merge_mask (isu.ways[w].data, isu.coalesce[l].mask);
            isu.ways[w].data.on := true;
            allocate_stash (w, e);
            undefine isu.coalesce[l];
          end;
        end;
      case STASH:
        assert isu.ways[w].data.on "STASH line without ON";
        isu.ways[w].data := merge_mask (isu.ways[w].data, isu.coalesce[l].mask);
        undefine isu.coalesce[l];
        cover "merge applied in place to a STASH line" true;
      case EVICT:
        isu.coalesce[l].state := WAITING;
        cover "merge waits for an evicting line" true;
      case COPYING:
        isu.coalesce[l].state := WAITING;
        cover "merge waits for a copy-back" true;
      end;
    else
      assert isundefined (isu.fetch[l].way) "merge misses while its line is being fetched";
      assert line_copy_back (l) = COPY_BACK_ENTRIES "ReadUnique while the line's WriteBackFull is outstanding";
      victim := WAY_COUNT;
      for x : way_t do
        if victim = WAY_COUNT & isu.ways[x].state = INVALID then victim := x; end;
      end;
      e := COPY_BACK_ENTRIES;
      if victim = WAY_COUNT & isu.ways[choice].state = HELD then
        victim := choice;
        e := free_copy_back ();
      end;
      if victim = WAY_COUNT | (isu.ways[victim].state = HELD & e = COPY_BACK_ENTRIES) then
        isu.coalesce[l].state := WAITING;
        cover "miss finds no invalid or held way" victim = WAY_COUNT;
      else
        if isu.ways[victim].state = HELD then
          allocate_write_back (victim, e, false);
          cover "ReadUnique beside a victim's WriteBackFull" true;
        else
          isu.ways[victim].state := RESERVED;
          isu.ways[victim].other_fetch := false;
        end;
        isu.fetch[l].way := victim;
        isu.fetch[l].open := true;
        isu.fetch[l].picked := false;
        if bit_count (isu.coalesce[l].mask) <= PARK_SLOTS then
          isu.fetch[l].parked := isu.coalesce[l].mask;
          undefine isu.coalesce[l];
          cover "vector parked in the fetch entry" true;
        else
          for u : vector_t do
            isu.fetch[l].parked[u] := false;
          end;
          isu.coalesce[l].state := FETCHING;
        end;
        send_request (ISU_AGENT, l, plain (READ_UNIQUE));
      end;
    end;
  end;
end;

-- FILLS

function fill_owes_stash (l : line_t) : boolean;
begin
  return !isu.fill[l].on & !isu.fill[l].sn
         & (any_bit (isu.fetch[l].parked)
            | (FILL_COUNTS_WAITING_ENTRY & !isundefined (isu.coalesce[l].state)
               & isu.coalesce[l].state = FETCHING));
end;

-- Parking closes when the fill writer picks a complete line whose way is
-- free. The pick can move to an older line, and the entry then opens again.
ruleset l : line_t do
  rule "fill writer picks the line"
    PARKING_CLOSES_AT_PICK & !isundefined (isu.fill[l].on) & !isu.fetch[l].picked
    & isu.ways[isu.fetch[l].way].state = RESERVED
  ==>
  begin
    isu.fetch[l].picked := true;
  end;

  rule "fill writer picks another line"
    !isundefined (isu.fill[l].on) & isu.fetch[l].picked
  ==>
  begin
    isu.fetch[l].picked := false;
  end;
end;

-- The fill's tag-row read, which puts the parked vectors and ON into the
-- fill write register. A fill that owes a stash starts only with a free
-- copy-back entry.
ruleset l : line_t do
  rule "fill write starts"
    !isundefined (isu.fill[l].on) & isundefined (isu.fill_write.line)
    & isu.ways[isu.fetch[l].way].state = RESERVED
    & (!fill_owes_stash (l) | free_copy_back () != COPY_BACK_ENTRIES)
    & (!PARKING_CLOSES_AT_PICK | isu.fetch[l].picked)
  ==>
  var d : descriptor_t;
      owes : boolean;
  begin
    d := merge_mask (isu.fill[l], isu.fetch[l].parked);
    owes := fill_owes_stash (l);
    if owes then
      d.on := true;
    end;
    isu.fill_write.line := l;
    isu.fill_write.data := d;
    isu.fill_write.stash := owes;
    undefine isu.fill[l];
    isu.fetch[l].open := false;
    isu.fetch[l].picked := false;
    for u : vector_t do
      isu.fetch[l].parked[u] := false;
    end;
  end;
end;

rule "fill write"
  !isundefined (isu.fill_write.line)
==>
var l : line_t;
    w : way_t;
begin
  l := isu.fill_write.line;
  w := isu.fetch[l].way;
  assert isu.ways[w].state = RESERVED & !isu.ways[w].other_fetch "fill written to a way it does not own";
  isu.ways[w].line := l;
  isu.ways[w].data := isu.fill_write.data;
  undefine isu.ways[w].other_fetch;
  if isu.fill_write.stash then
    allocate_stash (w, free_copy_back ());
    cover "fill write owes a stash" true;
  else
    isu.ways[w].state := HELD;
  end;
  if !isundefined (isu.coalesce[l].state) & isu.coalesce[l].state = FETCHING then
    isu.coalesce[l].state := READY;
  end;
  undefine isu.fill_write;
  undefine isu.fetch[l];
  send_response (ISU_AGENT, l, plain (COMP_ACK));
  wake_waiting ();
end;

-- LINES OUTSIDE THE MODEL

-- Their fetches take ways and evict lines of the model. Their own copy-backs
-- and fills complete without messages.
ruleset w : way_t do
  rule "other line misses"
    !input_closed & other_misses_left > 0
    & (isu.ways[w].state = INVALID | (isu.ways[w].state = HELD & free_copy_back () != COPY_BACK_ENTRIES))
  ==>
  begin
    if isu.ways[w].state = INVALID then
      isu.ways[w].state := RESERVED;
      isu.ways[w].other_fetch := true;
    else
      allocate_write_back (w, free_copy_back (), true);
      cover "line of the model evicted" !isundefined (isu.ways[w].line);
    end;
    other_misses_left := other_misses_left - 1;
  end;

  rule "other line filled"
    isu.ways[w].state = RESERVED & isu.ways[w].other_fetch
  ==>
  begin
    isu.ways[w].state := HELD;
    undefine isu.ways[w].line;
    undefine isu.ways[w].data;
    undefine isu.ways[w].other_fetch;
    wake_waiting ();
  end;
end;

ruleset e : copy_back_t do
  rule "other copy-back completes"
    !isundefined (isu.copy_back[e].kind) & isu.copy_back[e].other
  ==>
  var w : way_t;
  begin
    w := isu.copy_back[e].way;
    isu.ways[w].state := RESERVED;
    undefine isu.ways[w].data;
    undefine isu.copy_back[e];
    wake_waiting ();
  end;
end;

-- COPY-BACK TABLE

-- A notification leaves only while the stash unit still owns the line, so
-- it goes to the core that the current copy names.
ruleset e : copy_back_t do
  rule "notification accepted"
    !isundefined (isu.copy_back[e].kind) & isu.copy_back[e].notify
  ==>
  var l : line_t;
      current : descriptor_t;
  begin
    l := isu.copy_back[e].line;
    assert isu_owns (l) "notification after the line was given up";
    current := owner_data (l);
    assert current.ndst = isu.copy_back[e].core "notification to a core that is not NDST";
    notifications[isu.copy_back[e].core][l] := true;
    isu.copy_back[e].notify := false;
  end;

  rule "copy-back read granted"
    !isundefined (isu.copy_back[e].kind) & !isu.copy_back[e].other
    & isu.copy_back[e].comp & !isu.copy_back[e].notify
    & !isu.copy_back[e].snooped & !isu.copy_back[e].granted
  ==>
  var w : way_t;
  begin
    w := isu.copy_back[e].way;
    assert way_owns (w, isu.copy_back[e].line) "copy-back read of a way that lost its line";
    isu.copy_back[e].data := isu.ways[w].data;
    isu.copy_back[e].granted := true;
    isu.ways[w].state := COPYING;
    undefine isu.ways[w].data;
  end;

  rule "copy-back data"
    !isundefined (isu.copy_back[e].kind) & !isu.copy_back[e].other
    & (isu.copy_back[e].granted | (isu.copy_back[e].snooped & isu.copy_back[e].comp & !isu.copy_back[e].notify))
  ==>
  var m : message_t;
      w : way_t;
  begin
    m := plain (COPY_BACK_WR_DATA);
    m.entry := e;
    if isu.copy_back[e].snooped then
      m.resp := RESP_I;
    else
      m.resp := RESP_UD_PD;
      m.data := isu.copy_back[e].data;
    end;
    send_response (ISU_AGENT, isu.copy_back[e].line, m);
    w := isu.copy_back[e].way;
    assert isu.ways[w].state = COPYING "copy-back from a way that is not COPYING";
    if isu.copy_back[e].kind = STASH_COPY then
      isu.ways[w].state := INVALID;
      undefine isu.ways[w].line;
    else
      isu.ways[w].state := RESERVED;
      undefine isu.ways[w].line;
    end;
    undefine isu.copy_back[e];
    wake_waiting ();
  end;
end;

-- SNOOPS

procedure take_snoop (l : line_t);
var w : way_search_t;
    e : copy_back_search_t;
begin
  if !isundefined (isu.fill[l].on) then
    error "snoop while CompData is in the fill buffer";
  end;
  isu.snoop.line := l;
  isu.snoop.has_data := false;
  w := tag_way (l);
  if w != WAY_COUNT & isu.ways[w].state != COPYING then
    isu.snoop.data := isu.ways[w].data;
    isu.snoop.has_data := true;
    undefine isu.ways[w].data;
    if isu.ways[w].state = HELD then
      isu.ways[w].state := INVALID;
      undefine isu.ways[w].line;
    else
      cover "snoop answered from a STASH line" isu.ways[w].state = STASH;
      cover "snoop answered from an EVICT line" isu.ways[w].state = EVICT;
      isu.ways[w].state := COPYING;
      e := line_copy_back (l);
      assert e != COPY_BACK_ENTRIES "STASH or EVICT way without its copy-back";
      isu.copy_back[e].snooped := true;
      if isu.copy_back[e].notify then
        isu.snoop.copy_back := e;
        cover "snoop waits for a notification" true;
      end;
    end;
  end;

  -- A pending merge goes out with the response. An entry whose fetch is in
  -- flight stays.
  if isu.snoop.has_data then
    if !isundefined (isu.coalesce[l].state) & isu.coalesce[l].state != FETCHING then
      assert isu.snoop.data.on | isu.snoop.data.sn "snooped line owes a notification";
      isu.snoop.data := merge_mask (isu.snoop.data, isu.coalesce[l].mask);
      undefine isu.coalesce[l];
      cover "pending merge goes out with a snoop response" true;
    end;
  else
    undefine isu.snoop.data;
  end;
end;

rule "snoop response"
  !isundefined (isu.snoop.line)
  & (isundefined (isu.snoop.copy_back) | !isu.copy_back[isu.snoop.copy_back].notify)
==>
begin
  if isu.snoop.has_data then
    send_response (ISU_AGENT, isu.snoop.line, with_data (SNP_RESP_DATA_I_PD, isu.snoop.data));
  else
    send_response (ISU_AGENT, isu.snoop.line, plain (SNP_RESP_I));
  end;
  undefine isu.snoop;
end;

-- STASH UNIT RECEIVES

ruleset l : line_t do
  rule "stash unit receives"
    !isundefined (deliveries[ISU_AGENT][l].opcode)
    & (deliveries[ISU_AGENT][l].opcode != SNP_UNIQUE | isundefined (isu.snoop.line))
  ==>
  var m : message_t;
      e : copy_back_t;
  begin
    m := deliveries[ISU_AGENT][l];
    undefine deliveries[ISU_AGENT][l];
    switch m.opcode
    case COMP_DATA:
      if isundefined (isu.fetch[l].way) | !isu.fetch[l].open | !isundefined (isu.fill[l].on) then
        error "CompData without a fetch";
      end;
      isu.fill[l] := m.data;
      cover "fill arrives before its victim's copy-back"
        isu.ways[isu.fetch[l].way].state = EVICT | isu.ways[isu.fetch[l].way].state = COPYING;
    case COMP_DBID_RESP:
      e := m.entry;
      if isundefined (isu.copy_back[e].kind) | isu.copy_back[e].other
         | isu.copy_back[e].line != l | isu.copy_back[e].comp then
        error "CompDBIDResp for a copy-back entry that does not wait for it";
      end;
      isu.copy_back[e].comp := true;
    case SNP_UNIQUE:
      take_snoop (l);
    else
      error "unexpected message at the stash unit";
    end;
  end;
end;

-- HOME

ruleset a : agent_t; l : line_t do
  rule "home takes request"
    !isundefined (requests[a][l].opcode) & home[l].state = IDLE
  ==>
  var m : message_t;
  begin
    m := requests[a][l];
    undefine requests[a][l];
    home[l].requester := a;
    switch m.opcode
    case READ_UNIQUE:
      if isundefined (home[l].owner) then
        assert home[l].memory_valid "memory stale with no owner";
        deliver (a, l, with_data (COMP_DATA, home[l].memory));
        home[l].memory_valid := false;
        home[l].state := WAIT_ACK;
      elsif home[l].owner = a then
        error "ReadUnique from the owner";
      else
        deliver (home[l].owner, l, plain (SNP_UNIQUE));
        home[l].state := SNOOPING;
      end;
    case WRITE_BACK_FULL:
      home[l].stash_valid := m.stash_valid;
      if m.stash_valid then
        home[l].stash_nid := m.stash_nid;
      end;
      m.opcode := COMP_DBID_RESP;
      undefine m.stash_valid;
      undefine m.stash_nid;
      deliver (a, l, m);
      home[l].state := WAIT_DATA;
    else
      error "unexpected request at home";
    end;
  end;

  rule "home takes response"
    !isundefined (responses[a][l].opcode)
  ==>
  var m : message_t;
  begin
    m := responses[a][l];
    undefine responses[a][l];
    switch m.opcode
    case SNP_RESP_DATA_I_PD:
      if home[l].state != SNOOPING | a != home[l].owner then
        error "unexpected SnpRespData at home";
      end;
      deliver (home[l].requester, l, with_data (COMP_DATA, m.data));
      undefine home[l].owner;
      home[l].state := WAIT_ACK;
    case SNP_RESP_I:
      if home[l].state != SNOOPING | a != home[l].owner then
        error "unexpected SnpResp at home";
      end;
      assert home[l].memory_valid "snoop answered without data while memory is stale";
      deliver (home[l].requester, l, with_data (COMP_DATA, home[l].memory));
      home[l].memory_valid := false;
      undefine home[l].owner;
      home[l].state := WAIT_ACK;
    case COMP_ACK:
      if home[l].state != WAIT_ACK | a != home[l].requester then
        error "unexpected CompAck at home";
      end;
      home[l].owner := a;
      undefine home[l].requester;
      home[l].state := IDLE;
    case COPY_BACK_WR_DATA:
      if home[l].state != WAIT_DATA | a != home[l].requester then
        error "unexpected CopyBackWrData at home";
      end;
      -- Data with resp I is dropped, neither written nor stashed.
      if m.resp = RESP_UD_PD then
        assert !isundefined (home[l].owner) & home[l].owner = a "dirty copy-back from a requester that is not the owner";
        home[l].memory := m.data;
        home[l].memory_valid := true;
        undefine home[l].owner;
        if home[l].stash_valid then
          assert home[l].stash_nid = m.data.ndst "stash to a core that is not NDST";
        end;
      else
        assert isundefined (home[l].owner) | home[l].owner != a "copy-back with resp I from the owner";
        cover "copy-back with resp I" true;
      end;
      undefine home[l].requester;
      undefine home[l].stash_valid;
      undefine home[l].stash_nid;
      home[l].state := IDLE;
    else
      error "unexpected response at home";
    end;
  end;
end;

-- CORES

ruleset c : core_t; l : line_t do
  rule "core requests line"
    cores[c][l].state = ABSENT & (cores[c][l].notified | cores[c][l].draining)
  ==>
  begin
    send_request (CORE_BASE + c, l, plain (READ_UNIQUE));
    cores[c][l].state := PENDING;
  end;

  rule "hypervisor requests line"
    cores[c][l].state = ABSENT & !input_closed & hypervisor_accesses_left > 0
    & (ndst_changes_left > 0 | sn_sets_left > 0)
  ==>
  begin
    send_request (CORE_BASE + c, l, plain (READ_UNIQUE));
    cores[c][l].state := PENDING;
    hypervisor_accesses_left := hypervisor_accesses_left - 1;
  end;

  rule "core receives"
    !isundefined (deliveries[CORE_BASE + c][l].opcode)
  ==>
  var m : message_t;
  begin
    m := deliveries[CORE_BASE + c][l];
    undefine deliveries[CORE_BASE + c][l];
    switch m.opcode
    case COMP_DATA:
      if cores[c][l].state != PENDING then
        error "unexpected CompData at a core";
      end;
      cores[c][l].state := MODIFIED;
      cores[c][l].data := m.data;
      send_response (CORE_BASE + c, l, plain (COMP_ACK));
    case SNP_UNIQUE:
      if cores[c][l].state != MODIFIED then
        error "unexpected snoop at a core";
      end;
      send_response (CORE_BASE + c, l, with_data (SNP_RESP_DATA_I_PD, cores[c][l].data));
      cores[c][l].state := ABSENT;
      undefine cores[c][l].data;
    else
      error "unexpected message at a core";
    end;
  end;

  rule "core receives notification"
    notifications[c][l]
  ==>
  begin
    notifications[c][l] := false;
    cores[c][l].notified := true;
  end;

  -- Posted-interrupt processing clears ON first and takes PIR in a second
  -- locked access, so the line may leave the core in between.
  rule "core clears ON"
    cores[c][l].state = MODIFIED & cores[c][l].notified & cores[c][l].data.ndst = c
  ==>
  begin
    cores[c][l].data.on := false;
    cores[c][l].notified := false;
    cores[c][l].draining := true;
  end;

  rule "core drops stale notification"
    cores[c][l].state = MODIFIED & cores[c][l].notified & cores[c][l].data.ndst != c
  ==>
  begin
    cover "notification reaches a core after NDST changed" true;
    cores[c][l].notified := false;
  end;

  rule "core takes PIR"
    cores[c][l].state = MODIFIED & cores[c][l].draining
  ==>
  begin
    for v : vector_t do
      if cores[c][l].data.pir[v] then
        assert vector_pending[l][v] "consumed vector seen again";
        vector_pending[l][v] := false;
        cores[c][l].data.pir[v] := false;
      end;
    end;
    cores[c][l].draining := false;
  end;

  -- The hypervisor moves the vCPU and posts an outstanding notification
  -- again to the new core.
  rule "core changes NDST"
    cores[c][l].state = MODIFIED & !input_closed & ndst_changes_left > 0
  ==>
  var n : core_t;
  begin
    n := 1 - cores[c][l].data.ndst;
    cores[c][l].data.ndst := n;
    ndst_changes_left := ndst_changes_left - 1;
    if cores[c][l].data.on then
      cores[n][l].notified := true;
    end;
  end;

  rule "core sets SN"
    cores[c][l].state = MODIFIED & !input_closed & sn_sets_left > 0 & !cores[c][l].data.sn
  ==>
  begin
    cores[c][l].data.sn := true;
    sn_sets_left := sn_sets_left - 1;
  end;
end;

-- PROPERTIES

invariant "one owner of every line"
  forall l : line_t do owner_count (l) = 1 end;

invariant "held line has ON or SN set"
  forall w : way_t do
    isu.ways[w].state != HELD | isundefined (isu.ways[w].line)
    | isu.ways[w].data.on | isu.ways[w].data.sn
    | (!FILL_COUNTS_WAITING_ENTRY & !isundefined (isu.coalesce[isu.ways[w].line].state))
  end;

invariant "STASH line has ON set"
  forall w : way_t do
    isu.ways[w].state != STASH | isu.ways[w].data.on
  end;

invariant "STASH, EVICT and COPYING ways have their copy-back"
  forall w : way_t do
    (isu.ways[w].state != STASH & isu.ways[w].state != EVICT & isu.ways[w].state != COPYING)
    | exists e : copy_back_t do
        !isundefined (isu.copy_back[e].kind) & isu.copy_back[e].way = w
      end
  end;

invariant "one fetch for each reserved way"
  forall w : way_t do
    forall l : line_t do
      isundefined (isu.fetch[l].way) | isu.fetch[l].way != w
      | ((isu.ways[w].state = RESERVED | isu.ways[w].state = EVICT | isu.ways[w].state = COPYING)
         & !isu.ways[w].other_fetch)
    end
  end;

invariant "no vector lost"
  forall l : line_t do vectors_kept (l) end;

invariant "no consumed vector restored"
  forall l : line_t do vectors_not_restored (l) end;

invariant "nothing stranded when idle"
  !(input_closed & quiescent ())
  | forall l : line_t do line_delivered (l) end;

-- Checked with deadlock detection: once input is closed every path ends, so
-- a state without an enabled rule short of this one is work left undone.
rule "idle"
  input_closed & quiescent ()
==>
begin
end;
