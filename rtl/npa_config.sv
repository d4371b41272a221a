// Working configuration of one slice and the sequential divider that forms 1/lambda.
module npa_config (
  input  logic        clk_core,
  input  logic        reset,

  input  logic        load_lambda,
  input  logic        load_freeze,
  input  logic        load_direction,
  input  logic [15:0] payload,

  output logic [15:0] cfg_lambda,
  output logic [17:0] cfg_lambda_inv,
  output logic [3:0]  cfg_freeze,
  output logic        cfg_dir,
  output logic        cfg_load
);

  import npa_pkg::*;

  localparam logic [4:0] DIVIDE_STEPS = 5'd18;
  localparam logic [15:0] REMAINDER_START = 16'h4000;    // 2^32 / 2^18
  localparam logic [15:0] LAMBDA_FLOOR = 16'h4000;       // at or below, 2^32 / lambda needs 19 bits

  logic        divide_busy;
  logic [4:0]  divide_count;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [16:0] quotient;
  logic [16:0] remainder_doubled;
  logic [16:0] difference;      // two's complement, sign in bit 16
  logic        quotient_bit;
  logic        divide_last;
  logic [17:0] inverse;

  // DIVIDER STEP
  // Restoring division of 2^32 by lambda, one quotient bit a cycle, 18 cycles from the payload.
  assign remainder_doubled = {remainder, 1'b0};
  assign difference = remainder_doubled - {1'b0, divisor};
  assign quotient_bit = ~difference[16];
  assign divide_last = divide_busy & (divide_count == 5'd1);
  assign inverse = (divisor <= LAMBDA_FLOOR) ? 18'h3FFFF : {quotient, quotient_bit};

  always_ff @(posedge clk_core) begin
    if (reset) begin
      divide_busy <= 1'b0;
    end else if (load_lambda) begin
      divide_busy <= 1'b1;
    end else if (divide_last) begin
      divide_busy <= 1'b0;
    end
  end

  // A new forgetting factor restarts the divider, so only the last one takes effect.
  always_ff @(posedge clk_core) begin
    if (load_lambda) begin
      divisor <= payload;
      divide_count <= DIVIDE_STEPS;
      remainder <= REMAINDER_START;
      quotient <= '0;
    end else if (divide_busy) begin
      divide_count <= divide_count - 5'd1;
      remainder <= quotient_bit ? difference[15:0] : remainder_doubled[15:0];
      quotient <= {quotient[15:0], quotient_bit};
    end
  end

  // WORKING CONFIGURATION
  always_ff @(posedge clk_core) begin
    if (reset) begin
      cfg_lambda <= LAMBDA_INIT;
      cfg_lambda_inv <= LAMBDA_INV_INIT;
      cfg_freeze <= 4'h0;
      cfg_dir <= 1'b0;
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= load_freeze | load_direction | (divide_last & ~load_lambda);
      if (divide_last & ~load_lambda) begin
        cfg_lambda <= divisor;
        cfg_lambda_inv <= inverse;
      end
      if (load_freeze) begin
        cfg_freeze <= payload[3:0];
      end
      if (load_direction) begin
        cfg_dir <= payload[0];
      end
    end
  end

endmodule
