// Range floor and normalization of the denominator.
module npa_normalize (
  input  logic [30:0] denominator,   // s31.23
  output logic [14:0] fraction,      // mantissa bits below the leading one
  output logic [3:0]  exponent       // leading-one position less 15
);

  logic below_floor;
  logic [29:15] higher_set;
  logic [29:15] leading;
  logic [14:0] selected_fraction;
  logic [3:0] selected_exponent;

  // FLOOR
  assign below_floor = denominator[30] | ~|denominator[29:15];

  // LEADING ONE
  // A one-hot select keeps the path to two levels after the prefix OR.
  assign higher_set[29] = 1'b0;

  for (genvar i = 15; i <= 28; i++) begin : g_higher
    assign higher_set[i] = |denominator[29:i+1];
  end

  assign leading = denominator[29:15] & ~higher_set;

  // MANTISSA SELECT
  always_comb begin
    selected_fraction = '0;
    selected_exponent = '0;
    for (int i = 15; i <= 29; i++) begin
      selected_fraction = selected_fraction | ({15{leading[i]}} & denominator[i-1 -: 15]);
      selected_exponent = selected_exponent | ({4{leading[i]}} & 4'(i - 15));
    end
  end

  // The floor value 2^15 normalizes to a zero fraction and exponent.
  assign fraction = below_floor ? '0 : selected_fraction;
  assign exponent = below_floor ? '0 : selected_exponent;

endmodule
