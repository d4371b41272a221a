// Carry-save reduction of equally wide rows to a sum row and a carry row.
module npa_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0]      reduced     // {carry, sum}, total modulo 2^WIDTH
);

  // Each level turns every full group of three rows into two.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  if (ROWS < 2) begin : g_rows_check
    $error("npa_csa_tree needs at least two rows");
  end

  // LEVELS
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (l == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] first, second, third, majority;

        assign first = g_level[l-1].level_rows[3*g];
        assign second = g_level[l-1].level_rows[3*g+1];
        assign third = g_level[l-1].level_rows[3*g+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign level_rows[2*g] = first ^ second ^ third;
        assign level_rows[2*g+1] = majority << 1;
      end

      // Rows left over from the groups, often constants, go on unchanged
      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign level_rows[r-GROUPS] = g_level[l-1].level_rows[r];
      end
    end
  end

  assign reduced = g_level[LEVELS].level_rows[1:0];

endmodule
