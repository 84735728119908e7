// Survivor decisions in four rotating 256x16 banks, traceback and bit stack.
module survivor_memory (
    input clk,
    input reset_n,
    input soft_reset,
    input decision_valid,
    input [15:0] decision_word,
    input decision_tag,
    input [5:0] decision_position,
    input [3:0] best_state,
    output ram0_enable,
    output ram0_write,
    output ram0_read,
    output [7:0] ram0_address,
    output [15:0] ram0_write_data,
    input [15:0] ram0_read_data,
    output ram1_enable,
    output ram1_write,
    output ram1_read,
    output [7:0] ram1_address,
    output [15:0] ram1_write_data,
    input [15:0] ram1_read_data,
    output ram2_enable,
    output ram2_write,
    output ram2_read,
    output [7:0] ram2_address,
    output [15:0] ram2_write_data,
    input [15:0] ram2_read_data,
    output ram3_enable,
    output ram3_write,
    output ram3_read,
    output [7:0] ram3_address,
    output [15:0] ram3_write_data,
    input [15:0] ram3_read_data,
    output reg bit_valid,
    output reg bit_value,
    output reg bit_tag
);

    // BANK ROTATION
    // Relative to the write bank w, bank w + 1 is decoded, w + 2 waits and
    // w + 3 is traced back.
    reg [1:0] write_bank;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_bank <= 2'd0;
        end else if (soft_reset) begin
            write_bank <= 2'd0;
        end else if (decision_valid & (decision_position == 6'd63)) begin
            write_bank <= write_bank + 2'd1;
        end
    end

    // MACRO ACCESS REGISTERS
    // Every slot writes its word at its block position and reads position
    // 63 - p of the traced and the decoded bank, so no address depends on data.
    reg [3:0] bank_enable;
    reg [3:0] bank_write;
    reg [3:0] bank_read;
    reg [23:0] bank_address;
    reg [15:0] write_data;

    wire [5:0] read_position = ~decision_position;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : access
            localparam [1:0] INDEX = bank;

            wire [1:0] role = INDEX - write_bank;
            wire writing = (role == 2'd0);
            wire reading = role[0];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    bank_enable[bank] <= 1'b0;
                    bank_write[bank] <= 1'b0;
                    bank_read[bank] <= 1'b0;
                end else if (soft_reset) begin
                    bank_enable[bank] <= 1'b0;
                    bank_write[bank] <= 1'b0;
                    bank_read[bank] <= 1'b0;
                end else begin
                    bank_enable[bank] <= decision_valid & (writing | reading);
                    bank_write[bank] <= decision_valid & writing;
                    bank_read[bank] <= decision_valid & reading;
                end
            end

            always @(posedge clk) begin
                if (decision_valid) begin
                    bank_address[6 * bank +: 6] <= writing ? decision_position : read_position;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (decision_valid) begin
            write_data <= decision_word;
        end
    end

    assign ram0_enable = bank_enable[0];
    assign ram0_write = bank_write[0];
    assign ram0_read = bank_read[0];
    assign ram0_address = {2'b00, bank_address[5:0]};
    assign ram0_write_data = write_data;
    assign ram1_enable = bank_enable[1];
    assign ram1_write = bank_write[1];
    assign ram1_read = bank_read[1];
    assign ram1_address = {2'b00, bank_address[11:6]};
    assign ram1_write_data = write_data;
    assign ram2_enable = bank_enable[2];
    assign ram2_write = bank_write[2];
    assign ram2_read = bank_read[2];
    assign ram2_address = {2'b00, bank_address[17:12]};
    assign ram2_write_data = write_data;
    assign ram3_enable = bank_enable[3];
    assign ram3_write = bank_write[3];
    assign ram3_read = bank_read[3];
    assign ram3_address = {2'b00, bank_address[23:18]};
    assign ram3_write_data = write_data;

    // BLOCK TAGS
    // Each bank keeps whether it holds a block written since reset and the
    // offset of a tagged slot in it. A later tag in the same block wins.
    reg [3:0] bank_filled;
    reg [3:0] bank_tagged;
    reg [23:0] bank_tag_offset;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : tags
            localparam [1:0] INDEX = bank;

            wire selected = decision_valid & (write_bank == INDEX);

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    bank_filled[bank] <= 1'b0;
                    bank_tagged[bank] <= 1'b0;
                end else if (soft_reset) begin
                    bank_filled[bank] <= 1'b0;
                    bank_tagged[bank] <= 1'b0;
                end else if (selected) begin
                    bank_filled[bank] <= 1'b1;
                    bank_tagged[bank] <= decision_tag | (bank_tagged[bank] & (decision_position != 6'd0));
                end
            end

            always @(posedge clk) begin
                if (selected & decision_tag) begin
                    bank_tag_offset[6 * bank +: 6] <= decision_position;
                end
            end
        end
    endgenerate

    // READ PIPELINE
    reg access_valid;
    reg [5:0] access_position;
    reg [1:0] access_bank;
    reg read_valid;
    reg [5:0] read_step;
    reg [1:0] read_bank;
    reg step_valid;
    reg [5:0] step;
    reg [1:0] step_bank;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            access_valid <= 1'b0;
            read_valid <= 1'b0;
            step_valid <= 1'b0;
        end else if (soft_reset) begin
            access_valid <= 1'b0;
            read_valid <= 1'b0;
            step_valid <= 1'b0;
        end else begin
            access_valid <= decision_valid;
            read_valid <= access_valid;
            step_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        access_position <= decision_position;
        access_bank <= write_bank;
        read_step <= access_position;
        read_bank <= access_bank;
        step <= read_step;
        step_bank <= read_bank;
    end

    wire [1:0] trace_bank = step_bank + 2'd3;
    wire [1:0] decode_bank = step_bank + 2'd1;

    reg [15:0] trace_word;
    reg [15:0] decode_word;

    always @(*) begin
        case (trace_bank)
            2'd0: trace_word = ram0_read_data;
            2'd1: trace_word = ram1_read_data;
            2'd2: trace_word = ram2_read_data;
            default: trace_word = ram3_read_data;
        endcase
    end

    always @(*) begin
        case (decode_bank)
            2'd0: decode_word = ram0_read_data;
            2'd1: decode_word = ram1_read_data;
            2'd2: decode_word = ram2_read_data;
            default: decode_word = ram3_read_data;
        endcase
    end

    // TRACEBACK
    // The trace of a block starts from the best state after its last slot.
    // After its 64th step it holds the end state of the block before, which
    // the decoder takes as its start in the first step of the next block.
    reg [3:0] trace_state;
    reg [3:0] decode_state;

    wire first_step = (step == 6'd0);
    wire [3:0] trace_from = first_step ? best_state : trace_state;
    wire [3:0] decode_from = first_step ? trace_state : decode_state;
    wire decoded_bit = decode_from[3];

    always @(posedge clk) begin
        if (step_valid) begin
            trace_state <= {trace_from[2:0], trace_word[trace_from]};
            decode_state <= {decode_from[2:0], decode_word[decode_from]};
        end
    end

    // BIT STACK
    // Decoded bits enter last first. The shift direction turns with every
    // block, so each push moves out the bit of the previous block that is
    // next in slot order.
    reg [63:0] stack;
    reg stack_reverse;
    reg decode_filled;
    reg decode_tagged;
    reg [5:0] decode_tag_offset;
    reg stack_filled;
    reg stack_tagged;
    reg [5:0] stack_tag_offset;

    wire last_step = (step == 6'd63);
    wire popped_bit = stack_reverse ? stack[0] : stack[63];

    reg block_filled;
    reg block_tagged;
    reg [5:0] block_tag_offset;

    always @(*) begin
        case (decode_bank)
            2'd0: block_tag_offset = bank_tag_offset[5:0];
            2'd1: block_tag_offset = bank_tag_offset[11:6];
            2'd2: block_tag_offset = bank_tag_offset[17:12];
            default: block_tag_offset = bank_tag_offset[23:18];
        endcase
    end

    always @(*) begin
        block_filled = bank_filled[decode_bank];
        block_tagged = bank_tagged[decode_bank];
    end

    always @(posedge clk) begin
        if (step_valid) begin
            if (stack_reverse) begin
                stack <= {decoded_bit, stack[63:1]};
            end else begin
                stack <= {stack[62:0], decoded_bit};
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stack_reverse <= 1'b0;
            decode_filled <= 1'b0;
            decode_tagged <= 1'b0;
            stack_filled <= 1'b0;
            stack_tagged <= 1'b0;
        end else if (soft_reset) begin
            stack_reverse <= 1'b0;
            decode_filled <= 1'b0;
            decode_tagged <= 1'b0;
            stack_filled <= 1'b0;
            stack_tagged <= 1'b0;
        end else if (step_valid) begin
            if (first_step) begin
                decode_filled <= block_filled;
                decode_tagged <= block_tagged;
            end
            if (last_step) begin
                stack_reverse <= ~stack_reverse;
                stack_filled <= decode_filled;
                stack_tagged <= decode_tagged;
            end
        end
    end

    always @(posedge clk) begin
        if (step_valid & first_step) begin
            decode_tag_offset <= block_tag_offset;
        end
        if (step_valid & last_step) begin
            stack_tag_offset <= decode_tag_offset;
        end
    end

    // BIT OUTPUT
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bit_valid <= 1'b0;
            bit_tag <= 1'b0;
        end else if (soft_reset) begin
            bit_valid <= 1'b0;
            bit_tag <= 1'b0;
        end else begin
            bit_valid <= step_valid & stack_filled;
            bit_tag <= step_valid & stack_filled & stack_tagged & (step == stack_tag_offset);
        end
    end

    always @(posedge clk) begin
        if (step_valid) begin
            bit_value <= popped_bit;
        end
    end

endmodule
