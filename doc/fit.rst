Weight fit
==========

The fit in ``fw/fit`` turns each integration's cross-spectra into new coarse delays, channel weights and admit
changes. It is C99 in integer arithmetic only, so the host build that the model calls (``build/fit/libfit.so``)
and the CPU build for rv32im compute the same bits. Firmware reads an antenna's 256 channels of the idle bank,
calls ``fit_measure`` for it, and after all six calls ``fit_update`` with the bank's stamp, the applied admit
mask and the frame at which its commit will apply. ``fit_weights`` then gives each antenna's 256 weight rows
for the shadow bank. Between boundaries firmware calls ``fit_poll``, which only acts when the beam is empty.

Measurement
-----------

Each antenna's cross-spectrum ``C_i(k) = sum conj(Y_i) S_i`` is fitted to a residual delay and a phase,
``arg C_i(k) = phase - f_k delay`` with ``f_k`` the channel's signed centre frequency (channels 128 to 255
negative). A positive residual means the antenna must be delayed further to line up with the others. We take
these steps.

- A block exponent shifts the 36-bit values so that the largest part fits 14 bits. Powers then fit 29 bits and
  every sum below fits 64 bits.
- The noise floor is the lower quartile of the channel powers divided by 0.2877, the quartile of an
  exponential distribution. A signal in up to three quarters of the channels leaves it unchanged.
- The sum of ``C(k+1) conj(C(k))`` over neighbouring channels gives the slope, and so the residual delay to
  within the wrap at plus or minus 128 samples.
- Each channel is turned back by that slope, using the nearest entry of the sine table (a multiple of 2^-10
  turn) in 32-bit arithmetic. The coherence is the power of the sum of the turned channels over 256 noise
  floors, so noise alone gives about one. The phase of the sum is the common phase.
- Channels more than 16 times the floor enter a weighted least-squares fit of phase against channel, weighted by
  their power less the floor. The threshold keeps noise channels out, because a noise channel far from the
  signal would outweigh the signal in the slope. Only these channels get a CORDIC phase, to which the
  remainder of the table rotation is added back, so the coarse rotation costs no accuracy. The fit gives the
  fine delay and the phase at the weighted mean channel, and the phase at DC follows from the two.
- Up to 64 chosen channels (``FIT_PHASE_CHANNELS``) all enter the fit. When more are chosen, 48 of them
  (``FIT_SPREAD_CHANNELS``) are fitted, because a CORDIC phase for every one would take the update over its
  time allowance. They are spread evenly over the list of chosen channels in frequency order, at positions
  ``round(n (count - 1) / 47)`` for n from 0 to 47. The first and last chosen channels are always kept, so
  the fit spans the whole signal, and since 47 is odd no position is a tie and the choice is symmetric
  about the middle of the list.

Phases come from a 30-step CORDIC in units of 2^-32 of a turn, and cosines and sines from a quarter-wave table
of 257 entries (2^30 full scale) built by CORDIC at ``fit_init`` with linear interpolation, which is good to
5 x 10^-6. The coarse derotation reads the same entries at 2^15 through a table of sines over a turn and a
quarter, also built at ``fit_init``. Its entries are 32 bits wide, because the axes' 2^15 does not fit 16 bits
and a test for them would cost two instructions on every channel. Divisions are 64-bit integer divisions, which the rv32im build
takes from libgcc. No floating point is used anywhere, so there is no soft-float code on the CPU and no libm
difference between the builds.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Unit and width
   * - Delay, residual and total
     - 2^-16 sample, int32 (the unit of ``NOMINAL_DELAY`` and ``OFFSET_DELAY``)
   * - Phase
     - 2^-32 turn, uint32, wrapping (registers keep the upper 16 bits)
   * - Phase rate
     - 2^-32 turn per frame, int32
   * - Coherence
     - 2^-8, uint32
   * - Weighted mean channel
     - 2^-8 channel, int32
   * - Frames
     - 0 to 624,999, differences taken across the epoch wrap

Accuracy of the channel fit
---------------------------

A channel whose cross-spectrum has a signal-to-noise power ratio rho has a phase error of ``1 / sqrt(2 rho)``
radians rms. A chosen channel is over 16 floors, so rho is at least 15 and the error at most 0.18 rad
(10.5 degrees). With S channels of equal weight at signed channels k_n, the least-squares slope gives the delay
to ``sigma_delay = 256 sigma_phase / (2 pi sqrt(sum (k_n - mean k)^2))`` samples and the phase at the weighted
mean channel to ``sigma_phase / sqrt(S)``. A residual phase error of theta (rad) in one antenna lowers the
combined power by about the mean of theta^2 over the band, which is ``4.34 theta^2`` dB. The 0.3 dB of the
specification therefore allows 0.069 rad^2, or 15 degrees rms.

The table gives these figures at the threshold (rho = 15) for a signal over 191 channels, the widest that the
quartile floor allows, with the residual error taken over the signal's whole band.

.. list-table::
   :header-rows: 1

   * - Channels fitted
     - sqrt(sum (k_n - mean k)^2)
     - Delay error (sample)
     - Phase error at the mean channel
     - Error over the band
     - Loss
   * - all 191
     - 762
     - 0.0098
     - 0.76 degrees
     - 1.07 degrees
     - 0.0015 dB
   * - 48 spread over the 191 (the rule above)
     - 388
     - 0.019
     - 1.51 degrees
     - 2.12 degrees
     - 0.0059 dB
   * - the first 48 of the 191 (a bad choice)
     - 96
     - 0.078
     - 1.51 degrees
     - 9.96 degrees
     - 0.13 dB
   * - 64 in a band of 64 channels
     - 148
     - 0.050
     - 1.31 degrees
     - 1.85 degrees
     - 0.0045 dB

The spread subset doubles the delay error of the full set, as fitting a quarter of the channels over the same
span must, and stays about fifty times inside the loss that the specification allows. The tracking loop
filters these errors further (a quarter of the delay error and half of the phase error per integration).
A subset over part of the span would lose most of the lever arm. ``tests/fit/test_wideband.py`` measures the
spread on 200 fits of a signal in 180 channels against the formula for the chosen positions and fails on a
build that fits the first 48 channels (4.6 times the expected delay error).

Tracking
--------

The fit keeps for each antenna a model of its total delay (coarse plus fine), its phase at DC at a common
reference frame and its phase rate. It also remembers the last three commits, so it knows the delay and phase
that the weights applied, averaged over the integration that is being fitted. The measured delay and phase are
those averages plus the residuals, and they refer to the middle of the integration. The model is then updated as
an alpha-beta filter.

- The delay moves by a quarter of its error.
- The phase at the signal's mean channel moves by half of its error, and the phase at DC follows the delay step
  there, so noise in the slope does not leak into the phase where the signal is.
- The rate moves by an eighth of the phase error per integration length.
- The first fit after an admission uses the whole error and leaves the rate alone.
- A member whose coherence is under 10 is not updated in that integration.

A commit carries the model at the middle of the integration that follows the commit frame. The coarse delay is
the total rounded to a sample (clamped to 0 to 2,047), and the weight of channel k is
``128 exp(j 2 pi (phase - f_k fine))`` rounded to nearest in 9-bit I and Q, so the fine delay (at most half a
sample) is a phase slope across the channels. The phasor is taken from the table every 32 channels and turned
by a CORDIC step in between, which stays within 10^-3 LSB of the direct value, so only near-ties round apart.
Every antenna gets new weights at every commit, an antenna outside the beam too, so its weights keep turning at
its rate.

Common mode
-----------

Every update ends by removing the common mode. Over the antennas that have saved offsets and are in the
applied admit mask or admitted by this update, it forms the mean of ``delay - NOMINAL_DELAY - OFFSET_DELAY``,
the same for phase and the mean phase rate, and subtracts them from all six antennas. An antenna's offsets are
saved when it has been fitted six times in the beam. Saving adds a term that is zero, so the mean does not move.
A member that drops out takes its term with it, and an antenna outside the beam is never counted.

The beam's group delay is the members' mean of applied plus geometric delay, so with the mean held it is the
members' mean of saved offset plus geometric delay. The saved offsets agree to the fit's noise at the time they
were saved (about 0.1 sample here), so a change of members moves the beam by that spread over the number of
members. A joining antenna counts from the update that admits it. Its fresh fit is noisier than a tracked one,
and counting it only from the next update let the beam follow that noise for one integration (0.27 sample in
the common-mode run before this rule).

Acquisition
-----------

``fit_acquire`` makes the first valid antenna the reference and admits it alone. The others are correlated
against it. They step their coarse delays over 0 to 1,920 in steps of 128 with the reference at 0, then stay at
0 while the reference steps over 128 to 1,920, 31 positions in all. Each step's commit also moves the
integration anchor to 16 frames after the step, so that no integration holds frames of two positions and none
is lost to the prototype window. An integration counts for a step only if it lies on the step's grid, that
is, its number is not all ones and its first frame is the anchor plus its number times the integration length,
modulo the epoch. This holds over a ``dp_clk`` reset, after which the frames resume anywhere in the epoch and the
accumulators step the integration number over the grid points that passed. For each antenna the position with the highest coherence is kept with its
residual delay and phase. At the end the delays are shifted so that the smallest total is zero and the
reference's offsets are saved. The others are admitted by the returning-antenna rule at the next boundary,
where they are fitted against the reference at their new delays.

A channel decorrelates at a residual of about 256 samples and the slope wraps at 128, so the 128-sample grid
keeps some position within 64 samples of the truth. Relative delays beyond 1,984 samples leave up to 127.

Admission and restarts
----------------------

- An antenna that is valid but not admitted is fitted only if its ready frames are at least half the
  integration and its coherence reaches 10. It is then admitted with weights from that fit alone, whatever its
  stored model held. It must also be valid when the fit runs, because an antenna lost late in an integration
  has enough ready frames from before the loss, and admitting it then would let it rejoin on those weights when
  it returns (the hardware clears the admit bit only where valid falls).
- When no antenna is in the beam, ``fit_poll`` admits the lowest valid antenna at once on its model weights
  (its last committed weights advanced at its rate, or the nominal delay and phase if it was never fitted). The
  others then join by the rule above.
- After a CPU reset, ``fit_restore`` rebuilds each antenna's model from its coarse delay, the active weight bank
  (the slope and phase of the weights) and its kept offsets, with the rate at zero.

Footprint and time
------------------

The rv32im build (``make fit-rv32``, gcc 14.2 with picolibc, ``-O2``) has 14,972 bytes of code, 6,148 bytes of
tables and a 744-byte state. ``fit_measure`` uses 3,184 bytes of stack and the deepest function it calls
(``scale_half``) another 80, and the other entry points use under 120 bytes.

``tests/fit`` holds a small RV32IM instruction-set simulator of our own, which runs the rv32im build on a
harness (``tests/fit/harness.c``) and compares its state, commit and weight rows with the host build's, byte for
byte, on two tracking updates, an admission and three acquisition steps including the last. They agree. A
tracking update of six antennas with their 1,536 weights is the figure that the time budget uses, and the
specification allocates F = 5.4 ms to it, which is 324,000 instructions at 60 MHz and one instruction a clock
(this also covers the bus writes of the weights). ``make fit-count`` runs the budget's case (a signal in 15
channels), a signal in 191 channels, noise alone and a sweep of centred bands from 32 to 160 channels, and
fails if any of them takes more than 324,000 instructions. ``test_rv32.py`` checks the budget's case and the
191-channel case against the same figure. ``make fit-profile`` adds the instructions of each function.

The table gives ``make fit-count`` at 12951aa, before the first rework for time, at 171a3fb, the last
bit-identical rework, and at 5028f26, with the phased channels capped.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12951aa
     - 171a3fb
     - 5028f26
   * - Tracking update, signal in 15 channels (the budget's case)
     - 403,060 instructions, 6.72 ms
     - 225,604 instructions, 3.76 ms
     - 218,530 instructions, 3.64 ms
   * - Tracking update, signal in 191 channels
     - 801,991 instructions, 13.37 ms
     - 444,730 instructions, 7.41 ms
     - 279,550 instructions, 4.66 ms
   * - Tracking update, noise alone
     - 316,523 instructions
     - 199,318 instructions
     - 191,752 instructions
   * - Slowest case of the sweep
     - not run
     - 406,395 instructions (160 channels)
     - 283,798 instructions (64 channels), 4.73 ms
   * - Code (``fit.o`` text)
     - 9,948 bytes
     - 14,528 bytes
     - 14,972 bytes
   * - Tables and flags (``fit.o`` bss)
     - 1,032 bytes
     - 3,592 bytes
     - 6,152 bytes
   * - Stack of ``fit_measure`` and its callees
     - 4,224 bytes
     - 3,216 bytes
     - 3,264 bytes

The sweep at 5028f26 and at 171a3fb, in instructions per update:

.. list-table::
   :header-rows: 1

   * - Centred band
     - 171a3fb
     - 5028f26
   * - 32 channels
     - 256,810
     - 236,603
   * - 48 channels
     - 271,208
     - 262,299
   * - 56 channels
     - 283,259
     - 272,853
   * - 64 channels
     - 295,495
     - 283,798
   * - 65 channels
     - 294,070
     - 270,153
   * - 80 channels
     - 307,910
     - 274,330
   * - 96 channels
     - 331,072
     - 275,232
   * - 128 channels
     - 368,481
     - 274,268
   * - 160 channels
     - 406,395
     - 280,042

The slowest update is now a signal in exactly 64 channels, the most that are all phased. It takes 283,798
instructions (4.73 ms) and leaves 40,202 (12.4 %) of F, so the CPU may take up to 1.14 clocks per instruction
on average in the worst case we found and 1.48 in the budget's case. R + D + F comes to 6.3 ms in the budget's
case and 7.4 ms in the slowest, against the 19.7 ms of half the shortest integration.

Each chosen channel needs its own CORDIC phase, about 160 instructions with the 30 steps, and no bit-identical
form of it was found that cuts that cost by the two thirds that a signal in 191 channels would need. The cap
therefore trades accuracy for time only where accuracy is plentiful, when more than 64 channels are chosen,
and the fit is bit-identical to 12951aa's wherever 64 or fewer are chosen. The first pass over the channels
lists the chosen ones with their derotated parts and table remainders. The CORDIC then runs over the list, or
over the 48 spread entries when the list is longer. Three bit-identical changes paid for the extra pass and
brought the 64-channel case under 90 % of F.

- The quartile select takes its first pivot as the second smallest of seven samples spread over the powers,
  which lies near the lower quartile, so the first partition leaves little to search. Any pivot gives the
  same value at the rank. This saved about 1,400 instructions per antenna at 64 channels.
- The scaling pass takes four channels per iteration. Each neighbour product part is over -2^29 and at most
  2^29, so a pair of them biased by 2^30 - 1 lies in 0 to 2^31 - 1, and two pairs add in 32 bits before the
  64-bit sums.
- The coarse phasor table has 32-bit entries, so the axes need no test.

The earlier reworks saved time as follows.

- One pass over the spectrum scales each channel with two 32-bit shifts, stores its two parts side by side in
  16 bits and adds its power and its products with the channel before.
- The block exponent comes from the OR of the magnitudes, which has the length of the largest.
- The derotation takes its phasor from a table of sines over a turn and a quarter, so the cosine is the entry
  a quarter turn on, and steps its angle by one addition per channel.
- The least squares take one pass over the list for the raw sums of w, w k, w k^2, w r and w k r (k the channel,
  r its phase). The centred sums of the fit follow from them exactly in 64 bits, every term staying under 2^54.
- The vectoring CORDIC is unrolled and starts from minus the sum of its arctangents, so only a positive step
  adds. From step 16, where y >> i can only be 0 or -1, x no longer moves by more than 13 in all, so while its
  low 16 bits cannot carry the remaining steps leave x alone and give the same angle.
- The quartile select scans with pointers, one slot before the powers being reserved for the right-hand scan.
- The weight loop runs 31 CORDIC steps after each table phasor with no test per channel. For a step within 30
  degrees, as every fine delay inside the line gives, each turn takes the high words of its four products,
  which are at most 2 short of the result, and bits 30 and 31 of the low words, which fix it.

The counts depend on the data through the CORDIC's step directions and the select's pivots, so they are the
figures of these spectra, not a bound over every input. The phased channels are bounded, at 64 per antenna,
so the spread between inputs is a few thousand instructions and not the 150,000 of a signal's width.

Bit-identity is checked in two ways. ``make fit-compare`` builds 12951aa's ``fit.c`` as a reference library
(``FIT_REFERENCE`` selects another commit) and runs every test in ``tests/fit`` with each call made on both
builds from the same inputs, failing on any difference in a return value or in any byte written through a
pointer. It adds ``tests/fit/lockstep_random.py``, 1,200 measurements of eight kinds of spectrum (36-bit noise,
narrow signals of up to 55 channels, values under 2^14, 51-bit values, lone negative powers of two and
others), 60 restored states with three updates, polls and weight rows each, a full acquisition, 800 weight rows
of arbitrary models (every second one inside the delay line), 100 restores and 2,000 phasors and vector angles.
None of these inputs chooses more than 64 channels. ``make fit-arithmetic`` checks the two shortened steps
apart from the fit. The CORDIC is compared with the full 30-step one on every vector a derotated channel can
give it (both parts within 23,171, times 2^14) and on 2 x 10^8 random vectors, and the weight turn with the
64-bit products on 10^9 random phasors and steps. ``tests/fit/test_stream.py`` in ``make fit-test`` runs two
short closed-loop runs over the model and compares a digest of every fit call's inputs and outputs with
``tests/cases/fit/stream.json``, which ``make fit-stream`` recorded with the 12951aa build. These are an
acquisition at 1,024-frame integrations through to admission and tracking (477 calls) and all six links lost
and back at 2,048 frames (102 calls). The narrow closed-loop records below were made before the reworks and
still stand, because the fit gives the same bits on them.

The tests that choose more than 64 channels are marked ``wideband`` (``test_measure_wideband_signal``,
``test_wideband_update_is_bit_exact`` and ``tests/fit/test_wideband.py``). Under ``make fit-compare`` they run on
this build alone, because the reference build phases every chosen channel. Their reference is
``tests/cases/fit/wideband.json``, digests of 28 measurements of flat signals of 65 to 191 channels and of the
191-channel update with its weights, which ``make fit-wideband`` recorded with the capped build once the
accuracy test passed on it. The rv32im build agrees with the host build on the 191-channel update.

Closed-loop model
-----------------

``model/closedloop.py`` runs the bit-exact model around the host build. It processes frames in chunks of up to
208 frames (the firmware's one-millisecond poll), split at integration boundaries and commit frames. Each chunk
builds every antenna's delay-line output slot by slot from the delays in force, so a delay step applies from
slot 192 f as in the contract, derives each frame's ``valid_i`` from the ``rx_valid`` of every slot its window
reads, runs ``bank.analysis`` and ``combiner.combine``, clears an antenna's admit bit in the frame where its
valid falls, and feeds ``combiner.Accumulator``. At each boundary the fit is called on the integration and its
commit is applied a fixed number of frames later, which models the dump and the fit (D + F). The beam is
synthesized only for measurements, with frozen settings.

``model/signals.py`` generates the antennas. A QPSK downlink at 1.25 Msym/s with root-raised-cosine pulses
(roll-off 0.35, 1.69 MHz wide) sits on a carrier at +5.2 MHz, and each antenna sees it at its own fractional
delay, carrier phase and fringe rate in independent Gaussian noise of 20 LSB rms per part, rounded and saturated
to 8 bits. The occupied band spans about eleven channels, so the phase slope that gives the delay is measured
across several channels.

We run at -16 dB SNR per antenna over the 40 MHz band, about -2.3 dB in the occupied band, so the signal is
under the noise in every antenna. The weakest fit is acquisition, where an antenna is correlated against the
reference alone for one integration, so we chose the SNR for it. With 2,048-frame integrations the position
each antenna keeps has a coherence of at least 176 in the convergence run, against about one for noise and a
detection threshold of 10, and positions two or more steps away reach at most 39, so the largest coherence
picks the right step with a wide margin. Lower SNRs were not run. Tracking fits correlate against five
antennas and are stronger.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
     - Result
   * - ``make convergence-run`` at 4cd311a (``runs/2026-12-20-convergence.md``)
     - eight seeds, all six antennas found and admitted one integration after the 31 of acquisition, beam
       within -0.006 to +0.001 dB of ideal, carrier phase errors under 1 degree, total delays within 0.19
       sample of each other
     - pass
   * - ``make common-mode-run`` at dc7c800 (``runs/2026-12-20-common-mode.md``)
     - group delay within -0.017 to +0.072 sample of the held value over 66 integrations with five loss events,
       a firmware restart with one antenna out and an all-lost rebuild without one antenna; beam within
       0.012 dB of ideal at every checkpoint
     - pass
   * - ``make rejoin-run`` at dc7c800 (``runs/2026-12-20-rejoin.md``)
     - admitted 0.703 and 1.703 integrations after the return at 8,192 frames, 0.508 and 1.508 at the scaled
       longest, the first antenna back to an empty beam 176 and 117 frames after its first valid frame,
       carrier phase within 5.6 degrees after every rejoin
     - pass
   * - ``make rejoin-longest-run`` at 0e2ded9 (``runs/2026-12-20-longest-rejoin.md``)
     - the worst case at 208,334 frames unscaled, admitted 1.508 integrations after the return, carrier phase
       5.7 degrees, 30 minutes
     - pass
   * - ``make fit-test`` at 5028f26
     - 39 tests, including the rv32im build against the host build in the simulator, the two closed-loop
       streams against their recorded digests and the wideband tests against theirs
     - pass
   * - ``make fit-compare`` at 5028f26 against 12951aa
     - 34 tests and 5 random-input tests with every call on both builds, no difference, and the 5 wideband
       tests on this build alone
     - pass
   * - ``make fit-arithmetic`` at 5028f26
     - 2,347,673,649 CORDIC vectors and 10^9 weight turns, none differing from the full forms
     - pass
   * - ``make fit-count`` at 5028f26
     - budget's case 218,530 instructions, signal in 191 channels 279,550, slowest case of the sweep 283,798
       (64 channels), 12.4 % under F
     - pass
   * - ``make wideband-run`` at 5028f26 (``runs/2026-12-20-wideband.md``)
     - two seeds of a 20 Msym/s downlink (27 MHz, about 173 channels) at -6 dB SNR and 1,024-frame
       integrations, all six admitted, 140 to 146 channels chosen in every fit of the last four
       integrations, beam -0.001 and +0.002 dB from ideal, carrier phase errors under 0.5 degree, 2 minutes
     - pass

Not run
-------

- The rejoin at the longest integration unscaled in its other cases (a return with half an integration left,
  all six lost), which the scaled run covers.
- The fit on the CPU itself and its cycle count. The simulator counts instructions only and checks the
  instruction set's semantics as we wrote them.
- ``make fit-compare`` and ``make fit-arithmetic`` in CI. They run outside ``make test`` because they repeat
  every fit test on two builds or take about nine minutes, and CI keeps the stream digests of ``make fit-test``
  instead.
- Signals that fill more than three quarters of the band, which would raise the noise-floor estimate and leave
  the channel fit empty (the fit then keeps the slope from neighbouring channels).
- Antennas with different SNRs. Weights are kept at unit magnitude, which is ideal only for equal SNRs.
- The wideband closed loop beyond two seeds, 1,024-frame integrations and -6 dB SNR over the band. At lower
  SNRs fewer channels pass the threshold, and the cap is not reached.
- Bounds on the instruction count over every input. The sweep covers centred flat bands, and a signal whose
  chosen channels number exactly 64 is the slowest case found.
