020 Trial at 1.25 GHz
=====================

Run 020 is the first build of release 2.0: release 1.2's function with ``DAC_FORMAT`` in rtl/
(commit 4e4987d), synthesized with the 1.25 GHz constraints and placed on release 1.2's floorplan
with scan flops, spare cells, OCV and uncertainty in. Synthesis aims at 85% of the 800 ps period
(680 ps), as it aimed at 85% of 888.9 ps before. Nothing else in the flow changed.

The trial's rule was to add pipeline registers only on feed-forward paths that the placed report
shows short, and to repeat until the placed WNS at SS is no worse than -40 ps (5% of the period).
The first placement already met that bound, so no stage was added, no latency moved, and the
package, the model and the vectors keep release 1.2's latencies.

.. code-block:: text

   synthesis: cells 51556, registers 11053, area 10540.1 um2, worst slack -72.3 ps (ideal clocks,
              wires by fan-out, before any repair)
   placement: setup_wns_ps -15.7, setup_tns_ps -125.8, hold_wns_ps 8.5 (SS, estimated wires,
              ideal clocks); utilization 55.9%

Twenty endpoints are short, all by 16 ps or less. Each is a feed-forward path from a pre-adder
register to the first register of an adder tree, except two paths into the first micro-rotation of
each rotator:

.. list-table:: Short paths of the placed design at SS
   :header-rows: 1

   * - Path
     - Endpoints
     - Worst slack
   * - Composite halfband, path 0, ``filter_3.pre_sum[4]`` to ``stage[0][4]``
     - 4
     - -15.7 ps
   * - Composite halfband, path 0, ``filter_4_odd.pre_sum[4]`` to ``stage[0][4]``
     - 8
     - -14.9 ps
   * - Composite halfband, path 1, ``filter_4_even`` and ``filter_3``, the same stage
     - 5
     - -9.6 ps
   * - Rotator A, micro-rotation 0 to 1
     - 1
     - -8.0 ps
   * - Halfband 1, ``pre_sum[4]`` and ``pre_sum[5]`` to ``stage[0]``
     - 2
     - -4.6 ps
   * - Rotator B, ``start_z`` to micro-rotation 0
     - 1
     - -1.4 ps

The worst path runs 749 ps from the pre-adder register through two carry chains, the coefficient's
shifted partial sums and the first adder of the tree, into a register that has 733 ps. A register
between the two chains would add a rank as wide as the first stage of every composite filter (840
flops in the register record), most of the 1,000 that the grade may add, while the repair after the
clock tree sizes and swaps the few cells that these paths need. The expected stages of the plan,
in the rotators' gain correction and the halfbands' pre-adders, were not needed: no path through
the gain correction is short at all.

Registers and cells
-------------------

.. list-table:: Against release 1.2's base (run 017)
   :header-rows: 1

   * - Figure
     - Release 1.2 base
     - Run 020
   * - Registers (``scripts/spare_cells.py``, spares aside)
     - 11,045
     - 11,049

The placed design has 73.8% of its cells in RVT, 20.5% in LVT and 5.7% in SLVT. The four added
registers are ``DAC_FORMAT``, the format in effect and the port reset's two-flop
synchronizer, which release 1.2 added on spare cells. The grade adds no register of its own.

Power at the placement
----------------------

The sign-off's power check reads extracted wires and stopped on the placed DEF ("extraction found
no routed net"), so the power of the workload at 1.25 GHz was taken on the routed layout of the
same netlist, which the flow reaches from the placement in three minutes (run 021). The base drew
62.71 mW and the recovered design 62.56 mW, against the budget of 65.8 mW (energy 50.1 pJ a cycle).
By group, from the sign-off's power check on the recovered design: SRAMs 19.97 mW, registers
21.19 mW, clock network 7.77 mW, combinational logic 13.63 mW. The grade adds no register, so the
budget's 2 mW for added registers is not drawn on.

RTL freeze
----------

The RTL of release 2.0 is frozen at commit 4e4987d (runs/rtl-freeze.rst). The routed design of
this netlist met 800 ps with +27.9 ps of setup at SS (run 021).
