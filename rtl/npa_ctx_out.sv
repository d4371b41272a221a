// Fabric side of the save answers, holding one whole context and sending its two words in order.
module npa_ctx_out (
  input  logic         clk_fab,
  input  logic         reset,

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [127:0] entry_data,    // {taps word, matrix word}

  output logic         ctx_out_valid,
  output logic [63:0]  ctx_out_data,
  input  logic         ctx_out_ready
);

  logic        taps_beat;     // the taps word is on the port
  logic [63:0] taps_word;
  logic        beat_done;

  assign beat_done = ctx_out_valid & ctx_out_ready;
  assign entry_ready = ~reset & (~ctx_out_valid | (beat_done & taps_beat));

  always_ff @(posedge clk_fab) begin
    if (reset) begin
      ctx_out_valid <= 1'b0;
      taps_beat <= 1'b0;
    end else if (entry_valid & entry_ready) begin
      ctx_out_valid <= 1'b1;
      taps_beat <= 1'b0;
    end else if (beat_done) begin
      ctx_out_valid <= ~taps_beat;
      taps_beat <= 1'b1;
    end
  end

  // ANSWER REGISTERS
  always_ff @(posedge clk_fab) begin
    if (entry_valid & entry_ready) begin
      ctx_out_data <= entry_data[63:0];
      taps_word <= entry_data[127:64];
    end else if (beat_done & ~taps_beat) begin
      ctx_out_data <= taps_word;
    end
  end

endmodule
