011 Leakage recovery
====================

Run 011 took the routed database of run 010 (commit 0b58fde) through ``make recover``, which moves
cells to a higher threshold where slack allows (``doc/recovery.rst``), and signed off the result with
``signoff run signoff/duc_recovered.toml --record`` in 23 minutes on eight threads. The base design
already met the Vt mix (SLVT 9.1%, RVT 72.4%), so the aim was leakage.

The swap rounds took about a minute and a half. The first rounds, at guards of 200 to 110 ps, did
most of the work and ate the setup slack down to the 10 ps margin. From a guard of 45 ps on, more
swaps were taken back than kept, and the round at 12 ps kept none:

.. code-block:: text

   recover: before, setup 19.3 ps at SS, hold 27.4 ps at SS and 9.7 ps at FF, RVT 72.4%, LVT 18.5%, SLVT 9.1% of 54094 cells
   recover: 14468 LVT and SLVT cells off the clock tree
   recover: guard 110 ps, 2623 swapped, 403 taken back, 7876 left, setup 10.3 ps at SS, ...
   recover: guard 12 ps, 0 swapped, 230 taken back, 1150 left, setup 10.0 ps at SS, hold 27.3 ps at SS and 9.7 ps at FF, RVT 88.7%, LVT 7.4%, SLVT 3.9% of 54094 cells
   recover: slew violations 0 before, 0 after; capacitance violations 0 before, 0 after

Sign-off passed every check. The frozen check found 9,780 cells resized, none moved, added or
removed, and no change on any layer from M1 to M9. Sign-off read setup 4.8 ps better than the
flow (14.8 against 10.0 ps), a little more than the 2.9 ps on the base design.

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 423 s
   PASS  slack        42 of 42 items passed, 334 s
   PASS  drc          3 of 3 items passed, 1245 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS duc_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff-recovered`` then repeated the whole run, with the project's own checks after it, in
32 minutes: ``SIGNOFF PASS duc_recovered: 30 passed``, the record check included. The scan shift
check, added to the target after that run, was run alone on the same netlist and DEF. The
project's own checks on the recovered design passed:

.. code-block:: text

   check_floorplan: 77 passed, 0 failed
   clock_tree: insertion delay 207.5 ps (budget 250), skew 24.8 ps (budget 25)
   clock_tree: 196 port registers, furthest -3.7 ps from the mean (dac.dac_data[25]$_SDFF_PP0_), target 30
   vt_leakage: 54094 cells, RVT 88.7%, LVT 7.4%, SLVT 3.9%
   vt_leakage: leakage at TT 0.5580 mW
   vt_leakage: leakage at SS 0.8300 mW
   scan check: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (base)
     - Run 011 (recovered)
   * - RVT, LVT, SLVT cells
     - 72.4%, 18.5%, 9.1%
     - 88.7%, 7.4%, 3.9%
   * - Leakage at TT, whole block
     - 0.582 mW
     - 0.558 mW
   * - Leakage at SS, whole block
     - 0.994 mW
     - 0.830 mW
   * - Leakage of the standard cells at TT
     - 66.8 uW
     - 41.9 uW
   * - Leakage at TT, sign-off's power check
     - 0.587 mW
     - 0.560 mW
   * - Setup slack, func at SS
     - +22.2 ps
     - +14.8 ps
   * - Hold slack, func at SS
     - +27.2 ps
     - +27.1 ps
   * - Hold slack, func at FF
     - +9.6 ps
     - +9.6 ps
   * - Clock skew, port registers from the mean
     - 24.8 ps, 3.7 ps
     - 24.8 ps, 3.7 ps
   * - Clock slew at TT
     - 41.8 ps
     - 41.8 ps
   * - IR drop at TT
     - 0.82%
     - 0.82%
   * - Power at TT
     - 57.5 mW
     - 57.0 mW

The four SRAMs leak 0.516 mW of the 0.558 mW at TT, from their typical-only model, so the block's
leakage fell by 4% at TT and 16% at SS while that of the standard cells fell by 37% and 34%. The
SRAM figures are estimates. Of what is left at TT, the SLVT clock tree leaks 19.3 uW. It was not
touched, because the skew stands 0.2 ps under its budget. The drc check ran on 50 of the die's 247
windows. The 4,507 swaps that were taken back were not retried one cell at a time, and 1,150 cells
never reached the last guard of 12 ps.
