Combiner specification
======================

The combiner takes six antennas' 40 MS/s complex streams, splits each into 256 channels oversampled by 4/3,
phases every channel of every antenna with a complex weight, adds the antennas and synthesizes one 40 MS/s
beam with a fixed latency tagged to the station 1 PPS. Each antenna is also correlated against the sum of the
others, and firmware on the on-chip CPU fits the integrated cross-spectra to a delay and a phase per antenna and
writes new weights. The device is an LFE5U-85F-8BG756C with the datapath on one 120 MHz clock.

Ports, stream formats, the link frame, the fixed-point arithmetic and the vector files are fixed in
``interface.rst``. Registers are listed in ``registers.rst``, the host's UDP protocol in ``host_protocol.rst`` and
the flash layout in ``flash_layout.rst``. Sizes named in capitals are the constants of ``rtl/common/fsc_pkg.sv``.
The references are "Signal Processing in the Deep Space Array Network" and "Prototype SKA Technologies at
Molonglo: 3. Beamformer and Correlator".

Rates
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Sample rate per antenna
     - 40 MS/s complex, 8-bit I and Q
   * - Datapath clock
     - 120 MHz, three clocks per sample slot
   * - Channels, frame advance
     - 256, 192 (oversampling 4/3)
   * - Frame period
     - 192 samples, 576 clocks, 4.8 us
   * - Channel spacing, channel sample rate
     - 156.25 kHz, 208.333 kS/s
   * - Rotation period
     - 768 samples, 4 frames (the least common multiple of 192 and 256)
   * - Prototype length
     - 3,072 taps (12 per branch), 16 frames of 192
   * - Superframe
     - 4 link frames, 48 samples, 1.2 us
   * - Epoch
     - 3 s, 120,000,000 samples, 625,000 frames

The oversampling of 4/3 lies in the range of 1.2 to 1.5 given in section V of the Deep Space Array reference,
and it gives an integer frame advance. The link format is that of ``interface.rst`` (frame of nine columns, 12
samples in 300 ns, and a superframe of four frames carrying the sample count of its first sample, the data-valid
flag and a CRC-8).

Timebase
--------

The timebase runs on ``dp_clk`` and is the only source of sample, frame and time phase. It starts its counts at
the first synchronized PPS edge after ``dp_rst`` is released, issues ``sample_stb`` a fixed number of clocks after
that edge and every third clock after, and raises ``time_valid``. Later PPS edges are checked.

- An edge within one clock of the place where ``sec_count`` wraps keeps the counts running.
- A missing edge is counted and the counts run on.
- A misplaced edge is counted and ignored, because a jump of the running timebase moves the output. A second
  misplaced edge in a row means that the station's PPS has moved, and the counts restart at it, which clears
  ``time_valid`` for a few clocks and moves the output with the PPS.

Frames are counted within a three-second epoch because a second holds 40,000,000 / 192 = 208,333.33 frames, and
only three seconds hold a whole number (625,000). The two-bit second-of-epoch counter and the PPS edge detector
that advances it are outside ``dp_rst`` (they are reset only by configuration). Every edge that the timebase
takes advances the second, the one that starts or restarts the counts included, and so does every missing edge
that the running counts fill in. During a ``dp_rst`` every edge is taken, so after a ``dp_clk`` reset of any
length the timebase restarts at the next PPS with the same frame grid as before.

After configuration the counter reads 0, so the first PPS starts second 1 unless ``EPOCH_SECOND`` has been
written. The host may set it with ``EPOCH_SECOND`` if it wants the frame grid tied to UTC. The grid then holds
except in two cases, after which such a host writes ``EPOCH_SECOND`` again.

- During a PLL 0 loss ``dp_clk`` stops and the PPS edges of the loss are not counted, so the timebase restarts
  behind the station's seconds by their number modulo 3.
- When the PPS moves, the second that starts at the restarting edge takes the number that the old grid would
  have given its next second. A PPS that moved earlier therefore keeps the numbering, and one that moved later
  by less than a second skips a number, because the running counts have just filled in the missing edge at the
  old place.

The timebase reaches the units through one register stage, copied for each region of the device (the two
link sides, each analysis bank with its two delay lines, the channel side and the output side), so that no count
register drives the whole die. Every copy has the same delay, so the units stay in step with each other, and each
unit sees the strobes and counts one ``dp_clk`` clock later than the timebase issues them. This clock is part of
the fixed latency and is the same after every reset.

The channel phases do not depend on the epoch. The analysis rotation refers every sample to ``t mod 256`` and
40,000,000 = 156,250 x 256, so the rotation phase is the same in every second.

Delay-line and output-buffer addresses come from ``free_count``, a 32-bit count that is never loaded from the
PPS and wraps at a power of two. They must never be taken from ``epoch_count``. The epoch wraps at 120,000,000,
which is 1,536 modulo 2,048, so a delay-line address taken from it would jump from 1,535 to 0 every three
seconds. For as many slots as its delay, an antenna's reads would then return samples 512 slots out of place.

Units
-----

Link receiver (x6)
~~~~~~~~~~~~~~~~~~

Each data pair has a DELAYF that is trained to the eye centre. The lanes are trained one at a time, and at each
of the 128 tap settings the code errors are counted over 48 columns after six columns of settling. Training
and word lock take about 0.75 ms (0.75 to 0.93 ms in the testbench runs), and the lane skew that the receiver
absorbs is given in ``interface.rst``. After word alignment on the comma the receiver checks every superframe
and presents aligned samples through a one-EBR elastic FIFO of 512 words of 30 bits, which holds the samples and
a header word for each superframe.

The sample taken at ``sec_count`` n leaves the FIFO at timebase count n + ``LINK_LATENCY`` (128). The count of a
superframe's first sample is known only when its check byte (c7, in the control column of the last frame) has
arrived, so the header is written 36 samples after the superframe's first sample and the read position must lie
behind it.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Samples
   * - Superframe start to the control column of its last frame
     - 36
   * - Digitizer framing and serializer, cable up to 80 m (assumed)
     - 40
   * - Deserializer, decoder and header write
     - 8
   * - Published pointer, Gray crossing into ``dp_clk``, head register and header compare
     - 4
   * - Header taken ahead of its first sample
     - 2
   * - Total, against ``LINK_LATENCY`` = 128
     - 90, margin 38

In ``tb_link_rx`` (``make link-test``, seed 3 at 26e16ab) the receiver's own share from a superframe's start to
its header write is 44 samples, the first and third rows above. The digitizer and the cable may therefore take
up to 78 samples.

The antenna is flagged invalid on any of the following, and it realigns on the next superframe that carries data
and passes its checks.

- Lost link clock, judged in ``dp_clk`` from a toggle at the link clock divided by 16 that has not changed for
  32 cycles.
- Lost frame lock, after two frames in a row without the expected comma or two wrong check bytes in a row.
- A header whose count differs from the timebase at the FIFO output.
- FIFO overflow or underflow.
- A superframe whose control column fails (a wrong check byte, a bad control symbol or a count of a second or
  more). A single wrong check byte invalidates that superframe's samples only and is counted.
- A sample with a code error.
- An idle superframe (data-valid bit clear). Its samples are zeros with ``rx_valid`` low.

Coarse delay line (x6)
~~~~~~~~~~~~~~~~~~~~~~

Two EBRs hold 2,048 samples. The write address is ``free_count[10:0]`` and the read address is that less
``DELAY_LATENCY + delay`` (``interface.rst``). A new delay takes effect at a frame boundary and is not treated as
a loss. Firmware discards an integration in which it stepped a delay by more than one sample. After a
``dp_clk`` reset the line refills before its output is valid again (``interface.rst``).

Polyphase analysis bank (x3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank serves two antennas, 512 points in 576 clocks. The FIR reads 12 samples and 12 coefficients per clock,
one per branch, and the FFT is the radix-2^4 single-path delay-feedback pipeline of ``interface.rst`` with its
output in bit-reversed order. The pipeline is never stalled, so its depth is a constant. The sample store holds
3,072 + 192 samples per antenna, so a frame's reads never meet the writes of the frame in progress.
``valid_i`` of a frame is computed here and travels with the frame.

Corner turn
~~~~~~~~~~~

One EBR per antenna holds two frames. A frame is read in channel order, one channel of all six antennas every
two clocks, as soon as the banks have written it. The read of frame m ends before frame m + 2 is written into
the same half, with 128 clocks to spare. A frame that completes while the previous one is still being read is
dropped and counted in ``FRAME_DROPS``, which the schedule above never does.

Weight generator and combiner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna has one DP16KD (1,024 x 18) of weights. Rows 0 to 511 are the two banks of the beam and rows 512
to 639 the two banks of the second beam. The CPU writes the shadow bank, and a commit swaps the banks and
changes the admissions by combined frame number (``interface.rst``). Four complex multipliers in
three-multiplier form give 2,304 products per frame, of which the beam uses 1,536.

``member_i`` of a frame is ``admit_i`` and ``valid_i`` of that frame, and the mask travels with the channel
stream. The hardware clears ``admit_i`` at the first frame in which ``valid_i`` falls after being set, so an
antenna that returns does not rejoin Z on weights from before its loss. Only a firmware write sets it again, and
one applied after the fall admits the antenna again (``interface.rst``, Contention).
After a ``dp_clk`` reset the comparison starts afresh, so a ``dp_clk`` reset alone keeps the admit mask.

Cross-spectrum accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three complex multipliers accumulate ``C_i(k) += conj(Y_i(k)) S_i(k)`` with ``S_i = Z - member_i Y_i``. An
antenna's accumulator subtracts ``Y_i`` only when antenna i was a member of that Z. A returning antenna is then
correlated against the members alone and never against its own noise, which would add ``-|Y_i|^2`` to every
channel and pull its fit towards 180 degrees.

Each lane owns two antennas in 36-bit words, double-banked. The first frame of an integration writes instead of
adding, and an address recurs once per frame, so the read-modify-write needs no forwarding. Each bank carries a
stamp with its integration's number, first frame, frame count, valid mask and, for each antenna, the ready
frames (frames in which the antenna was valid and another antenna was a member), which the admission rule below
uses. The boundaries follow the timebase frame number, and an integration's number is its grid index from the
anchor (``interface.rst``), kept over every reset so that it never repeats on one schedule. ``dp_rst`` clears
only the pipeline and the integration in progress. The banks, the hold, the idle stamp, its valid bit, the
number and the dropped count are kept, and the valid bit is cleared only when the reset cut a bank swap short.

The CPU reads the idle bank in the order hold, stamp, data, stamp, release. The accumulator windows (0x200 to
0x2FF and the bank window) have their own ``cpu_clk`` crossing in the unit (``accum_bridge``), which
``combiner_core`` selects by address. It is a four-phase request and acknowledge handshake whose two ends are
held in reset by either domain's reset. While ``dp_rst`` is seen, every access of these windows, a ``DUMP``
write too, is refused at once with zero and ``ERROR.dp_access`` like any other bridge access. An integration is
never extended. If the idle bank is still held at a boundary, the integration that has just ended is dropped and
counted, and the active bank starts the next one. The bank swap in flight and the dump procedure are given in
``accumulator_protocol.rst``.

Synthesis bank
~~~~~~~~~~~~~~

Z passes through the IFFT (the FFT with I and Q exchanged) into a history of 17 frame slots, one EBR each, and a
FIR of 17 multipliers forms each beam sample from the 16 frames that overlap it. The beam takes 32 real products
per sample slot in its first two clocks, and the third clock is left for the second beam. The IFFT must finish a
frame without waiting for the next frame's points, because the latency budget below does not allow a frame period
of stall.

The history needs 17 slots and not 16. A frame's first read comes one sample slot after the last read of the
frame 16 older, so a 256-point write cannot fit between them in a shared slot (DR-18 in
``design_review.rst``). One multiplier per slot gives the 17 multipliers, and the slot that holds no term of a
sample gets a zero coefficient. Each slot fills half of its EBR, and the other half is the second beam's history.
The bank can also pair two slots in one EBR (``HISTORY_PAIRS``, ``units/channel.rst``), which saves up to eight
EBRs but leaves the second beam none, so the image keeps one slot an EBR.

Output link and time tag
~~~~~~~~~~~~~~~~~~~~~~~~

The synthesis bank writes beam sample t into the output buffer (2,048 words addressed by ``beam_time``, with a
lap bit). The buffer is read in ``dp_clk`` at ``free_count`` t + ``OUTPUT_DELAY``, and the released samples pass
to ``out_clk`` through a 16-word LUT-RAM FIFO with Gray pointers that carries the superframe starts with the
samples. The framer sends them in the link format with ODDRX1F and a 90-degree forwarded clock, and starts each
superframe a fixed number of ``out_clk`` cycles after its first sample arrives. A superframe starts where the
released ``epoch_count`` is a multiple of 48 (120,000,000 = 2,500,000 x 48), so the output framing is the same
after every reset. The count field is ``sec_count`` at release less ``LATENCY`` (``interface.rst``). The synthesis
bank marks a beam sample valid only when the sixteen frames of its sum were whole and one of them had a member
antenna, and the buffer keeps the mark with the sample. Samples not marked, among them the refill of the history
after a reset and a beam with no member, are sent as zero in superframes with the data-valid bit clear, and a
superframe cut short by a missing sample ends with an inverted CRC and is counted.

CPU and firmware
~~~~~~~~~~~~~~~~

An RV32IM core of our own at 60 MHz (``units/cpu.rst``) runs the firmware (``firmware.rst``) from 64 KB of EBR,
which holds code, data and stack in one true dual-port memory of 32 DP16KD. The plan's 32 KB does not hold the
firmware: the fit alone takes 15 KB of code and 10 KB of tables and state, and the whole image needs 56 KB with
its deepest stack. The core owns the register bus, the dump, the fit, the weights, the host protocol and the
flash. It is a five-stage pipeline with the next fetch address formed in decode, full forwarding, a pipelined
multiplier on four MULT18X18D and an iterative divider, and retires the fit's slowest case at 1.082 clocks per
instruction. The gigabit MAC (``units/host_port.rst``) and the SPI flash controller (``units/flash.rst``) are
slaves of the register bus beside ``combiner_core``. Together with the MAC's four frame-buffer EBRs the CPU and
host port take 36 DP16KD.

- Acquisition. The first valid antenna is admitted alone as the reference. All others step their coarse delay
  over 0 to 1,920 in steps of 128 with the reference at 0, then stay at 0 while the reference steps over 128 to
  1,920, one integration per step and 31 in all. Each step's commit also moves ``INTEGRATION_ANCHOR`` to 16
  frames after the step, so no integration holds frames of two positions. A step of 128 keeps every true delay
  within 64 samples of a grid point, inside the 128-sample wrap of the phase slope and far from the 256 samples
  at which a channel decorrelates. The most coherent position is kept and the delays are shifted so the smallest
  is zero.
- Tracking. Each antenna's cross-spectrum is fitted to a delay and a phase by weighted least squares over the
  channels, with the phase rate followed between integrations. The integer part of the delay goes to the delay
  line and the fraction (at most half a sample) into the weights as a phase slope. Every weight is kept at a
  magnitude of 128 to 255, and coarse gain goes into ``an_shift``.
- Common mode. The correlation cannot see a delay or phase shared by all antennas, so every update removes it.
  It is computed over the antennas with saved offsets that are in the applied admit mask or are admitted by the
  same update, and it holds their mean of ``delay - NOMINAL_DELAY - OFFSET_DELAY`` (and the same for phase) at
  zero. An antenna admitted by an update counts in that update, because leaving its fresh fit out for one
  integration moved the beam by 0.27 sample (``runs/2026-12-20-first-common-mode.md``). ``OFFSET_DELAY`` and
  ``OFFSET_PHASE`` are each antenna's converged offset from the host's nominal. Firmware saves them once the
  antenna has converged, and they are kept across every reset except configuration. At convergence every term is
  zero, so an antenna joining or leaving the beam never moves the beam's delay or latency.
- Admission. A returning antenna is fitted at a boundary only if its ready-frame count in that integration is at
  least half the integration length, otherwise at the next boundary. It is admitted with the fresh weights only
  if it is valid when the fit runs. An antenna lost late in an integration can have enough ready frames from
  before the loss, and admitting it then would let it rejoin Z on those weights when it returns. An antenna
  lost between its fit and the commit 288 frames later would be admitted again by that commit
  (``interface.rst``, Contention), so firmware keeps every antenna that it sees invalid in that time out of the
  beam (``firmware.rst``).
- Empty beam. When Z has no members, firmware admits the first antenna that becomes valid on its last committed
  weights (or the host's nominal delay and phase) as the reference, without a fit, and fits the others against
  it. Everything then rejoins within two integrations.

Arithmetic and requantization
-----------------------------

Every requantization is ``sat(rnd())`` of ``interface.rst``. Between them the arithmetic is exact.

.. list-table::
   :header-rows: 1

   * - Point
     - Width (I and Q each)
     - Rule
   * - Link, delay line
     - 8
     - as received
   * - FIR sum ``v``
     - 29 (8 x 18 products, 12 terms)
     - exact
   * - FFT input ``u``
     - 17
     - ``sat17(rnd(v, FIR_SHIFT))``
   * - FFT butterflies
     - 17
     - ``(a + b + 1) >>> 1``, halving at each of 8 stages
   * - FFT rotations
     - 17
     - ``sat17(rnd(., 14))`` for W16, ``sat17(rnd(., 16))`` for W256
   * - Analysis output ``X``
     - 8
     - ``sat8(rnd(X, an_shift))``, ``an_shift`` 0 to 15 per antenna
   * - Weight ``w``
     - 9, unity 128
     - rounded to nearest by firmware
   * - ``Y_i``
     - 8
     - ``sat8(rnd(w X, 7))``
   * - ``Z``, ``S_i``
     - 11
     - exact (at most 6 and 5 terms)
   * - ``P_i``
     - 19
     - exact
   * - ``C_i``
     - 36
     - exact, never overflows (below)
   * - IFFT input
     - 17
     - ``Z << 6``, exact
   * - Synthesis sum
     - 39 (17 x 18 products, 16 terms)
     - exact
   * - Beam
     - 8
     - ``sat8(rnd(sum, beam_shift))``, ``beam_shift`` 0 to 63

Accumulator width
~~~~~~~~~~~~~~~~~

``|yr|`` and ``|yi|`` are at most 128, and ``S_i`` has at most five terms in either case (a member's
``Z - Y_i`` holds the five others, and a non-member's Z holds at most the five members). So
``|sr|, |si| <= 640`` and each of Re and Im of ``P_i`` is at most 2 x 128 x 640 = 163,840. A signed 36-bit word
holds 2^35 / 163,840 = 209,715 such frames, and the longest integration is 208,334 frames, which leaves 1,381
frames to spare. Wider ``Y_i``, or subtracting ``Y_i`` from a Z it is not in (six terms, 196,608 per frame and
174,762 frames), would break the bound. ``make overflow-run`` (model at 81f28bb,
``runs/2026-12-20-overflow.md``) drives each extreme of the product through 208,334 frames and reaches
34,133,442,560 against 2^35 - 1 = 34,359,738,367, and its check fails as it should at 209,716 frames.

Latency
-------

Output latency is

``LATENCY = LINK_LATENCY + DELAY_LATENCY + CASCADE_DELAY + OUTPUT_DELAY = 128 + 1 + 3,072 + 1,152 = 4,353``

samples (108.825 us) from a digitizer sample to the same sample on the output link at zero delay.
``CASCADE_DELAY`` is the delay of the matched pair with the synthesis alignment of ``interface.rst``.
Everything is scheduled from the timebase, so L is the same after every reset and reconfiguration.

The wire timing of the output can differ between resets by one ``dp_clk`` period (where the PPS edge falls in
the synchronizer) plus one ``out_clk`` period (the Gray pointer into ``out_clk``), 15 ns in all, which is less
than a sample. The sample count and the time tag are exact.

The top-level testbench measures the latency as the arrival of each data superframe's comma less the PPS and
less its count field. With the testbench built by ``make tb-build`` at 953424d, the ``smoke``, ``reset_dp`` and
``reset_dp_alone`` runs on ``tb_smoke`` give 4,361.60 samples and the ``stall`` run on ``tb_rejoin`` 4,361.59,
before and after each reset. The 8.6 samples over ``LATENCY`` are fixed pipeline and clock phase of the output
path and of the measurement (the timebase distribution stage, the ``out_clk`` crossing, the framer's schedule
and the place of the comma column), and they do not change across resets. The earlier runs at 77e219e, before
the distribution stage, gave 4,361.33.

``OUTPUT_DELAY`` must cover the longest path from the last sample of a frame into the analysis bank to the read
of the beam samples that depend on it. Output sample t depends on frame m when ``1 <= t - T_m <= 3,072``, so the
first output that needs frame m is ``t = T_m + 1``. Clock 0 below is the clock of slot ``T_m`` at the delay-line
output. The first four rows are worst-case allocations, and every unit's own depth lies within them. The
synthesis rows are the built schedule, measured by ``tb_synthesis_vectors`` (``make channel-test`` at 02163ef).

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case (clocks)
     - Ends by clock
   * - Frame boundary, FIR of frame m starts
     - 3
     - 3
   * - Analysis, 512 points plus FIR, FFT and requantization depth (at most 320, the FFT alone 290)
     - 511 + 320
     - 834
   * - Corner turn, start detection, 256 channels every two clocks, read pipeline
     - 10 + 511 + 8
     - 1,363
   * - Combiner, weight read, product, rounding, sum
     - 17
     - 1,380
   * - IFFT and history write. The IFFT of frame m starts at clock 352 of the third frame period after frame
       m's own (input measured from clock 1,510), and its 303-clock pipeline writes the history from clock 1,813
     - 689
     - 2,068
   * - Synthesis FIR for ``t = T_m + 1`` from slot ``t + S``, ``S`` = 768 (``FIR_LAG`` of the synthesis
       bank, first history read at clock 2,311), then the sum, the rounding and the write into the output buffer
     - 8 slots
     - slot ``t + 776``
   * - Release, the buffer read in the slot after the write at the earliest
     - 1 slot
     - slot ``t + 777``

The history write ends 243 clocks before the first read, so the IFFT's 13 clocks over the earlier estimate
(near clock 2,055) leave L unchanged. The worst case needs 777 of the 1,152 slots, which leaves a margin of 375
samples (1.95 frame periods). The margin is kept for the second beam, whose frames are interleaved in the
combiner, the IFFT and the FIR, so the upgrade keeps the same L.

Integration length
------------------

``integration_length`` accepts 1 to 208,334 frames, so that short runs can be simulated. Firmware accepts 8,192
to 208,334 frames from the host (39.3 ms to 1.0000032 s), and the rejoin guarantee holds over that range.

The longest integration is one second, and the accumulator bound above gives it 1,381 frames to spare.

The shortest is set so that a returning antenna's recovery, and the firmware's path from the integration
boundary to the commit of its fit, take less than half an integration. R is an allocation. The boundary-to-commit
time C is the firmware's (``firmware.rst``), with the fit measured on the RTL core.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
   * - Link clock seen alive again (1,024 ``dp_clk`` cycles of toggles) and reset released
     - 0.1 ms
   * - Lane training and word lock (three lanes in turn, 128 taps of 54 columns, about 0.75 ms in the testbench)
     - 1 ms
   * - Alignment, at most two superframes and the FIFO filling to ``LINK_LATENCY``
     - 6 us
   * - Refill, delay line and FIR window (2,048 + 3,071 + 192 samples, 28 frames)
     - 134 us
   * - Recovery R
     - 1.3 ms
   * - Boundary to commit C: one loop pass, the dump of 1,536 entries, six ``fit_measure`` and ``fit_update``, and
       the 288-frame commit lead that covers ``fit_weights`` and the weight writes, in the fit's slowest case
       (a signal in 64 channels). The fit's 283,797 instructions take 307,132 clocks on the RTL core, 1.082
       clocks per instruction (``make cpu-fit``, ``runs/2026-12-21-cpu-cpi.md``), and the rest is taken from
       the firmware's instruction counts at that rate
     - 7.39 ms
   * - R + C
     - 8.7 ms

At 8,192 frames half an integration is 19.7 ms, which covers R + C with 11.0 ms to spare. The fit itself, F,
takes 5.12 ms of its 5.4 ms allocation in the slowest case found, because past 64 chosen channels the fit phases
48 of them spread evenly over the band, at a combining loss under 0.01 dB. The commit lead is fixed at 288 frames
because the closed-loop model schedules every commit at that distance, and the firmware is compared with the
model call for call. The dump alone (1.25 ms) is far shorter than the shortest integration, as the bank swap
needs, and so is the stream of 24 packets (about 2 ms at 82 us a packet in the system testbench).

A link that returns at time t0 gives its first valid frame at ``t0 + R``, inside an integration k that spans
``[B_k, B_k + I)``.

- If at least I/2 of integration k remains, its ready frames suffice. It is fitted at ``B_k + I`` and admitted
  by ``B_k + I + C``. Because ``B_k <= t0 + R``, that is at most ``I + R + C < 1.5 I`` after t0.
- Otherwise ``B_k + I < t0 + R + I/2``. It is fitted with the whole of integration k + 1 and admitted by
  ``B_k + 2 I + C``, less than ``1.5 I + R + C < 2 I`` after t0.

When all antennas are lost together, the first to return is admitted as the reference without a fit, within a
millisecond (the firmware's polling period) and one commit. The others then follow the same two cases with R
longer by that millisecond, which still leaves 10.0 ms of the half integration to spare.

Band-edge phase budget
----------------------

Section IV.A of the Deep Space Array reference limits the phase error across the band to one degree and notes
that half a sample of delay error gives far more. We apply the fine delay as a phase slope across channels
(section V of the same reference), so the delay is exact at each channel's centre and the error grows towards the
channel's edge.

.. list-table::
   :header-rows: 1

   * - Contributor
     - Worst case
   * - Fine delay held constant over a channel, half a sample (12.5 ns) at the channel's edge of 104.17 kHz
       (half the channel sample rate): 360 x 104,167 x 12.5e-9
     - 0.469 degree
   * - Weight rounding, half an LSB in I and Q at magnitude 128 or more: atan(0.707 / 128)
     - 0.316 degree
   * - Coarse delay, integer steps
     - 0
   * - Analysis and synthesis cascade, phase spread across a channel with the alignment of ``interface.rst``
       (``make proto-run``, model at ace7683)
     - 0.02 degree
   * - Minimum-phase analysis response within a channel (the same for every antenna, removed by the cascade)
     - 0
   * - Total, against 1 degree
     - 0.805 degree, margin 0.195

The earlier alignment ``g[s] = h[3071 - s]`` gave a phase spread of 1.04 degrees in the same run, which alone
exceeds the limit.

The fit's own noise and the phase drift between commits are the same over a channel and vary from one
integration to the next. They are budgeted against the 0.3 dB combining target instead (about 15 degrees rms),
and the model's convergence run covers them.

Antennas dropping and rejoining
-------------------------------

- When an antenna is lost, its frames are invalid from the first frame whose window contains an invalid slot, it
  leaves Z at that frame and its admit bit is cleared. The members' weights are not touched. The beam's signal
  amplitude drops to 5/6 and its SNR by 0.79 dB, and its delay and phase stay where they were because the common
  mode is held over the members' saved offsets.
- The change of Z takes effect at a frame boundary and the synthesis FIR spreads it over its 16 overlapping
  frames, so the beam has no step larger than one frame's contribution.
- The returning antenna is correlated against the members, fitted after at least half an integration of ready
  frames, admitted with fresh weights at a frame boundary, and back in the beam within two integrations.
- A ``dp_clk`` reset drops all antennas at once. They return with the admit mask they had, on weights that
  firmware has kept advancing at each antenna's phase rate.
- When all antennas are lost, the empty-beam rule above rebuilds the beam around a reference antenna.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``dp_clk``
     - 8.333 ns
     - PLL 0 from the station reference
   * - ``out_clk``, ``out_clk_90``
     - 6.667 ns
     - PLL 0
   * - ``cpu_clk``
     - 16.667 ns
     - PLL 0
   * - ``eth_tx_clk``, ``eth_tx_clk_90``
     - 8.0 ns
     - PLL 1, cascaded from PLL 0
   * - ``eth_rx_clk``
     - 8.0 ns
     - PHY RXC
   * - ``link_clk[0..5]``
     - 6.667 ns
     - each digitizer

Every pair of clocks is treated as asynchronous. The crossing check reads the routed delay of every net between
two clocks and compares it with the bound below (the naming rule is in ``interface.rst``).

A two-flop synchronizer on a single level needs its routed delay under one destination period. A Gray-coded
pointer needs every bit's delay under the shorter of the source and destination periods. A faster source can
launch the next code one source period after the last, and if one bit's path is slower than that, the
destination can capture the later code's change without the earlier one's, which is not a neighbour of either.

- ``eth_rx_clk`` (8 ns) to ``cpu_clk`` (16.667 ns). The write pointer steps every 8 ns. With a 15 ns path on bit
  0 (within one destination period) and a 1 ns path on bit 1, the steps 0 to 1 (bit 0) at 0 ns and 1 to 2 (bit 1)
  at 8 ns reach the destination at 15 ns and 9 ns. A capture at 10 ns reads Gray 010, which is 3, a word not yet
  written. The bound is 8 ns.
- ``link_clk`` (6.667 ns) to ``dp_clk`` (8.333 ns). The same case applies with 6.667 ns between codes, so the bound
  is 6.667 ns and not 8.333 ns. The read pointer back to ``link_clk`` has the same bound.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Bound (ns)
   * - ``link_clk``
     - ``dp_clk``
     - FIFO write pointer
     - Gray, two flops
     - 6.667
   * - ``dp_clk``
     - ``link_clk``
     - FIFO read pointer
     - Gray, two flops
     - 6.667
   * - ``link_clk``
     - ``dp_clk``
     - FIFO data
     - dual-clock EBR, read only behind the write pointer
     - none (EBR)
   * - ``link_clk``
     - ``dp_clk``
     - clock-alive toggle (link clock / 16), lock and trained levels
     - two flops
     - 8.333
   * - ``link_clk``
     - ``dp_clk``
     - trained taps, held while trained
     - captured when the trained level is seen
     - 8.333
   * - ``link_clk``
     - ``dp_clk``
     - code-error, CRC-error and overflow events, counted in ``dp_clk``
     - toggle, two flops, edge detect
     - 8.333
   * - ``link_rst``
     - ``dp_clk``
     - read side hold of the receiver
     - asynchronous set, two-flop release
     - none (reset)
   * - ``cpu_clk``
     - ``dp_clk``
     - control shadow and weight commit request
     - toggle, two flops, data held until acknowledged
     - 8.333
   * - ``dp_clk``
     - ``cpu_clk``
     - commit acknowledge, active bank
     - toggle and level, two flops
     - 16.667
   * - ``cpu_clk``
     - ``dp_clk``
     - weights
     - dual-clock EBR, shadow bank only written
     - none (EBR)
   * - ``cpu_clk``
     - ``dp_clk``
     - accumulator window request (command, address, data)
     - four-phase level, two flops, fields held while the request is high
     - 8.333
   * - ``dp_clk``
     - ``cpu_clk``
     - accumulator response (72 bits) and acknowledge
     - four-phase level, two flops, response held while the acknowledge is high
     - 16.667
   * - ``cpu_clk``
     - ``dp_clk``
     - register block bridge request (link status, time and ``ADMIT``)
     - toggle, two flops, fields held
     - 8.333
   * - ``dp_clk``
     - ``cpu_clk``
     - register block bridge response (72 bits) and acknowledge
     - toggle, two flops, data held until the next request
     - 16.667
   * - ``dp_clk``
     - ``out_clk``
     - released samples and superframe starts, write pointer
     - 16-word LUT-RAM FIFO, Gray, two flops, data captured in a ``_meta`` register behind the pointer
     - 6.667
   * - ``out_clk``
     - ``dp_clk``
     - read pointer of the same FIFO
     - Gray, two flops
     - 6.667
   * - ``dp_clk``
     - ``out_clk``
     - superframe count and valid, held for a superframe
     - two flops, captured at the superframe start
     - 6.667
   * - ``eth_rx_clk``
     - ``cpu_clk``
     - receive committed-frame pointer
     - Gray, two flops
     - 8.0
   * - ``cpu_clk``
     - ``eth_rx_clk``
     - receive read pointer
     - Gray, two flops
     - 8.0
   * - ``cpu_clk``
     - ``eth_tx_clk``
     - transmit committed-frame pointer
     - Gray, two flops
     - 8.0
   * - ``eth_tx_clk``
     - ``cpu_clk``
     - transmit read pointer
     - Gray, two flops
     - 8.0
   * - ``eth_rx_clk``
     - ``cpu_clk``
     - receive clock-alive toggle
     - two flops
     - 16.667
   * - ``cpu_clk``
     - ``eth_rx_clk``
     - station MAC address for the receive filter, 48 bits
     - two flops, taken when two samples agree
     - 8.0
   * - ``eth_rx_clk``
     - ``cpu_clk``
     - frames dropped for room, bad FCS, and runt, long or RX_ER, one toggle each
     - two flops and edge detect
     - 16.667
   * - ``eth_tx_clk``
     - ``cpu_clk``
     - frame cut by ``eth_tx_rst``, a toggle
     - two flops and edge detect
     - 16.667
   * - PPS pin
     - ``dp_clk``
     - station 1 PPS
     - two flops and edge detect
     - pin budget
   * - any reset source
     - each domain
     - reset
     - asynchronous assert, two-flop release
     - none (reset)

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously after its source has been
inactive for 1,024 cycles of the domain's own clock. A reset of one side never fires a transfer that was not
issued, and never leaves one side waiting for ever.

- The two pointers of a Gray pair are reset together, or neither is reset (the elastic FIFOs and the output
  FIFO).
- The accumulators' crossing is a four-phase handshake whose two ends are held in reset by either domain's reset
  (``accumulator_protocol.rst``). A toggle whose receiver reloads its edge detector at release was rejected
  there, because a request raised while only the receiver is in reset is never served.
- The register block's bridge carries single words of link status and time. It is a four-phase handshake of the
  same form as the accumulators', with both ends held in reset by either domain's reset and its response
  register in no reset, written only before the acknowledge rises. Its ``cpu_clk`` side answers an access
  itself, with zero and ``ERROR.dp_access``, whenever ``dp_rst`` is seen, an access in flight included, so a
  read is never made of two responses.
- The commit crossing, its shadows, its toggles, the ``dp_clk`` edge detector and the captured copy are reset
  only by configuration. A commit sent during ``dp_rst`` is captured in ``dp_clk`` and waits there, because
  ``frame_stb`` returns only with ``time_valid``. The weight bank swap of a ``COMMIT`` travels in the same copy
  and is passed to the weight tables in ``dp_clk`` when the commit is applied, so there is one crossing for the
  whole commit and it takes effect in one frame.

No port accepts a transfer while the logic behind it is in reset. A refused transfer waits (a commit stays
pending) or is answered at once with an error, as listed in ``interface.rst``.

Configuration-only state (no reset except configuration): the applied control registers, the armed commit and
the admit mask in ``dp_clk``, the weight bank select, the accumulators' bank select, read bank, idle stamp,
integration number, dropped count and schedule, the cpu-side control shadows and request toggles, the nominal
and offset registers, the second-of-epoch counter, the elastic FIFO pointers and the weight EBRs. The
accumulators' hold is cleared by ``cpu_rst`` only, and their idle stamp's valid bit by a ``dp_rst`` that cuts a
bank swap short.

.. list-table::
   :header-rows: 1

   * - Reset
     - Raised by
     - Clears
     - Seen by the rest
     - Recovery
   * - ``link_rst[a]``
     - clock-alive loss, ``RESET_CONTROL``, PLL 0 loss
     - receiver, training, FIFO write side, link counters, and (through a synchronizer) the FIFO read side in
       ``dp_clk``
     - ``rx_valid`` low within two ``dp_clk`` cycles, antenna leaves Z at its first invalid frame, admit cleared
     - retrain, align, refill, fit, admit, within two integrations
   * - ``dp_rst``
     - ``RESET_CONTROL``, PLL 0 loss
     - timebase counts, link read queues, alignment and counters, delay-line fill, the datapath pipelines, the
       accumulators' pipeline and integration in progress, both ends of the accumulators' crossing, the release
       of the output buffer. Not the link write sides, training or FIFO pointers.
     - beam stops, ``out_rst`` follows so the output data lanes send zeros, bridge accesses refused with an
       error, commits held in ``dp_clk`` until the first ``frame_stb`` after it. Words that the links write
       meanwhile are dropped by the read side as late.
     - timebase at the next PPS, on the same epoch when ``dp_clk`` ran through the reset, antennas realign,
       refill and return on the kept admit mask and weights, integration in progress lost, L unchanged
   * - ``cpu_rst``
     - ``WATCHDOG`` expiry, ``CPU_RESET``, PLL 0 loss
     - CPU core, bus slaves' state machines, both ends of the accumulators' crossing and the hold, flash
       controller, unpublished MAC write positions
     - beam runs on its last weights, no transfer is fired, frames already committed to the transmitter are
       sent, the receive read pointer steps up to the write pointer one code a clock (queued frames discarded)
     - firmware restarts, reads back delays, admit mask, weights and offsets, and resumes tracking
   * - ``out_rst``
     - ``RESET_CONTROL``, ``dp_rst`` (held 1,024 ``out_clk`` cycles after its release), PLL 0 loss
     - framers
     - data lanes send zeros, forwarded clocks keep running, the downstream receiver loses lock
     - framer rephases on the next superframe start that arrives through the FIFO, idle superframes until then,
       L unchanged
   * - ``eth_rx_rst``
     - receive clock loss, ``RESET_CONTROL``, PLL 0 loss
     - receiver, receive buffer pointers (both ends)
     - queued receive frames discarded, frames arriving during reset dropped
     - receiving resumes on the next preamble
   * - ``eth_tx_rst``
     - PLL 1 loss, ``RESET_CONTROL``
     - transmitter, transmit buffer pointers (both ends)
     - a frame on the wire is cut short and fails its FCS at the receiver, queued frames discarded, commits refused
     - firmware resends lost replies on the host's retry
   * - PLL 0 loss
     - station reference lost
     - every domain, the links and ``eth_rx`` included because the other ends of their crossings are in reset
     - everything stops, the kept state survives
     - each domain released 1,024 cycles after relock (links and ``eth_rx`` once their clocks are seen again),
       then as for each reset above. The PPS edges of the loss are not counted, so the epoch second falls
       behind by their number modulo 3 and a host that ties the frame grid to UTC writes ``EPOCH_SECOND`` again

A cpu reset never cuts a transmit frame, because the transmitter starts a frame only after firmware has written
all of it and published it (store and forward). The transmitter's read pointer is never reset alone.

The shell (``combiner_top``) raises ``out_rst`` whenever ``dp_rst`` is asserted, so in the device the output
lanes send zeros through a ``dp_clk`` reset and the downstream receiver relocks on the idle superframes that
follow. The core can still be driven with ``dp_rst`` alone, as the testbench does. The beam link then keeps its
schedule. It cuts the one superframe in flight, whose remaining symbols go out as an invalid code with an
inverted check byte so that the downstream receiver discards it, and sends idle superframes until the released
stream returns after the next PPS. The ``reset_dp_alone`` case checks that exactly one superframe is cut.

Resources and the second beam
-----------------------------

The requirements' unit table gives per-unit estimates. The limits are the device's own resources (83,640 LUTs,
208 EBRs, 156 multipliers) and closure at every clock, and the second beam's growth rule of a tenth is measured
against this release's own unit sizes. We keep the estimates beside the plan below as a size table, and trade no
function or second-beam room to reach one. Second-beam growth is estimated for the upgrade, none of it is built or
measured yet.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate LUTs, RAMs, mults (each)
     - Plan RAMs, mults (each)
     - Second beam adds
     - Growth
   * - Link receiver (x6)
     - 1,100, 1, 0
     - 1, 0
     - nothing
     - 0
   * - Coarse delay line (x6)
     - 350, 2, 0
     - 2, 0
     - nothing
     - 0
   * - Analysis bank (x3)
     - 6,500, 14, 25
     - 14 plus 2 of 6 shared coefficient EBRs, 27
     - nothing
     - 0
   * - Corner turn
     - 2,000, 32, 0
     - 6, 0
     - 64-entry channel map and read sequencing, about 100 LUTs
     - 5% LUTs
   * - Weight generator and combiner
     - 4,500, 6, 12
     - 6, 12
     - second Z path and beam tag, about 200 LUTs, rows and product slots already there
     - 4.4% LUTs
   * - Cross-spectrum accumulators
     - 3,500, 12, 9
     - 12, 9
     - skip of second-beam channels, about 20 LUTs
     - 0.6% LUTs
   * - Synthesis bank
     - 6,500, 12, 17
     - 23, 20 (built)
     - 128-point sequencing and second output, about 300 LUTs, multipliers and history room already there
     - 4.6% LUTs
   * - Output link and time tag
     - 1,500, 2, 0
     - 3, 0
     - beam samples in place of idle frames on the built second framer, about 50 LUTs
     - 3.3% LUTs
   * - CPU and host port
     - 5,500, 20, 0
     - 20, 0
     - firmware only
     - 0

No unit grows in RAMs or multipliers, because one more of either would already exceed a tenth in most units
(one EBR is 17% of the combiner's six). The second beam's 17 frames of 128 points (78,336 bits) fill the upper
halves of the synthesis bank's 17 history EBRs. With paired history EBRs (15 in the bank) they would need at
least five EBRs of their own, a growth of 33%, which is why the image does not pair them. The second beam's 128-point synthesis uses every other tap of the beam's
prototype (``g[2 s]``, 1,536 taps, 16 frames of 96), so it needs no coefficient ROM of its own.

Where the plan differs from the estimate:

- Multipliers. An analysis bank needs 2 x 12 FIR multipliers and 3 for the FFT's general twiddle, 27 against
  the target's 25. The synthesis bank has 17 FIR multipliers (one per history slot, sized for both beams) and 3
  for the IFFT, 20 against 17. The total is 3 x 27 + 12 + 9 + 20 = 122 against 113 (156 on the device).
- RAMs. The plan has 136 against the target's 144: the analysis banks 48 against 42 (six shared coefficient
  EBRs), the corner turn 6 against 32, the synthesis bank 23 against 12 (17 history, 3 coefficient, 1 spectrum
  buffer and 2 IFFT EBRs) and the output 3 against 2. The synthesis bank cannot reach 12. Its 17 history slots of
  256 points of 36 bits take 156,672 bits, 8.5 EBRs when packed, and with the 6 other EBRs that is at least 15,
  which the paired arrangement reaches. The image keeps 23 so that the second beam fits without growth.
- The second routed run of the whole device without the CPU (``runs/2026-12-20-full-device-2.md``) uses 117
  DP16KD and 122 MULT18X18D.

Protocol models
---------------

The bank swap and dump handshake and one lane's read-modify-write pipeline are model-checked in Murphi with
``make model``, and ``make model-broken`` plants 14 faults that must each be caught by a named property. The
decisions listed under the accumulators above came from these models. Their sizes, what they leave out, their
results and the testbench case made from each counterexample are in ``accumulator_protocol.rst``.

What has been run
-----------------

The recovery time, the first four latency depths and the second-beam growth in this specification are
allocations and estimates, not measurements. The figures that come from runs are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Result
   * - Cascade ripple, images and phase spread
     - ``make proto-run``, model at ace7683 (``runs/2026-12-20-prototype.md``)
     - 0.0088 dB, -66.2 dB, 0.02 degree, pass
   * - Accumulator bound over 208,334 frames
     - ``make overflow-run``, model at 81f28bb (``runs/2026-12-20-overflow.md``)
     - pass
   * - Bank swap, dump and read-modify-write protocol
     - ``make model`` and ``make model-broken`` at b7855ec (``accumulator_protocol.rst``)
     - no error, 14 of 14 planted faults caught
   * - Accumulator unit
     - ``make accum-test`` at 6aee1d0 (``accumulator_protocol.rst``)
     - 72,082 checks on two seeds, pass
   * - Channel side, synthesis schedule
     - ``make channel-test`` at 02163ef (``units/channel.rst``)
     - three testbenches pass, history written from clock 1,813 to 2,068
   * - Convergence from acquisition, eight seeds
     - ``make convergence-run`` at 4cd311a (``runs/2026-12-20-convergence.md``)
     - beam within -0.006 to +0.001 dB of ideal, pass
   * - Group delay over drops, rejoins, a restart and an all-lost rebuild
     - ``make common-mode-run`` at dc7c800 (``runs/2026-12-20-common-mode.md``)
     - within -0.017 to +0.072 sample, pass
   * - Rejoin at 8,192 frames and at the scaled longest integration
     - ``make rejoin-run`` at dc7c800 (``runs/2026-12-20-rejoin.md``)
     - at most 1.703 integrations after the return, pass
   * - Rejoin at 208,334 frames, worst case
     - ``make rejoin-longest-run`` at 0e2ded9 (``runs/2026-12-20-longest-rejoin.md``)
     - 1.508 integrations, pass
   * - Fit instruction count and rv32im against host build
     - ``make fit-test`` and ``make fit-count`` at 5028f26 (``fit.rst``)
     - 283,798 instructions in the slowest case, builds agree
   * - Fit on the RTL CPU
     - ``make cpu-fit`` (``runs/2026-12-21-cpu-cpi.md``)
     - 283,797 instructions in 307,132 clocks, 1.082 clocks per instruction, 5.12 ms
   * - CPU instructions, hazards and faults against the simulator
     - ``make cpu-isa`` (``units/cpu_verification.rst``)
     - 94 runs on three bus seeds, pass; seven planted core faults caught
   * - Firmware on the RTL CPU over RGMII
     - ``make system-sim`` at 6baa51c (``runs/2026-12-21-system.md``)
     - 71 checks pass, every instruction and fit call equal to the simulator and the host build
   * - Top-level testbench, 30 runs
     - ``make test-top`` at 82e0889 (``verification.rst``)
     - all 30 pass, 670,511 checks, latency 4,361.73, 4,361.60 or 4,361.59 samples, constant within every run
   * - Firmware in the loop at 8,192-frame integrations
     - ``make system-long`` at d046677, rejoin again at 4ef7001 (``runs/2026-12-21-system-long.md``)
     - acquisition from a blank flash, every antenna admitted 35.553 integrations after the start, 0.0003 dB
       from ideal; a lost antenna readmitted 1.582 integrations after its return, on both firmware builds; pass
   * - Whole device, routed
     - ``make pnr-committed`` at b77ac3f (``runs/2026-12-21-full-device-18.md``)
     - every clock met with no hold violation on all four seeds, the committed seed 1 at ``dp_clk`` 135.21 MHz;
       the least margin of any seed 0.5% (seed 4, ``link_clk[5]`` 150.72 MHz); crossing check pass on all four
   * - Release checks
     - ``make coverage-rtl``, ``make four-state``, ``make four-state-top``, ``make netlist-smoke`` and ``make
       io-check`` at b77ac3f (``runs/2026-12-21-release-checks.md``, ``runs/2026-12-21-coverage-host.md``)
     - 97.2% of the whole RTL's lines (96.3% of the core's); four-state pass on the core with no unknown value;
       the device's four-state run with the firmware running has no unknown value (6,966,151 samples); the
       netlist's smoke run equal to the RTL's line for line (15,318 checks); the routed shell's I/O cells pass
   * - Bitstream size and ``ecpmulti`` layout
     - ``make flash-image`` on seed 1 of run 18 (``flash_layout.rst``)
     - 2,277,995 bytes uncompressed in a 3 MB region, boot addresses and jump target read back

The other unit testbenches and the out-of-context runs of the link, analysis and channel units are given in
``link.rst``, ``units/analysis.rst``, ``units/channel.rst`` and their run records. The rejoin runs model the
dump and fit as a commit 6.7 ms after each boundary, 0.7 ms sooner than the firmware's 7.39 ms in the fit's
slowest case, so their rejoin times are short by up to that much. The argument above holds with the firmware's
figure. ``make wideband-run`` at 5028f26 closes the loop on a 27 MHz downlink, where
the fit phases 48 of its chosen channels (``runs/2026-12-20-wideband.md``).

The top-level runs that failed at 953424d and 02163ef were resolved as follows.

- ``reset_dp`` and ``reset_dp_alone``: after a ``dp_clk`` reset the beam stayed idle until ``free_count`` passed
  the value that ``beam_time`` held before the reset, because ``output_link`` took its start point from the
  synthesis bank's first strobe after the release, before that register was updated (8,847 samples of the
  replayed second never came). The output link now starts from the first sample marked ``beam_valid``.
- ``reset_dp_alone``: the superframe cut by ``dp_rst`` alone is the behaviour specified under Resets, and the case
  now checks that exactly one is cut.
- ``stall``: the testbench expected no realignment after an idle superframe, where the receiver realigns as
  specified above. The case now checks for exactly one realignment.

Not yet run: the top-level testbench at the specification's integration lengths or across the epoch wrap, the CPU
(not built) and anything on hardware.
