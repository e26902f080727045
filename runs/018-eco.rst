018 Metal-only ECO: DAC_FORMAT on spare cells
=============================================

Run 018 makes the functional change of release 1.2, `DAC_FORMAT` (Mallorca-DUC plan, DAC format),
on the recovered base of run 017 without new base layers. ``make eco`` applies
``eco/dac_format.patch`` to a copy of the sources, synthesizes the patched RTL as the reference,
and runs ``flow/eco.tcl`` on the recovered database. The script finds each net that the change
reads by evaluating candidate nets through the cells' Liberty functions against the named
registers behind them, and takes the nearest free spare of each kind that the change needs. The
changed nets are then routed by ``flow/eco_route.tcl`` from a DEF in which every other net is held
as special wiring, and ``scripts/eco_splice.py`` puts their wires back into the edited DEF and checks
that no other net changed.

The change took 28 of the 561 spares: four flops (the written bit, the format in effect and the
two stages of the port reset's synchronizer, each named after its register in the reference
netlist), 16 gates, and eight XOR or XNOR gates at the sign bits of the DAC register, the nearer
kind for each word. It changed 63 nets and added 1,562 um of wire with 1,029 vias.

.. code-block:: text

   eco: CONTROL write enable is net _035688_, setup slack 419.5 ps (1 candidates)
   eco: update strobe, inverted is net _035583_, setup slack 96.4 ps (2 candidates)
   eco: core reset, inverted is net net1408, setup slack 327.9 ps (6 candidates)
   eco: access done is net net1201, setup slack 241.9 ps (2 candidates)
   eco: spare_2_3_flop_1 is now updates.offset_binary$_DFFE_PP_
   eco: used spare_6_2_xnor2 (XNOR2x1_ASAP7_75t_R) for sign of dac.dac_data\[15\]$_SDFF_PP0_, farthest pin 25.7 um
   eco_route: held 59811 nets as special wiring, 892163 shapes
   eco_route: 0 violations in the routed design without the rule blockages
   eco_splice: 60052 other nets compared, 0 differ, 0 faults

Attempts
--------

Each attempt was judged on the flow's own timing of the ECO'd layout (``eco_final``), then in
sign-off.

#. The first script tapped the update strobe and the register port's access request where they
   were found. The strobe also starts the FIR's swap and its clock gate enables, and rerouting it
   to a far cluster cost 136 ps: setup -136.5 ps at SS. The format in effect now sits beside the
   strobe and takes the inverted strobe, whose only load was one inverter, and inverts it again
   in a spare.
#. The access request (an AND5 of the handshake, window and reset state, +17.6 ps in the base)
   lies on the read data's critical path, and one more load on it left +4.8 ps. Forming it again
   from its registers' outputs was worse (-36.3 ps), because the nearest free NOR2 was 54 um from
   the synchronized request's flop. The read-back term now takes the read data register's
   buffered access-done enable (+241.9 ps in the base) with no second window read in flight, which
   equals a register access whenever the ``CONTROL`` decode is true. Each tapped net is chosen
   among those with the right function by its setup slack. Setup came back to +9.9 ps, the base's
   own worst path.
#. Sign-off then showed three faults. The format's flop drove 125 um of wire to the east edge and
   left a slew of 335 ps against 320 ps at two pins, so a spare ``BUFx4`` beside it now drives the
   long way. The gate-level run of ``test=dac_format`` lost offset binary in a core reset alone
   (cycle 2903, 0x0000 for 0x8000): the second synchronizer stage took the first stage's inverted
   output, so the clear ran on the core reset alone. A spare inverter between the stages mends it.
   And equivalence left nine registers unproved, because the spare flops' names matched no
   register of the reference netlist. The flops now take the reference's register names; cell,
   place and wires stay, and ``[frozen]`` still passes.

Result
------

The ECO'd design signs off as ``duc_eco`` (``signoff run --record signoff/duc_eco.toml`` at commit
9479b4f, SIGNOFF PASS, 30 checks), held to the base by ``[frozen]`` and proved equal to the
patched RTL (``rtl``) and to its synthesis (``equiv``). Its gate-level runs, coverage (100% of lines
and branches) and mutants (28 of 30 and 17 of 20) ran on the patched copy.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   SIGNOFF PASS duc_eco: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... power_mw=56.963 ... setup_slack_ns=0.013886 hold_slack_ns=0.009651 ...
   eco_paths: 28 rewired spare cells, worst setup 47.0 ps, worst hold 65.8 ps at SS
   eco_paths: 28 rewired spare cells, worst setup 460.9 ps, worst hold 23.0 ps at FF

.. list-table:: ECO'd design against the recovered base (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - Recovered base (run 017)
     - ECO'd (run 018)
   * - Setup at SS, ``func`` and ``shift``
     - +13.9 ps, +105.3 ps
     - +13.9 ps, +94.7 ps
   * - Hold at FF
     - +9.7 ps
     - +9.7 ps
   * - Worst new path, setup at SS and hold at FF
     - none
     - +47.0 ps (XNOR at ``dac_data[15]``), +23.0 ps
   * - ``[frozen]``: cells added, removed, resized, moved; nets rerouted
     - none
     - 4, 4, 0, 0; 63
   * - Wire, vias
     - 221,558 um, 459,013 vias
     - 222,818 um, 459,323 vias
   * - Skew, insertion delay, SRAM offsets at SS
     - 13.2 ps, 227.8 ps, -27.9 to -32.6 ps
     - 13.2 ps, 227.8 ps, -27.8 to -32.7 ps
   * - ``power_mw``, clock power, ``leakage_power_mw``
     - 56.96 mW, 6.95 mW, 0.541 mW
     - 56.96 mW, 6.95 mW, 0.541 mW
   * - Vt mix, leakage at TT and SS (SRAMs included)
     - RVT 87.7%, SLVT 2.2%; 0.540 and 0.736 mW
     - the same; 0.540 and 0.735 mW
   * - Views against the flat block
     - 0.38 ps (release 1.1)
     - 0.65 ps

The four cells added and removed are the four spare flops under their register names: the check
of the base layers compares cells and places, and passes. The shift mode lost 10.6 ps of setup on
the chain paths through the four flops, whose outputs now also drive the change's gates, and keeps
+94.7 ps. The scan check shifts through all 17 chains of the ECO'd netlist, the reset check passes
on the patched copy, and the router kept the trunk's double spacing (``scripts/ndr_spacing.py``).

The ECO's new paths at SS, from ``scripts/eco_paths.tcl`` (a crossing into the core has a maximum
delay and no hold check):

.. code-block:: text

   spare_6_2_xnor2       XNOR2x1  setup    47.0 ps to dac.dac_data[15]/D         hold  156.2 ps
   spare_6_1_xor2        XOR2x1   setup    47.7 ps to dac.dac_data[79]/D         hold  163.1 ps
   spare_6_2_xor2        XOR2x1   setup    70.3 ps to dac.dac_data[31]/D         hold  138.0 ps
   spare_6_1_xnor2       XNOR2x1  setup    71.6 ps to dac.dac_data[95]/D         hold  198.3 ps
   spare_6_4_xor2        XOR2x1   setup    75.2 ps to dac.dac_data[111]/D        hold  148.2 ps
   spare_2_4_or2         OR2x2    setup   114.1 ps to acknowledge_read_data[3]/D hold  139.0 ps
   spare_6_3_xnor2       XNOR2x1  setup   116.8 ps to dac.dac_data[47]/D         hold  153.3 ps
   spare_6_3_xor2        XOR2x1   setup   145.5 ps to dac.dac_data[63]/D         hold  148.1 ps
   spare_6_4_xnor2       XNOR2x1  setup   159.8 ps to dac.dac_data[127]/D        hold  139.5 ps
   spare_2_3_and2        AND2x2   setup   166.8 ps to acknowledge_read_data[3]/D hold  203.3 ps
   (18 more, each above +280 ps of setup; the worst hold at FF, 23.0 ps, is the scan path
   between the two synchronizer stages)

What went unchecked: the DRC deck's windows beyond those drawn (runs/019-release.rst gives the
draws), and the SRAM figures, which rest on a typical-only view.
