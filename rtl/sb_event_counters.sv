// Eight 32-bit event counters of the core domain.
module sb_event_counters (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0][5:0] increment,      // events per counter and cycle
  output logic [255:0]  counts            // counter 7 in the top word
);

  // INCREMENT REGISTER
  // Events are counted one cycle late, which keeps the event logic off the adders and gates.
  logic [7:0][5:0] increment_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // COUNTERS
  for (genvar counter = 0; counter < 8; counter++) begin : g_counter
    logic        enable;
    logic        counter_clock;
    logic [31:0] count_q;

    assign enable = increment_q[counter] != 6'd0 || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(increment_q[counter]);
      end
    end

    assign counts[32*counter +: 32] = count_q;
  end

endmodule
