// Behavioural model of the 128 x 64 two-port register file macro.
module fakeregfile_128x64 (
  input rclk,
  input wclk,
  input ren_in,
  input [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

reg [63:0] memory [0:127];

// READ
// A read on the edge of a write to the same word returns the old word.
always @(posedge rclk) begin
  if (ren_in)
    rdata_out <= memory[raddr_in];
end

// WRITE
always @(posedge wclk) begin
  if (wen_in)
    memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
end

endmodule
