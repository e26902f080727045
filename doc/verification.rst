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

A reset is asserted at the third rising edge of its clock after the pin falls. It is released at the fifth rising edge after the pin rises, or at the third in test mode, where the pins bypass the two synchronizer flops. The reference model knows only the synchronized release, so the generator hands it each test mode core reset two lines shorter. An access whose edge `j + 2` falls in a core reset is performed at the first normal edge, the fifth after `rst_n` rises (`c' + 4` in the reference model's conventions). Register reads are compared with the model's `STATUS` at `j + 1`, with any bit left out that changes between `j` and `j + 3`, and with the values of the other registers as written. Bit 3 of `CONTROL` is taken from the model's `DAC_FORMAT` at `j + 1`, which the model clears only at edges at which both domains are in reset.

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

Clock gates
-----------

The testbench sees a clock gate only through the registers behind it, where their values reach the DAC bus or a register read. No gate was held shut in turn; the sign-off's mutant check draws stuck enables among its mutants (Surviving mutants). Every gate was held open in turn on the placed netlist. Behind 21 of the 41 gates the bank has no hold path left, so it loads in every cycle and the runs fail. Behind the other 20 (the four SRAM gates, the read words, the shadow data, the port's read data, the armed and swap banks, the four active tap banks, halfband 1's outputs and held lane 2, and the two band paths) a bank that loads in every cycle holds the same values wherever they are read, and every run passes. The testbench claims nothing about those gates beyond their function.

A project check covers them. `scripts/gate_activity.py` runs the workload (`test=workload`, 1.125 GHz vectors) on a gate-level netlist with a monitor that it writes from the netlist, counts the output pulses of every gate and the edges of every SRAM clock pin with the macro's chip enable, and holds them to tests/cases/gate_activity.csv. A bank gate must pulse at its bank's load rate (one cycle in four or one in two, within 0.5% over the testbench's measurement window) and never more often over the run. A gate whose bank loads on events (register writes, set loads, swaps, applies) must stay within the bound that the workload's register traffic gives. An SRAM clock pin must rise only in cycles in which its chip enable is high, and in each of them. `make signoff` runs it on the recovered netlist with its self-test, which holds halfband 1's output gate, the port's read-data gate and SRAM 0's gate open in turn, each of which the testbench misses, and requires the check to fail on each. With every gate held open in turn, the check fails on all 41.

The check depends on the workload's vectors. If the generator changes the workload's resets, strobes or register traffic, the bounds of the event gates must be derived again. It runs one random start (seed 1).

Limits
------

The register port allows one access at a time, and accesses that follow each other are performed at least six `reg_clk` cycles apart, because the bridge takes a request only after the acknowledge of the last one has fallen. That is about 45 core cycles at 1.125 GHz and 50 at 1.25 GHz. These runs start accesses eight `reg_clk` cycles apart, which is about 60 and 67 core cycles. A load takes `LOAD_CYCLES` (5) cycles, so no access that follows a set index write can meet its load. The first three order rules of the interface (loader and window access on one SRAM, window write during a load, set index during a load) are therefore not reached at the pins, and `test=load_race` performs its window accesses just after the load. A strobe during a load is reached, because the strobe is a pin. A strobe while an earlier update's NCO words still wait is reachable too: a `SET_INDEX` write performed up to 15 cycles after a swap at `U` is loaded before `U + 21`, so a strobe can meet the waiting words, and the design then swaps nothing until a strobe at `U + 21` or later, as the order rule says. No run covers that case.

A run judges nothing before the first core reset has acted, and it writes every SRAM word that it loads, so its outcome does not depend on the power-up state of the flops or the memories. `DAC_FORMAT` and the format in effect are cleared only while both domains are in reset, which in every run's power-up happens first at edge 19 at 1.25 GHz and at edge 17 at 1.125 GHz, so `dac_data` is compared from cycle 20 or 18 on. Until then bit 15 of each word depends on the power-up state of those two registers. The release 1.1 vectors, which compare those cycles, fail on the RTL with `DAC_FORMAT` from some random starts. A flop whose asynchronous reset pin is low from time zero sees no falling edge in simulation, so the synchronizer may act one edge late, and the DAC bus is not compared at the first reset edge. At power-up the bridge's request flop is random until the port reset acts. Each run therefore holds `rst_n` low until that reset has cleared the request and the cleared level has passed the synchronizer, so that the core never performs a request that no host made. This is shorter than the order that the interface asks of a host (`rst_n` held until `reg_rst_n` has been asserted for four `reg_clk` cycles), and the two resets still overlap for nine `clk` edges (19 to 27 at 1.25 GHz, 17 to 25 at 1.125 GHz), which clear `DAC_FORMAT`.

The design counts a band's FIR clamps only under its sum mask, as the reference model does, and the plan's status flags decide the case: a FIR clamp within `BAND_FILL_CYCLES` after the band is enabled, while the other band keeps the DAC bus live, does not set `SAT_FIR`. No run covers that case. The read data that comes with the acknowledge of a write is not defined by the interface and is not checked.

Surviving mutants
-----------------

The mutant check of the sign-off command draws its mutants from the RTL, so each change of the RTL draws anew. On the RTL of release 2.1, with the twelve runs of the 1.125 GHz grade, all 30 mutants drawn over all modules and 19 of the 20 drawn in control logic are caught, and the runs reach every line and branch. The check set two control mutants aside by its own rule and drew others in their place (the last two rows below). The one survivor is the window read's half select (third row). In the recovered configurations the same check, run in run 026, also leaves the enable of band A's path clock gate stuck at 1 (first row) among the mutants over all modules, so 29 of 30 are caught there. An earlier draw, on the RTL at commit 1f00355, left five survivors, which the check could not try for equivalence, because it could not model a memory that the lanes' delay lines behind separate gates had become in its reading of the RTL. The table lists every mutant of both draws that was not caught. Each was repeated as a hand edit of the RTL, passed all twelve runs, and was compared with the committed RTL at every port in every cycle. None changes a value that the interface defines, so no run can catch them, and they stay listed. The design is not changed to remove a mutant. The mutant and coverage checks run on the 1.125 GHz grade only, because both grades simulate the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Mutant
     - Verdict
     - Reason
   * - clock_gate.sv:10, enable of band A's path clock gate stuck at 1
     - not observable
     - A power-saving enable. Halfband 2 and the rotator of band A keep running while the band is disabled. They are feed-forward pipelines, and the last difference leaves them 16 cycles after the band is enabled again, while `mask_a` keeps the band out of the sum and of `SAT_BAND` for `BAND_FILL_CYCLES` (128). The activity check catches it (Clock gates).
   * - fir_multiplier.sv:27, sub-filter AA's `imag_real` multiplier, bit 8 of the real tap stuck at 0 in the compare of one recoded row with 3'b001
     - not observable
     - The compare goes wrong only when tap bits 9:7 are 011, and there the row's x2 term, which the netlist tests first, gives the same product. Simulating every sample and tap pair of an equivalent edit finds no difference, and the multiplier with the edit is proved equal to the original. No AA tap of any run has 011 in bits 9:7 in any case.
   * - coef_loader.sv:162, the half select of a window read captured in every cycle instead of at the accepted access
     - not observable
     - The bridge holds the address from the request to the acknowledge, so every read returns the right half. Only `reg_rdata` of a window write's acknowledge changes (17 acknowledges in the twelve runs), which the interface leaves undefined.
   * - fir_subfilter.sv:30, the reset term dropped from the gate of sub-filter BA's shadow tap bank
     - not observable
     - A core reset no longer clears that shadow bank. The bank reaches the active taps only at a swap, which needs `SHADOW_READY`. The reset clears it, and only a complete load sets it again, after the load has written both halves of every shadow bank.
   * - coef_loader.sv:128, `shadow_word` reset to 1 instead of 0
     - not observable
     - The shadow banks are cleared during the reset whatever `shadow_word` holds, and `shadow_write` is reset too. It rises no earlier than load stage 2, by when `shadow_word` has followed `load_stage[3]`, which is 0, in every cycle since the reset.

A variant of the second survivor, in which the first matching case item wins instead of the netlist's order, would be observable with an AA real tap in 384 to 511, 1408 to 1535, -640 to -513 or -1664 to -1537 while band A carries a nonzero Q input. The random sets draw the main tap from 900 to 1300 and the echoes from -120 to 120, so no run has such a tap. The survivors were repeated at 1.125 GHz only and with one random start, and no proof covers the whole block, because the sign-off's prover cannot model the design.
