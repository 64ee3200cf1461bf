// Layout unit: finds a line's place in its compressed page, c8 to c10.
// c8 adds the sizes of each group of eight lines and the sizes before the line in its own group.
// c9 adds the groups before the line's group, which gives the position in 8-byte units and so the
// chunk slot and offset. c10 finds the straddle and the two lengths and picks the chunk pointers.
module cmt_layout (
  input  logic              clock,

  // c8, with the line decoded one cycle earlier
  input  logic [3:0][119:0] word,
  input  logic [7:0]        group_select,
  input  logic [7:0]        group_below,
  input  logic [7:0]        member_select,
  input  logic [7:0]        member_below,
  output logic [2:0]        line_class,

  // c9
  output logic [9:0]        page_total,

  // c10
  output logic [36:0]       address0,
  output logic [6:0]        length0,
  output logic [27:0]       chunk1,
  output logic [6:0]        length1,
  output logic [2:0]        size
);

  // size classes of the 64 lines
  logic [2:0] class_of [64];

  for (genvar index = 0; index < 64; index++) begin : g_class
    if (index < 40) begin : g_word2
      assign class_of[index] = word[2][3 * index +: 3];
    end else begin : g_word3
      assign class_of[index] = word[3][3 * (index - 40) +: 3];
    end
  end

  // c8 group sums and the prefix inside the line's group
  logic [6:0] group_sum [8];
  logic [2:0] group_class [8];
  logic [5:0] inner_prefix;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_sum[group] = '0;
      for (int index = 0; index < 8; index++) begin
        group_sum[group] = group_sum[group] + 7'(class_of[8 * group + index]) + 7'd1;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      group_class[index] = '0;
      for (int group = 0; group < 8; group++) begin
        group_class[index] = group_class[index] | (group_select[group] ? class_of[8 * group + index] : 3'd0);
      end
    end
    inner_prefix = '0;
    line_class   = '0;
    for (int index = 0; index < 8; index++) begin
      if (member_below[index]) begin
        inner_prefix = inner_prefix + 6'(group_class[index]) + 6'd1;
      end
      line_class = line_class | (member_select[index] ? group_class[index] : 3'd0);
    end
  end

  // The c9 and c10 registers load in every cycle, and only a valid request reads them.
  logic [6:0]   group_sum9 [8];
  logic [7:0]   group_below9;
  logic [5:0]   inner_prefix9;
  logic [2:0]   class9;
  logic [223:0] pointers9;

  always_ff @(posedge clock) begin
    group_sum9    <= group_sum;
    group_below9  <= group_below;
    inner_prefix9 <= inner_prefix;
    class9        <= line_class;
    pointers9     <= {word[1][111:0], word[0][111:0]};
  end

  // c9 position, slot and offset
  logic [8:0] group_prefix;
  logic [8:0] position;

  always_comb begin
    group_prefix = '0;
    page_total   = '0;
    for (int group = 0; group < 8; group++) begin
      if (group_below9[group]) begin
        group_prefix = group_prefix + 9'(group_sum9[group]);
      end
      page_total = page_total + 10'(group_sum9[group]);
    end
  end

  assign position = group_prefix + 9'(inner_prefix9);

  logic [2:0]   slot10;
  logic [5:0]   offset10;
  logic [2:0]   class10;
  logic [223:0] pointers10;

  always_ff @(posedge clock) begin
    slot10     <= position[8:6];
    offset10   <= position[5:0];
    class10    <= class9;
    pointers10 <= pointers9;
  end

  // c10 straddle, lengths and pointer select
  logic [3:0]  units;
  logic [6:0]  room;
  logic        straddle;
  logic [2:0]  slot_next;
  logic [27:0] pointer_first;
  logic [27:0] pointer_next;

  assign units     = 4'(class10) + 4'd1;
  assign room      = 7'd64 - 7'(offset10);
  assign straddle  = 7'(units) > room;
  assign slot_next = slot10 + 3'd1;

  assign pointer_first = pointers10[28 * slot10 +: 28];
  assign pointer_next  = pointers10[28 * slot_next +: 28];

  assign address0 = {pointer_first, offset10, 3'b000};
  assign length0  = straddle ? {room[3:0], 3'b000} : {units, 3'b000};
  assign length1  = straddle ? {4'(7'(units) - room), 3'b000} : 7'd0;
  assign chunk1   = straddle ? pointer_next : 28'd0;
  assign size     = class10;

endmodule
