module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // behavioural stand-in for the single-port macro: read data one cycle after the address, held until the next read

  logic [63:0] memory [512];
  logic [63:0] read_data;

  assign A_DOUT = read_data;

  always @(posedge A_CLK) begin
    if (A_MEN !== 1'b0 && A_MEN !== 1'b1) begin
      $error("macro enable is unknown");
    end
    if (A_MEN === 1'b1) begin
      if (A_WEN === A_REN) begin
        $error("macro write and read enables agree");
      end
      if (A_WEN === 1'b1) begin
        memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end else begin
        read_data <= memory[A_ADDR];
      end
    end
  end

  // the wrapper ties these off
  always @(posedge A_CLK) begin
    if (A_DLY !== 1'b1 || A_BIST_EN !== 1'b0 || A_BIST_MEN !== 1'b0) begin
      $error("macro test inputs are not tied off");
    end
  end

  logic unused;
  assign unused = ^{A_BIST_CLK, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule
