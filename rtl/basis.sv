// Basis generator: holds the TX subband vector and forms each lane's three IM3 products.
module basis #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [7:0]            fc,
  input  logic                  proc_frame,
  input  logic                  sb_valid,
  input  logic [3:0]            sb_idx,
  input  logic [31:0]           sb_data,
  input  logic [29*LANES-1:0]   cfg_map,
  input  logic [18*LANES-1:0]   cfg_shift,
  output logic                  prod_valid,
  output logic [2:0]            prod_lane,
  output logic [1:0]            prod_term,
  output logic [27:0]           prod_data
);

  // CARRY-SAVE ROWS

  // Each product is a set of rows that one stage compresses to a sum row and
  // a carry row. Only the bits that can be nonzero are registered, so each
  // product also has a shape: the same rows built with every operand bit set.
  localparam int ROW_BITS = 48;
  localparam int ROW_MAX = 9;
  localparam int PACK_MAX = 2 * ROW_BITS;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef row_t rows_t [ROW_MAX];

  // Signed product rows in radix-4 Booth form. Row k is digit k of the
  // multiplier times the multiplicand, inverted when the digit is negative,
  // with its sign bit inverted in turn. The +1 of each negation sits in the
  // free low places of the next row, and one constant row completes the sign
  // extension modulo 2^ROW_BITS.
  function automatic rows_t product_rows(logic [32:0] multiplicand, int width, logic [15:0] multiplier,
                                         logic shape);
    rows_t rows;
    row_t row_bits;
    logic [16:0] digits;
    logic [33:0] extended;
    logic one;
    logic two;
    logic negative;
    logic partial;
    longint constant;
    rows = '{default: '0};
    digits = {multiplier, 1'b0};
    extended = '0;
    for (int column = 0; column < 34; column++)
      extended[column] = multiplicand[column < width ? column : width - 1];
    constant = 0;
    for (int row = 0; row < 8; row++) begin
      one = digits[2 * row + 1] ^ digits[2 * row];
      two = (digits[2 * row + 2] & ~digits[2 * row + 1] & ~digits[2 * row])
          | (~digits[2 * row + 2] & digits[2 * row + 1] & digits[2 * row]);
      negative = digits[2 * row + 2];
      row_bits = '0;
      for (int column = 0; column <= 33; column++)
        if (column <= width) begin
          partial = (one & extended[column]) | (two & (column > 0 ? extended[column - 1] : 1'b0));
          partial = partial ^ negative;
          if (column == width)
            partial = ~partial;
          row_bits[2 * row + column] = shape | partial;
        end
      if (row > 0)
        row_bits[2 * row - 2] = shape | digits[2 * row];
      rows[row] = row_bits;
      constant = constant - (64'sd1 <<< (width + 2 * row));
    end
    row_bits = ROW_BITS'(constant);
    row_bits[14] = shape | digits[16];
    rows[8] = row_bits;
    return rows;
  endfunction

  // Each level turns every group of three rows into a sum row and a carry
  // row, keeping the low width bits, until two rows are left.
  function automatic rows_t compress(rows_t rows, int width, logic shape);
    rows_t next;
    row_t keep;
    int left;
    int groups;
    keep = ROW_BITS'((64'd1 << width) - 64'd1);
    for (int index = 0; index < ROW_MAX; index++)
      rows[index] = rows[index] & keep;
    left = ROW_MAX;
    for (int level = 0; level < 4; level++) begin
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

  localparam rows_t PAIR_SHAPE = compress(product_rows('0, 16, '0, 1'b1), 33, 1'b1);
  localparam rows_t CROSS_SHAPE = compress(product_rows('0, 33, '0, 1'b1), 48, 1'b1);
  localparam int PAIR_BITS = live_bits(PAIR_SHAPE);
  localparam int CROSS_BITS = live_bits(CROSS_SHAPE);

  // INPUT REGISTERS

  logic        sb_valid_q;
  logic [3:0]  sb_idx_q;
  logic [31:0] sb_data_q;
  logic [7:0]  fc_q;
  logic        proc_q;
  logic [27:0] lane_map [LANES];
  logic [17:0] lane_shift [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_valid_q <= 1'b0;
      proc_q <= 1'b0;
    end else begin
      sb_valid_q <= sb_valid;
      proc_q <= proc_frame;
    end
  end

  always_ff @(posedge clk) begin
    sb_idx_q <= sb_idx;
    sb_data_q <= sb_data;
    fc_q <= fc;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_map[lane] <= cfg_map[29 * lane + 1 +: 28];
      lane_shift[lane] <= cfg_shift[18 * lane +: 18];
    end
  end

  // SUBBAND VECTOR

  // Subband q reaches the input register at fc 41 + q, and the vector is
  // read from fc 61 to 80, well before the next frame overwrites it.
  logic [31:0] vector [16];

  always_ff @(posedge clk)
    if (sb_valid_q)
      vector[sb_idx_q] <= sb_data_q;

  // PRODUCT SEQUENCE

  // Product n = 3i + j is counted at fc 60 + n, takes its fields at 61 + n,
  // X_a and X_b at 62 + n, X_c at 64 + n, where the triple product first
  // needs it, and leaves the output register at 68 + n. The registered fc
  // lags the frame cycle by one.
  localparam logic [7:0] START_FC = 8'd58;

  logic       count_valid;
  logic [2:0] count_lane;
  logic [1:0] count_term;
  logic       last;

  assign last = (count_lane == 3'(LANES - 1)) && (count_term == 2'd2);

  always_ff @(posedge clk) begin
    if (rst)
      count_valid <= 1'b0;
    else if (proc_q && fc_q == START_FC)
      count_valid <= 1'b1;
    else if (last)
      count_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (proc_q && fc_q == START_FC) begin
      count_lane <= '0;
      count_term <= '0;
    end else if (count_term == 2'd2) begin
      count_lane <= count_lane + 3'd1;
      count_term <= '0;
    end else begin
      count_term <= count_term + 2'd1;
    end
  end

  // FIELDS

  logic [3:0] k;
  logic [3:0] first;
  logic [3:0] second;
  logic [5:0] shift;

  always_comb begin
    k = '0;
    first = '0;
    second = '0;
    shift = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (count_lane == 3'(lane)) begin
        k = lane_map[lane][3:0];
        case (count_term)
          2'd0: begin
            first = lane_map[lane][7:4];
            second = lane_map[lane][11:8];
            shift = lane_shift[lane][5:0];
          end
          2'd1: begin
            first = lane_map[lane][15:12];
            second = lane_map[lane][19:16];
            shift = lane_shift[lane][11:6];
          end
          2'd2: begin
            first = lane_map[lane][23:20];
            second = lane_map[lane][27:24];
            shift = lane_shift[lane][17:12];
          end
          default: begin
            first = '0;
            second = '0;
            shift = '0;
          end
        endcase
      end
  end

  logic       field_valid;
  logic [2:0] field_lane;
  logic [1:0] field_term;
  logic [15:0] field_a;
  logic [15:0] field_b;
  logic [3:0]  field_c;
  logic [5:0] field_shift;

  always_ff @(posedge clk) begin
    if (rst)
      field_valid <= 1'b0;
    else
      field_valid <= count_valid;
  end

  always_ff @(posedge clk) begin
    field_lane <= count_lane;
    field_term <= count_term;
    field_a <= 16'd1 << first;
    field_b <= 16'd1 << second;
    field_c <= first + second - k;
    field_shift <= shift;
  end

  // TAG PIPELINE

  // Stage 0 holds the operands and stage 6 is the output register.
  localparam int STAGES = 6;

  logic [STAGES-1:0] stage_valid;
  logic [2:0]        stage_lane [STAGES];
  logic [1:0]        stage_term [STAGES];
  logic [5:0]        stage_shift [STAGES-1];

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], field_valid};
  end

  always_ff @(posedge clk) begin
    stage_lane[0] <= field_lane;
    stage_term[0] <= field_term;
    stage_shift[0] <= field_shift;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_lane[stage] <= stage_lane[stage-1];
      stage_term[stage] <= stage_term[stage-1];
    end
    for (int stage = 1; stage < STAGES - 1; stage++)
      stage_shift[stage] <= stage_shift[stage-1];
  end

  // S0 OPERANDS

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic [3:0]         c_index_s0;

  // The a and b fields come decoded, so each read is an AND-OR over the
  // entries.
  function automatic logic [31:0] select(logic [31:0] entries [16], logic [15:0] one_hot);
    logic [31:0] value;
    value = '0;
    for (int entry = 0; entry < 16; entry++)
      value = value | (entries[entry] & {32{one_hot[entry]}});
    return value;
  endfunction

  always_ff @(posedge clk) begin
    {a_im, a_re} <= select(vector, field_a);
    {b_im, b_re} <= select(vector, field_b);
    c_index_s0 <= field_c;
  end

  // S1 AND S2 FIRST PAIR W = X_a X_b

  logic [PAIR_BITS-1:0] pair_rr;
  logic [PAIR_BITS-1:0] pair_ii;
  logic [PAIR_BITS-1:0] pair_ri;
  logic [PAIR_BITS-1:0] pair_ir;
  logic [3:0]  c_index_s1;
  logic [32:0] w_re;
  logic [32:0] w_im;

  always_ff @(posedge clk) begin
    pair_rr <= PAIR_BITS'(pack(compress(product_rows(33'(a_re), 16, b_re, 1'b0), 33, 1'b0), PAIR_SHAPE));
    pair_ii <= PAIR_BITS'(pack(compress(product_rows(33'(a_im), 16, b_im, 1'b0), 33, 1'b0), PAIR_SHAPE));
    pair_ri <= PAIR_BITS'(pack(compress(product_rows(33'(a_re), 16, b_im, 1'b0), 33, 1'b0), PAIR_SHAPE));
    pair_ir <= PAIR_BITS'(pack(compress(product_rows(33'(a_im), 16, b_re, 1'b0), 33, 1'b0), PAIR_SHAPE));
    c_index_s1 <= c_index_s0;
  end

  logic [15:0] c_re_s2;
  logic [15:0] c_im_s2;

  always_ff @(posedge clk) begin
    w_re <= 33'(unpack_sum(PACK_MAX'(pair_rr), PAIR_SHAPE)) - 33'(unpack_sum(PACK_MAX'(pair_ii), PAIR_SHAPE));
    w_im <= 33'(unpack_sum(PACK_MAX'(pair_ri), PAIR_SHAPE)) + 33'(unpack_sum(PACK_MAX'(pair_ir), PAIR_SHAPE));
    {c_im_s2, c_re_s2} <= select(vector, 16'd1 << c_index_s1);
  end

  // S3 AND S4 TRIPLE PRODUCT P = W conj(X_c)

  // |P| stays below 2^46.5, so 48 bits hold it exactly.
  logic [CROSS_BITS-1:0] cross_rr;
  logic [CROSS_BITS-1:0] cross_ii;
  logic [CROSS_BITS-1:0] cross_ir;
  logic [CROSS_BITS-1:0] cross_ri;
  logic [47:0] p_re;
  logic [47:0] p_im;

  always_ff @(posedge clk) begin
    cross_rr <= CROSS_BITS'(pack(compress(product_rows(w_re, 33, c_re_s2, 1'b0), 48, 1'b0), CROSS_SHAPE));
    cross_ii <= CROSS_BITS'(pack(compress(product_rows(w_im, 33, c_im_s2, 1'b0), 48, 1'b0), CROSS_SHAPE));
    cross_ir <= CROSS_BITS'(pack(compress(product_rows(w_im, 33, c_re_s2, 1'b0), 48, 1'b0), CROSS_SHAPE));
    cross_ri <= CROSS_BITS'(pack(compress(product_rows(w_re, 33, c_im_s2, 1'b0), 48, 1'b0), CROSS_SHAPE));
  end

  always_ff @(posedge clk) begin
    p_re <= unpack_sum(PACK_MAX'(cross_rr), CROSS_SHAPE) + unpack_sum(PACK_MAX'(cross_ii), CROSS_SHAPE);
    p_im <= unpack_sum(PACK_MAX'(cross_ir), CROSS_SHAPE) - unpack_sum(PACK_MAX'(cross_ri), CROSS_SHAPE);
  end

  // S5 ROUNDING SHIFT

  // For s from 0 to 63 the shift keeps the quotient, the guard bit s - 1 and
  // the sticky OR below it. The quotient only matters through its low 14
  // bits and whether the rest is a sign extension of them.
  typedef struct packed {
    logic        fits;
    logic        negative;
    logic [13:0] quotient;
    logic        guard;
    logic        sticky;
  } shifted_t;

  function automatic shifted_t rounding_shift(logic [47:0] value, logic [5:0] amount);
    shifted_t result;
    logic signed [48:0] extended;
    logic [48:0] quotient;
    logic [47:0] below;
    extended = {value, 1'b0};
    quotient = extended >>> amount;
    below = 48'(((49'd1 << amount) - 49'd1) >> 1);
    result.negative = value[47];
    result.fits = (quotient[48:14] == '0) || (quotient[48:14] == '1);
    result.quotient = quotient[14:1];
    result.guard = quotient[0];
    result.sticky = |(value & below);
    return result;
  endfunction

  shifted_t shifted_re;
  shifted_t shifted_im;

  always_ff @(posedge clk) begin
    shifted_re <= rounding_shift(p_re, stage_shift[STAGES-2]);
    shifted_im <= rounding_shift(p_im, stage_shift[STAGES-2]);
  end

  // S6 OUTPUT REGISTER

  function automatic logic [13:0] round_saturate(shifted_t value);
    logic round_up;
    round_up = value.guard & (value.sticky | value.quotient[0]);
    if (!value.fits)
      return value.negative ? 14'h2000 : 14'h1FFF;
    else if (value.quotient == 14'h1FFF && round_up)
      return 14'h1FFF;
    else
      return value.quotient + 14'(round_up);
  endfunction

  logic product;

  assign product = stage_valid[STAGES-1] & ~rst;

  always_ff @(posedge clk) begin
    prod_valid <= product;
    prod_lane <= product ? stage_lane[STAGES-1] : 3'd0;
    prod_term <= product ? stage_term[STAGES-1] : 2'd0;
    prod_data <= product ? {round_saturate(shifted_re), round_saturate(shifted_im)} : 28'd0;
  end

endmodule
