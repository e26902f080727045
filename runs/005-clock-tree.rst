005 Clock tree and repair at both corners
=========================================

The placed design of commit e8d1e72 (52,946 cells, setup +40.4 ps at SS on estimated wires and
ideal clocks) was given its clock trees by ``flow/cts.tcl``. The tree builder used SLVT buffers of
sizes 12f, 16f and 24, clusters of up to 30 sinks within 40 um, clock wires estimated on M5, and a
skew limit of 20 ps. The four SRAM clock pins were taken off the clock before the tree and hung
after it on the leaf net of the nearest register of the same free-running clock net. The root
buffer was then moved to the middle of the core. The constraints were read again with the tree in
place, so that the port budgets count from the mean clock arrival, and setup and hold were repaired
with the slow and fast libraries loaded (margins 5 ps and 10 ps). The stage takes 31 s.

.. code-block:: text

   cts: root clkbuf_0_clk moved from 94.6 49.7 to 90.8 61.3 um
   cts: loader.g_memory\[0\].u_sram.u_macro clock on clknet_leaf_31_clk, 25.1 um away
   cts: slow corner, setup 32.2 ps, hold 27.5 ps
   cts: fast corner, setup 252.2 ps, hold 10.0 ps

The tree of ``clk`` has 443 buffers and a latency of 186.0 to 198.1 ps at the slow corner by the
tree builder's own estimate, with 12.2 ps of skew and at most 29.0 ps of slew at a register. The
tree of ``reg_clk`` has 4 buffers and 1.0 ps of skew. The repair added 505 hold buffers.

The first try hung the SRAM of ``loader.g_memory[1]`` on a leaf of ``reg_clk``, because it took
the nearest register of any clock. It was stopped, and the script now takes only the registers that
share the SRAMs' own clock net before the tree, so no gated branch and no other clock can be
chosen. The root that the tree builder placed at the centre of the sinks (about 10 um east and
7 um south of the middle of the core) is moved to the middle, as the plan asks, and legalized by
the detailed placement after repair. The tree then still met its skew limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold at SS
     - Hold at FF
     - Cells
     - Area (um2)
   * - Placed, ideal clocks
     - +40.4 ps
     - 
     - 
     - 52,946
     - 11,570
   * - Tree built, before repair
     - +32.2 ps
     - 
     - -27.6 ps
     - 
     - 
   * - Repaired
     - +32.2 ps
     - +27.5 ps
     - +10.0 ps
     - 53,775
     - 11,723

The SRAM of ``loader.g_memory[0]`` hangs on a leaf 25 um away, since the nearest free-running
register stands that far from its clock pin in the north-west corner. Its clock arrives
later than the others, which costs hold at its write data inputs (run 007).

Not checked here: clock slew at the typical corner and the arrival at the port registers, which
sign-off measures on extracted wires (run 008).
