// Tag ways, valid bits and pseudo-LRU state of the 64-set, 4-way metadata cache.
// The four tag SRAMs are read at c5 and compared at c6. A fill writes one tag SRAM in the c5 slot
// that the miss unit takes for it. Valid bits and the tree pseudo-LRU bits are flip-flops.
module cmt_tag_store (
  input  logic        clock,
  input  logic        reset,

  // c5 read, or tag write of a fill
  input  logic        read_valid,
  input  logic [5:0]  read_set,
  input  logic        write_valid,
  input  logic [5:0]  write_set,
  input  logic [1:0]  write_way,
  input  logic [27:0] write_tag,

  // c6 compare
  input  logic        compare_valid,
  input  logic [5:0]  compare_set,
  input  logic [27:0] compare_tag,
  output logic        hit,
  output logic [1:0]  hit_way,

  // valid bits
  input  logic        invalidate_all,
  input  logic        invalidate_valid,
  input  logic [5:0]  invalidate_set,
  input  logic [1:0]  invalidate_way,
  input  logic        reserve_valid,
  input  logic [5:0]  reserve_set,
  input  logic [1:0]  reserve_way,

  // victim choice for the miss unit
  input  logic [5:0]  query_set,
  output logic [3:0]  query_valid,
  output logic [2:0]  query_lru
);

  logic [27:0] read_tag [4];
  logic [3:0]  valid    [64];
  logic [2:0]  lru      [64];

  // tag SRAMs
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic write_this;

    assign write_this = write_valid && write_way == 2'(way);

    cmt_sram_tag u_tag (
      .clock      (clock),
      .enable     (read_valid || write_this),
      .write      (write_this),
      .address    (write_valid ? write_set : read_set),
      .write_data (write_tag),
      .read_data  (read_tag[way])
    );
  end

  // valid bits
  // The next state of every set is also read at the c5 set and registered for the compare, so c6
  // sees exactly the valid bits as registered without a 64-way multiplexer after the tag SRAM.
  logic [3:0] valid_next [64];
  logic [3:0] compare_valid_bits;

  always_comb begin
    for (int set = 0; set < 64; set++) begin
      valid_next[set] = valid[set];
      if (invalidate_valid && invalidate_set == 6'(set)) begin
        valid_next[set][invalidate_way] = 1'b0;
      end
      if (reserve_valid && reserve_set == 6'(set)) begin
        valid_next[set][reserve_way] = 1'b0;
      end
      if (write_valid && write_set == 6'(set)) begin
        valid_next[set][write_way] = 1'b1;
      end
      if (reset || invalidate_all) begin
        valid_next[set] = '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int set = 0; set < 64; set++) begin
      valid[set] <= valid_next[set];
    end
    compare_valid_bits <= valid_next[read_set];
  end

  // compare
  logic [3:0] way_hit;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_hit[way] = compare_valid && compare_valid_bits[way] && read_tag[way] == compare_tag;
  end

  assign hit        = |way_hit;
  assign hit_way[0] = way_hit[1] || way_hit[3];
  assign hit_way[1] = way_hit[2] || way_hit[3];

  // tree pseudo-LRU: bit 0 points to the pair to replace, bits 1 and 2 to the way in each pair
  function automatic logic [2:0] touch(logic [2:0] bits, logic [1:0] way);
    logic [2:0] result;
    result    = bits;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  // A hit touches its set one cycle after the compare, which keeps the 64 sets' update logic off
  // the SRAM-to-compare path. The victim choice sees the touch one cycle later, which only
  // shifts its age order.
  logic       touch_valid;
  logic [5:0] touch_set;
  logic [1:0] touch_way;

  always_ff @(posedge clock) begin
    if (reset) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= hit;
    end
  end

  always_ff @(posedge clock) begin
    touch_set <= compare_set;
    touch_way <= hit_way;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int set = 0; set < 64; set++) begin
        lru[set] <= '0;
      end
    end else begin
      for (int set = 0; set < 64; set++) begin
        logic [2:0] bits;
        bits = lru[set];
        if (touch_valid && touch_set == 6'(set)) begin
          bits = touch(bits, touch_way);
        end
        if (write_valid && write_set == 6'(set)) begin
          bits = touch(bits, write_way);
        end
        lru[set] <= bits;
      end
    end
  end

  assign query_valid = valid[query_set];
  assign query_lru   = lru[query_set];

endmodule
