// Last two samples of each of the four tracks of a slice.
module npa_history (
  input  logic              clk_core,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              sample_valid,
  input  logic [1:0]        sample_track,
  input  logic signed [9:0] sample_noise,
  output logic signed [9:0] n1,
  output logic signed [9:0] n2
);

  logic signed [9:0] latest [4];     // n1 of each track
  logic signed [9:0] earlier [4];    // n2 of each track

  // TRACK REGISTERS
  for (genvar t = 0; t < 4; t++) begin : g_track
    logic track_load;
    logic track_clk;
    logic signed [9:0] latest_q;
    logic signed [9:0] earlier_q;

    assign track_load = rst | (sample_valid & (sample_track == 2'(t)));

    npa_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (track_load),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk) begin
      if (rst) begin
        latest_q <= '0;
        earlier_q <= '0;
      end else begin
        latest_q <= sample_noise;
        earlier_q <= latest_q;
      end
    end

    assign latest[t] = latest_q;
    assign earlier[t] = earlier_q;
  end

  // REGRESSOR OF THE ARRIVING SAMPLE
  assign n1 = latest[sample_track];
  assign n2 = earlier[sample_track];

endmodule
