===============================
Errai-NPA design specification
===============================

Errai-NPA adapts the data-dependent noise predictors of a 32-track tape read channel. For every track, decided-bit
pattern (16) and tape direction (2) it keeps a 2x2 inverse-correlation matrix P, two whitening taps w and an error
variance s, and updates them by exponentially weighted recursive least squares (RLS) in fixed point. Eight
identical hardened slices (``npa_slice``) each serve four tracks. The top level (``npa_top``) registers the ports,
decodes configuration packets carried in the sample streams, keeps per-track counters, answers status requests and
moves contexts in and out through a save and restore port on the fabric clock.

The block is built in ASAP7 at 1.0 GHz. The planned size is 27,000 cells per slice and 12,000 cells of the top's own
logic, with 16 SRAM macros (``fakeregfile_128x64``, two per slice).

This document is the specification. Port-level behaviour, registers and the status map are tabled in
``interface.rst``, and the review of this plan in ``design_review.rst``.

Algorithm
=========

For an accepted sample n of track t with decided-bit pattern c, the regressor is the track's two previous samples,
x = (n1, n2). With P, w and s of context (direction, t, c) and forgetting factor lambda:

- prediction error e = n - w.x, and pi = P x
- denominator d = lambda + x.pi, reciprocal r = 1/d
- P' = (P - r pi pi^T) / lambda and w' = w + r pi e
- s' = s + (1 - lambda)(e^2 - s)

P is symmetric, so only p00, p01 and p11 are stored. pi pi^T and pi e are formed while the reciprocal is computed, so
the dependent chain is P x, x.pi, the reciprocal, the gain products and the 1/lambda scaling. An update takes 25
products.

Number formats
--------------

We write sW.F for a two's complement number of W bits with F fraction bits, and uW.F for an unsigned one. Every
quantity below is an integer code; its value is the code times 2^-F. Two helper operations are used throughout:

- rnd(v, k) = floor((v + 2^(k-1)) / 2^k) for k >= 1, that is round half up by an arithmetic shift.
- sat(v, W) clamps v to [-2^(W-1), 2^(W-1) - 1]; usat(v, W) clamps v to [0, 2^W - 1].

.. list-table:: Stored and configured quantities
   :header-rows: 1

   * - quantity
     - format
     - range
     - value after reset or for an invalid context
   * - noise sample n, history n1, n2
     - s10.9
     - -511/512 to 511/512 (code -512 is a header, see Top)
     - history 0
   * - lambda (``cfg_lambda``)
     - u16.16
     - 0 to 1 - 2^-16
     - 0xFF00 (0.99609375)
   * - 1/lambda (``cfg_lambda_inv``)
     - u18.16
     - min(2^18 - 1, floor(2^32 / lambda)), and 2^18 - 1 for lambda = 0
     - 65793 (0x10101)
   * - 1 - lambda (formed in the slice)
     - u17.16
     - 65536 - lambda
     - 256
   * - p00, p01, p11
     - s21.16
     - -16 to 16 - 2^-16
     - p00 = p11 = 2^19 (8.0), p01 = 0
   * - w0, w1
     - s18.16
     - -2 to 2 - 2^-16
     - 0
   * - variance s
     - u24.22
     - 0 to 4 - 2^-22
     - 2^18 (0.0625)

Update arithmetic
-----------------

All operations are on integer codes, in this order. Products are exact.

1. pi. a0 = p00 n1 + p01 n2, a1 = p01 n1 + p11 n2 (fraction 25). pi0 = sat(rnd(a0, 11), 20) and
   pi1 = sat(rnd(a1, 11), 20), both s20.14.
2. Error. b = w0 n1 + w1 n2 (fraction 25). e = sat(rnd(n 2^16 - b, 14), 14), s14.11.
3. Denominator. c = n1 pi0 + n2 pi1 (fraction 23). d = lambda 2^7 + c (fraction 23). The sum always lies within
   (-2^30, 2^30).
4. Range floor and normalization. If d < 2^15 (d below 2^-8, zero or negative), the slice uses d = 2^15. Let q be the
   position of the leading one of d (15 <= q <= 29). The exponent is ed = q - 23 (from -8 to 6) and the mantissa is
   m = floor(d / 2^(q-15)), u16.15 in [1, 2). The floor of 2^-8 is the smallest denominator the normalizer
   represents. It is not a functional clamp, and the first ECO raises it (see Late changes).
5. Reciprocal seed. i = bits 14 to 9 of m (the top six fraction bits). r0 = SEED[i] with
   SEED[i] = floor((2 65536 + 129 + 2i) / (2 (129 + 2i))), which is 1/(1 + (i + 0.5)/64) rounded to u10.9. SEED[0] is
   508 and SEED[63] is 257.
6. Newton-Raphson step. M1 = m r0 (fraction 24). h = floor(M1 / 2^8) (u18.16). t = 131071 - h, which is 2 - h less
   one LSB (a bitwise complement of 17 bits). M2 = r0 t (fraction 25). The reciprocal mantissa is
   r_m = rnd(M2, 9), u17.16, and r = r_m 2^-ed.
7. Scaled outer products. G00 = pi0 pi0, G01 = pi0 pi1, G11 = pi1 pi1 (fraction 28) and F0 = pi0 e, F1 = pi1 e
   (fraction 25). The exponent is applied to these instead of to r:
   G'jk = sat(rnd(Gjk, 12 + ed), 22) and F'j = sat(rnd(Fj, 9 + ed), 22), all s22.16. The shift counts lie in
   [4, 18] and [1, 15].
8. Matrix before scaling. Qjk = sat(rnd(pjk 2^16 - r_m G'jk, 16), 22), s22.16, for jk in 00, 01, 11.
9. Taps. w'j = sat(rnd(wj 2^16 + r_m F'j, 16), 18), s18.16.
10. Matrix scaling and saturation. Ejk = Qjk lambda_inv (fraction 32) and Njk = rnd(Ejk, 16). If all three Njk lie in
    the s21 range, P'jk = Njk. Otherwise the matrix saturates: all three elements are written as
    P'jk = sat(Qjk, 21), that is P - r pi pi^T without the 1/lambda scaling. Writing all three from Q keeps P
    symmetric, in range and positive definite. Saturating one element alone would let p01 grow to the same bound as
    the diagonals during a dropout (x = 0), after which pi0 = pi1 and the two taps can no longer adapt apart.
    The matrix saturates on a diagonal when N00 or N11 is out of range.
11. Variance. H = e e (fraction 22). es = usat(H, 24). diff = es - s. V = (1 - lambda) diff (fraction 38).
    s' = usat(rnd(s 2^16 + V, 16), 24).

The taps word that leaves the slice carries w0[17:2], w1[17:2] and s[23:11] of the new context (see Slice).

The reference model ``model/npa_model.py`` implements exactly these steps, and the testbench compares every taps
word and every saved context with it bit for bit.

Slice
=====

Stages
------

Stage k of a sample is the k-th cycle after the cycle in which the sample is at the slice's ``smp_data`` port
(stage S0). A sample that waits for its issue slot shifts every later stage by its wait. Every product takes two
pipelined cycles: a product that starts in stage k has its operands in registers at the start of k, and its result
(added to any terms listed with it) is in a register at the end of k + 1.

.. list-table:: Pipeline at ``UPDATE_INTERVAL`` = 2
   :header-rows: 1

   * - stage
     - work
   * - S0
     - sample on the port, captured in the input register
   * - S1
     - history read and update, context index, freeze check, issue rule and in-flight check, read address to both
       macros, configuration captured
   * - S2
     - macro read (0.22 ns typical clock to output), valid-bit substitution, captured
   * - S3
     - pi products start (A1 to A4)
   * - S4
     - pi rounded and registered; w.x products start (B1, B2)
   * - S5
     - e registered; x.pi products start (C1, C2)
   * - S6
     - d registered; pi pi^T, pi e and e^2 products start (D1 to D3, F1, F2, H)
   * - S7
     - range floor and normalization of d, nothing else; G, F and e^2 registered
   * - S8
     - seed table; diff = es - s; first half of the G and F shift
   * - S9
     - Newton-Raphson first product starts (M1); second half of the shift
   * - S10
     - h and t registered; variance product starts (V)
   * - S11
     - s' registered; Newton-Raphson second product starts (M2)
   * - S12
     - r_m registered
   * - S13
     - r_m G' products start (K1 to K3), subtracted from P in their second cycle
   * - S14
     - Q registered; r_m F' products start (L1, L2), added to w in their second cycle
   * - S15
     - w' registered; 1/lambda products start (E1 to E3)
   * - S16
     - N registered with its range flags
   * - S17
     - saturation select, pack, write both macros; the in-flight entry clears at the end of the cycle

Turnaround, from S0 to the macro write, is 17 cycles plus the wait: 18 at most at interval 2 and 19 at most at
interval 4, within the 20 that the architecture allows. The taps word is on ``tap_data`` in the cycle after S17.

S7 holds only the range floor and the normalization, so that the first ECO can put its compare and select there
(review item R7); it keeps at least 250 ps of setup slack at the slow corner.

Product schedule
----------------

There are 25 products: 14 start in odd stages (A1 to A4, C1, C2, M1, M2, K1 to K3, E1 to E3) and 11 in even stages
(B1, B2, D1 to D3, F1, F2, H, V, L1, L2). At interval 2 updates issue two cycles apart, so a multiplier can serve one
odd-stage and one even-stage product of consecutive updates without conflict. The slice has 14 multipliers:

.. list-table:: Multiplier sharing at ``UPDATE_INTERVAL`` = 2
   :header-rows: 1

   * - multiplier
     - odd-stage product
     - even-stage product
   * - 1
     - A1 = p00 n1 (S3)
     - B1 = w0 n1 (S4)
   * - 2
     - A2 = p01 n2 (S3)
     - B2 = w1 n2 (S4)
   * - 3
     - A3 = p01 n1 (S3)
     - F1 = pi0 e (S6)
   * - 4
     - A4 = p11 n2 (S3)
     - F2 = pi1 e (S6)
   * - 5
     - C1 = n1 pi0 (S5)
     - H = e e (S6)
   * - 6
     - C2 = n2 pi1 (S5)
     -
   * - 7
     - M1 = m r0 (S9)
     -
   * - 8
     - M2 = r0 t (S11)
     -
   * - 9
     - K1 = r_m G'00 (S13)
     - D1 = pi0 pi0 (S6)
   * - 10
     - K2 = r_m G'01 (S13)
     - D2 = pi0 pi1 (S6)
   * - 11
     - K3 = r_m G'11 (S13)
     - D3 = pi1 pi1 (S6)
   * - 12
     - E1 = Q00 lambda_inv (S15)
     - L1 = r_m F'0 (S14)
   * - 13
     - E2 = Q01 lambda_inv (S15)
     - L2 = r_m F'1 (S14)
   * - 14
     - E3 = Q11 lambda_inv (S15)
     - V = (1 - lambda) diff (S10)

At interval 4 updates issue at least four cycles apart, so a multiplier can serve up to four products whose start
stages are distinct and span at most three stages. The same stages then need 10 multipliers:

.. list-table:: Multiplier sharing at ``UPDATE_INTERVAL`` = 4
   :header-rows: 1

   * - multiplier
     - products (start stage)
   * - 1
     - A1 (3), B1 (4), C1 (5), D1 (6)
   * - 2
     - A2 (3), B2 (4), C2 (5), D2 (6)
   * - 3
     - A3 (3), D3 (6)
   * - 4
     - A4 (3), F1 (6)
   * - 5
     - F2 (6), M1 (9)
   * - 6
     - H (6)
   * - 7
     - V (10), M2 (11), K1 (13)
   * - 8
     - K2 (13), L1 (14), E1 (15)
   * - 9
     - K3 (13), L2 (14), E2 (15)
   * - 10
     - E3 (15)

``UPDATE_INTERVAL`` is a parameter of ``npa_slice`` whose module default is never overridden. The first synthesis
gave 36,611 cells at interval 4 and 39,732 at interval 2 (``runs/``), so the default is 4, the nearer of the two to
the planned 27,000 cells. Every slice then takes one update every four cycles, and the bench's throughput figure is
250. Interval 2 stays in the RTL and is tested by building the same bench with the other value.

A multiplier forms its Booth-recoded rows and reduces them to a carry-save pair in its first cycle. The second
cycle, written once for each result in the datapath, reduces those pairs together with the result's other terms
(the other product of a dot product, P or w, the rounding constant) and ends in a single carry-propagate adder.
A multiplier selects its operands by the valid bit of the stage its product starts in. The issue rule guarantees
that at most one of those stages is valid in any cycle.

Issue rule
----------

Every sample that reaches S1 updates its track's history (n2 takes n1, n1 takes n). In its first S1 cycle the
sample also takes its regressor x, its context index {``cfg_dir``, track, pattern} and the configuration in force
(lambda, 1/lambda, 1 - lambda). These travel with the update, so a configuration change never mixes old and new
values inside one update. If the track is frozen (``cfg_freeze`` bit set) in that cycle, the sample ends there and
counts as frozen.

Otherwise the sample issues an update unless its context is in flight or the issue rule gives it no turn; in both
cases it counts a skip.

- Interval 2. A free-running phase bit, cleared by the slice's internal reset and toggling every cycle, marks even
  cycles. Updates issue only in even cycles. A sample whose first S1 cycle is odd waits one cycle in a holding
  register. At the top ports, the sample at the first edge at which the top accepts samples after a core reset
  (edge E0 + 3, see Restart) and every sample an even number of cycles after it issue without a wait, with taps at
  t + 20 for a sample on the top port in cycle t. The others wait one cycle (taps at t + 21). Samples arrive at least
  two cycles apart (the top drops any that do not), so no two samples compete, and every sample gets its turn.
- Interval 4. An update issues no sooner than four cycles after the previous one. A sample that cannot issue waits in
  the holding register, for at most two cycles. When a waiting and an arriving sample compete for an issue or for the
  holding register, the one whose track was updated less recently wins and the other counts a skip (an older waiting
  sample wins a tie of the same track). A waiting sample that has waited two cycles and still cannot issue counts a
  skip. Each track therefore adapts at the same rate; a fixed phase of four cycles would starve two of the four tracks.
  The recency order of the four tracks starts, after reset, with track 0 as the least recently updated, then 1, 2
  and 3, and only an update that actually issues moves its track to the end. The winner is chosen by this order
  before the in-flight check, so the loser counts a skip even when the winner then skips because its context is in
  flight. A skip does not restart the four-cycle spacing.

The issue check compares the context of the issuing sample with every update in stages S2 to S17 and with the
context that the context port claims (see Context port), in the cycle of issue. An entry exists from issue until the
end of its write cycle, so a read never meets a pending write of the same context.

The update's event (update, skip or frozen) leaves on ``evt_valid``, ``evt_track`` and ``evt_kind`` in the cycle after
its decision. At interval 4 two decisions can fall in one cycle; the second event then leaves one cycle later, from a
two-entry event queue.

Context memory
--------------

The matrix macro holds {0, p11, p01, p00} (63 bits used) and the taps macro holds {0000, w1, w0, s} (60 bits used), at
address {direction, track, pattern}. A valid bit for each of the 128 contexts is cleared by reset. A read of a context
whose valid bit is clear returns the initial words (P = 8 I, w = 0, s = 0.0625), so the slice takes samples in the
first cycle after reset ends. An update write sets the valid bit.

Context port
------------

The top moves a context as two words through ``ctx_req_*``: first the matrix word (``ctx_req_sel`` = 0), then the taps
word (``ctx_req_sel`` = 1) with ``ctx_req_last``. A request is accepted in a cycle where ``ctx_req_valid`` and
``ctx_req_ready`` are both high. Its macro access takes place in that cycle, and a read answers on ``ctx_rsp_valid`` and
``ctx_rsp_rdata`` exactly two cycles later, with the initial word for an invalid context.

``ctx_req_ready`` depends only on registered state, so a request is accepted no earlier than the cycle after it is
first presented. The top holds ``ctx_req_valid`` and the fields of a request (``ctx_req_wdata`` for a write) stable
until the request is accepted. The only exception is a command abandoned by a reset (see Context save and restore),
whose first word can be withdrawn before it is accepted. The in-flight check of a first word is made one cycle ahead,
against the update issuing in that cycle and the updates in S2 to S16, which are the contents of S2 to S17 in the
next cycle.

- Port cycles. At interval 2 requests are accepted only in odd cycles, which updates leave free on both macro ports.
  At interval 4 a request is accepted only in a cycle in which no update writes and no update can issue, that is
  either fewer than four cycles have passed since the last issue or no sample (frozen or not) is in S1 or in the
  holding register.
- First word. While no context operation is open, ``ctx_req_ready`` stays low for a request whose context has an update
  in flight (stages S1 to S17). Accepting the first word opens the operation for that context.
- Claim. From the cycle after a first word is first presented until it is accepted, the word claims its context
  exactly as an open operation does, so a sample of that context counts a skip at its issue attempt. No update of the
  context can issue while the word waits, and the word therefore waits at most for the update already in flight.
- Second word. The second word of an operation is not checked again, and the top always sends it for the same
  context as the first.
- Open operation. Samples of that context count a skip until the operation closes. The operation closes when its
  last word is accepted, so no update can fall between the two words of a save or restore.
- Restore. An accepted write of a last word sets the context's valid bit. An accepted write of a taps word also puts a
  taps word for the context on ``tap_valid`` and ``tap_data`` in the next cycle, so the detector receives restored taps
  even while the track is frozen. Update and restore taps never meet, since they come from write cycles of the one
  write port.

A first word that is first presented in cycle a is accepted no later than cycle a + 19 at interval 4 and a + 17 at
interval 2. The claim holds off every update of its context from a + 1, so the last one that can be in flight issues
in cycle a at the latest and writes by a + 16. The word is refused up to that write and can be accepted from the
next cycle.

- Interval 2. Updates issue and write in even cycles, and the odd cycle after the write is a port cycle.
- Interval 4. The next update issues at least four cycles after the one in flight, so no update writes in the three
  cycles after its write. A cycle with an open slot and a sample in S1 or in the holding register is not a port
  cycle. If the sample issues, the next cycle has no open slot. If it skips, the holding register is empty in the
  next cycle, and samples arrive at least two cycles apart, so at most two of the three cycles are lost.

Configuration
-------------

The slice holds its working configuration (lambda, 1/lambda, freeze, direction), loaded all at once when ``cfg_load``
is high, with the reset values in the table above. The freeze mask and the direction reset to 0 in the slice and in
the top's configuration registers. A new value is in force from the cycle after ``cfg_load``.

Outputs
-------

``tap_data`` is {direction, track, pattern, w0[17:2], w1[17:2], s[23:11]} (52 bits). ``spare_out[3:0]`` is driven low
in the base design and is reserved for the second ECO. ``scan_out`` is tied low in the RTL; scan is inserted by the
flow.

Top
===

Sample streams
--------------

Stream k feeds slice k. A word is {track[1:0], pattern[3:0], noise[9:0]}. The top registers every port. A stream
carries at most one word every other cycle: a word whose stream also carried a word in the previous cycle is dropped
and sets the slice's sticky stream-error bit in the status word. Otherwise:

- A word with noise = -512 (10'h200), a code the equalizer never produces, is a configuration header. Its pattern
  field is the opcode, and the next accepted word on the stream is its 16-bit payload, whatever its contents.
- Any other word is a sample and goes to the slice in the next cycle. Configuration words never reach the slice.

.. list-table:: Configuration opcodes
   :header-rows: 1

   * - opcode
     - name
     - payload
   * - 0
     - set forgetting factor
     - lambda, u16.16
   * - 1
     - set freeze mask
     - bits 3 to 0 freeze tracks 3 to 0 of the slice
   * - 2
     - set direction
     - bit 0 is the tape direction
   * - 3
     - status request
     - status address
   * - 4 to 15
     - reserved
     - ignored

A freeze mask or direction whose payload is on the top port in cycle t reaches the slice with ``cfg_load`` in cycle
t + 2, so it applies to every later sample of the stream. A forgetting factor starts the slice's sequential divider,
which forms 1/lambda; the pair reaches the slice with ``cfg_load`` in cycle t + 20 and applies to samples on the top
port from cycle t + 19 on. A second forgetting factor before that restarts the divider, and only the last one takes
effect, provided its payload is on the port by cycle t + 18; a later one takes effect after the first. ``cfg_lambda``
and ``cfg_lambda_inv`` always change together.

Counters and status
-------------------

Each slice's events feed 32-bit wrapping counters, three for each of its four tracks: updates, skips and frozen
samples. A status request names a 16-bit status address:

.. list-table:: Status addresses
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x007F
     - counter: bits 6 to 4 slice, bits 3 and 2 track, bits 1 and 0 kind (0 updates, 1 skips, 2 frozen, 3 reads 0)
   * - 0x0080
     - status word
   * - others
     - read 0

The status word holds, from bit 0: eight per-slice flags (bit k is ``spare_out[0]`` of slice k, read live), eight
sticky stream-error bits (bit 8 + k for stream k), the sticky status-queue overflow bit (16) and the sticky
abandoned-command bit (17). Bits 31 to 18 read 0. Sticky bits stay set until the core reset.

Requests join an eight-entry queue. Requests of one cycle join in slice order; a request that finds the queue full
is dropped and sets the overflow bit. The queue is served in order, one answer at a time, and the answer holds the
addressed value in the cycle it is served. Each answer crosses to ``clk_fab`` whole, as one 48-bit FIFO entry, and
leaves on the status stream in two beats: {16'h0000, address} and then the 32-bit value.

Context save and restore
------------------------

The port moves 64-bit words. Bit 63 marks a command word: bits 62 to 60 are the operation (0 save, 1 restore, others
reserved and dropped), bits 10 to 8 the slice and bits 6 to 0 the context. Data words have bit 63 clear.

- Restore. The command is followed by the matrix word and the taps word. The engine starts the slice's requests only
  when both data words are on the core side, then writes the matrix word and the taps word (``ctx_req_last``).
- Save. The engine reads the matrix and taps words from the slice and returns them on ``ctx_out`` in that order, as
  two data words with bit 63 clear. The unused bits of a restored word (bit 63 aside) are stored as given and come
  back in a save. Both words cross to ``clk_fab`` as one 128-bit FIFO entry, so a reset can never split
  them.
- Framing. The engine starts only on a marked word and drops unmarked words outside a command. A command cut short by
  a marked word, or by either reset before its first slice request, is abandoned: it writes nothing and sets the
  sticky abandoned-command bit. Once its first slice request has been made, a command always completes both slice
  words; a fabric reset then only discards the save's answer.

Clocks, resets and test
=======================

``clk_core`` (1.0 GHz) clocks the slices and the core side of the top; ``clk_fab`` (400 MHz) clocks the status and
context ports and the fabric side of their FIFOs. The clocks are asynchronous. They meet only in the three FIFOs
(Gray pointers through two-flop synchronizers) and in the reset crossings.

Resets
------

Both resets are asserted asynchronously and applied synchronously, so both clocks must run during a reset. Each
reset input passes through two plain flops of its own clock, and nothing in the design has an asynchronous reset. Each
domain also receives a synchronized copy of the other domain's reset, and the two domains run a four-phase handshake
(a request from the core side, an acknowledge from the fabric side) that stops, clears and restarts the three FIFOs.
Every crossing of the handshake is a two-flop synchronizer, which passes a change in two to three cycles of the
receiving clock.

- Stop. As soon as a domain sees either reset (its own synchronized input or the copy of the other), its sides of
  every FIFO stop. A stopped side neither pushes nor pops, its FIFO valid and ready are low, and ``ctx_in_ready`` is
  low.
- Clear. The core side raises its request once it has stopped and sees the previous acknowledge low. The fabric
  side clears its pointers when it has stopped and sees the request. It acknowledges once its own reset has ended,
  which also lets the handshake settle from an unknown start state. The core side clears its pointers only after it
  sees the acknowledge, so pointers are cleared only while both sides are stopped.
- Core logic reset. The top's core logic enters reset when the acknowledge arrives, not when ``rst_core_n`` falls, so
  that the fabric side has already stopped ``ctx_in`` before the logic behind it is reset. The core logic keeps running
  for up to 21 ns after ``rst_core_n`` falls, and samples in that time are handled normally. If the core side has seen
  the fabric reset for two cycles, the fabric side is known to be stopped, and the core logic enters reset at once.
  Once in reset, the core logic stays there until the handshake has reached the clear state for four cycles and
  ``rst_core_n`` is high.
- Restart. The core side leaves the clear state after at least four cycles in it and once neither reset is seen, and
  then drops its request. The fabric side restarts when the request has dropped and its own reset has ended. When
  either side restarts, the other side's pointers have been clear for at least four ``clk_core`` cycles, so the
  pointer synchronizers have settled.

A reset that is shorter than its minimum but still caught by the synchronizer runs the same handshake, because the
stop state and the pending core reset are held until the handshake completes. Such a reset can arrive while the
request of the previous handshake is still dropping through its synchronizer, so two further rules apply:

- The fabric side holds its own reset for at least eight ``clk_fab`` cycles, the minimum length, before it
  acknowledges again. The falling request is then seen low first, and it is never acknowledged a second time.
- A core reset that the fabric side sees after the request has dropped cancels the acknowledge it still holds, so
  the fabric side restarts only after the new request.

Only the restart times given below assume the minimum length.

Slice reset
^^^^^^^^^^^

The top's core logic reset is registered once more for each slice, in a flop of its own, and that flop drives the
slice's ``rst_n``. A slice therefore enters and leaves reset one ``clk_core`` cycle after the top's core logic and sees
``rst_n`` low for at least four cycles. A slice must be fully reset after four cycles of ``rst_n``, including any
buffering it adds to the reset net.

Reset of one domain
^^^^^^^^^^^^^^^^^^^

A core reset alone does the following:

- It resets the slices (every context then reads as its initial value), the stream decoders, the configuration
  registers, the counters, the status request queue, every sticky bit of the status word, the context engine and the
  tap registers.
- It empties all three FIFOs. Status answers and save answers that the fabric side has not yet taken, and context
  words that the engine has not yet taken, are discarded. A command in progress is lost, and the abandoned-command
  bit reads 0 afterwards because the same reset clears it.
- The fabric side holds one whole status answer and one whole save answer outside the FIFOs. An answer already taken
  by the fabric side, started or not, survives a core reset and leaves on its port in both beats. Only ``rst_fab_n``
  clears these holding registers.

A fabric reset alone does the following:

- It resets the holding registers behind ``sts_*`` and ``ctx_out_*``, which drops any answer they hold, including one
  whose first beat has left, and it holds ``ctx_in_ready`` low.
- It empties all three FIFOs. The core sides stop at most 3 ``clk_fab`` and 4 ``clk_core`` cycles after
  ``rst_fab_n`` falls and are cleared after the fabric reset has ended. Answers that enter the status FIFO before the
  core side stops are discarded with it, so a request whose payload reaches the top port in that time may go
  unanswered.
- The core logic keeps running. Counters, configuration and the slices are untouched. Queued status requests stay in
  the queue, and an answer that has not entered the FIFO when the core side stops is held and pushed after the
  restart. A context command that the engine has started and that has not made its first slice request is abandoned
  and sets the abandoned-command bit. A command that has made its first slice request completes both slice words, and
  the answer of such a save is dropped.

With either reset, a command whose words are still in the context-in FIFO when the reset empties it is discarded
without setting the abandoned-command bit.

Minimum lengths
^^^^^^^^^^^^^^^

A core reset must be held until the handshake has reached the clear state and spent four cycles there, so that the
core logic leaves reset at a fixed time after ``rst_core_n`` rises. We count the longest path from the cycle in which
the synchronized reset rises, with three receiving cycles for each synchronizer. One further ``clk_core`` cycle covers
the phase of the input against its synchronizer.

.. list-table:: Handshake time that the core reset must cover
   :header-rows: 1

   * - step
     - time
   * - phase of ``rst_core_n`` at its synchronizer
     - 1 ``clk_core``
   * - core side stops and raises the request
     - 1 ``clk_core``
   * - request reaches the fabric side
     - 3 ``clk_fab``
   * - fabric side stops, clears and acknowledges
     - 2 ``clk_fab``
   * - acknowledge reaches the core side
     - 3 ``clk_core``
   * - core side clears, and its logic stays in reset
     - 4 ``clk_core``
   * - total
     - 9 ``clk_core`` + 5 ``clk_fab`` (21.5 ns)

The fabric reset only has to be caught and to reset the fabric logic, because the acknowledge, the core-side clear
and the restart follow its end. Its synchronizer needs two ``clk_fab`` cycles and the fabric logic one full cycle,
and the synchronized request is then at least one ``clk_fab`` cycle (2.5 ``clk_core`` cycles) wide, which the core
side's synchronizer catches. We specify both lengths with margin:

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_core_n``
     - 32 cycles of ``clk_core`` and 13 cycles of ``clk_fab`` (32 ns)
   * - ``rst_fab_n``
     - 8 cycles of ``clk_fab`` and 20 cycles of ``clk_core`` (20 ns)
   * - both together
     - each its own minimum

Restart
^^^^^^^

With a reset of at least the minimum length, the ports restart at fixed times:

- After a core reset, let E0 be the first rising edge of ``clk_core`` at which ``rst_core_n`` is high. If
  ``rst_fab_n`` has been high for at least 16 ns at E0, the top's core logic leaves reset after edge E0 + 2, and the
  first sample accepted is the one on the port at edge E0 + 3. The slices leave reset after edge E0 + 3 and take that
  sample at E0 + 4.
- Otherwise the core logic also waits for the handshake, which clears only after the fabric reset has ended. Let F0
  be the first rising edge of ``clk_core`` at which ``rst_fab_n`` is high. The first sample accepted is then no later
  than the one at edge F0 + 19 (4 ``clk_fab`` + 9 ``clk_core`` after ``rst_fab_n`` rises, through the synchronizers,
  the acknowledge, four clear cycles and the port register). Earlier samples may be lost, and the interval 2 phase is
  not tied to E0.
- After a core reset alone, ``ctx_in_ready`` rises at most 6 ``clk_fab`` cycles after E0 (4 ``clk_fab`` + 3
  ``clk_core``).
- After a fabric reset alone, ``ctx_in_ready`` rises at most 12 ``clk_fab`` cycles after ``rst_fab_n`` rises
  (8 ``clk_fab`` + 8 ``clk_core`` through the synchronizers, the acknowledge, four clear cycles and the restart).
  With both resets, ``ctx_in_ready`` rises by the later of the two bounds. Until then a word offered on ``ctx_in``
  waits.
- After a fabric reset, status requests whose answers had not entered the status FIFO when its core side stopped are
  answered after the restart, in order.

Scan and clock gating
---------------------

Scan uses muxed scan flops (``SDFHx*``, which have only QN, so chains invert). Resets are synchronous, so no scan flop
has an asynchronous reset. Each slice has two chains; the top keeps the slice chains and its own chains apart at its
ports (``scan_in[15:0]`` for the slices, two chains of each slice at bits 2k and 2k+1, ``scan_in[17:16]`` for the top's
core domain and ``scan_in[19:18]`` for its fabric domain), with a lock-up latch where a chain leaves a slice. Clock gates
are ``ICGx1`` cells behind a wrapper, enabled by stage valid signals, with the test enable on ``scan_en``.
``test_mode`` blocks every SRAM read and write, so that shifting never disturbs the context memory. While it is
high the macros keep their contents and their outputs hold the last word read before, so an update or a save then
sees that word; the rest of the logic is unchanged.

Floorplan and clocking
======================

Slice
-----

The slice is a 2:1 landscape block routed on M1 to M6. Its core follows from the first synthesis at the module
default (``UPDATE_INTERVAL`` 4, 36,403 cells) and the 46% starting utilization:

- Standard cells 5,091 um2, tap cells 47 um2 and the two macros 562 um2 give 5,700 um2 of placed area, so the
  core is 5,700 / 0.46 = 12,391 um2.
- A 2:1 core of that area is 157.4 x 78.7 um; on the row and track grid it is 156.82 x 78.57 um (12,321 um2, 46.3%
  utilized at the floorplan).
- A margin of 1.08 um all round gives the die, 158.98 x 80.73 um or 12,834 um2. The outline is fixed at RTL freeze
  as a goal of 12,700 to 12,960 um2 of die area.
- A macro is 8.36 x 33.6 um, so the two cannot stack in 78.6 um of height with room for routing, and they sit apart
  along the data flow.

The matrix macro is placed against the west edge, mirrored (MY) so that its pins face east. The taps macro stands
about two thirds across, unmirrored, so its pins face west. The multiplier array fills the region between the two
pin walls, which is where the matrix read, the gain and the write-back meet and where congestion is expected. The
issue logic, history, in-flight compare, configuration and output stage sit in the strip east of the taps macro,
next to the ports, and reach the datapath around and over the taps macro on M5 and M6.

Every signal port and ``clk_core`` is on the east edge, which faces the top's spine. In front of each pin wall a
band of partial placement blockage keeps general logic out, so that the hold buffers on the macro inputs (about
50 ps at every corner) find room next to the pins.

Top
---

The top is a 3:2 landscape block with signals on M1 to M7 and power on M8 and M9. Two columns of four slices face a
vertical spine, and every slice's port edge touches the spine, so the east column is mirrored (MY).

- Height. Four slice rows (each slice die is 158.98 x 80.73 um, its core plus a 1.08 um margin) and three
  channels of 6.0 um rounded down to the row pitch (5.94 um) give the core height, 341.0 um. A channel carries no bus, so a few microns are enough, well under the 12 um limit.
- Width. The 3:2 outline gives 511.5 um, of which the two slice columns take 318.0 um. The spine is the remaining
  193.6 um, about 2.4 slice heights.
- A margin of 2.16 um all round gives the die, 515.86 x 345.33 um or 178,142 um2. The outline is fixed at RTL
  freeze as a goal of 176,360 to 179,920 um2 of die area.
- The spine holds, from north to south, the sample and tap registers with the configuration decoders (their pins
  on the north edge over the spine, grouped by slice in slice order), the counters and the status request queue,
  then the FIFOs and the fabric logic with the context pins on the south edge. The status pins leave west through
  the channel between slice rows two and three.

Clocks
------

``clk_core`` enters at the north edge of the spine. The insertion delay to every flop and macro clock pin is at most
595 ps with at most 100 ps of skew, which matches the detector's clock latency. We planned it as at most 250 ps from
``clk_core`` to the slice clock pins and at most 300 ps inside a slice, with the top's own registers balanced to the
slice registers.

- Inside a slice the tree builder clocks the flops, and each register file's clock pins hang on a buffer of their own
  fed from the register tree, not on a macro tree.
- At the top a root buffer at the port drives the tree builder's register tree and one repeater chain for each slice
  pin. Every chain has four BUFx16f repeaters spread along a path down the spine and across to its pin, so the
  chains start nearly equal, and the tree builder never sees the slice pins.
- The register tree's early leaves get a small buffer in front of their driver until every leaf's latest register
  is within 25 ps of the latest one.
- The chains are padded to the latest pin, and the registers are delayed at the root until the middle of their
  window meets the middle of the slices' internal window, which the slice's slow view gives as its clock tree
  paths (195 to 269 ps).

The farthest slice pin lies 414 um from the port, and a repeated wire takes about 60 ps per 100 um at SS, so the
slice pins see about 260 ps, a little over the 250 ps planned. The total stays well inside 595 ps. ``clk_fab`` has
its own tree in the south part of the spine.

Power
-----

The slice has M1 and M2 rails and M5 and M6 straps, with its power pins on M6. The top has an M8 and M9 mesh fed
from bump-like sources on M9 and M7 straps down to the slice pins. The static IR drop budget of 3% per rail is shared
out as 1.0% in the slice and 2.0% at the top, because the drops of the two levels add, with 1.2 mW for each macro.

Late changes
============

Two functional ECOs follow netlist freeze, both delivered beside the base revision.

1. Denominator clamp. In S7 the range floor of 2^-8 is raised to a fixed floor of 0.25 (d < 2^21 gives d = 2^21), so
   that a dropout cannot blow up the gain. The compare runs beside the leading-one detect and selects the normalized
   floor value.
2. Diagonal saturation flag. A sticky per-slice flag is set when an update's matrix saturates on a diagonal (step 10),
   is cleared by the slice reset, and leaves on ``spare_out[0]``, which the base top already carries into status bit k.
