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

The CI form (``short``) runs these steps in order.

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
