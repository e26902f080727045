024 Full flow of release 2.1
============================

Run 024 built release 2.1 from the frozen RTL with release 2.0's outline, pins, keep-out, SRAM
places and power grid, through scan, spares, tree, routing, fill, GDS and recovery, and signed off
all four configurations with ``--record`` (``make signoff SIGNOFF_RUN="signoff run -j 7 --record"``
at commit a49a8cf). Every configuration gave SIGNOFF PASS, and the project's own checks passed on
the routed and on the recovered design.

.. code-block:: text

   SIGNOFF PASS duc_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS duc_1g25_recovered: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS duc_recovered: 30 passed; not applicable: antenna, levels, faults, record
   own_checks: PASS on the final database
   own_checks: PASS on the recovered database

What failed on the way
----------------------

Four things had to change after the trial (run 023), each found by a report.

- **Pins.** Global placement placed the pins by their loads, as in every earlier release, and moved
  them off release 2.0's places. The floorplan now fixes each pin from ``flow/pins.tcl``, written by
  ``scripts/pin_positions.py`` from release 2.0's abstract, and global placement no longer moves
  them. The abstract that ``make views`` writes equals release 2.0's.
- **The sign-off's rtl check.** It read the arrays that one process for each gate writes (halfband
  1's delay lines and held lanes, the read words) as a memory, which no Liberty file holds, and
  failed on both base configurations. Each lane's registers now sit in their own generate block
  (commit ffa201d, recorded in runs/rtl-freeze.rst). The netlist's function is unchanged, and the
  mutant check, which could then model the design, catches 30 of 30 and 19 of 20 mutants.
- **A spare flop.** The setup repair after the tree swapped the last spare flop of chain 0, which
  drives a scan output, to LVT, and the own spare-cell check failed. The spare flops are held from
  repair once the tree has clocked them.
- **Slew in the scan enable tree.** The functional constraints hold ``scan_en`` and ``test_mode`` at
  constant values, so the timer followed no edge through their trees, and the repair left an INVx1
  ahead of ten inverters. The sign-off judges every net, and read 322.8 ps of slew at SS against a
  limit of 320 ps. The repair after the tree and after the global route now runs with that case
  analysis lifted.

Clock tree
----------

With release 2.0's pins the tree of run 023's flow came out at 253.7 ps of routed insertion delay,
over the 250 ps budget. The builder balances every branch against the slowest, and the slowest were
the bank gates' branches: with every gate but the band gates off the tree, its latency fell from
242.9 to 253.5 ps down to 197.6 to 212.5 ps, and with the 18 gates of 64 registers or fewer off, to
231.5 to 247.8 ps. The builder clusters the gates' clock inputs as it does the registers', and a
cluster of twelve gate inputs 40 um across loaded its buffer with 46 fF (47 ps). The trials, each
routed and judged by the own clock-tree check at SS:

.. list-table:: Clock trees on the placement with release 2.0's pins, routed, own check at SS
   :header-rows: 1

   * - Tree
     - Insertion delay
     - Skew
     - SRAM pins from the mean
   * - As built, root at y = 73.2 um
     - 253.7 ps
     - 18.8 ps
     - -13.6 to -25.3 ps
   * - ICGx2, ICGx4 or ICGx5 for the bank gates (CTS estimate of the mean)
     - 289.7, 261.3, 274.6 ps against 261.1 ps
     -
     -
   * - ``-max_skew`` 22, 23 or 25 for 20 (one tree for the three)
     - 238.3 ps
     - 26.6 ps
     - -18.3 to -33.6 ps
   * - Root moved to y = 48.1 um
     - 244.8 ps
     - 26.2 ps
     - -13.1 to -36.1 ps
   * - Root moved to y = 55.1 um
     - 246.6 ps
     - 24.5 ps
     - -13.5 to -25.1 ps
   * - Root at the core's middle, y = 61.3 um, SRAM aim 25 ps
     - 246.4 ps
     - 20.7 ps
     - -27.7 to -39.5 ps
   * - The same after the RTL change of commit ffa201d
     - 253.5 ps
     - 15.9 ps
     - -26.7 to -29.7 ps
   * - Clusters of 40 sinks, or 50, or 40 with ``BUFx16f`` leaves
     - 251.3, 255.7, 250.5 ps
     - 16.0, 22.8, 17.7 ps
     - -20.3 to -39.2 ps
   * - Clusters within 25 um
     - 237.5 ps
     - 23.5 ps
     - -23.6 to -31.5 ps
   * - Clusters within 30 um (kept)
     - 243.6 ps
     - 17.3 ps
     - -24.2 to -37.9 ps

The flow keeps clusters within 30 um, the root no further from the clock pin than the core's middle,
``ICGx3`` bank gates and the skew limit of 20 ps. With the slew repair of the scan enable tree the
tree moved a little, to the figures below.

.. code-block:: text

   clock_tree: SRAM loader.g_memory[0].u_sram.u_macro at 209.2 ps, -24.7 ps from the mean, within -30 +/- 10 ps
   clock_tree: SRAM loader.g_memory[1].u_sram.u_macro at 205.9 ps, -28.0 ps from the mean, within -30 +/- 10 ps
   clock_tree: SRAM loader.g_memory[2].u_sram.u_macro at 209.2 ps, -24.7 ps from the mean, within -30 +/- 10 ps
   clock_tree: SRAM loader.g_memory[3].u_sram.u_macro at 195.9 ps, -37.9 ps from the mean, within -30 +/- 10 ps
   clock_tree: insertion delay 242.6 ps (budget 250), skew of clk over registers 17.4 ps (budget 25, aim 20)
   clock_tree: 196 port registers, furthest +6.2 ps from the mean (capture.input_i[1][8]$_DFF_P_), target 30
   clock_tree: 41 clock gates on the trees, 4 of them at SRAMs, 0 behind another gate
   clock_tree: 579 cells drive clock nets, RVT 41, LVT 538, SLVT 0

Against release 2.0
-------------------

.. list-table:: Release 2.1 (run 024) against release 2.0 (runs 021 and 022); recovered design unless stated
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Standard cells, spares included
     - 55,881
     - 54,250
   * - Registers, spares aside
     - 11,049
     - 11,049
   * - Clock gates
     - 10
     - 41 (4 at the SRAMs), 2,179 registers behind the new bank gates
   * - Utilization routed
     - 57.1%
     - 55.9%
   * - Skew of ``clk`` over the registers at SS
     - 18.1 ps
     - 17.4 ps
   * - Insertion delay at SS
     - 236.8 ps
     - 242.6 ps
   * - SRAM clock pins from the registers' mean at SS
     - -31.4 to -37.0 ps
     - -24.7 to -37.9 ps
   * - Port registers from the mean, SS
     - 3.9 ps
     - 6.2 ps
   * - Cells that drive clock nets
     - 501 LVT, 10 RVT
     - 538 LVT, 41 RVT
   * - Hold buffers (ahead of SRAM inputs, elsewhere)
     - 1,183 (61, 1,122)
     - 1,639 (76, 1,563)
   * - Vt after recovery (RVT, LVT, SLVT)
     - 79.0%, 16.2%, 4.8%
     - 77.7%, 14.7%, 7.7%
   * - ``leakage_power_mw`` in the power check, recovered (routed)
     - 0.561 mW (0.571 mW)
     - 0.571 mW (0.588 mW)
   * - Leakage on the timer's basis, before and after recovery, TT and SS
     - TT 0.569 to 0.559 mW, SS 0.921 to 0.860 mW
     - TT 0.584 to 0.569 mW, SS 1.010 to 0.917 mW
   * - Setup at SS, 1.25 GHz, routed and recovered
     - +28.5 ps, +14.1 ps
     - +21.3 ps, +11.9 ps
   * - Hold at FF, both grades
     - +9.3 ps
     - +9.4 ps
   * - Setup at SS, 1.125 GHz, routed and recovered
     - +117.4 ps, +103.0 ps
     - +110.2 ps, +100.8 ps
   * - Setup in ``shift`` at SS, 1.25 GHz and 1.125 GHz, recovered
     - +98.1 ps, +187.0 ps
     - +64.7 ps, +153.6 ps
   * - Static IR drop at 1.25 GHz, at 1.125 GHz
     - 0.82%, 0.75%
     - 0.80%, 0.73%
   * - Hand-off views, worst port check against the flat block
     - 0.54 ps
     - 0.43 ps
   * - Density beside the keep-out, placed
     - densest bin 65.4%
     - densest bin 65.9%

The hold buffers rose by 456, 15 of them ahead of SRAM inputs; this run did not sort them by path.
The recovery left 2.9 points more SLVT than release 2.0's, and it stops where the 10 ps setup
margin at SS binds (+11.9 ps recovered, +10.1 ps on the flow's own timer). Leakage in the power
check stays under its goal of 0.600 mW in all four configurations.

Power
-----

.. list-table:: Power by group in the sign-off's power check (workload at TT, extracted wires), recovered
   :header-rows: 1

   * - Group
     - 2.0 at 1.25 GHz
     - 2.1 at 1.25 GHz
     - Goal
     - 2.0 at 1.125 GHz
     - 2.1 at 1.125 GHz
     - Goal
   * - Total (``power_mw``)
     - 62.56 mW
     - 45.08 mW
     - 48.0 mW
     - 57.69 mW
     - 41.93 mW
     - 44.5 mW
   * - Registers (``sequential_power_mw``)
     - 21.19 mW
     - 18.60 mW
     - 19.3 mW
     - 19.37 mW
     - 17.02 mW
     - 17.7 mW
   * - Clock network (``clock_power_mw``)
     - 7.77 mW
     - 6.70 mW
     - 7.5 mW
     - 7.05 mW
     - 6.08 mW
     - 6.8 mW
   * - SRAMs (``macro_power_mw``)
     - 19.97 mW
     - 6.53 mW
     -
     - 18.63 mW
     - 6.52 mW
     -
   * - Logic (``combinational_power_mw``)
     - 13.63 mW
     - 13.25 mW
     -
     - 12.64 mW
     - 12.30 mW
     -
   * - Energy a cycle (workload energy over 5,600 cycles)
     - 50.1 pJ
     - 36.1 pJ
     -
     - 51.3 pJ
     - 37.2 pJ
     -

The two savings rest on different models. The SRAMs' share fell by 13.44 mW at 1.25 GHz and 12.11 mW
at 1.125 GHz. It is the stand-in view's clock-pin energy, which that typical-only view charges on
every edge whatever the chip enable, so this part is an estimate that a compiled macro, which
spends little on an idle edge, would not show in the same way. The rest of the SRAMs' figure is the
requirements' 1.5 mW a macro and their leakage. The standard cells' saving rests on the kit's
Liberty: 4.04 mW at 1.25 GHz (registers 2.59, clock network 1.07, logic 0.38 mW) and 3.65 mW at
1.125 GHz.

The instance report of the 1.25 GHz power check gives the registers behind the 27 new bank gates:

.. list-table:: Gated banks at 1.25 GHz, registers with their internal, switching and leakage power
   :header-rows: 1

   * - Banks
     - Registers
     - Power
   * - Halfband 1 delay lines
     - 704
     - 0.428 mW
   * - Halfband 2 delay lines
     - 320
     - 0.320 mW
   * - FIR sample lines
     - 256
     - 0.153 mW
   * - Halfband 1 outputs
     - 64
     - 0.083 mW
   * - FIR outputs
     - 64
     - 0.047 mW
   * - Halfband 1 held lanes
     - 51
     - 0.036 mW
   * - Loader (read words, shadow data, staged half), port read data, NCO words, armed and swap
       banks, NCO frequencies
     - 720
     - under 1 uW
   * - All new bank gates' registers
     - 2,179
     - 1.07 mW
   * - The 41 gates themselves
     -
     - 0.042 mW

Release 2.0's power report put the same registers at 3.26 mW, so the bank gates take about 2.2 mW
off the registers, at 0.49 uW a register, most of it the data that they still load.

What failed or went unchecked
-----------------------------

Every check above passed in run 024. The global route ended with one track of overflow on one gcell
edge (release 2.0: none), which the detailed router cleared with no violation. The DRC deck samples windows, and the draws on this GDS are in
runs/025-release.rst. The clock-tree trials were judged on routed layouts that were not recovered,
and ``-clone_clock_gates`` copied no gate, so cloning was not tried. The SRAM figures rest on the
typical-only stand-in view. The gate activity check ran one random start.
