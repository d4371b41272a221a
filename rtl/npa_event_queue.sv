// Two-entry queue that puts out at most one decision event per cycle.
module npa_event_queue (
  input  logic       clk_core,
  input  logic       rst,
  input  logic       first_valid,
  input  logic [1:0] first_track,
  input  logic [1:0] first_kind,
  input  logic       second_valid,
  input  logic [1:0] second_track,
  input  logic [1:0] second_kind,
  output logic       evt_valid,
  output logic [1:0] evt_track,
  output logic [1:0] evt_kind
);

  logic       pending_valid;
  logic [1:0] pending_track;
  logic [1:0] pending_kind;

  logic       head_valid;
  logic [1:0] head_track;
  logic [1:0] head_kind;
  logic       next_valid;
  logic [1:0] next_track;
  logic [1:0] next_kind;

  // ORDER: PENDING, FIRST, SECOND
  // At most two decisions fall in one cycle and none in the cycle after, so a third
  // candidate never exists and nothing is dropped here.
  always_comb begin
    head_valid = 1'b0;
    head_track = 2'd0;
    head_kind = 2'd0;
    next_valid = 1'b0;
    next_track = 2'd0;
    next_kind = 2'd0;
    if (pending_valid) begin
      head_valid = 1'b1;
      head_track = pending_track;
      head_kind = pending_kind;
      if (first_valid) begin
        next_valid = 1'b1;
        next_track = first_track;
        next_kind = first_kind;
      end else if (second_valid) begin
        next_valid = 1'b1;
        next_track = second_track;
        next_kind = second_kind;
      end
    end else if (first_valid) begin
      head_valid = 1'b1;
      head_track = first_track;
      head_kind = first_kind;
      if (second_valid) begin
        next_valid = 1'b1;
        next_track = second_track;
        next_kind = second_kind;
      end
    end else if (second_valid) begin
      head_valid = 1'b1;
      head_track = second_track;
      head_kind = second_kind;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      evt_valid <= 1'b0;
      evt_track <= 2'd0;
      evt_kind <= 2'd0;
      pending_valid <= 1'b0;
      pending_track <= 2'd0;
      pending_kind <= 2'd0;
    end else begin
      evt_valid <= head_valid;
      evt_track <= head_track;
      evt_kind <= head_kind;
      pending_valid <= next_valid;
      pending_track <= next_track;
      pending_kind <= next_kind;
    end
  end

endmodule
