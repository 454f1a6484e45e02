// Stream capture: pin registers, the slot window and its commit.
module stream_capture #(
  parameter bit IS_RX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tvalid,
  input  logic [31:0] tdata,
  input  logic        accept,
  input  logic        grid,
  input  logic [7:0]  fc,
  output logic        beat,
  output logic        commit_valid,
  output logic [31:0] commit_data,
  output logic        err_missing,
  output logic        err_extra
);

  localparam int PH0 = 5;  // window bit of ph 0 in the commit cycle

  logic [31:0] sample;
  logic [31:0] held;
  logic [10:0] history;  // taken beats of the 11 cycles before this one
  logic        take;
  logic [11:0] window;
  logic        none;
  logic        several;
  logic        extra;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      beat <= 1'b0;
    else
      beat <= tvalid;
  end

  always_ff @(posedge clk)
    sample <= tdata;

  // HISTORY
  assign take = beat & accept;

  // Before the grid the RX history keeps only the newest beat, so that RX
  // beats ahead of the one that sets the grid are never judged.
  always_ff @(posedge clk) begin
    if (rst)
      history <= '0;
    else if (IS_RX && !grid)
      history <= {10'b0, take};
    else
      history <= {history[9:0], take};
  end

  always_ff @(posedge clk)
    if (take)
      held <= sample;

  // COMMIT
  always_ff @(posedge clk) begin
    if (rst)
      commit_valid <= 1'b0;
    else
      commit_valid <= grid & accept & (fc % 8'd12 == 8'd4);
  end

  assign window = {history, take};

  always_comb begin
    none    = 1'b1;
    several = 1'b0;
    for (int i = 0; i < 12; i++) begin
      several = several | (window[i] & ~none);
      none    = none & ~window[i];
    end
  end

  // An RX beat anywhere but ph 0 is extra, which covers two beats as well.
  assign extra = IS_RX ? |(window & ~(12'b1 << PH0)) : several;

  assign commit_data = take ? sample : (|history ? held : 32'b0);

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      err_missing <= 1'b0;
      err_extra   <= 1'b0;
    end else begin
      err_missing <= commit_valid & none;
      err_extra   <= commit_valid & extra;
    end
  end

endmodule
