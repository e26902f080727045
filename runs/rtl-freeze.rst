RTL freeze
==========

The RTL is frozen at commit d2c956c, the last change to rtl/. Run 010 signed off the routed
design built from it. From here on, a change to the RTL needs a reason from a report, a review or
a failing test, and is recorded here with its commit.

The outline is frozen with it. ``flow/config.mk`` sets ``CORE_WIDTH`` and ``CORE_HEIGHT``, and the
floorplan script prints the figures below for the frozen netlist (build/flow/floorplan.log).

.. code-block:: text

   floorplan: cells 8553.7 um2 with 11045 flops at scan area, macros 2809.0 um2
   floorplan: core 177.390 x 118.260 um, die 181.710 x 122.580 um, utilization 54.2%

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core width, height
     - 177.390 um, 118.260 um
   * - Core area
     - 20,978 um2
   * - Die width, height
     - 181.710 um, 122.580 um
   * - Die area
     - 22,274 um2
   * - Utilization with every flop at its scan flop's area
     - 54.2% at the floorplan, 56.0% routed (run 010)

Release 2.0
-----------

Release 2.0 takes the RTL again, because it is new base layers. ``DAC_FORMAT`` moved from release
1.2's patch into rtl/ at commit 4e4987d, and the trial at 1.25 GHz (run 020) met its bound with no
pipeline register added, so the RTL of release 2.0 is frozen at that commit. The outline, pins,
keep-out, SRAM places and power grid are release 1.2's and do not change. The floorplan script
gives, for the netlist synthesized at 800 ps:

.. code-block:: text

   floorplan: cells 8593.7 um2 with 11049 flops at scan area, macros 2809.0 um2
   floorplan: core 177.390 x 118.260 um, die 181.710 x 122.580 um, utilization 54.4%

From here on, a change to the RTL of release 2.0 needs a reason from a report, a review or a
failing test, and is recorded here with its commit.

Release 2.1
-----------

Release 2.1 takes the RTL again for the clock gates. The gates went into rtl/ at commit 1f00355,
and the trial (run 023) met its bounds with them: placed WNS at SS of -28.0 ps on release 2.0's
pins, against a bound of -40 ps, and every gating check positive. The RTL of release 2.1 is frozen
at that commit. The outline, pins, keep-out, SRAM places and power grid are release 2.0's. The
floorplan script gives, for the netlist with the gates:

.. code-block:: text

   floorplan: cells 8352.4 um2 with 11049 flops at scan area, macros 2809.0 um2
   floorplan: core 177.390 x 118.260 um, die 181.710 x 122.580 um, utilization 53.2%

The gates replace the enable muxes of 2,179 registers, so the cells take 1.3 points less of the
same core than release 2.0's. From here on, a change to the RTL of release 2.1 needs a reason from a
report, a review or a failing test, and is recorded here with its commit.

Changes after the freeze of release 2.1:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Each lane's delay line in halfband 1, each held lane and each SRAM's read word is a register of its own generate block, assigned to the array that the datapath reads
     - The sign-off's ``rtl`` check read the arrays written by one process for each gate as a memory, which no Liberty file holds, and failed in run 024's first sign-off; the mutant check could not model it either. The netlist and every latency are unchanged in function.
