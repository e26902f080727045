Mallorca-DUC integration
========================

This page is for the owner of the top level that places the four `duc` blocks of the transceiver. It covers the hand-off views, the block's edges and supplies, its clocks and resets, and the budgets that the top must keep. The ports and registers are in the interface document (Mallorca-DUC interface).

Hand-off views
--------------

`make views` writes the views of the recovered layout, which is signed off as `duc_recovered`, into build/views/.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - `duc.gds`
     - layout after leakage recovery, merged with the kit's cells, SRAM cells left as black boxes
   * - `duc.lef`
     - abstract, 181.71 x 122.58 um, class BLOCK, signal pins on M4 to M7, supply pins on M9
   * - `duc_ss.lib`, `duc_ff.lib`
     - timing models at SS and FF, each written in a session with one corner loaded, from constraints without driving cells
   * - `duc.v`
     - routed netlist
   * - `duc.spef`
     - parasitics of the routed layout
   * - `duc.sdc`
     - the functional constraints

The timing models leave out the exceptions that name inner pins (the register port crossing and the reset bounds), so they can be tighter than the block itself. The SRAM's view is typical only, so every figure through an SRAM is an estimate.

Edges and supplies
------------------

Band inputs and `frame_strobe` are on the west edge, the DAC bus on the east edge above the keep-out, the register port on the north edge east of the SRAMs, and clocks, resets, test and scan ports on the south edge. The DAC bus crosses a channel to the converter interface, so place the converter interface east of the block.

The 20 x 20 um keep-out at the south-east corner holds the temperature and process monitor. The block has no cells there and no wiring on M1 to M5, and the top must keep the same rule over it. Signals inside the block use M1 to M7, so the top may route over the block only on M8 and M9, where the block's supply straps are. VDD and VSS are vertical M9 straps, 1.6 um wide at a pitch of 10.8 um. Connect the top's grid to every strap.

Static IR drop inside the block is 0.82% of the supply at the typical corner with its straps fed ideally (run 010). The specification allows 2% from the bumps to the cells, so the top's own grid and bumps have about 1.2% to spend.

Clocks and resets
-----------------

The core clock reaches its registers about 189 ps after the `clk` pin at SS (mean arrival, 207 ps at the latest SRAM clock pin). Port budgets count from the mean arrival, as the neighbouring blocks' do, and the input and DAC registers are clocked within 4 ps of that mean. The register port clock `reg_clk` is asynchronous to `clk`.

Hold `rst_n` asserted until `reg_rst_n` has been asserted for at least four `reg_clk` cycles at power-up. Each reset may then be released or asserted alone.

Test
----

In shift mode (`test_mode` and `scan_en` high, both clocks at 100 MHz) the block has 16 chains on `clk` of 684 or 685 flops, through `scan_in[15:0]` to `scan_out[15:0]`, and one chain of 86 flops on `reg_clk`, through `scan_in[16]` to `scan_out[16]`. Every flop is an ASAP7 scan flop with an inverting output, so a chain inverts its data when it holds an odd number of flops. `make signoff` traces each chain and shifts a pattern through it in simulation on the routed netlist. The SRAMs are not scanned.
