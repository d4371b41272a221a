// Context request port of the slice, with the open operation and the read responses.
module npa_ctx_port
  import npa_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst,
  input  logic              rst_next,         // rst one cycle ahead
  input  logic              scan_en,

  // MACRO PORT USE BY UPDATES
  input  logic              port_cycle,
  input  logic              issue_valid,
  input  logic [6:0]        issue_ctx,
  input  logic [14:0]       flight_valid,     // S2 to S16
  input  logic [14:0][6:0]  flight_ctx,

  // REQUESTS
  input  logic              ctx_req_valid,
  output logic              ctx_req_ready,
  input  logic              ctx_req_write,
  input  logic              ctx_req_sel,
  input  logic              ctx_req_last,
  input  logic [6:0]        ctx_req_addr,

  // CLAIMED CONTEXT
  // An update of claim_ctx does not issue while claim_valid is set.
  output logic              claim_valid,
  output logic [6:0]        claim_ctx,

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
  // Ready comes from registers only, to keep the top's request path short. The top holds a
  // request until it is accepted, so its hazard is taken one cycle early, against the update
  // issuing now and those in S2 to S16, which are S2 to S17 in the next cycle. A request is
  // never accepted in the first cycle it is on the port.
  logic update_write;     // copy of the S17 valid bit, kept off its wide fanout
  logic port_free;
  logic next_hit;
  logic waiting;          // the request on the port was there and not taken in the previous cycle
  logic waiting_hit;      // its context is in flight in this cycle
  logic refused;
  logic accept;
  logic open_valid;       // an operation has its first word accepted and not yet its last

  always_ff @(posedge clk_core) begin
    if (rst) begin
      update_write <= 1'b0;
    end else begin
      update_write <= flight_valid[14];
    end
  end

  assign port_free = port_cycle & ~update_write;

  npa_flight_match #(
    .ENTRIES (16)
  ) u_match (
    .ctx         (ctx_req_addr),
    .entry_valid ({flight_valid, issue_valid}),
    .entry_ctx   ({flight_ctx, issue_ctx}),
    .hit         (next_hit)
  );

  // Clearing waiting one cycle ahead of rst keeps the reset tree out of ready.
  always_ff @(posedge clk_core) begin
    if (rst | rst_next) begin
      waiting <= 1'b0;
    end else begin
      waiting <= ctx_req_valid & ~accept;
    end
  end

  always_ff @(posedge clk_core) begin
    waiting_hit <= next_hit;
  end

  assign refused = ~open_valid & waiting_hit;
  assign ctx_req_ready = port_free & waiting & ~refused;
  assign accept = ctx_req_valid & ctx_req_ready;

  // MACRO ACCESS
  // A read is started for any request in a free port cycle. Data of a read that is not
  // accepted is never used.
  assign mat_read = port_free & ctx_req_valid & ~ctx_req_write & ~ctx_req_sel;
  assign tap_read = port_free & ctx_req_valid & ~ctx_req_write & ctx_req_sel;
  assign mat_write = accept & ctx_req_write & ~ctx_req_sel;
  assign tap_write = accept & ctx_req_write & ctx_req_sel;
  assign valid_set = accept & ctx_req_write & ctx_req_last;

  // OPEN OPERATION AND CLAIM
  // The context of an open operation is claimed until its last word is accepted, and that of
  // a first word from the cycle after it arrives on the port until it is accepted. A first word
  // is refused only while its context is in flight, and no update of it can start meanwhile, so
  // it waits at most for the update already in flight. Outside an open operation claim_ctx
  // follows the port, so that it holds the waiting word's context, which the top keeps on the
  // port until the word is accepted.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (accept) begin
      open_valid <= ~ctx_req_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (~open_valid) begin
      claim_ctx <= ctx_req_addr;
    end
  end

  assign claim_valid = open_valid | waiting;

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
