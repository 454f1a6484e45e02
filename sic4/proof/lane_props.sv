`ifdef FORMAL
  // A pending coefficient read keeps the address it took with its request.
  logic formal_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      formal_armed <= 1'b1;

  always_comb
    if (formal_armed && coef_pending && !coef_req_q)
      assert (coef_addr_q == coef_pending_addr);

  always_comb
    if (INDEX == 2) begin
      cover (formal_armed && coef_pending && !coef_req_q && !bank_quiet);
      cover (formal_armed && coef_ack);
    end
`endif
