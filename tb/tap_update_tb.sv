`timescale 1ns/1ps

module tap_update_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real ADC_PERIOD = 10.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real TCK_OFFSET = 3.1;
  localparam real INPUT_DELAY = 10.0;        // TMS, TDI and resets after the rising TCK edge
  localparam real STROBE_DELAY = 40.0;       // TDO strobe after the rising TCK edge
  localparam real TRST_DELAY = 12.5;         // trst_n after the falling TCK edge in Update-DR
  localparam real SPI_HALF_PERIOD = 50.0;
  localparam real SPI_GAP = 100.0;
  localparam real STATUS_READ_DELAY = 1000.0;
  localparam integer RESET_CYCLES = 4;       // 200 ns, against the 100 ns minimum
  localparam integer TMS_RESET_CYCLES = 5;
  localparam integer TRST_CYCLES = 2;        // trst_n low for 122.5 ns, against the 100 ns minimum
  localparam integer SETUP_CYCLES = 60;      // 3 us, beside the IRQ_ENABLE write
  localparam integer DONE_BOUND = 2573;      // core periods from the falling TCK edge in Update-DR
  localparam integer WAIT_LIMIT = 3000;
  localparam real WATCHDOG = 200000.0;

  // irq is a register output behind IRQ_STATUS bit 4, which done sets at the
  // earliest on the edge where it rises. done is taken one edge before irq,
  // the least lag possible, so the figure can overstate done but never hide it.
  localparam integer IRQ_LATENCY = 1;

  localparam [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam [3:0] IR_CAPTURE = 4'b0001;
  localparam [6:0] REG_STATUS = 7'h02;
  localparam [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam [15:0] IRQ_MBIST = 16'h0010;

  // PADS
  reg        core_clk = 1'b0;
  reg        adc_clk = 1'b0;
  reg        tck = 1'b0;
  reg        rst_n = 1'b0;
  reg        trst_n = 1'b0;
  reg [15:0] adc_d = 16'h0000;
  reg        tms = 1'b1;
  reg        tdi = 1'b0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       out_clk;
  wire [7:0] out_d;
  wire       out_valid;
  wire       out_sof;
  wire       out_eof;
  wire       tdo;
  wire       spi_miso;
  wire       irq;
  wire       burst;

  yambol_rx dut (
    .adc_clk   (adc_clk),
    .adc_d     (adc_d),
    .out_clk   (out_clk),
    .out_d     (out_d),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_eof   (out_eof),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .burst     (burst)
  );

  // CLOCKS
  // TCK is driven cycle by cycle from the TAP tasks, so that it can stop.
  initial begin
    #1.3;
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #0.7;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // RESULT
  integer failures = 0;

  task automatic pass(input string run, input string message);
    $display("PASS %s: %s", run, message);
  endtask

  task automatic fail(input string run, input string message);
    failures = failures + 1;
    $display("FAIL %s: %s", run, message);
  endtask

  task automatic finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish(0);
  endtask

  initial begin
    #(WATCHDOG);
    fail("bench", "watchdog expired");
    finish_bench();
  end

  // TAP STATE
  localparam [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam [3:0] CAPTURE_DR       = 4'h3;
  localparam [3:0] SHIFT_DR         = 4'h4;
  localparam [3:0] EXIT1_DR         = 4'h5;
  localparam [3:0] PAUSE_DR         = 4'h6;
  localparam [3:0] EXIT2_DR         = 4'h7;
  localparam [3:0] UPDATE_DR        = 4'h8;
  localparam [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam [3:0] CAPTURE_IR       = 4'hA;
  localparam [3:0] SHIFT_IR         = 4'hB;
  localparam [3:0] EXIT1_IR         = 4'hC;
  localparam [3:0] PAUSE_IR         = 4'hD;
  localparam [3:0] EXIT2_IR         = 4'hE;
  localparam [3:0] UPDATE_IR        = 4'hF;

  reg [3:0] tap_state = TEST_LOGIC_RESET;

  function automatic [3:0] tap_next(input [3:0] state, input mode);
    case (state)
      TEST_LOGIC_RESET: tap_next = mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_next = mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   tap_next = mode ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       tap_next = mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         tap_next = mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         tap_next = mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         tap_next = mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         tap_next = mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        tap_next = mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   tap_next = mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_next = mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         tap_next = mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         tap_next = mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         tap_next = mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         tap_next = mode ? UPDATE_IR : SHIFT_IR;
      default:          tap_next = mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  endfunction

  // TAP CYCLE
  // A cycle starts with the rising TCK edge and ends just before the next
  // one, with TCK low. The tester's state follows TMS of the previous cycle.
  reg rst_level = 1'b0;
  reg trst_level = 1'b0;

  task automatic tap_cycle(input mode, input data, output captured);
    tck = 1'b1;
    tap_state = trst_n ? tap_next(tap_state, tms) : TEST_LOGIC_RESET;
    #(INPUT_DELAY);
    rst_n = rst_level;
    trst_n = trst_level;
    tms = mode;
    tdi = data;
    if (!trst_n)
      tap_state = TEST_LOGIC_RESET;
    #(TCK_PERIOD / 2.0 - INPUT_DELAY);
    tck = 1'b0;
    #(STROBE_DELAY - TCK_PERIOD / 2.0);
    captured = tdo;
    #(TCK_PERIOD - STROBE_DELAY);
  endtask

  task automatic tap_idle(input integer cycles);
    bit captured;
    repeat (cycles)
      tap_cycle(1'b0, 1'b0, captured);
  endtask

  task automatic tap_power_up();
    bit captured;
    rst_level = 1'b0;
    trst_level = 1'b0;
    repeat (RESET_CYCLES)
      tap_cycle(1'b1, 1'b0, captured);
    rst_level = 1'b1;
    trst_level = 1'b1;
    repeat (TMS_RESET_CYCLES)
      tap_cycle(1'b1, 1'b0, captured);
    tap_cycle(1'b0, 1'b0, captured);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic tap_instruction(input string run, input [3:0] code);
    bit       captured;
    reg [3:0] capture_value;
    tap_cycle(1'b1, 1'b0, captured);
    tap_cycle(1'b1, 1'b0, captured);
    tap_cycle(1'b0, 1'b0, captured);
    tap_cycle(1'b0, 1'b0, captured);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], captured);
      capture_value[i] = captured;
    end
    tap_cycle(1'b1, 1'b0, captured);
    tap_cycle(1'b0, 1'b0, captured);
    if (capture_value !== IR_CAPTURE)
      fail(run, $sformatf("Capture-IR shifted out %b, expected %b", capture_value, IR_CAPTURE));
  endtask

  // From Run-Test/Idle to the end of Exit1-DR, with TMS high, so that the
  // next rising edge enters Update-DR.
  task automatic tap_data(input [8:0] data_in, output [8:0] data_out);
    bit captured;
    tap_cycle(1'b1, 1'b0, captured);
    tap_cycle(1'b0, 1'b0, captured);
    tap_cycle(1'b0, 1'b0, captured);
    for (int i = 0; i < 9; i++) begin
      tap_cycle(i == 8, data_in[i], captured);
      data_out[i] = captured;
    end
    tap_cycle(1'b1, 1'b0, captured);
  endtask

  // SPI MASTER
  task automatic spi_transfer(input read, input [6:0] address, input [15:0] data, output [15:0] response);
    reg [23:0] command;
    command = {read, address, read ? 16'h0000 : data};
    response = 16'h0000;
    spi_cs_n = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = command[i];
      #(SPI_HALF_PERIOD);
      if (i < 16)
        response[i] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic spi_write(input [6:0] address, input [15:0] data);
    reg [15:0] ignored;
    spi_transfer(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input [6:0] address, output [15:0] data);
    spi_transfer(1'b1, address, 16'h0000, data);
  endtask

  // UPDATE EDGE AND IRQ
  // Core edges are counted from the falling TCK edge in Update-DR to the
  // edge on which irq rises, that edge included.
  integer  core_edges = 0;
  integer  update_edge = -1;
  realtime update_time = 0.0;
  integer  irq_edge = -1;
  realtime irq_time = 0.0;
  bit      waiting = 1'b0;

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  always @(negedge tck)
    if (tap_state == UPDATE_DR && update_edge < 0) begin
      update_edge = core_edges;
      update_time = $realtime;
    end

  always @(posedge irq)
    if (irq_edge < 0) begin
      irq_edge = core_edges;
      irq_time = $realtime;
    end

  // RUNS
  // free_running keeps TCK going in Run-Test/Idle, tck_stopped holds TCK low
  // from the falling edge in Update-DR until irq, and trst pulls trst_n low
  // between that falling edge and the next rising one.
  task automatic run_start(input string run);
    reg [15:0] status;
    reg [8:0]  captured;
    bit        captured_bit;
    integer    done_periods;
    string     timing;

    // Reset and IRQ_ENABLE
    tap_power_up();
    fork
      spi_write(REG_IRQ_ENABLE, IRQ_MBIST);
      tap_idle(SETUP_CYCLES);
    join
    if (irq !== 1'b0)
      fail(run, $sformatf("irq %b before the start", irq));

    // MBIST_CTRL scan
    tap_instruction(run, IR_MBIST_CTRL);
    tap_data(9'h1FF, captured);
    if (captured !== 9'h1FE)
      fail(run, $sformatf("MBIST_CTRL Capture-DR shifted out 0x%03h, expected 0x1FE", captured));

    // Update-DR and the wait for irq
    update_edge = -1;
    irq_edge = -1;
    status = 16'h0000;
    waiting = 1'b1;
    fork
      begin
        tap_cycle(1'b0, 1'b0, captured_bit);
        if (run == "tck_stopped") begin
          while (waiting)
            #(TCK_PERIOD);
        end else begin
          if (run == "trst") begin
            repeat (TRST_CYCLES)
              tap_cycle(1'b1, 1'b0, captured_bit);
            trst_level = 1'b1;
            tap_cycle(1'b1, 1'b0, captured_bit);
          end
          while (waiting)
            tap_cycle(1'b0, 1'b0, captured_bit);
        end
      end
      begin
        if (run == "trst") begin
          @(negedge tck);
          #(TRST_DELAY);
          trst_level = 1'b0;
          trst_n = 1'b0;
          tap_state = TEST_LOGIC_RESET;
        end
      end
      begin
        #(STATUS_READ_DELAY);
        spi_read(REG_STATUS, status);
      end
      begin
        wait (update_edge >= 0);
        while (irq_edge < 0 && core_edges - update_edge < WAIT_LIMIT)
          @(posedge core_clk);
        waiting = 1'b0;
      end
    join

    // Start
    if (status[3] === 1'b1)
      pass(run, $sformatf("start seen, STATUS 0x%04h shows MBIST running", status));
    else
      fail(run, $sformatf("start lost, STATUS 0x%04h does not show MBIST running", status));

    // Done against the bound
    if (irq_edge < 0) begin
      fail(run, $sformatf("start lost, no irq within %0d core periods of the falling edge of TCK in Update-DR",
                          WAIT_LIMIT));
    end else begin
      done_periods = irq_edge - update_edge - IRQ_LATENCY;
      timing = $sformatf("done %0d core periods after the falling edge of TCK in Update-DR", done_periods);
      timing = $sformatf("%s (irq on edge %0d, %0.1f ns), at most %0d", timing, irq_edge - update_edge,
                         irq_time - update_time, DONE_BOUND);
      $display("FIGURE %s_irq_core_edges %0d", run, irq_edge - update_edge);
      $display("FIGURE %s_done_core_periods %0d", run, done_periods);
      if (done_periods <= DONE_BOUND)
        pass(run, timing);
      else
        fail(run, {"start late, ", timing});
    end

    // MBIST_STATUS
    tap_idle(2);
    tap_instruction(run, IR_MBIST_STATUS);
    tap_data(9'h000, captured);
    tap_cycle(1'b0, 1'b0, captured_bit);
    tap_idle(2);
    if (captured === 9'h001)
      pass(run, $sformatf("MBIST_STATUS done 1, fail bits %b", captured[8:1]));
    else
      fail(run, $sformatf("MBIST_STATUS done %b, fail bits %b, expected done 1 and fail bits 00000000",
                          captured[0], captured[8:1]));
  endtask

  // MAIN
  initial begin
    #(TCK_OFFSET);
    run_start("free_running");
    run_start("tck_stopped");
    run_start("trst");
    finish_bench();
  end

endmodule
