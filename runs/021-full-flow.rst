021 Full flow at 1.25 GHz
=========================

Run 021 builds release 2.0's layout from the RTL frozen at run 020 through spare cells, scan,
clock tree, routing, fill, GDS and the leakage recovery, on release 1.2's outline, pins, keep-out,
SRAM places and power grid, and signs it off at both grades. The flow closes at 800 ps with the
settings of release 1.2, and one change to the clock tree (below). Commit 58c4f92 holds the flow
and the views of this run. The four configurations were signed off with ``--record``, and
runs/signoff.csv holds their figures.

SRAM clock pins
---------------

The first build, with release 1.2's flow unchanged, met timing at both grades (routed setup
+27.9 ps at SS, recovered +12.4 ps, both from the sign-off's slack check), but three of the four
SRAM clock pins came out of their window: -36.7 to -44.9 ps from the registers' mean at SS against
-30 +/- 10 ps. The tree taps each SRAM's own leaf driver from the branch whose estimated arrival
puts the pin 30 ps ahead, and it had estimated -28.3 to -32.9 ps. Two changes were tried and taken
back:

.. list-table:: SRAM clock pins from the registers' mean at SS, routed
   :header-rows: 1

   * - Build
     - Aimed (estimate)
     - Routed
   * - Release 1.2's flow
     - -28.3 to -32.9 ps
     - -36.7 to -44.9 ps, three outside
   * - A branch of its own for each SRAM, since three buffers shared one branch and its driver was
       upsized
     - -27.9 to -38.2 ps
     - -42.6 to -50.1 ps, four outside
   * - Aimed 19 ps ahead, for a constant error of the estimate
     - -16.7 to -28.5 ps
     - -35.9 to -43.3 ps, two outside
   * - SRAM leaves estimated on M5
     - -28.5 to -35.1 ps
     - -31.4 to -37.0 ps, all within

Neither change moved the routed arrivals much, so the error was not in the choice of branch. Timed
on the tree's database, the SRAM pin arrived 7 to 15 ps earlier with the signal wires estimated on
M5 than with the platform's signal estimate: the timer takes the SRAMs' own leaves, which are new
nets from a tap to a macro pin, for signal nets, while the router lays them like the clock on M4
and M5. ``flow/cts.tcl`` now estimates signal wires on M5 while it taps the SRAMs, and restores the
platform's estimate after. The routed setup slack rose from +25.2 to +26.1 ps in the flow's own
extraction.

Density beside the keep-out
---------------------------

Before routing, ``scripts/placement_density.py`` measured the placement in 10 um bins over a band
40 um wide west and north of the keep-out, where the plan expected the composite halfbands to crowd.
The band is no denser than the core: the composite halfbands sit along the east edge, and their
densest bin is 40% of its free area at x 150, y 90 um, above the band. The limit of 80% leaves
18 points above the placement's density target of 62%. The check failed, as it must, when run with
a limit of 60%.

.. code-block:: text

   placement_density: core, 208 bins, mean 45.2%, densest 69.5%; composite.* densest 39.9% at x 150, y 90 um
   placement_density: band, 34 bins, mean 43.2%, of which composite.* 14.4%
   placement_density: densest bin 65.4% (composite.* 31.4%) at x 150, y 40 um, limit 80%
   placement_density: PASS

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS duc_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS duc_1g25_recovered: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PARTIAL duc (not signed off): 8 passed; not applicable: record; not run: lock, design, coverage, ...
   SIGNOFF PASS duc_recovered: 30 passed; not applicable: antenna, levels, faults, record

``record`` was not applicable because each run wrote its figures (``--record``). ``duc`` ran only
the checks that give the recorded figures (bench, size, placement, routing, power, slack,
constrained, exceptions), all of which passed, to leave the machine to the DRC draws; its whole run
is the release run's. The first build of this netlist, before the change to the SRAM taps, passed
every check of ``duc`` (28 passed). At 1.125 GHz the routed design has +117.4 ps of setup at SS and
the recovered one +103.0 ps, with hold as at 1.25 GHz, and the recovered design draws 57.69 mW
(51.3 pJ a cycle) with 0.75% of IR drop. The project's own
checks (``scripts/own_checks.sh``) passed on the routed and on the recovered design:

.. code-block:: text

   clock_tree: insertion delay 236.8 ps (budget 250), skew of clk over registers 18.1 ps (budget 25, aim 20)
   clock_tree: 196 port registers, furthest +3.9 ps from the mean (capture.input_q[0][8]$_DFF_P_), target 30
   clock_tree: 511 cells drive clock nets, RVT 10, LVT 501, SLVT 0
   hold_buffers: 1183 hold buffers, 61 of them ahead of SRAM inputs, 1122 elsewhere
   vt_leakage: 55881 cells, RVT 79.0%, LVT 16.2%, SLVT 4.8%
   vt_leakage: leakage at TT 0.5590 mW
   check_views: PASS
   check_views: PASS

Against release 1.2
-------------------

.. list-table:: Release 2.0 (run 021) against release 1.2 (runs 017 and 019); recovered design unless stated
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Standard cells placed
     - 54,860 (561 spares)
     - 55,881 (561 spares)
   * - Registers (spares aside)
     - 11,045
     - 11,049
   * - Cell area, routed utilization
     - 8,973.0 um2, 56.5%
     - 9,091.4 um2, 57.1%
   * - Skew of ``clk`` over registers at SS
     - 13.2 ps
     - 18.1 ps
   * - Insertion delay at SS
     - 227.8 ps
     - 236.8 ps
   * - SRAM clock pins from the registers' mean at SS
     - -27.8 to -32.7 ps
     - -31.4 to -37.0 ps
   * - Hold buffers (ahead of SRAM inputs, elsewhere)
     - 992 (43, 949)
     - 1,183 (61, 1,122)
   * - Vt mix routed, then recovered (RVT, LVT, SLVT)
     - 76.4%, 18.2%, 5.4%, then 87.7%, 10.1%, 2.2%
     - 72.7%, 20.6%, 6.7%, then 79.0%, 16.2%, 4.8%
   * - Leakage at TT and SS, routed then recovered (timer)
     - 0.556 and 0.839 mW, then 0.540 and 0.736 mW
     - 0.569 and 0.921 mW, then 0.559 and 0.860 mW
   * - ``leakage_power_mw`` (goal 0.600), routed and recovered
     - 0.541 mW recovered
     - 0.571 and 0.561 mW
   * - ``power_mw`` at 1.25 GHz (goal 65.8), routed and recovered
     - 63.23 mW scaled from 1.125 GHz
     - 62.71 and 62.56 mW
   * - ``power_mw`` at 1.125 GHz (goal 59.2), routed and recovered
     - 56.96 mW recovered
     - 57.83 and 57.69 mW
   * - Energy per cycle, recovered (release 1.0: 50.7 pJ)
     - 50.6 pJ
     - 50.1 pJ at 1.25 GHz, 51.3 pJ at 1.125 GHz
   * - Setup at SS, routed and recovered, at 1.25 GHz
     - none
     - +28.5 and +14.1 ps
   * - Setup at SS, routed and recovered, at 1.125 GHz
     - +26.0 and +13.9 ps
     - +117.4 and +103.0 ps
   * - Hold at FF, routed and recovered (both grades)
     - +5.6 and +9.7 ps
     - +9.3 and +9.3 ps
   * - IR drop at the 1.25 GHz workload
     - 0.75% at 1.125 GHz
     - 0.82%

The recovery keeps the +10 ps guard at SS with the 1.25 GHz constraints, so it swapped fewer cells
back to RVT than release 1.2's, which had 89 ps more period: RVT rose from 72.7% to 79.0% where
release 1.2 reached 87.7%. Leakage stays under the one goal of 0.600 mW with 0.039 mW to spare, and
power under both grades' goals. The grade added no register, so the budget's 2 mW for added
registers is not drawn on.

What failed or went unchecked
-----------------------------

The two trial changes to the SRAM taps above did not reach the window and were taken back. The
power of the placement with the workload could not be taken, because the sign-off's power check
needs routed wires (run 020). The four-state reset check runs its own testbench at a 444 ps half
period only, so the 1.25 GHz grade's reset is covered by the testbench runs at 400 ps, not by that
check.
