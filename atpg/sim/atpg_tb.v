`timescale 1ns/1ps
module atpg_tb;

  parameter CELLS = 4799;
  parameter SLOTS = 1;
  parameter INPUTS = 28;
  parameter OUTPUTS = 16;

  // PADS
  reg        core_clk = 1'b0;
  reg        adc_clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        scan_en = 1'b0;
  reg        test_mode = 1'b0;
  reg        trst_n = 1'b0;
  reg        tck = 1'b0;
  reg        tms = 1'b0;
  reg        tdi = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  reg [15:0] adc_d = 16'd0;
  wire [7:0] out_d;
  wire       out_clk;
  wire       out_valid;
  wire       out_sof;
  wire       out_eof;
  wire       tdo;
  wire       spi_miso;
  wire       irq;
  wire       burst;

  yambol_rx u_chip (
    .adc_clk   (adc_clk),
    .adc_d     (adc_d),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .out_clk   (out_clk),
    .out_d     (out_d),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_eof   (out_eof),
    .tdo       (tdo),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .burst     (burst)
  );

  // Bit i is output i of the vector lines, out_d[0] first.
  wire [OUTPUTS-1:0] outputs = {burst, irq, spi_miso, tdo, out_eof, out_sof, out_valid, out_clk, out_d};

  // SCAN CELLS
  // Loads and expected states are read in bulk, one word per pattern, since
  // reading them character by character dominated the run time.
  reg [CELLS-1:0] load_memory [0:SLOTS-1];
  reg [CELLS-1:0] expect_memory [0:SLOTS-1];
  reg [CELLS-1:0] care_memory [0:SLOTS-1];
  reg [CELLS-1:0] load_word;
  reg [CELLS-1:0] state_word;
  reg [CELLS-1:0] difference;
  `include "cells.vh"

  // TIMING IN PS
  integer period;
  integer rise;
  integer fall;
  integer apply;
  integer strobe;

  // RUN STATE
  reg [7:0] text [0:INPUTS-1];
  reg [7:0] input_char [0:INPUTS-1];
  reg [7:0] expect_char [0:OUTPUTS-1];
  integer   stimulus;
  integer   result;
  integer   details;
  integer   stop;
  integer   vectors;
  integer   compared;
  integer   mismatches;
  integer   first_id;
  reg [7:0] first_kind;
  integer   id;
  integer   slot;
  integer   count;
  integer   index;
  integer   code;
  integer   character;
  reg [7:0] command;
  reg       finished;

  task fail_run;
    input [8*64-1:0] reason;
    begin
      $fdisplay(result, "error %0s", reason);
      $fclose(result);
      $finish;
    end
  endtask

  task read_text;
    input integer count;
    begin
      character = $fgetc(stimulus);
      while (character == " " || character == "\n")
        character = $fgetc(stimulus);
      for (index = 0; index < count; index = index + 1) begin
        if (character < 0 || character == " " || character == "\n")
          fail_run("short field in stimulus");
        text[index] = character;
        if (index < count - 1)
          character = $fgetc(stimulus);
      end
    end
  endtask

  task note_mismatch;
    input [7:0] kind;
    input integer position;
    input [7:0] expected;
    input got;
    begin
      if (mismatches == 0) begin
        first_kind = kind;
        first_id = id;
      end
      mismatches = mismatches + 1;
      if (mismatches <= details)
        $fdisplay(result, "mismatch %c %0d %0d %c %b", kind, id, position, expected, got);
    end
  endtask

  // VECTOR
  // Clocks rise, inputs change, clocks fall and outputs are strobed at the
  // file's times within each period.
  task run_vector;
    begin
      #(rise / 1000.0);
      if (input_char[0] == "P")
        core_clk = 1'b1;
      if (input_char[1] == "P")
        adc_clk = 1'b1;

      #((apply - rise) / 1000.0);
      rst_n = input_char[2] == "1";
      scan_en = input_char[3] == "1";
      test_mode = input_char[4] == "1";
      trst_n = input_char[5] == "1";
      tck = input_char[6] == "1";
      tms = input_char[7] == "1";
      tdi = input_char[8] == "1";
      spi_sclk = input_char[9] == "1";
      spi_cs_n = input_char[10] == "1";
      spi_mosi = input_char[11] == "1";
      for (index = 0; index < 16; index = index + 1)
        adc_d[index] = input_char[12 + index] == "1";

      #((fall - apply) / 1000.0);
      core_clk = 1'b0;
      adc_clk = 1'b0;

      #((strobe - fall) / 1000.0);
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (expect_char[index] != "X") begin
          compared = compared + 1;
          if (outputs[index] !== (expect_char[index] == "H"))
            note_mismatch("v", index, expect_char[index], outputs[index]);
        end
      vectors = vectors + 1;

      #((period - strobe) / 1000.0);
    end
  endtask

  // STIMULUS FILE
  task run_file;
    input [8*512-1:0] name;
    begin
      stimulus = $fopen(name, "r");
      if (stimulus == 0)
        fail_run("cannot open stimulus");
      vectors = 0;
      compared = 0;
      mismatches = 0;
      first_id = -1;
      first_kind = "-";
      finished = 1'b0;
      while (!finished) begin
        code = $fscanf(stimulus, " %c", command);
        if (code != 1)
          fail_run("stimulus ends without its end line");
        case (command)
          "v": begin
            code = $fscanf(stimulus, "%d", id);
            read_text(INPUTS);
            for (index = 0; index < INPUTS; index = index + 1)
              input_char[index] = text[index];
            read_text(OUTPUTS);
            for (index = 0; index < OUTPUTS; index = index + 1)
              expect_char[index] = text[index];
            run_vector;
          end
          "d": begin
            code = $fscanf(stimulus, "%d", slot);
            load_word = load_memory[slot];
            deposit_cells;
          end
          "c": begin
            code = $fscanf(stimulus, "%d %d %d", id, slot, count);
            if (code != 3)
              fail_run("short compare line in stimulus");
            sample_cells;
            compared = compared + count;
            difference = (state_word ^ expect_memory[slot]) & care_memory[slot];
            if (difference !== {CELLS{1'b0}})
              for (index = 0; index < CELLS; index = index + 1)
                if (difference[index] !== 1'b0)
                  note_mismatch("c", index, expect_memory[slot][index] ? "H" : "L", state_word[index]);
          end
          "e": finished = 1'b1;
          default: fail_run("unknown command in stimulus");
        endcase
        if (stop && mismatches > 0)
          finished = 1'b1;
      end
      $fclose(stimulus);
    end
  endtask

  // MAIN
  reg [8*512-1:0] stimulus_name;
  reg [8*512-1:0] result_name;
  reg [8*512-1:0] fault_list_name;
  reg [8*512-1:0] memory_name;
  reg [8*512-1:0] memory_file;
  integer         fault_list;
  integer         fault_index;
  integer         fault_value;

  initial begin
    if (!$value$plusargs("result=%s", result_name))
      $finish;
    result = $fopen(result_name, "w");
    if (!$value$plusargs("period=%d", period) || !$value$plusargs("rise=%d", rise) ||
        !$value$plusargs("fall=%d", fall) || !$value$plusargs("apply=%d", apply) ||
        !$value$plusargs("strobe=%d", strobe))
      fail_run("timing plusargs missing");
    if (!$value$plusargs("details=%d", details))
      details = 20;
    stop = $test$plusargs("stop");
    if ($value$plusargs("memory=%s", memory_name)) begin
      $sformat(memory_file, "%0s_load.mem", memory_name);
      $readmemb(memory_file, load_memory);
      $sformat(memory_file, "%0s_expect.mem", memory_name);
      $readmemb(memory_file, expect_memory);
      $sformat(memory_file, "%0s_care.mem", memory_name);
      $readmemb(memory_file, care_memory);
    end

    if ($value$plusargs("faults=%s", fault_list_name)) begin
`ifdef FAULTS
      fault_list = $fopen(fault_list_name, "r");
      if (fault_list == 0)
        fail_run("cannot open fault list");
      while ($fscanf(fault_list, "%d %d %s", fault_index, fault_value, stimulus_name) == 3) begin
        u_chip.fault_select = fault_index;
        u_chip.fault_value = fault_value;
        run_file(stimulus_name);
        $fdisplay(result, "fault %0d vectors %0d compared %0d mismatches %0d first %c %0d",
                  fault_index, vectors, compared, mismatches, first_kind, first_id);
        $fflush(result);
      end
      $fclose(fault_list);
      u_chip.fault_select = -1;
`else
      fail_run("fault list given to a netlist without injection points");
`endif
    end else begin
      if (!$value$plusargs("stimulus=%s", stimulus_name))
        fail_run("no stimulus");
      run_file(stimulus_name);
      $fdisplay(result, "summary vectors %0d compared %0d mismatches %0d", vectors, compared, mismatches);
    end
    $fdisplay(result, "end");
    $fclose(result);
    $finish;
  end

endmodule
