// Top level of the noise-predictor engine: ports, configuration decode, counters, status and context transfer.
module npa_top (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  input  logic [7:0]   smp_valid,
  input  logic [127:0] smp_data,
  output logic [7:0]   tap_valid,
  output logic [415:0] tap_data,

  output logic         sts_valid,
  output logic [31:0]  sts_data,
  input  logic         sts_ready,

  input  logic         ctx_in_valid,
  input  logic [63:0]  ctx_in_data,
  output logic         ctx_in_ready,
  output logic         ctx_out_valid,
  output logic [63:0]  ctx_out_data,
  input  logic         ctx_out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 19 to 16 feed the top's own chains, which the flow inserts.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  localparam int SLICES = 8;

  // RESETS
  logic core_reset;
  logic core_stop;
  logic core_stop_next;
  logic core_clear;
  logic fab_reset;
  logic fab_stop;
  logic fab_stop_next;
  logic fab_clear;
  logic [SLICES-1:0] slice_reset_n;

  // SLICE CONNECTIONS
  logic [SLICES-1:0]       slice_smp_valid;
  logic [15:0]             slice_smp_data [SLICES];
  logic [SLICES-1:0]       slice_tap_valid;
  logic [51:0]             slice_tap_data [SLICES];
  logic [SLICES-1:0]       tap_clk;
  logic [SLICES-1:0]       load_lambda;
  logic [SLICES-1:0]       load_freeze;
  logic [SLICES-1:0]       load_direction;
  logic [15:0]             payload [SLICES];
  logic [15:0]             cfg_lambda [SLICES];
  logic [17:0]             cfg_lambda_inv [SLICES];
  logic [3:0]              cfg_freeze [SLICES];
  logic [SLICES-1:0]       cfg_dir;
  logic [SLICES-1:0]       cfg_load;
  logic [SLICES-1:0]       evt_valid;
  logic [1:0]              evt_track [SLICES];
  logic [1:0]              evt_kind [SLICES];
  logic [3:0]              spare_out [SLICES];
  // The flow joins the slice chains to scan_out through lock-up latches.
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]              slice_scan_out [SLICES];
  // verilator lint_on UNUSEDSIGNAL

  // CONTEXT PORT
  logic [SLICES-1:0]       ctx_req_valid;
  logic [SLICES-1:0]       ctx_req_ready;
  logic                    ctx_req_write;
  logic                    ctx_req_sel;
  logic                    ctx_req_last;
  logic [6:0]              ctx_req_addr;
  logic [63:0]             ctx_req_wdata;
  logic [SLICES-1:0]       ctx_rsp_valid;
  logic [SLICES-1:0][63:0] ctx_rsp_rdata;

  // STATUS
  logic [SLICES-1:0]        status_request;
  logic [SLICES-1:0][15:0]  request_address;
  logic [SLICES-1:0]        stream_error;
  logic [SLICES-1:0]        slice_flag;
  logic [3:0]               read_index;
  logic [SLICES-1:0][31:0]  counter_value;
  logic [31:0]              status_word;
  logic                     overflow;
  logic                     abandoned;

  // FIFO CONNECTIONS
  logic         answer_valid;
  logic         answer_ready;
  logic [47:0]  answer_data;
  logic         status_entry_valid;
  logic         status_entry_ready;
  logic [47:0]  status_entry_data;
  logic         command_valid;
  logic         command_ready;
  logic [63:0]  command_data;
  logic         save_valid;
  logic         save_ready;
  logic [127:0] save_data;
  logic         save_entry_valid;
  logic         save_entry_ready;
  logic [127:0] save_entry_data;

  npa_reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .core_reset     (core_reset),
    .core_stop      (core_stop),
    .core_stop_next (core_stop_next),
    .core_clear     (core_clear),
    .fab_reset      (fab_reset),
    .fab_stop       (fab_stop),
    .fab_stop_next  (fab_stop_next),
    .fab_clear      (fab_clear)
  );

  // SLICE RESET RETIMING
  // Each slice gets its own reset flop, so the slice reset leaves the top as a short net per slice.
  always_ff @(posedge clk_core) begin
    slice_reset_n <= {SLICES{~core_reset}};
  end

  // STREAMS AND SLICES
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    npa_stream_decoder u_decoder (
      .clk_core        (clk_core),
      .reset           (core_reset),
      .port_valid      (smp_valid[k]),
      .port_data       (smp_data[16*k +: 16]),
      .smp_valid       (slice_smp_valid[k]),
      .smp_data        (slice_smp_data[k]),
      .load_lambda     (load_lambda[k]),
      .load_freeze     (load_freeze[k]),
      .load_direction  (load_direction[k]),
      .payload         (payload[k]),
      .status_request  (status_request[k]),
      .request_address (request_address[k]),
      .stream_error    (stream_error[k])
    );

    npa_config u_config (
      .clk_core       (clk_core),
      .reset          (core_reset),
      .load_lambda    (load_lambda[k]),
      .load_freeze    (load_freeze[k]),
      .load_direction (load_direction[k]),
      .payload        (payload[k]),
      .cfg_lambda     (cfg_lambda[k]),
      .cfg_lambda_inv (cfg_lambda_inv[k]),
      .cfg_freeze     (cfg_freeze[k]),
      .cfg_dir        (cfg_dir[k]),
      .cfg_load       (cfg_load[k])
    );

    npa_slice u_slice (
      .clk_core       (clk_core),
      .rst_n          (slice_reset_n[k]),
      .smp_valid      (slice_smp_valid[k]),
      .smp_data       (slice_smp_data[k]),
      .tap_valid      (slice_tap_valid[k]),
      .tap_data       (slice_tap_data[k]),
      .cfg_lambda     (cfg_lambda[k]),
      .cfg_lambda_inv (cfg_lambda_inv[k]),
      .cfg_freeze     (cfg_freeze[k]),
      .cfg_dir        (cfg_dir[k]),
      .cfg_load       (cfg_load[k]),
      .evt_valid      (evt_valid[k]),
      .evt_track      (evt_track[k]),
      .evt_kind       (evt_kind[k]),
      .ctx_req_valid  (ctx_req_valid[k]),
      .ctx_req_ready  (ctx_req_ready[k]),
      .ctx_req_write  (ctx_req_write),
      .ctx_req_sel    (ctx_req_sel),
      .ctx_req_last   (ctx_req_last),
      .ctx_req_addr   (ctx_req_addr),
      .ctx_req_wdata  (ctx_req_wdata),
      .ctx_rsp_valid  (ctx_rsp_valid[k]),
      .ctx_rsp_rdata  (ctx_rsp_rdata[k]),
      .spare_out      (spare_out[k]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[2*k +: 2]),
      .scan_out       (slice_scan_out[k])
    );

    npa_counters u_counters (
      .clk_core   (clk_core),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .evt_valid  (evt_valid[k]),
      .evt_track  (evt_track[k]),
      .evt_kind   (evt_kind[k]),
      .read_index (read_index),
      .read_value (counter_value[k])
    );

    // TAP OUTPUT REGISTERS
    npa_clock_gate u_tap_gate (
      .clk         (clk_core),
      .enable      (slice_tap_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[k])
    );

    logic [51:0] tap_word;

    always_ff @(posedge tap_clk[k]) begin
      tap_word <= slice_tap_data[k];
    end

    assign tap_data[52*k +: 52] = tap_word;

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        tap_valid[k] <= 1'b0;
      end else begin
        tap_valid[k] <= slice_tap_valid[k];
      end
    end

    // The flag bits come from slice outputs that the base slice drives low. The slice is
    // hardened apart, so the top keeps their path through the status FIFO for the later flag.
    assign slice_flag[k] = spare_out[k][0];
  end

  // STATUS WORD
  assign status_word = {14'h0000, abandoned, overflow, stream_error, slice_flag};

  npa_status_queue u_status_queue (
    .clk_core        (clk_core),
    .reset           (core_reset),
    .status_request  (status_request),
    .request_address (request_address),
    .read_index      (read_index),
    .counter_value   (counter_value),
    .status_word     (status_word),
    .answer_valid    (answer_valid),
    .answer_ready    (answer_ready),
    .answer_data     (answer_data),
    .overflow        (overflow)
  );

  npa_async_fifo #(
    .WIDTH (48),
    .DEPTH (4)
  ) u_status_fifo (
    .scan_en         (scan_en),
    .write_clk       (clk_core),
    .write_stop_next (core_stop_next),
    .write_clear     (core_clear),
    .write_valid     (answer_valid),
    .write_ready     (answer_ready),
    .write_data      (answer_data),
    .read_clk        (clk_fab),
    .read_stop       (fab_stop),
    .read_clear      (fab_clear),
    .read_valid      (status_entry_valid),
    .read_ready      (status_entry_ready),
    .read_data       (status_entry_data)
  );

  npa_status_port u_status_port (
    .clk_fab     (clk_fab),
    .reset       (fab_reset),
    .entry_valid (status_entry_valid),
    .entry_ready (status_entry_ready),
    .entry_data  (status_entry_data),
    .sts_valid   (sts_valid),
    .sts_data    (sts_data),
    .sts_ready   (sts_ready)
  );

  // CONTEXT SAVE AND RESTORE
  npa_async_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_ctx_in_fifo (
    .scan_en         (scan_en),
    .write_clk       (clk_fab),
    .write_stop_next (fab_stop_next),
    .write_clear     (fab_clear),
    .write_valid     (ctx_in_valid),
    .write_ready     (ctx_in_ready),
    .write_data      (ctx_in_data),
    .read_clk        (clk_core),
    .read_stop       (core_stop),
    .read_clear      (core_clear),
    .read_valid      (command_valid),
    .read_ready      (command_ready),
    .read_data       (command_data)
  );

  npa_ctx_engine u_ctx_engine (
    .clk_core      (clk_core),
    .reset         (core_reset),
    .link_stop     (core_stop),
    .in_valid      (command_valid),
    .in_ready      (command_ready),
    .in_data       (command_data),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_ready (ctx_req_ready),
    .ctx_req_write (ctx_req_write),
    .ctx_req_sel   (ctx_req_sel),
    .ctx_req_last  (ctx_req_last),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_req_wdata (ctx_req_wdata),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_rdata (ctx_rsp_rdata),
    .out_valid     (save_valid),
    .out_ready     (save_ready),
    .out_data      (save_data),
    .abandoned     (abandoned)
  );

  npa_async_fifo #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_ctx_out_fifo (
    .scan_en         (scan_en),
    .write_clk       (clk_core),
    .write_stop_next (core_stop_next),
    .write_clear     (core_clear),
    .write_valid     (save_valid),
    .write_ready     (save_ready),
    .write_data      (save_data),
    .read_clk        (clk_fab),
    .read_stop       (fab_stop),
    .read_clear      (fab_clear),
    .read_valid      (save_entry_valid),
    .read_ready      (save_entry_ready),
    .read_data       (save_entry_data)
  );

  npa_ctx_out u_ctx_out (
    .clk_fab       (clk_fab),
    .reset         (fab_reset),
    .entry_valid   (save_entry_valid),
    .entry_ready   (save_entry_ready),
    .entry_data    (save_entry_data),
    .ctx_out_valid (ctx_out_valid),
    .ctx_out_data  (ctx_out_data),
    .ctx_out_ready (ctx_out_ready)
  );

  // SCAN
  // The flow stitches the chains and drives scan_out, so the RTL ties it low.
  assign scan_out = 20'h00000;

endmodule
