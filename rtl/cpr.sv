module cpr #(
  parameter int unsigned LANES = 8
) (
  // clocks
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         out_clk,
  input  logic         apb_clk,
  input  logic         scan_clk,

  // resets
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         out_rst_n,
  input  logic         apb_rst_n,

  // pixel stream
  input  logic [127:0] px_data,
  input  logic         px_sof,
  input  logic         px_valid,
  output logic         px_ready,

  // event stream
  output logic [63:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  // apb
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // frame trigger
  input  logic         frame_trigger,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
