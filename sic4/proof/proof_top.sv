module proof_top (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        txref_tvalid,
  input  logic [31:0] txref_tdata,
  input  logic        rxin_tvalid,
  input  logic [31:0] rxin_tdata,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [7:0]  scan_in
);

  // Both resets at power-on, until the first clk edge
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n && !rst_reg_n);

  driftwood_sic dut (
    .clk, .clk_reg, .rst_n, .rst_reg_n,
    .txref_tvalid, .txref_tdata, .rxin_tvalid, .rxin_tdata,
    .rxout_tvalid (), .rxout_tdata (),
    .reg_req, .reg_we, .reg_addr, .reg_wdata,
    .reg_ack (), .reg_rdata (),
    .scan_en (1'b0), .scan_in, .scan_out ()
  );

endmodule
