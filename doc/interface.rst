Interface and data formats
==========================

This note fixes what crosses between units and what the testbench and the model exchange. Every unit
is written against it, and the model in ``model/`` computes exactly the arithmetic given here.

Conventions
-----------

- Complex samples are two's complement, real part in the upper half of the word (``{re, im}``).
- ``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s`` for ``s >= 1`` and ``x`` for ``s = 0`` (round half up, arithmetic
  shift). ``sat_b(x)`` clamps to ``[-2^(b-1), 2^(b-1)-1]``. Every requantization point is ``sat(rnd())``.
- Products and sums between requantization points are exact. Their order of evaluation is free.
- All processing after the elastic FIFOs runs on ``dp_clk`` (120 MHz). The timebase issues ``sample_stb`` on one
  clock in three. Every sample stream is qualified by ``sample_stb``, every channel stream by its own valid strobe.
- Active-high, synchronously released resets named ``<domain>_rst``. A port never accepts a transfer while the
  logic behind it is in reset.

Timebase
--------

The timebase counts samples in the ``dp_clk`` domain from the synchronized station 1 PPS.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sample_stb``
     - 1
     - one clock in three, the sample slot
   * - ``sec_count``
     - 26
     - sample count within the second, 0 to 39,999,999
   * - ``epoch_count``
     - 27
     - sample count within the three-second epoch, 0 to 119,999,999
   * - ``free_count``
     - 32
     - free-running sample count, wraps at 2^32, never loaded from the PPS
   * - ``frame_stb``
     - 1
     - ``sample_stb`` where ``epoch_count`` is a multiple of 192
   * - ``frame``
     - 20
     - ``epoch_count / 192``, 0 to 624,999
   * - ``time_valid``
     - 1
     - the counts follow the PPS
   * - ``link_due``
     - 26
     - ``sec_count + 2 - LINK_LATENCY`` of the current slot modulo the second, for the link receivers,
       loaded with ``sample_stb``

All counts change together on ``sample_stb`` and hold the number of the current sample slot. Delay-line and
output-buffer addresses come from ``free_count``, so that the epoch wrap (120,000,000 is not a power of two)
never jumps an address. ``epoch_count`` sets frame and rotation phase, and ``sec_count`` sets alignment and time
tags.

The counts start at the first PPS edge after ``dp_rst``, with the strobe of sample 0 of that second four
``dp_clk`` cycles after the synchronized edge at the timebase's outputs. There is no strobe before it. Every unit
takes these signals through one register stage of ``combiner_core``, so at a unit's ports each of them comes one
``dp_clk`` cycle later (five cycles after the edge), and all units see the same cycle.

A PPS edge within one cycle of its expected place is accepted, a missing edge leaves the counts running, and
the counts restart on the second of two misplaced edges in a row. The second of the epoch is kept outside
``dp_rst``. A write of ``epoch_second`` (``epoch_write`` high for one ``dp_clk`` cycle) sets the second that
starts at the next PPS.

Link format
-----------

Input and output links share one format. A link has three data lanes and a forwarded 150 MHz clock. Each lane
carries 8b/10b symbols at 300 Mb/s, bit ``a`` first, the rising-edge bit of each clock first. A frame is nine
columns of three symbols (one per lane), 45 link clocks, and carries 12 samples.

.. list-table::
   :header-rows: 1

   * - Column
     - Lane 0
     - Lane 1
     - Lane 2
   * - 0
     - K28.5 in frame 0 of a superframe, K28.1 in frames 1 to 3
     - control byte 2f
     - control byte 2f+1
   * - 1 to 8
     - sample bytes
     - sample bytes
     - sample bytes

Sample bytes run column by column and lane 0 to 2 within a column, so sample ``s`` of the frame is bytes ``2s``
(I) and ``2s+1`` (Q). A superframe is four frames (48 samples, 1.2 us) and carries eight control bytes ``c0`` to
``c7`` (``f`` is the frame within the superframe).

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - c0, c1, c2
     - ``sec_count`` of the first sample of the superframe, bits 7:0, 15:8, 23:16
   * - c3
     - bit 7 data valid, bits 6:2 zero, bits 1:0 ``sec_count`` bits 25:24
   * - c4
     - source status (bit 0 reference locked), other bits zero
   * - c5, c6
     - zero
   * - c7
     - CRC-8 of c0 to c6, polynomial x^8 + x^2 + x + 1, initial value zero, c0 first, MSB first

A superframe with the data-valid bit clear is idle and its sample bytes are D0.0. Superframes follow each
other without gaps and need not start on a second. ``sec_count`` wraps from 39,999,999 to 0 within a superframe
where the second ends.

Lanes 1 and 2 arrive within -5 to +4 bits of lane 0 at the IDDR outputs. A receiver uses the bits fixed at zero
(c3 bits 6:2, c4 bits 7:1, c5 and c6) to find a lane that is a few bits off, so a source must send them as zero.

Sample streams
--------------

Each link receiver presents one aligned sample per antenna on every ``sample_stb``. The sample taken by the
digitizer at ``sec_count`` n is presented when the timebase ``sec_count`` equals n + ``LINK_LATENCY``.
A superframe whose control column fails (check byte, a control symbol, or a count of a second or more), an
idle superframe and a sample with a code error are presented with ``rx_valid`` low, and the receiver then aligns
again on the next superframe that carries data and passes its checks.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``rx_sample``
     - 16
     - ``{I, Q}``, zero while ``rx_valid`` is low
   * - ``rx_valid``
     - 1
     - antenna aligned and its data valid

The coarse delay line writes ``rx_sample`` at address ``free_count[10:0]`` and reads the sample written
``DELAY_LATENCY + delay`` slots earlier, ``delay`` from 0 to 2,047 (the read comes before the write within the
sample slot, so a delay of 2,047 reads the word about to be overwritten). Its output ``dl_sample`` is qualified by
``sample_stb``. ``dl_valid`` is the ``rx_valid`` stored with the sample read, and it is held low for the first
2,048 sample slots after ``dp_rst`` while the line refills. ``dl_sample`` is zero while ``dl_valid`` is low.

Analysis bank
-------------

Let ``x[t]`` be the delay-line output of one antenna at ``epoch_count`` t, extended across epochs. Frame ``m``
ends with sample ``T_m = 192 m + 191``. With the prototype ``h[n]``, n from 0 to 3,071 (18-bit signed, file
``rtl/common/proto_coef.hex``, generated by ``model/prototype.py``):

- ``v_m[r] = sum over p = 0..11 of h[r + 256 p] x[T_m - r - 256 p]``, exact, separately for I and Q.
- ``u_m[q] = sat17(rnd(v_m[(T_m - q) mod 256], FIR_SHIFT))`` for q = 0 to 255. This index is the rotation
  that keeps every channel phase-continuous across frames, with a period of four frames.
- ``X_m = FFT17(u_m)``, defined below. The output stream gives ``X_m`` in bit-reversed order, so output position
  ``p`` holds channel ``k = bitrev8(p)``.
- The channel sample is ``sat8(rnd(X_m[k], an_shift))`` for each of I and Q, ``an_shift`` per antenna (0 to 15).

Each bank serves two antennas and gives antenna 0's 256 points and then antenna 1's in one frame period.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``an_valid``
     - 1
     - one point
   * - ``an_antenna``
     - 1
     - antenna within the bank
   * - ``an_position``
     - 8
     - FFT output position, channel ``bitrev8(an_position)``
   * - ``an_frame``
     - 20
     - frame number ``m``
   * - ``an_data``
     - 16
     - ``{I, Q}``
   * - ``an_frame_valid``
     - 1
     - ``valid_i`` of the frame, the same on all its points

Fixed-point FFT
---------------

``FFT17`` is a 256-point radix-2^4 decimation-in-frequency transform on 17-bit I and Q. Index the input as
``n = 128 n1 + 64 n2 + 32 n3 + 16 n4 + 8 n5 + 4 n6 + 2 n7 + n8`` and the output as
``k = k1 + 2 k2 + 4 k3 + 8 k4 + 16 k5 + 32 k6 + 64 k7 + 128 k8`` (all digits 0 or 1). Stage ``s`` (1 to 8) sums
over ``n_s`` and produces ``k_s``. Each butterfly gives ``(a + b + 1) >>> 1`` and ``sat17((a - b + 1) >>> 1)``,
where only ``a = 65535, b = -65536`` saturates. After the butterfly each stage applies one rotation
``W_M^e = exp(-j 2 pi e / M)``.

.. list-table::
   :header-rows: 1

   * - After stage
     - Rotation
     - Arithmetic
   * - 1, 3, 5, 7
     - ``W_4^(n2 k1)``, ``W_4^(n4 k3)``, ``W_4^(n6 k5)``, ``W_4^(n8 k7)``
     - exact (swap and negate, ``-(-65536)`` saturates to 65535)
   * - 2
     - ``W_16^((2 n3 + n4)(k1 + 2 k2))``
     - constant, 14 fractional bits
   * - 6
     - ``W_16^((2 n7 + n8)(k5 + 2 k6))``
     - constant, 14 fractional bits
   * - 4
     - ``W_256^(n' (k1 + 2 k2 + 4 k3 + 8 k4))``, ``n' = 8 n5 + 4 n6 + 2 n7 + n8``
     - general, 16 fractional bits
   * - 8
     - none
     -

A rotation by ``W_M^e`` with cosine and sine ``c = round(2^F cos(2 pi e / M))`` and
``s = round(2^F sin(2 pi e / M))`` maps ``(a, b)`` to ``sat17(rnd(a c + b s, F))`` and
``sat17(rnd(b c - a s, F))``. For F = 14 the constants are (16384, 0), (15137, 6270), (11585, 11585),
(6270, 15137), (0, 16384), (-11585, 11585) and (-15137, -6270) for e = 0, 1, 2, 3, 4, 6 and 9. For F = 16 the
cosine of e = 0 is 65536, so the general multiplier takes an 18-bit twiddle. The output is
``X[k] = DFT(u)[k] / 256`` within rounding.

The inverse transform is ``IFFT17(z) = swap(FFT17(swap(z)))`` with ``swap(a + jb) = b + ja``, so it is the same
hardware with I and Q exchanged at its ports, and ``IFFT17(Z)[q]`` approximates ``sum over k of Z[k] exp(+j 2 pi k q / 256) / 256``.

Corner turn
-----------

The corner turn reads one channel of all six antennas in natural channel order 0 to 255, one channel every two
clocks, for the frame that the banks wrote in the previous frame period.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``ct_valid``
     - 1
     - one channel of all antennas
   * - ``ct_channel``
     - 8
     - channel k
   * - ``ct_frame``
     - 20
     - frame number m
   * - ``ct_data[6]``
     - 16 each
     - ``{I, Q}`` of ``X_i(k)``
   * - ``ct_valid_mask``
     - 6
     - ``valid_i`` of frame m, bit i for antenna i

Weights, combiner and accumulators
----------------------------------

A weight is 18 bits, ``{w_re[8:0], w_im[8:0]}``, 128 being unity. Row ``256 b + k`` of antenna i's table holds
bank b, channel k of the beam. Rows 512 to 639 are reserved for the second beam.

- ``Y_i(k) = sat8(rnd(w X, 7))`` for each of I and Q of the exact complex product (18 bits).
- ``member_i`` is ``admit_i AND valid_i``, both held for the whole frame.
- ``Z(k) = sum of Y_i(k) over members``, 11-bit I and Q, exact.
- ``S_i(k) = Z(k) - member_i Y_i(k)``, so a non-member is correlated against the members only.
- ``P_i(k) = conj(Y_i(k)) S_i(k)``, so ``re = yr sr + yi si`` and ``im = yr si - yi sr``, exact.
- ``C_i(k) = P_i(k)`` in the first frame of an integration and ``C_i(k) + P_i(k)`` after, 36-bit signed.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``cb_valid``
     - 1
     - one channel
   * - ``cb_channel``, ``cb_frame``
     - 8, 20
     - channel and frame
   * - ``cb_y[6]``
     - 16 each
     - ``{I, Q}`` of ``Y_i(k)``
   * - ``cb_z``
     - 22
     - ``{I, Q}`` of ``Z(k)``, 11 bits each
   * - ``cb_member``, ``cb_valid_mask``
     - 6, 6
     - antennas in Z, antennas valid in this frame

The synthesis bank takes ``cb_valid``, ``cb_channel``, ``cb_frame`` and ``cb_z``.

``valid_i`` of frame m is set only if antenna i's ``dl_valid`` was high for every sample slot of frame m's FIR
window, so a returning antenna enters the frames with a full history, and no frame is valid whose window begins
before the delay line has refilled. The analysis bank tracks this and carries the flag with the frame.

Integrations start at the frame whose number equals the register ``integration_anchor`` and follow each other
every ``integration_length`` frames (1 to 208,334), across the epoch wrap. Both registers are applied together.
The accumulators compare them with the timebase frame number. An integration's number is its grid index n from
the anchor. A schedule change that does not fall on the new anchor starts a short integration up to the anchor,
numbered all ones. The number is kept over every reset and advances over grid points that pass during a
``dp_clk`` reset, counted modulo the epoch (``accumulator_protocol.rst``).
A weight commit takes effect at the first frame boundary after the commit reaches ``dp_clk`` and the new bank
then serves whole frames only.

Synthesis bank
--------------

``W_m = IFFT17(Z_m << 6)``, the 11-bit Z sign-extended to 17 bits and shifted left by 6. The synthesis
prototype is ``g[s] = h[3072 - s]`` for s from 1 to 3,072. The beam at time t (in the same time base as ``x[t]``)
is

``b[t] = sat8(rnd(sum over the 16 frames m with 1 <= t - T_m <= 3072 of g[t - T_m] W_m[t mod 256], beam_shift))``

for each of I and Q, exact before the rounding. ``beam_shift`` is a register (0 to 63). The index
``t mod 256`` undoes the analysis rotation. The synthesis bank presents ``b[t]`` on ``sample_stb`` as
``beam_sample`` with ``beam_time`` = ``free_count`` value t, a fixed number of slots later.

Output link
-----------

The output buffer releases the beam sample of time t at ``free_count`` t + ``OUTPUT_DELAY`` and the framer sends
it in the link format above. The superframe count field is ``sec_count`` at release less the fixed latency
``LATENCY`` (mod 40,000,000), so the field is the input time of a zero-delay antenna. With the constants of
``fsc_pkg``, ``LATENCY = LINK_LATENCY + DELAY_LATENCY + CASCADE_DELAY + OUTPUT_DELAY``, where
``CASCADE_DELAY`` = 3,072 is the delay of the matched analysis and synthesis prototypes. The sum over channels
passes only lags that are multiples of 256, and with this alignment their weights are the prototype's
autocorrelation at multiples of 256. The raised-cosine design makes that zero except at lag 0 (under 10^-4 of the
main tap with the quantized coefficients), so the cascade is a delay of 3,072. (The
alignment ``g[s] = h[3071 - s]`` leaves the same 3,072 with side taps of 0.0037 at 256 either side, a phase ripple
of about one degree across each channel.) The expected beam
of a digitizer sample taken at ``sec_count`` n is therefore ``b[t]`` with
``t = n + LINK_LATENCY + DELAY_LATENCY + CASCADE_DELAY`` in epoch counts. The second framer sends
idle superframes on the reserved link.

Superframes start at the released slots whose ``epoch_count`` is a multiple of 48. The synthesis bank marks a
beam sample ``beam_valid`` when all sixteen frame terms of its sum come from whole frames and at least one of
those frames had a member antenna, so the history that refills after ``dp_rst`` and a beam with no member are
never marked. The output buffer keeps the mark with each sample. The data-valid bit of a superframe is set when
the timebase has time and the sample released just before the superframe's first was marked and written after
the last ``dp_rst``, and every sample that is not marked is sent as zero. The bit therefore rises one superframe
after the first marked sample and falls with the superframe after the last. c4 bit 0 is ``time_valid`` at
release. Beam sample t must be written at a ``free_count`` from t to
t + ``OUTPUT_DELAY`` - 1. A superframe cut short by a missing sample carries an invalid code in place of each
remaining sample symbol, and its check byte is inverted if it is still to be sent. Its control columns are sent
as usual. When the timebase starts or restarts on a PPS, and after ``out_rst``, the framers move their schedule
to the first released superframe start unless it already falls there, and the superframe in progress is cut
short in the same way. At the first PPS after a reset that superframe is idle. After ``out_rst`` both framers
start their own schedule at frame 0, so they send up to one frame without a comma (a symbol of zeros, then eight
of D0.0, about 300 ns) and then idle superframes. Their first comma is the K28.1 of frame 1 unless the move comes
first. At a restart of the counts on a misplaced PPS the words released before it are still sent, and the
superframe in progress on both links is cut where its samples end, like one cut by a missing sample. The two
columns (ten ``out_clk`` cycles) before the first superframe of the new counts are invalid codes in any case,
control columns included, even where they fall in a superframe still being sent, and none of that superframe's
columns is sent after them. Every column between the end of the cut superframe and the first superframe of the
new counts is an invalid code, control columns included, so no superframe lies between them. The reserved link
carries the beam's counts with the data-valid bit clear.

Register bus
------------

The register bus runs on ``cpu_clk``. A request is held until acknowledged, and read data is valid with the
acknowledge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
   * - ``bus_request``
     - 1
     - to slave
   * - ``bus_write``
     - 1
     - to slave
   * - ``bus_address``
     - 18
     - to slave, word address
   * - ``bus_write_data``
     - 32
     - to slave
   * - ``bus_acknowledge``
     - 1
     - from slave, one clock
   * - ``bus_read_data``
     - 32
     - from slave

.. list-table::
   :header-rows: 1

   * - Word address
     - Block
   * - 0x00000 to 0x000FF
     - global registers
   * - 0x00100 to 0x0017F
     - antenna registers, 16 words per antenna at 0x100 + 16 a
   * - 0x00200 to 0x002FF
     - accumulator control and stamps
   * - 0x10000 to 0x117FF
     - weight shadow tables, antenna a row r at 0x10000 + 1024 a + r
   * - 0x20000 to 0x25FFF
     - idle accumulator bank, antenna a channel k at 0x20000 + 1024 a + 4 k, words re[31:0], re[35:32],
       im[31:0], im[35:32] (upper words sign-extended)
   * - 0x30000 to 0x305FF
     - waiting receive frame of the host port
   * - 0x31000 to 0x315FF
     - transmit frame of the host port
   * - 0x3F000 to 0x3F0FF
     - not decoded on the bus, served by firmware to the host (``host_protocol.rst``)

The registers and their fields are listed in ``registers.rst``. Every access is acknowledged, a refused one
too, so the CPU never waits on a domain that is in reset. A cpu-side register or window acknowledges within four
clocks of the request, and the weight window in the fourth. A ``bridge`` register (``registers.rst``)
acknowledges when the ``dp_clk`` response returns, within 24 clocks, or at once with read data zero and
``ERROR.dp_access`` set while ``dp_rst`` is seen asserted. The accumulator control and stamps (0x00200 to
0x002FF) and the idle bank window are served by the accumulators' own crossing, and every other ``bridge``
register by the register block's bridge. Both follow this rule, a ``DUMP`` write included.

Commit timing
-------------

``COMMIT`` copies the commit registers' shadows and bit 0 into a holding register on ``cpu_clk`` and sends one
request to ``dp_clk``, so the weight bank swap crosses with the other registers and takes effect with them.
Values written after ``COMMIT`` go with the next commit.

- The request is seen in ``dp_clk`` in some clock c. It is applied at the first ``frame_stb`` after c (a request
  seen in a ``frame_stb`` clock waits for the next one). That ``frame_stb`` starts frame f, which is reported in
  ``COMMIT_STATUS``.
- Applied values act by frame number in every unit: ``DELAY`` from the delay-line output of slot
  ``192 (f + 1)``, the first new sample of analysis frame f + 1, because the line takes it in the last slots
  of frame f, ``AN_SHIFT`` from analysis frame f, the weight bank, ``ADMIT_SET`` and ``ADMIT_CLEAR`` from
  combined frame f, and ``BEAM_SHIFT`` from beam sample ``b[t]`` with ``t = 192 f`` on. The model places
  ``DELAY`` so, and ``commit_all`` in the testbench matches it together with the other registers.
- A change of ``INTEGRATION_LENGTH`` or ``INTEGRATION_ANCHOR`` stops the running integration at frame f without
  reporting it. The next one starts at the first boundary of the new schedule at or after f. After a ``dp_clk``
  reset, likewise, accumulation starts at the next boundary, so only whole integrations are reported.
- ``COMMIT_STATUS.pending`` is set by ``COMMIT`` and cleared when the combiner has started frame f on the new
  bank, so the new shadow bank is no longer read by any frame in the pipeline when firmware may write it.
- A request sent while ``dp_rst`` is asserted is captured by the ``dp_clk`` side, whose edge detector is
  outside every reset, and is applied at the first ``frame_stb`` after the release, which comes with
  ``time_valid``.

Contention
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``COMMIT`` while one is pending
     - refused, ``ERROR.commit_refused``, the pending commit is unchanged
   * - Weight write to a row of the active bank, or to the shadow bank while a commit is pending
     - dropped with ``ERROR.weight_refused``. Reads of either bank are always served.
   * - CPU weight write and combiner read in the same clock
     - never the same row, because the CPU writes only the bank that the combiner is not reading
   * - ``ADMIT_SET`` for antenna i in a commit applied at combined frame m to m + 2, where ``valid_i`` falls at
       combined frame m
     - the hardware's clear wins, the antenna stays out. Combined frame m reaches the combiner during timebase
       frame m + 2, and its fall clears the bit in the applied mask and in every recorded frame mask
   * - ``ADMIT_SET`` for antenna i in a commit applied after the fall, at combined frame m + 3 or later
     - the set wins. The antenna is admitted but is not a member while ``valid_i`` is low, and it becomes a
       member at the first frame in which ``valid_i`` is high again
   * - Bit set in both ``ADMIT_SET`` and ``ADMIT_CLEAR``
     - cleared
   * - ``W1C`` write and a new event on the same bit in the same clock
     - the bit stays set
   * - ``DUMP`` hold or release while a bank swap is in flight (from the boundary decision on the first channel
       of an integration to its first write)
     - waits until the swap is complete, then applies to the bank that has just become idle
   * - Integration boundary while the idle bank is held
     - the integration that has just ended is dropped and counted in ``DUMP_STATUS``, the active bank starts the
       next integration with writes, the held bank and its stamp do not change
   * - Idle bank read without a hold, at a bank swap
     - A read that arrives while the swap is in flight waits until it is complete and is served from the new
       idle bank, so the CPU never reads a bank with writes in flight. An entry is never torn, because word 0
       fetches all 72 bits. The stamps read before and after differ.
   * - Idle bank read and the accumulators' own read of the same RAM
     - the CPU takes the read port only in a clock where no channel read is due
   * - Words 1 to 3 of an entry read before its word 0
     - return the last fetched entry
   * - ``RELEASE`` with no hold, or ``HOLD`` while held
     - no effect
   * - ``FLASH_DATA`` or ``FLASH_WORD`` write during a transfer
     - ignored, firmware waits for ``FLASH_STATUS`` bit 0 to clear
   * - ``BOOT`` during a byte transfer or with chip select held low
     - refused, ``ERROR.flash_refused``
   * - Host register access during a flash erase or program
     - served between the firmware's flash steps. Another flash command or a reboot is answered busy
       (``host_protocol.rst``)
   * - ``TX_COMMIT`` without room, with a length outside 14 to 1,514, or during ``eth_tx_rst``
     - ignored, firmware checks ``TX_STATUS`` first
   * - ``RX_RELEASE`` with no frame waiting or during ``eth_rx_rst``
     - no effect

Resets at the ports
-------------------

Each domain's reset is asserted asynchronously and released on its own clock. The outcome of an access in the
first clock after a release is part of the contract and is tested for each reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports during the reset
     - First clock after the release
   * - ``link_rst[a]``
     - ``rx_valid`` low and ``rx_sample`` zero from the second ``dp_clk`` cycle, ``delay_loadn`` low and
       ``delay_move`` low, the antenna's link registers read zero
     - The receiver takes the first symbol. ``rx_valid`` stays low until the antenna is aligned.
   * - ``dp_rst``
     - ``sample_stb``, ``frame_stb``, ``time_valid`` and every stream valid are low, and ``beam_q`` and
       ``aux_q`` are zero through ``out_rst``, which the shell raises with ``dp_rst``. Bridge accesses are
       answered with an error and a commit request waits in ``dp_clk``. The link write sides keep running and
       their words are dropped at the read side. The bank select, the hold, the idle stamp with its valid bit
       and the integration number are kept, the running integration is lost, and a swap cut short is completed
       with the idle stamp marked invalid.
     - The accumulators' crossing and the register block's bridge leave reset at both ends together, two
       ``cpu_clk`` cycles after the release, so no request from before the reset is taken, an access in the
       first two cycles is refused with ``ERROR.dp_access`` and a later one is served. A waiting commit is applied at the first
       ``frame_stb``. ``sample_stb`` starts at the next PPS.
   * - ``cpu_rst``
     - There is no bus master, and the ``dp_clk`` side keeps every applied value. Both ends of the dump and
       status bridge are held in reset, so a request in flight may or may not have been executed and its
       response is discarded. A hold of the idle bank is released.
     - Every cpu-side register accepts an access in the first clock. The bridge accepts one once the release
       has reached ``dp_clk``.
   * - ``out_rst``
     - ``beam_q`` and ``aux_q`` zero, forwarded clocks running
     - the framers rephase on the next superframe start that arrives from ``dp_clk`` through the output FIFO.
       They send up to one frame of D0.0, then idle superframes until then
   * - ``eth_rx_rst``
     - frames from the PHY dropped, ``RX_STATUS`` shows none, the receive window reads zero
     - the receiver takes the first frame whose preamble starts after the release
   * - ``eth_tx_rst``
     - transmit enable low, ``TX_COMMIT`` refused, queued frames discarded
     - ``TX_COMMIT`` is accepted from the first ``cpu_clk`` cycle in which the release is seen there
   * - PLL 0 loss
     - as every reset above together
     - the domains leave reset in any order, each as above

Test vectors
------------

The model writes a case from a scenario file in ``tests/cases/`` into ``build/vectors/<case>/``. All files are
text, one value a line, readable by ``$readmemh`` or ``$fscanf``. The model follows the refill rule of the delay
line, so a frame whose window begins before the lines have refilled after the timebase starts is invalid on
every antenna, and the first integration starts at the first valid frame.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``params.txt``
     - ``name value`` lines, decimal, scenario settings and register values
   * - ``ant<a>.hex``
     - four hex digits ``{I, Q}`` a line, the sample with ``sec_count`` ``first_count + line``
   * - ``weights.hex``
     - five hex digits a line, line ``1024 a + row``
   * - ``beam.hex``
     - ``tttttttt iiqq`` a line, ``sec_count`` tag (hex) and expected beam sample, in output order
   * - ``xspec.hex``
     - ``nnnn a kk rrrrrrrrr iiiiiiiii`` a line, integration, antenna, channel and 36-bit re and im
   * - ``stamps.txt``
     - one line an integration, its stamp fields in decimal

Core boundary
-------------

``combiner_top`` holds the I/O cells, PLLs and reset generators and instantiates ``combiner_core``, which the
top-level testbench drives directly with its own clocks.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``dp_clk``, ``dp_rst``, ``cpu_clk``, ``cpu_rst``, ``out_clk``, ``out_rst``
     - 1 each
     - clocks and synchronously released resets
   * - ``link_clk[6]``, ``link_rst[6]``
     - 1 each
     - forwarded link clocks and their resets
   * - ``link_q[6]``
     - 6 each
     - IDDRX1F outputs, bit ``2 l`` is Q0 (earlier bit) and ``2 l + 1`` is Q1 of lane l
   * - ``delay_loadn[6]``, ``delay_move[6]``, ``delay_direction[6]``
     - 3 each
     - DELAYF controls, one bit per lane
   * - ``delay_cflag[6]``
     - 3 each
     - DELAYF end-of-range flags
   * - ``beam_q``, ``aux_q``
     - 6 each
     - ODDRX1F data of the beam link and reserved link, bit ``2 l`` is D0 (sent first)
   * - ``pps``
     - 1
     - station 1 PPS pin, asynchronous
   * - register bus
     - 
     - as above, on ``cpu_clk``
   * - ``reset_control``
     - 14
     - from the core on ``cpu_clk``, the ``RESET_CONTROL`` bits (0 dp, 1 out, 2 eth_rx, 3 eth_tx, 8 + a link a),
       each holding its domain in reset
   * - ``cpu_reset_request``
     - 1
     - from the core on ``cpu_clk``, high for 16 cycles from the 16th cycle after a ``CPU_RESET`` key or a
       watchdog expiry, so the key's write is acknowledged first
   * - ``boot_request``
     - 1
     - from the core on ``cpu_clk``, set by the ``BOOT`` key, pulls PROGRAMN low
   * - ``shell_status``
     - 6
     - to the core, asynchronous levels: 0 PLL 0 locked, 1 PLL 1 locked, 2 ``eth_rx_rst``, 3 ``eth_tx_rst``,
       4 PHY link up (bit 2 of the PHY's BMSR from the MAC's poll), 5 flash busy (a byte transfer in progress or chip
       select held low)

The host-port block (0x020 to 0x02F) and the frame windows (0x30000 to 0x31FFF) are answered by the MAC, and
the flash block (0x040 to 0x04F) by the flash controller, in ``combiner_top``. They never reach the core. Every domain reset is held for 1,024 of its own clock cycles after its
last source clears. ``out_rst`` is also held while ``dp_rst`` is asserted, so the core sees a ``dp_clk`` reset
with the output framers in reset. A link's reset and ``eth_rx_rst`` are also held while their clock is absent,
which is judged in ``dp_clk`` (``cpu_clk`` for ``eth_rx_clk``) from a toggle at the clock divided by 32: no edge
for 32 cycles is absent, 1,024 cycles of edges is present. These monitors follow PLL 0 only, so a ``dp_clk`` or
``cpu_clk`` reset never resets a link or ``eth_rx``.

Register block
--------------

``register_block`` (``rtl/top``) is instantiated inside ``combiner_core``. It answers the global and antenna
registers of ``registers.rst``, passes the weight window to the weight tables on the same bus, and carries the
other ``bridge`` registers to a ``dp_clk`` bus of the same handshake (``dp_bus_*``, 72-bit read data). The link
status registers of ``combiner_core`` answer that bus, and an access that no unit answers within 64 ``dp_clk``
cycles reads zero. The register block itself answers ``ADMIT`` and 0x018 to 0x01B from its timebase inputs.
``combiner_core`` sends the accumulator control and stamps and the idle bank window to the accumulators by
address, never to the register block. The accumulators' crossing (``accum_bridge``) is a four-phase handshake
with both ends reset together (``accumulator_protocol.rst``). Its ``dp_access_error`` output marks each access
that it refuses during ``dp_rst`` and must set ``ERROR.dp_access`` as the register block's own refusals do.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Meaning
   * - ``weight_request``, ``weight_write``, ``weight_address``, ``weight_write_data``, ``weight_acknowledge``,
       ``weight_read_data``
     - ``cpu_clk``
     - register bus to the weight tables, for 0x10000 to 0x117FF
   * - ``weight_commit_request``, ``weight_commit_pending``, ``weight_active_bank``
     - ``cpu_clk``
     - ``COMMIT`` bit 0 and the weight tables' answer
   * - ``weight_swap``
     - ``dp_clk``
     - one clock after the ``frame_stb`` that applies a commit with bit 0 set, so the weight tables schedule the
       swap for that frame
   * - ``reset_control``, ``cpu_reset_request``, ``boot_request``, ``shell_status``, ``out_rst``, ``link_rst``
     - ``cpu_clk`` out, asynchronous in
     - the shell signals of the core boundary
   * - ``frame_stb``, ``frame``, ``time_valid``, ``sec_count``, ``pps_second``, ``pps_missing_count``,
       ``pps_early_count``, ``epoch_write``, ``epoch_second``
     - ``dp_clk``
     - timebase
   * - ``antenna_delay``, ``an_shift``, ``admit_mask``, ``beam_shift``, ``integration_anchor``,
       ``integration_length``
     - ``dp_clk``
     - applied commit registers, outside ``dp_rst``, reset only by configuration
   * - ``admit_drop``
     - ``dp_clk``
     - one clock at each combined frame in which ``valid_i`` falls, admitted or not. It clears the antenna's bit
       of ``admit_mask`` and sets ``LINK_EVENTS`` bit 6
   * - ``frame_valid_mask``, ``frame_member_mask``
     - ``dp_clk``
     - the masks of the last combined frame, read in ``ADMIT``
   * - ``frame_dropped``
     - ``dp_clk``
     - one clock, the corner turn dropped a frame, counted in ``FRAME_DROPS``
   * - ``dp_bus_request``, ``dp_bus_write``, ``dp_bus_address``, ``dp_bus_write_data``, ``dp_bus_acknowledge``,
       ``dp_bus_read_data``
     - ``dp_clk``
     - ``bridge`` registers of the link receivers

A ``COMMIT`` copies the shadows and its swap bit into a transfer register and toggles a request. ``dp_clk``
captures the copy when it sees the toggle and applies it at the next ``frame_stb``, pulsing ``weight_swap`` when
the swap bit is set, then toggles the acknowledge. Both toggles, the shadows, the copy and the applied registers
are outside every reset, so a reset of either side never fires or drops a commit. A ``COMMIT`` while one is
pending is refused (``ERROR.commit_refused``).

The bridge is a four-phase handshake like the accumulators' crossing. The ``cpu_clk`` side changes the command
fields only as its request rises, and the ``dp_clk`` side writes the response only before its acknowledge rises,
so each side samples the other's words only while they are still. Both ends are held in reset by either
domain's reset, carried across by a reset synchronizer (asynchronous assertion, two-flop release), and the
response register is in no reset. The ``cpu_clk`` side answers a bridge access at once with zero and
``ERROR.dp_access`` while ``dp_rst`` is seen, and an access that is in flight when ``dp_rst`` rises is answered
the same way, so a read returns either the whole response or zero with the error.

Clock crossings
---------------

Every register that first samples a signal from another clock has a name ending in ``_meta`` and has no
logic between it and its source register. Registers that first sample a Gray-coded bus also have ``gray`` in
their names. The crossing check reads the routed delay of every net whose driver and load are clocked by
different clocks and requires a ``_meta`` load (or the read side of a dual-clock EBR), a delay below one
destination period, and for ``gray`` loads a delay below the shorter of the source and destination periods.
