// Lost-page table: the pages whose write left poisoned, so that later reads of them are poisoned
// too. A page is entered when such a write issues, unless it is already there. A full table sets
// the overflow flag instead, which then stands for every page of the slice.
module cmt_lost_table #(
  parameter int ENTRIES = 4
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        clear,

  input  logic        insert_valid,
  input  logic [36:0] insert_page,

  input  logic [36:0] check_page,
  output logic        check_lost,

  output logic        holding
);

  logic [ENTRIES-1:0] valid;
  logic [36:0]        page [ENTRIES];
  logic               overflow;

  // insertion into the lowest free entry
  logic [ENTRIES-1:0] present;
  logic [ENTRIES-1:0] place;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_present
    assign present[entry] = valid[entry] && page[entry] == insert_page;
  end

  assign place = ~valid & (valid + ENTRIES'(1));

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      valid    <= '0;
      overflow <= 1'b0;
    end else if (insert_valid && !(|present)) begin
      if (|place) begin
        valid <= valid | place;
      end else begin
        overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (insert_valid && place[entry]) begin
        page[entry] <= insert_page;
      end
    end
  end

  // check
  logic [ENTRIES-1:0] match;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = valid[entry] && page[entry] == check_page;
  end

  assign check_lost = overflow || |match;
  assign holding    = overflow || |valid;

endmodule
