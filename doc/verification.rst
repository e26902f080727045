Mallorca-DUC verification
=========================

The top-level testbench, `duc_tb` in tb/duc_tb.sv, drives `duc` at its pins and checks everything that it returns. It compares the DAC bus with the reference model (Reference model) in every cycle from the first reset on: `dac_valid` always, and `dac_data` bit for bit once the DAC format is known. It also plays register accesses on `reg_clk` and checks each read, the one-cycle acknowledge and a zero `reg_rdata` outside it. The testbench was written from the specification and the interface document, without the RTL.

Running the testbench
---------------------

Each run is one set of vectors in tests/cases/, which tests/gen_cases.py writes from the model. Each speed grade has its own set, because the vectors hold the `clk` half period and the model maps `reg_clk` edges to core cycles by it. The runs of the 1.125 GHz grade have the names in the table below, and those of the 1.25 GHz grade add `_1g25` to them (`test=workload_1g25`). Regenerate both sets after you change the model or the generator, and commit the result::

   python3 tests/gen_cases.py
   python3 tests/gen_cases.py --check

The second command exits with 1 if a committed file of either grade is missing or differs from what the generator would write. `--period-ns 0.8` or `--period-ns 0.88889` limits either command to one grade. The sign-off command runs every run listed in the design description of its configuration, from the project's root, and adds the first clock's period as `+period_ns` last. design.json lists the 1.125 GHz runs and design_1g25.json the 1.25 GHz runs::

   signoff run signoff/duc.toml --only design,bench
   signoff run signoff/duc_1g25.toml --only design,bench

`DAC_FORMAT`, which release 1.2 added by a metal-only ECO, is part of rtl/ since release 2.0, and `test=dac_format` is the twelfth run of each grade.

You can also build the testbench by hand with Verilator (`--binary --timing`, top `duc_tb`, the RTL files of design.json and the testbench files) and run it from the project's root with `+test=NAME +period_ns=0.88889`. Each run prints its progress every 4,096 cycles and ends with BENCH PASS or BENCH FAIL. A mismatch is reported with `$error`, giving the cycle, the expected value and the value seen. A run stops after ten errors. The runs in design.json raise the simulator's error limit, so the last line stays the verdict. The same runs pass on the synthesized netlist with the kit's cell models, built with `--x-initial unique --x-assign unique`, from random starts (`+verilator+rand+reset+2` with several seeds) and from all ones (`+verilator+rand+reset+1`).

Timing of the testbench
-----------------------

The half period of `clk` is `+period_ns` / 2 rounded to a whole picosecond, which is 444 ps for 0.88889 ns and 400 ps for 0.8 ns, and edge 0 falls at one half period. Line `c` of the stimulus is applied at the falling edge before edge `c`, so edge `c` samples it, and the DAC bus is checked at the falling edge after edge `c`. `reg_clk` has a period of 6666 ps with its first rising edge at 111 ps, so no `reg_clk` edge falls on a `clk` edge at either grade. The vectors are made for these edge times, and a run stops at once if `+period_ns` gives another half period.

The host side of the register port changes its outputs just after a `reg_clk` edge. The generator maps each access to the core cycle at which it is performed, using the interface's verification timing. The bridge takes a request at the next `reg_clk` edge, or at the first edge after it leaves a port reset. `j` is the first `clk` edge after that, and the access is performed at `j + 2`.

A reset is asserted at the third rising edge of its clock after the pin falls. It is released at the fifth rising edge after the pin rises, or at the third in test mode, where the pins bypass the two synchronizer flops. The reference model knows only the synchronized release, so the generator hands it each test mode core reset two lines shorter. An access that meets a core reset at or before `j + 2` is performed two cycles after the core leaves reset. Register reads are compared with the model's `STATUS` at `j + 1`, with any bit left out that changes between `j` and `j + 3`, and with the values of the other registers as written. Bit 3 of `CONTROL` is taken from the model's `DAC_FORMAT` at `j + 1`, because a reset of either domain alone keeps it.

The generator also gives the model the port reset `reg_rst` as the core's synchronizer samples it at each `clk` edge. It is high from the second `reg_clk` edge after `reg_rst_n` falls up to the edge before the port leaves reset, and unknown before the first port reset.

Accesses start eight `reg_clk` cycles apart, which leaves room for the full handshake. The testbench fails a run in which an access has not been acknowledged when the next one starts.

Vector files
------------

Every file begins with a comment line that names the generator, and then holds one hexadecimal word a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Content
   * - NAME.run
     - one word each
     - cycles, register operations, `clk` half period, `reg_clk` half period, first `reg_clk` edge, first and last cycle of the measured window, `test_mode`
   * - NAME.stim
     - one a cycle
     - `rst_n` (bit 67), `frame_strobe`, `band_a_valid`, `band_b_valid`, then `band_a_i`, `band_a_q`, `band_b_i` and `band_b_q` from bit 63 down
   * - NAME.dac
     - one a cycle
     - compare flag (bit 129), `dac_valid` (bit 128) and `dac_data`
   * - NAME.reg
     - one an operation
     - start in `reg_clk` cycles (bits 155:132), kind, address, write data, expected read data, read mask, port reset length

The kinds are write (0), read (1), write and read abandoned to a port reset (2 and 3), register port reset (4), register port reset with `reg_req` held high (5) and the drop of a held `reg_req` (6). A port reset holds `reg_rst_n` low for the given number of `reg_clk` cycles. While the bridge may still finish an access under reset, the testbench ignores `reg_ack`, and it then requires `reg_ack` low until the bridge has left reset. After a reset of kind 5 no access is active, so an acknowledge of the held request fails the run.

Runs
----

Every run starts by resetting both domains, writes one or two coefficient sets through the window and applies them with an update. Traffic on both bands comes from pairs of random complex tones, one valid a slot, unless the table says otherwise. In every cycle without a valid the band inputs carry random data, which the design must ignore, so a slot without a valid and a disabled band are seen to feed zeros.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it covers
     - Review finding
   * - `test=workload`
     - Sustained traffic on both bands with cross terms and both NCOs, and a frame strobe every 512 cycles. It prints `dac_samples_per_cycle` and `band_samples_per_cycle`, counted over the live part of the run, and gives the activity for power.
     - throughput
   * - `test=retune`
     - A retune with an aligned strobe between every pair of its writes (NCO A, NCO B, resync, set index). Then an armed retune, after which the host writes NCO A again and a strobe arrives before the rest, so the words of the first retune apply. Last, an NCO A write lands between a swap and the NCO apply, `NCO_LATENCY` cycles later, and must not reach the NCO. `STATUS` is read for `UPDATE_PENDING` and `ACTIVE_SET` on each side of the updates.
     - 2, 12, 13
   * - `test=core_reset`
     - A core reset alone in mid-traffic with a set active, with valids and a strobe during the reset. A register write and a valid on both bands fall in the first cycle after the reset ends. The bands are then enabled with zero taps, and the set is loaded again from the kept SRAM.
     - 1, 6
   * - `test=port_reset`
     - Register port resets in mid-access, one to four cycles after the request, each followed by an access in the first cycle after the reset, while a set is live on the DAC bus. A request raised during a port reset. A request held high through a port reset, which must get no acknowledge until the host drops it, and an access after the drop. A core reset at each step of a write and of a read (request during the reset, reset one, two and three cycles after `j`, acknowledge in flight, acknowledge seen, acknowledge falling), each read back. A core reset between the two halves of a window write, first with the high half raised after the reset and then with it raised while the core is in reset, so that the core performs it after the reset. Both halves are read back each time, and the staged low half must survive. An `NCO_A` read that the core acknowledges three cycles before a core reset is asserted, whose data the port takes while the core is still in reset. It must return the value written before the reset, and a read after the reset returns zero.
     - 6, 14, 15
   * - `test=band_enable`
     - Band B disabled for 1,000 cycles and enabled again while band A runs, then band A disabled while band B runs. The sticky flags are cleared once and read back clear in single-band operation, and before any band is enabled.
     - 3, 7
   * - `test=slot_phases`
     - Valids in a random slot phase in every slot on both bands, across six set swaps. Then a second valid in some slots of band B, which sets `OVERRUN_B`.
     - 4
   * - `test=full_scale`
     - Odd samples through a set whose taps make exact halves at the FIR requantization, samples with Q = -32768 on both bands through cross terms, then full-scale samples through a set of extreme taps. The three saturation flags set, and stay clear after you clear them on quiet traffic.
     - 5, 8
   * - `test=realign`
     - A strobe in phase 1, between band A's and band B's valid, which mutes the bus and sets only `REALIGN`. An aligned strobe that sets nothing, a second realign from phase 2, a missed slot on band A (`UNDERRUN_A`) and two valids in one slot of band B (`OVERRUN_B`).
     - 7, 12
   * - `test=load_race`
     - A window write to a set while that set loads, followed by a second set index write, a strobe during the load and a strobe after it. A window read while a set loads.
     - order rules
   * - `test=registers`
     - `ID` and the reset values, unmapped reads and writes, a write to `ID`, byte offsets in the address, window words at both ends of each SRAM with bits 63:48 written as zero, band enables written twice between strobes, and a write of one to `UNDERRUN_A` in the cycle in which an underrun sets it.
     - order rules
   * - `test=test_mode`
     - The whole run with `test_mode` high and `scan_en` low, so both reset synchronizers are bypassed. A core reset alone in mid-traffic with a `CONTROL` write in its first cycle after, and a port reset alone with a `CONTROL` write in its first cycle after, performed at most four cycles before the strobe that applies it. A late release in either domain moves the DAC bus or misses that strobe.
     - 14
   * - `test=dac_format`
     - `DAC_FORMAT` in mid-traffic with both bands enabled. Offset binary is set and cleared at aligned strobes, written twice between strobes in each order, and written in the cycle of a strobe, which leaves the change to the following strobe. Two realigning strobes change the format, so each mute starts with one cycle in the old zero code. A core reset alone in offset binary is followed by a `CONTROL` read in its first cycle after, which must return bit 3 set, and a port reset alone by a read in its first cycle after. Both resets together, the port's reaching the core inside the core's, clear the bit, which reads back as zero. `CONTROL` is read back after every write.
     - 21, 25

Limits
------

The register port allows one access at a time, and accesses that follow each other are performed at least six `reg_clk` cycles apart, because the bridge takes a request only after the acknowledge of the last one has fallen. That is about 45 core cycles at 1.125 GHz and 50 at 1.25 GHz. These runs start accesses eight `reg_clk` cycles apart, which is about 60 and 67 core cycles. A load takes `LOAD_CYCLES` (5) cycles, so no access that follows a set index write can meet its load. The first three order rules of the interface (loader and window access on one SRAM, window write during a load, set index during a load) are therefore not reached at the pins, and `test=load_race` performs its window accesses just after the load. A strobe during a load is reached, because the strobe is a pin. For the same reason no run places a strobe while an earlier update's NCO words still wait, since the next update cannot be armed within `NCO_LATENCY` (21) cycles.

A run judges nothing before the first core reset has acted, and it writes every SRAM word that it loads, so its outcome does not depend on the power-up state of the flops or the memories. `DAC_FORMAT` and the format in effect are cleared only while both resets overlap, which in every run's power-up happens first at edge 19 at 1.25 GHz and at edge 17 at 1.125 GHz, so `dac_data` is compared from cycle 20 or 18 on. Until then bit 15 of each word depends on the power-up state of those two registers. The release 1.1 vectors, which compare those cycles, fail on the RTL with `DAC_FORMAT` from some random starts. A flop whose asynchronous reset pin is low from time zero sees no falling edge in simulation, so the synchronizer may act one edge late, and the DAC bus is not compared at the first reset edge. At power-up the bridge's request flop is random until the port reset acts. Each run therefore holds `rst_n` low until that reset has cleared the request and the cleared level has passed the synchronizer, so that the core never performs a request that no host made. This is shorter than the order that the interface asks of a host (`rst_n` held until `reg_rst_n` has been asserted for four `reg_clk` cycles), and the two resets still overlap for nine `clk` edges (19 to 27 at 1.25 GHz, 17 to 25 at 1.125 GHz), which clear `DAC_FORMAT`.

No run lets a band's FIR output clamp within `BAND_FILL_CYCLES` after that band is enabled while the other band keeps the DAC bus live. There the reference model leaves `SAT_FIR` clear, because it counts a band's clamps only under its sum mask, while the design sets it. The specification does not decide between the two, so the check is left out until it does. The read data that comes with the acknowledge of a write is not defined by the interface and is not checked.

Surviving mutants
-----------------

The mutant check of the sign-off command left the seven survivors below with the first ten runs. Each was repeated in simulation and followed to the pins. Two are now killed, by `test=test_mode` and by the random data between valids. The other five change nothing that the ports show under any input that the interface allows, and they stay listed here. With the twelve runs of the 1.125 GHz grade on the RTL with `DAC_FORMAT`, 28 of the 30 mutants drawn over all modules and 17 of the 20 drawn in control logic are caught, with the same five survivors, and the runs reach all 577 lines and 177 branches. Three mutants of that draw fall in the logic of `DAC_FORMAT` (the `CONTROL` match of the bit's write enable, the synchronized port reset stuck at 0, and one bit of the DAC register's XOR inverted), and `test=dac_format` catches all three. The mutant and coverage checks run on the 1.125 GHz grade only, because both grades simulate the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Mutant
     - Verdict
     - Reason
   * - coupled_fir.sv:38, bit 13 of band A's second Q history word inverted at the register output
     - not observable
     - The register's hold path feeds the inverted bit back, so the stored bit toggles in every cycle and reads correctly in phases 1 and 3, the only cycles in which the FIR reads that word and the history shifts. A wrong value is shifted on only after a slot of odd length, which only a realign from phase 1 or the first slot after a core reset gives. Both mute the DAC bus and the saturation flags for `FILL_CYCLES` (192), and the wrong sample has left the datapath about 130 cycles after it enters.
   * - reset_sync.sv:25, the test mode bypass of the port reset stuck asserted
     - killed
     - `test=test_mode` gets no acknowledge.
   * - clock_gate.sv:10, enable of band A's path clock gate stuck at 1
     - not observable
     - A power-saving enable. A path that keeps running differs from a stopped one only in samples that the band's sum mask keeps off the bus for `BAND_FILL_CYCLES` (128) after the band is enabled again, and the clamps of a disabled band are not recorded.
   * - coef_loader.sv:135, the half select of a window read captured in every cycle instead of at the accepted access
     - not observable
     - The bridge holds the address from the request to the acknowledge, so both capture the same bit for every read. They differ only in `reg_rdata` of a window write's acknowledge, which the interface leaves undefined. A window access cannot meet a load either (see Limits). A port reset or test mode still leaves two accesses about 30 core cycles apart, against a load of `LOAD_CYCLES` (5).
   * - halfband_shared.sv:98, band A's I output of halfband 1 loaded at lanes 0 and 2 instead of lane 3
     - not observable
     - It loads the same held value one cycle early and holds it through lane 3, so the output is wrong only in cycles in which halfband 2 does not take it. The lane order departs from 0, 1, 2, 3 only after a realign or a core reset, under the 192-cycle mute.
   * - halfband_shared.sv:84, the held result and clamp of lane 2 loaded in every cycle
     - not observable
     - They are read only in the cycle after lane 2, when they hold lane 2's result as before. The lane order changes only under the mute, as above.
   * - input_stage.sv:88, a slot end loads the holding register of band A's I with the input register instead of zero
     - killed
     - The old vectors drove zero on the band inputs between valids. With random data there, a missed slot or a slot of a disabled band feeds that data into both FIR outputs (drawn twice, and caught first by `test=realign` and by `test=test_mode`).

