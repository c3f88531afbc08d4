// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic reset_n
);

  logic       assert_n;
  logic [1:0] release_stage;

  // Keep the asynchronous clear off in shift, so these two non-scan flops
  // never reset the scan chains behind them.
  assign assert_n = rst_n | bypass;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge assert_n) begin
    if (!assert_n) begin
      release_stage <= '0;
    end
    else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign reset_n = release_stage[1] | bypass;

endmodule
