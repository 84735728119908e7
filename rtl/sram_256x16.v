// 256x16 single-port macro with its read register, BIST port registers, read check and gated clock.
module sram_256x16 (
  input             clk,
  input             reset_n,
  input             enable,
  input             write,
  input             read,
  input      [7:0]  address,
  input      [15:0] write_data,
  output reg [15:0] read_data,
  input             bist_hold,
  input             bist_mode,
  input             bist_enable,
  input             bist_write,
  input             bist_read,
  input      [7:0]  bist_address,
  input             bist_data,
  output reg        bist_fail,
  input             test_enable
);

  wire        macro_clk;
  wire        functional_enable;
  wire [15:0] macro_read_data;
  wire        mismatch;

  // BIST PORT REGISTERS
  reg         held;                  // MBIST holds the functional port
  reg         mode_pin;
  reg         enable_pin;
  reg         write_pin;
  reg         read_pin;
  reg  [7:0]  address_pin;
  reg         data_pin;

  // READ CHECK
  reg         read_issued;
  reg         read_returned;
  reg         expected_issued;
  reg         expected_returned;

  // Every BIST input from the controller ends on a register beside the macro.
  // The eight wrappers register the same nets, so keep stops synthesis from
  // merging their copies into one register far from most of the macros.
  (* keep *)
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held        <= 1'b0;
      mode_pin    <= 1'b0;
      enable_pin  <= 1'b0;
      write_pin   <= 1'b0;
      read_pin    <= 1'b0;
      address_pin <= 8'd0;
      data_pin    <= 1'b0;
    end else begin
      held        <= bist_hold;
      mode_pin    <= bist_mode;
      enable_pin  <= bist_enable;
      write_pin   <= bist_write;
      read_pin    <= bist_read;
      address_pin <= bist_address;
      data_pin    <= bist_data;
    end
  end

  assign functional_enable = enable & ~held;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (functional_enable | mode_pin | enable_pin),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // MACRO
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (functional_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (mode_pin),
    .A_BIST_MEN  (enable_pin),
    .A_BIST_WEN  (write_pin),
    .A_BIST_REN  (read_pin),
    .A_BIST_ADDR (address_pin),
    .A_BIST_DIN  ({16{data_pin}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // READ REGISTER
  // A_DOUT goes straight into this register, because the macro's clock to
  // output leaves no room for logic in front of it. The functional reader and
  // the BIST check both take the registered word.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      read_data <= 16'd0;
    else
      read_data <= macro_read_data;
  end

  // BIST READ CHECK
  // A read sampled by the macro on one edge is in read_data after the next,
  // and its expected word follows it here by the same two stages.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued       <= 1'b0;
      read_returned     <= 1'b0;
      expected_issued   <= 1'b0;
      expected_returned <= 1'b0;
    end else begin
      read_issued       <= enable_pin & read_pin;
      read_returned     <= read_issued;
      expected_issued   <= data_pin;
      expected_returned <= expected_issued;
    end
  end

  assign mismatch = |(read_data ^ {16{expected_returned}});

  // The fail bit is cleared while MBIST does not hold the port. The
  // controller takes it on the edge where the hold ends here.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      bist_fail <= 1'b0;
    else if (!held)
      bist_fail <= 1'b0;
    else if (read_returned)
      bist_fail <= bist_fail | mismatch;
  end

endmodule
