// Pipelined multiplier shared by products that start in different stages.
module npa_mul #(
  parameter int PRODUCTS = 2,
  parameter int A_WIDTH = 21,
  parameter int B_WIDTH = 10,
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH,
  localparam int DIGITS = (B_WIDTH + 1) / 2
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [PRODUCTS-1:0]                 select,        // start-stage valid bits
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0]    operand_a,     // signed
  input  logic [PRODUCTS-1:0][B_WIDTH-1:0]    operand_b,     // signed
  output logic [1:0][OUT_WIDTH-1:0]           product        // {carry, sum}, total modulo 2^OUT_WIDTH
);

  logic [A_WIDTH-1:0] a_selected;
  logic [B_WIDTH-1:0] b_selected;
  logic [A_WIDTH+1:0] a_extended;              // {sign, a, 0}
  logic [2*DIGITS:0] b_extended;               // {sign extension, b, 0}
  logic [DIGITS:0][OUT_WIDTH-1:0] rows;
  logic [DIGITS-1:0] negative;
  logic [1:0][OUT_WIDTH-1:0] reduced;
  logic gated_clk;

  // The last digit's negate bit shares the constant row below bit A_WIDTH.
  if (2 * DIGITS - 2 >= A_WIDTH) begin : g_width_check
    $error("npa_mul needs B_WIDTH no larger than A_WIDTH");
  end

  // OPERAND SELECT
  if (PRODUCTS == 1) begin : g_single
    assign a_selected = operand_a[0];
    assign b_selected = operand_b[0];
  end else begin : g_shared
    always_comb begin
      a_selected = '0;
      b_selected = '0;
      for (int i = 0; i < PRODUCTS; i++) begin
        a_selected = a_selected | ({A_WIDTH{select[i]}} & operand_a[i]);
        b_selected = b_selected | ({B_WIDTH{select[i]}} & operand_b[i]);
      end
    end
  end

  assign a_extended = {a_selected[A_WIDTH-1], a_selected, 1'b0};
  assign b_extended = {(2 * DIGITS)'($signed(b_selected)), 1'b0};

  // RADIX-4 BOOTH ROWS
  // Row j holds digit j times a in one's complement, with its sign bit
  // inverted so that every sign extension folds into one constant row. The
  // negate bit that completes the two's complement goes into the next row.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] triplet;
    logic one, two;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] partial;
    logic [OUT_WIDTH-1:0] shifted;

    assign triplet = b_extended[2*j +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet == 3'b100) || (triplet == 3'b011);
    assign negative[j] = triplet[2];

    assign magnitude = ({(A_WIDTH + 1){one}} & a_extended[A_WIDTH+1:1])
                     | ({(A_WIDTH + 1){two}} & a_extended[A_WIDTH:0]);
    assign partial = magnitude ^ {(A_WIDTH + 1){negative[j]}};
    assign shifted = OUT_WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * j);

    if (j == 0) begin : g_first
      assign rows[j] = shifted;
    end else begin : g_next
      assign rows[j] = shifted | (OUT_WIDTH'(negative[j-1]) << (2 * j - 2));
    end
  end

  // CONSTANT ROW
  function automatic logic [OUT_WIDTH-1:0] sign_constant();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (OUT_WIDTH'(1) << (2 * j + A_WIDTH));
    end
    return total;
  endfunction

  assign rows[DIGITS] = sign_constant() | (OUT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // FIRST CYCLE
  npa_csa_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (OUT_WIDTH)
  ) u_tree (
    .rows    (rows),
    .reduced (reduced)
  );

  npa_clock_gate u_gate (
    .clk         (clk),
    .enable      (|select),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    product <= reduced;
  end

  // SHARING CHECK
  // The issue rule keeps the start stages of one multiplier exclusive. It
  // holds from the first reset on: before the reset reaches the slice, the
  // pipeline's valid bits are whatever the flops powered up with (gate-level
  // runs start from random states). Simulation only.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert ((select & (select - 1'b1)) == '0);
    end
  end
`endif

endmodule
