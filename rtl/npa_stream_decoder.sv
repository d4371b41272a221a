// Port register and in-band configuration decoder of one sample stream.
module npa_stream_decoder (
  input  logic        clk_core,
  input  logic        reset,

  input  logic        port_valid,
  input  logic [15:0] port_data,          // {track, pattern, noise}

  output logic        smp_valid,
  output logic [15:0] smp_data,

  output logic        load_lambda,
  output logic        load_freeze,
  output logic        load_direction,
  output logic [15:0] payload,

  output logic        status_request,
  output logic [15:0] request_address,

  output logic        stream_error        // sticky
);

  localparam logic [9:0] HEADER_NOISE = 10'h200;
  localparam logic [3:0] OP_LAMBDA = 4'd0;
  localparam logic [3:0] OP_FREEZE = 4'd1;
  localparam logic [3:0] OP_DIRECTION = 4'd2;
  localparam logic [3:0] OP_STATUS = 4'd3;

  logic        word_valid;
  logic [15:0] word;
  logic        previous_valid;
  logic        accepted;
  logic        header;
  logic        payload_due;
  logic        payload_word;
  logic [3:0]  opcode;

  // PORT REGISTER
  always_ff @(posedge clk_core) begin
    if (reset) begin
      word_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      word_valid <= port_valid;
      previous_valid <= word_valid;
    end
    word <= port_data;
  end

  // STREAM CONTRACT
  // A word that follows a word of the previous cycle is dropped, even if that one was dropped too.
  assign accepted = word_valid & ~previous_valid;
  assign header = accepted & ~payload_due & (word[9:0] == HEADER_NOISE);
  assign payload_word = accepted & payload_due;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      stream_error <= 1'b0;
      payload_due <= 1'b0;
    end else begin
      stream_error <= stream_error | (word_valid & previous_valid);
      payload_due <= header | (payload_due & ~accepted);
    end
    if (header) begin
      opcode <= word[13:10];
    end
  end

  // SAMPLES
  assign smp_valid = accepted & ~payload_due & (word[9:0] != HEADER_NOISE);
  assign smp_data = word;

  // CONFIGURATION PAYLOADS
  assign load_lambda = payload_word & (opcode == OP_LAMBDA);
  assign load_freeze = payload_word & (opcode == OP_FREEZE);
  assign load_direction = payload_word & (opcode == OP_DIRECTION);
  assign payload = word;

  // STATUS REQUESTS
  // The request is registered in the queue, which also counts the requests of the cycle there.
  assign status_request = payload_word & (opcode == OP_STATUS);

  always_ff @(posedge clk_core) begin
    request_address <= word;
  end

endmodule
