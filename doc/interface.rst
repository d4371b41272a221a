===================
Errai-NPA interface
===================

The top level ``npa_top`` takes eight sample streams on ``clk_core``, hands each to its slice ``npa_slice``, and
returns the new predictor taps on eight taps streams. Status answers and context save and restore run on
``clk_fab``, which is asynchronous to ``clk_core``. Arithmetic, formats and the pipeline are in the design
specification, and we repeat them here only where a port carries them.

Top ports
=========

Budgets are the specification's limits for mode ``func``. In mode ``shift`` each port has 3.0 ns each way. Each
top port is constrained with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. Lane k of a bus belongs to stream and
slice k.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 18 6 5 9 6 12 44

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - north
     -
     - core clock, 1.0 GHz
   * - ``clk_fab``
     - 1
     - in
     -
     - south
     -
     - fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - south
     -
     - core reset, active low, synchronized inside the core domain
   * - ``rst_fab_n``
     - 1
     - in
     - async
     - south
     -
     - fabric reset, active low, synchronized inside the fabric domain
   * - ``smp_valid``
     - 8
     - in
     - ``clk_core``
     - north
     - 0.40 ns input
     - bit k qualifies the word on lane k
   * - ``smp_data``
     - 128
     - in
     - ``clk_core``
     - north
     - 0.40 ns input
     - sample or configuration word, lane k at bits 16k+15 to 16k
   * - ``tap_valid``
     - 8
     - out
     - ``clk_core``
     - north
     - 0.45 ns output
     - bit k qualifies the taps word of slice k
   * - ``tap_data``
     - 416
     - out
     - ``clk_core``
     - north
     - 0.45 ns output
     - taps word, lane k at bits 52k+51 to 52k
   * - ``sts_valid``
     - 1
     - out
     - ``clk_fab``
     - west
     - 1.00 ns output
     - status beat valid
   * - ``sts_data``
     - 32
     - out
     - ``clk_fab``
     - west
     - 1.00 ns output
     - status beat (address, then value)
   * - ``sts_ready``
     - 1
     - in
     - ``clk_fab``
     - west
     - 1.00 ns input
     - status beat taken by the fabric
   * - ``ctx_in_valid``
     - 1
     - in
     - ``clk_fab``
     - south
     - 1.25 ns input
     - command or data word valid
   * - ``ctx_in_data``
     - 64
     - in
     - ``clk_fab``
     - south
     - 1.25 ns input
     - command word (bit 63 set) or data word
   * - ``ctx_in_ready``
     - 1
     - out
     - ``clk_fab``
     - south
     - 1.25 ns output
     - word on ``ctx_in_data`` is taken
   * - ``ctx_out_valid``
     - 1
     - out
     - ``clk_fab``
     - south
     - 1.25 ns output
     - save answer word valid
   * - ``ctx_out_data``
     - 64
     - out
     - ``clk_fab``
     - south
     - 1.25 ns output
     - save answer word (bit 63 clear)
   * - ``ctx_out_ready``
     - 1
     - in
     - ``clk_fab``
     - south
     - 1.25 ns input
     - answer word taken by the fabric
   * - ``scan_en``
     - 1
     - in
     - shift
     - south
     - ``shift`` only
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - 1
     - in
     - shift
     - south
     - ``shift`` only
     - blocks all SRAM reads and writes
   * - ``scan_in``
     - 20
     - in
     - shift
     - south
     - ``shift`` only
     - chain inputs (2k and 2k+1 slice k, 17:16 top core domain, 19:18 top fabric domain)
   * - ``scan_out``
     - 20
     - out
     - shift
     - south
     - ``shift`` only
     - chain outputs in the same order, tied low in the RTL

``sts_*`` and ``ctx_*`` are valid/ready streams. A word moves in a ``clk_fab`` cycle in which valid and ready are
both high.

Sample streams
==============

Stream k carries 16-bit words for slice k. The top registers the port, so a word on the port in cycle t is decoded
in cycle t+1.

.. list-table:: Sample word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:14
     - track
     - track of the slice, 0 to 3
   * - 13:10
     - pattern
     - decided-bit pattern, or the opcode of a header
   * - 9:0
     - noise
     - s10.9, -511/512 to 511/512 for a sample, 10'h200 (-512) for a header

A stream carries at most one word every other cycle. A word whose stream also carried a word in the previous cycle
is dropped and sets the stream's sticky error bit (status word bit 8+k). A dropped word is neither a sample nor a
configuration word. Any other word is accepted and decoded as follows:

- noise = -512 makes the word a configuration header, and the next accepted word on the stream is its 16-bit
  payload, whatever its contents (a second header code included).
- A word with any other noise code is a sample. It reaches the slice's ``smp_data`` in the next cycle, which is its
  stage S0.

Headers and payloads never reach the slice.

Configuration packets
---------------------

.. list-table:: Opcodes (pattern field of the header)
   :header-rows: 1

   * - opcode
     - operation
     - payload
     - in force
   * - 0
     - set forgetting factor
     - lambda, u16.16
     - samples on the top port from cycle t+19
   * - 1
     - set freeze mask
     - bits 3 to 0 freeze tracks 3 to 0
     - every later sample of the stream
   * - 2
     - set direction
     - bit 0 is the tape direction
     - every later sample of the stream
   * - 3
     - status request
     - status address
     - see Status
   * - 4 to 15
     - reserved
     - consumed and ignored
     -

Here t is the cycle in which the payload is on the top port. A freeze mask or a direction reaches the slice with
``cfg_load`` in cycle t+2. A forgetting factor starts the top's sequential divider for the slice, and the pair
(``cfg_lambda``, ``cfg_lambda_inv``) reaches the slice with ``cfg_load`` in cycle t+20. A second forgetting factor
before that restarts the divider, and only the last one takes effect. Until then the slice keeps the previous pair.
``cfg_lambda_inv`` is min(2^18 - 1, floor(2^32 / lambda)), and 2^18 - 1 for lambda = 0.

.. list-table:: Configuration after reset
   :header-rows: 1

   * - item
     - value
   * - lambda
     - 0xFF00 (0.99609375)
   * - 1/lambda
     - 0x10101 (65793)
   * - freeze mask
     - 0 (no track frozen)
   * - direction
     - 0

Taps streams
============

A taps word leaves slice k for each update write and for each restore of a taps word. Update taps and restore taps
come from write cycles of the one macro write port, so they cannot fall in the same cycle. A taps stream can carry
words in consecutive cycles (an update's next to a restore's).

.. list-table:: Taps word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 51
     - direction
     -
   * - 50:49
     - track
     -
   * - 48:45
     - pattern
     -
   * - 44:29
     - w0[17:2]
     - s16.14
   * - 28:13
     - w1[17:2]
     - s16.14
   * - 12:0
     - s[23:11]
     - u13.11

The slice drives the word in the cycle after the update's S17 write, or in the cycle after it accepts the taps word
of a restore. The top's port register adds one cycle. With no wait for an issue slot, a sample on the top port in
cycle t gives its taps word on the top port in cycle t+20 (S0 at t+1, write at t+18).

Status
======

Counters
--------

Each slice's events feed twelve 32-bit wrapping counters, one per track and kind (updates, skips, frozen samples).

Requests and answers
--------------------

A status request is a header with opcode 3, and its payload is the 16-bit status address. Requests accepted in one
cycle join an eight-entry queue in slice order. A request that finds the queue full is dropped, sets the sticky
overflow bit (status bit 16) and gets no answer. The queue is served in order, one answer at a time. The answer
carries the addressed value as it stands in the cycle in which the request is served. It crosses to ``clk_fab`` as
one 48-bit FIFO entry and leaves on ``sts_*`` as two beats.

.. list-table:: Status answer
   :header-rows: 1

   * - beat
     - ``sts_data``
   * - 1
     - {16'h0000, address}
   * - 2
     - 32-bit value

.. list-table:: Status addresses
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x007F
     - counter, addressed by bits 6:4 (slice), 3:2 (track) and 1:0 (kind: 0 updates, 1 skips, 2 frozen, 3 reads 0)
   * - 0x0080
     - status word
   * - any other
     - reads 0

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - name
     - behaviour
   * - 7:0
     - slice flags
     - bit k is ``spare_out[0]`` of slice k, read live. It reads 0 in the base design and carries the diagonal
       saturation flag after the second ECO.
   * - 15:8
     - stream error
     - bit 8+k is set by a word dropped on stream k, sticky. A read served two or more cycles after the dropped word
       was on the port sees it set.
   * - 16
     - queue overflow
     - set by a status request dropped for a full queue, sticky
   * - 17
     - abandoned command
     - set by an abandoned save or restore command, sticky
   * - 31:18
     -
     - read 0

Sticky bits stay set until the core reset. No request clears them.

Context save and restore
========================

The ``ctx_in`` stream carries command words and data words. The ``ctx_out`` stream carries only the two data words
of each save. Bit 63 tells the two kinds of word apart.

.. list-table:: Command word (bit 63 set)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - mark
     - 1
   * - 62:60
     - operation
     - 0 save, 1 restore, 2 to 7 reserved (the command is dropped)
   * - 10:8
     - slice
     - 0 to 7
   * - 6:0
     - context
     - {direction, track[1:0], pattern[3:0]}
   * - 59:11, 7
     -
     - ignored

.. list-table:: Data words (bit 63 clear)
   :header-rows: 1

   * - word
     - contents
     - initial word
   * - matrix
     - 62:42 p11, 41:21 p01, 20:0 p00 (s21.16 each), 63 zero
     - 0x2000_0000_0008_0000 (P = 8 I)
   * - taps
     - 59:42 w1, 41:24 w0 (s18.16 each), 23:0 s (u24.22), 63 zero, 62:60 stored as restored and returned by a save
       (an update writes 0)
     - 0x0000_0000_0004_0000 (w = 0, s = 0.0625)

Operations
----------

- Restore. The command is followed by the matrix word and then the taps word on ``ctx_in``. The engine starts the
  slice requests only when both data words are on the core side. It writes the matrix word and then the taps word.
  The taps write sets the context's valid bit and sends a taps word for the context to the taps stream, also for a
  frozen track. A restore returns nothing on ``ctx_out``.
- Save. The engine reads the matrix word and then the taps word from the slice. A context whose valid bit is clear
  answers with the initial words. Both words cross to ``clk_fab`` as one 128-bit FIFO entry and leave on ``ctx_out``
  as two data words, matrix first.
- Framing. The engine starts only on a marked word and drops unmarked words that arrive outside a command. A command
  cut short by a marked word, or by either reset before its first slice request, is abandoned. It writes nothing and
  sets status bit 17. Once the first slice request of a command has been made, both slice words always complete, and
  a fabric reset then only discards the answer of a save. A save is complete with its command word, so the next
  marked word is the next command and never cuts a save short.
- Order. Commands are carried out one at a time in the order received, so save answers leave in command order and a
  save reads its context after every earlier restore of it has been written.

Slice ports
===========

All slice ports are on ``clk_core`` and sit on the east edge, which faces the top's spine. The specification gives no
budgets for them. The partition budgets are derived from the top's in the constraints.

.. list-table:: Slice ports
   :header-rows: 1
   :widths: 22 6 5 67

   * - port
     - width
     - dir
     - meaning
   * - ``clk_core``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - reset, active low, synchronous to ``clk_core``
   * - ``smp_valid``
     - 1
     - in
     - sample valid, at most every other cycle
   * - ``smp_data``
     - 16
     - in
     - sample word as on the top port, its stage S0
   * - ``tap_valid``
     - 1
     - out
     - taps word valid
   * - ``tap_data``
     - 52
     - out
     - taps word
   * - ``cfg_lambda``
     - 16
     - in
     - forgetting factor, u16.16
   * - ``cfg_lambda_inv``
     - 18
     - in
     - 1/lambda, u18.16
   * - ``cfg_freeze``
     - 4
     - in
     - bit j freezes track j
   * - ``cfg_dir``
     - 1
     - in
     - tape direction, bit 6 of the context index
   * - ``cfg_load``
     - 1
     - in
     - loads all five configuration inputs, in force from the next cycle
   * - ``evt_valid``
     - 1
     - out
     - event valid
   * - ``evt_track``
     - 2
     - out
     - track of the event
   * - ``evt_kind``
     - 2
     - out
     - 0 update, 1 skip, 2 frozen
   * - ``ctx_req_valid``
     - 1
     - in
     - context request valid
   * - ``ctx_req_ready``
     - 1
     - out
     - request can be accepted (from registers only, depends on the request's context)
   * - ``ctx_req_write``
     - 1
     - in
     - 1 write (restore), 0 read (save)
   * - ``ctx_req_sel``
     - 1
     - in
     - 0 matrix word, 1 taps word
   * - ``ctx_req_last``
     - 1
     - in
     - last word of the operation (the taps word)
   * - ``ctx_req_addr``
     - 7
     - in
     - context {direction, track, pattern}
   * - ``ctx_req_wdata``
     - 64
     - in
     - write data, matrix or taps word as in the table above
   * - ``ctx_rsp_valid``
     - 1
     - out
     - read data valid, two cycles after the read is accepted
   * - ``ctx_rsp_rdata``
     - 64
     - out
     - read data
   * - ``spare_out``
     - 4
     - out
     - driven low in the base design, bit 0 is the diagonal saturation flag after the second ECO
   * - ``scan_en``
     - 1
     - in
     - scan shift enable and clock-gate test enable
   * - ``test_mode``
     - 1
     - in
     - blocks both macros
   * - ``scan_in``
     - 2
     - in
     - the slice's two chains
   * - ``scan_out``
     - 2
     - out
     - the slice's two chains, tied low in the RTL

Samples and events
------------------

The cycle in which a sample is on ``smp_data`` is its stage S0. In its first S1 cycle the sample updates its track's
history, takes its context index {``cfg_dir``, track, pattern} and the configuration in force, and goes through the
freeze check. A frozen sample ends there. Any other sample issues an update, or counts a skip when its context is in
flight or the issue rule gives it no turn.

- ``UPDATE_INTERVAL`` = 2. Updates issue in every other cycle, and a sample whose first S1 cycle falls between two
  issue cycles waits one cycle in the holding register. At the top ports, the sample at the first edge at which the
  top accepts samples after a core reset (edge E0 + 3, see the design specification, Restart) and every sample an
  even number of cycles after it issue without a wait (taps at t + 20 for a sample on the top port in cycle t). The
  others wait one cycle (taps at t + 21).
- ``UPDATE_INTERVAL`` = 4. An update issues no sooner than four cycles after the previous one, and a sample waits at
  most two cycles. Of a waiting and an arriving sample that compete, the one whose track was updated less recently
  wins (the waiting one on a tie of the same track) and the other counts a skip. A sample that has waited two cycles
  and still cannot issue counts a skip.

Each decision gives one event on ``evt_*`` in the following cycle. At interval 4 two decisions can fall in one cycle.
The waiting sample's event then leaves first, and the arriving sample's event leaves one cycle later from a two-entry
queue.

.. list-table:: Event kinds
   :header-rows: 1

   * - ``evt_kind``
     - event
     - decided in
   * - 0
     - update issued
     - issue cycle
   * - 1
     - skip
     - issue check, or the cycle in which the sample loses or runs out of wait
   * - 2
     - frozen sample
     - first S1 cycle
   * - 3
     - not used
     -

An update reads the macros in S1 and S2 and writes both macros in S17. With no wait that is 17 cycles after S0, so
the turnaround is at most 18 cycles at interval 2 and 19 at interval 4. The first sample after reset is taken in the
first cycle after reset ends, because contexts with a clear valid bit read as the initial words.

Context port
------------

The top moves a context as two requests, the matrix word (``ctx_req_sel`` = 0) and then the taps word
(``ctx_req_sel`` = 1, ``ctx_req_last`` = 1). Both requests have the same ``ctx_req_write`` and ``ctx_req_addr``.

- A request is accepted in a cycle in which ``ctx_req_valid`` and ``ctx_req_ready`` are both high. Its macro access
  happens in that cycle. ``ctx_req_ready`` comes from registers only, so a request is never accepted in the cycle
  in which it is first presented, and every word takes at least two cycles.
- The top holds ``ctx_req_valid`` and the fields of a request (``ctx_req_wdata`` for a write) stable until it is
  accepted. Only a reset that abandons a command can withdraw a first word before it is accepted.
- A read answers on ``ctx_rsp_valid`` and ``ctx_rsp_rdata`` two cycles after it is accepted, with the initial word for
  a context whose valid bit is clear.
- An accepted taps write puts the restored taps word on ``tap_valid`` and ``tap_data`` in the next cycle. An accepted
  last write sets the context's valid bit.
- At interval 2 requests are accepted only in odd cycles, which updates leave free on both macro ports. At interval 4
  a request is accepted only in a cycle in which no update can issue and no update writes.
- While no operation is open, ``ctx_req_ready`` stays low for a request whose context has an update in flight (stages
  S1 to S17). Accepting the first word opens the operation, and accepting the last word closes it. Samples of the
  context count a skip while it is open.
- From the cycle after a first word is first presented until it is accepted, its context is claimed exactly as by an
  open operation, and samples of the context count a skip. No update of the context issues while the word waits, so
  the word waits at most for the update in flight. A first word first presented in cycle a is accepted no later than
  cycle a+19 at interval 4 and a+17 at interval 2.

.. list-table:: Context port latencies (request accepted in cycle c)
   :header-rows: 1

   * - request
     - effect
   * - read, either word
     - ``ctx_rsp_valid`` high in cycle c+2
   * - write, matrix word
     - macro written in cycle c
   * - write, taps word (last)
     - macro written and valid bit set in cycle c, ``tap_valid`` high in cycle c+1
   * - any last word
     - operation closed, a sample of the context can issue from cycle c+1

Reset
=====

The reset design is given in the design specification, section "Clocks, resets and test" (Resets). Both resets are
asserted asynchronously and applied synchronously, so both clocks must run during a reset. The two domains stop,
clear and restart the three FIFOs with a four-phase handshake. The top's core logic enters reset only when the
fabric side has acknowledged, up to 21 ns after ``rst_core_n`` falls, and samples in that time are handled normally.
Each slice's ``rst_n`` follows the top's core logic reset by one ``clk_core`` cycle and stays low for at least four
cycles.

The minimum length of each reset is given once, in the design specification (Resets, Minimum lengths).

.. list-table:: What each reset clears
   :header-rows: 1

   * - state
     - ``rst_core_n`` alone
     - ``rst_fab_n`` alone
   * - contexts (valid bits), slices
     - cleared, every context reads its initial words
     - kept
   * - stream decoders, configuration, counters
     - reset
     - kept
   * - sticky status bits
     - cleared
     - kept
   * - status request queue
     - cleared
     - kept, answered in order after the restart
   * - status, context in and context out FIFOs
     - emptied
     - emptied
   * - status answer held on the fabric side
     - kept, leaves in both beats
     - dropped, also after its first beat
   * - save answer held on the fabric side
     - kept, leaves as both words
     - dropped, also after its first word
   * - context command in progress
     - lost, bit 17 reads 0 afterwards
     - abandoned before its first slice request (bit 17 set), else completed with the answer dropped
   * - context command still in the context-in FIFO
     - discarded
     - discarded, bit 17 not set
   * - taps registers
     - reset
     - kept

A stopped FIFO side has its FIFO valid and ready low, and ``ctx_in_ready`` is low from the stop until the restart.
With resets of at least the minimum length the ports restart at the times given in the design specification
(Resets, Restart).

- Status requests queued during a fabric reset are answered after the restart, in order, unless their answers enter
  the status FIFO before its core side stops. The core side stops at most 3 ``clk_fab`` and 4 ``clk_core`` cycles
  after ``rst_fab_n`` falls. Answers that enter the FIFO before then are discarded with it, so a request whose
  payload reaches the top port in that time may go unanswered.

A reset shorter than its minimum but still caught by its synchronizer runs the same handshake. Only the restart
times above assume the minimum length.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one context or resource, or states that the order
is free.

Samples and contexts
--------------------

- A sample whose context has, in its issue cycle, an update in stages S2 to S17, an open context operation or a first
  word waiting on the context port counts a skip. Its history update still happens. An in-flight entry lasts from
  issue until the end of the write cycle, so at interval 2 a sample of the same context issues again no earlier than
  18 cycles after the previous issue, and it reads the written words.
- A frozen track counts frozen, not skip, whether or not its context is in flight.
- Samples one cycle apart on a top stream cannot reach the slice, because the top drops the second one and sets the
  stream's error bit. This holds for headers and payloads too. A payload that is dropped is not consumed, and the
  next accepted word becomes the payload.
- At interval 2 samples at least two cycles apart do not compete. At interval 4 the competition rule above decides.
- Two decisions in one cycle (interval 4 only) give two events in consecutive cycles from the event queue.

Context operations against updates
----------------------------------

- An update already in flight when the first word of a save or restore arrives holds the first word off
  (``ctx_req_ready`` low) until the update has written. The save then reads the updated context, and a restore
  overwrites it. No later update of the context issues while the word waits, so the word is accepted within the
  bound given under Context port, however often samples of the context arrive.
- A sample of the context that reaches its issue check while the first word waits or the operation is open counts a
  skip. No update falls between the two words, so a save returns a matching pair and a restore is not mixed with an
  update.
- Update and context requests do not use a macro port in the same cycle. At interval 2 they use even and odd cycles,
  and at interval 4 a request is accepted only in a cycle with no possible issue and no write.
- A sample of the context that waits in the holding register when the first word is presented issues only if its
  issue attempt falls in the cycle in which the word is first presented, and the word then waits for its write. At a
  later attempt the sample meets the claim and counts a skip.
- A restore of a frozen track still writes the context and sends its taps word.

Configuration changes
---------------------

- Each update carries the lambda, 1/lambda and 1 - lambda it took in its first S1 cycle. Updates in flight finish
  with the old values and write the contexts they read.
- A freeze that comes into force after a sample's first S1 cycle does not stop that sample, including one that waits
  in the holding register. Samples whose first S1 cycle follows the load are frozen.
- A direction change moves later samples to the other half of the contexts. Updates in flight write the contexts of
  the old direction. A save or restore names its context in the command and ignores ``cfg_dir``. The track history
  is kept across the change.
- Freeze or direction loads during a divider run carry the previous lambda pair, because ``cfg_lambda`` and
  ``cfg_lambda_inv`` change only together.
- Two forgetting factors in a row leave only the last, t+20 after its own payload.

Status queue
------------

- Requests in one cycle from several streams join the queue in slice order. A request that finds no free entry is
  dropped and sets bit 16, so the requests of the highest slices are the ones lost. A dropped request gets no
  answer. The address beat tells which request each answer belongs to.
- When a request is served in the cycle in which its counter increments, the answer carries the value as it stands
  in that cycle, without the increment. An event that leaves ``evt_*`` in cycle e is counted from cycle e + 2, so a
  read served in cycle e + 2 or later includes it and one served earlier does not.
- While ``sts_ready`` is low, answers wait on the fabric side. The specification gives neither the FIFO depth nor
  what the queue does when the FIFO is full, so a testbench can only check that no answer is lost or reordered.
- The slice flags are read live at serving, and the sticky bits as they stand then.

Save and restore framing
------------------------

- A marked word inside a command cuts it short. The command is abandoned, writes nothing and sets bit 17, and the
  marked word is taken as the next command. For a restore this covers a marked word in place of either data word. A
  save is complete with its command word, so the marked word after it is the next command and never cuts it short.
- Unmarked words outside a command are dropped.
- A command with a reserved operation is dropped, and the data words after it are then dropped as words outside a
  command.
- Data words of a restore are taken in order, matrix first. A save answer leaves as two consecutive data words of one
  FIFO entry, matrix first.
- On the fabric streams a word moves only with its own valid and ready, so two words cannot share a cycle. A status
  answer always leaves as its address beat followed by its value beat, and no other answer comes between them.

Resets in mid-transfer
----------------------

- Sample streams. A core reset resets the stream decoders, so a header whose payload has not arrived is lost and the
  first word accepted after the reset (at E0 + 3 or later, see the design specification, Restart) is decoded
  afresh. A fabric reset does not touch the sample streams, the configuration or the counters.
- Status answers. The fabric side stops at most 3 ``clk_core`` and 4 ``clk_fab`` cycles after ``rst_core_n`` falls.
  An answer it has taken by then leaves whole, in both beats, and answers still in the FIFO or the queue are
  discarded. A fabric reset drops the held answer, even after its address beat has left, and empties the FIFO.
  Requests still queued, and an answer that has not entered the FIFO when the core side stops, are answered after
  the restart (see Reset for answers that enter the FIFO first).
- Save answers. Both words cross as one 128-bit entry and are held whole on the fabric side, so a reset can cut an
  answer short but never shifts a later one. A core reset lets an answer that the fabric side has taken before it
  stops leave whole and discards the rest. A fabric reset drops the held answer and the answer of a save that has
  made its first slice request.
- Restore commands. A fabric reset after the engine has taken the command word and before the first slice request
  abandons the command (nothing written, bit 17 set), and data words still in the FIFO are discarded. After the first
  slice request both words are written. A core reset loses the command together with every context, and bit 17 then
  reads 0.
- ``ctx_in``. The fabric side stops ``ctx_in`` before the core logic enters reset, so no word is accepted while the
  engine is in reset. A word offered during a reset waits until ``ctx_in_ready`` rises. A command whose words are
  still in the context-in FIFO when a reset empties it is discarded without setting bit 17.
- Slice context port. Once started, an operation completes both words unless the slice itself is reset. A core reset
  clears the slice's open operation together with its valid bits, so no context stays locked and a half-written
  restore reads as the initial words.
