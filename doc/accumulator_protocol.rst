Accumulator bank and dump protocol
==================================

The cross-spectrum accumulators integrate ``C_i(k)`` for six antennas in three lanes. Each lane owns two
antennas and keeps both of them in one RAM of 512 words of 144 bits (four EBRs in 512 x 36 mode). A word holds
the 36-bit real and imaginary sums of the lane's two antennas for one channel, and its address is
``{bank, channel}``. One bank is active and is written by the datapath. The other is idle and is the only bank
that the CPU can read. We model-checked the bank swap, the dump handshake and the read-modify-write pipeline in
Murphi before writing the RTL, and this note records the protocol that came out of it.

Banks and integrations
----------------------

Integration boundaries lie on the grid ``integration_anchor + n integration_length`` (n >= 0, frame numbers
extended across the epoch wrap). The decision is taken for the first channel of each frame.

- A boundary with the idle bank free swaps the banks. The integration that has just ended becomes idle with its
  stamp, and the next one starts in the other bank.
- A boundary with the idle bank held drops the integration that has just ended and counts it in
  ``DUMP_STATUS``. The active bank starts the next integration in place, and the held bank and its stamp do not
  change. An integration is never extended.
- The first frame of every integration writes its products instead of adding them, so no bank is ever cleared.

The integration number is the grid index n, which is the number that the model writes in ``stamps.txt``. It
is advanced for every grid point, including those that pass during a ``dp_clk`` reset, and is kept over
every reset, so a stamp number never repeats on one schedule. A grid frame that the stream skips is stepped over,
one grid point every four clocks, and the first grid frame that arrives starts the next integration.

Whether a grid point or an anchor has passed is judged against the last frame that the unit decided, and all
frame arithmetic is modulo the epoch. While the stream runs, one less than half an epoch behind that frame has
passed, and one further behind is taken as ahead and waited for. A ``dp_clk`` reset can resume the stream
anywhere in the epoch, so from the reset until the first boundary after it, other than the boundary of a change
that the reset met, a grid point or anchor T has passed when both of these hold:

- the last decided frame lies less than the epoch less one integration length past T, and
- T lay less than half an epoch behind P, the last frame decided before the reset, or no further ahead of P
  than the furthest frame that the stream has reached from P since the reset.

A reset before the unit has decided any frame leaves the running rule. The unit sees the length of a reset only
modulo the epoch. Grid points of whole epochs that pass during a reset are not counted, and a stream that resumes
within one integration length before a grid point waits for that grid point, as if none had passed.

A change of ``integration_anchor`` or ``integration_length`` is seen in the clock after the timebase frame f
starts, and the unit latches f from its ``frame`` input. The running integration then ends before combined
frame f. The integration that starts at f runs to the anchor and is numbered all ones (-1), unless f is the
anchor itself. A change that a ``dp_clk`` reset meets, between the clock that applies it and combined frame f,
takes effect at the first frame start after the stream resumes, wherever the restart falls in the epoch relative
to f. Otherwise lateness is judged against the last frame that the unit decided, so a change whose frame is less
than half an epoch behind that frame takes effect at the next frame start. A change applied after a reset and
before the first frame that the unit decides after it is judged only once that frame is decided, because its
frame belongs to the restarted counts and P does not. The new anchor is judged by the rules above.

A stamp is kept for the idle bank and built for the active one.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Content
   * - integration
     - 32
     - grid index n of the integration
   * - first frame
     - 20
     - ``cb_frame`` of its first frame
   * - frames
     - 18
     - frames accumulated
   * - valid mask
     - 6
     - antennas valid in every one of its frames
   * - ready frames
     - 18 per antenna
     - frames in which the antenna was valid and another antenna was a member
   * - valid
     - 1
     - the idle bank holds a finished integration

State and resets
----------------

.. list-table::
   :header-rows: 1

   * - State
     - ``dp_rst``
     - ``cpu_rst``
   * - pipeline and the integration in progress
     - cleared, the active bank restarts at the next boundary
     - kept
   * - active bank, read bank
     - kept
     - kept
   * - hold
     - kept
     - cleared
   * - idle stamp
     - kept, made invalid if a swap was in flight
     - kept
   * - integration number, dropped count, schedule
     - kept
     - kept
   * - both ends of the crossing
     - reset
     - reset

RAM contents are never reset. After a ``dp_clk`` reset a held dump can go on, because the held bank, its stamp
and the hold all survive. A ``cpu_clk`` reset means that firmware has restarted, so the hold is released and the
next boundary publishes a new integration.

Read-modify-write pipeline
--------------------------

The combiner presents one channel every two clocks. Each lane multiplies for its first antenna in one clock
and for its second in the next, reads the channel's word once and writes it once.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - arrival
     - ``cb_*`` registered as they arrive, channel 0 decoded as the frame start
   * - 0
     - arrival registers captured, frame compared with the next grid frame and a pending change
   * - 1
     - frame start, boundary decision, bank, first-frame flag and stamp update
   * - 2, 3
     - operands ``Y`` and ``S = Z - member Y`` of the first and second antenna
   * - 3, 4
     - pre-adders ``y_re - y_im``, ``s_im - s_re`` and ``s_re + s_im``
   * - 4 to 6
     - multiplier operand and product registers (MULT18X18D), then post-adders
   * - 5
     - RAM read address sampled, ``{bank, channel}``
   * - 6
     - RAM word captured, or cleared by the register's synchronous reset in an integration's first frame
   * - 7, 8
     - sums of the first and second antenna, each on its own adders
   * - 9
     - RAM write of both sums

The combined stream is registered once as it arrives, a clock before edge 0, because the combiner sits across
the die. While the frame start was decoded from ``cb_channel`` in the clock of the schedule update, that route
set the dp_clk limit of the whole device. The boundary test and the schedule update now start from flops, and
the catch-up engine is held in the clock of an arriving frame start as before. The register delays the unit's
response to the stream by one clock and changes no rule of this note, because every rule is stated in frames
or counted from the decision. It sits ahead of the decision, where both models begin, so they describe the
unit as before.

A word is read at edge 5 and written at edge 9. The same word is read again at the earliest 512 clocks later
(256 channels, two clocks each), so the loop needs neither a stall nor a bypass. The pipeline model shows that
this holds exactly while the read-to-write distance is under twice the number of channels, and the testbench
runs frames of three channels, whose words recur after six clocks. Every step is registered and each adder
takes both operands straight from registers, so no path runs from a sum back into the next sum of the same word
within a clock. The RAM is declared with ``no_rw_check``, because a word is never read at the edge that writes
it, and the EBR output then goes straight to a register.

The CPU shares the RAM read port. The datapath reads on at most every other clock, so a CPU read waits at most
one clock for a free edge and its word is captured two clocks after it is started.

Bank swap in flight
~~~~~~~~~~~~~~~~~~~

The boundary decision flips the active bank at edge 1 of the first channel of the new integration. The
channels of the old integration are still in the pipeline at that point and write the old bank for up to six
more clocks. The read bank and the idle stamp therefore change on the edge on which that first channel is
written, eight clocks after the decision, and no CPU command starts while a swap is in flight. A ``HOLD`` that
arrives during the swap is applied after it, to the bank that has just become idle. A bank read that had
started before the decision samples the RAM within two clocks of it, six clocks before the swap's first write,
so it returns the old integration, which is still the one that the idle stamp names.

A ``dp_clk`` reset while a swap is in flight loses the finished bank's last writes. The read bank then moves to
the finished bank at once and its stamp is marked invalid, so the CPU neither reads the new active bank nor
takes the torn integration.

CPU access
----------

The CPU side sends one command at a time to ``dp_clk``: a register read, a bank entry read or a ``DUMP`` write.
A bank entry read returns all 72 bits ``{im, re}`` of one antenna's channel, and words 1 to 3 of the entry are
then served on ``cpu_clk`` from the holding register, in the second clock of the request. The ``dp_clk`` end
presents each command to ``accum_core`` on a request and acknowledge port (``dp_bus_*``, 72-bit read data),
so the same core can also sit behind another ``dp_clk`` register bridge. The crossing is a four-phase level
handshake.

.. list-table::
   :header-rows: 1

   * - Step
     - ``cpu_clk`` side
     - ``dp_clk`` side
   * - 1
     - command fields set, then ``request`` raised
     -
   * - 2
     -
     - ``request`` seen through two flops, fields captured, command executed (it waits while a swap is in
       flight), response set, then ``acknowledge`` raised
   * - 3
     - ``acknowledge`` seen through two flops, response captured, bus acknowledged, ``request`` lowered
     -
   * - 4
     -
     - ``request`` low seen, ``acknowledge`` lowered
   * - 5
     - ``acknowledge`` low seen, ready for the next command
     -

The ``cpu_clk`` side changes the command fields only while both levels are low, and the ``dp_clk`` side changes
the response only while its acknowledge is low, so neither side ever samples fields that are changing. Both
ends are reset together. Each domain's reset is
carried to the other side by a reset synchronizer (asynchronous assertion, two-flop release), and the
crossing's flops on both sides are held in reset by either one. While ``dp_rst`` is seen on ``cpu_clk``,
every access of the accumulator windows is answered at once with zero, and the unit's ``dp_access_error``
output is raised for that clock to set ``ERROR.dp_access``. An access otherwise takes at most 24 ``cpu_clk``
cycles.

The accumulator window holds the following registers. Reads of other addresses in it return zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
   * - 0x200
     - ``DUMP`` (write)
     - 1:0 command, 1 hold the idle bank, 2 release it, other values no effect
   * - 0x201
     - ``DUMP_STATUS``
     - 0 held, 1 the idle bank holds an integration not yet held, 31:16 integrations dropped (wrapping)
   * - 0x210
     - ``STAMP_INTEGRATION``
     - integration number (grid index, all ones before the anchor of a new schedule)
   * - 0x211
     - ``STAMP_FIRST_FRAME``
     - 19:0 first frame
   * - 0x212
     - ``STAMP_FRAMES``
     - 17:0 frames accumulated
   * - 0x213
     - ``STAMP_VALID``
     - 5:0 valid mask, 31 the idle bank holds a finished integration
   * - 0x218 + a
     - ``STAMP_READY_FRAMES``
     - 17:0 ready frames of antenna a

Dump procedure
~~~~~~~~~~~~~~

Firmware dumps the idle bank as follows.

1. Clear ``ERROR.dp_access``.
2. Write ``DUMP`` = 1 (hold).
3. Read the stamp (``STAMP_INTEGRATION`` to ``STAMP_READY_FRAMES``).
4. Read every entry, word 0 first.
5. Read ``STAMP_INTEGRATION`` again.
6. Write ``DUMP`` = 2 (release).
7. Keep the dump only if the stamp is valid, both integration numbers are equal and ``ERROR.dp_access`` is
   clear.

The comparison in step 7 also covers a dump taken without a hold. A dump that spans a swap sees two integration
numbers and is discarded.

Decisions
---------

The models forced the following decisions. The counterexample that forced each one is listed under Results.

- The crossing is a four-phase handshake whose two ends are reset together. A toggle handshake whose
  receiver loads its edge detector from the synchronized level at release was rejected, because a request
  raised while only the receiver is in reset is never served and the CPU waits for ever (H7). Resetting one end
  alone lets the other sample fields that the reset is changing (H1, H6).
- The return to zero is part of every transfer. A sender that raises the next request before the previous
  acknowledge has fallen takes that fall as an unexpected message (H5).
- The bank select, read bank, hold, idle stamp, integration number and dropped count are outside ``dp_rst``
  (H2, H3). Only ``cpu_rst`` releases the hold.
- A boundary under hold must not touch the held bank (H4).
- The read bank and the idle stamp change on the first write of the new integration, not at the decision (P1,
  P5). CPU commands wait while a swap is in flight (P6), which is the only stall in the unit.
- A ``dp_clk`` reset with a swap in flight completes the bank change and invalidates the stamp (P4).
- The first frame of an integration writes (P3), and the read-to-write distance stays under the recurrence of
  an address (P2).
- Firmware discards a dump in which any access was refused (H8). The stamp pair alone does not see a read
  answered with zero during a ``dp_clk`` reset while the hold keeps the bank.

The models
----------

Both models are in ``formal/murphi`` and run with ``make model``. ``make model-broken`` plants one fault at a
time through the model's ``MUTATION`` constant and fails unless each planted fault is caught with its expected
message. Each model must finish within five minutes, and a run that does not is a failure.

The handshake model (``accum_handshake.m``) has the firmware dump loop, the ``cpu_clk`` end of the crossing,
the ``dp_clk`` end, the two resets with their synchronizers, and the banks with their stamps. Each level is a
message wire: a change of level is queued for the receiver, which takes the changes in order. A change that the
receiving state does not expect is an error, and so is a field sampled after its sender changed it. The bank
contents are reduced to the number of the integration that wrote them. Boundaries happen at any time, up to
six, and resets of either side, up to two. The model checks ownership (the CPU never reads the active bank and
a boundary never writes the held bank), data (an accepted dump holds one integration, and the idle bank holds
the integration that its stamp names), order (every response belongs to the current request, through a
sequence number that only the model carries), deadlock (no state is stuck), and the liveness property that a
dump can always complete.

The pipeline model (``accum_pipeline.m``) is one lane, cycle by cycle, with its RAM, bank select, read bank,
hold, running, finished and idle stamps and the CPU read port. It uses two channels, two-frame integrations, a
read at edge 2 and a write at edge 5, so that the read-to-write distance of three is one short of the four
clocks in which an address recurs. The channel stream may pause at any edge, the hold may change at any edge
outside a swap, the CPU may read either channel at any free edge, and ``dp_rst`` may strike at any edge.

What the models leave out:

- The multipliers and the values of the sums. A word is the integration number and its count of frames, which
  finds a lost, doubled or foreign term but not an arithmetic error. The unit testbench checks the arithmetic.
- The schedule arithmetic (anchor, length, epoch wrap). Boundaries arrive at any time in the handshake model and
  every second frame in the pipeline model.
- Two of the three lanes and the pairing of antennas in a word. The lanes run in lockstep on the same control.
- The duration of a synchronizer. The models allow any delay, which covers both clocks' real ratios.
- Stamp fields other than the number, frames and valid flag, and the holding register for words 1 to 3.
- Longer runs: at most six boundaries and two resets. A handshake run with three resets took 186.5 s
  (25.7 million states), close to the five-minute limit, so ``make model`` keeps two.

Results
-------

``make model`` at commit b7855ec, two threads on this machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``accum_handshake.m``
     - 9,147,165
     - 20,306,298
     - 53.7 s
     - no error, liveness proved
   * - ``accum_pipeline.m``
     - 202,538
     - 1,930,796
     - 2.6 s
     - no error

``make model-broken`` at the same commit caught every planted fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted change
     - Caught by
   * - H1
     - each end of the crossing reset alone
     - request fields changed before they were sampled
   * - H2
     - ``dp_rst`` clears the bank select
     - the idle bank holds the integration its stamp names
   * - H3
     - ``dp_rst`` restarts the integration number
     - accepted dump mixes two integrations
   * - H4
     - boundary swaps the banks under hold
     - new integration written into the held bank
   * - H5
     - no return to zero before the next request
     - ack fall not expected by the cpu channel
   * - H6
     - ``dp_rst`` alone resets the response while it crosses
     - response fields changed before they were sampled
   * - H7
     - receiver loads its edge detector at release, resets not coupled
     - deadlock
   * - H8
     - firmware keeps a dump with a refused access
     - accepted dump mixes two integrations
   * - P1
     - read bank changes at the boundary decision
     - the idle bank holds the integration its stamp names
   * - P2
     - read-to-write distance of four, twice the channels
     - read and write of one word at one edge
   * - P3
     - first frame adds instead of writing
     - read-modify-write summed a stale or foreign word
   * - P4
     - ``dp_rst`` during a swap leaves the read bank
     - the CPU read bank is the active bank only while a swap is in flight
   * - P5
     - idle stamp changes at the boundary decision
     - the idle bank holds the integration its stamp names
   * - P6
     - CPU reads during a swap in flight
     - CPU reads a bank with writes in flight

Testbench cases
---------------

Each counterexample became a directed case of the unit testbench (``tb/unit/accumulators``). The cases run in
one simulation on a stream of 256 channels a frame with a gap of 64 clocks, integrations of 16 frames unless
a case says otherwise, each antenna invalid in one frame of eight at random and antenna 2 never admitted. Every
accepted dump is compared with a reference integration of the stream, stamp fields included.

A monitor also checks every frame start that the unit decides, in every case. The decisions must come in the
order the frames were sent, one for each frame start, and one must be a boundary exactly where the reference
takes one. Frame starts still in flight when ``dp_rst`` rises are dropped from its queue. The monitor therefore
shows that no boundary is missed or taken twice, whatever the unit's internal latency, and it also covers the
integrations that no dump reads.

.. list-table::
   :header-rows: 1

   * - Case
     - From
     - Stimulus
     - Expected
   * - basic
     -
     - dump of every entry under hold
     - stamp valid only after the first integration, the dump whole and equal to the reference
   * - hold_over_boundary
     - H4, P3
     - hold, two boundaries, dump, release, then a dump of the next integration
     - exactly two integrations dropped and counted, the held stamp and data unchanged, the next published
       integration whole (its first frame wrote over the dropped ones)
   * - back_to_back_reads
     - H5
     - eight bank reads with the request held high from one access to the next
     - every read returns its own entry
   * - reset_cpu_request
     - H1
     - ``cpu_rst`` while a stamp read waits, then a read in the first clock after the release
     - the read is served within 24 clocks, the hold is released and nothing is dropped afterwards
   * - reset_dp_response
     - H6
     - ``dp_rst`` in each of the first eight ``dp_clk`` cycles after the entry read's acknowledge rises
     - the read returns its entry, or zero with ``dp_access_error``
   * - reset_dp_request
     - H7
     - ``cpu_rst`` and ``dp_rst`` overlapping, ``dp_rst`` released first, a bank read in the first clock after
       ``cpu_rst`` while the ``dp_clk`` end is still in its coupled reset
     - the read is served within 24 clocks and not refused
   * - reset_dp_hold
     - H2, H3, P3
     - hold, 64 entries, ``dp_rst`` in mid-dump with a read during it and one right after it, 64 more entries
     - the read during the reset refused with zero, the hold, stamp and entries unchanged, the next integration
       after the reset published whole
   * - unheld_dump_across_reset
     - H3, H8
     - dump without hold, ``dp_rst`` and two boundaries between its two stamp reads
     - the two integration numbers differ, or an access was refused
   * - read_across_swap
     - P1, P5, P6
     - 96 stamp, entry and stamp reads without hold at varied phases of two-frame integrations
     - every entry read between two equal stamp numbers belongs to that integration
   * - reset_dp_swap
     - P4
     - ``dp_rst`` asserted 1 to 10 clocks after a boundary decision, then a dump
     - a reset before the new integration's first write (edge 9) leaves the stamp invalid, one after it leaves
       the finished integration whole
   * - short_frames
     - P2
     - frames of three channels at the minimum spacing, four-frame integrations
     - every sum right, with a word read again six clocks after its read
   * - schedule_change
     -
     - anchor ten frames ahead with a length of 8, then an anchor 50 frames behind with a length of 16
     - the integration before the anchor numbered -1, then whole grid integrations from 1, and from an anchor
       behind the stream the grid stepped forward
   * - schedule_change_in_reset
     -
     - a change of schedule during ``dp_rst``, the stream resuming five frames past the change's frame
     - the change taken at the first frame start after the stream resumes, then the -1 integration and the
       grid as above
   * - schedule_change_across_restart
     -
     - a change of schedule at frame f with ``dp_rst`` 15 clocks later, before combined frame f, and the stream
       resuming at f + 312,600 (just over half an epoch on), then a second change with the stream resuming at
       f - 197
     - each change taken at the first frame start after the stream resumes, a -1 integration of six frames from
       there to the new anchor, then integration 0 whole from the anchor
   * - epoch_wrap
     -
     - the stream moved to frame 624,960 during ``dp_rst``, a schedule of 16 frames anchored at 624,970
     - integration 1 runs from frame 624,986 across the wrap to frame 1, whole, and the grid continues
   * - restart_past_half_epoch
     -
     - length 64 anchored at 0, ``dp_rst`` in frame 154 under hold, the stream resuming at frame 416,667
       (416,513 frames on), the hold released after the reset
     - the 6,508 grid points that passed in the reset and grid point 6,511 (frame 416,704, passed during the
       catch-up) stepped over, integration 6,512 from frame 416,768 whole
   * - restart_sweep
     -
     - length 64 anchored at A, ``dp_rst`` in frame A + 63, the stream resuming at A + 163, at A + 704 (a grid
       point), at A + 312,641 and A + 313,024 (a grid point), both over half an epoch on, and at A + 3 and
       A - 3, either side of the band one length before grid point 1
     - first integrations 3 at A + 192, 12 at A + 768, 4,886 at A + 312,704, 4,892 at A + 313,088, 1 at A + 64
       (waited for) and 9,767 at A + 88 after a catch-up once round the epoch, each whole
   * - restart_behind_last_frame
     -
     - ``dp_rst`` in frame P on a grid point, the stream resuming just behind P and outside the one-length band:
       length 64 anchored at 2,000 with P = 2,576 and the stream at 2,575, then length 1,024 anchored at 2,000
       with P = 3,024 and the stream at 3,022
     - every grid point lies within the stream's reach from P, so the grid is stepped once round the epoch:
       integration 9,776 from frame 2,664 and integration 612 from frame 3,688, each whole
   * - restart_change_anchor_passed
     -
     - a change to length 128 anchored 30 frames ahead of frame 10,040 and met by ``dp_rst`` in that frame, the
       stream resuming at 330,030, 319,960 frames past the anchor
     - the -1 integration from 330,030 for 40 frames, then integration 2,500 from 330,070 whole
   * - restart_change_anchor_ahead
     -
     - a change to length 16 anchored 150,040 frames ahead of frame 50,020 and met by ``dp_rst``, the stream
       resuming 150,000 frames on
     - the anchor waited for: the -1 integration from 200,020 for 40 frames, then integration 0 from 200,060
       whole
   * - change_before_first_frame
     -
     - ``dp_rst`` in frame 80,020, a change at timebase frame 480,022 applied after the release and before the
       stream resumes at 480,020
     - the change taken at combined frame 480,022: the -1 integration of 10 frames, then integration 0 from
       480,032 whole
   * - restart_rule_ends
     -
     - ``dp_rst`` in frame 20,030 with the stream resuming at 420,000 and a new schedule, then after its first
       boundary an anchor 390,000 frames behind the stream, then one 294,350 frames behind
     - the first anchor waited for (no boundary in 150 frames), the second stepped: the -1 integration of 50
       frames, then integration 4,600 whole
   * - half_epoch_running
     -
     - while the stream runs, a change to length 64 at frame f1 anchored exactly 312,500 frames behind f1, then
       a change at f1 + 153 anchored 312,499 frames behind its frame
     - the first anchor waited for, so the -1 integration runs from f1 for 153 frames; the second stepped: the
       -1 integration for 77 frames, then integration 4,884 whole
   * - half_epoch_after_restart
     -
     - a change to length 64 met by ``dp_rst`` in frame P, anchored exactly 312,500 frames behind P, the stream
       resuming at P + 10 and a change ahead 153 frames later, then the same with the anchor 312,499 frames
       behind P
     - the first anchor waited for, so the -1 integration runs from P + 10 for 153 frames; the second stepped:
       the -1 integration from P + 10 for 67 frames, then integration 4,884 from P + 77 whole
   * - half_epoch_change_late
     -
     - a change to length 16 applied in frame d whose change frame lies exactly 312,500 frames behind d, then
       one in a later frame d' whose change frame lies 312,499 frames behind it, each anchored 20 frames ahead
     - the first change not late, so no boundary and the published integration unchanged 30 frames later; the
       second taken at d' + 1: the -1 integration of 19 frames, then integration 0 from d' + 20 whole

``make accum-test`` runs the cases with two seeds and a four-state smoke run under Icarus
(``tb_accumulators_smoke.sv``), which fails on an unknown acknowledge, error flag or read data after either
reset. At commit 5fa619f with the epoch_wrap case added, both seeds passed all 45,279 checks, the longest bridge access took 11 ``cpu_clk``
cycles (``cpu_clk`` period 16.9 ns against 8.333 ns, so the phase drifts), and the smoke run passed with 113
accesses. A copy of the bridge whose acknowledge resets to an unknown value failed the smoke run, as it should.
A line-coverage build (Verilator ``--coverage-line``, seed 1) covered all 332 RTL lines. Before
schedule_change_in_reset was added it had covered 331, the one left being the late-change step. The first run of the testbench failed 3,681 checks, because the RTL wrote instead of adding only in
the first channel of an integration's first frame, not in all of its channels. The pipeline model carries the
first-frame flag with every channel, so the slip was in the step from model to RTL, which only the testbench
sees. The schedule_change_in_reset case then failed on the first frame and frame count of the -1 integration:
the catch-up engine had computed a lag from the change frame of the previous schedule and flagged the new
change late in the clock after it arrived. The engine now restarts whenever the schedule changes.

At commit 60ade9d, which adds the arrival register and the decision monitor, both seeds passed all 48,392
checks, among them the frame and boundary of 1,556 decisions, and the smoke run passed with 113 accesses. The monitor first ran
on the RTL before the arrival register and failed two decisions in epoch_wrap. The unit took frame 624,960 as
the start of the -1 integration and the reference took frame 624,962, the change's own frame. The stream had
jumped back across the wrap during ``dp_rst``, and the unit had judged the change late against the last frame
it decided before the reset, which the reference did not model. The reference now judges lateness in the same
way, and the schedule section above states the rule. Planted faults were caught by the monitor: a second
decision on channel 1 of every frame (5,639 failed checks, the first "frame 1000 decided, no frame start
outstanding") and a grid compare that misses odd frames ("frame 1006 decided as no boundary"). Removing the
hold of the catch-up engine in the clock of an arriving frame start fails no case, so that hold is not covered
by the testbench.

At commit 82e0889 both seeds passed all 50,722 checks and the smoke run passed with 113 accesses. With the RTL of
7191135, where a change that ``dp_rst`` met still waited for frame f after the restart, the same testbench failed
241 of the 50,722 checks on both seeds. Before 898088a, schedule_change_in_reset expected the change at the
second frame start after the stream resumes.

With the restart cases, both seeds pass all 72,082 checks at 6aee1d0, among them 8,152 decisions, and the smoke
run passes with 113 accesses. On the core of 0e1767b, before the restart rule, the same testbench fails 129
checks on each seed, in every restart case but restart_change_anchor_ahead, restart_rule_ends and the two
half-epoch cases of running. Each of these planted faults in the rule is caught: the rule never ending, no
one-length band, a change after the reset judged against P, a met change's boundary ending the rule, no term
for a point behind P, the reach not kept, and half an epoch taken as inclusive in either rule or in the
change's lateness. The expected first integration of restart_behind_last_frame at length 64 holds for catch-up
rates from 110 to 195 grid points a frame (the unit steps about 143), so a much slower engine would fail it.
