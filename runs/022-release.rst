022 Release 2.0
===============

Run 022 is the release run of version 2.0. It was made at commit 35b7f97, from a fresh clone with an
empty build folder, by one command::

   make signoff RELEASE=1

That rebuilt the layout from its RTL to GDS at 1.25 GHz, signed off the routed base at both grades
side by side (`signoff run --release signoff/duc_1g25.toml` and `signoff/duc.toml`, seven threads
each), ran the project's own checks on it, ran the leakage recovery, wrote the hand-off views, and
signed off the recovered design at both grades side by side (`signoff/duc_1g25_recovered.toml` and
`signoff/duc_recovered.toml`), followed by the own checks and the reading of each grade's views at a
top level. The run took 60 minutes and ended with exit status 0.

Memory use peaked at 36.4 GiB of the machine's 47.2 GiB (77%), as the used memory that
`free -m` gave every five seconds, while the base pair of sign-off runs ran together. A first
attempt at the same commit, with five DRC draws of two threads each beside it, used all of the
machine's memory while the base pair ran, and the kernel stopped the sign-off of `duc`; it is not a
record. Run 022 had the machine to itself, and the DRC draws below ran after it.

The sign-off command refuses `--record` together with `--release`, so each configuration's record
check compared the release run's figures with those recorded by run 021 in runs/signoff.csv (commit
35b7f97). All 18 figures of each lay within 2% (``record``: 18 of 18 items passed in each).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS duc_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS duc_1g25_recovered: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS duc_recovered: 31 passed; not applicable: antenna, levels, faults

``frozen`` and ``rebuilt`` passed in both recovered configurations: the recovery changed only
thresholds, and the committed abstract, timing models and each grade's constraints equal those
that the run wrote. The routed and recovered DEFs and netlists are byte for byte those of run 021,
and the recovered GDS is identical to run 021's apart from its time stamps (compared with
KLayout's ``LayoutDiff``, which reports the routed and the recovered GDS as different). The release
run's figures are therefore run 021's: at 1.25 GHz setup +28.5 ps routed and +14.1 ps recovered at
SS, hold +9.3 ps at FF, 62.56 mW; at 1.125 GHz +117.4 and +103.0 ps, 57.69 mW.

Worst paths of the hand-off at 1.25 GHz
---------------------------------------

.. list-table:: Setup at SS, `func`, clock `clk`, `duc_1g25_recovered`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
   * - `halfband_1.filter.pre_sum[4][5]`
     - `halfband_1.filter.stage[0][4][23]`
     - 14.1 ps
     - halfband 1, pre-adder into the first adder level
   * - `rotator_b.stage[3].u_stage.z_out[1]`
     - `rotator_b.stage[4].u_stage.z_out[23]`
     - 14.1 ps
     - CORDIC rotator of band B, angle of micro-rotation 4
   * - `halfband_2_b.filter_i.pre_sum[1][2]`
     - `halfband_2_b.filter_i.stage[0][1][13]`
     - 14.3 ps
     - halfband 2 of band B, pre-adder into the first adder level
   * - `halfband_1.filter.pre_sum[4][1]`
     - `halfband_1.filter.stage[0][4][21]`
     - 14.7 ps
     - halfband 1, pre-adder into the first adder level
   * - `rotator_b.start_z[23]`
     - `rotator_b.stage[0].u_stage.x_out[17]`
     - 14.7 ps
     - CORDIC rotator of band B, first micro-rotation

These sit at the recovery's setup guard: the recovery swapped cells back to RVT until the worst
paths reached it. The paths from `reg_clk` into `clk`, timed by their maximum delay of one `clk`
period, hold +98.1 ps at worst (`bridge.request_address[15]` to
`core_port.acknowledge_read_data[15]`).

.. list-table:: Hold at FF, `func`, `duc_1g25_recovered`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
   * - `fir.subfilter_bb.first_combined`
     - `fir.subfilter_bb.active_taps[75]` (SI)
     - 9.3 ps
     - coupled FIR, scan chain
   * - `reg_wdata[22]` (input port)
     - `bridge.request_write_data[22]` (D)
     - 9.7 ps
     - register port bridge, on `reg_clk`
   * - `reg_wdata[2]` (input port)
     - `bridge.request_write_data[2]` (D)
     - 9.8 ps
     - register port bridge, on `reg_clk`
   * - `fir.subfilter_ab.sum_q[0]`
     - `fir.subfilter_ab.combined_q[4]` (SI)
     - 9.9 ps
     - coupled FIR, scan chain
   * - `reg_wdata[29]` (input port)
     - `bridge.request_write_data[29]` (D)
     - 9.9 ps
     - register port bridge, on `reg_clk`

Hold repair stopped at its margin, which sets these slacks. Hold does not depend on the period, so
the 1.125 GHz configuration has the same paths.

Own checks
----------

.. code-block:: text

   check_floorplan: 77 passed, 0 failed
   placement_density: densest bin 66.5% (composite.* 39.1%) at x 150, y 30 um, limit 80%
   clock_tree: SRAM loader.g_memory[0].u_sram.u_macro at 193.5 ps, -31.6 ps from the mean, within -30 +/- 10 ps
   clock_tree: SRAM loader.g_memory[2].u_sram.u_macro at 188.2 ps, -37.0 ps from the mean, within -30 +/- 10 ps
   clock_tree: insertion delay 236.8 ps (budget 250), skew of clk over registers 18.1 ps (budget 25, aim 20)
   clock_tree: 196 port registers, furthest +3.9 ps from the mean (capture.input_q[0][8]$_DFF_P_), target 30
   clock_tree: 511 cells drive clock nets, RVT 10, LVT 501, SLVT 0
   clock_tree: insertion delay 143.1 ps (budget 250), skew of clk over registers 15.4 ps (budget 25, aim 20)
   ndr_spacing: PASS
   hold_buffers: 1183 hold buffers, 61 of them ahead of SRAM inputs, 1122 elsewhere
   spare_cells: PASS, 0 failed
   vt_leakage: 55881 cells, RVT 79.0%, LVT 16.2%, SLVT 4.8%
   vt_leakage: leakage at TT 0.5590 mW
   vt_leakage: leakage at SS 0.8600 mW
   scan check: PASS
   reset check: PASS
   check_views: PASS
   check_views: PASS
   check_views: self-test: a pin moved to M6 fails
   check_views: self-test: a setup arc 40 ps longer fails
   own_checks: PASS on the recovered database

These are the lines of the recovered design, with the reset check from the routed one; the second
``insertion delay`` line is at FF, and the two ``check_views`` lines are the 1.25 GHz and the
1.125 GHz constraints. Before recovery the Vt mix was RVT 72.7%, LVT 20.6%, SLVT 6.7%, with
0.569 mW at TT and 0.921 mW at SS.

DRC beyond the sampled windows
------------------------------

The DRC deck runs on 50 of the die's 247 windows of 10 um in each run, chosen by a draw that
favours the windows with more signal wires. Both recovered configurations drew the same 50 windows
of the hand-off GDS in run 022 and found no marker beyond a stock block's. After run 022, `--seed`
draws ran on the same GDS, seven at a time on two cores each, each in its own folder
(`signoff run -j 2 signoff/duc_1g25_recovered.toml --only drc --seed N --out FOLDER`), on a copy of
the build that is identical to run 022's apart from the GDS's time stamps. Seeds 1 to 3 ran during
the first, stopped attempt of the release and finished; the draws begun beside the second were
stopped and are not counted. Seeds 1 to 24 ran before the release landed and seeds 25 to 66 after
it, on the same copy. Every one of the 66 draws passed with no marker beyond a stock block's
(``drc``: 3 of 3 items passed in each). The seven draws begun after seed 66 (seeds 67 to 73) stopped
with an error when the build machine's disk filled, before their deck had finished, and are not counted.
`scripts/drc_windows.py` counts the distinct windows by the extent of each window's cut of the GDS:

.. list-table:: Windows that each draw added
   :header-rows: 1

   * - Draws
     - Windows not in an earlier draw
   * - release draw
     - 50
   * - seeds 1 to 8
     - 31, 32, 17, 9, 11, 9, 11, 6
   * - seeds 9 to 16
     - 6, 1, 4, 4, 3, 2, 2, 2
   * - seeds 17 to 24
     - 2, 2, 1, 0, 1, 2, 0, 0
   * - seeds 25 to 32
     - 1, 1, 1, 0, 0, 0, 0, 0
   * - seeds 33 to 40
     - 2, 0, 1, 0, 0, 0, 1, 0
   * - seeds 41 to 48
     - 0, 0, 0, 0, 0, 0, 0, 0
   * - seeds 49 to 56
     - 1, 0, 0, 1, 0, 1, 0, 0
   * - seeds 57 to 66
     - 0, 0, 0, 0, 0, 0, 0, 0, 0, 0

The stopping rule, eight draws in a row that add none, was first met at seed 47 (seeds 40 to 47).
The draws already queued went on: seeds 49, 52 and 54 added one window each, and seeds 55 to 66,
twelve in a row, added none again, where the draws stopped. The 67 draws covered 218 distinct
windows of the 247; 29 stay unchecked. The cause is the draw, which weights a window by its signal
wires: the unchecked ones hold a median of 19 points where a routed signal wire starts, against
4,510 in the checked ones (counted from the recovered DEF), and seven hold none. Of the 29, 19 lie
over an SRAM (four of them also at the die's edge), which the deck reads as a black box of LEF pins,
so that only the wires over it count; three lie in the monitor keep-out, which holds no cell and no
wire below M6; and seven lie along the die's edges, with 0 to 169 wire points. No window among the
logic is left unchecked: the last one (9,5) was drawn by seed 27. The map marks each checked window
with # (or + where it holds no via and is placed by its small shapes), north at the top, and the
list gives each unchecked window, named column,row from the south-west corner:

.. code-block:: text

   ..+.+###.####.#####
   ##...##############
   ##+..##############
   ##..+##############
   ###################
   ###################
   ###################
   ###################
   ###################
   ##...##############
   ##..+##############
   ##...############..
   ##...########.#..+.

.. code-block:: text

   unchecked 2,0 x 19.1-28.7 y 0.0-9.4 um, 24 wire points, g_memory[2], die edge
   unchecked 3,0 x 28.7-38.3 y 0.0-9.4 um, 27 wire points, g_memory[2], g_memory[3], die edge
   unchecked 4,0 x 38.3-47.8 y 0.0-9.4 um, 28 wire points, g_memory[3], die edge
   unchecked 13,0 x 124.3-133.9 y 0.0-9.4 um, 80 wire points, die edge
   unchecked 15,0 x 143.5-153.0 y 0.0-9.4 um, 46 wire points, die edge
   unchecked 16,0 x 153.0-162.6 y 0.0-9.4 um, 73 wire points, die edge
   unchecked 18,0 x 172.1-181.7 y 0.0-9.4 um, 0 wire points, keep-out, die edge
   unchecked 2,1 x 19.1-28.7 y 9.4-18.9 um, 46 wire points, g_memory[2]
   unchecked 3,1 x 28.7-38.3 y 9.4-18.9 um, 54 wire points, g_memory[2], g_memory[3]
   unchecked 4,1 x 38.3-47.8 y 9.4-18.9 um, 36 wire points, g_memory[3]
   unchecked 17,1 x 162.6-172.1 y 9.4-18.9 um, 2 wire points, keep-out
   unchecked 18,1 x 172.1-181.7 y 9.4-18.9 um, 0 wire points, keep-out, die edge
   unchecked 2,2 x 19.1-28.7 y 18.9-28.3 um, 15 wire points, g_memory[2]
   unchecked 3,2 x 28.7-38.3 y 18.9-28.3 um, 13 wire points, g_memory[2], g_memory[3]
   unchecked 2,3 x 19.1-28.7 y 28.3-37.7 um, 34 wire points, g_memory[2]
   unchecked 3,3 x 28.7-38.3 y 28.3-37.7 um, 13 wire points, g_memory[2], g_memory[3]
   unchecked 4,3 x 38.3-47.8 y 28.3-37.7 um, 26 wire points, g_memory[3]
   unchecked 2,9 x 19.1-28.7 y 84.9-94.3 um, 19 wire points, g_memory[0]
   unchecked 3,9 x 28.7-38.3 y 84.9-94.3 um, 11 wire points, g_memory[0], g_memory[1]
   unchecked 3,10 x 28.7-38.3 y 94.3-103.7 um, 2 wire points, g_memory[0], g_memory[1]
   unchecked 4,10 x 38.3-47.8 y 94.3-103.7 um, 9 wire points, g_memory[1]
   unchecked 2,11 x 19.1-28.7 y 103.7-113.2 um, 0 wire points, g_memory[0]
   unchecked 3,11 x 28.7-38.3 y 103.7-113.2 um, 0 wire points, g_memory[0], g_memory[1]
   unchecked 4,11 x 38.3-47.8 y 103.7-113.2 um, 0 wire points, g_memory[1]
   unchecked 0,12 x 0.0-9.6 y 113.2-122.6 um, 0 wire points, die edge
   unchecked 1,12 x 9.6-19.1 y 113.2-122.6 um, 129 wire points, die edge
   unchecked 3,12 x 28.7-38.3 y 113.2-122.6 um, 0 wire points, g_memory[0], g_memory[1], die edge
   unchecked 8,12 x 76.5-86.1 y 113.2-122.6 um, 169 wire points, die edge
   unchecked 13,12 x 124.3-133.9 y 113.2-122.6 um, 62 wire points, die edge

