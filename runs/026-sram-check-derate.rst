026 Layout with the SRAM's checks derated
=========================================

The SRAM's view is typical only, and the plan derates it by 10%. Up to release 2.1 the constraints
derated only the macro's delays (``set_timing_derate -cell_delay``), which leaves the view's 50 ps
of setup and 50 ps of hold on every input as they are. Commit c6e7c1c adds
``set_timing_derate -late 1.10 -cell_check`` and ``-early 1.10 -cell_check`` on
``fakeram_256x64`` to the four constraint files, so that setup and hold at every SRAM input are
timed against 55 ps. The flow reads the same constraints, so the layout was built again.

Run 026 is that build and its sign-off. ``make recover`` rebuilt the layout in 2 minutes 20 seconds
on 8 threads. Synthesis gave the same netlist as run 024; placement and every later stage differ.
A first ``make signoff`` passed every check but ``rebuilt`` in the recovered configurations,
because the committed views were release 2.1's. After ``make commit-views`` (commit 778dff6),
``make signoff SIGNOFF_RUN="signoff run -j 7 --record"`` signed off all four configurations in 30
minutes and wrote runs/signoff.csv. The project's own checks passed after each pair. Memory was not
logged in this run.

.. code-block:: text

   SIGNOFF PASS duc_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own_checks: PASS on the final database
   SIGNOFF PASS duc_1g25_recovered: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS duc_recovered: 30 passed; not applicable: antenna, levels, faults, record
   own_checks: PASS on the recovered database

In the first ``make signoff`` the record check of the routed configurations compared this layout
with run 024's figures and passed (18 of 18 within 2%).

SRAM inputs
-----------

``make sram-slack`` (scripts/sram_slack.tcl) reads the recovered database with its parasitics at
one corner, the grade's ``func`` constraints, and gives the worst setup slack at SS and the worst
hold slack at FF over the inputs of each SRAM, with the worst path in full. With the new lines the
path shows ``55.00 library setup time`` and ``55.00 library hold time`` where it showed 50.00.

.. list-table:: Worst SRAM input of the four SRAMs, recovered design, ``func``
   :header-rows: 1

   * - Layout and constraints
     - Check
     - Setup at SS, 1.25 GHz
     - Setup at SS, 1.125 GHz
     - Hold at FF, both grades
   * - Run 024 (release 2.1), checks not derated
     - 50 ps
     - +134.8 ps (SRAM 3, `addr_in[6]`)
     - +223.7 ps
     - +28.6 ps (SRAM 1, `addr_in[6]`)
   * - Run 024 (release 2.1), checks derated
     - 55 ps
     - +129.8 ps
     - +218.7 ps
     - +23.6 ps
   * - Run 026, checks derated
     - 55 ps
     - +203.0 ps (SRAM 0, `addr_in[4]`)
     - +291.9 ps
     - +26.5 ps (SRAM 3, write data)

The derated checks cost each slack exactly 5 ps on release 2.1's layout, which held them with
room, so an ECO would have changed nothing. The new layout is the flow's answer to the new
constraints and is the one that `make` rebuilds. Its hold repair put 106 buffers ahead of SRAM
inputs (76 in run 024) and 1,834 in all (1,639). In ``shift`` at 1.25 GHz the worst SRAM input
has +331.7 ps of setup at SS (+298.0 ps in run 024 with the checks not derated).

Figures of the hand-off
-----------------------

.. list-table:: Recovered design, run 026 against run 024
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 024
   * - Setup at SS, ``func``, 1.25 GHz and 1.125 GHz
     - +12.8 ps, +101.7 ps
     - +11.9 ps, +100.8 ps
   * - Hold at FF, ``func``
     - +9.3 ps
     - +9.4 ps
   * - Setup at SS, ``shift``, 1.25 GHz
     - +177.0 ps
     - +64.7 ps
   * - Power, registers, clock at 1.25 GHz
     - 45.16, 18.60, 6.79 mW
     - 45.08, 18.60, 6.70 mW
   * - Power, registers, clock at 1.125 GHz
     - 42.00, 17.02, 6.16 mW
     - 41.93, 17.02, 6.08 mW
   * - Leakage at TT (sign-off's power check), recovered and routed
     - 0.574, 0.586 mW
     - 0.571, 0.588 mW
   * - Vt after recovery, RVT, LVT, SLVT
     - 74.5%, 17.4%, 8.1%
     - 77.7%, 14.7%, 7.7%
   * - IR drop at 1.25 GHz
     - 0.83%
     - 0.80%
   * - Skew, insertion delay of ``clk`` at SS
     - 21.5 ps, 244.9 ps
     - 17.4 ps, 242.6 ps
   * - SRAM clock pins against the registers' mean at SS
     - -22.7 to -34.0 ps
     - -24.7 to -37.9 ps
   * - Placed cells, hold buffers
     - 54,356, 1,834
     - 54,250, 1,639
   * - Views at a top level, worst difference
     - 0.35 ps
     - 0.43 ps

The skew is over the 20 ps aim and within the 25 ps budget. The recovery kept less RVT than in run
024, and leakage rose by 3 uW.

Worst paths of the hand-off at 1.25 GHz
---------------------------------------

.. list-table:: Setup at SS, ``func``, clock ``clk``, ``duc_1g25_recovered``
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
   * - `rotator_a.stage[1].u_stage.z_out[23]`
     - `rotator_a.stage[2].u_stage.z_out[23]`
     - 12.8 ps
   * - `rotator_a.stage[1].u_stage.z_out[23]`
     - `rotator_a.stage[2].u_stage.z_out[22]`
     - 13.5 ps
   * - `rotator_b.stage[7].u_stage.y_out[16]`
     - `rotator_b.u_gain.high_q[31]`
     - 13.6 ps
   * - `composite.path[1].filter_4_odd.pre_sum[3][6]`
     - `composite.path[1].filter_4_odd.stage[0][3][24]`
     - 15.2 ps
   * - `halfband_1.filter.pre_sum[5][14]`
     - `halfband_1.filter.stage[0][5][24]`
     - 15.4 ps

The paths from ``reg_clk`` into ``clk``, timed by their maximum delay of one ``clk`` period, hold
+177.0 ps at worst (`bridge.request_address[14]` to `core_port.acknowledge_read_data[17]`).

.. list-table:: Hold at FF, ``func``, ``duc_1g25_recovered``
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
   * - `loader.shadow_data_ba[37]`
     - `fir.subfilter_ba.active_taps[11]` (SI)
     - 9.3 ps
   * - `rotator_b.stage[4].u_stage.x_out[8]`
     - `rotator_b.stage[4].u_stage.y_out[7]` (SI)
     - 9.5 ps
   * - `dac.dac_data[5]`
     - `composite.path[0].filter_4_even.stage[3][0][3]` (SI)
     - 9.5 ps
   * - `rotator_a.stage[4].u_stage.y_out[10]`
     - `rotator_a.stage[4].u_stage.y_out[14]` (SI)
     - 9.7 ps
   * - `dac.dac_data[80]`
     - `dac.dac_data[51]` (SI)
     - 9.8 ps

Every one is a scan-in pin, held to the hold repair's margin after routing.

DRC beyond the sampled windows
------------------------------

The DRC deck runs on 50 of the die's 247 windows of 10 um in each run, drawn with a weight on the
signal wires. All four configurations of run 026 drew the same 50 windows. On the recovered GDS
of run 026, `--seed` draws 1 to 69 then ran, six at a time on two cores each, each in its own
folder (`signoff run -j 2 signoff/duc_1g25_recovered.toml --only drc --seed N --out FOLDER`), and
`scripts/drc_windows.py` counted the windows that each draw added. Every draw passed with no marker
beyond a stock block's (``drc``: 3 of 3 items passed in each).

.. list-table:: Windows that each draw added, and windows checked so far
   :header-rows: 1

   * - Draws
     - Added by each
     - Checked after each
   * - sign-off to 9
     - 50, 33, 31, 19, 10, 9, 7, 11, 6, 6
     - 50, 83, 114, 133, 143, 152, 159, 170, 176, 182
   * - 10 to 19
     - 3, 3, 4, 3, 1, 1, 2, 1, 1, 0
     - 185, 188, 192, 195, 196, 197, 199, 200, 201, 201
   * - 20 to 29
     - 1, 1, 2, 1, 0, 1, 1, 0, 0, 0
     - 202, 203, 205, 206, 206, 207, 208, 208, 208, 208
   * - 30 to 39
     - 0, 0, 0, 1, 1, 1, 0, 0, 0, 0
     - 208, 208, 208, 209, 210, 211, 211, 211, 211, 211
   * - 40 to 49
     - 0, 0, 0, 1, 0, 0, 0, 0, 1, 1
     - 211, 211, 211, 212, 212, 212, 212, 212, 213, 214
   * - 50 to 59
     - 0, 0, 1, 0, 1, 0, 0, 0, 0, 0
     - 214, 214, 215, 215, 216, 216, 216, 216, 216, 216
   * - 60 to 69
     - 0, 0, 0, 0, 0, 0, 1, 0, 1, 0
     - 216, 216, 216, 216, 216, 216, 217, 217, 218, 218

Eight draws in a row first added no window at seeds 55 to 62, which meets the stopping rule. The
six draws already queued went on, and seeds 66 and 68 added one each. 218 of the 247 windows are
checked. The 29 unchecked windows are those with few signal wires (a median of 22 wire points
against 4,308 in the checked ones, six with none): 18 over the SRAMs (4 of them also at the die's
edge), 3 in the keep-out, 7 along the die's edges and one in the logic beside the keep-out (window
16,1, x 153.0 to 162.6 um, y 9.4 to 18.9 um, 122 wire points). On release 2.0's GDS the same search
checked 218 windows and left 29 unchecked.

A fresh clone of commit c3d45c7 with an empty build folder rebuilt the routed and recovered DEFs
and the recovered netlist byte for byte (``make recover``, 2 minutes 11 seconds), and ``make
views`` there wrote the committed abstract, models and constraints byte for byte.
