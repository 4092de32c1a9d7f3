// Clock gate stand-in for the bank read proof

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Pass the clock, so that gated data registers load every cycle. They
  // hold read data only, which the property does not look at.
  assign gated_clk = clk;

endmodule
