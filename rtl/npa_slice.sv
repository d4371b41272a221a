// Noise-predictor slice serving four tracks with 128 contexts in two macros.
module npa_slice
  import npa_pkg::*;
#(
  parameter int UPDATE_INTERVAL = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,

  // SAMPLES AND TAPS
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        tap_valid,
  output logic [51:0] tap_data,

  // CONFIGURATION
  input  logic [15:0] cfg_lambda,
  input  logic [17:0] cfg_lambda_inv,
  input  logic [3:0]  cfg_freeze,
  input  logic        cfg_dir,
  input  logic        cfg_load,

  // EVENTS
  output logic        evt_valid,
  output logic [1:0]  evt_track,
  output logic [1:0]  evt_kind,

  // CONTEXT PORT
  input  logic        ctx_req_valid,
  output logic        ctx_req_ready,
  input  logic        ctx_req_write,
  input  logic        ctx_req_sel,
  input  logic        ctx_req_last,
  input  logic [6:0]  ctx_req_addr,
  input  logic [63:0] ctx_req_wdata,
  output logic        ctx_rsp_valid,
  output logic [63:0] ctx_rsp_rdata,

  // SPARE AND TEST
  output logic [3:0]  spare_out,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  // RESET PIPELINE
  // rst_n arrives from a register in the top. One register here drives the buffer tree of
  // the slice. The input register and the configuration take rst_n itself, one stage
  // ahead like the samples they hold, so a sample or a load in the first cycle after
  // reset is kept and meets the rest of the slice out of reset.
  logic rst;

  always_ff @(posedge clk_core) begin
    rst <= ~rst_n;
  end

  // INPUT REGISTER (S0)
  logic              sample_valid;
  logic [1:0]        sample_track;
  logic [3:0]        sample_pattern;
  logic signed [9:0] sample_noise;

  always_ff @(posedge clk_core) begin
    sample_valid <= rst_n & smp_valid;
    sample_track <= smp_data[15:14];
    sample_pattern <= smp_data[13:10];
    sample_noise <= smp_data[9:0];
  end

  // CONFIGURATION
  logic [15:0] lambda;
  logic [17:0] lambda_inv;
  logic [3:0]  freeze;
  logic        direction;
  logic        cfg_clk;

  npa_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      lambda <= LAMBDA_INIT;
      lambda_inv <= LAMBDA_INV_INIT;
      freeze <= 4'b0000;
      direction <= 1'b0;
    end else begin
      lambda <= cfg_lambda;
      lambda_inv <= cfg_lambda_inv;
      freeze <= cfg_freeze;
      direction <= cfg_dir;
    end
  end

  // TRACK HISTORY (S1)
  logic signed [9:0] sample_n1;
  logic signed [9:0] sample_n2;

  npa_history u_history (
    .clk_core     (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_track (sample_track),
    .sample_noise (sample_noise),
    .n1           (sample_n1),
    .n2           (sample_n2)
  );

  // ISSUE (S1)
  logic                    issue_read;
  logic                    issue_valid;
  logic [6:0]              issue_ctx;
  logic                    issue_ctx_valid;
  logic signed [9:0]       issue_n;
  logic signed [9:0]       issue_n1;
  logic signed [9:0]       issue_n2;
  logic [15:0]             issue_lambda;
  logic [17:0]             issue_lambda_inv;
  logic                    port_cycle;
  logic [15:0]             flight_valid;
  logic [15:0][6:0]        flight_ctx;
  logic                    claim_valid;
  logic [6:0]              claim_ctx;

  npa_issue #(
    .UPDATE_INTERVAL (UPDATE_INTERVAL)
  ) u_issue (
    .clk_core         (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .arrival_valid    (sample_valid),
    .arrival_track    (sample_track),
    .arrival_pattern  (sample_pattern),
    .arrival_n        (sample_noise),
    .arrival_n1       (sample_n1),
    .arrival_n2       (sample_n2),
    .cfg_dir          (direction),
    .cfg_freeze       (freeze),
    .cfg_lambda       (lambda),
    .cfg_lambda_inv   (lambda_inv),
    .flight_valid     (flight_valid),
    .flight_ctx       (flight_ctx),
    .claim_valid      (claim_valid),
    .claim_ctx        (claim_ctx),
    .issue_read       (issue_read),
    .issue_valid      (issue_valid),
    .issue_ctx        (issue_ctx),
    .issue_n          (issue_n),
    .issue_n1         (issue_n1),
    .issue_n2         (issue_n2),
    .issue_lambda     (issue_lambda),
    .issue_lambda_inv (issue_lambda_inv),
    .port_cycle       (port_cycle),
    .evt_valid        (evt_valid),
    .evt_track        (evt_track),
    .evt_kind         (evt_kind)
  );

  // DATAPATH (S2 TO S17)
  logic [63:0] mat_rdata;
  logic [63:0] tap_rdata;
  logic        wr_valid;
  logic [6:0]  wr_ctx;
  logic [63:0] wr_mat;
  logic [63:0] wr_tap;

  npa_slice_datapath #(
    .UPDATE_INTERVAL (UPDATE_INTERVAL)
  ) u_datapath (
    .clk_core         (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_ctx        (issue_ctx),
    .issue_ctx_valid  (issue_ctx_valid),
    .issue_n          (issue_n),
    .issue_n1         (issue_n1),
    .issue_n2         (issue_n2),
    .issue_lambda     (issue_lambda),
    .issue_lambda_inv (issue_lambda_inv),
    .mat_rdata        (mat_rdata),
    .tap_rdata        (tap_rdata),
    .flight_valid     (flight_valid),
    .flight_ctx       (flight_ctx),
    .wr_valid         (wr_valid),
    .wr_ctx           (wr_ctx),
    .wr_mat           (wr_mat),
    .wr_tap           (wr_tap)
  );

  // CONTEXT PORT
  logic       port_mat_read;
  logic       port_tap_read;
  logic       port_mat_write;
  logic       port_tap_write;
  logic       port_valid_set;
  logic [6:0] response_ctx;
  logic       response_ctx_valid;

  npa_ctx_port u_ctx_port (
    .clk_core           (clk_core),
    .rst                (rst),
    .rst_next           (~rst_n),
    .scan_en            (scan_en),
    .port_cycle         (port_cycle),
    .issue_valid        (issue_valid),
    .issue_ctx          (issue_ctx),
    .flight_valid       (flight_valid[14:0]),
    .flight_ctx         (flight_ctx[14:0]),
    .ctx_req_valid      (ctx_req_valid),
    .ctx_req_ready      (ctx_req_ready),
    .ctx_req_write      (ctx_req_write),
    .ctx_req_sel        (ctx_req_sel),
    .ctx_req_last       (ctx_req_last),
    .ctx_req_addr       (ctx_req_addr),
    .claim_valid        (claim_valid),
    .claim_ctx          (claim_ctx),
    .mat_read           (port_mat_read),
    .tap_read           (port_tap_read),
    .mat_write          (port_mat_write),
    .tap_write          (port_tap_write),
    .valid_set          (port_valid_set),
    .response_ctx       (response_ctx),
    .response_ctx_valid (response_ctx_valid),
    .mat_rdata          (mat_rdata),
    .tap_rdata          (tap_rdata),
    .ctx_rsp_valid      (ctx_rsp_valid),
    .ctx_rsp_rdata      (ctx_rsp_rdata)
  );

  // MACRO PORTS
  // Updates own the ports outside port cycles and the write port in their write cycle.
  // Requests are only taken when neither is the case, so the select needs no priority.
  logic [6:0]  read_ctx;
  logic [6:0]  write_ctx;
  logic [63:0] mat_wdata;
  logic [63:0] tap_wdata;
  logic        mat_wen;
  logic        tap_wen;

  assign read_ctx = port_cycle ? ctx_req_addr : issue_ctx;
  assign write_ctx = wr_valid ? wr_ctx : ctx_req_addr;
  assign mat_wdata = wr_valid ? wr_mat : ctx_req_wdata;
  assign tap_wdata = wr_valid ? wr_tap : ctx_req_wdata;
  assign mat_wen = wr_valid | port_mat_write;
  assign tap_wen = wr_valid | port_tap_write;

  npa_sram u_mat_ram (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .read_enable   (issue_read | port_mat_read),
    .read_address  (read_ctx),
    .read_data     (mat_rdata),
    .write_enable  (mat_wen),
    .write_address (write_ctx),
    .write_data    (mat_wdata)
  );

  npa_sram u_tap_ram (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .read_enable   (issue_read | port_tap_read),
    .read_address  (read_ctx),
    .read_data     (tap_rdata),
    .write_enable  (tap_wen),
    .write_address (write_ctx),
    .write_data    (tap_wdata)
  );

  // CONTEXT VALID BITS
  npa_valid_bits u_valid_bits (
    .clk_core        (clk_core),
    .rst             (rst),
    .set_enable      (wr_valid | port_valid_set),
    .set_ctx         (write_ctx),
    .issue_ctx       (issue_ctx),
    .issue_ctx_valid (issue_ctx_valid),
    .read_ctx        (response_ctx),
    .read_ctx_valid  (response_ctx_valid)
  );

  // TAPS OUTPUT
  // Every write of the taps macro, by an update or by a restore, leaves as a taps word.
  logic tap_clk;

  npa_clock_gate u_tap_gate (
    .clk         (clk_core),
    .enable      (tap_wen),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge clk_core) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= tap_wen;
    end
  end

  always_ff @(posedge tap_clk) begin
    tap_data <= {write_ctx, tap_wdata[41:26], tap_wdata[59:44], tap_wdata[23:11]};
  end

  // SPARE AND SCAN
  assign spare_out = 4'b0000;
  assign scan_out = 2'b00;

endmodule
