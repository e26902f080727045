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

Cells that drive a clock net (the clock buffers, all SLVT, and the clock gates) keep their
threshold. The skew of ``clk`` is 24.8 ps against its budget of 25 ps, and a slower buffer on one
branch would move it past that. Flops are swapped like any other cell. The clock tree check reads the
same arrivals after the swaps as before them.

Results
-------

.. list-table:: Vt mix and leakage before and after recovery (``scripts/vt_leakage.tcl``)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Target
   * - RVT cells
     - 72.4%
     - 88.7%
     - at least 30%
   * - LVT cells
     - 18.5%
     - 7.4%
     -
   * - SLVT cells
     - 9.1%
     - 3.9%
     - at most 35%
   * - Leakage at TT
     - 0.582 mW
     - 0.558 mW
     -
   * - Leakage at SS
     - 0.994 mW
     - 0.830 mW
     -

Of the 54,094 cells, 9,780 changed threshold: 6,941 from LVT to RVT, 1,870 from SLVT to RVT and
969 from SLVT to LVT. The four SRAMs leak 0.516 mW, from their typical-only model, at both corners,
so the whole block's leakage falls little. The standard cells alone leak 66.8 uW before and 41.9 uW
after at TT (37% less), and 0.478 mW before and 0.314 mW after at SS (34% less). Of the 41.9 uW
left at TT, the SLVT clock tree leaks 19.3 uW and the SLVT cells on the critical paths 13.0 uW.
The SRAM figures are estimates.

.. list-table:: Sign-off of the base and the recovered design (runs/010 and runs/011)
   :header-rows: 1

   * - Figure
     - Base
     - Recovered
   * - Setup slack, func at SS
     - +22.2 ps
     - +14.8 ps
   * - Hold slack, func at SS
     - +27.2 ps
     - +27.1 ps
   * - Hold slack, func at FF
     - +9.6 ps
     - +9.6 ps
   * - Clock skew of ``clk`` at SS
     - 24.8 ps
     - 24.8 ps
   * - Leakage at TT, sign-off's power check
     - 0.587 mW
     - 0.560 mW

Sign-off configuration
----------------------

``signoff/duc_recovered.toml`` includes the locked limits of the base design, so the recovered
design is held to the same limits, and names its own files: the recovered DEF and GDS, with the
synthesized netlist of the base design. Its ``[frozen]`` table compares the recovered DEF with
``build/flow/final.def`` and allows only changes of cell size or threshold. Every cell must keep
its place, and the pins, the outline and the wires and vias on M1 to M9 must stay as they are. A
goal holds the leakage at TT, as the power check computes it, under 0.575 mW, which is 2% below the
base design's 0.587 mW.
