// Core-side status: error counters, slice reset, idle and lost state, ingress enable

module cmt_status (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] stat_reset_done,
  input  logic [7:0] stat_idle,
  input  logic [7:0] stat_corrected,
  input  logic [7:0] stat_ecc,
  input  logic [7:0] stat_axi,
  input  logic [7:0] stat_nospace,
  input  logic [7:0] stat_lost,
  input  logic [7:0] stat_lost_pages,
  input  logic range_error,

  input  logic ingress_busy,
  input  logic merge_busy,
  input  logic axi_busy,
  input  logic allocator_busy,
  input  logic quiesce,
  input  logic reload_done,
  input  logic started,

  output logic ingress_enable,
  output logic idle,
  output logic lost,
  output logic [31:0] count_nospace,
  output logic [31:0] count_ecc,
  output logic [31:0] count_axi,
  output logic [31:0] count_range,
  output logic [31:0] count_corrected,
  output logic [31:0] count_lost
);

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = 4'd0;
    for (int index = 0; index < 8; index++) begin
      ones = ones + {3'd0, bits[index]};
    end
  endfunction

  // Slice status capture
  logic [7:0] reset_done_seen;
  logic [7:0] idle_seen;
  logic [7:0] corrected_seen;
  logic [7:0] ecc_seen;
  logic [7:0] axi_seen;
  logic [7:0] nospace_seen;
  logic [7:0] lost_seen;
  logic range_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done_seen <= 8'd0;
      idle_seen <= 8'd0;
      corrected_seen <= 8'd0;
      ecc_seen <= 8'd0;
      axi_seen <= 8'd0;
      nospace_seen <= 8'd0;
      lost_seen <= 8'd0;
      range_seen <= 1'b0;
      lost <= 1'b0;
    end else begin
      reset_done_seen <= stat_reset_done;
      idle_seen <= stat_idle;
      corrected_seen <= stat_corrected;
      ecc_seen <= stat_ecc;
      axi_seen <= stat_axi;
      nospace_seen <= stat_nospace;
      lost_seen <= stat_lost;
      range_seen <= range_error;
      lost <= |stat_lost_pages;
    end
  end

  // Counters
  // A counter only moves when one of its seen bits is set, so the six share
  // one gate that opens for any seen bit or for reset.
  logic count_step;
  logic count_clk;

  assign count_step = ~rst_n | (|{nospace_seen, ecc_seen, axi_seen, range_seen, corrected_seen, lost_seen});

  cmt_clock_gate u_count_gate (
    .clock(clk),
    .enable(count_step),
    .test_enable(scan_en),
    .gated_clock(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_nospace <= 32'd0;
      count_ecc <= 32'd0;
      count_axi <= 32'd0;
      count_range <= 32'd0;
      count_corrected <= 32'd0;
      count_lost <= 32'd0;
    end else begin
      count_nospace <= count_nospace + {28'd0, ones(nospace_seen)};
      count_ecc <= count_ecc + {28'd0, ones(ecc_seen)};
      count_axi <= count_axi + {28'd0, ones(axi_seen)};
      count_range <= count_range + {31'd0, range_seen};
      count_corrected <= count_corrected + {28'd0, ones(corrected_seen)};
      count_lost <= count_lost + {28'd0, ones(lost_seen)};
    end
  end

  // Ingress enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable <= 1'b0;
    end else begin
      ingress_enable <= (&reset_done_seen) & reload_done & started & ~quiesce;
    end
  end

  // A request handed to a slice shows in its stat_idle a few cycles later, so
  // the top must have been empty for eight cycles before IDLE is reported.
  logic [2:0] quiet_cycles;
  logic top_busy;

  assign top_busy = ingress_busy | merge_busy | axi_busy | allocator_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= 3'd0;
      idle <= 1'b0;
    end else begin
      if (top_busy) begin
        quiet_cycles <= 3'd0;
      end else if (quiet_cycles != 3'd7) begin
        quiet_cycles <= quiet_cycles + 3'd1;
      end
      idle <= (&idle_seen) & ~top_busy & (quiet_cycles == 3'd7);
    end
  end

endmodule
