// Host request ingress. A skid register of two entries takes the host
// request, so host_req_ready comes from a flop. The head request is hashed to
// its slice and issued into the broadcast register when that slice holds a
// request credit, and each column register then launches it, with wake, into
// its north (even) or south (odd) slice. Requests leave in host order, so a
// slice without credit holds back the requests behind it.

module cmt_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic host_req_valid,
  output logic host_req_ready,
  input  logic [15:0] host_req_tag,
  input  logic host_req_write,
  input  logic [2:0] host_req_size,
  input  logic [45:0] host_req_page,
  input  logic [5:0] host_req_line,

  input  logic enable,
  input  logic invalidate,
  input  logic clear_lost,

  input  logic [7:0] req_credit,
  output logic [7:0] req_valid,
  output logic [7:0] wake,
  output logic [3:0] column_invalidate,
  output logic [3:0] column_clear_lost,
  output logic [3:0][15:0] column_tag,
  output logic [3:0] column_write,
  output logic [3:0][2:0] column_size,
  output logic [3:0][36:0] column_page,
  output logic [3:0][5:0] column_line,
  output logic [3:0] column_poison,

  output logic range_error,
  output logic busy
);

  typedef struct packed {
    logic [15:0] tag;
    logic write;
    logic [2:0] size;
    logic [36:0] page;
    logic [5:0] line;
    logic poison;
  } request_t;

  // Host skid register
  request_t skid_entry [2];
  logic [2:0] skid_slice [2];
  logic skid_write_pointer;
  logic skid_read_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  request_t host_request;
  logic [2:0] host_slice;
  logic accept;

  assign host_request.tag = host_req_tag;
  assign host_request.write = host_req_write;
  assign host_request.size = host_req_size;
  assign host_request.page = host_req_page[36:0];
  assign host_request.line = host_req_line;
  assign host_request.poison = |host_req_page[45:37];
  assign host_slice = host_req_page[2:0] ^ host_req_page[5:3] ^ host_req_page[8:6];

  assign accept = host_req_valid & host_req_ready;

  // The slot under the write pointer is free whenever ready is high, so the
  // data flops load on ready alone and keep host_req_valid off their enables.
  // Each slot has its own gate, so only one of the two is clocked while idle.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_skid
    logic slot_clk;
    request_t stored_request;
    logic [2:0] stored_slice;

    cmt_clock_gate u_gate (
      .clock(clk),
      .enable(host_req_ready && (skid_write_pointer == 1'(slot))),
      .test_enable(scan_en),
      .gated_clock(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_request <= host_request;
      stored_slice <= host_slice;
    end

    assign skid_entry[slot] = stored_request;
    assign skid_slice[slot] = stored_slice;
  end

  // Head issue against slice credits
  request_t head;
  logic [2:0] head_slice;
  logic [7:0][3:0] credit_count;
  logic issue;

  assign head = skid_entry[skid_read_pointer];
  assign head_slice = skid_slice[skid_read_pointer];
  assign issue = (skid_count != 2'd0) & (credit_count[head_slice] != 4'd0);
  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      host_req_ready <= 1'b0;
    end else begin
      if (accept) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (issue) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count <= skid_count_next;
      host_req_ready <= enable & (skid_count_next != 2'd2);
    end
  end

  // Request credits, eight for each slice
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!rst_n) begin
        credit_count[slice] <= 4'd8;
      end else begin
        credit_count[slice] <= credit_count[slice] + {3'd0, req_credit[slice]}
                               - {3'd0, issue && (head_slice == 3'(slice))};
      end
    end
  end

  // Broadcast register
  logic [7:0] broadcast_valid;
  logic broadcast_invalidate;
  logic broadcast_clear_lost;
  request_t broadcast_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 8'd0;
      broadcast_invalidate <= 1'b0;
      broadcast_clear_lost <= 1'b0;
      range_error <= 1'b0;
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        broadcast_valid[slice] <= issue && (head_slice == 3'(slice));
      end
      broadcast_invalidate <= invalidate;
      broadcast_clear_lost <= clear_lost;
      range_error <= issue & head.poison;
    end
  end

  logic broadcast_clk;

  cmt_clock_gate u_broadcast_gate (
    .clock(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clock(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_request <= head;
  end

  // Column registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'd0;
      wake <= 8'd0;
      column_invalidate <= 4'd0;
      column_clear_lost <= 4'd0;
    end else begin
      req_valid <= broadcast_valid;
      wake <= broadcast_valid | {8{broadcast_invalidate | broadcast_clear_lost}};
      column_invalidate <= {4{broadcast_invalidate}};
      column_clear_lost <= {4{broadcast_clear_lost}};
    end
  end

  for (genvar column = 0; column < 4; column++) begin : gen_column
    logic column_clk;
    request_t column_request;

    cmt_clock_gate u_gate (
      .clock(clk),
      .enable(broadcast_valid[2*column] | broadcast_valid[2*column+1]),
      .test_enable(scan_en),
      .gated_clock(column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_request <= broadcast_request;
    end

    assign column_tag[column] = column_request.tag;
    assign column_write[column] = column_request.write;
    assign column_size[column] = column_request.size;
    assign column_page[column] = column_request.page;
    assign column_line[column] = column_request.line;
    assign column_poison[column] = column_request.poison;
  end

  assign busy = (skid_count != 2'd0) | (|broadcast_valid) | (|req_valid);

endmodule
