// Synthesis filterbank: subband selection, inverse 16-point transform and polyphase synthesis.
module sfb (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  fc,
  input  logic        proc_frame,
  input  logic        clr_active,
  input  logic [7:0]  clr_addr,
  input  logic        sb_valid,
  input  logic [3:0]  sb_idx,
  input  logic [31:0] sb_data,
  input  logic        clean_valid,
  input  logic [3:0]  clean_idx,
  input  logic [31:0] clean_data,
  input  logic        tap_req,
  input  logic        tap_we,
  input  logic [5:0]  tap_addr,
  input  logic [20:0] tap_wdata,
  output logic        tap_ack,
  output logic [20:0] tap_rdata,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // INPUT REGISTERS
  logic [7:0]  fc_d;
  logic        proc_d;
  logic        clr_d;
  logic [7:0]  clr_addr_d;
  logic        sb_valid_d;
  logic [3:0]  sb_idx_d;
  logic [31:0] sb_data_d;
  logic        clean_valid_d;
  logic [3:0]  clean_idx_d;
  logic [31:0] clean_data_d;
  logic        tap_req_d;
  logic        tap_we_d;
  logic [5:0]  tap_addr_d;
  logic [20:0] tap_wdata_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      fc_d          <= '0;
      proc_d        <= 1'b0;
      clr_d         <= 1'b0;
      sb_valid_d    <= 1'b0;
      clean_valid_d <= 1'b0;
      tap_req_d     <= 1'b0;
    end else begin
      fc_d          <= fc;
      proc_d        <= proc_frame;
      clr_d         <= clr_active;
      sb_valid_d    <= sb_valid;
      clean_valid_d <= clean_valid;
      tap_req_d     <= tap_req;
    end
  end

  always_ff @(posedge clk) begin
    clr_addr_d   <= clr_addr;
    sb_idx_d     <= sb_idx;
    sb_data_d    <= sb_data;
    clean_idx_d  <= clean_idx;
    clean_data_d <= clean_data;
    tap_we_d     <= tap_we;
    tap_addr_d   <= tap_addr;
    tap_wdata_d  <= tap_wdata;
  end

  // SUBBAND BUFFER
  // The RX subband is written first and clears its taken bit; the first lane
  // output with that index then replaces it.
  logic signed [15:0] y_i [16];
  logic signed [15:0] y_q [16];
  logic [15:0]        taken;
  logic               y_we;
  logic [3:0]         y_idx;
  logic [31:0]        y_data;

  assign y_we   = sb_valid_d | (clean_valid_d & ~taken[clean_idx_d]);
  assign y_idx  = sb_valid_d ? sb_idx_d : clean_idx_d;
  assign y_data = sb_valid_d ? sb_data_d : clean_data_d;

  always_ff @(posedge clk)
    if (y_we) begin
      y_i[y_idx] <= y_data[15:0];
      y_q[y_idx] <= y_data[31:16];
    end

  always_ff @(posedge clk) begin
    if (sb_valid_d)
      taken[sb_idx_d] <= 1'b0;
    else if (clean_valid_d)
      taken[clean_idx_d] <= 1'b1;
  end

  // TRANSFORM SCHEDULE
  // Column q2 of the transform is worked in slot q2 (12 cycles) and written
  // in slot q2 + 1. Its first read of the subband buffer is at fc 170, and
  // V is written at ph 7 to 10, where the output sums leave the ring free.
  logic       run;
  logic [2:0] slot;
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      run   <= 1'b0;
      slot  <= '0;
      phase <= '0;
    end else if (proc_d && fc_d == 8'd167) begin
      run   <= 1'b1;
      slot  <= 3'd0;
      phase <= 4'd4;
    end else if (run) begin
      if (slot == 3'd4 && phase == 4'd11)
        run <= 1'b0;
      phase <= phase == 4'd11 ? 4'd0 : phase + 4'd1;
      if (phase == 4'd11)
        slot <= slot + 3'd1;
    end
  end

  // FIRST PASS
  logic       p1_v;
  logic [1:0] p1_n1;
  logic [1:0] p1_q2;
  logic       p1_tw;
  logic       p1_next;
  logic [1:0] p1_n1_next;

  always_comb begin
    p1_next    = 1'b0;
    p1_n1_next = 2'd0;
    if (run && slot == 3'd0 && phase >= 4'd4 && phase <= 4'd7) begin
      p1_next    = 1'b1;
      p1_n1_next = phase[1:0];
    end else if (run && slot >= 3'd1 && slot <= 3'd3) begin
      case (phase)
        4'd1:  begin p1_next = 1'b1; p1_n1_next = 2'd1; end
        4'd5:  begin p1_next = 1'b1; p1_n1_next = 2'd2; end
        4'd9:  begin p1_next = 1'b1; p1_n1_next = 2'd3; end
        4'd10: begin p1_next = 1'b1; p1_n1_next = 2'd0; end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      p1_v <= 1'b0;
    else
      p1_v <= p1_next;
  end

  always_ff @(posedge clk) begin
    p1_n1 <= p1_n1_next;
    p1_q2 <= slot[1:0];
    p1_tw <= slot != 3'd0 && p1_n1_next != 2'd0;
  end

  // A'[n1][q2] = sum over n2 of Y[n1 + 4 n2] j^(n2 q2), exact in 18 bits
  logic signed [17:0] first_i;
  logic signed [17:0] first_q;

  always_comb begin
    logic [1:0]          r;
    logic signed [17:0]  part_i;
    logic signed [17:0]  part_q;
    logic                neg_i;
    logic                neg_q;
    first_i = '0;
    first_q = '0;
    for (int n2 = 0; n2 < 4; n2++) begin
      r      = 2'(n2 * p1_q2);
      part_i = 18'(r[0] ? y_q[{2'(n2), p1_n1}] : y_i[{2'(n2), p1_n1}]);
      part_q = 18'(r[0] ? y_i[{2'(n2), p1_n1}] : y_q[{2'(n2), p1_n1}]);
      neg_i  = r[1] ^ r[0];
      neg_q  = r[1];
      first_i = first_i + (neg_i ? ~part_i : part_i) + 18'(neg_i);
      first_q = first_q + (neg_q ? ~part_q : part_q) + 18'(neg_q);
    end
  end

  logic signed [17:0] a_i;
  logic signed [17:0] a_q;
  logic               a_v;
  logic [1:0]         a_n1;
  logic               a_tw;
  logic [3:0]         a_p;

  always_ff @(posedge clk) begin
    a_i  <= first_i;
    a_q  <= first_q;
    a_n1 <= p1_n1;
    a_tw <= p1_tw;
    a_p  <= 4'(p1_n1 * p1_q2);
  end

  always_ff @(posedge clk) begin
    if (rst)
      a_v <= 1'b0;
    else
      a_v <= p1_v;
  end

  // COLUMN BUFFER
  // The twiddles of n1 = 1, 2, 3 start at phases 3, 7 and 11 and are taken
  // 8 cycles later.
  logic signed [17:0] tw_i;
  logic signed [17:0] tw_q;
  logic [3:0][17:0]   col_i;
  logic [3:0][17:0]   col_q;
  logic               tw_to_1;
  logic               tw_to_2;
  logic               tw_to_3;

  assign tw_to_1 = run && slot >= 3'd1 && slot <= 3'd3 && phase == 4'd11;
  assign tw_to_2 = run && slot >= 3'd2 && phase == 4'd3;
  assign tw_to_3 = run && slot >= 3'd2 && phase == 4'd7;

  always_ff @(posedge clk) begin
    if (a_v && !a_tw) begin
      col_i[a_n1] <= a_i;
      col_q[a_n1] <= a_q;
    end
    if (tw_to_1) begin
      col_i[1] <= tw_i;
      col_q[1] <= tw_q;
    end
    if (tw_to_2) begin
      col_i[2] <= tw_i;
      col_q[2] <= tw_q;
    end
    if (tw_to_3) begin
      col_i[3] <= tw_i;
      col_q[3] <= tw_q;
    end
  end

  // LAST PASS
  logic               cb_go;
  logic [1:0]         cb_e;
  logic               v_valid;
  logic signed [15:0] v_i;
  logic signed [15:0] v_q;
  logic [3:0]         v_idx_f;
  logic [3:0]         v_idx;

  assign cb_go = run && slot >= 3'd1 && phase >= 4'd8;
  assign cb_e  = phase[1:0];

  fft16 #(.INVERSE(1'b1), .W(18)) u_fft (
    .clk      (clk),
    .rst      (rst),
    .tw_go    (a_v && a_tw),
    .tw_a_i   (a_i),
    .tw_a_q   (a_q),
    .tw_p     (a_p),
    .tw_b_i   (tw_i),
    .tw_b_q   (tw_q),
    .cb_go    (cb_go),
    .cb_e     (cb_e),
    .cb_x_i   (col_i),
    .cb_x_q   (col_q),
    .cb_valid (v_valid),
    .cb_y_i   (v_i),
    .cb_y_q   (v_q)
  );

  always_ff @(posedge clk) begin
    v_idx_f <= {cb_e, 2'(slot - 3'd1)};
    v_idx   <= v_idx_f;
  end

  // OUTPUT GROUP SCHEDULE
  // Group m starts after V_15(m) is written at fc 34. Beat i reads V_i(m - k)
  // and h(16k + i) at ph 11 to 6 and leaves 13 cycles after its first read.
  logic       v_last;
  logic [3:0] vm;
  logic [3:0] gm;
  logic       g_on;
  logic [3:0] g_beat;
  logic [3:0] g_phase;
  logic       g_rd;

  assign v_last = v_valid && v_idx == 4'd15;

  always_ff @(posedge clk) begin
    if (rst || clr_d)
      vm <= '0;
    else if (v_last)
      vm <= vm + 4'd1;
  end

  always_ff @(posedge clk)
    if (v_last)
      gm <= vm;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_on    <= 1'b0;
      g_beat  <= '0;
      g_phase <= '0;
    end else if (v_last) begin
      g_on    <= 1'b1;
      g_beat  <= '0;
      g_phase <= '0;
    end else if (g_on) begin
      g_phase <= g_phase == 4'd11 ? 4'd0 : g_phase + 4'd1;
      if (g_phase == 4'd11) begin
        g_beat <= g_beat + 4'd1;
        if (g_beat == 4'd15)
          g_on <= 1'b0;
      end
    end
  end

  assign g_rd = g_on && g_phase < 4'd8;

  // RING
  logic        ring_ce;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [31:0] ring_rd;

  assign ring_ce   = clr_d | v_valid | g_rd;
  assign ring_we   = clr_d | v_valid;
  assign ring_addr = clr_d ? clr_addr_d : v_valid ? {vm, v_idx} : {gm - g_phase, g_beat};

  // V is zero outside its writes, which the clear sweep also uses.
  sram_sp_256x32 u_ring (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata ({v_i, v_q}),
    .rdata (ring_rd)
  );

  // TAPS
  logic        tap_ce;
  logic [5:0]  tap_a;
  logic [20:0] tap_rd;

  assign tap_ce = tap_req_d | g_rd;
  assign tap_a  = tap_req_d ? tap_addr_d
                : g_phase[2] ? {~g_phase[1:0], ~g_beat} : {g_phase[1:0], g_beat};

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

  // OUTPUT SUM
  // The sum's own register drives the pins, zero between beats.
  logic [2:0] mac_first;
  logic [2:0] mac_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_first <= '0;
      mac_last  <= '0;
    end else begin
      mac_first <= {mac_first[1:0], g_rd && g_phase == 4'd0};
      mac_last  <= {mac_last[1:0], g_rd && g_phase == 4'd7};
    end
  end

  fb_mac #(.SHIFT(12), .OW(16), .HOLD(1'b0)) u_mac (
    .clk   (clk),
    .rst   (rst),
    .first (mac_first[2]),
    .last  (mac_last[2]),
    .h     (tap_rd),
    .x_i   (ring_rd[31:16]),
    .x_q   (ring_rd[15:0]),
    .valid (out_valid),
    .y_i   (out_data[15:0]),
    .y_q   (out_data[31:16])
  );

endmodule
