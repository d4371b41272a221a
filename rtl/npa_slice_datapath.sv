// Update arithmetic of the slice from the issued sample to the write-back words.
module npa_slice_datapath #(
  parameter int UPDATE_INTERVAL = 4
) (
  input  logic              clk_core,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              issue_valid,
  input  logic [6:0]        issue_ctx,
  input  logic              issue_ctx_valid,
  input  logic signed [9:0] issue_n,
  input  logic signed [9:0] issue_n1,
  input  logic signed [9:0] issue_n2,
  input  logic [15:0]       issue_lambda,
  input  logic [17:0]       issue_lambda_inv,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]       mat_rdata,
  input  logic [63:0]       tap_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]       flight_valid,
  output logic [15:0][6:0]  flight_ctx,
  output logic              wr_valid,
  output logic [6:0]        wr_ctx,
  output logic [63:0]       wr_mat,
  output logic [63:0]       wr_tap
);

  import npa_pkg::*;

  // STAGE VALID BITS AND CLOCK GATES
  logic [17:2] stage_valid;
  logic [16:1] stage_enable;
  logic [16:1] stage_clk;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[16:2], issue_valid};
    end
  end

  assign stage_enable = {stage_valid[16:2], issue_valid};

  for (genvar k = 1; k <= 16; k++) begin : g_stage_gate
    npa_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // CARRIED OPERANDS
  // A register named with the suffix _sK, or element K of a *_stage array,
  // is loaded at the end of stage K and is clocked by stage_clk[K].
  logic [6:0]  context_stage [1:16];
  logic [62:0] matrix_stage [2:13];       // {p11, p01, p00}
  logic [35:0] taps_stage [2:14];         // {w1, w0}
  logic [23:0] variance_stage [2:10];
  logic [15:0] lambda_stage [1:8];
  logic [17:0] lambda_inv_stage [1:14];
  logic [9:0]  noise_stage [1:4];
  logic [19:0] regressor_stage [1:4];     // {n2, n1}
  logic        context_valid_s1;

  logic [6:0]  context_s1;
  logic [9:0]  noise_s1;
  logic [19:0] regressor_s1;
  logic [15:0] lambda_s1;
  logic [17:0] lambda_inv_s1;
  logic [62:0] matrix_s2;
  logic [35:0] taps_s2;
  logic [23:0] variance_s2;

  always_ff @(posedge stage_clk[1]) begin
    context_s1 <= issue_ctx;
    context_valid_s1 <= issue_ctx_valid;
    noise_s1 <= issue_n;
    regressor_s1 <= {issue_n2, issue_n1};
    lambda_s1 <= issue_lambda;
    lambda_inv_s1 <= issue_lambda_inv;
  end

  // S2 READ DATA
  // A context whose valid bit is clear reads as the initial words.
  always_ff @(posedge stage_clk[2]) begin
    matrix_s2 <= context_valid_s1 ? mat_rdata[62:0] : MAT_WORD_INIT[62:0];
    taps_s2 <= context_valid_s1 ? tap_rdata[59:24] : TAP_WORD_INIT[59:24];
    variance_s2 <= context_valid_s1 ? tap_rdata[23:0] : TAP_WORD_INIT[23:0];
  end

  assign context_stage[1] = context_s1;
  assign noise_stage[1] = noise_s1;
  assign regressor_stage[1] = regressor_s1;
  assign lambda_stage[1] = lambda_s1;
  assign lambda_inv_stage[1] = lambda_inv_s1;
  assign matrix_stage[2] = matrix_s2;
  assign taps_stage[2] = taps_s2;
  assign variance_stage[2] = variance_s2;

  for (genvar k = 2; k <= 16; k++) begin : g_context_pipe
    logic [6:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= context_stage[k-1];
    end
    assign context_stage[k] = held;
  end

  for (genvar k = 3; k <= 13; k++) begin : g_matrix_pipe
    logic [62:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= matrix_stage[k-1];
    end
    assign matrix_stage[k] = held;
  end

  for (genvar k = 3; k <= 14; k++) begin : g_taps_pipe
    logic [35:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= taps_stage[k-1];
    end
    assign taps_stage[k] = held;
  end

  for (genvar k = 3; k <= 10; k++) begin : g_variance_pipe
    logic [23:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= variance_stage[k-1];
    end
    assign variance_stage[k] = held;
  end

  for (genvar k = 2; k <= 8; k++) begin : g_lambda_pipe
    logic [15:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= lambda_stage[k-1];
    end
    assign lambda_stage[k] = held;
  end

  for (genvar k = 2; k <= 14; k++) begin : g_lambda_inv_pipe
    logic [17:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= lambda_inv_stage[k-1];
    end
    assign lambda_inv_stage[k] = held;
  end

  for (genvar k = 2; k <= 4; k++) begin : g_noise_pipe
    logic [9:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= noise_stage[k-1];
    end
    assign noise_stage[k] = held;
  end

  for (genvar k = 2; k <= 4; k++) begin : g_regressor_pipe
    logic [19:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= regressor_stage[k-1];
    end
    assign regressor_stage[k] = held;
  end

  // OPERAND VIEWS
  logic signed [20:0] p00_s2, p01_s2, p11_s2;
  logic signed [17:0] w0_s3, w1_s3;
  logic signed [9:0]  n1_s2, n2_s2, n1_s3, n2_s3, n1_s4, n2_s4;

  assign p00_s2 = matrix_stage[2][20:0];
  assign p01_s2 = matrix_stage[2][41:21];
  assign p11_s2 = matrix_stage[2][62:42];
  assign w0_s3 = taps_stage[3][17:0];
  assign w1_s3 = taps_stage[3][35:18];
  assign n1_s2 = regressor_stage[2][9:0];
  assign n2_s2 = regressor_stage[2][19:10];
  assign n1_s3 = regressor_stage[3][9:0];
  assign n2_s3 = regressor_stage[3][19:10];
  assign n1_s4 = regressor_stage[4][9:0];
  assign n2_s4 = regressor_stage[4][19:10];

  // PRODUCT TERMS
  // Each product arrives as a sum row and a carry row from its multiplier.
  // The rows are cut to the width of the result they join, which is exact
  // modulo that width because every result below fits its width.
  logic [1:0][31:0] a1_rows, a2_rows, a3_rows, a4_rows;
  logic [1:0][28:0] b1_rows, b2_rows;
  logic [1:0][30:0] c1_rows, c2_rows;
  logic [1:0][39:0] d1_rows, d2_rows, d3_rows;
  logic [1:0][33:0] f1_rows, f2_rows;
  logic [1:0][27:0] h_rows;
  logic [1:0][25:0] m1_rows, m2_rows;
  logic [1:0][41:0] v_rows;
  logic [1:0][38:0] k1_rows, k2_rows, k3_rows;
  logic [1:0][38:0] l1_rows, l2_rows;
  logic [1:0][39:0] e1_rows, e2_rows, e3_rows;

  // Operands of later products
  logic signed [19:0] pi0_s4, pi1_s4, pi0_s5, pi1_s5;
  logic signed [13:0] error_s5;
  logic [14:0] fraction_s8;
  logic [8:0]  seed_s8, seed_s9, seed_s10;
  logic signed [24:0] diff_s8, diff_s9;
  logic [16:0] one_minus_lambda_s9;
  logic [16:0] complement_s10;
  logic [15:0] reciprocal_s12, reciprocal_s13;
  logic [65:0] outer_gain_stage [9:12];    // {G'11, G'01, G'00}
  logic [43:0] error_gain_stage [9:13];    // {F'1, F'0}
  logic [65:0] outer_gain_s9, outer_gain_s12;
  logic [43:0] error_gain_s9, error_gain_s13;
  logic [65:0] matrix_pre_s14;             // {Q11, Q01, Q00}

  // MULTIPLIERS
  if (UPDATE_INTERVAL == 2) begin : g_share_2

    // Each multiplier pairs one odd-stage and one even-stage product.
    logic [1:0][31:0] product_1, product_2;
    logic [1:0][33:0] product_3, product_4;
    logic [1:0][30:0] product_5, product_6;
    logic [1:0][25:0] product_7, product_8;
    logic [1:0][39:0] product_9, product_10, product_11, product_12, product_13;
    logic [1:0][41:0] product_14;

    npa_mul #(.PRODUCTS(2), .A_WIDTH(21), .B_WIDTH(10), .OUT_WIDTH(32)) u_mul_1 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[4], stage_valid[3]}),
      .operand_a    ({21'(w0_s3), p00_s2}),
      .operand_b    ({n1_s3, n1_s2}),
      .product      (product_1)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(21), .B_WIDTH(10), .OUT_WIDTH(32)) u_mul_2 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[4], stage_valid[3]}),
      .operand_a    ({21'(w1_s3), p01_s2}),
      .operand_b    ({n2_s3, n2_s2}),
      .product      (product_2)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(21), .B_WIDTH(14), .OUT_WIDTH(34)) u_mul_3 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[6], stage_valid[3]}),
      .operand_a    ({21'(pi0_s5), p01_s2}),
      .operand_b    ({error_s5, 14'(n1_s2)}),
      .product      (product_3)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(21), .B_WIDTH(14), .OUT_WIDTH(34)) u_mul_4 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[6], stage_valid[3]}),
      .operand_a    ({21'(pi1_s5), p11_s2}),
      .operand_b    ({error_s5, 14'(n2_s2)}),
      .product      (product_4)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(20), .B_WIDTH(14), .OUT_WIDTH(31)) u_mul_5 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[6], stage_valid[5]}),
      .operand_a    ({20'(error_s5), pi0_s4}),
      .operand_b    ({error_s5, 14'(n1_s4)}),
      .product      (product_5)
    );

    npa_mul #(.PRODUCTS(1), .A_WIDTH(20), .B_WIDTH(10), .OUT_WIDTH(31)) u_mul_6 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[5]),
      .operand_a    (pi1_s4),
      .operand_b    (n2_s4),
      .product      (product_6)
    );

    npa_mul #(.PRODUCTS(1), .A_WIDTH(17), .B_WIDTH(10), .OUT_WIDTH(26)) u_mul_7 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[9]),
      .operand_a    ({2'b01, fraction_s8}),
      .operand_b    ({1'b0, seed_s8}),
      .product      (product_7)
    );

    npa_mul #(.PRODUCTS(1), .A_WIDTH(18), .B_WIDTH(10), .OUT_WIDTH(26)) u_mul_8 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[11]),
      .operand_a    ({1'b0, complement_s10}),
      .operand_b    ({1'b0, seed_s10}),
      .product      (product_8)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(22), .B_WIDTH(20), .OUT_WIDTH(40)) u_mul_9 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[13], stage_valid[6]}),
      .operand_a    ({outer_gain_s12[21:0], 22'(pi0_s5)}),
      .operand_b    ({20'({1'b0, reciprocal_s12}), pi0_s5}),
      .product      (product_9)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(22), .B_WIDTH(20), .OUT_WIDTH(40)) u_mul_10 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[13], stage_valid[6]}),
      .operand_a    ({outer_gain_s12[43:22], 22'(pi0_s5)}),
      .operand_b    ({20'({1'b0, reciprocal_s12}), pi1_s5}),
      .product      (product_10)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(22), .B_WIDTH(20), .OUT_WIDTH(40)) u_mul_11 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[13], stage_valid[6]}),
      .operand_a    ({outer_gain_s12[65:44], 22'(pi1_s5)}),
      .operand_b    ({20'({1'b0, reciprocal_s12}), pi1_s5}),
      .product      (product_11)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(22), .B_WIDTH(19), .OUT_WIDTH(40)) u_mul_12 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[15], stage_valid[14]}),
      .operand_a    ({matrix_pre_s14[21:0], error_gain_s13[21:0]}),
      .operand_b    ({1'b0, lambda_inv_stage[14], 19'({1'b0, reciprocal_s13})}),
      .product      (product_12)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(22), .B_WIDTH(19), .OUT_WIDTH(40)) u_mul_13 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[15], stage_valid[14]}),
      .operand_a    ({matrix_pre_s14[43:22], error_gain_s13[43:22]}),
      .operand_b    ({1'b0, lambda_inv_stage[14], 19'({1'b0, reciprocal_s13})}),
      .product      (product_13)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(25), .B_WIDTH(19), .OUT_WIDTH(42)) u_mul_14 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[15], stage_valid[10]}),
      .operand_a    ({25'($signed(matrix_pre_s14[65:44])), diff_s9}),
      .operand_b    ({1'b0, lambda_inv_stage[14], 19'({1'b0, one_minus_lambda_s9})}),
      .product      (product_14)
    );

    assign a1_rows = product_1;
    assign b1_rows = {product_1[1][28:0], product_1[0][28:0]};
    assign a2_rows = product_2;
    assign b2_rows = {product_2[1][28:0], product_2[0][28:0]};
    assign a3_rows = {product_3[1][31:0], product_3[0][31:0]};
    assign f1_rows = product_3;
    assign a4_rows = {product_4[1][31:0], product_4[0][31:0]};
    assign f2_rows = product_4;
    assign c1_rows = product_5;
    assign h_rows = {product_5[1][27:0], product_5[0][27:0]};
    assign c2_rows = product_6;
    assign m1_rows = product_7;
    assign m2_rows = product_8;
    assign k1_rows = {product_9[1][38:0], product_9[0][38:0]};
    assign d1_rows = product_9;
    assign k2_rows = {product_10[1][38:0], product_10[0][38:0]};
    assign d2_rows = product_10;
    assign k3_rows = {product_11[1][38:0], product_11[0][38:0]};
    assign d3_rows = product_11;
    assign e1_rows = product_12;
    assign l1_rows = {product_12[1][38:0], product_12[0][38:0]};
    assign e2_rows = product_13;
    assign l2_rows = {product_13[1][38:0], product_13[0][38:0]};
    assign e3_rows = {product_14[1][39:0], product_14[0][39:0]};
    assign v_rows = product_14;

  end else begin : g_share_4

    // Each multiplier serves up to four products within three stages.
    logic [1:0][39:0] product_1, product_2, product_3;
    logic [1:0][33:0] product_4, product_5;
    logic [1:0][27:0] product_6;
    logic [1:0][41:0] product_7;
    logic [1:0][39:0] product_8, product_9, product_10;

    npa_mul #(.PRODUCTS(4), .A_WIDTH(21), .B_WIDTH(20), .OUT_WIDTH(40)) u_mul_1 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[6:3]),
      .operand_a    ({21'(pi0_s5), 21'(pi0_s4), 21'(w0_s3), p00_s2}),
      .operand_b    ({pi0_s5, 20'(n1_s4), 20'(n1_s3), 20'(n1_s2)}),
      .product      (product_1)
    );

    npa_mul #(.PRODUCTS(4), .A_WIDTH(21), .B_WIDTH(20), .OUT_WIDTH(40)) u_mul_2 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[6:3]),
      .operand_a    ({21'(pi0_s5), 21'(pi1_s4), 21'(w1_s3), p01_s2}),
      .operand_b    ({pi1_s5, 20'(n2_s4), 20'(n2_s3), 20'(n2_s2)}),
      .product      (product_2)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(21), .B_WIDTH(20), .OUT_WIDTH(40)) u_mul_3 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[6], stage_valid[3]}),
      .operand_a    ({21'(pi1_s5), p01_s2}),
      .operand_b    ({pi1_s5, 20'(n1_s2)}),
      .product      (product_3)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(21), .B_WIDTH(14), .OUT_WIDTH(34)) u_mul_4 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[6], stage_valid[3]}),
      .operand_a    ({21'(pi0_s5), p11_s2}),
      .operand_b    ({error_s5, 14'(n2_s2)}),
      .product      (product_4)
    );

    npa_mul #(.PRODUCTS(2), .A_WIDTH(20), .B_WIDTH(14), .OUT_WIDTH(34)) u_mul_5 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[9], stage_valid[6]}),
      .operand_a    ({20'({2'b01, fraction_s8}), pi1_s5}),
      .operand_b    ({14'({1'b0, seed_s8}), error_s5}),
      .product      (product_5)
    );

    npa_mul #(.PRODUCTS(1), .A_WIDTH(14), .B_WIDTH(14), .OUT_WIDTH(28)) u_mul_6 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[6]),
      .operand_a    (error_s5),
      .operand_b    (error_s5),
      .product      (product_6)
    );

    npa_mul #(.PRODUCTS(3), .A_WIDTH(25), .B_WIDTH(18), .OUT_WIDTH(42)) u_mul_7 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       ({stage_valid[13], stage_valid[11], stage_valid[10]}),
      .operand_a    ({25'($signed(outer_gain_s12[21:0])), 25'({1'b0, complement_s10}), diff_s9}),
      .operand_b    ({18'({1'b0, reciprocal_s12}), 18'({1'b0, seed_s10}), {1'b0, one_minus_lambda_s9}}),
      .product      (product_7)
    );

    npa_mul #(.PRODUCTS(3), .A_WIDTH(22), .B_WIDTH(19), .OUT_WIDTH(40)) u_mul_8 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[15:13]),
      .operand_a    ({matrix_pre_s14[21:0], error_gain_s13[21:0], outer_gain_s12[43:22]}),
      .operand_b    ({{1'b0, lambda_inv_stage[14]}, 19'({1'b0, reciprocal_s13}), 19'({1'b0, reciprocal_s12})}),
      .product      (product_8)
    );

    npa_mul #(.PRODUCTS(3), .A_WIDTH(22), .B_WIDTH(19), .OUT_WIDTH(40)) u_mul_9 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[15:13]),
      .operand_a    ({matrix_pre_s14[43:22], error_gain_s13[43:22], outer_gain_s12[65:44]}),
      .operand_b    ({{1'b0, lambda_inv_stage[14]}, 19'({1'b0, reciprocal_s13}), 19'({1'b0, reciprocal_s12})}),
      .product      (product_9)
    );

    npa_mul #(.PRODUCTS(1), .A_WIDTH(22), .B_WIDTH(19), .OUT_WIDTH(40)) u_mul_10 (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .select       (stage_valid[15]),
      .operand_a    (matrix_pre_s14[65:44]),
      .operand_b    ({1'b0, lambda_inv_stage[14]}),
      .product      (product_10)
    );

    assign a1_rows = {product_1[1][31:0], product_1[0][31:0]};
    assign b1_rows = {product_1[1][28:0], product_1[0][28:0]};
    assign c1_rows = {product_1[1][30:0], product_1[0][30:0]};
    assign d1_rows = product_1;
    assign a2_rows = {product_2[1][31:0], product_2[0][31:0]};
    assign b2_rows = {product_2[1][28:0], product_2[0][28:0]};
    assign c2_rows = {product_2[1][30:0], product_2[0][30:0]};
    assign d2_rows = product_2;
    assign a3_rows = {product_3[1][31:0], product_3[0][31:0]};
    assign d3_rows = product_3;
    assign a4_rows = {product_4[1][31:0], product_4[0][31:0]};
    assign f1_rows = product_4;
    assign f2_rows = product_5;
    assign m1_rows = {product_5[1][25:0], product_5[0][25:0]};
    assign h_rows = product_6;
    assign v_rows = product_7;
    assign m2_rows = {product_7[1][25:0], product_7[0][25:0]};
    assign k1_rows = {product_7[1][38:0], product_7[0][38:0]};
    assign k2_rows = {product_8[1][38:0], product_8[0][38:0]};
    assign l1_rows = {product_8[1][38:0], product_8[0][38:0]};
    assign e1_rows = product_8;
    assign k3_rows = {product_9[1][38:0], product_9[0][38:0]};
    assign l2_rows = {product_9[1][38:0], product_9[0][38:0]};
    assign e2_rows = product_9;
    assign e3_rows = product_10;

  end

  // S4 PI
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] a0_sum, a1_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][31:0] a0_reduced, a1_reduced;
  logic [19:0] pi0_saturated, pi1_saturated;

  npa_csa_tree #(.ROWS(5), .WIDTH(32)) u_a0_tree (
    .rows    ({32'd1024, a2_rows, a1_rows}),
    .reduced (a0_reduced)
  );

  npa_csa_tree #(.ROWS(5), .WIDTH(32)) u_a1_tree (
    .rows    ({32'd1024, a4_rows, a3_rows}),
    .reduced (a1_reduced)
  );

  assign a0_sum = a0_reduced[0] + a0_reduced[1];
  assign a1_sum = a1_reduced[0] + a1_reduced[1];

  npa_saturate #(.IN_WIDTH(21), .OUT_WIDTH(20)) u_pi0_clamp (
    .value  (a0_sum[31:11]),
    .result (pi0_saturated)
  );

  npa_saturate #(.IN_WIDTH(21), .OUT_WIDTH(20)) u_pi1_clamp (
    .value  (a1_sum[31:11]),
    .result (pi1_saturated)
  );

  always_ff @(posedge stage_clk[4]) begin
    pi0_s4 <= pi0_saturated;
    pi1_s4 <= pi1_saturated;
  end

  always_ff @(posedge stage_clk[5]) begin
    pi0_s5 <= pi0_s4;
    pi1_s5 <= pi1_s4;
  end

  // S5 ERROR
  // verilator lint_off UNUSEDSIGNAL
  logic signed [28:0] error_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][28:0] error_reduced;
  logic [13:0] error_saturated;

  // Each product row is subtracted as its complement plus one, so the
  // rounding constant 8192 grows by 4 and fills the zero bits below n.
  npa_csa_tree #(.ROWS(5), .WIDTH(29)) u_error_tree (
    .rows    ({29'($signed({noise_stage[4], 16'd8196})), ~b2_rows, ~b1_rows}),
    .reduced (error_reduced)
  );

  assign error_sum = error_reduced[0] + error_reduced[1];

  npa_saturate #(.IN_WIDTH(15), .OUT_WIDTH(14)) u_error_clamp (
    .value  (error_sum[28:14]),
    .result (error_saturated)
  );

  always_ff @(posedge stage_clk[5]) begin
    error_s5 <= error_saturated;
  end

  // S6 DENOMINATOR
  logic [1:0][30:0] denominator_reduced;
  logic signed [30:0] denominator_s6;

  npa_csa_tree #(.ROWS(5), .WIDTH(31)) u_denominator_tree (
    .rows    ({31'({1'b0, lambda_stage[5], 7'b0}), c2_rows, c1_rows}),
    .reduced (denominator_reduced)
  );

  always_ff @(posedge stage_clk[6]) begin
    denominator_s6 <= denominator_reduced[0] + denominator_reduced[1];
  end

  // S7 NORMALIZATION AND OUTER PRODUCTS
  // Keep this stage to the floor and the normalization, so that the
  // denominator clamp can later be added beside the leading-one detect.
  logic [14:0] fraction;
  logic [3:0]  exponent;
  logic [14:0] fraction_s7;
  logic [3:0]  exponent_s7;
  logic [38:0] g00_s7, g11_s7;          // squares, never negative
  logic signed [39:0] g01_s7;
  logic signed [33:0] f0_s7, f1_s7;
  logic [26:0] square_s7;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [39:0] g00_sum, g11_sum;
  logic signed [27:0] square_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign g00_sum = d1_rows[0] + d1_rows[1];
  assign g11_sum = d3_rows[0] + d3_rows[1];
  assign square_sum = h_rows[0] + h_rows[1];

  npa_normalize u_normalize (
    .denominator (denominator_s6),
    .fraction    (fraction),
    .exponent    (exponent)
  );

  always_ff @(posedge stage_clk[7]) begin
    fraction_s7 <= fraction;
    exponent_s7 <= exponent;
    g00_s7 <= g00_sum[38:0];
    g01_s7 <= d2_rows[0] + d2_rows[1];
    g11_s7 <= g11_sum[38:0];
    f0_s7 <= f1_rows[0] + f1_rows[1];
    f1_s7 <= f2_rows[0] + f2_rows[1];
    square_s7 <= square_sum[26:0];
  end

  // S8 SEED AND VARIANCE DIFFERENCE
  logic [8:0]  seed;
  logic [23:0] square_saturated;
  logic [1:0]  fine_shift_s8;

  npa_recip_seed u_seed (
    .index (fraction_s7[14:9]),
    .seed  (seed)
  );

  npa_saturate #(.IN_WIDTH(28), .OUT_WIDTH(24), .UNSIGNED_RANGE(1'b1)) u_square_clamp (
    .value  ({1'b0, square_s7}),
    .result (square_saturated)
  );

  always_ff @(posedge stage_clk[8]) begin
    fraction_s8 <= fraction_s7;
    seed_s8 <= seed;
    fine_shift_s8 <= exponent_s7[1:0];
    diff_s8 <= $signed({1'b0, square_saturated}) - $signed({1'b0, variance_stage[7]});
  end

  // S8 AND S9 GAIN EXPONENT
  // G is scaled by 2^-(12 + ed) and F by 2^-(9 + ed), with ed = exponent - 8.
  npa_shift_round #(.IN_WIDTH(40), .OFFSET(3)) u_shift_g00 (
    .clk_coarse   (stage_clk[8]),
    .clk_fine     (stage_clk[9]),
    .value        ({1'b0, g00_s7}),
    .coarse_shift (exponent_s7[3:2]),
    .fine_shift   (fine_shift_s8),
    .result       (outer_gain_s9[21:0])
  );

  npa_shift_round #(.IN_WIDTH(40), .OFFSET(3)) u_shift_g01 (
    .clk_coarse   (stage_clk[8]),
    .clk_fine     (stage_clk[9]),
    .value        (g01_s7),
    .coarse_shift (exponent_s7[3:2]),
    .fine_shift   (fine_shift_s8),
    .result       (outer_gain_s9[43:22])
  );

  npa_shift_round #(.IN_WIDTH(40), .OFFSET(3)) u_shift_g11 (
    .clk_coarse   (stage_clk[8]),
    .clk_fine     (stage_clk[9]),
    .value        ({1'b0, g11_s7}),
    .coarse_shift (exponent_s7[3:2]),
    .fine_shift   (fine_shift_s8),
    .result       (outer_gain_s9[65:44])
  );

  npa_shift_round #(.IN_WIDTH(34), .OFFSET(0)) u_shift_f0 (
    .clk_coarse   (stage_clk[8]),
    .clk_fine     (stage_clk[9]),
    .value        (f0_s7),
    .coarse_shift (exponent_s7[3:2]),
    .fine_shift   (fine_shift_s8),
    .result       (error_gain_s9[21:0])
  );

  npa_shift_round #(.IN_WIDTH(34), .OFFSET(0)) u_shift_f1 (
    .clk_coarse   (stage_clk[8]),
    .clk_fine     (stage_clk[9]),
    .value        (f1_s7),
    .coarse_shift (exponent_s7[3:2]),
    .fine_shift   (fine_shift_s8),
    .result       (error_gain_s9[43:22])
  );

  assign outer_gain_stage[9] = outer_gain_s9;
  assign error_gain_stage[9] = error_gain_s9;
  assign outer_gain_s12 = outer_gain_stage[12];
  assign error_gain_s13 = error_gain_stage[13];

  for (genvar k = 10; k <= 12; k++) begin : g_outer_gain_pipe
    logic [65:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= outer_gain_stage[k-1];
    end
    assign outer_gain_stage[k] = held;
  end

  for (genvar k = 10; k <= 13; k++) begin : g_error_gain_pipe
    logic [43:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= error_gain_stage[k-1];
    end
    assign error_gain_stage[k] = held;
  end

  // S9 CARRIED TERMS
  always_ff @(posedge stage_clk[9]) begin
    seed_s9 <= seed_s8;
    diff_s9 <= diff_s8;
    one_minus_lambda_s9 <= 17'h10000 - 17'(lambda_stage[8]);
  end

  // S10 NEWTON-RAPHSON FIRST PRODUCT
  // h = M1 / 2^8 stays below 2^17, so t = 131071 - h is a complement.
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] m1_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign m1_sum = m1_rows[0] + m1_rows[1];

  always_ff @(posedge stage_clk[10]) begin
    seed_s10 <= seed_s9;
    complement_s10 <= ~m1_sum[24:8];
  end

  // S11 VARIANCE
  // verilator lint_off UNUSEDSIGNAL
  logic signed [41:0] variance_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][41:0] variance_reduced;
  logic [23:0] variance_saturated;
  logic [23:0] variance_new_stage [11:16];
  logic [23:0] variance_new_s11, variance_new_s16;

  npa_csa_tree #(.ROWS(3), .WIDTH(42)) u_variance_tree (
    .rows    ({42'({1'b0, variance_stage[10], 16'd32768}), v_rows}),
    .reduced (variance_reduced)
  );

  assign variance_sum = variance_reduced[0] + variance_reduced[1];

  npa_saturate #(.IN_WIDTH(26), .OUT_WIDTH(24), .UNSIGNED_RANGE(1'b1)) u_variance_clamp (
    .value  (variance_sum[41:16]),
    .result (variance_saturated)
  );

  always_ff @(posedge stage_clk[11]) begin
    variance_new_s11 <= variance_saturated;
  end

  assign variance_new_stage[11] = variance_new_s11;
  assign variance_new_s16 = variance_new_stage[16];

  for (genvar k = 12; k <= 16; k++) begin : g_variance_new_pipe
    logic [23:0] held;
    always_ff @(posedge stage_clk[k]) begin
      held <= variance_new_stage[k-1];
    end
    assign variance_new_stage[k] = held;
  end

  // S12 RECIPROCAL MANTISSA
  // r_m stays below 2^16 for every mantissa, so sixteen bits are kept.
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] m2_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][25:0] m2_reduced;

  npa_csa_tree #(.ROWS(3), .WIDTH(26)) u_m2_tree (
    .rows    ({26'd256, m2_rows}),
    .reduced (m2_reduced)
  );

  assign m2_sum = m2_reduced[0] + m2_reduced[1];

  always_ff @(posedge stage_clk[12]) begin
    reciprocal_s12 <= m2_sum[24:9];
  end

  always_ff @(posedge stage_clk[13]) begin
    reciprocal_s13 <= reciprocal_s12;
  end

  // S14 MATRIX BEFORE SCALING
  // verilator lint_off UNUSEDSIGNAL
  logic signed [38:0] q00_sum, q01_sum, q11_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][38:0] q00_reduced, q01_reduced, q11_reduced;
  logic [21:0] q00_saturated, q01_saturated, q11_saturated;

  // The product rows are subtracted as complements, hence 32768 + 2.
  npa_csa_tree #(.ROWS(3), .WIDTH(39)) u_q00_tree (
    .rows    ({39'($signed({matrix_stage[13][20:0], 16'd32770})), ~k1_rows}),
    .reduced (q00_reduced)
  );

  npa_csa_tree #(.ROWS(3), .WIDTH(39)) u_q01_tree (
    .rows    ({39'($signed({matrix_stage[13][41:21], 16'd32770})), ~k2_rows}),
    .reduced (q01_reduced)
  );

  npa_csa_tree #(.ROWS(3), .WIDTH(39)) u_q11_tree (
    .rows    ({39'($signed({matrix_stage[13][62:42], 16'd32770})), ~k3_rows}),
    .reduced (q11_reduced)
  );

  assign q00_sum = q00_reduced[0] + q00_reduced[1];
  assign q01_sum = q01_reduced[0] + q01_reduced[1];
  assign q11_sum = q11_reduced[0] + q11_reduced[1];

  npa_saturate #(.IN_WIDTH(23), .OUT_WIDTH(22)) u_q00_clamp (
    .value  (q00_sum[38:16]),
    .result (q00_saturated)
  );

  npa_saturate #(.IN_WIDTH(23), .OUT_WIDTH(22)) u_q01_clamp (
    .value  (q01_sum[38:16]),
    .result (q01_saturated)
  );

  npa_saturate #(.IN_WIDTH(23), .OUT_WIDTH(22)) u_q11_clamp (
    .value  (q11_sum[38:16]),
    .result (q11_saturated)
  );

  always_ff @(posedge stage_clk[14]) begin
    matrix_pre_s14 <= {q11_saturated, q01_saturated, q00_saturated};
  end

  // S15 TAPS AND MATRIX FALLBACK
  // verilator lint_off UNUSEDSIGNAL
  logic signed [38:0] w0_sum, w1_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][38:0] w0_reduced, w1_reduced;
  logic [17:0] w0_saturated, w1_saturated;
  logic [62:0] fallback;
  logic [35:0] taps_new_s15, taps_new_s16;
  logic [62:0] fallback_s15, fallback_s16;

  npa_csa_tree #(.ROWS(3), .WIDTH(39)) u_w0_tree (
    .rows    ({39'($signed({taps_stage[14][17:0], 16'd32768})), l1_rows}),
    .reduced (w0_reduced)
  );

  npa_csa_tree #(.ROWS(3), .WIDTH(39)) u_w1_tree (
    .rows    ({39'($signed({taps_stage[14][35:18], 16'd32768})), l2_rows}),
    .reduced (w1_reduced)
  );

  assign w0_sum = w0_reduced[0] + w0_reduced[1];
  assign w1_sum = w1_reduced[0] + w1_reduced[1];

  npa_saturate #(.IN_WIDTH(23), .OUT_WIDTH(18)) u_w0_clamp (
    .value  (w0_sum[38:16]),
    .result (w0_saturated)
  );

  npa_saturate #(.IN_WIDTH(23), .OUT_WIDTH(18)) u_w1_clamp (
    .value  (w1_sum[38:16]),
    .result (w1_saturated)
  );

  for (genvar j = 0; j < 3; j++) begin : g_fallback
    npa_saturate #(.IN_WIDTH(22), .OUT_WIDTH(21)) u_clamp (
      .value  (matrix_pre_s14[22*j+21:22*j]),
      .result (fallback[21*j+20:21*j])
    );
  end

  always_ff @(posedge stage_clk[15]) begin
    taps_new_s15 <= {w1_saturated, w0_saturated};
    fallback_s15 <= fallback;
  end

  always_ff @(posedge stage_clk[16]) begin
    taps_new_s16 <= taps_new_s15;
    fallback_s16 <= fallback_s15;
  end

  // S16 SCALED MATRIX
  // verilator lint_off UNUSEDSIGNAL
  logic signed [39:0] n00_sum, n01_sum, n11_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][39:0] n00_reduced, n01_reduced, n11_reduced;
  logic [2:0]  scaled_fits;
  logic [62:0] scaled_s16;
  logic        scaled_fits_s16;

  npa_csa_tree #(.ROWS(3), .WIDTH(40)) u_n00_tree (
    .rows    ({40'd32768, e1_rows}),
    .reduced (n00_reduced)
  );

  npa_csa_tree #(.ROWS(3), .WIDTH(40)) u_n01_tree (
    .rows    ({40'd32768, e2_rows}),
    .reduced (n01_reduced)
  );

  npa_csa_tree #(.ROWS(3), .WIDTH(40)) u_n11_tree (
    .rows    ({40'd32768, e3_rows}),
    .reduced (n11_reduced)
  );

  assign n00_sum = n00_reduced[0] + n00_reduced[1];
  assign n01_sum = n01_reduced[0] + n01_reduced[1];
  assign n11_sum = n11_reduced[0] + n11_reduced[1];

  assign scaled_fits[0] = (n00_sum[39:36] == '0) || (n00_sum[39:36] == '1);
  assign scaled_fits[1] = (n01_sum[39:36] == '0) || (n01_sum[39:36] == '1);
  assign scaled_fits[2] = (n11_sum[39:36] == '0) || (n11_sum[39:36] == '1);

  always_ff @(posedge stage_clk[16]) begin
    scaled_s16 <= {n11_sum[36:16], n01_sum[36:16], n00_sum[36:16]};
    scaled_fits_s16 <= &scaled_fits;
  end

  // S17 SATURATION SELECT AND PACK
  // A matrix with any element out of range is written unscaled, all three
  // elements together, to keep it symmetric and positive definite.
  assign wr_valid = stage_valid[17];
  assign wr_ctx = context_stage[16];
  assign wr_mat = {1'b0, scaled_fits_s16 ? scaled_s16 : fallback_s16};
  assign wr_tap = {4'b0, taps_new_s16, variance_new_s16};

  // IN-FLIGHT VIEW
  assign flight_valid = stage_valid[17:2];

  for (genvar i = 0; i < 16; i++) begin : g_flight
    assign flight_ctx[i] = context_stage[i+1];
  end

endmodule
