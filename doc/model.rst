Reference model
===============

The reference model in model/duc_model.py computes, cycle by cycle, what `duc` drives on its DAC bus and holds in `STATUS`, from the pin values at each rising edge of `clk` and the register writes performed in the core. Every requantization, clamp and rotator step is done as in the specification, so a live DAC cycle must match the RTL bit for bit. The halfband coefficients come from model/halfband_design.py, and the slot timing constants are the ones in `duc_pkg`. The model needs only Python 3 and numpy.

Run the tests with::

   python3 model/test_model.py

They also hold the coefficients and timing constants of `duc_pkg` to the model's, so run them after you change either.

Using the model
---------------

.. code-block:: python

   from duc_model import DucModel, CONTROL_ADDRESS, SET_INDEX_ADDRESS, unpack_dac

   duc = DucModel(composite_taps=23)
   duc.register_write(20, CONTROL_ADDRESS, 1)
   duc.register_write(21, SET_INDEX_ADDRESS, 0)
   outputs = duc.run(pins)
   valid, data = outputs[300]
   samples = unpack_dac(data)
   status = duc.status[300]

Each entry of `pins` holds the values sampled at one rising edge, starting at edge 0, in this order: `rst_n`, `band_a_valid`, `band_a_i`, `band_a_q`, `band_b_valid`, `band_b_i`, `band_b_q`, `frame_strobe` and the port reset. Band samples can be given as signed values or as 16-bit patterns. The list must begin with `rst_n` low, because the design is unknown until its first reset.

The port reset is `reg_rst`, the register port's reset behind its own synchronizer and pipeline, as the first flop of its synchronizer into the core samples it at that edge. Give 1 while the port is in reset, 0 otherwise, and `None` where it is unknown, which is before the first port reset at power-up. An entry of eight values counts as 0. `dac_data` is unknown until an edge at which the core is in reset and the synchronized port reset is high, so a list without an overlap of the two resets gives no `dac_data` at all.

Give register writes in cycle order, before you call `run`. The cycle of a write is the cycle from which the register holds the new value, which is edge `j + 2` of the interface's verification timing. A write in a cycle in which the core is in reset is an error.

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - `run(pins)`
     - one `(dac_valid, dac_data)` pair for each cycle, as held in the cycle that begins at that edge, `(None, None)` before the first reset, and `dac_data` as `None` while the DAC format is unknown
   * - `status`
     - the `STATUS` word held in each cycle, `None` before the first reset
   * - `dac_format`
     - `CONTROL` bit 3 as held in each cycle, `None` while unknown
   * - `offset_binary`
     - the DAC format in effect in each cycle (1 for offset binary), `None` while unknown
   * - `format_clear`
     - 1 for each edge that clears both, 0 for one that does not, `None` where that is unknown
   * - `boundaries`
     - the slot boundaries `B(n)`, with `n = 0` for the first slot after the latest reset
   * - `core`
     - the core state after the last cycle, for example `core.active_taps` and `core.sram`

The module also gives the arithmetic on its own, which the unit testbenches can use.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - `requantize(value, shift)`
     - `(result, saturated)`, rounded half to even and clamped to 16 bits
   * - `rotate(i, q, phase_word)`
     - `(i, q, saturated)` of the rotator for a 24-bit phase
   * - `halfband_filtered(window, coefficients)`
     - `(result, saturated)` of one filtered output, window newest sample first, `2K` samples long
   * - `fir_output(direct_history, cross_history, direct_taps, cross_taps)`
     - `((i, q), saturated)` of one band of the coupled FIR, histories newest sample first
   * - `set_words(taps)`, `set_taps(words)`
     - the two SRAM words of one sub-filter's set, and back
   * - `window_address(sram, word, high)`
     - the register address of one half of an SRAM word
   * - `pack_dac(samples)`, `unpack_dac(data)`
     - the 128-bit DAC word from four `(i, q)` samples, and back

Cycle conventions
-----------------

The first edge at which `rst_n` is sampled low is `c`. The core is in reset from edge `c + 2`, and the DAC bus is muted from that cycle. The first edge at which `rst_n` is sampled high again is `c'`. Edge `c' + 4` is the first normal edge, has slot phase 0 and starts the `FILL_CYCLES` mute.

A frame strobe sampled at edge `t` makes `t + 1` an update point. The band enables, the armed update and `SHADOW_READY` are taken as held in cycle `t`, so a write performed at `t + 1` waits for the next strobe. An earlier update counts as waiting for its NCO words while its apply cycle `U + NCO_LATENCY` is later than `t`.

Sticky flags are visible in `STATUS` from the cycle of their event. A write of one to a flag clears it from its own cycle, unless an event sets it in that cycle.

.. list-table::
   :header-rows: 1

   * - Flag
     - Cycle of the event
   * - `UNDERRUN`, `OVERRUN`
     - `B(n)` of the slot, unless a realign cut the slot short
   * - `REALIGN`
     - the update point after the strobe
   * - `SAT_FIR`, and `SAT_BAND` from halfbands 1 and 2
     - `B(n) + NCO_LATENCY`
   * - `SAT_BAND` from a rotator or the band sum
     - `B(n) + SUM_LATENCY + k`
   * - `SAT_OUT`
     - `B(n) + DAC_LATENCY + k`

A clamp counts only if the DAC bus is live in its cycle. A clamp in a band's own stages (its FIR output, its halfband 1 lanes, halfband 2 and its rotator) counts only while the band's sum mask is on.

DAC format
----------

The model in model/ holds `DAC_FORMAT`, with the port reset pin, the two registers and the results above, since release 2.0.

`DAC_FORMAT` takes bit 3 of a `CONTROL` write from the cycle in which the write is performed. The format in effect is loaded at every update point `U` with `DAC_FORMAT` as held in cycle `U - 1`, so a write performed at `U` waits for the next strobe. The DAC register applies the format held before each edge, after the mute, so the bus changes code at `U + 1`. At a realigning strobe the bus is therefore muted in the old zero code at `U` and in the new one from `U + 1`.

Both registers are cleared at every edge at which the core is in reset and the port reset, sampled two edges earlier, is high. No other event clears them. They power up unknown. In the power-up that the generator writes for every run, the first clearing edge is 19 at 1.25 GHz and 17 at 1.125 GHz, so `dac_data` is known from cycle 20 or 18.

Where the model differs from the RTL
------------------------------------

The model keeps the datapath as delay lines of samples and zeroes them at reset, while the RTL flushes its datapath under the mute. A disabled band keeps running in the model, and its sum mask hides it. The two therefore agree on every live cycle and may differ on muted ones. After a realign, the slot that was cut short maps some samples to the same cycle, and the later sample is the one driven. Those cycles are muted.

The SRAMs and the staged half-word are not reset in the design, and the model starts them at zero.

The table of event cycles under Cycle conventions is the model's. The RTL sets each saturation flag from its own stage's registered clamp, and takes the live bus and the sum mask in that cycle (Mallorca-DUC plan, Status flags). A lone clamp is therefore visible in `STATUS` from `B(n) + 11` for the FIR, `B(n) + 20` for halfband 1, `B(n) + 22 + k` (k = 1, 3) for halfband 2, `B(n) + 34 + k` for a rotator, `B(n) + 35 + k` for the band sum, `B(n) + 40 + k` for halfband 3 and `B(n) + 45 + k` for halfband 4, where the table gives `B(n) + 21`, `B(n) + 33 + k` and `B(n) + 45 + k`. A `STATUS` read within about ten cycles of a clamp may differ from the model.

The model takes the port reset as already sampled by the first synchronizer flop, so it has no notion of a flop that resolves late. The testbench places no `reg_clk` edge on a `clk` edge, so in simulation the synchronizer always samples a settled level.
