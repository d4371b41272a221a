// Context memory of 128 words of 64 bits, one read and one write port on one clock.
module npa_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Scan shifting must never disturb the stored contexts, so test mode blocks both ports.
  logic read_allowed;
  logic write_allowed;

  assign read_allowed = read_enable & ~test_mode;
  assign write_allowed = write_enable & ~test_mode;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_allowed),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_allowed),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
