-- Page protocol of the CMT engine at the level of messages between the slices,
-- the chunk allocator, AXI and the media controller. Each slice serves its pages
-- in request order, and resizes a page by taking or returning a chunk, writing
-- the metadata back and sending a repack on its ordered command stream.

const
  SLICES: 2;
  PAGES: 2;
  LINES: 2;
  CHUNKS: 4;
  CACHE: 2;
  FREE_SLOTS: 4;
  REQUESTS: 3;
  STREAM: 2;

type
  Slice: 0..SLICES-1;
  Page: 0..PAGES-1;
  Owner: 0..PAGES;
  Line: 0..LINES-1;
  Class: 0..1;
  Count: 1..LINES+1;
  Slot: 0..LINES;
  Chunk: 1..CHUNKS;
  ChunkOrNone: 0..CHUNKS;
  Key: 0..2*REQUESTS;
  Depth: 0..REQUESTS;

  Layout: record
    cls: array[Line] of Class;
    count: Count;
    ptr: array[Slot] of ChunkOrNone;
  end;

  Request: record
    write: boolean;
    line: Line;
    cls: Class;
    key: 0..REQUESTS-1;
  end;

  Item: record
    repack: boolean;
    page: Page;
    key: Key;
    poison: boolean;
    lay: Layout;
    line: Line;
    old_cls: Class;
    chunk: ChunkOrNone;
    give: boolean;
  end;

  CacheState: enum { INVALID, FETCHING, VALID };
  ResizeState: enum { IDLE, TAKING, WRITING, FINISHING };
  TakeState: enum { NONE, SENT, ANSWERED };
  WriteOutcome: enum { OKAY, ERROR_WRITTEN, ERROR_LOST };

var
  -- slice side, by page
  cache_state: array[Page] of CacheState;
  layout: array[Page] of Layout;
  queue: array[Page] of array[Depth] of Request;
  queue_length: array[Page] of Depth;
  next_key: array[Page] of Depth;
  poison_left: array[Page] of Depth;
  resize: array[Page] of ResizeState;
  new_layout: array[Page] of Layout;
  resize_chunk: array[Page] of ChunkOrNone;
  write_open: array[Page] of boolean;
  write_error: array[Page] of boolean;
  repack_open: array[Page] of boolean;

  -- slice side, by slice
  fetch_open: array[Slice] of boolean;
  fetch_page: array[Slice] of Page;
  take: array[Slice] of TakeState;
  take_page: array[Slice] of Page;
  grant_chunk: array[Slice] of ChunkOrNone;
  stream: array[Slice] of array[0..STREAM-1] of Item;
  stream_length: array[Slice] of 0..STREAM;
  presented: array[Slice] of boolean;

  -- top command ports
  media_full: boolean;
  media_port: Item;
  media_slice: Slice;
  repack_full: boolean;
  repack_port: Item;
  repack_slice: Slice;

  -- allocator
  pointer_cache: array[0..CACHE-1] of ChunkOrNone;
  cached: 0..CACHE;
  return_full: boolean;
  return_chunk: ChunkOrNone;
  free_groups: 0..FREE_SLOTS;
  refill_open: boolean;
  refill_slot: 0..FREE_SLOTS-1;
  spill_open: boolean;
  spill_slot: 0..FREE_SLOTS-1;
  spill_chunk: ChunkOrNone;

  -- media
  stored: array[Page] of Layout;
  free_memory: array[0..FREE_SLOTS-1] of ChunkOrNone;
  media_view: array[Page] of Layout;
  media_key: array[Page] of Key;

  -- reference state
  owner: array[Chunk] of Owner;
  damaged: array[Page] of boolean;
  logical_cls: array[Page] of array[Line] of Class;
  sent: Depth;
  issued: Depth;

function slice_of(p: Page): Slice;
begin
  return p % SLICES;
end;

function count_of(cls: array[Line] of Class): Count;
var n: Count;
begin
  n := 1;
  for l: Line do
    n := n + cls[l];
  end;
  return n;
end;

function holds(lay: Layout; c: Chunk): boolean;
begin
  return exists k: Slot do k < lay.count & lay.ptr[k] = c endexists;
end;

-- Free chunks are counted where the allocator keeps them.
function free_places(c: Chunk): 0..16;
var n: 0..16;
begin
  n := 0;
  for i := 0 to CACHE-1 do
    if i < cached & pointer_cache[i] = c then n := n + 1; end;
  end;
  for g := 0 to FREE_SLOTS-1 do
    if g < free_groups then
      if spill_open & g = spill_slot then
        if spill_chunk = c then n := n + 1; end;
      elsif free_memory[g] = c then
        n := n + 1;
      end;
    end;
  end;
  if refill_open & free_memory[refill_slot] = c then n := n + 1; end;
  for s: Slice do
    if take[s] = ANSWERED & grant_chunk[s] = c then n := n + 1; end;
  end;
  if return_full & return_chunk = c then n := n + 1; end;
  return n;
end;

function page_refers(p: Page; c: Chunk): boolean;
begin
  return holds(media_view[p], c)
       | holds(stored[p], c)
       | (cache_state[p] = VALID & holds(layout[p], c))
       | (resize[p] != IDLE & holds(new_layout[p], c));
end;

procedure push_item(s: Slice; it: Item);
begin
  assert stream_length[s] < STREAM "command stream overflow";
  stream[s][stream_length[s]] := it;
  stream_length[s] := stream_length[s] + 1;
end;

procedure pop_request(p: Page);
begin
  for i := 0 to REQUESTS-1 do
    if i + 1 < queue_length[p] then
      queue[p][i] := queue[p][i+1];
    end;
  end;
  queue_length[p] := queue_length[p] - 1;
  undefine queue[p][queue_length[p]];
end;

procedure emit_command(p: Page; r: Request; lay: Layout; poison: boolean);
var it: Item;
begin
  undefine it;
  it.repack := false;
  it.page := p;
  it.key := 2 * r.key + 1;
  it.poison := poison;
  it.line := r.line;
  if !poison then
    it.lay := lay;
    if !damaged[p] then
      assert lay.cls = logical_cls[p] "command computed from a layout out of request order";
    end;
  end;
  push_item(slice_of(p), it);
end;

startstate "reset"
begin
  undefine layout;
  undefine queue;
  undefine new_layout;
  undefine resize_chunk;
  undefine fetch_page;
  undefine take_page;
  undefine grant_chunk;
  undefine stream;
  undefine media_port;
  undefine media_slice;
  undefine repack_port;
  undefine repack_slice;
  undefine pointer_cache;
  undefine return_chunk;
  undefine refill_slot;
  undefine spill_slot;
  undefine spill_chunk;

  for p: Page do
    cache_state[p] := INVALID;
    queue_length[p] := 0;
    next_key[p] := 0;
    poison_left[p] := 0;
    resize[p] := IDLE;
    write_open[p] := false;
    write_error[p] := false;
    repack_open[p] := false;
    damaged[p] := false;
    media_key[p] := 0;
    for l: Line do
      stored[p].cls[l] := 0;
      logical_cls[p][l] := 0;
    end;
    stored[p].count := 1;
    for k: Slot do
      stored[p].ptr[k] := 0;
    end;
    stored[p].ptr[0] := p + 1;
    media_view[p] := stored[p];
    owner[p + 1] := p;
  end;

  for s: Slice do
    fetch_open[s] := false;
    take[s] := NONE;
    stream_length[s] := 0;
    presented[s] := false;
  end;
  media_full := false;
  repack_full := false;

  -- one chunk cached, one in the media free list
  pointer_cache[0] := PAGES + 1;
  cached := 1;
  owner[PAGES + 1] := PAGES;
  for g := 0 to FREE_SLOTS-1 do
    free_memory[g] := 0;
  end;
  free_memory[0] := PAGES + 2;
  owner[PAGES + 2] := PAGES;
  free_groups := 1;
  return_full := false;
  refill_open := false;
  spill_open := false;

  sent := 0;
  issued := 0;
end;

-- Host requests

ruleset p: Page; l: Line; kind: 0..2 do
  rule "host request"
    sent < REQUESTS
  ==>
  var r: Request;
  begin
    r.write := kind > 0;
    r.line := l;
    r.cls := (kind = 2) ? 1 : 0;
    r.key := next_key[p];
    queue[p][queue_length[p]] := r;
    queue_length[p] := queue_length[p] + 1;
    next_key[p] := next_key[p] + 1;
    sent := sent + 1;
  end;
end;

-- Slice: misses

ruleset p: Page do
  rule "fetch metadata"
    cache_state[p] = INVALID & queue_length[p] > 0 & poison_left[p] = 0
    & !fetch_open[slice_of(p)]
  ==>
  begin
    assert !write_open[p] "fetch while the page's write-back is open";
    cache_state[p] := FETCHING;
    fetch_open[slice_of(p)] := true;
    fetch_page[slice_of(p)] := p;
  end;

  rule "evict page"
    cache_state[p] = VALID & queue_length[p] = 0 & resize[p] = IDLE
  ==>
  begin
    cache_state[p] := INVALID;
    undefine layout[p];
  end;

  rule "issue poisoned request"
    poison_left[p] > 0 & stream_length[slice_of(p)] < STREAM
  ==>
  begin
    emit_command(p, queue[p][0], stored[p], true);
    pop_request(p);
    poison_left[p] := poison_left[p] - 1;
  end;
end;

-- AXI read of slice metadata, reordered freely against every write
ruleset s: Slice; failed: boolean do
  rule "fetch response"
    fetch_open[s]
  ==>
  var p: Page;
  begin
    p := fetch_page[s];
    assert cache_state[p] = FETCHING "fetch data for a page that is not fetching";
    fetch_open[s] := false;
    undefine fetch_page[s];
    if failed then
      cache_state[p] := INVALID;
      poison_left[p] := queue_length[p];
    else
      cache_state[p] := VALID;
      layout[p] := stored[p];
    end;
  end;
end;

-- Slice: serve the oldest request of a page

ruleset p: Page do
  rule "serve request"
    cache_state[p] = VALID & resize[p] = IDLE & queue_length[p] > 0
    & poison_left[p] = 0 & stream_length[slice_of(p)] < STREAM
  ==>
  var r: Request;
      next: Layout;
      old_count: Count;
  begin
    r := queue[p][0];
    if !r.write | r.cls = layout[p].cls[r.line] then
      emit_command(p, r, layout[p], false);
      pop_request(p);
    elsif !repack_open[p] then
      next := layout[p];
      next.cls[r.line] := r.cls;
      next.count := count_of(next.cls);
      old_count := layout[p].count;
      if next.count > old_count then
        if take[slice_of(p)] = NONE then
          take[slice_of(p)] := SENT;
          take_page[slice_of(p)] := p;
          new_layout[p] := next;
          resize[p] := TAKING;
        end;
      else
        resize_chunk[p] := 0;
        if next.count < old_count then
          resize_chunk[p] := next.ptr[next.count];
          next.ptr[next.count] := 0;
        end;
        new_layout[p] := next;
        resize[p] := WRITING;
        write_open[p] := true;
        logical_cls[p] := next.cls;
      end;
    end;
  end;
end;

-- Slice: answer to a take

ruleset s: Slice do
  rule "take answer"
    take[s] = ANSWERED & stream_length[s] < STREAM
  ==>
  var p: Page;
      c: ChunkOrNone;
  begin
    p := take_page[s];
    c := grant_chunk[s];
    assert resize[p] = TAKING "take answer without a take";
    take[s] := NONE;
    undefine take_page[s];
    undefine grant_chunk[s];
    if c = 0 then
      emit_command(p, queue[p][0], stored[p], true);
      pop_request(p);
      resize[p] := IDLE;
      undefine new_layout[p];
    else
      assert owner[c] = PAGES "granted chunk is held by a page";
      owner[c] := p;
      new_layout[p].ptr[new_layout[p].count - 1] := c;
      resize_chunk[p] := c;
      resize[p] := WRITING;
      write_open[p] := true;
      logical_cls[p] := new_layout[p].cls;
    end;
  end;
end;

-- AXI write of slice metadata

ruleset p: Page; outcome: WriteOutcome do
  rule "write-back response"
    write_open[p]
  ==>
  begin
    assert resize[p] = WRITING "write response without a write";
    if outcome != ERROR_LOST then
      stored[p] := new_layout[p];
    end;
    if outcome != OKAY then
      write_error[p] := true;
      damaged[p] := true;
    end;
    write_open[p] := false;
    resize[p] := FINISHING;
  end;
end;

-- Slice: repack, then the write's own command

ruleset p: Page do
  rule "finish resize"
    resize[p] = FINISHING & stream_length[slice_of(p)] + 2 <= STREAM
  ==>
  var r: Request;
      it: Item;
  begin
    r := queue[p][0];
    it.repack := true;
    it.page := p;
    it.key := 2 * r.key;
    it.poison := false;
    it.lay := new_layout[p];
    it.line := r.line;
    it.old_cls := layout[p].cls[r.line];
    it.chunk := resize_chunk[p];
    it.give := new_layout[p].count < layout[p].count & !write_error[p];
    push_item(slice_of(p), it);
    emit_command(p, r, new_layout[p], write_error[p]);
    pop_request(p);
    layout[p] := new_layout[p];
    undefine new_layout[p];
    undefine resize_chunk[p];
    write_error[p] := false;
    repack_open[p] := true;
    resize[p] := IDLE;
  end;
end;

-- Top: one ordered stream per slice onto media_ and repack_

ruleset s: Slice do
  rule "present command"
    stream_length[s] > 0 & !presented[s]
    & (stream[s][0].repack ? !repack_full & (!stream[s][0].give | !return_full)
                           : !media_full)
  ==>
  begin
    if stream[s][0].repack then
      repack_port := stream[s][0];
      repack_full := true;
      repack_slice := s;
    else
      media_port := stream[s][0];
      media_full := true;
      media_slice := s;
    end;
    presented[s] := true;
    for i := 0 to STREAM-2 do
      if i + 1 < stream_length[s] then
        stream[s][i] := stream[s][i+1];
      end;
    end;
    stream_length[s] := stream_length[s] - 1;
    undefine stream[s][stream_length[s]];
  end;
end;

-- Media controller: acceptance order is execution order

rule "media accepts command"
  media_full
==>
var it: Item;
    p: Page;
begin
  it := media_port;
  p := it.page;
  assert it.key = media_key[p] | it.key = media_key[p] + 1 "command out of page order";
  if !it.poison then
    if !damaged[p] then
      assert it.lay = media_view[p] "command layout differs from the media layout";
    end;
    for c: Chunk do
      if holds(it.lay, c) then
        assert owner[c] = p "command uses a chunk its page does not hold";
      end;
    end;
  end;
  media_key[p] := it.key + 1;
  issued := issued + 1;
  media_full := false;
  undefine media_port;
  presented[media_slice] := false;
  undefine media_slice;
end;

rule "media accepts repack"
  repack_full
==>
var it: Item;
    p: Page;
    next: Layout;
    old: Layout;
begin
  it := repack_port;
  p := it.page;
  assert it.key = media_key[p] "repack out of page order";

  -- old layout derived from the metadata now in media
  next := stored[p];
  old := next;
  old.cls[it.line] := it.old_cls;
  old.count := count_of(old.cls);
  if old.count < next.count then
    old.ptr[next.count - 1] := 0;
  elsif old.count > next.count then
    old.ptr[next.count] := it.chunk;
  end;
  if !damaged[p] then
    assert next = it.lay "repack new layout differs from the slice's";
    assert old = media_view[p] "repack old layout differs from the media layout";
  end;
  media_view[p] := next;
  media_key[p] := it.key + 1;
  repack_open[p] := false;

  if it.give then
    owner[it.chunk] := PAGES;
    return_full := true;
    return_chunk := it.chunk;
  end;
  repack_full := false;
  undefine repack_port;
  presented[repack_slice] := false;
  undefine repack_slice;
end;

-- Allocator

ruleset s: Slice do
  rule "serve take"
    take[s] = SENT
    & (cached > 0 | (free_groups = 0 & !refill_open))
  ==>
  begin
    if cached > 0 then
      cached := cached - 1;
      grant_chunk[s] := pointer_cache[cached];
      undefine pointer_cache[cached];
    else
      grant_chunk[s] := 0;
    end;
    take[s] := ANSWERED;
  end;
end;

-- A cache slot stays reserved for an open refill.
rule "accept return"
  return_full & cached + (refill_open ? 1 : 0) < CACHE
==>
begin
  pointer_cache[cached] := return_chunk;
  cached := cached + 1;
  return_full := false;
  undefine return_chunk;
end;

-- Spill and refill never overlap, because a refill reads the group that a
-- spill would write, and AXI does not order the two.
rule "start spill"
  cached + (refill_open ? 1 : 0) = CACHE & !refill_open & !spill_open
  & free_groups < FREE_SLOTS
==>
begin
  cached := cached - 1;
  spill_chunk := pointer_cache[cached];
  undefine pointer_cache[cached];
  spill_slot := free_groups;
  free_groups := free_groups + 1;
  spill_open := true;
end;

rule "spill response"
  spill_open
==>
begin
  free_memory[spill_slot] := spill_chunk;
  spill_open := false;
  undefine spill_slot;
  undefine spill_chunk;
end;

rule "start refill"
  cached = 0 & free_groups > 0 & !refill_open & !spill_open
==>
begin
  free_groups := free_groups - 1;
  refill_slot := free_groups;
  refill_open := true;
end;

rule "refill response"
  refill_open
==>
var c: ChunkOrNone;
begin
  c := free_memory[refill_slot];
  assert c != 0 "refill read a group that was never written";
  assert owner[c] = PAGES "refill brought a chunk that a page holds";
  pointer_cache[cached] := c;
  cached := cached + 1;
  refill_open := false;
  undefine refill_slot;
end;

-- Ownership

invariant "every free chunk is in exactly one place"
  forall c: Chunk do
    free_places(c) = ((owner[c] = PAGES) ? 1 : 0)
  endforall;

invariant "every chunk a page refers to is held by that page"
  forall p: Page do
    forall c: Chunk do
      page_refers(p, c) -> owner[c] = p
    endforall
  endforall;

invariant "no chunk is lost"
  forall c: Chunk do
    owner[c] != PAGES & !damaged[owner[c]] -> page_refers(owner[c], c)
  endforall;

-- Progress

liveness "every request issues"
  issued = REQUESTS;
