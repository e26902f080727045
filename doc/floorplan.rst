Mallorca-DUC floorplan
======================

The block is one flat ASAP7 layout of about 182 x 123 um. Data enters on the west edge, flows east
through the FIR, the band stages and the composite halfbands, and leaves on the east edge. The four
coefficient SRAMs stand in two pairs against the north and south edges of the FIR's third, and the
monitor keep-out takes the south-east corner. This page derives the outline and gives the plan of
macros, pins, power and clock that ``flow/floorplan.tcl`` builds.

Outline
-------

The core is sized from the synthesized netlist at 54% utilization of cells and macros, with a
width-to-height ratio of 3:2. Every flop is counted at the area of the scan flop that replaces it
after the floorplan, so that the scan swap does not raise utilization. The areas are those of the
LEF outlines.

.. list-table:: Outline from the synthesis of COMPOSITE_TAPS = 19
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, 11,091 flops at scan-flop area
     - 8,522.3 um2
   * - SRAMs, four of 16.72 x 42.0 um
     - 2,809.0 um2
   * - Core area at 54%
     - 20,983 um2
   * - Core, 3:2
     - 177.390 x 118.260 um
   * - Margin on each side
     - 2.16 um
   * - Die
     - 181.710 x 122.580 um
   * - Utilization after the scan swap
     - 54.0%

The width is rounded to the 0.054 um site and the height to two rows (0.54 um), so that the
M1 and M2 rails pair up. The synthesized netlist has 50,985 cells, and 52,956 after placement,
against a planned size of about 50,000 placed cells (runs/001 and runs/003).

The floorplan script computes the outline from the netlist while ``CORE_WIDTH`` and ``CORE_HEIGHT``
in ``flow/config.mk`` are empty. At RTL freeze you set both to the values that the script printed,
and the outline stays fixed from then on. The floorplan check holds the placed design, with taps,
port buffers and repair buffers, to 52 to 60% utilization.

SRAMs
-----

The SRAMs are taken in name order: the first two (AA, AB) go to the north edge and the last two
(BA, BB) to the south edge. Each pair stands back to back, R0 on the west and MY on the east, with
its west side 16 um from the west edge of the core (x = 18.144 um on the die). The north pair is
flush with the top of the core and the south pair with its bottom.

The macro has all its signal pins on its west edge, on M4. In R0 the pins of the west macro face
the 16 um strip along the west edge, where its tap banks sit. In MY the pins of the east macro face
east, into the FIR. Rows are cut 1 um around each macro so that its pins can be reached. The strip
leaves rows of 15 um, long enough for a tap.

Keep-out
--------

The temperature and process monitor takes 20 x 20 um at the south-east corner of the die. The
floorplan puts a placement blockage and routing blockages on M1 to M5 over it, and cuts the rows
back to its west edge, so that no cell, rail or M5 strap enters it. Only the M8 and M9 mesh crosses
it. The east pins start 2 um above it and the south pins end 2 um west of it.

Pins
----

Pins are placed once the cells have been spread, so that each lands near its logic, within the
stretch of edge that the table gives. Horizontal edges use M5 and vertical edges M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch
   * - West
     - ``band_a_*``
     - upper half
   * - West
     - ``frame_strobe``
     - 4 um at the middle
   * - West
     - ``band_b_*``
     - lower half
   * - East
     - ``dac_data`` sample 0 (bits 31:0) and ``dac_valid``
     - first quarter above the keep-out
   * - East
     - ``dac_data`` sample 2, then samples 1 and 3
     - second, third and top quarter
   * - North
     - ``reg_*`` (85 pins)
     - east of the north SRAMs
   * - South
     - ``clk``
     - 4 um at the middle
   * - South
     - ``rst_n``, ``test_mode``, ``scan_en``
     - west of ``clk``, east of the south SRAMs
   * - South
     - ``scan_in``, ``scan_out``
     - east of ``clk``, west of the keep-out

The pass-through sample 0 takes the pins nearest the keep-out, and the filtered samples 1 and 3,
whose adder trees are the widest, take the top of the edge, where they have room.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, also across the SRAMs
     - 0.12 um
     - 5.4 um
   * - M8
     - horizontal straps
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical straps, the supply pins
     - 1.6 um
     - 10.8 um

Vias join M1 to M2, M2 to M5, M5 to M8 and M8 to M9. The via stacks from M5 to M8 use a cut pitch
of 0.078 um and those from M8 to M9 one of 0.114 um, wider than the via rules give, because the
DRC deck asks for more cut spacing on V6 and V8. Each SRAM brings VDD and VSS as horizontal M4
stripes across its whole width, and the M5 straps that cross it are joined to them. The grid below
M8 stops at the keep-out. Signals route on M2 to M7 (M1 for pin access), clocks on M4 to M7, and M8
and M9 carry power alone.

Clock
-----

One tree serves each clock. The ``clk`` pin is at the middle of the south edge, and the tree is
to be rooted at the centre of the core. The SRAMs' clock pins join the register tree rather than a
macro tree of their own, so that the SRAMs are clocked with the flops that feed them. The ten clock
gates are instantiated in the RTL, and the tree builder balances the gated branches with the free
ones. The first budget is 250 ps of insertion delay and 25 ps of skew at the slow corner. The
``reg_clk`` tree serves the 88 flops of the bridge and its reset synchronizer.

Scan
----

After the floorplan every plain flop is swapped for the scan flop of its size and threshold
(``SDFHx1`` to ``SDFHx3``), with its enable on ``scan_en``. The four flops of the two reset
synchronizers have an asynchronous reset, which no ASAP7 scan flop has, and stay plain. After global
placement the core flops are cut into 16 columns of equal count, and each column is stitched as one
chain that runs north along its west half and back south along its east half, so that both ends lie
near the scan pins. The ``reg_clk`` flops form chain 16. No chain ends on the first stage of a
synchronizer. The scan flop has only an inverted output, so every chain inverts at each flop.
``scan_en`` gets a buffer tree in the repair after placement.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) the 888.9 ps period less 27 ps of setup uncertainty leaves
862 ps, from which the 5% derates on cells and wires, the clock-to-output and setup of the flops
and the skew must come. Synthesis aims at 85% of the period, about 756 ps, which left 44 ps of
setup slack after placement where 90% left none. Port budgets
count from the mean clock arrival at the registers, so the insertion delay cancels.

.. list-table::
   :header-rows: 1

   * - Path
     - External delay
     - Left inside the block
   * - ``band_*``, ``frame_strobe`` to the first register
     - 400 ps
     - about 460 ps
   * - DAC register to ``dac_*``
     - 445 ps
     - about 417 ps, of which the register takes about 130 ps
   * - ``reg_*`` inputs to the bridge
     - 3,300 ps
     - about 3,170 ps at 6,667 ps
   * - Bridge to ``reg_ack``, ``reg_rdata``
     - 3,300 ps
     - about 3,170 ps
   * - Bridge crossings, either way
     - none
     - at most 888.89 ps, ignoring clock latency
   * - ``rst_n``, ``reg_rst_n`` to the reset synchronizers
     - none
     - at most 600 ps

The SRAMs have only a typical view, so their delays carry a 10% derate in place of 5%, and their
read data is registered beside their pins.
