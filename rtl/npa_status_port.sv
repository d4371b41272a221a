// Fabric side of the status stream, holding one whole answer and sending it in two beats.
module npa_status_port (
  input  logic        clk_fab,
  input  logic        reset,

  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [47:0] entry_data,     // {address, value}

  output logic        sts_valid,
  output logic [31:0] sts_data,
  input  logic        sts_ready
);

  logic        data_beat;     // the value beat is on the port
  logic [31:0] value;
  logic        beat_done;

  assign beat_done = sts_valid & sts_ready;
  assign entry_ready = ~reset & (~sts_valid | (beat_done & data_beat));

  always_ff @(posedge clk_fab) begin
    if (reset) begin
      sts_valid <= 1'b0;
      data_beat <= 1'b0;
    end else if (entry_valid & entry_ready) begin
      sts_valid <= 1'b1;
      data_beat <= 1'b0;
    end else if (beat_done) begin
      sts_valid <= ~data_beat;
      data_beat <= 1'b1;
    end
  end

  // ANSWER REGISTERS
  always_ff @(posedge clk_fab) begin
    if (entry_valid & entry_ready) begin
      sts_data <= {16'h0000, entry_data[47:32]};
      value <= entry_data[31:0];
    end else if (beat_done & ~data_beat) begin
      sts_data <= value;
    end
  end

endmodule
