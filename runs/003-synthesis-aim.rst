003 Synthesis aim after the change to 19 taps
=============================================

With ``COMPOSITE_TAPS`` set to 19 (commit e394f4a) the RTL was taken through the flow with the
settings of run 002. Synthesis gave 51,172 cells and placement 53,071, but setup at SS missed by
8.6 ps on two endpoints, both at the ends of the composite halfbands' adder trees:

.. list-table:: Run 003, synthesis aiming at 90% of the period
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
   * - ``composite.path[1].filter_4_odd.stage[0][2][16]``
     - ``composite.path[1].filter_4_odd.stage[2][0][27]``
     - -8.6 ps
   * - ``composite.path[1].filter_3.stage[0][3][1]``
     - ``composite.path[1].filter_3.stage[2][0][27]``
     - -6.0 ps

Synthesis had met its aim of 800 ps by its own estimate of the layout, so the loss was
in placement: the 1,400 buffers that timing-driven placement adds, scan flops in place of plain
ones, and wires that the estimate draws shorter. A miss before the clock tree leaves no room for
its skew. The aim was lowered to 85% of the period (756 ps), and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Aim
     - Synthesized cells
     - Placed cells
     - SLVT share
     - Setup WNS
     - TNS
   * - 003
     - 0.90
     - 51,172
     - 53,071
     - 5.4%
     - -8.6 ps
     - -14.6 ps
   * - 004
     - 0.85
     - 50,985
     - 52,956
     - 12.4%
     - +44.4 ps
     - 0

The tighter aim gave a slightly smaller netlist, because the tool built faster adder trees with
fewer cells and more SLVT. The SLVT share stays far under the limit of 35% and RVT at 67% of the
cells, well over 30%. The worst paths of run 004 are halfband 1's filtered lane
(``halfband_1.filter.stage[0][1][0]`` to ``halfband_1.filter.stage[2][0][27]``, +44.4 ps), the
micro-rotations of ``rotator_a`` (+48.3 ps) and the composite halfbands (+50.9 ps). Hold is +8.9 ps
with ideal clocks.

Run 004 is the current base. ``make ci-flow`` took 4 min 33 s from an empty build folder: the
placed netlist is equivalent to the RTL, the early sign-off run passes all five of its checks, and
the floorplan check passes 73 items and catches all seven planted faults.

Not run: clock tree, routing and the fast corner. The slack above rests on estimated wires and
ideal clocks.
