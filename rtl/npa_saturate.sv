// Clamp of a signed value to a narrower signed or unsigned range.
module npa_saturate #(
  parameter int IN_WIDTH = 21,
  parameter int OUT_WIDTH = 20,
  parameter bit UNSIGNED_RANGE = 1'b0
) (
  input  logic [IN_WIDTH-1:0]  value,       // two's complement
  output logic [OUT_WIDTH-1:0] result
);

  logic negative;
  logic overflow;

  assign negative = value[IN_WIDTH-1];

  if (UNSIGNED_RANGE) begin : g_unsigned

    assign overflow = |value[IN_WIDTH-2:OUT_WIDTH];
    assign result = negative ? '0 : (overflow ? '1 : value[OUT_WIDTH-1:0]);

  end else begin : g_signed

    assign overflow = (value[IN_WIDTH-1:OUT_WIDTH-1] != '0) && (value[IN_WIDTH-1:OUT_WIDTH-1] != '1);
    assign result = overflow ? {negative, {(OUT_WIDTH - 1){~negative}}} : value[OUT_WIDTH-1:0];

  end

endmodule
