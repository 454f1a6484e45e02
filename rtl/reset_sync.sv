// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic first_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b1;
      rst         <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      rst         <= first_stage;
    end
  end

endmodule
