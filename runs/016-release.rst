016 Release 1.1
===============

Run 016 is the release run of version 1.1. It was made at commit 3ce7325, from a fresh clone with an
empty build folder, by one command::

   make signoff RELEASE=1

That rebuilt the block from its RTL to GDS, signed it off (`signoff run --release signoff/duc.toml`),
ran the leakage recovery, wrote the hand-off views, signed off the recovered block (`signoff run
--release signoff/duc_recovered.toml`) and ran the project's own checks after each. It took
about 73 minutes on eight threads (`THREADS` in the tool settings, and `-j 8` for the sign-off command),
with other sign-off runs sharing the machine, and ended with exit status 0. The flow from
synthesis to the routed GDS took under three minutes, and the two sign-off runs took the rest.

The sign-off command refuses `--record` together with `--release`, so the record check compared
the release run's figures with those that run 015 recorded, and all 18 of each configuration lay
within 2%. The routed DEF is equal, byte for byte, to run 015's, and the recovered DEF too.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: duc (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 363 s
   PASS  bench        15 of 15 items passed, 828 s
   PASS  power        4 of 4 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1411 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1502 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: duc_recovered (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        42 of 42 items passed, 337 s
   PASS  frozen       21 of 21 items passed, 389 s
   PASS  power        4 of 4 items passed, 843 s
   PASS  drc          3 of 3 items passed, 1167 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS duc_recovered: 31 passed; not applicable: antenna, levels, faults

The goals include the outline frozen at RTL freeze (22274.01 um2 against 22274.02) and, for the
recovered design, leakage in the power check at most 0.550 mW (0.541 mW). `rebuilt` found the
committed abstract, both timing models and the constraints equal to those that `make views` had
just written from the clean checkout.

Worst paths of the recovered design
-----------------------------------

.. list-table:: Setup at SS, `func`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
     - What limits it
   * - `composite.path[1].filter_4_odd.pre_sum[3][6]`
     - `composite.path[1].filter_4_odd.stage[0][3][24]`
     - 14.0 ps
     - composite halfband, lane 1
     - two full-adder levels of the tree and the carry chain of the sum in one cycle
   * - `rotator_a.stage[5].u_stage.x_out[5]`
     - `rotator_a.stage[6].u_stage.y_out[7]`
     - 14.3 ps
     - CORDIC rotator of band A, stage 6
     - the shifted x operand into the y adder and its carry chain
   * - `composite.path[1].filter_4_even.stage[0][2][8]`
     - `composite.path[1].filter_4_even.stage[2][0][27]`
     - 14.4 ps
     - composite halfband, lane 1
     - a carry-save level of the adder tree and the carry chain of the 28-bit sum
   * - `rotator_a.stage[7].u_stage.x_out[10]`
     - `rotator_a.u_gain.high_i[32]`
     - 14.5 ps
     - CORDIC rotator of band A, gain correction
     - the sum of the signed-digit terms of the gain constant, and its carry chain
   * - `rotator_a.stage[7].u_stage.x_out[10]`
     - `rotator_a.u_gain.high_i[31]`
     - 15.3 ps
     - CORDIC rotator of band A, gain correction
     - as the fourth path

All five sit at the recovery's setup guard: the recovery raised thresholds until the flow read
10.3 ps, which sign-off reads as 14.0 ps. They are the same adders' carry chains as in release 1.0,
and the base design met them with 28 ps or more.

.. list-table:: Hold at FF, `func`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
     - What limits it
   * - `fir.subfilter_ba.active_taps[51]`
     - `fir.subfilter_ba.combined_i[14]` (SI)
     - 9.9 ps
     - coupled FIR, scan chain
     - the scan connection from one flop's output to the next flop's scan input
   * - `dac.dac_data[99]`
     - `composite.path[1].filter_4_odd.pre_sum[3][15]` (SI)
     - 10.3 ps
     - scan chain between the DAC register and the composite halfband
     - as the first path
   * - `fir.subfilter_bb.real_real.product[1]`
     - `fir.subfilter_bb.imag_imag.product[2]` (SI)
     - 10.5 ps
     - coupled FIR, scan chain
     - as the first path
   * - `rotator_a.stage[1].u_stage.z_out[23]`
     - `rotator_a.start_z[21]` (SI)
     - 10.6 ps
     - CORDIC rotator of band A, scan chain
     - as the first path
   * - `fir.subfilter_ba.tap_real[0]`
     - `fir.subfilter_ba.operand_i[4]` (SI)
     - 10.6 ps
     - coupled FIR, scan chain
     - as the first path

Sign-off times the hold of the scan inputs in `func` too. Hold repair stops at its 10 ps margin,
and the repair after routing at 5 ps, which is what sets these slacks. Release 1.0 had an SRAM
write-data input among them at 9.9 ps; with the SRAMs now clocked ahead of their flops, the
worst SRAM input holds by 19.2 ps at FF.

Own checks
----------

.. code-block:: text

   check_floorplan: 77 passed, 0 failed
   clock_tree: insertion delay 239.2 ps (budget 250), skew of clk over registers 13.8 ps (budget 25, aim 20)
   clock_tree: SRAM loader.g_memory[1].u_sram.u_macro at 200.3 ps, -33.3 ps from the mean, within -30 +/- 10 ps
   clock_tree: 196 port registers, furthest +5.4 ps from the mean (capture.input_q[0][0]$_DFF_P_), target 30
   clock_tree: 483 cells drive clock nets, RVT 10, LVT 473, SLVT 0
   clock_tree: insertion delay 145.9 ps (budget 250), skew of clk over registers 15.5 ps (budget 25, aim 20)
   power_groups: Clock         internal   3.070 mW, switching   4.448 mW, leakage  0.0021 mW, total   7.520 mW,  3.6%
   ndr_spacing: PASS
   hold_buffers: 1099 hold buffers, 19 of them ahead of SRAM inputs, 1080 elsewhere
   vt_leakage: 54393 cells, RVT 87.5%, LVT 10.2%, SLVT 2.3%
   vt_leakage: leakage at TT 0.5410 mW
   vt_leakage: leakage at SS 0.7370 mW
   scan check: PASS
   reset check: PASS
   check_views: PASS
   check_views: self-test: a pin moved to M6 fails
   check_views: self-test: a setup arc 40 ps longer fails

The second ``insertion delay`` line is at FF. Each line appears for the base design and again for
the recovered one with the same figures, apart from the Vt mix and leakage. The view check compared
624 port checks at SS and 624 at FF between the timing models and the flat block; the largest
difference was 0.38 ps (``scan_out[16]``, setup at SS), against a tolerance of 2 ps.

DRC beyond the sampled windows
------------------------------

The DRC deck runs on 50 of the die's 247 windows of 10 um in each run. Further draws ran on the
recovered GDS of run 015, whose DEF is equal to the release run's, each with its own folder:
`signoff run signoff/duc_recovered.toml --only drc --seed N --out build/signoff-drc11-seedN`,
four at a time on two cores each. `scripts/drc_windows.py` counts the distinct windows by the
extent of the vias that each window's cut keeps.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Not in an earlier draw
     - Markers beyond a stock block's
   * - run 015's draw, which the release run repeats
     - 50
     - 50
     - 0
   * - seeds 1 to 4
     - 50 each
     - 33, 29, 11, 8
     - 0
   * - seeds 5 to 8
     - 50 each
     - 11, 9, 13, 10
     - 0

The nine draws covered 174 distinct windows of the 247 and found no marker beyond a stock block's.
The other 73 are unchecked on this GDS. Most lie along the north and south edges and over the
SRAMs, where the draws also fell short on release 1.0's GDS:

.. code-block:: text

   drc_windows: ......#...###.###..
   drc_windows: ##.....############
   drc_windows: ##...######.#.####.
   drc_windows: ##...##########.###
   drc_windows: ####.##########.###
   drc_windows: #########.#.###.##.
   drc_windows: .###..###########..
   drc_windows: #########.####.####
   drc_windows: ######.#######.####
   drc_windows: ##...#########.####
   drc_windows: ##...########.###.#
   drc_windows: ##....########.#...
   drc_windows: .#....####.........
   drc_windows: 174 distinct windows of the die's 247 in 9 draws

Not run: antenna and levels, which have nothing to judge in this block, and a slow or fast view of
the SRAM, which the kit does not have.
