Design review
=============

The plan was reviewed against the requirements by working concrete cases through it and recomputing its
budgets. Each row below is a fault shown with its failing case, and the plan and the specification were changed
for each. DR-18 came later, from the synthesis bank's unit work against the DR-3 sizing, and was reviewed the same
way. DR-19 to DR-31 came from a review of the CPU, the host port, the flash and the firmware at 303e1ae, and
DR-32 to DR-34 from a reading of the register bridge, the commit crossing and the output link. Where a row is
still open, its fix column says what the fix must be. The last column names the make target or testbench case
that covers the row, with its commit and result, and says plainly what has not been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 Prototype length
     - A linear-phase windowed root-raised-cosine pair at P = 12 gives images at -49.9 dB against -60 dB. At
       P = 16 the synthesis FIR needs 14.2 multipliers against 14, and P = 18 needs 161 of the device's 156.
     - serious
     - The analysis prototype is the minimum-phase factor of a windowed raised cosine and synthesis uses its
       time reverse, at P = 12. The synthesis FIR has one multiplier per history slot (17, DR-18).
     - ``make proto-run`` at ace7683 (``runs/2026-12-20-prototype.md``): ripple 0.0088 dB, worst image
       -66.2 dB, pass
   * - DR-2 Rejoin
     - Aligning a returning link on the PPS waits up to 1 s, so at one-second integrations the rejoin takes
       1 s + 77 us + 1.0000032 s, more than two integrations. Weights kept from before a 3 s loss are 110
       degrees off on a 50 m baseline at 8.4 GHz and cost 2.0 dB.
     - serious
     - Every superframe carries its sample count, so alignment takes one superframe. The rejoin runs retrain,
       align, refill, accumulate, fit and admit with fresh weights, and the hardware clears the admit bit on a
       loss. At the shortest integration (8,192 frames) R + D + F is 7.4 ms, with the fit's slowest measured
       instruction count, against half an integration of 19.7 ms.
     - ``make rejoin-run`` at dc7c800: at most 1.703 integrations at 8,192 frames, pass. ``make
       rejoin-longest-run`` at 0e2ded9: 1.508 at 208,334 frames, pass. Testbench ``loss`` and ``reset_link`` at
       32-frame integrations, pass at 77e219e. Not run: the testbench at 8,192 or 208,334 frames
   * - DR-3 Second-beam storage and output
     - The weight EBRs were full (18,432 bits), and the second beam needed 27,648 more bits, two EBRs or 33%
       growth. A 10 MS/s beam did not fit a link format without idle symbols, and 64 critically sampled channels
       put the edge channel's skirt at 5.03 MHz, past Nyquist.
     - serious
     - 9-bit weights in 1,024 x 18 with the second beam's rows reserved, room for a 128-point frame in each
       history EBR, a 20 MS/s second beam from a 128-point transform, the third FIR clock left for it, idle
       superframes and both framers built.
     - Reserved link well-formed and idle in every top-level run, and ``tb_output_link`` (``make link-test``).
       Not run: the second beam itself, which is not built, and its growth figures, which are estimates
   * - DR-4 Acquisition range
     - The phase slope wraps at a residual of 128 samples and a channel decorrelates at 256, while delays are
       drawn across 2,048. All six antennas fall within capture of each other in fewer than 0.1% of draws.
     - serious
     - Acquisition steps each antenna's delay in steps of 128 over both signs of the relative delay (31
       integrations), moving the integration anchor with each step, and keeps the most coherent position
       before tracking.
     - ``make convergence-run`` at 4cd311a: eight seeds, all antennas found, kept coherence 176 or more against
       at most 39 elsewhere, pass. Not run: integrations of 8,192 frames or more, other signals
   * - DR-5 Common-mode drift
     - The correlation does not see a shared delay. With 0.1 sample of fit noise and loop gain 0.5 the common
       mode reached 1.15 samples rms after 3,600 integrations, over a sample in 39% of runs, which moves the
       latency and past 1.07 samples breaks the one-degree limit.
     - serious
     - Every update removes the common-mode delay and phase and holds them at the members' nominal plus saved
       offsets (DR-14).
     - ``make common-mode-run`` at dc7c800: group delay within -0.017 to +0.072 sample over 66 integrations,
       pass. Not run: a closed loop of 3,600 integrations. The system testbench's ``reload`` case, which compares
       the group delay and latency across a reload, is written and has not passed (``known_issues.rst``)
   * - DR-6 One-side resets
     - After an odd number of commits a ``cpu_clk`` reset cleared the sending toggle and the ``dp_clk`` side
       applied reset values (every delay 0). A ``dp_clk`` reset cleared the active-bank bit. A ``cpu_clk``
       reset during transmit zeroed one Gray pointer and 848 stale words went out under a good FCS.
     - serious
     - The commit crossing, shadows, applied registers and the bank select are reset only by configuration. The
       accumulators' crossing is a four-phase handshake with both ends reset together. Transmit is store and
       forward and both pointers of a pair reset together.
     - ``make model`` at b7855ec (H1, H6, H7 caught). ``make accum-test`` at 5fa619f, reset cases pass.
       Testbench ``reset_cpu``, ``commit_reset``, ``reset_link``, ``reset_out`` pass at 77e219e. ``reset_dp``
       and ``reset_dp_alone`` fail at 953424d (``specification.rst``). Not run: ``eth_tx_rst`` in mid-frame
   * - DR-7 Bank swap against dump
     - A dump of 3,072 words takes about 0.56 ms (117 frames), so a shorter integration swapped banks under the
       reader. Holding the swap instead overflowed the accumulators 1,381 frames past the longest integration.
     - serious
     - An integration is never extended. A bank held at a boundary drops the ended integration and counts it,
       and stamps are read before and after the dump. The shortest integration is 8,192 frames, far beyond the
       dump.
     - ``make model`` and ``make model-broken`` at b7855ec, no error and 14 of 14 faults caught. ``make
       accum-test`` case ``hold_over_boundary`` at 5fa619f and testbench ``hold`` at 77e219e, pass
   * - DR-8 Elastic FIFO slip
     - A digitizer running 2 ppm fast after losing lock delivers 80 extra samples a second. The one-EBR FIFO
       overflows after 6.4 s and wraps by 1,024 samples while the link stays locked, and the antenna adds only
       noise (-1.6 dB).
     - moderate
     - Every superframe's count is checked against the timebase at the FIFO output. A mismatch, overflow or
       underflow flags the antenna invalid and realigns it.
     - ``tb_link_rx`` links 2% fast and slow (``make link-test``). Testbench ``slip`` and ``drift`` (up to
       100 ppm) pass at 77e219e. Not run: a slip at a few ppm over seconds
   * - DR-9 Delay-line address wrap
     - Addressed by ``epoch_count``, the delay line's write address jumps from 1,535 to 0 at the epoch wrap
       (120,000,000 is 1,536 modulo 2,048). For as many slots as its delay (up to 2,047) an antenna's reads
       then return samples 512 slots out of place, an error of up to 51 us in the beam every 3 s.
     - serious
     - Delay-line and output-buffer addresses come from ``free_count``, which wraps at 2^32.
     - Combiner and synthesis vectors across the epoch wrap, ``make channel-test`` at 02163ef, and ``make
       accum-test`` case ``epoch_wrap`` at 5fa619f, pass. Not run: the delay line or the whole core across the
       epoch wrap
   * - DR-10 Returning antenna fitted to its own noise
     - A non-member correlated against ``Z - Y_i`` adds ``-|Y_i|^2`` to every channel, so its fit returns 180
       degrees and zero delay. ``S_i`` then has six terms, 196,608 per frame, and a 36-bit word overflows after
       174,762 frames, short of one second.
     - serious
     - The membership mask travels with the data and ``S_i = Z - member_i Y_i``, so a non-member is correlated
       against the members and the bound keeps five terms.
     - ``make overflow-run`` at 81f28bb, pass. ``make accum-test`` at 5fa619f with antenna 2 never admitted,
       every dump equal to the reference integration, pass
   * - DR-11 All antennas lost together
     - With Z empty every ``S_i`` is zero, every cross-spectrum is zero and no antenna can be fitted, so none
       ever rejoins.
     - serious
     - Firmware admits the first antenna to return on its last committed (or nominal) weights as the reference
       and fits the others against it, within two integrations.
     - ``make rejoin-run`` and ``make common-mode-run`` at dc7c800, all-lost cases, pass. Not run: all six links
       lost in the testbench
   * - DR-12 Gray bound with a faster source
     - ``eth_rx_clk`` (8 ns) into ``cpu_clk`` (16.667 ns): a 15 ns path on bit 0 passes a one-destination-period
       check, yet a capture 10 ns after code 1 reads Gray 010 (3) while the pointer is at 2, and the CPU reads an
       unwritten word.
     - serious
     - Every Gray bit's routed delay is bounded by the shorter of the two periods: 8 ns here, 6.667 ns for
       ``link_clk`` and ``dp_clk``.
     - Crossing check of ``make pnr-seeds`` on the routed whole device, runs 1 and 2, no failure
       (``runs/2026-12-20-full-device-*.md``). Not run: on a device that meets timing
   * - DR-13 Fit on a few frames
     - A link that returns ten frames before the boundary of a one-second integration would be fitted on 48 us
       of data, 20,833 times less than a full integration, and admitted at a random phase.
     - serious
     - The stamp carries each antenna's ready-frame count, and an antenna is fitted only with at least half an
       integration, otherwise at the next boundary. R + D + F is under half the shortest integration.
     - ``make rejoin-run`` at dc7c800, returns one frame either side of the half, pass. Not run: the testbench
       case of a link returning just before a boundary
   * - DR-14 Latency set by which antennas converge
     - With the common mode held over all six nominal delays, an antenna whose converged delay sits 0.6 sample
       from its nominal moves the mean by 0.1 sample (2.5 ns) when it drops or joins, and offsets of a few
       samples move the beam's latency by a sample.
     - serious
     - The common mode is computed over the members and the antennas admitted by the same update, and held at
       each one's saved converged offset, which is kept across resets.
     - ``make common-mode-run`` at dc7c800: five loss events, a firmware restart and an all-lost rebuild, beam
       within 0.25 sample of the held delay, pass
   * - DR-15 Commit lost across a ``dp_clk`` reset
     - A ``COMMIT`` written during ``dp_rst`` flips the request toggle. At release the receiver loads its edge
       detector from the flipped level, so the commit is never applied, ``pending`` never clears and every later
       commit is refused.
     - serious
     - The ``dp_clk`` edge detector and the captured copy are outside every reset, so the request is taken
       during the reset and applied at the first ``frame_stb`` after it.
     - ``tb_combiner_path`` swap requested during ``dp_rst``, ``make channel-test`` at 02163ef, pass, and at
       82e0889 with ``dp_rst`` swept around ``weight_swap`` and a restart 312,600 frames past the swap frame,
       pass. A ``COMMIT`` of the register block met by ``dp_rst``: testbench ``swap_reset`` (``dp_rst`` from three
       clocks before to three after ``weight_swap``) and ``swap_hold`` (``dp_rst`` held over two PPS edges),
       ``make test-top`` at 82e0889, pending falls after the restart and the next ``COMMIT`` is accepted, pass
       (at 7191135 pending was still set 150 us after the restart). Not run: a ``COMMIT`` written while
       ``dp_rst`` is held
   * - DR-16 Old bank rewritten while still read
     - The combiner finishes a frame up to 1,380 clocks (2.4 frame periods) after its last sample. After a swap
       at the boundary of frame f it still reads the old bank for frames f - 3 to f - 1, and firmware writing
       that bank as soon as the swap is seen changes their weights part way.
     - serious
     - Weights act by frame number, and ``pending`` clears only when the combiner has started frame f.
     - ``tb_combiner_path`` 35 swaps swept across the ``frame_stb`` clock with writes refused while pending,
       ``make channel-test`` at 02163ef, pass. Not run: a mid-run commit in the top-level testbench
   * - DR-17 Synthesis alignment
     - With ``g[s] = h[3071 - s]`` over ``0 <= t - T_m <= 3071`` the cascade's main tap falls at 3,072, one sample
       from ``CASCADE_DELAY`` = 3,071, so every time tag is 25 ns off. Side taps of 0.0037 at 256 either side give a
       phase ripple of 1.04 degrees across each channel, more than the one-degree limit by itself.
     - serious
     - ``g[s] = h[3072 - s]`` over ``1 <= t - T_m <= 3072`` puts the side taps on the raised cosine's zeros, and
       ``CASCADE_DELAY`` is 3,072.
     - ``make proto-run`` at ace7683: phase spread 0.02 degree against 1.04, pass. Testbench ``smoke`` beam
       bit-exact with ``LATENCY`` 4,353, pass at 953424d
   * - DR-18 Synthesis history depth
     - With 16 history EBRs, frame m shares a slot with frame m - 16. Frame m - 16 is last read for
       ``t = T_m`` at slot ``T_m + 768``, and frame m is first read one slot later, while the IFFT writes its
       256 points from clock 1,813 to 2,068 after ``T_m``. The write overwrites rows that frame m - 16 still
       needs, and every beam sample mixes the two frames.
     - serious
     - 17 history slots, the slot of a frame being its frame count modulo 17, so the previous occupant is last
       read at clock 1,735. One FIR multiplier per slot (17), and the synthesis bank uses 23 EBRs against the
       plan's 21.
     - ``tb_synthesis_vectors``, ``make channel-test`` at 02163ef: 8,411 IFFT points and 4,608 beam samples bit
       for bit across the epoch wrap at four values of ``beam_shift``, pass
   * - DR-19 Beam-state record shadowed after ``cpu_rst``
     - The sectors hold sequence 1 (16,384 frames) and 2 (12,000 frames). A ``cpu_rst`` clears
       ``beam_sequence`` (``.bss``), which only the reload path sets from flash, so the next save is numbered 1
       and goes to sector 0, as every save does unless sector 0 holds the number before it. After a reload
       ``flash_load_beam`` takes sector 1
       (sequence 2) and restores 12,000 frames with the older nominal delays and offsets, which moves the
       common mode and so the beam's latency.
     - serious
     - Fixed. A new record takes the newest valid sequence number in flash plus one and the other
       sector, both read when the write starts, so nothing in RAM orders the records.
     - ``make fw-test`` at b5f1694: ``test_beam_record_sequence_after_cpu_reset``, 8,192 frames read back
       after the reload, pass (failed before the fix)
   * - DR-20 ``BOOT`` written by the host during an erase
     - ``FLASH_ERASE`` is answered when it starts, and between the firmware's flash steps chip select is high,
       so ``STATUS`` bit 17 is clear. A host ``WRITE`` of the key to ``BOOT`` (0x007) is not owned by firmware and
       is taken, so PROGRAMN falls while the W25Q128JV is still erasing (tBE2 up to 2 s, and tSE up to 400 ms
       for the beam-state sectors that firmware erases by itself). The part ignores every read while BUSY, so
       neither the primary, the jump command nor the golden copy can be read and the device stays unconfigured
       until PROGRAMN or power is cycled (assumed from the multiboot rules). The hardware refusal covers only a
       byte transfer, not the part's own BUSY.
     - serious
     - Fixed. Firmware refuses host writes to ``BOOT`` with status 5 in every state, so the only reload
       from the host is ``BOOT_PRIMARY``, answered busy until the flash job has polled BUSY clear.
     - ``make fw-test`` at b5f1694: ``test_host_boot_write_refused``, status 5 during and after an erase,
       pass (failed before the fix). Not run: the system testbench with the flash model's BUSY
   * - DR-21 Restart reads a busy flash
     - A watchdog expiry, a fault or ``CPU_RESET`` during a 64 KB block erase (150 ms typical). ``flash_init``
       only sets the divider and ``flash_load_settings`` then sends 0x03, which the busy part ignores. MISO
       reads the pin's pull, the magic fails and the device takes 192.168.10.2 and 02-4B-46-53-43-00, so the
       host loses it until the next restart. The primary image's boot-record read finds no attempt and never
       sets its success mark. The erase job is lost too, so a ``FLASH_WRITE`` sent next is ignored by the busy
       part and its page stays blank until ``FLASH_CHECK`` finds it. The flash note says firmware polls BUSY
       after a restart, and the code does not.
     - serious
     - Fixed. ``flash_init`` polls status register 1 until BUSY is clear, writing ``WATCHDOG``
       meanwhile and giving up after 4 s, before any other command.
     - ``make fw-test`` at b5f1694: ``test_start_waits_for_a_busy_flash`` with a fake part that ignores
       every command but 0x05 while busy, settings read and no command ignored, pass (failed before the fix)
   * - DR-22 Request copied across ``eth_rx_rst``
     - Firmware copies a 256-word ``WRITE`` request (1,082 bytes) in 271 window reads, about 27 us. On a link drop
       many PHYs stop RXC or slow it to 2.5 MHz, the clock monitor raises ``eth_rx_rst`` within about 1 us, and every
       later window read returns zero. ``net_poll`` reads ``RX_STATUS`` once and requests carry no checked
       checksum, so the ``WRITE`` is executed with the remaining words (or its address) zero and its reply is
       kept. The host's retry after the link returns gets status 0. If the reset ends before the copy, the
       ``RX_RELEASE`` drops the first frame after it unread.
     - serious
     - Fixed. Bit 1 of ``RX_STATUS`` is set by a receive reset and cleared by the next ``RX_RELEASE`` that
       the MAC accepts. Firmware reads ``RX_STATUS`` again after the copy and drops the frame unless it is
       unchanged with bit 1 clear, and checks a nonzero UDP checksum.
     - ``make fw-test`` at b5f1694: ``test_request_dropped_across_receive_reset`` on the fake MAC, with and
       without a frame of the same length after the reset, and ``test_udp_checksum_checked_when_present``,
       pass (the case without a following frame failed before the fix). ``make mac-smoke`` and ``make mac-test``
       at f48eac0 check the bit after configuration, after ``eth_rx_rst`` and after a release. The system
       testbench's ``resets`` case at bc7dd41 cut a request by ``eth_rx_rst``, and it and the first request after
       the release were answered on their retries, and the case as merged passed at 340ff69
       (``runs/2026-12-21-system-resets.md``)
   * - DR-23 Host holds its own port in reset
     - A ``WRITE`` of 0x4 to ``RESET_CONTROL`` holds ``eth_rx_rst``. Firmware keeps writing ``WATCHDOG``, so no
       ``cpu_rst`` clears the register, and no request is received again until power is cycled or PLL 0
       unlocks. A ``WRITE`` to
       ``MAC_HIGH`` or ``MAC_LOW`` changes the receive filter while firmware answers ARP with the old address,
       so unicast requests are dropped from then on.
     - moderate
     - Fixed. Firmware refuses host writes that set ``RESET_CONTROL`` bit 2 or 3 and every host write
       to ``MAC_HIGH`` and ``MAC_LOW`` with status 5 (``host_protocol.rst``).
     - ``make fw-test`` at b5f1694: ``test_host_port_resets_and_station_address_owned``, pass (failed
       before the fix)
   * - DR-24 Retries across ``cpu_rst``
     - A ``WRITE`` of the key to ``CPU_RESET`` raises ``cpu_rst`` 16 clocks after its acknowledge, long before
       the reply is committed, and the restarted firmware has cleared the kept reply. The host never gets an
       answer and each of its four retries resets the CPU again. Any request in flight at a watchdog or fault
       reset is likewise executed again on its retry, so a retried ``COMMIT`` can act twice. With two hosts,
       a retry from the one whose reply is not the kept one is executed again as well.
     - moderate
     - Fixed for one host. Firmware answers ``CPU_RESET`` first and writes the key after the
       reply has drained, and keeps the last source, sequence number and reply in ``.noinit`` with a check
       word. Open: a retry from a second host whose reply is not the kept one is executed again.
     - ``make fw-test`` at b5f1694: ``test_retry_after_cpu_reset_acts_once`` (one commit) and
       ``test_cpu_reset_answered_first_and_not_repeated``, pass (both failed before the fix). In the system
       testbench's ``resets`` case at 6a7f687 the retry sent in the first cycle after a ``CPU_RESET`` and after a
       watchdog ``cpu_rst`` was answered from the kept reply and not run again. With a 10 ms retry time-out, a
       retry that arrived during the restart, after another request of the same host, reset the CPU a second
       time, as the single kept reply allows (``known_issues.rst``)
   * - DR-25 CPU halt that nothing recovers
     - ``cpu_rst`` disarms the watchdog and does not reload the RAM. A stray store into ``.text`` that makes
       crt0 or ``firmware_init`` fault before the first ``WATCHDOG`` write leaves the core halted for good, and
       one that faults later gives a watchdog reset every second without end. The fit stops and the fringe
       moves 37 degrees a second on a 50 m baseline at 8.4 GHz (DR-2).
     - moderate
     - Fixed in RTL at bc709fe. Once armed, the watchdog stays armed through ``cpu_rst``, its expiry resets the
       CPU and starts the count again, and a second expiry with no ``WATCHDOG`` write between them pulls
       PROGRAMN, so the device reloads its RAM from flash. Open: a CRC of ``.text`` and ``.rodata`` at start.
     - ``make test-top`` at bc709fe: the one-second case's first expiry and its CPU reset request, pass.
       ``tb_watchdog`` (``make coverage-host``, and ``make watchdog-long`` at the full count) at 3bf7b33: the
       first expiry resets the CPU, a write between expiries makes the next one a first one again, and a second
       expiry with no write pulls PROGRAMN with no CPU reset, pass. Not run: a second expiry in
       ``combiner_top`` with the firmware
   * - DR-26 CPU and host port RAMs
     - The specification runs the CPU from 32 KB and plans 20 RAMs for the CPU and host port. The firmware
       needs 55,168 bytes, so ``MEMORY_BYTES`` is 65,536 (32 DP16KD) and the MAC buffers take 4 more, 36 in
       all, which raises the plan from 136 to 152 of 208. 65,536 is the largest ``MEMORY_BYTES``, so the second
       beam's firmware must fit the 10,368 bytes left, because the next memory size adds 8 EBRs, a growth of
       22%.
     - moderate
     - Fixed in the documents. The specification's CPU section gives 64 KB in 32 DP16KD and 36 for the CPU and
       host port, and the known issues the 9,404 bytes left for the upgrade's firmware.
     - ``make firmware`` at 0cfd2f6: 56,132 of 65,536 bytes. Whole-device runs 10 and 11: 151 DP16KD in use
   * - DR-27 MAC crossings not listed
     - The station address (48 bits, ``cpu_clk`` to ``eth_rx_clk``, taken when two samples agree) and the four
       event toggles of ``MAC_COUNTS`` (``eth_rx_clk`` and ``eth_tx_clk`` to ``cpu_clk``) are missing from the
       specification's crossing table, which a release needs complete.
     - minor
     - Fixed. The specification's crossing table has the address (8 ns) and the toggles (16.667 ns).
     - ``scripts/crossing_check.py`` in runs 10 and 11: 843 crossing nets, no failure on any seed
   * - DR-28 Boot attempts
     - With two tries, a primary that configures and hangs is loaded once more at the next power-up, and only
       the power-up after that stays in the fallback. ``BOOT_PRIMARY`` programs no attempt mark, so after it the
       primary is loaded at two more power-ups. ``BOOT`` from the
       primary loads 0x000000, whose firmware finds a valid record with a success mark and boots the primary
       again, so the flash note's return to this image does not happen.
     - minor
     - Fixed. ``BOOT_PRIMARY`` in the fallback programs an attempt mark before it reloads, and
       ``flash_layout.rst`` gives the power-ups that load a hanging primary and the return to the fallback
       (erase the primary record, then reload).
     - ``make fw-test`` at b5f1694: ``test_boot_primary_marks_an_attempt`` (failed before the fix) and
       ``test_boot_primary_from_the_primary_marks_nothing``, pass, with the one- and two-failure rules. Not
       run: the sequences of power-ups on hardware
   * - DR-29 ``BOOT_PRIMARY`` drain during ``eth_tx_rst``
     - The drain loop waits for ``TX_STATUS`` bit 0, which reads 0 during ``eth_tx_rst`` (``RESET_CONTROL``
       bit 3 or PLL 1 unlocked). It never ends and never writes ``WATCHDOG``, so the CPU is reset after 1 s, the
       fit stops for that second and the reload is not made.
     - minor
     - Fixed. The drain ends after at least 100 us with room, or after 10 ms without, and
       ``BOOT`` is written at its end. ``CPU_RESET`` uses the same drain.
     - ``make fw-test`` at b5f1694: ``test_boot_primary_drain_is_bounded`` with ``TX_STATUS`` held at 0,
       pass (failed before the fix)
   * - DR-30 Boundary to commit
     - The specification's R + D + F of 7.4 ms leaves out the 288-frame commit lead and the loop pass before
       the dump. At the measured 1.0815 clocks per instruction the firmware takes 36,000 + 75,100 + 248,100 +
       82,944 = 442,100 clocks (7.37 ms) from the boundary to ``COMMIT``, so R + D + F is 8.7 ms, 9.7 ms when
       all antennas were lost. Half the shortest integration is 19.7 ms, so the rejoin holds.
     - minor
     - Figure stated. ``firmware.rst`` gives 443,600 clocks (7.39 ms) from the boundary to
       ``COMMIT`` with the kept reply's check word, so R + D + F is 8.7 ms. The lead stays at 288 frames,
       because the closed-loop model commits at that distance. The specification's table gives R + C.
     - ``make cpu-smoke`` at 303e1ae: 283,797 instructions in 306,916 clocks (5.12 ms against 5.4 ms), pass.
       Instruction counts of ``test_rv32_image.py`` at b5f1694. Not run: the firmware's loop on the core
       (``FIT_CYCLES``)
   * - DR-31 PHY address
     - ``MDIO_POLL`` comes out of configuration polling PHY address 0, firmware writes it back with only the
       enable bit added, and neither the settings sector nor any document gives the board's PHY address. With
       the PHY strapped to any other address, ``STATUS`` bit 7 stays clear, so the primary image never sets its
       success mark and the fallback gives up on a good primary after two power-ups.
     - moderate
     - Fixed in firmware. The settings record carries the PHY address, firmware writes it to
       ``MDIO_POLL`` at start, and a blank sector gives address 0. Open: the pin plan does not yet state the
       board's PHY address.
     - ``make fw-test`` at b5f1694: ``test_settings_sector_read`` (address 17) and
       ``test_start_sets_mac_and_mdio_polling`` (0 when blank), pass (failed before the fix)
   * - DR-32 Torn register response after ``dp_rst``
     - The register block's bridge cleared its ``dp_clk`` response with ``dp_rst`` while ``cpu_clk`` could be
       capturing it. A read of ``ADMIT`` with ``dp_rst`` raised 67 to 78 ns after the request, and of
       ``LINK_STATUS`` 118 to 126 ns after, returned zero with ``ERROR.dp_access`` clear, and on the device a
       capture in the clearing clock can mix bits of the two words.
     - serious
     - The bridge is a four-phase handshake as in the accumulators' crossing. Both ends are held in reset by
       either domain's reset through reset synchronizers, the response register is in no reset and changes only
       before the acknowledge rises, and an access in flight when ``dp_rst`` rises is refused with zero and
       ``ERROR.dp_access``.
     - Testbench ``reset_dp_read``, 110 reads swept across ``dp_rst`` and a read in the first cycle after each
       release: at aef75e2 seven reads of zero with no error, at a47bef9 44 served and 66 refused, pass. Not
       run: a Murphi model of this bridge
   * - DR-33 One ``COMMIT`` in two frames
     - The swap of a ``COMMIT`` and its other registers crossed to ``dp_clk`` through separate synchronizers.
       When they resolve a clock apart across a ``frame_stb``, frame f runs the old weights with the new delays
       and admit mask.
     - serious
     - The swap bit travels in the register block's commit copy, and the register block pulses ``weight_swap``
       in the clock after the ``frame_stb`` that applies the commit, so the weight tables schedule the swap for
       the same frame. The weight tables keep their own toggles only to report ``pending``.
     - Testbench ``commit_all``, one commit of weights, two delays and the admit mask, beam and cross-spectra
       against the model in every frame: at a47bef9 applied at frame 92 with no mismatch, pass. At aef75e2, with
       the weight table's synchronizer held by force past the ``frame_stb``, 1,234 beam samples differ
   * - DR-34 Output data-valid bit
     - The bit meant written since the last ``dp_rst``. After a reset the first 16 frames of the synthesis
       history are partial sums, and a beam with no member antenna is zero, yet both went out as valid to the
       ranging receiver.
     - moderate
     - The synthesis bank marks a sample ``beam_valid`` only when its 16 frame terms came from whole frames and
       one of them had a member. The output buffer keeps the mark per sample, the data-valid bit follows the
       mark of the sample before the superframe, and unmarked samples are sent as zero.
     - Every top-level run checks the first data-valid superframe, and again after the replay of a ``dp_clk``
       reset, against the model's ``beam_valid_from``, and ``loss_all`` loses every link: all 27 runs pass at
       a47bef9. At aef75e2 the beam was data-valid from tag -3,969 and after the loss

The table is kept with the design. Any later change of the architecture, and the second beam's upgrade, is
reviewed in the same way, and each new finding adds a row. A row is never removed. When a covering test runs,
its entry names the make target, the commit and the result.
