// Region clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sg13g2_lgcp_1 u_gate (
    .CLK (clk),
    .GATE(enable),
    .GCLK(gated_clk)
  );

endmodule
