// Shared formats and reset values of the noise-predictor engine.
package npa_pkg;

  // CONTEXT WORD LAYOUT
  localparam int P_BITS = 21;           // p00, p01, p11, s21.16
  localparam int W_BITS = 18;           // w0, w1, s18.16
  localparam int S_BITS = 24;           // variance, u24.22
  localparam int CTX_BITS = 7;          // {direction, track, pattern}

  // RESET AND INVALID-CONTEXT VALUES
  localparam logic [P_BITS-1:0] P_DIAG_INIT = 21'h080000;   // 8.0
  localparam logic [S_BITS-1:0] S_INIT = 24'h040000;        // 0.0625
  localparam logic [63:0] MAT_WORD_INIT = {1'b0, P_DIAG_INIT, {P_BITS{1'b0}}, P_DIAG_INIT};
  localparam logic [63:0] TAP_WORD_INIT = {4'b0, {W_BITS{1'b0}}, {W_BITS{1'b0}}, S_INIT};

  // CONFIGURATION RESET VALUES
  localparam logic [15:0] LAMBDA_INIT = 16'hFF00;
  localparam logic [17:0] LAMBDA_INV_INIT = 18'h10101;

  // EVENT KINDS
  localparam logic [1:0] EVT_UPDATE = 2'd0;
  localparam logic [1:0] EVT_SKIP = 2'd1;
  localparam logic [1:0] EVT_FROZEN = 2'd2;

endpackage
