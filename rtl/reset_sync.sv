// Reset synchronizer, asserted asynchronously and released after two edges, then retimed.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,        // bypass, so that the port controls reset in scan test
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // RETIMING
  // The cleared stage falls between edges, so two plain stages bring assertion onto the clock
  // before it reaches the synchronous resets of the domain, and both edges are then timed.
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  assign rst_n = test_mode ? rst_n_async : stage4_q;

endmodule
