// Shifts a random pattern through every scan chain of a gate netlist and checks it at each scan output.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP
  localparam string LEVEL = "top";
  localparam int CHAINS = 20;
`else
  localparam string LEVEL = "slice";
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN = 200;         // bits compared at each output
  localparam real PERIOD = 10.0;        // shift clock, 100 MHz

  // CLOCK AND TEST CONTROLS
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DUT
  // Every functional input is held low, since only the chains are under test.
`ifdef TOP
  npa_top dut (
    .clk_core      (clk),
    .clk_fab       (clk),
    .rst_core_n    (1'b0),
    .rst_fab_n     (1'b0),
    .smp_valid     (8'd0),
    .smp_data      (128'd0),
    .tap_valid     (),
    .tap_data      (),
    .sts_valid     (),
    .sts_data      (),
    .sts_ready     (1'b0),
    .ctx_in_valid  (1'b0),
    .ctx_in_data   (64'd0),
    .ctx_in_ready  (),
    .ctx_out_valid (),
    .ctx_out_data  (),
    .ctx_out_ready (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  npa_slice dut (
    .clk_core       (clk),
    .rst_n          (1'b0),
    .smp_valid      (1'b0),
    .smp_data       (16'd0),
    .tap_valid      (),
    .tap_data       (),
    .cfg_lambda     (16'd0),
    .cfg_lambda_inv (18'd0),
    .cfg_freeze     (4'd0),
    .cfg_dir        (1'b0),
    .cfg_load       (1'b0),
    .evt_valid      (),
    .evt_track      (),
    .evt_kind       (),
    .ctx_req_valid  (1'b0),
    .ctx_req_ready  (),
    .ctx_req_write  (1'b0),
    .ctx_req_sel    (1'b0),
    .ctx_req_last   (1'b0),
    .ctx_req_addr   (7'd0),
    .ctx_req_wdata  (64'd0),
    .ctx_rsp_valid  (),
    .ctx_rsp_rdata  (),
    .spare_out      (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // CHAIN LENGTHS
  // The length of chain k comes from plusarg +length<k>=N, taken from the flow's chain reports.
  int length [CHAINS];
  int longest = 0;
  int missing = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      value = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value)) length[k] = value;
      if (value <= 0) begin
        $display("FAIL scan shift %s: no length for chain %0d", LEVEL, k);
        missing++;
      end
      if (length[k] > longest) longest = length[k];
    end
  end

  // SHIFT
  // Bit t enters at rising edge t. After a chain of L elements it is at the output just before
  // rising edge t + L, inverted when L is odd, since every SDFH stores and drives QN.
  logic [CHAINS-1:0] shifted [$];
  logic [CHAINS-1:0] observed [$];
  int errors [CHAINS];
  int compared [CHAINS];
  int wrong = 0;

  initial begin
    #1;
    if (missing) $finish;
    for (int t = 0; t < longest + PATTERN; t++) begin
      @(negedge clk);
      scan_in = CHAINS'({$urandom, $urandom});
      shifted.push_back(scan_in);
      #(PERIOD / 2 - 0.5);
      observed.push_back(scan_out);
    end

    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
      compared[k] = 0;
      for (int t = length[k]; t < longest + PATTERN; t++) begin
        logic [CHAINS-1:0] sent;
        logic [CHAINS-1:0] seen;
        sent = shifted[t - length[k]];
        seen = observed[t];
        compared[k]++;
        if (seen[k] !== (length[k] % 2 ? ~sent[k] : sent[k])) errors[k]++;
      end
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", k, length[k], compared[k], errors[k]);
      wrong += errors[k];
      if (compared[k] < PATTERN) wrong++;
    end
    if (wrong == 0) begin
      $display("PASS scan shift %s: %0d chains, the longest of %0d elements, at least %0d bits through each",
               LEVEL, CHAINS, longest, PATTERN);
    end else begin
      $display("FAIL scan shift %s: %0d wrong bits over %0d chains", LEVEL, wrong, CHAINS);
    end
    $finish;
  end

endmodule
