// Sequential cells and the register file as the ECO equivalence proof sees them.

// Every register holds its state and the value of its clock net, so that the proof compares
// both the next state and the clock source of each register.
module eco_flop (
  input  CLK,
  input  D,
  output QN
);

  reg eqv_state;
  reg eqv_clock;

  always @(posedge CLK) begin
    eqv_state <= ~D;
    eqv_clock <= CLK;
  end

  assign QN = eqv_state;

endmodule

module eco_scan_flop (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg eqv_state;
  reg eqv_clock;

  always @(posedge CLK) begin
    eqv_state <= SE ? ~SI : ~D;
    eqv_clock <= CLK;
  end

  assign QN = eqv_state;

endmodule

// The enable is compared as a register of the gate.
module eco_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg eqv_enable;

  always @(posedge CLK) begin
    eqv_enable <= ENA | SE;
  end

  assign GCLK = CLK & eqv_enable;

endmodule

// Read data is any value, equal in both netlists while every input of the macro is equal.
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  reg [63:0] eqv_read;
  reg        eqv_read_enable;
  reg [6:0]  eqv_read_address;
  reg        eqv_read_clock;
  reg        eqv_write_enable;
  reg [6:0]  eqv_write_address;
  reg [63:0] eqv_write_data;
  reg [63:0] eqv_write_mask;
  reg        eqv_write_clock;

  always @(posedge rclk) begin
    eqv_read <= eqv_read;
    eqv_read_enable <= ren_in;
    eqv_read_address <= raddr_in;
    eqv_read_clock <= rclk;
  end

  always @(posedge wclk) begin
    eqv_write_enable <= wen_in;
    eqv_write_address <= waddr_in;
    eqv_write_data <= wdata_in;
    eqv_write_mask <= wmask_in;
    eqv_write_clock <= wclk;
  end

  assign rdata_out = eqv_read;

endmodule
