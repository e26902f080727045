012 Release 1.0
===============

Run 012 is the release run of version 1.0. It was made at commit f027a45, from a fresh clone with an
empty build folder, by one command::

   make signoff RELEASE=1

That rebuilt the block from its RTL through synthesis, floorplan, scan, placement, clock tree,
routing, fill and GDS, signed it off (`signoff run --release signoff/duc.toml`), ran the leakage
recovery, wrote the hand-off views, signed off the recovered block (`signoff run --release
signoff/duc_recovered.toml`) and ran the project's own checks after each. It took 3,305 s (55
minutes) on eight threads (`THREADS` in the tool settings, and `-j 8` for the sign-off command), on
an otherwise idle machine, and ended with exit status 0.

The sign-off command refuses `--record` together with `--release`, because a release compares its
figures with the record rather than writing it. The record check therefore compared the release
run's figures with those that runs 010 and 011 recorded, and all 18 of each configuration lay within
2%. Every stage repeated those runs exactly: setup 19.3 ps at SS after routing, the same recovery
rounds ending at RVT 88.7%, and routed and recovered DEFs equal, byte for byte, to those of the
build that runs 010 and 011 signed off.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: duc (block, asap7)
   PASS  bench        15 of 15 items passed, 647 s
   PASS  slack        42 of 42 items passed, 310 s
   PASS  drc          3 of 3 items passed, 1105 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1186 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: duc_recovered (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       21 of 21 items passed, 309 s
   PASS  slack        42 of 42 items passed, 255 s
   PASS  drc          3 of 3 items passed, 1117 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS duc_recovered: 31 passed; not applicable: antenna, levels, faults

Under the release bars the mutants count only the design's own testbench, which caught 28 of 30
(93.3%) and 17 of 20 in control logic (85.0%), as before. The goals include the outline frozen at
RTL freeze: 22274.01 um2 against 22274.02. `rebuilt` found the committed abstract, both timing models
and the constraints equal to those that `make views` had just written from the clean checkout.

Worst paths of the recovered design
-----------------------------------

.. list-table:: Setup at SS, `func`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
     - What limits it
   * - `composite.path[0].filter_4_even.stage[0][2][14]`
     - `composite.path[0].filter_4_even.stage[2][0][27]`
     - 14.8 ps
     - composite halfband, lane 0
     - a carry-save level of the adder tree and the carry chain of the 28-bit sum in one cycle
   * - `rotator_a.stage[7].u_stage.y_out[11]`
     - `rotator_a.u_gain.high_q[27]`
     - 15.1 ps
     - CORDIC rotator of band A, gain correction
     - the sum of four signed-digit terms of the gain constant, and its carry chain
   * - `rotator_a.stage[3].u_stage.z_out[1]`
     - `rotator_a.stage[4].u_stage.z_out[23]`
     - 15.1 ps
     - CORDIC rotator of band A, stage 4
     - the angle update, an add or subtract chosen by the sign, through the 24-bit carry chain
   * - `rotator_a.stage[0].u_stage.z_out[23]`
     - `rotator_a.stage[1].u_stage.x_out[16]`
     - 15.4 ps
     - CORDIC rotator of band A, stage 1
     - the sign of the angle, buffered to the add or subtract select of the x and y adders, then their carry chain
   * - `rotator_a.stage[7].u_stage.y_out[3]`
     - `rotator_a.u_gain.high_q[18]`
     - 15.6 ps
     - CORDIC rotator of band A, gain correction
     - as the second path

All five sit at the recovery's setup guard: the recovery raised thresholds until the flow read
10.0 ps, which sign-off reads as 14.8 ps. Each is an adder's carry chain, and the base design met
them with 22 ps or more.

.. list-table:: Hold at FF, `func`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
     - What limits it
   * - `rotator_a.stage[4].u_stage.x_out[5]`
     - `rotator_a.stage[2].u_stage.x_out[17]` (SI)
     - 9.6 ps
     - CORDIC rotator of band A, scan chain
     - the scan connection from one flop's output to the next flop's scan input, with the capturing clock 19 ps later
   * - `rotator_a.stage[4].u_stage.z_out[23]`
     - `rotator_a.stage[4].u_stage.z_out[11]` (SI)
     - 9.7 ps
     - CORDIC rotator of band A, scan chain
     - as the first path
   * - `loader.staged_low[9]`
     - `loader.g_memory[3].u_sram.u_macro` (`wd_in[9]`)
     - 9.9 ps
     - coefficient loader, SRAM write data
     - the SRAM's 50 ps hold time, from its typical-only view (an estimate)
   * - `dac.dac_data[8]`
     - `dac.dac_data[11]` (SI)
     - 10.6 ps
     - DAC output register, scan chain
     - as the first path
   * - `fir.subfilter_ba.tap_imag[0]`
     - `fir.subfilter_ba.imag_imag.partial_sum[0]` (SI)
     - 10.8 ps
     - coupled FIR, scan chain
     - as the first path

Sign-off times the hold of the scan inputs in `func` too. Hold repair stops at its 10 ps margin,
and the repair after routing at 5 ps, which is what sets these slacks.

Own checks
----------

.. code-block:: text

   check_floorplan: 77 passed, 0 failed
   clock_tree: insertion delay 207.5 ps (budget 250), skew 24.8 ps (budget 25)
   clock_tree: 196 port registers, furthest -3.7 ps from the mean (dac.dac_data[25]$_SDFF_PP0_), target 30
   vt_leakage: 54094 cells, RVT 88.7%, LVT 7.4%, SLVT 3.9%
   vt_leakage: leakage at TT 0.5580 mW
   vt_leakage: leakage at SS 0.8300 mW
   scan check: PASS
   reset check: PASS
   check_views: PASS
   check_views: self-test: a pin moved to M6 fails
   check_views: self-test: a setup arc 40 ps longer fails

The view check compared 624 port checks at SS and 624 at FF between the timing models and the flat
block; the largest difference was 0.48 ps (`scan_out[16]`, setup at SS), against a tolerance of
2 ps. doc/integration.rst gives the table.

DRC beyond the sampled windows
------------------------------

The DRC deck runs on 50 of the die's 247 windows of 10 um in each run. Four further draws ran on
the recovered GDS, each by itself, with `signoff run signoff/duc_recovered.toml --only drc --seed N
--out build/signoff-drc-seedN` for N from 1 to 4, side by side on three cores each. Their GDS came from the same
DEF as the release run's, and KLayout's layout comparison found the two GDS files identical apart
from their time stamps.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Not in an earlier draw
     - Markers beyond a stock block's
     - Markers in stock rules (not judged)
   * - release run (seed 0)
     - 50
     - 50
     - 0
     - 19,563
   * - seed 1
     - 50
     - 33
     - 0
     - 18,854
   * - seed 2
     - 50
     - 29
     - 0
     - 18,424
   * - seed 3
     - 50
     - 13
     - 0
     - 19,158
   * - seed 4
     - 50
     - 8
     - 0
     - 19,213

The report does not name the windows. scripts/drc_windows.py tells them apart by the extent of the
first vias in each window's cut, which the cut keeps only near the window, and counted 133 distinct
windows of the 247 in the five draws. The draw favours windows with more wires, so later draws found
fewer new ones. No marker turned up, so the flow was not changed.

Eight more draws (seeds 5 to 12, the same command, four at a time on two or three cores each) found
no marker beyond a stock block's either, with 18,316 to 19,334 stock markers each. They added 58
windows, 1 to 12 a draw, for 191 distinct windows of 247 in 13 draws. The map below marks each
window that a draw checked (#), with north at the top:

.. code-block:: text

   drc_windows: ......#...#######..
   drc_windows: ##.....############
   drc_windows: ##...######.#######
   drc_windows: ##...##############
   drc_windows: ####.##############
   drc_windows: #########.#.#######
   drc_windows: .###.#############.
   drc_windows: #########.####.####
   drc_windows: ###################
   drc_windows: ##...##############
   drc_windows: ##...########.###.#
   drc_windows: ##...############..
   drc_windows: ##....#####........
   drc_windows: 191 distinct windows of the die's 247 in 13 draws

The 56 windows left unchecked lie mostly over the four SRAMs (columns 3 to 5 from the west), along
the north edge, and along the south edge east of the middle, where the keep-out is. These hold the
fewest signal wires, which is why the draw reaches them last.

Not run
-------

- `antenna`: the kit has no antenna rules. `levels` and `faults`: the block holds no hardened
  block, and the configurations list no planted fault.
- The crossings check did not search mode `shift`, which only shifts the chains, and takes the
  reset crossing in `shift` as listed, without a structural check.
- `--record` was not given, as above.
