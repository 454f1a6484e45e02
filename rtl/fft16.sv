// Twiddle multiplier and last radix-4 pass of the 16-point transform, forward or inverse.
module fft16 #(
  parameter bit INVERSE = 1'b0,
  parameter int W = 21                      // width of A and B parts
) (
  input  logic                    clk,
  input  logic                    rst,

  // twiddle: B = nW(A * T(p), 16), read 8 cycles after tw_go
  input  logic                    tw_go,
  input  logic signed [W-1:0]     tw_a_i,
  input  logic signed [W-1:0]     tw_a_q,
  input  logic [3:0]              tw_p,
  output logic signed [W-1:0]     tw_b_i,
  output logic signed [W-1:0]     tw_b_q,

  // last pass: y = n16(sum of x_n rotated by n * e, 4), 2 cycles after cb_go
  input  logic                    cb_go,
  input  logic [1:0]              cb_e,
  input  logic [3:0][W-1:0]       cb_x_i,
  input  logic [3:0][W-1:0]       cb_x_q,
  output logic                    cb_valid,
  output logic signed [15:0]      cb_y_i,
  output logic signed [15:0]      cb_y_q
);

  localparam int AW = W + 18;               // product sum
  localparam int FW = W + 2;                // last-pass sum

  // TWIDDLE TABLE
  // round(65536 cos(2 pi p / 16)) and round(65536 sin(2 pi p / 16)) for the
  // p = n1 q2 that occur: 0, 1, 2, 3, 4, 6 and 9.
  function automatic logic signed [17:0] cos_table(input logic [3:0] p);
    case (p)
      4'd0:    cos_table = 18'sd65536;
      4'd1:    cos_table = 18'sd60547;
      4'd2:    cos_table = 18'sd46341;
      4'd3:    cos_table = 18'sd25080;
      4'd6:    cos_table = -18'sd46341;
      4'd9:    cos_table = -18'sd60547;
      default: cos_table = 18'sd0;
    endcase
  endfunction

  function automatic logic signed [17:0] sin_table(input logic [3:0] p);
    case (p)
      4'd1:    sin_table = 18'sd25080;
      4'd2:    sin_table = 18'sd46341;
      4'd3:    sin_table = 18'sd60547;
      4'd4:    sin_table = 18'sd65536;
      4'd6:    sin_table = 18'sd46341;
      4'd9:    sin_table = -18'sd25080;
      default: sin_table = 18'sd0;
    endcase
  endfunction

  // TWIDDLE OPERAND
  logic signed [W-1:0] a_i;
  logic signed [W-1:0] a_q;
  logic [3:0]          p_q;
  logic [1:0]          step;

  always_ff @(posedge clk)
    if (tw_go) begin
      a_i <= tw_a_i;
      a_q <= tw_a_q;
      p_q <= tw_p;
    end

  always_ff @(posedge clk) begin
    if (rst)
      step <= 2'd0;
    else if (tw_go)
      step <= 2'd0;
    else
      step <= step + 2'd1;
  end

  // The four products run one a cycle: aI*C, aQ*(+-S), aI*(-+S), aQ*C.
  // Steps 0 and 1 sum to B.I and steps 2 and 3 to B.Q.
  logic signed [W-1:0] mul_x;
  logic signed [17:0]  mul_y;
  logic signed [17:0]  sin_signed;

  assign sin_signed = (INVERSE ^ step[1]) ? -sin_table(p_q) : sin_table(p_q);
  assign mul_x      = step[0] ? a_q : a_i;
  assign mul_y      = (step == 2'd0 || step == 2'd3) ? cos_table(p_q) : sin_signed;

  // PARTIAL PRODUCTS
  logic signed [W+5:0] pp_hi;
  logic signed [W+5:0] pp_mid;
  logic signed [W+5:0] pp_lo;
  logic [1:0]          step_p;

  always_ff @(posedge clk) begin
    pp_hi  <= mul_x * $signed(mul_y[17:12]);
    pp_mid <= mul_x * $signed({1'b0, mul_y[11:6]});
    pp_lo  <= mul_x * $signed({1'b0, mul_y[5:0]});
    step_p <= step;
  end

  // PRODUCT SUM
  logic signed [AW-1:0] acc;
  logic [1:0]           step_a;

  always_ff @(posedge clk) begin
    acc    <= (step_p[0] ? acc : '0) + (AW'(pp_hi) <<< 12) + (AW'(pp_mid) <<< 6) + AW'(pp_lo);
    step_a <= step_p;
  end

  // ROUND AND SATURATE
  // B.I and B.Q both still hold 8 cycles after tw_go.
  function automatic logic signed [W-1:0] narrow_tw(input logic signed [AW-1:0] v);
    logic                up;
    logic signed [W+2:0] q;
    up = v[15] & ((|v[14:0]) | v[16]);
    q  = (W+3)'(v >>> 16) + (W+3)'(up);
    if (q > (W+3)'((1 << (W - 1)) - 1))
      narrow_tw = W'((1 << (W - 1)) - 1);
    else if (q < -(W+3)'(1 << (W - 1)))
      narrow_tw = W'(1 << (W - 1));
    else
      narrow_tw = W'(q);
  endfunction

  always_ff @(posedge clk) begin
    if (step_a == 2'd1)
      tw_b_i <= narrow_tw(acc);
    if (step_a == 2'd3)
      tw_b_q <= narrow_tw(acc);
  end

  // LAST PASS
  // x_n is rotated by (-j)^(n e) forward and j^(n e) inverse; a negated
  // part is summed as its complement plus one.
  logic signed [FW-1:0] sum_i;
  logic signed [FW-1:0] sum_q;

  always_comb begin
    logic [1:0]          r;
    logic                swap;
    logic                neg_i;
    logic                neg_q;
    logic signed [FW-1:0] part_i;
    logic signed [FW-1:0] part_q;
    sum_i = '0;
    sum_q = '0;
    for (int n = 0; n < 4; n++) begin
      r      = 2'(n * cb_e);
      swap   = r[0];
      neg_i  = INVERSE ? r[1] ^ r[0] : r[1];
      neg_q  = INVERSE ? r[1] : r[1] ^ r[0];
      part_i = FW'($signed(swap ? cb_x_q[n] : cb_x_i[n]));
      part_q = FW'($signed(swap ? cb_x_i[n] : cb_x_q[n]));
      sum_i  = sum_i + (neg_i ? ~part_i : part_i) + FW'(neg_i);
      sum_q  = sum_q + (neg_q ? ~part_q : part_q) + FW'(neg_q);
    end
  end

  logic signed [FW-1:0] f_i;
  logic signed [FW-1:0] f_q;
  logic                 f_valid;

  always_ff @(posedge clk) begin
    f_i <= sum_i;
    f_q <= sum_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid  <= 1'b0;
      cb_valid <= 1'b0;
    end else begin
      f_valid  <= cb_go;
      cb_valid <= f_valid;
    end
  end

  // OUTPUT ROUNDING
  function automatic logic signed [15:0] narrow16(input logic signed [FW-1:0] f);
    logic signed [FW-4:0] q;
    logic                 up_f;
    up_f = f[3] & ((|f[2:0]) | f[4]);
    q    = (FW-3)'(f >>> 4) + (FW-3)'(up_f);
    if (q > (FW-3)'(32767))
      narrow16 = 16'sh7fff;
    else if (q < -(FW-3)'(32768))
      narrow16 = 16'sh8000;
    else
      narrow16 = 16'(q);
  endfunction

  always_ff @(posedge clk) begin
    cb_y_i <= f_valid ? narrow16(f_i) : '0;
    cb_y_q <= f_valid ? narrow16(f_q) : '0;
  end

endmodule
