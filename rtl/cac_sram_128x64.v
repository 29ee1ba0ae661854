// Wrapper around the 128 x 64 two-port register file macro.
module cac_sram_128x64 (
  input clk,
  input scan_en,
  input read_enable,
  input [6:0] read_address,
  output [63:0] read_data,
  input write_enable,
  input [6:0] write_address,
  input [63:0] write_data
);

// Whole words are written, so every bit of the write mask is held high.
fakeregfile_128x64 u_regfile (
  .rclk(clk),
  .wclk(clk),
  .ren_in(read_enable),
  .raddr_in(read_address),
  .rdata_out(read_data),
  .wen_in(write_enable),
  .waddr_in(write_address),
  .wdata_in(write_data),
  .wmask_in({64{1'b1}})
);

endmodule
