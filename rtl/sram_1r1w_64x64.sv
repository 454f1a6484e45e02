// Coefficient bank: the 64x64 register file with registered inputs and read data.
module sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        ren_q;
  logic [5:0]  raddr_q;
  logic        wen_q;
  logic [5:0]  waddr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic [63:0] macro_rdata;

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    ren_q   <= ren;
    raddr_q <= raddr;
    wen_q   <= wen;
    waddr_q <= waddr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_q),
    .wen_in    (wen_q),
    .raddr_in  (raddr_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  (wmask_q),
    .rdata_out (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk)
    rdata <= macro_rdata;

endmodule
