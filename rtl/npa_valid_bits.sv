// One valid bit per context, cleared by reset and set by a completed write.
module npa_valid_bits
  import npa_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst,
  input  logic       set_enable,
  input  logic [6:0] set_ctx,
  input  logic [6:0] issue_ctx,
  output logic       issue_ctx_valid,
  input  logic [6:0] read_ctx,
  output logic       read_ctx_valid
);

  logic [2**CTX_BITS-1:0] ctx_valid;
  logic                   set_pending;
  logic [6:0]             set_pending_ctx;

  // The set is registered once, so the accept of a request does not drive the decode of
  // all 128 bits in its own cycle.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      set_pending <= 1'b0;
    end else begin
      set_pending <= set_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    set_pending_ctx <= set_ctx;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ctx_valid <= '0;
    end else if (set_pending) begin
      ctx_valid[set_pending_ctx] <= 1'b1;
    end
  end

  // An update may issue in the cycle right after the write of its context, so the issue
  // read bypasses the pending set. A response read comes at least two cycles after any
  // write and needs no bypass.
  assign issue_ctx_valid = ctx_valid[issue_ctx] | (set_pending & (set_pending_ctx == issue_ctx));
  assign read_ctx_valid = ctx_valid[read_ctx];

endmodule
