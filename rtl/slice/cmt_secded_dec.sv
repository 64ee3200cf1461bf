// (128,120) extended Hamming decoder: corrects one error, flags two
module cmt_secded_dec (
  input  logic [127:0] code,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  function automatic int data_position(int index);
    if (index < 1) return index + 3;
    if (index < 4) return index + 4;
    if (index < 11) return index + 5;
    if (index < 26) return index + 6;
    if (index < 57) return index + 7;
    return index + 8;
  endfunction

  logic [6:0] syndrome;
  logic       parity;

  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 128; position++) begin
      if (code[position]) begin
        syndrome = syndrome ^ 7'(position);
      end
    end
  end

  assign parity        = ^code;
  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != 7'd0);

  // flip the data bit that the syndrome names
  for (genvar index = 0; index < 120; index++) begin : g_data
    localparam int Position = data_position(index);
    assign data[index] = code[Position] ^ (parity && (syndrome == 7'(Position)));
  end

endmodule
