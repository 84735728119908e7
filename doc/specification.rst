Yambol-RX specification
=======================

Yambol-RX is a burst receiver for a 16-PPM underwater optical link. It sits between the 8-bit ADC of an APD front end and a host controller, and replaces an FPGA receiver whose pinout the board keeps. The chip takes two samples per slot from the ADC, finds each burst by its preamble, trains a fractionally spaced equalizer on that preamble, detects the slot sequence with a 16-state trellis, checks each frame's CRC-32 and sends good frames to the host on an 8-bit bus with a forwarded 70 MHz clock. An SPI slave carries configuration and status, and an IEEE 1149.1 TAP starts and reads the memory BIST.

The chip is one flat level, ``yambol_rx``, in IHP SG13G2 with a ring of 60 pads. The core ``yambol_rx_core`` sits under the pad ring. Ports, registers and the TAP are specified in the interface document (Yambol-RX interface). Floorplan and power grid are derived in Yambol-RX floorplan.

Line format
-----------

- A slot is 10 ns. A symbol is 16 slots holding exactly one pulse, and the slot index of the pulse (0 to 15) is the symbol's value. A symbol carries 4 bits. A byte is sent as two symbols, high nibble first.
- The ADC delivers one beat per ``adc_clk`` cycle (100 MHz), which is one slot. ``adc_d[7:0]`` is the earlier sample of the beat and ``adc_d[15:8]`` the later one. Samples are unsigned, and 0 is no light.
- A burst is a preamble, a start-of-frame delimiter (SFD) and a frame.

  ============  ==============================  ==========================
  field         content                         slots
  ============  ==============================  ==========================
  preamble      32 symbols of value 0           512
  SFD           symbols 0xF, 0x5, 0xA, 0x3      64
  length        16 bits, high byte first        64
  payload       N bytes, N = 0 to 1018          32 N
  CRC           32 bits, low byte first         128
  ============  ==============================  ==========================

- Length, payload and CRC together are 6 to 1024 bytes, so one frame fits one 256x32 macro. A burst therefore lasts S = 576 + 32 (N + 6) slots, from 768 to 33,344.
- The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the two length bytes and the payload. The check value of the ASCII string ``123456789`` is 0xCBF43926.
- Bursts may follow each other with no gap. Between bursts the line is dark for any number of slots.
- The equalizer is trained once per burst and then frozen, so the ADC clock must stay within 5 ppm of the transmitter's slot clock. Over the longest burst that drifts 33,344 x 5e-6 = 0.17 slot, which the trained equalizer absorbs. A larger offset is outside this specification.

Clocks and modes
----------------

==========  ==========================  ==========  ==========================================================
clock       source                      period      use
==========  ==========================  ==========  ==========================================================
core_clk    pad ``core_clk``            7.142 ns    all processing, SRAMs, SPI sampling, MBIST
adc_clk     pad ``adc_clk``             10 ns       ADC capture and the FIFO write side
out_clk     core_clk divided by 2       14.284 ns   output registers, forwarded on pad ``out_clk``
tck         pad ``tck``                 50 ns       TAP controller and its registers
==========  ==========================  ==========  ==========================================================

``adc_clk`` and ``tck`` are asynchronous to ``core_clk``. ``out_clk`` is derived from ``core_clk`` and timed with it.

=========  =========  =======  =================================================================
mode       test_mode  scan_en  clocks
=========  =========  =======  =================================================================
func       0          0        all four at the periods above
shift      1          1        ``core_clk`` and ``adc_clk`` both carry the 25 MHz tester clock
capture    1          0        as shift, stuck-at capture at the tester clock
mbist      0          0        as func, MBIST engine on the macros' BIST ports at 140 MHz
tap        0          0        as func, timing the TAP registers and their crossings
=========  =========  =======  =================================================================

In test mode every clock comes straight from a pad. A test clock mux puts ``core_clk`` on the output registers in place of the divided clock, reset synchronizers are bypassed by ``rst_n`` and clock gates open on ``scan_en``. Every clock in shift and capture is therefore 40 ns, and no divided clock exists there.

In each capture cycle the tester pulses exactly one of the two clock pads, ``core_clk`` or ``adc_clk``, and holds the other still. This is needed because a FIFO data register on the short ADC tree feeds core registers through the FIFO read mux, and two pulses that are only nominally simultaneous race across that path (a core edge 1 ns late against a 0.5 ns data path captures the new value). The capture constraints time the two clocks as exclusive for this reason, and the tester hand-over states the rule.

Resets
------

======================  =========================  ============================================================  =============
reset                   domain                     effect                                                        minimum
======================  =========================  ============================================================  =============
``rst_n`` pad (low)     everything except the TAP  asynchronous assert, release synchronized to core_clk,         100 ns
                                                   adc_clk and out_clk. Clears all registers, counters and the
                                                   MBIST start toggle with its synchronizer and edge detector.
``trst_n`` pad (low)    tck                        asynchronous, resets the TAP controller, instruction and       100 ns
                                                   data registers. The MBIST start toggle keeps its value.
soft reset (CTRL bit)   core datapath              synchronous, 64 core cycles from the write. See below.         64 cycles
======================  =========================  ============================================================  =============

- ``rst_n`` needs 100 ns to cover the release synchronizers of the slowest clock it clears (two stages of out_clk, 28.6 ns, plus the adc_clk pair, 20 ns) with margin, and one TCK period is not needed because the TAP has its own reset. The SRAM contents survive every reset.
- Soft reset resets the detector, sample buffer, equalizer, sequence detector, deframer, frame buffer control and output stage. It leaves the register file, counters, SPI slave, TAP, MBIST controller, the registers in the macro wrappers and the ADC FIFO pointers alone. Soft reset keeps the working coefficients (COEF). Clearing only the FIFO read pointer would change several Gray bits at once (1110 to 0000), and the write side could sample a pointer that is neither full nor empty and later replay stale beats. Instead, while soft reset is active the ADC side stops writing and the read side drains the FIFO and discards what it reads.
- The soft reset length is derived from the work it must cover: the stop request crosses into adc_clk through two stages (3 adc_clk cycles, 30 ns, 5 core cycles), the write pointer crosses back (3 core cycles), the FIFO of 8 entries drains (8 cycles), and the output stage sees the reset on its next out_clk edge (2 core cycles). That is 18 core cycles, and 64 leaves margin for the synchronizers' uncertainty.
- Samples that arrive while a reset is active, and up to 4 adc_clk cycles after its release, are discarded. No port accepts a transfer while the logic behind it is in reset: ``out_valid`` is low during ``rst_n`` and soft reset, SPI transfers are ignored during ``rst_n``, and the TAP stays in Test-Logic-Reset during ``trst_n``.
- The MBIST start toggle, its core-side synchronizer and its edge detector are reset by ``rst_n`` only. Resetting the toggle by ``trst_n`` would make an edge after an odd number of earlier starts and start an unrequested run, and resetting only the core-side copy would do the same in reverse.

Data flow
---------

Each unit accepts one slot per core cycle. The ADC writes 100 Mslot/s, which is 71.4% of core cycles. The remaining cycles let the equalizer catch up after each retrain.

==================  ===============================================  =========================================================
unit                modules                                          function
==================  ===============================================  =========================================================
ADC interface       ``adc_capture``, ``adc_fifo``                    16-bit capture on adc_clk, 8-entry flop FIFO with Gray
                                                                     pointers into core_clk
burst detector      ``burst_detector``                               comb correlator, peak, SFD check by hard decision
sample buffer       ``sample_buffer``                                1024-slot ring over two 256x32 macros, reader control
equalizer           ``equalizer``, ``lms_update``                    EQ_TAPS taps at T/2, LMS on the preamble
sequence detector   ``branch_metric``, ``acs_array``,                16-state trellis with the 16-PPM slot rule, traceback
                    ``survivor_memory``, ``ppm_demapper``            over four 256x16 macros
deframer            ``deframer``, ``crc32``, ``frame_buffer``,       SFD, length, CRC-32, two frame buffers, output bus
                    ``output_stage``
control             ``spi_slave``, ``register_file``,                configuration, status, MBIST, clocks and resets
                    ``tap_controller``, ``mbist_controller``,
                    ``clock_reset``
memories            ``sram_256x32``, ``sram_256x16``                 one wrapper per macro: clock gate, read register, BIST
                                                                     port registers, BIST read check and fail bit
==================  ===============================================  =========================================================

Slot and sample indices
~~~~~~~~~~~~~~~~~~~~~~~

Every beat that the core takes from the FIFO gets a slot index, an 18-bit count that wraps. Its samples are s[2t] (``adc_d[7:0]``) and s[2t+1] (``adc_d[15:8]``). The ring holds slot t at ring address t mod 1024. All positions below (marks, frame ends, reader positions) are slot indices, and they are compared modulo 2^18, which is safe because no two compared positions are more than 2^17 slots apart.

Burst detector
~~~~~~~~~~~~~~

The detector runs on the live samples as they leave the FIFO, ahead of the ring.

- Correlator. 32 accumulators A[0..31], 14 bits unsigned, one per sample phase of a symbol. Sample s[i] updates A[i mod 32] to A - (A >> LEAK) + s[i]. LEAK is a register (default 3). The accumulators run always, also while a burst is being received.
- Peak. In the search state, the first update that leaves A[p] at or above THRESHOLD starts a peak window of the next 32 samples, the crossing sample included. The phase p* is the index of the largest accumulator value written in that window (the earliest on a tie). The slot phase is p* >> 1 and the sample phase is p* & 1.
- Delimiter. From the first slot t0 whose two samples both come after the peak window and with t0 mod 16 equal to the slot phase, the detector decodes each following symbol by hard decision. The value of the symbol starting at slot t is the k (0 to 15) that maximizes s[2(t+k) + sample phase], the smallest k on a tie. Each symbol is decided after its last slot. Symbols of value 0 are counted, and more than 32 of them end the attempt. The first symbol that is not 0 must be 0xF, and the next three must be 0x5, 0xA and 0x3. Any other value ends the attempt, and the detector returns to search. After an attempt ends, the threshold is checked again from the next slot.
- Confirmation. When the SFD matches, the detector confirms a candidate with mark M = (first SFD slot) - 512, the first slot of the preamble, and the sample phase. A confirmed candidate then passes the burst-start rule below. The detector returns to search at once, so a preamble whose accumulators are still high can start new attempts, which fail on the payload.

The detector aligns to the sample with the most energy, so the five-tap target should have its largest tap first. The water channel's smearing is a tail behind the pulse, which suits this.

Burst-start rule
~~~~~~~~~~~~~~~~

A payload can look like a preamble (16 bytes of 0x00 are 32 symbols of value 0). A burst therefore starts only on a confirmed candidate, and a candidate inside the current frame is ignored.

- The current frame is the last accepted burst. Its end E = M + 576 + 32 (N + 6) is known once the deframer has decoded its length N. It is also known, with E = M, when the burst is dropped or the deframer aborts it.
- A confirmed candidate with mark M' is accepted when no frame is current, or when E is known and M' >= E - 16. The margin of one symbol covers a mark found one sample late while the accumulators still hold the previous burst, and a candidate inside a frame always lies at least 576 slots before E. It is ignored (PEAKS_IGNORED counts it) when E is known and M' < E - 16.
- The current frame is retired when the live slot index passes E + 1024, so that a burst after a dark gap longer than 2^17 slots is not judged by a wrapped comparison.
- A candidate that is confirmed before E is known is held as pending. It is accepted or ignored by the same test as soon as E becomes known. Only one candidate can be pending, and a later confirmation while one is pending is ignored and counted.
- With ``CTRL.rx_enable`` low every candidate is ignored without being counted.
- An accepted candidate starts a burst: BURSTS_DETECTED counts it, ``burst`` rises, and the mark is queued for the sample buffer's reader. The queue holds one mark, which is enough because the next mark can only be accepted after this frame's length is known, and that needs the reader to have started this burst.

Sample buffer and reader
~~~~~~~~~~~~~~~~~~~~~~~~

The ring is 512 words of four samples (two slots) over two 256x32 macros, even words in ``u_sample_ram0`` and odd words in ``u_sample_ram1``. A word holds slot 2w in bits [15:0] (s[4w] in [7:0], s[4w+1] in [15:8]) and slot 2w+1 in bits [31:16]. Reads have priority at each macro. Writes wait in a two-word holding register, and the reader never reads past the last slot committed to a macro (W, the committed slot count).

The reader position R is the next slot to read. The equalizer output for slot n needs slots n - L to n + L, where L = floor(EQ_TAPS / 4) (3 for the 12 taps built), so output n is produced when slot n + L is read. After every jump the reader starts L slots before its target and suppresses the first 2L outputs, so that the first output is exactly the target with a full delay line. The ring is not cleared by a reset, so a burst whose mark lies less than L slots after the first kept beat trains on older samples there, and its coefficients are then free.

The reader has three states.

- RUN. Reads slot R whenever R < W, one per cycle, and the equalizer produces output R - L with frozen coefficients. This goes on through the frame and past its end into whatever follows, so that the sequence detector always keeps moving and the last slots of a frame leave the survivor memory.
- TRAIN, for the queued mark M. If R <= M + L when the mark is queued, the reader first keeps running until it has read slot M + L - 1, so that every slot before M is output. Otherwise it has already run past M and jumps back at once. The equalizer loads the start coefficients (see Equalizer), and the reader reads slots M - L to M + 511 + L, one per cycle (518 cycles for 12 taps, 520 for 16). Outputs M to M + 511 give 512 LMS updates against the known preamble.
- REPLAY. The coefficients are frozen and the reader jumps to M + 496 - L, the last preamble symbol less the delay line. The first output it produces, slot M + 496, carries the burst-start tag and has slot-in-symbol index 0. The reader is then in RUN.

A burst of S slots costs about 512 cycles of training plus S - 496 of replay, S + 16 in all, and takes 1.4 S cycles to arrive, so the reader keeps up for every frame length, back to back. After training it consumes one slot per cycle against 0.714 arriving, and the backlog drains at 0.286 slot per cycle.

The ring must keep every slot that may still be read: from R - L, or from M - L while a mark is queued or training. The confirmation comes at slot M + 576 plus the detector's latency (under 8 slots), and training lasts 512 + 2L cycles, in which up to 371 slots arrive (for 16 taps, the largest case below 20). At the end of training the ring therefore holds at most 576 + 8 + 371 + L = 959 of 1024 slots for 16 taps, and 957 for the 12 taps built. The previous burst's unfinished tail must fit in the remaining 65 slots when the mark is queued: the reader may then be at most 65 slots short of M + L. If the next write would overwrite a slot that is still needed, the queued or training burst is dropped (BURSTS_DROPPED counts it, IRQ bit ``drop``), the detector is told that its frame has ended, and the reader goes on in RUN from 64 slots behind the writer. Resuming from the oldest slot held would leave the reader so far behind that every following back-to-back burst would be dropped too. A mark confirmed later for a preamble already behind that point is still reached by the usual jump back. In normal operation at the line rate this never happens, since with back-to-back bursts the reader has always run past the next mark when it is confirmed.

A cycle counts as backlogged when the reader is in TRAIN or RUN and the slot it needs is committed at the start of the cycle. BACKLOG_CYCLES counts these cycles and BACKLOG_SLOTS the slots read in them. The two must be equal, one slot per backlogged cycle.

For a burst accepted when it is confirmed, ``burst`` rises on the seventh rising edge of ``core_clk`` after the ``adc_clk`` edge that writes the last SFD beat into the ADC FIFO (one ``adc_clk`` after the edge that captures it at the pins). In silicon the write-pointer synchronizer can add one core period.

``burst`` is high from the acceptance of a mark until the reader, after that burst's replay, has caught up with the ring (W - R < 4), or until the burst is dropped. With back-to-back short bursts it stays high across bursts. The window from one rising edge of ``burst`` to the next falling edge is one retrain with its catch-up, which is the window of highest power.

Equalizer
~~~~~~~~~

The equalizer is fractionally spaced, with T = EQ_TAPS taps at half-slot spacing. EQ_TAPS may be any even number from 12 to 20, and the chip is built with 12 (see Size).

- Output. For slot n, x[k] = s[2n + T/2 - k] for k = 0 to T-1 (unsigned 8-bit samples), and y[n] = (sum of c[k] x[k]) >>> 10, an arithmetic shift, saturated to 11-bit signed (-1024 to 1023). Coefficients c[k] are 12-bit signed with 10 fractional bits, so 1024 is 1.0.
- Start coefficients. At the start of TRAIN the working coefficients are loaded from the COEF_START registers. With sample phase 0, c[k] = start[k]. With sample phase 1, c[k] = start[k+1] for k < T-1 and c[T-1] = 0, so the main tap moves half a slot later. The default start vector is 1024 at k = T/2 and 0 elsewhere.
- Training target. The preamble bits are b[m] = 1 for M <= m < M + 512 with (m - M) mod 16 = 0, and b[m] = 0 otherwise (including m < M). The desired output is d[n] = h0 b[n] + h1 b[n-1] + h2 b[n-2] + h3 b[n-3] + h4 b[n-4], with h0 to h4 from the TARGET registers.
- LMS. For each training output n (M to M + 511), e[n] = d[n] - y[n] (13-bit signed). Each tap has a 20-bit signed accumulator a[k] whose top 12 bits are c[k] (c[k] = a[k] >>> 8). The update is a[k] = a[k] + ((e[n] x[k]) >>> MU_SHIFT), saturated to 20-bit signed, where x[k] is the sample vector that produced y[n]. Loading start coefficients sets a[k] = start value x 256.
- Loop delay. The update from output n is used first by output n + 8, so y[n+1] to y[n+7] still use the coefficients before it. In TRAIN the reader never stalls, so this delay is exact in cycles as well as in outputs. It meets the stability limit of 8 cycles from an output to the coefficients that it updates.
- Outside TRAIN the coefficients are frozen, and the working coefficients can be read through COEF registers. The frozen set includes all 512 updates, since the last of them lands before the first replayed output.
- Only RUN and REPLAY outputs go to the sequence detector. Training outputs feed the LMS alone.
- The working coefficients reset to 0 with ``rst_n``, so the output is 0 until the first training. After reset the reader behaves as after a jump to slot L.
- Step. One pass of 512 updates does not settle the coefficients. The preamble reaches each tap in only a few of every 16 outputs, so the adaptation splits into modes whose time constants follow the eigenvalues of the preamble's tap correlation, not the tap vector's energy. At MU_SHIFT = 3 the fastest mode takes about 460 updates on the nominal channel and 1,100 to 2,000 on the channels of lower energy below, and the other modes thousands. The table gives the share of the way from the start outputs to the settled ones (the coefficients that repeated passes reach) that one pass covers, at sample phases 0 and 1, and the frames lost of 24 with the model's 4-bit noise, from ``python3 model/lms_pass.py``, which defines these figures.

  =====================================  ============  ==========  ==========  ===================
  channel, half-slot samples             pulse energy  MU_SHIFT 3  MU_SHIFT 1  frames lost at 3, 1
  =====================================  ============  ==========  ==========  ===================
  nominal, as below                      26,120        32%, 29%    68%, 40%    0, 0
  80, 50, 30, 15, 8, 4                   10,105        20%, 21%    58%, 61%    15, 0
  60 x 0.8^j for j = 0 to 15             10,022        23%, 22%    53%, 51%    3, 0
  nominal scaled by 0.62                 9,942         23%, 22%    55%, 54%    7, 0
  =====================================  ============  ==========  ==========  ===================

- The defaults suit the nominal channel (96, 80, 64, 52, 40, 32, 24, 18, 12, 6, pulse energy 26,120), whose even samples equal the default target. The default start vector is then already its noiseless solution, and training only averages the noise. For a channel of less energy or another shape, MU_SHIFT is set to 1, or coefficients settled on earlier bursts are loaded into COEF_START. Either lost no frame on the channels above. With the 8-cycle loop delay the update stays stable down to MU_SHIFT = 0 on every channel above and on the nominal shape at full scale (pulse energy 184,054), and at three times the nominal amplitude (217,161) it needs MU_SHIFT = 1 or more.

Sequence detector
~~~~~~~~~~~~~~~~~

The target h0 to h4 (TARGET registers, 8-bit unsigned) shortens the channel's smearing to five slots. The trellis state after slot n is s = 8 b[n] + 4 b[n-1] + 2 b[n-2] + b[n-3]. A transition from state s with new bit b goes to s' = 8 b + (s >> 1), and each s' has the two predecessors s0 = 2 (s' mod 8) and s1 = s0 + 1.

- Branch metric. The expected level of the transition from predecessor sx to s' is h0 b + h1 b[n-1] + h2 b[n-2] + h3 b[n-3] + h4 b[n-4], where b[n-1] to b[n-3] are bits of s' and b[n-4] = x. The branch metric is min(\|y[n] - level\|, 255). There are 32 of them per slot.
- Slot rule. Each slot has a slot-in-symbol index q (0 to 15), set to 0 at the tagged slot and counting up with every slot. Each state carries a flag f, set when its survivor already has a pulse in the current symbol. A branch with b = 1 from a predecessor with f = 1 is pruned, and a branch with b = 0 from a predecessor with f = 0 at q = 15 is pruned. A branch from an unreachable predecessor is pruned too.
- Add-compare-select. Each candidate metric is m_x = PM(sx) + BM(sx to s') modulo 4096. The select chooses x = 1 when the 12-bit signed value of (m_0 - m_1) mod 4096 is greater than 0, and x = 0 otherwise (ties go to x = 0). When one branch is pruned the other is chosen, whatever the metrics. When both are pruned s' is unreachable, x = 0 and PM(s') = m_0. Otherwise PM(s') = m_x. The new flag is f(s') = 0 at q = 15, and f(sx) OR b otherwise. Pruning only forces the select, so no large constant ever enters the modulo metrics. The spread of the reachable metrics stays well below the 2048 that modulo comparison needs (up to 1185 was seen with random branch metrics). States 7, 11, 13, 14 and 15 hold three or more pulses in four slots, are never reachable, and have no logic.
- Burst start. Before the tagged slot is processed, every state is made unreachable except state 0, with PM = 0 and f = 0 for all. The slots before the tag are the preamble's zeros, so state 0 is the true state.
- Survivor memory. The decision bits x of the 16 states form one 16-bit word per slot (bit s' is the decision of state s'). Slots are grouped in blocks of 64, and block k is written to macro k mod 4 at addresses 0 to 63 (the other 192 words are left unused). While block k is written, block k-1 is traced back from the best state after its last slot, and block k-3 is decoded from the state that the trace of block k-2 found. Block k-2 waits. The best state is the reachable state with the smallest metric, compared modulo 4096, found by a fixed tournament: within each group of four states, 0 against 1 and 2 against 3, then the two winners; then groups 0 against 1 and 2 against 3, then the two winners. A tie, or an unreachable right-hand side, keeps the lower index. One traceback step from state s at slot t gives bit b[t] = s >> 3 and the previous state 2 (s mod 8) + dec_t[s].
- The decoded bits of a block come out last first, go into a 64-bit stack, and leave first first, one per cycle. The tag travels with its block as the offset of the tagged slot. A slot leaves the survivor memory between 256 and 320 slots after it entered the trellis, plus a few cycles of pipeline.
- Demapper. From the tagged slot on, ``ppm_demapper`` groups the decoded bits in symbols of 16 slots, and the value of each symbol is the slot index of its pulse (the last one if the path has more than one, 0 if it has none). The first symbol after a tag is flagged as such.

Deframer and frame buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

- After a tag, the deframer skips the first symbol (the last preamble symbol) and compares the next four with the SFD. A mismatch counts in SFD_ERRORS, ends the burst (E = M) and waits for the next tag.
- The next four symbols are the length N. N above 1018 counts in SFD_ERRORS and ends the burst in the same way. Otherwise the deframer reports N, which makes E known to the detector.
- Bytes 0 and 1 (the length) and the N payload bytes are written to a frame buffer, four bytes a word with byte i in bits [8(i mod 4)+7 : 8(i mod 4)] of word i/4. The four CRC bytes are compared with the CRC of those bytes.
- A good frame counts in FRAMES_GOOD, raises IRQ bit ``frame``, and its buffer is queued for output. A bad CRC counts in CRC_ERRORS, raises IRQ bit ``crc`` and frees its buffer. In both cases the frame has ended, and all symbols until the next tag are discarded (they are the reader's run past the frame end).
- Buffer allocation. A frame takes a free buffer. When none is free it takes the buffer that is being sent, and then each word write waits until the output has read that word's address, so the write address stays behind the read address. The writer fills a word at most every 128 cycles and the output reads one every 8, so the wait is short and no data is lost. If neither is possible the frame is lost and FRAMES_LOST counts it. Frames leave in the order they arrived.
- This matters for a 1024-byte frame followed by two 6-byte frames: the first takes 2048 cycles to send, the second fills the other buffer, and the third starts arriving while the first is still being sent.

Output stage
~~~~~~~~~~~~

- A queued frame is sent one byte per ``out_clk`` cycle, bytes 0 to N+1 in order, with ``out_valid`` high, ``out_sof`` on byte 0 and ``out_eof`` on byte N+1. At least two ``out_clk`` cycles with ``out_valid`` low separate frames.
- The data registers launch on the rising edge of the divided clock. The forwarded clock on pad ``out_clk`` comes from a falling-edge toggle flop of ``core_clk``, so its rising edge comes 1.5 core periods (10.71 ns) after the data launch, and the host samples on that edge. Against the 6.0 ns output delay this leaves about 2.5 ns of setup slack, and about 3.5 ns against the 1.0 ns hold. A clock forwarded at the launch edge plus half a period would miss setup by about 1 ns.
- ``out_clk`` runs whenever ``rst_n`` is high, also between frames. Its toggle flop takes the inverse of the divider flop on every falling edge of ``core_clk``, so its phase does not depend on the order in which the resets release.
- The registers that feed the output bus change only on the core edge where the divided clock falls, so the output registers never sample a value on the edge that changes it. Frames sent back to back have exactly three ``out_clk`` cycles with ``out_valid`` low between them.
- Buffers are allocated when the length is accepted, buffer 0 before buffer 1. A lost frame is still checked and counted in FRAMES_GOOD or CRC_ERRORS as well as in FRAMES_LOST. A tag in the middle of a frame restarts the deframer and frees the open buffer without counting.

MBIST
~~~~~

March C- (10N) runs on all eight macros in parallel through their BIST ports at 140 MHz: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero and all-one words. ``mbist_controller`` issues one operation per cycle to every macro (write, read, address and one data bit, which on a read is the expected bit), and each macro wrapper checks its own reads.

- Every BIST input of a wrapper ends on a register beside its macro, which drives the macro pins. These are the macro's BIST mode and enable, write, read, address, the data bit and the hold on the functional enable. An operation therefore reaches the macro pins one cycle after the controller issues it.
- ``A_DOUT`` goes straight into the wrapper's read register on every cycle. The functional reader (sample buffer, survivor memory or frame buffer) and the BIST check both take that register.
- A read that the macro samples on edge n is in the read register after edge n + 1. Its expected bit follows it through two registers in the wrapper, and the whole word is compared with it in the cycle after edge n + 1. A mismatch sets the wrapper's fail bit on edge n + 2, four cycles after the controller issued the read. The fail bit is sticky while MBIST holds the datapath, holds its value for one more edge after the hold ends, so that the controller can take it, and is 0 at all other times.
- The controller takes the eight fail bits into its own status register once, after the last read has been checked, and ``done`` rises in the next cycle.

The run is started through the TAP (MBIST_CTRL) by toggling a start bit in the tck domain. The toggle is synchronized into the core and its edge starts the run. The macro mask is sampled at the start and selects the macros tested. A masked macro keeps its functional port, never sees ``A_BIST_EN``, and reports a fail bit of 0.

A start waits while a frame is on its way to the output. It waits while the deframer receives a frame's eight CRC symbols (state CHECK), in the cycle in which a good check ends (``frame_good``), while the frame buffer closes a good frame (``write_closing``) until its last word is written and it enters the queue, and while a frame is queued or sent. Closing lasts one cycle after the check, two when a last partial word is still to be written, and longer while that word waits for its macro. A frame whose CRC field has begun therefore leaves whole, unless its CRC is bad or a new tag cuts it, and then it is dropped without a count as it would be without MBIST. Only frames still in their delimiter, length or payload are lost to the start, and none of them has been counted. The controller then asserts the datapath soft reset and runs the sequence below. Edges are counted from the one on which the soft reset is asserted, and the macro pins are those of every tested macro.

=====  ==============================================================================
edge   event
=====  ==============================================================================
0      soft reset asserted: ``out_valid`` stays low and ADC writes stop
1      ``A_MEN`` forced low at every macro
3      ``A_BIST_EN`` rises
4      ``A_BIST_MEN`` rises with the first operation, w0 at address 0
4 + k  operation k (0 to 2,559) on the BIST pins, sampled by the macro on the next edge
2564   ``A_BIST_MEN`` falls
2565   ``A_BIST_EN`` falls
2566   soft reset released, and the last read sets its fail bit
2567   ``A_MEN`` free again, and the controller takes the fail bits
2568   ``done`` rises and sets IRQ bit ``mbist``
=====  ==============================================================================

So the functional enables are low for two cycles before ``A_BIST_EN`` rises and for two cycles after it falls, and the BIST enables are low for one cycle on either side of both ``A_BIST_EN`` edges. The datapath stays in soft reset for 2,566 cycles, far beyond its minimum of 64. Frames still arriving are lost, and reception resumes with the next burst that arrives after the release.

When the output is idle, the soft reset is asserted on the edge after the start is seen in the core, so ``done`` rises 2,569 core cycles after that edge. Through the start toggle's synchronizer, the start is seen on the third or fourth core edge after the toggle changes, so ``done`` rises at most 2,573 core periods (18.38 us) after the falling edge of TCK in the Update-DR of MBIST_CTRL, where the toggle changes. ``done`` then needs two or three TCK cycles through its own synchronizer before MBIST_STATUS can capture it.

- ``done`` and one fail bit per macro are status bits in the core domain. The fail bits are cleared at the start and are stable before ``done`` rises, and only ``done`` is synchronized into the tck domain. A start while a run waits for the output or is in progress is ignored.
- Mask and fail bit order: bit 0 ``u_sample_ram0``, 1 ``u_sample_ram1``, 2 to 5 ``u_survivor_ram0`` to ``u_survivor_ram3``, 6 ``u_frame_ram0``, 7 ``u_frame_ram1``.

Release 1.2 changed the wait. In release 1.1 the start waited on ``sending`` alone, which rises only after a frame has entered the queue. A start seen from the last cycle of a good frame's CRC field until the frame entered the queue cut a frame that FRAMES_GOOD and IRQ bit ``frame`` had already counted. The controller now waits on ``frame_busy``, which is the deframer's CRC field (``checking``) or the frame buffer's ``frame_good``, ``write_closing`` or ``sending``. The counters, ``sending`` and STATUS bit 5 are unchanged, so STATUS does not show a frame in its CRC field or being closed.

Test
----

- Full scan in eight chains of equal length within 1%, stitched in placement order after global placement. ``adc_d[7:0]`` are the scan inputs and ``out_d[7:0]`` the scan outputs in test mode.
- Lockup latches (``sg13g2_dllrq_1``) go wherever a chain crosses from one clock tree to another.
- Negative-edge flops (the forwarded clock's toggle flop) sit at the scan-in end of their chain, ahead of every rising-edge flop. At the scan-out end a falling-edge flop would copy its rising-edge predecessor within the same cycle, so the predecessor's captured value would never reach the output and the two could never be loaded independently.
- Every ``tck`` flop stays out of the chains. ``tck`` is not the tester clock, and ``trst_n`` holds the TAP in reset during scan, so such flops would shift at another rate or not at all. The TAP is tested through its own port.
- No chain ends on a synchronizer's first stage.
- Chain i runs from ``adc_d[i]`` to ``out_d[i]``. Flops are split by height into eight bands of equal count, chain 0 the southmost, and each band is ordered in serpentine columns of 20 um, one run per clock tree.
- The tester changes inputs 10 ns after the rising edge of its 40 ns clock and strobes outputs at 30 ns. The falling-edge flop at the head of its chain then takes its bit in the cycle that applies it, so that chain shifts in one cycle fewer than it has flops.

Size
----

The tap count moves the size most, so EQ_TAPS was set from the first synthesis of the whole chip. Cells are counted in the synthesized netlist without buffers and tie cells (the logic cells), since ABC's buffers are removed and rebuilt by placement.

=========  ===========  ============================================
EQ_TAPS    logic cells  source
=========  ===========  ============================================
16         41,488       first full synthesis (runs, synthesis record)
12         35,535       synthesis after the change (runs, placement record for twelve taps)
=========  ===========  ============================================

Twelve taps come nearest the planned 32,000 cells, and the design is still 11% above that estimate at 12. Most of the excess is the equalizer, whose full-rate LMS needs one multiply-accumulate per tap (about 1,300 cells a tap). Nothing was cut or padded to reach a size.

Throughput and power window
---------------------------

The workload is back-to-back bursts at the line rate, each with a retrain, mixing 6-byte and 1024-byte frames. Over a whole run the datapath is busy only about 74% of cycles, so power and static IR drop are taken over one window from the start of a retrain to the end of its catch-up, marked by one high pulse of ``burst`` around a 1024-byte frame. The IR limit of 2% per rail at 1.25 times that power is 1.6% at the workload's own power, since static drop is linear in current.
