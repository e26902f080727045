Mallorca-DUC interface
======================

This page gives what is seen at the ports and registers of `duc`. The function behind it is in the specification (Mallorca-DUC plan).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Width
     - Timing
   * - West
     - `band_a_i`, `band_a_q`, `band_a_valid`
     - in
     - 16, 16, 1
     - `clk`, 400 ps input delay
   * - West
     - `frame_strobe`
     - in
     - 1
     - `clk`, 400 ps input delay
   * - West
     - `band_b_i`, `band_b_q`, `band_b_valid`
     - in
     - 16, 16, 1
     - `clk`, 400 ps input delay
   * - East
     - `dac_data`, `dac_valid`
     - out
     - 128, 1
     - `clk`, 445 ps output delay
   * - North
     - `reg_clk`, `reg_rst_n`
     - in
     - 1, 1
     - clock, asynchronous reset
   * - North
     - `reg_req`, `reg_we`, `reg_addr`, `reg_wdata`
     - in
     - 1, 1, 16, 32
     - `reg_clk`, 3.3 ns input delay
   * - North
     - `reg_ack`, `reg_rdata`
     - out
     - 1, 32
     - `reg_clk`, 3.3 ns output delay
   * - South
     - `clk`, `rst_n`
     - in
     - 1, 1
     - clock, asynchronous reset
   * - South
     - `test_mode`, `scan_en`
     - in
     - 1, 1
     - static in each mode
   * - South
     - `scan_in`, `scan_out`
     - in, out
     - 17, 17
     - shift mode only, bit 16 is the `reg_clk` chain

Band inputs and DAC bus
-----------------------

Band samples are 16-bit two's complement I and Q, sampled at the rising edge of `clk` at which their valid is high. Each band takes one sample in every slot of four cycles. `frame_strobe` is high for one cycle, the cycle before slot phase 0. The core logic leaves reset at the fifth rising edge of `clk` after `rst_n` rises, and that edge samples slot phase 0 of the first slot. The DAC bus is muted (the zero code of the DAC format, `dac_valid` low) for 192 cycles after a reset or a realign, and otherwise carries four complex samples in every cycle. Each 16-bit word is two's complement, or offset binary (bit 15 inverted) when `DAC_FORMAT` is set, so a muted word is 0x0000 or 0x8000. The latencies from the slot boundary to the DAC bus are given in the specification's slot timing, and the cycle at which a new format reaches the bus in the specification's DAC format.

Register port
-------------

The register port is a request and acknowledge port on `reg_clk`. The host raises `reg_req` with `reg_addr`, `reg_we` and `reg_wdata` and holds all four until `reg_ack` is high. `reg_ack` is high for exactly one cycle and carries `reg_rdata` in that cycle. The host then lowers `reg_req` for at least one cycle before the next request. After a register port reset the host must also lower `reg_req` before it raises a new request, because the bridge takes a request only after it has seen `reg_req` low. The bridge takes a request from the fifth rising edge of `reg_clk` after `reg_rst_n` rises (the third in test mode), and a low `reg_req` that it samples during the reset counts as seen. `reg_clk` may run at any rate up to 150 MHz and may stop between accesses. `reg_rdata` is zero outside the acknowledge cycle, and on the acknowledge of a write it carries no defined value. Addresses are byte addresses of 32-bit registers, and bits 1:0 of `reg_addr` are ignored. Unmapped reads return zero, unmapped writes are ignored, and both are acknowledged.

At power-up, keep `rst_n` asserted until `reg_rst_n` has been asserted for at least four `reg_clk` cycles. The core side of the handshake is not reset, so a request level left over from power-up in the bridge would otherwise be performed as an access that no host made. The same order clears `DAC_FORMAT`, which needs both resets asserted together for at least two `reg_clk` cycles (see the specification's clocks, resets and crossings).

With an offset-binary converter, keep its output disabled until the format has taken effect, because until then a muted bus carries 0x0000, the converter's negative full scale. Write `CONTROL` with `DAC_FORMAT` set, wait for its `reg_ack`, and enable the converter's output after the next frame strobe. The bus carries offset binary from cycle `U + 1` of that strobe. A later reset of either domain alone keeps the format, provided that a core reset starts late enough after a port reset (see Order rules).

A request crosses to the core through two synchronizer flops, is performed there, and is acknowledged through two more in the `reg_clk` domain. An access therefore takes about four `reg_clk` cycles and a few core cycles.

For verification, let `r` be the rising edge of `reg_clk` at which the bridge takes the request (`reg_req` sampled high, the bridge idle), and `j` the first rising edge of `clk` after `r`. A `clk` edge at the same instant as `r` does not count. A register write is performed at edge `j + 2`, so the register holds the new value from cycle `j + 2`. A read performed at edge `j + 2` returns the values held in cycle `j + 1`. An access whose edge `j + 2` falls in a core reset is performed at the first normal edge, the fifth after `rst_n` rises. A `SET_INDEX` write arms the update from cycle `j + 2`, and the shadow set is ready (`SHADOW_READY`) from cycle `j + 2 + LOAD_CYCLES`. A window access is performed at edge `j + 2` unless the loader holds the SRAM in that cycle, and then in the first cycle that it does not. `LOAD_CYCLES` is given in `duc_pkg` and in the reference model.

Register map
------------

Bits that the tables do not name read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - `ID`
     - read
     - 0x4D44_0100
     - identification
   * - 0x0004
     - `CONTROL`
     - read, write
     - 0
     - see below
   * - 0x0008
     - `STATUS`
     - read, write one to clear bits 7:0
     - 0
     - see below
   * - 0x000C
     - `SET_INDEX`
     - read, write
     - 0
     - bits 6:0 set index, frequency plan in 6:4, temperature bin in 3:2, gain state in 1:0
   * - 0x0010
     - `NCO_A`
     - read, write
     - 0
     - bits 23:0 band A frequency word
   * - 0x0014
     - `NCO_B`
     - read, write
     - 0
     - bits 23:0 band B frequency word
   * - 0x2000 to 0x3FFF
     - `COEF`
     - read, write
     - not reset
     - coefficient window

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0, 1
     - `UNDERRUN_A`, `UNDERRUN_B`
     - sticky, a slot of the enabled band passed with no valid
   * - 2, 3
     - `OVERRUN_A`, `OVERRUN_B`
     - sticky, a second valid in one slot of the enabled band
   * - 4
     - `REALIGN`
     - sticky, a frame strobe moved the slot phase
   * - 5
     - `SAT_FIR`
     - sticky, a FIR output saturated while the DAC bus was live
   * - 6
     - `SAT_BAND`
     - sticky, halfband 1, halfband 2, a rotator or the band sum saturated while the DAC bus was live
   * - 7
     - `SAT_OUT`
     - sticky, a composite halfband saturated while the DAC bus was live
   * - 8
     - `LOAD_BUSY`
     - a set load is running
   * - 9
     - `SHADOW_READY`
     - the shadow taps hold a complete set
   * - 10
     - `UPDATE_PENDING`
     - an update is armed and waits for a frame strobe
   * - 22:16
     - `ACTIVE_SET`
     - index of the set in the active taps, 0 after a core reset, when the taps are zero

.. list-table:: CONTROL
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
     - Cleared by
     - Takes effect
   * - 0, 1
     - band A enable, band B enable
     - the band's path runs and enters the sum
     - core reset
     - at the next frame strobe
   * - 2
     - NCO resync
     - the next update clears both phase accumulators
     - core reset
     - through an update
   * - 3
     - `DAC_FORMAT`
     - 0 two's complement, 1 offset binary on `dac_data`
     - both resets together
     - at the next frame strobe

Bit 3 exists from release 1.2, and earlier releases read it as zero. The NCO words, like bit 2, take effect only through an update, when `SET_INDEX` is written (see the specification's updates). A core reset alone clears bits 2:0 and keeps bit 3 when it starts late enough after a port reset (see Order rules).

Coefficient window
------------------

The window maps the four SRAMs at 0x2000 + 0x800 x `m` for SRAM `m` (0 AA, 1 AB, 2 BA, 3 BB). Word `w` of SRAM `m` has its low half (bits 31:0) at offset 8 x `w` and its high half (bits 63:32) at offset 8 x `w` + 4. A write to a low half stages the data. A write to a high half writes the staged low half and bits 47:32 of the word, with bits 63:48 as zero. A read of either half reads the SRAM. Taps are stored as in the specification's coefficient memories.

Order rules
-----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Loader and window access on one SRAM in one cycle
     - The loader goes first and the access waits, then completes.
   * - Window write to a set while that set loads
     - The shadow taps may hold the old or the new words. Write `SET_INDEX` again after the write to load the new words.
   * - `SET_INDEX` written during a load
     - The load restarts with the new index, `SHADOW_READY` stays low until it completes, and the armed update takes the new words.
   * - `SET_INDEX` written while an update is armed
     - The new update replaces the armed one.
   * - Frame strobe during a load
     - Nothing is swapped and `UPDATE_PENDING` stays high. The update takes place at the first strobe after the load completes.
   * - Frame strobe while an earlier update's NCO words wait
     - Nothing is swapped. The update waits for a later strobe.
   * - NCO words written after `SET_INDEX`
     - They wait for the next `SET_INDEX` write.
   * - `CONTROL` written twice between strobes
     - The last value of the band enables and of `DAC_FORMAT` takes effect at the strobe.
   * - `CONTROL` write performed at the update edge `U` of a strobe
     - The band enables and the format in effect keep their old values at this strobe and take the new ones at the next strobe. A write performed at edge `U - 1` or earlier takes effect at this strobe.
   * - `DAC_FORMAT` changed before a strobe that realigns
     - The first muted cycle (`U`) carries the zero code of the old format, and the rest of the mute that of the new one.
   * - `CONTROL` write during a core reset
     - The write is performed once, in the first cycle after the reset. Until then `CONTROL` holds zero in bits 2:0 and its earlier `DAC_FORMAT`.
   * - Core reset during an access
     - An access performed before the reset completes with its own data and is not performed again. A request not yet performed waits for the end of the reset and is then performed once.
   * - Core reset between the two halves of a window write
     - The staged low half is kept, so the high-half write after the reset writes the full word.
   * - Register port reset during an access
     - The access may or may not have been performed. The bridge acknowledges nothing in reset and starts the next request only after the core's acknowledge has fallen.
   * - Core reset and register port reset at once
     - `DAC_FORMAT` and the format in effect are cleared if both pins are asserted together for at least two `reg_clk` cycles, and a shorter overlap may or may not clear them. A core reset keeps the format only when `rst_n` falls at least four `reg_clk` cycles and two `clk` cycles after `reg_rst_n` rises (about 28.5 ns at 150 MHz); one that starts sooner may clear both registers. A port reset keeps them when `reg_rst_n` falls after the core has left reset.
   * - A write and a status event on one flag in one cycle
     - The event wins, so the flag stays set.
