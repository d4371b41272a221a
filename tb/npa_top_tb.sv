`timescale 1ns / 1ps

module npa_top_tb;

  import npa_ref_pkg::*;

  // RUN SETTINGS
  localparam int SLICES = 8;
  localparam int TAPS_DELAY = 18;            // issue cycle to taps word on the top port
  localparam int FLIGHT = 16;                // issue to write, both inclusive in the in-flight check
  localparam int NEVER = -1000000;

  // RESET TIMING OF THE SPECIFICATION
  localparam int CORE_ENTRY_CYCLES = 26;     // core logic runs up to 21 ns, taps registers and slices follow
  localparam int CORE_EXIT_CYCLES = 3;       // first accepted sample word at edge E0 + 3
  localparam int FAB_ENTRY_CYCLES = 4;       // two-flop synchronizer, its phase and the logic's own cycle
  localparam int FAB_SEES_CORE_CYCLES = 4;   // copy of the core reset through a synchronizer
  localparam real CORE_MIN_NS = 32.5;        // 32 clk_core and 13 clk_fab cycles
  localparam real FAB_MIN_NS = 20.0;         // 8 clk_fab and 20 clk_core cycles
  localparam int READY_AFTER_CORE = 6;       // ctx_in_ready after a core reset alone, clk_fab cycles after E0
  localparam int READY_AFTER_FAB = 12;       // after a fabric reset, clk_fab cycles after rst_fab_n rises
  localparam int DIRECTION_RESET = 0;        // cfg_dir after a core reset, before any set-direction packet

  // CONTEXT PORT TIMING
  localparam int CTX_IN_CYCLES = 5;          // ctx_in word to the slice port: pointer synchronizer, empty flag, request
  localparam int FIRST_WORD_WAIT_4 = 19;     // first word presented in cycle a is accepted by a+19 at interval 4
  localparam int FIRST_WORD_WAIT_2 = 17;     // and by a+17 at interval 2
  localparam int LAST_WORD_CYCLES = 3;       // second request, never in the cycle after the first
  localparam int ANSWER_CYCLES = 5;          // last read accepted to the answer FIFO push
  localparam int RESTORE_WORDS_CYCLES = 3;   // answer pushed to the next command's first word, one word a cycle
  localparam int CTX_OUT_CYCLES = 18;        // seven clk_fab edges to the answer's taps word on ctx_out, ready high
  localparam int RESTORE_TAPS_CYCLES = 2;    // taps write accepted to the restore's taps word on tap_*

  string test_name;
  int interval = 0;
  int seed = 0;
  real core_period;
  int errors = 0;
  int checks = 0;
  int strict_updates = 0;         // taps words checked where the outcome was fixed
  int strict_skips = 0;
  int open_outcomes = 0;          // outcomes the specification leaves open, taken from the taps stream

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    #(core_period / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // The fabric clock starts at an offset that never lines its edges up with the core clock.
  initial begin
    #0.3;
    forever begin
      clk_fab = 1'b1;
      #1.25;
      clk_fab = 1'b0;
      #1.25;
    end
  end

  // DUT PORTS
  logic [7:0] smp_valid = '0;
  logic [127:0] smp_data = '0;
  wire [7:0] tap_valid;
  wire [415:0] tap_data;
  wire sts_valid;
  wire [31:0] sts_data;
  logic sts_ready = 1'b0;
  logic ctx_in_valid = 1'b0;
  logic [63:0] ctx_in_data = '0;
  wire ctx_in_ready;
  wire ctx_out_valid;
  wire [63:0] ctx_out_data;
  logic ctx_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  npa_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .sts_valid     (sts_valid),
    .sts_data      (sts_data),
    .sts_ready     (sts_ready),
    .ctx_in_valid  (ctx_in_valid),
    .ctx_in_data   (ctx_in_data),
    .ctx_in_ready  (ctx_in_ready),
    .ctx_out_valid (ctx_out_valid),
    .ctx_out_data  (ctx_out_data),
    .ctx_out_ready (ctx_out_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REPORTING
  int core_cycle = 0;
  int fab_cycle = 0;

  bit trace = 0;

  function automatic void fail(string message);
    if (errors >= 20) return;
    errors++;
    $display("ERROR core cycle %0d fab cycle %0d: %s", core_cycle, fab_cycle, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic int urand(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int random_noise();
    return urand(-511, 511) & 'h3FF;
  endfunction

  // REFERENCE STATE OF THE CORE SIDE

  typedef struct {
    int slice;
    int track;
    int index;
    int n;
    int n1;
    int n2;
    int lambda;
    int lambda_inv;
    int first;              // first S1 cycle
    int port_cycle;
    bit optional;           // a reset may have removed it
  } sample_t;

  typedef struct {
    int cycle;
    logic [63:0] matrix;
    logic [63:0] taps;
  } version_t;

  typedef struct {
    int id;
    int kind;               // 0 save, 1 restore
    int slice;
    int index;
    logic [63:0] matrix;
    logic [63:0] taps;
    int start;              // core cycle of the command word on ctx_in
    int finish;             // last core cycle the operation can be open
    bit optional;
    bit forbidden;          // a reset discarded the answer
    bit done;
    int epoch;
    bit fixed;              // taken under test_mode, so the answer is the last word each macro read
    logic [63:0] fixed_matrix;
    logic [63:0] fixed_taps;
  } operation_t;

  typedef struct {
    int id;
    int slice;
    int address;
    int cycle;
    int epoch;
    bit droppable;
    bit optional;
  } request_t;

  typedef struct {
    int address;
    logic [31:0] value;
    int low;
    int high;
    int due;
  } status_check_t;

  // contexts
  context_t context_state [SLICES][128];
  bit context_valid [SLICES][128];
  int last_update [SLICES][128];
  version_t versions [SLICES * 128][$];

  // tracks and issue
  int history_n1 [SLICES][4];
  int history_n2 [SLICES][4];
  int track_updated [SLICES][4];
  int last_issue [SLICES] = '{default: 0};
  int parity_base [SLICES] = '{default: 0};
  bit parity_known [SLICES] = '{default: 0};
  sample_t arrivals [SLICES][$];

  // configuration
  int lambda_now [SLICES] = '{default: 0};
  int lambda_next [SLICES] = '{default: 0};
  int lambda_payload_cycle [SLICES] = '{default: 0};
  bit lambda_pending [SLICES] = '{default: 0};
  int freeze_mask [SLICES] = '{default: 0};
  int direction [SLICES] = '{default: 0};
  bit direction_unset [SLICES] = '{default: 1};   // no set-direction packet since the core reset
  bit config_known [SLICES] = '{default: 0};

  // stream decoding
  bit previous_valid [SLICES] = '{default: 0};
  int pending_opcode [SLICES] = '{default: 0};
  int stream_error_cycle [SLICES] = '{default: 0};

  // counters by decision cycle
  int event_slot [$];                // slice, track and kind of each decision
  int event_cycle [$];
  int event_total [SLICES][4][3];

  // taps bookkeeping for the tests
  int update_taps_seen [SLICES] = '{default: 0};
  logic [51:0] last_update_taps [SLICES] = '{default: '0};
  int restore_taps_seen [SLICES] = '{default: 0};
  int restore_total = 0;
  int track_update_count [SLICES][4];
  logic [54:0] recent_restore_taps [$];
  int count_window_low = 0;
  int count_window_high = 0;

  // test_mode: macros neither read nor written, outputs hold the last word read
  int blocked_low = 2000000000;
  int blocked_high = 2000000000;
  logic [63:0] held_matrix [SLICES];
  logic [63:0] held_taps [SLICES];

  // core reset tracking
  bit core_in_reset = 0;
  int core_reset_start = 0;
  int core_release_cycle = 0;
  int core_epoch = 0;
  bit sample_port_live = 0;
  int core_exit_cycles = CORE_EXIT_CYCLES;

  // CONTEXT OPERATIONS, STATUS AND STICKY BITS

  operation_t operations [$];
  int operation_count = 0;
  logic [63:0] save_answer_matrix [int];
  logic [63:0] save_answer_taps [int];

  request_t requests [$];
  int request_count = 0;
  int dropped_count = 0;
  status_check_t status_checks [$];
  logic [31:0] status_answer [int];
  bit status_answered [int];

  bit abandon_definite = 0;
  bit abandon_maybe = 0;
  bit overflow_maybe = 0;
  bit overflow_definite = 0;

  // fabric framing
  bit framer_open = 0;
  int framer_words = 0;
  int framer_slice = 0;
  int framer_index = 0;
  int framer_start = 0;
  logic [63:0] framer_matrix = '0;

  // MODEL RESET

  function automatic void push_version(int k, int index, int cycle, logic [63:0] matrix, logic [63:0] taps);
    version_t entry;
    entry.cycle = cycle;
    entry.matrix = matrix;
    entry.taps = taps;
    versions[k * 128 + index].push_back(entry);
    while (versions[k * 128 + index].size() > 12) void'(versions[k * 128 + index].pop_front());
  endfunction

  function automatic void reset_core_model();
    event_slot.delete();
    event_cycle.delete();
    for (int k = 0; k < SLICES; k++) begin
      for (int index = 0; index < 128; index++) begin
        context_state[k][index] = initial_context();
        context_valid[k][index] = 1'b0;
        last_update[k][index] = NEVER;
        push_version(k, index, core_cycle, MATRIX_INIT, TAPS_INIT);
      end
      for (int track = 0; track < 4; track++) begin
        history_n1[k][track] = 0;
        history_n2[k][track] = 0;
        track_updated[k][track] = NEVER;
        for (int kind = 0; kind < 3; kind++) begin
          event_total[k][track][kind] = 0;
        end
      end
      last_issue[k] = NEVER;
      parity_known[k] = 1'b0;
      arrivals[k].delete();
      lambda_now[k] = LAMBDA_RESET;
      lambda_pending[k] = 1'b0;
      config_known[k] = 1'b0;
      direction[k] = DIRECTION_RESET;
      direction_unset[k] = 1'b1;
      previous_valid[k] = 1'b0;
      pending_opcode[k] = -1;
      stream_error_cycle[k] = NEVER;
    end
    overflow_definite = 1'b0;
    overflow_maybe = 1'b0;
  endfunction

  // STREAM DECODER AND SAMPLE ARRIVALS

  function automatic void apply_config(int k, int opcode, int payload, int t);
    case (opcode)
      0: begin
        if (lambda_pending[k] && t >= lambda_payload_cycle[k] + 19) lambda_now[k] = lambda_next[k];
        lambda_next[k] = payload;
        lambda_payload_cycle[k] = t;
        lambda_pending[k] = 1'b1;
      end
      1: begin
        freeze_mask[k] = payload & 15;
        config_known[k] = 1'b1;
      end
      2: begin
        direction[k] = payload & 1;
        direction_unset[k] = 1'b0;
      end
      3: begin
        request_t request;
        int outstanding = 0;
        foreach (requests[i]) if (!requests[i].optional) outstanding++;
        request.id = request_count++;
        request.slice = k;
        request.address = payload;
        request.cycle = t;
        request.epoch = core_epoch;
        request.optional = 1'b0;
        // A request can be lost only when the queue may be full.
        request.droppable = outstanding >= 8;
        if (request.droppable) overflow_maybe = 1'b1;
        requests.push_back(request);
      end
      default: ;
    endcase
  endfunction

  function automatic void sample_arrives(int k, logic [15:0] word, int t);
    sample_t sample;
    int track = word[15:14];
    int pattern = word[13:10];
    if (!config_known[k]) begin
      fail($sformatf("bench: slice %0d got a sample before its freeze mask was set", k));
      return;
    end
    if (lambda_pending[k] && t >= lambda_payload_cycle[k] + 19) begin
      lambda_now[k] = lambda_next[k];
      lambda_pending[k] = 1'b0;
    end
    sample.slice = k;
    sample.track = track;
    sample.index = direction[k] * 64 + track * 16 + pattern;
    sample.n = int'(word[9:0]);
    sample.n1 = history_n1[k][track];
    sample.n2 = history_n2[k][track];
    sample.lambda = lambda_now[k];
    sample.lambda_inv = lambda_inverse(lambda_now[k]);
    sample.first = t + 2;
    sample.port_cycle = t;
    sample.optional = 1'b0;
    history_n2[k][track] = history_n1[k][track];
    history_n1[k][track] = sample.n;
    if (freeze_mask[k][track]) begin
      record_event(k, track, 2, sample.first);
    end else begin
      arrivals[k].push_back(sample);
    end
  endfunction

  function automatic void decode_stream(int k, bit valid, logic [15:0] word, int t);
    bit previous = previous_valid[k];
    previous_valid[k] = valid;
    if (!valid) return;
    if (previous) begin
      if (stream_error_cycle[k] == NEVER) stream_error_cycle[k] = t;
      return;
    end
    if (pending_opcode[k] >= 0) begin
      apply_config(k, pending_opcode[k], int'(word), t);
      pending_opcode[k] = -1;
    end else if (word[9:0] == 10'h200) begin
      pending_opcode[k] = int'(word[13:10]);
    end else begin
      sample_arrives(k, word, t);
    end
  endfunction

  // ISSUE DECISIONS, CHECKED AGAINST THE TAPS STREAM

  function automatic bit in_flight(int k, int index, int c);
    return last_update[k][index] != NEVER && c - last_update[k][index] <= FLIGHT;
  endfunction

  // A save or restore of the context may be open in cycle c; its exact core-side cycles are not visible.
  function automatic bit operation_open(int k, int index, int c);
    foreach (operations[i]) begin
      if (operations[i].slice == k && operations[i].index == index && c >= operations[i].start &&
          c <= operations[i].finish) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit memory_blocked(int c);
    return c >= blocked_low && c < blocked_high;
  endfunction

  // Under test_mode an update reads the words the macros last put out, or the initial words of an invalid context.
  function automatic context_t context_read(int k, int index, int c);
    if (!memory_blocked(c)) return context_state[k][index];
    if (!context_valid[k][index]) return initial_context();
    return unpack(held_matrix[k], held_taps[k]);
  endfunction

  function automatic logic [51:0] expected_taps(sample_t sample, int c, output update_t result);
    result = update(context_read(sample.slice, sample.index, c), sample.n, sample.n1, sample.n2, sample.lambda,
                    sample.lambda_inv);
    return tap_output(sample.index[6:0], result.next);
  endfunction

  function automatic void record_event(int k, int track, int kind, int c);
    event_slot.push_back(k * 12 + track * 3 + kind);
    event_cycle.push_back(c);
    event_total[k][track][kind]++;
  endfunction

  function automatic void commit_update(sample_t sample, update_t result, int c);
    int k = sample.slice;
    if (!memory_blocked(c)) begin
      context_state[k][sample.index] = result.next;
      context_valid[k][sample.index] = 1'b1;
      push_version(k, sample.index, c + FLIGHT, matrix_word(result.next), taps_word(result.next));
    end
    last_update[k][sample.index] = c;
    track_updated[k][sample.track] = c;
    last_issue[k] = c;
    record_event(k, sample.track, 0, c);
    update_taps_seen[k]++;
    last_update_taps[k] = tap_output(sample.index[6:0], result.next);
    if (c + TAPS_DELAY >= count_window_low && c + TAPS_DELAY < count_window_high) begin
      track_update_count[k][sample.track]++;
    end
  endfunction

  function automatic bit attempt(sample_t sample, int c, bit observed, logic [51:0] observed_taps,
                                 bit must_issue, ref bit claimed);
    update_t result;
    logic [51:0] taps = expected_taps(sample, c, result);
    bit ambiguous = sample.optional || operation_open(sample.slice, sample.index, c);
    if (in_flight(sample.slice, sample.index, c)) begin
      if (!ambiguous) strict_skips++;
      if (observed && !claimed && observed_taps == taps && !ambiguous) begin
        fail($sformatf("slice %0d context %0d issued in cycle %0d while in flight since %0d", sample.slice,
                       sample.index, c, last_update[sample.slice][sample.index]));
      end
      return 1'b0;
    end
    if (must_issue && !ambiguous && observed && !claimed && observed_taps[51] != taps[51] &&
        observed_taps[50:0] == taps[50:0]) begin
      fail($sformatf("slice %0d: taps of context %0d carry direction %0d, expected %0d", sample.slice,
                     sample.index, observed_taps[51], taps[51]));
      return 1'b0;
    end
    if (observed && !claimed && observed_taps == taps) begin
      claimed = 1'b1;
      if (ambiguous || !must_issue) open_outcomes++;
      else strict_updates++;
      commit_update(sample, result, c);
      return 1'b1;
    end
    if (must_issue && !ambiguous) begin
      if (!observed) begin
        fail($sformatf("slice %0d: no taps word for the update of context %0d issued in cycle %0d (sample on port in %0d)",
                       sample.slice, sample.index, c, sample.port_cycle));
      end else begin
        fail($sformatf("slice %0d: taps %h for the update of context %0d issued in cycle %0d, expected %h",
                       sample.slice, observed_taps, sample.index, c, taps));
      end
    end
    return 1'b0;
  endfunction

  function automatic void skip_sample(sample_t sample, int c);
    record_event(sample.slice, sample.track, 1, c);
  endfunction

  function automatic bit is_even(int k, int c);
    return ((c - parity_base[k]) % 2) == 0;
  endfunction

  function automatic void decide_interval2(int k, int c, bit observed, logic [51:0] observed_taps,
                                           ref bit claimed);
    while (arrivals[k].size() > 0) begin
      sample_t sample = arrivals[k][0];
      int issue;
      if (sample.first > c) break;
      if (!parity_known[k]) begin
        update_t result;
        logic [51:0] taps = expected_taps(sample, sample.first, result);
        if (sample.first == c) begin
          if (in_flight(k, sample.index, c) || operation_open(k, sample.index, c) || sample.optional) begin
            fail("bench: the first sample after reset cannot set the issue phase");
            void'(arrivals[k].pop_front());
            continue;
          end
          if (observed && observed_taps[51] != taps[51] && observed_taps[50:0] == taps[50:0]) begin
            fail($sformatf("slice %0d: taps of context %0d carry direction %0d, expected %0d", k, sample.index,
                           observed_taps[51], taps[51]));
          end
          parity_base[k] = (observed && observed_taps == taps) ? c : c + 1;
          parity_known[k] = 1'b1;
        end
      end
      issue = is_even(k, sample.first) ? sample.first : sample.first + 1;
      if (issue > c) break;
      void'(arrivals[k].pop_front());
      if (issue < c) begin
        fail($sformatf("bench: slice %0d decision for cycle %0d missed", k, issue));
        continue;
      end
      if (!attempt(sample, c, observed, observed_taps, 1'b1, claimed)) skip_sample(sample, c);
    end
  endfunction

  function automatic bit track_older(int k, int track_a, int track_b);
    return track_updated[k][track_a] < track_updated[k][track_b];
  endfunction

  function automatic bit eligible(sample_t sample, int c);
    return !sample.optional && !in_flight(sample.slice, sample.index, c) &&
           !operation_open(sample.slice, sample.index, c);
  endfunction

  function automatic void decide_interval4(int k, int c, bit observed, logic [51:0] observed_taps,
                                           ref bit claimed);
    sample_t candidates [$];
    sample_t keep [$];
    int winner;
    bit slot;
    bit issued = 1'b0;
    bit settled = 1'b0;
    while (arrivals[k].size() > 0 && arrivals[k][0].first <= c) candidates.push_back(arrivals[k].pop_front());
    if (candidates.size() > 2) fail($sformatf("bench: slice %0d has %0d competing samples", k, candidates.size()));
    slot = last_issue[k] == NEVER || c - last_issue[k] >= 4;

    if (!slot) begin
      foreach (candidates[i]) begin
        update_t result;
        if (observed && !claimed && observed_taps == expected_taps(candidates[i], c, result)) begin
          fail($sformatf("slice %0d issued in cycle %0d, %0d cycles after the previous update", k, c,
                         c - last_issue[k]));
        end
      end
    end else if (candidates.size() == 1) begin
      // a lone sample issues unless its context is busy
      issued = attempt(candidates[0], c, observed, observed_taps, 1'b1, claimed);
      if (!issued) skip_sample(candidates[0], c);
      settled = 1'b1;
    end else if (candidates.size() == 2) begin
      // candidates[0] waits, candidates[1] arrives; the less recently updated track wins
      winner = -1;
      if (candidates[0].track == candidates[1].track) winner = 0;
      else if (track_older(k, candidates[0].track, candidates[1].track)) winner = 0;
      else if (track_older(k, candidates[1].track, candidates[0].track)) winner = 1;
      if (winner >= 0) begin
        // the loser counts a skip even when the winner then meets its issue check
        issued = attempt(candidates[winner], c, observed, observed_taps, 1'b1, claimed);
        if (!issued) skip_sample(candidates[winner], c);
        skip_sample(candidates[1 - winner], c);
        settled = 1'b1;
      end else begin
        // A tie of two tracks that were never updated is left open, so the taps stream decides.
        for (int i = 0; i < 2 && !issued; i++) begin
          if (attempt(candidates[i], c, observed, observed_taps, 1'b0, claimed)) begin
            issued = 1'b1;
            skip_sample(candidates[1 - i], c);
            settled = 1'b1;
          end
        end
        if (!issued && (eligible(candidates[0], c) || eligible(candidates[1], c))) begin
          fail($sformatf("slice %0d: no update issued in cycle %0d from two eligible samples", k, c));
        end
      end
    end

    if (settled) return;
    foreach (candidates[i]) begin
      if (c - candidates[i].first >= 2) skip_sample(candidates[i], c);
      else if (slot && (in_flight(k, candidates[i].index, c) || operation_open(k, candidates[i].index, c))) begin
        skip_sample(candidates[i], c);
      end else keep.push_back(candidates[i]);
    end
    for (int i = keep.size() - 1; i >= 0; i--) arrivals[k].push_front(keep[i]);
  endfunction

  // CORE MONITOR

  function automatic void check_restore_taps(int k, logic [51:0] observed_taps, int u);
    foreach (operations[i]) begin
      if (operations[i].kind == 1 && operations[i].slice == k && !operations[i].done) begin
        context_t restored = unpack(operations[i].matrix, operations[i].taps);
        if (tap_output(operations[i].index[6:0], restored) == observed_taps) begin
          context_state[k][operations[i].index] = restored;
          context_valid[k][operations[i].index] = 1'b1;
          last_update[k][operations[i].index] = NEVER;
          push_version(k, operations[i].index, u - 2, operations[i].matrix, operations[i].taps);
          operations[i].finish = u - 2;
          operations[i].done = 1'b1;
          restore_taps_seen[k]++;
          restore_total++;
          return;
        end
        if (!operations[i].optional) begin
          fail($sformatf("slice %0d: taps %h do not match the next restore of context %0d (%h)", k,
                         observed_taps, operations[i].index, tap_output(operations[i].index[6:0], restored)));
          return;
        end
      end
    end
    fail($sformatf("slice %0d: unexpected taps word %h", k, observed_taps));
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;

    // reset entry and exit
    if (!rst_core_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_start = core_cycle;
      sample_port_live = 1'b0;
      for (int k = 0; k < SLICES; k++) for (int i = 0; i < arrivals[k].size(); i++) arrivals[k][i].optional = 1'b1;

      // a command in progress is lost and the same reset clears bit 17
      abandon_definite = 1'b0;
      abandon_maybe = 1'b0;
      held_status_beats = 0;
      held_save_words = 0;
      if (ready_check_armed) ready_deadline = 2000000000;
      foreach (operations[i]) begin
        operations[i].optional = 1'b1;
        if (operations[i].finish > core_cycle + CORE_ENTRY_CYCLES) operations[i].finish = core_cycle + CORE_ENTRY_CYCLES;
      end
      foreach (requests[i]) requests[i].optional = 1'b1;
    end
    if (rst_core_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = core_cycle;
      // The fixed restart time holds for a core reset whose handshake finished while rst_core_n was low. After
      // a fabric reset that ends with it, the restart waits for the handshake, so words are held back longer.
      core_exit_cycles = (fab_in_reset || !rst_fab_n || fab_cycle - fab_release_cycle < 12) ? 60 : CORE_EXIT_CYCLES;
      if (ready_check_armed && fab_in_reset == 1'b0) ready_deadline = fab_cycle + READY_AFTER_CORE + 1;
      core_epoch++;
      reset_core_model();
    end

    // Only the one answer of each kind that the fabric side already holds survives a core reset, and it leaves
    // as soon as the port takes it.
    if (!core_in_reset && core_cycle == core_release_cycle + 60) begin
      foreach (operations[i]) if (operations[i].kind == 0 && operations[i].epoch < core_epoch) operations[i].forbidden = 1'b1;
      for (int i = requests.size() - 1; i >= 0; i--) if (requests[i].epoch < core_epoch) requests.delete(i);
    end

    // retire old operations
    for (int i = operations.size() - 1; i >= 0; i--) begin
      if ((operations[i].done && operations[i].finish < core_cycle - 64) ||
          ((operations[i].optional || operations[i].forbidden) && operations[i].start < core_cycle - 3000)) begin
        operations.delete(i);
      end
    end
    if (!core_in_reset && !sample_port_live && core_cycle >= core_release_cycle + core_exit_cycles) begin
      sample_port_live = 1'b1;
    end

    if (trace) begin
      for (int k = 0; k < SLICES; k++) begin
        if (smp_valid[k]) $display("%0d: smp %0d %h", core_cycle, k, smp_data[16*k +: 16]);
        if (tap_valid[k]) $display("%0d: tap %0d %h", core_cycle, k, tap_data[52*k +: 52]);
      end
    end

    // streams
    if (sample_port_live) begin
      for (int k = 0; k < SLICES; k++) decode_stream(k, smp_valid[k], smp_data[16*k +: 16], core_cycle);
    end

    // taps
    for (int k = 0; k < SLICES; k++) begin
      automatic bit observed = tap_valid[k] === 1'b1;
      automatic logic [51:0] observed_taps = tap_data[52*k +: 52];
      automatic bit claimed = 1'b0;
      if (tap_valid[k] !== 1'b0 && tap_valid[k] !== 1'b1 && rst_core_n && core_cycle > core_release_cycle + 2) begin
        fail($sformatf("tap_valid[%0d] is unknown", k));
      end
      // The power-up state is arbitrary, so no word is judged before the first reset has reached the slices.
      if (core_epoch == 0 && core_cycle <= core_reset_start + CORE_ENTRY_CYCLES) continue;
      if (core_in_reset && core_cycle > core_reset_start + CORE_ENTRY_CYCLES) begin
        if (observed) fail($sformatf("slice %0d sends taps during core reset", k));
        continue;
      end
      if (!core_in_reset && core_cycle < core_release_cycle + 2) begin
        if (observed) fail($sformatf("slice %0d sends taps as core reset ends", k));
        continue;
      end
      if (interval == 4) decide_interval4(k, core_cycle - TAPS_DELAY, observed, observed_taps, claimed);
      else decide_interval2(k, core_cycle - TAPS_DELAY, observed, observed_taps, claimed);
      if (observed && !claimed) begin
        if (core_in_reset) begin
          // updates and restores already in flight may still finish while the reset is seen
          automatic bit known = 1'b0;
          foreach (recent_restore_taps[i]) if (recent_restore_taps[i] == {k[2:0], observed_taps}) known = 1'b1;
          if (!known) check_restore_taps(k, observed_taps, core_cycle);
        end else begin
          check_restore_taps(k, observed_taps, core_cycle);
        end
      end
    end

    // status values, once every decision they depend on is known
    while (status_checks.size() > 0 && status_checks[0].due <= core_cycle) begin
      check_status_value(status_checks.pop_front());
    end
  end

  // STATUS VALUES

  function automatic int count_until(int k, int track, int kind, int cycle);
    int total = 0;
    int slot = k * 12 + track * 3 + kind;
    for (int i = 0; i < event_slot.size(); i++) begin
      if (event_slot[i] == slot && event_cycle[i] <= cycle) total++;
    end
    return total;
  endfunction

  function automatic void check_status_value(status_check_t check);
    int address = check.address;
    if (address < 'h80) begin
      int k = (address >> 4) & 7;
      int track = (address >> 2) & 3;
      int kind = address & 3;
      if (kind == 3) begin
        expect_true(check.value == 0, $sformatf("status 0x%04x reads %0d, expected 0", address, check.value));
      end else begin
        int low = count_until(k, track, kind, check.low);
        int high = count_until(k, track, kind, check.high);
        expect_true(int'(check.value) >= low && int'(check.value) <= high,
                    $sformatf("status 0x%04x (slice %0d track %0d kind %0d) reads %0d, expected %0d to %0d",
                              address, k, track, kind, check.value, low, high));
      end
    end else if (address == 'h80) begin
      logic [7:0] errors_low = '0;
      logic [7:0] errors_high = '0;
      for (int k = 0; k < SLICES; k++) begin
        if (stream_error_cycle[k] != NEVER && stream_error_cycle[k] <= check.low) errors_low[k] = 1'b1;
        if (stream_error_cycle[k] != NEVER && stream_error_cycle[k] <= check.high) errors_high[k] = 1'b1;
      end
      expect_true(check.value[7:0] == 8'h00, $sformatf("status word slice flags %h, expected 00", check.value[7:0]));
      expect_true((check.value[15:8] & errors_low) == errors_low && (check.value[15:8] & ~errors_high) == 8'h00,
                  $sformatf("status word stream errors %h, expected %h to %h", check.value[15:8], errors_low,
                            errors_high));
      expect_true(!check.value[16] || overflow_maybe || overflow_definite, "status word shows an overflow without cause");
      expect_true(!check.value[17] || abandon_maybe || abandon_definite,
                  "status word shows an abandoned command without cause");
      expect_true(check.value[31:18] == '0, $sformatf("status word bits 31:18 are %h", check.value[31:18]));
    end else begin
      expect_true(check.value == 0, $sformatf("status 0x%04x reads %h, expected 0", address, check.value));
    end
  endfunction

  // FABRIC MONITOR

  bit fab_in_reset = 0;
  bit fab_entry_pending = 0;
  int ctx_taken_cycle = 0;
  int ctx_taken_core_cycle = 0;
  bit ready_check_armed = 0;
  int ready_deadline = 2000000000;
  int held_status_beats = 0;
  int held_save_words = 0;
  bit run_started = 0;
  int fab_reset_start = 0;
  int fab_release_cycle = 0;
  int core_reset_start_fab = 0;
  bit core_reset_seen_fab = 0;
  bit status_half = 0;
  int status_address = 0;
  int status_request_id = 0;
  int status_request_cycle = 0;
  bit answer_half = 0;
  logic [63:0] answer_matrix = '0;

  function automatic void add_operation(operation_t operation);
    operation.id = operation_count++;
    operation.finish = 2000000000;
    operation.optional = 1'b0;
    operation.forbidden = 1'b0;
    operation.done = 1'b0;
    operation.epoch = core_epoch;
    operation.fixed = 1'b0;
    if (operation.kind == 0 && test_mode) begin
      operation.fixed = 1'b1;
      operation.fixed_matrix = context_valid[operation.slice][operation.index] ? held_matrix[operation.slice] : MATRIX_INIT;
      operation.fixed_taps = context_valid[operation.slice][operation.index] ? held_taps[operation.slice] : TAPS_INIT;
    end
    if (!rst_core_n || core_in_reset || !rst_fab_n) begin
      operation.optional = 1'b1;
      abandon_maybe = 1'b1;
    end
    operations.push_back(operation);
    if (trace) $display("%0d: operation %0d kind %0d slice %0d context %0d optional %0d", core_cycle, operation.id,
                        operation.kind, operation.slice, operation.index, operation.optional);
  endfunction

  function automatic void framer_word(logic [63:0] word);
    if (word[63]) begin
      if (framer_open) abandon_definite = 1'b1;
      framer_open = 1'b0;
      if (word[62:60] == 3'd0) begin
        operation_t operation;
        operation.kind = 0;
        operation.slice = int'(word[10:8]);
        operation.index = int'(word[6:0]);
        operation.start = core_cycle;
        add_operation(operation);
      end else if (word[62:60] == 3'd1) begin
        framer_open = 1'b1;
        framer_words = 0;
        framer_slice = int'(word[10:8]);
        framer_index = int'(word[6:0]);
        framer_start = core_cycle;
      end
    end else if (framer_open) begin
      if (framer_words == 0) begin
        framer_matrix = word;
        framer_words = 1;
      end else begin
        operation_t operation;
        operation.kind = 1;
        operation.slice = framer_slice;
        operation.index = framer_index;
        operation.matrix = framer_matrix;
        operation.taps = word;
        operation.start = framer_start;
        add_operation(operation);
        framer_open = 1'b0;
      end
    end
  endfunction

  // A save answer must equal one whole version of the context that existed while the command was open.
  function automatic bit answer_matches(operation_t operation, logic [63:0] matrix, logic [63:0] taps);
    int k = operation.slice;
    int index = operation.index;
    int last_before = -1;
    if (operation.fixed) return matrix == operation.fixed_matrix && taps == operation.fixed_taps;
    for (int i = 0; i < versions[k * 128 + index].size(); i++) if (versions[k * 128 + index][i].cycle <= operation.start) last_before = i;
    for (int i = 0; i < versions[k * 128 + index].size(); i++) begin
      if (i < last_before || versions[k * 128 + index][i].cycle > operation.finish) continue;
      if (versions[k * 128 + index][i].matrix == matrix && versions[k * 128 + index][i].taps == taps) return 1'b1;
    end
    if (last_before < 0 && versions[k * 128 + index].size() > 0 && versions[k * 128 + index][0].cycle > operation.start) begin
      // history pruned; accept only the oldest kept version
      return versions[k * 128 + index][0].matrix == matrix && versions[k * 128 + index][0].taps == taps;
    end
    return 1'b0;
  endfunction

  // An answered save stays listed for a while, because decisions are checked 18 cycles late.
  function automatic void close_save(int i);
    operations[i].done = 1'b1;
    operations[i].finish = core_cycle;
  endfunction

  function automatic void save_answer(logic [63:0] matrix, logic [63:0] taps);
    if (trace) $display("%0d: save answer %h %h", core_cycle, matrix, taps);
    for (int i = 0; i < operations.size(); i++) begin
      if (operations[i].kind != 0 || operations[i].forbidden || operations[i].done) continue;
      if (operations[i].optional && operations[i].epoch < core_epoch) continue;
      if (!operations[i].optional) begin
        int finish = operations[i].finish;
        if (finish > core_cycle) operations[i].finish = core_cycle;
        if (answer_matches(operations[i], matrix, taps)) begin
          // an older save held across a core reset may carry the same words, so the current one takes it
          save_answer_matrix[operations[i].id] = matrix;
          save_answer_taps[operations[i].id] = taps;
          close_save(i);
          checks++;
          return;
        end
        operations[i].finish = finish;
      end
      break;
    end
    for (int i = 0; i < operations.size(); i++) begin
      if (operations[i].kind != 0 || operations[i].done) continue;
      if (operations[i].forbidden) continue;
      if (!operations[i].optional && operations[i].finish > core_cycle) operations[i].finish = core_cycle;
      if (answer_matches(operations[i], matrix, taps)) begin
        save_answer_matrix[operations[i].id] = matrix;
        save_answer_taps[operations[i].id] = taps;
        close_save(i);
        checks++;
        return;
      end
      if (!operations[i].optional) begin
        fail($sformatf("save of slice %0d context %0d answered %h %h, no whole version of the context matches",
                       operations[i].slice, operations[i].index, matrix, taps));
        save_answer_matrix[operations[i].id] = matrix;
        save_answer_taps[operations[i].id] = taps;
        close_save(i);
        return;
      end
    end
    fail($sformatf("save answer %h %h with no save outstanding", matrix, taps));
  endfunction

  function automatic void status_beat(logic [31:0] beat);
    if (!status_half) begin
      status_half = 1'b1;
      status_address = int'(beat[15:0]);
      expect_true(beat[31:16] == 16'h0000, $sformatf("status address beat %h has upper bits set", beat));
      // match the oldest request that can still be answered, in order
      status_request_id = -1;
      while (requests.size() > 0) begin
        request_t request = requests.pop_front();
        if (request.address == status_address) begin
          status_request_id = request.id;
          status_request_cycle = request.cycle;
          if (request.optional) status_request_id = -2 - request.id;
          break;
        end
        if (!request.droppable && !request.optional) begin
          fail($sformatf("status request 0x%04x from slice %0d (cycle %0d) got no answer before one for 0x%04x",
                         request.address, request.slice, request.cycle, status_address));
        end
        if (!request.optional) begin
          overflow_definite = 1'b1;
          dropped_count++;
        end
      end
      if (status_request_id == -1) fail($sformatf("status answer for 0x%04x with no request outstanding", status_address));
    end else begin
      status_half = 1'b0;
      if (status_request_id >= 0) begin
        status_check_t check;
        check.address = status_address;
        check.value = beat;
        check.low = status_request_cycle - 10;
        check.high = core_cycle;
        check.due = core_cycle + TAPS_DELAY + 4;
        status_checks.push_back(check);
        status_answer[status_request_id] = beat;
        status_answered[status_request_id] = 1'b1;
      end
    end
  endfunction

  always @(posedge clk_fab) begin
    fab_cycle++;

    if (!rst_fab_n && !fab_in_reset) begin
      fab_in_reset = 1'b1;
      fab_entry_pending = 1'b1;
      fab_reset_start = fab_cycle;
      if (ready_check_armed) ready_deadline = 2000000000;
      foreach (operations[i]) begin
        if (!operations[i].done && !operations[i].forbidden) abandon_maybe = 1'b1;
        if (operations[i].kind == 1) operations[i].optional = 1'b1;
        if (!operations[i].done && operations[i].finish > core_cycle + 200) operations[i].finish = core_cycle + 200;
      end
      foreach (requests[i]) requests[i].optional = 1'b1;
    end
    // Transfers go on until the synchronized reset reaches the holding registers, which then drop a half
    // delivered answer. A pulse shorter than that still reaches them once the synchronizer has caught it.
    if (fab_entry_pending && fab_cycle == fab_reset_start + FAB_ENTRY_CYCLES) begin
      fab_entry_pending = 1'b0;
      if (framer_open) abandon_definite = 1'b1;
      framer_open = 1'b0;
      status_half = 1'b0;
      answer_half = 1'b0;
      foreach (operations[i]) if (operations[i].kind == 0) operations[i].forbidden = 1'b1;
      foreach (requests[i]) requests[i].optional = 1'b1;
    end
    if (rst_fab_n && fab_in_reset) begin
      fab_in_reset = 1'b0;
      fab_release_cycle = fab_cycle;
      if (ready_check_armed) ready_deadline = fab_cycle + READY_AFTER_FAB + 1;
      run_started = 1'b1;
    end
    if (!rst_core_n && !core_reset_seen_fab) begin
      core_reset_seen_fab = 1'b1;
      core_reset_start_fab = fab_cycle;
    end
    if (core_reset_seen_fab && fab_cycle == core_reset_start_fab + FAB_SEES_CORE_CYCLES) framer_open = 1'b0;
    if (rst_core_n) core_reset_seen_fab = 1'b0;

    // ports stopped during either reset
    if (fab_in_reset && fab_cycle > fab_reset_start + FAB_ENTRY_CYCLES) begin
      if (ctx_in_ready !== 1'b0) fail("ctx_in_ready is not low during fabric reset");
      if (sts_valid !== 1'b0) fail("sts_valid is not low during fabric reset");
      if (ctx_out_valid !== 1'b0) fail("ctx_out_valid is not low during fabric reset");
    end
    if (core_reset_seen_fab && fab_cycle > core_reset_start_fab + FAB_SEES_CORE_CYCLES) begin
      if (ctx_in_ready !== 1'b0) fail("ctx_in_ready is not low during core reset");
      // only the one answer of each kind held on the fabric side may still leave
      if (sts_valid === 1'b1 && sts_ready) held_status_beats++;
      if (ctx_out_valid === 1'b1 && ctx_out_ready) held_save_words++;
      if (held_status_beats > 2 + status_half) fail("more than one held status answer leaves during core reset");
      if (held_save_words > 2 + answer_half) fail("more than one held save answer leaves during core reset");
    end
    if (rst_fab_n && !fab_in_reset && fab_cycle > fab_release_cycle + 1) begin
      if (ctx_in_ready !== 1'b0 && ctx_in_ready !== 1'b1) fail("ctx_in_ready is unknown");
      if (sts_valid !== 1'b0 && sts_valid !== 1'b1) fail("sts_valid is unknown");
      if (ctx_out_valid !== 1'b0 && ctx_out_valid !== 1'b1) fail("ctx_out_valid is unknown");
    end

    // restart of ctx_in after a reset
    if (ready_check_armed && rst_fab_n && rst_core_n && fab_cycle > ready_deadline && ctx_in_valid) begin
      fail($sformatf("ctx_in_ready still low %0d clk_fab cycles after the reset ended", fab_cycle - ready_deadline));
      ready_check_armed = 1'b0;
    end
    if (ready_check_armed && ctx_in_valid && ctx_in_ready === 1'b1 && rst_fab_n && rst_core_n &&
        ready_deadline < 2000000000) begin
      $display("ctx_in took a word %0d clk_fab cycles before the restart limit", ready_deadline - fab_cycle);
      ready_check_armed = 1'b0;
    end

    // transfers
    if (run_started) begin
      if (ctx_in_valid && ctx_in_ready === 1'b1) begin
        ctx_taken_cycle = fab_cycle;
        ctx_taken_core_cycle = core_cycle;
        framer_word(ctx_in_data);
      end
      if (ctx_out_valid === 1'b1 && ctx_out_ready && answer_allow > 0) answer_allow--;
      if (sts_valid === 1'b1 && sts_ready && status_allow > 0) status_allow--;
      if (ctx_out_valid === 1'b1 && ctx_out_ready) begin
        expect_true(ctx_out_data[63] == 1'b0, $sformatf("save answer word %h has bit 63 set", ctx_out_data));
        if (!answer_half) begin
          answer_half = 1'b1;
          answer_matrix = ctx_out_data;
        end else begin
          answer_half = 1'b0;
          save_answer(answer_matrix, ctx_out_data);
        end
      end
      if (sts_valid === 1'b1 && sts_ready) status_beat(sts_data);
    end
  end

  // STIMULUS: SAMPLE STREAMS

  task automatic stream_word(int k, logic [15:0] word);
    @(negedge clk_core);
    smp_valid[k] = 1'b1;
    smp_data[16*k +: 16] = word;
    @(negedge clk_core);
    smp_valid[k] = 1'b0;
    smp_data[16*k +: 16] = 16'h0000;
  endtask

  task automatic stream_pair(int k, logic [15:0] first, logic [15:0] second);
    @(negedge clk_core);
    smp_valid[k] = 1'b1;
    smp_data[16*k +: 16] = first;
    @(negedge clk_core);
    smp_data[16*k +: 16] = second;
    @(negedge clk_core);
    smp_valid[k] = 1'b0;
    smp_data[16*k +: 16] = 16'h0000;
  endtask

  task automatic stream_gap(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic logic [15:0] header(int opcode);
    return {2'b00, 4'(opcode), 10'h200};
  endfunction

  function automatic logic [15:0] sample_word(int track, int pattern, int noise);
    return {2'(track), 4'(pattern), 10'(noise)};
  endfunction

  task automatic stream_config(int k, int opcode, int payload);
    stream_word(k, header(opcode));
    stream_word(k, 16'(payload));
  endtask

  task automatic stream_sample(int k, int track, int pattern, int noise);
    stream_word(k, sample_word(track, pattern, noise));
  endtask

  // Sends a status request and waits for its answer.
  task automatic status_request(int k, int address, output logic [31:0] value, input bit wait_answer = 1'b1);
    int id = -1;
    int limit;
    stream_word(k, header(3));
    @(negedge clk_core);
    smp_valid[k] = 1'b1;
    smp_data[16*k +: 16] = 16'(address);
    @(negedge clk_core);
    smp_valid[k] = 1'b0;
    smp_data[16*k +: 16] = 16'h0000;
    foreach (requests[i]) if (requests[i].slice == k && requests[i].cycle == core_cycle) id = requests[i].id;
    if (id < 0 && (core_in_reset || !rst_core_n || core_cycle < core_release_cycle + core_exit_cycles + 4)) begin
      value = 'x;
      return;
    end
    if (id < 0) begin
      fail($sformatf("bench: status request on stream %0d was not decoded", k));
      value = 'x;
      return;
    end
    if (!wait_answer) return;
    limit = core_cycle + 4000;
    while (!status_answered.exists(id) && core_cycle < limit) @(negedge clk_core);
    if (!status_answered.exists(id)) begin
      fail($sformatf("status request 0x%04x on stream %0d was never answered", address, k));
      value = 'x;
    end else begin
      value = status_answer[id];
    end
  endtask

  // STIMULUS: FABRIC PORTS

  bit context_port_busy = 0;
  int ready_percent = 80;

  int status_allow = -1;       // beats still allowed, or -1 for random ready
  int answer_allow = -1;

  initial begin
    forever begin
      @(negedge clk_fab);
      sts_ready = status_allow < 0 ? urand(1, 100) <= ready_percent : status_allow > 0;
      ctx_out_ready = answer_allow < 0 ? urand(1, 100) <= ready_percent : answer_allow > 0;
    end
  end

  task automatic context_port_lock();
    while (context_port_busy) @(negedge clk_fab);
    context_port_busy = 1'b1;
  endtask

  task automatic context_port_unlock();
    context_port_busy = 1'b0;
  endtask

  task automatic context_word(logic [63:0] word, output bit taken, input int limit = 4000);
    int waited = 0;
    @(negedge clk_fab);
    ctx_in_valid = 1'b1;
    ctx_in_data = word;
    taken = 1'b0;
    while (!taken && waited < limit) begin
      @(posedge clk_fab);
      taken = ctx_in_ready === 1'b1;
      waited++;
      if (!taken) @(negedge clk_fab);
    end
    @(negedge clk_fab);
    ctx_in_valid = 1'b0;
    ctx_in_data = '0;
  endtask

  function automatic logic [63:0] command(int operation, int k, int index);
    logic [63:0] word = '0;
    word[63] = 1'b1;
    word[62:60] = 3'(operation);
    word[10:8] = 3'(k);
    word[6:0] = 7'(index);
    return word;
  endfunction

  // Words back to back: valid stays high and the next word follows in the cycle after each transfer.
  task automatic context_burst(logic [63:0] words [$], output bit taken, input int limit = 4000);
    taken = 1'b1;
    @(negedge clk_fab);
    foreach (words[i]) begin
      int waited = 0;
      bit accepted = 1'b0;
      ctx_in_valid = 1'b1;
      ctx_in_data = words[i];
      while (!accepted && waited < limit) begin
        @(posedge clk_fab);
        accepted = ctx_in_ready === 1'b1;
        waited++;
        @(negedge clk_fab);
      end
      if (!accepted) begin
        taken = 1'b0;
        break;
      end
    end
    ctx_in_valid = 1'b0;
    ctx_in_data = '0;
  endtask

  function automatic void restore_words(int k, int index, logic [63:0] matrix, logic [63:0] taps,
                                        ref logic [63:0] words [$]);
    recent_restore_taps.push_back({3'(k), tap_output(7'(index), unpack(matrix, taps))});
    if (recent_restore_taps.size() > 32) void'(recent_restore_taps.pop_front());
    words.push_back(command(1, k, index));
    words.push_back(matrix);
    words.push_back(taps);
  endfunction

  // Restores on every slice, one command after another; waits for all their taps words.
  task automatic restore_all(int index [SLICES], logic [63:0] matrix [SLICES], logic [63:0] taps [SLICES]);
    logic [63:0] words [$];
    int restores [SLICES];
    bit taken;
    for (int k = 0; k < SLICES; k++) begin
      restores[k] = restore_taps_seen[k];
      restore_words(k, index[k], matrix[k], taps[k], words);
    end
    context_port_lock();
    context_burst(words, taken);
    context_port_unlock();
    if (!taken) fail("restores on every slice: ctx_in_ready never rose");
    for (int k = 0; k < SLICES; k++) wait_restores(k, restores[k] + 1);
  endtask

  // Saves on every slice, one command after another; returns the answers.
  task automatic save_all(int index [SLICES], output logic [63:0] matrix [SLICES], output logic [63:0] taps [SLICES]);
    logic [63:0] words [$];
    int first_id;
    bit taken;
    for (int k = 0; k < SLICES; k++) words.push_back(command(0, k, index[k]));
    context_port_lock();
    first_id = operation_count;
    context_burst(words, taken);
    context_port_unlock();
    if (!taken) fail("saves on every slice: ctx_in_ready never rose");
    for (int k = 0; k < SLICES; k++) wait_save(first_id + k, matrix[k], taps[k]);
  endtask

  task automatic context_restore(int k, int index, logic [63:0] matrix, logic [63:0] taps);
    bit taken;
    recent_restore_taps.push_back({3'(k), tap_output(7'(index), unpack(matrix, taps))});
    if (recent_restore_taps.size() > 32) void'(recent_restore_taps.pop_front());
    context_port_lock();
    context_word(command(1, k, index), taken);
    if (taken) context_word(matrix, taken);
    if (taken) context_word(taps, taken);
    if (!taken) fail($sformatf("restore of slice %0d context %0d: ctx_in_ready never rose", k, index));
    context_port_unlock();
  endtask

  task automatic context_save(int k, int index, output int id);
    bit taken;
    context_port_lock();
    id = operation_count;
    context_word(command(0, k, index), taken);
    if (!taken) fail($sformatf("save of slice %0d context %0d: ctx_in_ready never rose", k, index));
    context_port_unlock();
  endtask

  task automatic wait_save(int id, output logic [63:0] matrix, output logic [63:0] taps);
    int limit = core_cycle + 4000;
    while (!save_answer_matrix.exists(id) && core_cycle < limit) @(negedge clk_core);
    if (!save_answer_matrix.exists(id)) begin
      fail($sformatf("save %0d was never answered", id));
      matrix = 'x;
      taps = 'x;
    end else begin
      matrix = save_answer_matrix[id];
      taps = save_answer_taps[id];
    end
  endtask

  task automatic wait_restores(int k, int count);
    int limit = core_cycle + 4000;
    while (restore_taps_seen[k] < count && core_cycle < limit) @(negedge clk_core);
    if (restore_taps_seen[k] < count) fail($sformatf("slice %0d: restore taps word never came", k));
  endtask

  // RESETS

  // Both resets are asynchronous at the ports, so the edges fall at any phase of either clock.
  task automatic core_reset_pulse(real length_ns);
    @(negedge clk_core);
    #(core_period * 0.1 * urand(0, 9));
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(real length_ns);
    @(negedge clk_fab);
    #(0.23 * urand(0, 10));
    rst_fab_n = 1'b0;
    #(length_ns);
    rst_fab_n = 1'b1;
  endtask

  // Returns in time to put a word on the port in the first cycle that takes words again.
  task automatic wait_core_ready();
    while (!rst_core_n || core_in_reset || core_cycle < core_release_cycle + core_exit_cycles - 2) @(negedge clk_core);
  endtask

  // The first sample after a core reset goes ahead of the direction packet, so its taps word shows the
  // direction that the reset left.
  task automatic configure_all(int freeze, int dir);
    int group = 0;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          bit probe = direction_unset[slice];
          int updates = update_taps_seen[slice];
          int limit;
          stream_config(slice, 1, freeze);
          // one sample of a context no test uses sets the issue phase before any traffic
          if (probe || !parity_known[slice]) stream_sample(slice, 0, 15, 0);
          stream_config(slice, 2, dir);
          if (probe && !freeze[0]) begin
            limit = core_cycle + TAPS_DELAY + 8;
            while (update_taps_seen[slice] == updates && core_cycle < limit) @(negedge clk_core);
            expect_true(update_taps_seen[slice] > updates && last_update_taps[slice][51] == 1'(DIRECTION_RESET),
                        $sformatf("slice %0d: first taps word after reset is missing or its direction is not %0d",
                                  slice, DIRECTION_RESET));
          end
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);
  endtask

  task automatic start_run();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    // The fabric reset ends first, so the handshake is clear and the core restart time is the fixed one.
    #(CORE_MIN_NS + 8.0);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    #(CORE_MIN_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core_ready();
    configure_all(0, 0);
  endtask

  // END OF RUN CHECKS

  task automatic wait_quiet(int cycles = 60);
    int limit = core_cycle + 6000;
    stream_gap(cycles);
    while (core_cycle < limit) begin
      bit busy = 1'b0;
      for (int k = 0; k < SLICES; k++) if (arrivals[k].size() > 0) busy = 1'b1;
      foreach (operations[i]) if (!operations[i].optional && !operations[i].forbidden && !operations[i].done) busy = 1'b1;
      if (status_checks.size() > 0 || context_port_busy) busy = 1'b1;
      if (!busy) break;
      @(negedge clk_core);
    end
    stream_gap(TAPS_DELAY + 8);
  endtask

  task automatic check_counters();
    int group = 0;
    wait_quiet();
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          logic [31:0] value;
          for (int track = 0; track < 4; track++) begin
            for (int kind = 0; kind < 4; kind++) begin
              int address = slice * 16 + track * 4 + kind;
              status_request(slice, address, value);
              if (kind < 3) begin
                expect_true(value == 32'(event_total[slice][track][kind]),
                            $sformatf("counter slice %0d track %0d kind %0d reads %0d, expected %0d", slice, track,
                                      kind, value, event_total[slice][track][kind]));
              end else begin
                expect_true(value == 0, $sformatf("counter slice %0d track %0d kind 3 reads %0d", slice, track, value));
              end
            end
          end
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);
    check_status_word();
  endtask

  task automatic check_status_word();
    logic [31:0] value;
    logic [7:0] stream_errors = '0;
    wait_quiet(20);
    status_request(0, 'h80, value);
    for (int k = 0; k < SLICES; k++) if (stream_error_cycle[k] != NEVER) stream_errors[k] = 1'b1;
    expect_true(value[15:8] == stream_errors, $sformatf("stream error bits %h, expected %h", value[15:8],
                                                       stream_errors));
    expect_true(value[7:0] == 8'h00, $sformatf("slice flags %h, expected 00", value[7:0]));
    expect_true(value[31:18] == '0, "status bits 31:18 set");
    if (overflow_definite) expect_true(value[16], "overflow bit clear after a dropped status request");
    else if (!overflow_maybe) expect_true(!value[16], "overflow bit set with no request dropped");
    if (abandon_definite) expect_true(value[17], "abandoned-command bit clear after an abandoned command");
    else if (!abandon_maybe) expect_true(!value[17], "abandoned-command bit set with no command abandoned");
    $display("status word %h", value);
  endtask

  // TESTS

  `include "npa_top_tests.svh"

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("interval=%d", interval)) interval = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    core_release_cycle = 0;
    core_in_reset = 1'b1;
    core_reset_start = 0;
    reset_core_model();
    $display("test %s interval %0d seed %0d", test_name, interval, seed);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "config": test_config();
      "status": test_status();
      "context": test_context();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_min": test_reset_min();
      "vectors": test_vectors();
      "reset_short": test_reset_short();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("updates checked %0d, skips checked %0d, open outcomes %0d, restores %0d", strict_updates, strict_skips,
             open_outcomes, restore_total);
    $display("%0d checks, %0d errors, %0d core cycles", checks + strict_updates + strict_skips, errors, core_cycle);
    if (errors == 0 && checks + strict_updates > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = $test$plusargs("test=vectors") ? 400000 : $test$plusargs("test=reset_short") ? 100000 : 60000;
    end
    #(limit_ns * 1.0);
    $display("watchdog expired at core cycle %0d", core_cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
