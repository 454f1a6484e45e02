// Shared pipelined reciprocal of the lanes' energy sums, with the normalized step.
module recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  input  logic        req_kind,
  input  logic [2:0]  req_lane,
  input  logic [32:0] req_value,
  input  logic [16:0] sh_step,
  input  logic [31:0] sh_reg,
  output logic        rsp_valid,
  output logic        rsp_kind,
  output logic [2:0]  rsp_lane,
  output logic [17:0] rsp_mant,
  output logic [5:0]  rsp_exp
);

  // CARRY-SAVE ROWS

  // Every product is a set of rows that one stage compresses to a sum row and
  // a carry row, and the next stage adds. Only the bits that can be nonzero
  // are registered in between, so each product also has a shape: the same
  // rows built with every operand bit set.
  localparam int ROW_BITS = 36;
  localparam int ROW_MAX = 20;
  localparam int PACK_MAX = 2 * ROW_BITS;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef row_t rows_t [ROW_MAX];

  function automatic row_t place(logic [17:0] value, int shift);
    return row_t'(value) << shift;
  endfunction

  function automatic logic [17:0] operand(logic [17:0] value, logic shape);
    return shape ? '1 : value;
  endfunction

  // Each level turns every group of three rows into a sum row and a carry
  // row, keeping the low width bits, until two rows are left.
  function automatic rows_t compress(rows_t rows, int count, int width, logic shape);
    rows_t next;
    row_t keep;
    int left;
    int groups;
    keep = ROW_BITS'((64'd1 << width) - 64'd1);
    for (int index = 0; index < ROW_MAX; index++)
      rows[index] = rows[index] & keep;
    left = count;
    for (int level = 0; level < 8; level++) begin
      if (left > 2) begin
        groups = left / 3;
        next = '{default: '0};
        for (int group = 0; group < ROW_MAX / 3; group++) begin
          if (group < groups) begin
            if (shape)
              next[2 * group] = rows[3 * group] | rows[3 * group + 1] | rows[3 * group + 2];
            else
              next[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
            next[2 * group + 1] = (((rows[3 * group] & rows[3 * group + 1])
                                  | (rows[3 * group] & rows[3 * group + 2])
                                  | (rows[3 * group + 1] & rows[3 * group + 2])) << 1) & keep;
          end
        end
        for (int rest = 0; rest < 2; rest++)
          if (3 * groups + rest < left)
            next[2 * groups + rest] = rows[3 * groups + rest];
        rows = next;
        left = left - groups;
      end
    end
    return rows;
  endfunction

  function automatic int live_bits(rows_t shape);
    int count;
    count = 0;
    for (int row = 0; row < 2; row++)
      for (int position = 0; position < ROW_BITS; position++)
        if (shape[row][position])
          count++;
    return count;
  endfunction

  function automatic logic [PACK_MAX-1:0] pack(rows_t rows, rows_t shape);
    logic [PACK_MAX-1:0] packed_bits;
    int next;
    packed_bits = '0;
    next = 0;
    for (int row = 0; row < 2; row++)
      for (int position = 0; position < ROW_BITS; position++)
        if (shape[row][position]) begin
          packed_bits[next] = rows[row][position];
          next++;
        end
    return packed_bits;
  endfunction

  function automatic row_t unpack_sum(logic [PACK_MAX-1:0] packed_bits, rows_t shape);
    row_t sum;
    row_t row_bits;
    int next;
    sum = '0;
    next = 0;
    for (int row = 0; row < 2; row++) begin
      row_bits = '0;
      for (int position = 0; position < ROW_BITS; position++)
        if (shape[row][position]) begin
          row_bits[position] = packed_bits[next];
          next++;
        end
      sum = sum + row_bits;
    end
    return sum;
  endfunction

  // Radix-4 Booth digits of y, signed in 2 digits bits: one, two and
  // negative for each digit, three bits a digit from the lowest.
  function automatic logic [29:0] booth_digits(logic [19:0] y);
    logic [29:0] encoded;
    logic [20:0] triplets;
    triplets = {y, 1'b0};
    for (int digit = 0; digit < 10; digit++) begin
      encoded[3 * digit] = triplets[2 * digit + 1] ^ triplets[2 * digit];
      encoded[3 * digit + 1] = (triplets[2 * digit + 2] & ~triplets[2 * digit + 1] & ~triplets[2 * digit])
                             | (~triplets[2 * digit + 2] & triplets[2 * digit + 1] & triplets[2 * digit]);
      encoded[3 * digit + 2] = triplets[2 * digit + 2];
    end
    return encoded;
  endfunction

  // Row k is digit k times x (signed in x_bits), inverted when the digit is
  // negative, with its top bit inverted in turn. The +1 of a negative digit
  // sits in the free low places of the next row. The +1 of the last digit and
  // the sign-extension constant are left to the caller.
  function automatic rows_t booth_rows(logic [19:0] x, int x_bits, logic [29:0] encoded, int digits, logic shape);
    rows_t rows;
    row_t row_bits;
    logic partial;
    rows = '{default: '0};
    for (int row = 0; row < 10; row++)
      if (row < digits) begin
        row_bits = '0;
        for (int column = 0; column <= 20; column++)
          if (column <= x_bits && 2 * row + column < ROW_BITS) begin
            partial = (encoded[3 * row] & x[column < x_bits ? column : x_bits - 1])
                    | (encoded[3 * row + 1] & (column > 0 ? x[column - 1] : 1'b0));
            partial = partial ^ encoded[3 * row + 2];
            if (column == x_bits)
              partial = ~partial;
            row_bits[2 * row + column] = shape | partial;
          end
        if (row > 0)
          row_bits[2 * row - 2] = shape | encoded[3 * row - 1];
        rows[row] = row_bits;
      end
    return rows;
  endfunction

  function automatic longint booth_constant(int x_bits, int digits);
    longint constant;
    constant = 0;
    for (int row = 0; row < digits; row++)
      constant = constant - (64'sd1 <<< (x_bits + 2 * row));
    return constant;
  endfunction

  // SEED TABLES

  // Index i covers f in [2^17 + 2^12 i, 2^17 + 2^12 (i + 1)). Beside the seed
  // S[i] the tables hold 2^18 - S[i] and the first Newton-Raphson error at
  // f = 2^17 + 2^12 i, so that the first product needs only the low 12 bits
  // of f. The error entry also carries the 2^18 that completes ~g below and
  // the sign extension of that product's Booth rows.
  function automatic logic [17:0] seed_value(int index);
    longint divisor;
    divisor = 65 + 2 * index;
    return 18'(((64'd1 << 25) + divisor) / (2 * divisor));
  endfunction

  function automatic logic [32*18-1:0] seed_table();
    logic [32*18-1:0] table_bits;
    for (int index = 0; index < 32; index++)
      table_bits[18 * index +: 18] = seed_value(index);
    return table_bits;
  endfunction

  function automatic logic [32*17-1:0] complement_table();
    logic [32*17-1:0] table_bits;
    for (int index = 0; index < 32; index++)
      table_bits[17 * index +: 17] = 17'((64'd1 << 18) - 64'(seed_value(index)));
    return table_bits;
  endfunction

  function automatic logic [32*30-1:0] error_table();
    logic [32*30-1:0] table_bits;
    longint base;
    for (int index = 0; index < 32; index++) begin
      base = (64'd1 << 17) + 64'(index) * (64'd1 << 12);
      table_bits[30 * index +: 30] = 30'((64'd1 << 35) - base * 64'(seed_value(index)) + (64'd1 << 18)
                                         + booth_constant(18, 7));
    end
    return table_bits;
  endfunction

  localparam logic [32*18-1:0] SEED = seed_table();
  localparam logic [32*17-1:0] SEED_COMPLEMENT = complement_table();
  localparam logic [32*30-1:0] SEED_ERROR = error_table();

  // PRODUCT ROWS

  // e0 = 2^35 - f S modulo 2^30, as the table error plus g (2^18 - S) less
  // g 2^18, with g = f[11:0]. It lies within 2^29 of zero for every f.
  function automatic rows_t error0_rows(logic [11:0] g, logic [16:0] complement, logic [29:0] error,
                                        logic shape);
    rows_t rows;
    logic [29:0] error_bits;
    logic [11:0] g_inverse;
    error_bits = shape ? '1 : error;
    g_inverse = shape ? '1 : ~g;
    rows = booth_rows(20'(complement), 18, booth_digits(20'(g)), 7, shape);
    rows[7] = row_t'(error_bits);
    rows[8] = place({6'd0, g_inverse}, 18);
    return rows;
  endfunction

  // S (2^17 + d0) modulo 2^35 with d0 = q0 + up0 and q0 signed.
  function automatic rows_t step0_rows(logic [17:0] seed, logic [11:0] q0, logic up0, logic shape);
    rows_t rows;
    rows = booth_rows(20'(seed), 19, booth_digits(20'($signed(q0))), 6, shape);
    rows[6] = place(operand(seed, shape), 17) | place({17'd0, shape | q0[11]}, 10);
    rows[7] = place(operand(up0 ? seed : '0, shape), 0) | row_t'(booth_constant(19, 6));
    return rows;
  endfunction

  // e1 = 2^35 - f y1 modulo 2^24 with y1 = q1 + up1 still apart, as f ~q1
  // plus f ~up1 less f 2^18. The last term comes in as -f[5:0] modulo 2^6.
  function automatic rows_t error1_rows(logic [17:0] f, logic [17:0] q1, logic up1, logic [5:0] f_negative,
                                        logic shape);
    rows_t rows;
    logic [17:0] q1_inverse;
    q1_inverse = ~q1;
    rows = booth_rows(20'(f), 19, booth_digits(20'(q1_inverse)), 10, shape);
    rows[10] = place(operand(up1 ? '0 : f, shape), 0) | place({12'd0, shape ? 6'h3F : f_negative}, 18);
    rows[11] = row_t'(booth_constant(19, 10));
    return rows;
  endfunction

  // y1 (2^17 + d1) modulo 2^36 with d1 = q2 + up2, where q2 lies in [-1, 31]
  // and fits six signed bits.
  function automatic rows_t step1_rows(logic [17:0] y1, logic [5:0] q2, logic up2, logic shape);
    rows_t rows;
    rows = booth_rows(20'(y1), 19, booth_digits(20'($signed(q2))), 3, shape);
    rows[3] = place(operand(y1, shape), 17) | place({17'd0, shape | q2[5]}, 4);
    rows[4] = place(operand(up2 ? y1 : '0, shape), 0) | row_t'(booth_constant(19, 3));
    return rows;
  endfunction

  // mu arrives as its nine Booth digits, encoded at the input register.
  function automatic rows_t scale_rows(logic [26:0] step_digits, logic [17:0] y2, logic shape);
    rows_t rows;
    rows = booth_rows(20'(y2), 19, 30'(step_digits), 9, shape);
    rows[9] = row_t'(booth_constant(19, 9));
    return rows;
  endfunction

  localparam int ERROR0_ROWS = 9;
  localparam int STEP0_ROWS = 8;
  localparam int ERROR1_ROWS = 12;
  localparam int STEP1_ROWS = 5;
  localparam int SCALE_ROWS = 10;

  localparam rows_t ERROR0_SHAPE = compress(error0_rows('0, '0, '0, 1'b1), ERROR0_ROWS, 30, 1'b1);
  localparam rows_t STEP0_SHAPE = compress(step0_rows('0, '0, 1'b0, 1'b1), STEP0_ROWS, 35, 1'b1);
  localparam rows_t ERROR1_SHAPE = compress(error1_rows('0, '0, 1'b0, '0, 1'b1), ERROR1_ROWS, 24, 1'b1);
  localparam rows_t STEP1_SHAPE = compress(step1_rows('0, '0, 1'b0, 1'b1), STEP1_ROWS, 36, 1'b1);
  localparam rows_t SCALE_SHAPE = compress(scale_rows('0, '0, 1'b1), SCALE_ROWS, 35, 1'b1);

  localparam int ERROR0_BITS = live_bits(ERROR0_SHAPE);
  localparam int STEP0_BITS = live_bits(STEP0_SHAPE);
  localparam int ERROR1_BITS = live_bits(ERROR1_SHAPE);
  localparam int STEP1_BITS = live_bits(STEP1_SHAPE);
  localparam int SCALE_BITS = live_bits(SCALE_SHAPE);

  // CONTROL PIPELINE

  localparam int DEPTH = 20;

  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_kind;
  logic [2:0]       stage_lane [DEPTH];
  logic [5:0]       stage_exp [3:DEPTH-1];
  logic [5:0]       shift_s2;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-2:0], req_valid};
  end

  always_ff @(posedge clk) begin
    stage_kind <= {stage_kind[DEPTH-2:0], req_kind};
    stage_lane[0] <= req_lane;
    for (int stage = 1; stage < DEPTH; stage++)
      stage_lane[stage] <= stage_lane[stage-1];
    stage_exp[3] <= 6'd33 - shift_s2;
    for (int stage = 4; stage < DEPTH; stage++)
      stage_exp[stage] <= stage_exp[stage-1];
  end

  // INPUT REGISTERS

  logic [32:0] value_s0;
  logic [31:0] delta;
  logic [26:0] mu_digits;

  always_ff @(posedge clk) begin
    value_s0 <= req_value;
    delta <= sh_reg;
    mu_digits <= 27'(booth_digits(20'(sh_step)));
  end

  // S1 REGULARIZED SUM

  logic [33:0] v_s1;

  always_ff @(posedge clk)
    v_s1 <= 34'(value_s0) + 34'(delta);

  // S2 LEADING ZEROS

  logic [33:0] v_s2;
  logic [5:0]  leading;

  always_comb begin
    leading = 6'd33;
    for (int position = 0; position < 34; position++)
      if (v_s1[position])
        leading = 6'(33 - position);
  end

  always_ff @(posedge clk) begin
    v_s2 <= {v_s1[33:1], v_s1[0] | ~|v_s1};
    shift_s2 <= leading;
  end

  // S3 NORMALIZATION

  logic [32:0] normalized;
  logic [16:0] mant_s3;
  logic        guard_s3;
  logic        sticky_s3;

  assign normalized = 33'(v_s2 << shift_s2);

  always_ff @(posedge clk) begin
    mant_s3 <= normalized[32:16];
    guard_s3 <= normalized[15];
    sticky_s3 <= |normalized[14:0];
  end

  // S4 ROUNDED MANTISSA AND TABLES

  // f lies in [2^17, 2^18 - 1], so only its low 17 bits are carried. At
  // 2^18 - 1 the rounding saturates. The table index takes the carry of the
  // rounding on its own short path, so the lookup runs beside the increment.
  logic        increment;
  logic [4:0]  index_s3;
  logic [16:0] f_pipe [4:8];
  logic [16:0] complement_s4;
  logic [29:0] error_s4;

  assign increment = guard_s3 & (sticky_s3 | mant_s3[0]) & ~&mant_s3;
  assign index_s3 = mant_s3[16:12] + 5'(increment & (&mant_s3[11:0]));

  always_ff @(posedge clk) begin
    f_pipe[4] <= mant_s3 + 17'(increment);
    for (int stage = 5; stage <= 8; stage++)
      f_pipe[stage] <= f_pipe[stage-1];
    complement_s4 <= SEED_COMPLEMENT[17 * index_s3 +: 17];
    error_s4 <= SEED_ERROR[30 * index_s3 +: 30];
  end

  // S5 AND S6 FIRST ERROR

  logic [ERROR0_BITS-1:0] error0_s5;
  logic [29:0] e0;
  logic [11:0] q0_s6;
  logic        up0_s6;
  logic [4:0]  index_s5;
  logic [17:0] seed_s6;

  always_ff @(posedge clk)
    error0_s5 <= ERROR0_BITS'(pack(compress(error0_rows(f_pipe[4][11:0], complement_s4, error_s4, 1'b0), ERROR0_ROWS, 30,
                                            1'b0), ERROR0_SHAPE));

  assign e0 = 30'(unpack_sum(PACK_MAX'(error0_s5), ERROR0_SHAPE));
  assign index_s5 = f_pipe[5][16:12];

  always_ff @(posedge clk) begin
    q0_s6 <= e0[29:18];
    up0_s6 <= e0[17] & (e0[18] | (|e0[16:0]));
    seed_s6 <= SEED[18 * index_s5 +: 18];
  end

  // S7 AND S8 FIRST STEP

  logic [STEP0_BITS-1:0] step0_s7;
  logic [34:0] z0;
  logic [17:0] q1_s8;
  logic        up1_s8;
  logic [5:0]  f_negative_s8;

  always_ff @(posedge clk)
    step0_s7 <= STEP0_BITS'(pack(compress(step0_rows(seed_s6, q0_s6, up0_s6, 1'b0), STEP0_ROWS, 35, 1'b0), STEP0_SHAPE));

  assign z0 = 35'(unpack_sum(PACK_MAX'(step0_s7), STEP0_SHAPE));

  always_ff @(posedge clk) begin
    q1_s8 <= z0[34:17];
    up1_s8 <= z0[16] & (z0[17] | (|z0[15:0]));
    f_negative_s8 <= -f_pipe[7][5:0];
  end

  // S9 AND S10 SECOND ERROR

  logic [ERROR1_BITS-1:0] error1_s9;
  logic [17:0] y1_pipe [9:10];
  logic [23:0] e1;
  logic [5:0]  q2_s10;
  logic        up2_s10;

  always_ff @(posedge clk) begin
    error1_s9 <= ERROR1_BITS'(pack(compress(error1_rows({1'b1, f_pipe[8]}, q1_s8, up1_s8, f_negative_s8, 1'b0),
                                   ERROR1_ROWS, 24, 1'b0),
                                   ERROR1_SHAPE));
    y1_pipe[9] <= q1_s8 + 18'(up1_s8);
    y1_pipe[10] <= y1_pipe[9];
  end

  assign e1 = 24'(unpack_sum(PACK_MAX'(error1_s9), ERROR1_SHAPE));

  always_ff @(posedge clk) begin
    q2_s10 <= e1[23:18];
    up2_s10 <= e1[17] & (e1[18] | (|e1[16:0]));
  end

  // S11 TO S13 SECOND STEP

  logic [STEP1_BITS-1:0] step1_s11;
  logic [35:0] z1;
  logic [18:0] q3_s12;
  logic        up3_s12;
  logic [16:0] y2_low;
  logic        y2_carry;
  logic        y2_full;
  logic [16:0] y2_pipe [13:15];

  always_ff @(posedge clk)
    step1_s11 <= STEP1_BITS'(pack(compress(step1_rows(y1_pipe[10], q2_s10, up2_s10, 1'b0), STEP1_ROWS, 36, 1'b0),
                                  STEP1_SHAPE));

  assign z1 = unpack_sum(PACK_MAX'(step1_s11), STEP1_SHAPE);

  always_ff @(posedge clk) begin
    q3_s12 <= z1[35:17];
    up3_s12 <= z1[16] & (z1[17] | (|z1[15:0]));
  end

  // y2 never falls below 2^17, so only its low 17 bits are carried.
  assign {y2_carry, y2_low} = {1'b0, q3_s12[16:0]} + 18'(up3_s12);
  assign y2_full = q3_s12[18] | (q3_s12[17] & y2_carry);

  always_ff @(posedge clk) begin
    y2_pipe[13] <= y2_full ? 17'h1FFFF : y2_low;
    for (int stage = 14; stage <= 15; stage++)
      y2_pipe[stage] <= y2_pipe[stage-1];
  end

  // S14 AND S15 STEP PRODUCT

  logic [SCALE_BITS-1:0] scale_s14;
  logic [34:0] scaled;
  logic [17:0] q4_s15;
  logic        up4_s15;

  always_ff @(posedge clk)
    scale_s14 <= SCALE_BITS'(pack(compress(scale_rows(mu_digits, {1'b1, y2_pipe[13]}, 1'b0), SCALE_ROWS, 35, 1'b0), SCALE_SHAPE));

  assign scaled = 35'(unpack_sum(PACK_MAX'(scale_s14), SCALE_SHAPE));

  always_ff @(posedge clk) begin
    q4_s15 <= scaled[34:17];
    up4_s15 <= scaled[16] & (scaled[17] | (|scaled[15:0]));
  end

  // S16 ANSWER

  // The lanes' schedule fixes the latency at 20 cycles, so the answer waits
  // in a short delay line before the output register.
  logic        step_increment;
  logic [17:0] step;
  logic [17:0] answer_pipe [16:19];
  logic        answer;

  assign step_increment = up4_s15 & ~&q4_s15;
  assign step = q4_s15 + 18'(step_increment);

  always_ff @(posedge clk) begin
    answer_pipe[16] <= stage_kind[15] ? step : {1'b1, y2_pipe[15]};
    for (int stage = 17; stage <= 19; stage++)
      answer_pipe[stage] <= answer_pipe[stage-1];
  end

  // OUTPUT REGISTER

  // The answer must read 0 whenever rsp_valid does, also in the cycle a reset
  // lands.
  assign answer = stage_valid[DEPTH-1] & ~rst;

  always_ff @(posedge clk) begin
    rsp_valid <= answer;
    rsp_kind <= answer & stage_kind[DEPTH-1];
    rsp_lane <= answer ? stage_lane[DEPTH-1] : 3'd0;
    rsp_exp <= answer ? stage_exp[DEPTH-1] : 6'd0;
    rsp_mant <= answer ? answer_pipe[DEPTH-1] : 18'd0;
  end

endmodule
