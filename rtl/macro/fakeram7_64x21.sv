// Simulation model of the kit's 64x21 single-port memory.
module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] mem [64];

  always_ff @(posedge clk)
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;

  always_ff @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];

endmodule
