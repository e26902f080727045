002 First placement with scan
=============================

The netlist of run 001 (``COMPOSITE_TAPS`` = 23) was taken through floorplan, scan swap, global
placement, scan stitch and detailed placement, then proved against the RTL, held to the early
sign-off checks and to the floorplan check. ``make ci-flow`` did all of it from an empty build
folder in 4 min 14 s on eight threads: synthesis 16 s, the layout stages 30 s, the equivalence
check 35 s and the early sign-off run 3 min 13 s.

Floorplan and scan
------------------

.. code-block:: text

   floorplan: cells 8761.0 um2 with 11424 flops at scan area, macros 2809.0 um2
   floorplan: core 179.280 x 119.340 um, die 183.600 x 123.660 um, utilization 54.1%
   scan_swap: 11424 flops swapped, 14 sequential cells kept

The cells kept plain are the four flops of the reset synchronizers, which have an asynchronous
reset, and the ten clock gates. The stitch made 16 chains of 708 or 709 flops on ``clk`` and one of
86 flops on ``reg_clk``. The ``scan_en`` tree reaches all 11,424 scan flops with a fanout of at
most 46.

Placement
---------

Placed cells grew from 51,970 to 53,696: 312 port buffers, about 1,380 buffers of timing-driven
placement and 9 of the repair. Utilization of cells, taps and macros over the core is 55%.

.. list-table:: Worst setup paths at SS, estimated wires, ideal clocks
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
   * - ``composite.path[1].filter_3.stage[0][2][16]``
     - ``composite.path[1].filter_3.stage[2][0][27]``
     - 1.4 ps
   * - ``halfband_1.filter.pre_sum[4][2]``
     - ``halfband_1.filter.stage[0][4][24]``
     - 10.7 ps
   * - ``composite.path[0].filter_4_even.stage[0][2][18]``
     - ``composite.path[0].filter_4_even.stage[2][0][27]``
     - 14.4 ps
   * - ``rotator_b.stage[0].u_stage.y_out[0]``
     - ``rotator_b.stage[1].u_stage.y_out[17]``
     - 15.3 ps
   * - ``halfband_1.filter.stage[0][2][9]``
     - ``halfband_1.filter.stage[2][0][27]``
     - 17.7 ps

Setup WNS is +1.4 ps with no negative slack, hold WNS +8.2 ps. The worst paths are the adder
trees of the composite halfbands and of halfband 1, and the micro-rotations of the rotators, as
the plan expected. They have little margin for the clock tree and routing, so the next runs need
the tree's skew within its 25 ps budget or an extra register in the two-level adder stages that
these paths end in.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the placed netlist with the RTL, ``scan_en`` at 0
     - equivalent, 35 s
   * - Early sign-off (lock, placement taps, exceptions, constrained, sdc)
     - PARTIAL, 5 of 5 passed
   * - Floorplan check
     - 73 passed, 0 failed
   * - Floorplan check on seven planted faults
     - all seven caught

Each of the four faults that the flow must stop at was planted by hand in a copy, and each
stopped it:

.. list-table::
   :header-rows: 1

   * - Fault
     - Where the flow stopped
   * - A port delay on a port that does not exist
     - reading the constraints for detailed placement: the query matches nothing
   * - No output delay on the DAC bus
     - detailed placement: 129 unconstrained endpoints
   * - SRAM pairs 170 um from the west edge
     - floorplan: the macro lies outside the core
   * - No global connection for VSS
     - floorplan: the power grid finds no ground net

Not run: clock tree, routing, parasitic extraction, the fast corner and the shift mode's timing.
The crossing check needs the final netlist and was not run. In the core side of the register
bridge the held address, write flag and write data are copied every cycle, without an enable from
the synchronized request, which the crossing check may not accept as a qualified crossing.
