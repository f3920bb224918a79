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
