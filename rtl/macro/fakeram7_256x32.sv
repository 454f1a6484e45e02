// Simulation model of the kit's 256x32 single-port memory.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];

  always_ff @(posedge clk)
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;

  always_ff @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];

endmodule
