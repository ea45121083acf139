module bin_mem (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  // one tracked address holds real contents, every other read is unknown
  (* anyconst *) wire [8:0] tracked_address;
  (* anyseq *) wire [31:0] unknown_data;
  logic [31:0] tracked_value;
  logic read_tracked;
  logic write_tracked;

  assign read_tracked = read_enable & ~scan_mode & (read_address == tracked_address);
  assign write_tracked = write_enable & ~scan_mode & (write_address == tracked_address);

  // a read and a write of one address in one cycle give undefined read data
  always_ff @(posedge clk) begin
    if (write_tracked) begin
      tracked_value <= write_data;
    end
    if (read_tracked & ~write_tracked) begin
      read_data <= tracked_value;
    end else begin
      read_data <= unknown_data;
    end
  end

endmodule
