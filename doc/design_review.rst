Mallorca-DUC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. A second review of the plan followed, by reading alone. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Test names are the testbench runs listed in the verification plan (Mallorca-DUC verification).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A core reset in mid-traffic gives the tap banks and a disabled band's path no clock edge, because their clock gates are closed, so the FIR keeps the old set (or X after power-up) while status reads reset values.
     - high
     - Every clock gate is enabled while the core reset is asserted.
     - `test=core_reset`, and the four-state reset simulation
   * - 2
     - A retune split across two frame strobes moves one band's frequency a frame ahead of the other band and of the taps, so the cross terms add to the image.
     - high
     - One armed update, committed by writing the set index last, applies the taps, both NCO words and the phase clear at one strobe, the NCO part delayed by the FIR-to-rotator latency.
     - `test=retune`
   * - 3
     - A band clock gate that stopped the NCO shifts the phase relation of the bands (120 degrees after 1,000 cycles at -150 MHz), and only a resync, which steps the other band, can restore it.
     - medium
     - The phase accumulators run on the free clock whenever the core is out of reset.
     - `test=band_enable`
   * - 4
     - With a valid in phase 3 and a swap, tap 0 was read before the copy and taps 1 to 3 after it, so one output mixed two sets.
     - medium
     - The FIR takes the holding registers at the start of slot n + 1 and uses tap p with sample n - p in phase p, with the copy between phase 3 and phase 0.
     - `test=slot_phases`
   * - 5
     - The rotator's precision was undefined, with 32 requantizations a sample, and 16 micro-rotations alone cover only about 100 degrees.
     - medium
     - 18 bits inside, quadrant pre-rotation by the top two phase bits, every shifted term rounded half to even, the same in the model.
     - rotator unit test, `test=full_scale`
   * - 6
     - A core reset could cut the core's acknowledge short, so the bridge sampled read data that the reset was clearing, or an access was performed twice.
     - medium
     - The core side of the handshake is not reset with the core. No access runs during reset, and none is performed twice.
     - `test=port_reset`, `test=core_reset`
   * - 7
     - Underrun flags set for a disabled band, after reset and in a slot cut short by a realign.
     - low
     - Underrun and overrun are recorded only for an enabled band, out of reset, and not in a slot that a realign cut short.
     - `test=band_enable`, `test=realign`
   * - 8
     - A band B sample with Q = -32768 in sub-filter AB either wraps or needs a 17-bit multiplier.
     - low
     - The conjugate is applied in the complex combination, so no input is negated.
     - `test=full_scale`
   * - 9
     - The output budget left out clock-to-output and the DAC register's clock arrival.
     - medium
     - Budgets count from the mean clock arrival. The DAC registers sit at the east edge, drive the pins directly and are clocked within 30 ps of the mean.
     - placed and routed timing of the DAC ports at SS, port-register skew
   * - 10
     - The outline was sized from plain flops, so the scan swap put utilization at 58% instead of 54%.
     - medium
     - The outline is computed with every flop at its scan flop's area.
     - floorplan check after the scan swap
   * - 11
     - At 23 composite taps the cell count was 10% over the target with no lever left, because halfband 1 was priced as four full-rate lanes.
     - medium
     - Halfband 1 shares one filtered lane over the four real lanes.
     - cell count of the first synthesis (runs/)
   * - 12
     - "A strobe that finds the counter aligned changes nothing" would stop every later swap.
     - low
     - An aligned strobe leaves only the counter and the DAC bus unchanged. Every strobe is an update point.
     - `test=retune`
   * - 13
     - An armed retune (set 5, words A1 and B1) waits for a strobe. The host starts a second retune and writes A2, and the strobe arrives before B2 and the set index. The strobe applies set 5 with A2 and B1, a frequency that matches neither retune. The same happens to a write between the swap and the NCO apply.
     - high
     - Writing the set index captures both NCO words and the resync bit with the update. The captured words are held until the NCOs apply them.
     - `test=retune`
   * - 14
     - The reset synchronizer's output falls asynchronously into synchronous reset logic and clock gate enables. A write in flight can then be lost or performed twice, depending on which flops sample the reset first, and any of them can go metastable.
     - medium
     - In each domain the synchronizer's output passes through two plain flops, and only the second drives resets, access blocking and gate enables, so every flop sees the assertion in the same cycle.
     - `test=port_reset` (core reset at each step of a write), crossings check
   * - 15
     - A core reset between the two halves of a window write either clears the staged low half, so the high-half write stores zeros in bits 31:0, or keeps it. The plan did not say which.
     - medium
     - The staged low half is data and keeps its value through a core reset.
     - `test=port_reset` (reset between the halves, word read back)

Clock tree redesign for release 1.1
-----------------------------------

The changed clock plan (a tree of ``clk`` without SLVT cells, with the SRAM clock pins balanced in
it, then leakage recovery) was reviewed against the requirements, the plan and the release 1.0
design by a reviewer who had no part in it. Its figures come from the kit's Liberty, the SRAM's
typical-only view and the release 1.0 build. Runs 013 to 015 are recorded in
``runs/013-clock-tree.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - An SRAM arrival chosen from its setup and hold windows breaks the skew budget. At FF an RVT scan flop clocked at the mean gives the SRAM write inputs about 41 ps against 50 ps of hold and 8 ps of uncertainty, so the windows call for the SRAMs some 27 ps early. The clock tree script counted the SRAM pins in the skew, and with the registers spreading 12 to 15 ps the skew would pass 34 ps against 25 ps.
     - serious
     - The SRAM clock pins have their own stated offset (30 ps ahead of the registers' mean at SS, within 10 ps). The skew of ``clk`` is measured over the registers, and the SRAM pins are reported apart.
     - ``scripts/clock_tree.tcl`` on the routed and the recovered design (run 015), hold at the SRAM inputs at FF in sign-off
   * - 17
     - One SRAM clock pin (about 25 fF) loads a leaf like some 50 scan flop clock pins (0.46 fF each). A leaf of one SRAM and 29 registers carries 38 fF against 14 fF, so that leaf and its registers arrive about 11 ps late at SS.
     - serious
     - Each SRAM has a leaf driver of its own, sized for its load and matched in delay, on a branch one level above the registers' leaves.
     - ``scripts/clock_tree.tcl``: SRAM offsets and the registers' skew (run 015)
   * - 18
     - Clock cells in the leakage recovery are unchecked. An LVT leaf buffer swapped to RVT moves some 30 sinks by 9 to 12 ps at SS and 4 to 5 ps at FF while the data-path guards still pass, and swapping every level takes the insertion delay from about 216 ps to about 270 ps.
     - serious
     - Cells that drive clock nets stay out of the swaps.
     - ``scripts/clock_tree.tcl`` after recovery, sign-off of the recovered design (run 015)
   * - 19
     - RVT buffers miss the insertion budget. They are about 1.55 times slower than SLVT at SS, so the five-level tree would reach about 270 ps against 250 ps. LVT is about 1.2 times slower and leaks about a tenth of SLVT at TT.
     - minor
     - The tree is built of LVT buffers, and RVT is not used in it.
     - ``scripts/clock_tree.tcl``: insertion delay (run 015)
   * - 20
     - Arrivals were compared on mixed bases. Release 1.0 set an SRAM's late arrival with the sign-off's driver (207.5 ps) against a register mean with a sharp edge (148.8 ps). On one basis the SRAM was about 19 ps late, not 59 ps, and a mixed basis in the integration notes would move the SDC's clock pin budgets by some 26 ps.
     - minor
     - Every arrival is given on one stated basis: the corner, late or early, and a sharp edge or the sign-off's driver at the clock port.
     - integration notes, the clock tree script's report (run 015)

Spare cells and the DAC format change for release 1.2
-----------------------------------------------------

The plan for release 1.2 (spare cells in the base layers, and ``DAC_FORMAT`` by a metal-only ECO on
them) was reviewed in the same way before the work began.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A core reset alone sends an offset-binary converter to negative full scale. With the format bit cleared by the core reset, every word is 0x0000 through the reset and the 192-cycle mute, and with the band enables also cleared, ``dac_valid`` then rises on 0x0000 samples until the host writes ``CONTROL`` again and a strobe passes.
     - serious
     - ``DAC_FORMAT`` and the format in effect survive a port reset alone and a core reset alone that starts at least four ``reg_clk`` cycles and two ``clk`` cycles after ``reg_rst_n`` rises, and are cleared only while both domains are in reset, the port reset reaching the core through a two-flop synchronizer. The integration notes ask for both resets to overlap at power-up, and for the converter's output to be enabled only after the format has taken effect.
     - ``test=dac_format``: a core reset alone in offset binary and a port reset alone, each with a ``CONTROL`` read in the first cycle after, and both resets together
   * - 22
     - Changing ``rtl/`` in place breaks the base. ``duc`` and ``duc_recovered`` compare the base netlist with ``rtl/``, so with the new bit there the base fails ``rtl`` (three ``CONTROL`` flops against four) and ``bench`` (the new case expects 0x8000 words).
     - serious
     - The frozen RTL and flow scripts stay as they are. The RTL, model and test change is ``eco/dac_format.patch``, which ``make eco-source`` applies to a copy under the build folder, and ``duc_eco`` points at the copy.
     - ``make signoff`` at the release commit, where ``duc``, ``duc_recovered`` and ``duc_eco`` all pass (run 019)
   * - 23
     - The recovered base leaves the ECO almost no slack. Release 1.1's recovered design has +14.0 ps of setup at SS and +9.9 ps of hold at FF against the ECO's +10 and +5 ps, the router moves neighbouring nets and trunks during an ECO, and a miss can't be mended by a threshold swap, which changes the base layers.
     - serious
     - Every net that the change does not touch is held as special wiring while the changed nets route. The nets that the change taps are chosen where their setup slack is largest, and none on a critical path is loaded (run 018). The base needed no larger guard.
     - ``duc_eco`` sign-off margins, the clock tree script on the ECO'd layout (runs 018, 019)
   * - 24
     - Spare scan flops off the chains fail the scan and floorplan checks, which require every scan flop on a chain and reached by ``scan_en``, and two new flops stitched into one chain by the ECO break the chains' balance, which allows them to differ by two flops at most.
     - medium
     - The spare flops are stitched into the chains in the base, with scan enable on ``scan_en``, clock on the nearest free-running leaf and data tied. The ECO rewires only their data input and output.
     - The scan check and the floorplan check on the base and on the ECO'd layout (runs 017, 018)
   * - 25
     - The code of a muted cycle at a format change was unstated. With the format loaded one edge after the update point, the bus carries one muted cycle of 0x0000 after a realigning strobe that sets offset binary.
     - minor
     - The specification states the cycle at which the bus changes code, and the model follows it.
     - ``test=dac_format``, bit-exact against the model around aligned and realigning strobes

The 1.25 GHz speed grade for release 2.0
----------------------------------------

The plan for release 2.0 (one layout closed at 1.25 GHz that also signs off at 1.125 GHz, in
release 1.2's footprint) was reviewed in the same way before the work began.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - One set of vectors fails one grade's testbench. The testbench compares the half period that it is given (400 ps at 800 ps) with the one in each vector file's header (444 ps), prints the mismatch and fails, and the generator maps register-clock edges to core cycles by the core period. Every run of ``duc_1g25`` (bench, gate simulation, power) fails with the 1.125 GHz vectors, and ``duc`` fails with vectors made at 400 ps.
     - serious
     - Each grade has its own design description with its period (``design.json``, ``design_1g25.json``), its own vectors from a generator that takes the period (``tests/gen_cases.py``), and its own run names (``NAME_1g25`` at 1.25 GHz), twelve runs a grade. The testbench is unchanged.
     - ``signoff run --only lock,design,bench`` on both grades and the vector check over both sets in CI; the power workload of ``duc_1g25_recovered`` at 800 ps (runs 021, 022)
   * - 27
     - The energy goal could not pay for the registers that the plan expected. Release 1.0's 57.04 mW plus 2%, scaled to 1.25 GHz, is 64.65 mW against 63.23 mW for release 1.2 at 1.25 GHz, which leaves 1.42 mW, while one to three points of added scan flops (575 to 1,727 flops) cost some 1.2 to 6.4 mW.
     - serious
     - The power goals derive from release 1.2 and a cap of 1,000 added registers at about 2 uW each, with 0.5 mW for faster cells and hold buffers: 65.8 mW at 1.25 GHz and 59.2 mW at 1.125 GHz. A register beyond the cap must be paid for by a saving elsewhere.
     - ``power_mw`` in ``duc_1g25_recovered`` and ``duc_recovered``; the registers added, counted in run 020
   * - 28
     - The two grades' goals conflicted on one database. Release 1.2's recovered configuration holds leakage at 0.550 mW, and leakage at TT does not depend on the clock, so a database at 0.57 mW would pass one grade's configuration and fail the other's.
     - serious
     - One leakage goal, 0.600 mW in the sign-off power check, holds the database in all four configurations, and each recovered configuration has its own power goal. Release 1.2 stays the 9 GS/s block of lowest power at its commit.
     - ``leakage_power_mw`` in all four configurations, ``power_mw`` in both recovered ones, ``scripts/vt_leakage.tcl`` at TT and SS (runs 021, 022)
   * - 29
     - Moving the swap and the resync with every added stage breaks a retune. A gain-correction stage after the rotators' input leaves ``NCO_LATENCY`` unchanged, so moving the resync turns the set's first sample by the old word, and moving the swap by one edge takes tap 0 from the old set and taps 1 to 3 from the new.
     - medium
     - Control follows a stage by its place. The swap moves only for a stage ahead of the FIR's tap-select register, ``NCO_LATENCY`` and the resync only for a stage between the FIR's input and the rotators' input, and the sum and DAC latencies, ``dac_valid``, the mute fill and the band fill for every stage. The first placement at 800 ps met the trial's bound, so no stage was added and no latency moved (run 020).
     - ``test=retune`` and ``test=load_race``, bit-exact against the model at both grades
   * - 30
     - The top level's IR share no longer holds. The integration notes gave the block 0.75% and the top level 1.25% of the 2% limit. At the 1.25 GHz current the block's drop rises, and a top grid sized for 1.25% with four blocks' current up by some 13% reads about 1.42%, over 2% in all.
     - medium
     - The integration notes issue the split again at the 1.25 GHz current, with the block's measured drop, and ask the top level to repeat its IR analysis with four blocks at the new power.
     - ``ir_drop_pct`` in ``duc_1g25_recovered``, the split in the integration notes (runs 021, 022)

Clock gating for release 2.1
----------------------------

The plan for release 2.1 (clock gates at the SRAMs and on the register banks that load at most
once in two cycles, in release 2.0's footprint) was reviewed in the same way before the work began,
against release 2.0's RTL, documents, flow and power report.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - A reset term on every gate overwrites data that a core reset must keep. The staged low half-word keeps its value through a core reset. Gated with the reset in its enable, it loads the bridge's held write data on every reset cycle: the low half 0x89ABCDEF is staged, the core is reset, the high-half write 0xFFFF4567 arrives during the reset, and the word written is 0x0000_4567_FFFF_4567. The case of that time sent no request during the reset, so it passed with the fault. The port's acknowledged read data fails the same way.
     - serious
     - Only a gate whose bank is reset has the reset term. The staged half (``loader.staged_gate``) and the port's read data (``core_port.read_data_gate``) gate on their load condition alone.
     - ``test=port_reset`` at both grades: the high half raised during the core reset, and an ``NCO_A`` read acknowledged three cycles before a core reset. Each fails on an RTL with a reset term on that gate, and the first passed the old case with it.
   * - 32
     - Two named enables were not the banks' load conditions. The loader's read words also load after a window read, so a gate on the load stage returns a word of the last set load to a register-port read. The NCO's frequency loads on ``apply``, 21 cycles after the swap, so a gate on the update strobe applies the previous retune's words.
     - serious
     - Each gate's enable is its bank's load condition as the RTL had it (``read_issued[m]``, ``apply``), and the specification lists every gate's enable.
     - ``test=registers`` and ``test=retune`` at both grades, bit-exact against the model
   * - 33
     - The flow would drop the SRAM gates, and an ICGx1 cannot drive the macro pin. The clock-tree script disconnected each SRAM clock pin and reconnected it to a buffer tapped from the free tree, so a gate in the wrapper would drive nothing and the macro would run on the free clock (equivalence fails, power back near 59.5 mW). Driving the 25 fF pin directly, an ICGx1 gives about 200 ps of slew against a limit of 60 ps.
     - serious
     - Each SRAM's clock path is a tap of the free tree, the SRAM's gate, a driver of its own, then the pin. The clock-tree script takes the gate off the tree, taps its clock input at the arrival that puts the pin 30 ps ahead of the registers, and stops if a macro is not clocked by a gate that drives it alone. The own clock-tree check requires each pin to be driven through a driver behind a gate of its own.
     - The clock-tree stage and ``scripts/clock_tree.tcl``; ``equiv``, ``electrical`` and ``power`` in the sign-off (runs 024, 025)
   * - 34
     - Most of the saving rested on the stand-in SRAM view. 13.3 of the 16.4 mW came from the view's clock-pin energy, charged on every edge with no condition on the chip enable. A compiled macro spends little on an idle edge, so a goal on total power alone would be met for a reason that silicon does not share.
     - serious
     - The two savings are reported apart, the SRAMs' as an estimate on the stand-in view. Goals on ``sequential_power_mw`` (19.3 and 17.7 mW) and ``clock_power_mw`` (7.5 and 6.8 mW) hold the standard cells' saving beside the total (48.0 and 44.5 mW).
     - The three power goals in ``duc_1g25_recovered`` and ``duc_recovered``; the power by group in runs 023 and 024 and in the integration notes
   * - 35
     - The tests could not catch what the plan claimed. Release 2.0's mutant of a band gate's enable stuck at 1 already survived the testbench, a gate held open on the read words or shadow data changes nothing visible once the SRAM clock stops, the sign-off's mutant check runs only the locked testbench, and the control-logic draw had 3 survivors of 20 against a limit of 6.
     - serious
     - The verification plan claims only what the testbench sees. A project check reads the workload's activity on the gate-level netlist and requires each gate's output to pulse at its bank's load rate and each SRAM clock pin only on its enabled cycles. It is seen to fail with a gate held open. Surviving mutants are listed with their reasons.
     - ``scripts/gate_activity.py`` and its self-test in the own checks of ``make signoff``; the sign-off's mutant check
