// Reference functions of the CMT testbench, kept in step with model/cmt_model.py
package cmt_tb_pkg;

  typedef struct packed {
    logic [3:0]   count;
    logic [191:0] classes;
    logic [223:0] pointers;
  } layout_t;

  typedef struct packed {
    logic [15:0] tag;
    logic        write;
    logic        poison;
    logic [2:0]  size;
    logic [36:0] addr0;
    logic [6:0]  len0;
    logic [27:0] chunk1;
    logic [6:0]  len1;
  } media_cmd_t;

  typedef struct packed {
    logic [36:0] page;
    logic [5:0]  line;
    logic [2:0]  old_size;
    logic [2:0]  new_size;
    logic [27:0] chunk;
    logic [2:0]  count;
  } repack_t;

  localparam int SECDED_OK = 0;
  localparam int SECDED_CORRECTED = 1;
  localparam int SECDED_UNCORRECTABLE = 2;

  // xorshift step of the bench's own generator
  function automatic int unsigned next_random(inout longint unsigned state);
    /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0] ^ state[63:32];
  endfunction

  // page hash

  function automatic logic [2:0] slice_of(logic [45:0] page);
    /* verilator no_inline_task */
    return page[2:0] ^ page[5:3] ^ page[8:6];
  endfunction

  function automatic logic [5:0] set_of(logic [45:0] page);
    /* verilator no_inline_task */
    return page[8:3];
  endfunction

  function automatic bit in_range(logic [45:0] page);
    /* verilator no_inline_task */
    return page[45:37] == 0;
  endfunction

  // page with a chosen slice and set, tag bits from the caller
  function automatic logic [36:0] page_at(logic [27:0] tag, logic [2:0] slice_index, logic [5:0] set_index);
    /* verilator no_inline_task */
    logic [2:0] low;
    low = slice_index ^ set_index[2:0] ^ set_index[5:3];
    return {tag, set_index, low};
  endfunction

  // tree pseudo-LRU of one set
  // Bit 0 names the pair to replace (0 for ways 0 and 1), bits 1 and 2 the way within pair 0 and
  // pair 1. A hit or a fill turns the bits on its path away from its own way.

  function automatic logic [2:0] plru_touch(logic [2:0] bits, logic [1:0] way);
    /* verilator no_inline_task */
    logic [2:0] result;
    result = bits;
    result[0] = !way[1];
    if (way[1])
      result[2] = !way[0];
    else
      result[1] = !way[0];
    return result;
  endfunction

  function automatic logic [1:0] plru_victim(logic [2:0] bits);
    /* verilator no_inline_task */
    return {bits[0], bits[0] ? bits[2] : bits[1]};
  endfunction

  // layout fields

  function automatic logic [27:0] pointer_of(layout_t layout, int k);
    /* verilator no_inline_task */
    return layout.pointers[28*k +: 28];
  endfunction

  function automatic logic [2:0] class_of(layout_t layout, int line);
    /* verilator no_inline_task */
    return layout.classes[3*line +: 3];
  endfunction

  function automatic int position_of(layout_t layout, int line);
    /* verilator no_inline_task */
    int total = 0;
    for (int i = 0; i < line; i++)
      total += int'(class_of(layout, i)) + 1;
    return total;
  endfunction

  function automatic int count_for(layout_t layout);
    /* verilator no_inline_task */
    return (position_of(layout, 64) + 63) / 64;
  endfunction

  // SEC-DED (128,120)

  function automatic bit is_check_position(int position);
    /* verilator no_inline_task */
    return position == 0 || (position & (position - 1)) == 0;
  endfunction

  function automatic logic [127:0] secded_encode(logic [119:0] data);
    /* verilator no_inline_task */
    logic [127:0] word;
    logic [6:0] syndrome;
    int bit_index;
    word = '0;
    bit_index = 0;
    for (int position = 3; position < 128; position++) begin
      if (!is_check_position(position)) begin
        word[position] = data[bit_index];
        bit_index++;
      end
    end
    syndrome = '0;
    for (int position = 1; position < 128; position++)
      if (word[position])
        syndrome ^= 7'(position);
    for (int m = 0; m < 7; m++)
      word[1 << m] = syndrome[m];
    word[0] = ^word;
    return word;
  endfunction

  function automatic logic [119:0] secded_data(logic [127:0] word);
    /* verilator no_inline_task */
    logic [119:0] data;
    int bit_index;
    data = '0;
    bit_index = 0;
    for (int position = 3; position < 128; position++) begin
      if (!is_check_position(position)) begin
        data[bit_index] = word[position];
        bit_index++;
      end
    end
    return data;
  endfunction

  function automatic int secded_decode(logic [127:0] word, output logic [119:0] data);
    /* verilator no_inline_task */
    logic [6:0] syndrome;
    logic parity;
    syndrome = '0;
    for (int position = 1; position < 128; position++)
      if (word[position])
        syndrome ^= 7'(position);
    parity = ^word;
    data = '0;
    if (syndrome == 0 && parity == 0) begin
      data = secded_data(word);
      return SECDED_OK;
    end
    if (parity) begin
      word[syndrome] = ~word[syndrome];
      data = secded_data(word);
      return SECDED_CORRECTED;
    end
    return SECDED_UNCORRECTABLE;
  endfunction

  // metadata image, word 0 in bits 127:0

  function automatic logic [511:0] layout_encode(layout_t layout);
    /* verilator no_inline_task */
    logic [119:0] words [4];
    logic [511:0] image;
    for (int k = 0; k < 4; k++)
      words[k] = '0;
    for (int k = 0; k < 8; k++)
      if (k < int'(layout.count))
        words[k / 4][28*(k % 4) +: 28] = pointer_of(layout, k);
    words[2] = layout.classes[119:0];
    words[3][71:0] = layout.classes[191:120];
    words[3][75:72] = layout.count;
    for (int k = 0; k < 4; k++)
      image[128*k +: 128] = secded_encode(words[k]);
    return image;
  endfunction

  // Reads an image without correction. Returns 0 when any word is not a clean
  // codeword or a zero field is set.
  function automatic bit layout_decode(logic [511:0] image, output layout_t layout);
    /* verilator no_inline_task */
    logic [119:0] words [4];
    layout = '0;
    for (int k = 0; k < 4; k++)
      if (secded_decode(image[128*k +: 128], words[k]) != SECDED_OK)
        return 0;
    if (words[0][119:112] != 0 || words[1][119:112] != 0 || words[3][119:76] != 0)
      return 0;
    layout.pointers = {words[1][111:0], words[0][111:0]};
    layout.classes = {words[3][71:0], words[2][119:0]};
    layout.count = words[3][75:72];
    if (int'(layout.count) != count_for(layout))
      return 0;
    for (int k = 0; k < 8; k++)
      if (k >= int'(layout.count) && pointer_of(layout, k) != 0)
        return 0;
    return 1;
  endfunction

  // commands

  function automatic media_cmd_t expected_media(layout_t layout, logic [15:0] tag, logic write,
                                                int line, logic [2:0] size);
    /* verilator no_inline_task */
    media_cmd_t command;
    int position;
    int slot;
    int unit;
    int units;
    int first;
    position = position_of(layout, line);
    slot = position / 64;
    unit = position % 64;
    units = int'(size) + 1;
    first = (units < 64 - unit) ? units : 64 - unit;
    command = '0;
    command.tag = tag;
    command.write = write;
    command.size = size;
    command.addr0 = {pointer_of(layout, slot), 9'd0} + 37'(unit * 8);
    command.len0 = 7'(8 * first);
    command.len1 = 7'(8 * (units - first));
    if (units > first)
      command.chunk1 = pointer_of(layout, slot + 1);
    return command;
  endfunction

  function automatic media_cmd_t poisoned_media(logic [15:0] tag, logic write);
    /* verilator no_inline_task */
    media_cmd_t command;
    command = '0;
    command.tag = tag;
    command.write = write;
    command.poison = 1'b1;
    return command;
  endfunction

  // New layout after line takes class size; the chunk is taken when the page grows.
  function automatic layout_t resized(layout_t layout, int line, logic [2:0] size, logic [27:0] taken,
                                      output logic [27:0] chunk);
    /* verilator no_inline_task */
    layout_t next;
    int old_count;
    int new_count;
    next = layout;
    next.classes[3*line +: 3] = size;
    old_count = count_for(layout);
    new_count = count_for(next);
    next.count = 4'(new_count);
    chunk = '0;
    if (new_count > old_count) begin
      next.pointers[28*old_count +: 28] = taken;
      chunk = taken;
    end else if (new_count < old_count) begin
      chunk = pointer_of(layout, old_count - 1);
      next.pointers[28*(old_count-1) +: 28] = '0;
    end
    return next;
  endfunction

  // Layout before a repack, from the page's metadata after it and the repack's fields. The chunk
  // list loses its last pointer when the count grew and gets the returned chunk when it shrank.
  function automatic layout_t layout_before_repack(layout_t after, repack_t repack);
    /* verilator no_inline_task */
    layout_t previous;
    int old_count;
    int new_count;
    previous = after;
    previous.classes[3*int'(repack.line) +: 3] = repack.old_size;
    old_count = count_for(previous);
    new_count = int'(repack.count) + 1;
    previous.count = 4'(old_count);
    if (old_count < new_count)
      previous.pointers[28*(new_count-1) +: 28] = '0;
    else if (old_count > new_count)
      previous.pointers[28*new_count +: 28] = repack.chunk;
    return previous;
  endfunction

  function automatic string media_text(media_cmd_t command);
    /* verilator no_inline_task */
    return $sformatf("tag %h write %0d poison %0d size %0d addr0 %h len0 %0d chunk1 %h len1 %0d",
                     command.tag, command.write, command.poison, command.size, command.addr0,
                     command.len0, command.chunk1, command.len1);
  endfunction

  function automatic string repack_text(repack_t repack);
    /* verilator no_inline_task */
    return $sformatf("page %h line %0d old %0d new %0d chunk %h count %0d", repack.page, repack.line,
                     repack.old_size, repack.new_size, repack.chunk, repack.count);
  endfunction

endpackage
