Mallorca-DUC plan
=================

Mallorca-DUC is the digital upconverter of one transmit channel of an RF-sampling transceiver. It takes two complex bands (A and B), one sample of each in every four cycles of the core clock, equalizes each band and cancels its image and DAC-zone foldback in the other with a coupled 2x2 complex FIR, interpolates each band by four in two halfband stages, places each band with its own NCO, sums the two bands and interpolates the sum by four. The DAC bus carries four complex samples in every cycle of the core clock. The block, `duc`, is hardened flat in ASAP7 with four 256x64 SRAMs that hold 128 coefficient sets. The transceiver holds four copies, one for each transmit channel.

One layout serves two speed grades. The core clock of each is the converter's sample rate divided by eight, and the layout is closed at 1.25 GHz and signed off at both grades.

.. list-table::
   :header-rows: 1

   * - Speed grade
     - `clk` period
     - Band inputs
     - DAC bus
     - Converter
   * - 1.25 GHz
     - 800 ps
     - 312.5 MS/s
     - 5 GS/s
     - 10 GS/s
   * - 1.125 GHz
     - 888.9 ps
     - 281.25 MS/s
     - 4.5 GS/s
     - 9 GS/s

Figures in `clk` cycles hold at both grades, except where the text gives one for each.

This page is the specification. The ports, the register map and the order rules of the register port are in the interface document (Mallorca-DUC interface). The faults found in review and the tests that cover them are in the review table (Mallorca-DUC design review).

Data flow
---------

Rates are in complex samples per core clock cycle, per band unless stated.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - In
     - Out
     - Structure
   * - Input capture
     - `input_stage`
     - 1/4
     - 1/4
     - input registers, one holding register per band, slot counter
   * - Coupled FIR
     - `coupled_fir`
     - 1/4
     - 1/4
     - sub-filters AA, AB, BA, BB with four complex taps each and one complex multiplier each, shared over the four cycles of a slot
   * - Halfband 1
     - `halfband_shared`
     - 1/4
     - 1/2
     - 23 taps, one filtered lane shared by A-I, A-Q, B-I and B-Q
   * - Halfband 2
     - `halfband_2` (one per band)
     - 1/2
     - 1
     - 11 taps, one filtered lane for I and one for Q
   * - NCO and rotator
     - `nco`, `cordic_rotator` (one per band)
     - 1
     - 1
     - 24-bit phase accumulator, quadrant pre-rotation and 16 micro-rotations
   * - Band sum
     - `band_sum`
     - 1 + 1
     - 1
     - complex add with band masks, saturated
   * - Composite halfband 3
     - `composite_halfband`
     - 1
     - 2
     - `COMPOSITE_TAPS` taps, one filtered lane for I and one for Q
   * - Composite halfband 4
     - `composite_halfband`
     - 2
     - 4
     - `COMPOSITE_TAPS` taps, two filtered lanes for I and two for Q
   * - Output
     - `dac_output`
     - 4
     - 4
     - DAC register, mute and DAC format

`COMPOSITE_TAPS` sizes the block. It sets the length of both composite halfbands (19, 23, 27 or 31) and changes no rate. Its value is chosen from the cell count of the first synthesis and is recorded in runs/.

Number formats
--------------

Every bus between units carries 16-bit two's complement I and Q, and so does the DAC bus unless offset binary is selected (see DAC format). Each unit computes at full precision and requantizes its output once, unless stated otherwise. A requantization by a right shift of `s` bits rounds half to even and then saturates to 16 bits:

#. Take `q = floor(v / 2^s)` and the remainder `r = v - q * 2^s`.
#. Add one to `q` if `r > 2^(s-1)`, or if `r = 2^(s-1)` and `q` is odd.
#. Clamp `q` to the range -32768 to 32767. A clamp is a saturation event.

With `s = 0` only the clamp applies. The FIR coefficients are complex, with 12-bit two's complement real and imaginary parts in Q1.11. The halfband coefficients are fixed 12-bit two's complement values in Q1.11, designed by the reference model and typed into `duc_pkg`. A test holds the two to each other.

Coupled FIR
-----------

The FIR has four sub-filters, named output-then-input. AA and BB equalize bands A and B. AB feeds the mirror of band B into band A, and BA the mirror of band A into band B. The mirror is the complex conjugate of the other band's input:

.. code-block:: text

   y_A[n] = sum over p = 0..3 of  h_AA[p] * x_A[n-p]  +  h_AB[p] * conj(x_B[n-p])
   y_B[n] = sum over p = 0..3 of  h_BB[p] * x_B[n-p]  +  h_BA[p] * conj(x_A[n-p])

For a direct term, with sample `x = xr + j xi` and tap `h = hr + j hi`, the real part is `xr hr - xi hi` and the imaginary part is `xr hi + xi hr`. A cross term applies the conjugate in the combination, so the real part is `xr hr + xi hi` and the imaginary part is `xr hi - xi hr`. No input is negated, so -32768 needs no 17th bit and all four sub-filters use the same 16 x 12 multipliers.

Each sub-filter sums its four products at full precision (31 bits). The band output adds the direct and the cross sum at full precision and requantizes once with `s = 11`. `y_A[n]` and `y_B[n]` are the FIR outputs for slot `n`.

The multipliers are shared over the slot. In phase `p` of slot `n + 1` each sub-filter selects tap `p` and sample `n - p` and registers both beside its multiplier. The product, the complex combination and the accumulation follow in later pipeline stages, and tap 3's product is accumulated during the next slot. The accumulator is one adder that loads tap 0's product and closes in one cycle.

Each sub-filter holds a shadow bank and an active bank of four taps (24 bits each, real part in bits 11:0). The loader writes the shadow bank. The active bank is copied from the shadow bank at an update (see Updates), between phase 3 and phase 0, so every FIR output is computed with one set. The copy stays inside each sub-filter.

Halfband interpolators
----------------------

Every halfband stage interpolates by two with the same structure. A stage with `K` unique coefficients `g[0]` to `g[K-1]` has `4K - 1` taps. For input samples `x[m]` of one real lane it gives two outputs for each input:

.. code-block:: text

   y[2m]     = x[m - K]                                             (pass-through)
   y[2m + 1] = F[m] = requantize( sum over j = 0..K-1 of  g[j] * (x[m-j] + x[m-2K+1+j]),  s = 11 )

The pass-through sample is exact. The filtered sample pre-adds each symmetric pair at 17 bits, multiplies by a constant and sums at full precision. `g[K-1]` is the coefficient next to the centre tap. The coefficients of a stage sum to 1024, so the filtered lane has unit gain at DC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Taps
     - K
     - Input
     - Structure
   * - Halfband 1
     - 23
     - 6
     - FIR outputs, one per slot and band
     - one filtered lane shared over the four real lanes, one lane a cycle, from four delay lines
   * - Halfband 2
     - 11
     - 3
     - halfband 1 outputs, one every two cycles
     - one filtered lane for I and one for Q in each band
   * - Composite halfband 3
     - `COMPOSITE_TAPS`
     - (`COMPOSITE_TAPS` + 1) / 4
     - band sum, one a cycle
     - one filtered lane for I and one for Q
   * - Composite halfband 4
     - `COMPOSITE_TAPS`
     - as halfband 3
     - halfband 3 outputs, two a cycle
     - two filtered lanes for I and two for Q

For one slot `n` of a band, halfband 1 gives `u[2n] = y[n-6]` and `u[2n+1] = F1[n]`, and halfband 2 then gives the four samples `s[4n+k]` (k = 0 to 3) that enter the rotator in four successive cycles. For rotator sample `r`, halfband 3 gives `w[2r] = z[r-K]` and `w[2r+1] = F3[r]`, and halfband 4 gives the four DAC samples `v[4r+k]`: `w[2r-K]`, `F4[2r]`, `w[2r+1-K]` and `F4[2r+1]`. Samples 0 and 2 of every DAC cycle are pass-through samples, and samples 1 and 3 come from the filtered lanes of halfband 4.

The adder trees of the filtered lanes have a pipeline register after at most every two adder levels.

NCO and rotator
---------------

Each band has a 24-bit phase accumulator `P`, which adds its frequency word `W` in every cycle: `P(t+1) = P(t) + W(t)` modulo 2^24. The accumulators run whenever the core is out of reset, also while their band is disabled, so the phase relation between the bands, which the cross terms depend on, survives a band being switched off and on. The rotator turns each sample by the angle `2 pi P / 2^24` (counter-clockwise, towards positive frequencies), using `P` of the cycle in which the sample enters the rotator.

The rotator works at 18 bits, with inputs sign-extended from 16 bits:

#. Pre-rotate by the top two phase bits `q = P[23:22]`: q = 0 keeps `(x, y)`, q = 1 gives `(-y, x)`, q = 2 gives `(-x, -y)` and q = 3 gives `(y, -x)`.
#. Set the residual angle `z = P[21:0]`, a quarter turn in units of 2^-24 turn, as a signed 24-bit value.
#. Run 16 micro-rotations, i = 0 to 15. With `d = +1` if `z >= 0`, else `d = -1`: `x' = x - d * R(y, i)`, `y' = y + d * R(x, i)`, `z' = z - d * a[i]`. `R(v, i)` is `v / 2^i` rounded half to even, with no clamp. `a[i] = round(2^24 * atan(2^-i) / (2 pi))`, so `a[0]` is 2097152.
#. Remove the gain of about 1.6468 by multiplying both parts by 19898 and requantizing with `s = 15`.

The 16 micro-rotations take two to a pipeline stage. The rotator's defined requantizations are exactly those above, and the reference model copies them. Because the 18-bit word carries no fraction bits, the output differs from an exact rotation by up to about 4 LSB (65% of full-scale samples by 1 LSB), which the model reproduces bit for bit.

Band sum and DAC bus
--------------------

The band sum adds the rotated bands part by part and saturates to 16 bits with no shift. A band contributes zero while its sum mask is off (see Band enables). Composite halfbands 3 and 4 follow. In `dac_data`, sample k of a cycle (k = 0 first in time) has I in bits 32k + 15 to 32k and Q in bits 32k + 31 to 32k + 16. `dac_valid` is high and `dac_data` carries samples in every cycle in which the DAC bus is not muted. A muted bus carries the zero code of the DAC format with `dac_valid` low.

Slot timing
-----------

One free-running two-bit counter in the core domain gives the slot phase. Every multirate stage takes its phase from it. The times below count rising edges of `clk` at which the inputs are sampled. An input sampled at edge `t` belongs to the slot phase of cycle `t`.

A valid strobe sampled in any cycle of slot `n` loads the band's holding register. The FIR takes both holding registers at the start of slot `n + 1`, the edge `B(n)`. A slot with no valid for a band feeds a zero for that band, and a second valid in the same slot replaces the first. The latency from a valid to the DAC bus therefore depends on the valid's phase in the slot, by up to three cycles.

The slot's four rotator samples `s[4n+k]` enter the rotators in cycle `B(n) + NCO_LATENCY + k` and reach the band sum in cycle `B(n) + SUM_LATENCY + k`. The four DAC samples `v[4r+j]` of rotator sample `r = 4n + k` leave on the DAC bus in cycle `B(n) + DAC_LATENCY + k`. The constants are given in `duc_pkg` and in the reference model, and a test holds the two to each other.

.. list-table::
   :header-rows: 1

   * - Constant
     - Cycles
     - Meaning
   * - `NCO_LATENCY`
     - 21
     - from `B(n)` to the rotators
   * - `SUM_LATENCY`
     - 33
     - from `B(n)` to the band sum
   * - `DAC_LATENCY`
     - 45
     - from `B(n)` to the DAC bus
   * - `LOAD_CYCLES`
     - 5
     - from a performed `SET_INDEX` write to a ready shadow set
   * - `FILL_CYCLES`
     - 192
     - DAC mute after a reset or a realign
   * - `BAND_FILL_CYCLES`
     - 128
     - band mask after a band is enabled

Frame strobe
------------

`frame_strobe` is SYSREF-aligned and marks the cycle before slot phase 0. A strobe sampled in a cycle of phase 3 finds the counter aligned, leaves the counter unchanged and does not mute the DAC bus. A strobe sampled in any other phase ends the slot early, restarts the counter at phase 0 in the next cycle, mutes the DAC bus for `FILL_CYCLES` cycles from that cycle and sets the sticky realign flag. The slot that was cut short still hands its holding registers to the FIR at the restart.

Every strobe, aligned or not, is an update point: the cycle after it is `U`, the first cycle of a slot.

Updates
-------

A retune is committed as one update. The host writes the NCO words and the resync bit first and the set index last. Writing the set index captures both NCO words and the resync bit into the armed update, starts the load of that set into the shadow taps and arms the update. A strobe that finds an armed update with a complete shadow set, and no earlier update still waiting to reach the NCOs, performs it at `U`:

- the shadow taps are copied into the active taps, so `y[n]` for the slot that ends at `U` is the first output of the new set,
- the captured NCO words become the frequency words in cycle `U + NCO_LATENCY`, and both accumulators read zero in that cycle if resync was captured,
- the update is disarmed, and the active set index in status changes.

The first sample filtered with the new set therefore meets the new frequency. A strobe with no armed update, with the load unfinished, or with an NCO word change still waiting changes nothing, and status shows the update as pending. Words written after the set index wait for the next set index write, so an update applies only its own words. A change of NCO words alone is committed by writing the current set index again.

Band enables
------------

The control register's band enable bits take effect at the next update point `U`, whether or not an update is armed, so that every channel of the transceiver switches on the same frame. A disabled band ignores its valids (and records no underrun or overrun), contributes zero to the band sum from `U` on, and its band path clock stops at `U`. Its FIR history and halfband 1's shared lane keep running, so the band feeds zeros into its FIR history while it is off. When a band is enabled again, its path restarts from the state that it held, and its sum mask stays off until `BAND_FILL_CYCLES` cycles after `U`, so the sum takes zero for that band until the stale samples have left the path. A valid sampled at edge `U` is taken under the new enables.

DAC format
----------

`CONTROL` bit 3 (`DAC_FORMAT`) selects the code on `dac_data`, for converters that take offset binary. At 0, the reset value, every 16-bit word of the bus is two's complement. At 1, every word is offset binary, which is the two's complement word with bit 15 inverted. The DAC register applies the format after the mute, so a muted bus carries the zero code of the format in effect: 0x0000 in every word for two's complement and 0x8000 for offset binary. `dac_valid` does not depend on the format.

The written bit reads back from the cycle in which the write is performed, but it takes effect only at the next update point `U`, together with the band enables, so that the four channels of a transceiver change format on one frame. The format in effect is loaded at edge `U`, and the DAC register uses it from the next edge. `dac_data` is therefore in the old format up to cycle `U` and in the new format from cycle `U + 1`, two edges after the edge that samples the strobe, whether the bus is live or muted:

- At an aligned strobe the bus stays live. The first samples in the new format leave in cycle `U + 1`. In steady traffic they are the four DAC samples of rotator sample `s[4n]` of the slot with `B(n) = U - 44`.
- At a realigning strobe the mute starts in cycle `U`, the cycle in which the new format is loaded. Cycle `U` carries the zero code of the old format, cycles `U + 1` to `U + 191` carry the zero code of the new format, and the first live cycle, `U + 192`, carries samples in the new format.

A `CONTROL` write performed at edge `U - 1` or earlier takes effect at that update point. A write performed at edge `U` itself comes too late for it, so the format in effect keeps its old value and the new one takes effect at the following strobe, as the band enables do. Of several writes between two strobes, the last one takes effect. A write requested during a core reset is performed in the first cycle after the reset, like every access.

The bit and the format in effect describe the converter, not the state of the core, so a reset of one domain alone keeps them, provided that a core reset starts late enough after a port reset (see Clocks, resets and crossings). An offset-binary converter then receives its mid-scale code, not negative full scale, through a core reset and the mute that follows it.

Status flags
------------

The underrun flag of a band is set when a slot of an enabled band passes with no valid, and the overrun flag when a second valid arrives in one slot of an enabled band. Neither is recorded in the slot that a realign cuts short, nor while the core is in reset. The realign flag is set by a strobe that moves the phase. The saturation flags record clamps in cycles in which the DAC bus is not muted: FIR outputs, band stages (halfband 1, halfband 2, rotators and band sum) and composite stages (halfbands 3 and 4). A clamp in a band's own stages (its FIR output, its halfband 1 lanes, its halfband 2 and its rotator) counts only while the band is enabled and its sum mask is on, because a stopped band path holds stale samples. Each stage records its clamps in its own cycle, so a clamp within about 12 cycles of a mask edge or of either end of a mute may or may not be counted. A realign starts a mute with clamps of the same slots still in the earlier stages. All flags are sticky and cleared by writing one, and an event in the cycle of the write wins.

Coefficient memories
--------------------

Four `fakeram_256x64` single-port SRAMs hold 128 coefficient sets, one SRAM for each sub-filter (AA, AB, BA, BB). Set `s` occupies words `2s` (taps 0 and 1) and `2s + 1` (taps 2 and 3). In a word, bits 23:0 hold the even tap (real part in 11:0, imaginary part in 23:12), bits 47:24 hold the odd tap, and bits 63:48 are written as zero. The 7-bit set index is the frequency plan (3 bits), temperature bin (2 bits) and gain state (2 bits), in that order from the top.

Writing the set index starts a load. The loader reads word `2s` from all four SRAMs in one cycle and word `2s + 1` in the next, registers the read data beside the macros, and writes it through pipeline registers into the shadow taps. The shadow set becomes ready when all 16 taps are written. A set index written during a load restarts the load, and the ready flag stays low until the new load completes.

The register port reaches the SRAMs through a window. The macro has no bit mask, so a 64-bit word is written as two 32-bit halves. The low half is staged, and writing the high half writes the whole word with bits 63:48 as zero. The staged half is data and keeps its value through a core reset. When the loader and the register port want the same SRAM in one cycle, the loader goes first and the access waits.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Setup, hold uncertainty
     - Domain
   * - `clk`
     - `clk`
     - 1.25 GHz or 1.125 GHz by speed grade, 100 MHz in shift
     - 27 ps, 8 ps
     - datapath, register file, SRAMs
   * - `reg_clk`
     - `reg_clk`
     - 150 MHz, 100 MHz in shift
     - 200 ps, 8 ps
     - register port bridge

The two clocks are asynchronous. The register port bridge, a four-phase handshake, carries every crossing but one. The request level goes to the core through a two-flop synchronizer while address, write flag and write data are held stable. The acknowledge level returns the same way with read data held stable. Control and status registers live in the core domain. The one other crossing is the register port reset, which enters a two-flop synchronizer in the core domain so that it can clear the DAC format together with the core reset. Each crossing is bounded by `set_max_delay -ignore_clock_latency` at one `clk` period of the speed grade (800 ps or 888.9 ps), with `set_false_path -hold`.

Each domain has its own reset input (`rst_n` for `clk`, `reg_rst_n` for `reg_clk`). Each is asserted asynchronously into a two-flop reset synchronizer and released through it. The synchronizer's output then passes through two plain flops, and only the second drives the synchronous resets, the blocking of accesses and the reset term of the clock gate enables. Every flop in a domain therefore sees the assertion in the same cycle. In the core domain the logic is reset at the third rising edge after `rst_n` falls and leaves reset at the fifth rising edge after `rst_n` rises, which is the first edge of slot phase 0 at which inputs are accepted. The DAC bus is muted during reset and for `FILL_CYCLES` cycles from that fifth edge. The logic behind the synchronizers is reset synchronously, because no ASAP7 scan flop has an asynchronous reset.

Only control registers and the tap banks are reset. Datapath registers flush, and the DAC bus is muted for `FILL_CYCLES` cycles after reset. A core reset alone resets the control logic and the register file, clears the phase accumulators, the frequency words in effect and both tap banks to zero, flushes the datapath and keeps the SRAM contents and the staged half-word. It keeps `DAC_FORMAT` and the format in effect when it starts late enough after a port reset (see below). Band valids and frame strobes are ignored while it lasts.

The core side of the register handshake is not reset with the core. Its acknowledge level follows the synchronized request and falls only after the request has fallen, which also clears it at power-up while the bridge holds the request low. No access is performed while the core is in reset, and read data changes only when an access is performed. A request that arrives during a core reset waits and completes afterwards. An access performed before a reset completes with its own data and is never performed twice.

A register port reset alone clears the bridge and keeps every register of the core domain. A request in flight may or may not have been performed. The bridge leaves reset waiting for the core's acknowledge level to fall, so that no stale acknowledge completes the next request, and it acknowledges nothing while in reset.

`DAC_FORMAT` and the format in effect are cleared only while both domains are in reset. The port reset is passed into the core domain through a two-flop synchronizer, and both registers are cleared at every rising edge of `clk` that ends a cycle in which the core is in reset and the synchronized port reset is asserted. As after a strobe, the muted bus takes the cleared format one edge after the registers. In the `reg_clk` domain the port reset is asserted from the second rising edge after `reg_rst_n` falls. It reaches the core domain two `clk` edges later, or three when the synchronizer's first flop resolves late. After `rst_n` rises, the core stays in reset for at least three more `clk` cycles. The two reset pins must therefore be asserted together for at least two `reg_clk` cycles (13.3 ns), in whichever order they fall and rise. That is 17 `clk` cycles at 1.25 GHz and 15 at 1.125 GHz. In `test_mode` the reset synchronizers are bypassed and the core leaves reset two edges earlier, so the overlap must be two `reg_clk` cycles and two `clk` cycles. A shorter overlap may or may not clear the format. The power-up order in the interface document meets this. A core reset keeps the format only when `rst_n` falls at least four `reg_clk` cycles and two `clk` cycles after `reg_rst_n` rises (about 28.5 ns at 150 MHz); one that starts sooner may clear both registers. A port reset keeps them when `reg_rst_n` falls after the core has left reset.

Clock gating
------------

Clock gates are instantiated through `clock_gate`, a wrapper around the ASAP7 ICG cell, with its test enable driven by `scan_en`, so the chains shift through every gated register. A gate replaces its bank's enable mux. Its enable is the bank's load condition, a register output or a few gates from one, and the gate sits at the root of its bank's clock, so no gate drives another. A gate has a reset term only when its bank is reset. A bank that keeps its value through a core reset (the staged half-word, the port's read data) gates on its load condition alone, because a reset term would load the data of a request issued during the reset. A bank inside a band path takes a gate of its own from the free clock, whose enable joins the band's gate enable (`band_enable[b] | rst`) to the load condition.

Each SRAM is clocked through a gate in its wrapper, enabled by the macro's chip enable, so no access meets a stopped clock. The macros are not reset, so these gates have no reset term. Each register bank of at least 16 registers that loads at most once in two cycles has a gate. Load rates are given for the sustained workload.

.. list-table::
   :header-rows: 1

   * - Gate
     - Bank
     - Registers
     - Load rate
     - Enable
     - Reset term
     - Gates
   * - `loader.g_memory[m].u_sram.u_gate`
     - SRAM m
     - macro
     - on access
     - chip enable of SRAM m (`memory_enable[m]`)
     - none
     - 4
   * - `loader.g_read[m].read_gate`
     - read word of SRAM m
     - 64
     - after each read, by a set load or a window read
     - `read_issued[m]`
     - none
     - 4
   * - `loader.shadow_data_gate`
     - shadow data of the four sub-filters
     - 192
     - two cycles a set load
     - `load_stage[2] | load_stage[3]`
     - none
     - 1
   * - `loader.staged_gate`
     - staged low half-word, kept through a core reset
     - 32
     - on a window write of a low half
     - `memory_write & ~window_high`
     - none
     - 1
   * - `core_port.read_data_gate`
     - read data held for the register port, kept through a core reset
     - 32
     - once an access
     - `access_done`
     - none
     - 1
   * - `registers.nco_a_gate`, `nco_b_gate`
     - NCO word A, NCO word B
     - 24 each
     - on a write of that word
     - `register_write` to that word
     - `rst`
     - 2
   * - `updates.armed_gate`
     - armed set, NCO words and resync
     - 56
     - on a write of `SET_INDEX`
     - `set_index_write`
     - `rst`
     - 1
   * - `updates.swap_gate`
     - active set, NCO words and resync in effect
     - 56
     - on a swap
     - `swap`
     - `rst`
     - 1
   * - `nco_a.frequency_gate`, `nco_b.frequency_gate`
     - NCO frequency word
     - 24 each
     - on apply, `NCO_LATENCY` cycles after the swap
     - `apply`
     - `rst`
     - 2
   * - `fir.history_a_gate`, `history_b_gate`
     - FIR sample lines of a band
     - 128 each
     - 1 in 4 cycles
     - `slot_end`
     - none
     - 2
   * - `fir.output_a_gate`, `output_b_gate`
     - FIR output pair of a band (band path)
     - 32 each
     - 1 in 4 cycles while the band is enabled
     - `(band_enable[b] | rst) & last_stages[5]`
     - none
     - 2
   * - `halfband_1.g_history[lane].history_gate`
     - halfband 1 delay line of one real lane
     - 176 each
     - 1 in 4 cycles
     - `slot_cycle[3]`
     - none
     - 4
   * - `halfband_1.g_held[lane].held_gate`
     - held filtered lane 0, 1 or 2 with its clamp flag
     - 17 each
     - 1 in 4 cycles
     - `filtered_lane == lane`
     - none
     - 3
   * - `halfband_1.output_gate`
     - halfband 1 outputs
     - 64
     - 1 in 2 cycles
     - `filtered_lane[0]`
     - none
     - 1
   * - `halfband_2_a.history_gate`, `halfband_2_b.history_gate`
     - halfband 2 delay lines of a band (band path)
     - 160 each
     - 1 in 2 cycles while the band is enabled
     - `(band_enable[b] | rst) & u_valid`
     - none
     - 2
   * - `fir.subfilter_*.shadow_gate`
     - shadow tap bank
     - 96 each
     - two cycles a set load
     - `shadow_write`
     - `rst`
     - 4
   * - `fir.subfilter_*.active_gate`
     - active tap bank
     - 96 each
     - on a swap
     - `swap`
     - `rst`
     - 4
   * - `fir.band_a_gate`, `band_b_gate`
     - band path (halfband 2 and rotator)
     - 1,120 each
     - every cycle while the band is enabled
     - `band_enable[b]`
     - `rst`
     - 2

The block has 41 gates, 31 of them new in release 2.1, and 2,179 registers behind the new bank gates. The input holding registers (64) stay on their enable, because they load on a take and again at the slot end, at times in two cycles running. The request fields of the register bridge (49) stay on their enable in the `reg_clk` domain, whose clock runs at 150 MHz. Smaller banks keep their enable mux.

Test
----

The design has full scan. The flops are swapped for scan flops after the floorplan and stitched by location after the first global placement, into 16 chains in the `clk` domain and one in the `reg_clk` domain, so no chain crosses a clock. In `test_mode` the reset synchronizers are bypassed from the pins, and the clock gates pass the clock while `scan_en` is high. The SRAMs are not scanned. Their inputs come from scan flops and their outputs are captured by scan flops. The modes are `func` and `shift` (both clocks at 100 MHz, `scan_en` and `test_mode` high). The scan ports stand in the RTL with `scan_out` tied low, and the flow rewires them.

Floorplan and clocking
----------------------

The outline is 3:2 (width to height) at 54% utilization of cells and macros over the core, counted with every flop at its scan flop's area, and is frozen at RTL freeze. Data flows from west to east. The SRAM pairs stand against the north and south edges of the FIR's third, the composite halfbands fill the east third, and a 20 x 20 um keep-out at the south-east corner holds the temperature and process monitor (no cells, no routing on M1 to M5). Signals route on M1 to M7, and M8 and M9 carry power. The derivation of the outline, the pin plan, the power grid and the clock tree are in the floorplan document (Mallorca-DUC floorplan).

One clock tree serves every register, the clock gates and the four SRAMs from a root near the core's centre. Each SRAM clock pin is driven from a tap of the tree through the SRAM's gate and a driver of its own, sized for the macro pin, at an arrival 30 ps ahead of the registers' mean. Each bank gate is placed beside its bank, and the tree is balanced below and above every gate. The first budgets are 250 ps of insertion delay and 25 ps of skew, and the input and DAC registers are clocked within 30 ps of the mean arrival.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) the period less 27 ps of uncertainty, 5% derates, clock-to-output, setup and skew leaves the time in the table for the logic and wire of a stage. Port budgets count from the mean clock arrival at the registers. The port delays do not scale with the clock, so a port path loses the whole difference between the periods. The DAC register's clock-to-output takes about 130 ps of the output path.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - 1.25 GHz
     - 1.125 GHz
   * - Logic and wire in a stage
     - about 620 ps
     - about 700 ps
   * - Input path, pin to first register
     - about 373 ps
     - about 460 ps
   * - Output path, last register to pin
     - about 328 ps
     - about 417 ps

The layout is synthesized with the 1.25 GHz constraints, and synthesis aims at 85% of that period (680 ps). The SRAMs have only a typical view, so their delays and their setup and hold checks are derated by 10%, and their read data is registered beside their pins. No multicycle path is used.

The block is flat, so there is no hierarchy to time flat, and its sign-off timing is the whole timing of the block.

Leakage recovery
----------------

The design is synthesized with RVT first and LVT and SLVT allowed. After the routed design closes, an ECO on that database swaps cells to a higher threshold voltage where setup slack at SS and hold slack at FF and SS allow, with no change of placement or routing. The recovered design must have at most 35% SLVT and at least 30% RVT cells. Leakage and the Vt mix are reported at TT and SS before and after the ECO, which has its own sign-off configuration (`duc_recovered`) with the same limits.
