019 Release 1.2
===============

Run 019 is the release run of version 1.2. It was made at commit b9ea6a6, from a fresh clone with an
empty build folder, by one command::

   make -j3 signoff RELEASE=1

That rebuilt the base from its RTL to GDS with its spare cells, signed it off (`signoff run
--release signoff/duc.toml`), ran the leakage recovery and signed off the recovered base (`signoff
run --release signoff/duc_recovered.toml`), applied `eco/dac_format.patch` to a copy of the
sources, synthesized the patched RTL, made the metal-only ECO on the recovered database, wrote the
hand-off views from the ECO'd design and signed it off (`signoff run --release
signoff/duc_eco.toml`), and ran the project's own checks after each. The three sign-off runs ran
side by side (`-j3`), each on eight threads. The run took 51 minutes and ended with exit status 0.
Memory use peaked at 46 of the machine's 47 GB while the three sign-off runs ran together.

Two earlier attempts at the same commit did not finish, and neither is a record. In the first,
DRC draws ran beside the release run, and the sign-off of `duc_eco` was stopped when the machine
ran out of memory (`duc` and `duc_recovered` had passed). The second was cut off when the machine
was restarted. Run 019 had the machine to itself, and the DRC draws below ran after it.

The sign-off command refuses `--record` together with `--release`, so each configuration's record
check compared the release run's figures with those recorded at commit 9479b4f in
runs/signoff.csv, and all 18 of each lay within 2%.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: duc_eco
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 225 s
   PASS  bench        16 of 16 items passed, 1181 s
   PASS  coverage     3 of 3 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 2440 s
   PASS  gatesim      24 of 24 items passed, 2039 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  rtl          7 of 7 items passed, 2314 s
   PASS  crossings    7 of 7 items passed, 699 s
   PASS  frozen       4 of 4 items passed, 555 s
   PASS  routing      6 of 6 items passed, 1580 s
   PASS  power        4 of 4 items passed, 1815 s
   PASS  ir           2 of 2 items passed, 2267 s
   PASS  drc          3 of 3 items passed, 2323 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 794 s
   PASS  slack        42 of 42 items passed, 609 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS duc_eco: 31 passed; not applicable: antenna, levels, faults

   SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS duc_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

The excerpt leaves out the checks that passed without a note of interest (size, structure,
placement, macros, grid, corners, parasitics, clocks, electrical, sdc, constrained, exceptions);
each passed in all three configurations. `rebuilt` found the committed abstract, both timing
models and the constraints equal to those that the run had just written from the ECO'd design.
`frozen` held the ECO'd layout to the recovered base, with no change to its base layers, pins,
outline or ports, and counted 4 cells added, 4 removed, 0 resized, 0 moved and 63 nets rerouted,
as in run 018: the four added and removed are the spare flops that took their registers' names.
`gatesim` and `bench` of `duc_eco` ran the patched copy's twelve runs, `test=dac_format` among
them.

.. list-table:: Sign-off figures of the three configurations
   :header-rows: 1

   * - Figure
     - `duc` (routed base)
     - `duc_recovered`
     - `duc_eco` (hand-off)
   * - Setup at SS, `func`
     - +26.0 ps
     - +13.9 ps
     - +13.9 ps
   * - Hold at FF, `func`
     - +5.6 ps
     - +9.7 ps
     - +9.7 ps
   * - Setup at SS, `shift`
     - +163.4 ps
     - +105.3 ps
     - +94.7 ps
   * - IR drop, VDD
     - 0.75%
     - 0.75%
     - 0.75%
   * - Power at TT, simulated workload
     - 57.24 mW
     - 56.96 mW
     - 56.96 mW
   * - Leakage in the power check at TT
     - 0.558 mW
     - 0.541 mW
     - 0.541 mW
   * - Placed cells, utilization
     - 54,860, 56.5%
     - 54,860, 56.5%
     - 54,860, 56.5%

Worst paths of the ECO'd design
-------------------------------

.. list-table:: Setup at SS, `func`, clock `clk`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
   * - `rotator_b.stage[7].u_stage.x_out[12]`
     - `rotator_b.u_gain.high_i[31]`
     - 13.9 ps
     - CORDIC rotator of band B, gain correction
   * - `composite.path[0].filter_4_even.pre_sum[4][7]`
     - `composite.path[0].filter_4_even.stage[0][4][24]`
     - 14.3 ps
     - composite halfband, lane 0
   * - `composite.path[0].filter_4_even.pre_sum[4][7]`
     - `composite.path[0].filter_4_even.stage[0][4][26]`
     - 14.3 ps
     - composite halfband, lane 0
   * - `rotator_b.stage[7].u_stage.x_out[12]`
     - `rotator_b.u_gain.high_i[32]`
     - 14.8 ps
     - CORDIC rotator of band B, gain correction
   * - `composite.path[1].filter_4_odd.pre_sum[2][1]`
     - `composite.path[1].filter_4_odd.stage[0][2][21]`
     - 15.2 ps
     - composite halfband, lane 1

These are the recovered base's paths, unchanged by the ECO: the same adders' carry chains as in
release 1.1, at the recovery's setup guard. None runs through a cell or net that the ECO changed;
the ECO's own paths hold at least +47.0 ps at SS (own check below). The paths from `reg_clk` into
`clk`, timed by their maximum delay of one `clk` period, hold +94.7 ps at worst
(`bridge.request_address[12]` to `core_port.acknowledge_read_data[21]`).

.. list-table:: Hold at FF, `func`, clock `clk`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
   * - `spare_4_0_flop_0`
     - `spare_4_0_flop_1` (SI)
     - 9.7 ps
     - scan chain through the spare flops of one cluster
   * - `rotator_a.stage[1].u_stage.x_out[4]`
     - `rotator_a.stage[1].u_stage.y_out[14]` (SI)
     - 9.9 ps
     - CORDIC rotator of band A, scan chain
   * - `band_b_q[15]` (input port)
     - `capture.input_q[1][15]` (D)
     - 10.1 ps
     - input capture register of band B
   * - `spare_5_1_flop_1`
     - `halfband_2_a.filter_i.stage[0][0][15]` (SI)
     - 10.2 ps
     - scan chain from a spare flop into the second halfband
   * - `rotator_a.stage[4].u_stage.z_out[23]`
     - `rotator_a.stage[4].u_stage.z_out[11]` (SI)
     - 10.4 ps
     - CORDIC rotator of band A, scan chain

Hold repair in the base stopped at its margin, which sets these slacks; the ECO added no hold
buffer and changed none of these paths. The worst `reg_clk` hold is +9.8 ps, from `reg_wdata[16]`
to `bridge.request_write_data[16]`.

Own checks
----------

.. code-block:: text

   check_views: PASS
   check_views: self-test: a pin moved to M6 fails
   check_views: self-test: a setup arc 40 ps longer fails
   check_floorplan: 77 passed, 0 failed
   spare_cells: pass  every one of 11045 registers within 20 um of a cluster (farthest 17.1 um, nco_a.phase[2]$_SDFF_PP0_; 0 beyond)
   eco_paths: 28 rewired spare cells, worst setup 47.0 ps, worst hold 65.8 ps at SS
   eco_paths: 28 rewired spare cells, worst setup 460.9 ps, worst hold 23.0 ps at FF
   clock_tree: insertion delay 227.8 ps (budget 250), skew of clk over registers 13.2 ps (budget 25, aim 20)
   clock_tree: SRAM loader.g_memory[3].u_sram.u_macro at 188.7 ps, -32.7 ps from the mean, within -30 +/- 10 ps
   clock_tree: 196 port registers, furthest +5.2 ps from the mean (capture.input_i[1][5]$_DFF_P_), target 30
   clock_tree: 496 cells drive clock nets, RVT 10, LVT 486, SLVT 0
   clock_tree: insertion delay 142.5 ps (budget 250), skew of clk over registers 15.7 ps (budget 25, aim 20)
   power_groups: Clock         internal   3.220 mW, switching   4.493 mW, leakage  0.0022 mW, total   7.716 mW,  3.7%
   vt_leakage: 54860 cells, RVT 87.7%, LVT 10.1%, SLVT 2.2%
   vt_leakage: leakage at TT 0.5400 mW
   vt_leakage: leakage at SS 0.7350 mW
   ndr_spacing: PASS
   hold_buffers: 992 hold buffers, 43 of them ahead of SRAM inputs, 949 elsewhere
   scan check: PASS
   reset check: PASS

These are the lines of the ECO'd design; the second `insertion delay` line is at FF. The base and
the recovered base gave the same clock-tree figures, and the Vt mix and leakage before recovery
were RVT 76.4%, LVT 18.3%, SLVT 5.4%, 0.556 mW at TT and 0.839 mW at SS.

DRC beyond the sampled windows
------------------------------

The DRC deck runs on 50 of the die's 247 windows of 10 um in each run, chosen by a draw that
favours the windows with more signal wires. After run 019, further draws ran on its ECO'd GDS in
the same build folder, seven at a time on two cores each, each with its own folder:
`signoff run -j 2 signoff/duc_eco.toml --only drc --seed N --out FOLDER`. Every draw passed
(`drc`, 3 of 3 items, 27 to 39 minutes each) with no marker beyond a stock block's. The GDS was the
same file for every draw.
`scripts/drc_windows.py` counts the distinct windows by the extent of the vias that each window's
cut keeps, or, for a window with no via, of its shapes under 5 um.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not in an earlier draw
   * - run 019's draw (`duc_eco`; the draws of `duc` and `duc_recovered` were the same 50)
     - 50
   * - seeds 1 to 7
     - 33, 29, 12, 8, 11, 9, 12
   * - seeds 8 to 14
     - 10, 7, 1, 4, 5, 4, 2
   * - seeds 15 to 21
     - 1, 2, 1, 2, 1, 1, 1
   * - seeds 22 to 28
     - 2, 0, 0, 2, 1, 0, 0
   * - seeds 29 to 35
     - 0, 0, 0, 1, 0, 0, 0
   * - seeds 36 to 42
     - 0, 0, 0, 1, 0, 0, 0
   * - seeds 43 to 49
     - 1, 0, 0, 0, 0, 0, 1
   * - seeds 50 to 56
     - 0, 0, 1, 0, 1, 0, 0
   * - seeds 57 to 63
     - 0, 0, 0, 0, 0, 0, 0
   * - seeds 64 to 70
     - 0, 0, 0, 0, 0, 0, 0
   * - seeds 71 to 77
     - 0, 0, 0, 0, 0, 2, 0
   * - seeds 78 to 84
     - 0, 0, 0, 0, 0, 0, 0

The 85 draws covered 219 distinct windows of the 247 and found no marker beyond a stock block's. The stopping rule of eight draws in a row that add none was first met at seed 62 (seeds 55 to 62 added none). The seven lanes had further seeds queued, and seed 76 then added two windows after 21 draws that added none, so the draws went on until the eight after it (seeds 77 to 84) added none again, and stopped there. The seven draws begun after seed 84 were stopped part way and are not counted. Seed 76 shows that the rule ends the search, not the risk: a window can stay unchecked after eight empty draws.

28 windows stay unchecked on this GDS. The cause is the draw, which weights a window by its signal wires: the unchecked ones hold few, a median of 19 points where a routed signal wire starts against 4,517 in the checked ones (counted from the ECO'd DEF), and 11 of them hold none. Of the 28, 17 lie over an SRAM, which the deck reads as a black box of LEF pins, so that only the wires over it count; three lie in the monitor keep-out, which holds no cell and no wire below M6; seven lie along the die's edges, with 0 to 151 wire points each; and one lies among the logic (14,5, with 8 wire points). The map marks each checked window with # (or + where it holds no via and is placed by its small shapes), and the list gives each unchecked window, named column,row from the south-west corner, with what lies under it. Both come from `scripts/drc_windows.py` on the release draw and seeds 1 to 84:

.. code-block:: text

   drc_windows: ..+.+###.##########
   drc_windows: ##...##############
   drc_windows: ##+..##############
   drc_windows: ##..+##############
   drc_windows: ###################
   drc_windows: ###################
   drc_windows: ###################
   drc_windows: ##############.####
   drc_windows: ###################
   drc_windows: ##...##############
   drc_windows: ##..+##############
   drc_windows: ##+..############..
   drc_windows: ##+..#######..#..+.
   drc_windows: + marks 8 windows with no via, placed by their small shapes and a tap: 2,0, 2,1, 2,10, 2,12, 4,2, 4,9, 4,12, 17,0
   drc_windows: 219 distinct windows of the die's 247 in 85 draws

.. code-block:: text

   unchecked 3,0 x 28.7-38.3 y 0.0-9.4 um, 38 wire points, g_memory[2], g_memory[3], die edge
   unchecked 4,0 x 38.3-47.8 y 0.0-9.4 um, 28 wire points, g_memory[3], die edge
   unchecked 12,0 x 114.8-124.3 y 0.0-9.4 um, 41 wire points, die edge
   unchecked 13,0 x 124.3-133.9 y 0.0-9.4 um, 132 wire points, die edge
   unchecked 15,0 x 143.5-153.0 y 0.0-9.4 um, 62 wire points, die edge
   unchecked 16,0 x 153.0-162.6 y 0.0-9.4 um, 76 wire points, die edge
   unchecked 18,0 x 172.1-181.7 y 0.0-9.4 um, 0 wire points, keep-out, die edge
   unchecked 3,1 x 28.7-38.3 y 9.4-18.9 um, 33 wire points, g_memory[2], g_memory[3]
   unchecked 4,1 x 38.3-47.8 y 9.4-18.9 um, 33 wire points, g_memory[3]
   unchecked 17,1 x 162.6-172.1 y 9.4-18.9 um, 0 wire points, keep-out
   unchecked 18,1 x 172.1-181.7 y 9.4-18.9 um, 0 wire points, keep-out, die edge
   unchecked 2,2 x 19.1-28.7 y 18.9-28.3 um, 29 wire points, g_memory[2]
   unchecked 3,2 x 28.7-38.3 y 18.9-28.3 um, 40 wire points, g_memory[2], g_memory[3]
   unchecked 2,3 x 19.1-28.7 y 28.3-37.7 um, 27 wire points, g_memory[2]
   unchecked 3,3 x 28.7-38.3 y 28.3-37.7 um, 6 wire points, g_memory[2], g_memory[3]
   unchecked 4,3 x 38.3-47.8 y 28.3-37.7 um, 34 wire points, g_memory[3]
   unchecked 14,5 x 133.9-143.5 y 47.1-56.6 um, 8 wire points, logic
   unchecked 2,9 x 19.1-28.7 y 84.9-94.3 um, 19 wire points, g_memory[0]
   unchecked 3,9 x 28.7-38.3 y 84.9-94.3 um, 7 wire points, g_memory[0], g_memory[1]
   unchecked 3,10 x 28.7-38.3 y 94.3-103.7 um, 0 wire points, g_memory[0], g_memory[1]
   unchecked 4,10 x 38.3-47.8 y 94.3-103.7 um, 0 wire points, g_memory[1]
   unchecked 2,11 x 19.1-28.7 y 103.7-113.2 um, 0 wire points, g_memory[0]
   unchecked 3,11 x 28.7-38.3 y 103.7-113.2 um, 0 wire points, g_memory[0], g_memory[1]
   unchecked 4,11 x 38.3-47.8 y 103.7-113.2 um, 0 wire points, g_memory[1]
   unchecked 0,12 x 0.0-9.6 y 113.2-122.6 um, 0 wire points, die edge
   unchecked 1,12 x 9.6-19.1 y 113.2-122.6 um, 151 wire points, die edge
   unchecked 3,12 x 28.7-38.3 y 113.2-122.6 um, 0 wire points, g_memory[0], g_memory[1], die edge
   unchecked 8,12 x 76.5-86.1 y 113.2-122.6 um, 0 wire points, die edge
   median wire points, 219 checked windows 4517, 28 unchecked 19

Not run: antenna and levels, which have nothing to judge in this block, and a slow or fast view of
the SRAM, which the kit does not have.
