// Tag memory, 64 words of 28 bits
module cmt_sram_tag (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
