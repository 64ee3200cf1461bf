// Merge of the slices' ordered command streams onto media_ and repack_. Each
// column register takes the next command of its north or south slice, from
// that slice's queue or straight from the slice when the queue is empty. A
// registered round-robin grant, decided one cycle ahead from the columns'
// next state, picks one column a cycle onto the west-to-east chain into the
// three-entry east-end buffer. The east end presents a single ordered stream
// through a media output register with a spare and a repack register, and
// reports each accepted repack back to its slice.

module cmt_cmd_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] cmd_valid,
  input  logic [7:0] cmd_repack,
  input  logic [7:0] cmd_give,
  input  logic [7:0][99:0] cmd_data,
  output logic [7:0] cmd_credit,
  output logic [7:0] cmd_repack_done,

  output logic media_cmd_valid,
  input  logic media_cmd_ready,
  output logic [15:0] media_cmd_tag,
  output logic media_cmd_write,
  output logic media_cmd_poison,
  output logic [2:0] media_cmd_size,
  output logic [36:0] media_cmd_addr0,
  output logic [6:0] media_cmd_len0,
  output logic [27:0] media_cmd_chunk1,
  output logic [6:0] media_cmd_len1,

  output logic repack_valid,
  input  logic repack_ready,
  output logic [36:0] repack_page,
  output logic [5:0] repack_line,
  output logic [2:0] repack_old_size,
  output logic [2:0] repack_new_size,
  output logic [27:0] repack_chunk,
  output logic [2:0] repack_count,

  input  logic [4:0] stack_count,
  output logic return_valid,
  output logic [27:0] return_chunk,

  output logic busy
);

  localparam int ENTRY_BITS = 102;
  localparam int COLUMN_BITS = ENTRY_BITS + 1;
  localparam int MERGE_BITS = ENTRY_BITS + 3;

  // One entry for each command credit of the slice. Four cover the credit
  // round trip of three cycles, so a single slice still sends every cycle.
  localparam int QUEUE_DEPTH = 4;

  // Slice queues with bypass
  logic [7:0][ENTRY_BITS-1:0] arrival;
  logic [7:0][ENTRY_BITS-1:0] queue_head;
  logic [7:0] queue_empty;
  logic [7:0] queue_push;
  logic [7:0] queue_pop;
  logic [7:0] candidate_valid;
  logic [7:0][ENTRY_BITS-1:0] candidate;
  logic [7:0] take;

  for (genvar slice = 0; slice < 8; slice++) begin : gen_queue
    assign arrival[slice] = {cmd_repack[slice], cmd_give[slice], cmd_data[slice]};
    assign candidate_valid[slice] = ~queue_empty[slice] | cmd_valid[slice];
    assign candidate[slice] = queue_empty[slice] ? arrival[slice] : queue_head[slice];
    assign queue_push[slice] = cmd_valid[slice] & ~(take[slice] & queue_empty[slice]);
    assign queue_pop[slice] = take[slice] & ~queue_empty[slice];

    cmt_cmd_queue #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .arrive(cmd_valid[slice]),
      .arrive_data(arrival[slice]),
      .keep(queue_push[slice]),
      .pop(queue_pop[slice]),
      .head(queue_head[slice]),
      .empty(queue_empty[slice])
    );
  end

  // A command leaving the credited space, from the queue or by bypass, frees one credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 8'd0;
    end else begin
      cmd_credit <= take;
    end
  end

  // Column registers
  logic [3:0] column_valid;
  logic [3:0][COLUMN_BITS-1:0] column_entry;
  logic [3:0] column_load;
  logic [3:0] column_next;
  logic [3:0] pick_south;
  logic [3:0] prefer_south;
  logic [3:0] grant;

  for (genvar column = 0; column < 4; column++) begin : gen_column
    localparam int NORTH = 2 * column;
    localparam int SOUTH = 2 * column + 1;

    assign column_load[column] = ~column_valid[column] | grant[column];
    assign column_next[column] = ~column_load[column] | candidate_valid[NORTH] | candidate_valid[SOUTH];
    assign pick_south[column] = candidate_valid[SOUTH] & (~candidate_valid[NORTH] | prefer_south[column]);
    assign take[NORTH] = column_load[column] & candidate_valid[NORTH] & ~pick_south[column];
    assign take[SOUTH] = column_load[column] & pick_south[column];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[column] <= 1'b0;
        prefer_south[column] <= 1'b0;
      end else begin
        column_valid[column] <= column_next[column];
        if (take[NORTH]) begin
          prefer_south[column] <= 1'b1;
        end else if (take[SOUTH]) begin
          prefer_south[column] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (column_load[column]) begin
        column_entry[column] <= pick_south[column] ? {1'b1, candidate[SOUTH]} : {1'b0, candidate[NORTH]};
      end
    end
  end

  // Chain grant
  // The grant for the next cycle is chosen among the columns' next valid bits
  // and registered beside each column, so a chain select never waits for a
  // decision made across the spine in its own cycle. Only the next valid bits
  // and the buffer room cross the spine before the grant, each into two or
  // three gates. The rotation follows the grant one cycle late, so a column
  // can win twice in a row but none is passed over for more than a few cycles.
  // The loops use fixed indices only, because read_slang synthesized a loop
  // that set grant[last_grant + offset] into a grant that never reached
  // columns 2 and 3.
  logic [1:0] last_grant;
  logic [3:0][1:0] rank;
  logic [3:0] winner;
  logic merge_room;
  logic merge_full;
  logic push;
  logic [1:0] merge_count;

  // Room is judged from the count alone, as if a push and no pop were under
  // way, which keeps the push and the ready inputs out of the grant. The
  // buffer holds three entries, so a grant still goes out every cycle while
  // the head leaves every cycle.
  assign merge_room = (merge_count <= 2'd1);
  assign merge_full = (merge_count == 2'd3);

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      rank[column] = 2'(column) - last_grant - 2'd1;
    end
    for (int column = 0; column < 4; column++) begin
      winner[column] = column_next[column] & merge_room;
      for (int other = 0; other < 4; other++) begin
        if (other != column && column_next[other] && rank[other] < rank[column]) begin
          winner[column] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 4'd0;
      last_grant <= 2'd3;
    end else begin
      grant <= winner;
      for (int column = 0; column < 4; column++) begin
        if (grant[column]) begin
          last_grant <= 2'(column);
        end
      end
    end
  end

  assign push = |grant;

  // West-to-east chain into the east-end buffer
  // Each column adds its own number, so the buffer learns the slice from the
  // chain and not from the grant.
  logic [3:0][MERGE_BITS-1:0] chain;

  assign chain[0] = {2'd0, column_entry[0]};
  for (genvar column = 1; column < 4; column++) begin : gen_chain
    assign chain[column] = grant[column] ? {2'(column), column_entry[column]} : chain[column-1];
  end

  // The entry under the write pointer is free unless the buffer is full, so it
  // takes the chain every cycle and the pointer moves only on a push. The push
  // then reaches the pointer and the count, not the data enables.
  logic [2:0][MERGE_BITS-1:0] merge_entry;
  logic [1:0] merge_write;
  logic [1:0] merge_read;
  logic [MERGE_BITS-1:0] merge_head;
  logic merge_empty;
  logic merge_pop;

  for (genvar entry = 0; entry < 3; entry++) begin : gen_merge_entry
    logic entry_clk;
    logic [MERGE_BITS-1:0] stored;

    cmt_clock_gate u_gate (
      .clock(clk),
      .enable(!merge_full && merge_write == 2'(entry)),
      .test_enable(scan_en),
      .gated_clock(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= chain[3];
    end

    assign merge_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_write <= 2'd0;
      merge_read <= 2'd0;
      merge_count <= 2'd0;
    end else begin
      if (push) begin
        merge_write <= (merge_write == 2'd2) ? 2'd0 : merge_write + 2'd1;
      end
      if (merge_pop) begin
        merge_read <= (merge_read == 2'd2) ? 2'd0 : merge_read + 2'd1;
      end
      merge_count <= merge_count + 2'(push) - 2'(merge_pop);
    end
  end

  always_comb begin
    case (merge_read)
      2'd0: merge_head = merge_entry[0];
      2'd1: merge_head = merge_entry[1];
      default: merge_head = merge_entry[2];
    endcase
  end

  assign merge_empty = (merge_count == 2'd0);

  // Output registers
  // The media port has an output register and a spare. The spare takes the
  // buffer head every cycle while it is empty, and the buffer is popped only
  // into an empty spare, so media_cmd_ready reaches the output register's
  // load enable and two valid bits and nothing upstream. The repack register
  // is loaded only while empty, so repack_ready reaches only flags. A repack
  // is loaded only when no media command is left, and a media command only
  // when no repack is left, which keeps one ordered stream across the ports.
  logic head_repack;
  logic head_give;
  logic [4:0] pending_gives;
  logic return_room;
  logic load_media;
  logic load_repack;
  logic media_load;
  logic repack_accept;
  logic spare_valid;
  logic [99:0] spare_data;
  logic [99:0] media_data;
  logic repack_give;
  logic [7:0] repack_slice;
  logic [79:0] repack_data;

  assign head_repack = merge_head[101];
  assign head_give = merge_head[100];

  // A returned chunk must always find room in the pointer stack, so a repack
  // that gives a chunk back waits while the stack and the returns already
  // under way could fill it.
  assign pending_gives = {4'd0, repack_valid & repack_give} + {4'd0, return_valid};
  assign return_room = (stack_count + pending_gives) < 5'd24;

  assign load_media = ~merge_empty & ~head_repack & ~spare_valid & ~repack_valid;
  assign load_repack = ~merge_empty & head_repack & ~media_cmd_valid & ~spare_valid & ~repack_valid
                       & (~head_give | return_room);
  assign merge_pop = load_media | load_repack;

  assign media_load = ~media_cmd_valid | media_cmd_ready;
  assign repack_accept = repack_valid & repack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_cmd_valid <= 1'b0;
      spare_valid <= 1'b0;
      repack_valid <= 1'b0;
      return_valid <= 1'b0;
      cmd_repack_done <= 8'd0;
    end else begin
      if (media_load) begin
        media_cmd_valid <= spare_valid | load_media;
        spare_valid <= 1'b0;
      end else if (load_media) begin
        spare_valid <= 1'b1;
      end
      repack_valid <= load_repack | (repack_valid & ~repack_ready);
      return_valid <= repack_accept & repack_give;
      cmd_repack_done <= repack_slice & {8{repack_accept}};
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= merge_head[99:0];
    end
    if (media_load) begin
      media_data <= spare_valid ? spare_data : merge_head[99:0];
    end
  end

  logic repack_clk;

  cmt_clock_gate u_repack_gate (
    .clock(clk),
    .enable(load_repack),
    .test_enable(scan_en),
    .gated_clock(repack_clk)
  );

  always_ff @(posedge repack_clk) begin
    repack_data <= merge_head[79:0];
    repack_give <= head_give;
    for (int slice = 0; slice < 8; slice++) begin
      repack_slice[slice] <= merge_head[MERGE_BITS-1:ENTRY_BITS] == 3'(slice);
    end
  end

  // The repack register is reloaded at the earliest one edge after its
  // acceptance, so it still holds the returned chunk while return_valid is set.
  assign return_chunk = repack_chunk;

  // Fields are packed in the order of the port tables, the first at bit 0
  assign {media_cmd_len1, media_cmd_chunk1, media_cmd_len0, media_cmd_addr0,
          media_cmd_size, media_cmd_poison, media_cmd_write, media_cmd_tag} = media_data;
  assign {repack_count, repack_chunk, repack_new_size, repack_old_size,
          repack_line, repack_page} = repack_data;

  assign busy = ~(&queue_empty) | (|column_valid) | ~merge_empty | media_cmd_valid | spare_valid
                | repack_valid | return_valid | (|cmd_repack_done);

endmodule
