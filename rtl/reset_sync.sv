// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic reset
);

  // Sample both edges of the reset, so that ports and logic change only
  // after a clock edge and a neighbour never sees a mid-cycle change.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
