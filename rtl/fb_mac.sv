// Eight-tap polyphase multiply-accumulate of a real tap against a complex sample.
module fb_mac #(
  parameter int SHIFT = 16,                 // rounding shift of the 40-bit sum
  parameter int RW = 41 - SHIFT             // rounded, not yet saturated
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 first,       // with the first tap and sample of a sum
  input  logic                 last,        // with the last one
  input  logic signed [20:0]   h,
  input  logic signed [15:0]   x_i,
  input  logic signed [15:0]   x_q,
  output logic                 valid,
  output logic signed [RW-1:0] y_i,
  output logic signed [RW-1:0] y_q
);

  // PARTIAL PRODUCTS
  // Each product is cut at the sample's low byte, so that the multiply and
  // the sum fall in separate stages.
  logic signed [28:0] hi_i;
  logic signed [28:0] lo_i;
  logic signed [28:0] hi_q;
  logic signed [28:0] lo_q;
  logic               first_p;
  logic               last_p;

  always_ff @(posedge clk) begin
    hi_i <= h * $signed(x_i[15:8]);
    lo_i <= h * $signed({1'b0, x_i[7:0]});
    hi_q <= h * $signed(x_q[15:8]);
    lo_q <= h * $signed({1'b0, x_q[7:0]});
  end

  // ACCUMULATE
  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;
  logic               done;

  always_ff @(posedge clk) begin
    acc_i <= (first_p ? 40'sd0 : acc_i) + (40'(hi_i) <<< 8) + 40'(lo_i);
    acc_q <= (first_p ? 40'sd0 : acc_q) + (40'(hi_q) <<< 8) + 40'(lo_q);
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

  // ROUND
  logic up_i;
  logic up_q;

  assign up_i = acc_i[SHIFT-1] & ((|acc_i[SHIFT-2:0]) | acc_i[SHIFT]);
  assign up_q = acc_q[SHIFT-1] & ((|acc_q[SHIFT-2:0]) | acc_q[SHIFT]);

  always_ff @(posedge clk) begin
    y_i <= RW'(acc_i >>> SHIFT) + RW'(up_i);
    y_q <= RW'(acc_q >>> SHIFT) + RW'(up_q);
  end

endmodule
