// Frame buffers over two 256x32 macros: word packing, buffer allocation, output queue and output reads.
module frame_buffer (
  input clk,
  input reset_n,
  input soft_reset,

  input frame_start,
  input [9:0] frame_length,
  input byte_valid,
  input [7:0] byte_data,
  input frame_end,
  input frame_good,

  output send_ready,
  output reg [7:0] send_data,
  output send_first,
  output send_last,
  input send_take,

  output reg ram0_enable,
  output reg ram0_write,
  output reg ram0_read,
  output reg [7:0] ram0_address,
  output [31:0] ram0_write_data,
  input [31:0] ram0_read_data,

  output reg ram1_enable,
  output reg ram1_write,
  output reg ram1_read,
  output reg [7:0] ram1_address,
  output [31:0] ram1_write_data,
  input [31:0] ram1_read_data,

  output reg frame_lost,
  output sending,
  output output_busy
);

  // WRITE SIDE STATE
  reg write_active;            // the frame being received has a buffer
  reg write_closing;           // good frame, waiting for its last word
  reg write_buffer;
  reg [9:0] write_length;
  reg [9:0] write_index;       // next byte of the frame
  reg [23:0] assembly;         // bytes 0 to 2 of the word being packed
  reg pending_valid;           // a full word waits for its macro
  reg pending_buffer;
  reg [7:0] pending_address;
  reg [31:0] pending_word;
  reg [1:0] claimed;           // buffer holds a frame being received or queued

  // QUEUE, OLDEST IN ENTRY 0
  reg [1:0] queue_count;
  reg queue_buffer0;
  reg queue_buffer1;
  reg [9:0] queue_length0;
  reg [9:0] queue_length1;

  // SEND STATE
  reg send_active;
  reg send_buffer;
  reg [9:0] send_index;        // byte offered to the output stage
  reg [9:0] send_last_index;
  reg [7:0] read_next;         // words of this frame read so far
  reg read_done;

  // READ PIPELINE
  reg read_stage1;             // read on the macro pins
  reg read_stage1_buffer;
  reg read_stage2;             // data on the macro outputs
  reg read_stage2_buffer;
  reg landing_valid;           // data in the wrapper's read register
  reg landing_buffer;
  reg next_valid;
  reg [31:0] next_word;
  reg current_valid;
  reg [31:0] current_word;

  // ALLOCATION
  // A buffer that is dequeued in this cycle counts as being sent already,
  // so that a frame starting in the same cycle can share it.
  wire dequeue = !send_active && (queue_count != 2'd0);
  wire [1:0] head_mask = queue_buffer0 ? 2'b10 : 2'b01;
  wire send_zero = send_active ? !send_buffer : (dequeue && !queue_buffer0);
  wire [1:0] available = ~claimed | (dequeue ? head_mask : 2'b00);
  wire allocate_buffer = !available[0] || (available[1] && send_zero);
  wire allocate_ok = available != 2'b00;

  // QUEUE PUSH
  wire push = write_closing && !pending_valid;

  // READ ISSUE
  wire [2:0] words_held = {2'd0, read_stage1} + {2'd0, read_stage2} + {2'd0, landing_valid} + {2'd0, next_valid} + {2'd0, current_valid};
  wire read_go = send_active && !read_done && (words_held < 3'd2);
  wire read_go0 = read_go && !send_buffer;
  wire read_go1 = read_go && send_buffer;

  // WRITE ISSUE
  // A word for the buffer being sent waits until the output has read its
  // address. Bytes arrive at most every 32 cycles and the output reads a word
  // every 8, so a held word is always written before the next one is complete.
  wire write_same = send_active && (send_buffer == pending_buffer);
  wire write_clear = !write_same || (pending_address < read_next);
  wire write_go = pending_valid && write_clear && !(read_go && (send_buffer == pending_buffer));
  wire write_go0 = write_go && !pending_buffer;
  wire write_go1 = write_go && pending_buffer;

  // BYTES TO THE OUTPUT STAGE
  wire word_done = send_take && ((send_index[1:0] == 2'd3) || send_last);
  wire refill = !current_valid || word_done;

  assign send_ready = current_valid;
  assign send_first = (send_index == 10'd0);
  assign send_last = (send_index == send_last_index);
  assign sending = send_active || (queue_count != 2'd0);

  // The MBIST start waits on this rather than on sending, because a good frame
  // is counted in the cycle of its check but queued only after its last word.
  assign output_busy = sending || write_closing || frame_good;

  always @(*) begin
    case (send_index[1:0])
      2'd0: send_data = current_word[7:0];
      2'd1: send_data = current_word[15:8];
      2'd2: send_data = current_word[23:16];
      default: send_data = current_word[31:24];
    endcase
  end

  // The macros take their write data straight from the pending word, which
  // can be reloaded no earlier than the edge on which the macro samples it.
  assign ram0_write_data = pending_word;
  assign ram1_write_data = pending_word;

  // WORD PACKING
  // Bytes 0 and 1 are the length, high byte first, and are rebuilt from it.
  always @(posedge clk) begin
    if (frame_start) begin
      assembly[7:0] <= {6'd0, frame_length[9:8]};
      assembly[15:8] <= frame_length[7:0];
    end else if (byte_valid && write_active) begin
      if (write_index[1:0] == 2'd0)
        assembly[7:0] <= byte_data;
      if (write_index[1:0] == 2'd1)
        assembly[15:8] <= byte_data;
      if (write_index[1:0] == 2'd2)
        assembly[23:16] <= byte_data;
    end

    if (byte_valid && write_active && (write_index[1:0] == 2'd3))
      pending_word <= {byte_data, assembly};
    else if (frame_end && write_active && frame_good && (write_index[1:0] != 2'd0))
      pending_word <= {8'd0, assembly};
  end

  // WRITE SIDE AND QUEUE
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_active <= 1'b0;
      write_closing <= 1'b0;
      write_buffer <= 1'b0;
      write_length <= 10'd0;
      write_index <= 10'd0;
      pending_valid <= 1'b0;
      pending_buffer <= 1'b0;
      pending_address <= 8'd0;
      claimed <= 2'b00;
      frame_lost <= 1'b0;
      queue_count <= 2'd0;
      queue_buffer0 <= 1'b0;
      queue_buffer1 <= 1'b0;
      queue_length0 <= 10'd0;
      queue_length1 <= 10'd0;
    end else if (soft_reset) begin
      write_active <= 1'b0;
      write_closing <= 1'b0;
      pending_valid <= 1'b0;
      claimed <= 2'b00;
      frame_lost <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      frame_lost <= frame_start && !allocate_ok;

      // claims, a new one last because it may share the buffer dequeued now
      if (dequeue)
        claimed[queue_buffer0] <= 1'b0;
      if (frame_end && write_active && !frame_good)
        claimed[write_buffer] <= 1'b0;
      if (frame_start && allocate_ok)
        claimed[allocate_buffer] <= 1'b1;

      // frame being received
      if (frame_end && write_active) begin
        write_active <= frame_good;
        write_closing <= frame_good;
      end else if (push) begin
        write_active <= 1'b0;
        write_closing <= 1'b0;
      end

      if (frame_start) begin
        write_active <= allocate_ok;
        write_buffer <= allocate_buffer;
        write_length <= frame_length;
        write_index <= 10'd2;
      end else if (byte_valid && write_active) begin
        write_index <= write_index + 10'd1;
      end

      // word waiting for its macro
      if (byte_valid && write_active && (write_index[1:0] == 2'd3)) begin
        pending_valid <= 1'b1;
        pending_buffer <= write_buffer;
        pending_address <= write_index[9:2];
      end else if (frame_end && write_active && frame_good && (write_index[1:0] != 2'd0)) begin
        pending_valid <= 1'b1;
        pending_buffer <= write_buffer;
        pending_address <= write_index[9:2];
      end else if (write_go || (frame_end && write_active && !frame_good)) begin
        pending_valid <= 1'b0;
      end

      // output queue
      if (push && dequeue) begin
        if (queue_count == 2'd1) begin
          queue_buffer0 <= write_buffer;
          queue_length0 <= write_length;
        end else begin
          queue_buffer0 <= queue_buffer1;
          queue_length0 <= queue_length1;
          queue_buffer1 <= write_buffer;
          queue_length1 <= write_length;
        end
      end else if (push) begin
        queue_count <= queue_count + 2'd1;
        if (queue_count == 2'd0) begin
          queue_buffer0 <= write_buffer;
          queue_length0 <= write_length;
        end else begin
          queue_buffer1 <= write_buffer;
          queue_length1 <= write_length;
        end
      end else if (dequeue) begin
        queue_count <= queue_count - 2'd1;
        queue_buffer0 <= queue_buffer1;
        queue_length0 <= queue_length1;
      end
    end
  end

  // MACRO PORTS, READS FIRST
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ram0_enable <= 1'b0;
      ram0_write <= 1'b0;
      ram0_read <= 1'b0;
      ram0_address <= 8'd0;
      ram1_enable <= 1'b0;
      ram1_write <= 1'b0;
      ram1_read <= 1'b0;
      ram1_address <= 8'd0;
    end else if (soft_reset) begin
      ram0_enable <= 1'b0;
      ram0_write <= 1'b0;
      ram0_read <= 1'b0;
      ram1_enable <= 1'b0;
      ram1_write <= 1'b0;
      ram1_read <= 1'b0;
    end else begin
      ram0_enable <= read_go0 || write_go0;
      ram0_write <= write_go0;
      ram0_read <= read_go0;
      if (read_go0)
        ram0_address <= read_next;
      else if (write_go0)
        ram0_address <= pending_address;

      ram1_enable <= read_go1 || write_go1;
      ram1_write <= write_go1;
      ram1_read <= read_go1;
      if (read_go1)
        ram1_address <= read_next;
      else if (write_go1)
        ram1_address <= pending_address;
    end
  end

  // WORD REGISTERS
  always @(posedge clk) begin
    if (landing_valid)
      next_word <= landing_buffer ? ram1_read_data : ram0_read_data;
    if (refill)
      current_word <= next_word;
  end

  // SEND SIDE
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      send_active <= 1'b0;
      send_buffer <= 1'b0;
      send_index <= 10'd0;
      send_last_index <= 10'd0;
      read_next <= 8'd0;
      read_done <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage1_buffer <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage2_buffer <= 1'b0;
      landing_valid <= 1'b0;
      landing_buffer <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else if (soft_reset) begin
      send_active <= 1'b0;
      read_done <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      landing_valid <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (dequeue) begin
        send_active <= 1'b1;
        send_buffer <= queue_buffer0;
        send_index <= 10'd0;
        send_last_index <= queue_length0 + 10'd1;
        read_next <= 8'd0;
        read_done <= 1'b0;
      end else begin
        if (send_take) begin
          send_index <= send_index + 10'd1;
          if (send_last)
            send_active <= 1'b0;
        end
        if (read_go) begin
          read_next <= read_next + 8'd1;
          read_done <= (read_next == send_last_index[9:2]);
        end
      end

      read_stage1 <= read_go;
      read_stage1_buffer <= send_buffer;
      read_stage2 <= read_stage1;
      read_stage2_buffer <= read_stage1_buffer;
      landing_valid <= read_stage2;
      landing_buffer <= read_stage2_buffer;

      if (landing_valid)
        next_valid <= 1'b1;
      else if (refill)
        next_valid <= 1'b0;
      if (refill)
        current_valid <= next_valid;
    end
  end

endmodule
