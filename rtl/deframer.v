// Frame parser on the detected symbols: delimiter, length, payload bytes and CRC check.
module deframer (
  input clk,
  input reset_n,
  input soft_reset,

  input symbol_valid,
  input [3:0] symbol_value,
  input symbol_first,

  output reg length_valid,
  output reg [9:0] length,
  output reg frame_abort,
  output reg frame_good,
  output reg crc_error,

  output reg frame_start,      // length accepted, bytes follow
  output reg byte_valid,       // payload byte
  output reg [7:0] byte_data,
  output reg frame_end,        // last CRC byte, or a frame cut by a new tag
  output checking              // CRC symbols being received
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DELIMITER = 3'd1;
  localparam [2:0] LENGTH = 3'd2;
  localparam [2:0] PAYLOAD = 3'd3;
  localparam [2:0] CHECK = 3'd4;

  localparam [15:0] LENGTH_MAX = 16'd1018;

  reg [2:0] state;
  reg [10:0] count;            // symbols since the state began
  reg [11:0] length_shift;     // first three length symbols
  reg [3:0] high_nibble;
  reg [23:0] crc_received;     // first three CRC bytes, first in bits 7:0

  wire [31:0] crc_value;

  assign checking = (state == CHECK);

  // SYMBOL DECODE
  wire symbol_data = symbol_valid && !symbol_first;
  wire [10:0] count_next = count + 11'd1;
  wire [7:0] symbol_byte = {high_nibble, symbol_value};
  wire [15:0] length_field = {length_shift, symbol_value};
  wire length_ok = (length_field <= LENGTH_MAX);
  wire frame_open = (state == PAYLOAD) || (state == CHECK);
  wire crc_match = ({symbol_byte, crc_received} == ~crc_value);

  reg [3:0] delimiter_symbol;

  always @(*) begin
    case (count[1:0])
      2'd0: delimiter_symbol = 4'hF;
      2'd1: delimiter_symbol = 4'h5;
      2'd2: delimiter_symbol = 4'hA;
      default: delimiter_symbol = 4'h3;
    endcase
  end

  // CRC OVER LENGTH AND PAYLOAD
  wire crc_clear = symbol_valid && symbol_first;
  wire crc_enable = symbol_data && count[0] && ((state == LENGTH) || (state == PAYLOAD));

  crc32 u_crc (
    .clk(clk),
    .reset_n(reset_n),
    .clear(crc_clear),
    .enable(crc_enable),
    .data(symbol_byte),
    .value(crc_value)
  );

  // NIBBLE AND CRC BYTE REGISTERS
  always @(posedge clk) begin
    if (symbol_valid)
      high_nibble <= symbol_value;
    if (symbol_data && (state == LENGTH))
      length_shift <= {length_shift[7:0], symbol_value};
    if (symbol_data && (state == CHECK) && count[0])
      crc_received <= {symbol_byte, crc_received[23:8]};
  end

  // FRAME STATE
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      count <= 11'd0;
      length <= 10'd0;
      length_valid <= 1'b0;
      frame_abort <= 1'b0;
      frame_good <= 1'b0;
      crc_error <= 1'b0;
      frame_start <= 1'b0;
      byte_valid <= 1'b0;
      byte_data <= 8'd0;
      frame_end <= 1'b0;
    end else if (soft_reset) begin
      state <= IDLE;
      count <= 11'd0;
      length_valid <= 1'b0;
      frame_abort <= 1'b0;
      frame_good <= 1'b0;
      crc_error <= 1'b0;
      frame_start <= 1'b0;
      byte_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      length_valid <= 1'b0;
      frame_abort <= 1'b0;
      frame_good <= 1'b0;
      crc_error <= 1'b0;
      frame_start <= 1'b0;
      byte_valid <= 1'b0;
      frame_end <= 1'b0;

      // A tag always restarts the parser. The flagged symbol is the last
      // preamble symbol and is skipped. A frame still open is released
      // without a count, which does not happen while tags follow frame ends.
      if (crc_clear) begin
        state <= DELIMITER;
        count <= 11'd0;
        frame_end <= frame_open;
      end else if (symbol_data) begin
        case (state)
          DELIMITER: begin
            count <= count_next;
            if (symbol_value != delimiter_symbol) begin
              frame_abort <= 1'b1;
              state <= IDLE;
            end else if (count[1:0] == 2'd3) begin
              state <= LENGTH;
              count <= 11'd0;
            end
          end

          LENGTH: begin
            count <= count_next;
            if (count[1:0] == 2'd3) begin
              count <= 11'd0;
              if (length_ok) begin
                length <= length_field[9:0];
                length_valid <= 1'b1;
                frame_start <= 1'b1;
                state <= (length_field == 16'd0) ? CHECK : PAYLOAD;
              end else begin
                frame_abort <= 1'b1;
                state <= IDLE;
              end
            end
          end

          PAYLOAD: begin
            count <= count_next;
            byte_valid <= count[0];
            byte_data <= symbol_byte;
            if (count_next == {length, 1'b0}) begin
              state <= CHECK;
              count <= 11'd0;
            end
          end

          CHECK: begin
            count <= count_next;
            if (count[2:0] == 3'd7) begin
              frame_end <= 1'b1;
              frame_good <= crc_match;
              crc_error <= !crc_match;
              state <= IDLE;
            end
          end

          default: begin
            count <= 11'd0;
          end
        endcase
      end
    end
  end

endmodule
