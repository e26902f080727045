013 to 015 Clock tree without SLVT, with the SRAMs balanced in it
=================================================================

Release 1.0 built the tree of ``clk`` from 443 SLVT buffers and kept them SLVT through the leakage
recovery, because its skew was 24.8 ps against the 25 ps budget. Measured again by the new clock
tree script on the release 1.0 netlist and parasitics, the registers alone spread 19.7 ps at SS and
the rest of the skew came from the SRAMs. ``flow/cts.tcl`` took the SRAM clock pins off the net,
built the tree without them and hung each on the leaf net of the nearest register, one of them
25 um away. Each SRAM pin (about 25 fF) then loaded a leaf like some 50 scan flops, and the four
SRAMs arrived 13.6 to 18.9 ps after the registers' mean, the latest at 207.5 ps. All arrivals here
are late arrivals of the rising edge at SS on extracted wires, with the 5% late derate and the
sign-off's BUFx4 at the clock port, unless a line says otherwise.

What changed
------------

- Both trees are built of LVT buffers. RVT, about 1.55 times slower than SLVT at SS, would take the
  five-level tree past 250 ps. LVT leaks about a tenth of SLVT at TT.
- Trunk cells are ``BUFx16f`` and ``BUFx24``, and the leaf drivers ``BUFx12f``. The leaves drive
  about 14 fF each, and ``BUFx12f`` leaves took about 10% off the clock power of ``BUFx16f`` leaves (run
  014 against run 015) for 11.5 ps more insertion delay.
- The root stays where the tree builder centres it on the sinks. On the tree of run 013, moving it to
  the middle of the core, as release 1.0 did, added 4 ps of insertion delay in the estimate.
- Each SRAM gets a leaf driver of its own, hung on a third-level net of the free-running tree, one
  level above the registers' leaves, and sized and placed by trial so that its pin is aimed 30 ps
  ahead of the registers' mean. The offset comes from the SRAM's 50 ps setup and hold windows:
  the write inputs from RVT scan flops fall short of hold at FF when the SRAM is clocked with them,
  and the read and write paths have more than 200 ps of setup slack at SS.
- The trunk nets (73 nets that drive only clock buffers and gates) are routed at double spacing with
  the tree builder's own rule. They are long, and each carries the edge of a whole branch, so
  coupling on them moves many registers at once. The tree builder gives the rule to the upper levels
  alone (25 nets in run 015), and the flow gives it to the other 48. Leaf nets keep the default rule
  because they are short and reach the register pins through the crowded M2 and M3. The trunk uses
  M4 to M7, and the leaf and SRAM nets, which reach clock pins, M2 to M7.
- ``scripts/clock_tree.tcl`` measures the skew over registers only, holds each SRAM pin to its
  offset and tolerance at SS and reports it at FF, and fails on any SLVT cell that drives a clock
  net. The recovery still keeps every cell that drives a clock net out of its swaps.

Runs
----

Run 013 chose each SRAM's tap at any depth of the tree by the estimated arrival. The estimate was
pessimistic by about 16 ps for registers and by 32 to 40 ps for the two north SRAMs, which it hung
on long branches from a second-level net, so they came out too early on extracted wires:

.. code-block:: text

   clock_tree: SRAM loader.g_memory[0].u_sram.u_macro at 178.3 ps, -43.5 ps from the mean, outside -30 +/- 10 ps
   clock_tree: SRAM loader.g_memory[1].u_sram.u_macro at 166.5 ps, -55.3 ps from the mean, outside -30 +/- 10 ps
   clock_tree: insertion delay 229.9 ps (budget 250), skew of clk over registers 16.0 ps (budget 25, aim 20)

Run 014 hung every SRAM driver on a third-level net, where the estimate's error is the same as the
registers', and all four pins came within 1.9 ps of the aim. Both configurations signed off, but the
recovered design's power was 57.49 mW against the 57.04 mW of release 1.0. Its clock power was
7.54 mW in sign-off against 7.19 mW, because the ``BUFx16f`` leaves of the LVT tree take more
internal power than the ``BUFx12f`` leaves of the SLVT one. Run 015 gave the leaves ``BUFx12f``
and the whole trunk the double-spacing rule. Its clock power fell to 6.77 mW, and the insertion
delay rose from 227.7 ps to 239.2 ps, still 10.8 ps inside the budget.

.. code-block:: text

   clock_tree: 10961 registers of clk, arrival 225.4 ps (halfband_1.saturated_b$_DFF_P_) to 239.2 ps (fir.subfilter_aa.operand_q[1]$_DFF_P_), mean 233.6 ps
   clock_tree: SRAM loader.g_memory[0].u_sram.u_macro at 206.1 ps, -27.5 ps from the mean, within -30 +/- 10 ps
   clock_tree: SRAM loader.g_memory[1].u_sram.u_macro at 200.3 ps, -33.3 ps from the mean, within -30 +/- 10 ps
   clock_tree: SRAM loader.g_memory[2].u_sram.u_macro at 203.0 ps, -30.5 ps from the mean, within -30 +/- 10 ps
   clock_tree: SRAM loader.g_memory[3].u_sram.u_macro at 201.4 ps, -32.2 ps from the mean, within -30 +/- 10 ps
   clock_tree: insertion delay 239.2 ps (budget 250), skew of clk over registers 13.8 ps (budget 25, aim 20)
   clock_tree: 483 cells drive clock nets, RVT 10, LVT 473, SLVT 0

Sign-off holds the nets with a non-default rule to the LEF's spacing, not to the rule's, so
``scripts/ndr_spacing.py`` checks the routed DEF of run 015 itself. Away from the tapers at pins, no
shape of the 73 trunk nets comes closer to another net than the rule's spacing, so the router
honours it. The check failed on a copy of a routed DEF with one trunk segment on M4 moved to 36 nm
from two other nets, against the rule's 48 nm.

.. code-block:: text

   layer   rule um  default um  shapes  tapered  < rule  < default  worst um
   M2        0.036       0.018      66     1606       0          0     0.044
   M3        0.036       0.018     646     1157       0          0     0.037
   M4        0.048       0.024    1647      385       0          0     0.048
   M5        0.048       0.024    1650      550       0          0     0.050
   M6        0.064       0.032    1544       26       0          0     0.066
   M7        0.064       0.032     742        1       0          0     0.065
   ndr_spacing: PASS

Sign-off of run 015
-------------------

``make signoff`` on eight threads rebuilt the flow from the tree on, in about an hour with the
record runs beside it. The base design passed every check. The recovered design failed only
``rebuilt``, because the views it had just written were not yet committed. Once they were, both
configurations were run again with ``--record``, which renewed runs/signoff.csv.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 416 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=57.06 ... setup_slack_ns=0.028423 hold_slack_ns=0.009929 ...
   SIGNOFF FAIL duc_recovered (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults
   figures: ... power_mw=56.743 ... setup_slack_ns=0.014029 hold_slack_ns=0.009929 ...
   SIGNOFF PASS duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS duc_recovered: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks on the recovered design passed: the views read at a top level (worst
difference 0.38 ps), the floorplan check (77 of 77), the clock tree at SS and FF, the Vt mix at TT
and SS, and the scan shift through every chain.

Each new check was seen to fail on a bad input. ``scripts/clock_tree.tcl`` failed on the release
1.0 netlist and parasitics ("over budget: SRAM offset, SLVT clock cells", 447 SLVT cells).
``scripts/ndr_spacing.py`` failed on a routed DEF with one trunk segment moved, with the rule's
spacing raised on M3, and without any rule. ``scripts/leakage_basis.tcl`` failed on a cell name
that no library holds, ``scripts/hold_buffers.py`` and ``scripts/power_groups.tcl`` on a missing or
wrong netlist, and the picture's scripts on a DEF whose ``clk`` port drives nothing.

Before and after
----------------

Release 1.0 figures are from runs 010 and 011, measured again with the new scripts where the
release did not report them. Release 1.1 figures are from run 015.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells that drive ``clk`` and ``reg_clk``
     - 447 SLVT buffers (429 ``BUFx12f``, 5 ``BUFx16f``, 13 ``BUFx24``), 10 RVT clock gates
     - 473 LVT buffers (411 ``BUFx12f``, 33 ``BUFx16f``, 29 ``BUFx24``), 10 RVT clock gates
   * - Levels of the tree of ``clk``, root to leaf driver
     - 5
     - 5 to 6
   * - Skew of ``clk`` over the registers, SS
     - 19.7 ps (24.8 ps with the SRAM pins)
     - 13.8 ps
   * - Skew of ``clk`` over the registers, FF
     - 21.3 ps
     - 15.5 ps
   * - Insertion delay, latest clock pin, SS
     - 207.5 ps (an SRAM)
     - 239.2 ps (a register)
   * - Register mean arrival, SS
     - 188.7 ps
     - 233.6 ps
   * - SRAM clock pins against the registers' mean, SS
     - +13.6 to +18.9 ps
     - -27.5 to -33.3 ps
   * - SRAM clock pins against the registers' mean, FF
     - +10.2 to +14.9 ps
     - -15.3 to -18.8 ps
   * - Clock power, sign-off (simulated workload)
     - 7.19 mW
     - 6.77 mW
   * - Clock group, flow's power report at TT (activity 0.1)
     - 7.96 mW, 3.7% of 214 mW
     - 7.52 mW, 3.6% of 209 mW
   * - Standard-cell leakage at TT, recovered (timer, Liberty)
     - 41.9 uW, 73.2 uW
     - 25.1 uW, 37.6 uW
   * - Standard-cell leakage at SS, recovered (timer, Liberty)
     - 315 uW, 528 uW
     - 222 uW, 333 uW
   * - Clock tree leakage at TT (timer, Liberty)
     - 19.3 uW, 37.4 uW
     - 2.1 uW, 4.1 uW
   * - Hold buffers, all and ahead of SRAM inputs
     - 824, 143
     - 1,099, 19
   * - Setup slack at SS, base and recovered
     - +22.2 ps, +14.8 ps
     - +28.4 ps, +14.0 ps
   * - Hold slack at FF, base and recovered
     - +9.6 ps, +9.6 ps
     - +9.9 ps, +9.9 ps
   * - Power, sign-off, base and recovered
     - 57.49 mW, 57.04 mW
     - 57.06 mW, 56.74 mW
   * - Leakage, sign-off's power check, recovered
     - 0.560 mW
     - 0.541 mW

The hold buffers ahead of the SRAM inputs fell from 143 to 19, because the SRAMs are now clocked
ahead of the flops that feed them. The others rose from 681 to 1,080. The LVT tree is slower, so the
part of each launch and capture path below their common point is longer, and the 5% early and late
derates on it take more of the hold margin at FF. Setup is not short of slack, so the flow pays for
it with hold buffers.

Not run here: a slow or fast view of the SRAM (none exists), so its arrivals are judged against a
typical-only view with a 10% derate.
