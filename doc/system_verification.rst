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
(``Reload from flash`` below).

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

Long runs
---------

``make system-long`` runs the firmware in the loop at the specification's shortest integration of 8,192 frames,
outside CI. It builds ``tb/system/long/tb_system_long.sv`` and runs its two cases side by side, each of which is
also a target of its own (``make system-long-acquire``, ``make system-long-rejoin``) with its scenario in
``tests/cases/system_long_<case>.json`` and its log in the build folder. The device, the firmware image, the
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
