System verification
===================

The system testbench runs ``combiner_top`` as the device: the shipping firmware image on the RTL CPU, the MAC and
the flash controller on the behavioural models of the ECP5 primitives, six digitizer links on the pins, and a host
that reaches the device only through RGMII. It runs under Verilator 5 (``make system-sim``, in CI) on the
``system`` scenario of ``tests/cases``, whose vectors the model writes as for the core testbench.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/system/tb_system.sv``
     - clocks, links on the pins, PHY and MDIO model, host, fit-call checker, cases
   * - ``tb/system/tb_net_pkg.sv``
     - Ethernet, ARP, IPv4, ICMP and UDP framing and the host protocol's requests
   * - ``tb/system/system_resets.svh``
     - the ``resets`` case: each reset alone in mid-traffic, and a flood of requests during a fit
   * - ``tb/system/fit_check.c``
     - the host build of ``fw/fit`` run on a copy of the CPU's RAM
   * - ``tb/cpu/cpu_lockstep.sv``, ``tb/cpu/rv32_iss.c``
     - lock-step of the retire trace against the instruction-set simulator (``units/cpu_verification.rst``)
   * - ``tb/sim_models/spi_flash.sv``
     - the W25Q128JV model (``units/flash.rst``) on the bank 8 pins, its clock taken from the ``USRMCLK`` model

The links' bits come from the core testbench's link model and are put back on the pins half a link clock from
the edge that samples them, so the device's own DELAYF and IDDRX1F cells train on them. The PHY sends with its
receive clock delay on (data 2 ns before each RXC edge), checks every transmitted frame's preamble and FCS, and
answers MDIO reads of BMSR at address 1 with the link up.

Checks
------

- Every instruction that the CPU retires is compared with the instruction-set simulator running the same image,
  the register-bus reads taking the values that the RTL saw. The CPU must never halt.
- Every call of the fit library (``fit_measure``, ``fit_update``, ``fit_weights``, ``fit_acquire``,
  ``fit_poll``, ``fit_restore``, ``fit_restore_done``) is run again by the host build of ``fw/fit`` on a copy of
  the CPU's RAM taken at the call's first instruction, with the arguments from a register file kept from the
  retire trace. The state, the commit and the weight rows that the call leaves must be the same bit for bit, and
  so must its return value. The weights that firmware then writes to the shadow bank are those rows.
- Stream packets of an integration that the vectors hold are compared entry by entry with the model's sums.
- The host's requests must each get their reply within the protocol's retries.

Cases
-----

The CI form (``short``) runs the first six steps in order. The ``reload`` case runs the last four, outside CI
(``Reload from flash`` below). The ``resets`` and ``reload`` cases are compiled only when ``SYSTEM_CASES`` is
defined, which ``make system-cases`` does in a build folder of its own, because they made the CI build about
seven times longer.

.. list-table::
   :header-rows: 1

   * - Step
     - What is checked
   * - Start
     - the first ARP reply, asked again every millisecond as a host would; ICMP echo with its data and checksums
   * - Registers
     - ``ID`` and ``FW_VERSION`` over UDP, a ``WRITE`` read back, a retried request answered from the kept reply
       and not run again, a 16-word ``READ``, a short ``WRITE`` answered with status 2
   * - Hold
     - ``MODE`` 2, the scenario's delays, shifts, integration, admit mask and weights written over UDP and one
       ``COMMIT``, ``STREAM`` subscribed, links trained, PPS; the first whole integration's stream packets equal
       to the model
   * - Tracking
     - ``MODE`` 0, the fit restored from the hardware, an integration dumped, measured, updated and its weights
       written, every call equal to the host build
   * - Flash
     - ``FLASH_ERASE`` of the primary slot's first block, ``FLASH_WRITE`` of a page, ``FLASH_READ`` and the flash
       model's content equal to it, ``FLASH_CHECK`` equal to its CRC-32
   * - Boot
     - ``BOOT_PRIMARY`` answered, then PROGRAMN low
   * - Converge (``reload``)
     - the hold step with ``INTEGRATION_FRAMES`` 8,192 and the nominal delays written first, links trained, PPS,
       ``MODE`` 0, tracking until the beam-state record in the flash model holds every antenna saved, one update
       more; every antenna a member and aligned, the record equal to the nominal and offset registers, the output
       latency
   * - Reload (``reload``)
     - ``BOOT_PRIMARY`` answered, PROGRAMN low, the reconfiguration model with antenna 6's link stopped
   * - Restart (``reload``)
     - ARP and ``ID``, ``BOOT_STATE`` 0 and ``FAULT`` 0, ``EPOCH_SECOND`` and the nominal delays written back, five
       links trained, PPS, the restored commit applied, the 512-frame integration set in hold, ``MODE`` 0, antennas
       1 to 5 admitted and antenna 6 neither valid nor admitted, one update more
   * - Compare (``reload``)
     - the offsets of antennas 1 to 5 unchanged, the members aligned, the group delay within 0.1 sample and the
       output latency within one sample of their values before the reload, fit calls after the reload, every fit
       call equal to the host build

Reload from flash
-----------------

The ``reload`` case checks that the beam keeps its latency and group delay over a reload from flash, which
``firmware.rst`` (Keeping the beam's latency over a reload) arranges through the beam-state record. It runs
outside CI with ``make system-cases SYSTEM_CASE_RUNS=reload--system SYSTEM_TIMEOUT=9000``. The default time-out
of a run is 1,500 s, and the case needs about 140 ms of device time, which at the 28 us a second seen with three
runs side by side is about 85 minutes, with 8 minutes of build. It is therefore not a candidate for CI.

The case converges the loop on the scenario, lets the firmware save its offsets after six fits in the beam and
write the record, and reloads the device with ``BOOT_PRIMARY``. After the reload it acts as the host must: it
writes ``EPOCH_SECOND`` and the nominal delays again and leaves the rest to the firmware, which restores the
offsets from the record and rebuilds the beam by the empty-beam rule and the fits. Antenna 6's link is stopped
during the reload and stays stopped.

- The nominal delays are the scenario's coarse delays, so the saved offsets are the residuals that the fit
  finds.
- The scenario holds 5.2 ms of samples and the case needs up to 90 ms after each PPS, so each link repeats its
  samples after the warm-up (202,752 samples a loop) up to 120 ms. The carrier's phase jumps once a loop, at
  the same count on every antenna.
- The links run at the station's frequency. At the -75 to +75 ppm of the other cases, antenna 1's elastic FIFO
  drains 43 ms after alignment, and the antenna realigns and starts its six fits again.
- The firmware takes no integration under 8,192 frames. The host therefore writes ``INTEGRATION_FRAMES`` 8,192
  in hold and then the scenario's 512 frames to ``INTEGRATION_LENGTH``, which the firmware leaves alone from
  then on. After the reload the same is done in hold once the restored commit has applied. The fit places its
  weights' phase 4,096 frames ahead instead of 256, which moves them by its phase rate over the difference.

Reconfiguration model
~~~~~~~~~~~~~~~~~~~~~

Simulation has no configuration engine, so the testbench models one when PROGRAMN falls in this case.

- PLL 0's lock is forced low for 200 us, which holds every domain in reset as a lost reference does.
- The state that only configuration resets (``specification.rst``, Configuration-only state) is written with
  the value it had at 0.5 ns, at the start and again at the end of the 200 us: the register block's shadows,
  transfer copy, commit toggles and their synchronizers, applied registers, nominal and offset registers,
  watchdog, boot latch, error flags and drop count, the weight tables' bank select and handshake, the
  accumulators' banks, stamps and schedule, the second of epoch with its PPS detector, the CPU's fault
  registers and the MAC's station address and MDIO poll settings.
- The CPU RAM is loaded again from the firmware image, and so is the instruction-set simulator's memory. The
  register file and the weight RAM get their power-up contents.
- The flash model keeps its contents. Its primary slot is blank, so the reload is taken to end in this image,
  as the configuration engine's fallback to the golden copy would.

The model does not reproduce the configuration time of a real part (tens of milliseconds), the pins released
while it configures, a relock of the PLLs (their models run on in phase), the configuration engine's own flash
reads, or the power-up contents of the other block RAMs and of the elastic and output FIFO pointers, which keep
their values as over a loss of PLL 0.

Checks and bounds
~~~~~~~~~~~~~~~~~

- The output latency is each data superframe's arrival at the framer's bits less the PPS less its count
  field, over 100 us, as in the top-level testbench. It must lie between ``LATENCY`` and ``LATENCY`` + 16 and
  agree within one sample before and after the reload. The specification keeps the count exact and lets the
  wire timing move by at most 15 ns between resets, so one sample is what "constant to the sample" allows.
- The group delay is the members' mean of applied total delay (coarse delay plus the weights' slope across
  neighbouring channels, read over UDP as in the long runs) plus geometric delay, where the geometry is the
  one that the scenario's weights undo. It must agree within 0.1 sample before and after the reload. The fit
  holds the members' mean of ``delay - NOMINAL_DELAY - OFFSET_DELAY`` at zero, so with one member fewer the
  beam moves by the spread of the saved offsets over the members (``fit.rst``, Common mode). The saved offsets
  agree to the fit's noise of about 0.1 sample per fit (``fit.rst`` and DR-5 of ``design_review.rst``), so
  0.1 sample is the fit's noise and the expected move is a fifth of it or less.
- Every member lies within 0.5 sample of the members' mean, the bound of the long runs.
- The offsets of antennas 1 to 5 read back bit for bit after the reload, antennas 1 to 5 are admitted and
  antenna 6 is neither valid nor admitted.
- The record in the flash model is valid, holds every antenna saved and the nominal and offset registers.
- Every fit call, those of the restore after the reload included, equals the host build, and every
  instruction equals the simulator's.

Each antenna's delay and weight rows are read again when a commit could have changed the bank or the delay
shadow during the read, which firmware writes at most 1.38 ms before its ``COMMIT``. The antennas of one
snapshot can then come from neighbouring commits, each of which holds the group delay on its own.

Results
~~~~~~~

The case has not yet run to its end. Three runs were started side by side at 768e9d5 (build 86f054197464),
without a fault, with ``+reload_fault=nominal,pps,link`` and with ``+reload_fault=flash``. All three ran the
convergence alike.

.. list-table::
   :header-rows: 1

   * - Device time
     - Seen
   * - 11.7 ms
     - ``MODE`` 0 answered, the fit rebuilt from the hardware
   * - 15.1 ms, then every 7.4 ms
     - updates 1 to 8, every antenna a member throughout
   * - 57.3 ms
     - update 7, record saved with antennas 1, 3 and 5
   * - 64.9 ms
     - update 8, record with every antenna but antenna 2
   * - 67.3 ms
     - record in the sector at 0xFF4000 with every antenna saved (check passes; with ``flash`` planted it fails,
       mask 00)
   * - 74.5 to 82.6 ms
     - first snapshot of the delays and weights, one weight read held 5.6 ms by a fit in progress

The run without a fault went on past the convergence with the earlier snapshot and shows three faults of the
case itself, none of them fixed and run again.

- Its snapshot failed four times, as expected, and the delays it read had wandered far from the scenario:
  antennas 1 to 6 at 101, 138, 341, 288, 47 and 153 samples against 0, 37, 150, 301, 72 and 255, with saved
  offsets of up to 90 samples. The members' alignment check failed by 148.6 samples. The scenario's signal is a
  single carrier, whose phase is the same in every channel it falls in, so the cross-spectra carry no delay
  and the fit's delays walk while the carrier stays in phase. The group delay cannot be judged on this
  stimulus. A wideband signal is needed, as in the long runs.
- The output-latency check saw no data superframe in 100 us before the reload, for a cause not yet found.
- After the reconfiguration the lock-step failed at the first store of s0 in crt0, because the testbench set
  the register file to zero and the simulator kept its registers. The register file now keeps its contents,
  which builds and has not been run.

The reload itself ran: ``BOOT_PRIMARY`` was answered, PROGRAMN fell 99 us later, and after the model's 200 us
the device answered ARP and ``ID`` 8 ms later, read ``BOOT_STATE`` 0 and ``FAULT`` 0, trained links 1 to 5 and
not 6, applied the restored commit after the PPS and took the integration length in hold. Antennas 1 to 5
were admitted and antenna 6 was neither valid nor admitted at 159.5 ms, 12 ms after ``MODE`` 0, with the
lock-step already broken. The run was stopped there, at 170 ms of device time after 87 minutes.

The per-antenna snapshot replaced the first one after these runs, and builds. The fault runs were stopped at
82 ms to free the cores for that build, so of the planted faults only ``flash`` has been seen to fail its check
(the record check). The latency, group-delay, admission and offset checks after the reload have not been seen
to pass or to fail on a planted fault. The ``short`` case gives 71 passed and 0 failed on the build of bcb6010
(12 min 35 s).

Resets and host traffic
-----------------------

The ``resets`` case raises each reset of the host port and the CPU alone while the port is busy, and floods the
port with requests through a whole fit. ``make system-cases SYSTEM_CASE_RUNS=resets--system`` runs it alone, and
``make system-cases`` runs it beside ``reload``. Neither is in CI. It starts as ``short`` does, up to the first
whole integration's stream packets in hold, and then writes ``MODE`` 0 and runs the steps below in order.

The vectors of the ``system`` scenario hold 5.2 ms of samples after the PPS, and the case runs for well over
100 ms. Whenever the links come near the end of the vectors, the testbench moves ``first_count`` on by 264
superframes (202,752 samples). The digitizers then send the vectors again from their start under unchanged counts,
so every antenna stays valid and a member. Only the first integration is compared with the model. The case also
sets the digitizers' clocks to -3 to +2 ppm, locked to the station reference as in the field, in place of the
-75 to +75 ppm of ``short``. At 75 ppm an antenna's sample count drifts past the elastic FIFO's margin some
40 ms after it aligns, so it drops out, realigns and rejoins, which hides what the case checks (antennas 0 and
1 had left the beam by 56 ms in a run with the default clocks).

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
     - What is checked
   * - Tracking
     - ``MODE`` 0, no host traffic
     - a whole integration fitted and committed, and its boundary-to-``COMMIT`` time
   * - Flood
     - single-word ``READ`` requests of ``ID`` at the minimum inter-frame gap of 12 bytes (one every 672 ns),
       from just after one commit until the commit of the next whole integration, so the boundary, the dump and
       the fit all fall inside the flood
     - that commit within C; every reply status 0 and ``ID``; every unanswered request refused by the MAC with
       its receive buffer full, and ``MAC_COUNTS`` 7:0 moved by as many (modulo 256); 16 of them, spread over
       the flood, answered on their retry; ``FRAME_DROPS`` 0, the members as before and every fit call equal to
       the host build
   * - ``eth_tx_rst``
     - PLL 1 lock forced low 3 us into the 1,082-byte reply to a 256-word ``READ``, a ``READ`` sent during the
       reset, and the lock released once firmware has read ``TX_STATUS`` without room. The line must have been
       idle for 100 us first, so that the reply is the frame that is cut
     - transmit enable low at once; the cut frame fails its FCS at the PHY and ``MAC_COUNTS`` 23:16 counts it;
       the ``READ`` sent during the reset answered on its first attempt, ``TX_STATUS`` showing room within 1 us
       of the release and ``TX_COMMIT`` taken after it; the cut reply's request answered on its retry
   * - ``eth_rx_rst``
     - RXC stopped 40 bytes into a ``WRITE`` (the rest of the frame lost, as with the cable pulled) and
       started again 5 us later; a ``READ`` whose preamble starts in the first RXC cycle after the release
     - ``eth_rx_rst`` raised by the clock monitor; the ``READ`` taken into the receive buffer; the ``WRITE``
       dropped, and the ``READ`` dropped by firmware as the first frame after a receive reset; both answered on
       their retry, and the written value read back
   * - ``CPU_RESET``
     - the key written over UDP with a ``READ`` queued behind it; the key's request sent again, starting in the
       first RXC cycle after ``cpu_rst`` ends
     - the reply before ``cpu_rst`` rises; the retry answered from the kept reply on its first attempt, with no
       second ``cpu_rst``; the queued ``READ`` discarded and answered on its retry
   * - Watchdog
     - a ``WRITE`` answered, then the watchdog expired 20 bytes into a 16-word ``READ``; the ``WRITE`` sent
       again with another value, starting in the first RXC cycle after ``cpu_rst`` ends
     - ``cpu_rst`` with the ``READ`` still on the wire; the retried ``WRITE`` answered on its first attempt
       from the kept reply and not run again; the ``READ`` discarded and answered on its retry;
       ``ERROR.watchdog`` set and ``FAULT`` 0
   * - After each CPU reset
     - ``STREAM`` subscribed again, then hold, ``INTEGRATION_LENGTH`` 512, ``COMMIT`` and ``MODE`` 0
     - the restarted firmware fits and commits; the next whole integration committed within C, with its stream
       packets; ``FRAME_DROPS`` 0, the members as before, and ``COMMIT_MISSES`` 0 before each reset and at the
       end
   * - Whole case
     - 
     - every boundary that swaps out a whole integration while firmware tracks followed by its ``COMMIT``
       within C; ``DUMP_STATUS`` counting as dropped exactly the boundaries met with the bank held; every fit
       call equal to the host build and every instruction to the simulator's

C is the specification's 7.39 ms from the boundary to the ``COMMIT`` write. At 512-frame integrations a fit
and its stream hold the idle bank over about three boundaries, and the accumulators drop and count those
integrations as specified. The check therefore applies to each integration that is swapped out with the bank
free, and the dropped ones must equal the ``DUMP_STATUS`` count. A boundary is taken as ending a whole
integration when it comes 0.9 to 1.1 integrations after the one before. Boundaries, commits, reset edges, bus
accesses and the MAC's receive outcomes are taken inside the device for timing and counting only, and every
register value that a check judges is read over UDP.

Two things are shortened or forced, and the case says so where it does them.

- The watchdog's full count is 60,000,000 ``cpu_clk`` cycles, one second, which would take about ten hours
  of simulation here. The case forces ``register_block``'s ``watchdog_write`` low, so the firmware's service
  writes no longer reach the watchdog, as if its loop had hung, and forces ``watchdog_count`` to 2 for one
  clock. The watchdog then expires two clocks later in place of one second later. The expiry, the 16-cycle
  request, ``cpu_rst`` and the restart are the RTL's own.
- ``eth_tx_rst`` is raised by forcing the PLL 1 lock signal low until firmware has read ``TX_STATUS`` without
  room. The PLL's clocks keep running, as they may not in a real loss of lock.

The host's retry timeout is 4 ms here, as in ``short``, against the protocol's 50 ms. The two requests sent in
the first cycle after a ``cpu_rst`` are given 25 ms, because the restart and the fit of the integration waiting
in the bank take about 15 ms before firmware reads its first frame. With 10 ms the host sent the ``CPU_RESET``
key's request a third time while the second still waited in the buffer. By then a queued ``READ`` had been
answered and its reply kept in place of the key's, so the key was executed again and ``cpu_rst`` came twice,
as the protocol's single kept reply allows.

After a ``cpu_rst`` the first commit of the restarted firmware writes back the integration length that it keeps
(208,334 frames from its first start), because the host wrote 512 frames directly in hold and firmware does not
take lengths under 8,192. The case writes 512 again in hold before it times the next integration.

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - Boundary to ``COMMIT`` without host traffic
     - 4.583 ms (4.665 ms at bc7dd41)
   * - Boundary to ``COMMIT`` under the flood
     - 4.679 ms (4.616 ms at bc7dd41), against C = 7.39 ms
   * - Flood
     - 10,358 requests in 6.96 ms, 153 answered, 10,205 refused by the MAC with its buffer full, 16 of those
       answered on their retry
   * - ``eth_tx_rst``
     - lock low for 24 us, ``TX_STATUS`` with room 121 ns after the release and ``TX_COMMIT`` 2.6 us after it,
       one cut frame, the cut reply's request answered on its second attempt
   * - ``eth_rx_rst``
     - released 25.4 us after RXC came back, the next frame taken, both requests answered on their second
       attempt
   * - ``CPU_RESET``
     - reply 99 us before ``cpu_rst``, the key's request from the first cycle after the release answered from
       the kept reply 16.5 ms later on its first attempt; the queued ``READ`` answered on its fifth and last
       attempt, because the host's 4 ms timeout is short of the restart
   * - After ``CPU_RESET``
     - the restarted firmware's first commit 16.5 ms after ``cpu_rst`` rose, with ``INTEGRATION_LENGTH``
       208,334; after 512 was written again, the next whole integration committed 4.679 ms after its
       boundary, 8 stream packets, ``ADMIT`` 0x3F3F3F, ``FRAME_DROPS`` and ``COMMIT_MISSES`` 0
   * - Watchdog
     - ``cpu_rst`` 3 ns after the forced expiry with 10 bytes of the ``READ`` still to go, released 17.4 us
       later; the ``WRITE`` from the first cycle after the release answered from the kept reply 16.5 ms later
       on its first attempt and not run again; the ``READ`` answered on its fifth attempt; ``ERROR`` 0x80,
       ``FAULT`` 0; the first commit 16.5 ms after ``cpu_rst``. The rest of the step and the whole-case
       checks had not been reached when this note was written
   * - Watchdog, at bc7dd41
     - ``cpu_rst`` 4 ns after the forced expiry with 10 bytes of the ``READ`` still to go; ``ERROR`` 0x80 and
       ``FAULT`` 0; the first commit 15.2 ms after ``cpu_rst``, and the next whole integration after 512 was
       written again committed 3.916 ms after its boundary

The case was run to its end at bc7dd41, in 94 min 40 s of wall time for 156.1 ms of device time, with 97 checks
passed and 9 failed. Each failure came from the testbench or its stimulus and is fixed in 6a7f687
(``runs/2026-12-21-system-resets.md``). The run at 6a7f687 was stopped at 107.9 ms of device time, after 71
minutes of wall time, with 48 checks of the case passed and 1 failed. The failure is a sign error in the
testbench's ``MAC_COUNTS`` comparison (it read 221 against 10,205 drops, which is 221 modulo 256). It was fixed
after that run. The case as merged passed at 340ff69 with 105 checks and none failed, in 69 minutes of wall time
for 125.4 ms of device time, the ``MAC_COUNTS`` check passing at 10,205 drops. The run with ``+resets_plant``,
which makes every expectation of the case wrong, was stopped at the same point and had failed each of the 49
checks of the case that it had reached. At about 95 minutes a run is far outside the twenty minutes of CI.

Long runs
---------

``make system-long`` runs the firmware in the loop at the specification's shortest integration of 8,192 frames,
outside CI. It builds ``tb/system/long/tb_system_long.sv`` and runs its two cases side by side, each of which is
also a target of its own (``make system-long-acquire``, ``make system-long-rejoin``) with its scenario in
``tests/cases/system_long/<case>.json`` and its log in the build folder. The device, the firmware image, the
lock-step and the fit-call comparison are those of the system testbench. The stimulus differs, because a second
of device time has to run in hours.

- The digitizer samples come from ``tb/system/long/sky.c``, a DPI generator of the downlink of
  ``model/signals.py``: QPSK at 1.25 Msym/s with root-raised-cosine pulses (roll-off 0.35) on a carrier at 0.13
  of the sample rate, seen by each antenna at its own fractional delay and carrier phase in independent Gaussian
  noise of 20 LSB rms per part, at -16 dB SNR over the band. Symbols and noise come from a counter-based hash of
  the sample number, so the samples depend on the sample alone and not on the order of the calls, but they are
  not the model's bits.
- The links carry the samples numbered from the PPS, so all six antennas see one sky. With ``+clocks=shared``,
  the setting of both cases, the six links take the device's own beam link clock and the PHY its transmit
  clock. Both are locked to the station reference, as the digitizers are, and their edges are already events of
  the device's PLLs. ``+clocks=own`` gives the links one clock of the testbench, and ``+clocks=separate`` gives
  each link its own offset and phase as in the system testbench.
- The PHY changes its receive data on the opposite RXC edge rather than 2 ns ahead of each edge. The device's
  zero-hold DELAYG takes both alike.
- ``tb/system/long/pll.sv`` replaces ``tb/sim_models/EHXPLLL.sv``. It gives exactly the edges that the shared
  model gives under Icarus, and wakes only for the VCO cycles in which an output changes. Under Verilator 5.046
  the shared model does not give those edges (``known_issues.rst``).

.. list-table::
   :header-rows: 1

   * - Case
     - Start
     - Run
   * - ``acquire``
     - first start of the firmware on a blank flash, ``FW_INTEGRATION_FRAMES`` 8,192 over UDP, links trained,
       PPS, ``MODE`` 1 once every antenna is valid
     - 31 acquisition steps, the admission of the other five at the boundary after them, and one more
       integration of tracking
   * - ``rejoin``
     - ``MODE`` 2, the coarse delays and weights of the true geometry written over UDP and committed with every
       antenna admitted, then ``MODE`` 0, so the firmware rebuilds its model from the hardware and tracks
     - three integrations of tracking, then antenna 3's link clock stopped 2,048 frames into an integration for
       50 ms and started again

The checks read the device over UDP as a host would. Frame numbers, the applied masks, the accumulators'
boundary and the commit's application are taken inside the device for timing only.

- From the ``DELAY`` registers and the active bank's weight rows, each antenna's applied total delay (coarse
  delay plus the slope of its weights across neighbouring channels) and its weights' phase at DC. Added to the
  sky's geometric delay and carrier phase, these give each member's residual delay and carrier phase against the
  members' mean. The bounds are 0.5 sample and 10 degrees.
- The combining loss of the applied delays and weights, the mean over the signal's channels, weighted by its
  raised-cosine spectrum, of ``|sum w_a e^(j psi_a)|^2 / (M sum |w_a|^2)`` for the M members, where ``psi_a`` is
  the phase of antenna a's signal after its coarse delay. The bound is the requirements' 0.3 dB.
- Every antenna admitted, and in ``rejoin`` the lost antenna admitted at most two integrations (16,384 frames)
  after its first valid frame, with the other five the members in every poll of ``ADMIT`` during the outage.
- ``FRAME_DROPS`` and ``COMMIT_MISSES`` zero, and every boundary that ends a whole integration followed by its
  commit within C = 7.39 ms of the specification.
- Every fit call equal to the host build's and every instruction equal to the simulator's.

Before any fit, ``rejoin`` checks the checker itself on the weights that it wrote. They give residuals under
0.002 sample and 0.1 degree and a loss under 0.0001 dB. With the checker's geometric delay of antenna 3 moved by
2 samples in a copy, that check fails (``runs/2026-12-21-system-long.md``).
