001 First synthesis and the choice of COMPOSITE_TAPS
====================================================

The first complete RTL (commit 1b59a62, ``COMPOSITE_TAPS`` = 23) was synthesized at the slow
corner with RVT first and LVT and SLVT allowed, registers kept as written, and the tool aiming at
90% of the 888.89 ps period. It took 16 s on eight threads and gave 51,970 cells, 11,428 of
them registers, with a Liberty area of 10,680 um2 (macros included). By the synthesis estimate of
the layout the period was met with 89 ps to spare.

The count is 4% over the planned size of about 50,000 cells. To find the value of
``COMPOSITE_TAPS`` nearest 50,000 placed cells, the same RTL was synthesized with the package
set to each allowed length, in copies outside the repository, and each netlist was taken through
the flow to detailed placement with the same settings. Placed cells include the port buffers and
the buffers of timing-driven placement and repair, and leave out taps.

.. list-table::
   :header-rows: 1

   * - COMPOSITE_TAPS
     - Synthesized cells
     - Registers
     - Placed cells
     - Core (um)
     - Placed WNS at SS
   * - 19
     - 50,858
     - 11,094
     - 52,764
     - 177.390 x 118.260
     - +24.8 ps
   * - 23
     - 51,970
     - 11,428
     - 53,696
     - 179.280 x 119.340
     - +1.4 ps
   * - 27
     - 52,973
     - 11,794
     - 54,930
     - 181.008 x 120.420
     - -7.4 ps
   * - 31
     - 55,094
     - 12,160
     - 57,029
     - 183.114 x 122.040
     - -18.7 ps

One step of four taps moves the placed count by about 1,000 to 2,100 cells, and placement adds
about 1,800 cells to the synthesized count (312 port buffers and about 1,400 buffers of
timing-driven placement). Every length stays above 50,000.

The recommended value is ``COMPOSITE_TAPS`` = 19, with 52,764 placed cells, 5.5% over the planned
size. The slacks are of placement with estimated wires and ideal clocks, and a different seed moves
them by 1 to 2% of the period, so they do not rank the four lengths.

Not checked here: the netlists of 19, 27 and 31 taps were not proved equivalent or signed off, and
the testbench was not run on them.
