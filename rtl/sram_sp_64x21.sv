// Prototype tap memory: the 64x21 single-port macro with registered inputs and read data.
module sram_sp_64x21 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [20:0] wdata_q;
  logic [20:0] macro_rdata;

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram7_64x21 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk)
    rdata <= macro_rdata;

endmodule
