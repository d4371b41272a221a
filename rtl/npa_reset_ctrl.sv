// Reset synchronizers of both clock domains and the stop, clear and restart handshake of the FIFOs.
module npa_reset_ctrl (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  output logic core_reset,        // core logic reset, synchronous
  output logic core_stop,         // core sides of the FIFOs stopped
  output logic core_stop_next,
  output logic core_clear,        // core sides of the FIFOs clear their pointers
  output logic fab_reset,         // fabric logic reset, synchronous
  output logic fab_stop,          // fabric sides of the FIFOs stopped
  output logic fab_stop_next,
  output logic fab_clear          // fabric sides of the FIFOs clear their pointers
);

  localparam logic [1:0] CLEAR_LAST = 2'd3;   // four cycles of clearing at least

  logic core_reset_request;
  logic fab_reset_seen;
  logic fab_ack_seen;
  logic fab_reset_held;           // fabric reset seen for two cycles, so the fabric side is stopped
  logic fab_reset_seen_delayed;
  logic fab_reset_request;
  logic core_reset_seen;
  logic core_request_seen;

  logic       core_stop_state;
  logic       core_clear_state;
  logic       core_clear_next;
  logic       core_leave;
  logic       core_request;
  logic       core_request_next;
  logic       core_pending;
  logic       core_pending_next;
  logic       core_reset_next;
  logic [1:0] clear_count;
  logic       clear_done;
  logic       either_reset;

  logic       fab_reset_long;
  logic       fab_hold;
  logic [7:0] fab_reset_age;    // cycles of fabric reset so far, as a thermometer code
  logic       fab_state;
  logic       fab_state_next;
  logic       fab_ack;
  logic       fab_acked;

  // CORE DOMAIN SYNCHRONIZERS
  npa_sync u_sync_core_reset (
    .clk (clk_core),
    .d   (~rst_core_n),
    .q   (core_reset_request)
  );

  npa_sync u_sync_fab_reset (
    .clk (clk_core),
    .d   (fab_reset_request),
    .q   (fab_reset_seen)
  );

  npa_sync u_sync_fab_ack (
    .clk (clk_core),
    .d   (fab_ack),
    .q   (fab_ack_seen)
  );

  // CORE HANDSHAKE
  assign either_reset = core_reset_request | fab_reset_seen;
  assign core_clear = core_stop_state & core_clear_state;
  assign clear_done = (clear_count == CLEAR_LAST);

  assign core_leave = core_clear & clear_done & ~either_reset;
  assign core_stop_next = either_reset | (core_stop_state & ~core_leave);
  assign fab_reset_held = fab_reset_seen & fab_reset_seen_delayed;

  // The request rises only after the previous acknowledge has been seen low, so an acknowledge
  // seen with the request high always answers this request.
  assign core_request_next = core_stop_next & (core_request | ~fab_ack_seen);
  assign core_clear_next = core_stop_next & (core_clear | (core_request & fab_ack_seen));
  assign core_pending_next = core_reset_request | (core_pending & ~(core_clear & clear_done));

  // The core logic enters reset on the acknowledge, or earlier while the fabric side is itself in
  // reset, because the fabric side then stays stopped until this handshake has completed.
  assign core_reset_next = core_pending_next & (core_clear_next | core_reset | fab_reset_held);

  always_ff @(posedge clk_core) begin
    core_stop_state <= core_stop_next;
    core_clear_state <= core_clear_next;
    core_request <= core_request_next;
    core_pending <= core_pending_next;
    core_reset <= core_reset_next;
    fab_reset_seen_delayed <= fab_reset_seen;
    if (core_clear & core_clear_next) begin
      if (!clear_done) begin
        clear_count <= clear_count + 2'd1;
      end
    end else begin
      clear_count <= 2'd0;
    end
  end

  assign core_stop = core_stop_state;

  // FABRIC DOMAIN SYNCHRONIZERS
  npa_sync u_sync_fab_reset_local (
    .clk (clk_fab),
    .d   (~rst_fab_n),
    .q   (fab_reset_request)
  );

  npa_sync u_sync_core_reset_remote (
    .clk (clk_fab),
    .d   (core_reset_request),
    .q   (core_reset_seen)
  );

  npa_sync u_sync_core_request (
    .clk (clk_fab),
    .d   (core_request),
    .q   (core_request_seen)
  );

  // FABRIC RESET STRETCH
  // A fabric reset acts here for eight cycles at least, so a short one cannot end while the previous
  // request is still crossing and acknowledge it a second time. The core side keeps the synchronizer
  // flop itself as its source. The age is a thermometer code rather than a count, so a reset of the
  // minimum length settles it from an unknown start.
  assign fab_reset_long = fab_reset_request | fab_hold;
  assign fab_hold = (|fab_reset_age) & ~fab_reset_age[7];

  always_ff @(posedge clk_fab) begin
    if (fab_reset_long) begin
      fab_reset_age <= {fab_reset_age[6:0], 1'b1};
    end else begin
      fab_reset_age <= '0;
    end
  end

  // FABRIC HANDSHAKE
  // Once stopped, the fabric side stays stopped until it has cleared its pointers for a core
  // request and that request has ended, so a short reset still runs the whole handshake. The
  // acknowledge waits for the end of the fabric reset, which also settles a start from unknown
  // state in both domains. A core reset seen after the request has dropped needs a new request,
  // so it cancels the acknowledge of the previous one.
  assign fab_state_next = fab_reset_long | core_reset_seen | core_request_seen | (fab_state & ~fab_acked);
  assign fab_clear = fab_state & core_request_seen;

  always_ff @(posedge clk_fab) begin
    fab_state <= fab_state_next;
    fab_ack <= fab_clear & ~fab_reset_long;
    fab_acked <= fab_state_next & (fab_clear | (fab_state & fab_acked & (core_request_seen | ~core_reset_seen)));
    fab_reset <= fab_reset_long;
  end

  assign fab_stop = fab_state;
  assign fab_stop_next = fab_state_next;

endmodule
