I/O timing budgets
==================

The fast interfaces of ``combiner_top`` are registered in the I/O cells of their pins. Each link data pair
passes a DELAYF into an IDDRX1F, the output links and RGMII transmit leave through ODDRX1F, and RGMII receive
passes a zero-hold DELAYG into an IDDRX1F. The link clocks and RXC enter on their PCLK pins and reach their I/O registers over
primary clocks. The PPS, the flash and the MDIO pins are sampled or driven by fabric flops.

Below we budget each interface in picoseconds. Every figure that does not come from this design, the link
format, the RGMII specification or a run is marked "assumed". A table of the form Figure, ps, Source adds its rows
from the top, and a row whose source is "sum" holds the total of the rows above it. ``make io-budget`` checks
these sums and fails on a negative margin. ``make io-check`` checks the placement and clocking of the I/O
registers in the routed shell.

Input links
-----------

Each link carries 300 Mb/s per pair, a bit on each edge of the forwarded 150 MHz clock, so the unit interval is
3,333 ps. The receiver trains each pair's DELAYF to the centre of the longest error-free run of its 128 taps. We
take the tap step as 25 ps, the value of Lattice's simulation model of DELAYF. The data sheet's characterized
step was not at hand, so the step is assumed, and it varies with process, voltage and temperature.

Static offsets between a data pair and its clock do not close the eye. Training absorbs their fraction of a bit,
and the bit slip and lane deskew of the receiver absorb whole bits.

.. list-table::
   :header-rows: 1

   * - Offset
     - Value
     - Source
   * - Digitizer clock-to-data skew between pairs
     - within 200 ps
     - assumed
   * - Board skew, clock pair against data pairs
     - within 100 ps
     - assumed
   * - Cable skew between pairs, 80 m
     - up to 8 ns (10 ns per 100 m)
     - assumed, within the deskew range of -5 to +4 bits (about -17 to +13 ns)
   * - Clock insertion from the PCLK pin to the IDDR, less the data path at tap 0
     - about 1.5 ns
     - assumed (the 59 taps that nextpnr writes for DEL_MODE SCLK_ZEROHOLD)

The eye left at the IDDR is what the training can find.

.. list-table:: Input link eye at the IDDR
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - Unit interval, 300 Mb/s
     - +3,333
     - link format
   * - Digitizer output jitter and duty cycle, data against its forwarded clock
     - -400
     - assumed
   * - Receiver clock buffer and primary clock duty cycle
     - -100
     - assumed
   * - Intersymbol interference and crosstalk, cable and board
     - -500
     - assumed
   * - IDDRX1F setup and hold window
     - -300
     - assumed
   * - Eye width
     - 2,033
     - sum

The sweep covers 128 x 25 = 3,200 ps, which is 0.96 of a unit interval. When the whole eye lies inside the sweep,
training centres it and leaves half the eye on each side. When the eye is cut at tap 0, the receiver slips the
lane a bit, joins the part of the eye at tap 127 to the part at tap 0 and takes the centre of the joined run
modulo 128 (``link.rst``). The join takes the sweep for exactly a bit, so the sample can sit about half of the
133 ps that the sweep misses, plus half a tap, from the centre. ``tb_link_eye`` measured at most 86 ps over 89
eye positions across two bits. Training also sees a slightly wider eye than the one that counts, because 48
columns (480 bits per lane) detect errors at a ratio near 2e-3, not 1e-12. With 10 ps rms of random jitter
(assumed) each edge appears 4.15 sigma, about 42 ps, too far out. Both edges move out alike, so the centre does
not move.

.. list-table:: Input link margin after training, worst case
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - Half the eye, 2,033 / 2
     - +1,016
     - eye above
   * - Sampling point from the eye centre, tap quantization included
     - -86
     - ``tb_link_eye``, 25 ps taps
   * - Drift of the clock insertion against the data path after training
     - -150
     - assumed
   * - Margin
     - 780
     - sum

The placement error grows as the tap step departs from 25 ps, because the step is not measured.
``tb_link_eye`` gave 269 ps with taps of 22 ps and 148 ps with taps of 28 ps. By the estimate above the margin
stays positive for steps from about 13 ps to 39 ps.

Output links
------------

The beam link and the reserved link launch data from ODDRX1F on ``out_clk`` and their clocks from ODDRX1F on
``out_clk_90``. Both clocks divide the 600 MHz VCO of PLL 0 by 4, and ``out_clk_90`` is one VCO period (1,667 ps,
a quarter of 6,667 ps) later, so each clock edge sits in the middle of a bit at our pins. The receiver is taken to
be of the digitizer's class, with its own DELAYF training (assumed), so the budget that counts is the eye width at
its IDDR.

.. list-table:: Output link eye at the receiver
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - Unit interval, 300 Mb/s
     - +3,333
     - link format
   * - ``out_clk`` duty cycle at the data ODDRs
     - -150
     - assumed
   * - Jitter of ``out_clk`` against ``out_clk_90`` (own dividers and primary clocks)
     - -100
     - assumed
   * - LVDS driver skew and switching noise
     - -100
     - assumed
   * - Intersymbol interference and crosstalk, cable and board
     - -500
     - assumed, as for the inputs
   * - Receiver clock duty cycle and IDDR setup and hold window
     - -400
     - assumed
   * - Eye width
     - 2,083
     - sum

For a receiver without training, on a cable with matched pairs, the placement of the clock edge also counts.

.. list-table:: Output link clock placement at the receiver
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - Half the eye
     - +1,041
     - eye above
   * - PLL 0 phase error between CLKOS and CLKOS2
     - -50
     - assumed
   * - Skew of the ``out_clk`` and ``out_clk_90`` primary clocks at the link's I/O cells
     - -150
     - assumed, not reported by nextpnr
   * - ODDR clock-to-output difference between the clock and data sites
     - -100
     - assumed
   * - Board skew, clock pair against data pairs
     - -100
     - assumed
   * - Margin without receiver training
     - 641
     - sum

RGMII transmit
--------------

TXD and TX_CTL leave from ODDRX1F on ``eth_tx_clk`` and TXC from an ODDRX1F on ``eth_tx_clk_90``. PLL 1 runs its
VCO at 625 MHz, and ``eth_tx_clk_90`` is 1.25 VCO periods (2,000 ps) later, so we act as an RGMII source with
internal delay. The PHY's own transmit delay must then be off, or TXC would land on the next data edge (assumed
strap or MDIO setting). The PHY needs the RGMII v2.0 receive figures at its pins, TsetupR and TholdR of 1.0 ns.

.. list-table:: RGMII transmit, setup at the PHY
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - TXC delay, ``eth_tx_clk_90`` against ``eth_tx_clk``
     - +2,000
     - PLL 1
   * - PLL 1 phase error between CLKOP and CLKOS
     - -50
     - assumed
   * - Skew of the two primary clocks at bank 1
     - -150
     - assumed
   * - ODDR clock-to-output difference, TXC against data
     - -100
     - assumed
   * - Board skew, TXC against data
     - -100
     - assumed
   * - PHY setup, TsetupR
     - -1,000
     - RGMII v2.0
   * - Margin
     - 600
     - sum

.. list-table:: RGMII transmit, hold at the PHY
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - Data held after the TXC edge, 4,000 - 2,000
     - +2,000
     - PLL 1
   * - ``eth_tx_clk`` duty cycle, next launch edge early
     - -200
     - assumed
   * - PLL 1 phase error
     - -50
     - assumed
   * - Skew of the two primary clocks at bank 1
     - -150
     - assumed
   * - ODDR clock-to-output difference
     - -100
     - assumed
   * - Board skew
     - -100
     - assumed
   * - PHY hold, TholdR
     - -1,000
     - RGMII v2.0
   * - Margin
     - 400
     - sum

At our own pins this leaves 1,700 ps of setup and 1,500 ps of hold, above the 1.2 ns of TsetupT and TholdT that
RGMII v2.0 asks of a source with internal delay.

RGMII receive
-------------

The PHY adds the delay of RXC (RGMII-ID), so at our pins the data is stable for TsetupR before and TholdR after
each RXC edge, 1.0 ns each at least. RXC enters on PCLKT1_0 and reaches the five IDDRX1F through a primary clock,
about 1.5 ns after the edge at the pin. Straight from the pad, the data would then be sampled 475 ps after it may
already have changed, so RX_CTL and RXD[3:0] each pass a DELAYG with DEL_MODE ``SCLK_ZEROHOLD`` in their I/O cell,
which nextpnr writes as 59 taps, and the data is delayed like the clock.

.. list-table:: RGMII receive, hold at the IDDR
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - PHY hold, TholdR
     - +1,000
     - RGMII v2.0
   * - Board skew, RXC against data
     - -100
     - assumed
   * - Clock insertion from PCLKT1_0 to the IDDR, less the data path
     - -1,475
     - assumed, 59 taps of 25 ps
   * - Data delay, DEL_MODE SCLK_ZEROHOLD
     - +1,475
     - 59 taps, step assumed
   * - Tracking of the delay line against the clock tree
     - -300
     - assumed
   * - IDDRX1F hold
     - -100
     - assumed
   * - Margin
     - 500
     - sum

The setup side is 1,000 - 100 - 300 - 100 = 500 ps as well. The delay line and the clock tree do not track
exactly over process, voltage and temperature, which the 300 ps row stands for. With the PHY's receive delay
turned off instead, the data changes within 500 ps of each RXC edge (TskewT of RGMII v2.0) and the zero-hold delay
would have to be removed, so the PHY must be strapped for its internal receive delay.

SPI flash
---------

The flash controller drives CCLK through USRMCLK at 60 MHz / (2 (d + 1)), with d in ``FLASH_DIVIDER`` (reset
value 1, so 15 MHz), in SPI mode 0. It raises CCLK and samples MISO on the same ``cpu_clk`` edge, so MISO has half
a CCLK period from the falling edge that launched it. The flash is taken as a typical 3.3 V SPI NOR with a
clock-low to output-valid time of 6 to 8 ns (assumed, 8 ns used).

.. list-table:: Flash read at d = 1
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - Half a CCLK period, (d + 1) ``cpu_clk`` periods
     - +33,333
     - ``FLASH_DIVIDER`` reset value
   * - ``cpu_clk`` flop to the CCLK pin through USRMCLK
     - -6,000
     - assumed, not timed by nextpnr
   * - Board, CCLK to the flash
     - -300
     - assumed
   * - Flash clock-low to output valid
     - -8,000
     - assumed
   * - Board, MISO back
     - -300
     - assumed
   * - MISO input buffer
     - -1,000
     - assumed
   * - Route from the MISO pad to its flop, full device
     - -4,640
     - ``make pnr``
   * - Flop setup
     - -200
     - assumed
   * - Margin
     - 12,893
     - sum

The same path costs 20,440 ps, so d = 0 (30 MHz, half period 16,667 ps) would miss by 3,773 ps. The highest safe
CCLK is therefore 15 MHz, d = 1. MOSI and CSN change with the falling CCLK edge and are taken by the flash a half
period later, so at 15 MHz they have over 25 ns against data setup times of a few nanoseconds.

1 PPS
-----

The station PPS enters on F8 (LVCMOS33) and is not registered in its I/O cell. It passes a two-flop synchronizer
and an edge detector on ``dp_clk``, and the strobe of sample 0 comes four ``dp_clk`` cycles after the synchronized
edge. Its timing is an uncertainty, not a margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Pad, input buffer and route to the first flop
     - 5.40 ns, fixed per build, with about 1 ns of drift
     - ``make io-check`` (the stand-in core's flop, 4.36 ns in the full device), drift assumed
   * - PPS at the first flop to the synchronized edge
     - 2 to 3 cycles, 16.7 to 25.0 ns
     - one cycle of uncertainty, a late-resolving first flop included
   * - Sample 0 strobe after the synchronized edge
     - 4 cycles, 33.3 ns
     - timebase

The timebase therefore starts each second 54 to 63 ns after the PPS at the pin in the full device, known to
within one ``dp_clk`` period (8.33 ns, a third of a 25 ns sample slot) and about 1 ns. ``dp_clk`` is locked to the
station reference, so later edges keep their place, and the timebase accepts an edge within one cycle of it. An
edge that falls on a ``dp_clk`` edge and is taken one cycle early or late from second to second never restarts
the counts.

This uncertainty does not move a sample. Each digitizer counts its samples from the same PPS and sends the count
of every superframe's first sample. The receiver releases the sample of count n when the timebase reaches
n + ``LINK_LATENCY``, so the sample is placed by its count and not by the time at which either end saw the PPS.
The PPS uncertainty only shifts the release by a fraction of a slot, far inside the margin of ``LINK_LATENCY``
(``specification.rst``). The output time field is computed from counts as well, so it names the digitizers' sample
exactly.

MDIO and PROGRAMN
-----------------

``mdio_master`` runs the clause 22 frames of ``MDIO_COMMAND`` and of the ``MDIO_POLL`` link poll from flops on
``cpu_clk``, so their timing is fixed by the design. MDC is ``cpu_clk`` / 24 (2.5 MHz), high for 12 cycles
(200 ns) and low for 12, against the 160 ns minimum high and low times of IEEE 802.3 clause 22. The period is
400 ns, exactly clause 22's minimum, because ``cpu_clk`` is 60 MHz from PLL 0 on the station reference. MDC, MDIO and its enable leave fabric flops without an I/O register, and nextpnr does not time their
pins, so the flop-to-pin and pin-to-flop figures below are assumed.

.. list-table:: MDC high and low time at the PHY
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - 12 ``cpu_clk`` cycles
     - +200,000
     - ``mdio_master``
   * - Rise and fall asymmetry of the driver and the board
     - -5,000
     - assumed
   * - Clause 22 minimum high or low time
     - -160,000
     - IEEE 802.3 clause 22
   * - Margin
     - 35,000
     - sum

The master changes MDIO on the ``cpu_clk`` edge on which MDC falls, and the PHY samples it as MDC rises, so a
written bit has half an MDC period of setup and the same of hold against clause 22's 10 ns.

.. list-table:: MDIO write, setup at the PHY
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - MDC low time, 12 ``cpu_clk`` cycles
     - +200,000
     - ``mdio_master``
   * - MDIO flop to pin against MDC flop to pin
     - -5,000
     - assumed, not timed by nextpnr
   * - Board skew, MDC against MDIO
     - -1,000
     - assumed
   * - PHY setup
     - -10,000
     - IEEE 802.3 clause 22
   * - Margin
     - 184,000
     - sum

The hold side is the MDC high time and has the same margin.

On a read the PHY drives each bit within 300 ns of the rising MDC edge at its pin, and the master takes the bit
at the next rising edge through ``mdio_meta`` and a second flop. ``mdio_meta`` therefore samples the pin 22
``cpu_clk`` cycles (366.7 ns) after the edge that raised MDC.

.. list-table:: MDIO read, setup at ``mdio_meta``
   :header-rows: 1

   * - Figure
     - ps
     - Source
   * - Edge that raises MDC to the ``mdio_meta`` sample, 22 ``cpu_clk`` cycles
     - +366,667
     - ``mdio_master``
   * - ``cpu_clk`` flop to the MDC pin
     - -6,000
     - assumed, not timed by nextpnr
   * - Board, MDC to the PHY
     - -300
     - assumed
   * - PHY clock-to-output from the rising MDC edge
     - -300,000
     - IEEE 802.3 clause 22
   * - Board, MDIO back
     - -300
     - assumed
   * - MDIO input buffer and route to ``mdio_meta``
     - -6,000
     - assumed, not timed by nextpnr
   * - Flop setup
     - -200
     - assumed
   * - Margin
     - 53,867
     - sum

The PHY may change the bit as soon as it sees the next rising edge, 400 ns after the previous one, so with no
delay at all in either direction the sample still comes 33 ns before the change.

``BOOT`` pulls PROGRAMN low and keeps it low until the device reconfigures, far longer than any minimum pulse,
so PROGRAMN has no budget.

What nextpnr reports
--------------------

nextpnr-ecp5 0.11 times the I/O registers only on their fabric side. It gives an IOLOGIC a setup time of 0.1 ns,
a hold time of zero and a clock-to-output of 0.5 ns, ignores the pad pins (``PADDI``, ``IOLDO``) in its timing
graph, and reports neither the delay of a DELAYF nor the insertion delay from a clock pin to an I/O register.
The pad-to-IDDR and ODDR-to-pad paths are therefore budgeted above and not reported. The fabric side is below,
from the routed shell (``make io-check`` at 07dfa4a, shell build ``shell-11c656205abfd954``) and from the routed
full device (``make pnr``, flow build ``1c246bb33705d124``, seed 1). Each of these nets is timed within its own
clock by nextpnr.

.. list-table::
   :header-rows: 1

   * - Interface
     - Path
     - Shell (ns)
     - Full device (ns)
   * - Input links 0 to 5
     - IDDR output to the first flop
     - 1.34, 1.48, 1.38, 1.45, 1.34, 1.58
     - 1.27, 1.17, 1.18, 1.64, 2.69, 1.70
   * - Beam link, reserved link
     - last flop to the ODDR input
     - 4.18, 3.00
     - 2.75, 2.66
   * - RGMII
     - IDDR output to the first flop, last flop to the ODDR input
     - 3.14, 3.14
     - 1.87, 2.18
   * - Flash
     - MISO pad to its flop, flop to the MOSI and CSN pads
     - 4.01, 3.75, 3.76
     - 4.64, 5.13, 5.04
   * - PPS
     - pad to the first synchronizer flop
     - 5.40
     - 4.36

Note that nextpnr names the primary clock of link n after the flattened ``link_clk`` array in reverse, so
``$glbnet$link_clk[5]`` is the clock of link 0, fed from ``link_clk_p[0]`` on R7. ``io_check.py`` follows each
clock back to its pad and does not rely on the names.

What was run
------------

``make io-check`` (at 07dfa4a, and again at 5f2ea71 with the RGMII receive delays) routes the device shell with
the stand-in core, whose I/O cells, PLLs and clock nets are those of the full design, and checks it with
``scripts/io_check.py``. The fabric-side figures above are those of 07dfa4a.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - 18 DELAYF and 18 IDDRX1F of the links in the I/O cell of their LPF pins, the IDDR fed only by the DELAYF
       and the pad only by the I/O cell
     - pass
   * - Each link's IDDRs clocked from its own clock pad through its PCLK entry (PCLKT6_0, PCLKT6_1, PCLKT7_0,
       PCLKT2_0, PCLKT2_1, PCLKT3_0) with no general routing
     - pass
   * - 5 RGMII DELAYG of 59 taps (5f2ea71), each feeding its IDDRX1F in the same I/O cell
     - pass
   * - 5 RGMII IDDRX1F on RXC from PCLKT1_0, 14 ODDRX1F on ``out_clk``, ``out_clk_90``, ``eth_tx_clk`` and
       ``eth_tx_clk_90`` from their PLL outputs, no I/O cell outside the pin plan
     - pass
   * - ``out_clk_90`` and ``eth_tx_clk_90`` 90 degrees after their data clocks, from the PLL settings
     - pass, 90.0 and 90.0
   * - Planted faults (a lane on another link's clock, a buffer on the wrong PIO, a LUT on an RGMII pad, a
       missing DELAYF, an RGMII DELAYG of 0 taps, ``out_clk_90`` at 0 degrees)
     - each refused

``scripts/io_check.py`` also passes on the routed full device of ``make pnr`` (flow build
``1c246bb33705d124``, seed 1) with the same 37 ports, 18 DELAYF, 23 IDDRX1F and 14 ODDRX1F. That run missed its
clock targets, which does not bear on where the I/O registers sit.

``make io-budget`` checks the tables of this note and passes at 5f2ea71. Before the RGMII receive delays it failed
on the receive hold, at -675 ps with the data straight from the pad to the IDDR.

Not run: any signal-integrity simulation of the cable or the board, and anything on hardware. The eye closures,
skews, clock insertion and the flash figures are assumptions, so every margin here is only as good as the figures
marked assumed.
