006 Global route
================

The clock tree of run 005 was routed globally on M2 to M7 (clocks on M4 to M7), with 25% of every
layer kept back for the detailed router. Setup, hold and slew were then repaired on the global
routes, and the changed nets routed again. The stage takes 20 s.

.. code-block:: text

   global_route: slow corner, setup 15.9 ps, hold 27.7 ps
   global_route: fast corner, setup 271.3 ps, hold 10.0 ps

The first pass of the router overflowed by 2,370 tracks on 832 gcell edges. It cleared that in
three rounds and ended with no overflow and 311,437 um of wire. To see
where the first pass crowded, the tree was routed once more outside the flow with no rounds of
repair. Its 31 overfull gcell edges lie in two rows across the FIR's third, at y = 47.3 um and
y = 79.2 um, where the via stacks from the M5 straps up to the M8 straps take M6 and M7 tracks
(the M8 straps stand at those heights), and one edge each at x = 114, 129 and 142 um in the
composite halfbands. None lies at the east edge beside the keep-out, where the DAC register and the
adder trees of the filtered lanes end. The tightest area after routing is just east of the north
SRAM pair (85%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold at SS
     - Hold at FF
     - Overflow
     - Cells
   * - Clock tree (run 005)
     - +32.2 ps
     - +27.5 ps
     - +10.0 ps
     - 
     - 53,775
   * - Global routes, repaired
     - +15.9 ps
     - +27.7 ps
     - +10.0 ps
     - 0
     - 54,094

Global routes cost 16 ps of setup against the estimate after the tree. The repair added 319
hold buffers. No setting was changed: with no overflow and setup met, detailed routing was started
(run 007).
