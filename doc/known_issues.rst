Known issues
============

This is the one list of what is missed, failing, skipped, waived, not yet built or found weak. Each entry gives
its reason. Entries leave the list only when the run or test that closes them is recorded.

Targets and budgets
-------------------

- The recovery time R, the latency stage depths and the second beam's LUT growth in ``specification.rst`` are
  allocations or estimates, not measurements. The boundary-to-commit time C is the firmware's instruction counts
  at the clocks per instruction measured on the fit, not a run of the firmware's whole path on the core.
- The link latency budget assumes 40 samples of digitizer and cable delay (an assumed external figure).
- The external interface budgets of ``io_timing.rst`` add up with no negative margin (``make io-budget`` at 5f2ea71),
  but they rest on assumed figures for clock insertion, board skew, the delay tap step and the flash, none of them
  confirmed by a data sheet at hand or on hardware.

Unit sizes against the estimates
--------------------------------

The requirements' unit table gives estimates. The device's resources and closure are the limits
(``specification.rst``), so these entries record where a unit differs from its estimate and why, not misses.

- The design uses 126 multipliers against the table's 113 (27 against 25 per analysis bank, 20 against 17 in the
  synthesis bank, and 4 in the CPU, whose estimate is 0), of 156 on the device.
- The synthesis bank uses 7,499 TRELLIS_COMB, 23 DP16KD and 20 MULT18X18D against 6,500 LUTs, 12 RAMs and 17
  multipliers, out of context at 182.7 and 178.7 MHz (``runs/2026-12-20-ooc-synthesis-size.md``). Paired
  history EBRs (15 in the bank) would take the second beam's room, so the image keeps 23.
- The analysis bank uses 27 multipliers against 25 (24 for the FIR and 3 for the W256 rotation).
- The CPU and host port use 36 DP16KD against 20: 32 for the CPU's 64 KB, which the firmware needs (56,132 of
  65,536 bytes, ``firmware.rst``), and 4 for the MAC's frame buffers. A 48 KB memory (24 DP16KD) would not hold
  the firmware, and it also missed 80 MHz out of context (77.44, 75.80 and 79.69 MHz on three seeds) because
  yosys builds it as three banks with a multiplexer after them.
- The link receiver is within its 1,100 LUTs with 10 to spare (1,090 TRELLIS_COMB out of context with the eye scan's
  join, ``runs/2026-12-21-link-eye.md``). Its count inside the whole device has not been read per instance.
- The synthesis history has 17 slots, not the 16 of the plan, because a frame's first read comes one sample slot
  after the last read of the frame sixteen older.

Whole device
------------

- The nineteenth whole-device run (``runs/2026-12-22-full-device-19.md``, c3b4ffd) meets every clock with no
  hold violation on the committed seed and seeds 2 and 3. The committed seed's smallest margin is dp_clk's 2.4%
  (122.93 MHz, against 12.7% in run 18). Seed 4 misses dp_clk by 0.6% on the synthesis bank's burst start and
  link_clk[5] by 11.7% on a receiver's column write enable routed across the die, so another netlist can lose
  the committed seed. Run 18 (b77ac3f) and run 17 (82e0889) met on all four seeds, and run 16 (535987d) met on
  seeds 1 and 2 while seeds 3 and 4 missed link_clk[2] on a receiver's training decode into the enable of
  ``columns_left``, a path that the image keeps.
- Run 15 (``runs/2026-12-21-full-device-15.md``) tried a region for the MAC's transmit buffer EBRs and a
  ``run_addend`` written from registered terms. Neither is in the image, and the transmit buffer can again be
  placed across the die from its pins, as on run 14's seed 4.
- Every path that limited a seed in runs 13 to 16 has 4.5 to 8 ns of routing in a period of 6.7 to 8.3 ns, at
  56% LUT use. Each round of fixes has removed the paths of the last run and exposed others of the same kind,
  so closure on a given seed cannot be predicted from the previous run, and run 19's margins belong to its
  netlist only.
- The tenth run (``runs/2026-12-21-full-device-10.md``) found every sample-strobe copy merged into one register
  by yosys despite ``(* keep *)``. Every register copy of the design is now a ``timing_copy`` block, which the
  flow keeps, and run 12's netlist has each of its 84 copies as an instance of its own. A copy added later must
  be a ``timing_copy`` too, because nothing checks for a merged ``(* keep *)`` register.
- The CPU's cpu_clk limit is its instruction RAM to the next fetch address, 32 DP16KD spread along the EBR rows.
  It closed at 64 to 70 MHz on all four seeds of run 13 but at 56.11 MHz on run 12's seed 4. No floorplan holds
  the RAM together. A region for the CPU's cells raised seed 4 of run 12 to 87.67 MHz but lowered its dp_clk
  from 120.80 to 110.22 MHz, so it was not adopted (``runs/2026-12-21-full-device-13.md``).
- A whole-device run takes 30 to 57 minutes a seed on this machine, with 47,200 TRELLIS_COMB and 56,100 flops,
  9 to 23 minutes of it placement (the longer figures beside other runs). The router needs up to 390,000 iterations to clear congestion.
- Hold and crossing delays are from nextpnr's own timing model. nextpnr gives every I/O register a fixed
  placeholder timing and skips the pad side, so the I/O paths are budgeted by hand in ``io_timing.rst``.
- Data crossing through the elastic FIFO's EBR and the output crossing's LUT RAM is not timed by nextpnr. Their
  order is kept by the Gray pointers, whose routed delays are checked.

Release checks
--------------

- ``make four-state`` passes on the RTL of c3b4ffd with 54 signals and 5,400,361 samples checked and no unknown
  value, but it simulates ``combiner_core`` only, from a single reset, with no reset in mid-traffic and the link
  clocks running steadily. ``make four-state-top`` runs ``combiner_top`` with the firmware for 3.5 ms of device
  time under Icarus (34 to 95 minutes) and passes at c3b4ffd, but from one reset, with an ARP request every half
  millisecond as its only host traffic and no PHY on MDIO.
- The netlist smoke simulation has no timing and starts 346 set-type flops at one where the RTL simulation starts
  them at zero. yosys has no MULT18X18D model and its DP16KD model is a port list, so the check uses models
  written here (``tb/netlist``), each tested first.
- ``make coverage`` gives 96.5% of the core's lines at 1e8687a and again at 3bf7b33 (2,540 of 2,633). It leaves
  uncovered the receiver's lane-slip, closed-eye and loss-of-lock retraining, the timebase's end of a second and
  an edge accepted at it (run only by ``make test-top-long``), a bridge or accumulator access in flight when
  ``dp_rst`` rises, the bridge's time-out, the accumulators' bank swap cut short by ``dp_rst`` and the bodies of two functions
  that Verilator inlines (``runs/2026-12-20-coverage.md``). ``make coverage-host`` gives 99.7% of the lines
  outside the core (782 of 784) and ``make coverage-rtl`` 97.3% of the whole RTL (3,326 of 3,417) at 3bf7b33
  and a28ad64. At 4b34d60 (RTL of bc905a3) the figures are 96.5% of the core (2,547 of 2,640), 99.7% outside it
  (789 of 791) and 97.3% of the whole RTL (3,340 of 3,431). At 2232965 (RTL of 82e0889) and at b77ac3f they
  are 96.3% of the core (2,609 of 2,709), 99.7% outside it and 97.2% of the whole RTL (3,402 of 3,500), and at
  7773653 (the image's RTL, c3b4ffd) 96.4% of the core (2,635 of 2,734), 99.7% outside it and 97.2% of the whole
  RTL (3,428 of 3,525)
  (``runs/2026-12-21-coverage-host.md``). The accumulators' swap cut short by ``dp_rst`` is still uncovered in
  the core's runs and is run in ``tb_accumulators`` (``reset_dp_swap``).
- ``coverage-host`` counts one failing run, ``tb_flash`` under Verilator, whose power-down check fails there
  because the MISO pull-up reads as 0. The same testbench passes under Icarus in ``make flash-test``, which has
  no coverage.
- ``combiner_top`` and ``cpu_hazard`` are mostly continuous assignments and instances, which have no line
  coverage point, so the line figure says little about them. ``tb_top_decode`` checks the bus decoder, the flash
  busy level and the RXC monitor of ``combiner_top`` by their effects. No branch or toggle figure is given
  outside the core.
- A line counts as covered once any block through it has run, so an arm never taken on a line that also holds a
  taken one does not lower the figure (``cpu_core.sv`` line 193 in the system run). The comment of
  ``make coverage`` said until a28ad64 that every point on a line had to be hit.
- None of the release checks runs in CI (10 to 100 minutes each).

Top-level testbench
-------------------

- Rejoin within two integrations is not tested at the specification's integration lengths in the testbench (it
  uses 8 and 32 frames, and plays the firmware that readmits an antenna). The closed-loop model runs cover it.
- Not exercised in the core testbench: the device shell's PLLs, I/O cells and host port (a model of its reset
  generators and status levels stands in; the system testbench runs them on behavioural models), weight or delay changes other than the one ``COMMIT`` of
  ``commit_all`` and the swaps of ``swap_reset`` and ``swap_hold``, the epoch wrap, a PPS edge on time at
  the end of a second, and the receiver's retraining paths. Cross-spectrum reads are limited by time to a few
  hundred entries an integration. During a fault the beam is checked for presence, not against a five-antenna
  model.
- The one-second case (``make test-top-long``, 73 to 89 minutes) passed at 85e9da3, aef75e2, bc709fe and
  1e8687a (17,631 checks), and with the watchdog's length planted 1,000 cycles long it failed on the watchdog check
  (``runs/2026-12-21-second.md``). Its checks of ``TIME`` and the PPS counts at the end of the second were not seen
  to fail.
- The watchdog's second expiry is run only in ``register_block`` with the shell's CPU reset generator
  (``tb_watchdog``), at 60,000,000 cycles by ``make watchdog-long`` (18 minutes) and at 600,000 in
  ``make coverage-host``. The first expiry gives ``cpu_rst``, the second PROGRAMN one period later, and a
  ``WATCHDOG`` write between them starts the sequence again. No testbench of ``combiner_top`` or of the firmware
  reaches a second expiry, because the device runs at about 30 us of device time a second in simulation.
- The upper ``beam_shift`` positions (29 and above) give all-zero beams on the model's vectors, so the synthesis
  bank's requantization window there is checked only on zero and saturated results.

Link receiver and output link
-----------------------------

- A bit error can turn one valid 8b/10b symbol into another, and the sample bytes carry no check, so a rare wrong
  sample can pass as valid.
- The eye scan joins an eye cut at tap 0 across a bit slip and takes the 128 taps for exactly one bit, because
  the tap step is not measured. ``tb_link_eye`` places every lane within 86 ps of the eye centre with taps of
  25 ps, but 148 ps away with taps of 28 ps and 269 ps with taps of 22 ps. The step of the part is assumed, and
  the eye model has hard edges and no jitter.
- After ``out_rst`` the framers send up to one frame without a comma, then idle superframes, and the downstream
  receiver relocks.
- At a PPS move the framers move their schedule to the first superframe of the new counts. In second 0 that
  start arrives while the cut superframe is still being sent and shifts the symbol boundary by up to four
  ``out_clk`` cycles, so a downstream receiver that stays locked to the old boundary misses the first superframe
  of the new counts and finds the next one. ``tb_output_link`` decodes with a receiver that realigns on every
  K28.5, which does not show that loss.
- ``tb_output_relock`` repeats about 40 lines of ``tb_output_link``'s clock, timebase and framer set-up and of
  its superframe decode, so a change to one must be made in the other.
- In second 0 the move can also cut a superframe whose 48 samples were all released, when it is still being sent
  as the new start arrives, so one beam superframe more is lost than the samples require.
- No testbench restarts the counts on a misplaced PPS while the framers still send the idle superframes that
  follow ``out_rst``. By reading ``output_link.sv`` (not simulated), if the first start of the new counts arrives
  before a superframe boundary has passed since the restart was seen, the idle superframe in progress is cut by
  the move as at a start, and the two columns before the first superframe of the new counts are idle columns, not
  the invalid codes that ``interface.rst`` describes for a restart. No sample is lost. By the same reading, the
  idle superframe that a start or ``out_rst`` move cuts has no invalid code: its remaining columns are not sent,
  although ``interface.rst`` says it is cut short in the same way as one that misses a sample.
- At a PPS move ``cut_count`` can rise with nothing visibly cut (1 of the 432 restarts of ``make link-relock``,
  a second-0 restart with one sample released).
- A PPS that moves later by less than a second skips a second number, because the running counts fill in the
  missing edge at the old place before the restarting edge advances the second again (``specification.rst``,
  Timebase). A host that ties the frame grid to UTC writes ``EPOCH_SECOND`` again after a move.
- The output link's data-valid bit follows the mark of the sample released before each superframe, so it rises
  one superframe after the first valid sample, and a superframe in which the beam becomes invalid is sent as
  valid with zero samples from that point. The bit stays set while any of the sixteen frames in the synthesis
  history had a member, so after every antenna is lost the beam fades over those frames before the bit falls.
- ``code_error_count`` counts columns with an error, not symbols.
- The output link's rephase into ``position`` and ``phase`` is five LUT levels, and out of context seed 2 keeps
  3.3% over 200 MHz. Its ``out_clk`` limit is now the framers' table half in ``link_framer``. The three local
  reset copies were placed in the lower middle of the die on seed 1, not beside their framers' pins.
- The timebase was simulated with scaled seconds (9,600 and 48,128 samples), never with 40,000,000. The link
  frequency-offset tests run at 2%, not 2 ppm; the overflow and underflow mechanism is the same.
- Verilator 5.046 at its default optimization keeps the value that a variable had before a nested loop with a
  delay in it, when the variable is read just after the loop. ``tb_verilator_loop`` shows it in 15 lines, and
  ``make link-verilator-fault`` passes while the fault is there (the case passes at ``-O0``, fails at the default
  and prints a count of 0). ``tb_code8b10b`` lost its counts this way. Its loops are now flat, and it runs under
  Verilator with the project's settings as well as under Icarus. Other testbenches were not searched for the
  pattern.

Accumulators
------------

- Out of context the accumulators reach 168.92 and 180.08 MHz on two seeds (``make accum-ooc`` at c3b4ffd), set
  by the EBR's clock-to-output into its capture register. yosys cannot infer the EBR output register, and
  using it would move the swap edge and the read-to-write distance of ``accumulator_protocol.rst``.
- Removing the catch-up engine's hold in the clock of an arriving frame start fails no test, so that hold is not
  covered.
- The testbench's reference takes a frame start that a ``dp_rst`` meets within about three clocks of it as
  processed, while the unit loses it, so its cases assert ``dp_rst`` at a channel away from the frame start.
- While the stream runs, an anchor written more than half an epoch behind it is treated as ahead and waited for,
  up to about 1.5 s, as ``accumulator_protocol.rst`` specifies.
- The unit sees the length of a ``dp_rst`` only modulo the three-second epoch, so the integration number does not
  count the grid points of whole epochs that pass during a reset. A reset that ends within one integration length
  before a whole number of epochs is taken as one in which no grid point passed.
- The Murphi models leave out the arithmetic, the schedule arithmetic and two of the three lanes. A handshake run
  with three resets took 186.5 s, so ``make model`` keeps two.
- Overflow at the full integration length is shown by the model run, not in the RTL testbench, which uses
  integrations of at most 1,024 frames.
- A stream that resumes just behind P after a ``dp_rst`` is stepped once round the epoch at one grid point every
  four clocks, about 625,000 / (143 L) frames. That is 68 frames at a length of 64 but about 4,400 frames (21 ms)
  at a length of 1, so the first integration after such a reset comes late at short lengths.

Register block and channel side
-------------------------------

- The register block's bridge is now the four-phase handshake of the accumulators' crossing, but it was not
  model-checked. Its protocol is the one that ``accum_handshake.m`` checks, and the two differ in the local
  ``dp_clk`` registers it answers itself and in its time-out.
- The testbench cannot make a synchronizer resolve late, so the old two-crossing commit was shown to fail only
  with the weight table's synchronizer held by force across the ``frame_stb``. The single crossing is shown by
  ``commit_all`` at the timing the testbench produces.
- The corner turn still takes a frame as complete from bank 0's count alone. A simulation assertion stops every
  top-level run if another bank lags, and a dropped frame is counted in ``FRAME_DROPS`` and fails every run
  that does not force it, but neither has a hardware flag besides that count. The drop case forces the
  completion and so tests the count, not a bank that runs early.


Firmware fit
------------

- The slowest update found takes 283,797 instructions and 307,132 clocks on the RTL core (5.12 ms at 60 MHz,
  5.2% under the specification's 5.4 ms allowance F), for a signal in exactly 64 channels (``make cpu-fit``,
  ``runs/2026-12-21-cpu-cpi.md``). The count depends on the data and was measured on the test's spectra only,
  not bounded over every input.
- Past 64 chosen channels the fit phases 48 of them spread over the band, so its outputs there differ from the
  earlier fit by design, with their own recorded reference. A signal near 64 chosen channels switches between 64
  and 48 from one fit to the next, changing the delay error by up to about 1.3 times, which is not tested. The
  wideband closed loop (``make wideband-run``) was run on two seeds at reduced length only.
- The fit's stream tests compare digests of inputs made by the model's floating-point signal generator, so
  another platform or numpy version can change the inputs (the test then reports changed inputs). ``make
  fit-compare`` (every fit call against the earlier build) is not in CI.
- The noise floor comes from the lower quartile of the channels, which assumes that the signal fills less than
  three quarters of the band. Weights have unit magnitude, which is ideal only for equal antenna SNRs.
- Relative delays beyond 1,984 samples leave residuals up to 127, near the wrap at 128. The antenna whose delay is
  shifted to zero can drift slightly negative, and its fine delay can then exceed half a sample.
- The convergence runs use 2,048-frame integrations, shorter than the specification's minimum of 8,192, and one
  signal (QPSK at -16 dB SNR per antenna). The rejoin runs start from settled weights, not from acquisition. The
  common-mode run uses fringe rates ten times the physical ones. Two of the three rejoin cases were not run
  unscaled at 208,334 frames.
- After a ``dp_rst`` the fit advances each antenna's model phase at its rate over the frame distance from its
  reference frame, taken modulo the epoch between -1.5 and +1.5 s. For a reset longer than 1.5 s that is the wrong
  time, so the predicted phase is off by the rate times the unseen time, and the following tracking fits correct it.
  This follows from reading ``fit.c`` and was not simulated.
- The fit's RV32IM build runs on the RTL core in ``make cpu-fit`` and in the system testbench, where every fit
  call is compared with the host build. It has not run on hardware.

Firmware and host protocol
--------------------------

- Firmware holds an antenna lost between its fit and its commit out of the beam with ``ADMIT_LOST``
  (``firmware.rst``). The hold-back and the clearing commit after the apply are tested on the fake bus
  (``tests/fw/test_admission.py``) and the register in the top-level testbench, but no system testbench case
  loses an antenna inside a commit lead, so they have not run on the RTL CPU. The closed-loop model holds no
  antenna back, so the model and the firmware differ when an antenna is lost within a lead.
- The clearing commit relies on ``valid_i`` staying low for 16 combined frames after a fall and on the
  840-cycle pipeline from a timebase frame to its combined frame, which is the sum of the unit documents'
  latencies and was not measured.
- The firmware drops a frame copied across a receive reset by ``RX_STATUS`` bit 1. The MAC has the bit
  (``make mac-smoke`` and ``make mac-test``), but a request cut by ``eth_rx_rst`` has been shown dropped on the
  fake MAC only, not in the system testbench.
- The first frame after every receive reset is dropped, because the sticky bit cannot tell a reset before the
  copy from one during it. The host's retry recovers it.
- One reply is kept, for the last source. With two hosts, a retry from the one whose reply is not kept is
  executed again, a retried ``COMMIT`` included.
- A ``BOOT_PRIMARY`` whose reply was lost is executed again on its retry by the reloaded device, which has no
  kept reply, so the host must read ``BOOT_STATE`` before it retries.
- The kept reply's check word is a rotate-and-XOR sum, not a CRC, and is verified only at start, to keep the
  time it adds to every request small.
- The firmware's boundary-to-commit bound of 7.39 ms (``firmware.rst``) is taken from instruction counts at the
  fit's measured 1.082 clocks per instruction. On the RTL core the worst time seen was 4.932 ms over seven
  integrations of the long rejoin run and 4.679 ms under a flood of requests, neither of them the loop's worst
  path.
- A host write of ``MODE``, ``BOOT_PRIMARY``, ``CPU_RESET`` and the stream after a commit are outside the loop's
  time bound (``firmware.rst``).
- The pin plan does not state the board's PHY address. A blank settings sector polls address 0.

CPU and system testbench
------------------------

- The system testbench's CI case runs the firmware at the 512-frame integrations of its scenario. The
  firmware-in-the-loop runs at 8,192 frames (``make system-long``) take one core each at 70 to 96 us of device
  time a second. The rejoin case passed at d046677 in 56 minutes and the acquisition case in 4 hours 22 minutes,
  each on one scenario and on the RTL of bc905a3 (``runs/2026-12-21-system-long.md``). The rejoin case passed
  again at 4ef7001 on the RTL and firmware of 82e0889, the image's. The acquisition case passed again at c3b4ffd (``runs/2026-12-21-system-long.md``); before that,
  the image's receiver and status changes since bc905a3 and its firmware's hold-back have not run through an
  acquisition at 8,192 frames. Only the rejoin case's checker was seen to fail on a planted fault. The long testbench repeats
  about 110 lines of the system testbench's lock-step and fit-call checking and most of the PLL model, so a change
  to one must be made in the other.
- The long runs' sky is a DPI generator of the model's downlink, not the model's samples, and their links take
  the device's own beam link clock (``doc/system_verification.rst``). The threaded Verilator build was slower
  than the single-threaded one.
- The ``reload`` case (``make system-cases SYSTEM_CASE_RUNS=reload--system SYSTEM_TIMEOUT=9000``, about 90
  minutes) has not passed. It is a listed miss of ``make system-cases``, which is not in CI. Its one run to
  170 ms, at 768e9d5, saved a beam-state record with every antenna, reloaded through the reconfiguration model
  and admitted antennas 1 to 5 without antenna 6, but failed four checks and its lock-step. On the scenario's
  single carrier the fit's delays walked by up to 90 samples (members 148.6 samples apart), because a carrier
  carries no delay, so group delay across a reload cannot be judged on that stimulus. No data superframe was
  decoded from the beam link in 100 us before the reload, for a cause not found, so the output latency across
  a reload is not checked. Its per-antenna snapshot and the register file kept over reconfiguration build but
  have not been run. Of its planted faults only ``flash`` has been seen to fail its check. The beam-state
  record that carries the offsets over a reload is otherwise tested in ``make fw-test`` only.
- The reconfiguration model of the ``reload`` case takes 200 us in place of the part's tens of milliseconds,
  keeps the elastic and output FIFO pointers and every block RAM but the CPU's and the weight tables, and runs
  the PLLs on in phase. In that case the fit assumes 8,192-frame integrations while the hardware integrates
  512 frames, because the firmware takes no shorter length.
- The firmware's delays walking on a narrowband signal, seen in the ``reload`` case, were not studied further.
  The closed-loop model runs use wideband signals only.
- The ``resets`` case (``make system-cases SYSTEM_CASE_RUNS=resets--system``, about 95 minutes) raises
  ``eth_tx_rst``, ``eth_rx_rst`` and ``cpu_rst`` from ``CPU_RESET`` and from the watchdog, each in mid-traffic,
  and floods requests through a fit. The watchdog count is forced to 2 cycles from expiry in place of 60,000,000,
  ``eth_tx_rst`` comes from a forced PLL 1 lock with its clocks running, and the digitizers run at -3 to +2 ppm.
  Its only run to the end, at bc7dd41, gave 97 checks passed and 9 failed, each in the testbench or its stimulus
  and fixed since (``runs/2026-12-21-system-resets.md``). The run of the fixed case at 6a7f687 was stopped at
  107.9 ms with 48 checks passed and 1 failed, a sign error of the testbench fixed after it. The case as merged
  passed at 340ff69 with 105 checks in 69 minutes.
- Under a flood of single-word ``READ`` requests at the minimum gap the boundary-to-commit time was 4.679 ms
  (4.583 ms without), within C = 7.39 ms. The 256-word ``READ`` that the loop's bound is taken over was not
  flooded, because a backlog of them does not drain between fits.
- A ``cpu_rst`` drops the cross-spectrum subscription (it is in ``.bss``), so the host must send ``STREAM``
  again, which ``host_protocol.rst`` does not say. After a ``cpu_rst`` the firmware's first commit writes back
  its kept ``INTEGRATION_LENGTH``, undoing a length written directly in hold.
- The restarted firmware first reads frames about 16.5 ms after ``cpu_rst``. A host that retries a
  ``CPU_RESET`` after another of its requests has been answered gets a second CPU reset, as the single kept
  reply allows.
- The system testbench's links run at -75 to +75 ppm, at which an antenna's sample count drifts out of the
  elastic FIFO's margin about 40 ms after it aligns, as a digitizer that has lost its lock would. The ``short``
  case ends before that, and the longer cases set the links to within a few ppm.
- The fit-call checker lets go of a call cut by ``cpu_rst``. No reset has landed inside a fit call in any run,
  so that path has not run.
- The CPU marks a fetch of a word in the clock that it is stored as undefined, so firmware relies on FENCE.I for
  any such order. It never modifies its code. The CPU's 85 to 91 MHz out of context rely on ``cpu_hazard``
  keeping its own hierarchy in synthesis, which the whole-device flow does.
- The upgrade's firmware must fit the 9,404 bytes left in the 64 KB memory (``firmware.rst``), because the next
  memory size adds 8 DP16KD, a growth of 22% of the CPU and host port.
- The interface leaves open which fault wins when two apply, and a fetch outside RAM. The core takes the order of
  ``units/cpu.rst`` and no test has two causes at once.

Not built
---------

- The second beam is sized for (weight rows, history room, idle reserved link) but not built, as planned.

Model
-----

- The butterflies' rounding bias leaves fixed lines at multiples of 1/768 of the sample rate, 0.048 LSB at
  ``beam_shift`` 16 and about 0.0015 LSB at the reset value 21. The fixed-point image figure of the prototype run
  removes them with a two-sign method.
- The contract leaves open what a butterfly difference of +65,536 does (a = 65,535, b = -65,536). The model
  clamps it to 65,535. It cannot occur in the analysis bank, and in the synthesis bank only a contrived beam
  spectrum reaches it. The unit vectors leave such inputs out.
- One integration of 2,000 frames of six antennas takes about 1.8 s in the model, not the 1 s aimed at.

Device shell and host port
--------------------------

- The MAC decodes RGMII at 1 Gb/s only. A reset within three transmit clocks after a frame's last FCS byte also
  counts that frame as cut, and with ``eth_tx_clk`` stopped (PLL 1 lost) no cut is counted. Receive-window bytes
  past the frame's length are undefined.
- Frames published before the receive pointer has stood still for 31 clocks after a ``cpu_rst`` release are
  discarded with the queued ones.
- The MAC's unit tests run under Verilator only (Icarus 13 cannot build them). The MAC runs under Icarus inside
  the device in ``make four-state-top``.
- RGMII assumes that the PHY adds its own receive delay and not its transmit delay. The receive data's zero-hold
  DELAYG (59 taps) matches that setting only, and its 500 ps margin assumes the delay line tracks the clock tree
  to 300 ps. The open tools cannot set
  DRIVE on 2.5 V pins. Banks 0 and 8 are assumed to be at 3.3 V.
- The DELAYF step direction (DIRECTION low steps up) is assumed in the simulation model and not confirmed on
  silicon.

Flash and multiboot
-------------------

- The installed ``ecpmulti`` cannot give "power-up boots the primary" and "a failed load falls back to this
  image" in one run, so the flash image is spliced from two runs (``flash_layout.rst``). The fallback relies on
  the configuration engine reading the jump command after a bad primary, which has not been tried on hardware.
  A primary image that configures and then hangs needs a power cycle.
- ``make flash-image`` builds and checks the factory image from the committed seed's bitstream of run 18
  (2,277,995 bytes uncompressed, 867,733 to spare in its 3 MB region). It takes only a seed whose verdict
  passes. The image has not been loaded into a part.
- The block protection of the lower 8 MB assumes that the part's protect bits can cover the bottom half of the
  array. This has not been checked against a data sheet.
- The flash model's timings and the cited sections of the W25Q128JV data sheet were written without the data
  sheet at hand beyond its title pages (page program 0.4 ms, sector erase 45 ms, block erase 150 ms, 50 ns
  deselect, 6 ns output delay), and run at a hundredth of their length in simulation.
