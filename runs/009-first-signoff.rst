009 First sign-off of the routed block
======================================

The first whole run of ``signoff run signoff/duc.toml`` (run 009) took the routed design of commit
95c1995, both modes and every check, in 24 minutes on eight threads. It failed three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 102 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  drc          3 of 6 items passed, 1309 s
           fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at (18.19, 83.05) in duc, ...
           fail rule/M6.W.2: 169 of 'Max. vertical width of M6 : 640nm' at (13.96, 79.76) in duc, ...
           fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (16.66, 84.38) in duc, ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL duc (not signed off): 26 passed; failed: structure, drc, record

Timing passed at every corner in both modes. Midway through the run a new RTL commit was taken
through the flow, which rewrote the DEF and the GDS, so the checks that ended after about
13 minutes (routing, drc, ir, rtl, mutants) may have read the newer layout. Their failures were
diagnosed all the same, and run 010 repeats everything on one layout.

Causes and fixes:

- ``reg_addr[1:0]`` are read by nothing, because the interface ignores the low bits of the byte
  address. They are listed under ``[[allow]]`` in ``signoff/duc.toml`` with that reason.
- M4.S.2 lay at the pin edges of the two north SRAMs. The GDS carried the SRAM's LEF pins, and
  each signal pin (0 to 0.024 um from the macro edge) stands 0.024 um from the SRAM's own supply
  stripe on M4 (from 0.048 um), so every wire that meets a pin broke the 40 nm rule. The SRAM has no
  layout in the kit. The GDS merge now leaves its cell empty, as a black box, and the lvs check takes
  it by its LEF pins.
- M6.W.2 and V7.M7.EN.1 lay on the via stacks from the M5 straps to the 1.6 um M8 straps. A stack of
  20 rows of cuts gave M6 pads 1.54 um tall, against 0.64 um at most, and where the V6 and V7 arrays
  had different row counts the last V7 cut lost its M7 enclosure. The stacks are now held to eight
  rows of cuts (``-max_rows 8``), which gives pads 0.60 um tall and equal arrays. IR drop stays far
  under its limit.
- record needs a row in ``runs/signoff.csv``, which run 010 wrote with ``--record``.

A run of drc and lvs alone on the new layout then passed both in 12 minutes. Run 010, the whole
run again on commit e8d1e72 with the fixes, passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 259 s
   PASS  clocks       16 of 16 items passed, 900 s
   PASS  ir           2 of 2 items passed, 1161 s
           note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 17 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1314 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   SIGNOFF PASS duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Setup slack, func at SS
     - +25.3 ps
     - +22.2 ps
   * - Hold slack, func at FF (worst)
     - +7.8 ps
     - +9.6 ps
   * - Hold slack, func at SS
     - 
     - +27.2 ps
   * - Clock slew at TT
     - 
     - 41.8 ps
   * - Port registers from the mean arrival
     - 
     - 4.0 ps
   * - IR drop at TT
     - 0.63%
     - 0.82%
   * - DRC rules broken beyond a stock block's
     - 3
     - 0
   * - Router violations
     - 0
     - 0
   * - Utilization
     - 
     - 56.0%
   * - Power at TT
     - 57.6 mW
     - 57.5 mW

``make signoff`` then repeated the whole run, with the project's own checks on the routed design
after it, in 27 minutes: ``SIGNOFF PASS duc: 29 passed``, the record check included, and every own
check passed.

.. code-block:: text

   check_floorplan: pass  no signal routing on M1 to M5 in the keep-out (0 found)
   check_floorplan: pass  signal routing on M7 and below (0 shapes above)
   check_floorplan: 77 passed, 0 failed
   clock_tree: 10965 sinks of clk, arrival 182.8 ps (halfband_1.saturated_a$_DFF_P_) to 207.5 ps (loader.g_memory[0].u_sram.u_macro), mean 188.7 ps
   clock_tree: insertion delay 207.5 ps (budget 250), skew 24.8 ps (budget 25)
   clock_tree: 196 port registers, furthest -3.7 ps from the mean (dac.dac_data[25]$_SDFF_PP0_), target 30
   vt_leakage: 54094 cells, RVT 72.4%, LVT 18.5%, SLVT 9.1%
   vt_leakage: leakage at TT 0.5820 mW
   vt_leakage: leakage at SS 0.9940 mW

Each was seen to fail on a bad input: ``scripts/clock_tree.tcl`` on a copy of the netlist with the
clock pin of ``dac.dac_data[25]`` on the ``clk`` port (skew 190.4 ps, that register 171.5 ps
before the mean), ``scripts/vt_leakage.tcl`` on a copy with every RVT cell turned SLVT (SLVT 81.5%),
and ``scripts/check_floorplan.py --routed`` on nine planted faults, among them a signal wire on M3
in the keep-out and one on M8.

The skew of 24.8 ps is within 0.2 ps of its budget, and the latest sink is the SRAM of
``loader.g_memory[0]``, hung on a leaf 25 um away (run 005). The Vt mix and leakage are those
before leakage recovery. The SRAM has only a typical view, so the
paths through it, its power and the IR drop are estimates. The drc check ran on 50 of 247 windows
of the die.
