Mallorca-DUC leakage recovery
=============================

The block is synthesized with RVT first, and synthesis and the repairs after it take LVT and SLVT
cells where a path needs the speed. Once the routed design closes, many of those cells have slack
to spare. Leakage recovery is an ECO on the routed database that moves such cells to a higher
threshold (SLVT to LVT to RVT). The R, L and SL cells of one function share their outline and pins,
so a swap moves no cell and changes no wire. Only the implant layers of the GDS differ.

Running it
----------

``make recover`` runs ``flow/recover.tcl`` on ``build/flow/final.odb`` and writes
``recovered.odb``, ``recovered.def`` and ``recovered.v`` beside it, then streams
``recovered.gds`` with the same merge as the base design. The frozen flow is not touched, so
``make final`` still rebuilds the base database. ``make signoff-recovered`` runs the sign-off of the
recovered design (``signoff/duc_recovered.toml``) and then the project's own checks on it: the
floorplan and layer check on the routed DEF, the clock tree budget, the Vt mix and leakage at TT
and SS of both the final and the recovered netlist, and the scan shift through every chain of the
recovered netlist. Their logs are in ``build/signoff-own-recovered``.

Swap rules
----------

The script times the design at SS and FF with the routed parasitics of ``build/flow/final.spef``
read for each corner. It works in rounds. Each round takes every LVT and SLVT cell whose worst
setup slack at its outputs is at least the round's guard, starting at 200 ps and falling to 12 ps,
and moves it up one threshold. After the round, every swapped cell whose setup slack has dropped
under 10 ps, or whose hold slack at either corner has dropped under 5 ps, goes back to its old
threshold and is not tried again. If any limit still fails after that, or a slew or capacitance
violation is new, the whole round goes back.

.. list-table:: Margins of the recovery, on the flow's own timing
   :header-rows: 1

   * - Check
     - Margin
     - Reason
   * - Setup at SS
     - 10 ps
     - the flow read 19.3 ps on the base design where sign-off read 22.2 ps
   * - Hold at SS and FF
     - 5 ps
     - the same as the hold margin of the routed repair; the flow and sign-off agreed within 0.1 ps

Cells that drive a clock net (the LVT clock buffers, the SRAMs' own leaf drivers and the RVT clock
gates) keep their threshold. An LVT leaf swapped to RVT would move some 30 registers by about
10 ps at SS and 5 ps at FF while the data paths behind them still passed the guards, and a swapped
trunk cell would move a whole branch and the insertion delay. Flops are swapped like any other
cell. The clock tree check reads the same arrivals after the swaps as before them.

Results
-------

Release 1.1 rebuilt the clock tree from LVT buffers (``runs/013-clock-tree.rst``), and its recovery
ran with the same rules and guards as release 1.0's. The figures below are from run 015, with
release 1.0's (run 011) beside them.

.. list-table:: Vt mix and leakage before and after recovery (``scripts/vt_leakage.tcl``, timer's basis)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Release 1.0, before and after
     - Target
   * - RVT cells
     - 74.8%
     - 87.5%
     - 72.4%, 88.7%
     - at least 30%
   * - LVT cells
     - 19.4%
     - 10.2%
     - 18.5%, 7.4%
     -
   * - SLVT cells
     - 5.8%
     - 2.3%
     - 9.1%, 3.9%
     - at most 35%
   * - Leakage at TT, whole block
     - 0.558 mW
     - 0.541 mW
     - 0.582 mW, 0.558 mW
     -
   * - Leakage at SS, whole block
     - 0.850 mW
     - 0.737 mW
     - 0.994 mW, 0.830 mW
     -

Of the 54,393 cells, 7,437 changed threshold: 5,558 from LVT to RVT, 1,337 from SLVT to RVT and
542 from SLVT to LVT. The four SRAMs leak 0.516 mW, from their typical-only model, at both corners,
so the whole block's leakage falls little, and the SRAM figures are estimates. The standard cells
alone leak 42.0 uW before and 25.1 uW after at TT, and 334 uW before and 222 uW after at SS. That is
40% and 30% below the 41.9 uW and 315 uW that release 1.0's recovered cells leaked, of which the
SLVT clock tree leaked 19.3 uW at TT. The LVT tree leaks 2.1 uW.

Leakage figures and their basis
-------------------------------

The leakage in these tables is the timer's, from ``report_power`` with its default activity, and it
is not the leakage that the Liberty gives for the cells. No ASAP7 cell has a
``cell_leakage_power``. Each lists its leakage by state instead, and the conditions of those states
name the output as well as the inputs. ``BUFx12f_ASAP7_75t_SL``, for example, leaks 82.0 nW with A
and Y high and 81.4 nW with both low, and its state-independent group gives their mean of 81.7 nW.
The timer weighs each state by the product of the duties of the pins in its condition and takes the
output as independent of the inputs, so the states of a buffer or an inverter cover only half of
the time. It ignores the state-independent group and the VSS groups, which are zero. You will
therefore see half of the Liberty's figure for every buffer and inverter, about 0.6 of it for a
NAND2 at TT, and the full figure for a scan flop, whose states cover every value of its output.
``scripts/leakage_basis.tcl`` works such cells from the Liberty, fails if the timer leaves that rule,
and sums a netlist's clock tree and standard cells on both bases.

.. list-table:: Leakage of the standard cells on both bases (``scripts/leakage_basis.tcl``)
   :header-rows: 1

   * - Figure
     - Release 1.0, before and after (timer)
     - Release 1.1, before and after (timer)
     - Release 1.0, before and after (Liberty)
     - Release 1.1, before and after (Liberty)
   * - Standard cells at TT
     - 66.8 uW, 41.9 uW
     - 42.0 uW, 25.1 uW
     - 118.3 uW, 73.2 uW
     - 67.6 uW, 37.6 uW
   * - Standard cells at SS
     - 478 uW, 315 uW
     - 334 uW, 222 uW
     - 829 uW, 528 uW
     - 534 uW, 333 uW
   * - Clock tree at TT
     - 19.3 uW
     - 2.1 uW
     - 37.4 uW
     - 4.1 uW
   * - Clock tree at SS
     - 120 uW
     - 20.8 uW
     - 226 uW
     - 39.0 uW

Release 1.1's recovered standard cells leak 40% less than release 1.0's at TT and 30% less at SS on
the timer's basis, and 49% and 37% less on the Liberty's. Judge a swap on either basis, but do not
mix them. Release 1.0's documents gave 0.314 mW at SS, from the difference of two rounded totals,
where the sum is 0.315 mW. The power check of sign-off uses the same timer with the activity of the
simulated workload, so its ``leakage_power_mw`` and the goal in ``signoff/duc_recovered.toml`` are
on the timer's basis too. With the workload's duties, a buffer on a running clock still counts about
half, and one on a branch that is gated off most of the time counts nearly in full.

.. list-table:: Sign-off of the base and the recovered design (run 015, release 1.0 from runs 010 and 011)
   :header-rows: 1

   * - Figure
     - Base
     - Recovered
     - Release 1.0, base and recovered
   * - Setup slack, func at SS
     - +28.4 ps
     - +14.0 ps
     - +22.2 ps, +14.8 ps
   * - Hold slack, func at SS
     - +23.5 ps
     - +22.9 ps
     - +27.2 ps, +27.1 ps
   * - Hold slack, func at FF
     - +9.9 ps
     - +9.9 ps
     - +9.6 ps, +9.6 ps
   * - Power, simulated workload at TT
     - 57.06 mW
     - 56.74 mW
     - 57.49 mW, 57.04 mW
   * - Clock power, the same
     - 6.77 mW
     - 6.77 mW
     - 7.19 mW, 7.19 mW
   * - Leakage at TT, sign-off's power check
     - 0.560 mW
     - 0.541 mW
     - 0.587 mW, 0.560 mW

Sign-off configuration
----------------------

``signoff/duc_recovered.toml`` includes the locked limits of the base design, so the recovered
design is held to the same limits, and names its own files: the recovered DEF and GDS, with the
synthesized netlist of the base design. Its ``[frozen]`` table compares the recovered DEF with
``build/flow/final.def`` and allows only changes of cell size or threshold. Every cell must keep
its place, and the pins, the outline and the wires and vias on M1 to M9 must stay as they are. A
goal holds the leakage at TT, as the power check computes it, to at most 0.600 mW in every
configuration since release 2.0 (0.550 mW up to release 1.2, below the 0.560 mW of release 1.0's
recovered design).

Goals of ``signoff/duc_recovered.toml`` and ``signoff/duc_1g25_recovered.toml`` also hold the
margins, setup at least +10 ps at SS and hold at least +5 ps at FF, and the power of each grade:
``power_mw`` at most 59.2 mW at 1.125 GHz and 65.8 mW at 1.25 GHz (57.04 mW up to release 1.2).

Release 1.2
-----------

Release 1.2's base carries 561 spare cells (doc/floorplan.rst, Spare cells), all RVT and marked
do-not-touch, so the recovery leaves them alone. It ran with the same rules and guards. Before
recovery the base has RVT 76.4%, LVT 18.3% and SLVT 5.4% of 54,860 cells, with 0.556 mW of leakage at
TT and 0.839 mW at SS; after it RVT 87.7%, LVT 10.1% and SLVT 2.2%, with 0.540 mW at TT and 0.736 mW
at SS (run 017, SRAMs included). The spare cells leak 0.08 uW at TT and 0.94 uW at SS. The
metal-only ECO that adds ``DAC_FORMAT`` (run 018) swaps no threshold, so the ECO'd design keeps that
mix, and its leakage reads 0.540 mW at TT and 0.735 mW at SS. A larger guard for the ECO's margins
was not needed: the recovered base signs off with +13.9 ps of setup and +9.7 ps of hold, and the ECO
keeps both.

Release 2.0
-----------

Release 2.0's recovery runs with the same rules and guards on the layout closed at 1.25 GHz, and
judges its guards with the 1.25 GHz constraints, so the +10 ps kept at SS holds at both grades.
The 89 ps less period leaves fewer cells with room: before recovery the base has RVT 72.7%, LVT
20.6% and SLVT 6.7% of 55,881 cells, with 0.569 mW of leakage at TT and 0.921 mW at SS; after it
RVT 79.0%, LVT 16.2% and SLVT 4.8%, with 0.559 mW at TT and 0.860 mW at SS (run 021, SRAMs
included). One goal, ``leakage_power_mw`` at most 0.600 mW, holds the database in all four
configurations, because leakage at TT does not depend on the clock, and the power check gives
0.571 mW for the base and 0.561 mW for the recovered design. The recovered design signs off with
+14.1 ps of setup at SS and +9.3 ps of hold at FF at 1.25 GHz.

With the SRAM's checks derated
------------------------------

The layout that the flow builds with the SRAM's setup and hold checks derated by 10% (run 026)
recovers with the same rules and guards. Before recovery the base has RVT 68.5%, LVT 20.9% and
SLVT 10.6% of 54,356 cells, with 0.583 mW of leakage at TT and 1.010 mW at SS; after it RVT 74.5%,
LVT 17.4% and SLVT 8.1%, with 0.571 mW at TT and 0.935 mW at SS (SRAMs included). The power check
gives 0.586 mW for the base and 0.574 mW for the recovered design, against the goal of 0.600 mW.
The recovered design signs off with +12.8 ps of setup at SS and +9.3 ps of hold at FF at 1.25 GHz.
