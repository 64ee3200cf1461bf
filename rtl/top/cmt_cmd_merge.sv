// Merge of the slices' ordered command streams onto media_ and repack_. Each
// column register takes the next command of its north or south slice, from
// that slice's queue or straight from the slice when the queue is empty. A
// round-robin grant picks one column a cycle onto the west-to-east chain,
// which is registered once at the east end. The east end then presents a
// single ordered stream, a media command only when no repack is pending and a
// repack only when no media command is pending, so every slice's order holds
// across the two ports, and reports each accepted repack back to its slice.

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
  logic [3:0] pick_south;
  logic [3:0] prefer_south;
  logic [3:0] grant;

  for (genvar column = 0; column < 4; column++) begin : gen_column
    localparam int NORTH = 2 * column;
    localparam int SOUTH = 2 * column + 1;

    assign column_load[column] = ~column_valid[column] | grant[column];
    assign pick_south[column] = candidate_valid[SOUTH] & (~candidate_valid[NORTH] | prefer_south[column]);
    assign take[NORTH] = column_load[column] & candidate_valid[NORTH] & ~pick_south[column];
    assign take[SOUTH] = column_load[column] & pick_south[column];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[column] <= 1'b0;
        prefer_south[column] <= 1'b0;
      end else begin
        if (column_load[column]) begin
          column_valid[column] <= candidate_valid[NORTH] | candidate_valid[SOUTH];
        end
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
  // Column c drives the chain when it wins among columns 0 to c, so the chain
  // select depends only on registers at or west of it, and the east-end space
  // gates only the push and the column loads. The loops use fixed indices only,
  // because read_slang synthesized a loop that set grant[last_grant + offset]
  // into a grant that never reached columns 2 and 3.
  logic [1:0] last_grant;
  logic [1:0] merge_count;
  logic merge_space;
  logic [3:0][1:0] rank;
  logic [3:0] winner;
  logic [3:1] chain_select;
  logic push;
  logic [1:0] push_column;

  assign merge_space = (merge_count != 2'd2);

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      rank[column] = 2'(column) - last_grant - 2'd1;
    end
    for (int column = 0; column < 4; column++) begin
      winner[column] = column_valid[column];
      for (int other = 0; other < 4; other++) begin
        if (other != column && column_valid[other] && rank[other] < rank[column]) begin
          winner[column] = 1'b0;
        end
      end
    end
    for (int column = 1; column < 4; column++) begin
      chain_select[column] = column_valid[column];
      for (int other = 0; other < column; other++) begin
        if (column_valid[other] && rank[other] < rank[column]) begin
          chain_select[column] = 1'b0;
        end
      end
    end
  end

  assign grant = winner & {4{merge_space}};
  assign push = |grant;

  always_comb begin
    push_column = 2'd0;
    for (int column = 1; column < 4; column++) begin
      if (winner[column]) begin
        push_column = 2'(column);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (push) begin
      last_grant <= push_column;
    end
  end

  // West-to-east chain into the east-end buffer
  logic [3:0][COLUMN_BITS-1:0] chain;

  assign chain[0] = column_entry[0];
  for (genvar column = 1; column < 4; column++) begin : gen_chain
    assign chain[column] = chain_select[column] ? column_entry[column] : chain[column-1];
  end

  logic [MERGE_BITS-1:0] merge_head;
  logic merge_empty;
  logic merge_pop;

  cmt_fifo #(
    .WIDTH(MERGE_BITS),
    .DEPTH(2)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data({push_column, chain[3]}),
    .pop(merge_pop),
    .head(merge_head),
    .empty(merge_empty),
    .count(merge_count)
  );

  // Output registers
  logic head_repack;
  logic head_give;
  logic output_free;
  logic [4:0] pending_gives;
  logic return_room;
  logic load;
  logic repack_give;
  logic [2:0] repack_slice;
  logic [99:0] media_data;
  logic [79:0] repack_data;

  assign head_repack = merge_head[101];
  assign head_give = merge_head[100];
  assign output_free = (~media_cmd_valid | media_cmd_ready) & (~repack_valid | repack_ready);

  // A returned chunk must always find room in the pointer stack, so a repack
  // that gives a chunk back waits while the stack and the returns already
  // under way could fill it.
  assign pending_gives = {4'd0, repack_valid & repack_give} + {4'd0, return_valid};
  assign return_room = (stack_count + pending_gives) < 5'd24;

  assign load = ~merge_empty & output_free & (~(head_repack & head_give) | return_room);
  assign merge_pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_cmd_valid <= 1'b0;
      repack_valid <= 1'b0;
      return_valid <= 1'b0;
      cmd_repack_done <= 8'd0;
    end else begin
      media_cmd_valid <= (load & ~head_repack) | (media_cmd_valid & ~media_cmd_ready);
      repack_valid <= (load & head_repack) | (repack_valid & ~repack_ready);
      return_valid <= repack_valid & repack_ready & repack_give;
      for (int slice = 0; slice < 8; slice++) begin
        cmd_repack_done[slice] <= repack_valid && repack_ready && repack_slice == 3'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load & ~head_repack) begin
      media_data <= merge_head[99:0];
    end
    if (load & head_repack) begin
      repack_data <= merge_head[79:0];
      repack_give <= head_give;
      repack_slice <= merge_head[MERGE_BITS-1:ENTRY_BITS];
    end
    if (repack_valid & repack_ready) begin
      return_chunk <= repack_chunk;
    end
  end

  // Fields are packed in the order of the port tables, the first at bit 0
  assign {media_cmd_len1, media_cmd_chunk1, media_cmd_len0, media_cmd_addr0,
          media_cmd_size, media_cmd_poison, media_cmd_write, media_cmd_tag} = media_data;
  assign {repack_count, repack_chunk, repack_new_size, repack_old_size,
          repack_line, repack_page} = repack_data;

  assign busy = ~(&queue_empty) | (|column_valid) | ~merge_empty | media_cmd_valid
                | repack_valid | return_valid | (|cmd_repack_done);

endmodule
