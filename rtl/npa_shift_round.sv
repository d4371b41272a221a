// Exponent shift, rounding and saturation of an outer product over two stages.
module npa_shift_round #(
  parameter int IN_WIDTH = 40,
  parameter int OFFSET = 3       // fixed part of the right shift less one
) (
  input  logic              clk_coarse,
  input  logic              clk_fine,
  input  logic [IN_WIDTH-1:0] value,          // signed
  input  logic [1:0]        coarse_shift,     // exponent bits 3:2, first stage
  input  logic [1:0]        fine_shift,       // exponent bits 1:0, second stage
  output logic [21:0]       result            // s22.16
);

  localparam int KEEP_WIDTH = 26;

  logic signed [IN_WIDTH-1:0] coarse_value;
  logic [KEEP_WIDTH-1:0] coarse_clamped;
  logic signed [KEEP_WIDTH-1:0] coarse_register;
  logic signed [KEEP_WIDTH-1:0] fine_value;
  logic signed [KEEP_WIDTH:0] rounded;
  logic [21:0] saturated;

  // COARSE SHIFT
  // Clamping to 26 bits here keeps every saturated result, since the
  // second stage shifts by at most three more bits before it rounds.
  assign coarse_value = $signed(value) >>> (OFFSET + 4 * coarse_shift);

  npa_saturate #(
    .IN_WIDTH  (IN_WIDTH),
    .OUT_WIDTH (KEEP_WIDTH)
  ) u_coarse_clamp (
    .value  (coarse_value),
    .result (coarse_clamped)
  );

  always_ff @(posedge clk_coarse) begin
    coarse_register <= coarse_clamped;
  end

  // FINE SHIFT AND ROUND
  assign fine_value = coarse_register >>> fine_shift;
  assign rounded = (KEEP_WIDTH + 1)'(fine_value + 1) >>> 1;

  npa_saturate #(
    .IN_WIDTH  (KEEP_WIDTH + 1),
    .OUT_WIDTH (22)
  ) u_round_clamp (
    .value  (rounded),
    .result (saturated)
  );

  always_ff @(posedge clk_fine) begin
    result <= saturated;
  end

endmodule
