// March C- engine for the eight macros, started from the TAP.
module mbist_controller (
  input             clk,
  input             reset_n,
  input             start_toggle,
  input      [7:0]  mask,
  input             frame_busy,
  output reg        soft_reset_hold,
  output            running,
  output reg        done,
  output reg [7:0]  fail,
  output reg        finished,
  output reg [7:0]  bist_mode,
  output reg [7:0]  bist_enable,
  output reg        bist_write,
  output reg        bist_read,
  output reg [7:0]  bist_address,
  output reg        bist_data,
  input      [7:0]  macro_fail
);

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] WAIT_OUTPUT = 3'd1;
  localparam [2:0] ENTRY       = 3'd2;
  localparam [2:0] SETUP       = 3'd3;
  localparam [2:0] MARCH       = 3'd4;
  localparam [2:0] EXIT        = 3'd5;
  localparam [2:0] FINISH      = 3'd6;

  // March elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam [2:0] LAST_ELEMENT = 3'd5;

  wire        toggle_synced;
  reg         toggle_previous;
  wire        start;
  reg  [2:0]  state;
  reg  [1:0]  wait_count;
  reg  [7:0]  active_mask;
  reg  [2:0]  element;
  reg         second;                // second operation of a read-write pair
  reg  [2:0]  next_element;
  reg  [7:0]  next_address;
  reg         next_second;
  reg         next_read;
  wire        paired;
  wire        descending;
  wire        last_address;
  wire        last_operation;

  // START DETECTION
  // The toggle, its synchronizer and this edge detector are cleared by the
  // chip reset only.
  synchronizer #(.WIDTH(1), .STAGES(2)) u_start_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (start_toggle),
    .data_out (toggle_synced)
  );

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      toggle_previous <= 1'b0;
    else
      toggle_previous <= toggle_synced;
  end

  assign start = toggle_synced ^ toggle_previous;

  // OPERATION SEQUENCE
  assign paired         = element != 3'd0 && element != LAST_ELEMENT;
  assign descending     = element == 3'd3 || element == 3'd4;
  assign last_address   = descending ? bist_address == 8'h00 : bist_address == 8'hFF;
  assign last_operation = element == LAST_ELEMENT && last_address;

  always @(*) begin
    next_element = element;
    next_address = bist_address;
    next_second  = 1'b0;
    if (paired && !second) begin
      next_second = 1'b1;
    end else if (last_address) begin
      next_element = element + 3'd1;
      next_address = (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
    end else if (descending) begin
      next_address = bist_address - 8'd1;
    end else begin
      next_address = bist_address + 8'd1;
    end
    next_read = next_element == LAST_ELEMENT || (next_element != 3'd0 && !next_second);
  end

  // CONTROL
  // Every BIST signal passes one register in the macro wrapper, and so does
  // the hold on the functional enables. At the macro pins the functional
  // enables are low two cycles before A_BIST_EN rises, the BIST enables are
  // low one cycle on either side of both A_BIST_EN edges, and the soft reset
  // ends one cycle after A_BIST_EN falls.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state           <= IDLE;
      wait_count      <= 2'd0;
      active_mask     <= 8'd0;
      soft_reset_hold <= 1'b0;
      done            <= 1'b0;
      fail            <= 8'd0;
      finished        <= 1'b0;
      bist_mode       <= 8'd0;
      bist_enable     <= 8'd0;
      bist_write      <= 1'b0;
      bist_read       <= 1'b0;
      bist_address    <= 8'd0;
      bist_data       <= 1'b0;
      element         <= 3'd0;
      second          <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= WAIT_OUTPUT;
            active_mask <= mask;
            done        <= 1'b0;
            fail        <= 8'd0;
          end
        end
        WAIT_OUTPUT: begin
          if (!frame_busy) begin
            state           <= ENTRY;
            soft_reset_hold <= 1'b1;
          end
        end
        ENTRY: begin
          if (wait_count == 2'd1) begin
            state      <= SETUP;
            wait_count <= 2'd0;
            bist_mode  <= active_mask;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
        SETUP: begin
          state        <= MARCH;
          bist_enable  <= active_mask;
          bist_write   <= 1'b1;
          bist_read    <= 1'b0;
          bist_address <= 8'h00;
          bist_data    <= 1'b0;
          element      <= 3'd0;
          second       <= 1'b0;
        end
        MARCH: begin
          if (last_operation) begin
            state       <= EXIT;
            bist_enable <= 8'd0;
            bist_write  <= 1'b0;
            bist_read   <= 1'b0;
          end else begin
            element      <= next_element;
            second       <= next_second;
            bist_address <= next_address;
            bist_write   <= ~next_read;
            bist_read    <= next_read;
            bist_data    <= next_read ? ~next_element[0] : next_element[0];
          end
        end
        EXIT: begin
          // The last read sets its wrapper's fail bit on the third edge after
          // the enables fall here, and the wrapper clears that bit on the
          // second edge after the hold ends, so the bits are taken between.
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd0)
            bist_mode <= 8'd0;
          if (wait_count == 2'd2)
            soft_reset_hold <= 1'b0;
          if (wait_count == 2'd3) begin
            state <= FINISH;
            fail  <= macro_fail;
          end
        end
        default: begin
          state    <= IDLE;
          done     <= 1'b1;
          finished <= 1'b1;
        end
      endcase
    end
  end

  assign running = state != IDLE;

endmodule
