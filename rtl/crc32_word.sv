module crc32_word (
  input  logic [31:0] crc,
  input  logic [63:0] word,
  output logic [31:0] next_crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hedb8_8320;

  // reflected crc-32 over the 64 word bits, bit 0 of byte 0 first
  function automatic logic [31:0] serial_update(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 64; i++) begin
      value = (value >> 1) ^ ({32{value[0] ^ data[i]}} & POLYNOMIAL);
    end
    return value;
  endfunction

  // the update is linear, so each output bit is the parity of a fixed set of
  // inputs; one reduction per bit keeps the xor tree balanced
  function automatic logic [31:0][95:0] tap_matrix();
    logic [31:0][95:0] taps;
    logic [95:0] unit;
    logic [31:0] response;
    taps = '0;
    for (int j = 0; j < 96; j++) begin
      unit = 96'd1 << j;
      response = serial_update(unit[31:0], unit[95:32]);
      for (int i = 0; i < 32; i++) begin
        taps[i][j] = response[i];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][95:0] TAPS = tap_matrix();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next_crc[i] = ^(TAPS[i] & {word, crc});
    end
  end

endmodule
