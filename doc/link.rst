Links and timebase
==================

The link units bring the six antenna links into ``dp_clk`` aligned to the station time, and send the beam out
in the same link format. They are the timebase (``timebase``), one receiver per antenna (``link_rx`` with its
read side ``link_align``), the output link (``output_link`` with two ``link_framer``) and our own 8b/10b code
(``encoder_8b10b``, ``decoder_8b10b``). The link format, the stream ports and the fixed latencies are those of
``interface.rst``.

The encoder is combinational. It takes ``data``, ``control`` (K28.y or K.x.7) and ``disparity_in`` and gives
``symbol`` and ``disparity_out``. ``symbol`` is ``{a, b, c, d, e, i, f, g, h, j}``, so bit a is bit 9
and is sent first, and ``disparity_in`` and ``disparity_out`` are high for a positive running disparity. The
decoder takes its symbol and running disparity in the same form.

Design
------

Timebase
~~~~~~~~

The station PPS passes a two-flop synchronizer and an edge detector. The first edge after ``dp_rst`` starts the
counts and the strobes: the strobe of sample 0 of the second comes four ``dp_clk`` cycles after the synchronized
edge, and there is no strobe before it. From then on the counts run free and every PPS edge is checked against
them. An edge within one cycle of its expected place is accepted, a missing edge is counted and the
counts keep running, and an edge elsewhere is counted as early and ignored. Two misplaced edges in a row mean
that the PPS has moved, and the counts restart on the second of them.

The second of the epoch (0 to 2) is counted from the PPS edges in registers outside ``dp_rst``. A register
write sets the second that starts at the next PPS. After a ``dp_clk`` reset the counts restart at the next PPS
with the same epoch, so the frame phase and the sample phase are those from before the reset. ``epoch_count``,
``frame`` and the frame offset are loaded at each second from three constants, so no divider is built.

The timebase also gives the link receivers ``link_due``, the count of the sample that they release at the next
strobe (``sec_count + 2 - LINK_LATENCY`` of the current slot, modulo the second). It is prepared from the
previous slot's ``sec_count`` in two clocks and loaded with each strobe, and it is one slot late after a jump of
the counts, which the receivers absorb by realigning. It is computed once for the six receivers, and each of
them registers its own copy, which holds from the clock after the strobe.

Link receiver
~~~~~~~~~~~~~

Each lane's IDDRX1F pair enters an 11-bit history, two bits a clock. A lane chooses its symbol boundary with a
parity bit and the one of five clocks on which it captures ten bits, which covers the ten bit positions without a
wide multiplexer. At a common strobe every five clocks the captured symbols are copied, and lanes 1 and 2 are
delayed by zero to two symbols against lane 0 so that the three symbols of a column line up. This holds for
lanes within -5 to +4 bits of lane 0 at the IDDR outputs (about -17 to +13 ns). One decoder serves the three
lanes on three consecutive clocks, each lane with its own running disparity, and its table half is registered
a clock ahead of its disparity half. The receiver acts on a column eight clocks after the common strobe, with
every decision of the column registered a clock before.

The receiver locks in these steps.

1. All DELAYF elements are loaded to tap 0.
2. Lane 0 slips one bit whenever eleven symbols pass without K28.5 or K28.1, until two commas arrive nine
   symbols apart.
3. Lanes 1 and 2 slip one bit on every code error until each has decoded 72 columns without one.
4. On the first lock after ``link_rst`` each lane in turn is trained. Its delay is stepped over the 128 taps
   (or until CFLAG), code errors are counted over 48 columns at each tap after six columns of settling, and the
   delay is loaded again and stepped to the centre of the longest error-free run, which may be joined across a
   bit slip (below). The receiver then repeats steps 2 and 3 at the trained taps.
5. Frame lock follows the commas. K28.5 starts a superframe, K28.1 marks frames 1 to 3.

When every tap is good the centre is tap 64. When no tap of a lane is good, or a step does not finish, the
receiver starts again with every delay a quarter of the range further on.

The 128 taps of about 25 ps cover 0.96 of a bit, so the eye that holds tap 0 is often cut there and goes on past
tap 127 as the eye of the next bit. A lane decodes that eye only one bit later, because a longer delay shows the
stream a bit later. The scan therefore works as follows.

- When the run of good taps from tap 0 ends, the lane is slipped one bit later and the sweep goes on.
- A run that reaches the last tap is joined to the run from tap 0. Its length is the sum of the two, and its
  centre is taken modulo 128, so it falls in whichever part holds the middle of the joined eye.
- A lane that locked at a later start tap after a restart can see the bit before at tap 0. A bad tap 0 is
  therefore measured once more with the lane one bit earlier, and the lane is put back if that fails as well.
  This second try settles for 48 columns instead of six, because a slipped lane can keep a wrong running
  disparity through several balanced symbols.

A slip steps the window one bit older at a time, once for a bit earlier and nine times for a bit later, within
the settling columns that follow it. The join takes the sweep for exactly one bit, so the placement error is
about half the difference between a bit and 128 taps, plus half a tap. With taps of 25 ps ``tb_link_eye`` places
every lane within 86 ps of the eye centre, and within 269 ps and 148 ps with taps of 22 ps and 28 ps.
Before the join the scan placed the sample up to 943 ps from the centre of a 2,033 ps eye, because it saw only
the part of the eye in the bit alignment that it started in.

A sequencer drives the DELAYF controls for every step. A load holds ``delay_loadn`` low for four clocks and
waits twelve more, and each tap is a two-clock ``delay_move`` pulse every eight clocks. The sequencer starts two
clocks after the state machine asks, so the centre that it takes already includes the last tap scanned.

Each superframe reserves a header word in the elastic FIFO ahead of its 48 samples. The header is written when
the control column of frame 3 has arrived, with the count, the data-valid bit, the source status and a flag that
is set only if the CRC matches, every control symbol decoded and the count is below one second. The published
write pointer, which crosses to ``dp_clk`` in Gray code one step a clock, never passes a header that is not yet
written. The read side therefore sees only superframes whose control column has been checked, and each sample
word carries its own code-error flag. A superframe is not started when fewer than 50 words are free, and an
overflow event is sent instead.

The decoder gives the bytes of a column in lane order, and every two bytes make a sample. A 16-bit pair register
follows the decoder, and a sample word is written from it on the clock after its second byte, so sample columns
alternate one and two words without a byte multiplexer. Bits 27 to 16 of a sample word are never read, and they
carry the header's fields so that only the low 16 bits and the flags are multiplexed with the header.

An idle lane of D0.0 symbols still decodes without a code error when the lane is a few bits off, so step 3 can
stop at an alias. In frame lock the receiver therefore checks the control bytes that the format fixes at zero
(c3 bits 6 to 2 and c5 on lane 2, c4 bits 7 to 1 and c6 on lane 1). A lane whose fixed bits are not zero is
slipped and step 3 is repeated, and lane 2 is slipped after two wrong check bytes in a row with clean symbols.

Release at the FIFO output
~~~~~~~~~~~~~~~~~~~~~~~~~~

The EBR's output register holds the word after the head, and the head itself is a register that takes the
EBR's output when it is empty or popped. The next word is fetched whenever one of the two is free. A header is
taken only on the second clock after a sample strobe, when its count equals the timebase's ``link_due``, the
count of the sample due at the next strobe. The sample of count n is then presented while ``sec_count`` is
n + ``LINK_LATENCY``. While the antenna is not aligned, sample words and unusable headers are dropped, a header
up to 255 samples early waits, and any other header is dropped as late. Alignment therefore needs only the
first complete superframe and never waits for a PPS.

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at
     - Result
   * - header count differs from the timebase
     - header at the FIFO output
     - invalid, realign, ``event_mismatch``
   * - no word when a sample is due (underflow)
     - sample strobe
     - invalid, realign, ``event_underflow``
   * - FIFO full at a superframe start (overflow)
     - toggle from ``link_clk``
     - invalid, realign, ``event_overflow``
   * - wrong check byte or control symbol
     - header flag
     - invalid for that superframe, realign on the next
   * - code error in a sample
     - sample flag
     - invalid, realign on the next superframe
   * - idle superframe
     - header data-valid bit
     - invalid for that superframe, realign on the next, ``event_idle``
   * - lost frame lock (two frames in a row without the expected comma)
     - lock level
     - invalid until locked and aligned again, ``event_lock_lost``
   * - lost link clock (no toggle of ``link_clk`` / 16 for 32 cycles)
     - ``dp_clk`` timer
     - invalid, ``event_clock_lost``
   * - ``link_rst``
     - at once, released through a two-flop synchronizer
     - invalid, status and counters zero
   * - ``time_valid`` low
     - timebase
     - invalid

``rx_sample`` is zero whenever ``rx_valid`` is low. A header taken as aligned that does not match at the next
superframe costs at most the samples of that superframe, because realignment starts on the same header.

Output link
~~~~~~~~~~~

The synthesis bank writes beam sample t into a 2,048-word buffer at ``beam_time[10:0]`` with bit 11 as a lap bit.
At every strobe the buffer is read at ``free_count - OUTPUT_DELAY``. A superframe starts at each released slot
whose ``epoch_count`` is a multiple of 48 (the epoch holds exactly 2,500,000 superframes), which the timebase
marks with ``superframe_stb`` from the same frame offset as ``frame_stb``, and its count field
is that slot's ``sec_count`` less ``LATENCY`` modulo 40,000,000. Its data-valid bit is set when the timebase has
time and the first sample was written after the last ``dp_rst``. The released words cross to ``out_clk`` in a
16-word LUT-RAM FIFO with Gray pointers, and the count and flags of the superframe are held in a register that the
``out_clk`` side captures in the last column before the superframe starts.

The framers run a schedule of 180 ``out_clk`` cycles. The beam framer starts a superframe ten cycles after the
superframe's first sample becomes visible at the crossing. After ``out_rst`` it sends idle superframes, drops
words until the FIFO is empty, and takes the next superframe start that arrives. If the running schedule already
puts column 0 there (to within a cycle) nothing moves, otherwise the schedule is set and the idle superframe in
progress is cut short. A sample missing in a data superframe cuts it: its remaining sample symbols are sent as an
invalid code and its check byte is inverted if not yet sent. After a ``dp_rst`` the released stream stops, so
the superframe on the wire is cut once, and the beam framer sends idle superframes on the same schedule and
resumes without moving it, because the timebase returns in the same phase. The reserved link sends idle superframes with the same counts on the same schedule.

A restart of the counts on a misplaced PPS passes through no ``dp_rst``. The release stops when ``time_valid``
falls in the restart's countdown and resumes at the first superframe start of the new counts, which comes 0, 32
or 16 samples after the restart in seconds 0, 1 and 2 (40,000,000 is 16 modulo 48). The first word released
after the stop is marked in an 18th bit of the FIFO. A second 16 x 2 LUT RAM, written with the same pointer,
holds the start and mark bits of each word, and the ``out_clk`` side reads it at the write pointer, so it sees
them as each word arrives and not only at the head. If the release was running, the fall also flips a toggle
that reaches ``out_clk`` through two flops, ahead of the marked word. While the restart is held the framers

- send the words of the old counts in order, so a superframe whose samples were all released is sent whole,
- start the next superframe of the old counts only if its start word has arrived, and cut it where its samples
  run out, like a superframe that was in progress at the restart,
- send every column as an invalid code, control columns included, from the end of the cut superframe until the
  marked start arrives, where an idle superframe would otherwise go,
- take no unmarked start, so that a late word of the old counts cannot start a superframe, and
- time the marked start as it arrives, cut the superframe in progress if it is still being sent, move the
  schedule to the start unless it already falls there, and drop the words ahead of it one a clock.

At most one superframe is disturbed on each link, and the next one is the first of the new counts. While the
restart is held, a failed pop cuts the reserved link in the same column as the beam link. The last pop of a
sample column comes at the clock that prepares it, so a failure there is taken directly on both links and not
from the registered cut flag, which is a clock late. The toggle is seen well
before the first missing sample is due (at least 10 ``out_clk`` cycles over the 432 restarts of
``tb_output_relock``), because the write pointer crosses through more flops than the toggle and the schedule
holds four cycles of margin. A cut superframe keeps its control columns and inverts its check byte, and only its
remaining sample columns are invalid codes. Where the move cuts it short, its remaining columns are not sent at
all. A hold that sees no start for a whole superframe is given up and idle superframes follow.

In second 0 the new start arrives while the cut superframe is still being sent, and it also cuts a superframe
whose 48 samples were all released if that one is still on the wire. The new counts are offset from
the old ones by a whole number of ``dp_clk`` cycles, which is not a whole number of symbols, so the move shifts
the symbol boundary by up to four clocks. A receiver that stays locked to the old boundary misses the first
superframe of the new counts and finds the next one.

Outside a restart, a cut superframe (for a missing sample) drops the words and takes the next start in phase,
so a single missing sample costs one superframe.

Ports and status
----------------

.. list-table:: Timebase
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``pps``
     - 1
     - station PPS pin, asynchronous
   * - ``epoch_write``, ``epoch_second``
     - 1, 2
     - set the second of the epoch that starts at the next PPS (``dp_clk``)
   * - ``sample_stb`` to ``time_valid``
     -
     - as in ``interface.rst``
   * - ``superframe_stb``
     - 1
     - with ``sample_stb`` where ``epoch_count`` is a multiple of 48, for ``output_link``
   * - ``link_due``
     - 26
     - count of the sample that the link receivers release at the next strobe, to every ``link_rx``
   * - ``pps_second``
     - 2
     - second of the epoch since the last PPS
   * - ``pps_seconds``
     - 32
     - seconds since ``time_valid`` rose
   * - ``pps_missing_count``, ``pps_early_count``
     - 16, 16
     - missing and misplaced PPS edges since ``dp_rst``

.. list-table:: Link receiver status, ``dp_clk``
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``status_clock_alive``
     - 1
     - ``link_clk`` toggles seen in the last 32 cycles
   * - ``status_trained``, ``lane_tap[3]``
     - 1, 7 each
     - the lanes are trained, and the tap of each
   * - ``status_locked``
     - 1
     - frame lock
   * - ``status_aligned``
     - 1
     - samples released in time
   * - ``status_source_locked``
     - 1
     - c4 bit 0 of the last header taken
   * - ``event_clock_lost``, ``event_lock_lost``
     - 1 each
     - one-cycle events at the loss
   * - ``event_mismatch``, ``event_overflow``, ``event_underflow``, ``event_idle``
     - 1 each
     - one-cycle events at the FIFO output (overflow as it is signalled)
   * - ``crc_error_count``
     - 16
     - superframes with a wrong check byte
   * - ``code_error_count``
     - 16
     - columns with a code error in frame lock
   * - ``alignment_count``
     - 16
     - completed alignments

They are the fields of ``LINK_STATUS``, ``LINK_EVENTS``, ``CODE_ERRORS``, ``CRC_ERRORS``, ``ALIGNMENTS`` and
``LANE_TAPS`` in ``registers.rst``. The counters wrap. Counters and status are cleared by ``dp_rst`` and read zero while ``link_rst`` is seen.
``output_link`` gives ``status_sending`` (the beam superframe
carries samples) and ``cut_count`` (superframes cut short) on ``out_clk``.

Latency of a link
-----------------

A sample must reach the FIFO output before ``LINK_LATENCY`` = 128 slots have passed since the digitizer took it.
Sample n is the first of its superframe in the worst case, because its header is written only when the control
column of frame 3 has arrived, 135 link clocks (36 samples) after column 0 of frame 0. In ``tb_link_rx``, whose
digitizer starts a superframe 16 slots after the count of its first sample, every header is written 60 slots
after its count, so the receiver's own share is 44 slots (seed 3 at 26e16ab, with the header writes and takes
printed). The published pointer, the Gray crossing, the head register and the header compare add about 4
more, and the header is taken at slot n + 126. The digitizer's own delay from a count to column 0 of its superframe and the
cable may therefore add up to 78 samples (1.95 us). The specification assumes 40.

Clock crossings
---------------

Every first register of a crossing ends in ``_meta`` and samples its source register directly.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - How
   * - ``link_clk``
     - ``dp_clk``
     - published write pointer, 10 bits
     - Gray, one step a clock, two flops
   * - ``dp_clk``
     - ``link_clk``
     - read pointer
     - Gray, two flops
   * - ``link_clk``
     - ``dp_clk``
     - FIFO words
     - dual-clock EBR, read only behind the published pointer
   * - ``link_clk``
     - ``dp_clk``
     - lock and trained levels, clock-alive toggle
     - two flops
   * - ``link_clk``
     - ``dp_clk``
     - trained taps, held while trained
     - captured in ``lane_tap_meta`` when the trained level rises
   * - ``link_rst``
     - ``dp_clk``
     - receiver reset
     - asynchronous set of the read side's hold, released through two flops
   * - ``link_clk``
     - ``dp_clk``
     - CRC error, code error, overflow events
     - toggle, two flops, edge detect
   * - PPS pin
     - ``dp_clk``
     - station PPS
     - two flops, edge detect
   * - ``dp_clk``
     - ``out_clk``
     - released words, write pointer, 5 bits
     - LUT-RAM FIFO, Gray, two flops, data captured in ``head_meta``
   * - ``out_clk``
     - ``dp_clk``
     - read pointer of the same FIFO
     - Gray, two flops
   * - ``dp_clk``
     - ``out_clk``
     - superframe count, data-valid and time flags
     - held for 48 slots, captured in ``tag_hold_meta`` two clocks before use
   * - ``dp_clk``
     - ``out_clk``
     - restart of the counts
     - toggle, two flops, edge detect
   * - ``dp_clk``
     - ``out_clk``
     - start and mark bits of each released word
     - 16 x 2 LUT RAM beside the FIFO, captured in ``flags_meta`` at the next word to arrive and used only once
       the synchronized write pointer has passed that word

Resets
------

No pointer of a Gray pair is ever reset, and the edge detectors of the toggles follow their synchronizers through
every reset, so a reset of either side never shows a word or an event that was not sent.

- ``link_rst`` clears the receiver state and the training, holds every DELAYF at tap 0 and moves the write
  position back to the published pointer, which holds there through the reset, so a superframe whose header was
  not yet written is dropped. The link side takes ``link_rst`` through one register of its own, so the DELAYF
  load begins on the second link clock of the reset. On the read side it clears ``rx_valid``, ``rx_sample`` and
  the status at once (an asynchronous set) and is released through a synchronizer.
- ``dp_rst`` clears the timebase counts (not the second of the epoch), the read queue, the alignment and the
  counters. Until the timebase has time again the read side drops every word, so the FIFO does not overflow. In ``output_link`` it stops the release until the
  timebase has time again and restarts the written-since-reset check of the buffer.
- ``out_rst`` clears the framers and the schedule, and the data lanes send zeros while it is held.

Verification
------------

``make link-test`` runs the unit testbenches under Verilator with ``--timing``, and the 8b/10b check under Icarus
as well. The receiver and output testbenches use a scaled second of 48,128 samples, a multiple of 256 as the
read window needs, so that the second wraps every 1.2 ms of simulated time, and the timebase testbench one of
9,664, which is 16 modulo 48 and 64 modulo 192 as the real second is.

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it checks
   * - ``tb_code8b10b``
     - every symbol at both disparities against the generator's table (536 accepted), and every data and control
       code encoded
   * - ``tb_timebase``
     - lock, no strobe before it, sample phase, counts and frame strobes against a model, the seconds count, PPS
       jitter of one cycle, a missing and an early PPS, an epoch write, ``dp_rst`` mid-second (same epoch and
       phase at the next PPS), a moved PPS, ``link_due`` after every strobe whose count follows the last, and
       ``superframe_stb`` high exactly with the ``sample_stb`` of every ``epoch_count`` that is a multiple of 48
   * - ``tb_link_rx``
     - lock from a random bit offset and lane skew (both ends of the range as well), training to tap 64 with every
       tap good and to tap 50 with taps 100 to 127 closed (and the taps reported), alignment time, line bit
       errors, idle superframes, a wrong check byte, a count jump, a link 2% fast (overflow) and 2% slow
       (underflow), a lost clock and its return, ``link_rst`` alone mid-traffic (outputs in its second cycle,
       DELAYF load, status zero) and ``dp_rst`` alone, and on every link clock outside ``link_rst`` that the
       published pointer is not past the write position
   * - ``tb_link_eye``
     - DELAYF models with an eye of 2,033 ps (the input link budget) that moves the sampling point through the
       bits, the eye at 89 positions 75 ps apart over two bits, three lanes a training: every lane's tap within
       100 ps of the eye centre (``+step=`` and ``+tolerance=`` change the 25 ps tap and the bound),
       ``trained_tap`` equal to the DELAYF tap, and frame lock held 100 us at the trained taps
   * - ``tb_output_link``
     - beam link and reserved link looped into two ``link_rx``, every valid sample against the beam sample
       released ``LINK_LATENCY`` slots earlier (so the time tags are exact), the reserved link locked with no
       sample and no check byte error, ``out_rst`` alone, ``dp_rst`` alone (one superframe cut) and both
       together mid-traffic, and the release-to-framer delay, which must not change. Four PPS moves, three of
       them restarting the counts in mid-superframe in seconds 0, 1 and 2 of the epoch and one three samples
       into a superframe, with both links decoded by a receiver that realigns on every K28.5: every superframe
       starts on a released slot whose ``epoch_count`` is a multiple of 48, a restart in mid-superframe cuts
       exactly one superframe and nothing is sent between it and the first superframe of the new counts, which
       starts at the first grid slot after the restart
   * - ``tb_output_relock``
     - in ``make link-test``, and alone by ``make link-relock``. Three restarts at each of the 144 ``dp_clk`` positions
       of a superframe (``+first=``, ``+positions=`` and ``+step=`` select them), checked at the framer inputs of
       both links. Every superframe starts 48 released slots after the one before it, or at the first grid slot
       of the new counts, with the count, flags and samples of its slot. A load that is not five clocks after the
       last breaks the symbol before it. A superframe with 2 to 47 samples released is cut exactly once, one
       released whole is sent whole except in second 0, nothing lies between the cut one and the first of the new
       counts but invalid codes, and a cut one keeps its control columns

In every receiver test a valid sample must equal the digitizer's sample of ``sec_count - LINK_LATENCY`` and an
invalid one must be zero. Planted faults were caught: a wrong flip flag in the 6b table (8 errors), a start delay
of five cycles and a narrowed PPS window in the timebase, an alignment one slot off in ``link_align``, a time tag
one slot off in ``output_link``, ``link_due`` one slot off in the timebase (137,659 errors), a cut never
detected in ``output_link`` and a wrong offset of ``superframe_stb`` in the timebase. ``tb_link_eye`` caught a
scan without the join (49 lanes off, up to 550 ps), a slip one bit earlier instead of later (60 lanes, 943 ps), no
second try of tap 0 (2 lanes, 132 ps) and a second try that settles for six columns (1 lane on seed 2, 114 ps),
and the 8b/10b check under Verilator caught a wrong 6b table entry (9 errors). The published pointer check fails
on the receiver of 4046166, whose published pointer ran on past the write position after a ``link_rst``. Its read
side dropped the words so shown, because it is never locked that soon after a reset.

At 82e0889 ``make link-test`` passes, and every PPS move of ``tb_output_link`` cuts one superframe on each link
and starts none off the grid. With the output link of 7191135 every trial failed on both links. Trial 0 sent a
superframe released at ``epoch_count`` 28 and cut two, trial 1 started five superframes off the grid, trial 2 did
not cut a superframe that had 32 samples released before the restart, and trial 3 cut two and sent the count
1,631 on a superframe released at ``sec_count`` 45.

Three line bit errors gave no wrong valid sample in the runs, but 8b/10b can turn one valid symbol into another,
and the format has no check on sample bytes, so a rare wrong sample can pass as valid.

Resources and timing
--------------------

``make link-ooc`` places and routes each unit out of context on two seeds. ``link_clk`` and ``out_clk`` are set
to 200 MHz, a third above their 150 MHz, because the full device takes that back, and ``dp_clk`` to the 160 MHz
of every unit's out-of-context run. The figures for ``link_rx`` are from ``runs/2026-12-21-link-eye.md``, with
the eye scan's join, and those of the other units from ``runs/2026-12-20-ooc-link.md`` at 86172f9. Every unit
meets its clocks on both seeds with no hold violation, and every routed crossing is within its bound. The whole
device has not been routed with this ``link_rx``.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs (TRELLIS_COMB)
     - EBR
     - Target LUTs, EBR
     - Slowest seed, MHz
   * - ``link_rx``
     - 1,090
     - 1
     - 1,100, 1
     - ``link_clk`` 213.1, ``dp_clk`` 194.3
   * - ``output_link``
     - 963
     - 2
     - 1,500, 2
     - ``out_clk`` 214.1, ``dp_clk`` 186.1
   * - ``timebase``
     - 424
     - 0
     - none of its own
     - ``dp_clk`` 198.9

``link_rx`` is 10 LUTs under its target. The join took 24 LUTs (1,066 before), and the first record gives what
was cut earlier and how the carry chains are counted.

