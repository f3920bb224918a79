Top-level verification
======================

The top-level testbench drives ``combiner_core`` at its core boundary (``interface.rst``) with six digitizer
links, the station PPS, the register bus and the four clocks, and checks everything the core sends back against
the model's vectors. It runs under Verilator 5 (``--binary --timing``) and also compiles under Icarus 13, which
the four-state run will use. The device shell (``combiner_top``) is not part of it, so the testbench makes the
resets itself the way the shell does.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/top/tb_link_pkg.sv``
     - 8b/10b code tables (written from the standard's 5b/6b and 3b/4b tables), CRC-8, control bytes, the
       received superframe record
   * - ``tb/top/link_source.sv``
     - one digitizer and its link as the receiver's IDDRX1F and DELAYF cells present it
   * - ``tb/top/link_sink.sv``
     - decoder of the beam and reserved links into superframes
   * - ``tb/top/tb_register_pkg.sv``
     - the addresses and fields of ``registers.rst`` that the testbench uses
   * - ``tb/top/tb_combiner.sv``
     - clocks, resets, register bus driver, vector reader, checkers and cases
   * - ``tb/top/tb_link_loop.sv``
     - self-test of the link model, its decoder and the code tables
   * - ``tb/top/summary.sh``
     - per-run counts and the overall verdict of ``make test-top``

Clocks run at their nominal rates: ``dp_clk`` 120 MHz, ``out_clk`` 150 MHz and ``cpu_clk`` 60 MHz. Each link
clock runs at 150 MHz times (1 + offset), with offsets of 3, -7, 11, -2, 6 and -9 ppm unless a case sets others.
Resets are raised between clock edges and released on their own clock.

Shell model
~~~~~~~~~~~

``shell_status`` is driven in every run as the shell shows it in service: both PLLs locked, the PHY not yet
polled, the flash idle and neither Ethernet reset asserted. The cases of the register block's shell signals
(``keys``, ``cpu_key``, ``boot_busy``, the ``control_`` cases, ``pps`` and ``second``) also let the core raise
its own resets through a model of the shell's reset generators. Each reset is asserted as soon as its source
rises and released 1,024 cycles of its own clock after the source clears. The shell's resets are combined with
the testbench's own by an OR at the core's ports, so the older cases drive the resets directly as before.

.. list-table::
   :header-rows: 1

   * - Source at the core boundary
     - Reset or level that the model raises
   * - ``reset_control`` bit 0
     - ``dp_rst``, and ``out_rst`` while ``dp_rst`` is asserted
   * - ``reset_control`` bit 1
     - ``out_rst``
   * - ``reset_control`` bits 2 and 3
     - ``shell_status`` bits 2 and 3, released after 1,024 cycles of the 125 MHz RGMII clock
   * - ``reset_control`` bit 8 + a
     - ``link_rst[a]``, released 1,024 cycles of ``link_clk[a]`` after the bit clears
   * - ``cpu_reset_request``
     - ``cpu_rst``
   * - ``boot_request``
     - none, every rise is counted

Link model
~~~~~~~~~~

Each ``link_source`` reads its antenna's samples from ``ant<a>.hex`` and sends superframes back to back on its
own clock, nine columns of three symbols a frame and 2 bits per lane a clock, the earlier bit in ``link_q[2 l]``.
The running disparity is kept per lane. A superframe carries data only if all 48 of its samples lie in the
vector file and the digitizer is not stalled, otherwise it is idle (data-valid clear, D0.0 payload) and still
carries its count. The count of the first superframe after a start is the next point of the vector grid
(``first_count`` plus a multiple of 48) at or after the current time since the PPS, so data always begins
exactly at ``first_count`` and reaches the receiver up to 47 samples early.

.. list-table::
   :header-rows: 1

   * - Control
     - Effect
   * - ``offset_ppm``
     - link clock and digitizer run fast or slow by this much; the count advances 48 per superframe regardless
   * - ``running``
     - clear stops the clock (held low); on return the digitizer counts from the PPS again
   * - ``stall``
     - idle superframes in place of data
   * - ``resync``
     - the next superframe's count is taken from the PPS again (a digitizer that relocks)
   * - ``error_rate``
     - random bit flips per million bits on every lane
   * - ``eye_window``
     - bits sampled near the data edge are random, and past it the lane samples the previous bit
   * - ``+bit_phase``, ``+lane_skew``
     - whole-bit offsets of the symbol boundary per antenna and between lanes

The DELAYF model keeps a tap count of 0 to 127 per lane. ``delay_loadn`` low sets it to zero, a falling edge of
``delay_move`` steps it up for ``delay_direction`` low and down for high, it never passes either end, and
``delay_cflag`` shows the end in the current direction. A tap is 25 ps and a bit 3.333 ns, so the eye repeats
every 133 taps. With the eye window on, each lane's data edge lies at a link-wide offset (by antenna and
``+seed``) plus a lane skew of up to 10 taps. Bits sampled within half the closed width (``+eye_closed``, 40
taps by default) of the edge are random, and past the edge the lane samples the previous bit, as a real delay of
more than the eye would.

Checks
~~~~~~

- Beam. Every superframe on ``beam_q`` must have its comma order, code symbols and CRC right. Every sample of a
  data superframe is compared bit-exactly with ``beam.hex`` by its tag (the count field plus its index), every
  line of ``beam.hex`` must be seen, and counts must follow each other by 48. Once the beam has started no idle
  superframe may appear.
- Latency. For each data superframe the arrival of its comma, less the PPS and less its count, gives the output
  latency in samples. It must stay within one sample over the whole run and lie within 16 samples above
  ``LATENCY`` (4,353 with ``CASCADE_DELAY`` = 3,072).
- Reserved link. Every superframe on ``aux_q`` must be a well-formed idle superframe, with counts following each
  other.
- Cross-spectra. After each integration of ``stamps.txt`` the testbench holds the idle bank, reads the stamp
  (number, first frame, frames, valid mask and each antenna's ready frames), reads entries while the bank is
  sure to stay idle (until one frame before the swap at the next boundary), reads the stamp again and releases.
  Entries go round the antennas, and the channel steps by 37 from a start that moves with the integration, so
  a long run reads every channel. The words must match ``xspec.hex`` and the stamp ``stamps.txt``. The hardware
  numbers integrations from ``time_valid`` and the model from the anchor, so the difference is taken at the
  first dump and must then stay fixed.
- Register bus. Every access must be acknowledged within 200 ``cpu_clk`` cycles (the contract gives 24 for a
  bridge access).
- Shell requests. Every rise of ``cpu_reset_request`` and ``boot_request`` is counted, and at the end of a
  shell case the counts must equal the keys that the case wrote (and one watchdog expiry in ``second``).

A run ends with a line ``N passed, M failed`` and exits non-zero if any check failed. A missing vector file, an
unparsed line, a file that is out of order or a missing count line from a run is a failure.

Cases
-----

Each run is a case (``+case=``) on a vector set (``+vectors=``, written by ``model/vectors.py`` from
``tests/cases/<set>.json``). ``tb_smoke`` is the smoke scenario with a warm-up of 6,144 samples, which covers the
refill of the whole delay line after alignment (finding 1 below). The fault cases need a longer run, because the
antenna's return includes lane training and the refill of the delay line and filter (``tb_rejoin``, 282
frames).

.. list-table::
   :header-rows: 1

   * - Case
     - Vectors
     - Stimulus
     - Checks beyond the common ones
     - Finding
   * - ``smoke``
     - ``smoke``, ``short_integration``, ``tb_smoke``
     - clean links, configuration and weights through the bus, one commit before the first frame
     - bit-exact beam and cross-spectra, stamps, latency, reserved link
     -
   * - ``drift``
     - ``tb_smoke``
     - link clocks at +-100, +-60, 25 and -5 ppm, reversed halfway, DELAYF eye window
     - as smoke, so the elastic FIFOs absorb the drift and training finds the eye
     - DR-8 (within range)
   * - ``errors``
     - ``tb_rejoin``
     - antenna 2 gets 2% bit errors for 8 us
     - code errors counted, lock loss flagged, other antennas clean, admit bit cleared by the hardware, antenna
       aligned again and readmitted, beam exact away from the fault, beam present throughout
     -
   * - ``slip``
     - ``tb_rejoin``
     - digitizer 4 runs 5% slow for 60 us, then relocks and counts from the PPS again
     - underflow or count mismatch flagged, antenna realigned and readmitted, beam exact away from the fault
     - DR-8
   * - ``stall``
     - ``tb_rejoin``
     - digitizer 5 sends idle superframes for 12 us
     - idle superframes flagged, admit cleared, no new alignment, readmitted, beam exact away from the stall
     -
   * - ``loss``
     - ``tb_rejoin``
     - link 1's clock stops for 20 us, ``link_rst[1]`` follows as from the shell's clock monitor
     - antenna not aligned and out of Z while lost, admit cleared, retrained, realigned and readmitted, beam
       on five antennas throughout and exact away from the fault
     - DR-2
   * - ``reset_link``
     - ``tb_rejoin``
     - ``link_rst[3]`` for 3 us in mid-traffic
     - register access in the first ``cpu_clk`` cycle after the release, antenna status zero, rejoin as for
       ``loss``
     - DR-6
   * - ``reset_dp``
     - ``tb_smoke``
     - ``dp_rst`` for 3 us in mid-traffic with ``out_rst`` raised with it and released 1,024 ``out_clk``
       cycles after it, as in the shell, then ``EPOCH_SECOND`` written back and a new PPS, so the same second is
       replayed
     - bridge reads answered with zero and ``ERROR.dp_access``, access in the first cycle after the release,
       beam and latency after the new PPS equal to the first pass
     - DR-6
   * - ``reset_dp_alone``
     - ``tb_smoke``
     - as ``reset_dp`` with ``dp_rst`` alone, as the specification's reset table describes
     - as ``reset_dp``, and only idle superframes on the beam link from 2.4 us after the reset until the new PPS
     - DR-6
   * - ``reset_dp_read``
     - ``tb_smoke``
     - 110 bridge reads, alternately ``LINK_STATUS`` of antenna 0 and ``ADMIT``, each with ``dp_rst`` raised
       0.3 ns plus 1.9 ns a step after its request and ``out_rst`` held through the sweep, then the replay of
       ``reset_dp``
     - each read returns a value that the register held before or after the reset, or zero with
       ``ERROR.dp_access`` set; a read in the first ``cpu_clk`` cycle after each release is refused the same way
       or returns the register's value; both outcomes occur; beam as for ``reset_dp``
     - DR-32
   * - ``commit_all``
     - ``tb_commit``
     - bank 0 loaded with new weights, two ``DELAY`` registers and the admit mask changed, and one ``COMMIT``
       with bit 0 written half a frame before frame 92
     - ``COMMIT_STATUS`` gives frame 92, ``ADMIT`` the new mask, the beam and the cross-spectra equal to the
       model, which applies all three from frame 92, in every frame
     - DR-33
   * - ``swap_reset``
     - ``tb_smoke``
     - seven swap ``COMMIT`` writes, each applied at a frame f and followed by ``dp_rst`` for 3 us (with
       ``out_rst`` as in the shell) raised from three ``dp_clk`` cycles before to three after the clock in which
       the register block drives ``weight_swap``, that clock last, and each followed by ``EPOCH_SECOND`` written
       back and a new PPS, so the second is replayed
     - ``COMMIT_STATUS.pending`` falls within 150 us of the restart with the other bank active, in the first
       combined frame after the restart for a swap taken before the reset and in the first frame numbered f or
       later for one that waited through it, the next swap ``COMMIT`` with weight writes accepted and applied,
       beam as for ``reset_dp`` (both banks hold the same weights)
     - DR-15
   * - ``swap_hold``
     - ``tb_swap``
     - bank 0 loaded with new weights and the admit mask changed, a swap ``COMMIT`` applied at frame 60,
       ``dp_rst`` raised 15 ``dp_clk`` cycles later and held for 30 us over two PPS edges, then the second
       replayed from frame 0
     - pending falls in the first combined frame after the restart with bank 0 active, ``ADMIT`` shows the new
       mask, the replayed beam equal to the model's beam of the new weights and mask bit for bit from its first
       frame, a later swap ``COMMIT`` accepted
     - DR-15
   * - ``admit_lost``
     - ``short_integration``
     - link 4 (fitted, not admitted) stopped, then link 1 (admitted), a clear of antenna 4 written with a fall
       of antenna 4 forced in the same ``dp_clk`` cycle, clears of set and unset bits, and after the run every
       link stopped and ``dp_rst`` for 3 us
     - ``ADMIT_LOST`` reads zero after configuration, gains the bit of each lost antenna whether admitted or
       not, keeps a bit whose fall comes in the clock of its clear, clears only the bits written as ones, keeps
       its value through ``dp_rst`` and reads zero after 0x3F is written
     -
   * - ``loss_all``
     - ``tb_rejoin``
     - every link clock stops for the rest of the run
     - no data-valid beam superframe from the largest delay plus three frames after the loss, idle superframes
       go on
     - DR-34
   * - ``drop``
     - ``tb_smoke``
     - one frame completion forced in the corner turn while it reads channel 100 of the previous frame
     - one ``frame_dropped`` pulse, ``FRAME_DROPS`` reads 1, the beam exact because the read in progress goes on
     -
   * - ``reset_cpu``
     - ``tb_smoke``
     - ``cpu_rst`` for 2 us in mid-traffic with a request held during it
     - no acknowledge during the reset, access in the first cycle after it, no commit fired, delays and weights
       read back unchanged, beam exact across the reset
     - DR-6
   * - ``commit_reset``
     - ``tb_smoke``
     - three commits in all (an odd number) before the beam starts, then ``cpu_rst``
     - as ``reset_cpu``: the bank select and the applied delays survive
     - DR-6
   * - ``reset_out``
     - ``tb_smoke``
     - ``out_rst`` for 3 us in mid-traffic
     - access in the first cycle after the release, the framer restarts with the same latency, beam exact
       outside the reset
     -
   * - ``hold``
     - ``tb_smoke``
     - the CPU holds the idle bank over the next integration boundary
     - held bank and stamp unchanged under the hold, one integration dropped and counted in ``DUMP_STATUS``,
       the following integration exact
     - DR-7
   * - ``keys``
     - ``tb_smoke``
     - each ``shell_status`` bit toggled alone, ``NOMINAL_*`` and ``OFFSET_*`` of every antenna written,
       ``RESET_CONTROL`` with each Ethernet bit alone and with only the bits outside its fields, wrong
       ``CPU_RESET`` and ``BOOT`` keys, ``WATCHDOG`` armed and restarted, the ``BOOT`` key at the end
     - ``STATUS`` follows each level, ``ERROR.pll0_lost`` set by a lock loss and cleared by W1C, unlisted words
       read zero, nominal and offset registers read back (delays 32 bits, phases 16), ``reset_control`` and
       ``STATUS`` follow ``RESET_CONTROL``, access in the first cycle after each Ethernet reset, no request from
       a wrong key, write-only registers read zero, ``boot_request`` within 16 cycles of the key and held
     -
   * - ``cpu_key``
     - ``tb_smoke``
     - ``CPU_RESET`` key in mid-traffic between dumps, with ``RESET_CONTROL`` bit 2 set before it
     - the key's write acknowledged, one ``cpu_reset_request``, no acknowledge during ``cpu_rst``,
       ``RESET_CONTROL`` and ``reset_control`` cleared, access in the first cycle after the release, nominal,
       offset and delay registers kept, beam exact across the reset
     -
   * - ``boot_busy``
     - ``tb_smoke``
     - ``BOOT`` key at the end of the run while ``shell_status`` shows the flash busy
     - no ``boot_request`` and ``ERROR.flash_refused`` set
     -
   * - ``control_dp``
     - ``tb_smoke``
     - ``dp_rst`` from ``RESET_CONTROL`` five frames into an integration, then the replay of ``reset_dp``
     - ``STATUS`` shows ``dp_rst`` and ``out_rst``, ``DUMP_STATUS``, ``STAMP_VALID``, an idle bank word, a
       ``DUMP`` hold, ``TIME``, ``ALIGNMENTS`` and ``ADMIT`` during the reset each answered within 5 cycles with
       zero and ``ERROR.dp_access``, ``STAMP_INTEGRATION`` read in the first cycle after the release either
       refused with zero or served with its value from before, stamp and idle bank entry kept, the refused hold
       not applied, nominal and offset registers kept, beam as for ``reset_dp``
     - DR-6
   * - ``control_out``
     - ``tb_smoke``
     - ``out_rst`` from ``RESET_CONTROL`` for 3 us in mid-traffic
     - as ``reset_out``, with ``STATUS`` showing ``out_rst`` alone
     -
   * - ``control_link``
     - ``tb_rejoin``
     - ``link_rst[3]`` from ``RESET_CONTROL`` for 3 us in mid-traffic
     - ``STATUS`` shows the link reset, all six link registers of the antenna read zero, then as for
       ``reset_link``
     - DR-6
   * - ``pps``
     - ``tb_smoke``
     - one PPS edge 0.2 ms into the second, and after the last dump a second misplaced edge
     - after the first, one misplaced edge in ``PPS_COUNTS``, ``TIME`` still counting from the first PPS and
       the beam exact through it; after the second, two misplaced edges, ``TIME`` counting from that edge and
       ``PPS_SECONDS`` zero
     -
   * - ``first_pps``
     - ``tb_smoke``
     - as ``smoke`` with the first PPS 700 ns after its usual place
     - as ``smoke``
     -
   * - ``second``
     - ``tb_smoke``
     - as ``smoke``, then the links stopped, ``WATCHDOG`` written twice 100 us apart, no PPS at the end of the
       first second and one 2 us late
     - ``TIME`` in second 0 before the end and in second 1 after it, one missing and one misplaced edge,
       ``PPS_SECONDS`` one, ``cpu_reset_request`` 59,999,996 to 60,000,040 ``cpu_clk`` cycles after the
       acknowledge of the last write, access in the first cycle after the ``cpu_rst`` that follows,
       ``ERROR.watchdog`` set and cleared
     -

Every run also checks the start of the beam. The model writes ``beam_valid_from``, the first tag whose newest
frame term has a member antenna, and the first data-valid superframe must start 1 to 48 tags after it, at the
start and again after the replay of a ``dp_clk`` reset. Tags before it may be missing. Every run fails on a
frame dropped by the corner turn unless the case forces one, and ``corner_turn`` stops the simulation if it
takes a frame from bank 0 while another bank has not delivered it.

Where a fault touches the beam, the tags whose inputs reach it are compared by properties only: they must still
arrive as data. The window opens at the fault less the cascade delay and two frames and closes once the antenna
is aligned again, has refilled the whole delay line and the filter and has been readmitted. Integrations that
overlap the window must keep their frame schedule, and the one holding the first frame that certainly reads an
invalid slot must show the antenna clear in its valid mask.

Running
-------

``make test-top`` (also part of ``make test``) checks that the tools, the design file list and ``combiner_core``
exist, runs the link self-test, writes the vector sets (again whenever a scenario, the model or the shared
constants change), builds the testbench into a folder named after the hash of its inputs and runs every case,
three at a time. It prints one line per run and the total, and fails if any run failed, timed out or left no
count line.

- ``make tb-self`` runs the link loopback alone: the code tables against known symbols of the standard, the
  disparity and run-length rules, the CRC against its catalogue check value and a bit-serial form, and a
  loopback with bit errors and a stopped clock.
- ``make tb-icarus`` compiles the testbench and design under Icarus.
- A single run is ``build/tb/verilator-<hash>/tb_combiner +case=<case> +vectors=build/tb/vectors/<set>``.
  ``+xspec_limit=<n>`` caps the entries read per dump, ``+eye_closed``, ``+seed``, ``+bit_phase`` and
  ``+lane_skew`` change the links.
- ``TB_RUNS`` selects runs and ``TB_DESIGN`` replaces the design file list.
- ``make test-top-long`` runs ``TB_LONG_RUNS`` (the ``second`` case, about 1 s of simulated time) with a limit of
  ``TB_LONG_TIMEOUT`` seconds. It is left out of ``make test-top`` and CI for its length.

Results
-------

The figures below are from ``make test-top TB_JOBS=5`` at 82e0889. All 30 runs pass with 670,511 checks and no
known miss. The output latency is 4,361.73 samples in 27 runs, 4,361.60 in ``reset_dp`` and ``control_dp`` and
4,361.59 in ``swap_reset``, whose minimum includes the replayed second, and never moves by a sample within a run.
At a47bef9, and again at fba3827, the 27 runs then defined passed with 619,229 checks and a latency of 4,361.73
or 4,361.60 samples, and every count was the one below except that of ``drift`` (17,730). At 85e9da3 the 23 runs
then defined passed with 588,200 checks and a latency of 4,361.60 or 4,361.59 samples. The counts per run are
lower than there because the beam is compared only from its first data-valid superframe, about 2,000 tags later
than before. The sub-sample change of the latency figure from 4,361.60 to 4,361.73 was seen and not traced.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks passed, failed
     - Result
   * - ``smoke--smoke``
     - 15,318, 0
     - pass
   * - ``smoke--short_integration``
     - 11,806, 0
     - pass
   * - ``smoke--tb_smoke``
     - 17,650, 0
     - pass
   * - ``drift--tb_smoke``
     - 17,755, 0
     - pass
   * - ``hold--tb_smoke``
     - 17,680, 0
     - pass
   * - ``commit_reset--tb_smoke``
     - 17,680, 0
     - pass
   * - ``reset_cpu--tb_smoke``
     - 17,678, 0
     - pass
   * - ``reset_out--tb_smoke``
     - 17,172, 0
     - pass
   * - ``reset_dp--tb_smoke``
     - 24,886, 0
     - pass
   * - ``reset_dp_alone--tb_smoke``
     - 24,918, 0
     - pass
   * - ``errors--tb_rejoin``
     - 53,594, 0
     - pass
   * - ``slip--tb_rejoin``
     - 51,611, 0
     - pass
   * - ``stall--tb_rejoin``
     - 53,649, 0
     - pass
   * - ``loss--tb_rejoin``
     - 21,602, 0
     - pass
   * - ``reset_link--tb_rejoin``
     - 22,379, 0
     - pass
   * - ``keys--tb_smoke``
     - 17,750, 0
     - pass
   * - ``cpu_key--tb_smoke``
     - 17,634, 0
     - pass
   * - ``boot_busy--tb_smoke``
     - 17,627, 0
     - pass
   * - ``control_dp--tb_smoke``
     - 27,485, 0
     - pass
   * - ``control_out--tb_smoke``
     - 16,840, 0
     - pass
   * - ``control_link--tb_rejoin``
     - 22,358, 0
     - pass
   * - ``pps--tb_smoke``
     - 17,628, 0
     - pass
   * - ``first_pps--tb_smoke``
     - 17,650, 0
     - pass
   * - ``reset_dp_read--tb_smoke``
     - 25,094, 0
     - pass
   * - ``drop--tb_smoke``
     - 17,652, 0
     - pass
   * - ``loss_all--tb_rejoin``
     - 11,834, 0
     - pass
   * - ``commit_all--tb_commit``
     - 24,324, 0
     - pass
   * - ``swap_reset--tb_smoke``
     - 25,711, 0
     - pass
   * - ``swap_hold--tb_swap``
     - 18,037, 0
     - pass
   * - ``admit_lost--short_integration``
     - 7,509, 0
     - pass

The swap and ``ADMIT_LOST`` cases were run on the RTL of 7191135, and each failed as intended:

- ``swap_reset``: 9 failures. With ``dp_rst`` one to three clocks after the clock of ``weight_swap``, pending fell
  only when the restarted frame number came round to f. With ``dp_rst`` in that clock the commit hung. Pending
  was still set 150 us after the restart, and ``ERROR`` read 0x6 (``weight_refused`` and ``commit_refused``) after
  the next ``COMMIT`` and its weight writes.
- ``swap_hold``: 4,978 failures. Pending was still set 150 us after the restart with bank 1 active, and 4,976 beam
  samples from tag 5,897 to 11,369 differed from the model.
- ``admit_lost``: 7191135 has no ``ADMIT_LOST``, so the case was run on faults planted in the register. It failed
  6 checks with the set term removed, 1 with the set term removed from the clear branch only, 4 with a write that
  clears every bit and 1 with the bits cleared by ``dp_rst``.

The unit cases added with them fail on 7191135 as well, as ``link.rst``, ``accumulator_protocol.rst`` and
``units/channel.rst`` give.

The new cases and the beam-start check were first run on the RTL of aef75e2 with this testbench and model,
each failing as intended:

- ``reset_dp_read``: seven bridge reads returned zero with ``ERROR.dp_access`` clear (``ADMIT`` with ``dp_rst``
  raised 66.8 to 78.2 ns after the request, ``LINK_STATUS`` at 118.1 to 125.7 ns), besides the beam start.
- ``smoke--tb_smoke`` and every other run: the first data-valid superframe came at tag -3,969 (39,996,031),
  before the synthesis history had filled, against ``beam_valid_from`` 1,983.
- ``loss_all``: superframes from tag 8,991 on stayed data-valid after every link was lost.
- ``drop``: ``FRAME_DROPS`` read zero after the forced drop. The drop monitor was left out of that build,
  because ``frame_dropped`` did not exist.
- ``commit_all``, with the weight table's synchronizer held by force until the register block had applied the
  commit: the commit was applied at frame 92, but 1,234 beam samples (tags 14,989 to 17,694) and the
  cross-spectra of integration 7 differed from the model.
- ``tb_synthesis_vectors`` (``make channel-test``) with the synthesis bank and FIR of aef75e2: ``beam_valid`` was
  set on 2,880 samples before the history was full.
- The ``commit-early`` fault of ``tb/unit/channel/mutants.txt``, moved to the registered swap decision in
  ``combiner.sv``, made ``tb_combiner_path +seed=1`` fail. The other channel faults were not run again.

The corner turn's completion assertion stopped the ``drop`` run at the forced completion before
``completion_check`` was added (frame 41 taken from bank 0 while bank 1 had 137 points of it). With
``frame_dropped`` planted as ``frame_done && !reading`` in a copy of a47bef9, ``smoke--tb_smoke`` failed at the
first frame on the drop monitor.

At ac701e5, when the eight shell cases were added, six runs failed where the design was apart from the interface
document, and each was closed in the design or settled in the document (ba86af8):

- ``cpu_key``: the write of the ``CPU_RESET`` key was never acknowledged, because ``cpu_reset_request`` rose in
  the cycle after the key and the shell's ``cpu_rst`` cleared the acknowledge. The request now rises 16 cycles
  after the key, as ``interface.rst`` gives, and lasts 16 cycles.
- ``boot_busy``: ``BOOT`` with the flash busy raised ``boot_request`` and left ``ERROR.flash_refused`` clear. It is
  now refused, and the shell reports the flash busy until chip select is released.
- ``control_link``: ``LINK_EVENTS`` read 0x22 during ``link_rst[3]``, where every link register of the antenna
  must read zero. The link registers now read zero while the receiver is held, and the events show again after.
- ``pps``: word 0x01A was a two-bit event register in place of ``PPS_COUNTS``. It now reads the two counts.
- ``first_pps`` and ``drift``: one idle superframe on each link was cut as the first PPS started the timebase,
  for first PPS delays of 600 to 800 ns in the smoke case. ``link.rst`` describes this schedule move, and
  ``interface.rst`` now states it, so the testbench allows one cut idle superframe on each link after a PPS that
  starts the timebase. ``first_pps`` uses 700 ns and shows the cut on both links.

``make test-top-long TB_JOBS=1`` at ac701e5 ran ``second`` in 73 minutes on one core (about 0.2 ms of simulated
time a second once the links are stopped). It passed 19,528 checks and failed 2. ``TIME`` read second 0 before
the end of the first second and second 1 after it with the count running on, the late edge left the count
running, and ``PPS_SECONDS`` read 1. One failure is ``PPS_COUNTS``, which read 0x00000003 (the two event bits),
so the run was listed as a known miss until ba86af8. The other was in the testbench: the watchdog's request came 1,000,000.0 us
after the last ``WATCHDOG`` write (60,000,000 ``cpu_clk`` cycles), but the check ran in the same time step as the
request's counter and saw no request. The check now waits 1 ns first. ``make test-top-long TB_JOBS=1`` with the RTL and testbench of 85e9da3
(the ``PPS_COUNTS`` and ``CPU_RESET`` changes of ba86af8 included) then passed ``second`` with 19,530 checks and
none failed, the watchdog's request coming 60,000,017 ``cpu_clk`` cycles after the last write (the 16-cycle
delay of the request and one of the crossing). At aef75e2 ``second`` passed again with the same figures, and with
``WATCHDOG_CYCLES`` planted as 60,001,000 in a copy it failed on the watchdog check alone, the request coming
60,001,017 cycles after the last write (``runs/2026-12-21-second.md``). It has not been run on the RTL after
aef75e2.

An earlier run at 77e219e (before the fixes below) passed 11 of the 15 runs. Its findings were these, each now
closed.

1. ``smoke--smoke`` failed because the model's vectors took every frame as valid once the links were aligned,
   while the delay line waits for its whole 2,048-sample depth after ``dp_rst`` (``dl_valid`` rises at
   ``sec_count`` 2,048). The model now treats frames whose window begins before the refill as invalid and starts
   the first integration at the first valid frame (``model/vectors.py``).
2. After a ``dp_clk`` reset the beam stayed idle far longer than until the next PPS, because ``output_link`` took
   its start point from ``beam_time`` at the first strobe after the release, a value from before the reset. It now
   starts from the first sample the synthesis bank marks ``beam_valid``, and ``tb_output_link`` holds a stale time
   after each reset to show the fault.
3. With ``dp_rst`` alone the superframe in flight is cut with invalid codes and an inverted check byte. The
   specification now states this as the behaviour (the shell always raises ``out_rst`` with ``dp_rst``), and
   ``reset_dp_alone`` checks that exactly one superframe is cut.
4. ``stall`` expected no realignment after an idle superframe, where the receiver realigns on the next data
   superframe, as the specification now states. The case checks for exactly one realignment.

Runs that fail for a known reason are listed in ``tb/top/known_misses.txt`` and in ``known_issues.rst``. They
still run every time, and a listed run that passes fails the summary until it is taken off the list. The list was
empty at 6c2cc47, held the six runs above and ``second`` from ac701e5, and is empty again from d1d10a5.

The checks were seen to fail on planted faults: one expected beam sample with a bit flipped (tag 9,000) and one
expected cross-spectrum word with its least significant bit flipped gave exactly those two failures and exit 1
(19,558 passed, 2 failed with the binary of 77e219e), a missing ``stamps.txt`` stops the run at once, and
``make test-top`` stops with a message when the design file list or a scenario file is missing. Against a behavioural stand-in of the core that
does not clear admit bits, count drops or flag link events, the fault and hold cases failed on exactly those
checks.

Every check of the shell cases was also seen to fail. A copy of ``tb_combiner.sv`` of ac701e5 with a wrong expected
value planted in each of them (48 changed lines, made by a script in the build folder and not kept) gave 58
failures in ``keys``, 38 in ``cpu_key``, 40 in ``control_dp``, 3 in ``control_out``, 11 in ``control_link`` and 8
in ``pps``, and each planted check appeared among them by its message. The checks of ``boot_busy`` and of
``PPS_COUNTS`` fail on the design as it stands.

Before the core was integrated, the link model was also run against ``link_rx`` and ``timebase`` alone in a bench
of the build folder: with every tap good, with the eye window at 100 ppm, with odd bit phases and lane skews, and
with a 60-tap closed eye. All six receivers trained in 0.75 to 0.93 ms, and every aligned sample equalled the
vectors at ``LINK_LATENCY``. With the eye window the trained tap sits in the middle of the good run on the near
side of the data edge rather than the widest one, because past the edge the lane slips a bit and the scan counts
the slipped symbols as errors, which leaves less margin than the eye allows.

``make tb-icarus`` compiles the testbench and the design under Icarus 13 since 70ebab1, which wrote the
constructs that Icarus rejected in equivalent forms.

Line coverage
-------------

Line coverage is taken with Verilator's ``--coverage-line`` from the testbenches that already run each part of
the RTL, merged with ``verilator_coverage`` and counted per file of ``rtl/combiner.f``. A line counts as covered
when its count in the merged lcov output is nonzero. Every run writes its coverage even when it fails, and a
failed run fails the target unless it is listed as a known miss.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Files counted
   * - ``make coverage``
     - the runs of ``make test-top`` (30 at b77ac3f)
     - the files of ``combiner_core``
   * - ``make coverage-host``
     - the 94 lock-step runs of ``make cpu-isa``, the two runs of ``make mac-test``, ``tb_flash`` under
       Verilator, the ``short--system`` run of ``make system-sim`` and the directed tests below
     - every file outside ``combiner_core``: ``rtl/cpu``, ``rtl/host``, ``combiner_top``, the reset
       generators, clock monitors and Gray pointers
   * - ``make coverage-rtl``
     - both sets merged
     - every file of ``rtl/combiner.f``

``make release-checks`` runs ``coverage-rtl``, and each target fails below 90% of its lines
(``COVERAGE_TARGET``). ``coverage-host`` builds each testbench again with coverage in its own folder, with the
sources and arguments of its usual target. ``tb_flash`` runs under Icarus in ``make flash-test``, which has no
coverage, so it runs here under Verilator, where the MISO pull-up reads as 0 and its power-down check fails. That
run is the one known miss (``COVERAGE_HOST_MISSES``). Branch figures are given for the core only, because the builds merged
by ``coverage-host`` place different branch points on the same line.

Directed tests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Level
     - What is checked
   * - ``tb/unit/top/tb_watchdog.sv``
     - ``register_block`` with the shell's CPU ``reset_generator`` and the PROGRAMN drive of ``combiner_top``
     - no request from an unarmed watchdog, the first expiry giving ``cpu_reset_request`` 16 cycles after it
       and ``cpu_rst``, ``ERROR.watchdog`` kept through the reset and cleared by W1C, a ``WATCHDOG`` write after
       the first expiry starting the sequence again (the next expiry resets the CPU), ``cpu_rst`` from
       ``CPU_RESET`` neither disarming nor restarting the count, the second expiry with no write pulling
       PROGRAMN one watchdog period after the first with no request, PROGRAMN held after a later write, an
       access in the first cycle after every ``cpu_rst``
   * - ``tb/cpu/tb_cpu_faults.sv``
     - ``cpu_subsystem``
     - fetch past the end of the memory, after JALR, after a forward branch and after a backward JAL below
       address 0 (cause 4 at the fetched address), a misaligned word outside the map (cause 3 before 4), odd and
       even halfword loads from the register bus (3 and 4), no register written by a JAL with a misaligned
       target, a CSR instruction or a load outside the map, no retire and no access while halted, the fault
       record kept through ``cpu_rst``, ``cpu_rst`` during a division and the restart from address 0
   * - ``tb/unit/host/tb_eth_mac_errors.sv``
     - ``eth_mac``
     - a frame opened by the SFD alone and one with a two-byte preamble taken, a frame whose first byte is
       neither preamble nor SFD and one with a broken preamble dropped, carrier ending in the preamble, RX_ER,
       a runt and a bad FCS for another station dropped and not counted, ``TX_COMMIT`` of 0, 13, 1,515 and 2,047
       bytes refused and one of 14 bytes sent, an ``MDIO_COMMAND`` written while busy ignored, ``eth_rx_rst``
       raised with the first byte of a frame (``RX_STATUS`` read in the first cycle after the release shows the
       reset and no frame, the cut frame never appears, the next one is taken) and raised during a receive
       window read (the read is answered, the queued frame is lost)
   * - ``tb/unit/top/tb_top_decode.sv``
     - ``combiner_top`` with a program placed in the CPU's memory
     - every access answered by exactly the slave of the address map and its read data passed on, at both
       edges of the host-port block, the frame windows and the flash block, ``BOOT`` refused with
       ``ERROR.flash_refused`` while the flash controller holds chip select, PROGRAMN low after ``BOOT`` with
       the flash idle, ``eth_rx_rst`` raised within 1.5 us of RXC stopping and released no sooner than 1,024
       ``cpu_clk`` and 1,024 RXC cycles after it returns

The watchdog test runs with ``WATCHDOG_CYCLES`` of 600,000 in ``coverage-host``, and ``make watchdog-long`` runs
it at the 60,000,000 cycles of the design.

Figures
~~~~~~~

At 3bf7b33 and again at a28ad64 (``runs/2026-12-21-coverage-host.md``):

.. list-table::
   :header-rows: 1

   * - Files
     - Lines covered
     - Percent
   * - ``combiner_core`` (``make coverage``)
     - 2,540 of 2,633
     - 96.5
   * - outside the core (``make coverage-host``)
     - 782 of 784
     - 99.7
   * - whole RTL (``make coverage-rtl``)
     - 3,326 of 3,417
     - 97.3

The two lines left outside the core are the default arms of the MAC's receive and transmit state machines,
which no encoding reaches. ``cpu_hazard`` and most of ``combiner_top`` are continuous assignments and instances,
which carry no line coverage point, so ``combiner_top`` counts three lines and its decoder is checked by
``tb_top_decode`` rather than by the figure.

Not covered yet
---------------

- The device shell: PLLs, the real reset generators, the I/O cells and the host port. The testbench models only
  the shell's reset generators and status levels. The system testbench (``system_verification.rst``) runs them
  on the behavioural primitive models, with the firmware on the CPU.
- Rejoin within two integrations (DR-2) at the shortest and longest integrations of 8,192 and 208,334 frames.
  The cases here use integrations of 8 and 32 frames, and the testbench plays the firmware's part in readmitting
  an antenna right after it is aligned again.
- Acquisition and tracking, which are firmware. The system testbench runs the firmware's restore and one
  tracking update on the RTL CPU.
- Delay or shift changes in mid-run. The only mid-traffic commit of new weights is ``swap_hold``'s, which a
  ``dp_rst`` then meets, and ``swap_reset``'s banks hold equal weights.
- The epoch wrap, and the end of every second but the first. The end of the first second and the watchdog's
  expiry are run only by ``make test-top-long``, and a PPS edge on time at the end of a second is never sent.
- The length and place of ``cpu_reset_request``. ``registers.rst`` resets the CPU for 16 cycles and
  ``interface.rst`` raises the request 16 cycles after the key, so ``cpu_key`` checks only that the key's write
  is acknowledged and that one request comes.
- An accumulator access in flight when ``dp_rst`` rises. The bus has one master, so the ``RESET_CONTROL`` write
  that raises the reset cannot overlap another access.
- Cross-spectra are read only as far as an integration's time allows (about 60 entries of 1,536 at 8 frames,
  about 280 at 32 frames, none at 2 frames), and under a held bank only channel 0 of antennas 0 and 5 is read
  again after the boundary.
- The beam during a fault is checked only for being present, not against a five-antenna model.
