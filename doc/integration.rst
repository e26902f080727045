Mallorca-DUC integration
========================

This page is for the owner of the top level that places the four `duc` blocks of the transceiver. It covers the hand-off views, the block's edges, keep-out and supplies, its power, its clocks and resets, and the budgets that the top must keep. The block is one layout for two speed grades: a `clk` of 1.25 GHz for the 10 GS/s converter and of 1.125 GHz for the 9 GS/s one. Since release 2.1 it has clock gates at the SRAMs and on the register banks that load at most once in two cycles. Its outline, pins, keep-out, SRAM places and power grid are release 2.0's, and its abstract equals release 2.0's, so it takes release 2.0's place at the top unchanged. Its function and latencies in `clk` cycles are release 2.0's at both grades. The ports and registers are in the interface document (Mallorca-DUC interface).

Hand-off views
--------------

The views come from the recovered layout of run 026, which rebuilt release 2.1 with the SRAM's setup and hold checks derated by 10%. It is closed at 1.25 GHz and signed off as `duc_1g25_recovered` at 1.25 GHz and as `duc_recovered` at 1.125 GHz. `make views` writes them into build/views/. One abstract and one timing model for each corner serve both grades, because their arcs do not depend on the period, and each grade has its own constraints. The abstract, the two timing models and both sets of constraints are committed under views/, and the sign-off check `rebuilt` of each grade's recovered configuration holds the abstract, the models and that grade's constraints to the ones that `make views` has just written. GDS, netlist and parasitics are not committed, and `make views` builds them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - `duc.gds`
     - layout after leakage recovery, merged with the kit's cells, SRAM cells left as black boxes
   * - `duc.lef` (committed)
     - abstract, 181.71 x 122.58 um, class BLOCK, signal pins on M4 (west and east) and M5 (north and south), supply pins on M9
   * - `duc_ss.lib`, `duc_ff.lib` (committed)
     - timing models at SS and FF, each written in a session with one corner loaded, from constraints without driving cells
   * - `duc_1g25.sdc`, `duc.sdc` (committed)
     - the block's constraints on its ports alone at 1.25 GHz and at 1.125 GHz, with the budgets counted from the clock pins
   * - `duc.v`
     - routed netlist after leakage recovery
   * - `duc.spef`
     - parasitics of the routed layout

The timing models hold nominal delays. Apply the 5% OCV derate of the grade's constraints to the block's instance as to the top's own cells, and the model then times every port as the flat block does. The SRAM's view is typical only, so every figure through an SRAM is an estimate.

Reading the views at a top level
--------------------------------

`make signoff` runs scripts/check_views.py for each grade after the recovered design's sign-off. It reads the technology LEF, the abstract and one timing model into a top level (`duc_top`) that instantiates the block and brings every port out under its own name, applies the grade's constraints (`duc_1g25.sdc` or `duc.sdc`), and takes the worst setup and hold slack of each port to each clock. It does the same on the flat recovered block with its parasitics and the grade's block constraints, one corner a session, and compares the two. It also holds the abstract to the floorplan: its size equals the die, every port is a pin on its planned edge and layer, VDD and VSS are pins on M9, M1 to M7 are obstructed, and M1 to M5 are open over the keep-out. With `--self-test` it moves one pin from M4 to M6 and lengthens one setup arc by 40 ps, and each of those must fail. CI runs the abstract part on the committed `duc.lef` against the placed floorplan.

The tolerance is 2 ps on each port check. Both sides read the same constraints, so a difference in slack is a difference in the setup or hold requirement of an input, or in the clock to output of an output. The model looks its arcs up in tables of input slew and output load, which the flat timing computes at the exact load, so interpolation between the table's load points (2.3, 5.8 and 46 fF around the 5 fF load) gives differences of a few tenths of a picosecond. 2 ps is three times the worst one seen (0.48 ps in release 1.0, 0.38 ps in release 1.1, 0.65 ps in release 1.2, 0.54 ps in release 2.0, 0.43 ps in release 2.1, 0.35 ps in run 026) and a quarter of 1% of the core period. The reset bounds ignore the clock latency, but the model's arcs already contain it, so for `rst_n` and `reg_rst_n` the script adds the early clock arrival at the capturing register to the flat slack before it compares.

.. list-table:: Worst difference of each kind of port check at 1.25 GHz, model minus flat block (run 026)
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
     - `reg_addr[11]`
     - 3060.28
     - 3060.27
     - -0.01
   * - SS
     - input hold
     - 132
     - `scan_in[9]`
     - 2.72
     - 2.72
     - 0.00
   * - SS
     - output setup
     - 179
     - `reg_rdata[5]`
     - 3001.56
     - 3001.24
     - -0.32
   * - SS
     - output hold
     - 179
     - `scan_out[7]`
     - 153.52
     - 153.24
     - -0.28
   * - FF
     - input setup
     - 134
     - `scan_in[16]`
     - 3007.59
     - 3007.58
     - -0.01
   * - FF
     - input hold
     - 132
     - `scan_in[9]`
     - 24.05
     - 24.05
     - 0.00
   * - FF
     - output setup
     - 179
     - `dac_valid`
     - 304.64
     - 304.29
     - -0.35
   * - FF
     - output hold
     - 179
     - `scan_out[1]`
     - 63.79
     - 63.56
     - -0.23

At 1.125 GHz every worst port and every difference is the same, and only the slacks of the paths on `clk` that the period bounds are larger, by the 88.9 ps between the periods (at FF, 393.53 ps of output setup on `dac_valid` in the flat block). The worst checks at SS are on `reg_clk` or hold, which do not depend on the grade.

Edges and keep-out
------------------

Band inputs and `frame_strobe` are on the west edge, the DAC bus on the east edge above the keep-out, the register port on the north edge east of the SRAMs, and clocks, resets, test and scan ports on the south edge. The DAC bus crosses a channel to the converter interface, so place the converter interface east of the block.

The 20 x 20 um keep-out at the south-east corner (x from 161.71 to 181.71 um and y from 0 to 20 um in the block's own coordinates) holds the temperature and process monitor. The block has no cells there and no wiring on M1 to M5, and its abstract leaves M1 to M5 open there. Place the block unrotated (R0), or transform the square with the block. Then place the monitor as a fixed instance inside the square, with its cells, pins and wires on M1 to M5 alone, because M6 and M7 are obstructed over the whole block and M8 and M9 carry the block's straps. Its signal and supply wires leave the square across the block's south or east edge on M1 to M5. The block's outline is a rectangle, so a placement check at the top reports the monitor as overlapping the block: that overlap is by design, and only that pair may be exempted.

Supplies and IR drop
--------------------

Signals inside the block use M1 to M7, so the top may route over the block only on M8 and M9, between the block's straps. VDD and VSS are vertical M9 straps, 1.6 um wide at a pitch of 10.8 um, and are the block's supply pins. Horizontal M8 straps of the same width and pitch lie under them and are obstructions in the abstract. Connect the top's grid to every M9 strap.

Power
-----

The block's power in the sign-off's power check (the sustained workload at TT, extracted wires, recovered design, run 026) is given below with the SRAMs' share apart. The SRAMs' figure is an estimate on the kit's typical-only stand-in view. Release 2.1's gates stop the SRAMs' clock on idle edges, which that view charges in full, so most of the drop from release 2.0 (13.44 mW at 1.25 GHz) rests on the view, and a compiled macro would show less of it. Budget each macro at the requirements' 1.5 mW plus its leakage. The standard cells' figure rests on the kit's Liberty.

.. list-table:: Power of one block, recovered (run 026)
   :header-rows: 1

   * - Grade
     - Total
     - Standard cells
     - SRAMs (estimate)
     - Release 2.0 total
   * - 1.25 GHz
     - 45.16 mW (36.1 pJ a cycle)
     - 38.63 mW
     - 6.53 mW
     - 62.56 mW
   * - 1.125 GHz
     - 42.00 mW (37.3 pJ a cycle)
     - 35.48 mW
     - 6.52 mW
     - 57.69 mW

Static IR drop
--------------

Static IR drop inside the block, with its straps fed ideally, follows its current. At 1.25 GHz the recovered block draws 45.2 mW on the sign-off's workload and drops 0.83% of the supply (5.78 mV at 0.7 V), 0.75% at 1.125 GHz (run 026). Against 0.82% at release 2.0's 62.6 mW, the block's drop did not fall with its power; no run has located where the worst drop lies. The specification allows 2% from the bumps to the cells, and the drops of the two levels add, so the top's own grid and bumps have 1.17% of the supply to spend. Each block's current is about 28% lower than release 2.0's at 1.25 GHz, so a top grid that met 1.18% with release 2.0 at 62.6 mW a block meets 1.17% at 45.2 mW, if its drop scales with the current. Repeat the top level's IR analysis with four blocks at 45.2 mW each.

.. list-table:: IR drop split at the 1.25 GHz current
   :header-rows: 1

   * - Level
     - Share of the 2% limit
     - Basis
   * - Block, measured
     - 0.83%
     - sign-off's static analysis at 45.2 mW, straps fed ideally (run 026)
   * - Top level's grid and bumps
     - 1.17%
     - the rest of the limit, with four blocks at 45.2 mW each

Clocks and resets
-----------------

Every arrival in this section is the mean over the registers of the midpoint between the early and
the late arrival of the rising edge, with the 5% derates, which is how the port budgets count, and
it names its corner and whether a sharp edge or the sign-off's BUFx4 drives the clock pin.

.. list-table:: Mean clock arrival at the registers (run 026, the recovered design, both grades)
   :header-rows: 1

   * - Clock
     - SS, sharp edge at the pin
     - FF, sharp edge at the pin
     - SS, BUFx4 driving the pin
     - FF, BUFx4 driving the pin
     - Release 2.0, SS and FF, sharp edge
   * - `clk`
     - 188.5 ps
     - 120.8 ps
     - 217.1 ps
     - 132.2 ps
     - 184.2 ps, 116.8 ps
   * - `reg_clk`
     - 49.2 ps
     - 31.7 ps
     - 61.7 ps
     - 37.2 ps
     - 49.2 ps, 31.7 ps

The first two columns are the insertion delay that the timing models hold, and the next two are
those of the block's sign-off, whose ports are driven by a BUFx4. The arrivals do not depend on the
grade. The tree of `clk` arrives 0.2 ps later at SS and 0.4 ps later at FF than release 2.1's
(188.3 and 120.4 ps), and 4.3 and 4.0 ps later than release 2.0's: balance the top's tree to these
figures. The input and DAC registers are clocked within 6 ps of the mean. The four SRAMs are clocked
23 to 34 ps ahead of the registers at SS and 15 to 22 ps ahead at FF, inside the block, and the
models already hold that.
The register port clock `reg_clk` is asynchronous to `clk`. Give each `duc` instance's clock pins
the same arrival in the top's tree, since the DAC buses of the four blocks meet at the converter
interface.

Port budgets count from the mean arrival, as the neighbouring blocks' do, and are the same in picoseconds at both grades, because the neighbours' clock-to-output and the channel's wire do not shrink with the clock. A port path therefore loses the whole difference between the periods at 1.25 GHz. `duc_1g25.sdc` and `duc.sdc` count the budgets from the clock pins instead, so that they apply to the timing models: each setup budget moves by the SS mean arrival and each hold budget by the FF one. The two files differ only in the period of `clk` and in the bound of the register port's crossings, which is one `clk` period of the grade (800 ps or 888.9 ps).

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - From the mean arrival (max, min)
     - In duc_1g25.sdc and duc.sdc, from the clock pin (max, min)
   * - `band_*`, `frame_strobe`, `scan_in[15:0]`
     - `clk`
     - input 400 ps, 0 ps
     - input 588.5 ps, 120.8 ps
   * - `dac_*`, `scan_out[15:0]`
     - `clk`
     - output 445 ps, 0 ps
     - output 256.5 ps, -120.8 ps
   * - `reg_req`, `reg_we`, `reg_addr`, `reg_wdata`, `scan_in[16]`
     - `reg_clk`
     - input 3300 ps, 0 ps
     - input 3349.2 ps, 31.7 ps
   * - `reg_ack`, `reg_rdata`, `scan_out[16]`
     - `reg_clk`
     - output 3300 ps, 0 ps
     - output 3250.8 ps, -31.7 ps
   * - `rst_n`, `reg_rst_n`
     - none
     - 600 ps into the reset synchronizers, no hold
     - the same

Hold `rst_n` asserted until `reg_rst_n` has been asserted for at least four `reg_clk` cycles at power-up. Each reset may then be released or asserted alone. A core reset keeps the format only when `rst_n` falls at least four `reg_clk` cycles and two `clk` cycles after `reg_rst_n` rises (about 28.5 ns at 150 MHz); one that starts sooner may clear both registers. A port reset keeps them when `reg_rst_n` falls after the core has left reset.

The two resets must overlap at power-up, because `DAC_FORMAT` (bit 3 of `CONTROL`) and the format in effect are cleared only while both domains are in reset. Either reset alone keeps both, with the separation above, so that a converter in offset binary keeps its mid-scale code through a core reset and the mute after it. The port reset reaches the core through a two-flop synchronizer, and the plan (Mallorca-DUC plan, Clocks, resets and crossings) derives the shortest overlap: both pins asserted together for two `reg_clk` cycles (13.3 ns, which is 17 `clk` cycles at 1.25 GHz and 15 at 1.125 GHz). The order above gives four. Before that overlap both registers, and so bit 15 of every word of `dac_data`, are unknown.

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

The base layers hold 33 clusters of 17 RVT spare cells for a later metal-only ECO, on a grid of 7 columns and 5 rows (pitch 25.34 x 23.65 um), so that every register has a cluster within 17.2 um. Each cluster holds two scan flops, inverters and buffers of two sizes, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AO22, AOI22, OAI22 and two tie cells, with inputs tied low and outputs open. Cells are named `spare_<column>_<row>_<kind>`, column 0 at the west edge and row 0 at the south edge, and doc/floorplan.rst lists a cluster and shows the grid in doc/spare_cells.png. Releases 2.0 and 2.1 use none of them. The spare flops sit on the scan chains with their data tied, so an ECO that uses one rewires only its data input and output, and the chains stay balanced.
