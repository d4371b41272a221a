// Compare of one context against a set of occupied context entries.
module npa_flight_match #(
  parameter int ENTRIES = 16
) (
  input  logic                    [6:0] ctx,
  input  logic [ENTRIES-1:0]            entry_valid,
  input  logic [ENTRIES-1:0][6:0]       entry_ctx,
  output logic                          hit
);

  logic [ENTRIES-1:0] entry_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_hit[i] = entry_valid[i] & (entry_ctx[i] == ctx);
    end
  end

  assign hit = |entry_hit;

endmodule
