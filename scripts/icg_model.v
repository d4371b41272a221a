// Integrated clock gate of the ASAP7 library, for simulations whose cell models come from Liberty.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The slice's clock tree stage moves its gates to ICGx2 in SLVT.
module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
