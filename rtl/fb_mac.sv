// Eight-tap polyphase multiply-accumulate of a real tap against a complex sample.
module fb_mac #(
  parameter int SHIFT = 16,                 // rounding shift of the 40-bit sum
  parameter int OW = 18,                    // saturated output width
  parameter bit HOLD = 1'b1                 // keep the output until the next sum, else 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 first,       // with the first tap and sample of a sum
  input  logic                 last,        // with the last one
  input  logic signed [20:0]   h,
  input  logic signed [15:0]   x_i,
  input  logic signed [15:0]   x_q,
  output logic                 valid,
  output logic signed [OW-1:0] y_i,
  output logic signed [OW-1:0] y_q
);

  // PARTIAL PRODUCTS
  // The sample is cut into 6, 5 and 5 bits, so that each partial product
  // fits one stage.
  logic signed [26:0] hi_i;
  logic signed [25:0] mid_i;
  logic signed [25:0] lo_i;
  logic signed [26:0] hi_q;
  logic signed [25:0] mid_q;
  logic signed [25:0] lo_q;
  logic               first_p;
  logic               last_p;

  always_ff @(posedge clk) begin
    hi_i  <= h * $signed(x_i[15:10]);
    mid_i <= h * $signed({1'b0, x_i[9:5]});
    lo_i  <= h * $signed({1'b0, x_i[4:0]});
    hi_q  <= h * $signed(x_q[15:10]);
    mid_q <= h * $signed({1'b0, x_q[9:5]});
    lo_q  <= h * $signed({1'b0, x_q[4:0]});
  end

  // ACCUMULATE
  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;
  logic               done;                 // the sums are complete

  always_ff @(posedge clk) begin
    acc_i <= (first_p ? 40'sd0 : acc_i) + (40'(hi_i) <<< 10) + (40'(mid_i) <<< 5) + 40'(lo_i);
    acc_q <= (first_p ? 40'sd0 : acc_q) + (40'(hi_q) <<< 10) + (40'(mid_q) <<< 5) + 40'(lo_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_p <= 1'b0;
      last_p  <= 1'b0;
      done    <= 1'b0;
      valid   <= 1'b0;
    end else begin
      first_p <= first;
      last_p  <= last;
      done    <= last_p;
      valid   <= done;
    end
  end

  // ROUND AND SATURATE
  function automatic logic signed [OW-1:0] narrow(input logic signed [39:0] v);
    logic                    up;
    logic signed [40-SHIFT:0] q;
    up = v[SHIFT-1] & ((|v[SHIFT-2:0]) | v[SHIFT]);
    q  = (41-SHIFT)'(v >>> SHIFT) + (41-SHIFT)'(up);
    if (q > (41-SHIFT)'((1 << (OW - 1)) - 1))
      narrow = OW'((1 << (OW - 1)) - 1);
    else if (q < -(41-SHIFT)'(1 << (OW - 1)))
      narrow = OW'(1 << (OW - 1));
    else
      narrow = OW'(q);
  endfunction

  always_ff @(posedge clk) begin
    if (done) begin
      y_i <= narrow(acc_i);
      y_q <= narrow(acc_q);
    end else if (!HOLD) begin
      y_i <= '0;
      y_q <= '0;
    end
  end

endmodule
