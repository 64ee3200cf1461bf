// Miss unit: metadata fetches for requests that missed at c6, and the fills they return.
// A missing entry first reserves a victim way in its set, chosen by tree pseudo-LRU among the ways
// that no entry holds, and clears that way's valid bit. Its fetch then goes out. The four words
// of the oldest open fetch are written into the entry SRAMs as they arrive, each in a c5 slot that
// the unit takes, and the last one also writes the tag and sets the valid bit.
module cmt_miss_unit #(
  parameter  int ENTRIES    = 16,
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

  logic [36:0] pick_page;

  assign pick_page = entry_page[pick];
  assign query_set = pick_page[8:3];

  // ways held by an entry in the candidate's set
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

  // registered choice, checked again in the cycle it is used
  logic                  ready;
  logic [IndexWidth-1:0] ready_index;
  logic [36:0]           ready_page;
  logic [1:0]            ready_way;
  logic                  reserved_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready         <= 1'b0;
      reserved_last <= 1'b0;
      next_start    <= '0;
    end else begin
      ready         <= pick_valid && (|open_way) && !(lookup_valid && lookup_set == query_set);
      reserved_last <= reserve_valid;
      if (pick_valid) begin
        next_start <= (pick == IndexWidth'(ENTRIES - 1)) ? '0 : pick + IndexWidth'(1);
      end
    end
  end

  always_ff @(posedge clock) begin
    ready_index <= pick;
    ready_page  <= pick_page;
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

  assign reserve_valid = ready && !reserved_last && request_allowed && !word_valid
                         && count != (SlotWidth + 1)'(Slots)
                         && !(lookup_valid && lookup_set == ready_page[8:3]);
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
      count <= count + (SlotWidth + 1)'(reserve_valid) - (SlotWidth + 1)'(fill_done);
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

  assign busy = ready || count != '0;

endmodule
