// Issue rule of the slice with its holding register, in-flight check and event output.
module npa_issue
  import npa_pkg::*;
#(
  parameter int UPDATE_INTERVAL = 4
) (
  input  logic                    clk_core,
  input  logic                    rst,
  input  logic                    scan_en,

  // ARRIVING SAMPLE IN S1
  input  logic                    arrival_valid,
  input  logic [1:0]              arrival_track,
  input  logic [3:0]              arrival_pattern,
  input  logic signed [9:0]       arrival_n,
  input  logic signed [9:0]       arrival_n1,
  input  logic signed [9:0]       arrival_n2,

  // CONFIGURATION IN FORCE
  input  logic                    cfg_dir,
  input  logic [3:0]              cfg_freeze,
  input  logic [15:0]             cfg_lambda,
  input  logic [17:0]             cfg_lambda_inv,

  // OCCUPIED CONTEXTS
  input  logic [15:0]             flight_valid,
  input  logic [15:0][6:0]        flight_ctx,
  input  logic                    claim_valid,      // the context port holds claim_ctx
  input  logic [6:0]              claim_ctx,

  // ISSUE TO THE DATAPATH AND THE MACRO READ PORTS
  output logic                    issue_read,       // an update may issue, macros read issue_ctx
  output logic                    issue_valid,
  output logic [6:0]              issue_ctx,
  output logic signed [9:0]       issue_n,
  output logic signed [9:0]       issue_n1,
  output logic signed [9:0]       issue_n2,
  output logic [15:0]             issue_lambda,
  output logic [17:0]             issue_lambda_inv,
  output logic                    port_cycle,       // no update can issue in this cycle

  // EVENTS
  output logic                    evt_valid,
  output logic [1:0]              evt_track,
  output logic [1:0]              evt_kind
);

  // ARRIVAL
  logic [6:0] arrival_ctx;
  logic       arrival_frozen;
  logic       arrival_live;

  assign arrival_ctx = {cfg_dir, arrival_track, arrival_pattern};
  assign arrival_frozen = arrival_valid & cfg_freeze[arrival_track];
  assign arrival_live = arrival_valid & ~cfg_freeze[arrival_track];

  // HOLDING REGISTER
  logic                    hold_valid;
  logic [6:0]              hold_ctx;
  logic signed [9:0]       hold_n;
  logic signed [9:0]       hold_n1;
  logic signed [9:0]       hold_n2;
  logic [15:0]             hold_lambda;
  logic [17:0]             hold_lambda_inv;
  logic [1:0]              hold_track;
  logic                    hold_clk;

  logic attempt;          // an issue slot is used by a live sample
  logic pick_hold;        // the attempt is made by the waiting sample
  logic hold_drop;        // the waiting sample counts a skip without an attempt
  logic arrival_drop;     // the arriving sample counts a skip without an attempt
  logic hold_load;        // the arriving sample moves into the holding register
  logic hold_keep;        // the waiting sample waits another cycle

  assign hold_track = hold_ctx[5:4];

  npa_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_ctx <= arrival_ctx;
    hold_n <= arrival_n;
    hold_n1 <= arrival_n1;
    hold_n2 <= arrival_n2;
    hold_lambda <= cfg_lambda;
    hold_lambda_inv <= cfg_lambda_inv;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load | hold_keep;
    end
  end

  // IN-FLIGHT CHECK
  // Both candidates are compared in parallel, so the compare does not wait for the pick.
  logic hold_hit;
  logic arrival_hit;
  logic issue_hit;

  npa_flight_match #(
    .ENTRIES (17)
  ) u_hold_match (
    .ctx         (hold_ctx),
    .entry_valid ({claim_valid, flight_valid}),
    .entry_ctx   ({claim_ctx, flight_ctx}),
    .hit         (hold_hit)
  );

  npa_flight_match #(
    .ENTRIES (17)
  ) u_arrival_match (
    .ctx         (arrival_ctx),
    .entry_valid ({claim_valid, flight_valid}),
    .entry_ctx   ({claim_ctx, flight_ctx}),
    .hit         (arrival_hit)
  );

  assign issue_hit = pick_hold ? hold_hit : arrival_hit;
  assign issue_valid = attempt & ~issue_hit;
  assign issue_read = attempt;

  // ISSUE OPERANDS
  assign issue_ctx = pick_hold ? hold_ctx : arrival_ctx;
  assign issue_n = pick_hold ? hold_n : arrival_n;
  assign issue_n1 = pick_hold ? hold_n1 : arrival_n1;
  assign issue_n2 = pick_hold ? hold_n2 : arrival_n2;
  assign issue_lambda = pick_hold ? hold_lambda : cfg_lambda;
  assign issue_lambda_inv = pick_hold ? hold_lambda_inv : cfg_lambda_inv;

  // ISSUE RULE
  if (UPDATE_INTERVAL == 2) begin : g_interval_2
    logic phase;        // set in odd cycles

    always_ff @(posedge clk_core) begin
      if (rst) begin
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end

    // A sample that waited from an odd cycle always takes the next even slot. An arrival
    // in that same cycle breaks the stream contract and counts a skip.
    assign attempt = ~phase & (hold_valid | arrival_live);
    assign pick_hold = hold_valid;
    assign hold_drop = 1'b0;
    assign arrival_drop = ~phase & hold_valid & arrival_live;
    assign hold_load = phase & arrival_live;
    assign hold_keep = 1'b0;
    assign port_cycle = phase;
  end else if (UPDATE_INTERVAL == 4) begin : g_interval_4
    logic [1:0] cooldown;     // cycles until the next issue is allowed
    logic       hold_last;    // the waiting sample has already waited one cycle
    logic [5:0] older;        // track i updated less recently than track j, pairs i < j
    logic       slot_open;
    logic       both;
    logic       hold_older;
    logic       hold_wins;
    logic [1:0] issue_track;

    // Pair order 01, 02, 03, 12, 13, 23.
    function automatic logic less_recent(input logic [5:0] order, input logic [1:0] a, input logic [1:0] b);
      logic result;
      case ({a, b})
        4'b00_01: result = order[0];
        4'b00_10: result = order[1];
        4'b00_11: result = order[2];
        4'b01_10: result = order[3];
        4'b01_11: result = order[4];
        4'b10_11: result = order[5];
        4'b01_00: result = ~order[0];
        4'b10_00: result = ~order[1];
        4'b11_00: result = ~order[2];
        4'b10_01: result = ~order[3];
        4'b11_01: result = ~order[4];
        4'b11_10: result = ~order[5];
        default: result = 1'b1;
      endcase
      return result;
    endfunction

    assign slot_open = (cooldown == 2'd0);
    assign both = hold_valid & arrival_live;
    assign hold_older = less_recent(older, hold_track, arrival_track);
    assign hold_wins = hold_valid & (~arrival_live | hold_older);

    assign attempt = slot_open & (hold_valid | arrival_live);
    assign pick_hold = hold_wins;
    assign hold_drop = (both & ~hold_wins) | (~slot_open & hold_valid & hold_last);
    assign arrival_drop = both & hold_wins & (slot_open | ~hold_last);
    assign hold_keep = ~slot_open & hold_valid & ~hold_last & hold_wins;
    assign hold_load = ~slot_open & arrival_live & (~hold_valid | hold_last | ~hold_wins);
    assign port_cycle = ~(slot_open & (hold_valid | arrival_valid));

    assign issue_track = issue_ctx[5:4];

    always_ff @(posedge clk_core) begin
      if (rst) begin
        cooldown <= 2'd0;
        hold_last <= 1'b0;
      end else begin
        hold_last <= hold_keep;
        if (issue_valid) begin
          cooldown <= 2'd3;
        end else if (!slot_open) begin
          cooldown <= cooldown - 2'd1;
        end
      end
    end

    // After reset track 0 is the least recently updated, then 1, 2 and 3.
    always_ff @(posedge clk_core) begin
      if (rst) begin
        older <= 6'b111111;
      end else if (issue_valid) begin
        case (issue_track)
          2'd0: older <= {older[5:3], 3'b000};
          2'd1: older <= {older[5], 2'b00, older[2:1], 1'b1};
          2'd2: older <= {1'b0, older[4], 1'b1, older[2], 1'b1, older[0]};
          default: older <= {2'b11, older[3], 1'b1, older[1:0]};
        endcase
      end
    end
  end else begin : g_interval_unsupported
    $error("UPDATE_INTERVAL must be 2 or 4");
  end

  // DECISIONS
  // The waiting sample is older, so its event leaves first.
  logic       hold_event_valid;
  logic [1:0] hold_event_kind;
  logic       arrival_event_valid;
  logic [1:0] arrival_event_kind;

  assign hold_event_valid = (attempt & pick_hold) | hold_drop;
  assign hold_event_kind = (attempt & pick_hold & ~hold_hit) ? EVT_UPDATE : EVT_SKIP;
  assign arrival_event_valid = arrival_frozen | (attempt & ~pick_hold) | arrival_drop;

  always_comb begin
    if (arrival_frozen) begin
      arrival_event_kind = EVT_FROZEN;
    end else if (attempt & ~pick_hold & ~arrival_hit) begin
      arrival_event_kind = EVT_UPDATE;
    end else begin
      arrival_event_kind = EVT_SKIP;
    end
  end

  npa_event_queue u_event_queue (
    .clk_core     (clk_core),
    .rst          (rst),
    .first_valid  (hold_event_valid),
    .first_track  (hold_track),
    .first_kind   (hold_event_kind),
    .second_valid (arrival_event_valid),
    .second_track (arrival_track),
    .second_kind  (arrival_event_kind),
    .evt_valid    (evt_valid),
    .evt_track    (evt_track),
    .evt_kind     (evt_kind)
  );

endmodule
