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

The outline is frozen. ``CORE_WIDTH`` = 177.390 and ``CORE_HEIGHT`` = 118.260 in ``flow/config.mk``
are the values that the floorplan script computed from the netlist above, and the script takes
them as they are. Emptying both makes the script size the core from the netlist again. The
floorplan check holds the placed and the routed design, with taps, port buffers, clock buffers and
repair buffers but without fill, to 52 to 60% utilization.

SRAMs
-----

The SRAMs are taken in name order: the first two (AA, AB) go to the north edge and the last two
(BA, BB) to the south edge. Each pair stands back to back, R0 on the west and MY on the east, with
its west side 16 um from the west edge of the core (x = 18.144 um on the die). The south pair is
flush with the bottom of the core. The macro's pins must lie on the M4 tracks (offset 0.012 um,
pitch 0.048 um) for the router to reach them, and the frozen outline puts the top of the core
0.036 um off that grid, so the north pair stands 0.036 um below the top of the core (y = 78.384 um).
The floorplan check takes a pair as flush when it is within one M4 track of its edge.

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

Vias join M1 to M2, M2 to M5, M5 to M8 and M8 to M9. The via stacks from M5 to M8 use a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, wider than the via rules give, because the DRC
deck asks for more cut spacing on V6 and V8. The stacks from M5 to M8 also have at most eight rows
of cuts, because the deck allows M6 no wider than 0.64 um across its direction, and a stack that
filled the 1.6 um of the M8 strap gave M6 pads of 1.54 um. Each SRAM brings VDD and VSS as
horizontal M4 stripes across its whole width, and the M5 straps that cross it are joined to them.
The grid below M8 stops at the keep-out. Signals route on M2 to M7 (M1 for pin access), clocks on M4
to M7, and M8 and M9 carry power alone.

Clock
-----

One tree serves each clock. The ``clk`` pin is at the middle of the south edge, and its root
buffer stands at the middle of the core, where the flow moves it after the tree is built. The
SRAMs' clock pins join the register tree rather than a macro tree of their own, so that the SRAMs
are clocked with the flops that feed them: the flow takes them off the clock net before the tree is
built and connects each to the leaf net of the nearest register on the same free-running net
afterwards. The ten clock gates are instantiated in the RTL, and the tree builder balances the
gated branches with the free ones. The ``reg_clk`` tree serves the 88 flops of the bridge and its
reset synchronizer.

The tree is built of SLVT buffers (``BUFx12f``, ``BUFx16f`` and ``BUFx24``), with clusters of up to
30 sinks within 40 um and its wires estimated on M5, where it is routed. A skew limit of 20 ps keeps
the tree builder from spending skew on timing. The budget is 250 ps of insertion delay and 25 ps of
skew at the slow corner, measured by ``scripts/clock_tree.tcl`` on the routed design.

.. list-table:: Clock tree of ``clk`` at the slow corner, routed and extracted
   :header-rows: 1

   * - Quantity
     - Value
     - Budget
   * - Sinks (registers and SRAMs)
     - 10,965
     - 
   * - Insertion delay, latest sink
     - 207.5 ps
     - 250 ps
   * - Skew
     - 24.8 ps
     - 25 ps
   * - Port registers, furthest from the mean arrival
     - 3.7 ps
     - 30 ps

The latest sink is the SRAM of ``loader.g_memory[0]`` in the north-west corner. The registers
near it are mostly tap banks behind their clock gates, so the nearest free-running register, whose
leaf it shares, stands 25 um away, and the skew comes close to its budget. Arrivals are late ones,
with the 5% derate.

Routing
-------

Global routing keeps 25% of each layer's tracks back for the detailed router. Its first pass
crowds two rows across the FIR's third, where the via stacks from the M5 to the M8 straps take M6
and M7 tracks, and ends with no overflow after three rounds. The east edge beside the keep-out is
not among the crowded places. Setup, hold and slew are repaired after the tree, on the global
routes, and on the extracted wires after the detailed route. A picture of the routed block is in
``doc/layout.png``.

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
