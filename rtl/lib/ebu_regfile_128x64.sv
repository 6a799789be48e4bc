module ebu_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  // both enables held low during shift
  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read & ~scan_en),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wen_in   (write & ~scan_en),
    .waddr_in (write_address),
    .wmask_in (write_mask),
    .wdata_in (write_data)
  );

endmodule
