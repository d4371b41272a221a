// Status request queue, answer read and push of each answer into the status FIFO.
module npa_status_queue (
  input  logic             clk_core,
  input  logic             reset,

  input  logic [7:0]       status_request,      // registered here, with its address
  input  logic [7:0][15:0] request_address,

  output logic [3:0]       read_index,          // counter of each slice
  input  logic [7:0][31:0] counter_value,
  input  logic [31:0]      status_word,

  output logic             answer_valid,
  input  logic             answer_ready,
  output logic [47:0]      answer_data,         // {address, value}

  output logic             overflow             // sticky
);

  localparam int SLOTS = 8;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0080;

  logic [15:0] slot [SLOTS];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  fill;
  logic [3:0]  free;

  logic [7:0]  request_valid;
  logic [3:0]  request_count;
  logic [3:0]  position_next [8];
  logic [2:0]  position [8];           // earlier requests of the same cycle
  logic [7:0]  joins;
  logic [3:0]  requested;
  logic [3:0]  joined;
  logic [SLOTS-1:0] slot_write;
  logic [15:0] slot_data [SLOTS];

  logic        serve;
  logic        reading;
  logic [15:0] address;
  logic [31:0] value;
  logic [31:0] read_result;

  // JOIN IN SLICE ORDER
  // Requests of one cycle take consecutive slots in slice order until the queue is full. A slot
  // freed by this cycle's serve is not offered to them.
  assign free = 4'(SLOTS) - fill;

  always_comb begin
    request_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      position_next[k] = request_count;
      request_count = request_count + 4'(status_request[k]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      request_valid <= 8'h00;
    end else begin
      request_valid <= status_request;
    end
    requested <= request_count;
    for (int k = 0; k < 8; k++) begin
      position[k] <= position_next[k][2:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      joins[k] = request_valid[k] & ({1'b0, position[k]} < free);
    end
    joined = (requested > free) ? free : requested;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = 1'b0;
      slot_data[s] = request_address[0];
      for (int k = 0; k < 8; k++) begin
        if (joins[k] & ((tail + position[k]) == 3'(s))) begin
          slot_write[s] = 1'b1;
          slot_data[s] = request_address[k];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_write[s]) begin
        slot[s] <= slot_data[s];
      end
    end
  end

  // QUEUE POINTERS
  // One answer is served at a time, from the head, once the previous one is in the FIFO.
  assign serve = (fill != 4'd0) & ~reading & ~answer_valid;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      fill <= 4'd0;
      overflow <= 1'b0;
    end else begin
      head <= head + 3'(serve);
      tail <= tail + joined[2:0];
      fill <= fill + joined - 4'(serve);
      overflow <= overflow | (request_valid != joins);
    end
  end

  // ANSWER READ
  // The value is taken in the cycle after the serve, from the address then held in a register.
  assign read_index = address[3:0];

  always_comb begin
    read_result = 32'd0;
    if (address[15:7] == 9'd0) begin
      read_result = counter_value[address[6:4]];
    end else if (address == STATUS_ADDRESS) begin
      read_result = status_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      reading <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      reading <= serve;
      answer_valid <= reading | (answer_valid & ~answer_ready);
    end
    if (serve) begin
      address <= slot[head];
    end
    if (reading) begin
      value <= read_result;
    end
  end

  assign answer_data = {address, value};

endmodule
