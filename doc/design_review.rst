Yambol-RX design review
=======================

The plan was read against the requirements in two rounds, by readers who had no part in writing it, each working concrete cases through it. Every accepted case changed the specification before the RTL was written, and each is covered by a named bench run or sign-off check. The second round (S1 to S4) was a reading of the plan and requirements only, and nothing was run for it.

The last column names the run in which each check ran. The first sign-off run is ``runs/signoff_first.rst`` (routed database of 53b0e02) and the second routed run is ``runs/route_second.rst`` (2e2c589), and both predate the MBIST change below. A bench run named for both passed on the RTL and, in ``gatesim``, on the synthesized and final netlists. The bench's twelve runs also ran on the RTL of the MBIST change in the mutant run recorded in the testbench notes (Surviving mutants), which needs every run to pass with no mutant. No run record holds a netlist of that RTL yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Training over the whole preamble with replay from its start costs 512 per pass plus S cycles per burst against 1.4 S arriving. Back-to-back 6-byte bursts (768 slots) overrun the 1024-slot ring within three bursts, and two passes overrun even a lone burst.
     - serious
     - One LMS pass from the burst mark, then replay from the last preamble symbol, so a burst costs about S + 16 cycles. The ring holds at most 959 slots at the end of training, and the specification bounds the previous burst's tail.
     - bench ``workload`` (no drop, one slot per backlogged cycle), ``overrun`` (drop counter moves), both sign-off runs
   * - R2
     - Sixteen payload bytes of 0x00 (or of 0xFF) are 32 symbols of value 0, a preamble. The correlator peaks inside the frame, the equalizer retrains on payload and the frame fails its CRC.
     - serious
     - A burst starts only on a correlation peak followed by the SFD, judged by hard decisions at the found phase, and a candidate inside a frame of known length is ignored. A candidate seen before the length is known waits for it.
     - bench ``zeros``, both sign-off runs
   * - R3
     - A 1024-byte frame is still being sent (2048 cycles) while the next 6-byte frame fills the other buffer, and the third frame arrives with no buffer free.
     - serious
     - A new frame may be written into the buffer being sent, each word held behind the output's read address.
     - bench ``buffers``, both sign-off runs
   * - R4
     - IR drop judged at the workload's average power, where the datapath is busy 74% of cycles, reads about 1.8 to 1.9% at full-rate power and 2.2 to 2.4% at 1.25 times it.
     - serious
     - Power is taken over one retrain and its catch-up, marked by the ``burst`` pin and printed by the workload run, and the grid is derived from that power.
     - sign-off ``power`` and ``ir`` with that window: 78.1 mW and 1.39% (VDD) in the first sign-off run, 78.4 mW and 1.40% (VDD) in the second routed run, against 1.6%
   * - R5
     - Soft reset clears the FIFO read pointer, which changes three Gray bits at once. The write side can see a pointer that is neither full nor empty and replay stale beats after release.
     - moderate
     - Soft reset leaves both FIFO pointers alone. The writer stops and the reader drains and discards, and the 64-cycle length covers the stop crossing and the drain.
     - bench ``soft_reset``, ``resets``, both sign-off runs. The soft reset sweep over the FIFO stop and drain came later and has run on the RTL only
   * - R6
     - TCK registers inside a balanced chain shift at another rate than the tester clock, or not at all while ``trst_n`` holds them, so the chain's bit stream slips.
     - moderate
     - Every ``tck`` flop stays out of scan, listed with its reason, and the TAP is tested through its port.
     - ``make scan-final`` on the final netlist of the first pass, 8 of 8 chains in 710 cycles, with ``make layout-check`` finding only ``tck`` flops off the chains (``runs/route_first.rst``), and both again in ``make signoff`` on the clean rebuild of 6acd2b7 (``runs/route_second.rst``). Not run on the second run's database. Bench ``mbist``, both sign-off runs
   * - R7
     - MBIST started during traffic takes over the macros, and a frame being sent continues from a buffer that March C- has cleared, with good strobes and wrong bytes.
     - moderate
     - A start waits until the output is between frames, then holds the datapath in soft reset with ``out_valid`` low and ADC writes stopped across both ``A_BIST_EN`` edges. Buffered frames are lost.
     - bench ``mbist_traffic``, both sign-off runs. It checks the frame being sent, not the queued ones (M3)
   * - R8
     - A margin run at 0.99 slot per core cycle drains a training backlog at 0.01 slot per cycle, overruns, and cannot show that no burst is lost.
     - moderate
     - The margin run drives ``adc_clk`` 5% fast (0.75 slot per core cycle) with back-to-back bursts and asserts no drop.
     - bench ``margin``, both sign-off runs
   * - R9
     - Abutting south-row pads put an IOVDD pad's contacts 0.175 um from a neighbour's, against the 0.18 um rule (Cnt.b), and IHP allows no waiver.
     - moderate
     - A 2 um filler on both sides of every I/O supply pad, which sets the die width to 3464 um.
     - sign-off ``drc``: no Cnt.b marker in either sign-off run. The check fails in both on the Metal2 fill (M2Fil.h, then M2Fil.a1, a2 and b with 199 markers), and the run records hold no DRC result for the fill as changed since
   * - R10
     - 52% at the first floorplan becomes 57 to 59% once the clock tree and repairs add 15 to 20% of cell area.
     - moderate
     - Utilization is defined on the routed design, and the core height is sized from the routed estimate and corrected from the first routed area.
     - the floorplan check in CI on the placed design, and ``make layout-check`` on the routed one: 51.43% on the first pass and on the clean rebuild of 6acd2b7 (``runs/route_first.rst``, ``runs/route_second.rst``), not run on the second run's database
   * - R11
     - A ceiling of 64,000 cells lets synthesis reach 96,000 and would undo the floorplan.
     - moderate
     - None. The ceiling is a bound on synthesis spread, and the size is held by the first cell count, ``EQ_TAPS`` and the die-area goal.
     - sign-off ``size``, both sign-off runs: 35,527 logic cells against the ceiling of 96,000 in the second routed run
   * - S1
     - The equalizer reaches a burst's preamble before the mark exists, because the mark needs the SFD. With back-to-back 6-byte bursts the reader has passed the next preamble when its mark arrives, and it cannot stop at the frame end either, since the length is still inside the survivor memory.
     - serious
     - The reader runs on, and jumps back to the mark when it is accepted. A burst-start tag travels with the replayed slots through the survivor memory, and the deframer discards everything from a frame's end to the next tag.
     - bench ``workload``, ``buffers``, both sign-off runs
   * - S2
     - ``trst_n`` alone returns the MBIST start toggle to 0 while the core's copy is 1, and the core sees an edge and starts a run. ``rst_n`` alone does the same in reverse.
     - moderate
     - The toggle, its synchronizer and its edge detector are reset by ``rst_n`` only, and ``trst_n`` leaves the toggle alone.
     - bench ``resets`` (after an earlier MBIST start), both sign-off runs. Its start and done sweeps came later and have run on the RTL only
   * - S3
     - In capture, both clock pads pulse. A FIFO data flop on the short ADC tree feeds a core register, and a core edge 1 ns late against a 0.5 ns path captures the new value, so good dies fail.
     - moderate
     - The tester pulses one of the two clock pads in each capture cycle. The capture constraints and the tester hand-over state the rule.
     - sign-off ``slack`` in capture mode, met in the second routed run (setup +0.447 ns, hold +0.034 ns). In the first sign-off run capture failed only at the ``out_clk`` pad (-0.200 ns). The one-pad rule itself rests on the tester hand-over in the integration notes and is not simulated
   * - S4
     - A falling-edge flop at the scan-out end of a chain copies its rising-edge predecessor in the same cycle, so that predecessor is never observed and faults on it escape.
     - moderate
     - Falling-edge flops go at the scan-in end of their chains.
     - ``make scan-final`` as for R6 (``runs/route_first.rst``). Its expected shift latency counts the falling-edge flop at the head of its chain, so a flop at the tail would fail it

MBIST interface at each macro
-----------------------------

Commit c0f8944 moved the MBIST interface to the macros. Every BIST input now ends on a register in the macro wrapper, ``A_DOUT`` goes into one read register that the functional reader and the BIST check share, each wrapper checks its own reads and keeps a fail bit, and the controller takes the eight bits once after the last check. This changes the architecture, so a reader with no part in the change worked the cases below through the RTL of c0f8944 (unchanged at 1a8620c), against the specification (Resets, Clocks and modes, MBIST), the interface (Requests that meet, TAP, MBIST procedure) and the kit's datasheets of the two macros. Edges are counted as in the specification's MBIST table, from edge 0, on which the controller asserts the soft reset.

The cases were worked by reading. We ran ``make mbist-fail`` and ``make mbist-sequence-check`` on that RTL, and both passed: a stuck ``A_DOUT`` bit in each macro set exactly that macro's fail bit, and a run took 2,569 core cycles from the start to ``done``. Timing figures come from the sign-off report of the second routed run (``runs/route_second.rst``), whose netlist predates the change. No run record holds a netlist of the new RTL, so sign-off timing, the scan shift simulation and the MBIST simulation of the final netlist have not run on it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Mode entry. The wrappers register the hold, so ``A_MEN`` is forced low from edge 1, and an access that the datapath issued before its reset can still be sampled on edge 1 (the earlier design blocked it from edge 0). The macro clock is gated off on edges 2 and 3, ``A_BIST_EN`` rises after edge 3, the macro is clocked on edge 4 with both enables low, and the first write is sampled on edge 5. The datasheet allows no read or write in the cycle before and after an ``A_BIST_EN`` change, with ``A_MEN`` and ``A_BIST_MEN`` at 0. That holds, with two idle cycles before and one after. No failure found.
     - none
     - None needed. The access on edge 1 reaches a macro that the march then overwrites. Note that the macro Liberty has no timing arc on ``A_BIST_EN``, so no sign-off check sees that pin and its order rests on the sequence alone. Its register beside the macro keeps the change well inside the idle cycle.
     - not covered at the pins, since the kit's model does not check the rule and no bench watches them. ``make mbist-sequence-check`` shows the run passing in 2,569 cycles
   * - M2
     - Mode exit. The last read is sampled on edge 2564, where ``A_BIST_MEN`` falls. ``A_BIST_EN`` falls on 2565 after a macro clock with both enables low, the soft reset ends on 2566 and ``A_MEN`` is free on 2567. For one cycle the datapath runs while its wrapper still masks ``A_MEN``, and an access issued then would be dropped. None can be, because the macro enables of the sample buffer, survivor memory and frame buffer are registers loaded from their reset state on edge 2567, and the sample buffer needs two ADC beats before its first write. No failure found.
     - none
     - None needed.
     - bench ``mbist`` and ``mbist_traffic`` (frames and coefficients after a run), on the RTL of c0f8944 in the mutant run. The pin order is not covered
   * - M3
     - A start while a frame is sent and others are queued. ``sending`` is high while a frame is sent or queued, so the run waits, queued frames leave, and only frames still arriving are cut by the soft reset. The ADC FIFO drains during the run and reception resumes with the next burst. No failure found in the RTL. The interface (Requests that meet) says instead that the run waits until the output is between frames and that buffered frames are lost, which reads as if a queued frame could be lost.
     - minor
     - Word the interface row as the specification (MBIST): the run waits until no frame is being sent or queued, and frames still arriving are lost.
     - bench ``mbist_traffic``: the 1,024-byte frame being sent arrives whole, no frame starts on an idle bus while a run is pending or running, and bursts after the run arrive. Every other frame before the start may be lost, so that queued frames leave is not checked
   * - M4
     - A start between a good frame's CRC check and its entry in the output queue. FRAMES_GOOD and IRQ bit ``frame`` take the deframer's ``frame_good`` at once, but the frame buffer queues the frame only after its last word is written (``write_closing``, then ``push``), at least one cycle later. ``sending`` (``frame_buffer.v`` line 114) is low meanwhile, so a start seen then begins the run, the soft reset clears ``write_closing``, and the host is told of a good frame that never leaves. The wait condition predates the change.
     - minor
     - Release 1.2, as a functional ECO whose RTL patch is ``eco/rtl.patch``. The start waits on ``frame_busy``, which adds the deframer's CRC field (``checking``, state CHECK) and the frame buffer's ``frame_good`` and ``write_closing`` to ``sending``. No start can then meet a good frame's check, and a frame whose CRC field has begun leaves whole. ``sending`` and STATUS bit 5 are unchanged. The specification (MBIST) and the interface (Requests that meet) state the rule.
     - the MBIST start sweep of the ``mbist_traffic`` run
   * - M5
     - ``rst_n`` during a run. It clears the controller and every wrapper register at once, so ``A_BIST_EN``, ``A_BIST_MEN`` and the hold fall together in mid-cycle, against the datasheet rule. Only the march pattern is then in the macros and every reader of them is reset, so nothing is lost. ``done`` and the fail bits read 0, and the start toggle and its core copy are both cleared, so no run starts unasked. The next run starts with clear fail bits. No failure found.
     - none
     - None needed.
     - bench ``resets``: start sweep, and done sweep with ``rst_n`` from half a TCK period before ``irq`` to two and a half after, each followed by a run whose fail bits must read 0. ``rst_n`` in the middle of the march is not applied
   * - M6
     - ``trst_n`` during a run. It resets the TAP alone. The run completes, ``done`` and the fail bits wait in the core, and MBIST_STATUS reads them after the TAP is reset. No failure found.
     - none
     - None needed.
     - bench ``mbist`` (``trst_n`` 2 us into a run, fail bits 0 after), ``resets`` (``trst_n`` over the start and done crossings)
   * - M7
     - CTRL soft reset during a run. ``clock_reset`` ORs its 64-cycle timer with the hold, and the controller and wrappers are outside the soft reset, so the run is unchanged. A soft reset that outlasts the run keeps the datapath in reset after ``A_MEN`` is freed on edge 2567, with its enables low. One written while the run waits for the output cuts the frame being sent, as any soft reset does, and the run then starts. No failure found.
     - none
     - None needed.
     - not covered, since no run writes CTRL.soft_reset during an MBIST run
   * - M8
     - Fail bit of each macro. Each wrapper compares its own read register with the expected bit, delayed by two registers like the read, and drives ``macro_fail[k]`` of its own instance, which reaches MBIST_STATUS bit k + 1 in the specified order. A masked macro never gets ``bist_enable``, so its ``read_issued`` stays 0 and its bit is 0. The controller clears its copy at the start, and each wrapper holds its bit at 0 while its hold register is low. No failure found.
     - none
     - None needed.
     - ``make mbist-fail``: a stuck ``A_DOUT`` bit in each macro in turn gives exactly that bit (00000001 to 10000000), each run after a failing one, and a clean run gives 00000000. Masked macros reading 0 are not covered, because the MBIST bench tests all eight and the chip bench ANDs the bits with the mask
   * - M9
     - Capture window. The last read sets its fail bit on edge 2566, the controller takes the bits on 2567, and the wrapper clears them on 2568, after its hold register falls on 2567, as the comment on the controller's EXIT state says. The window is exactly one edge. The specification (MBIST) says the fail bit is sticky while MBIST holds the datapath and 0 at all other times, but the datapath hold ends on 2566, before the bits are taken. A capture one edge late would read 0 for every macro and fails ``make mbist-fail``. A capture one edge early would lose only the last read (up(r0) at address 0xFF), and no test injects a fault that only that read sees, such as a word at 0xFF disturbed by the later writes of down(r1,w0).
     - minor
     - Word the specification as the RTL: the fail bit holds from edge 2 and is cleared on edge 2568. Add a fault to the MBIST bench that shows on the last read alone.
     - capture late: ``make mbist-fail``. Capture early: not covered
   * - M10
     - Timing across the core. In the second routed run, 8 of the 15 setup misses in mbist mode were MBIST paths: the hold through an ``inv_1`` 390 um long into ``u_frame_ram0`` ``A_MEN`` (-1.046 ns), the central compare into ``fail[7]`` (-0.244 ns), and ``bist_data`` into ``A_BIST_DIN`` of ``u_frame_ram0`` and ``u_sample_ram1`` (-0.234 and -0.162 ns). Now the controller's 28 outputs reach the wrapper registers with no logic, the eight fail bits return through one capture mux, the compare and the ``A_MEN`` gate are local, and each ``A_DOUT`` drives one register. Two single-cycle paths with logic still cross the core, both unchanged by the commit: the hold into the datapath soft reset through the OR in ``clock_reset`` (the worst path of 906 endpoints, at +0.82 ns or more apart from the ``A_MEN`` pins, ``u_equalizer.total_train`` the worst), and ``sending`` into the controller (more than +2.7 ns). The other seven misses (an equalizer clock-gate enable at -0.235 ns, LMS products and equalizer sums) are outside MBIST. No failure found in the change.
     - none
     - None needed. The soft reset path is the one to watch on the next routed run.
     - sign-off ``slack`` in mbist mode on the next routed run, not yet run on this RTL

Release 1.2 MBIST start wait
----------------------------

Release 1.2 fixes M4 with the functional ECO whose RTL patch is ``eco/rtl.patch``. In WAIT_OUTPUT the MBIST controller now tests ``frame_busy``, which is the deframer's ``checking`` (state CHECK, the eight CRC symbols) or the frame buffer's ``output_busy`` (``sending``, ``write_closing`` or ``frame_good``). The cases below were worked by reading through the patched deframer, frame buffer, MBIST controller and core, with the register file and the reset block, against the specification (Resets, Deframer and frame buffers, MBIST) and the interface (Registers, Requests that meet, MBIST procedure).

Cycle c is the cycle in which ``frame_good`` or ``crc_error`` is high, and k is the first cycle in state CHECK. A start is seen in cycle x when the edge detector's pulse is high in x. The controller is in WAIT_OUTPUT from x + 1 and tests ``frame_busy`` there, and when it is low the hold is set on the edge that ends x + 1, so the datapath is in soft reset from x + 2. The deframer raises ``frame_good`` only from CHECK, which is part of ``frame_busy``, so no frame can be counted on the edge that sets the hold or during the soft reset that follows.

Every case was also simulated. We applied the patch to a copy of the RTL and wired the deframer, frame buffer, output stage, register file, reset block and MBIST controller as in the core, with the kit's functional models of the two frame macros, in a testbench of our own under Icarus. Symbols go straight into the deframer at one per 16 cycles, the reader's fastest pace, so k = c - 128 there. The start was moved one cycle at a time across each window, each point from its own ``rst_n``. Each point of E1 to E4 and E7 to E10 checked that FRAMES_GOOD and IRQ bit ``frame`` match the frames that left whole and in order, that FRAMES_LOST stays 0, that ``out_valid`` stays low during the run, and that ``done`` rises 2,568 edges after the hold. The points of E5 and E6 checked the outcomes given in their rows. All 27,895 checks passed. With release 1.1's wait on ``sending`` alone, the same testbench fails the first sweep, because starts seen from c - 2 to c + 1 count the frame and never send it. The MBIST bench (``+test=sequence`` and ``+test=fail``) also passed on the patched copy. The chip bench, including its new frame end sweep in ``mbist_traffic``, was not run for this review, and no netlist of the patched RTL has been simulated. The testbench is not kept in the repository.

No failure was found in the patch.

.. list-table::
   :header-rows: 1
   :widths: 4 18 36 6 18 18

   * - id
     - case
     - what happens
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - Good frame with a last partial word (N = 3, and N = 0 with the length word alone). The start is seen in each cycle from k - 12 until after the last byte.
     - A start seen in k - 2 or earlier finds ``frame_busy`` low in k - 1. The hold is then set on the edge on which the deframer enters CHECK, the soft reset clears the deframer in k, and the frame is neither counted nor sent. From k - 1 on the start waits through CHECK (to c - 1), ``frame_good`` (c), ``write_closing`` (c + 1 and c + 2, with the last word written in c + 1 and pushed in c + 2), ``queue_count`` of 1 (c + 3) and ``sending``. FRAMES_GOOD and IRQ bit ``frame`` count in c. The hold is set on the edge that launches ``out_eof`` (c + 20 for N = 3), and the output registers keep the last byte for its whole ``out_clk`` cycle.
     - none
     - None needed.
     - bench ``mbist_traffic`` frame end sweep, for N = 3 and starts from about c - 5 to the frame's ``out_sof``, not run for this review. The boundary at k is not covered
   * - E2
     - Good frame without a partial word (N = 2), over the same window.
     - ``write_closing`` lasts one cycle, with the push in c + 1 and ``queue_count`` of 1 in c + 2. Otherwise as E1, with the hold in c + 16.
     - none
     - None needed.
     - not covered by the bench
   * - E3
     - Good frame whose last word waits for its macro. A 400-byte frame is sent from buffer 0, a short frame is queued in buffer 1, and a third frame is written into buffer 0 behind the output.
     - A read of the frame being sent holds the third frame's last word for one cycle, so its closing lasts three cycles. The word can wait only while its buffer is being sent, so ``sending`` is high throughout. Starts seen from c - 140 to c + 30 of the third check all wait, and the three frames are counted and leave whole before the run.
     - none
     - None needed.
     - not covered by the bench
   * - E4
     - Bad frame (N = 3), start seen from k - 12 to c + 12.
     - A start seen in the CRC field waits until c. In c ``crc_error`` is high, ``frame_good`` is low, the deframer is in IDLE and nothing closes, so the hold is set on the edge that ends c, the same edge that frees the buffer. CRC_ERRORS and IRQ bit ``crc`` count once, in c. With no other frame on its way, the wait is at most the CRC field (128 cycles in the testbench). A start seen in k - 2 or earlier cuts the frame uncounted.
     - none
     - None needed.
     - not covered by the bench
   * - E5
     - CTRL soft reset written while a start waits, with the frame in its CRC field, at its check, closing, queued or being sent.
     - The first soft reset edge clears the deframer and the frame buffer, ``frame_busy`` falls in the next cycle, and the hold is set on the edge after that, two cycles after the soft reset began. The 64-cycle timer ends inside the hold, and the run takes its usual 2,568 edges. The frame is lost uncounted when the soft reset begins by c - 1. It is counted and dropped before ``out_sof`` when the soft reset begins between c and the first byte, and it is cut without ``out_eof`` when the soft reset begins during the output.
     - none
     - None needed. The interface states both outcomes (Requests that meet, soft reset while a good frame is closed or queued, and while a frame is being sent), and release 1.2 does not change them.
     - not covered by the bench, as in M7
   * - E6
     - ``rst_n`` while a start waits.
     - The controller returns to IDLE, and the start toggle, its synchronizer and its edge detector are cleared, so no run follows and ``done`` reads 0 until the next start. The frame and every counter are cleared, as the specification's Resets table says.
     - none
     - None needed.
     - not covered by the bench
   * - E7
     - A new tag while the deframer is in CHECK, after four CRC symbols.
     - The deframer restarts on the tag and raises ``frame_end`` without ``frame_good`` or ``crc_error``, the buffer is freed and ``checking`` falls. A waiting start sets the hold in the next cycle, and the new burst is cut in its delimiter. Nothing is counted or sent, as the specification says of a tag inside a frame. The burst-start rule places every tag at least 480 slots after the current frame ends, so this does not occur in normal operation.
     - none
     - None needed. The MBIST section says that a frame whose CRC field has begun leaves or is dropped as bad, and a frame cut by a tag is instead dropped without a count.
     - not covered by the bench
   * - E8
     - Start with the output idle.
     - ``frame_busy`` is low, the hold is set on the edge after the one that sees the start, and ``done`` rises 2,569 edges after that edge, as the MBIST section and the MBIST procedure give. The patch adds only the OR of three terms to the WAIT_OUTPUT test.
     - none
     - None needed.
     - MBIST bench ``+test=sequence`` on the patched RTL for this review (2,569 core cycles, TAP sequence as in the testbench notes)
   * - E9
     - Two frames back to back (N = 100, then N = 0). The second frame's CRC field either overlaps the first frame's output or begins about 90 cycles after it. Starts are seen from c - 10 of the first check to c + 30 of the second.
     - With the overlap, ``frame_busy`` stays high from the first CRC field to the second frame's last byte (413 cycles), and both frames are counted and leave for every start. With the gap, a start seen between the first frame's last byte and the second CRC field runs at once, so the first frame has left and the second is cut uncounted. From the second CRC field on, both frames leave.
     - none
     - None needed.
     - not covered by the bench
   * - E10
     - Continuous traffic. Can ``frame_busy`` stay high so that a start never runs?
     - No. A frame holds it from its CRC field to its last byte. The output sends a byte in 2 cycles while the line brings one in 32 slots at best, and every burst spends its preamble, SFD, length and the reader's training pass outside any CRC field, so the output empties again within a few frames. In a stream of twelve frames at the reader's fastest pace, with a 1,018-byte frame among short ones and 512 cycles of training between bursts, the longest run of ``frame_busy`` was 2,201 cycles. Starts at 41 points of that stream all ran, the longest after a wait of 1,612 cycles. The documents bound the run only with the output idle (2,573 core cycles in the MBIST procedure) and give no bound during traffic.
     - none
     - None needed. The MBIST procedure times the run with the output idle and allows polling for ``done``.
     - not covered by the bench

Release 1.3 pattern generator
-----------------------------

Release 1.3 adds the project's own stuck-at pattern generator (``atpg/``). A reader with no part in it read the netlist and Liberty readers, the test model, the fault list, the simulator, the SAT classes and the pattern writer against the test hand-over (Scan, Chains, Shift, Capture), the release 1.2 final netlist and the kit's Liberty, and checked the pattern file and fault list of a development run (seed 1450, the code as it stood before the fixes below).

The reader re-evaluated 17 capture patterns of that file from the netlist with an evaluator that shares only the generator's netlist and Liberty readers, among them five with ``rst_n`` low and six on ``adc_clk``. All 79,974 unload and strobe bits agreed, including the falling-edge toggle flop at the head of chain 0, and the evaluator failed with the head's load taken a cycle early and with the toggle flop clocked on the rising edge. Each of 52 DT faults drawn with a fixed seed was seen in the pattern that the fault list names. The shift settings, the single pulse per capture, the latch and clock gate models, the collapsing rules and the coverage formulas agreed with the test notes and the Liberty. The reader did not check ``atpg/sim``, most of the redundancy proofs, or the code after the fixes. The experiments are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - ``u_core.u_adc_capture.beat[0]`` D stuck at 0 was UD tied only because the generator held ``adc_d[7:0]`` at 0 in capture, while ``beat[8]`` was detected. Pattern 32 with ``adc_d[7:0]`` at 1 shows all eight. 16 faults.
     - serious
     - ``adc_d[15:0]`` are all capture inputs.
     - release 1.3 run, ``make atpg-sim``
   * - G2
     - ``clkbuf_0_u_core.u_frame_ram0.macro_clk`` X stuck at 0 was UD redundant. A macro clock pin was watched only with its clock low, so a missing pulse was never seen, while the stuck-at-1 twin was AU. 64 faults.
     - serious
     - A macro clock pin is also watched in the pulse frame, so these faults are AU (macro pins). The reader's trial on four of them gave AU.
     - release 1.3 run
   * - G3
     - ``u_pad_trst_n`` p2c stuck at 0 was UD tied and ``u_pad_tdi`` p2c redundant, because ``trst_n`` is held at 0 in scan. The TAP sequence of the MBIST procedure sees a TAP held in reset (TDO H in Shift-IR). About 1,300 faults, nearly all in the ``tck`` domain.
     - serious
     - The proofs leave the TAP's four pins free, so these faults are AU (``tck`` domain). UD now rests on the scan pins and tie cells only.
     - release 1.3 run
   * - G4
     - The chain test was credited on a flush unload that loaded zeros, while the file then loaded pattern 1. Against pattern 1's load, 68 credited classes did not fail the unload. The file's own sequence showed all of them within 120 patterns, so the count stood but not its proof.
     - moderate
     - The file unloads the flush with an explicit all-zero load ("flush unload"), the same sequence that the generator simulates.
     - release 1.3 run, ``make atpg-sim`` (serial)
   * - G5
     - Nine ``tck`` flops cleared by ``rst_n`` (the MBIST mask and start toggle) hold their cleared value through the test but are modelled as unknown, so ``u_start_sync.stages[0]`` SCE stuck at 1, AU, is detected by pattern 19.
     - minor
     - None. The unknown is pessimistic, so it can only leave a testable fault in AU. It is listed in the run record.
     - not covered
   * - G6
     - ``clkbuf_0_adc_clk_core`` X stuck at 1 is ND. On silicon nothing on the ``adc_clk`` tree changes in the flush and chain 1 shifts a constant from its lockup latch, so the flush fails, but a closed lockup latch and gates with their clock high give X in the model.
     - minor
     - None. The pessimism only leaves such faults undetected. A later pass could split the frozen latch's value as the generator now does for a frozen scan cell.
     - not covered
   * - G7
     - The test notes said that capture keeps the shift settings, while the file drives ``rst_n``, ``adc_d``, the SPI pins, ``tms`` and ``tdi``, and still said that no patterns were delivered.
     - minor
     - The Capture and Stuck-at patterns sections of the test notes now describe the file. The capture constraints already time these pins.
     - reading

Release 1.4 macro input diodes
------------------------------

Release 1.4 adds the diode count (``scripts/check_diodes.tcl`` with ``scripts/diode_rule.tcl``) and the diode ECO (``eco/diodes.tcl``). A reader with no part in either wrote a count of their own from the rule in Yambol-RX floorplan (Macro antenna diodes) and ran both counts on release 1.2's final database and on the patch database of a trial run of the ECO on it. That trial ran the ECO script before its report counters were corrected and the rule moved into a file shared with the count, and its patch database is byte for byte the release 1.4 run's (sha256 2cbc01667686). The two counts failed the same 258 pins on release 1.2 and none after the ECO, with every length and distance equal to 0.1 um. The reader then checked every pin that the ECO mended, not only a sample: all 95 moved diodes stood within 30 um of their pins before and after, every spare came from a net without a macro pin, every long pin on the old net of a surplus diode stayed guarded, all 80 new diodes lie within 30 um (median 16.3 um), the 100 shifted cells stayed in their rows and moved 1.44 um at most, none of them a register, latch, clock gate or clock tree cell, no other cell moved or was removed, and ``check_placement`` was clean. The reader did not check DRC, LVS, the rerouted wiring or timing after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The gap for ``macro_eco2_diode_62`` (the hand-over's replacement diode at ``u_sample_ram1`` ``A_BIST_ADDR[7]``) shifted 40 cells over 74.9 um of one row, while the floorplan notes spoke of a short stretch. The script does not bound the stretch.
     - minor
     - The floorplan notes now say that the stretch has no length limit. Every shifted cell is named in ``[frozen]`` and moved 1.44 um at most.
     - sign-off ``frozen``, reading
   * - D2
     - The ECO's own report counted 125 pins mended by moved diodes and 80 by new ones, which leaves 53 of the 258 pins out. They were guarded by a diode placed for another pin of the same net.
     - minor
     - The report now counts every pin guarded after the new diodes, 133 in the trial.
     - release 1.4 run
   * - D3
     - The ECO re-judges only the 258 pins that failed at its start, so a pin whose net grew past 50 um through a shifted cell would not be seen. The nearest case in the trial is a net without a diode at 49.3 um.
     - minor
     - None in the ECO. The count runs on the ECO's final database among the own checks and would fail such a pin.
     - ``make eco2-diodes``
   * - D4
     - The count skips a macro input on a net that is not marked as a signal net, which the rule does not. All 528 driven macro inputs lie on signal nets, so nothing is skipped on these databases.
     - minor
     - None for this release. The count must read every net type if a macro data net is ever marked otherwise.
     - not covered


Release 2.0 clock gating and clock tree
---------------------------------------

Release 2.0 changes no RTL for power. Its changes are in the flow at the clock tree: every clock gate with more than eight registers is copied into groups of at most eight, the tree builder gets only the ungated clock nets, and the buffers are smaller. A reader with no part in these changes compared the synthesized netlist with the clock-tree database of a development build (``build/flow/5_cts.odb`` of commit 43b833d, whose synthesis and placement are byte for byte the release run's) with scripts of their own, and the tree with release 1.4's final database.

On the gating the reader found no fault:

- The same 3,064 clock pins are gated in both databases (3,048 flops and the 16 macro clock pins), and no register gained, lost or changed its gate. The four scan lockup latches are the only new sinks.
- For every gated register, the first cell that drives its gate's enable, after buffers, is the same instance and pin as in synthesis, and every copy's enable, test enable and clock come from the same sources as its original.
- Every gate's test enable comes from the ``scan_en`` pad through buffers alone, so every gate is open in shift. Each gate drives at most eight pins, all of them clock pins.
- Four enables were read back to the RTL (the burst detector's sample rings, the LMS accumulators, one ADC FIFO entry and the add-compare-select's best state). Each opens the gate exactly in the cycles in which the register loads, so a closed gate means that the register holds, and no gating can change a register's value in func, shift or capture.
- The enables' setup and hold to their gates were +0.628 ns at the slow corner and +0.072 ns at the fast corner on placement parasitics.

A second reader with no part in the changes checked the clock tree of the release 2.0 run's routed database against sign-off's clock figures of the same run. They timed every clock sink in OpenSTA with sign-off's extraction, one corner a session, and matched sign-off's arrival and slew at all 4,871 sinks and every corner to within 0.1 ps. They traced the structure of every clock net (1,414 nets, none without a driver, at most eight loads on any clock driver, no gate behind another gate, every test enable from the ``scan_en`` pad through buffers alone) and classed sign-off's hold endpoints by whether their registers sit behind a gate. Their findings are C3 to C9. They did not read the insertion delay and slew in the test modes, the port skew half of sign-off's ``clocks`` check, release 1.4's tree or the clock network's power.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Each copied gate, ``sg13g2_slgcp_1`` of drive 1 and the kit's only gate with a test enable, drove its eight registers directly, however far apart they stood. At the typical corner 2,598 clock pins read over sign-off's 150 ps (591 ps at ``u_survivor_memory`` ``trace_state[1]``, behind a gate whose seven sinks span 687 um). Even eight sinks within 50 um read 149 to 163 ps. The flow could not see it, because the Liberty limits on clock pins lie far above 150 ps and the constraints set none.
     - serious
     - The flow now holds every clock pin to 0.18 ns at the slow corner after the tree has settled. A gate over it gets a ``sg13g2_buf_4`` among its sinks, a leaf buffer is upsized, and the sinks of a ``sg13g2_buf_16`` still over it are split behind buffers of their own. Splitting the copies by a 50 um box instead gave 1,208 gates and cost 5 mW more in the estimate.
     - sign-off ``clocks`` (slew at the typical corner), release 2.0 run: worst clock pin 113.2 ps, C1's pin 41.5 ps
   * - C2
     - One ``out_clk`` leaf, a ``sg13g2_buf_8`` driving the output reset synchronizer and five output data registers over 636 um, read 185 ps at the typical corner on the global routes. Release 1.4's ``sg13g2_buf_16`` met the limit over the same span.
     - moderate
     - The same step upsizes the leaf and, where that is not enough, splits its sinks by location behind buffers of their own.
     - sign-off ``clocks``, release 2.0 run: ``clkbuf_1_1_1_u_core.out_clock`` (``sg13g2_buf_8``) 73.5 ps at the typical corner
   * - C3
     - The project's clock report (``scripts/clock_tree.tcl``) added the source latency of ``out_clk`` to arrivals that already held it, and gave 6.55 to 6.78 ns at the slow corner against sign-off's 3.30 to 3.51 ns.
     - moderate
     - The report no longer adds it and gives the source latency in a column of its own. ``make power-reports`` was run again on the release 2.0 database with the fixed script.
     - ``build/power_reports/clock`` of the release 2.0 run, against sign-off's ``clock_arrival_out_clk`` figures
   * - C4
     - The project's report and sign-off measure insertion delay differently. The report takes the late arrival of the rising edge over flops, latches and macro clock pins, and sign-off the mean of early and late arrival of the active edge over flops and latches, so the report reads 0.09 to 0.19 ns higher at the slow corner. The lockup latches open on the falling edge, about 0.66 ns later, nearly all of it in the clock pad.
     - minor
     - The report's text now states its measure and that sign-off's figures read lower. The run record quotes sign-off's figures beside the report's.
     - run record of release 2.0
   * - C5
     - Three gates that were not copied (``_81120_``, ``_81188_``, ``_81123_``) keep their placed location, 190 to 270 um from a slew buffer that the slew step upsized to ``sg13g2_buf_8``. Their outputs read 215 to 302 ps at the typical corner and up to 511 ps at the slow corner. The registers behind them read under 90 ps, so sign-off, which judges register, latch and macro clock pins, passes. ``_81120_`` clocks ``u_mbist_controller.bist_enable``, the latest ``core_clk`` registers.
     - moderate
     - Not fixed in release 2.0. The fix is to move every gate to the centre of its sinks, not only the split ones, to place a slew buffer beside its gate, and to read the buffer inputs of gated nets in the slew step. It changes the tree and needs a new routed run.
     - open, listed in the README
   * - C6
     - The ``core_clk`` and ``adc_clk`` pads drive 0.8 to 1.25 mm of wire to their root buffers, 220 to 284 ps at the typical corner.
     - minor
     - None. The wire is common to every sink of its clock, so clock path pessimism removal takes it out of setup and hold, and sign-off does not judge it.
     - --
   * - C7
     - The divider flop's output, the source of ``out_clk``, also drives six data pins: its own toggle, the output stage's phase enable (two gate enables and a NOR gate), and a scan input through a hold buffer that the hold repair added.
     - minor
     - None in the logic. Every one of those paths is timed as ``core_clk`` data, with the gate enables' hold at +0.057 ns at the fast corner.
     - sign-off ``slack``, release 2.0 run
   * - C8
     - Hold between gated and ungated registers is positive and thin at the fast corner: +0.054 ns from ungated to gated (``u_sample_ram1`` ``A_BIST_DIN[31]``), +0.047 ns from gated to ungated (a scan link), and 42 such endpoints under 0.1 ns, the same in all five modes. The gate delay does not set them. The macro's gate climbed the tree, and the ungated register tree is 14 to 15 buffers deep.
     - minor
     - None. Every path meets the 0.05 ns hold uncertainty with margin, and the worst hold of the chip (+0.034 ns) lies between two gated registers.
     - sign-off ``slack``, release 2.0 run
   * - C9
     - The floorplan notes and the run record quoted the development tree: 380 gates with a buffer, ``sg13g2_buf_4`` leaves within 50 um, 142 ps at worst.
     - minor
     - Both now give the release 2.0 run's figures: 392 gates with a buffer (385 ``sg13g2_buf_4``, 6 ``sg13g2_buf_8``, one ``sg13g2_buf_16``), leaves up to ``sg13g2_buf_16`` across up to 1.38 mm, 113.2 ps.
     - floorplan notes, Clock tree
