// Context request port of the slice, with the open operation and the read responses.
module npa_ctx_port
  import npa_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst,
  input  logic              scan_en,

  // MACRO PORT USE BY UPDATES
  input  logic              port_cycle,
  input  logic              update_write,
  input  logic [15:0]       flight_valid,
  input  logic [15:0][6:0]  flight_ctx,

  // REQUESTS
  input  logic              ctx_req_valid,
  output logic              ctx_req_ready,
  input  logic              ctx_req_write,
  input  logic              ctx_req_sel,
  input  logic              ctx_req_last,
  input  logic [6:0]        ctx_req_addr,

  // OPEN OPERATION
  output logic              open_valid,
  output logic [6:0]        open_ctx,

  // MACRO ACCESS
  output logic              mat_read,
  output logic              tap_read,
  output logic              mat_write,
  output logic              tap_write,
  output logic              valid_set,

  // RESPONSES
  output logic [6:0]        response_ctx,
  input  logic              response_ctx_valid,
  input  logic [63:0]       mat_rdata,
  input  logic [63:0]       tap_rdata,
  output logic              ctx_rsp_valid,
  output logic [63:0]       ctx_rsp_rdata
);

  // HAZARD AND READY
  // The first word waits while its context has an update in flight. An update in its
  // issue cycle needs no compare, since no request is taken in a cycle where one can issue.
  logic port_free;
  logic flight_hit;
  logic refused;
  logic accept;

  assign port_free = port_cycle & ~update_write;

  npa_flight_match #(
    .ENTRIES (16)
  ) u_match (
    .ctx         (ctx_req_addr),
    .entry_valid (flight_valid),
    .entry_ctx   (flight_ctx),
    .hit         (flight_hit)
  );

  assign refused = ~open_valid & ctx_req_valid & flight_hit;
  assign ctx_req_ready = ~rst & port_free & ~refused;
  assign accept = ctx_req_valid & ctx_req_ready;

  // MACRO ACCESS
  // A read is started for any request in a free port cycle, so the read enable does not
  // wait for the hazard compare. Data of a refused read is never used.
  assign mat_read = port_free & ctx_req_valid & ~ctx_req_write & ~ctx_req_sel;
  assign tap_read = port_free & ctx_req_valid & ~ctx_req_write & ctx_req_sel;
  assign mat_write = accept & ctx_req_write & ~ctx_req_sel;
  assign tap_write = accept & ctx_req_write & ctx_req_sel;
  assign valid_set = accept & ctx_req_write & ctx_req_last;

  // OPEN OPERATION
  always_ff @(posedge clk_core) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (accept) begin
      open_valid <= ~ctx_req_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept & ~open_valid) begin
      open_ctx <= ctx_req_addr;
    end
  end

  // READ RESPONSE
  logic        read_valid;
  logic        read_sel;
  logic [63:0] read_word;
  logic        response_clk;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_valid <= 1'b0;
      ctx_rsp_valid <= 1'b0;
    end else begin
      read_valid <= accept & ~ctx_req_write;
      ctx_rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    read_sel <= ctx_req_sel;
    response_ctx <= ctx_req_addr;
  end

  always_comb begin
    if (response_ctx_valid) begin
      read_word = read_sel ? tap_rdata : mat_rdata;
    end else begin
      read_word = read_sel ? TAP_WORD_INIT : MAT_WORD_INIT;
    end
  end

  npa_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ctx_rsp_rdata <= read_word;
  end

endmodule
