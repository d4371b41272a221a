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

  // Previous-level slot for position p of level l (adder g takes 3g to
  // 3g+2, the rest pass on). Rows are ranked by estimated arrival, in tenths
  // of an XOR delay, so the latest third of the compressed rows enters each
  // adder at its last input, one XOR from the sum, and the rows passed on
  // are the latest of all.
  function automatic int source(int level, int position);
    int arrival [ROWS];
    int next_arrival [ROWS];
    int order [ROWS];
    int count;
    int groups;
    int key;
    int slot;
    int first_arrival;
    int last_arrival;
    int found;
    found = position;
    count = ROWS;
    for (int r = 0; r < ROWS; r++) begin
      arrival[r] = 0;
    end
    for (int l = 1; l <= level; l++) begin
      for (int r = 0; r < count; r++) begin
        order[r] = r;
      end
      for (int r = 1; r < count; r++) begin
        key = order[r];
        slot = r;
        while (slot > 0 && arrival[order[slot-1]] > arrival[key]) begin
          order[slot] = order[slot-1];
          slot--;
        end
        order[slot] = key;
      end
      groups = count / 3;
      if (l == level) begin
        if (position < 3 * groups) begin
          found = (position % 3 == 2) ? order[2*groups + position/3] : order[2*(position/3) + position%3];
        end else begin
          found = order[position];
        end
        break;
      end
      for (int g = 0; g < groups; g++) begin
        first_arrival = arrival[order[2*g]] > arrival[order[2*g+1]] ? arrival[order[2*g]] : arrival[order[2*g+1]];
        last_arrival = arrival[order[2*groups+g]];
        next_arrival[2*g] = (first_arrival + 10 > last_arrival ? first_arrival + 10 : last_arrival) + 10;
        next_arrival[2*g+1] = (first_arrival > last_arrival ? first_arrival : last_arrival) + 8;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_arrival[r-groups] = arrival[order[r]];
      end
      count = count - groups;
      for (int r = 0; r < count; r++) begin
        arrival[r] = next_arrival[r];
      end
    end
    return found;
  endfunction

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
        localparam int FIRST = source(l, 3*g);
        localparam int SECOND = source(l, 3*g+1);
        localparam int THIRD = source(l, 3*g+2);
        logic [WIDTH-1:0] first, second, third, majority;

        assign first = g_level[l-1].level_rows[FIRST];
        assign second = g_level[l-1].level_rows[SECOND];
        assign third = g_level[l-1].level_rows[THIRD];
        assign majority = (first & second) | (first & third) | (second & third);
        assign level_rows[2*g] = (first ^ second) ^ third;
        assign level_rows[2*g+1] = majority << 1;
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        localparam int PASSED = source(l, r);

        assign level_rows[r-GROUPS] = g_level[l-1].level_rows[PASSED];
      end
    end
  end

  assign reduced = g_level[LEVELS].level_rows[1:0];

endmodule
