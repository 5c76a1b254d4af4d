-- ==========================================================================
-- update_protocol.m -- table update protocol of polypore-ECMP
-- ==========================================================================

-- Sizes
const
  GROUPS       : 2;
  BLOCKS       : 4;
  HOPS         : 2;
  POOL_ORDER   : 2;
  GROUP_ORDER  : 1;
  EVENTS       : 2;
  QUARANTINE   : 2;
  LOOKUP_SPAN  : 1;

type
  group_t   : 0 .. GROUPS - 1;
  block_t   : 0 .. BLOCKS - 1;
  hop_t     : 0 .. HOPS - 1;
  order_t   : 0 .. POOL_ORDER;
  horder_t  : 0 .. GROUP_ORDER;
  owner_t   : 0 .. GROUPS + 1;
  wait_t    : 0 .. QUARANTINE;
  span_t    : 0 .. LOOKUP_SPAN;
  count_t   : 0 .. EVENTS;
  slot_t    : 0 .. EVENTS - 1;
  pass_t    : 0 .. GROUPS;

  -- A cleared descriptor (16'h3C00) has used false and no base or order
  desc_t : record
    used  : boolean;
    valid : boolean;
    order : horder_t;
    base  : block_t;
  end;

  -- The group of a lane bucket is a checking aid only
  bucket_t : record
    hop   : hop_t;
    group : group_t;
  end;

  word_t : record
    is_desc : boolean;
    group   : group_t;
    block   : block_t;
    desc    : desc_t;
    bucket  : bucket_t;
  end;

  event_t : record
    hop : hop_t;
    up  : boolean;
  end;

  op_t   : enum { IDLE, CREATE, DELETE, DEFRAG, DOWN, UP };
  step_t : enum { BROADCAST, QUARANTINE_WAIT, NEXT_GROUP };

const
  FREE : GROUPS;
  HELD : GROUPS + 1;

var
  -- Master copy and allocator
  master_desc : array [group_t] of desc_t;
  master_pool : array [block_t] of hop_t;
  allocated   : array [group_t] of boolean;
  no_live     : array [group_t] of boolean;
  free_bit    : array [order_t] of array [block_t] of boolean;
  live        : array [hop_t] of boolean;

  -- Checking aids
  owner       : array [block_t] of owner_t;
  members     : array [group_t] of array [hop_t] of boolean;

  -- Lane replica
  lane_desc   : array [group_t] of desc_t;
  lane_pool   : array [block_t] of bucket_t;

  -- Broadcast word of the next update slot
  word_full   : boolean;
  word        : word_t;

  -- Link event queue
  queue       : array [slot_t] of event_t;
  queued      : count_t;

  -- Sequencer
  op          : op_t;
  step        : step_t;
  op_group    : group_t;
  op_hop      : hop_t;
  pass_group  : pass_t;
  send_pool   : array [block_t] of boolean;
  send_desc   : boolean;
  wait        : wait_t;
  held_base   : block_t;
  held_order  : horder_t;
  held_group  : group_t;

  -- Lookup in flight
  looking     : boolean;
  look_group  : group_t;
  look_block  : block_t;
  look_span   : span_t;

-- ==========================================================================
-- Buddy allocator
-- ==========================================================================

function can_allocate (k : horder_t) : boolean;
begin
  for o : order_t do
    if o >= k then
      for i : block_t do
        if free_bit[o][i] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Lowest free block of the smallest order at or above k, split down to k
function allocate (k : horder_t) : block_t;
var
  found : boolean;
  o     : order_t;
  index : block_t;
begin
  found := false;
  for level : order_t do
    if !found & level >= k then
      for i : block_t do
        if !found & free_bit[level][i] then
          found := true;
          o := level;
          index := i;
        end;
      end;
    end;
  end;
  assert found "allocation without a free block";
  free_bit[o][index] := false;
  while o > k do
    o := o - 1;
    index := index * 2;
    free_bit[o][index + 1] := true;
  end;
  return index * (1 << k);
end;

procedure release (base : block_t; k : horder_t);
var
  o     : order_t;
  index : block_t;
  done  : boolean;
begin
  o := k;
  index := base / (1 << k);
  done := false;
  while !done do
    if o < POOL_ORDER & free_bit[o][index ^ 1] then
      free_bit[o][index ^ 1] := false;
      index := index / 2;
      o := o + 1;
    else
      done := true;
    end;
  end;
  assert !free_bit[o][index] "block freed twice";
  free_bit[o][index] := true;
end;

-- ==========================================================================
-- Replacement on the master copy
-- ==========================================================================

procedure replace (g : group_t);
var
  size  : 1 .. 2;
  base  : block_t;
  any   : boolean;
  old   : array [0 .. 1] of hop_t;
  valid : boolean;
begin
  base := master_desc[g].base;
  size := 1 << master_desc[g].order;
  any := false;
  for i := 0 to size - 1 do
    old[i] := master_pool[base + i];
    if live[old[i]] then
      any := true;
    end;
  end;

  if any then
    for i := 0 to size - 1 do
      if !live[old[i]] then
        for j := 1 to size - 1 do
          if !live[master_pool[base + i]] & live[old[(i + j) % size]] then
            master_pool[base + i] := old[(i + j) % size];
            send_pool[base + i] := true;
          end;
        end;
      end;
    end;
  end;

  valid := any;
  no_live[g] := !valid;
  if master_desc[g].valid != valid then
    master_desc[g].valid := valid;
    send_desc := true;
  end;
end;

function holds (g : group_t; h : hop_t) : boolean;
begin
  for i := 0 to (1 << master_desc[g].order) - 1 do
    if master_pool[master_desc[g].base + i] = h then
      return true;
    end;
  end;
  return false;
end;

procedure finish ();
begin
  op := IDLE;
  undefine step;
  undefine op_group;
  undefine op_hop;
  undefine pass_group;
  undefine wait;
  undefine held_base;
  undefine held_order;
  undefine held_group;
  for b : block_t do
    send_pool[b] := false;
  end;
  send_desc := false;
end;

-- ==========================================================================
-- Start state: after table initialization
-- ==========================================================================

startstate "initialized"
begin
  for g : group_t do
    master_desc[g].used := false;
    master_desc[g].valid := false;
    undefine master_desc[g].order;
    undefine master_desc[g].base;
    lane_desc[g] := master_desc[g];
    allocated[g] := false;
    no_live[g] := false;
    undefine members[g];
  end;
  for b : block_t do
    undefine master_pool[b];
    undefine lane_pool[b];
    owner[b] := FREE;
  end;
  for o : order_t do
    for b : block_t do
      free_bit[o][b] := false;
    end;
  end;
  free_bit[POOL_ORDER][0] := true;
  for h : hop_t do
    live[h] := true;
  end;
  word_full := false;
  undefine word;
  undefine queue;
  queued := 0;
  finish();
  looking := false;
  undefine look_group;
  undefine look_block;
  undefine look_span;
end;

-- ==========================================================================
-- Update slot: the lane writes the broadcast word
-- ==========================================================================

rule "update slot"
  !(looking & look_span = LOOKUP_SPAN)
==>
begin
  if word_full then
    if word.is_desc then
      if word.desc.used & word.desc.valid then
        for i := 0 to (1 << word.desc.order) - 1 do
          assert !isundefined(lane_pool[word.desc.base + i].group)
            "descriptor reaches the lane before its buckets";
          assert lane_pool[word.desc.base + i].group = word.group
            "descriptor reaches the lane before its buckets";
        end;
      end;
      lane_desc[word.group] := word.desc;
    else
      assert owner[word.block] = word.group
        "bucket word for a block that its group does not own";
      lane_pool[word.block] := word.bucket;
    end;
    word_full := false;
    undefine word;
  else
    if op != IDLE & step = QUARANTINE_WAIT & wait > 0 then
      wait := wait - 1;
    end;
  end;

  if looking then
    look_span := look_span + 1;
  end;
end;

-- ==========================================================================
-- Lookup: descriptor read, then bucket read in the same or the next slot
-- ==========================================================================

ruleset g : group_t; offset : 0 .. 1 do
  rule "lookup reads descriptor"
    !looking & lane_desc[g].used & lane_desc[g].valid
    & offset < (1 << lane_desc[g].order)
  ==>
  begin
    looking := true;
    look_group := g;
    look_block := lane_desc[g].base + offset;
    look_span := 0;
  end;
end;

rule "lookup reads bucket"
  looking
==>
var
  bucket : bucket_t;
begin
  assert owner[look_block] = look_group
    | (owner[look_block] = HELD & held_group = look_group)
    "lookup read a freed block";
  bucket := lane_pool[look_block];
  assert !isundefined(bucket.group) "lookup read a bucket never written";
  assert bucket.group = look_group "lookup read a bucket of another group";
  assert !allocated[look_group] | members[look_group][bucket.hop]
    "lookup returned a next hop outside its group";
  looking := false;
  undefine look_group;
  undefine look_block;
  undefine look_span;
end;

-- ==========================================================================
-- Link events
-- ==========================================================================

ruleset h : hop_t; up : boolean do
  rule "link event arrives"
    queued < EVENTS
  ==>
  begin
    queue[queued].hop := h;
    queue[queued].up := up;
    queued := queued + 1;
  end;
end;

rule "sequencer takes link event"
  op = IDLE & queued > 0
==>
begin
  op_hop := queue[0].hop;
  live[op_hop] := queue[0].up;
  if queue[0].up then
    op := UP;
  else
    op := DOWN;
  end;
  for i : slot_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
  step := NEXT_GROUP;
  pass_group := 0;
end;

-- ==========================================================================
-- Commands
-- ==========================================================================

ruleset g : group_t; k : horder_t; first : hop_t; second : hop_t; count : 1 .. 2 do
  rule "CREATE"
    op = IDLE & !allocated[g] & can_allocate(k) & (count = 2 | first = second)
  ==>
  var
    base : block_t;
  begin
    base := allocate(k);
    allocated[g] := true;
    for h : hop_t do
      members[g][h] := (h = first) | (h = second);
    end;
    for i := 0 to (1 << k) - 1 do
      owner[base + i] := g;
      if i % count = 0 then
        master_pool[base + i] := first;
      else
        master_pool[base + i] := second;
      end;
      send_pool[base + i] := true;
    end;
    master_desc[g].used := true;
    master_desc[g].valid := true;
    master_desc[g].order := k;
    master_desc[g].base := base;
    replace(g);
    send_desc := true;
    op := CREATE;
    op_group := g;
    step := BROADCAST;
  end;
end;

ruleset g : group_t do
  rule "DELETE"
    op = IDLE & allocated[g]
  ==>
  begin
    held_base := master_desc[g].base;
    held_order := master_desc[g].order;
    held_group := g;
    for i := 0 to (1 << held_order) - 1 do
      owner[held_base + i] := HELD;
    end;
    master_desc[g].used := false;
    master_desc[g].valid := false;
    undefine master_desc[g].order;
    undefine master_desc[g].base;
    allocated[g] := false;
    no_live[g] := false;
    undefine members[g];
    send_desc := true;
    op := DELETE;
    op_group := g;
    step := BROADCAST;
  end;
end;

ruleset g : group_t do
  rule "DEFRAG"
    op = IDLE & allocated[g]
  ==>
  var
    base : block_t;
    k    : horder_t;
  begin
    k := master_desc[g].order;
    if can_allocate(k) then
      base := allocate(k);
      if base < master_desc[g].base then
        held_base := master_desc[g].base;
        held_order := k;
        held_group := g;
        for i := 0 to (1 << k) - 1 do
          owner[base + i] := g;
          master_pool[base + i] := master_pool[held_base + i];
          owner[held_base + i] := HELD;
          send_pool[base + i] := true;
        end;
        master_desc[g].base := base;
        send_desc := true;
        op := DEFRAG;
        op_group := g;
        step := BROADCAST;
      else
        release(base, k);
      end;
    end;
  end;
end;

-- ==========================================================================
-- Sequencer
-- ==========================================================================

rule "sequencer sends next word"
  op != IDLE & step = BROADCAST & !word_full
  & (send_desc | exists b : block_t do send_pool[b] end)
==>
var
  sent : boolean;
  g    : group_t;
begin
  if op = DOWN | op = UP then
    g := pass_group - 1;
  else
    g := op_group;
  end;
  sent := false;
  for b : block_t do
    if !sent & send_pool[b] then
      word.is_desc := false;
      word.group := g;
      word.block := b;
      undefine word.desc;
      word.bucket.hop := master_pool[b];
      word.bucket.group := g;
      send_pool[b] := false;
      sent := true;
    end;
  end;
  if !sent then
    word.is_desc := true;
    word.group := g;
    undefine word.block;
    word.desc := master_desc[g];
    undefine word.bucket;
    send_desc := false;
  end;
  word_full := true;
end;

rule "sequencer sees broadcast written"
  op != IDLE & step = BROADCAST & !word_full
  & !send_desc & !(exists b : block_t do send_pool[b] end)
==>
begin
  if op = DELETE | op = DEFRAG then
    step := QUARANTINE_WAIT;
    wait := QUARANTINE;
  elsif op = DOWN | op = UP then
    step := NEXT_GROUP;
  else
    finish();
  end;
end;

rule "sequencer frees held blocks"
  op != IDLE & step = QUARANTINE_WAIT & wait = 0
==>
begin
  -- A lookup never reads a free block (checked above), so the stale lane
  -- word of a freed block is dropped to keep the state space small
  for i := 0 to (1 << held_order) - 1 do
    owner[held_base + i] := FREE;
    undefine master_pool[held_base + i];
    undefine lane_pool[held_base + i];
  end;
  release(held_base, held_order);
  finish();
end;

rule "replacement pass visits group"
  (op = DOWN | op = UP) & step = NEXT_GROUP
==>
var
  g : group_t;
begin
  if pass_group = GROUPS then
    finish();
  else
    g := pass_group;
    pass_group := pass_group + 1;
    if allocated[g] then
      if op = DOWN | (no_live[g] & holds(g, op_hop)) then
        replace(g);
        step := BROADCAST;
      end;
    end;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "ownership: allocated groups own disjoint blocks"
  forall g : group_t do
    allocated[g] ->
      (master_desc[g].used
       & forall i : 0 .. 1 do
           i < (1 << master_desc[g].order) -> owner[master_desc[g].base + i] = g
         end)
  end;

invariant "ownership: free lists cover exactly the free blocks"
  forall b : block_t do
    (owner[b] = FREE) =
      (exists o : order_t do
         exists i : block_t do
           free_bit[o][i] & b >= i * (1 << o) & b < (i + 1) * (1 << o)
         end
       end)
  end
  & forall o : order_t do
      forall i : block_t do
        free_bit[o][i] ->
          (i * (1 << o) < BLOCKS
           & forall p : order_t do
               forall j : block_t do
                 (free_bit[p][j] & !(p = o & j = i)) ->
                   (j * (1 << p) >= (i + 1) * (1 << o) | (j + 1) * (1 << p) <= i * (1 << o))
               end
             end)
      end
    end;

invariant "order: no lane descriptor points at a free block"
  forall g : group_t do
    (lane_desc[g].used) ->
      forall i : 0 .. 1 do
        i < (1 << lane_desc[g].order) ->
          (owner[lane_desc[g].base + i] = g
           | (owner[lane_desc[g].base + i] = HELD & held_group = g))
      end
  end;

invariant "data: master buckets hold members of their group"
  forall g : group_t do
    allocated[g] ->
      forall i : 0 .. 1 do
        i < (1 << master_desc[g].order) ->
          members[g][master_pool[master_desc[g].base + i]]
      end
  end;

invariant "data: no-live bit matches the descriptor"
  forall g : group_t do
    allocated[g] -> (no_live[g] = !master_desc[g].valid)
  end;

invariant "data: lanes equal the master copy when idle"
  (op = IDLE & !word_full) ->
    (forall g : group_t do
       lane_desc[g] = master_desc[g]
       & (allocated[g] ->
            forall i : 0 .. 1 do
              i < (1 << master_desc[g].order) ->
                lane_pool[master_desc[g].base + i].hop = master_pool[master_desc[g].base + i]
            end)
     end);

invariant "data: replacement leaves no down bucket in a valid group"
  (op = IDLE & queued = 0) ->
    forall g : group_t do
      allocated[g] ->
        ((master_desc[g].valid ->
            forall i : 0 .. 1 do
              i < (1 << master_desc[g].order) -> live[master_pool[master_desc[g].base + i]]
            end)
         & (!master_desc[g].valid ->
            forall i : 0 .. 1 do
              i < (1 << master_desc[g].order) -> !live[master_pool[master_desc[g].base + i]]
            end))
    end;

liveness "every operation ends"
  op = IDLE;

liveness "every link event is taken"
  queued = 0;
