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
The grid below M8 stops at the keep-out. Signals route on M2 to M7 (M1 for pin access), the clock trunk on M4
to M7, and M8 and M9 carry power alone.

Clock
-----

One tree serves each clock. The ``clk`` pin is at the middle of the south edge, and the tree
builder centres the root buffer on the sinks, within 20 um of the middle of the core. The flow
leaves it there, except that it never lets the root lie further from the clock pin than the middle
of the core. Moving a root from the south to the middle lengthened the wire from the clock pin and
cost a trial tree some 4 ps of insertion delay, and a root 12 um north of the middle cost the gated
tree of release 2.1 some 7 ps. The ``reg_clk`` tree serves the 88 flops of the bridge and its reset
synchronizer.

The 41 clock gates are instantiated in the RTL, and the tree builder balances the branch below each
gate with the rest of the tree, so no gate's clock input is a leaf of the registers' tree. Before
detailed placement, the flow moves each bank's gate to the centre of the pins that it clocks, so that
its own tree is short and the leaves that stop with it lie beside it. The two band path gates, each
over a thousand registers, stay where global placement puts them. Before the tree is built, the
bank gates are sized from ``ICGx1`` to ``ICGx3``. Behind an ``ICGx1`` the tree builder added a buffer
stage that no free branch has and delayed the whole tree to match, which cost a trial tree 18 ps of
insertion delay (run 023).

Both trees are built of LVT buffers, ``BUFx16f`` and ``BUFx24`` on the trunk and ``BUFx12f`` at the
leaves, with clusters of up to 30 sinks within 30 um and their wires estimated on M5. The tree builder clusters the gates' clock inputs as it does the registers', and a cluster of twelve gate inputs 40 um across loaded its buffer with 46 fF, which delayed every gated branch and so the whole balanced tree. Clusters of 30 um took 10 ps off the routed insertion delay (run 024). SLVT would leak
about ten times as much, and RVT, about 1.55 times slower than SLVT at SS, would take the five
levels of the tree past the insertion budget. A leaf drives about 14 fF, and ``BUFx12f`` leaves take
about 10% off the clock power of ``BUFx16f`` ones for some 11 ps of insertion delay. A skew limit of 20 ps keeps the tree builder from spending skew on timing. The trunk nets,
which drive only clock buffers and gates, are routed on M4 to M7 at double spacing, so that
coupling on a long trunk wire cannot move a whole branch. The leaf nets keep the default rule and
reach the register pins from M2.

Each SRAM is clocked through the gate in its wrapper, which opens on the macro's chip enable. The
flow takes the four SRAM gates off the clock net while the tree is built, and then clocks each from
a tap of the free-running tree through the gate and a driver of its own, then the pin. An SRAM clock
pin loads a leaf as much as some 50 scan flops, and an ``ICGx1`` alone would give it about 200 ps of
slew, so the gate drives only an LVT buffer sized for the pin. The flow tries the six free-tree nets
at depth 1 to 3 within 120 um whose estimated arrival comes nearest the aim, each with a ``BUFx8``,
``BUFx12f``, ``BUFx16f`` and ``BUFx24`` driver, with gate and driver side by side at three places
between the tap and the pin, and keeps the one whose estimated arrival comes nearest the aim. The
routed pins came out from 4 ps later to 17 ps earlier than the estimate in three trial layouts, so
the estimate aims 25 ps ahead of the registers' mean. The flow stops if a macro is clocked by
anything but a gate that drives it alone.

The SRAMs are clocked 30 ps ahead of the registers' mean arrival at SS, within 10 ps. Their view is
typical only, with 50 ps of setup and 50 ps of hold on every input, which the constraints raise by
10% to 55 ps. The write data,
address and enables come from the coefficient loader's RVT scan flops, whose clock-to-output at FF
leaves those inputs short of the hold window when the SRAM is clocked with them, so each would need
hold buffers. An SRAM clocked earlier moves its hold window back by the offset. The read data goes
to the shadow tap registers with several hundred picoseconds of setup slack at SS, which the
offset adds to, and the write inputs keep more than 200 ps of setup slack at SS. Within
the tolerance of 20 to 40 ps the write inputs need few hold buffers (19 in run 015, against 143
with the SRAMs clocked some 16 ps after the registers in release 1.0) and no setup path through an
SRAM comes near its limit. At FF the offset shrinks with the
buffers' delay, to about half of its SS value.

The budget is 250 ps of insertion delay and 25 ps of skew over the registers at SS, with 20 ps as
the aim so that a later ECO has room, and 30 ps for the port registers against the mean.
``scripts/clock_tree.tcl`` measures them on the routed design, reports the SRAM pins apart from the
registers, checks that each SRAM pin is driven by a driver of its own behind a gate of its own and
that no gate lies behind another, and finds every cell that drives a clock net, none of which may be
SLVT. Every arrival
it gives is a late arrival of the rising edge at SS on extracted wires, with the 5% late derate and
the sign-off's driver (``BUFx4_ASAP7_75t_R``) at the clock port.

.. list-table:: Clock tree of ``clk`` at SS, routed and extracted (run 026)
   :header-rows: 1

   * - Quantity
     - Value
     - Budget
   * - Registers
     - 11,031
     -
   * - Insertion delay, latest register
     - 244.9 ps
     - 250 ps
   * - Skew over the registers
     - 21.5 ps
     - 25 ps (aim 20 ps)
   * - SRAM clock pins against the registers' mean
     - -22.7 to -34.0 ps
     - -30 ps, within 10 ps
   * - Port registers, furthest from the mean
     - 5.3 ps
     - 30 ps
   * - Clock gates, SRAM gates among them
     - 41, 4, none behind another gate
     - each SRAM pin behind a gate and a driver of its own
   * - Cells that drive clock nets
     - 531 LVT buffers, 41 RVT clock gates
     - no SLVT

.. image:: clock_tree.png
   :width: 700

The picture (``make clock-picture``) draws the tree of ``clk`` over the floorplan from the routed
DEF. The trunk runs from the clock pin through the root to the leaf drivers, darker and thicker
the nearer it is to the root, the clock gates are diamonds, each leaf cluster has its registers in
one colour, and the four SRAM drivers and clock pins are magenta.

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

Spare cells
-----------

The base layers carry spare cells, so that a late functional change can be made by a metal-only ECO.
They are placed after global placement, in clusters on a grid of 7 columns and 5 rows over the core
(pitch 25.34 x 23.65 um, ``SPARE_PITCH`` of 26 um), so that every point of the standard-cell area lies
within half a diagonal, 17.3 um, of a grid point. A cluster that would overlap an SRAM's halo or the
keep-out is moved to the nearest free place within half a pitch, and two points under the SRAM pairs
have none and are dropped. The detailed placer then legalizes the design around the clusters. The
block has 33 clusters of 17 cells, 561 cells in all (1.05% of the cells, 73.6 um2), and the farthest
register lies 17.1 um from a cluster's centre.

.. list-table:: One cluster
   :header-rows: 1

   * - Name (``spare_C_R_``)
     - Cell
     - Count
     - Use
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1``
     - 2
     - a register or a synchronizer stage
   * - ``inv_small``, ``inv_large``
     - ``INVx1``, ``INVx3``
     - 2
     - inversion, a load of a few gates or a long wire
   * - ``buf_small``, ``buf_large``
     - ``BUFx2``, ``BUFx4``
     - 2
     - delay for hold, drive for a long net
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 4
     - gating and decoding
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1``
     - 2
     - inversion by a control bit, parity
   * - ``ao22``, ``aoi22``, ``oai22``
     - ``AO22x1``, ``AOI22x1``, ``OAI22x1``
     - 3
     - a two-way multiplexer (the kit has no ``MUX2``), and-or logic
   * - ``tie_0``, ``tie_1``
     - ``TIELOx1``
     - 2
     - hold the inputs low, about 15 each

Every spare cell is RVT. A late change seldom lies on a critical path, and the ECO can't change a
threshold afterwards, so low leakage is worth more than speed. Inputs are tied low through the two tie
cells, so no input floats, and outputs are left open. The logic cells, the ties and their nets are
marked do-not-touch, so that repair neither removes nor resizes them. The two flops are left free for
the tree builder, which clocks them from the nearest leaf of ``clk`` like any register. Their data
input is tied, their scan enable is ``scan_en``, and they are stitched into the chains with the other
flops, so they are tested and the chains stay balanced. An ECO then rewires only a flop's data input
and output. A script finds the spares by name (``spare_<column>_<row>_<kind>``), and
``scripts/spare_cells.py`` checks the clusters, the ties and each register's distance to a cluster.
``make spare-picture`` draws ``doc/spare_cells.png`` from the placed design.

.. image:: spare_cells.png

Timing budget
-------------

The layout is closed at 1.25 GHz and signed off at 1.125 GHz as well. At the slow corner (SS,
0.63 V, 100 C) the 800 ps period less 27 ps of setup uncertainty leaves 773 ps, from which the 5%
derates on cells and wires, the clock-to-output and setup of the flops and the skew must come.
Synthesis aims at 85% of the period, 680 ps, as it aimed at 756 ps of the 888.9 ps period, where
90% had left no setup slack after placement. Port budgets count from the mean clock arrival at the
registers, so the insertion delay cancels, and they do not shrink with the clock, so the figures
below lose the 88.9 ps between the periods at 1.25 GHz.

.. list-table::
   :header-rows: 1

   * - Path
     - External delay
     - Left inside the block
   * - ``band_*``, ``frame_strobe`` to the first register
     - 400 ps
     - about 373 ps at 1.25 GHz, 460 ps at 1.125 GHz
   * - DAC register to ``dac_*``
     - 445 ps
     - about 328 ps at 1.25 GHz, 417 ps at 1.125 GHz, of which the register takes about 130 ps
   * - ``reg_*`` inputs to the bridge
     - 3,300 ps
     - about 3,170 ps at 6,667 ps
   * - Bridge to ``reg_ack``, ``reg_rdata``
     - 3,300 ps
     - about 3,170 ps
   * - Bridge crossings, either way
     - none
     - at most one ``clk`` period of the grade (800 or 888.89 ps), ignoring clock latency
   * - ``rst_n``, ``reg_rst_n`` to the reset synchronizers
     - none
     - at most 600 ps

The SRAMs have only a typical view, so their delays carry a 10% derate in place of 5%, their setup
and hold checks take 10% more time than the view gives (55 ps), and their read data is registered
beside their pins.
