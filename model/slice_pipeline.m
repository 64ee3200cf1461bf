-- Slice pipeline of the CMT engine, one rule firing per clock cycle. Stage c5
-- checks the ordering table and allocates an entry, c6 compares tags, c8 finds a
-- size change, and c10 issues onto the command stream. Misses and resizes leave
-- the pipeline as held entries and replay from c5 when their page is ready.

const
  PAGES: 2;
  WAYS: 1;
  ENTRIES: 3;
  REQUESTS: 5;

type
  Page: 0..PAGES-1;
  Way: 0..WAYS-1;
  Index: 0..REQUESTS-1;
  Slot: 0..REQUESTS;
  Stage: 5..10;
  Class: 0..1;
  Version: 0..REQUESTS;

  Layout: record
    cls: Class;
    version: Version;
  end;

  State: enum { WAITING, INPUT, FLOWING, HELD, MISSING, RESIZING, ISSUED };
  MissPhase: enum { MISS_IDLE, FETCHING };
  ResizePhase: enum { RESIZE_IDLE, TAKING, WRITING, REPACKING };

  Request: record
    state: State;
    page: Page;
    write: boolean;
    cls: Class;
    resizes: boolean;
    expected: Layout;
    used: Layout;
    way: Way;
    repacked: boolean;
  end;

var
  request: array[Index] of Request;
  injected: Slot;
  input: Slot;
  pipe: array[Stage] of Slot;

  way_valid: array[Way] of boolean;
  way_page: array[Way] of Page;
  way_data: array[Way] of Layout;

  miss_phase: MissPhase;
  miss_owner: Slot;
  miss_way: Way;

  resize_phase: ResizePhase;
  resize_owner: Slot;

  stored: array[Page] of Layout;
  write_open: array[Page] of boolean;

  -- reference state
  logical: array[Page] of Layout;
  issued: Slot;

function live(s: State): boolean;
begin
  return s = FLOWING | s = HELD | s = MISSING | s = RESIZING;
end;

function blocked(s: State): boolean;
begin
  return s = HELD | s = MISSING | s = RESIZING;
end;

function entries_used(): Slot;
var n: Slot;
begin
  n := 0;
  for i: Index do
    if i < injected & live(request[i].state) then n := n + 1; end;
  end;
  return n;
end;

-- An older entry of the same page is out of the pipeline.
function behind_blocked(r: Index): boolean;
begin
  return exists i: Index do
    i < r & request[i].page = request[r].page & blocked(request[i].state)
  endexists;
end;

function oldest_of_page(r: Index): boolean;
begin
  return !exists i: Index do
    i < r & request[i].page = request[r].page & live(request[i].state)
  endexists;
end;

function hit_way(p: Page): Slot;
begin
  for w: Way do
    if way_valid[w] & way_page[w] = p then return w; end;
  end;
  return REQUESTS;
end;

function replay_candidate(): Slot;
begin
  for i: Index do
    if i < injected & request[i].state = HELD & !behind_blocked(i) then
      return i;
    end;
  end;
  return REQUESTS;
end;

procedure hold(r: Index);
begin
  request[r].state := HELD;
  undefine request[r].used;
  undefine request[r].way;
end;

procedure issue(r: Index);
begin
  assert request[r].used = request[r].expected "request used a stale layout";
  for i: Index do
    if i < r & request[i].page = request[r].page then
      assert request[i].state = ISSUED "command passed an older request to its page";
    end;
  end;
  assert request[r].repacked = request[r].resizes "resizing write issued before its repack";
  request[r].state := ISSUED;
  undefine request[r].used;
  undefine request[r].way;
  issued := issued + 1;
end;

startstate "reset"
begin
  undefine request;
  for i: Index do
    request[i].state := WAITING;
  end;
  injected := 0;
  input := REQUESTS;
  for s: Stage do
    pipe[s] := REQUESTS;
  end;

  -- page 0 is cached, page 1 is not
  for w: Way do
    way_valid[w] := false;
    undefine way_page[w];
    undefine way_data[w];
  end;
  for p: Page do
    stored[p].cls := 0;
    stored[p].version := 0;
    logical[p] := stored[p];
    write_open[p] := false;
  end;
  way_valid[0] := true;
  way_page[0] := 0;
  way_data[0] := stored[0];

  miss_phase := MISS_IDLE;
  miss_owner := REQUESTS;
  undefine miss_way;
  resize_phase := RESIZE_IDLE;
  resize_owner := REQUESTS;
  issued := 0;
end;

-- kind 0 leaves the input idle, 1 is a read, 2 and 3 write class 0 and 1
ruleset p: Page; kind: 0..3; credit: boolean; fill: boolean; step: boolean; victim: Way do
  rule "clock"
    (kind = 0 | injected < REQUESTS)
    & (p = 0 | kind != 0)
    & (credit | pipe[10] != REQUESTS | resize_phase = REPACKING)
    & (!fill | miss_phase = FETCHING)
    & (!step | resize_phase = TAKING | resize_phase = WRITING)
  ==>
  var stall: boolean;
      r: Slot;
      q: Slot;
      w: Slot;
      pinned: array[Page] of boolean;
      c5_blocked: boolean;
      room: boolean;
      next: array[Stage] of Slot;
      next_input: Slot;
  begin
    -- table as registered at the start of the cycle
    c5_blocked := pipe[5] != REQUESTS & behind_blocked(pipe[5]);
    room := entries_used() < ENTRIES;
    for pg: Page do
      pinned[pg] := exists i: Index do
        i < injected & live(request[i].state) & request[i].page = pg
      endexists;
    end;

    -- Command stream. A repack takes the slot ahead of c10, but only once its
    -- write is the oldest entry of the page, because older requests to the page
    -- can still sit in c9 and c10 after a short resize.
    stall := false;
    if resize_phase = REPACKING & oldest_of_page(resize_owner) then
      stall := pipe[10] != REQUESTS;
      if credit then
        r := resize_owner;
        for i: Index do
          if i < r & request[i].page = request[r].page then
            assert request[i].state = ISSUED "repack passed an older request to its page";
          end;
        end;
        assert request[r].resizes "repack for a write that keeps its class";
        request[r].repacked := true;
        hold(r);
        resize_phase := RESIZE_IDLE;
        resize_owner := REQUESTS;
      end;
    elsif pipe[10] != REQUESTS then
      if credit then
        issue(pipe[10]);
      else
        stall := true;
      end;
    end;

    if !stall then
      for s: Stage do
        next[s] := REQUESTS;
      end;
      next_input := input;
      next[10] := pipe[9];

      -- c8: size change, squash of younger same-page requests
      r := pipe[8];
      if r != REQUESTS then
        if request[r].write & request[r].cls != request[r].used.cls then
          request[r].state := RESIZING;
          for s := 5 to 7 do
            q := pipe[s];
            if q != REQUESTS then
              if request[q].page = request[r].page then
                hold(q);
                pipe[s] := REQUESTS;
              end;
            end;
          end;
        else
          next[9] := r;
        end;
      end;

      next[8] := pipe[7];

      -- c6: tag compare
      r := pipe[6];
      if r != REQUESTS then
        w := hit_way(request[r].page);
        if w != REQUESTS then
          request[r].used := way_data[w];
          request[r].way := w;
          next[7] := r;
        else
          request[r].state := MISSING;
          q := pipe[5];
          if q != REQUESTS then
            if request[q].page = request[r].page then
              hold(q);
              pipe[5] := REQUESTS;
            end;
          end;
        end;
      end;

      -- c5: hazard check against older entries of the page. A miss or resize
      -- found in this cycle reaches c5 by the squashes above.
      r := pipe[5];
      if r != REQUESTS then
        if c5_blocked then
          hold(r);
        else
          next[6] := r;
        end;
      end;

      -- c5 input: replay first, then a new request with a free entry
      r := replay_candidate();
      if r != REQUESTS then
        request[r].state := FLOWING;
        next[5] := r;
      elsif input != REQUESTS & room then
        request[input].state := FLOWING;
        next[5] := input;
        next_input := REQUESTS;
      end;

      pipe := next;
      input := next_input;
    end;

    -- host input register
    if kind != 0 & input = REQUESTS then
      r := injected;
      request[r].state := INPUT;
      request[r].page := p;
      request[r].write := kind >= 2;
      request[r].cls := (kind = 3) ? 1 : 0;
      request[r].repacked := false;
      request[r].resizes := kind >= 2 & request[r].cls != logical[p].cls;
      if request[r].resizes then
        logical[p].cls := request[r].cls;
        logical[p].version := logical[p].version + 1;
      end;
      request[r].expected := logical[p];
      undefine request[r].used;
      undefine request[r].way;
      input := r;
      injected := injected + 1;
    end;

    -- miss unit: fill, then the oldest waiting miss takes a victim
    if miss_phase = FETCHING & fill then
      r := miss_owner;
      way_page[miss_way] := request[r].page;
      way_data[miss_way] := stored[request[r].page];
      way_valid[miss_way] := true;
      hold(r);
      miss_phase := MISS_IDLE;
      miss_owner := REQUESTS;
      undefine miss_way;
    elsif miss_phase = MISS_IDLE then
      r := REQUESTS;
      for i: Index do
        if r = REQUESTS & i < injected & request[i].state = MISSING then
          r := i;
        end;
      end;
      if r != REQUESTS then
        if hit_way(request[r].page) != REQUESTS then
          -- filled by an earlier miss of the same page
          hold(r);
        elsif !way_valid[victim] | !pinned[way_page[victim]] then
          assert !write_open[request[r].page] "fetch while the page's write-back is open";
          way_valid[victim] := false;
          undefine way_page[victim];
          undefine way_data[victim];
          miss_phase := FETCHING;
          miss_owner := r;
          miss_way := victim;
        end;
      end;
    end;

    -- resize sequencer: take, write-back, then repack
    if resize_phase = RESIZE_IDLE then
      r := REQUESTS;
      for i: Index do
        if r = REQUESTS & i < injected & request[i].state = RESIZING then
          r := i;
        end;
      end;
      if r != REQUESTS then
        resize_owner := r;
        resize_phase := TAKING;
      end;
    elsif resize_phase = TAKING & step then
      write_open[request[resize_owner].page] := true;
      resize_phase := WRITING;
    elsif resize_phase = WRITING & step then
      r := resize_owner;
      q := request[r].page;
      w := request[r].way;
      assert way_valid[w] & way_page[w] = q "metadata update hit a way that holds another page";
      stored[q].cls := request[r].cls;
      stored[q].version := request[r].used.version + 1;
      way_data[w] := stored[q];
      write_open[q] := false;
      resize_phase := REPACKING;
    end;
  end;
end;

-- A way stays with its page while a request past c6 or a resize uses it.
invariant "way not replaced under a request"
  forall i: Index do
    (i < injected & (request[i].state = RESIZING
      | (request[i].state = FLOWING & !isundefined(request[i].way))))
    -> (way_valid[request[i].way] & way_page[request[i].way] = request[i].page)
  endforall;

invariant "ordering table never overflows"
  entries_used() <= ENTRIES;

liveness "every request issues"
  issued = REQUESTS;
