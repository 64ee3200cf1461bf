// Layout unit: finds a line's place in its compressed page, c8 to c10.
// c8 adds the sizes of each group of eight lines and the sizes before the line in its own group.
// c9 adds the groups before the line's group, which gives the position in 8-byte units, so the
// chunk slot, the offset and the straddle follow. c10 picks the one or two chunk pointers.
module cmt_layout (
  input  logic              clock,

  // c8
  input  logic              load9,
  input  logic [3:0][119:0] word,
  input  logic [5:0]        line,
  output logic [2:0]        line_class,

  // c9
  input  logic              load10,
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
      group_class[index] = class_of[{line[5:3], 3'(index)}];
    end
    inner_prefix = '0;
    for (int index = 0; index < 7; index++) begin
      if (3'(index) < line[2:0]) begin
        inner_prefix = inner_prefix + 6'(group_class[index]) + 6'd1;
      end
    end
  end

  assign line_class = group_class[line[2:0]];

  logic [6:0]  group_sum9 [8];
  logic [5:0]  inner_prefix9;
  logic [2:0]  group9;
  logic [2:0]  class9;
  logic [223:0] pointers9;

  always_ff @(posedge clock) begin
    if (load9) begin
      group_sum9    <= group_sum;
      inner_prefix9 <= inner_prefix;
      group9        <= line[5:3];
      class9        <= line_class;
      pointers9     <= {word[1][111:0], word[0][111:0]};
    end
  end

  // c9 position, slot, offset and straddle
  logic [8:0] group_prefix;
  logic [8:0] position;
  logic [3:0] units;
  logic [6:0] room;
  logic [6:0] first_units;

  always_comb begin
    group_prefix = '0;
    page_total   = '0;
    for (int group = 0; group < 8; group++) begin
      if (3'(group) < group9) begin
        group_prefix = group_prefix + 9'(group_sum9[group]);
      end
      page_total = page_total + 10'(group_sum9[group]);
    end
  end

  assign position    = group_prefix + 9'(inner_prefix9);
  assign units       = 4'(class9) + 4'd1;
  assign room        = 7'd64 - 7'(position[5:0]);
  assign first_units = (7'(units) < room) ? 7'(units) : room;

  logic [2:0]   slot10;
  logic [5:0]   offset10;
  logic [6:0]   length0_10;
  logic [6:0]   length1_10;
  logic [2:0]   class10;
  logic [223:0] pointers10;

  always_ff @(posedge clock) begin
    if (load10) begin
      slot10     <= position[8:6];
      offset10   <= position[5:0];
      length0_10 <= {first_units[3:0], 3'b000};
      length1_10 <= {4'(7'(units) - first_units), 3'b000};
      class10    <= class9;
      pointers10 <= pointers9;
    end
  end

  // c10 pointer select
  logic [2:0]  slot_next;
  logic [27:0] pointer_first;
  logic [27:0] pointer_next;

  assign slot_next     = slot10 + 3'd1;
  assign pointer_first = pointers10[28 * slot10 +: 28];
  assign pointer_next  = pointers10[28 * slot_next +: 28];

  assign address0 = {pointer_first, offset10, 3'b000};
  assign length0  = length0_10;
  assign length1  = length1_10;
  assign chunk1   = (length1_10 != 7'd0) ? pointer_next : 28'd0;
  assign size     = class10;

endmodule
