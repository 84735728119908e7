Yambol-RX interface
===================

This is what the host, the ADC, the board and the tester see at the pads of ``yambol_rx``. Behaviour behind the pads is in Yambol-RX specification.

Ports
-----

===============  ======  ============  ========================================================================================
port             dir     clock         function
===============  ======  ============  ========================================================================================
``adc_clk``      in      --            ADC data clock, 100 MHz
``adc_d[15:0]``  in      adc_clk       two samples per beat, ``[7:0]`` first. Scan inputs in test mode
``out_clk``      out     --            forwarded clock, core_clk / 2, 70 MHz
``out_d[7:0]``   out     out_clk       frame bytes. Scan outputs in test mode
``out_valid``    out     out_clk       ``out_d`` holds a byte
``out_sof``      out     out_clk       first byte of a frame
``out_eof``      out     out_clk       last byte of a frame
``core_clk``     in      --            core clock, 140 MHz
``rst_n``        in      async         chip reset, active low
``tck``          in      --            TAP clock, up to 20 MHz
``tms``          in      tck           TAP mode select
``tdi``          in      tck           TAP data in
``tdo``          out     tck           TAP data out, launched on the rising edge of TCK
``trst_n``       in      async         TAP reset, active low
``test_mode``    in      static        1 in scan shift and capture
``scan_en``      in      static        1 in scan shift
``spi_sclk``     in      async         SPI clock, mode 0, at most 10 MHz
``spi_cs_n``     in      async         SPI chip select, active low
``spi_mosi``     in      async         SPI data in
``spi_miso``     out     spi_sclk      SPI data out, 0 from the third core edge after ``spi_cs_n`` rises until it falls again
``irq``          out     core_clk      high while any enabled IRQ_STATUS bit is set
``burst``        out     core_clk      high from a burst's acceptance to the end of its catch-up. It also falls when a soft
                                       reset or an MBIST run resets the datapath
===============  ======  ============  ========================================================================================

``test_mode`` and ``scan_en`` must be 0 in functional use. All outputs are push-pull, and none is ever high-impedance.

ADC bus
-------

``adc_d`` is sampled on the rising edge of ``adc_clk``, valid from 4.5 ns to 11.0 ns after the previous rising edge at the pins (input delay 4.5 ns max and 1.0 ns min). Every cycle carries a beat. There is no valid signal, and beats during a reset are discarded.

Output bus
----------

``out_d``, ``out_valid``, ``out_sof`` and ``out_eof`` change half a core period (3.6 ns) after a rising edge of ``out_clk``, while it is still high, and are sampled by the host on the next rising edge, 10.7 ns after they change. The host needs 6.0 ns of setup and 1.0 ns of hold at its pins. ``out_d``, ``out_sof`` and ``out_eof`` are 0 whenever ``out_valid`` is low. A frame is N + 2 bytes (the two length bytes, high first, then the payload), sent on consecutive ``out_clk`` cycles, and frames are separated by at least two cycles with ``out_valid`` low. Only frames with a good CRC are sent. ``out_sof`` and ``out_eof`` are both high on the last byte of a frame of one byte, which cannot occur, since N + 2 is at least 2.

SPI
---

The SPI slave works in mode 0 (data sampled on the rising edge of ``spi_sclk``, changed on its falling edge). All three inputs are sampled by core_clk through synchronizers, so ``spi_sclk`` must stay high and low for at least 50 ns each, and ``spi_cs_n`` must be high for at least 100 ns between transfers. A transfer may begin as soon as ``rst_n`` is high.

A transfer is exactly 24 bits, most significant first, with ``spi_cs_n`` low throughout:

======  ==========================================
bits    content
======  ==========================================
23      1 = read, 0 = write
22:16   register address
15:0    write data, or read data on ``spi_miso``
======  ==========================================

- A read takes a snapshot of the register after bit 16 has been sampled, and shifts it out on ``spi_miso`` from the falling edge after bit 16, so the host samples read bit 15 on the ninth rising edge. ``spi_miso`` is 0 during the command bits.
- A write takes effect after the 24th rising edge, within 6 core cycles. MU_SHIFT reaches the equalizer's taps up to 3 core cycles after that, one group of four taps a cycle, so it should be changed only between bursts. A write cut short by ``spi_cs_n`` rising is ignored.
- A read cut short after its eighth rising edge has already taken its snapshot, so a LO read cut short there latches HI.
- Writes to read-only registers and to unused addresses are ignored, and reads of unused addresses return 0.

Registers
---------

All registers are 16 bits. Bits outside a register's fields read 0 and ignore writes. Reset values apply after ``rst_n``. Soft reset changes no register.

==========  ==================  ====  ==========  ==========================================================
address     name                type  reset       content
==========  ==================  ====  ==========  ==========================================================
0x00        ID                  RO    0x5952      chip identifier
0x01        CTRL                RW    0x0001      bit 0 rx_enable, bit 1 soft_reset, bit 2 counter_clear
0x02        STATUS              RO    --          see below
0x03        IRQ_STATUS          W1C   0x0000      bit 0 frame, 1 crc, 2 drop, 3 sfd, 4 mbist
0x04        IRQ_ENABLE          RW    0x0000      same bits as IRQ_STATUS
0x05        THRESHOLD           RW    0x0200      bits 13:0, correlator threshold
0x06        LEAK                RW    0x0003      bits 2:0, accumulator leak shift, 1 to 6
0x07        MU_SHIFT            RW    0x0003      bits 3:0, LMS step as a right shift
0x08-0x0C   TARGET0-TARGET4     RW    see below   bits 7:0, target taps h0 to h4
0x10-0x23   COEF_START0-19      RW    see below   bits 11:0, start coefficient of tap k
0x30-0x43   COEF0-19            RO    --          bits 11:0, working coefficient of tap k
0x50        FRAMES_GOOD_LO      RO    0           counter bits 15:0 (reading it latches bits 31:16)
0x51        FRAMES_GOOD_HI      RO    0           latched bits 31:16
0x52/53     CRC_ERRORS          RO    0           as above
0x54/55     BURSTS_DROPPED      RO    0           ring overruns
0x56/57     SFD_ERRORS          RO    0           SFD mismatch or length above 1018 after training
0x58/59     BURSTS_DETECTED     RO    0           accepted bursts
0x5A/5B     BACKLOG_CYCLES      RO    0           core cycles with the equalizer input backlogged
0x5C/5D     BACKLOG_SLOTS       RO    0           slots consumed in those cycles
0x5E/5F     PEAKS_IGNORED       RO    0           confirmed candidates inside a frame, or while one is pending
0x60/61     FRAMES_LOST         RO    0           frames with no buffer
==========  ==================  ====  ==========  ==========================================================

- CTRL.soft_reset: writing 1 starts a soft reset of 64 core cycles. The bit reads 1 while it lasts and clears itself. Writing 0 has no effect. CTRL.soft_reset and STATUS bit 2 also read 1 while an MBIST run holds the datapath in soft reset.
- CTRL.counter_clear: writing 1 clears every counter and reads back 0. It also clears the latched HI halves. An increment in the same cycle is lost.
- STATUS: bit 0 ``burst``, bit 1 training (reader in TRAIN), bit 2 soft reset active, bit 3 MBIST running, bit 4 a candidate is pending, bit 5 a frame is queued or being sent (from its entry in the output queue to its last byte).
- IRQ_STATUS bits are set by their events and cleared by writing 1. When an event and the clearing write fall in the same cycle, the bit stays set.
- TARGET reset values are h0 to h4 = 96, 64, 40, 24, 12.
- COEF_START reset values are 1024 (0x400) for tap EQ_TAPS/2 and 0 for every other tap. Addresses of taps at or above EQ_TAPS read 0 and ignore writes.
- COEF reads return the working coefficient of that cycle. A read during training returns a value between two updates, and which one is free.
- Counters are 32 bits and wrap. Reading a LO address returns bits 15:0 and latches bits 31:16 of the same counter into the HI address, so a LO read followed by a HI read gives one consistent value. An increment in the cycle of the snapshot counts in the next read.

Requests that meet
------------------

==================================================  ==============================================================
case                                                outcome
==================================================  ==============================================================
SPI write to a register the core updates            only IRQ_STATUS and CTRL are written by both. The event wins
in the same cycle                                   in IRQ_STATUS, and the self-clearing CTRL bits clear after
                                                    the write has taken effect
counter read while it increments                    the snapshot holds the value before the increment
counter clear while it increments                   the clear wins and the increment is lost
burst accepted while the reader trains              the mark waits in the queue and training of the new burst
                                                    starts when replay of the current one has begun
second candidate while one is pending               the second is ignored and counted in PEAKS_IGNORED
MBIST start during traffic                          the run waits while a frame is in its CRC field, closed,
                                                    queued or sent, so every good frame whose CRC field has
                                                    begun still leaves, then holds the datapath
                                                    in soft reset. Frames still ahead of their CRC field are
                                                    lost, and none of them has been counted
MBIST start while a run waits or is in progress     ignored, whether the run still waits for the output or
                                                    is in progress. The test completes normally
soft reset during an SPI transfer                   the transfer completes normally, since the SPI slave and
                                                    registers are not in the soft reset
soft reset while a frame is being sent              ``out_valid`` falls at once and the frame is cut short. The
                                                    host must discard a frame without ``out_eof``
soft reset while a good frame is closed or queued   the frame is dropped without ``out_sof``, although
                                                    FRAMES_GOOD and IRQ ``frame`` have counted it at its check
``trst_n`` during an MBIST run                      the run completes. The TAP loses only its own registers,
                                                    and ``done`` is seen after the TAP is reset again
==================================================  ==============================================================

Release 1.2 changed the MBIST row. In release 1.1 the run waited only while a frame was being sent or queued, so a start seen from the last cycle of a good frame's CRC field until the frame entered the queue cut a frame that FRAMES_GOOD and IRQ ``frame`` had already counted. The row for a soft reset while a good frame is closed or queued states release 1.1's behaviour, which is unchanged. STATUS bit 5 is unchanged and does not show a frame in its CRC field or between its check and the queue.

TAP
---

The TAP follows IEEE 1149.1 with its 16-state controller and a 4-bit instruction register. There is no boundary-scan register, so EXTEST and SAMPLE are not offered.

============  ======  ======  ==============================================================
instruction   code    length  data register
============  ======  ======  ==============================================================
IDCODE        0010    32      0x15952001 (version 1, part 0x5952, manufacturer 0)
MBIST_CTRL    1000    9       bit 0 start, bits 8:1 macro mask
MBIST_STATUS  1001    9       bit 0 done, bits 8:1 fail per macro
BYPASS        1111    1       0
other codes   --      1       BYPASS
============  ======  ======  ==============================================================

- Capture-IR loads 0001. The instruction changes on the falling edge of TCK in Update-IR, and Test-Logic-Reset selects IDCODE on the falling edge of TCK, or at once when ``trst_n`` falls.
- MBIST_CTRL: Capture-DR loads the current mask in bits 8:1 and 0 in bit 0. On the falling edge of TCK in Update-DR the mask is written and, when bit 0 is 1, the start bit toggles, which starts a run. The mask resets to 0xFF with ``rst_n``, not with ``trst_n``, like the start toggle. These two registers are cleared by ``rst_n`` with no release synchronizer on ``tck``, so an Update-DR of MBIST_CTRL must come at least one TCK period after ``rst_n`` rises.
- MBIST_STATUS: Capture-DR loads ``done`` (synchronized into tck) and the fail bits. The fail bits are valid only when ``done`` is 1. ``done`` clears when the next run starts.
- TDO deviates from IEEE 1149.1: it is launched on the rising edge of TCK instead of the falling edge. A falling-edge TDO would leave 5 ns for pad, tree and 1.5 ns of uncertainty, and the output pad alone takes 4.2 ns into 10 pF. The bit sequence is the standard one, half a TCK period earlier, so a tester samples TDO on the next rising edge of TCK. TDO is 0 outside Shift-IR and Shift-DR. The minimum clock-to-out at the pins that a tester's hold can rely on is given in the hand-over notes once the chip is routed.

MBIST procedure
---------------

1. Reset the TAP (``trst_n`` low, or five TCK cycles with TMS high). ``trst_n`` resets the TAP directly, with no synchronizer, so TMS must be high while ``trst_n`` rises, as IEEE 1149.1 recommends.
2. Load MBIST_CTRL and shift in the mask with bit 0 set (0x1FF for all eight macros).
3. Wait at least 20 us, or poll. With the output idle, ``done`` rises at most 2,573 core cycles (18.38 us at 140 MHz) after the falling edge of TCK in Update-DR.
4. Load MBIST_STATUS and read it. A pass is ``done`` = 1 and every fail bit of a tested macro 0.
