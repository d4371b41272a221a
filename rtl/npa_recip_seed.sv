// Reciprocal seed table over the top six fraction bits of the mantissa.
module npa_recip_seed (
  input  logic [5:0] index,
  output logic [8:0] seed     // u10.9, always 257 to 508
);

  // Entry i is 1/(1 + (i + 0.5)/64) rounded to nine fraction bits.
  function automatic logic [575:0] build_table();
    logic [575:0] entries;
    for (int i = 0; i < 64; i++) begin
      entries[9*i +: 9] = 9'((2 * 65536 + 129 + 2 * i) / (2 * (129 + 2 * i)));
    end
    return entries;
  endfunction

  localparam logic [575:0] SEED_TABLE = build_table();

  assign seed = SEED_TABLE[9*index +: 9];

endmodule
