// One slice of the translation engine: a 4-way cache of page metadata and the pipeline that turns
// a request into a media command. A hit passes the ordering table at c5, the tag compare at c6,
// the SEC-DED decode at c7 and the layout unit at c8 to c10, one request per cycle. Misses and
// resizes leave the pipeline into the ordering table and replay from it. The slice's clock is
// gated at its entry and runs while the top wakes it or any work or credit is outstanding.
module cmt_slice #(
  parameter int ORDER_ENTRIES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         wake,
  input  logic         req_valid,
  input  logic [15:0]  req_tag,
  input  logic         req_write,
  input  logic [2:0]   req_size,
  input  logic [36:0]  req_page,
  input  logic [5:0]   req_line,
  input  logic         req_poison,
  output logic         req_credit,
  output logic         cmd_valid,
  output logic         cmd_repack,
  output logic         cmd_give,
  output logic [99:0]  cmd_data,
  input  logic         cmd_credit,
  input  logic         cmd_repack_done,
  output logic         meta_req_valid,
  output logic         meta_req_write,
  output logic [36:0]  meta_req_page,
  output logic         meta_wvalid,
  output logic [127:0] meta_wdata,
  input  logic         meta_req_credit,
  input  logic         meta_wgrant,
  input  logic         meta_rvalid,
  input  logic [127:0] meta_rdata,
  input  logic         meta_rerror,
  input  logic         meta_bvalid,
  input  logic         meta_berror,
  output logic         alloc_req,
  input  logic         alloc_grant,
  input  logic [27:0]  alloc_chunk,
  input  logic         alloc_empty,
  input  logic         cfg_invalidate,
  input  logic         cfg_clear_lost,
  output logic         stat_reset_done,
  output logic         stat_idle,
  output logic         stat_corrected,
  output logic         stat_ecc,
  output logic         stat_axi,
  output logic         stat_nospace,
  output logic         stat_lost,
  output logic         stat_lost_pages,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int Entries    = ORDER_ENTRIES;
  localparam int IndexWidth = $clog2(Entries);

  localparam logic [3:0] CommandCredits = 4'd4;
  localparam logic [1:0] MetaCredits    = 2'd2;

  localparam logic [1:0] CauseEcc     = 2'd1;
  localparam logic [1:0] CauseAxi     = 2'd2;
  localparam logic [1:0] CauseNospace = 2'd3;

  // scan chains are stitched in after synthesis
  assign scan_out = '0;

  // reset input, on the ungated clock
  logic reset_stage1;
  logic reset_stage2;
  logic reset_done;
  logic reset;

  always_ff @(posedge clk_core) begin
    reset_stage1 <= rst_core_n;
    reset_stage2 <= reset_stage1;
    reset_done   <= reset_stage2;
  end

  assign reset           = !reset_stage2;
  assign stat_reset_done = reset_done;

  // entry clock gate
  // wake comes straight from the top's column register, because the gate needs its enable
  // half a cycle early. Every other term is a register of the slice. The reset pin is left out,
  // because the first gated edge that a reset needs follows the first reset register.
  logic wake_seen;
  logic busy_seen;
  logic busy;
  logic clock_enable;
  logic clock;

  assign clock_enable = wake || wake_seen || busy_seen || !reset_stage1 || !reset_stage2;

  cmt_clock_gate u_gate (
    .clock       (clk_core),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (clock)
  );

  // busy_seen holds one cycle after wake_seen, so a request captured after a single wake
  // still finds the clock running when it has to move on.
  always_ff @(posedge clock) begin
    if (reset) begin
      wake_seen <= 1'b0;
      busy_seen <= 1'b1;
    end else begin
      wake_seen <= wake;
      busy_seen <= busy || wake_seen;
    end
  end

  // input port registers
  logic         command_credit_in;
  logic         repack_done_in;
  logic         meta_credit_in;
  logic         write_grant_in;
  logic         read_valid_in;
  logic [127:0] read_data_in;
  logic         read_error_in;
  logic         response_valid_in;
  logic         response_error_in;
  logic         alloc_grant_in;
  logic [27:0]  alloc_chunk_in;
  logic         alloc_empty_in;
  logic         invalidate_in;
  logic         clear_lost_in;

  always_ff @(posedge clock) begin
    if (reset) begin
      command_credit_in <= 1'b0;
      repack_done_in    <= 1'b0;
      meta_credit_in    <= 1'b0;
      write_grant_in    <= 1'b0;
      read_valid_in     <= 1'b0;
      response_valid_in <= 1'b0;
      alloc_grant_in    <= 1'b0;
      invalidate_in     <= 1'b0;
      clear_lost_in     <= 1'b0;
    end else begin
      command_credit_in <= cmd_credit;
      repack_done_in    <= cmd_repack_done;
      meta_credit_in    <= meta_req_credit;
      write_grant_in    <= meta_wgrant;
      read_valid_in     <= meta_rvalid;
      response_valid_in <= meta_bvalid;
      alloc_grant_in    <= alloc_grant;
      invalidate_in     <= cfg_invalidate;
      clear_lost_in     <= cfg_clear_lost;
    end
  end

  always_ff @(posedge clock) begin
    read_data_in      <= meta_rdata;
    read_error_in     <= meta_rerror;
    response_error_in <= meta_berror;
    alloc_chunk_in    <= alloc_chunk;
    alloc_empty_in    <= alloc_empty;
  end

  // request port register and queue
  logic        head_valid;
  logic [63:0] head_request;
  logic        take_new;
  logic        head_held;
  logic        hold_valid;
  logic [5:0]  hold_set;
  logic        queue_busy;

  cmt_input_queue #(
    .DEPTH (8)
  ) u_queue (
    .clock        (clock),
    .reset        (reset),
    .port_valid   (req_valid),
    .port_request ({req_poison, req_line, req_page, req_size, req_write, req_tag}),
    .head_valid   (head_valid),
    .head_request (head_request),
    .take         (take_new),
    .hold_valid   (hold_valid),
    .hold_set     (hold_set),
    .head_held    (head_held),
    .busy         (queue_busy)
  );

  // credits held from the top
  logic [3:0] command_credits;
  logic [3:0] command_credits_next;
  logic       has_credit;
  logic [1:0] meta_credits;
  logic       command_sent;
  logic       meta_sent;

  assign command_credits_next = command_credits + 4'(command_credit_in) - 4'(command_sent);

  // has_credit is a copy of command_credits != 0 that c5 and c10 use without a compare
  always_ff @(posedge clock) begin
    if (reset) begin
      command_credits <= CommandCredits;
      has_credit      <= 1'b1;
      meta_credits    <= MetaCredits;
    end else begin
      command_credits <= command_credits_next;
      has_credit      <= command_credits_next != 4'd0;
      meta_credits    <= meta_credits + 2'(meta_credit_in) - 2'(meta_sent);
    end
  end

  // ordering table
  logic                          admit_valid;
  logic                          admit_new;
  logic [IndexWidth-1:0]         admit_index;
  logic                          admit_held;
  logic [63:0]                   admit_request;
  logic [36:0]                   cam_page;
  logic [Entries-1:0]            cam_match;
  logic                          free_valid;
  logic [IndexWidth-1:0]         free_index;
  logic                          replay_valid;
  logic                          replay_ready;
  logic [IndexWidth-1:0]         replay_index;
  logic [63:0]                   replay_request;
  logic [1:0]                    replay_cause;
  logic [Entries-1:0]            entry_valid;
  logic [Entries-1:0]            entry_missing;
  logic [Entries-1:0]            entry_blocked;
  logic [Entries-1:0]            entry_fetching;
  logic [Entries-1:0]            entry_way_valid;
  logic [Entries-1:0][1:0]       entry_way;
  logic [Entries-1:0][36:0]      entry_page;
  logic [Entries-1:0][Entries-1:0] same_page;
  logic [Entries-1:0]            older_pending;
  logic [Entries-1:0]            older_failed_write;

  // pipeline registers, named by the cycle that works on them
  logic                  stage6_valid;
  logic [IndexWidth-1:0] stage6_index;
  logic [63:0]           stage6_request;
  logic [1:0]            stage6_cause;
  logic                  stage7_valid;
  logic                  stage7_lost;
  logic [IndexWidth-1:0] stage7_index;
  logic [63:0]           stage7_request;
  logic [1:0]            stage7_cause;
  logic [1:0]            stage7_way;
  logic                  stage8_valid;
  logic                  stage8_lost;
  logic [IndexWidth-1:0] stage8_index;
  logic [63:0]           stage8_request;
  logic [1:0]            stage8_cause;
  logic [1:0]            stage8_way;
  logic [7:0]            stage8_group_select;
  logic [7:0]            stage8_group_below;
  logic [7:0]            stage8_member_select;
  logic [7:0]            stage8_member_below;
  logic                  stage9_valid;
  logic                  stage9_lost;
  logic [IndexWidth-1:0] stage9_index;
  logic [17:0]           stage9_request;
  logic [1:0]            stage9_cause;
  logic                  stage10_valid;
  logic                  stage10_lost;
  logic [IndexWidth-1:0] stage10_index;
  logic [17:0]           stage10_request;
  logic [1:0]            stage10_cause;

  // request fields
  // 15:0 tag, 16 write, 19:17 size, 56:20 page, 62:57 line, 63 poison
  logic        stage6_poison;
  logic [5:0]  stage6_set;
  logic [27:0] stage6_tag;
  logic        stage8_poison;
  logic        stage8_write;
  logic [2:0]  stage8_size;
  logic [36:0] stage8_page;
  logic [5:0]  stage8_line;

  assign stage6_poison = stage6_request[63];
  assign stage6_set    = stage6_request[28:23];
  assign stage6_tag    = stage6_request[56:29];
  assign stage8_poison = stage8_request[63];
  assign stage8_write  = stage8_request[16];
  assign stage8_size   = stage8_request[19:17];
  assign stage8_page   = stage8_request[56:20];
  assign stage8_line   = stage8_request[62:57];

  // units
  logic                  fill_done;
  logic                  fill_error;
  logic [IndexWidth-1:0] fill_index;
  logic [36:0]           fill_page;
  logic [1:0]            fill_word;
  logic [7:0]            fill_address;
  logic                  reserve_valid;
  logic [IndexWidth-1:0] reserve_index;
  logic [1:0]            reserve_way;
  logic [36:0]           reserve_page;
  logic                  miss_busy;
  logic [5:0]            query_set;
  logic [3:0]            query_valid;
  logic [2:0]            query_lru;

  logic                  sequencer_idle;
  logic [IndexWidth-1:0] sequencer_index;
  logic                  sequencer_release;
  logic                  sequencer_poison;
  logic [1:0]            sequencer_cause;
  logic                  update_request;
  logic                  update_grant;
  logic [7:0]            update_address;
  logic [3:0][127:0]     update_data;
  logic                  sequencer_meta_request;
  logic                  sequencer_meta_grant;
  logic [36:0]           sequencer_meta_page;
  logic                  sequencer_word_valid;
  logic [127:0]          sequencer_word_data;
  logic                  sequencer_alloc_request;
  logic                  repack_request;
  logic                  repack_grant;
  logic                  repack_give;
  logic [79:0]           repack_data;

  logic                  hit;
  logic [1:0]            hit_way;
  logic [3:0][119:0]     word;
  logic [3:0]            word_corrected;
  logic [3:0]            word_uncorrectable;
  logic [2:0]            line_class;
  logic [9:0]            page_total;
  logic [36:0]           address0;
  logic [6:0]            length0;
  logic [27:0]           chunk1;
  logic [6:0]            length1;
  logic [2:0]            line_size;

  // c10 credit check
  // A command that finds no credit at c10 is not issued, and every request in the pipeline
  // goes back to the ordering table to replay. This keeps the credit check out of c5, which
  // would otherwise hold five commands' credits that the top has not yet returned.
  logic flush;
  logic issue;

  assign flush        = stage10_valid && !has_credit;
  assign issue        = stage10_valid && has_credit;
  assign repack_grant = repack_request && !stage10_valid && has_credit;
  assign command_sent = issue || repack_grant;

  // c5 slot: fill words first, then metadata updates, replays and new requests
  // A new request to the set of a waiting miss stays at the head of the queue, and the requests
  // behind it wait as well, so the order of pages is kept without a second path out of the queue.
  logic fill_slot;
  logic admission_open;
  logic take_replay;
  logic stage5_valid;
  logic [63:0] stage5_request;
  logic [1:0]  stage5_cause;
  logic [IndexWidth-1:0] stage5_index;
  logic [Entries-1:0] stage5_match;
  logic stage5_hold;

  assign fill_slot      = read_valid_in;
  assign update_grant   = update_request && !fill_slot;
  assign admission_open = !fill_slot && !update_request && !repack_request && has_credit;
  assign take_replay    = admission_open && replay_ready;
  assign take_new       = admission_open && !replay_valid && head_valid && free_valid && !head_held;
  assign stage5_valid   = take_replay || take_new;
  assign stage5_request = replay_valid ? replay_request : head_request;
  assign stage5_cause   = replay_valid ? replay_cause : 2'd0;
  assign stage5_index   = replay_valid ? replay_index : free_index;
  assign stage5_match   = replay_valid ? same_page[replay_index] : cam_match;
  assign cam_page       = fill_done ? fill_page : head_request[56:20];

  // same-cycle blocks further down hold a request to the same page at c5
  logic stage6_lookup;
  logic stage6_block;
  logic check_block;

  assign stage5_hold = (take_new && |(cam_match & entry_blocked))
                       || (stage6_block && stage5_match[stage6_index])
                       || (check_block && stage5_match[stage8_index]);

  assign admit_valid   = stage5_valid;
  assign admit_new     = take_new;
  assign admit_index   = stage5_index;
  assign admit_held    = stage5_hold;
  assign admit_request = stage5_request;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid && !stage5_hold;
    end
  end

  // loaded in every cycle, because the c5 pick is too late to be a load enable of 70 bits
  always_ff @(posedge clock) begin
    stage6_index   <= stage5_index;
    stage6_request <= stage5_request;
    stage6_cause   <= stage5_cause;
  end

  // c6 tag compare
  logic stage6_squash;
  logic stage6_other_miss;
  logic stage6_continue;

  assign stage6_lookup     = stage6_valid && !stage6_poison;
  assign stage6_block      = stage6_lookup && !hit;
  assign stage6_squash     = check_block && same_page[stage6_index][stage8_index];
  assign stage6_other_miss = |(same_page[stage6_index] & entry_missing);
  assign stage6_continue   = stage6_valid && (hit || stage6_poison) && !stage6_squash && !flush;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_continue;
    end
  end

  // lost-page check, next to the tag compare but not on its path
  // An older failed write of the page that has not yet issued is not in the table, so the
  // ordering table's view of it counts as well.
  logic table_lost;

  always_ff @(posedge clock) begin
    stage7_index   <= stage6_index;
    stage7_request <= stage6_request;
    stage7_cause   <= stage6_cause;
    stage7_way     <= hit_way;
    stage7_lost    <= table_lost || older_failed_write[stage6_index];
  end

  // c7 decode, in the entry store
  logic stage7_squash;

  assign stage7_squash = check_block && same_page[stage7_index][stage8_index];

  always_ff @(posedge clock) begin
    if (reset) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid && !stage7_squash && !flush;
    end
  end

  // the line's group and place in the group, decoded for the c8 multiplexers
  logic [5:0] stage7_line;

  assign stage7_line = stage7_request[62:57];

  always_ff @(posedge clock) begin
    stage8_index   <= stage7_index;
    stage8_request <= stage7_request;
    stage8_cause   <= stage7_cause;
    stage8_way     <= stage7_way;
    stage8_lost    <= stage7_lost;
    for (int index = 0; index < 8; index++) begin
      stage8_group_select[index]  <= stage7_line[5:3] == 3'(index);
      stage8_group_below[index]   <= 3'(index) < stage7_line[5:3];
      stage8_member_select[index] <= stage7_line[2:0] == 3'(index);
      stage8_member_below[index]  <= 3'(index) < stage7_line[2:0];
    end
  end

  // c8 ECC outcome and resize check
  logic stage8_lookup;
  logic uncorrectable;
  logic resize_needed;
  logic check_to_resize;
  logic check_to_wait;
  logic lost_read;

  assign stage8_lookup   = stage8_valid && !stage8_poison;
  assign uncorrectable   = stage8_lookup && |word_uncorrectable;
  assign resize_needed   = stage8_lookup && !uncorrectable && stage8_write && line_class != stage8_size;
  assign check_to_resize = resize_needed && sequencer_idle && !flush;
  assign check_to_wait   = resize_needed && !sequencer_idle && !flush;
  assign check_block     = check_to_resize || check_to_wait;
  assign lost_read       = stage8_lookup && !uncorrectable && !stage8_write && stage8_lost;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage9_valid <= 1'b0;
    end else begin
      stage9_valid <= stage8_valid && !check_block && !flush;
    end
  end

  always_ff @(posedge clock) begin
    stage9_index   <= stage8_index;
    stage9_request <= {stage8_poison || uncorrectable || lost_read, stage8_request[16:0]};
    stage9_cause   <= uncorrectable ? CauseEcc : stage8_cause;
    stage9_lost    <= lost_read;
  end

  // c9
  always_ff @(posedge clock) begin
    if (reset) begin
      stage10_valid <= 1'b0;
    end else begin
      stage10_valid <= stage9_valid && !flush;
    end
  end

  always_ff @(posedge clock) begin
    stage10_index   <= stage9_index;
    stage10_request <= stage9_request;
    stage10_cause   <= stage9_cause;
    stage10_lost    <= stage9_lost;
  end

  // c10 media command
  logic [99:0] media_command;
  logic        stage10_poison;

  assign stage10_poison = stage10_request[17];
  assign media_command  = stage10_poison
                          ? {82'd0, 1'b1, stage10_request[16:0]}
                          : {length1, chunk1, length0, address0, line_size, 1'b0, stage10_request[16:0]};

  // lost pages
  // A write that leaves poisoned for any cause but its range enters its page as it issues, in the
  // same edge that frees its ordering entry.
  logic lost_insert;
  logic lost_holding;

  assign lost_insert = issue && stage10_poison && stage10_request[16] && stage10_cause != 2'd0;

  cmt_lost_table #(
    .ENTRIES (4)
  ) u_lost (
    .clock        (clock),
    .reset        (reset),
    .clear        (clear_lost_in),
    .insert_valid (lost_insert),
    .insert_page  (entry_page[stage10_index]),
    .check_page   (stage6_request[56:20]),
    .check_lost   (table_lost),
    .holding      (lost_holding)
  );

  // corrected words, one pulse each
  logic [9:0] corrected_pending;
  logic [2:0] corrected_now;

  always_comb begin
    corrected_now = '0;
    for (int index = 0; index < 4; index++) begin
      corrected_now = corrected_now + 3'(word_corrected[index]);
    end
    if (!stage8_lookup) begin
      corrected_now = '0;
    end
  end

  // the count saturates rather than wraps, well beyond any burst of reads
  always_ff @(posedge clock) begin
    if (reset) begin
      corrected_pending <= '0;
    end else if (corrected_pending > 10'd1019) begin
      corrected_pending <= corrected_pending - 10'd1;
    end else begin
      corrected_pending <= corrected_pending + 10'(corrected_now) - 10'(corrected_pending != 10'd0);
    end
  end

  // output port registers
  always_ff @(posedge clock) begin
    if (reset) begin
      req_credit     <= 1'b0;
      cmd_valid      <= 1'b0;
      cmd_repack     <= 1'b0;
      cmd_give       <= 1'b0;
      meta_req_valid <= 1'b0;
      meta_wvalid    <= 1'b0;
      alloc_req      <= 1'b0;
      stat_idle      <= 1'b0;
      stat_corrected <= 1'b0;
      stat_ecc       <= 1'b0;
      stat_axi       <= 1'b0;
      stat_nospace   <= 1'b0;
      stat_lost      <= 1'b0;
      stat_lost_pages <= 1'b0;
    end else begin
      req_credit     <= take_new;
      cmd_valid      <= command_sent;
      cmd_repack     <= repack_grant;
      cmd_give       <= repack_grant && repack_give;
      meta_req_valid <= meta_sent;
      meta_wvalid    <= sequencer_word_valid;
      alloc_req      <= sequencer_alloc_request;
      stat_idle      <= !busy;
      stat_corrected <= corrected_pending != 10'd0;
      stat_ecc       <= issue && stage10_poison && stage10_cause == CauseEcc;
      stat_axi       <= issue && stage10_poison && stage10_cause == CauseAxi;
      stat_nospace   <= issue && stage10_poison && stage10_cause == CauseNospace;
      stat_lost      <= issue && stage10_lost;
      stat_lost_pages <= lost_holding;
    end
  end

  always_ff @(posedge clock) begin
    if (command_sent) begin
      cmd_data <= repack_grant ? {20'd0, repack_data} : media_command;
    end
    if (meta_sent) begin
      meta_req_write <= sequencer_meta_grant;
      meta_req_page  <= sequencer_meta_grant ? sequencer_meta_page : reserve_page;
    end
    if (sequencer_word_valid) begin
      meta_wdata <= sequencer_word_data;
    end
  end

  // metadata requests: the resize sequencer's write goes before fetches
  assign sequencer_meta_grant = sequencer_meta_request && meta_credits != 2'd0;
  assign meta_sent            = sequencer_meta_grant || reserve_valid;

  cmt_order_table #(
    .ENTRIES (Entries)
  ) u_table (
    .clock           (clock),
    .reset           (reset),
    .admit_valid     (admit_valid),
    .admit_new       (admit_new),
    .admit_index     (admit_index),
    .admit_held      (admit_held),
    .admit_request   (admit_request),
    .cam_page        (cam_page),
    .cam_match       (cam_match),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .lookup_valid    (stage6_valid && !flush),
    .lookup_index    (stage6_index),
    .lookup_record   (stage6_lookup),
    .lookup_hit      (hit),
    .lookup_way      (hit_way),
    .lookup_to_miss  (stage6_block && !stage6_squash && !stage6_other_miss),
    .lookup_to_held  (stage6_squash || (stage6_block && stage6_other_miss)),
    .squash_valid    (stage7_valid && stage7_squash && !flush),
    .squash_index    (stage7_index),
    .check_valid     (stage8_valid),
    .check_index     (stage8_index),
    .check_to_resize (check_to_resize),
    .check_to_wait   (check_to_wait),
    .check_poison    (uncorrectable),
    .issue_valid     (issue),
    .issue_index     (stage10_index),
    .flush           (flush),
    .reserve_valid   (reserve_valid),
    .reserve_index   (reserve_index),
    .reserve_way     (reserve_way),
    .fill_done       (fill_done),
    .fill_error      (fill_error),
    .fill_index      (fill_index),
    .fill_way        (fill_address[1:0]),
    .release_valid   (sequencer_release),
    .release_index   (sequencer_index),
    .poison_valid    (sequencer_poison),
    .poison_index    (sequencer_index),
    .poison_cause    (sequencer_cause),
    .sequencer_idle  (sequencer_idle),
    .replay_taken    (take_replay),
    .replay_valid    (replay_valid),
    .replay_ready    (replay_ready),
    .replay_index    (replay_index),
    .replay_request  (replay_request),
    .replay_cause    (replay_cause),
    .entry_valid     (entry_valid),
    .entry_missing   (entry_missing),
    .entry_blocked   (entry_blocked),
    .entry_fetching  (entry_fetching),
    .entry_way_valid (entry_way_valid),
    .entry_way       (entry_way),
    .entry_page      (entry_page),
    .same_page       (same_page),
    .older_pending   (older_pending),
    .older_failed_write (older_failed_write)
  );

  cmt_tag_store u_tags (
    .clock            (clock),
    .reset            (reset),
    .read_valid       (stage5_valid && !stage5_request[63]),
    .read_set         (stage5_request[28:23]),
    .write_valid      (fill_done && !fill_error),
    .write_set        (fill_page[8:3]),
    .write_way        (fill_address[1:0]),
    .write_tag        (fill_page[36:9]),
    .compare_valid    (stage6_lookup),
    .compare_set      (stage6_set),
    .compare_tag      (stage6_tag),
    .hit              (hit),
    .hit_way          (hit_way),
    .invalidate_all   (invalidate_in),
    .invalidate_valid (uncorrectable),
    .invalidate_set   (stage8_page[8:3]),
    .invalidate_way   (stage8_way),
    .reserve_valid    (reserve_valid),
    .reserve_set      (reserve_page[8:3]),
    .reserve_way      (reserve_way),
    .query_set        (query_set),
    .query_valid      (query_valid),
    .query_lru        (query_lru)
  );

  cmt_entry_store u_entries (
    .clock              (clock),
    .reset              (reset),
    .read_valid         (stage6_lookup && hit),
    .read_address       ({stage6_set, hit_way}),
    .fill_valid         (fill_slot),
    .fill_word          (fill_word),
    .fill_address       (fill_address),
    .fill_data          (read_data_in),
    .update_valid       (update_grant),
    .update_address     (update_address),
    .update_data        (update_data),
    .word               (word),
    .word_corrected     (word_corrected),
    .word_uncorrectable (word_uncorrectable)
  );

  cmt_layout u_layout (
    .clock         (clock),
    .word          (word),
    .group_select  (stage8_group_select),
    .group_below   (stage8_group_below),
    .member_select (stage8_member_select),
    .member_below  (stage8_member_below),
    .line_class    (line_class),
    .page_total    (page_total),
    .address0      (address0),
    .length0       (length0),
    .chunk1        (chunk1),
    .length1       (length1),
    .size          (line_size)
  );

  cmt_miss_unit #(
    .ENTRIES (Entries)
  ) u_miss (
    .clock           (clock),
    .reset           (reset),
    .entry_valid     (entry_valid),
    .entry_missing   (entry_missing),
    .entry_fetching  (entry_fetching),
    .entry_way_valid (entry_way_valid),
    .entry_way       (entry_way),
    .entry_page      (entry_page),
    .lookup_valid    (stage6_lookup),
    .lookup_set      (stage6_set),
    .query_set       (query_set),
    .query_valid     (query_valid),
    .query_lru       (query_lru),
    .request_allowed (meta_credits != 2'd0 && !sequencer_meta_request),
    .reserve_valid   (reserve_valid),
    .reserve_index   (reserve_index),
    .reserve_way     (reserve_way),
    .reserve_page    (reserve_page),
    .hold_valid      (hold_valid),
    .hold_set        (hold_set),
    .word_valid      (read_valid_in),
    .word_error      (read_error_in),
    .fill_word       (fill_word),
    .fill_address    (fill_address),
    .fill_done       (fill_done),
    .fill_error      (fill_error),
    .fill_index      (fill_index),
    .fill_page       (fill_page),
    .busy            (miss_busy)
  );

  cmt_resize_seq #(
    .ENTRIES (Entries)
  ) u_resize (
    .clock            (clock),
    .reset            (reset),
    .capture          (check_to_resize),
    .capture_index    (stage8_index),
    .capture_page     (stage8_page),
    .capture_line     (stage8_line),
    .capture_way      (stage8_way),
    .capture_old_size (line_class),
    .capture_new_size (stage8_size),
    .capture_word     (word),
    .page_total       (page_total),
    .older_pending    (older_pending[sequencer_index]),
    .alloc_request    (sequencer_alloc_request),
    .alloc_grant      (alloc_grant_in),
    .alloc_chunk      (alloc_chunk_in),
    .alloc_empty      (alloc_empty_in),
    .update_request   (update_request),
    .update_grant     (update_grant),
    .update_address   (update_address),
    .update_data      (update_data),
    .meta_request     (sequencer_meta_request),
    .meta_grant       (sequencer_meta_grant),
    .meta_page        (sequencer_meta_page),
    .write_grant      (write_grant_in),
    .word_valid       (sequencer_word_valid),
    .word_data        (sequencer_word_data),
    .response_valid   (response_valid_in),
    .response_error   (response_error_in),
    .repack_request   (repack_request),
    .repack_grant     (repack_grant),
    .repack_give      (repack_give),
    .repack_data      (repack_data),
    .repack_done      (repack_done_in),
    .release_valid    (sequencer_release),
    .poison_valid     (sequencer_poison),
    .poison_cause     (sequencer_cause),
    .index            (sequencer_index),
    .idle             (sequencer_idle)
  );

  // anything that is in flight, owed, or still to be cleared keeps the clock running
  assign busy = queue_busy
                || |entry_valid
                || stage6_valid || stage7_valid || stage8_valid || stage9_valid || stage10_valid
                || miss_busy || !sequencer_idle || update_grant
                || command_credits != CommandCredits || meta_credits != MetaCredits
                || corrected_pending != 10'd0
                || command_credit_in || repack_done_in || meta_credit_in || write_grant_in || read_valid_in
                || response_valid_in || alloc_grant_in || invalidate_in || clear_lost_in
                || req_credit || cmd_valid || meta_req_valid || meta_wvalid || alloc_req
                || stat_corrected || stat_ecc || stat_axi || stat_nospace || stat_lost
                || stat_lost_pages != lost_holding;

endmodule
