// Clamps of pi0 and pi1 as written and as mutated, fed by every matrix word and every history the contract allows.
module pi_clamp_proof (
  input logic [20:0] p00,
  input logic [20:0] p01,
  input logic [20:0] p11,
  input logic [9:0]  n1,
  input logic [9:0]  n2
);

  // PI = P X, ROUNDED AS IN S4
  logic signed [31:0] a0_sum;
  logic signed [31:0] a1_sum;

  assign a0_sum = $signed(p00) * $signed(n1) + $signed(p01) * $signed(n2) + 32'sd1024;
  assign a1_sum = $signed(p01) * $signed(n1) + $signed(p11) * $signed(n2) + 32'sd1024;

  // CLAMPS
  logic [19:0] pi0_written;
  logic [19:0] pi0_mutated;
  logic [19:0] pi1_written;
  logic [19:0] pi1_mutated;

  npa_saturate #(.IN_WIDTH(21), .OUT_WIDTH(20)) u_pi0_written (
    .value  (a0_sum[31:11]),
    .result (pi0_written)
  );

  npa_saturate_mutant #(.IN_WIDTH(21), .OUT_WIDTH(20)) u_pi0_mutated (
    .value  (a0_sum[31:11]),
    .result (pi0_mutated)
  );

  npa_saturate #(.IN_WIDTH(21), .OUT_WIDTH(20)) u_pi1_written (
    .value  (a1_sum[31:11]),
    .result (pi1_written)
  );

  npa_saturate_mutant #(.IN_WIDTH(21), .OUT_WIDTH(20)) u_pi1_mutated (
    .value  (a1_sum[31:11]),
    .result (pi1_mutated)
  );

  // CONTRACT AND PROPERTY
  // A restore can write any matrix word, so P is left free. Code -512 is a header, which the top never forwards
  // as a sample, so no history holds it.
  always_comb begin
`ifdef CONTRACT
    assume (n1 != 10'h200);
    assume (n2 != 10'h200);
`endif
    assert (pi0_mutated == pi0_written);
    assert (pi1_mutated == pi1_written);
  end

endmodule
