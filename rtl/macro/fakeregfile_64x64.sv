// Simulation model of the kit's 64x64 register file with one read and one write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  always_ff @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // A read that meets a write of its own address returns unknown data.
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= (wen_in && waddr_in == raddr_in) ? 'x : mem[raddr_in];

endmodule
