// Resize sequencer: changes a page's layout when a write changes the size class of a line.
// The write hands over its page at c8 with the corrected metadata. The sequencer takes a chunk from
// the allocator if the page grows, builds and encodes the new metadata, writes it into the entry
// SRAMs once every older request to the page has left, writes it to media and waits for the
// response, and then sends the repack command and releases the write to replay. It takes no new
// resize until the top reports that the repack has been accepted.
module cmt_resize_seq #(
  parameter  int ENTRIES    = 8,
  localparam int IndexWidth = $clog2(ENTRIES)
) (
  input  logic                  clock,
  input  logic                  reset,

  // hand-over at c8, page total at c9
  input  logic                  capture,
  input  logic [IndexWidth-1:0] capture_index,
  input  logic [36:0]           capture_page,
  input  logic [5:0]            capture_line,
  input  logic [1:0]            capture_way,
  input  logic [2:0]            capture_old_size,
  input  logic [2:0]            capture_new_size,
  input  logic [3:0][119:0]     capture_word,
  input  logic [9:0]            page_total,
  input  logic                  older_pending,

  // chunk allocator
  output logic                  alloc_request,
  input  logic                  alloc_grant,
  input  logic [27:0]           alloc_chunk,
  input  logic                  alloc_empty,

  // entry SRAM update
  output logic                  update_request,
  input  logic                  update_grant,
  output logic [7:0]            update_address,
  output logic [3:0][127:0]     update_data,

  // metadata write
  output logic                  meta_request,
  input  logic                  meta_grant,
  output logic [36:0]           meta_page,
  input  logic                  write_grant,
  output logic                  word_valid,
  output logic [127:0]          word_data,
  input  logic                  response_valid,
  input  logic                  response_error,

  // repack command
  output logic                  repack_request,
  input  logic                  repack_grant,
  output logic                  repack_give,
  output logic [79:0]           repack_data,
  input  logic                  repack_done,

  // ordering table
  output logic                  release_valid,
  output logic                  poison_valid,
  output logic [1:0]            poison_cause,
  output logic [IndexWidth-1:0] index,
  output logic                  idle
);

  localparam logic [1:0] CauseAxi     = 2'd2;
  localparam logic [1:0] CauseNospace = 2'd3;

  typedef enum logic [3:0] {
    Idle,
    Total,
    Count,
    Take,
    TakeWait,
    Build,
    Encode,
    Order,
    Update,
    Meta,
    GrantWait,
    Send,
    Response,
    Repack,
    Accept
  } sequencer_state_t;

  sequencer_state_t state;

  logic [36:0]       page;
  logic [5:0]        line;
  logic [1:0]        way;
  logic [2:0]        old_size;
  logic [2:0]        new_size;
  logic [3:0][119:0] word;
  logic [3:0][7:0]   check;
  logic [3:0]        old_count;
  logic [3:0]        new_count;
  logic [9:0]        total;
  logic              grow;
  logic              shrink;
  logic              write_failed;
  logic [27:0]       chunk;
  logic [1:0]        step;

  function automatic int data_position(int bit_index);
    if (bit_index < 1) return bit_index + 3;
    if (bit_index < 4) return bit_index + 4;
    if (bit_index < 11) return bit_index + 5;
    if (bit_index < 26) return bit_index + 6;
    if (bit_index < 57) return bit_index + 7;
    return bit_index + 8;
  endfunction

  function automatic logic [127:0] place(logic [119:0] data, logic [7:0] bits);
    logic [127:0] code;
    code = '0;
    for (int bit_index = 0; bit_index < 120; bit_index++) begin
      code[data_position(bit_index)] = data[bit_index];
    end
    code[0] = bits[0];
    for (int m = 0; m < 7; m++) begin
      code[1 << m] = bits[m + 1];
    end
    return code;
  endfunction

  // encoder on word 0, which rotates through all four
  // Only the check positions of its code are kept, since the data positions are word 0 itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] encoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   encoded_check;

  cmt_secded_enc u_encode (
    .data (word[0]),
    .code (encoded)
  );

  assign encoded_check = {encoded[64], encoded[32], encoded[16], encoded[8],
                          encoded[4], encoded[2], encoded[1], encoded[0]};

  // new total and chunk count
  logic [10:0] new_total;

  assign new_total = 11'(total) - 11'(old_size) + 11'(new_size);

  logic grow_next;
  logic shrink_next;

  assign grow_next   = new_total > {1'b0, old_count, 6'd0};
  assign shrink_next = new_total <= {1'b0, old_count - 4'd1, 6'd0};

  // new metadata fields
  logic [3:0][119:0] built;

  always_comb begin
    built = word;
    for (int slot = 0; slot < 8; slot++) begin
      if (grow && 4'(slot) == old_count) begin
        built[slot / 4][28 * (slot % 4) +: 28] = chunk;
      end
      if (4'(slot) >= new_count) begin
        built[slot / 4][28 * (slot % 4) +: 28] = '0;
      end
    end

    // Media may hold anything in the spare fields, and the write-back clears them.
    built[0][119:112] = '0;
    built[1][119:112] = '0;
    built[3][119:76]  = '0;
    for (int slot = 0; slot < 64; slot++) begin
      if (6'(slot) == line) begin
        if (slot < 40) begin
          built[2][3 * slot +: 3] = new_size;
        end else begin
          built[3][3 * (slot - 40) +: 3] = new_size;
        end
      end
    end
    built[3][75:72] = new_count;
  end

  logic [27:0] returned;

  always_comb begin
    returned = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (4'(slot) == new_count) begin
        returned = word[slot / 4][28 * (slot % 4) +: 28];
      end
    end
  end

  // control
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= Idle;
      step  <= '0;
    end else begin
      case (state)
        Idle:      if (capture) state <= Total;
        Total:     state <= Count;
        Count:     state <= grow_next ? Take : Build;
        Take:      state <= TakeWait;
        TakeWait:  if (alloc_grant) state <= alloc_empty ? Idle : Build;
        Build:     state <= Encode;
        Encode:    if (step == 2'd3) state <= Order;
        Order:     if (!older_pending) state <= Update;
        Update:    if (update_grant) state <= Meta;
        Meta:      if (meta_grant) state <= GrantWait;
        GrantWait: if (write_grant) state <= Send;
        Send:      if (step == 2'd3) state <= Response;
        Response:  if (response_valid) state <= Repack;
        Repack:    if (repack_grant) state <= Accept;
        Accept:    if (repack_done) state <= Idle;
        default:   state <= Idle;
      endcase
      if (state == Encode || state == Send || (state == GrantWait && write_grant)) begin
        step <= step + 2'd1;
      end
    end
  end

  // a failed write-back keeps the freed chunk with the page
  always_ff @(posedge clock) begin
    if (state == Idle) begin
      write_failed <= 1'b0;
    end else if (state == Response && response_valid && response_error) begin
      write_failed <= 1'b1;
    end
  end

  // data path
  logic rotate;

  assign rotate = state == Encode || state == Send || (state == GrantWait && write_grant);

  // total follows c9 in every cycle and is read in Count, one cycle after Total
  always_ff @(posedge clock) begin
    total <= page_total;
  end

  // While idle the capture registers follow c8 in every cycle, so the late c8 decision only
  // steers the state and not the load enable of some 540 flip-flops.
  always_ff @(posedge clock) begin
    if (state == Idle) begin
      index     <= capture_index;
      page      <= capture_page;
      line      <= capture_line;
      way       <= capture_way;
      old_size  <= capture_old_size;
      new_size  <= capture_new_size;
      word      <= capture_word;
      old_count <= capture_word[3][75:72];
    end
    if (state == Count) begin
      grow      <= grow_next;
      shrink    <= shrink_next && !grow_next;
      new_count <= grow_next ? old_count + 4'd1
                 : shrink_next ? old_count - 4'd1
                 : old_count;
    end
    if (state == TakeWait && alloc_grant) begin
      chunk <= alloc_chunk;
    end
    if (state == Build) begin
      word  <= built;
      chunk <= grow ? chunk : shrink ? returned : '0;
    end
    if (rotate) begin
      for (int slot = 0; slot < 3; slot++) begin
        word[slot]  <= word[slot + 1];
        check[slot] <= check[slot + 1];
      end
      word[3]  <= word[0];
      check[3] <= (state == Encode) ? encoded_check : check[0];
    end
  end

  assign idle           = state == Idle;
  assign alloc_request  = state == Take;
  assign update_request = state == Update;
  assign update_address = {page[8:3], way};
  assign meta_request   = state == Meta;
  assign meta_page      = page;
  assign word_valid     = rotate && state != Encode;
  assign word_data      = place(word[0], check[0]);
  assign repack_request = state == Repack;
  assign repack_give    = shrink && !write_failed;
  assign repack_data    = {3'(new_count - 4'd1), chunk, new_size, old_size, line, page};

  for (genvar slot = 0; slot < 4; slot++) begin : g_update
    assign update_data[slot] = place(word[slot], check[slot]);
  end

  // outcome for the write
  assign release_valid = (state == TakeWait && alloc_grant && alloc_empty)
                         || (state == Repack && repack_grant);
  assign poison_valid  = (state == TakeWait && alloc_grant && alloc_empty)
                         || (state == Response && response_valid && response_error);
  assign poison_cause  = (state == Response) ? CauseAxi : CauseNospace;

endmodule
