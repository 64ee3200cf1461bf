// Entry SRAMs and the SEC-DED decode of the four words at c7.
// SRAM k holds word k of every entry at address {set, way}. Lookups read all four at c6.
// Writes come from the c5 slot that the miss unit or the resize sequencer took, so the
// SRAMs are free for them one cycle later, when that slot reaches c6.
module cmt_entry_store (
  input  logic                  clock,
  input  logic                  reset,

  // c6 read
  input  logic                  read_valid,
  input  logic [7:0]            read_address,

  // writes granted at c5, done at c6
  input  logic                  fill_valid,
  input  logic [1:0]            fill_word,
  input  logic [7:0]            fill_address,
  input  logic [127:0]          fill_data,
  input  logic                  update_valid,
  input  logic [7:0]            update_address,
  input  logic [3:0][127:0]     update_data,

  // c7 decode, registered for c8
  output logic [3:0][119:0]     word,
  output logic [3:0]            word_corrected,
  output logic [3:0]            word_uncorrectable
);

  logic         fill_pending;
  logic [1:0]   fill_word_pending;
  logic [7:0]   fill_address_pending;
  logic [127:0] fill_data_pending;
  logic         update_pending;
  logic [7:0]   update_address_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_pending   <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      fill_pending   <= fill_valid;
      update_pending <= update_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (fill_valid) begin
      fill_word_pending    <= fill_word;
      fill_address_pending <= fill_address;
      fill_data_pending    <= fill_data;
    end
    if (update_valid) begin
      update_address_pending <= update_address;
    end
  end

  logic [3:0][127:0] read_data;

  for (genvar index = 0; index < 4; index++) begin : g_sram
    logic         fill_this;
    logic         write_this;
    logic [7:0]   address;
    logic [127:0] data;

    assign fill_this  = fill_pending && fill_word_pending == 2'(index);
    assign write_this = fill_this || update_pending;
    assign address    = fill_pending ? fill_address_pending
                      : update_pending ? update_address_pending
                      : read_address;
    assign data       = fill_pending ? fill_data_pending : update_data[index];

    cmt_sram_entry u_entry (
      .clock      (clock),
      .enable     (read_valid || write_this),
      .write      (write_this),
      .address    (address),
      .write_data (data),
      .read_data  (read_data[index])
    );
  end

  // c7 decode
  logic [3:0][119:0] decoded;
  logic [3:0]        corrected;
  logic [3:0]        uncorrectable;

  for (genvar index = 0; index < 4; index++) begin : g_decode
    cmt_secded_dec u_decode (
      .code          (read_data[index]),
      .data          (decoded[index]),
      .corrected     (corrected[index]),
      .uncorrectable (uncorrectable[index])
    );
  end

  // loaded in every cycle, since a load enable would add a mux after the syndrome tree
  always_ff @(posedge clock) begin
    word               <= decoded;
    word_corrected     <= corrected;
    word_uncorrectable <= uncorrectable;
  end

endmodule
