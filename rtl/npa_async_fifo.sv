// Asynchronous FIFO with Gray-coded pointers and a stop and clear on each side.
module npa_async_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 4
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_stop_next,   // write side stopped from the next cycle
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_stop,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [DEPTH-1:0]    entry_clk;

  logic [PTR_BITS-1:0] write_bin;
  logic [PTR_BITS-1:0] write_bin_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_seen;
  logic [PTR_BITS-1:0] read_bin_seen;
  logic [PTR_BITS-1:0] write_fill_next;
  logic                push;

  logic [PTR_BITS-1:0] read_bin;
  logic [PTR_BITS-1:0] read_bin_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_next;
  logic [PTR_BITS-1:0] write_gray_seen;
  logic                empty;
  logic                pop;

  // WRITE SIDE
  assign push = write_valid & write_ready;
  assign write_bin_next = write_clear ? '0 : write_bin + PTR_BITS'(push);

  always_comb begin
    read_bin_seen[PTR_BITS-1] = read_gray_seen[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      read_bin_seen[i] = read_bin_seen[i+1] ^ read_gray_seen[i];
    end
  end

  assign write_fill_next = write_bin_next - read_bin_seen;

  always_ff @(posedge write_clk) begin
    write_bin <= write_bin_next;
    write_gray <= write_bin_next ^ (write_bin_next >> 1);
    write_ready <= ~write_stop_next & (write_fill_next < PTR_BITS'(DEPTH));
  end

  // STORAGE
  // Each entry is clocked only when it is written.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    npa_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (push & (write_bin[ADDR_BITS-1:0] == ADDR_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // POINTER SYNCHRONIZERS
  for (genvar b = 0; b < PTR_BITS; b++) begin : g_sync
    npa_sync u_sync_read (
      .clk (write_clk),
      .d   (read_gray[b]),
      .q   (read_gray_seen[b])
    );

    npa_sync u_sync_write (
      .clk (read_clk),
      .d   (write_gray[b]),
      .q   (write_gray_seen[b])
    );
  end

  // READ SIDE
  assign read_valid = ~empty & ~read_stop;
  assign pop = read_valid & read_ready;
  assign read_bin_next = read_clear ? '0 : read_bin + PTR_BITS'(pop);
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);
  assign read_data = entry[read_bin[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    read_bin <= read_bin_next;
    read_gray <= read_gray_next;
    empty <= (read_gray_next == write_gray_seen);
  end

endmodule
