025 Release 2.1
===============

Run 025 is the release run of version 2.1. It was made at commit a8cb628, from a fresh clone with an
empty build folder, by one command::

   make signoff RELEASE=1

That rebuilt the layout from its RTL to GDS at 1.25 GHz, signed off the routed base at both grades
side by side, ran the project's own checks on it, ran the leakage recovery, wrote the hand-off
views, and signed off the recovered design at both grades side by side, followed by the own checks,
the reading of each grade's views at a top level and the clock-gate activity check with its
self-test. The run took 26 minutes and ended with exit status 0. It had the machine to itself.
Memory use peaked at 36.6 GB of the machine's 47 GB (78%), as the used memory that `free -m` gave
every 20 seconds.

The sign-off command refuses `--record` together with `--release`, so each configuration's record
check compared the release run's figures with those that run 024 recorded in runs/signoff.csv. All
18 figures of each lay within 2% (``record``: 18 of 18 items passed in each). The routed and
recovered DEFs and the recovered netlist are byte for byte those of run 024, so the figures of run
024 are the release's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS duc_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own_checks: PASS on the final database
   SIGNOFF PASS duc_1g25_recovered: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS duc_recovered: 30 passed; not applicable: lock, antenna, levels, faults
   own_checks: PASS on the recovered database

``lock`` was not applicable in the fresh clone, which lay outside the folder that holds the locked
limits; in the working checkout `signoff lock` passes, and CI runs it.

Worst paths of the hand-off at 1.25 GHz
---------------------------------------

.. list-table:: Setup at SS, `func`, clock `clk`, `duc_1g25_recovered`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
   * - `fir.subfilter_ba.tap_real[8]`
     - `fir.subfilter_ba.real_real.partial_sum[24]`
     - 11.9 ps
     - coupled FIR, a multiplier's first partial sum
   * - `rotator_a.stage[0].u_stage.z_out[23]`
     - `rotator_a.stage[1].u_stage.x_out[17]`
     - 12.8 ps
     - CORDIC rotator of band A, micro-rotation 1
   * - `composite.path[1].filter_4_odd.stage[0][2][3]`
     - `composite.path[1].filter_4_odd.stage[2][0][27]`
     - 13.0 ps
     - composite halfband, adder tree
   * - `composite.path[0].filter_3.pre_sum[3][6]`
     - `composite.path[0].filter_3.stage[0][3][24]`
     - 13.6 ps
     - composite halfband, pre-adder into the first adder level
   * - `rotator_a.start_z[23]`
     - `rotator_a.stage[0].u_stage.y_out[16]`
     - 13.7 ps
     - CORDIC rotator of band A, first micro-rotation

These sit at the recovery's setup guard. The paths from `reg_clk` into `clk`, timed by their maximum
delay of one `clk` period, hold +64.7 ps at worst (`bridge.request_address[14]` to
`core_port.acknowledge_read_data[17]`), against +98.1 ps in release 2.0: the port's read data now
sits behind its gate, whose tree clocks it later.

.. list-table:: Hold at FF, `func`, `duc_1g25_recovered`
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Unit
   * - `core_port.acknowledge_read_data[19]`
     - `loader.staged_low[10]` (SI)
     - 9.4 ps
     - scan chain
   * - `updates.apply_count[4]`
     - `updates.armed_word_b[10]` (SI)
     - 9.6 ps
     - scan chain
   * - `rotator_a.stage[5].u_stage.x_out[3]`
     - `rotator_a.stage[5].u_stage.y_out[2]` (SI)
     - 9.8 ps
     - scan chain
   * - `rotator_b.stage[0].u_stage.z_out[9]`
     - `rotator_b.stage[0].u_stage.z_out[10]` (SI)
     - 9.9 ps
     - scan chain
   * - `dac.dac_data[122]`
     - `composite.path[1].filter_4_odd.stage[3][0][23]` (SI)
     - 10.0 ps
     - scan chain

Every one is a scan-in pin, held to the hold repair's margin after routing.

DRC beyond the sampled windows
------------------------------

The DRC deck runs on 50 of the die's 247 windows of 10 um in each run, drawn with a weight on the
signal wires. After run 025, `--seed` draws 1 to 12 ran on the same layout (recovered DEF identical
to run 025's), six at a time on two cores each, each in its own folder
(`signoff run -j 2 signoff/duc_1g25_recovered.toml --only drc --seed N --out FOLDER`), and each
folder was deleted once its windows were counted (`scripts/drc_windows.py`). Every draw passed with
no marker beyond a stock block's (``drc``: 3 of 3 items passed in each).

.. list-table:: Windows checked by the release draw and the seeds
   :header-rows: 1

   * - Draw
     - Release
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - New windows
     - 50
     - 33
     - 33
     - 19
     - 11
     - 8
     - 6
     - 9
     - 8
     - 6
     - 3
     - 3
     - 4
   * - Windows so far
     - 50
     - 83
     - 116
     - 135
     - 146
     - 154
     - 160
     - 169
     - 177
     - 183
     - 186
     - 189
     - 193

193 of the 247 windows are checked. The stopping rule, eight draws in a row that add none, was not
met: the draws stopped after seed 12 to land the release, and seed 12 still added four. The 54
unchecked windows are mostly those with few signal wires (a median of 24 wire points against 4,528
in the checked ones): 28 over the SRAMs (8 of them also at the die's edge), 4 in the keep-out, 15
along the die's edges and 7 in the logic. The search goes on with seed 13.
