=======================
Errai-NPA design review
=======================

The plan was reviewed against the requirements by readers who had no part in it. They worked concrete cases through
it step by step and reported only faults they could show. Rows R1 to R10 come from the review of the architecture
and rows S1 to S5 from a second review of the specification. Later changes of the architecture get the same review.

The cover column names the bench runs (``+test=`` of the top-level testbench) and the flow results in ``runs/`` that
show each fix holds.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - R1
     - At interval 2 update k issues in cycle 2k, so a product that starts in stage S runs in cycle 2k+S. With all
       25 products starting in odd stages no two can share a pipelined multiplier, and the slice needs 25 of them
       (about 37,000 cells and 61% utilization instead of 46%).
     - serious
     - The products off the dependent chain start in even stages (w.x in S4, pi pi^T, pi e and e^2 in S6, the
       variance product in S10, r_m F' in S14). A multiplier pairs one odd-stage and one even-stage product, which
       gives 14 multipliers at interval 2 and 10 at interval 4.
     - first synthesis cell count of the slice at both intervals, ``runs/``
   * - R2
     - Tracks arrive in cycles 0, 2, 4 and 6 (mod 8). With fixed issue slots every four cycles only the samples in
       cycle 0 (mod 4) issue, so tracks 1 and 3 never adapt while the slice-wide figure still reads 250.
     - serious
     - At interval 4 an update issues no sooner than four cycles after the previous one, a sample may wait two
       cycles, and the sample of the less recently updated track wins. The bench figure is four times the lowest
       per-track update rate, so a starved track gives zero.
     - bench run test=workload with the slice at interval 4
   * - R3
     - A restore writes the matrix word and its in-flight entry clears. A sample of the context then issues with
       the restored P and the old taps, the restore writes its taps word, and the update writes back a mix of both.
       A save can read P before an update and w after it in the same way.
     - serious
     - One open operation covers the context from the first word to the last (``ctx_req_last``), and samples of
       the context count a skip meanwhile. A restore starts only with both data words on the core side and sets the
       valid bit with its last word.
     - bench run test=context, bench run test=random
   * - R4
     - Firmware freezes a track and restores its contexts. Frozen samples never issue and the taps stream carries
       only write-backs, so the detector keeps the old taps until the track is released and each context updates.
     - serious
     - The taps write of a restore also sends a taps word for the context.
     - bench run test=context (restore of a frozen track)
   * - R5
     - ``rst_core_n`` pulses after the command and the matrix word of a restore. The cleared engine decodes the
       following taps word as a command, and every later word is off by one.
     - serious
     - Bit 63 marks a command word. The engine starts only on a marked word and drops unmarked words outside a
       command. A command cut short by a marked word or by either reset is abandoned, writes nothing and sets a
       sticky status bit.
     - bench runs test=reset_core and test=reset_fab (reset between the words of a restore, new command in the
       first cycle after reset)
   * - R6
     - A core reset alone clears the status FIFO write pointer while the fabric side runs on. The synchronized
       pointer then shows a mix of old and new Gray bits, ``sts_valid`` rises on a stale entry, and
       ``ctx_in_ready`` stays high and accepts words that are lost.
     - serious
     - Both sides of every FIFO stop as soon as they see either reset, clear their pointers only when both domains
       see it, and restart after both have left reset and the pointer synchronizers have settled. The minimum reset
       lengths include this round trip.
     - bench runs test=reset_min, test=reset_core and test=reset_fab
   * - R7
     - The denominator clamp needs a compare with the floor, a select buffered across the word and a mux in series,
       about 250 ps at the slow corner, against a reserve of 60 ps. A new pipeline stage would cost about 315 flops,
       over the 300-cell budget of the ECO.
     - serious
     - S7 holds only the range floor and the normalization and keeps at least 250 ps of setup slack at the slow
       corner. The clamp's compare can run beside the leading-one detect.
     - routed setup slack of the S7 endpoints at SS in every run record, ``runs/`` (``make check-s7``). Slice run
       9 keeps 200.5 ps at ``fraction_s7[13]``, under the 250 ps, and the miss stands in ``signoff/pending``
   * - R8
     - Status bits that read as constant zero lose their FIFO storage and port flops in synthesis. The second ECO
       would then add about 136 cells at the top, over its limit of 100.
     - serious
     - The base top wires ``spare_out[0]`` of slice k to status bit k. The slice is hardened, so the top's
       synthesis cannot see the constant and keeps the path.
     - first synthesis of the top, the eight flag bits kept through the status FIFO, ``runs/``
   * - R9
     - Two streams request different counters in one cycle, one request is dropped at a full queue, and the single
       32-bit answer does not tell which counter it holds.
     - minor
     - Each answer leaves in two beats, the address and then the value. Requests of one cycle join the queue in
       slice order.
     - bench run test=status
   * - R10
     - The locked cell figure is twice each estimate, so the size check passes a slice well above 27,000 cells. The
       limits bound neither insertion delay nor skew.
     - minor, not adopted
     - The ceiling is deliberate, because synthesis settings alone move the count by about half. The planned size
       is held by the first synthesis count and the sizing parameter. Insertion delay (595 ps) and skew (100 ps) are
       measured across both levels by the project's flat timing script, since the command counts one level's
       registers.
     - first synthesis cell count, ``runs/``, and the flat timing script after clock tree synthesis
   * - S1
     - With P saturated element by element, a dropout (x = 0) makes every update divide P by lambda. The diagonals
       stop at the bound, but p01 keeps growing until it reaches the same bound. From then on pi0 = pi1, and w0 and
       w1 always receive the same correction, so the context can no longer learn two taps.
     - serious
     - Fixed in the specification. When any of the three scaled elements leaves the s21 range, all three are
       written from Q (P - r pi pi^T without the 1/lambda scaling). P stays symmetric and positive definite.
     - bench run test=vectors (dropout case from the reference model), bench run test=random
   * - S2
     - An update issued in cycle 0 writes in cycle 16. A restore that writes its two words in free cycles before
       then is overwritten, and a save whose two reads fall on either side of cycle 16 returns a torn pair.
     - serious
     - Fixed. ``ctx_req_ready`` stays low for the first word while the context has an update in stages S1 to S17.
     - bench run test=context, bench run test=random
   * - S3
     - A fabric reset during a save or restore leaves the context locked in the slice, because its open operation
       never sees the last word, and leaves a restore half written.
     - serious
     - Fixed. Once a command has made its first slice request, both slice words always complete. A fabric reset
       then only discards the save's answer.
     - bench runs test=reset_fab and test=reset_min
   * - S4
     - A core reset between the two beats of a status answer, or between the two words of a save answer, misaligns
       every later answer, because the fabric receiver is not reset.
     - serious
     - Fixed. Each answer crosses whole as one FIFO entry (48 bits for status, 128 bits for a save), and the fabric
       side holds it until both beats or words have left.
     - bench runs test=reset_core, test=reset_min and test=status
   * - S5
     - The context port accepts words after the core logic has entered reset, because the fabric side sees the core
       reset two or three fabric cycles later.
     - serious
     - Fixed in the reset design. The core logic enters reset only after the fabric side has stopped its ports.
     - bench runs test=reset_min (reset in each cycle of a transfer) and test=reset_core (access right after
       reset)

Findings after the reviews
==========================

These were found by probing the design after the reviews.

.. list-table:: Findings after the reviews
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - state
     - cover
   * - P1
     - A reset shorter than its minimum (2.6 to 7.6 ns) that arrives just as the previous reset handshake ends lets
       the fabric side restart before the new handshake, because its acknowledge is still held. ``ctx_in_ready``
       rises for one to three fabric cycles, and a save accepted then is discarded and never answered. Example: a
       fabric reset of minimum length, then 9.75 to 14.5 ns later a fabric reset of 5.1 ns. The specification says
       that such a reset runs the same handshake.
     - serious
     - Fixed in ``npa_reset_ctrl``. The fabric side holds its own reset for eight ``clk_fab`` cycles, so a short
       fabric reset no longer ends while the previous request is still crossing and that request is not
       acknowledged twice. A core reset seen after the request has dropped cancels the held acknowledge. Before
       the fix the case lost saves after a short reset of either domain, and in some phases the core side took the
       second acknowledge as its own and cleared early, so one save answer left the port twice::

         ERROR core cycle 988 fab cycle 396: save answer 2000000000080000 0000000000040000 with no save outstanding
         ERROR core cycle 2794 fab cycle 1118: P1 fabric reset 9.75 ns after a minimum fabric reset, 2.60 ns long: save taken in fab cycle 958 never answered
         ERROR core cycle 1272 fab cycle 509: P1 core reset 11.15 ns after a minimum fabric reset, 2.60 ns long: save taken in fab cycle 349 never answered
         ERROR core cycle 3917 fab cycle 1567: P1 fabric reset 0.65 ns after a minimum core reset, 2.60 ns long: save taken in fab cycle 1407 never answered
         ERROR core cycle 7999 fab cycle 3200: P1 core reset 0.65 ns after a minimum core reset, 2.60 ns long: save taken in fab cycle 3040 never answered

     - bench run test=reset_short (both orders of the two resets, widths 2.6 and 5.1 ns, gaps in 0.45 ns steps)
   * - P2
     - In ``npa_ctx_port`` the first-word hazard compare includes the update issuing in the same cycle. At interval 2
       a copy of the RTL without that term passed every bench run.
     - minor
     - Covered, no fault. A restore of a context meets a sample of the same context moved one core cycle per round,
       so its first word reaches the slice port in the cycle the update issues. The RTL passes. The copy without
       the term fails at interval 2 with ``unexpected taps word`` and a save that matches no whole version.
     - bench run test=context (restore against a same-cycle issue), at both intervals
   * - P3
     - At interval 4 a save or restore of a context never starts while samples of that context arrive 17 cycles
       apart. The first word is refused while the context is in flight, and in the cycle after the update's write
       the next sample is in S1 with an open slot, so it issues and the context is in flight again. Every later
       command on ``ctx_in`` waits behind it. At interval 2 the odd port cycles leave the word its turn.
     - serious
     - Fixed in ``npa_ctx_port``. From the cycle after a first word reaches the port until it is accepted it claims
       its context as an open operation does, so a sample of that context counts a skip and the word waits at
       most for the update already in flight (design specification, Context port). Before the fix::

         ERROR core cycle 370 fab cycle 148: slice 2: save of context 5 not answered within 50 cycles, samples every 17 cycles

     - bench run test=context (save and restore of a context whose samples arrive every 17 cycles, 18 at
       interval 2, at every phase of the sample period), at both intervals; model self-test
   * - M1
     - Slice mutant 13 (``npa_saturate``, line 24, ``~negative`` stuck at 0 in the clamp of ``pi0``) survives the
       bench. It changes ``pi0`` only at the positive clamp, which needs p00 n1 + p01 n2 + 1024 of at least 2^30.
       With any 21-bit matrix word and noise codes within +/-511 the sum stays within +/-1,071,645,696, so only a
       history holding code -512 reaches the clamp. That code is a header, which the top never forwards as a
       sample.
     - minor
     - No fault, and no stimulus within the slice's input contract shows the mutant. A formal proof
       (``tests/cases/pi_clamp_proof.sby``) compares the clamps of ``pi0`` and ``pi1`` as written with the mutated
       clamp for every matrix word and every history without code -512, and passes with ``abc pdr``. It takes pi
       from the specification's products and rounding, which the bench checks bit for bit against the reference
       model, and leaves out the multipliers themselves. Without the contract the proof fails on p00 = -2^20,
       p01 = -2^20 + 1 and n1 = n2 = -512. With the mutant in a copy of the RTL every bench run passes. The bench
       holds the top to the contract: copies of the stream decoder that forward a header word, or a word one cycle
       after another, fail test=random, test=config and test=status. The design and the draw stay as they are.
     - ``make check-mutant-proofs`` (proof ``pi_clamp``), ``make check-mutant-proofs-bad``, slice mutants run
       (still listed as a survivor, 29 of 30)
   * - M2
     - Slice mutant 108 (``npa_issue``, line 197, ``hold_last`` stuck at 1 in ``~hold_last``) survives. An
       arriving sample that meets a sample placed in the holding register in the previous cycle then neither
       counts a skip nor waits, so its event is lost. That needs samples at the slice in consecutive core cycles,
       which the top never sends, since its decoder drops the second word.
     - minor
     - No fault, and no stimulus within the slice's input contract shows the mutant. A formal proof
       (``tests/cases/issue_wait_proof.sby``) runs ``npa_issue`` as written and as mutated side by side from
       reset, with its clock gate, every other input free and arrivals at most every other cycle, and finds every
       output equal in every cycle (``abc pdr``). Without the contract it fails on arrivals in consecutive cycles,
       where the mutant loses the skip event of the second one. With the mutant in a copy of the RTL every bench
       run passes. The top's side of the contract is covered as for M1.
     - ``make check-mutant-proofs`` (proof ``issue_wait``), ``make check-mutant-proofs-bad``, slice mutants run
       (still listed as a survivor, 19 of 20)
