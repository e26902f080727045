023 Trial of the clock gates
============================

Run 023 is the first build of release 2.1: release 2.0's function with the SRAMs and the sub-rate
register banks behind clock gates (commit 1f00355), synthesized with the 1.25 GHz constraints and
placed on release 2.0's floorplan with scan flops, spare cells, OCV and uncertainty in. The flow
places each bank gate at the centre of the pins that it clocks before detailed placement.

The first placement let global placement place the pins by their loads, as every earlier release
did, and they moved off release 2.0's places (the abstract's pins differed). The flow now fixes each
pin at release 2.0's place from the floorplan on (``flow/pins.tcl``), and the trial was placed again.
Both placements are given below. The second is the trial's result.

Gates and registers
-------------------

The RTL has 41 gates, 31 of them new: one for each SRAM and 27 for register banks. The bank gates
replace the enable muxes of 2,179 registers, so synthesis gives 1,951 fewer cells and 2.3% less
area. The register count does not change.

.. list-table:: Synthesis and placement against release 2.0 (run 020)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1, pins by loads
     - Release 2.1, release 2.0's pins
   * - Synthesized cells, registers
     - 51,556, 11,053
     - 49,605, 11,053
     - the same netlist
   * - Synthesized area
     - 10,540.1 um2
     - 10,298.8 um2
     - the same netlist
   * - Clock gates
     - 10
     - 41
     - 41
   * - Placed cells, spares included
     - 53,971
     - 52,004
     - 51,985
   * - Utilization at the floorplan, at placement
     - 54.4%, 56%
     - 53.2%, 55%
     - 53.2%, 55%
   * - Placed setup WNS at SS, TNS
     - -15.7 ps, -125.8 ps
     - +20.4 ps, 0
     - -28.0 ps, -44.3 ps
   * - Placed hold WNS at SS
     - +8.5 ps
     - +9.6 ps
     - +10.7 ps
   * - Worst gating check at SS (setup, hold)
     -
     - +294.2 ps, +92.1 ps
     - +238.5 ps, +97.5 ps

With release 2.0's pins three endpoints are short, all behind one register of the composite
halfband (path 0, ``filter_3.stage[0][2][0]`` to three bits of ``stage[2][0]``), whose fan-out
placement spread further than before. The repair after the clock tree closes them (+23.1 ps at SS
after the tree). The other worst paths are release 2.0's, the composite halfbands' pre-adders into
the first adder level, now all positive.

.. code-block:: text

   timing: summary, setup_wns_ps -28.0, setup_tns_ps -44.3, hold_wns_ps 10.7, gating_worst_ps 97.5

Gating checks
-------------

The timing stage lists the setup and hold slack at the enable of every gate at SS, with ideal
clocks. Every check is positive. With release 2.0's pins setup has 238 ps at least, at the FIR's
sample-line gates, whose enable (``slot_end``) is a few gates from the slot counter, and the SRAM
gates, whose enable comes from the loader's state and the synchronized request, have 328 ps. Hold
has 97 ps at least, at halfband 1's delay-line gates, whose enable is a register output.

.. code-block:: text

   gating checks: gate, setup slack, hold slack (ps)
   fir.history_b_gate.u_cell                             238.5    307.1
   fir.history_a_gate.u_cell                             245.9    300.5
   loader.g_memory\[2\].u_sram.u_gate.u_cell             328.0    250.0
   halfband_1.g_history\[0\].history_gate.u_cell         604.4     97.5

Clock tree
----------

The first tree (pins by loads) put the registers 18 ps later than release 2.0's (CTS estimate,
mean 258.6 ps against 240.4 ps). Every branch behind a bank gate had a BUFx24 between the ICGx1 and
its leaves, one stage more than a free branch, and the builder delayed the free branches to match
with chains of single-load buffers. Moving the band gates, or a smaller cluster diameter, changed
the estimate by 0 to 4 ps. With the bank gates sized up to ICGx3 before the tree is built, the mean
came back to 239.5 ps (ICGx5: 245.2 ps). The SRAM gates keep the ICGx1, since each drives only its
driver. The flow keeps ICGx3.

With release 2.0's pins the tree needed more work, which run 024 records.

The SRAM taps first found no tap at depth 2 or 3 that put SRAM 0 near its aim, so the taps may be
one level higher (depth 1 to 3) and up to 120 um away. Routed, the pins then came out from 4 ps
later to 17 ps earlier than the CTS estimate put them, the most for the longest tap wires, in three
layouts (run 024). The estimate aims at -25 ps, and the own check judges the pins at -30 +/- 10 ps.

Power of the first routed layout
--------------------------------

The first routed and recovered layout (pins by loads, ICGx3 bank gates) meets every power goal in the
sign-off's power check (workload at TT, extracted wires). The SRAMs' clock pins lose the stand-in
view's energy on idle edges, and the registers and the tree lose the held banks' clock.

.. list-table:: Power by group in the sign-off's power check, recovered
   :header-rows: 1

   * - Group
     - Release 2.0 at 1.25 GHz (run 022)
     - Run 023 at 1.25 GHz
     - Goal
     - Release 2.0 at 1.125 GHz
     - Run 023 at 1.125 GHz
     - Goal
   * - Total (``power_mw``)
     - 62.56 mW
     - 44.92 mW
     - 48.0 mW
     - 57.69 mW
     - 41.79 mW
     - 44.5 mW
   * - Registers (``sequential_power_mw``)
     - 21.19 mW
     - 18.61 mW
     - 19.3 mW
     - 19.37 mW
     - 17.03 mW
     - 17.7 mW
   * - Clock network (``clock_power_mw``)
     - 7.77 mW
     - 6.63 mW
     - 7.5 mW
     - 7.05 mW
     - 6.02 mW
     - 6.8 mW
   * - SRAMs (``macro_power_mw``)
     - 19.97 mW
     - 6.53 mW
     -
     - 18.63 mW
     - 6.53 mW
     -
   * - Logic (``combinational_power_mw``)
     - 13.63 mW
     - 13.16 mW
     -
     - 12.64 mW
     - 12.22 mW
     -
   * - Leakage (``leakage_power_mw``)
     - 0.561 mW
     - 0.568 mW
     - 0.600 mW
     - the same
     - 0.568 mW
     - 0.600 mW

RTL freeze
----------

The trial met its bounds (placed WNS no worse than -40 ps, every gating check positive) with the
RTL of commit 1f00355 on release 2.0's pins, so release 2.1's RTL is frozen there
(runs/rtl-freeze.rst).

What was not checked
--------------------

Timing and gating checks at placement are at SS only, with ideal clocks. The power above is of the
first layout, whose pins were not release 2.0's and whose tree was changed after it, so the release
figures are run 024's. The clock-tree trials were judged on routed layouts that were not recovered.
