diff --git a/doc/interface.rst b/doc/interface.rst
index 2ae6fb6..1836498 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -310,8 +310,10 @@ Requests and answers
 A status request is a header with opcode 3, and its payload is the 16-bit status address. Requests accepted in one
 cycle join an eight-entry queue in slice order. A request that finds the queue full is dropped, sets the sticky
 overflow bit (status bit 16) and gets no answer. The queue is served in order, one answer at a time. The answer
-carries the addressed value as it stands in the cycle in which the request is served. It crosses to ``clk_fab`` as
-one 48-bit FIFO entry and leaves on ``sts_*`` as two beats.
+carries the addressed value as it stands in the cycle in which the request is served. A request whose payload is on
+the top port in cycle t, and which finds no earlier request queued and no answer waiting to enter the FIFO, is
+served in cycle t+4. The answer crosses to ``clk_fab`` as one 48-bit FIFO entry and leaves on ``sts_*`` as two
+beats.
 
 .. list-table:: Status answer
    :header-rows: 1
@@ -343,8 +345,7 @@ one 48-bit FIFO entry and leaves on ``sts_*`` as two beats.
      - behaviour
    * - 7:0
      - slice flags
-     - bit k is ``spare_out[0]`` of slice k, read live. It reads 0 in the base design and carries the diagonal
-       saturation flag after the second ECO.
+     - bit k is the diagonal saturation flag of slice k (``spare_out[0]``), read live, sticky
    * - 15:8
      - stream error
      - bit 8+k is set by a word dropped on stream k, sticky. A read served two or more cycles after the dropped word
@@ -359,7 +360,27 @@ one 48-bit FIFO entry and leaves on ``sts_*`` as two beats.
      -
      - read 0
 
-Sticky bits stay set until the core reset. No request clears them.
+Sticky bits and the slice flags stay set until the core reset. No request clears them.
+
+Diagonal saturation flag
+------------------------
+
+Each slice holds one sticky flag, which leaves on its ``spare_out[0]`` and reads as status bit k for slice k.
+
+- Set. The write of an update whose matrix saturates on a diagonal sets the flag, that is an update in which N00
+  or N11 lies outside the s21 range (design specification, Update arithmetic, step 10). An update that saturates on
+  p01 alone, a restore and a save leave the flag as it is.
+- Timing. The flag is set at the end of the update's write cycle (S17) and reads 1 from the next cycle, the cycle in
+  which the slice drives that update's taps word. If that taps word is on ``tap_valid[k]`` of the top in cycle u, a
+  status read served in cycle u-2 (the write cycle) or earlier returns 0 in bit k, and one served in cycle u-1 or
+  later returns 1. With no wait for an issue slot, u is t+20 for a sample on the top port in cycle t.
+- Clear. Only the slice reset clears the flag. Every core reset resets all eight slices, so every flag reads 0
+  after it until an update saturates again. An update that writes while the core logic still runs after
+  ``rst_core_n`` has fallen can set a flag, and the slice reset that follows clears it. A fabric reset leaves the
+  flags, and an update that saturates during a fabric reset sets its flag. No status request, configuration packet,
+  save or restore clears a flag, and firmware has no other clear.
+
+``spare_out[3:1]`` are driven low. The top does not use them.
 
 Context save and restore
 ========================
@@ -530,7 +551,7 @@ budgets for them. The partition budgets are derived from the top's in the constr
    * - ``spare_out``
      - 4
      - out
-     - driven low in the base design, bit 0 is the diagonal saturation flag after the second ECO
+     - bit 0 is the diagonal saturation flag (see Status), bits 3 to 1 are driven low
    * - ``scan_en``
      - 1
      - in
@@ -659,6 +680,9 @@ The minimum length of each reset is given once, in the design specification (Res
    * - sticky status bits
      - cleared
      - kept
+   * - diagonal saturation flags
+     - cleared with the slices
+     - kept
    * - status request queue
      - cleared
      - kept, answered in order after the restart
@@ -755,7 +779,8 @@ Status queue
   read served in cycle e + 2 or later includes it and one served earlier does not.
 - While ``sts_ready`` is low, answers wait on the fabric side. The specification gives neither the FIFO depth nor
   what the queue does when the FIFO is full, so a testbench can only check that no answer is lost or reordered.
-- The slice flags are read live at serving, and the sticky bits as they stand then.
+- The slice flags are read live at serving, and the sticky bits as they stand then. A read served in the write
+  cycle of the update that sets a flag still returns 0 for that flag.
 
 Save and restore framing
 ------------------------
diff --git a/doc/plan.rst b/doc/plan.rst
index 0775ffb..20deb48 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -370,9 +370,9 @@ the top's configuration registers. A new value is in force from the cycle after
 Outputs
 -------
 
-``tap_data`` is {direction, track, pattern, w0[17:2], w1[17:2], s[23:11]} (52 bits). ``spare_out[3:0]`` is driven low
-in the base design and is reserved for the second ECO. ``scan_out`` is tied low in the RTL; scan is inserted by the
-flow.
+``tap_data`` is {direction, track, pattern, w0[17:2], w1[17:2], s[23:11]} (52 bits). ``spare_out[0]`` is the
+diagonal saturation flag (see Late changes), and ``spare_out[3:1]`` are driven low. ``scan_out`` is tied low in the
+RTL; scan is inserted by the flow.
 
 Top
 ===
@@ -435,9 +435,9 @@ samples. A status request names a 16-bit status address:
    * - others
      - read 0
 
-The status word holds, from bit 0: eight per-slice flags (bit k is ``spare_out[0]`` of slice k, read live), eight
-sticky stream-error bits (bit 8 + k for stream k), the sticky status-queue overflow bit (16) and the sticky
-abandoned-command bit (17). Bits 31 to 18 read 0. Sticky bits stay set until the core reset.
+The status word holds, from bit 0: eight diagonal saturation flags (bit k is ``spare_out[0]`` of slice k, read
+live), eight sticky stream-error bits (bit 8 + k for stream k), the sticky status-queue overflow bit (16) and the
+sticky abandoned-command bit (17). Bits 31 to 18 read 0. Sticky bits and flags stay set until the core reset.
 
 Requests join an eight-entry queue. Requests of one cycle join in slice order; a request that finds the queue full
 is dropped and sets the overflow bit. The queue is served in order, one answer at a time, and the answer holds the
@@ -714,5 +714,8 @@ Two functional ECOs follow netlist freeze, both delivered beside the base revisi
    already forms, and it selects a zero fraction and the exponent of the floor (ed = -2). Compare and select lie in
    series after the prefix OR and must fit in the setup slack that the base revision keeps in S7 (at least 250 ps
    at SS), so the ECO's run record gives the slack of the S7 endpoints.
-2. Diagonal saturation flag. A sticky per-slice flag is set when an update's matrix saturates on a diagonal (step 10),
-   is cleared by the slice reset, and leaves on ``spare_out[0]``, which the base top already carries into status bit k.
+2. Diagonal saturation flag (step 10). Each slice holds a sticky flag, set by the write of an update whose matrix
+   saturates on a diagonal (N00 or N11 out of range) and cleared only by the slice reset, which every core reset
+   drives. It leaves on ``spare_out[0]``, which the base top already carries into status bit k, so the top is
+   unchanged. In the slice it takes two flops, a diagonal range flag beside the others in S16 and the sticky flag,
+   and a few gates. The interface gives the flag's timing against a status read.
diff --git a/model/npa_slice_model.py b/model/npa_slice_model.py
index 8422fa9..4e81e77 100644
--- a/model/npa_slice_model.py
+++ b/model/npa_slice_model.py
@@ -47,7 +47,7 @@ class SliceModel:
     request presented in the same cycle, as in the RTL.
     """
 
-    def __init__(self, interval=2, clamp=True, diagonal_flag=False):
+    def __init__(self, interval=2, clamp=True, diagonal_flag=True):
         assert interval in (2, 4)
         self.interval = interval
         self.floor = arith.DENOM_FLOOR if clamp else arith.RANGE_FLOOR
diff --git a/model/npa_top_model.py b/model/npa_top_model.py
index cee5cc8..1b626af 100644
--- a/model/npa_top_model.py
+++ b/model/npa_top_model.py
@@ -21,7 +21,7 @@ OP_STATUS = 3
 SAMPLE_LATENCY = 1
 LOAD_LATENCY = 2
 LAMBDA_LOAD_LATENCY = 20
-STATUS_JOIN_LATENCY = 2                 # first cycle in which the request can be served
+STATUS_JOIN_LATENCY = 4                 # first cycle in which the request can be served, as into an idle queue
 STATUS_QUEUE_DEPTH = 8
 STATUS_WORD_ADDRESS = 0x0080
 
@@ -103,11 +103,11 @@ class ContextFramer:
 class TopModel:
     """Call step() once per clk_core cycle with the top's sample ports of that cycle.
 
-    Context commands that have crossed to the core side are handed in with push_context(); save answers and
-    status answers come back in the step() result at the cycle they enter their fabric FIFO.
+    Context commands that have crossed to the core side are handed in with push_context(); save answers come back
+    in the step() result at the cycle they enter their fabric FIFO, and status answers in the cycle they are served.
     """
 
-    def __init__(self, interval=2, clamp=True, diagonal_flag=False):
+    def __init__(self, interval=2, clamp=True, diagonal_flag=True):
         self.slices = [SliceModel(interval, clamp, diagonal_flag) for _ in range(SLICES)]
         self.framer = ContextFramer()
         self.cycle = 0
@@ -241,7 +241,9 @@ class TopModel:
                 result["save"] = (command, tuple(self.engine["answers"]))
                 self.engine = None
 
-        # status answer served from values at the start of the cycle
+        # status answer served from the counters at the start of the cycle and the slice flags of the cycle
+        for k, out in enumerate(outputs):
+            self.spare[k] = out.spare_out & 1
         free = STATUS_QUEUE_DEPTH - len(self.status_queue)
         if answer_ready and self.status_queue and self.status_queue[0][0] <= self.cycle:
             address = self.status_queue.pop(0)[1]
@@ -249,7 +251,6 @@ class TopModel:
 
         # events into counters
         for k, out in enumerate(outputs):
-            self.spare[k] = out.spare_out & 1
             self.tap_register[k] = out.tap_data if out.tap_valid else None
             if out.evt_valid:
                 result["events"][k] = (out.evt_track, out.evt_kind)
diff --git a/model/test_npa_model.py b/model/test_npa_model.py
index baa5382..0917675 100644
--- a/model/test_npa_model.py
+++ b/model/test_npa_model.py
@@ -531,6 +531,91 @@ def test_interval_4_serves_tracks_evenly():
     assert max(turnaround) <= 19
 
 
+# DIAGONAL SATURATION FLAG
+SATURATING_CONTEXT = arith.INITIAL_CONTEXT._replace(p00=(1 << 20) - 1)
+FLAG_ADDRESS = arith.context_address(0, 1, 9)
+
+
+def load_context(model, address, context):
+    model.matrix_ram[address], model.taps_ram[address] = arith.words_from_context(context)
+    model.valid[address] = True
+
+
+def flag_trace(model, schedule, cycles):
+    """Drive samples {cycle: word}; return {cycle: spare_out} and the cycles of taps words."""
+    flags, taps = {}, []
+    for _ in range(cycles):
+        word = schedule.get(model.cycle)
+        out = model.step(smp_valid=int(word is not None), smp_data=word or 0)
+        flags[model.cycle - 1] = out.spare_out
+        if out.tap_valid:
+            taps.append(model.cycle - 1)
+    return flags, taps
+
+
+def test_diagonal_flag_is_sticky():
+    for diagonal_flag in (True, False):
+        model = SliceModel(4, diagonal_flag=diagonal_flag)
+        model.step(rst_n=0)
+        load_context(model, FLAG_ADDRESS, SATURATING_CONTEXT)
+        start = model.cycle
+        schedule = {start + 1: arith.sample_word(1, 9, 0), start + 41: arith.sample_word(2, 3, 100)}
+        flags, taps = flag_trace(model, schedule, 80)
+        assert model.update_log[0][4].sat_diag and not model.update_log[1][4].sat_any
+        setting = taps[0]
+        assert setting == start + 1 + 18
+        expected = int(diagonal_flag)
+        assert all(flags[c] == (expected if c >= setting else 0) for c in flags)
+        model.step(rst_n=0)
+        assert model.step().spare_out == 0
+
+
+def test_off_diagonal_saturation_sets_no_flag():
+    model = slice_after_reset(4)
+    model.step(cfg_load=1, cfg_lambda=0xE000, cfg_lambda_inv=arith.lambda_inv(0xE000))
+    load_context(model, FLAG_ADDRESS, arith.INITIAL_CONTEXT._replace(p00=4 * ONE, p01=15 * ONE, p11=4 * ONE))
+    flags, _ = flag_trace(model, {model.cycle + 1: arith.sample_word(1, 9, 10)}, 40)
+    result = model.update_log[0][4]
+    assert result.sat_any and not result.sat_diag
+    assert not any(flags.values())
+
+
+def test_status_read_in_the_setting_cycle():
+    """A read served in the write cycle of the setting update returns 0, one served a cycle later returns 1."""
+    for offset in (-1, 0, 1):
+        driver = TopDriver(interval=4)
+        top = driver.top
+        load_context(top.slices[2], FLAG_ADDRESS, SATURATING_CONTEXT)
+        driver.run(cycles=4)
+        sample_cycle = top.cycle
+        driver.run({2: arith.sample_word(1, 9, 0)})
+        write_cycle = sample_cycle + 18
+        payload_cycle = write_cycle + offset - 4
+        driver.run(cycles=payload_cycle - 2 - top.cycle)
+        driver.send(6, arith.sample_word(0, OP_STATUS, arith.HEADER_NOISE))
+        assert top.cycle == payload_cycle
+        driver.send(6, STATUS_WORD_ADDRESS)
+        driver.run(cycles=24)
+        assert [entry[0] for entry in driver.taps if entry[1] == 2] == [write_cycle + 2]
+        assert driver.status == [(STATUS_WORD_ADDRESS, (1 << 2) if offset > 0 else 0)]
+
+
+def test_core_reset_clears_the_flags():
+    driver = TopDriver(interval=4)
+    top = driver.top
+    for k in (1, 5):
+        load_context(top.slices[k], FLAG_ADDRESS, SATURATING_CONTEXT)
+        driver.send(k, arith.sample_word(1, 9, 0))
+    driver.run(cycles=24)
+    driver.configure(0, OP_STATUS, STATUS_WORD_ADDRESS)
+    driver.run(cycles=6)
+    assert driver.status[-1] == (STATUS_WORD_ADDRESS, 0x22)
+    top.step(rst_n=0)
+    driver.configure(0, OP_STATUS, STATUS_WORD_ADDRESS)
+    driver.run(cycles=6)
+    assert driver.status[-1] == (STATUS_WORD_ADDRESS, 0)
+
+
 # TOP
 def test_stream_drop_and_status_word():
     driver = TopDriver()
diff --git a/rtl/npa_slice.sv b/rtl/npa_slice.sv
index f04bf1f..9957a22 100644
--- a/rtl/npa_slice.sv
+++ b/rtl/npa_slice.sv
@@ -167,6 +167,7 @@ module npa_slice
   logic [63:0] mat_rdata;
   logic [63:0] tap_rdata;
   logic        wr_valid;
+  logic        wr_diagonal;
   logic [6:0]  wr_ctx;
   logic [63:0] wr_mat;
   logic [63:0] wr_tap;
@@ -190,6 +191,7 @@ module npa_slice
     .flight_valid     (flight_valid),
     .flight_ctx       (flight_ctx),
     .wr_valid         (wr_valid),
+    .wr_diagonal      (wr_diagonal),
     .wr_ctx           (wr_ctx),
     .wr_mat           (wr_mat),
     .wr_tap           (wr_tap)
@@ -309,8 +311,21 @@ module npa_slice
     tap_data <= {write_ctx, tap_wdata[41:26], tap_wdata[59:44], tap_wdata[23:11]};
   end
 
+  // DIAGONAL SATURATION FLAG
+  // Set by the write of an update whose matrix saturates on a diagonal and held until reset,
+  // so it reads 1 from the cycle in which that update's taps word is on tap_valid.
+  logic diagonal_flag;
+
+  always_ff @(posedge clk_core) begin
+    if (rst) begin
+      diagonal_flag <= 1'b0;
+    end else begin
+      diagonal_flag <= diagonal_flag | (wr_valid & wr_diagonal);
+    end
+  end
+
   // SPARE AND SCAN
-  assign spare_out = 4'b0000;
+  assign spare_out = {3'b000, diagonal_flag};
   assign scan_out = 2'b00;
 
 endmodule
diff --git a/rtl/npa_slice_datapath.sv b/rtl/npa_slice_datapath.sv
index 776617d..ae578d7 100644
--- a/rtl/npa_slice_datapath.sv
+++ b/rtl/npa_slice_datapath.sv
@@ -20,6 +20,7 @@ module npa_slice_datapath #(
   output logic [15:0]       flight_valid,
   output logic [15:0][6:0]  flight_ctx,
   output logic              wr_valid,
+  output logic              wr_diagonal,       // the written matrix saturated on a diagonal
   output logic [6:0]        wr_ctx,
   output logic [63:0]       wr_mat,
   output logic [63:0]       wr_tap
@@ -912,6 +913,7 @@ module npa_slice_datapath #(
   logic [2:0]  scaled_fits;
   logic [62:0] scaled_s16;
   logic        scaled_fits_s16;
+  logic        diagonal_fits_s16;
 
   npa_csa_tree #(.ROWS(3), .WIDTH(40)) u_n00_tree (
     .rows    ({40'd32768, e1_rows}),
@@ -939,12 +941,14 @@ module npa_slice_datapath #(
   always_ff @(posedge stage_clk[16]) begin
     scaled_s16 <= {n11_sum[36:16], n01_sum[36:16], n00_sum[36:16]};
     scaled_fits_s16 <= &scaled_fits;
+    diagonal_fits_s16 <= scaled_fits[0] & scaled_fits[2];
   end
 
   // S17 SATURATION SELECT AND PACK
   // A matrix with any element out of range is written unscaled, all three
   // elements together, to keep it symmetric and positive definite.
   assign wr_valid = stage_valid[17];
+  assign wr_diagonal = ~diagonal_fits_s16;
   assign wr_ctx = context_stage[16];
   assign wr_mat = {1'b0, scaled_fits_s16 ? scaled_s16 : fallback_s16};
   assign wr_tap = {4'b0, taps_new_s16, variance_new_s16};
diff --git a/tb/npa_top_eco_tests.svh b/tb/npa_top_eco_tests.svh
index 8507125..f980719 100644
--- a/tb/npa_top_eco_tests.svh
+++ b/tb/npa_top_eco_tests.svh
@@ -102,3 +102,194 @@
     $display("CASE C2 the floor's edge: one LSB below is clamped, the floor itself and above are not");
     check_counters();
   endtask
+
+  // DIAGONAL SATURATION FLAG
+
+  localparam int STATUS_SERVE_CYCLES = 4;    // payload on the port to the cycle its value is read, queue empty
+
+  int flag_cycle [SLICES];                   // first cycle in which the slice's flag reads 1
+
+  function automatic void clear_flags();
+    for (int k = 0; k < SLICES; k++) flag_cycle[k] = NEVER;
+  endfunction
+
+  // The flag is set at the end of the update's write cycle, c + FLIGHT.
+  function automatic void note_flag(int k, update_t result, int c);
+    if (result.diagonal_saturated && flag_cycle[k] == NEVER) flag_cycle[k] = c + FLIGHT + 1;
+  endfunction
+
+  // Flags read between cycles low and high: set before low must read 1, not set by high must read 0.
+  function automatic void check_flags(logic [7:0] flags, int low, int high);
+    logic [7:0] set_low = '0;
+    logic [7:0] set_high = '0;
+    for (int k = 0; k < SLICES; k++) begin
+      if (flag_cycle[k] != NEVER && flag_cycle[k] <= low) set_low[k] = 1'b1;
+      if (flag_cycle[k] != NEVER && flag_cycle[k] <= high) set_high[k] = 1'b1;
+    end
+    expect_true((flags & set_low) == set_low && (flags & ~set_high) == 8'h00,
+                $sformatf("status word slice flags %h, expected %h to %h", flags, set_low, set_high));
+  endfunction
+
+  // Contexts whose p00 or p11 leaves the s21 range when scaled by 1/lambda, so that a zero sample with a zero
+  // history saturates that diagonal element and leaves the context as it was.
+  localparam int FLAG_TRACK = 1;
+  localparam int FLAG_PATTERN = 9;
+  localparam logic [63:0] SATURATING_P00 = {1'b0, 21'h080000, 21'h000000, 21'h0FFFFF};
+  localparam logic [63:0] SATURATING_P11 = {1'b0, 21'h0FFFFF, 21'h000000, 21'h080000};
+
+  task automatic restore_saturating(int k, bit on_p11 = 1'b0);
+    int restores = restore_taps_seen[k];
+    context_restore(k, FLAG_TRACK * 16 + FLAG_PATTERN, on_p11 ? SATURATING_P11 : SATURATING_P00, TAPS_INIT);
+    wait_restores(k, restores + 1);
+    stream_gap(8);
+  endtask
+
+  // Sends a word on stream k in the next cycle; returns that cycle.
+  task automatic port_word(int k, logic [15:0] word, output int cycle);
+    @(negedge clk_core);
+    cycle = core_cycle + 1;
+    smp_valid[k] = 1'b1;
+    smp_data[16*k +: 16] = word;
+    @(negedge clk_core);
+    smp_valid[k] = 1'b0;
+    smp_data[16*k +: 16] = 16'h0000;
+  endtask
+
+  // Sends a status-word request on stream r whose payload is on the port in cycle payload and waits for the answer.
+  task automatic status_at(int r, int payload, output logic [31:0] value);
+    int header_cycle;
+    int payload_cycle;
+    int id = -1;
+    int limit;
+    while (core_cycle < payload - 4) @(negedge clk_core);
+    port_word(r, header(3), header_cycle);
+    port_word(r, 16'h0080, payload_cycle);
+    expect_true(payload_cycle == payload, $sformatf("bench: status payload in cycle %0d, meant for %0d", payload_cycle,
+                                                    payload));
+    foreach (requests[i]) if (requests[i].slice == r && requests[i].cycle == payload_cycle) id = requests[i].id;
+    value = 'x;
+    if (id < 0) begin
+      fail($sformatf("bench: status request on stream %0d in cycle %0d was not decoded", r, payload_cycle));
+      return;
+    end
+    limit = core_cycle + 4000;
+    while (!status_answered.exists(id) && core_cycle < limit) @(negedge clk_core);
+    if (status_answered.exists(id)) value = status_answer[id];
+    else fail($sformatf("status request on stream %0d in cycle %0d was never answered", r, payload_cycle));
+  endtask
+
+  // A saturating sample on slice k, and a status read on stream r served offset cycles after the update's write.
+  task automatic timed_flag_read(int k, int r, int offset);
+    int sample_cycle;
+    int issue;
+    int write_cycle;
+    logic [31:0] value;
+    port_word(k, sample_word(FLAG_TRACK, FLAG_PATTERN, 0), sample_cycle);
+    issue = sample_cycle + 2;
+    if (interval == 2 && !is_even(k, issue)) issue++;
+    write_cycle = issue + FLIGHT;
+    status_at(r, write_cycle + offset - STATUS_SERVE_CYCLES, value);
+    $display("flag: slice %0d, update written in cycle %0d, status served %0d cycles after it reads %h", k,
+             write_cycle, offset, value);
+    expect_true(value[k] === 1'(offset > 0),
+                $sformatf("slice %0d: status served %0d cycles after the setting write reads flag %b, expected %b", k,
+                          offset, value[k], offset > 0));
+    expect_true(flag_cycle[k] == write_cycle + 1, $sformatf("slice %0d: the update did not saturate as planned", k));
+  endtask
+
+  task automatic expect_flags(int r, logic [7:0] expected, string what);
+    logic [31:0] value;
+    wait_quiet(20);
+    status_request(r, 'h80, value);
+    $display("flag: %0s, status word %h", what, value);
+    expect_true(value[7:0] === expected, $sformatf("%0s: slice flags %h, expected %h", what, value[7:0], expected));
+  endtask
+
+  // A saturating sample on slice k, with a reset of one domain some cycles after it.
+  task automatic reset_during_flag(int k, int delay, bit core);
+    int sample_cycle;
+    restore_saturating(k);
+    fork
+      port_word(k, sample_word(FLAG_TRACK, FLAG_PATTERN, 0), sample_cycle);
+      begin
+        stream_gap(delay);
+        if (core) core_reset_pulse(CORE_MIN_NS);
+        else fab_reset_pulse(FAB_MIN_NS);
+      end
+    join
+  endtask
+
+  task automatic test_flag();
+    logic [31:0] value;
+    start_run();
+    expect_flags(0, 8'h00, "after reset");
+
+    // status served one cycle before, in and one cycle after the setting write, the last one on p11
+    for (int offset = -1; offset <= 1; offset++) begin
+      int k = 2 + offset;
+      restore_saturating(k, offset > 0);
+      timed_flag_read(k, k + 4, offset);
+    end
+    expect_flags(7, 8'h0E, "three flags set");
+    $display("CASE F1 a diagonal saturation sets the flag; a read served in the setting write cycle still reads 0");
+
+    // sticky through later updates, also saturating ones; p01 alone out of range sets nothing
+    for (int i = 0; i < 12; i++) stream_sample(1, 2, i % 4, random_noise());
+    for (int i = 0; i < 2; i++) begin
+      stream_sample(1, FLAG_TRACK, FLAG_PATTERN, 0);
+      stream_gap(20);
+    end
+    begin
+      logic [63:0] off_diagonal = {1'b0, 21'h040000, 21'h0F0000, 21'h040000};
+      update_t result = update(unpack(off_diagonal, TAPS_INIT), 10, 0, 0, 'hE000, lambda_inverse('hE000));
+      expect_true(result.matrix_saturated && !result.diagonal_saturated, "bench: p01 case does not saturate p01 alone");
+      stream_config(4, 0, 'hE000);
+      stream_gap(24);
+      context_restore(4, FLAG_TRACK * 16 + FLAG_PATTERN, off_diagonal, TAPS_INIT);
+      wait_restores(4, 1);
+      stream_sample(4, FLAG_TRACK, FLAG_PATTERN, 10);
+    end
+
+    // saves, restores and configuration packets on flagged slices leave their flags
+    begin
+      int id;
+      int restores = restore_taps_seen[2];
+      logic [63:0] matrix;
+      logic [63:0] taps;
+      context_save(2, FLAG_TRACK * 16 + FLAG_PATTERN, id);
+      wait_save(id, matrix, taps);
+      context_restore(2, 5, plausible_matrix_word(), plausible_taps_word());
+      wait_restores(2, restores + 1);
+      stream_config(3, 1, 4'b0010);
+      stream_sample(3, FLAG_TRACK, FLAG_PATTERN, 0);
+      stream_config(3, 1, 4'b0000);
+      stream_config(1, 0, 'hF000);
+    end
+    expect_flags(0, 8'h0E, "later updates, p01 alone saturated on slice 4, saves, restores and packets");
+    $display("CASE F2 the flag stays set through later updates, saves, restores and configuration packets, and is not set by an off-diagonal saturation");
+
+    // a fabric reset in the middle of a setting update leaves every flag
+    reset_during_flag(5, 6, 1'b0);
+    stream_gap(60);
+    expect_flags(3, 8'h2E, "fabric reset during the update on slice 5");
+    $display("CASE F3 a fabric reset neither clears a flag nor stops one being set");
+
+    // a core reset clears all flags, whether it meets the setting update before, in or after its write
+    for (int delay = 8; delay <= 24; delay += 8) begin
+      reset_during_flag(6, delay, 1'b1);
+      wait_core_ready();
+      status_request(0, 'h80, value);
+      $display("flag: core reset %0d cycles after the sample, first status read %h", delay, value);
+      expect_true(value[7:0] === 8'h00, $sformatf("flags %h after a core reset %0d cycles after a setting sample",
+                                                  value[7:0], delay));
+      restart_streams();
+    end
+    $display("CASE F4 a core reset clears every flag, also one set while the reset is under way");
+
+    // and the flag sets again afterwards
+    restore_saturating(6);
+    stream_sample(6, FLAG_TRACK, FLAG_PATTERN, 0);
+    expect_flags(2, 8'h40, "saturation after the core reset");
+    $display("CASE F5 the flag sets again after its reset");
+    check_counters();
+  endtask
diff --git a/tb/npa_top_tb.sv b/tb/npa_top_tb.sv
index 3cb6636..e436c46 100644
--- a/tb/npa_top_tb.sv
+++ b/tb/npa_top_tb.sv
@@ -319,6 +319,7 @@ module npa_top_tb;
     end
     overflow_definite = 1'b0;
     overflow_maybe = 1'b0;
+    clear_flags();
   endfunction
 
   // STREAM DECODER AND SAMPLE ARRIVALS
@@ -457,6 +458,7 @@ module npa_top_tb;
     track_updated[k][sample.track] = c;
     last_issue[k] = c;
     record_event(k, sample.track, 0, c);
+    note_flag(k, result, c);
     update_taps_seen[k]++;
     last_update_taps[k] = tap_output(sample.index[6:0], result.next);
     if (c + TAPS_DELAY >= count_window_low && c + TAPS_DELAY < count_window_high) begin
@@ -776,7 +778,7 @@ module npa_top_tb;
         if (stream_error_cycle[k] != NEVER && stream_error_cycle[k] <= check.low) errors_low[k] = 1'b1;
         if (stream_error_cycle[k] != NEVER && stream_error_cycle[k] <= check.high) errors_high[k] = 1'b1;
       end
-      expect_true(check.value[7:0] == 8'h00, $sformatf("status word slice flags %h, expected 00", check.value[7:0]));
+      check_flags(check.value[7:0], check.low, check.high);
       expect_true((check.value[15:8] & errors_low) == errors_low && (check.value[15:8] & ~errors_high) == 8'h00,
                   $sformatf("status word stream errors %h, expected %h to %h", check.value[15:8], errors_low,
                             errors_high));
@@ -1419,7 +1421,7 @@ module npa_top_tb;
     for (int k = 0; k < SLICES; k++) if (stream_error_cycle[k] != NEVER) stream_errors[k] = 1'b1;
     expect_true(value[15:8] == stream_errors, $sformatf("stream error bits %h, expected %h", value[15:8],
                                                        stream_errors));
-    expect_true(value[7:0] == 8'h00, $sformatf("slice flags %h, expected 00", value[7:0]));
+    check_flags(value[7:0], core_cycle, core_cycle);
     expect_true(value[31:18] == '0, "status bits 31:18 set");
     if (overflow_definite) expect_true(value[16], "overflow bit clear after a dropped status request");
     else if (!overflow_maybe) expect_true(!value[16], "overflow bit set with no request dropped");
@@ -1458,6 +1460,7 @@ module npa_top_tb;
       "vectors": test_vectors();
       "reset_short": test_reset_short();
       "clamp": test_clamp();
+      "flag": test_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("updates checked %0d, skips checked %0d, open outcomes %0d, restores %0d", strict_updates, strict_skips,
