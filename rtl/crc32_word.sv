module crc32_word (
  input  logic [31:0] crc,
  input  logic [63:0] word,
  output logic [31:0] next_crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hedb8_8320;

  // reflected crc-32, so bit 0 of byte 0 goes first
  always_comb begin
    next_crc = crc;
    for (int i = 0; i < 64; i++) begin
      next_crc = (next_crc >> 1) ^ ({32{next_crc[0] ^ word[i]}} & POLYNOMIAL);
    end
  end

endmodule
