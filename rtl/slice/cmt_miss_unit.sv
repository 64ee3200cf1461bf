// Miss unit: metadata fetches for requests that missed at c6, and the fills they return.
// A missing entry is picked round robin, and in the next cycle a victim way of its set is chosen by
// tree pseudo-LRU among the ways that no entry holds. The entry then reserves the way, clearing its
// valid bit, and sends its fetch. A miss refused for a held way or a lookup of its set is recorded
// and keeps the last free fetch slot for itself, and while it has that slot and a metadata credit
// the slice keeps new requests to its set out of c5. The words of the oldest open fetch are written
// into the entry SRAMs in c5 slots that the unit takes, and the last one also writes the tag and
// sets the valid bit.
module cmt_miss_unit #(
  parameter  int ENTRIES    = 8,
  localparam int IndexWidth = $clog2(ENTRIES),
  localparam int Slots      = ENTRIES / 4,
  localparam int SlotWidth  = $clog2(Slots)
) (
  input  logic                     clock,
  input  logic                     reset,

  // ordering table
  input  logic [ENTRIES-1:0]       entry_valid,
  input  logic [ENTRIES-1:0]       entry_missing,
  input  logic [ENTRIES-1:0]       entry_fetching,
  input  logic [ENTRIES-1:0]       entry_way_valid,
  input  logic [ENTRIES-1:0][1:0]  entry_way,
  input  logic [ENTRIES-1:0][36:0] entry_page,

  // c6 lookup
  input  logic                     lookup_valid,
  input  logic [5:0]               lookup_set,

  // victim choice
  output logic [5:0]               query_set,
  input  logic [3:0]               query_valid,
  input  logic [2:0]               query_lru,

  // reservation and fetch
  input  logic                     request_allowed,
  output logic                     reserve_valid,
  output logic [IndexWidth-1:0]    reserve_index,
  output logic [1:0]               reserve_way,
  output logic [36:0]              reserve_page,

  // set held for a recorded miss
  output logic                     hold_valid,
  output logic [5:0]               hold_set,

  // fetch words
  input  logic                     word_valid,
  input  logic                     word_error,
  output logic [1:0]               fill_word,
  output logic [7:0]               fill_address,
  output logic                     fill_done,
  output logic                     fill_error,
  output logic [IndexWidth-1:0]    fill_index,
  output logic [36:0]              fill_page,

  output logic                     busy
);

  // candidate: a missing entry without a fetch, taken round robin
  logic [ENTRIES-1:0]    candidates;
  logic [ENTRIES-1:0]    upper;
  logic [IndexWidth-1:0] next_start;
  logic [IndexWidth-1:0] pick;
  logic                  pick_valid;

  assign candidates = entry_missing & ~entry_fetching;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      upper[entry] = candidates[entry] && IndexWidth'(entry) >= next_start;
    end
    pick_valid = |candidates;
    pick       = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (candidates[entry]) begin
        pick = IndexWidth'(entry);
      end
    end
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (upper[entry]) begin
        pick = IndexWidth'(entry);
      end
    end
  end

  // registered pick
  // The victim is chosen in the next cycle from the registered pick, so that the round robin and
  // the victim choice are not one path.
  logic                  chosen_valid;
  logic [IndexWidth-1:0] chosen_index;
  logic [36:0]           chosen_page;

  always_ff @(posedge clock) begin
    if (reset) begin
      chosen_valid <= 1'b0;
      next_start   <= '0;
    end else begin
      chosen_valid <= pick_valid;
      if (pick_valid) begin
        next_start <= (pick == IndexWidth'(ENTRIES - 1)) ? '0 : pick + IndexWidth'(1);
      end
    end
  end

  always_ff @(posedge clock) begin
    chosen_index <= pick;
    chosen_page  <= entry_page[pick];
  end

  assign query_set = chosen_page[8:3];

  // ways held by an entry in the chosen set
  logic [3:0] held;

  always_comb begin
    held = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_way_valid[entry] && entry_page[entry][8:3] == query_set) begin
        held[entry_way[entry]] = 1'b1;
      end
    end
  end

  // victim: an invalid way if one is free, else the pseudo-LRU way among the free ones
  logic [3:0] open_way;
  logic [3:0] empty_way;
  logic       pair;
  logic       member;
  logic [1:0] victim;

  assign open_way  = ~held;
  assign empty_way = open_way & ~query_valid;

  always_comb begin
    pair = query_lru[0];
    if (!open_way[{pair, 1'b0}] && !open_way[{pair, 1'b1}]) begin
      pair = !pair;
    end
    member = pair ? query_lru[2] : query_lru[1];
    if (!open_way[{pair, member}]) begin
      member = !member;
    end
    victim = {pair, member};
    for (int way = 3; way >= 0; way--) begin
      if (empty_way[way]) begin
        victim = 2'(way);
      end
    end
  end

  // The chosen entry may have been reserved in the cycle it was picked, so it is checked again
  // here. A reservation in this cycle is not yet in the held ways, which is why two reservations
  // never follow back to back.
  logic still_candidate;

  assign still_candidate = candidates[chosen_index];

  // registered choice, checked again in the cycle it is used
  // ready_clear says whether the choice found a free way and no lookup of its set, and the
  // reservation makes every refusal, so that a refused miss is recorded in one place.
  logic                  ready;
  logic                  ready_clear;
  logic [IndexWidth-1:0] ready_index;
  logic [36:0]           ready_page;
  logic [1:0]            ready_way;
  logic                  reserved_last;

  // A lookup at c6 records its way only at the end of its cycle, so neither the choice nor the
  // reservation goes ahead beside a lookup of the same set.
  logic choice_conflict;
  logic reserve_conflict;

  assign choice_conflict  = lookup_valid && lookup_set == query_set;
  assign reserve_conflict = lookup_valid && lookup_set == ready_page[8:3];

  always_ff @(posedge clock) begin
    if (reset) begin
      ready         <= 1'b0;
      reserved_last <= 1'b0;
    end else begin
      ready         <= chosen_valid && still_candidate;
      reserved_last <= reserve_valid;
    end
  end

  always_ff @(posedge clock) begin
    ready_clear <= (|open_way) && !choice_conflict;
    ready_index <= chosen_index;
    ready_page  <= chosen_page;
    ready_way   <= victim;
  end

  // open fetches, oldest first
  logic [IndexWidth-1:0] slot_index [Slots];
  logic [36:0]           slot_page  [Slots];
  logic [1:0]            slot_way   [Slots];
  logic [SlotWidth-1:0]  head;
  logic [SlotWidth-1:0]  tail;
  logic [SlotWidth:0]    count;
  logic [1:0]            word_count;
  logic                  error_seen;

  // The last free fetch slot is kept for a recorded miss.
  logic               ready_waiting;
  logic               wait_valid;
  logic [SlotWidth:0] count_next;

  assign reserve_valid = ready && ready_clear && !reserved_last && request_allowed && !word_valid
                         && count != (SlotWidth + 1)'(Slots)
                         && !reserve_conflict
                         && (ready_waiting || !wait_valid || count < (SlotWidth + 1)'(Slots - 1));
  assign reserve_index = ready_index;
  assign reserve_way   = ready_way;
  assign reserve_page  = ready_page;

  assign fill_word    = word_count;
  assign fill_address = {slot_page[head][8:3], slot_way[head]};
  assign fill_done    = word_valid && word_count == 2'd3;
  assign fill_error   = error_seen || word_error;
  assign fill_index   = slot_index[head];
  assign fill_page    = slot_page[head];

  function automatic logic [SlotWidth-1:0] advance(logic [SlotWidth-1:0] position);
    return (position == SlotWidth'(Slots - 1)) ? '0 : position + SlotWidth'(1);
  endfunction

  always_ff @(posedge clock) begin
    if (reset) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      word_count <= '0;
      error_seen <= 1'b0;
    end else begin
      if (reserve_valid) begin
        tail <= advance(tail);
      end
      if (fill_done) begin
        head <= advance(head);
      end
      count <= count_next;
      if (word_valid) begin
        word_count <= word_count + 2'd1;
        error_seen <= fill_done ? 1'b0 : fill_error;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reserve_valid) begin
      slot_index[tail] <= ready_index;
      slot_page[tail]  <= ready_page;
      slot_way[tail]   <= ready_way;
    end
  end

  // waiting miss
  // Hits to the other pages of a set can hold all four ways, or look the set up, in every cycle.
  // We therefore record the first miss that is refused for either reason, keep the last free fetch
  // slot for it, and have the slice hold new requests to its set while the miss has that slot and a
  // metadata credit. Without them the miss could not reserve anyway, and the requests to its set
  // hold neither, so they are let in. One record is kept at a time. A choice in the cycle after a
  // reservation may name the entry that reserved, so it is not recorded.
  logic                  refused;
  logic                  wait_valid_next;
  logic [IndexWidth-1:0] wait_index;
  logic [IndexWidth-1:0] wait_index_next;

  assign refused    = ready && !reserved_last && (!ready_clear || reserve_conflict);
  assign count_next = count + (SlotWidth + 1)'(reserve_valid) - (SlotWidth + 1)'(fill_done);

  always_comb begin
    if (wait_valid) begin
      wait_valid_next = !(reserve_valid && reserve_index == wait_index);
      wait_index_next = wait_index;
    end else begin
      wait_valid_next = refused;
      wait_index_next = ready_index;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      wait_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      wait_valid <= wait_valid_next;
      hold_valid <= wait_valid_next && request_allowed && count_next != (SlotWidth + 1)'(Slots);
    end
  end

  always_ff @(posedge clock) begin
    wait_index    <= wait_index_next;
    ready_waiting <= chosen_index == wait_index_next;
    if (!wait_valid) begin
      hold_set <= ready_page[8:3];
    end
  end

  assign busy = chosen_valid || ready || count != '0;

endmodule
