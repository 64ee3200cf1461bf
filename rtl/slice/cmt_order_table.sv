// Ordering table: every request holds one entry from c5 until its command leaves the slice.
// At c5 the request's page is compared against every entry. A request whose page has an entry that
// is held, missing or resizing is held as well, and held entries replay into c5 once nothing older
// to their page is blocked and no fetch of their page is open. The ahead matrix records, for each
// entry, the older entries to the same page, which keeps replays in page order.
module cmt_order_table #(
  parameter  int ENTRIES     = 8,
  localparam int IndexWidth  = $clog2(ENTRIES)
) (
  input  logic                            clock,
  input  logic                            reset,

  // c5 admission, new request or replay
  input  logic                            admit_valid,
  input  logic                            admit_new,
  input  logic [IndexWidth-1:0]           admit_index,
  input  logic                            admit_held,
  input  logic [63:0]                     admit_request,
  input  logic [36:0]                     cam_page,
  output logic [ENTRIES-1:0]              cam_match,
  output logic                            free_valid,
  output logic [IndexWidth-1:0]           free_index,

  // c6 tag compare, recorded even when c10 flushes the pipeline
  input  logic                            lookup_valid,
  input  logic [IndexWidth-1:0]           lookup_index,
  input  logic                            lookup_record,
  input  logic                            lookup_hit,
  input  logic [1:0]                      lookup_way,
  input  logic                            lookup_to_miss,
  input  logic                            lookup_to_held,

  // c7 squash
  input  logic                            squash_valid,
  input  logic [IndexWidth-1:0]           squash_index,

  // c8 resize check and ECC
  input  logic                            check_valid,
  input  logic [IndexWidth-1:0]           check_index,
  input  logic                            check_to_resize,
  input  logic                            check_to_wait,
  input  logic                            check_poison,

  // c10 issue, or flush of every request in the pipeline
  input  logic                            issue_valid,
  input  logic [IndexWidth-1:0]           issue_index,
  input  logic                            flush,

  // miss unit
  input  logic                            reserve_valid,
  input  logic [IndexWidth-1:0]           reserve_index,
  input  logic [1:0]                      reserve_way,
  input  logic                            fill_done,
  input  logic                            fill_error,
  input  logic [IndexWidth-1:0]           fill_index,
  input  logic [1:0]                      fill_way,

  // resize sequencer
  input  logic                            release_valid,
  input  logic [IndexWidth-1:0]           release_index,
  input  logic                            poison_valid,
  input  logic [IndexWidth-1:0]           poison_index,
  input  logic [1:0]                      poison_cause,
  input  logic                            sequencer_idle,

  // replay, picked one cycle ahead
  input  logic                            replay_taken,
  output logic                            replay_valid,
  output logic                            replay_ready,
  output logic [IndexWidth-1:0]           replay_index,
  output logic [63:0]                     replay_request,
  output logic [1:0]                      replay_cause,

  // state seen by other units
  output logic [ENTRIES-1:0]              entry_valid,
  output logic [ENTRIES-1:0]              entry_missing,
  output logic [ENTRIES-1:0]              entry_blocked,
  output logic [ENTRIES-1:0]              entry_fetching,
  output logic [ENTRIES-1:0]              entry_way_valid,
  output logic [ENTRIES-1:0][1:0]         entry_way,
  output logic [ENTRIES-1:0][36:0]        entry_page,
  output logic [ENTRIES-1:0][ENTRIES-1:0] same_page,
  output logic [ENTRIES-1:0]              older_pending,
  output logic [ENTRIES-1:0]              older_failed_write
);

  typedef enum logic [2:0] {
    Free   = 3'd0,
    Pipe   = 3'd1,
    Held   = 3'd2,
    Miss   = 3'd3,
    Resize = 3'd4
  } entry_state_t;

  localparam logic [1:0] CauseAxi = 2'd2;

  entry_state_t                   state         [ENTRIES];
  logic [ENTRIES-1:0]             waiting;
  logic [ENTRIES-1:0]             poisoned;
  logic [1:0]                     cause         [ENTRIES];
  logic [ENTRIES-1:0]             way_valid;
  logic [1:0]                     way           [ENTRIES];
  logic [ENTRIES-1:0]             fetching;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;
  logic [63:0]                    request       [ENTRIES];

  // request fields
  // 15:0 tag, 16 write, 19:17 size, 56:20 page, 62:57 line, 63 poison
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_view
    assign entry_valid[entry]     = state[entry] != Free;
    assign entry_missing[entry]   = state[entry] == Miss;
    assign entry_blocked[entry]   = state[entry] == Held || state[entry] == Miss || state[entry] == Resize;
    assign entry_page[entry]      = request[entry][56:20];
    assign entry_way[entry]       = way[entry];
    assign cam_match[entry]       = entry_valid[entry] && (request[entry][56:20] == cam_page);
    assign older_pending[entry]   = |ahead[entry];
  end

  // older write of the same page that is poisoned for a reason other than its range
  logic [ENTRIES-1:0] failed_write;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_failed
    assign failed_write[entry]       = entry_valid[entry] && poisoned[entry] && cause[entry] != 2'd0
                                       && request[entry][16];
    assign older_failed_write[entry] = |(ahead[entry] & failed_write);
  end

  assign entry_fetching  = fetching;
  assign entry_way_valid = way_valid;

  // same page, either age
  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = 0; column < ENTRIES; column++) begin
        same_page[row][column] = ahead[row][column] || ahead[column][row];
      end
    end
  end

  // first free entry
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_valid = 1'b1;
        free_index = IndexWidth'(entry);
      end
    end
  end

  // replay candidates
  // An entry that c5 takes in this cycle is neither a candidate nor blocking, so that the next
  // entry of its page can replay right behind it. If c5 holds it again, that comes with a table
  // event, and the pick is not used.
  logic [ENTRIES-1:0] picked;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] blocking;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] select;

  assign taken    = replay_taken ? picked : '0;
  assign blocking = entry_blocked & ~taken;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_candidate
    assign candidates[entry] = state[entry] == Held
                               && !taken[entry]
                               && !(|(ahead[entry] & blocking))
                               && !(|(same_page[entry] & entry_missing))
                               && (!waiting[entry] || sequencer_idle);
  end

  assign select = candidates & ~(candidates - ENTRIES'(1));

  // registered pick
  // The pick is made from the table as registered and used by c5 one cycle later. Any hold, miss,
  // squash or flush in this cycle can block an older entry of the picked page, so a pick made in
  // such a cycle is not used, and c5 loses that slot.
  logic fresh;
  logic table_event;

  assign table_event = flush
                       || (lookup_valid && (lookup_to_miss || lookup_to_held))
                       || squash_valid
                       || (check_valid && (check_to_resize || check_to_wait));

  always_ff @(posedge clock) begin
    if (reset) begin
      replay_valid <= 1'b0;
      picked       <= '0;
      fresh        <= 1'b0;
    end else begin
      replay_valid <= |candidates;
      picked       <= select;
      fresh        <= !table_event;
    end
  end

  logic [IndexWidth-1:0] select_index;
  logic [63:0]           select_request;
  logic [1:0]            select_cause;

  always_comb begin
    select_index   = '0;
    select_request = '0;
    select_cause   = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (select[entry]) begin
        select_index   = select_index | IndexWidth'(entry);
        select_request = select_request | {poisoned[entry], request[entry][62:0]};
        select_cause   = select_cause | cause[entry];
      end
    end
  end

  always_ff @(posedge clock) begin
    replay_index   <= select_index;
    replay_request <= select_request;
    replay_cause   <= select_cause;
  end

  assign replay_ready = replay_valid && fresh;

  // way of a new entry, taken from an entry to the same page
  logic       copy_way_valid;
  logic [1:0] copy_way;

  always_comb begin
    copy_way_valid = 1'b0;
    copy_way       = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (cam_match[entry] && way_valid[entry]) begin
        copy_way_valid = 1'b1;
        copy_way       = copy_way | way[entry];
      end
    end
  end

  // an entry that issues in the cycle another is admitted is not ahead of it
  logic [ENTRIES-1:0] issue_select;

  always_comb begin
    issue_select = '0;
    if (issue_valid) begin
      issue_select[issue_index] = 1'b1;
    end
  end

  // entry updates
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry] <= Free;
        cause[entry] <= '0;
      end
      waiting   <= '0;
      poisoned  <= '0;
      way_valid <= '0;
      fetching  <= '0;
      ahead     <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic this_entry;

        // admission
        if (admit_valid && admit_index == IndexWidth'(entry)) begin
          state[entry] <= admit_held ? Held : Pipe;
          if (admit_new) begin
            poisoned[entry]  <= admit_request[63];
            cause[entry]     <= '0;
            waiting[entry]   <= 1'b0;
            fetching[entry]  <= 1'b0;
            way_valid[entry] <= copy_way_valid;
            way[entry]       <= copy_way;
          end else if (!admit_held) begin
            waiting[entry] <= 1'b0;
          end
        end

        if (flush && state[entry] == Pipe) begin
          state[entry] <= Held;
        end

        if (squash_valid && squash_index == IndexWidth'(entry)) begin
          state[entry] <= Held;
        end

        // c8
        if (check_valid && check_index == IndexWidth'(entry)) begin
          if (check_to_resize) begin
            state[entry] <= Resize;
          end else if (check_to_wait) begin
            state[entry]   <= Held;
            waiting[entry] <= 1'b1;
          end
          if (check_poison) begin
            poisoned[entry] <= 1'b1;
            cause[entry]    <= 2'd1;
          end
        end

        // miss unit
        if (reserve_valid && reserve_index == IndexWidth'(entry)) begin
          fetching[entry]  <= 1'b1;
          way_valid[entry] <= 1'b1;
          way[entry]       <= reserve_way;
        end

        this_entry = fill_index == IndexWidth'(entry);
        if (fill_done && (cam_match[entry] || this_entry) && (state[entry] != Pipe || this_entry)) begin
          way_valid[entry] <= !fill_error;
          way[entry]       <= fill_way;
          if (fill_error && !poisoned[entry]) begin
            poisoned[entry] <= 1'b1;
            cause[entry]    <= CauseAxi;
          end
          if (this_entry) begin
            state[entry]    <= Held;
            fetching[entry] <= 1'b0;
          end
        end

        // resize sequencer
        if (poison_valid && poison_index == IndexWidth'(entry)) begin
          poisoned[entry] <= 1'b1;
          cause[entry]    <= poison_cause;
        end

        if (release_valid && release_index == IndexWidth'(entry)) begin
          state[entry] <= Held;
        end

        // c10, which frees the entry and its column in the ahead matrix
        if (issue_valid && issue_index == IndexWidth'(entry)) begin
          state[entry] <= Free;
        end

        // c6, last because the tag compare arrives late. No other update of this block can
        // name the entry that is at c6.
        if (lookup_record && lookup_index == IndexWidth'(entry)) begin
          way_valid[entry] <= lookup_hit;
          way[entry]       <= lookup_way;
        end
        if (lookup_valid && lookup_index == IndexWidth'(entry)) begin
          if (lookup_to_miss) begin
            state[entry] <= Miss;
          end else if (lookup_to_held) begin
            state[entry] <= Held;
          end
        end

        for (int column = 0; column < ENTRIES; column++) begin
          if ((issue_valid && issue_index == IndexWidth'(column))
              || (admit_valid && admit_new && admit_index == IndexWidth'(column))) begin
            ahead[entry][column] <= 1'b0;
          end
        end
        if (admit_valid && admit_new && admit_index == IndexWidth'(entry)) begin
          ahead[entry] <= cam_match & ~issue_select;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (admit_valid && admit_new && admit_index == IndexWidth'(entry)) begin
        request[entry] <= admit_request;
      end
    end
  end

endmodule
