Mallorca-DUC integration
========================

This page is for the owner of the top level that places the four `duc` blocks of the transceiver. It covers the hand-off views, the block's edges, keep-out and supplies, its clocks and resets, and the budgets that the top must keep. The ports and registers are in the interface document (Mallorca-DUC interface).

Hand-off views
--------------

The views come from the ECO'd layout of release 1.2, the recovered layout with `DAC_FORMAT` added on spare cells by a metal-only ECO, which is signed off as `duc_eco`. `make views` writes them into build/views/. The abstract, the two timing models and the constraints of release 1.2 are committed under views/, and the sign-off check `rebuilt` holds each of them to the one that `make views` has just written. GDS, netlist and parasitics are not committed, and `make views` builds them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - `duc.gds`
     - layout after leakage recovery and the ECO, merged with the kit's cells, SRAM cells left as black boxes
   * - `duc.lef` (committed)
     - abstract, 181.71 x 122.58 um, class BLOCK, signal pins on M4 (west and east) and M5 (north and south), supply pins on M9
   * - `duc_ss.lib`, `duc_ff.lib` (committed)
     - timing models at SS and FF, each written in a session with one corner loaded, from constraints without driving cells
   * - `duc.sdc` (committed)
     - the block's constraints on its ports alone, with the budgets counted from the clock pins
   * - `duc.v`
     - routed netlist after the ECO
   * - `duc.spef`
     - parasitics of the routed layout

The timing models hold nominal delays. Apply the 5% OCV derate of `duc.sdc` to the block's instance as to the top's own cells, and the model then times every port as the flat block does. The SRAM's view is typical only, so every figure through an SRAM is an estimate.

Reading the views at a top level
--------------------------------

`make signoff` runs scripts/check_views.py after the ECO'd design's sign-off. It reads the technology LEF, the abstract and one timing model into a top level (`duc_top`) that instantiates the block and brings every port out under its own name, applies `duc.sdc`, and takes the worst setup and hold slack of each port to each clock. It does the same on the flat ECO'd block with its parasitics (`--source eco`, the database that the views come from), one corner a session, and compares the two. It also holds the abstract to the floorplan: its size equals the die, every port is a pin on its planned edge and layer, VDD and VSS are pins on M9, M1 to M7 are obstructed, and M1 to M5 are open over the keep-out. With `--self-test` it moves one pin from M4 to M6 and lengthens one setup arc by 40 ps, and each of those must fail. CI runs the abstract part on the committed `duc.lef` against the placed floorplan.

The tolerance is 2 ps on each port check. Both sides read the same constraints, so a difference in slack is a difference in the setup or hold requirement of an input, or in the clock to output of an output. The model looks its arcs up in tables of input slew and output load, which the flat timing computes at the exact load, so interpolation between the table's load points (2.3, 5.8 and 46 fF around the 5 fF load) gives differences of a few tenths of a picosecond. 2 ps is three times the worst one seen (0.48 ps in release 1.0, 0.38 ps in release 1.1, 0.65 ps in release 1.2) and 0.2% of the core period. The reset bounds ignore the clock latency, but the model's arcs already contain it, so for `rst_n` and `reg_rst_n` the script adds the early clock arrival at the capturing register to the flat slack before it compares.

.. list-table:: Worst difference of each kind of port check, model minus flat block (run 018)
   :header-rows: 1

   * - Corner
     - Port check
     - Ports
     - Worst port
     - Flat slack (ps)
     - Model slack (ps)
     - Difference (ps)
   * - SS
     - input setup
     - 134
     - `reg_wdata[27]`
     - 3064.09
     - 3064.08
     - -0.01
   * - SS
     - input hold
     - 132
     - `scan_in[9]`
     - 17.08
     - 17.08
     - 0.00
   * - SS
     - output setup
     - 179
     - `scan_out[1]`
     - 139.74
     - 139.09
     - -0.65
   * - SS
     - output hold
     - 179
     - `scan_out[6]`
     - 166.12
     - 165.88
     - -0.24
   * - FF
     - input setup
     - 134
     - `reg_rst_n`
     - 562.79
     - 562.80
     - 0.01
   * - FF
     - input hold
     - 132
     - `scan_in[9]`
     - 26.98
     - 26.98
     - 0.00
   * - FF
     - output setup
     - 179
     - `scan_out[0]`
     - 365.07
     - 364.71
     - -0.36
   * - FF
     - output hold
     - 179
     - `dac_data[18]`
     - 42.02
     - 41.87
     - -0.15

Edges and keep-out
------------------

Band inputs and `frame_strobe` are on the west edge, the DAC bus on the east edge above the keep-out, the register port on the north edge east of the SRAMs, and clocks, resets, test and scan ports on the south edge. The DAC bus crosses a channel to the converter interface, so place the converter interface east of the block.

The 20 x 20 um keep-out at the south-east corner (x from 161.71 to 181.71 um and y from 0 to 20 um in the block's own coordinates) holds the temperature and process monitor. The block has no cells there and no wiring on M1 to M5, and its abstract leaves M1 to M5 open there. Place the block unrotated (R0), or transform the square with the block. Then place the monitor as a fixed instance inside the square, with its cells, pins and wires on M1 to M5 alone, because M6 and M7 are obstructed over the whole block and M8 and M9 carry the block's straps. Its signal and supply wires leave the square across the block's south or east edge on M1 to M5. The block's outline is a rectangle, so a placement check at the top reports the monitor as overlapping the block: that overlap is by design, and only that pair may be exempted.

Supplies and IR drop
--------------------

Signals inside the block use M1 to M7, so the top may route over the block only on M8 and M9, between the block's straps. VDD and VSS are vertical M9 straps, 1.6 um wide at a pitch of 10.8 um, and are the block's supply pins. Horizontal M8 straps of the same width and pitch lie under them and are obstructions in the abstract. Connect the top's grid to every M9 strap.

Static IR drop inside the block is 0.75% of the supply at the typical corner with its straps fed ideally (run 015, before and after recovery, and the same in runs 017 and 018). The specification allows 2% from the bumps to the cells, and the drops of the two levels add, so the top's own grid and bumps have 1.25% of the supply to spend.

Clocks and resets
-----------------

Every arrival in this section is the mean over the registers of the midpoint between the early and
the late arrival of the rising edge, with the 5% derates, which is how the port budgets count, and
it names its corner and whether a sharp edge or the sign-off's BUFx4 drives the clock pin.

.. list-table:: Mean clock arrival at the registers (runs 018 and 019, the ECO'd design)
   :header-rows: 1

   * - Clock
     - SS, sharp edge at the pin
     - FF, sharp edge at the pin
     - SS, BUFx4 driving the pin
     - FF, BUFx4 driving the pin
     - Release 1.1, SS and FF, sharp edge
   * - `clk`
     - 177.7 ps
     - 113.8 ps
     - 206.4 ps
     - 125.2 ps
     - 184.4 ps, 118.1 ps
   * - `reg_clk`
     - 48.3 ps
     - 30.8 ps
     - 60.8 ps
     - 36.3 ps
     - 48.7 ps, 31.2 ps

The first two columns are the insertion delay that the timing models hold, and the next two are
those of the block's sign-off, whose ports are driven by a BUFx4. The tree of `clk` was built again
for release 1.2's base, with the spare flops among its sinks, and arrives 6.7 ps earlier at SS and
4.3 ps earlier at FF than release 1.1's: balance the top's tree to these figures. The ECO changed no
clock net. The input and DAC registers are clocked within 6 ps of the mean. The four SRAMs are
clocked about 30 ps ahead of the registers at SS and about 17 ps ahead at FF, inside the block, and
the models already hold that. The register port clock `reg_clk` is asynchronous to `clk`. Give each
`duc` instance's clock pins the same arrival in the top's tree, since the DAC buses of the four
blocks meet at the converter interface.

Port budgets count from the mean arrival, as the neighbouring blocks' do. `duc.sdc` counts them from the clock pins instead, so that they apply to the timing models: each setup budget moves by the SS mean arrival and each hold budget by the FF one.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - From the mean arrival (max, min)
     - In duc.sdc, from the clock pin (max, min)
   * - `band_*`, `frame_strobe`, `scan_in[15:0]`
     - `clk`
     - input 400 ps, 0 ps
     - input 577.7 ps, 113.8 ps
   * - `dac_*`, `scan_out[15:0]`
     - `clk`
     - output 445 ps, 0 ps
     - output 267.3 ps, -113.8 ps
   * - `reg_req`, `reg_we`, `reg_addr`, `reg_wdata`, `scan_in[16]`
     - `reg_clk`
     - input 3300 ps, 0 ps
     - input 3348.3 ps, 30.8 ps
   * - `reg_ack`, `reg_rdata`, `scan_out[16]`
     - `reg_clk`
     - output 3300 ps, 0 ps
     - output 3251.7 ps, -30.8 ps
   * - `rst_n`, `reg_rst_n`
     - none
     - 600 ps into the reset synchronizers, no hold
     - the same

Hold `rst_n` asserted until `reg_rst_n` has been asserted for at least four `reg_clk` cycles at power-up. Each reset may then be released or asserted alone.

The two resets must overlap at power-up, because only that clears `DAC_FORMAT` (bit 3 of `CONTROL`) and the format in effect. Either reset alone keeps both, so that a converter in offset binary keeps its mid-scale code through a core reset and the mute after it. The port reset reaches the core through a two-flop synchronizer, and the plan (Mallorca-DUC plan, Clocks, resets and crossings) derives the shortest overlap: both pins asserted together for two `reg_clk` cycles (13.3 ns). The order above gives four. Before that overlap both registers, and so bit 15 of every word of `dac_data`, are unknown.

Enable the converter's output in this order:

#. Power up with both resets overlapping as above, then release them.
#. Write `CONTROL` with `DAC_FORMAT` set to the code that the converter takes, together with the band enables.
#. Let a frame strobe pass after the write's acknowledge. The format takes effect at that strobe's update point, and the DAC bus carries it two clock edges after the edge that samples the strobe.
#. Enable the converter's output. Until the bands have filled the path, the muted bus carries the zero code of the format in effect (0x0000 in two's complement, 0x8000 in offset binary, in every 16-bit word) with `dac_valid` low.

Test
----

In shift mode (`test_mode` and `scan_en` high, both clocks at 100 MHz) the block has 16 chains on `clk` of 689 or 690 flops (the 66 spare flops among them), through `scan_in[15:0]` to `scan_out[15:0]`, and one chain of 86 flops on `reg_clk`, through `scan_in[16]` to `scan_out[16]`. Every flop is an ASAP7 scan flop with an inverting output, so a chain inverts its data when it holds an odd number of flops. `make signoff` traces each chain and shifts a pattern through it in simulation on the routed netlist. The SRAMs are not scanned.

Spare cells
-----------

The base layers hold 33 clusters of 17 RVT spare cells for a later metal-only ECO, on a grid of 7 columns and 5 rows (pitch 25.34 x 23.65 um), so that every register has a cluster within 17.1 um. Each cluster holds two scan flops, inverters and buffers of two sizes, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AO22, AOI22, OAI22 and two tie cells, with inputs tied low and outputs open. Cells are named `spare_<column>_<row>_<kind>`, column 0 at the west edge and row 0 at the south edge, and doc/floorplan.rst lists a cluster and shows the grid in doc/spare_cells.png. Release 1.2's ECO used 28 of the 561 cells, in clusters 2_2, 2_3, 2_4, 3_4 and 6_1 to 6_4, and named its four flops after their RTL registers. The spare flops sit on the scan chains with their data tied, so an ECO that uses one rewires only its data input and output, and the chains stay balanced.
