// Analysis filterbank: stream capture, polyphase branches and the forward 16-point transform.
module afb #(
  parameter bit IS_RX = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tvalid,
  input  logic [31:0] tdata,
  input  logic        accept,
  input  logic        grid,
  input  logic [7:0]  fc,
  input  logic        proc_frame,
  input  logic        clr_active,
  input  logic [7:0]  clr_addr,
  input  logic        tap_req,
  input  logic        tap_we,
  input  logic [5:0]  tap_addr,
  input  logic [20:0] tap_wdata,
  output logic        tap_ack,
  output logic [20:0] tap_rdata,
  output logic        beat,
  output logic        sb_valid,
  output logic [3:0]  sb_idx,
  output logic [31:0] sb_data,
  output logic        err_missing,
  output logic        err_extra
);

  // INPUT REGISTERS
  logic [7:0]  fc_d;
  logic        proc_d;
  logic        clr_d;
  logic [7:0]  clr_addr_d;
  logic        tap_req_d;
  logic        tap_we_d;
  logic [5:0]  tap_addr_d;
  logic [20:0] tap_wdata_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      fc_d      <= '0;
      proc_d    <= 1'b0;
      clr_d     <= 1'b0;
      tap_req_d <= 1'b0;
    end else begin
      fc_d      <= fc;
      proc_d    <= proc_frame;
      clr_d     <= clr_active;
      tap_req_d <= tap_req;
    end
  end

  always_ff @(posedge clk) begin
    clr_addr_d  <= clr_addr;
    tap_we_d    <= tap_we;
    tap_addr_d  <= tap_addr;
    tap_wdata_d <= tap_wdata;
  end

  // CAPTURE
  logic        commit_valid;
  logic [31:0] commit_data;

  stream_capture #(.IS_RX(IS_RX)) u_capture (
    .clk          (clk),
    .rst          (rst),
    .tvalid       (tvalid),
    .tdata        (tdata),
    .accept       (accept),
    .grid         (grid),
    .fc           (fc),
    .beat         (beat),
    .commit_valid (commit_valid),
    .commit_data  (commit_data),
    .err_missing  (err_missing),
    .err_extra    (err_extra)
  );

  // SAMPLE WRITE
  logic [7:0]  t;                           // newest sample
  logic        wr_v;
  logic [31:0] wr_d;

  always_ff @(posedge clk) begin
    if (rst || clr_d)
      t <= 8'hff;
    else if (commit_valid)
      t <= t + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      wr_v <= 1'b0;
    else
      wr_v <= commit_valid;
  end

  // I goes to the upper half. The word is zero outside a write, so that the
  // clear sweep can use it.
  always_ff @(posedge clk)
    wr_d <= commit_valid ? {commit_data[15:0], commit_data[31:16]} : '0;

  // BRANCH READS
  logic       rd_v;
  logic [2:0] rk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_v <= 1'b0;
      rk   <= '0;
    end else begin
      if (wr_v)
        rd_v <= 1'b1;
      else if (rk == 3'd7)
        rd_v <= 1'b0;
      rk <= wr_v ? 3'd0 : rk + 3'd1;
    end
  end

  // RING
  logic        ring_ce;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [31:0] ring_rd;

  assign ring_ce   = clr_d | wr_v | rd_v;
  assign ring_we   = clr_d | wr_v;
  assign ring_addr = clr_d ? clr_addr_d : wr_v ? t : {t[7:4] - {1'b0, rk}, t[3:0]};

  sram_sp_256x32 u_ring (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (wr_d),
    .rdata (ring_rd)
  );

  // TAPS
  // Read k of branch j takes h(16k + 15 - j), stored at 127 - n from n = 64 on.
  logic        tap_ce;
  logic [5:0]  tap_a;
  logic [20:0] tap_rd;

  assign tap_ce = tap_req_d | rd_v;
  assign tap_a  = tap_req_d ? tap_addr_d : rk[2] ? {~rk[1:0], t[3:0]} : {rk[1:0], ~t[3:0]};

  sram_sp_64x21 u_taps (
    .clk   (clk),
    .ce    (tap_ce),
    .we    (tap_req_d & tap_we_d),
    .addr  (tap_a),
    .wdata (tap_wdata_d),
    .rdata (tap_rd)
  );

  // TAP PORT ANSWER
  logic [2:0] tap_pend;
  logic [2:0] tap_pend_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_pend    <= '0;
      tap_pend_rd <= '0;
      tap_ack     <= 1'b0;
    end else begin
      tap_pend    <= {tap_pend[1:0], tap_req_d};
      tap_pend_rd <= {tap_pend_rd[1:0], tap_req_d & ~tap_we_d};
      tap_ack     <= tap_pend[2];
    end
  end

  always_ff @(posedge clk)
    tap_rdata <= tap_pend_rd[2] ? tap_rd : '0;

  // BRANCH SUM
  logic [2:0]         mac_first;
  logic [4:0]         mac_last;
  logic signed [17:0] u_i;                  // u_j, held until the next branch
  logic signed [17:0] u_q;
  logic               u_new;
  logic [3:0]         u_j;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_first <= '0;
      mac_last  <= '0;
    end else begin
      mac_first <= {mac_first[1:0], rd_v && rk == 3'd0};
      mac_last  <= {mac_last[3:0], rd_v && rk == 3'd7};
    end
  end

  fb_mac #(.SHIFT(16), .OW(18), .HOLD(1'b1)) u_mac (
    .clk   (clk),
    .rst   (rst),
    .first (mac_first[2]),
    .last  (mac_last[2]),
    .h     (tap_rd),
    .x_i   (ring_rd[31:16]),
    .x_q   (ring_rd[15:0]),
    .valid (u_new),
    .y_i   (u_i),
    .y_q   (u_q)
  );

  always_ff @(posedge clk) begin
    if (rst || clr_d)
      u_j <= 4'hf;
    else if (mac_last[4])
      u_j <= u_j + 4'd1;
  end

  // BRANCH STEP SCHEDULE
  // u_j (j = n1 + 4 n2) arrives every 12 cycles, at phi 0. For n2 = 0 it is
  // kept aside; for n2 = 1 and 2 it is added into row n1 at phi 0 to 3. For
  // n2 = 3 the sums go to the twiddle at phi 1, 5 and 9, and the row takes
  // B[n1][1..3] at phi 9 and at phi 1 and 5 of the next window.
  logic [3:0] phi;
  logic       op_v;
  logic       tw_prev;
  logic [1:0] n1_prev;
  logic [1:0] n1;
  logic [1:0] n2;

  assign n1 = u_j[1:0];
  assign n2 = u_j[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      phi     <= '0;
      op_v    <= 1'b0;
      tw_prev <= 1'b0;
    end else begin
      phi <= u_new ? 4'd1 : phi == 4'd11 ? 4'd0 : phi + 4'd1;
      if (u_new)
        op_v <= 1'b1;
      else if (phi == 4'd11)
        op_v <= 1'b0;
      if (op_v && phi == 4'd11)
        tw_prev <= n2 == 2'd3;
      else if (phi == 4'd5)
        tw_prev <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (op_v && phi == 4'd11)
      n1_prev <= n1;

  logic       at1;
  logic       at5;
  logic       at9;
  logic       acc_step;
  logic       tw_step;
  logic       tw_go;
  logic [1:0] q2;
  logic [1:0] e;

  assign at1      = op_v && phi == 4'd1;
  assign at5      = op_v && phi == 4'd5;
  assign at9      = op_v && phi == 4'd9;
  assign acc_step = (n2 == 2'd1 || n2 == 2'd2) && (u_new || (op_v && phi < 4'd4));
  assign tw_step  = n2 == 2'd3 && (u_new || at1 || at5 || at9);
  assign tw_go    = n2 == 2'd3 && (at1 || at5 || at9);
  assign q2       = u_new ? 2'd0 : n2 == 2'd3 ? phi[3:2] + 2'd1 : phi[1:0];
  assign e        = 2'(n2 * q2);

  // STORAGE
  logic signed [17:0] u0_i [4];
  logic signed [17:0] u0_q [4];
  logic signed [20:0] byp_i;
  logic signed [20:0] byp_q;

  always_ff @(posedge clk)
    if (u_new && n2 == 2'd0) begin
      u0_i[n1] <= u_i;
      u0_q[n1] <= u_q;
    end

  logic [3:0][20:0]   col0_i;               // column 0 of each row
  logic [3:0][20:0]   col0_q;

  // ROW ADDER
  logic signed [20:0] add_a_i;
  logic signed [20:0] add_a_q;
  logic signed [20:0] part_i;
  logic signed [20:0] part_q;
  logic               neg_i;
  logic               neg_q;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  assign add_a_i = n2 == 2'd1 ? 21'(u0_i[n1]) : col0_i[n1];
  assign add_a_q = n2 == 2'd1 ? 21'(u0_q[n1]) : col0_q[n1];
  assign part_i  = 21'(e[0] ? u_q : u_i);
  assign part_q  = 21'(e[0] ? u_i : u_q);
  assign neg_i   = e[1];
  assign neg_q   = e[1] ^ e[0];
  assign sum_i   = add_a_i + (neg_i ? ~part_i : part_i) + 21'(neg_i);
  assign sum_q   = add_a_q + (neg_q ? ~part_q : part_q) + 21'(neg_q);

  always_ff @(posedge clk)
    if (n2 == 2'd3 && u_new) begin
      byp_i <= sum_i;
      byp_q <= sum_q;
    end

  // TRANSFORM
  logic               out_on;
  logic [3:0]         oq;
  logic signed [20:0] tw_i;
  logic signed [20:0] tw_q;
  logic               cb_valid;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;

  fft16 #(.INVERSE(1'b0), .W(21)) u_fft (
    .clk      (clk),
    .rst      (rst),
    .tw_go    (tw_go),
    .tw_a_i   (sum_i),
    .tw_a_q   (sum_q),
    .tw_p     (4'(n1 * q2)),
    .tw_b_i   (tw_i),
    .tw_b_q   (tw_q),
    .cb_go    (out_on),
    .cb_e     (oq[3:2]),
    .cb_x_i   (col0_i),
    .cb_x_q   (col0_q),
    .cb_valid (cb_valid),
    .cb_y_i   (x_i),
    .cb_y_q   (x_q)
  );

  // ROWS
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic signed [20:0] entry_i [4];
    logic signed [20:0] entry_q [4];
    logic               cur;
    logic               prev;
    logic signed [20:0] in_i;
    logic signed [20:0] in_q;

    assign col0_i[r] = entry_i[0];
    assign col0_q[r] = entry_q[0];

    assign cur  = n1 == 2'(r);
    assign prev = tw_prev && n1_prev == 2'(r) && (phi == 4'd1 || phi == 4'd5);

    always_comb begin
      if (prev || (cur && n2 == 2'd3 && at9)) begin
        in_i = tw_i;
        in_q = tw_q;
      end else if (cur && n2 == 2'd3 && at5) begin
        in_i = byp_i;
        in_q = byp_q;
      end else if (cur && acc_step) begin
        in_i = sum_i;
        in_q = sum_q;
      end else begin
        in_i = entry_i[0];
        in_q = entry_q[0];
      end
    end

    always_ff @(posedge clk)
      if (out_on || prev || (cur && (acc_step || tw_step))) begin
        for (int c = 0; c < 3; c++) begin
          entry_i[c] <= entry_i[c+1];
          entry_q[c] <= entry_q[c+1];
        end
        entry_i[3] <= in_i;
        entry_q[3] <= in_q;
      end
  end

  // SUBBAND OUTPUT
  // Column 0 is read at fc 38 + q while every row turns once a cycle, so
  // that X_q is on the bus at fc 40 + q.
  logic       out_f;
  logic [3:0] oq_f;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_on <= 1'b0;
      oq     <= '0;
      out_f  <= 1'b0;
      sb_idx <= '0;
    end else begin
      if (proc_d && fc_d == 8'd36)
        out_on <= 1'b1;
      else if (oq == 4'd15)
        out_on <= 1'b0;
      oq     <= out_on ? oq + 4'd1 : 4'd0;
      out_f  <= out_on;
      sb_idx <= out_f ? oq_f : 4'd0;
    end
  end

  always_ff @(posedge clk)
    oq_f <= oq;

  assign sb_valid = cb_valid;
  assign sb_data  = {x_q, x_i};

endmodule
