// Four-state run of npa_top that flags any control output left unknown once reset has acted.
`timescale 1ns / 1ps

module fourstate_tb;

  localparam int SLICES = 8;
  localparam real CORE_MIN_NS = 32.5;   // minimum rst_core_n low time
  localparam int RUN_CYCLES = 400;      // clk_core cycles after the core reset ends

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  initial begin
    #0.5;
    forever begin
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  // The fabric clock's edges never line up with the core clock's.
  initial begin
    #0.3;
    forever begin
      clk_fab = 1'b1;
      #1.25;
      clk_fab = 1'b0;
      #1.25;
    end
  end

  // DUT
  logic [7:0] smp_valid = '0;
  logic [127:0] smp_data = '0;
  wire [7:0] tap_valid;
  wire [415:0] tap_data;
  wire sts_valid;
  wire [31:0] sts_data;
  logic sts_ready = 1'b1;
  logic ctx_in_valid = 1'b0;
  logic [63:0] ctx_in_data = '0;
  wire ctx_in_ready;
  wire ctx_out_valid;
  wire [63:0] ctx_out_data;
  logic ctx_out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  npa_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .sts_valid     (sts_valid),
    .sts_data      (sts_data),
    .sts_ready     (sts_ready),
    .ctx_in_valid  (ctx_in_valid),
    .ctx_in_data   (ctx_in_data),
    .ctx_in_ready  (ctx_in_ready),
    .ctx_out_valid (ctx_out_valid),
    .ctx_out_data  (ctx_out_data),
    .ctx_out_ready (ctx_out_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUT CHECK
  // Checking starts when the fabric reset ends, by which time both resets have been low for
  // longer than their minimum lengths.
  logic checking = 1'b0;
  int unknown = 0;
  int core_checks = 0;
  int fab_checks = 0;
  int tap_words = 0;
  int status_beats = 0;
  int save_words = 0;

  task automatic check_controls(string edge_name);
    if ($isunknown(tap_valid) || $isunknown(sts_valid) || $isunknown(ctx_in_ready) ||
        $isunknown(ctx_out_valid) || $isunknown(scan_out)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%0.1f ns, %s: tap_valid %b sts_valid %b ctx_in_ready %b ctx_out_valid %b scan_out %b",
                 $realtime, edge_name, tap_valid, sts_valid, ctx_in_ready, ctx_out_valid, scan_out);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      check_controls("clk_core");
      core_checks++;
      if (!$isunknown(tap_valid)) tap_words += $countones(tap_valid);
    end
  end

  always @(posedge clk_fab) begin
    if (checking) begin
      check_controls("clk_fab");
      fab_checks++;
      if (sts_valid === 1'b1 && sts_ready) status_beats++;
      if (ctx_out_valid === 1'b1 && ctx_out_ready) save_words++;
    end
  end

  // TRAFFIC
  // Samples every other cycle on every stream, with a status request now and then on stream 0.
  function automatic logic [15:0] sample_word();
    logic [9:0] noise;
    noise = 10'($urandom_range(1022)) - 10'd511;
    return {2'($urandom_range(3)), 4'($urandom_range(15)), noise};
  endfunction

  task automatic send_samples(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (cycle % 2 == 0) begin
        smp_valid = '1;
        for (int k = 0; k < SLICES; k++) smp_data[16*k +: 16] = sample_word();
        if (cycle % 64 == 0) smp_data[15:0] = {2'd0, 4'd3, 10'h200};
        if (cycle % 64 == 2) smp_data[15:0] = 16'h0080;
      end else begin
        smp_valid = '0;
      end
    end
    smp_valid = '0;
  endtask

  // A save of one context, to move words through the context FIFOs.
  task automatic send_save(int slice, int context_index);
    @(negedge clk_fab);
    ctx_in_valid = 1'b1;
    ctx_in_data = {1'b1, 3'd0, 49'd0, 3'(slice), 1'b0, 7'(context_index)};
    do @(posedge clk_fab); while (ctx_in_ready !== 1'b1);
    @(negedge clk_fab);
    ctx_in_valid = 1'b0;
  endtask

  // RUN
  initial begin
    #(CORE_MIN_NS + 8.0);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    checking = 1'b1;
    #(CORE_MIN_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    fork
      send_samples(RUN_CYCLES / 2);
      begin
        send_save(3, 5);
        send_save(6, 77);
      end
    join
    repeat (RUN_CYCLES / 2) @(negedge clk_core);
    checking = 1'b0;
    if (unknown == 0 && tap_words > 0) begin
      $display("PASS fourstate: control outputs known at %0d clk_core and %0d clk_fab edges after reset; %0d taps words, %0d status beats, %0d save words",
               core_checks, fab_checks, tap_words, status_beats, save_words);
    end else begin
      $display("FAIL fourstate: %0d edges with an unknown control output of %0d clk_core and %0d clk_fab edges; %0d taps words",
               unknown, core_checks, fab_checks, tap_words);
    end
    $finish;
  end

endmodule
