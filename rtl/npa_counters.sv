// Update, skip and frozen counters of the four tracks of one slice.
module npa_counters (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        evt_valid,
  input  logic [1:0]  evt_track,
  input  logic [1:0]  evt_kind,

  input  logic [3:0]  read_index,     // {track, kind}
  output logic [31:0] read_value
);

  localparam int TRACKS = 4;
  localparam int KINDS = 3;

  logic        event_valid;
  logic [1:0]  event_track;
  logic [1:0]  event_kind;
  logic [31:0] count [TRACKS][KINDS];
  logic [31:0] selected;
  logic [31:0] next_value;

  // EVENT REGISTER
  // Kind 3 is not an event kind and counts nothing.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= evt_valid & (evt_kind != 2'd3);
    end
    event_track <= evt_track;
    event_kind <= evt_kind;
  end

  // SHARED INCREMENTER
  assign selected = count[event_track][event_kind];
  assign next_value = reset ? 32'd0 : selected + 32'd1;

  // COUNTER REGISTERS
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      logic        count_clk;
      logic [31:0] stored;

      npa_clock_gate u_count_gate (
        .clk         (clk_core),
        .enable      (reset | (event_valid & (event_track == 2'(t)) & (event_kind == 2'(k)))),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        stored <= next_value;
      end

      assign count[t][k] = stored;
    end
  end

  // STATUS READ
  always_comb begin
    read_value = 32'd0;
    if (read_index[1:0] != 2'd3) begin
      read_value = count[read_index[3:2]][read_index[1:0]];
    end
  end

endmodule
