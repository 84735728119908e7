// IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST control and status registers.
module tap_controller (
  input            tck,
  input            trst_n,
  input            tms,
  input            tdi,
  output reg       tdo,
  input            rst_n,
  input            mbist_done,
  input      [7:0] mbist_fail,
  output reg       mbist_start_toggle,
  output reg [7:0] mbist_mask
);

  // TAP states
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

  // Instructions
  localparam [3:0] IDCODE       = 4'b0010;
  localparam [3:0] MBIST_CTRL   = 4'b1000;
  localparam [3:0] MBIST_STATUS = 4'b1001;

  localparam [31:0] IDCODE_VALUE  = 32'h15952001;
  localparam [3:0]  IR_CAPTURE    = 4'b0001;

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  instruction;
  reg  [3:0]  ir_shift;
  reg  [3:0]  ir_next;
  reg  [31:0] dr_shift;
  reg  [31:0] dr_next;
  wire        done_synced;

  // STATE MACHINE
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  // The shift stage captures and shifts on the rising edge that leaves its
  // state. The instruction, the register's parallel output, changes on the
  // falling edge of TCK in Update-IR, and takes IDCODE on the falling edge in
  // Test-Logic-Reset, as IEEE 1149.1 asks.
  always @(*) begin
    ir_next = ir_shift;
    if (state == CAPTURE_IR)
      ir_next = IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_next = {tdi, ir_shift[3:1]};
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_CAPTURE;
    else
      ir_shift <= ir_next;
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // DONE SYNCHRONIZER
  synchronizer #(.WIDTH(1), .STAGES(2)) u_done_sync (
    .clk      (tck),
    .reset_n  (trst_n),
    .data_in  (mbist_done),
    .data_out (done_synced)
  );

  // DATA REGISTERS
  // One shift register serves every data register. Its length follows the
  // instruction, so TDI enters at bit 31, bit 8 or bit 0.
  always @(*) begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_next = IDCODE_VALUE;
        MBIST_CTRL:   dr_next = {23'd0, mbist_mask, 1'b0};
        MBIST_STATUS: dr_next = {23'd0, mbist_fail, done_synced};
        default:      dr_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_next = {tdi, dr_shift[31:1]};
        MBIST_CTRL:   dr_next = {23'd0, tdi, dr_shift[8:1]};
        MBIST_STATUS: dr_next = {23'd0, tdi, dr_shift[8:1]};
        default:      dr_next = {31'd0, tdi};
      endcase
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= 32'd0;
    else
      dr_shift <= dr_next;
  end

  // MBIST CONTROL
  // MBIST_CTRL's parallel output, the mask and the start toggle, changes on the
  // falling edge of TCK in Update-DR. Mask and start toggle are cleared by the
  // chip reset only. Clearing the toggle with trst_n would leave it out of step
  // with its copy in the core and start a run nobody asked for.
  always @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_mask         <= 8'hFF;
      mbist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_mask <= dr_shift[8:1];
      if (dr_shift[0])
        mbist_start_toggle <= ~mbist_start_toggle;
    end
  end

  // TDO
  // TDO is launched on the rising edge with the bit that the standard would
  // drive from the following falling edge.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (next_state == SHIFT_DR)
      tdo <= dr_next[0];
    else if (next_state == SHIFT_IR)
      tdo <= ir_next[0];
    else
      tdo <= 1'b0;
  end

endmodule
