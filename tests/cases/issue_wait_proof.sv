// Issue rule as written and as mutated, driven alike by free inputs that keep the stream contract of the slice.
module issue_wait_proof;

  // CLOCK
  // The proof steps on the global clock, two steps to a core cycle. Inputs change at the falling edge only.
  reg clk_core = 1'b0;

  always @($global_clock) clk_core <= !clk_core;

  // FREE INPUTS
  (* anyseq *) reg                  free_rst;
  (* anyseq *) reg                  free_scan_en;
  (* anyseq *) reg                  free_valid;
  (* anyseq *) reg [1:0]            free_track;
  (* anyseq *) reg [3:0]            free_pattern;
  (* anyseq *) reg [9:0]            free_n;
  (* anyseq *) reg [9:0]            free_n1;
  (* anyseq *) reg [9:0]            free_n2;
  (* anyseq *) reg                  free_dir;
  (* anyseq *) reg [3:0]            free_freeze;
  (* anyseq *) reg [15:0]           free_lambda;
  (* anyseq *) reg [17:0]           free_lambda_inv;
  (* anyseq *) reg [15:0]           free_flight_valid;
  (* anyseq *) reg [111:0]          free_flight_ctx;
  (* anyseq *) reg                  free_open_valid;
  (* anyseq *) reg [6:0]            free_open_ctx;

  reg                  rst = 1'b1;
  reg                  scan_en;
  reg                  arrival_valid = 1'b0;
  reg [1:0]            arrival_track;
  reg [3:0]            arrival_pattern;
  reg [9:0]            arrival_n;
  reg [9:0]            arrival_n1;
  reg [9:0]            arrival_n2;
  reg                  cfg_dir;
  reg [3:0]            cfg_freeze;
  reg [15:0]           cfg_lambda;
  reg [17:0]           cfg_lambda_inv;
  reg [15:0]           flight_valid;
  reg [111:0]          flight_ctx;
  reg                  open_valid;
  reg [6:0]            open_ctx;

  // CONTRACT
  // Samples reach the slice at most every other cycle, so an arrival never follows one of the previous cycle.
  reg arrival_previous = 1'b0;

  always @(posedge clk_core) arrival_previous <= arrival_valid;

  always @(negedge clk_core) begin
    rst <= free_rst;
    scan_en <= free_scan_en;
`ifdef CONTRACT
    arrival_valid <= free_valid & !arrival_previous;
`else
    arrival_valid <= free_valid;
`endif
    arrival_track <= free_track;
    arrival_pattern <= free_pattern;
    arrival_n <= free_n;
    arrival_n1 <= free_n1;
    arrival_n2 <= free_n2;
    cfg_dir <= free_dir;
    cfg_freeze <= free_freeze;
    cfg_lambda <= free_lambda;
    cfg_lambda_inv <= free_lambda_inv;
    flight_valid <= free_flight_valid;
    flight_ctx <= free_flight_ctx;
    open_valid <= free_open_valid;
    open_ctx <= free_open_ctx;
  end

  // BOTH VERSIONS
  wire        written_read, mutated_read;
  wire        written_valid, mutated_valid;
  wire [6:0]  written_ctx, mutated_ctx;
  wire [9:0]  written_n, mutated_n;
  wire [9:0]  written_n1, mutated_n1;
  wire [9:0]  written_n2, mutated_n2;
  wire [15:0] written_lambda, mutated_lambda;
  wire [17:0] written_lambda_inv, mutated_lambda_inv;
  wire        written_port_cycle, mutated_port_cycle;
  wire        written_evt_valid, mutated_evt_valid;
  wire [1:0]  written_evt_track, mutated_evt_track;
  wire [1:0]  written_evt_kind, mutated_evt_kind;

  npa_issue u_written (
    .clk_core (clk_core), .rst (rst), .scan_en (scan_en),
    .arrival_valid (arrival_valid), .arrival_track (arrival_track), .arrival_pattern (arrival_pattern),
    .arrival_n (arrival_n), .arrival_n1 (arrival_n1), .arrival_n2 (arrival_n2),
    .cfg_dir (cfg_dir), .cfg_freeze (cfg_freeze), .cfg_lambda (cfg_lambda), .cfg_lambda_inv (cfg_lambda_inv),
    .flight_valid (flight_valid), .flight_ctx (flight_ctx), .claim_valid (open_valid), .claim_ctx (open_ctx),
    .issue_read (written_read), .issue_valid (written_valid), .issue_ctx (written_ctx),
    .issue_n (written_n), .issue_n1 (written_n1), .issue_n2 (written_n2),
    .issue_lambda (written_lambda), .issue_lambda_inv (written_lambda_inv), .port_cycle (written_port_cycle),
    .evt_valid (written_evt_valid), .evt_track (written_evt_track), .evt_kind (written_evt_kind)
  );

  npa_issue_mutant u_mutated (
    .clk_core (clk_core), .rst (rst), .scan_en (scan_en),
    .arrival_valid (arrival_valid), .arrival_track (arrival_track), .arrival_pattern (arrival_pattern),
    .arrival_n (arrival_n), .arrival_n1 (arrival_n1), .arrival_n2 (arrival_n2),
    .cfg_dir (cfg_dir), .cfg_freeze (cfg_freeze), .cfg_lambda (cfg_lambda), .cfg_lambda_inv (cfg_lambda_inv),
    .flight_valid (flight_valid), .flight_ctx (flight_ctx), .claim_valid (open_valid), .claim_ctx (open_ctx),
    .issue_read (mutated_read), .issue_valid (mutated_valid), .issue_ctx (mutated_ctx),
    .issue_n (mutated_n), .issue_n1 (mutated_n1), .issue_n2 (mutated_n2),
    .issue_lambda (mutated_lambda), .issue_lambda_inv (mutated_lambda_inv), .port_cycle (mutated_port_cycle),
    .evt_valid (mutated_evt_valid), .evt_track (mutated_evt_track), .evt_kind (mutated_evt_kind)
  );

  // PROPERTY
  // The registers start unknown, so the outputs are compared from the first clock edge in reset onwards.
  reg settled = 1'b0;

  always @(posedge clk_core) if (rst) settled <= 1'b1;

  always @(*) begin
    if (settled) begin
      assert ({written_read, written_valid, written_ctx, written_n, written_n1, written_n2, written_lambda,
               written_lambda_inv, written_port_cycle} ==
              {mutated_read, mutated_valid, mutated_ctx, mutated_n, mutated_n1, mutated_n2, mutated_lambda,
               mutated_lambda_inv, mutated_port_cycle});
      assert ({written_evt_valid, written_evt_track, written_evt_kind} ==
              {mutated_evt_valid, mutated_evt_track, mutated_evt_kind});
    end
  end

endmodule
