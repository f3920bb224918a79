Channel side
============

The channel side takes the spectra of the three analysis banks, regroups them by channel, weights and sums the
antennas and turns the beam spectrum back into the 40 MS/s beam. It is made of ``corner_turn``, ``combiner``
(with ``weight_table`` and ``combiner_multiplier``) and ``synthesis_bank`` (with ``synthesis_fir`` and the
inverse ``fft_sdf``). Everything runs on ``dp_clk`` apart from the CPU side of the weight table.
``combiner_path`` joins the corner turn and the combiner for the out-of-context runs.

Corner turn
-----------

One EBR per antenna holds two frames, 512 words of 16 bits, the half chosen by the frame number's parity
(625,000 frames per epoch is even, so the parity alternates across the epoch wrap). A bank's point at FFT
position ``p`` is written to address ``{m[0], bitrev8(p)}``, so each half holds its frame in channel order and
the read side counts channels. The inputs are registered once before the RAMs.

A frame is complete when bank 0 has written its 512th point of it, the banks being in lockstep. The read side
starts at once and gives channel k of all six antennas on ``ct_valid`` every two clocks, k from 0 to 255. A
frame entered part way, as after a reset, never reaches the count and is not read. Each bank's ``valid_i`` flag
is kept per half and comes out as ``ct_valid_mask`` with every channel of the frame.

The read address is held in three copies, one per pair of RAMs, and the RAM output passes two registers on the
way to ``ct_data``. The last point of a frame into the banks' ports is followed by channel 0 on ``ct_valid``
7 clocks later, so the read of frame m ends 517 clocks after its last write, and the next writes into the same
half begin a frame period after that.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``an_valid``, ``an_antenna``, ``an_position``, ``an_frame``, ``an_data``
     - 3 each of 1, 1, 8, 20, 16
     - the analysis banks' streams of ``interface.rst``
   * - ``an_frame_valid``
     - 3
     - ``valid_i`` of frame ``an_frame`` for antenna ``an_antenna``, held for the frame
   * - ``ct_valid``, ``ct_channel``, ``ct_frame``, ``ct_data[6]``
     - 1, 8, 20, 6 x 16
     - one channel of all antennas, lanes l = 0 to 2 being antennas 2 l and 2 l + 1
   * - ``ct_valid_mask``
     - 6
     - ``valid_i`` of the frame, bit i for antenna i

Weight table
------------

Each antenna has one DP16KD of 1,024 x 18 words. Port A is the CPU's, on ``cpu_clk``, port B the combiner's on
``dp_clk``. The register block passes the window 0x10000 to 0x117FF straight through (antenna a, row r at
0x10000 + 1,024 a + r, bits 17:0). Every access is acknowledged in its fourth clock, reads with the word and
writes with zero data. A write is refused while a swap is pending, and a write to a row of the active bank
(rows 0 to 511 whose bit 8 equals the active bank) is refused too. A refused write is acknowledged, changes
nothing and raises ``weight_refused`` with the acknowledge. Rows 512 to 1,023 are written freely.

``COMMIT`` with bit 0 set pulses ``weight_commit_request``, and the table toggles a request that only marks the
swap pending on ``cpu_clk``. The swap itself crosses to ``dp_clk`` with the other registers of the same
``COMMIT``, in the register block, which pulses ``weight_swap`` in the clock after the ``frame_stb`` that applies
them. The table schedules the swap for the frame f that this ``frame_stb`` starts, so one ``COMMIT`` takes effect
in one frame. The combiner
then swaps banks at the first combined frame numbered f or later, compared modulo the epoch, so the new bank
serves whole frames only. A swap that a ``dp_clk`` reset meets, in the clock of ``weight_swap`` or while it waits
for frame f, is marked and taken by the first combined frame after the restart, whatever its number, because
the restarted timebase can start anywhere in the epoch relative to f and the commit's admit changes already act
from that frame. Four clocks after the swap the
applied toggle returns to ``cpu_clk``, where ``weight_commit_pending`` falls. ``weight_active_bank`` is the bank
select through two flops, and it changes before pending falls.

The toggles, the schedule and the bank select are reset by configuration only, as
DR-6 requires. A ``cpu_clk`` reset therefore neither fires a swap nor loses a pending one, and a ``dp_clk`` reset
leaves the beam on the bank it was using and completes a swap requested during the reset at the first frames
after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``weight_request``, ``weight_write``, ``weight_address``, ``weight_write_data``, ``weight_acknowledge``,
       ``weight_read_data``
     - ``cpu_clk``
     - the register block's weight window
   * - ``weight_refused``
     - ``cpu_clk``
     - with the acknowledge of a refused write, for ``ERROR.weight_refused``
   * - ``weight_commit_request``, ``weight_commit_pending``, ``weight_active_bank``
     - ``cpu_clk``
     - swap request and its state for ``COMMIT_STATUS``
   * - ``weight_swap``
     - ``dp_clk``
     - one clock, the register block applies a commit with a swap

Combiner
--------

Four complex multipliers in three-multiplier form (12 MULT18X18D) form ``Y_i = sat8(rnd(w X, 7))``. With
``w = a + jb`` and ``X = c + jd`` the products are ``k1 = a (c + d)``, ``k2 = d (a + b)`` and ``k3 = c (b - a)``,
so ``re = k1 - k2`` and ``im = k1 + k3``. The pre-adds fit 10 bits and every product 18, and each MULT18X18D
uses its own input and output registers. A channel takes two clocks: antennas 0 to 3 use the four multipliers
in the first and antennas 4 and 5 use multipliers 0 and 1 in the second. The other two product slots of every
channel, and all four in the 64 clocks of a frame period without channels, are free for the second beam.

``Z`` is summed over the members, ``member_i = admit_i AND valid_i``. The register block applies ``admit_mask`` at
a ``frame_stb``. The combiner records the mask of every timebase frame and combined frame m takes the record of
frame m, so ``ADMIT_SET`` and ``ADMIT_CLEAR`` act from combined frame f. When an antenna's ``valid_i`` falls
from one combined frame to the next, the combiner clears it from every record at once and pulses
``admit_drop``, which clears the register block's mask. A ``dp_clk`` reset starts the comparison afresh and
keeps the records.

Channel 0 on ``ct_valid`` is followed by channel 0 on ``cb_valid`` 13 clocks later. The pre-added operands
are registered before the multipliers, which sit in their own columns and can be placed far from the combiner.
The swap decision of a frame is registered two stages ahead of the weight read, beside the frame comparison,
so the weight RAMs' bank address comes from flops and not through the frame start.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``frame_stb``, ``frame``
     - 1, 20
     - timebase
   * - ``admit_mask``
     - 6
     - applied admissions from the register block
   * - ``admit_drop``
     - 6
     - one clock, antennas whose ``valid_i`` fell
   * - ``frame_valid_mask``, ``frame_member_mask``
     - 6, 6
     - masks of the last combined frame, for ``ADMIT``
   * - ``cb_valid``, ``cb_channel``, ``cb_frame``, ``cb_y[6]``, ``cb_z``, ``cb_member``, ``cb_valid_mask``
     - 1, 8, 20, 6 x 16, 22, 6, 6
     - the combined stream of ``interface.rst``

Synthesis bank
--------------

The bank computes ``b[t]`` in the slot of ``epoch_count`` t + 768. The lag is four frames and a multiple of 256,
so t shares its place in the frame and its point ``t mod 256`` with the current slot, and the frame of t is the
timebase frame less four. Everything after the spectrum buffer is scheduled from the timebase, so the beam's
latency is fixed.

- The spectrum buffer holds two frames of ``Z`` by frame parity in one EBR. A half is complete when its channels
  arrived in order from 0 to 255.
- At clock 352 of timebase frame F the buffer gives frame F - 3 to the IFFT as 256 consecutive points. An
  incomplete frame goes in as zeros and is marked invalid, and ``frame_missed`` pulses.
- ``fft_sdf`` with ``INVERSE`` set gives ``W = IFFT17(Z << 6)`` after its latency (303 clocks). Output position
  p is written to row ``bitrev8(p)`` of the frame's history slot.
- The history has 17 slots, each in an EBR of its own, written a point of 36 bits at a time and read a part of
  18 bits at a time (1,024 x 18, the real part at the even word, words 512 to 767 left for the second beam). A frame keeps its slot for 17 frames and the FIR uses 16 of them, so a frame is written while the
  slot's previous frame is no longer read. The slot of frame m is the local frame count at m modulo 17, which
  runs on through the epoch wrap. The slots start at zero and are invalid after a reset until written.
  ``HISTORY_PAIRS`` (0 to 8, default 0) sets how many EBRs hold slots 2 b and 2 b + 1 as two halves of
  512 x 36, one row per point. Pairs save EBRs but leave the second beam no room, so the image has none.
- The FIR follows the contract with ``g[s] = h[3072 - s]`` over ``1 <= t - T_m <= 3072`` (``ALIGNMENT`` = 1, the
  default). With ``d = t - 1 - T_newest`` term j is ``h[3071 - d - 192 j] W[t mod 256]`` of frame newest - j.
- Multiplier k (17 MULT18X18D) belongs to history slot k and takes the real part in the first clock of the sample
  slot and the imaginary part in the second. A shared EBR is read a whole point of slot 2 b in the first clock
  and of slot 2 b + 1 in the second. Its output passes two registers, the first next to the RAM, and a 2:1
  multiplexer per slot gives each multiplier its two parts in order. Slot 16 is read a part per clock and passes
  four registers, so that its parts line up with the others. The slot holding no term gets coefficient zero.
  The third clock is left for the second beam, which needs 16 products in it.
- The 3,072 coefficients are held in three EBRs of 1,024 taps. The 16 taps of a sample are 192 apart, so no EBR
  holds more than six of them. Only terms 5 and 10 straddle an EBR boundary. Terms are read in three steps, the
  two terms of one EBR that share a step being adjacent (steps 0, 0, 1, 1, 2, 2, 2, 0, 0, 1, 1, 1, 2, 2, 0, 0 for
  j = 0 to 15), and slot k takes its coefficient from port k mod 2. Adjacent terms sit in adjacent slots and so
  use different ports, except across slots 0 and 16, where slot 16 takes the port that its partner leaves free.
  Each slot's coefficient register thus chooses among three RAM outputs, and slot 16 among six. The port and
  step choices are registered with the taps. Each RAM output is registered once next to the RAM and once more
  before it fans out.
- Seventeen products go through a five-level adder tree, real part one clock ahead of imaginary. The sum is
  exact in 40 bits, then rounded by ``beam_shift`` and saturated to 8 bits. The rounding constant is decoded a
  clock ahead. For a shift of 8 c + f a 16-bit window at bit 8 c is taken first and the eight result bits at f
  second, and the range check is split between the bits above the window and those above the result.

``beam_shift`` is applied by the register block at the ``frame_stb`` of frame f, and the bank keeps each frame's
value for four frames, so it acts from ``b[192 f]``. The result of the FIR is presented from the next
``sample_stb`` as ``beam_sample``, with ``beam_time`` = ``free_count`` - 776, the ``free_count`` of t. A slot
without a result presents zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``sample_stb``, ``frame_stb``, ``frame``, ``epoch_count``, ``free_count``
     - 1, 1, 20, 27, 32
     - timebase (only ``epoch_count[7:0]`` is used)
   * - ``cb_valid``, ``cb_channel``, ``cb_frame``, ``cb_z``, ``cb_member``
     - 1, 8, 20, 22, 6
     - the combined stream
   * - ``beam_shift``
     - 6
     - applied register
   * - ``beam_valid``, ``beam_sample``, ``beam_time``
     - 1, 16, 32
     - the beam, changing with ``sample_stb``. ``beam_valid`` is set when all sixteen frame terms came from
       whole frames and one of them had a member antenna
   * - ``frame_missed``
     - 1
     - one clock, a frame's spectrum was incomplete at its IFFT slot

Counted from the clock of slot ``T_m``, the spectrum of frame m is complete by clock 1,380 at worst (the
specification's budget). The testbench measures the IFFT input at clock 1,510 and the history write from clock
1,813 to 2,068. The slot's previous frame is last read at clock 1,733 (its imaginary part, or slot 2 b + 1 of a
paired EBR) and frame m is first read at clock 2,311. The specification's budget row for the IFFT and history
write (ending by 1,979) assumes the least lag S = 660. With S = 768 the write may end as late as 2,311.

``dp_rst`` is registered in four kept copies, one each for the frame schedule with the spectrum buffer and
burst, the IFFT, the history's slot flags and the FIR with the beam output, so that the placer can put each copy
beside its own loads.

Verification
------------

``make channel-test`` lints the RTL and runs three Verilator testbenches. ``make channel-test-icarus`` runs the
same three in Icarus, and ``make channel-mutants`` runs the planted faults of ``tb/unit/channel/mutants.txt``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``tb_combiner_path``
     - Random spectra and weights through the corner turn and combiner, every channel read and combined
       channel against an arithmetic reference. Frames with antennas lost, admissions and drops, refused
       writes, read-back. Swap requests swept across the clock that decides the ``frame_stb``, counting those
       that reach ``dp_clk`` one clock early, in that clock and one clock late. A ``dp_clk`` reset in mid-frame
       after an odd number of swaps, a ``cpu_clk`` reset with an access outstanding and an access in the first
       clock after it, a ``cpu_clk`` reset with a swap pending and a ``dp_clk`` reset with a swap requested.
       A ``dp_clk`` reset swept from three clocks before to three after the clock in which the weight table
       takes ``weight_swap``, that clock last, each swap taken exactly once, in the frame that the reference
       takes it, with the expected bank active. A swap and an admit change applied at frame f with a ``dp_clk``
       reset 15 clocks later and the timebase restarting 312,600 frames past f, the new weights and mask acting
       together from the first frame after the restart. Seeds 1 and 7.
   * - ``tb_combiner_vectors``
     - The model's combiner vectors (``python3 -m model.unitvec combiner``), six frames across the epoch wrap,
       ``Y``, ``Z``, member and valid masks bit for bit, and the latencies above.
   * - ``tb_synthesis_vectors``
     - The model's synthesis vectors (``python3 -m model.unitvec synthesis``), 24 frames across the epoch wrap:
       every IFFT output point and all 4,608 beam samples bit for bit, with ``beam_time``. The first run is cut
       by a ``dp_clk`` reset and the second is compared in full. A ``beam_shift`` change at a ``frame_stb`` is
       checked against the samples it must and must not reach. The same run is repeated on the model's vectors
       at ``beam_shift`` 0 (saturating), 5, 12, 20, 25, 29, 35, 38 and 40 (all zero from 35), written by
       ``tb/unit/channel/shift_vectors.py``.

At 82e0889 ``make channel-test`` passes. ``tb_combiner_path`` checks 59,676 combined channels and 43 swaps on
seed 1 and 59,932 and 43 on seed 7 with no error. With the RTL of 7191135, where a swap that a ``dp_clk`` reset
met was either never armed or waited for frame f after the restart, it gave 18,127 errors on seed 1 and 18,137
on seed 7.

Results and figures are in ``runs/2026-12-20-ooc-channel.md`` and, for the synthesis bank's resources,
``runs/2026-12-20-ooc-synthesis-size.md``.

Resources and timing
--------------------

``make -j2 channel-ooc`` places and routes ``combiner_path`` and ``synthesis_bank`` out of context at 160 MHz
on seeds 1 and 2. At commit 0e2ded9 the corner turn and combiner reach 181.8 and 175.6 MHz on ``dp_clk`` with
1,391 COMB, 2,325 flops, 12 DP16KD and 12 MULT18X18D. With ``HISTORY_PAIRS`` = 0 the synthesis bank reaches
182.7 and 178.7 MHz with 7,499 COMB, 9,944 flops, 23 DP16KD and 20 MULT18X18D, against 8,148 COMB at 12951aa, and
with eight pairs (f5452eb) 185.0 and 183.4 MHz with 7,770 COMB and 15 DP16KD
(``runs/2026-12-20-ooc-synthesis-size.md``). Its paths end at the first register after a coefficient ROM,
whose output costs 4.26 ns in nextpnr's model, or at the newest slot's register. The coefficient ROM and history
outputs are therefore captured by a register of their own next to the RAM before they fan out or travel to the
multipliers. Constant tables indexed by a register are written as logic where the register must stay in front,
because yosys makes them ROMs and moves the register behind the table.

Differences from the plan
-------------------------

- The history needs 17 slots, not 16. A frame's first use and the last use of the frame 16 older are one slot
  apart, and a 256-point write cannot fit between them, so the 16-EBR history of DR-3 cannot work.
- The FIR has 17 multipliers, not 18. One per history slot makes 34 products per sample slot for the beam (one
  slot idle) and leaves 17 in the third clock, enough for the second beam's 16.
- The synthesis bank has 23 EBRs (17 history, 3 coefficients, 1 spectrum buffer, 2 in the IFFT) against the
  plan's 21 and the target's 12, and 20 multipliers (17 and 3 in the IFFT) against 21 and 17.
- Paired history EBRs would bring the bank to 15, but they take the room that every history EBR keeps for the
  second beam, whose 17 frames of 128 points would then need at least five more EBRs, 33% growth against the
  tenth allowed for the upgrade.
- The corner turn uses 6 EBRs against the target's 32.

Known limits
------------

- The corner turn reads a frame only if no read is in progress when the frame completes. With the banks'
  schedule a frame completes every 576 clocks and a read takes 517, so this never drops a frame. A frame that
  completes during a read is dropped, pulses ``frame_dropped`` and is counted in ``FRAME_DROPS``, and the
  top-level testbench fails on it.
- The corner turn takes a frame as complete from bank 0's count alone, because the banks run in lockstep. An
  assertion in ``corner_turn`` (simulation only) fails if any other bank has not delivered all 512 points of
  that frame by then.
- ``MULT18X18D`` has no simulation model in the tools, so ``dsp_multiplier`` is instantiated as the primitive
  only under ``SYNTHESIS`` (which ``read_slang`` defines) and is otherwise a behavioural multiplier with the
  same two registers. A netlist simulation needs a model of the primitive.
