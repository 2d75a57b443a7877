// Reset of the L2 link state, asserted only by a power-on reset: both reset ports low together at
// OVERLAP consecutive edges of the core clock. Each port enters its own two-flop synchronizer, so a
// shorter overlap, at the ports or at any skew between them inside the block, leaves the link running.
module link_reset #(
  parameter int OVERLAP = 16
) (
  input  logic clk,             // core_clk
  input  logic core_rst_n,      // port, asynchronous
  input  logic fabric_rst_n,    // port, asynchronous
  input  logic test_mode,       // bypass, so that the ports control reset in scan test
  output logic rst_n            // synchronous to clk
);

  // Plain synchronizers, not cleared by the ports, so a short pulse can only be sampled or missed.
  logic core_high;
  logic fabric_high;

  cdc_sync u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_high)
  );

  cdc_sync u_fabric_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_rst_n),
    .q     (fabric_high)
  );

  // OVERLAP
  // One bit an edge, so the count needs no reset of its own and is known OVERLAP edges after the
  // ports are, also in a four-state simulation.
  logic [OVERLAP-1:0] both_low_q;
  logic               rst_n_q;

  always_ff @(posedge clk) begin
    both_low_q <= {both_low_q[OVERLAP-2:0], !core_high && !fabric_high};
    rst_n_q    <= !(&both_low_q);
  end

  assign rst_n = test_mode ? (core_rst_n || fabric_rst_n) : rst_n_q;

endmodule
