`ifdef FORMAL
  // A new access waits behind a lane 2 read that a register-port reset dropped.
  always_comb begin
    cover (acc_state == ACC_WAIT && coef_open[2] && aborted && acc_pending && acc_addr[5:0] != mem_addr);
    cover (acc_state == ACC_OPEN && coef_open[2] && acc_addr[8:6] != 3'd2);
  end
`endif
