Floorplan
=========

The LFE5U-85F is 126 tiles wide and 95 tiles high in nextpnr's coordinates. Its block RAMs (DP16KD) lie in
four rows across the die at Y22, Y46, Y70 and Y82, and its multipliers (MULT18X18D) in three rows at Y10, Y34
and Y58, 52 sites to a row. The fabric between them is uniform, so a unit's hard blocks are placed along a
row and its logic gathers around them.

The pins fix the ends of the datapath. Links 0 to 2 enter on the left edge (X0) and links 3 to 5 on the
right edge (X126), all between Y32 and Y59. The beam link leaves on the left edge near Y83, the station
reference enters on the right at Y92, RGMII sits on the top edge between X71 and X98 and the flash at the
bottom left. We place no region, so every position below is the placer's own choice on the seed named.

Units and their hard blocks
---------------------------

- Link receivers and delay lines. Each receiver's elastic FIFO and each delay line's RAMs should stay on the
  side of their own link, because the receiver runs on its link clock and its crossing into ``dp_clk`` is
  bounded by the routed delay of the synchronized pointers.
- Analysis banks. Bank b takes antennas 2b and 2b+1, so bank 0 is fed from the left side, bank 2 from the
  right and bank 1 from both. Each bank needs a run of about 25 multipliers, half a DSP row, so its
  multipliers lie towards the middle of the die, far from the links. The delay-line outputs and bank 0's
  shared coefficients travel that distance in ``dp_clk``, and the timebase reaches each bank through a
  register copy of its own for the same reason.
- Corner turn. Its 32 banked RAMs take more than half of an EBR row, and their outputs are multiplexed into
  three lanes. The multiplexer sees the spread of the RAMs, and the corner turn's frame count limited
  ``dp_clk`` on the committed seed of run 15.
- Accumulators. The read-modify-write loop goes from an EBR output through an adder and back into the same
  EBR, so its RAMs and its multipliers must lie close to each other for the loop to close.
- Synthesis bank. It holds its own RAMs and multipliers and runs on ``dp_clk``. Its inverse transform's
  stage RAM addressing limited ``dp_clk`` on the committed seed of run 14.
- CPU memory. The 32 EBRs of the CPU memory spread along the EBR rows, and the fetch path from the RAM output
  to the next program counter limits ``cpu_clk``. It is listed in ``known_issues.rst``.
- MAC buffers. The receive and transmit buffers are two EBRs each. A transmit buffer placed across the die from
  the RGMII pins limited ``eth_tx_clk`` on seed 4 of run 14.

Regions
-------

The image uses no region. Neither the LPF nor the flow holds a ``UGROUP``, ``REGION`` or pre-place script.
Run 15 tried a pre-place region that held the MAC's transmit buffer EBRs to X76 to 112 and Y16 to 28, under
the RGMII transmit pins. It closed ``eth_tx_clk`` on every seed but the committed seed then missed ``dp_clk``,
so the region is not in the image (``runs/2026-12-21-full-device-15.md``). A region for the CPU's cells was
tried in run 13 and not taken either.

Placement of the committed seed
-------------------------------

The table below is written by ``scripts/floorplan_report.py`` from the routed netlist of a whole-device run,
with the constraints that the run used::

    python3 scripts/floorplan_report.py $BUILD/syn/<hash>/seed1/routed.json \
        --constraints constraints/combiner_top.lpf --run "run N, seed 1 (committed)" --update doc/floorplan.rst

It counts the DP16KD and MULT18X18D of each unit, by the hierarchy prefix of their cell names, and gives the
X and Y range over which they are placed. The logic range is the middle 90% of the unit's slices, so a few
stray cells do not stretch it. Every placed block RAM and multiplier falls into a unit or into the top level,
and the totals row must match the run's utilization.

The figures are for the committed seed of the next whole-device run, which has not been run at the commit
that adds this note, so the table is empty. The generator has been run on the routed device shell
(``make shell-synth`` and the flow's nextpnr command, the stand-in core in place of ``combiner_core``) and on
the synthetic netlists of ``tests/scripts``, not on the whole device.

.. floorplan table begin

The table has not been generated from a whole-device run yet.

.. floorplan table end
