// Shift-simulation models of the clock gate, which Liberty import leaves out, and of the lockup latch.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_dllrq_1 (
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B,
  output reg  Q
);

  always_latch begin
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;
  end

endmodule
