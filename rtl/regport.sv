// Register port: four-phase handshake in clk_reg and its crossing into clk.
module regport (
  input  logic        clk_reg,
  input  logic        rst_port,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        acc_pending,
  output logic        acc_we,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_synced;
  logic        req_synced;
  logic        ack;
  logic [31:0] hold;

  // PIN REGISTERS (clk_reg)
  always_ff @(posedge clk_reg) begin
    if (rst_port)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  always_ff @(posedge clk_reg) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // ACKNOWLEDGE (clk_reg)
  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .rst (rst_port),
    .d   (ack),
    .q   (ack_synced)
  );

  // The hold register is stable from before ack rises until the next access.
  always_ff @(posedge clk_reg) begin
    if (rst_port) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= ack_synced;
      reg_rdata <= ack_synced ? hold : 32'b0;
    end
  end

  // REQUEST (clk)
  sync_2ff u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_q),
    .q   (req_synced)
  );

  // The host holds we, address and data while reg_req is 1, so they are
  // taken once the synchronized request shows.
  always_ff @(posedge clk) begin
    if (req_synced && !acc_pending && !ack) begin
      acc_we    <= we_q;
      acc_addr  <= addr_q;
      acc_wdata <= wdata_q;
    end
  end

  // HANDSHAKE (clk)
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_pending <= 1'b0;
      ack         <= 1'b0;
      hold        <= '0;
    end else begin
      if (req_synced && !acc_pending && !ack)
        acc_pending <= 1'b1;
      if (acc_pending && acc_done) begin
        acc_pending <= 1'b0;
        ack         <= 1'b1;
        hold        <= acc_rdata;
      end
      if (ack && !req_synced)
        ack <= 1'b0;
    end
  end

endmodule
