// Clock gate: kit ICG cell, enable forced on in reset
module lz_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_enable,
  output logic gated_clk
);

  // Synchronous-reset flops behind the gate must see edges while their
  // domain is in reset, so the enable is forced on then.
  logic enable_or_reset;

  assign enable_or_reset = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable_or_reset),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
