// (128,120) extended Hamming encoder for one metadata word
module cmt_secded_enc (
  input  logic [119:0] data,
  output logic [127:0] code
);

  function automatic int data_position(int index);
    if (index < 1) return index + 3;
    if (index < 4) return index + 4;
    if (index < 11) return index + 5;
    if (index < 26) return index + 6;
    if (index < 57) return index + 7;
    return index + 8;
  endfunction

  logic [127:0] spread;
  logic [6:0]   check;

  // data bits at the positions that are not powers of two
  always_comb begin
    spread = '0;
    for (int index = 0; index < 120; index++) begin
      spread[data_position(index)] = data[index];
    end
  end

  // check bit 2^m covers every position with bit m set
  always_comb begin
    check = '0;
    for (int position = 3; position < 128; position++) begin
      for (int m = 0; m < 7; m++) begin
        if (position[m]) begin
          check[m] = check[m] ^ spread[position];
        end
      end
    end
  end

  // Position j takes part in position 0 once for itself and once for each check bit that covers
  // it, so position 0 is the parity of the data positions with an even number of set bits. This
  // keeps it one tree deep instead of following the check bits.
  logic overall;

  always_comb begin
    overall = 1'b0;
    for (int position = 3; position < 128; position++) begin
      if (($countones(position) % 2) == 0) begin
        overall = overall ^ spread[position];
      end
    end
  end

  always_comb begin
    code = spread;
    for (int m = 0; m < 7; m++) begin
      code[1 << m] = check[m];
    end
    code[0] = overall;
  end

endmodule
