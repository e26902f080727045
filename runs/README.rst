Runs
====

``runs.csv`` has one row for each run of the flow that decided something, failed ones included.
A run that decided something also has a short record here, named by its number.

.. list-table:: Columns of runs.csv
   :header-rows: 1

   * - Column
     - Meaning
   * - run
     - number of the run and of its record
   * - date, commit
     - when the run was made, and the commit of the RTL and scripts it used
   * - stage
     - last stage that the run reached
   * - wns_ps, tns_ps, hold_ps
     - worst and total negative setup slack and worst hold slack at SS, in ps; placed stages use
       estimated wires and ideal clocks, the clock tree estimated wires, global routes their own
       estimate, and routed and sign-off stages extracted wires
   * - overflow
     - global routing overflow, once routing is reached
   * - drc
     - router DRC markers, once routing is reached
   * - area_um2
     - cells, taps and macros; for a synthesis run, the Liberty area of its netlist
   * - cells
     - standard cells without taps and fill

An empty field was not measured at that stage.

.. list-table:: Records
   :header-rows: 1

   * - Run
     - Record
   * - 001
     - ``001-first-synthesis.rst``: cell count of the first RTL, and the choice of COMPOSITE_TAPS
   * - 002
     - ``002-first-placement.rst``: first placement with scan, its timing and checks
   * - 003, 004
     - ``003-synthesis-aim.rst``: setup missed after the change to 19 taps, and the synthesis aim
       lowered to 85% of the period
   * - 005
     - ``005-clock-tree.rst``: the clock trees, the SRAMs on the register tree, the root moved to the
       middle, and repair at both corners
   * - 006
     - ``006-global-route.rst``: global route with no overflow, and where its first pass crowds
   * - 007, 008
     - ``007-detailed-route.rst``: the north SRAMs' pins off the M4 tracks, and the clean route after
       the floorplan put them on
   * - 009, 010
     - ``009-first-signoff.rst``: the first sign-off (structure and DRC failed) and the second, which
       passed
   * - freeze
     - ``rtl-freeze.rst``: the commit at which the RTL and the outline are frozen
   * - 011
     - ``011-leakage-recovery.rst``: threshold swaps on the routed database, and the sign-off of the
       recovered design
   * - 012
     - ``012-release.rst``: the release run of version 1.0 from a fresh clone, its worst paths, and
       four further DRC draws
   * - 013 to 015
     - ``013-clock-tree.rst``: the clock tree without SLVT, each SRAM on its own leaf driver 30 ps
       ahead of the registers, BUFx12f leaves and a double-spaced trunk, and the sign-off of both
       configurations
   * - 016
     - ``016-release.rst``: the release run of version 1.1 from a fresh clone, its worst paths, and
       eight further DRC draws
   * - 017
     - ``017-spare-cells.rst``: the base of release 1.2, with 33 clusters of spare cells in the base
       layers, and its sign-off beside release 1.1's figures
   * - 018
     - ``018-eco.rst``: the metal-only ECO that adds ``DAC_FORMAT`` on the spare cells, its three
       attempts, and the sign-off of the ECO'd design
   * - 019
     - ``019-release.rst``: the release run of version 1.2 from a fresh clone, its worst paths, and
       the DRC draws on its GDS
   * - 020
     - ``020-trial-1g25.rst``: the trial at 1.25 GHz, whose first placement met the trial's bound
       with no pipeline register, and the RTL freeze of release 2.0
   * - 021
     - ``021-full-flow.rst``: the layout of release 2.0 closed at 1.25 GHz, the SRAM clock taps
       estimated on M5, the density beside the keep-out, and the sign-off of all four
       configurations against release 1.2
   * - 022
     - ``022-release.rst``: the release run of version 2.0 from a fresh clone, its worst paths, its
       memory peak, and the DRC draws on its GDS
