// Subband lane: filter pass, error, decorrelation and coefficient update.
module lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  fc,
  input  logic        proc_frame,
  input  logic        sh_adapt,
  input  logic        clr_active,
  input  logic [7:0]  clr_addr,
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_k,
  input  logic        sb_tx_valid,
  input  logic [3:0]  sb_tx_idx,
  input  logic [31:0] sb_tx_data,
  input  logic        sb_rx_valid,
  input  logic [3:0]  sb_rx_idx,
  input  logic [31:0] sb_rx_data,
  input  logic        prod_valid,
  input  logic [2:0]  prod_lane,
  input  logic [1:0]  prod_term,
  input  logic [27:0] prod_data,
  input  logic        rsp_valid,
  input  logic        rsp_kind,
  input  logic [2:0]  rsp_lane,
  input  logic [17:0] rsp_mant,
  input  logic [5:0]  rsp_exp,
  input  logic        coef_req,
  input  logic [5:0]  coef_addr,
  output logic        req_valid,
  output logic        req_kind,
  output logic [2:0]  req_lane,
  output logic [32:0] req_value,
  output logic        clean_valid,
  output logic [3:0]  clean_idx,
  output logic [31:0] clean_data,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,
  output logic        step_valid,
  output logic [7:0]  step_cycles
);

  // STEP SCHEDULE
  // Cycles count from the step start L. A memory read issued in cycle c has
  // its data in c + 3, and the multiplier takes three more cycles to a product.
  // The last tap of F comes two slots before its end, so y and p are complete
  // in F_DONE, the cycle before the E request.
  localparam int STEP_FC  = 72 + 8 * INDEX;
  localparam int TAPS     = 24;
  localparam int A_LAST   = 5;
  localparam int F_READ   = 7;
  localparam int F_SLOTS  = 36;
  localparam int F_DATA   = F_READ + 3;
  localparam int F_DONE   = F_DATA + F_SLOTS + 1;
  localparam int LAG_DONE = F_DATA + F_SLOTS + 3;
  localparam int E_LOAD   = F_DONE + 1;
  localparam int A_PASS   = LAG_DONE;
  localparam int A_SUM    = A_PASS + 3;
  localparam int A_DONE   = A_SUM + 4;
  localparam int A_LOAD   = A_DONE + 1;
  localparam int E_REQ    = 48;
  localparam int CLEAN    = 52;
  localparam int Z_READ   = A_LOAD - 3;
  localparam int Z_DATA   = Z_READ + 3;
  localparam int Z_SUM    = Z_DATA + 3;
  localparam int Z_WRITE  = Z_SUM + 2;
  localparam int Z_SQUARE = Z_WRITE + 1;
  localparam int Q_SUM    = Z_SQUARE + 2;
  localparam int R_REQ    = 92;
  localparam int R_WAIT   = R_REQ + 22;
  localparam int G_PASS   = R_WAIT + 1;
  localparam int G_SUM    = G_PASS + 3;
  localparam int G_DONE   = G_SUM + 2;
  localparam int G_LOAD   = G_DONE + 1;
  localparam int U_READ   = G_SUM;
  localparam int U_DATA   = U_READ + 3;
  localparam int U_SUM    = U_DATA + 3;
  localparam int U_WRITE  = U_SUM + 1;
  localparam int U_LAST   = U_WRITE + TAPS - 1;
  localparam int ADAPT_AT = 8;

  // Sign patterns of the complex multiplier, negating ac, bd, ad and bc.
  localparam logic [3:0] SIGNS_PLAIN     = 4'b0100;
  localparam logic [3:0] SIGNS_NEGATED   = 4'b1011;
  localparam logic [3:0] SIGNS_CONJUGATE = 4'b0010;
  localparam logic [3:0] SIGNS_CONJ_NEG  = 4'b1101;

  typedef struct packed {
    logic        over;
    logic        sign;
    logic        up;
    logic [17:0] part;
  } narrowed_t;

  function automatic logic in_span(input logic [7:0] cycle, input int low, input int high);
    return int'(cycle) >= low && int'(cycle) <= high;
  endfunction

  function automatic logic [13:0] term_round(input logic [15:0] value);
    logic [13:0] floor_part;
    logic        up;
    floor_part = value[15:2];
    up = value[1] & (value[0] | value[2]);
    return (floor_part == 14'h1FFF) ? floor_part : floor_part + 14'(up);
  endfunction

  function automatic logic signed [32:0] joined(input logic signed [22:0] high, input logic signed [22:0] low,
                                                input logic negate);
    logic signed [32:0] value;
    value = (33'(high) <<< 9) + 33'(low);
    return negate ? -value : value;
  endfunction

  // Upper digit of c = digit * 2^18 + c[17:0], with c[17:0] taken as signed.
  function automatic logic signed [17:0] upper_digit(input logic [15:0] value);
    return 18'($signed(value[15:1])) + 18'(value[0]);
  endfunction

  // Shift right with the round and sticky bits, and flag values that will not fit.
  function automatic narrowed_t narrow_shift(input logic signed [50:0] value, input logic [5:0] shift,
                                             input logic [5:0] fit);
    logic [18:0]        moved;
    logic [50:0]        below;
    logic [50:0]        spread;
    narrowed_t          result;
    moved = 19'($signed({value, 1'b0}) >>> shift);
    below = ~({51{1'b1}} << shift) >> 1;
    spread = value ^ {51{value[50]}};
    result.over = |(spread & ({51{1'b1}} << fit));
    result.sign = value[50];
    result.up = moved[0] & (moved[1] | (|(value & below)));
    result.part = moved[18:1];
    return result;
  endfunction

  function automatic logic signed [17:0] narrow_finish(input narrowed_t value, input logic [17:0] top,
                                                       input logic signed [17:0] base);
    logic               high;
    logic               low;
    logic signed [17:0] delta;
    logic signed [18:0] total;
    high = value.over ? !value.sign : value.up && value.part == top;
    low = value.over && value.sign;
    delta = high ? top : low ? ~top : value.part + 18'(value.up);
    total = 19'(base) + 19'(delta);
    if (total > 19'sd131071)
      return 18'sd131071;
    if (total < -19'sd131072)
      return -18'sd131072;
    return total[17:0];
  endfunction

  // INPUT REGISTERS
  logic [7:0]  fc_q;
  logic        proc_frame_q;
  logic        sh_adapt_q;
  logic        clr_active_q;
  logic [7:0]  clr_addr_q;
  logic        cfg_enable_q;
  logic [3:0]  cfg_k_q;
  logic        tx_valid_q;
  logic [3:0]  tx_idx_q;
  logic [31:0] tx_data_q;
  logic        rx_valid_q;
  logic [3:0]  rx_idx_q;
  logic [31:0] rx_data_q;
  logic        prod_valid_q;
  logic [2:0]  prod_lane_q;
  logic [1:0]  prod_term_q;
  logic [27:0] prod_data_q;
  logic        rsp_valid_q;
  logic        rsp_kind_q;
  logic [2:0]  rsp_lane_q;
  logic [17:0] rsp_mant_q;
  logic [5:0]  rsp_exp_q;
  logic        coef_req_q;
  logic [5:0]  coef_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      proc_frame_q <= 1'b0;
      clr_active_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      tx_valid_q <= 1'b0;
      rx_valid_q <= 1'b0;
      prod_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      coef_req_q <= 1'b0;
    end else begin
      proc_frame_q <= proc_frame;
      clr_active_q <= clr_active;
      cfg_enable_q <= cfg_enable;
      tx_valid_q <= sb_tx_valid;
      rx_valid_q <= sb_rx_valid;
      prod_valid_q <= prod_valid;
      rsp_valid_q <= rsp_valid;
      coef_req_q <= coef_req;
    end
    fc_q <= fc;
    sh_adapt_q <= sh_adapt;
    clr_addr_q <= clr_addr;
    cfg_k_q <= cfg_k;
    tx_idx_q <= sb_tx_idx;
    tx_data_q <= sb_tx_data;
    rx_idx_q <= sb_rx_idx;
    rx_data_q <= sb_rx_data;
    prod_lane_q <= prod_lane;
    prod_term_q <= prod_term;
    prod_data_q <= prod_data;
    rsp_kind_q <= rsp_kind;
    rsp_lane_q <= rsp_lane;
    rsp_mant_q <= rsp_mant;
    rsp_exp_q <= rsp_exp;
    coef_addr_q <= coef_addr;
  end

  // TERM CAPTURE
  // Terms hold I [27:14] and Q [13:0], and subband words carry I [15:0] and Q [31:16].
  logic [3:0]  k_below;
  logic [3:0]  k_above;
  logic [27:0] term_own;
  logic [27:0] term_below;
  logic [27:0] term_above;
  logic [27:0] term_product [3];
  logic [31:0] receive;          // d, I [15:0], Q [31:16]

  assign k_below = cfg_k_q - 4'd1;
  assign k_above = cfg_k_q + 4'd1;

  always_ff @(posedge clk) begin
    if (tx_valid_q && tx_idx_q == cfg_k_q)
      term_own <= {term_round(tx_data_q[15:0]), term_round(tx_data_q[31:16])};
    if (tx_valid_q && tx_idx_q == k_below)
      term_below <= {term_round(tx_data_q[15:0]), term_round(tx_data_q[31:16])};
    if (tx_valid_q && tx_idx_q == k_above)
      term_above <= {term_round(tx_data_q[15:0]), term_round(tx_data_q[31:16])};
    if (prod_valid_q && prod_lane_q == 3'(INDEX) && prod_term_q != 2'd3)
      term_product[prod_term_q] <= prod_data_q;
    if (rx_valid_q && rx_idx_q == cfg_k_q)
      receive <= rx_data_q;
  end

  // RECIPROCAL ANSWERS
  logic        answer_e;
  logic        answer_r;
  logic [17:0] kept_mant;        // r_E of the previous step
  logic [5:0]  kept_exp;
  logic [17:0] step_mant;        // s of this step
  logic [5:0]  update_shift;

  assign answer_e = rsp_valid_q && rsp_lane_q == 3'(INDEX) && !rsp_kind_q;
  assign answer_r = rsp_valid_q && rsp_lane_q == 3'(INDEX) && rsp_kind_q;

  always_ff @(posedge clk) begin
    if (answer_e) begin
      kept_mant <= rsp_mant_q;
      kept_exp <= rsp_exp_q;
    end
    if (answer_r) begin
      step_mant <= rsp_mant_q;
      update_shift <= (rsp_exp_q > 6'd9) ? rsp_exp_q - 6'd9 : 6'd0;
    end
  end

  // STEP SEQUENCE
  // The counter is loaded one cycle ahead, and fc_q lags the bus by one, so
  // the start is taken at fc_q = L - 2 for cycle 0 to fall on L.
  logic       step_active;
  logic [7:0] step_cycle;
  logic       step_start;
  logic       step_go;
  logic [7:0] step_next;
  logic       step_ready;
  logic       step_adapt;
  logic       first_step;
  logic [2:0] frame;
  logic [4:0] read_index;
  logic [4:0] data_index;
  logic [4:0] write_index;
  logic [2:0] read_slot;
  logic [2:0] read_term;
  logic [2:0] data_slot;
  logic [2:0] data_term;

  assign step_start = cfg_enable_q && proc_frame_q && !clr_active_q && fc_q == 8'(STEP_FC - 2);

  always_comb begin
    step_go = step_active;
    step_next = step_cycle;
    if (step_start) begin
      step_go = 1'b1;
      step_next = 8'd0;
    end else if (step_active) begin
      if (step_cycle == 8'(U_LAST))
        step_go = 1'b0;
      if (step_cycle != 8'(R_WAIT) || step_ready || answer_r)
        step_next = step_cycle + 8'd1;
    end
    if (clr_active_q)
      step_go = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active <= 1'b0;
      step_cycle <= 8'd0;
      step_ready <= 1'b0;
      step_adapt <= 1'b0;
    end else begin
      step_active <= step_go;
      step_cycle <= step_next;
      if (step_start)
        step_ready <= 1'b0;
      else if (step_active && answer_r)
        step_ready <= 1'b1;
      if (step_active && step_cycle == 8'(ADAPT_AT))
        step_adapt <= sh_adapt_q;
    end
  end

  // PHASE FLAGS
  // Each flag is registered from the next cycle count, so it is high exactly
  // in the cycles of its phase and drives the datapath from a flop.
  logic a_write;
  logic f_read;
  logic z_read;
  logic u_read;
  logic f_data;
  logic z_data;
  logic u_data;
  logic a_pass;
  logic a_pass_high;
  logic g_pass;
  logic digit_high;
  logic horner_sum;
  logic horner_first;
  logic z_sum;
  logic square_z;
  logic q_sum;
  logic q_sum_first;
  logic e_load;
  logic a_load;
  logic g_load;
  logic z_write;
  logic u_write;
  logic narrow_product;
  logic final_add;
  logic final_w16;
  logic final_w18;
  logic [5:0] narrow_amount;
  logic [5:0] narrow_fit;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_write <= 1'b0;
      f_read <= 1'b0;
      z_read <= 1'b0;
      u_read <= 1'b0;
      f_data <= 1'b0;
      z_data <= 1'b0;
      u_data <= 1'b0;
      a_pass <= 1'b0;
      a_pass_high <= 1'b0;
      g_pass <= 1'b0;
      digit_high <= 1'b0;
      horner_sum <= 1'b0;
      horner_first <= 1'b0;
      z_sum <= 1'b0;
      square_z <= 1'b0;
      q_sum <= 1'b0;
      q_sum_first <= 1'b0;
      e_load <= 1'b0;
      a_load <= 1'b0;
      g_load <= 1'b0;
      z_write <= 1'b0;
      u_write <= 1'b0;
      narrow_product <= 1'b0;
      final_add <= 1'b0;
      final_w16 <= 1'b0;
      final_w18 <= 1'b0;
    end else begin
      a_write <= step_go && in_span(step_next, 0, A_LAST);
      f_read <= step_go && in_span(step_next, F_READ, F_READ + F_SLOTS - 1);
      z_read <= step_go && in_span(step_next, Z_READ, Z_READ + TAPS - 1);
      u_read <= step_go && in_span(step_next, U_READ, U_READ + TAPS - 1);
      f_data <= step_go && in_span(step_next, F_DATA, F_DATA + F_SLOTS - 1);
      z_data <= step_go && in_span(step_next, Z_DATA, Z_DATA + TAPS - 1);
      u_data <= step_go && in_span(step_next, U_DATA, U_DATA + TAPS - 1);
      a_pass <= step_go && in_span(step_next, A_PASS, A_PASS + 3);
      a_pass_high <= step_go && in_span(step_next, A_PASS, A_PASS + 1);
      g_pass <= step_go && in_span(step_next, G_PASS, G_PASS + 1);
      digit_high <= step_go && (step_next == 8'(A_PASS) || step_next == 8'(A_PASS + 2) || step_next == 8'(G_PASS));
      horner_sum <= step_go && (in_span(step_next, A_SUM, A_SUM + 3) || in_span(step_next, G_SUM, G_SUM + 1));
      horner_first <= step_go && (step_next == 8'(A_SUM) || step_next == 8'(G_SUM));
      z_sum <= step_go && in_span(step_next, Z_SUM, Z_SUM + TAPS - 1);
      square_z <= step_go && in_span(step_next, Z_SQUARE, Z_SQUARE + TAPS - 1);
      q_sum <= step_go && in_span(step_next, Q_SUM, Q_SUM + TAPS - 1);
      q_sum_first <= step_go && step_next == 8'(Q_SUM);
      e_load <= step_go && step_next == 8'(E_LOAD);
      a_load <= step_go && step_next == 8'(A_LOAD);
      g_load <= step_go && step_next == 8'(G_LOAD);
      z_write <= step_go && in_span(step_next, Z_WRITE, Z_WRITE + TAPS - 1);
      u_write <= step_go && in_span(step_next, U_WRITE, U_LAST);
      narrow_product <= step_go && in_span(step_next, U_SUM, U_SUM + TAPS - 1);
      final_add <= step_go && in_span(step_next, U_WRITE, U_LAST);
      final_w16 <= step_go && step_next == 8'(E_LOAD);
      final_w18 <= !(step_go && (step_next == 8'(E_LOAD) || in_span(step_next, Z_WRITE, Z_WRITE + TAPS - 1)));
    end
  end

  // Shift and fit position of the narrowing, ahead of the value they apply to.
  always_ff @(posedge clk) begin
    if (step_next == 8'(F_DONE)) begin
      narrow_amount <= 6'd10;
      narrow_fit <= 6'd25;
    end else if (step_next == 8'(A_DONE)) begin
      narrow_amount <= kept_exp + 6'd2;
      narrow_fit <= kept_exp + 6'd19;
    end else if (in_span(step_next, Z_SUM + 1, Z_SUM + TAPS)) begin
      narrow_amount <= 6'd16;
      narrow_fit <= 6'd29;
    end else if (step_next == 8'(G_DONE)) begin
      narrow_amount <= 6'd16;
      narrow_fit <= 6'd33;
    end else begin
      narrow_amount <= update_shift;
      narrow_fit <= update_shift + 6'd17;
    end
  end

  // STEP STATE
  always_ff @(posedge clk) begin
    if (rst || clr_active_q) begin
      frame <= 3'd0;
      first_step <= 1'b1;
    end else begin
      if (z_read && read_index == 5'(TAPS - 1))
        frame <= frame + 3'd1;
      if (a_load)
        first_step <= 1'b0;
    end
  end

  // MEMORY INDICES
  // Each term takes six F slots: y for taps 1, 2, 3 and 0, then the lag
  // product of x(n-4) and x(n-5), subtracted, and that of x(n) and x(n-1),
  // added. Slots 0 to 4 read the history for n-1 to n-5 and slots 0 to 3 the
  // bank for w. Z and U read 24 words in order.
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      read_index <= 5'd0;
      data_index <= 5'd0;
      write_index <= 5'd0;
      read_slot <= 3'd0;
      read_term <= 3'd0;
      data_slot <= 3'd0;
      data_term <= 3'd0;
    end else begin
      if (z_read || u_read)
        read_index <= (read_index == 5'(TAPS - 1)) ? 5'd0 : read_index + 5'd1;
      if (z_data)
        data_index <= (data_index == 5'(TAPS - 1)) ? 5'd0 : data_index + 5'd1;
      if (f_read) begin
        read_slot <= (read_slot == 3'd5) ? 3'd0 : read_slot + 3'd1;
        read_term <= (read_slot == 3'd5) ? read_term + 3'd1 : read_term;
      end
      if (f_data) begin
        data_slot <= (data_slot == 3'd5) ? 3'd0 : data_slot + 3'd1;
        data_term <= (data_slot == 3'd5) ? data_term + 3'd1 : data_term;
      end
      if (z_write || u_write)
        write_index <= (write_index == 5'(TAPS - 1)) ? 5'd0 : write_index + 5'd1;
    end
  end

  // TERM SELECTION
  logic [2:0]  term_select;
  logic [27:0] term_pick;

  assign term_select = a_write ? step_cycle[2:0] : f_data ? data_term : data_index[4:2];

  always_comb begin
    case (term_select)
      3'd0: term_pick = term_own;
      3'd1: term_pick = term_below;
      3'd2: term_pick = term_above;
      3'd3: term_pick = term_product[0];
      3'd4: term_pick = term_product[1];
      default: term_pick = term_product[2];
    endcase
  end

  // HISTORY
  logic        clear_word;
  logic        hist_ce;
  logic        hist_we;
  logic [5:0]  hist_addr;
  logic [27:0] hist_wdata;
  logic [27:0] hist_rdata;
  logic [27:0] hist_last;
  logic [27:0] lag_hold;         // x(n-1) for the last slot of a term
  logic [27:0] x_now;            // x_i(n) in Z
  logic        f_tap;
  logic        f_old;
  logic        f_new;

  assign clear_word = clr_active_q && clr_addr_q[7:6] == 2'd0;
  assign hist_ce = clear_word || a_write || (f_read && read_slot != 3'd5) || z_read;
  assign hist_we = clear_word || a_write;
  assign hist_wdata = clear_word ? 28'd0 : term_pick;

  always_comb begin
    if (clear_word)
      hist_addr = clr_addr_q[5:0];
    else if (a_write)
      hist_addr = {step_cycle[2:0], frame};
    else if (f_read)
      hist_addr = {read_term, frame - 3'd1 - read_slot};
    else
      hist_addr = {read_index[4:2], frame - 3'd1 - 3'(read_index[1:0])};
  end

  sram_sp_64x28 u_history (
    .clk   (clk),
    .ce    (hist_ce),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata),
    .rdata (hist_rdata)
  );

  always_ff @(posedge clk) begin
    hist_last <= hist_rdata;
    if (f_data && data_slot == 3'd0)
      lag_hold <= hist_rdata;
  end

  assign x_now = (data_index[1:0] == 2'd0) ? term_pick : hist_last;
  assign f_tap = f_data && data_slot < 3'd4;
  assign f_old = f_data && data_slot == 3'd4;
  assign f_new = f_data && data_slot == 3'd5;

  // COEFFICIENT BANK
  // Word i holds w_i I [63:46], w_i Q [45:28], z_i I [27:14], z_i Q [13:0].
  logic               coef_issue;
  logic [4:0]         coef_word;
  logic [1:0]         f_tap_index;
  logic               bank_ren;
  logic               bank_wen;
  logic [5:0]         bank_raddr;
  logic [5:0]         bank_waddr;
  logic [63:0]        bank_wdata;
  logic [63:0]        bank_wmask;
  logic [63:0]        bank_rdata;
  logic signed [17:0] final_re;
  logic signed [17:0] final_im;

  assign f_tap_index = (read_slot == 3'd3) ? 2'd0 : 2'(read_slot) + 2'd1;
  assign bank_ren = (f_read && read_slot < 3'd4) || u_read || coef_issue;

  always_comb begin
    if (coef_issue)
      bank_raddr = {1'b0, coef_word};
    else if (f_read)
      bank_raddr = {1'b0, read_term, f_tap_index};
    else
      bank_raddr = {1'b0, read_index};
  end
  assign bank_wen = clear_word || z_write || (u_write && step_adapt);
  assign bank_waddr = clear_word ? clr_addr_q[5:0] : {1'b0, write_index};
  assign bank_wmask = clear_word ? {64{1'b1}} : z_write ? {36'd0, {28{1'b1}}} : {{36{1'b1}}, 28'd0};
  assign bank_wdata = clear_word ? 64'd0 : {final_re, final_im, final_re[13:0], final_im[13:0]};

  sram_1r1w_64x64 u_bank (
    .clk   (clk),
    .ren   (bank_ren),
    .raddr (bank_raddr),
    .wen   (bank_wen),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank_rdata)
  );

  // FILTER MAC, STAGE 1
  // The coefficient register holds w or a lag operand in F, the chunks of
  // c * r_prev, alpha through Z, e for g = e * s, and g through U.
  logic signed [17:0] fmac_s1_w_re;
  logic signed [17:0] fmac_s1_w_im;
  logic signed [13:0] fmac_s1_x_re;
  logic signed [13:0] fmac_s1_x_im;
  logic [3:0]         fmac_s1_neg;
  logic               fmac_s1_tap;
  logic               fmac_s1_lag;
  logic               fmac_s1_first;
  logic signed [32:0] fmac_s4_lag_re;
  logic signed [32:0] fmac_s4_lag_im;
  logic signed [15:0] e_re;
  logic signed [15:0] e_im;
  logic [8:0]         digit;
  logic [27:0]        tap_x;

  assign tap_x = (data_slot == 3'd3) ? term_pick : hist_rdata;

  always_comb begin
    if (a_pass)
      digit = digit_high ? kept_mant[17:9] : kept_mant[8:0];
    else
      digit = digit_high ? step_mant[17:9] : step_mant[8:0];
  end

  always_ff @(posedge clk) begin
    if (f_tap) begin
      fmac_s1_w_re <= bank_rdata[63:46];
      fmac_s1_w_im <= bank_rdata[45:28];
    end else if (f_old) begin
      fmac_s1_w_re <= 18'($signed(hist_last[27:14]));
      fmac_s1_w_im <= 18'($signed(hist_last[13:0]));
    end else if (f_new) begin
      fmac_s1_w_re <= 18'($signed(term_pick[27:14]));
      fmac_s1_w_im <= 18'($signed(term_pick[13:0]));
    end else if (a_pass) begin
      fmac_s1_w_re <= a_pass_high ? upper_digit(fmac_s4_lag_re[32:17]) : fmac_s4_lag_re[17:0];
      fmac_s1_w_im <= a_pass_high ? upper_digit(fmac_s4_lag_im[32:17]) : fmac_s4_lag_im[17:0];
    end else if (g_pass) begin
      fmac_s1_w_re <= 18'(e_re);
      fmac_s1_w_im <= 18'(e_im);
    end else if (a_load || g_load) begin
      fmac_s1_w_re <= (a_load && first_step) ? 18'sd0 : final_re;
      fmac_s1_w_im <= (a_load && first_step) ? 18'sd0 : final_im;
    end

    if (f_tap) begin
      fmac_s1_x_re <= tap_x[27:14];
      fmac_s1_x_im <= tap_x[13:0];
    end else if (f_old || z_data) begin
      fmac_s1_x_re <= hist_rdata[27:14];
      fmac_s1_x_im <= hist_rdata[13:0];
    end else if (f_new) begin
      fmac_s1_x_re <= lag_hold[27:14];
      fmac_s1_x_im <= lag_hold[13:0];
    end else if (u_data) begin
      fmac_s1_x_re <= bank_rdata[27:14];
      fmac_s1_x_im <= bank_rdata[13:0];
    end else if (a_pass || g_pass) begin
      fmac_s1_x_re <= 14'(digit);
      fmac_s1_x_im <= 14'sd0;
    end

    if (u_data || f_new)
      fmac_s1_neg <= SIGNS_CONJUGATE;
    else if (f_old)
      fmac_s1_neg <= SIGNS_CONJ_NEG;
    else if (a_pass || g_pass)
      fmac_s1_neg <= SIGNS_PLAIN;
    else
      fmac_s1_neg <= SIGNS_NEGATED;
    fmac_s1_tap <= f_tap;
    fmac_s1_lag <= f_old || f_new;
    fmac_s1_first <= f_tap && data_slot == 3'd0 && data_term == 3'd0;
  end

  // FILTER MAC, STAGES 2 TO 4
  // Each real product is split on the 18-bit operand into a signed upper and
  // an unsigned lower half of nine bits.
  logic signed [22:0] fmac_s2_ac_hi;
  logic signed [22:0] fmac_s2_ac_lo;
  logic signed [22:0] fmac_s2_bd_hi;
  logic signed [22:0] fmac_s2_bd_lo;
  logic signed [22:0] fmac_s2_ad_hi;
  logic signed [22:0] fmac_s2_ad_lo;
  logic signed [22:0] fmac_s2_bc_hi;
  logic signed [22:0] fmac_s2_bc_lo;
  logic [3:0]         fmac_s2_neg;
  logic               fmac_s2_tap;
  logic               fmac_s2_lag;
  logic               fmac_s2_first;
  logic signed [32:0] fmac_s3_prod_re;
  logic signed [32:0] fmac_s3_prod_im;
  logic               fmac_s3_tap;
  logic               fmac_s3_lag;
  logic               fmac_s3_first;
  logic signed [50:0] fmac_s4_acc_re;
  logic signed [50:0] fmac_s4_acc_im;
  logic signed [50:0] fmac_base_re;
  logic signed [50:0] fmac_base_im;
  logic [27:0]        now_delay [3];

  always_ff @(posedge clk) begin
    fmac_s2_ac_hi <= fmac_s1_x_re * $signed(fmac_s1_w_re[17:9]);
    fmac_s2_ac_lo <= fmac_s1_x_re * $signed({1'b0, fmac_s1_w_re[8:0]});
    fmac_s2_bd_hi <= fmac_s1_x_im * $signed(fmac_s1_w_im[17:9]);
    fmac_s2_bd_lo <= fmac_s1_x_im * $signed({1'b0, fmac_s1_w_im[8:0]});
    fmac_s2_ad_hi <= fmac_s1_x_im * $signed(fmac_s1_w_re[17:9]);
    fmac_s2_ad_lo <= fmac_s1_x_im * $signed({1'b0, fmac_s1_w_re[8:0]});
    fmac_s2_bc_hi <= fmac_s1_x_re * $signed(fmac_s1_w_im[17:9]);
    fmac_s2_bc_lo <= fmac_s1_x_re * $signed({1'b0, fmac_s1_w_im[8:0]});
    fmac_s2_neg <= fmac_s1_neg;
    fmac_s2_tap <= fmac_s1_tap;
    fmac_s2_lag <= fmac_s1_lag;
    fmac_s2_first <= fmac_s1_first;
  end

  always_ff @(posedge clk) begin
    fmac_s3_prod_re <= joined(fmac_s2_ac_hi, fmac_s2_ac_lo, fmac_s2_neg[3])
                     + joined(fmac_s2_bd_hi, fmac_s2_bd_lo, fmac_s2_neg[2]);
    fmac_s3_prod_im <= joined(fmac_s2_ad_hi, fmac_s2_ad_lo, fmac_s2_neg[1])
                     + joined(fmac_s2_bc_hi, fmac_s2_bc_lo, fmac_s2_neg[0]);
    fmac_s3_tap <= fmac_s2_tap;
    fmac_s3_lag <= fmac_s2_lag;
    fmac_s3_first <= fmac_s2_first;
  end

  // Z needs x_i(n) beside the product, three cycles after its data.
  always_ff @(posedge clk) begin
    now_delay[0] <= x_now;
    now_delay[1] <= now_delay[0];
    now_delay[2] <= now_delay[1];
  end

  // F sums d * 2^10 - y, the passes sum c * r_prev and e * s nine bits at a
  // time, and Z forms x_i(n) * 2^16 - alpha * x_i(n-1).
  always_comb begin
    if (fmac_s3_first) begin
      fmac_base_re = 51'($signed(receive[15:0])) <<< 10;
      fmac_base_im = 51'($signed(receive[31:16])) <<< 10;
    end else if (z_sum) begin
      fmac_base_re = 51'($signed(now_delay[2][27:14])) <<< 16;
      fmac_base_im = 51'($signed(now_delay[2][13:0])) <<< 16;
    end else if (horner_first) begin
      fmac_base_re = 51'sd0;
      fmac_base_im = 51'sd0;
    end else if (horner_sum) begin
      fmac_base_re = fmac_s4_acc_re <<< 9;
      fmac_base_im = fmac_s4_acc_im <<< 9;
    end else begin
      fmac_base_re = fmac_s4_acc_re;
      fmac_base_im = fmac_s4_acc_im;
    end
  end

  always_ff @(posedge clk)
    if (fmac_s3_tap || horner_sum || z_sum) begin
      fmac_s4_acc_re <= fmac_base_re + 51'(fmac_s3_prod_re);
      fmac_s4_acc_im <= fmac_base_im + 51'(fmac_s3_prod_im);
    end

  // LAG SUM
  // c is kept as a running sum over the steps. Each step adds the lag
  // products that enter the four-tap window and subtracts those that leave
  // it. The clear sweep zeroes it together with the history, so it always
  // equals the sum over the 24 taps.
  always_ff @(posedge clk) begin
    if (rst || clr_active_q) begin
      fmac_s4_lag_re <= 33'sd0;
      fmac_s4_lag_im <= 33'sd0;
    end else if (fmac_s3_lag) begin
      fmac_s4_lag_re <= fmac_s4_lag_re + fmac_s3_prod_re;
      fmac_s4_lag_im <= fmac_s4_lag_im + fmac_s3_prod_im;
    end
  end

  // POWER MAC
  // p = sum of |x_i(n)|^2 in F and q = sum of |z_i|^2 in Z. Each square of
  // x = h * 2^7 + l is formed as h^2 * 2^14 + h * l * 2^8 + l^2.
  logic signed [13:0] z_re;
  logic signed [13:0] z_im;
  logic signed [13:0] square_re;
  logic signed [13:0] square_im;
  logic [12:0]        pmac_s2_re_hh;
  logic signed [13:0] pmac_s2_re_hl;
  logic [13:0]        pmac_s2_re_ll;
  logic [12:0]        pmac_s2_im_hh;
  logic signed [13:0] pmac_s2_im_hl;
  logic [13:0]        pmac_s2_im_ll;
  logic [27:0]        pmac_s3_sum;
  logic [31:0]        pmac_s4_acc;
  logic [27:0]        power_sum;

  assign square_re = square_z ? z_re : fmac_s1_x_re;
  assign square_im = square_z ? z_im : fmac_s1_x_im;

  always_ff @(posedge clk) begin
    pmac_s2_re_hh <= 13'($signed(square_re[13:7]) * $signed(square_re[13:7]));
    pmac_s2_re_hl <= $signed(square_re[13:7]) * $signed({1'b0, square_re[6:0]});
    pmac_s2_re_ll <= square_re[6:0] * square_re[6:0];
    pmac_s2_im_hh <= 13'($signed(square_im[13:7]) * $signed(square_im[13:7]));
    pmac_s2_im_hl <= $signed(square_im[13:7]) * $signed({1'b0, square_im[6:0]});
    pmac_s2_im_ll <= square_im[6:0] * square_im[6:0];
  end

  assign power_sum = (28'(pmac_s2_re_hh) << 14) + 28'($signed({pmac_s2_re_hl, 8'd0})) + 28'(pmac_s2_re_ll)
                   + (28'(pmac_s2_im_hh) << 14) + 28'($signed({pmac_s2_im_hl, 8'd0})) + 28'(pmac_s2_im_ll);

  always_ff @(posedge clk) begin
    pmac_s3_sum <= power_sum;
    if (fmac_s3_tap || q_sum)
      pmac_s4_acc <= ((fmac_s3_first || q_sum_first) ? 32'd0 : pmac_s4_acc) + 32'(pmac_s3_sum);
  end

  // NARROWING
  // One shifter rounds and saturates e, alpha, z, g and every update term.
  narrowed_t          narrow_re;
  narrowed_t          narrow_im;
  logic signed [50:0] narrow_in_re;
  logic signed [50:0] narrow_in_im;
  logic [17:0]        final_top;
  logic signed [17:0] w_delay_re [4];
  logic signed [17:0] w_delay_im [4];

  assign narrow_in_re = narrow_product ? 51'(fmac_s3_prod_re) : fmac_s4_acc_re;
  assign narrow_in_im = narrow_product ? 51'(fmac_s3_prod_im) : fmac_s4_acc_im;

  always_ff @(posedge clk) begin
    narrow_re <= narrow_shift(narrow_in_re, narrow_amount, narrow_fit);
    narrow_im <= narrow_shift(narrow_in_im, narrow_amount, narrow_fit);
  end

  // U adds the update to w read with z, delayed to meet it.
  always_ff @(posedge clk) begin
    w_delay_re[0] <= bank_rdata[63:46];
    w_delay_im[0] <= bank_rdata[45:28];
    for (int stage = 1; stage < 4; stage++) begin
      w_delay_re[stage] <= w_delay_re[stage - 1];
      w_delay_im[stage] <= w_delay_im[stage - 1];
    end
  end

  assign final_top = final_w18 ? 18'h1FFFF : final_w16 ? 18'h07FFF : 18'h01FFF;
  assign final_re = narrow_finish(narrow_re, final_top, final_add ? w_delay_re[3] : 18'sd0);
  assign final_im = narrow_finish(narrow_im, final_top, final_add ? w_delay_im[3] : 18'sd0);

  always_ff @(posedge clk) begin
    if (e_load) begin
      e_re <= final_re[15:0];
      e_im <= final_im[15:0];
    end
    z_re <= final_re[13:0];
    z_im <= final_im[13:0];
  end

  // REQUESTS AND OUTPUTS
  logic [7:0] step_elapsed;

  always_ff @(posedge clk)
    step_elapsed <= (step_next == 8'(F_READ)) ? 8'd0 : step_elapsed + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_kind <= 1'b0;
      req_lane <= 3'd0;
      req_value <= 33'd0;
      clean_valid <= 1'b0;
      clean_idx <= 4'd0;
      clean_data <= 32'd0;
      step_valid <= 1'b0;
      step_cycles <= 8'd0;
    end else begin
      req_valid <= step_go && (step_next == 8'(E_REQ) || step_next == 8'(R_REQ));
      req_kind <= step_go && step_next == 8'(R_REQ);
      req_lane <= (step_go && (step_next == 8'(E_REQ) || step_next == 8'(R_REQ))) ? 3'(INDEX) : 3'd0;
      req_value <= (step_go && (step_next == 8'(E_REQ) || step_next == 8'(R_REQ))) ? {1'b0, pmac_s4_acc} : 33'd0;
      clean_valid <= step_go && step_next == 8'(CLEAN);
      clean_idx <= (step_go && step_next == 8'(CLEAN)) ? cfg_k_q : 4'd0;
      clean_data <= (step_go && step_next == 8'(CLEAN)) ? {e_im, e_re} : 32'd0;
      step_valid <= step_go && step_next == 8'(U_LAST);
      step_cycles <= (step_go && step_next == 8'(U_LAST)) ? step_elapsed + 8'd1 : 8'd0;
    end
  end

  // COEFFICIENT WINDOW
  // Even word 2c reads w_c I from the bank and latches w_c Q for the odd word.
  // Bank reads wait for the quiet window, which ends at L - 4.
  logic        coef_pending;
  logic [5:0]  coef_pending_addr;
  logic [2:0]  coef_flight;
  logic [17:0] coef_q_held;
  logic        coef_in_window;
  logic        coef_from_bank;
  logic        coef_direct;
  logic        bank_quiet;

  assign coef_word = coef_pending_addr[5:1];
  assign coef_in_window = coef_word < 5'(TAPS);
  assign coef_from_bank = coef_in_window && !coef_pending_addr[0];
  assign bank_quiet = !step_active && !clr_active_q
                   && !(cfg_enable_q && proc_frame_q && in_span(fc_q, STEP_FC - 4, STEP_FC - 2));
  assign coef_issue = coef_pending && coef_from_bank && bank_quiet;
  assign coef_direct = coef_pending && !coef_from_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_pending <= 1'b0;
      coef_flight <= 3'd0;
      coef_q_held <= 18'd0;
      coef_ack <= 1'b0;
      coef_rdata <= 32'd0;
    end else begin
      if (coef_req_q)
        coef_pending <= 1'b1;
      else if (coef_issue || coef_direct)
        coef_pending <= 1'b0;
      coef_flight <= {coef_flight[1:0], coef_issue};
      if (coef_flight[2]) begin
        coef_ack <= 1'b1;
        coef_rdata <= 32'($signed(bank_rdata[63:46]));
        coef_q_held <= bank_rdata[45:28];
      end else if (coef_direct) begin
        coef_ack <= 1'b1;
        coef_rdata <= coef_in_window ? 32'($signed(coef_q_held)) : 32'd0;
      end else begin
        coef_ack <= 1'b0;
        coef_rdata <= 32'd0;
      end
    end
    if (coef_req_q)
      coef_pending_addr <= coef_addr_q;
  end

endmodule
