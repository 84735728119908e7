// Receiver core: every unit, the eight memories and the test logic below the pads.
module yambol_rx_core #(
  parameter EQ_TAPS = 12
) (
  input  wire        core_clk,
  input  wire        adc_clk,
  input  wire        tck,
  input  wire        rst_n,
  input  wire        trst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [15:0] adc_d,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  output wire        burst,
  output wire        out_clk,
  output wire [7:0]  out_d,
  output wire        out_valid,
  output wire        out_sof,
  output wire        out_eof
);

  // CLOCKS AND RESETS
  wire        core_reset_n;
  wire        adc_reset_n;
  wire        out_reset_n;
  wire        soft_reset;
  wire        soft_reset_start;
  wire        out_clock;
  wire        divider;

  // ADC INTERFACE
  wire [15:0] captured_beat;
  wire        beat_valid;
  wire [15:0] beat;
  wire [17:0] beat_slot;

  // BURST DETECTOR
  wire        mark_valid;
  wire [17:0] mark_slot;
  wire        mark_phase;
  wire        pending;
  wire        peak_ignored;

  // SAMPLE BUFFER
  wire        burst_dropped;
  wire        read_valid;
  wire [15:0] read_samples;
  wire        read_output;
  wire        read_train;
  wire        read_tag;
  wire        train_load;
  wire        train_phase;
  wire        burst_active;
  wire        training;
  wire        backlog_cycle;
  wire        backlog_slot;

  // EQUALIZER
  wire [12*EQ_TAPS-1:0] start_coefficients;
  wire [12*EQ_TAPS-1:0] coefficients;
  wire [3:0]  mu_shift;
  wire [39:0] target;
  wire        output_valid;
  wire [10:0] output_value;
  wire        output_tag;

  // SEQUENCE DETECTOR
  wire         metric_valid;
  wire         metric_tag;
  wire [175:0] branch_metrics;
  wire [98:0]  metric_differences;
  wire         decision_valid;
  wire [15:0]  decision_word;
  wire         decision_tag;
  wire [5:0]   decision_position;
  wire [3:0]   best_state;
  wire         bit_valid;
  wire         bit_value;
  wire         bit_tag;
  wire         symbol_valid;
  wire [3:0]   symbol_value;
  wire         symbol_first;

  // DEFRAMER AND OUTPUT
  wire        length_valid;
  wire [9:0]  length;
  wire        frame_abort;
  wire        frame_good;
  wire        crc_error;
  wire        frame_start;
  wire        byte_valid;
  wire [7:0]  byte_data;
  wire        frame_end;
  wire        frame_lost;
  wire        sending;
  wire        output_busy;
  wire        frame_checking;
  wire        frame_busy;
  wire        send_ready;
  wire [7:0]  send_data;
  wire        send_first;
  wire        send_last;
  wire        send_take;
  wire [7:0]  out_data;
  wire [7:0]  scan_out;

  // CONTROL
  wire        rx_enable;
  wire [13:0] threshold;
  wire [2:0]  leak;
  wire        read_request;
  wire        write_request;
  wire [6:0]  register_address;
  wire [15:0] register_write_data;
  wire [15:0] register_read_data;
  wire        mbist_start_toggle;
  wire [7:0]  mbist_mask;
  wire        mbist_hold;
  wire        mbist_running;
  wire        mbist_done;
  wire [7:0]  mbist_fail;
  wire        mbist_finished;
  wire [7:0]  bist_mode;
  wire [7:0]  bist_enable;
  wire        bist_write;
  wire        bist_read;
  wire [7:0]  bist_address;
  wire        bist_data;
  wire [7:0]  macro_fail;

  // MEMORY PORTS
  wire        sample_ram0_enable;
  wire        sample_ram0_write;
  wire        sample_ram0_read;
  wire [7:0]  sample_ram0_address;
  wire [31:0] sample_ram0_write_data;
  wire [31:0] sample_ram0_read_data;
  wire        sample_ram1_enable;
  wire        sample_ram1_write;
  wire        sample_ram1_read;
  wire [7:0]  sample_ram1_address;
  wire [31:0] sample_ram1_write_data;
  wire [31:0] sample_ram1_read_data;
  wire        survivor_ram0_enable;
  wire        survivor_ram0_write;
  wire        survivor_ram0_read;
  wire [7:0]  survivor_ram0_address;
  wire [15:0] survivor_ram0_write_data;
  wire [15:0] survivor_ram0_read_data;
  wire        survivor_ram1_enable;
  wire        survivor_ram1_write;
  wire        survivor_ram1_read;
  wire [7:0]  survivor_ram1_address;
  wire [15:0] survivor_ram1_write_data;
  wire [15:0] survivor_ram1_read_data;
  wire        survivor_ram2_enable;
  wire        survivor_ram2_write;
  wire        survivor_ram2_read;
  wire [7:0]  survivor_ram2_address;
  wire [15:0] survivor_ram2_write_data;
  wire [15:0] survivor_ram2_read_data;
  wire        survivor_ram3_enable;
  wire        survivor_ram3_write;
  wire        survivor_ram3_read;
  wire [7:0]  survivor_ram3_address;
  wire [15:0] survivor_ram3_write_data;
  wire [15:0] survivor_ram3_read_data;
  wire        frame_ram0_enable;
  wire        frame_ram0_write;
  wire        frame_ram0_read;
  wire [7:0]  frame_ram0_address;
  wire [31:0] frame_ram0_write_data;
  wire [31:0] frame_ram0_read_data;
  wire        frame_ram1_enable;
  wire        frame_ram1_write;
  wire        frame_ram1_read;
  wire [7:0]  frame_ram1_address;
  wire [31:0] frame_ram1_write_data;
  wire [31:0] frame_ram1_read_data;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .adc_clk          (adc_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .soft_reset_start (soft_reset_start),
    .soft_reset_hold  (mbist_hold),
    .core_reset_n     (core_reset_n),
    .adc_reset_n      (adc_reset_n),
    .out_reset_n      (out_reset_n),
    .soft_reset       (soft_reset),
    .out_clock        (out_clock),
    .divider          (divider)
  );

  // ADC INTERFACE
  adc_capture u_adc_capture (
    .adc_clk (adc_clk),
    .reset_n (adc_reset_n),
    .adc_d   (adc_d),
    .beat    (captured_beat)
  );

  adc_fifo u_adc_fifo (
    .adc_clk     (adc_clk),
    .adc_reset_n (adc_reset_n),
    .write_data  (captured_beat),
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .soft_reset  (soft_reset),
    .beat_valid  (beat_valid),
    .beat        (beat)
  );

  // BURST DETECTOR
  burst_detector u_burst_detector (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .soft_reset    (soft_reset),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .beat_slot     (beat_slot),
    .rx_enable     (rx_enable),
    .threshold     (threshold),
    .leak          (leak),
    .mark_valid    (mark_valid),
    .mark_slot     (mark_slot),
    .mark_phase    (mark_phase),
    .length_valid  (length_valid),
    .length        (length),
    .frame_abort   (frame_abort),
    .burst_dropped (burst_dropped),
    .pending       (pending),
    .peak_ignored  (peak_ignored)
  );

  // SAMPLE BUFFER
  sample_buffer #(.EQ_TAPS(EQ_TAPS)) u_sample_buffer (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .soft_reset    (soft_reset),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .beat_slot     (beat_slot),
    .mark_valid    (mark_valid),
    .mark_slot     (mark_slot),
    .mark_phase    (mark_phase),
    .burst_dropped (burst_dropped),
    .read_valid    (read_valid),
    .read_samples  (read_samples),
    .read_output   (read_output),
    .read_train    (read_train),
    .read_tag      (read_tag),
    .train_load    (train_load),
    .train_phase   (train_phase),
    .burst_active  (burst_active),
    .training      (training),
    .backlog_cycle (backlog_cycle),
    .backlog_slot  (backlog_slot),
    .ram0_enable     (sample_ram0_enable),
    .ram0_write      (sample_ram0_write),
    .ram0_read       (sample_ram0_read),
    .ram0_address    (sample_ram0_address),
    .ram0_write_data (sample_ram0_write_data),
    .ram0_read_data  (sample_ram0_read_data),
    .ram1_enable     (sample_ram1_enable),
    .ram1_write      (sample_ram1_write),
    .ram1_read       (sample_ram1_read),
    .ram1_address    (sample_ram1_address),
    .ram1_write_data (sample_ram1_write_data),
    .ram1_read_data  (sample_ram1_read_data)
  );

  // EQUALIZER
  equalizer #(.EQ_TAPS(EQ_TAPS)) u_equalizer (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .soft_reset         (soft_reset),
    .read_valid         (read_valid),
    .read_samples       (read_samples),
    .read_output        (read_output),
    .read_train         (read_train),
    .read_tag           (read_tag),
    .train_load         (train_load),
    .train_phase        (train_phase),
    .start_coefficients (start_coefficients),
    .mu_shift           (mu_shift),
    .target             (target),
    .coefficients       (coefficients),
    .output_valid       (output_valid),
    .output_value       (output_value),
    .output_tag         (output_tag)
  );

  // SEQUENCE DETECTOR
  branch_metric u_branch_metric (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .soft_reset         (soft_reset),
    .output_valid       (output_valid),
    .output_value       (output_value),
    .output_tag         (output_tag),
    .target             (target),
    .metric_valid       (metric_valid),
    .metric_tag         (metric_tag),
    .branch_metrics     (branch_metrics),
    .metric_differences (metric_differences)
  );

  acs_array u_acs_array (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .soft_reset         (soft_reset),
    .metric_valid       (metric_valid),
    .metric_tag         (metric_tag),
    .branch_metrics     (branch_metrics),
    .metric_differences (metric_differences),
    .decision_valid     (decision_valid),
    .decision_word      (decision_word),
    .decision_tag       (decision_tag),
    .decision_position  (decision_position),
    .best_state         (best_state)
  );

  survivor_memory u_survivor_memory (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .soft_reset        (soft_reset),
    .decision_valid    (decision_valid),
    .decision_word     (decision_word),
    .decision_tag      (decision_tag),
    .decision_position (decision_position),
    .best_state        (best_state),
    .ram0_enable     (survivor_ram0_enable),
    .ram0_write      (survivor_ram0_write),
    .ram0_read       (survivor_ram0_read),
    .ram0_address    (survivor_ram0_address),
    .ram0_write_data (survivor_ram0_write_data),
    .ram0_read_data  (survivor_ram0_read_data),
    .ram1_enable     (survivor_ram1_enable),
    .ram1_write      (survivor_ram1_write),
    .ram1_read       (survivor_ram1_read),
    .ram1_address    (survivor_ram1_address),
    .ram1_write_data (survivor_ram1_write_data),
    .ram1_read_data  (survivor_ram1_read_data),
    .ram2_enable     (survivor_ram2_enable),
    .ram2_write      (survivor_ram2_write),
    .ram2_read       (survivor_ram2_read),
    .ram2_address    (survivor_ram2_address),
    .ram2_write_data (survivor_ram2_write_data),
    .ram2_read_data  (survivor_ram2_read_data),
    .ram3_enable     (survivor_ram3_enable),
    .ram3_write      (survivor_ram3_write),
    .ram3_read       (survivor_ram3_read),
    .ram3_address    (survivor_ram3_address),
    .ram3_write_data (survivor_ram3_write_data),
    .ram3_read_data  (survivor_ram3_read_data),
    .bit_valid         (bit_valid),
    .bit_value         (bit_value),
    .bit_tag           (bit_tag)
  );

  ppm_demapper u_ppm_demapper (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .soft_reset   (soft_reset),
    .bit_valid    (bit_valid),
    .bit_value    (bit_value),
    .bit_tag      (bit_tag),
    .symbol_valid (symbol_valid),
    .symbol_value (symbol_value),
    .symbol_first (symbol_first)
  );

  // DEFRAMER AND FRAME BUFFERS
  deframer u_deframer (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .soft_reset   (soft_reset),
    .symbol_valid (symbol_valid),
    .symbol_value (symbol_value),
    .symbol_first (symbol_first),
    .length_valid (length_valid),
    .length       (length),
    .frame_abort  (frame_abort),
    .frame_good   (frame_good),
    .crc_error    (crc_error),
    .frame_start  (frame_start),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .frame_end    (frame_end),
    .checking     (frame_checking)
  );

  // A start waits while a frame is in its CRC field, so that no start can meet the
  // check, and then while the frame is closed, queued and sent.
  assign frame_busy = output_busy || frame_checking;

  frame_buffer u_frame_buffer (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .soft_reset   (soft_reset),
    .frame_start  (frame_start),
    .frame_length (length),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .frame_end    (frame_end),
    .frame_good   (frame_good),
    .send_ready   (send_ready),
    .send_data    (send_data),
    .send_first   (send_first),
    .send_last    (send_last),
    .send_take    (send_take),
    .ram0_enable     (frame_ram0_enable),
    .ram0_write      (frame_ram0_write),
    .ram0_read       (frame_ram0_read),
    .ram0_address    (frame_ram0_address),
    .ram0_write_data (frame_ram0_write_data),
    .ram0_read_data  (frame_ram0_read_data),
    .ram1_enable     (frame_ram1_enable),
    .ram1_write      (frame_ram1_write),
    .ram1_read       (frame_ram1_read),
    .ram1_address    (frame_ram1_address),
    .ram1_write_data (frame_ram1_write_data),
    .ram1_read_data  (frame_ram1_read_data),
    .frame_lost   (frame_lost),
    .sending      (sending),
    .output_busy  (output_busy)
  );

  // OUTPUT STAGE
  output_stage u_output_stage (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .soft_reset  (soft_reset),
    .out_clock   (out_clock),
    .out_reset_n (out_reset_n),
    .divider     (divider),
    .send_ready  (send_ready),
    .send_data   (send_data),
    .send_first  (send_first),
    .send_last   (send_last),
    .send_take   (send_take),
    .out_clk     (out_clk),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eof     (out_eof)
  );

  // Scan outputs share the data pads. They stay low until the chains are
  // stitched, which connects them.
  assign scan_out = 8'd0;
  assign out_d = test_mode ? scan_out : out_data;

  assign burst = burst_active;

  // SPI AND REGISTERS
  spi_slave u_spi_slave (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .read_request  (read_request),
    .write_request (write_request),
    .address       (register_address),
    .write_data    (register_write_data),
    .read_data     (register_read_data)
  );

  register_file #(.EQ_TAPS(EQ_TAPS)) u_register_file (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .read_request       (read_request),
    .write_request      (write_request),
    .address            (register_address),
    .write_data         (register_write_data),
    .read_data          (register_read_data),
    .frame_good         (frame_good),
    .crc_error          (crc_error),
    .burst_dropped      (burst_dropped),
    .frame_abort        (frame_abort),
    .mark_valid         (mark_valid),
    .backlog_cycle      (backlog_cycle),
    .backlog_slot       (backlog_slot),
    .peak_ignored       (peak_ignored),
    .frame_lost         (frame_lost),
    .mbist_finished     (mbist_finished),
    .burst_active       (burst_active),
    .training           (training),
    .soft_reset         (soft_reset),
    .mbist_running      (mbist_running),
    .pending            (pending),
    .sending            (sending),
    .coefficients       (coefficients),
    .rx_enable          (rx_enable),
    .soft_reset_start   (soft_reset_start),
    .threshold          (threshold),
    .leak               (leak),
    .mu_shift           (mu_shift),
    .target             (target),
    .start_coefficients (start_coefficients),
    .irq                (irq)
  );

  // TAP AND MBIST
  tap_controller u_tap_controller (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .rst_n              (rst_n),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_mask         (mbist_mask)
  );

  mbist_controller u_mbist_controller (
    .clk                     (core_clk),
    .reset_n                 (core_reset_n),
    .start_toggle            (mbist_start_toggle),
    .mask                    (mbist_mask),
    .frame_busy              (frame_busy),
    .soft_reset_hold         (mbist_hold),
    .running                 (mbist_running),
    .done                    (mbist_done),
    .fail                    (mbist_fail),
    .finished                (mbist_finished),
    .bist_mode               (bist_mode),
    .bist_enable             (bist_enable),
    .bist_write              (bist_write),
    .bist_read               (bist_read),
    .bist_address            (bist_address),
    .bist_data               (bist_data),
    .macro_fail              (macro_fail)
  );

  // MEMORIES
  // Each wrapper registers the BIST signals and the hold on its functional
  // enable beside the macro, and returns its own fail bit.
  sram_256x32 u_sample_ram0 (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .enable          (sample_ram0_enable),
    .write           (sample_ram0_write),
    .read            (sample_ram0_read),
    .address         (sample_ram0_address),
    .write_data      (sample_ram0_write_data),
    .read_data       (sample_ram0_read_data),
    .bist_hold       (mbist_hold),
    .bist_mode       (bist_mode[0]),
    .bist_enable     (bist_enable[0]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_fail       (macro_fail[0]),
    .test_enable     (scan_en)
  );

  sram_256x32 u_sample_ram1 (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .enable          (sample_ram1_enable),
    .write           (sample_ram1_write),
    .read            (sample_ram1_read),
    .address         (sample_ram1_address),
    .write_data      (sample_ram1_write_data),
    .read_data       (sample_ram1_read_data),
    .bist_hold       (mbist_hold),
    .bist_mode       (bist_mode[1]),
    .bist_enable     (bist_enable[1]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_fail       (macro_fail[1]),
    .test_enable     (scan_en)
  );

  sram_256x16 u_survivor_ram0 (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .enable          (survivor_ram0_enable),
    .write           (survivor_ram0_write),
    .read            (survivor_ram0_read),
    .address         (survivor_ram0_address),
    .write_data      (survivor_ram0_write_data),
    .read_data       (survivor_ram0_read_data),
    .bist_hold       (mbist_hold),
    .bist_mode       (bist_mode[2]),
    .bist_enable     (bist_enable[2]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_fail       (macro_fail[2]),
    .test_enable     (scan_en)
  );

  sram_256x16 u_survivor_ram1 (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .enable          (survivor_ram1_enable),
    .write           (survivor_ram1_write),
    .read            (survivor_ram1_read),
    .address         (survivor_ram1_address),
    .write_data      (survivor_ram1_write_data),
    .read_data       (survivor_ram1_read_data),
    .bist_hold       (mbist_hold),
    .bist_mode       (bist_mode[3]),
    .bist_enable     (bist_enable[3]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_fail       (macro_fail[3]),
    .test_enable     (scan_en)
  );

  sram_256x16 u_survivor_ram2 (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .enable          (survivor_ram2_enable),
    .write           (survivor_ram2_write),
    .read            (survivor_ram2_read),
    .address         (survivor_ram2_address),
    .write_data      (survivor_ram2_write_data),
    .read_data       (survivor_ram2_read_data),
    .bist_hold       (mbist_hold),
    .bist_mode       (bist_mode[4]),
    .bist_enable     (bist_enable[4]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_fail       (macro_fail[4]),
    .test_enable     (scan_en)
  );

  sram_256x16 u_survivor_ram3 (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .enable          (survivor_ram3_enable),
    .write           (survivor_ram3_write),
    .read            (survivor_ram3_read),
    .address         (survivor_ram3_address),
    .write_data      (survivor_ram3_write_data),
    .read_data       (survivor_ram3_read_data),
    .bist_hold       (mbist_hold),
    .bist_mode       (bist_mode[5]),
    .bist_enable     (bist_enable[5]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_fail       (macro_fail[5]),
    .test_enable     (scan_en)
  );

  sram_256x32 u_frame_ram0 (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .enable          (frame_ram0_enable),
    .write           (frame_ram0_write),
    .read            (frame_ram0_read),
    .address         (frame_ram0_address),
    .write_data      (frame_ram0_write_data),
    .read_data       (frame_ram0_read_data),
    .bist_hold       (mbist_hold),
    .bist_mode       (bist_mode[6]),
    .bist_enable     (bist_enable[6]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_fail       (macro_fail[6]),
    .test_enable     (scan_en)
  );

  sram_256x32 u_frame_ram1 (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .enable          (frame_ram1_enable),
    .write           (frame_ram1_write),
    .read            (frame_ram1_read),
    .address         (frame_ram1_address),
    .write_data      (frame_ram1_write_data),
    .read_data       (frame_ram1_read_data),
    .bist_hold       (mbist_hold),
    .bist_mode       (bist_mode[7]),
    .bist_enable     (bist_enable[7]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_fail       (macro_fail[7]),
    .test_enable     (scan_en)
  );

endmodule
