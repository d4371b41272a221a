  // TRAFFIC HELPERS

  // Full-rate samples, tracks in turn, with no context repeated within the turnaround.
  task automatic full_rate_stream(int k, int until_cycle);
    int recent [4][3];
    int track = 0;
    for (int t = 0; t < 4; t++) for (int i = 0; i < 3; i++) recent[t][i] = -1;
    recent[0][0] = 15;  // the phase sample after reset
    while (core_cycle < until_cycle) begin
      int pattern;
      do pattern = urand(0, 15);
      while (pattern == recent[track][0] || pattern == recent[track][1] || pattern == recent[track][2]);
      recent[track][2] = recent[track][1];
      recent[track][1] = recent[track][0];
      recent[track][0] = pattern;
      stream_sample(k, track, pattern, random_noise());
      track = (track + 1) % 4;
    end
  endtask

  function automatic logic [63:0] random_matrix_word();
    return {1'b0, 21'($urandom), 21'($urandom), 21'($urandom)};
  endfunction

  // A plausible context: positive diagonal, small off-diagonal, taps within range.
  function automatic logic [63:0] plausible_matrix_word();
    int diagonal0 = urand(1 << 12, 1 << 19);
    int diagonal1 = urand(1 << 12, 1 << 19);
    int off = urand(-(1 << 11), 1 << 11);
    return {1'b0, 21'(diagonal1), 21'(off), 21'(diagonal0)};
  endfunction

  function automatic logic [63:0] plausible_taps_word();
    return {4'b0, 18'(urand(-(1 << 16), 1 << 16)), 18'(urand(-(1 << 16), 1 << 16)), 24'(urand(0, 1 << 20))};
  endfunction

  // Random stream traffic: samples of few patterns (so contexts collide), gaps, drops and packets.
  task automatic random_stream(int k, int until_cycle, int patterns, bit packets);
    while (core_cycle < until_cycle && !core_in_reset && rst_core_n) begin
      int choice = urand(1, 100);
      if (choice <= 70) begin
        stream_sample(k, urand(0, 3), urand(0, patterns - 1), random_noise());
      end else if (choice <= 78) begin
        stream_gap(urand(1, 6));
      end else if (choice <= 81) begin
        stream_pair(k, sample_word(urand(0, 3), urand(0, patterns - 1), random_noise()),
                    sample_word(urand(0, 3), urand(0, 15), random_noise()));
      end else if (!packets) begin
        stream_sample(k, urand(0, 3), urand(0, 15), random_noise());
      end else if (choice <= 86) begin
        stream_config(k, 1, urand(0, 15) & urand(0, 15));
      end else if (choice <= 89) begin
        stream_config(k, 2, urand(0, 1));
      end else if (choice <= 92) begin
        stream_config(k, 0, urand(0, 3) == 0 ? urand(0, 65535) : urand('hE000, 'hFFFF));
      end else if (choice <= 94) begin
        stream_config(k, urand(4, 15), urand(0, 65535));
      end else if (choice <= 97) begin
        logic [31:0] value;
        int address = urand(0, 3) == 0 ? urand(0, 65535) : urand(0, 'h80);
        status_request(k, address, value, 1'b0);
      end else begin
        stream_sample(k, urand(0, 3), urand(0, 15), urand(0, 1) ? 'h1FF : 'h201);
      end
    end
  endtask

  // Random saves and restores on contexts that the streams also use.
  task automatic random_context_traffic(int until_cycle, int patterns, int slices);
    while (core_cycle < until_cycle) begin
      int k = urand(0, slices - 1);
      int index = urand(0, 1) * 64 + urand(0, 3) * 16 + urand(0, patterns - 1);
      int choice = urand(1, 100);
      if (choice <= 45) begin
        int id;
        context_save(k, index, id);
      end else if (choice <= 90) begin
        context_restore(k, index, plausible_matrix_word(), plausible_taps_word());
      end else if (choice <= 95) begin
        bit taken;
        context_port_lock();
        context_word(64'(urand(0, 1000)), taken);
        context_port_unlock();
      end else begin
        bit taken;
        context_port_lock();
        context_word(command(1, k, index), taken);
        context_word(plausible_matrix_word(), taken);
        context_word(command(urand(2, 7), k, index), taken);
        context_port_unlock();
        $display("restore cut short by a marked word, slice %0d context %0d", k, index);
      end
      repeat (urand(2, 30)) @(negedge clk_fab);
    end
  endtask

  task automatic report_figure();
    int lowest = 1 << 30;
    int figure;
    for (int k = 0; k < SLICES; k++) begin
      for (int track = 0; track < 4; track++) begin
        if (track_update_count[k][track] < lowest) lowest = track_update_count[k][track];
      end
    end
    figure = 4 * lowest * 1000 / (count_window_high - count_window_low);
    $display("lowest per-track updates %0d in %0d cycles", lowest, count_window_high - count_window_low);
    $display("FIGURE updates_per_kcycle %0d", figure);
    expect_true(lowest > 0, "a track was never updated in the window");
    expect_true(figure >= 250, $sformatf("updates_per_kcycle %0d below 250", figure));
    if (interval == 2) expect_true(figure == 500, $sformatf("updates_per_kcycle %0d, expected 500 at interval 2", figure));
  endtask

  // WORKLOAD

  task automatic test_workload();
    int group = 0;
    int stop;
    start_run();
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++; fork begin stream_config(slice, 2, slice & 1); group--; end join_none
    end
    while (group > 0) @(negedge clk_core);
    count_window_low = core_cycle + 120;
    count_window_high = count_window_low + 2048;
    stop = count_window_high + 8;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++; fork begin full_rate_stream(slice, stop); group--; end join_none
    end
    while (group > 0) @(negedge clk_core);
    wait_quiet();
    $display("CASE R1 every update of eight full-rate slices checked word by word against the reference");
    $display("CASE R2 figure taken from the least updated of the 32 tracks");
    report_figure();
    check_counters();
  endtask

  // RANDOM

  task automatic test_random();
    int group = 0;
    int stop;
    start_run();
    stop = core_cycle + 2400;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++; fork begin random_stream(slice, stop, slice < 4 ? 2 : 6, 1'b1); group--; end join_none
    end
    group++; fork begin random_context_traffic(stop, 2, SLICES); group--; end join_none
    while (group > 0) @(negedge clk_core);
    $display("CASE S1 random contexts, lambda down to 0, dropout samples; matrix saturation checked by the reference");
    check_counters();
  endtask

  // CONFIGURATION

  task automatic config_slice(int k);
    // forgetting factor with updates in flight, samples on both sides of t+19
    for (int round = 0; round < 4; round++) begin
      int lambda = round == 0 ? 'hF000 : round == 1 ? 'h0000 : round == 2 ? 'h0001 : 'hFFFF;
      stream_sample(k, 0, 1, random_noise());
      stream_sample(k, 1, 1, random_noise());
      stream_config(k, 0, lambda);
      if (k & 1) stream_gap(1);
      for (int i = 0; i < 12; i++) stream_sample(k, i % 4, (i / 4) + 2 * round, random_noise());
    end

    // a second forgetting factor restarts the divider
    stream_config(k, 0, 'h8000);
    stream_sample(k, 2, 9, random_noise());
    stream_config(k, 0, 'hFE00 + k);
    for (int i = 0; i < 16; i++) stream_sample(k, i % 4, 10 + (i / 8), random_noise());

    // freeze in force for the very next sample, and lifted again
    for (int mask = 0; mask < 16; mask += 5) begin
      stream_sample(k, 0, 3, random_noise());
      stream_config(k, 1, mask);
      for (int i = 0; i < 4; i++) stream_sample(k, i, 4, random_noise());
    end
    stream_config(k, 1, 0);

    // direction change with the same track and pattern in flight
    for (int i = 0; i < 6; i++) begin
      stream_sample(k, 1, 5, random_noise());
      stream_config(k, 2, i & 1);
      stream_sample(k, 1, 5, random_noise());
    end

    // reserved opcodes, a header code as payload, a dropped payload
    stream_config(k, 7, 'h0200);
    stream_config(k, 1, 'h0200);
    stream_sample(k, 2, 6, random_noise());
    stream_pair(k, header(1), 16'h000F);
    stream_word(k, 16'h0000);
    stream_sample(k, 3, 6, random_noise());
    stream_config(k, 15, 'hFFFF);
    stream_sample(k, 0, 6, random_noise());
    stream_config(k, 0, 'hFF80);
    stream_gap(24);
    for (int i = 0; i < 8; i++) stream_sample(k, i % 4, 7, random_noise());
  endtask

  // Zero samples (a dropout) scale P by 1/lambda until a diagonal leaves the range. Then all three elements are
  // written from Q, so p01 must keep its small value instead of growing to the bound.
  task automatic dropout_case();
    int id;
    logic [63:0] matrix;
    logic [63:0] taps;
    context_t saved;
    stream_config(0, 0, 'hC000);
    stream_gap(24);
    context_restore(0, 3 * 16 + 7, {1'b0, 21'h0C0000, 21'h000400, 21'h0B0000}, plausible_taps_word());
    wait_restores(0, 1);
    for (int i = 0; i < 12; i++) begin
      stream_sample(0, 3, 7, 0);
      stream_gap(18);
    end
    stream_gap(24);
    context_save(0, 3 * 16 + 7, id);
    wait_save(id, matrix, taps);
    saved = unpack(matrix, taps);
    $display("dropout: p00 %0d p01 %0d p11 %0d", saved.p00, saved.p01, saved.p11);
    expect_true(saved.p01 < 'h10000 && saved.p01 > 0, "dropout let p01 grow toward the bound");
    expect_true(saved.p00 > 'h0C0000 && saved.p11 > 'h0C0000, "dropout did not scale the diagonal");
    stream_config(0, 0, 'hFF00);
    stream_gap(24);
    $display("CASE S1 dropout saturation keeps p01 below the bound");
  endtask

  task automatic test_config();
    int group = 0;
    start_run();
    dropout_case();
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++; fork begin config_slice(slice); group--; end join_none
    end
    while (group > 0) @(negedge clk_core);
    $display("CASE configuration: lambda edges at t+19, divider restart, freeze and direction with updates in flight");
    check_counters();
  endtask

  // STATUS

  task automatic status_batch(int addresses [SLICES]);
    int group = 0;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      automatic int address = addresses[k];
      group++;
      fork
        begin
          logic [31:0] value;
          status_request(slice, address, value, 1'b0);
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);
  endtask

  task automatic wait_status_drained();
    int limit = core_cycle + 6000;
    while (core_cycle < limit) begin
      bit busy = 1'b0;
      foreach (requests[i]) if (!requests[i].droppable && !requests[i].optional) busy = 1'b1;
      if (!busy) break;
      @(negedge clk_core);
    end
    stream_gap(200);
  endtask

  task automatic test_status();
    int group = 0;
    int addresses [SLICES];
    int first_id;
    int stop;
    start_run();

    // eight requests in one cycle, answered in slice order
    for (int k = 0; k < SLICES; k++) addresses[k] = k == 3 ? 'h80 : k == 5 ? 'h1234 : k * 16 + k % 4;
    status_batch(addresses);
    wait_status_drained();
    $display("CASE R9 eight same-cycle requests answered in slice order, two beats each");

    // counters under traffic on half the streams
    stop = core_cycle + 600;
    for (int k = 0; k < 4; k++) begin
      automatic int slice = k;
      group++; fork begin random_stream(slice, stop, 3, 1'b0); group--; end join_none
    end
    for (int k = 4; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          while (core_cycle < stop) begin
            logic [31:0] value;
            status_request(slice, urand(0, 63), value);
          end
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);

    // full queue: the fabric takes nothing, so the queue fills and later requests are dropped
    status_allow = 0;
    first_id = request_count;
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < SLICES; k++) addresses[k] = 'h80 + 1 + round * 8 + k;
      status_batch(addresses);
    end
    stream_gap(100);
    status_allow = -1;
    wait_status_drained();
    expect_true(dropped_count > 0, "no status request was dropped with the fabric stalled");
    $display("status requests dropped at the full queue: %0d", dropped_count);
    for (int id = first_id; id < request_count; id++) begin
      // within one cycle only the highest slices may be lost
      if (!status_answered.exists(id) && id + 1 < request_count && (id + 1 - first_id) % 8 != 0) begin
        expect_true(!status_answered.exists(id + 1),
                    $sformatf("status request %0d dropped while a later slice of its cycle was answered", id));
      end
    end
    $display("CASE R8 status word slice flags read through the status path");
    check_status_word();

    // requests one cycle apart are dropped and flag the stream
    for (int k = 0; k < SLICES; k += 3) begin
      stream_pair(k, header(3), 16'h0080);
      stream_word(k, 16'h0000);
      stream_gap(4);
    end
    wait_status_drained();
    check_counters();
  endtask

  // CONTEXT

  // Saves and restores on every slice while samples wait out the spacing of updates. The samples use direction
  // 0 and the context port direction 1, so a save that read the waiting sample's context would not match. One
  // extra cycle after the first sample puts later arrivals between issue cycles, so from then on every issue
  // takes a waiting sample and a sample is in S1 or waiting in every cycle between issues. Contexts repeat only
  // every 64 cycles, so no sample meets its own update in flight and the pattern holds.
  task automatic port_during_spacing();
    int group = 0;
    bit done = 1'b0;
    int indexes [SLICES];
    logic [63:0] matrix [SLICES];
    logic [63:0] taps [SLICES];
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < SLICES; k++) begin
        indexes[k] = 'h48 + j;
        matrix[k] = plausible_matrix_word();
        taps[k] = plausible_taps_word();
      end
      restore_all(indexes, matrix, taps);
    end
    wait_quiet();
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          int sample = 1;
          stream_sample(slice, 0, 0, random_noise());
          stream_gap(1);
          while (!done) begin
            stream_sample(slice, sample % 4, (sample / 4) % 8, random_noise());
            sample++;
          end
          group--;
        end
      join_none
    end
    stream_gap(40);
    for (int round = 0; round < 9; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        indexes[k] = 'h48 + urand(0, 3);
        matrix[k] = plausible_matrix_word();
        taps[k] = plausible_taps_word();
      end
      repeat (round % 5) @(negedge clk_fab);
      if (round % 3 == 1) restore_all(indexes, matrix, taps);
      else save_all(indexes, matrix, taps);
    end
    done = 1'b1;
    while (group > 0) @(negedge clk_core);
    wait_quiet();
    $display("CASE saves and restores on every slice while a sample waits for its issue slot");
  endtask

  // test_mode blocks both macros. Context A is read last, so its words stay on the macro outputs; updates and a
  // save of B then see them, and no context changes.
  task automatic test_mode_case();
    int group = 0;
    int contexts [4] = '{'h3A, 'h3B, 'h3C, 'h2C};
    logic [63:0] restored_matrix [4][SLICES];
    logic [63:0] restored_taps [4][SLICES];
    int indexes [SLICES];
    logic [63:0] matrix [SLICES];
    logic [63:0] taps [SLICES];

    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < SLICES; k++) begin
        indexes[k] = contexts[i];
        restored_matrix[i][k] = plausible_matrix_word();
        restored_taps[i][k] = plausible_taps_word();
      end
      restore_all(indexes, restored_matrix[i], restored_taps[i]);
    end
    for (int k = 0; k < SLICES; k++) indexes[k] = contexts[0];
    save_all(indexes, matrix, taps);

    // A restore of D after the save leaves the request address on D with no read of either macro, so the
    // outputs must still hold the words of A. A read started for a write, or one taken in every cycle, would
    // put D's matrix there instead.
    for (int k = 0; k < SLICES; k++) indexes[k] = contexts[3];
    restore_all(indexes, restored_matrix[3], restored_taps[3]);
    stream_gap(4);

    // raised with no traffic
    @(negedge clk_core);
    for (int k = 0; k < SLICES; k++) begin
      held_matrix[k] = restored_matrix[0][k];
      held_taps[k] = restored_taps[0][k];
    end
    test_mode = 1'b1;
    blocked_low = core_cycle;
    stream_gap(4);
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          stream_sample(slice, 3, 12, random_noise());
          stream_sample(slice, 2, 12, random_noise());
          stream_gap(24);
          stream_sample(slice, 3, 12, random_noise());
          stream_sample(slice, 2, 12, random_noise());
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);
    for (int k = 0; k < SLICES; k++) indexes[k] = contexts[1];
    save_all(indexes, matrix, taps);
    for (int k = 0; k < SLICES; k++) begin
      expect_true(matrix[k] == restored_matrix[0][k] && taps[k] == restored_taps[0][k],
                  $sformatf("slice %0d: save under test_mode returned %h %h, not the last words read", k, matrix[k],
                            taps[k]));
    end
    wait_quiet();
    @(negedge clk_core);
    test_mode = 1'b0;
    blocked_high = core_cycle;
    stream_gap(4);

    // contents unchanged, then normal updates
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < SLICES; k++) indexes[k] = contexts[i];
      save_all(indexes, matrix, taps);
      for (int k = 0; k < SLICES; k++) begin
        expect_true(matrix[k] == restored_matrix[i][k] && taps[k] == restored_taps[i][k],
                    $sformatf("slice %0d context %0d changed under test_mode: %h %h", k, contexts[i], matrix[k],
                              taps[k]));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          stream_sample(slice, 3, 12, random_noise());
          stream_sample(slice, 2, 12, random_noise());
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);
    wait_quiet();
    $display("CASE test_mode keeps every context and holds the macro outputs; updates resume afterwards");
  endtask

  // A restore of a context while an update of the same context issues. The sample moves one core cycle per
  // round against the restore, so in some rounds the first word reaches the slice port in the cycle the update
  // issues, and it must wait for that update's write. Both outcomes are checked by the reference through the
  // taps stream and the save that follows.
  task automatic issue_hazard_case();
    int id;
    logic [63:0] matrix;
    logic [63:0] taps;
    wait_quiet();
    for (int offset = 0; offset < 48; offset++) begin
      int k = offset % SLICES;
      int pattern = 8 + offset % 8;
      logic [63:0] restored_matrix = plausible_matrix_word();
      logic [63:0] restored_taps = plausible_taps_word();
      fork
        context_restore(k, 3 * 16 + pattern, restored_matrix, restored_taps);
        begin
          stream_gap(offset);
          stream_sample(k, 3, pattern, random_noise());
        end
      join
      stream_gap(TAPS_DELAY + 4);
      context_save(k, 3 * 16 + pattern, id);
      wait_save(id, matrix, taps);
    end
    wait_quiet();
    $display("CASE P2 restore first word against an update of the same context issuing in the same cycle");
  endtask

  // A save of a busy context follows a save of a context no sample uses. The port then saw no hazard in the cycle
  // before the second save's first request, while its own context is updated every few cycles.
  task automatic first_request_case();
    int group = 0;
    int stop = core_cycle + 1600;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          while (core_cycle < stop) stream_sample(slice, urand(0, 3), urand(0, 1), random_noise());
          group--;
        end
      join_none
    end
    for (int round = 0; round < 64; round++) begin
      logic [63:0] words [$];
      bit taken;
      int k = round % SLICES;
      words.push_back(command(0, k, 64 + 16 * urand(0, 3) + 8));
      words.push_back(command(0, k, 16 * urand(0, 3) + urand(0, 1)));
      context_port_lock();
      context_burst(words, taken);
      context_port_unlock();
      if (!taken) fail("two saves back to back: ctx_in_ready never rose");
      repeat (urand(2, 6)) @(negedge clk_fab);
    end
    while (group > 0) @(negedge clk_core);
    wait_quiet();
    $display("CASE S2 first request of a save after a save of an idle context, its own context in flight");
  endtask

  // Samples of one context on one stream, one every 17 cycles at interval 4 (18 at interval 2), keep an update of it
  // in flight or about to issue in almost every cycle. A save and a restore of that context must each finish within
  // the wait for one update. The save starts at a different phase of the sample period in each round, and the fabric
  // takes every answer word at once, so that the bounds hold without slack for back-pressure.
  task automatic paced_context_case();
    int k = 2;
    int pattern = 5;
    int index = pattern;                             // direction 0, track 0
    int period = interval == 2 ? 18 : 17;
    int first_word_wait = interval == 2 ? FIRST_WORD_WAIT_2 : FIRST_WORD_WAIT_4;
    int save_engine = CTX_IN_CYCLES + first_word_wait + LAST_WORD_CYCLES + ANSWER_CYCLES;
    int save_bound = save_engine + CTX_OUT_CYCLES;
    int restore_wait = first_word_wait + LAST_WORD_CYCLES + RESTORE_TAPS_CYCLES;
    int update_bound = period + TAPS_DELAY + 2;      // a sample skipped as the restore closes, the next one, its wait
    int worst_save = 0;
    int worst_restore = 0;
    int worst_update = 0;
    int restore_bound = 0;
    int first_sample = core_cycle + 1;
    int stop = core_cycle + 3200;

    ready_percent = 100;
    fork
      while (core_cycle < stop) begin
        stream_sample(k, 0, pattern, random_noise());
        stream_gap(period - 2);
      end

      begin
        stream_gap(200);
        for (int round = 0; round < period; round++) begin
          logic [63:0] matrix = plausible_matrix_word();
          logic [63:0] taps = plausible_taps_word();
          int restores = restore_taps_seen[k];
          int id;
          int saved;
          int answered;
          int restore_start;
          int restored;
          int updated;
          while ((core_cycle - first_sample) % period != round * 5 % period) @(negedge clk_core);

          // save, and the restore right behind it
          context_save(k, index, id);
          saved = ctx_taken_core_cycle;
          fork
            begin
              while (!save_answer_matrix.exists(id) && core_cycle <= saved + save_bound) @(negedge clk_core);
              answered = core_cycle;
            end
            begin
              context_restore(k, index, matrix, taps);

              // The restore's first word reaches the slice once its last word has crossed and the engine has
              // left the save and taken the three words.
              restore_start = ctx_taken_core_cycle + CTX_IN_CYCLES;
              if (saved + save_engine + RESTORE_WORDS_CYCLES > restore_start) begin
                restore_start = saved + save_engine + RESTORE_WORDS_CYCLES;
              end
              while (restore_taps_seen[k] == restores && core_cycle <= restore_start + restore_wait) begin
                @(negedge clk_core);
              end
              restored = core_cycle;

              // next update, which the reference computes from the restored words
              while (last_update[k][index] == NEVER && core_cycle <= restored + update_bound) @(negedge clk_core);
              updated = core_cycle;
            end
          join

          if (!save_answer_matrix.exists(id) || answered - saved > save_bound) begin
            fail($sformatf("slice %0d: save of context %0d not answered within %0d cycles, samples every %0d cycles",
                           k, index, save_bound, period));
            break;
          end
          if (answered - saved > worst_save) worst_save = answered - saved;

          // the restore counts from the save command, as its bound does
          if (restore_start + restore_wait - saved > restore_bound) restore_bound = restore_start + restore_wait - saved;
          if (restore_taps_seen[k] == restores || restored > restore_start + restore_wait) begin
            fail($sformatf("slice %0d: no restore taps word for context %0d within %0d cycles of the save, samples every %0d",
                           k, index, restore_start + restore_wait - saved, period));
            break;
          end
          if (restored - saved > worst_restore) worst_restore = restored - saved;

          if (last_update[k][index] == NEVER || updated - restored > update_bound) begin
            fail($sformatf("slice %0d: no update of context %0d within %0d cycles of its restore", k, index,
                           update_bound));
            break;
          end
          if (updated - restored > worst_update) worst_update = updated - restored;
        end
      end
    join
    wait_quiet();
    ready_percent = 80;
    $display("samples %0d apart: save answer %0d (bound %0d), restore taps %0d after the save (bound %0d), update %0d (bound %0d)",
             period, worst_save, save_bound, worst_restore, restore_bound, worst_update, update_bound);
    $display("CASE save and restore of a context whose samples keep it busy, each within its bound");
  endtask

  task automatic test_context();
    int group = 0;
    int stop;
    int id;
    logic [63:0] matrix;
    logic [63:0] taps;
    logic [63:0] restored_matrix [4];
    logic [63:0] restored_taps [4];
    start_run();
    paced_context_case();

    // save of contexts never written
    context_save(6, 'h45, id);
    wait_save(id, matrix, taps);
    expect_true(matrix == MATRIX_INIT && taps == TAPS_INIT, "save of an unwritten context is not the initial words");

    // R4: restore a frozen track, taps must still reach the detector
    fork stream_config(3, 1, 4'b0100); join
    stream_gap(4);
    for (int i = 0; i < 4; i++) begin
      restored_matrix[i] = plausible_matrix_word();
      restored_taps[i] = plausible_taps_word();
      context_restore(3, 2 * 16 + i, restored_matrix[i], restored_taps[i]);
    end
    wait_restores(3, 4);
    for (int i = 0; i < 4; i++) begin
      context_save(3, 2 * 16 + i, id);
      wait_save(id, matrix, taps);
      expect_true(matrix == restored_matrix[i] && taps == restored_taps[i],
                  $sformatf("save after restore of frozen context %0d returned %h %h", i, matrix, taps));
    end
    for (int i = 0; i < 4; i++) stream_sample(3, 2, i, random_noise());
    stream_config(3, 1, 0);
    for (int i = 0; i < 8; i++) stream_sample(3, 2, i % 4, random_noise());
    $display("CASE R4 restore of a frozen track sends its taps word and is used by the next update");

    // R3 and S2: saves and restores under full traffic on the same contexts
    stop = core_cycle + 2000;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          // one context per track every eight cycles keeps it in flight most of the time
          while (core_cycle < stop) stream_sample(slice, urand(0, 3), urand(0, 1), random_noise());
          group--;
        end
      join_none
    end
    group++; fork begin random_context_traffic(stop, 2, SLICES); group--; end join_none
    while (group > 0) @(negedge clk_core);
    $display("CASE R3 saves return whole versions, restores are never mixed with an update");
    $display("CASE S2 first context word held off while the context has an update in flight");

    port_during_spacing();
    issue_hazard_case();
    first_request_case();
    test_mode_case();

    // framing: reserved operation, unmarked words, restore cut short by a marked word
    context_port_lock();
    begin
      bit taken;
      context_word(command(5, 1, 3), taken);
      context_word(64'h0000_0000_0000_1234, taken);
      context_word(64'h0000_0000_0000_5678, taken);
      context_word(command(1, 1, 3), taken);
      context_word(random_matrix_word(), taken);
      context_word(command(0, 1, 3), taken);
    end
    context_port_unlock();
    stream_gap(200);
    restored_matrix[0] = plausible_matrix_word();
    restored_taps[0] = plausible_taps_word();
    context_restore(1, 3, restored_matrix[0], restored_taps[0]);
    context_save(1, 3, id);
    wait_save(id, matrix, taps);
    expect_true(matrix == restored_matrix[0] && taps == restored_taps[0], "restore after framing errors failed");
    $display("CASE R5 framing: reserved command and stray words dropped, cut restore abandoned");
    check_counters();
  endtask

  // VECTORS

  logic [63:0] vector_words [0:8191];
  int vector_lambda = LAMBDA_RESET;
  int vector_lambda_ready = 0;

  // Every vector runs on all eight slices at once, on the same context of each.
  task automatic run_vector(int v);
    int base = 1 + v * 11;
    int index = int'(vector_words[base + 1]);
    int track = (index >> 4) & 3;
    int pattern = index & 15;
    int lambda = int'(vector_words[base + 4]);
    int group = 0;
    int indexes [SLICES];
    logic [63:0] matrix [SLICES];
    logic [63:0] taps [SLICES];
    int updates [SLICES];
    int limit;

    // forgetting factor and direction
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          if (lambda != vector_lambda) stream_config(slice, 0, lambda);
          stream_config(slice, 2, index >> 6);
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);
    if (lambda != vector_lambda) begin
      vector_lambda = lambda;
      vector_lambda_ready = core_cycle + 19;
    end

    // starting context
    for (int k = 0; k < SLICES; k++) begin
      indexes[k] = index;
      matrix[k] = vector_words[base + 2];
      taps[k] = vector_words[base + 3];
    end
    restore_all(indexes, matrix, taps);

    // two frozen samples set the history, the third updates
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          stream_config(slice, 1, 1 << track);
          stream_sample(slice, track, pattern, int'(vector_words[base + 5]));
          stream_sample(slice, track, pattern, int'(vector_words[base + 6]));
          stream_config(slice, 1, 0);
          while (core_cycle < vector_lambda_ready) @(negedge clk_core);
          updates[slice] = update_taps_seen[slice];
          stream_sample(slice, track, pattern, int'(vector_words[base + 7]));
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);
    limit = core_cycle + TAPS_DELAY + 16;
    while (core_cycle < limit) begin
      bit waiting = 1'b0;
      for (int k = 0; k < SLICES; k++) if (update_taps_seen[k] == updates[k]) waiting = 1'b1;
      if (!waiting) break;
      @(negedge clk_core);
    end
    for (int k = 0; k < SLICES; k++) begin
      expect_true(update_taps_seen[k] == updates[k] + 1 && last_update_taps[k] == vector_words[base + 8][51:0],
                  $sformatf("vector %0d slice %0d: taps %h, expected %h", v, k, last_update_taps[k],
                            vector_words[base + 8][51:0]));
    end

    // saved context against the file
    save_all(indexes, matrix, taps);
    for (int k = 0; k < SLICES; k++) begin
      expect_true(matrix[k] == vector_words[base + 9] && taps[k] == vector_words[base + 10],
                  $sformatf("vector %0d slice %0d: saved %h %h, expected %h %h", v, k, matrix[k], taps[k],
                            vector_words[base + 9], vector_words[base + 10]));
    end
  endtask

  // Prediction errors over the whole range on every slice. With w0 = -2 and w1 = 0 the error is e = 4 (n + 2 n1),
  // so a history sample h and a sample n give any multiple of four up to 4 * 1533.
  task automatic error_sweep();
    int group = 0;
    int indexes [SLICES];
    logic [63:0] matrix [SLICES];
    logic [63:0] taps [SLICES];
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++;
      fork
        begin
          stream_config(slice, 0, LAMBDA_RESET);
          stream_config(slice, 2, 0);
          group--;
        end
      join_none
    end
    while (group > 0) @(negedge clk_core);
    vector_lambda = LAMBDA_RESET;
    stream_gap(20);

    for (int track = 0; track < 4; track++) begin
      for (int pattern = 0; pattern < 15; pattern++) begin
        for (int k = 0; k < SLICES; k++) begin
          indexes[k] = track * 16 + pattern;
          matrix[k] = MATRIX_INIT;
          taps[k] = {4'b0, 18'd0, 18'h20000, 24'h040000};
        end
        restore_all(indexes, matrix, taps);
      end
    end

    for (int track = 0; track < 4; track++) begin
      for (int pattern = 0; pattern < 15; pattern++) begin
        int quarter = 50 * (track * 15 + pattern) - 1475;    // e from -5900 to 5900 in steps of 200
        int history = quarter / 2;
        int noise;
        if (history > 511) history = 511;
        if (history < -511) history = -511;
        noise = quarter - 2 * history;
        for (int k = 0; k < SLICES; k++) begin
          automatic int slice = k;
          automatic int n1 = history;
          automatic int n = noise;
          automatic int t = track;
          automatic int c = pattern;
          group++;
          fork
            begin
              stream_sample(slice, t, 15, n1 & 'h3FF);
              stream_gap(2);
              stream_sample(slice, t, c, n & 'h3FF);
              stream_gap(2);
              group--;
            end
          join_none
        end
        while (group > 0) @(negedge clk_core);
      end
    end
    wait_quiet();
    $display("CASE prediction errors from -5900 to 5900 LSB on every slice, variance clamp included");
  endtask

  task automatic test_vectors();
    int count;
    for (int i = 0; i < 8192; i++) vector_words[i] = 'x;
    $readmemh("tests/cases/arith_vectors.hex", vector_words);
    if ($isunknown(vector_words[0]) || vector_words[0] == 0 || vector_words[0] > 700) begin
      fail("tests/cases/arith_vectors.hex is missing or empty");
      return;
    end
    count = int'(vector_words[0]);
    if ($isunknown(vector_words[count * 11])) begin
      fail("tests/cases/arith_vectors.hex is shorter than its count");
      return;
    end
    start_run();
    for (int v = 0; v < count; v++) run_vector(v);
    $display("%0d vectors driven through the ports of all eight slices", count);
    error_sweep();
    $display("CASE R7 normalization over every exponent and seed index, range floor and clamp cases");
    $display("CASE S1 dropout saturation writes all three elements from Q, p01 stays below the bound");
    check_counters();
  endtask

  // RESETS

  // After a reset the freeze mask and direction are not specified, so each slice sets them first. The
  // first of those words goes in the first cycle in which the port takes words again.
  task automatic restart_streams();
    wait_core_ready();
    configure_all(0, 0);
  endtask

  task automatic background_traffic(int until_cycle);
    int group = 0;
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++; fork begin random_stream(slice, until_cycle, 3, 1'b1); group--; end join_none
    end
    while (group > 0) @(negedge clk_core);
  endtask

  // Sends a restore up to its matrix word only.
  task automatic partial_restore(int k, int index, output logic [63:0] matrix);
    bit taken;
    matrix = plausible_matrix_word();
    context_port_lock();
    context_word(command(1, k, index), taken);
    context_word(matrix, taken);
    context_port_unlock();
  endtask

  task automatic expect_not_restored(int k, int index, logic [63:0] partial_matrix);
    int id;
    logic [63:0] matrix;
    logic [63:0] taps;
    context_save(k, index, id);
    wait_save(id, matrix, taps);
    expect_true(matrix != partial_matrix, "the matrix word of an abandoned restore was written");
  endtask

  // A fresh command held on the port across the end of a reset must be taken as soon as ready rises.
  task automatic fresh_restore_after_reset(int k, int index);
    logic [63:0] matrix = plausible_matrix_word();
    logic [63:0] taps = plausible_taps_word();
    int id;
    logic [63:0] saved_matrix;
    logic [63:0] saved_taps;
    int restores = restore_taps_seen[k];
    context_restore(k, index, matrix, taps);
    wait_restores(k, restores + 1);
    context_save(k, index, id);
    wait_save(id, saved_matrix, saved_taps);
    expect_true(saved_matrix == matrix && saved_taps == taps, "restore right after reset was not written");
  endtask

  task automatic expect_initial(int k, int index, string what);
    int id;
    logic [63:0] matrix;
    logic [63:0] taps;
    context_save(k, index, id);
    wait_save(id, matrix, taps);
    expect_true(matrix == MATRIX_INIT && taps == TAPS_INIT, $sformatf("%s: context holds %h %h", what, matrix, taps));
  endtask

  // Random words on every stream while rst_core_n is low; none may reach a slice once the core logic is in reset.
  task automatic words_during_core_reset();
    @(negedge clk_core);
    while (rst_core_n) @(negedge clk_core);
    stream_gap(6);
    while (!rst_core_n) begin
      smp_valid = 8'hFF;
      for (int k = 0; k < SLICES; k++) smp_data[16*k +: 16] = 16'($urandom);
      @(negedge clk_core);
      smp_valid = 8'h00;
      @(negedge clk_core);
    end
  endtask

  task automatic samples_first_cycle();
    int group = 0;
    // a header in the first accepted cycle on every stream, then samples of every track
    restart_streams();
    for (int k = 0; k < SLICES; k++) begin
      automatic int slice = k;
      group++; fork begin for (int i = 0; i < 8; i++) stream_sample(slice, i % 4, 12 + i / 4, random_noise()); group--; end join_none
    end
    while (group > 0) @(negedge clk_core);
  endtask

  task automatic test_reset_core();
    int group = 0;
    logic [63:0] partial;
    int stop;
    logic [31:0] value;

    start_run();

    // mid-traffic reset with saves, restores and status answers under way
    stop = core_cycle + 500;
    group++; fork begin background_traffic(stop); group--; end join_none
    group++; fork begin random_context_traffic(stop, 3, SLICES); group--; end join_none
    stream_gap(300);
    fork
      core_reset_pulse(CORE_MIN_NS + 5.0);
      words_during_core_reset();
    join
    while (group > 0) @(negedge clk_core);
    samples_first_cycle();
    $display("CASE core reset in mid-traffic, samples taken from the first cycle after reset");

    // reset between the words of a restore; the stale taps word is then dropped
    partial_restore(2, 'h15, partial);
    ready_check_armed = 1'b1;
    core_reset_pulse(CORE_MIN_NS);
    begin
      bit taken;
      context_port_lock();
      context_word(plausible_taps_word(), taken, 400);
      context_port_unlock();
    end
    fresh_restore_after_reset(2, 'h16);
    expect_initial(2, 'h15, "abandoned restore");
    restart_streams();
    check_status_word();
    $display("CASE R5 core reset between the words of a restore abandons it, a fresh command works");

    // S4: core reset between the two beats of a status answer and the two words of a save answer
    status_allow = 1;
    answer_allow = 1;
    fork status_request(4, 'h80, value, 1'b0); join
    begin
      int id;
      context_save(5, 'h21, id);
    end
    stream_gap(80);
    core_reset_pulse(CORE_MIN_NS);
    stream_gap(40);
    status_allow = -1;
    answer_allow = -1;
    restart_streams();
    stream_gap(100);
    expect_true(!status_half && !answer_half, "an answer was left half delivered after core reset");
    $display("CASE S4 core reset between two status beats and two save words");

    // S5: context port stops accepting once core reset begins
    begin
      int restores = restore_taps_seen[1];
      for (int i = 0; i < 4; i++) context_restore(1, i, plausible_matrix_word(), plausible_taps_word());
      wait_restores(1, restores + 4);
    end
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          bit taken;
          context_port_lock();
          context_word(command(0, 1, i % 4), taken, 200);
          context_port_unlock();
        end
      end
      begin
        stream_gap(7);
        core_reset_pulse(CORE_MIN_NS);
      end
    join
    restart_streams();
    stream_gap(100);
    $display("CASE S5 context port does not accept after core reset begins");

    // a save offered once the port has stopped, held across the end of reset
    ready_check_armed = 1'b1;
    fork
      core_reset_pulse(CORE_MIN_NS);
      begin
        stream_gap(15);
        expect_true(ctx_in_ready === 1'b0, "ctx_in_ready high during core reset");
        expect_initial(6, 'h07, "save right after core reset");
      end
    join
    expect_true(!ready_check_armed, "save after core reset was not taken in time");
    restart_streams();
    samples_first_cycle();
    check_counters();
  endtask

  task automatic test_reset_fab();
    int group = 0;
    logic [63:0] partial;
    int stop;
    int id;
    logic [31:0] value;

    start_run();

    // mid-traffic reset
    stop = core_cycle + 600;
    group++; fork begin background_traffic(stop); group--; end join_none
    group++; fork begin random_context_traffic(stop, 3, SLICES); group--; end join_none
    stream_gap(300);
    fab_reset_pulse(FAB_MIN_NS + 5.0);
    while (group > 0) @(negedge clk_core);
    stream_gap(60);
    begin
      status_request(0, 'h80, value);
      fresh_restore_after_reset(4, 'h33);
    end
    $display("CASE fabric reset in mid-traffic, ports work right after");

    // between the words of a restore
    partial_restore(1, 'h25, partial);
    ready_check_armed = 1'b1;
    fab_reset_pulse(FAB_MIN_NS);
    fresh_restore_after_reset(1, 'h26);
    expect_true(!ready_check_armed, "command after fabric reset was not taken in time");
    expect_not_restored(1, 'h25, partial);
    check_status_word();
    $display("CASE R5 fabric reset between the words of a restore abandons it, a fresh command works");

    // S3: reset while a save or restore is under way leaves the context unlocked
    for (int offset = 0; offset < 6; offset++) begin
      stop = core_cycle + 120;
      fork
        while (core_cycle < stop) stream_sample(2, 0, 5, random_noise());
        begin
          if (offset % 2 == 0) context_save(2, 5, id);
          else context_restore(2, 5, plausible_matrix_word(), plausible_taps_word());
          repeat (offset) @(negedge clk_fab);
          fab_reset_pulse(FAB_MIN_NS);
        end
      join
      stream_gap(40);
    end
    stop = core_cycle + 200;
    while (core_cycle < stop) stream_sample(2, 0, 5, random_noise());
    $display("CASE S3 fabric reset during save or restore does not lock the context");

    // status beat split by a fabric reset
    status_allow = 1;
    fork status_request(3, 'h80, value, 1'b0); join
    stream_gap(60);
    fab_reset_pulse(FAB_MIN_NS);
    status_allow = -1;
    stream_gap(60);
    status_request(3, 'h80, value);
    check_counters();
  endtask

  task automatic test_reset_min();
    int group = 0;
    int stop;
    logic [31:0] value;
    start_run();

    // from a random start state
    for (int which = 0; which < 3; which++) begin
      stop = core_cycle + 200 + urand(0, 100);
      group++; fork begin background_traffic(stop); group--; end join_none
      group++; fork begin random_context_traffic(stop, 3, SLICES); group--; end join_none
      stream_gap(urand(50, 150));
      fork
        if (which != 1) core_reset_pulse(CORE_MIN_NS);
        if (which != 0) fab_reset_pulse(FAB_MIN_NS);
      join
      while (group > 0) @(negedge clk_core);
      restart_streams();
      stream_gap(40);
    end
    $display("CASE R6 minimum resets alone and together from a random state");

    // in each cycle of a restore crossing between the clocks
    for (int offset = 0; offset < 12; offset++) begin
      int which = offset % 3;
      int index = 'h40 + offset;
      logic [63:0] matrix = plausible_matrix_word();
      logic [63:0] taps = plausible_taps_word();
      fork
        context_restore(7, index, matrix, taps);
        begin
          stream_gap(offset * 2);
          fork
            if (which != 1) core_reset_pulse(CORE_MIN_NS);
            if (which != 0) fab_reset_pulse(FAB_MIN_NS);
          join
        end
      join
      restart_streams();
      stream_gap(20);
      // the save must return a whole version: the restore, or what stood before
      begin
        int id;
        logic [63:0] saved_matrix;
        logic [63:0] saved_taps;
        context_save(7, index, id);
        wait_save(id, saved_matrix, saved_taps);
        if (which != 1) expect_true(saved_matrix == MATRIX_INIT && saved_taps == TAPS_INIT,
                                    "context survived a core reset");
      end
      // and a status answer crossing at the same offsets
      fork
        status_request(offset % 8, 'h80, value, 1'b0);
        begin
          stream_gap(offset * 2);
          fork
            if (which != 1) core_reset_pulse(CORE_MIN_NS);
            if (which != 0) fab_reset_pulse(FAB_MIN_NS);
          join
        end
      join
      restart_streams();
      stream_gap(30);
      status_request(offset % 8, (offset % 8) * 16 + 3, value);
    end
    $display("CASE R6 minimum resets in each cycle of a restore and a status answer crossing the clocks");
    samples_first_cycle();
    check_counters();
  endtask

  // SHORT RESETS

  // A minimum reset, then after a gap a reset far below the minimum. A save offered once the synchronizers have
  // caught the short reset must be taken and answered.
  task automatic short_reset_round(bit first_core, bit second_core, real gap_ns, real width_ns, int index);
    string first_name = first_core ? "core" : "fabric";
    string second_name = second_core ? "core" : "fabric";
    int id;
    int limit;
    bit taken;

    @(negedge clk_fab);
    if (first_core) rst_core_n = 1'b0;
    else rst_fab_n = 1'b0;
    #(first_core ? CORE_MIN_NS : FAB_MIN_NS);
    if (first_core) rst_core_n = 1'b1;
    else rst_fab_n = 1'b1;
    #(gap_ns);
    if (second_core) rst_core_n = 1'b0;
    else rst_fab_n = 1'b0;
    #(width_ns);
    if (second_core) rst_core_n = 1'b1;
    else rst_fab_n = 1'b1;

    // A word taken before the synchronizers can have caught the pulse belongs to the time before it.
    if (second_core) while (fab_cycle < core_reset_start_fab + FAB_SEES_CORE_CYCLES) @(negedge clk_fab);
    else while (fab_cycle < fab_reset_start + FAB_ENTRY_CYCLES - 1) @(negedge clk_fab);

    context_port_lock();
    id = operation_count;
    context_word(command(0, index % SLICES, index), taken, 400);
    context_port_unlock();
    if (!taken) begin
      fail($sformatf("P1 %0s reset %.2f ns after a minimum %0s reset, %.2f ns long: save never taken", second_name,
                     gap_ns, first_name, width_ns));
      return;
    end
    limit = core_cycle + 400;
    while (!save_answer_matrix.exists(id) && core_cycle < limit) @(negedge clk_core);
    if (!save_answer_matrix.exists(id)) begin
      fail($sformatf("P1 %0s reset %.2f ns after a minimum %0s reset, %.2f ns long: save taken in fab cycle %0d never answered",
                     second_name, gap_ns, first_name, width_ns, ctx_taken_cycle));
    end
    repeat (12) @(negedge clk_fab);
  endtask

  // The gap ranges cover every phase at which the previous handshake ends, for each order of the two resets.
  task automatic test_reset_short();
    real widths [2] = '{2.6, 5.1};
    real gap_low [4] = '{3.0, 8.0, 0.2, 0.2};
    real gap_high [4] = '{16.0, 15.0, 6.0, 5.0};
    int round = 0;
    start_run();
    for (int pair = 0; pair < 4; pair++) begin
      for (int w = 0; w < 2; w++) begin
        for (int step = 0; gap_low[pair] + step * 0.45 < gap_high[pair]; step++) begin
          short_reset_round(pair[1], pair[0], gap_low[pair] + step * 0.45, widths[w], round % 128);
          round++;
        end
      end
    end
    $display("CASE P1 %0d saves taken after a short reset that follows a minimum reset, all answered", round);
  endtask
