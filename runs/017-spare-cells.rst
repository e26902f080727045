017 Spare-cell base
===================

Run 017 builds the base of release 1.2: the full flow on the frozen RTL (d2c956c) with spare cells
in the base layers, at commit b280028. From that commit on, rtl/ and the flow scripts stay as they
are. The spare cells are placed after global placement by ``flow/spare_cells.tcl``, in 33 clusters
of 17 RVT cells on a 7 x 5 grid (doc/floorplan.rst, Spare cells), and their 66 flops are stitched
into the chains before detailed placement. The clock tree, routing, recovery and their settings are
those of release 1.1.

The first grid, a pitch of 26 um with clusters only moved sideways off the SRAMs and the keep-out,
dropped five points and left two registers 20.1 um from a cluster, so ``scripts/spare_cells.py``
failed on it. Moving a cluster also up or down, within half a pitch, kept 33 of the 35 points, and
the farthest register is then 17.1 um from a cluster.

.. code-block:: text

   spare_cells: grid of 7 x 5, pitch 25.34 x 23.65 um
   spare_cells: no room near grid point 1,0
   spare_cells: no room near grid point 1,4
   spare_cells: 33 clusters, 2 grid points dropped, 561 spare cells
   spare_cells: 561 spare cells in 33 clusters, 66 flops, 73.6 um2, 1.02% of 54864 cells
   spare_cells: pass  every one of 11045 registers within 20 um of a cluster (farthest 17.1 um, ...)
   spare_load: 561 spare cells, leakage 0.076 uW at TT (0.01% of the design's 540.3 uW)
   spare_load: 561 spare cells, leakage 0.936 uW at SS (0.13% of the design's 735.3 uW)
   spare_load: 66 spare flops load the clock tree with 31.4 fF

Both configurations were signed off on this build: ``duc`` with SIGNOFF PASS (29 checks), and
``duc_recovered`` with every check passed but ``rebuilt``, since the hand-off views of release 1.2
come from the ECO'd design and the recovered configuration no longer lists them. The recovery ran
with release 1.1's guards. Its setup and hold at sign-off (+13.9 ps and +9.7 ps) leave the ECO's
margins of +10 and +5 ps, and the ECO loads no critical net (run 018), so no larger guard was
needed.

.. list-table:: Base against release 1.1 (sign-off and own checks; recovered design unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 015, 016)
     - Base (run 017)
   * - Standard cells placed
     - 54,393
     - 54,860 (561 spares)
   * - Cell area, utilization
     - 8,901.5 um2, 56.2%
     - 8,973.0 um2, 56.5%
   * - Skew of ``clk`` over registers at SS
     - 13.8 ps
     - 13.2 ps
   * - Insertion delay at SS
     - 239.2 ps
     - 227.8 ps
   * - SRAM clock pins from the registers' mean at SS
     - -27.5 to -33.3 ps
     - -27.9 to -32.6 ps
   * - Port registers from the mean
     - 5.4 ps
     - 5.2 ps
   * - Clock cells
     - 473 LVT, 10 RVT
     - 486 LVT, 10 RVT
   * - Setup at SS, routed / recovered
     - +28.4 / +14.0 ps
     - +26.0 / +13.9 ps
   * - Hold at FF, recovered
     - +9.9 ps
     - +9.7 ps
   * - Hold buffers (ahead of SRAM inputs, elsewhere)
     - 1,099 (19, 1,080)
     - 992 (43, 949)
   * - Vt mix after recovery (RVT, LVT, SLVT)
     - 87.5%, 10.2%, 2.3%
     - 87.7%, 10.1%, 2.2%
   * - ``leakage_power_mw`` (goal 0.550)
     - 0.541 mW
     - 0.541 mW
   * - Leakage at TT and SS, SRAMs included (timer)
     - 0.541 and 0.737 mW
     - 0.540 and 0.736 mW
   * - ``power_mw`` (goal 57.04), clock power
     - 56.74 mW, 6.77 mW
     - 56.96 mW, 6.95 mW
   * - IR drop
     - 0.75%
     - 0.75%
   * - Scan chains on ``clk``
     - 684 to 685 flops
     - 689 to 690 flops

Power rose by 0.22 mW, most of it clock power: the tree gained 13 LVT buffers and 66 flops' clock
pins. What failed or went unchecked: the recovered configuration's ``rebuilt`` check, by design, and
the DRC deck's windows beyond the 50 that each run draws.
