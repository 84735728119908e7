// Sample ring over two macros with the equalizer's reader.
module sample_buffer #(
    parameter EQ_TAPS = 16
) (
    input             clk,
    input             reset_n,
    input             soft_reset,
    input             beat_valid,
    input      [15:0] beat,
    output     [17:0] beat_slot,
    input             mark_valid,
    input      [17:0] mark_slot,
    input             mark_phase,
    output reg        burst_dropped,
    output reg        read_valid,
    output reg [15:0] read_samples,
    output reg        read_output,
    output reg        read_train,
    output reg        read_tag,
    output reg        train_load,
    output reg        train_phase,
    output            burst_active,
    output            training,
    output reg        backlog_cycle,
    output reg        backlog_slot,
    output reg        ram0_enable,
    output reg        ram0_write,
    output reg        ram0_read,
    output reg [7:0]  ram0_address,
    output reg [31:0] ram0_write_data,
    input      [31:0] ram0_read_data,
    output reg        ram1_enable,
    output reg        ram1_write,
    output reg        ram1_read,
    output reg [7:0]  ram1_address,
    output reg [31:0] ram1_write_data,
    input      [31:0] ram1_read_data
);

    localparam [31:0] DELAY = EQ_TAPS / 4;                     // L, half the delay line in slots
    localparam [31:0] TRAIN_READS = 512 + 2 * DELAY;
    localparam [31:0] REPLAY_START = 496 - DELAY;
    localparam [31:0] PROTECTED = 1023 - DELAY;

    localparam [17:0] LEAD = DELAY[17:0];
    localparam [3:0]  SUPPRESS = 2 * DELAY[3:0];
    localparam [9:0]  TRAIN_LAST = TRAIN_READS[9:0] - 10'd1;   // reads done before the last one
    localparam [17:0] REPLAY_OFFSET = REPLAY_START[17:0];
    localparam [17:0] OVERRUN_LIMIT = PROTECTED[17:0];
    localparam [17:0] RESTART_OFFSET = 18'd64;                 // close behind the writer, so one drop does not lead to the next

    localparam [1:0] RUN    = 2'd0;
    localparam [1:0] TRAIN  = 2'd1;
    localparam [1:0] REPLAY = 2'd2;

    // BEAT ASSEMBLY
    reg  [17:0] slot_count;
    reg  [15:0] low_beat;
    reg  [31:0] hold_head;
    reg  [31:0] hold_tail;
    reg  [1:0]  hold_count;
    reg  [17:0] committed;                 // W, slots written to a macro
    wire        push;
    wire [31:0] push_word;
    wire        commit;

    assign beat_slot = slot_count;
    assign push = beat_valid & slot_count[0];
    assign push_word = {beat, low_beat};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_count <= 18'd0;
            hold_count <= 2'd0;
        end else if (soft_reset) begin
            slot_count <= 18'd0;
            hold_count <= 2'd0;
        end else begin
            if (beat_valid) begin
                slot_count <= slot_count + 18'd1;
            end
            if (push & ~commit) begin
                hold_count <= hold_count + 2'd1;
            end else if (~push & commit) begin
                hold_count <= hold_count - 2'd1;
            end
        end
    end

    // Holding register, two words in arrival order
    always @(posedge clk) begin
        if (beat_valid & ~slot_count[0]) begin
            low_beat <= beat;
        end
        if (commit) begin
            hold_head <= (hold_count == 2'd2) ? hold_tail : push_word;
        end else if (push & (hold_count == 2'd0)) begin
            hold_head <= push_word;
        end
        if (push) begin
            hold_tail <= push_word;
        end
    end

    // READER STATE
    reg  [1:0]  state;
    reg  [17:0] read_slot;                 // R, next slot to read
    reg  [3:0]  suppress;                  // reads left before outputs count
    reg         pair_ready;                // odd slot's word is already on its way
    reg  [9:0]  train_count;
    reg         tag_pending;
    reg         queue_valid;
    reg  [17:0] queue_mark;
    reg  [17:0] queue_start;
    reg  [17:0] queue_trigger;
    reg         queue_phase;
    reg  [17:0] train_mark;
    reg         burst_flag;

    wire [17:0] ring_distance;
    wire        available;
    wire [17:0] trigger_distance;
    wire        start_train;
    wire        train_read;
    wire        train_last;
    wire        read_now;
    wire [9:0]  read_target;
    wire        macro_read;
    wire        read_bank;
    wire        outputs_on;
    wire [17:0] queue_distance;
    wire [17:0] train_distance;
    wire        overrun;
    wire        drop;
    wire        caught_up;

    assign ring_distance = committed - read_slot;
    assign available = (committed != read_slot);
    assign trigger_distance = read_slot - queue_trigger;

    // TRAIN starts once slot M + L - 1 has been read, which is at once when
    // the reader is already past it.
    assign start_train = (state == RUN) & queue_valid & (trigger_distance < 18'h20000);
    assign train_read = (state == TRAIN) & available;
    assign train_last = train_read & (train_count == TRAIN_LAST);
    assign read_now = start_train | (((state == RUN) | (state == TRAIN)) & available);
    assign read_target = start_train ? queue_start[9:0] : read_slot[9:0];

    // A word holds two slots, so an odd slot read right after its even
    // partner takes the upper half already fetched.
    assign macro_read = read_now & (start_train | ~read_target[0] | ~pair_ready);
    assign read_bank = read_target[1];
    assign outputs_on = read_now & ~start_train & (suppress == 4'd0);

    // WRITE COMMIT
    // Reads win each macro. The head word waits in the holding register
    // while its macro is being read.
    assign commit = (hold_count != 2'd0) & ~(macro_read & (read_bank == committed[1]));

    // Ring protection
    assign queue_distance = committed - queue_mark;
    assign train_distance = committed - train_mark;
    assign overrun = commit & ((ring_distance >= OVERRUN_LIMIT)
                             | (queue_valid & (queue_distance >= OVERRUN_LIMIT))
                             | ((state == TRAIN) & (train_distance >= OVERRUN_LIMIT)));
    assign drop = overrun & (queue_valid | (state == TRAIN));

    assign caught_up = (state == RUN) & ~queue_valid & (ring_distance < 18'd4);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            committed <= 18'd0;
            state <= RUN;
            read_slot <= 18'd0;
            suppress <= SUPPRESS;
            pair_ready <= 1'b0;
            train_count <= 10'd0;
            tag_pending <= 1'b0;
            queue_valid <= 1'b0;
            queue_mark <= 18'd0;
            queue_start <= 18'd0;
            queue_trigger <= 18'd0;
            queue_phase <= 1'b0;
            train_mark <= 18'd0;
            burst_flag <= 1'b0;
            burst_dropped <= 1'b0;
        end else if (soft_reset) begin
            committed <= 18'd0;
            state <= RUN;
            read_slot <= 18'd0;
            suppress <= SUPPRESS;
            pair_ready <= 1'b0;
            train_count <= 10'd0;
            tag_pending <= 1'b0;
            queue_valid <= 1'b0;
            queue_mark <= 18'd0;
            queue_start <= 18'd0;
            queue_trigger <= 18'd0;
            queue_phase <= 1'b0;
            train_mark <= 18'd0;
            burst_flag <= 1'b0;
            burst_dropped <= 1'b0;
        end else begin
            burst_dropped <= drop;

            if (commit) begin
                committed <= committed + 18'd2;
            end

            pair_ready <= read_now & ~read_target[0] & ~train_last & ~overrun;

            // Reader position and state
            if (overrun) begin
                state <= RUN;
                read_slot <= committed - RESTART_OFFSET;
                suppress <= SUPPRESS;
                tag_pending <= 1'b0;
            end else if (start_train) begin
                state <= TRAIN;
                read_slot <= queue_start + 18'd1;
                suppress <= SUPPRESS - 4'd1;
                train_count <= 10'd1;
                train_mark <= queue_mark;
            end else if (train_last) begin
                state <= REPLAY;
                read_slot <= train_mark + REPLAY_OFFSET;
                suppress <= SUPPRESS;
                tag_pending <= 1'b1;
            end else if (state == REPLAY) begin
                state <= RUN;
            end else if (read_now) begin
                read_slot <= read_slot + 18'd1;
                train_count <= train_count + 10'd1;
                if (suppress != 4'd0) begin
                    suppress <= suppress - 4'd1;
                end
                if (outputs_on) begin
                    tag_pending <= 1'b0;
                end
            end

            // Mark queue, one entry
            if (mark_valid) begin
                queue_valid <= 1'b1;
                queue_mark <= mark_slot;
                queue_start <= mark_slot - LEAD;
                queue_trigger <= mark_slot + LEAD;
                queue_phase <= mark_phase;
            end else if (start_train | drop) begin
                queue_valid <= 1'b0;
            end

            // Burst pin
            if (mark_valid) begin
                burst_flag <= 1'b1;
            end else if (drop | caught_up) begin
                burst_flag <= 1'b0;
            end
        end
    end

    assign burst_active = burst_flag;
    assign training = (state == TRAIN);

    // MACRO PORTS
    wire read_even;
    wire read_odd;
    wire write_even;
    wire write_odd;

    assign read_even = macro_read & ~read_bank;
    assign read_odd = macro_read & read_bank;
    assign write_even = commit & ~committed[1];
    assign write_odd = commit & committed[1];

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
        end else begin
            ram0_enable <= read_even | write_even;
            ram0_write <= write_even;
            ram0_read <= read_even;
            ram1_enable <= read_odd | write_odd;
            ram1_write <= write_odd;
            ram1_read <= read_odd;
            if (read_even) begin
                ram0_address <= read_target[9:2];
            end else if (write_even) begin
                ram0_address <= committed[9:2];
            end
            if (read_odd) begin
                ram1_address <= read_target[9:2];
            end else if (write_odd) begin
                ram1_address <= committed[9:2];
            end
        end
    end

    always @(posedge clk) begin
        if (write_even) begin
            ram0_write_data <= hold_head;
        end
        if (write_odd) begin
            ram1_write_data <= hold_head;
        end
    end

    // READ PIPELINE
    // Stage 1 holds the macro access, stage 2 the macro output and stage 3
    // the read register in the macro's wrapper.
    reg [2:0]  stage_valid;
    reg [2:0]  stage_macro;
    reg [2:0]  stage_bank;
    reg [2:0]  stage_half;
    reg [2:0]  stage_output;
    reg [2:0]  stage_train;
    reg [2:0]  stage_tag;
    reg [2:0]  stage_load;
    reg [2:0]  stage_phase;
    reg [15:0] upper_hold;
    wire [31:0] captured_word;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 3'd0;
            stage_macro <= 3'd0;
            stage_bank <= 3'd0;
            stage_half <= 3'd0;
            stage_output <= 3'd0;
            stage_train <= 3'd0;
            stage_tag <= 3'd0;
            stage_load <= 3'd0;
            stage_phase <= 3'd0;
            read_valid <= 1'b0;
            read_output <= 1'b0;
            read_train <= 1'b0;
            read_tag <= 1'b0;
            train_load <= 1'b0;
            train_phase <= 1'b0;
            backlog_cycle <= 1'b0;
            backlog_slot <= 1'b0;
        end else if (soft_reset) begin
            stage_valid <= 3'd0;
            stage_macro <= 3'd0;
            stage_bank <= 3'd0;
            stage_half <= 3'd0;
            stage_output <= 3'd0;
            stage_train <= 3'd0;
            stage_tag <= 3'd0;
            stage_load <= 3'd0;
            stage_phase <= 3'd0;
            read_valid <= 1'b0;
            read_output <= 1'b0;
            read_train <= 1'b0;
            read_tag <= 1'b0;
            train_load <= 1'b0;
            train_phase <= 1'b0;
            backlog_cycle <= 1'b0;
            backlog_slot <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[1:0], read_now};
            stage_macro <= {stage_macro[1:0], macro_read};
            stage_bank <= {stage_bank[1:0], read_bank};
            stage_half <= {stage_half[1:0], read_target[0]};
            stage_output <= {stage_output[1:0], outputs_on};
            stage_train <= {stage_train[1:0], outputs_on & (state == TRAIN)};
            stage_tag <= {stage_tag[1:0], outputs_on & tag_pending};
            stage_load <= {stage_load[1:0], start_train};
            stage_phase <= {stage_phase[1:0], queue_phase};
            read_valid <= stage_valid[2];
            read_output <= stage_output[2];
            read_train <= stage_train[2];
            read_tag <= stage_tag[2];
            train_load <= stage_load[2];
            train_phase <= stage_phase[2];
            backlog_cycle <= ((state == RUN) | (state == TRAIN)) & (available | start_train);
            backlog_slot <= read_now;
        end
    end

    assign captured_word = stage_bank[2] ? ram1_read_data : ram0_read_data;

    always @(posedge clk) begin
        if (stage_macro[2]) begin
            read_samples <= stage_half[2] ? captured_word[31:16] : captured_word[15:0];
            upper_hold <= captured_word[31:16];
        end else if (stage_valid[2]) begin
            read_samples <= upper_hold;
        end
    end

endmodule
