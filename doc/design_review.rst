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
