module tsa_loops (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [1:0]           replay_out_keep,
    input  logic                 decision_valid,
    input  logic [23:0]          decision_index,
    input  logic [12:0]          decision_length,
    input  logic [6:0]           decision_code,
    input  logic [7:0]           decision_slice,
    input  logic                 decision_selected,
    input  logic [23:0]          decision_phase,
    input  logic [23:0]          decision_frequency,
    input  logic [15:0]          config_kp,
    input  logic [15:0]          config_kf,
    input  logic [15:0]          config_ka,
    input  logic [11:0]          config_gain_init,
    input  logic [11:0]          config_target,
    input  logic [2:0]           config_lock_shift,
    input  logic [1:0][23:0]     symbol_data,
    input  logic                 context_ready,
    input  logic                 context_valid,
    input  logic [63:0]          context_word,
    output logic                 context_request,
    output logic [7:0]           context_slice,
    output logic                 writeback_valid,
    output logic [7:0]           writeback_slice,
    output logic [63:0]          writeback_word,
    (* keep *) output logic [1:0][15:0] carrier_phase,
    (* keep *) output logic [1:0][12:0][5:0] carrier_index,
    output logic [1:0][11:0]     carrier_gain,
    output logic [1:0]           carrier_valid,
    output logic [1:0]           carrier_first,
    output logic [1:0]           carrier_last,
    output logic [1:0]           carrier_odd,
    output logic [14:0]          carrier_user,
    output logic                 status_carrier_lock,
    output logic [15:0]          status_relock,
    output logic [15:0]          status_phase_error,
    output logic [23:0]          status_frequency,
    output logic [11:0]          status_gain,
    output logic [10:0]          status_age,
    output logic                 event_late
);

    // The descriptor may start a frame only from the eighth cycle after it is taken,
    // once the context word and the start sums are registered.
    localparam logic [2:0] ARM_CYCLES = 3'd7;

    // Copies of the beat flags, one per group of selects, to bound their fanout.
    // The flags at lane 1 are not needed by the last four groups.
    localparam int PHASE1_LOW = 0;
    localparam int PHASE1_HIGH = 1;
    localparam int ACC_LOW = 2;
    localparam int ACC_HIGH = 3;
    localparam int GAIN1 = 4;
    localparam int PHASE0_LOW = 5;
    localparam int PHASE0_HIGH = 6;
    localparam int GAIN0_LOW = 7;
    localparam int GAIN0_HIGH = 8;

    // Frame indices of the header block and the pilot block spacing.
    localparam logic [12:0] FIRST_BLOCK = 13'd182;
    localparam logic [12:0] BLOCK_SPACING = 13'd1476;
    localparam logic [12:0] UPDATE_DELAY = 13'd64;

    // Scrambler bits of header indices 182 to 217, bit 0 first.
    localparam logic [63:0] HEADER_SCRAMBLE = 64'h68449f0e2;

    // declarations shared by several groups
    logic        clk_wait;
    logic        clk_frame;
    logic        clk_sum;
    logic        clk_engine;
    logic        clk_update;
    logic        clk_retire;
    logic        clk_job;

    logic [1:0]  keep;
    logic        any_kept;
    logic        both_kept;
    logic [1:0]  advance;

    logic        wait_valid;
    logic [23:0] wait_index;
    logic [12:0] wait_last;
    logic [6:0]  wait_code;
    logic [7:0]  wait_slice;
    logic [23:0] wait_phase;
    logic [23:0] wait_frequency;
    logic [2:0]  arm_count;
    logic        take_decision;

    logic        start_ready;
    logic        start_armed;
    logic [23:0] start_frequency;
    logic [23:0] start_word_frequency;
    logic [11:0] start_gain;
    logic        start_word_valid;
    logic        start_word_flag;
    logic [10:0] start_word_age;
    logic [15:0] start_word_phase;
    logic        start_phase_late;
    logic [23:0] start_plus;
    logic [23:0] start_plus2;

    logic [23:0] symbol_index;
    logic [23:0] acc;
    logic [23:0] frequency;
    logic [11:0] gain;
    logic        frame_active;
    logic [12:0] frame_index;
    (* keep *) logic flag_start0;
    (* keep *) logic flag_start1;
    (* keep *) logic flag_update0;
    (* keep *) logic flag_update1;
    logic [8:0]  copy_start0;
    logic [4:0]  copy_start1;
    logic [8:0]  copy_update0;
    logic [4:0]  copy_update1;
    logic        flag_last0;
    logic        flag_last1;
    logic        flag_armed;

    logic        start;
    logic        update_applied;
    logic        ending;
    logic        discard;

    logic [12:0] frame_last;
    logic [7:0]  frame_slice;
    logic [6:0]  frame_code;
    logic [23:0] frame_end;
    logic        frame_word_valid;
    logic [10:0] frame_word_age;
    logic [15:0] frame_kp;
    logic [15:0] frame_kf;
    logic [15:0] frame_ka;
    logic [17:0] frame_target;
    logic [2:0]  frame_lock_shift;

    logic        lock_flag;
    logic        header_pending;
    logic        header_lock;
    logic        real_positive;
    logic        frequency_flag;
    logic [15:0] relock_time;
    logic [10:0] age_at_end;

    logic        update_ready;
    logic [12:0] update_index;
    logic [23:0] update_phase;
    logic [23:0] update_plus;
    logic [23:0] update_plus2;
    logic [23:0] new_frequency;
    logic [11:0] new_gain;

    logic        retire_valid;
    logic [7:0]  retire_slice;
    logic [23:0] retire_frequency;
    logic [11:0] retire_gain;
    logic        retire_flag;
    logic [10:0] retire_age;
    logic [23:0] retire_acc;
    logic [23:0] retire_end;
    logic [15:0] retire_phase;
    logic        writeback_pending;

    logic        restore_valid;
    logic        restore_request;
    logic [23:0] restore_index;
    logic [15:0] restore_reference;
    logic [15:0] restore_phase;
    logic        restore_phase_late;
    logic [23:0] restore_frequency;
    logic [15:0] restore_error;

    // descriptor of the next frame
    assign keep = replay_out_keep;
    assign any_kept = keep[0] | keep[1];
    assign both_kept = keep[0] & keep[1];
    assign advance = {both_kept, any_kept & ~both_kept};

    // A decision that comes while another frame waits can only belong to an
    // overlapping frame, so it is not taken.
    assign take_decision = decision_valid & decision_selected & ~wait_valid;

    tsa_clock_gate u_gate_wait (
        .clk         (clk),
        .enable      (take_decision),
        .test_enable (scan_en),
        .gated_clk   (clk_wait)
    );

    always_ff @(posedge clk_wait or negedge rst_n) begin
        if (!rst_n) begin
            wait_index <= 24'd0;
            wait_last <= 13'd0;
            wait_code <= 7'd0;
            wait_slice <= 8'd0;
            context_slice <= 8'd0;
        end else begin
            wait_index <= decision_index;
            wait_last <= decision_length - 13'd1;
            wait_code <= decision_code;
            wait_slice <= decision_slice;
            context_slice <= decision_slice;
        end
    end

    always_ff @(posedge clk_wait) begin
        wait_phase <= decision_phase;
        wait_frequency <= decision_frequency;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
            arm_count <= 3'd0;
            context_request <= 1'b0;
            event_late <= 1'b0;
        end else begin
            wait_valid <= take_decision | (wait_valid & ~start & ~discard);
            if (take_decision) begin
                arm_count <= ARM_CYCLES;
            end else if (arm_count != 3'd0) begin
                arm_count <= arm_count - 3'd1;
            end
            context_request <= take_decision;
            event_late <= discard & ~flag_armed;
        end
    end

    // start values of the waiting frame
    // A frame of the slice now running, or of the one whose write-back is still
    // pending, starts from that frame's final state instead of the stored word.
    logic from_running;
    logic from_retired;
    logic context_ok;

    assign from_running = frame_active & (frame_slice == wait_slice);
    assign from_retired = retire_valid & (retire_slice == wait_slice);
    assign context_ok = context_ready & ~context_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ready <= 1'b0;
            start_armed <= 1'b0;
            start_word_valid <= 1'b0;
            start_word_flag <= 1'b0;
            start_word_age <= 11'd0;
            start_phase_late <= 1'b0;
        end else begin
            start_ready <= wait_valid & ~take_decision & context_ok;
            start_armed <= start_ready & wait_valid & ~take_decision;
            start_word_valid <= from_running | from_retired | context_valid;
            start_phase_late <= from_running | from_retired;
            if (from_running) begin
                start_word_flag <= frequency_flag;
                start_word_age <= age_at_end;
            end else if (from_retired) begin
                start_word_flag <= retire_flag;
                start_word_age <= retire_age;
            end else begin
                start_word_flag <= context_word[11];
                start_word_age <= context_word[10:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (from_running) begin
            start_word_frequency <= frequency;
            start_gain <= gain;
        end else if (from_retired) begin
            start_word_frequency <= retire_frequency;
            start_gain <= retire_gain;
        end else if (context_valid) begin
            start_word_frequency <= context_word[63:40];
            start_gain <= context_word[23:12];
        end else begin
            start_word_frequency <= wait_frequency;
            start_gain <= config_gain_init;
        end
        start_word_phase <= context_word[39:24];
        start_plus <= wait_phase + start_frequency;
        start_plus2 <= wait_phase + {start_frequency[22:0], 1'b0};
    end

    // a word gives its frequency only with the frequency flag, otherwise the frame starts from F_hdr
    assign start_frequency = (start_word_valid & start_word_flag) ? start_word_frequency : wait_frequency;

    // phase of every symbol at the replay output
    // A loop update restarts the accumulator from a phase computed in advance, the
    // same way as a frame start, so the beat needs only the two sums below.
    logic [23:0] sum_one;
    logic [23:0] sum_two;
    logic [15:0] phase0;
    logic [15:0] phase1;
    logic [23:0] restart_plus;
    logic [23:0] update_next;
    logic [23:0] step_sum;
    logic [23:0] acc_next;
    logic [23:0] acc_end;

    always_comb begin
        sum_one = acc + frequency;
        sum_two = acc + {frequency[22:0], 1'b0};

        phase0[15:8] = select8(copy_start0[PHASE0_HIGH], 1'b0, copy_update0[PHASE0_HIGH], 1'b0, wait_phase[23:16], 8'd0,
                               update_phase[23:16], 8'd0, acc[23:16]);
        phase0[7:0] = select8(copy_start0[PHASE0_LOW], 1'b0, copy_update0[PHASE0_LOW], 1'b0, wait_phase[15:8], 8'd0,
                              update_phase[15:8], 8'd0, acc[15:8]);

        if (!keep[0]) begin
            phase1 = phase0;
        end else begin
            phase1[15:8] = select8(copy_start0[PHASE1_HIGH], copy_start1[PHASE1_HIGH], copy_update0[PHASE1_HIGH],
                                   copy_update1[PHASE1_HIGH], start_plus[23:16], wait_phase[23:16],
                                   update_plus[23:16], update_phase[23:16], sum_one[23:16]);
            phase1[7:0] = select8(copy_start0[PHASE1_LOW], copy_start1[PHASE1_LOW], copy_update0[PHASE1_LOW],
                                  copy_update1[PHASE1_LOW], start_plus[15:8], wait_phase[15:8],
                                  update_plus[15:8], update_phase[15:8], sum_one[15:8]);
        end

        // keep bits pick the operands, so every flag copy drives one select per bit
        restart_plus = both_kept ? start_plus2 : start_plus;
        update_next = both_kept ? update_plus2 : update_plus;
        step_sum = both_kept ? sum_two : sum_one;
        if (any_kept) begin
            acc_next[23:12] = select12(copy_start0[ACC_HIGH], copy_start1[ACC_HIGH] & both_kept, copy_update0[ACC_HIGH],
                                       copy_update1[ACC_HIGH] & both_kept, restart_plus[23:12], start_plus[23:12],
                                       update_next[23:12], update_plus[23:12], step_sum[23:12]);
            acc_next[11:0] = select12(copy_start0[ACC_LOW], copy_start1[ACC_LOW] & both_kept, copy_update0[ACC_LOW],
                                      copy_update1[ACC_LOW] & both_kept, restart_plus[11:0], start_plus[11:0],
                                      update_next[11:0], update_plus[11:0], step_sum[11:0]);
        end else begin
            acc_next = acc;
        end

        acc_end = (both_kept & flag_last1) ? sum_two : sum_one;
    end

    // events in this beat
    logic [23:0] start_distance;
    logic [12:0] last_distance;
    logic [12:0] update_distance;
    logic        active_next;
    logic        last0_next;
    logic        armed;
    logic        start0_next;
    logic        start1_next;
    logic        update0_next;
    logic        update1_next;

    always_comb begin
        start = (any_kept & flag_start0) | (both_kept & flag_start1);
        update_applied = (any_kept & flag_update0) | (both_kept & flag_update1);
        ending = frame_active & ((any_kept & flag_last0) | (both_kept & flag_last1));

        start_distance = wait_index - symbol_index;
        last_distance = frame_last - frame_index;
        update_distance = update_index - frame_index;

        discard = wait_valid & ~start & ($signed(start_distance) < $signed({22'd0, advance}));
        active_next = start | (frame_active & ~ending);
        last0_next = ~start & (last_distance == {11'd0, advance});
        armed = wait_valid & ~start & ~discard & start_armed & (arm_count == 3'd0);

        start0_next = armed & ~active_next & (start_distance == 24'(advance));
        start1_next = armed & (~active_next | last0_next) & (start_distance == 24'(advance) + 24'd1);
        update0_next = update_ready & ~update_applied & ~start & (update_distance == 13'(advance));
        update1_next = update_ready & ~update_applied & ~start & (update_distance == 13'(advance) + 13'd1);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_index <= 24'd0;
            frame_active <= 1'b0;
            frame_index <= 13'd0;
            flag_start0 <= 1'b0;
            flag_start1 <= 1'b0;
            flag_update0 <= 1'b0;
            flag_update1 <= 1'b0;
            flag_last0 <= 1'b0;
            flag_last1 <= 1'b0;
            flag_armed <= 1'b0;
        end else begin
            symbol_index <= symbol_index + 24'(advance);
            frame_active <= active_next;
            if (start) begin
                frame_index <= (flag_start0 & both_kept) ? 13'd2 : 13'd1;
            end else begin
                frame_index <= frame_index + 13'(advance);
            end
            flag_start0 <= start0_next;
            flag_start1 <= start1_next;
            flag_update0 <= update0_next;
            flag_update1 <= update1_next;
            flag_last0 <= last0_next;
            flag_last1 <= ~start & (last_distance == 13'(advance) + 13'd1);
            flag_armed <= armed;
        end
    end

    for (genvar group = 0; group < 9; group++) begin : g_lane0_copy
        (* keep *) logic start0;
        (* keep *) logic update0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                start0 <= 1'b0;
                update0 <= 1'b0;
            end else begin
                start0 <= start0_next;
                update0 <= update0_next;
            end
        end

        assign copy_start0[group] = start0;
        assign copy_update0[group] = update0;
    end

    for (genvar group = 0; group < 5; group++) begin : g_lane1_copy
        (* keep *) logic start1;
        (* keep *) logic update1;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                start1 <= 1'b0;
                update1 <= 1'b0;
            end else begin
                start1 <= start1_next;
                update1 <= update1_next;
            end
        end

        assign copy_start1[group] = start1;
        assign copy_update1[group] = update1;
    end

    // carrier state
    always_ff @(posedge clk) begin
        acc <= acc_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= 24'd0;
            gain <= 12'd0;
        end else if (start) begin
            frequency <= start_frequency;
            gain <= start_gain;
        end else if (update_applied) begin
            frequency <= new_frequency;
            gain <= new_gain;
        end
    end

    // symbol records to the carrier
    logic [1:0][12:0] lane_index;
    logic [11:0] gain0_low;
    logic [11:0] gain0_high;

    assign gain0_low = select12(copy_start0[GAIN0_LOW], 1'b0, copy_update0[GAIN0_LOW], 1'b0, start_gain, 12'd0, new_gain,
                                12'd0, gain);
    assign gain0_high = select12(copy_start0[GAIN0_HIGH], 1'b0, copy_update0[GAIN0_HIGH], 1'b0, start_gain, 12'd0,
                                 new_gain, 12'd0, gain);

    // Each part of the sine and cosine tables reads its own copy of the table
    // index, to keep every copy under the fanout limit. The phase register feeds
    // the first part of the sine table.
    always_ff @(posedge clk) begin
        carrier_phase[0] <= phase0;
        carrier_phase[1] <= phase1;
        for (int copy = 0; copy < 13; copy++) begin
            carrier_index[0][copy] <= phase0[13:8];
            carrier_index[1][copy] <= phase1[13:8];
        end
        carrier_gain[0] <= {gain0_high[11:6], gain0_low[5:0]};
        carrier_gain[1] <= select12(copy_start0[GAIN1], copy_start1[GAIN1] & keep[0], copy_update0[GAIN1],
                                    copy_update1[GAIN1] & keep[0], start_gain, start_gain, new_gain, new_gain, gain);
        lane_index[0] <= frame_active ? frame_index : 13'd0;
        if (!keep[0]) begin
            lane_index[1] <= frame_active ? frame_index : 13'd0;
        end else if (flag_start0) begin
            lane_index[1] <= 13'd1;
        end else if (flag_start1) begin
            lane_index[1] <= 13'd0;
        end else begin
            lane_index[1] <= frame_index + 13'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_valid <= 2'b00;
            carrier_first <= 2'b00;
            carrier_last <= 2'b00;
            carrier_odd <= 2'b00;
        end else begin
            carrier_valid[0] <= keep[0] & (frame_active | flag_start0);
            carrier_first[0] <= keep[0] & flag_start0;
            carrier_last[0] <= keep[0] & frame_active & flag_last0;
            carrier_odd[0] <= frame_active & frame_index[0];
            if (keep[0]) begin
                carrier_valid[1] <= keep[1] & ((frame_active & ~flag_last0) | flag_start0 | flag_start1);
                carrier_first[1] <= keep[1] & flag_start1;
                carrier_last[1] <= keep[1] & frame_active & flag_last1;
                carrier_odd[1] <= flag_start0 | (frame_active & ~frame_index[0]);
            end else begin
                carrier_valid[1] <= keep[1] & (frame_active | flag_start0);
                carrier_first[1] <= keep[1] & flag_start0;
                carrier_last[1] <= keep[1] & frame_active & flag_last0;
                carrier_odd[1] <= frame_active & frame_index[0];
            end
        end
    end

    assign carrier_user = {frame_code, frame_slice};

    // frame taken at its first symbol
    tsa_clock_gate u_gate_frame (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (clk_frame)
    );

    always_ff @(posedge clk_frame or negedge rst_n) begin
        if (!rst_n) begin
            frame_last <= 13'd0;
            frame_slice <= 8'd0;
            frame_code <= 7'd0;
            frame_word_valid <= 1'b0;
            frame_word_age <= 11'd0;
            frame_lock_shift <= 3'd0;
            restore_phase_late <= 1'b0;
        end else begin
            frame_last <= wait_last;
            frame_slice <= wait_slice;
            frame_code <= wait_code;
            frame_word_valid <= start_word_valid;
            frame_word_age <= start_word_age;
            frame_lock_shift <= config_lock_shift;
            restore_phase_late <= start_phase_late;
        end
    end

    always_ff @(posedge clk_frame) begin
        frame_end <= wait_index + 24'(wait_last) + 24'd1;
        frame_kp <= config_kp;
        frame_kf <= config_kf;
        frame_ka <= config_ka;
        frame_target <= {config_target, 5'd0} + {4'd0, config_target, 2'd0};
        restore_index <= wait_index;
        restore_reference <= wait_phase[23:8];
        restore_phase <= start_word_phase;
        restore_frequency <= start_word_frequency;
    end

    // block position, one cycle behind the symbol records
    logic [12:0]      block_start;
    logic [2:0]       blocks_left;
    logic             header_block;
    logic [12:0]      block_last_index;
    logic [1:0]       in_block;
    logic [1:0]       block_flip;
    logic [1:0]       block_swap;
    logic [1:0]       lane_end;
    logic             block_end;
    logic [2:0]       frame_blocks;
    logic [23:0]      block_acc;
    logic             block_tail;

    // one pilot block per 16 slots but the last, plus the header block
    assign frame_blocks = 3'(({1'b0, frame_code[3:0]} + 5'd2) >> 2) + 3'd1;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [12:0] offset;
            offset = lane_index[lane] - block_start;
            in_block[lane] = carrier_valid[lane] & (blocks_left != 3'd0) & (offset < 13'd36);
            block_swap[lane] = header_block & offset[0];
            block_flip[lane] = header_block & header_bit(offset[5:0], frame_slice);
            lane_end[lane] = in_block[lane] & (offset == 13'd35);
        end
        block_end = |lane_end;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_start <= FIRST_BLOCK;
            blocks_left <= 3'd0;
            header_block <= 1'b0;
            block_last_index <= 13'd0;
        end else if (|carrier_first) begin
            block_start <= FIRST_BLOCK;
            blocks_left <= frame_blocks;
            header_block <= 1'b1;
        end else if (block_end) begin
            block_start <= block_start + BLOCK_SPACING;
            blocks_left <= blocks_left - 3'd1;
            header_block <= 1'b0;
            block_last_index <= block_start + 13'd35;
        end
    end

    // The accumulator now holds the phase of the symbol after this beat, one or two
    // symbols past the block end, and the update phase is taken from it.
    always_ff @(posedge clk) begin
        if (block_end) begin
            block_acc <= acc;
            block_tail <= lane_end[0] & carrier_valid[1];
        end
    end

    // block tags follow the symbols to the carrier output
    logic [10:0][6:0] tag_delay;
    logic [1:0]       tag_in;
    logic [1:0]       tag_flip;
    (* keep *) logic [1:0] tag_swap_real;
    (* keep *) logic [1:0] tag_swap_imag;
    logic             tag_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_delay <= '0;
            tag_in <= 2'b00;
            tag_flip <= 2'b00;
            tag_swap_real <= 2'b00;
            tag_swap_imag <= 2'b00;
            tag_end <= 1'b0;
        end else begin
            tag_delay <= {tag_delay[9:0], block_end, block_swap, block_flip, in_block};
            tag_in <= tag_delay[10][1:0];
            tag_flip <= tag_delay[10][3:2];
            tag_swap_real <= tag_delay[10][5:4];
            tag_swap_imag <= tag_delay[10][5:4];
            tag_end <= tag_delay[10][6];
        end
    end

    // block sums over the delivered symbols
    logic [1:0][17:0] term_real;
    logic [1:0][17:0] term_imag;
    logic [17:0]      sum_real;
    logic [17:0]      sum_imag;
    logic             block_done;
    logic             accumulate;

    assign accumulate = (|tag_in) | block_done;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [23:0] sample;
            logic [17:0] zr;
            logic [17:0] zi;
            logic [17:0] along;
            logic [17:0] across;
            sample = symbol_data[lane];
            zr = 18'($signed(sample[11:0]));
            zi = 18'($signed(sample[23:12]));
            along = tag_swap_real[lane] ? zi : zr;
            across = tag_swap_imag[lane] ? zr : zi;
            term_real[lane] = tag_in[lane] ? (tag_flip[lane] ? -along : along) : 18'd0;
            term_imag[lane] = tag_in[lane] ? ((tag_flip[lane] ^ tag_swap_imag[lane]) ? -across : across) : 18'd0;
        end
    end

    tsa_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (accumulate),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
    );

    // the sums restart once the update engine has taken them
    always_ff @(posedge clk_sum or negedge rst_n) begin
        if (!rst_n) begin
            sum_real <= 18'd0;
            sum_imag <= 18'd0;
        end else if (block_done) begin
            sum_real <= 18'd0;
            sum_imag <= 18'd0;
        end else begin
            sum_real <= sum_real + term_real[0] + term_real[1];
            sum_imag <= sum_imag + term_imag[0] + term_imag[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_done <= 1'b0;
        end else begin
            block_done <= tag_end;
        end
    end

    // lock and loop update
    logic [17:0] imag_magnitude;
    logic [24:0] imag_shifted;
    logic        block_lock;
    logic [19:0] amplitude_error;

    always_comb begin
        imag_magnitude = sum_imag[17] ? -sum_imag : sum_imag;
        imag_shifted = 25'(imag_magnitude) << frame_lock_shift;
        block_lock = !sum_real[17] && (sum_real != 18'd0) && (imag_shifted <= 25'(sum_real));
        amplitude_error = 20'(frame_target) - 20'($signed(sum_real));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_flag <= 1'b0;
            relock_time <= 16'hffff;
        end else if (start) begin
            lock_flag <= 1'b0;
            relock_time <= 16'hffff;
        end else if (block_done) begin
            lock_flag <= block_lock;
            if (block_lock && relock_time == 16'hffff) begin
                relock_time <= 16'(block_last_index) + 16'd1;
            end
        end
    end

    assign status_carrier_lock = lock_flag;

    // frequency flag: lock at the header block and S.re > 0 at the last block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_pending <= 1'b0;
            header_lock <= 1'b0;
            real_positive <= 1'b0;
        end else if (start) begin
            header_pending <= 1'b1;
            header_lock <= 1'b0;
            real_positive <= 1'b0;
        end else if (block_done) begin
            header_pending <= 1'b0;
            if (header_pending) begin
                header_lock <= block_lock;
            end
            real_positive <= !sum_real[17] && (sum_real != 18'd0);
        end
    end

    assign frequency_flag = header_lock & real_positive;

    // Three serial multipliers take two bits of the loop gains per cycle. Each
    // accumulator starts at the rounding constant of its product.
    logic [3:0]  engine_count;
    logic        engine_finish;
    logic        engine_candidates;
    logic        engine_active;
    logic [17:0] imag_operand;
    logic [19:0] error_operand;
    logic [20:0] phase_high;
    logic [15:0] phase_low;
    logic [20:0] freq_high;
    logic [15:0] freq_low;
    logic [22:0] gain_high;
    logic [15:0] gain_low;
    logic [20:0] phase_partial;
    logic [20:0] freq_partial;
    logic [22:0] gain_partial;
    logic [23:0] update_base;

    assign engine_active = block_done | (engine_count != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_count <= 4'd0;
            engine_finish <= 1'b0;
            engine_candidates <= 1'b0;
        end else begin
            if (block_done) begin
                engine_count <= 4'd8;
            end else if (engine_count != 4'd0) begin
                engine_count <= engine_count - 4'd1;
            end
            engine_finish <= (engine_count == 4'd1);
            engine_candidates <= engine_finish;
        end
    end

    always_comb begin
        phase_partial = phase_high + radix4(21'($signed(imag_operand)), phase_low[1:0]);
        freq_partial = freq_high + radix4(21'($signed(imag_operand)), freq_low[1:0]);
        gain_partial = gain_high + 23'($signed(radix4(21'($signed(error_operand)), gain_low[1:0])));
    end

    tsa_clock_gate u_gate_engine (
        .clk         (clk),
        .enable      (engine_active),
        .test_enable (scan_en),
        .gated_clk   (clk_engine)
    );

    always_ff @(posedge clk_engine) begin
        if (block_done) begin
            imag_operand <= sum_imag;
            error_operand <= amplitude_error;
            phase_high <= 21'd32;
            phase_low <= frame_kp;
            freq_high <= 21'd512;
            freq_low <= frame_kf;
            gain_high <= 23'd32768;
            gain_low <= frame_ka;
            update_base <= block_acc + {frequency[17:0], 6'd0} - (block_tail ? {frequency[22:0], 1'b0} : frequency);
        end else begin
            phase_high <= 21'($signed(phase_partial) >>> 2);
            phase_low <= {phase_partial[1:0], phase_low[15:2]};
            freq_high <= 21'($signed(freq_partial) >>> 2);
            freq_low <= {freq_partial[1:0], freq_low[15:2]};
            gain_high <= 23'($signed(gain_partial) >>> 2);
            gain_low <= {gain_partial[1:0], gain_low[15:2]};
        end
    end

    // new loop state, with the phase of the update symbol e + 64 and the two after it
    logic [23:0] frequency_step;
    logic [23:0] gain_sum;
    logic [11:0] gain_clamped;

    always_comb begin
        frequency_step = {freq_high[17:0], freq_low[15:10]};
        gain_sum = 24'({1'b0, gain}) + 24'($signed(gain_high));
        if (gain_sum[23]) begin
            gain_clamped = 12'd0;
        end else if (gain_sum[22:12] != 11'd0) begin
            gain_clamped = 12'd4095;
        end else begin
            gain_clamped = gain_sum[11:0];
        end
    end

    tsa_clock_gate u_gate_update (
        .clk         (clk),
        .enable      (engine_finish | engine_candidates),
        .test_enable (scan_en),
        .gated_clk   (clk_update)
    );

    always_ff @(posedge clk_update) begin
        if (engine_finish) begin
            update_phase <= update_base + {phase_high[13:0], phase_low[15:6]};
            new_frequency <= frequency + frequency_step;
            new_gain <= gain_clamped;
        end else begin
            update_plus <= update_phase + new_frequency;
            update_plus2 <= update_phase + {new_frequency[22:0], 1'b0};
            update_index <= block_last_index + UPDATE_DELAY;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_ready <= 1'b0;
        end else if (engine_candidates) begin
            update_ready <= 1'b1;
        end else if (update_applied | start) begin
            update_ready <= 1'b0;
        end
    end

    // frame end and write-back
    always_comb begin
        if (!lock_flag) begin
            age_at_end = 11'd0;
        end else if (frame_word_valid) begin
            age_at_end = (frame_word_age == 11'h7ff) ? 11'h7ff : frame_word_age + 11'd1;
        end else begin
            age_at_end = 11'd1;
        end
    end

    tsa_clock_gate u_gate_retire (
        .clk         (clk),
        .enable      (ending),
        .test_enable (scan_en),
        .gated_clk   (clk_retire)
    );

    always_ff @(posedge clk_retire or negedge rst_n) begin
        if (!rst_n) begin
            retire_slice <= 8'd0;
            retire_frequency <= 24'd0;
            retire_gain <= 12'd0;
            retire_flag <= 1'b0;
            retire_age <= 11'd0;
        end else begin
            retire_slice <= frame_slice;
            retire_frequency <= frequency;
            retire_gain <= gain;
            retire_flag <= frequency_flag;
            retire_age <= age_at_end;
        end
    end

    always_ff @(posedge clk_retire) begin
        retire_acc <= acc_end;
        retire_end <= frame_end;
    end

    assign status_frequency = retire_frequency;
    assign status_gain = retire_gain;
    assign status_age = retire_age;

    // one serial multiplier, modulo 2^24, for F times T at write-back and at restore
    logic        job_busy;
    logic        job_restore;
    logic [3:0]  job_count;
    logic        job_finish;
    logic        job_start_writeback;
    logic        job_start_restore;
    logic [23:0] job_product;
    logic [23:0] job_multiplicand;
    logic [23:0] job_multiplier;
    logic [15:0] writeback_phase;
    logic [15:0] restored_phase;

    assign job_start_writeback = ~job_busy & ~job_finish & writeback_pending;
    assign job_start_restore = ~job_busy & ~job_finish & ~writeback_pending & restore_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_busy <= 1'b0;
            job_restore <= 1'b0;
            job_count <= 4'd0;
            job_finish <= 1'b0;
        end else begin
            if (job_start_writeback | job_start_restore) begin
                job_busy <= 1'b1;
                job_restore <= job_start_restore;
                job_count <= 4'd12;
            end else if (job_busy) begin
                job_count <= job_count - 4'd1;
                job_busy <= (job_count != 4'd1);
            end
            job_finish <= job_busy & (job_count == 4'd1);
        end
    end

    tsa_clock_gate u_gate_job (
        .clk         (clk),
        .enable      (job_start_writeback | job_start_restore | job_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_job)
    );

    always_ff @(posedge clk_job) begin
        if (job_start_writeback) begin
            job_product <= 24'd0;
            job_multiplicand <= retire_frequency;
            job_multiplier <= retire_end;
        end else if (job_start_restore) begin
            // the stored frequency refers the phase forward, whether or not the frame started from it
            job_product <= 24'd0;
            job_multiplicand <= restore_frequency;
            job_multiplier <= restore_index;
        end else begin
            job_product <= job_product
                + (job_multiplier[0] ? job_multiplicand : 24'd0)
                + (job_multiplier[1] ? {job_multiplicand[22:0], 1'b0} : 24'd0);
            job_multiplicand <= {job_multiplicand[21:0], 2'b00};
            job_multiplier <= {2'b00, job_multiplier[23:2]};
        end
    end

    // the phase field is stored referred to T, and referred forward again at restore
    assign writeback_phase = 16'((retire_acc - job_product) >> 8);
    assign restored_phase = (restore_phase_late ? retire_phase : restore_phase) + job_product[23:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_valid <= 1'b0;
            writeback_pending <= 1'b0;
            writeback_valid <= 1'b0;
            restore_valid <= 1'b0;
            restore_request <= 1'b0;
        end else begin
            if (ending) begin
                retire_valid <= 1'b1;
            end else if (writeback_valid) begin
                retire_valid <= 1'b0;
            end
            if (ending) begin
                writeback_pending <= 1'b1;
            end else if (job_start_writeback) begin
                writeback_pending <= 1'b0;
            end
            writeback_valid <= job_finish & ~job_restore;
            if (start) begin
                restore_valid <= start_word_valid;
                restore_request <= start_word_valid;
            end else if (job_start_restore) begin
                restore_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_finish && !job_restore) begin
            retire_phase <= writeback_phase;
        end
        if (job_finish && job_restore) begin
            restore_error <= restore_reference - restored_phase;
        end
    end

    assign writeback_slice = retire_slice;
    assign writeback_word = {retire_frequency, retire_phase, retire_gain, retire_flag, retire_age};

    // relock of the last frame that started from a stored word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_relock <= 16'd0;
            status_phase_error <= 16'd0;
        end else if (ending && restore_valid) begin
            status_relock <= lock_flag ? relock_time : 16'hffff;
            status_phase_error <= restore_error;
        end
    end

    function automatic logic [20:0] radix4(input logic [20:0] operand, input logic [1:0] digit);
        logic [20:0] result;
        result = digit[0] ? operand : 21'd0;
        if (digit[1]) begin
            result = result + {operand[19:0], 1'b0};
        end
        return result;
    endfunction

    function automatic logic [7:0] select8(input logic start0, input logic start1, input logic update0,
                                           input logic update1, input logic [7:0] at_start0,
                                           input logic [7:0] at_start1, input logic [7:0] at_update0,
                                           input logic [7:0] at_update1, input logic [7:0] otherwise);
        if (start0) begin
            return at_start0;
        end
        if (start1) begin
            return at_start1;
        end
        if (update0) begin
            return at_update0;
        end
        if (update1) begin
            return at_update1;
        end
        return otherwise;
    endfunction

    function automatic logic [11:0] select12(input logic start0, input logic start1, input logic update0,
                                             input logic update1, input logic [11:0] at_start0,
                                             input logic [11:0] at_start1, input logic [11:0] at_update0,
                                             input logic [11:0] at_update1, input logic [11:0] otherwise);
        if (start0) begin
            return at_start0;
        end
        if (start1) begin
            return at_start1;
        end
        if (update0) begin
            return at_update0;
        end
        if (update1) begin
            return at_update1;
        end
        return otherwise;
    endfunction

    function automatic logic header_bit(input logic [5:0] offset, input logic [7:0] slice);
        logic [5:0] row;
        logic       code_bit;
        row = 6'd46 + {1'b0, offset[5:1]};
        code_bit = slice[6] ^ (^(slice[5:0] & row)) ^ (offset[0] & slice[7]);
        return code_bit ^ HEADER_SCRAMBLE[offset];
    endfunction

endmodule
