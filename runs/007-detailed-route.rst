007 Detailed route
==================

The first detailed route (run 007, on commit 95c1995, whose RTL came before that of runs 005 and
006) stopped before routing anything: it found no access point for 278 pins of the two north SRAMs,
and named pins that lie on no track of their layer as the cause (the message is in
``tools/README.rst``).

Every signal pin of the two north SRAMs was off the M4 tracks. The pins sit at y = 38.172 um and
above in the macro, on a 0.048 um grid, and the M4 tracks start at 0.012 um with the same pitch.
With the bottom of the pair at 78.42 um (flush with the top of the frozen core) the pins fell
0.036 um off the tracks. The south pair, at 2.16 um, was on them. The floorplan now snaps each pair
onto the tracks, which puts the north pair at 78.384 um, 0.036 um below the top of the core, and
the floorplan check takes a pair within one M4 track of its edge as flush. The outline did not
change.

With that the whole flow was run again from the floorplan (run 008, on commit e8d1e72). The
detailed route took 20 s and left no violation, with 217,483 um of wire and 452,905 vias:

.. code-block:: text

   detail_route: slow corner, setup 19.3 ps, hold 27.4 ps
   detail_route: fast corner, setup 281.8 ps, hold 9.7 ps
   detail_route: 0 router markers

After the route the stage extracts the wires and repairs hold and setup on them, with 5 ps of hold
margin. Here nothing needed it. The fill stage then placed 304,291 filler cells, and the final
database, DEF, netlist and parasitics were written. No signal wire lies on M1, and none above M7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold at SS
     - Hold at FF
     - Router markers
     - Antenna violations
   * - Global routes (run 006)
     - +15.9 ps
     - +27.7 ps
     - +10.0 ps
     - 
     - 
   * - Detailed route, extracted
     - +19.3 ps
     - +27.4 ps
     - +9.7 ps
     - 0
     - 0

What went wrong on the way: the first reports of the fill stage showed hold at the fast corner
at -8 ps to -18 ps on the SRAM write data and two scan inputs. They were timed without any
wire, because the extraction of this tool hands nothing to the timer by itself. The stage now
writes the SPEF and reads it back before it reports, and the figures above are from that. ASAP7 has
no antenna rules, so the antenna count says nothing.
