module tsa_slice_decoder (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                pair_valid,
    input  logic [6:0]          pair_index,
    input  logic signed [8:0]   pair_sum,
    input  logic signed [8:0]   pair_difference,
    input  logic                header_last_sampled,
    input  logic [23:0]         header_position,
    input  logic [23:0]         header_phase,
    input  logic [23:0]         header_frequency,

    input  logic [7:0]          active_max_slots,
    input  logic [255:0]        config_mask,
    input  logic                config_loaded,

    output logic                pls_done,
    output logic                pls_valid,
    output logic [6:0]          pls_code,
    output logic [12:0]         pls_length,
    output logic [13:0]         pls_magnitude,
    output logic                header_done,

    output logic                decision_valid,
    output logic [23:0]         decision_index,
    output logic [12:0]         decision_length,
    output logic [6:0]          decision_code,
    output logic [7:0]          decision_slice,
    output logic                decision_selected,
    output logic [23:0]         decision_phase,
    output logic [23:0]         decision_frequency,

    output logic [6:0]          status_last_code,
    output logic [7:0]          status_last_slice,
    output logic                status_last_selected,
    output logic [7:0]          status_decision_latency,
    output logic                event_decoded,
    output logic                event_invalid,
    output logic                event_decision
);

    function automatic logic signed [11:0] add_inner(input logic signed [11:0] base,
                                                     input logic signed [8:0] value,
                                                     input logic negate);
        return base + (12'(value) ^ {12{negate}}) + 12'(negate);
    endfunction

    function automatic logic signed [14:0] add_outer(input logic signed [14:0] base,
                                                     input logic signed [11:0] value,
                                                     input logic negate);
        return base + (15'(value) ^ {15{negate}}) + 15'(negate);
    endfunction

    // |new| > |old| for magnitudes held as W ^ sign, where |W| = magnitude + sign.
    // All terms of a field have the parity of the field's sum, so two |W| never
    // differ by one and only a negative old term needs the larger margin.
    function automatic logic larger(input logic [14:0] new_magnitude, input logic new_negative,
                                    input logic [14:0] old_magnitude, input logic old_negative);
        logic signed [15:0] difference;
        difference = $signed({1'b0, new_magnitude}) - $signed({1'b0, old_magnitude});
        return difference >= (old_negative && !new_negative ? 16'sd2 : 16'sd1);
    endfunction

    function automatic logic [12:0] frame_length(input logic [3:0] length_code);
        case (length_code)
            4'd0:    return 13'd1298;
            4'd1:    return 13'd1658;
            4'd2:    return 13'd2054;
            4'd3:    return 13'd2414;
            4'd4:    return 13'd2774;
            4'd5:    return 13'd3134;
            4'd6:    return 13'd3530;
            4'd7:    return 13'd3890;
            4'd8:    return 13'd4250;
            4'd9:    return 13'd4610;
            4'd10:   return 13'd5006;
            4'd11:   return 13'd5366;
            4'd12:   return 13'd5726;
            4'd13:   return 13'd6086;
            4'd14:   return 13'd6482;
            default: return 13'd6842;
        endcase
    endfunction

    // pair position: offset within its group of eight, group within its field
    logic [2:0] pair_offset;
    logic [2:0] pair_group;
    logic       pair_slice;
    logic       pair_last_group;
    logic       group_done;

    assign pair_offset = pair_index[2:0];
    assign pair_group = {pair_index[6], pair_index[4:3]};
    assign pair_slice = pair_index[6] | pair_index[5];
    assign pair_last_group = (pair_index[6:3] == 4'd3) | (pair_index[6:3] == 4'd11);
    assign group_done = pair_valid & (pair_offset == 3'd7);

    // clock gates
    logic accumulator_clk;
    logic group_clk;
    logic row_clk;
    logic best_clk;
    logic outer_active;
    logic best_enable;

    tsa_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    tsa_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_done),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    tsa_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (outer_active),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    tsa_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (best_enable),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    // inner transform over the eight pairs of a group
    logic signed [11:0] sum_accumulator [8];
    logic signed [11:0] difference_accumulator [8];
    logic signed [11:0] sum_inner [8];
    logic signed [11:0] difference_inner [8];

    always_comb begin
        for (int w = 0; w < 8; w++) begin
            sum_inner[w] = add_inner(pair_offset == 3'd0 ? 12'sd0 : sum_accumulator[w],
                                     pair_sum, ^(3'(w) & pair_offset));
            difference_inner[w] = add_inner(pair_offset == 3'd0 ? 12'sd0 : difference_accumulator[w],
                                            pair_difference, ^(3'(w) & pair_offset));
        end
    end

    always_ff @(posedge accumulator_clk) begin
        for (int w = 0; w < 8; w++) begin
            sum_accumulator[w] <= sum_inner[w];
            difference_accumulator[w] <= difference_inner[w];
        end
    end

    // finished group, held while the outer pass runs over it
    logic signed [11:0] sum_group [8];
    logic signed [11:0] difference_group [8];
    logic [2:0]         group_number;
    logic               group_slice;
    logic               group_last;

    always_ff @(posedge group_clk) begin
        for (int w = 0; w < 8; w++) begin
            sum_group[w] <= sum_inner[w];
            difference_group[w] <= difference_inner[w];
        end
        group_number <= pair_group;
        group_slice <= pair_slice;
        group_last <= pair_last_group;
    end

    // outer pass, one row of eight per cycle
    logic [2:0] outer_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outer_active <= 1'b0;
            outer_row <= 3'd0;
        end else if (group_done) begin
            outer_active <= 1'b1;
            outer_row <= 3'd0;
        end else if (outer_active) begin
            outer_active <= outer_row != 3'd7;
            outer_row <= outer_row + 3'd1;
        end
    end

    // row w holds the transform terms w * 8 to w * 8 + 7, rotated so that
    // the row under update always sits at index 0
    logic signed [14:0] sum_rows [8][8];
    logic signed [14:0] difference_rows [8][8];
    logic signed [14:0] sum_update [8];
    logic signed [14:0] difference_update [8];
    logic               outer_negate;

    assign outer_negate = ^(outer_row & group_number);

    always_comb begin
        for (int w = 0; w < 8; w++) begin
            sum_update[w] = add_outer(group_number == 3'd0 ? 15'sd0 : sum_rows[0][w],
                                      sum_group[w], outer_negate);
            difference_update[w] = add_outer(group_number == 3'd0 ? 15'sd0 : difference_rows[0][w],
                                             difference_group[w], outer_negate);
        end
    end

    always_ff @(posedge row_clk) begin
        for (int w = 0; w < 8; w++) begin
            for (int r = 0; r < 7; r++) begin
                sum_rows[r][w] <= sum_rows[r + 1][w];
                difference_rows[r][w] <= difference_rows[r + 1][w];
            end
            sum_rows[7][w] <= sum_update[w];
            difference_rows[7][w] <= difference_update[w];
        end
    end

    // a row is final in the last pass of a field, rows 4 to 7 of the code field are unused
    logic       row_final;
    logic [2:0] row_number;
    logic       row_slice;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_final <= 1'b0;
            row_number <= 3'd0;
            row_slice <= 1'b0;
        end else begin
            row_final <= outer_active & group_last & (group_slice | ~outer_row[2]);
            row_number <= outer_row;
            row_slice <= group_slice;
        end
    end

    // maximum search over a row of each half (0 pair sums, 1 pair differences);
    // a term is kept as W ^ sign, one less than |W| when W is negative
    logic [14:0] row_magnitude [2][8];
    logic        row_negative [2][8];

    always_comb begin
        for (int w = 0; w < 8; w++) begin
            row_negative[0][w] = sum_rows[7][w][14];
            row_negative[1][w] = difference_rows[7][w][14];
            row_magnitude[0][w] = sum_rows[7][w] ^ {15{row_negative[0][w]}};
            row_magnitude[1][w] = difference_rows[7][w] ^ {15{row_negative[1][w]}};
        end
    end

    // first level: best of each column pair, the lower column wins a tie
    logic [14:0] level_magnitude [2][4];
    logic        level_negative [2][4];
    logic [2:0]  level_column [2][4];
    logic        level_stage_valid;
    logic [2:0]  level_stage_row;
    logic        level_stage_slice;

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            for (int k = 0; k < 4; k++) begin
                if (larger(row_magnitude[h][2 * k + 1], row_negative[h][2 * k + 1],
                           row_magnitude[h][2 * k], row_negative[h][2 * k])) begin
                    level_magnitude[h][k] <= row_magnitude[h][2 * k + 1];
                    level_negative[h][k] <= row_negative[h][2 * k + 1];
                    level_column[h][k] <= 3'(2 * k + 1);
                end else begin
                    level_magnitude[h][k] <= row_magnitude[h][2 * k];
                    level_negative[h][k] <= row_negative[h][2 * k];
                    level_column[h][k] <= 3'(2 * k);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_stage_valid <= 1'b0;
            level_stage_row <= 3'd0;
            level_stage_slice <= 1'b0;
        end else begin
            level_stage_valid <= row_final;
            level_stage_row <= row_number;
            level_stage_slice <= row_slice;
        end
    end

    // best of the row
    logic [14:0] half_magnitude [2][2];
    logic        half_negative [2][2];
    logic [2:0]  half_column [2][2];
    logic [14:0] row_best_magnitude [2];
    logic        row_best_negative [2];
    logic [5:0]  row_best_index [2];
    logic        row_stage_valid;
    logic        row_stage_first;
    logic        row_stage_last;
    logic        row_stage_slice;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int k = 0; k < 2; k++) begin
                if (larger(level_magnitude[h][2 * k + 1], level_negative[h][2 * k + 1],
                           level_magnitude[h][2 * k], level_negative[h][2 * k])) begin
                    half_magnitude[h][k] = level_magnitude[h][2 * k + 1];
                    half_negative[h][k] = level_negative[h][2 * k + 1];
                    half_column[h][k] = level_column[h][2 * k + 1];
                end else begin
                    half_magnitude[h][k] = level_magnitude[h][2 * k];
                    half_negative[h][k] = level_negative[h][2 * k];
                    half_column[h][k] = level_column[h][2 * k];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (larger(half_magnitude[h][1], half_negative[h][1], half_magnitude[h][0], half_negative[h][0])) begin
                row_best_magnitude[h] <= half_magnitude[h][1];
                row_best_negative[h] <= half_negative[h][1];
                row_best_index[h] <= {level_stage_row, half_column[h][1]};
            end else begin
                row_best_magnitude[h] <= half_magnitude[h][0];
                row_best_negative[h] <= half_negative[h][0];
                row_best_index[h] <= {level_stage_row, half_column[h][0]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_stage_valid <= 1'b0;
            row_stage_first <= 1'b0;
            row_stage_last <= 1'b0;
            row_stage_slice <= 1'b0;
        end else begin
            row_stage_valid <= level_stage_valid;
            row_stage_first <= level_stage_row == 3'd0;
            row_stage_last <= level_stage_row == (level_stage_slice ? 3'd7 : 3'd3);
            row_stage_slice <= level_stage_slice;
        end
    end

    // running best over the rows, an earlier row wins a tie
    logic [14:0] best_magnitude [2];
    logic        best_negative [2];
    logic [5:0]  best_index [2];
    logic        best_done;
    logic        best_slice;

    assign best_enable = row_stage_valid;

    always_ff @(posedge best_clk) begin
        for (int h = 0; h < 2; h++) begin
            if (row_stage_first || larger(row_best_magnitude[h], row_best_negative[h], best_magnitude[h],
                                          best_negative[h])) begin
                best_magnitude[h] <= row_best_magnitude[h];
                best_negative[h] <= row_best_negative[h];
                best_index[h] <= row_best_index[h];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_done <= 1'b0;
            best_slice <= 1'b0;
        end else begin
            best_done <= row_stage_valid & row_stage_last;
            best_slice <= row_stage_slice;
        end
    end

    // winner over both halves, pair sums first
    logic       winner_pair;
    logic       winner_negative;
    logic [5:0] winner_index;
    logic [7:0] winner_word;

    always_comb begin
        winner_pair = larger(best_magnitude[1], best_negative[1], best_magnitude[0], best_negative[0]);
        winner_negative = best_negative[winner_pair];
        winner_index = best_index[winner_pair];
        winner_word = {winner_pair, winner_negative, winner_index};
    end

    // code field result for frame sync
    logic [6:0] code_word;

    assign code_word = {winner_pair, winner_negative, winner_index[4:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pls_done <= 1'b0;
            pls_valid <= 1'b0;
            pls_code <= 7'd0;
            pls_length <= 13'd0;
        end else begin
            pls_done <= best_done & ~best_slice;
            if (best_done && !best_slice) begin
                pls_valid <= (code_word[5:4] != 2'd3) & ({1'b0, 7'd12 + {code_word[3:0], 2'b00}} <= active_max_slots);
                pls_code <= code_word;
                pls_length <= frame_length(code_word[3:0]);
            end
        end
    end

    // |W| of the winning code term less its sign, for the second header estimate
    always_ff @(posedge clk) begin
        if (best_done && !best_slice) begin
            pls_magnitude <= best_magnitude[winner_pair][13:0];
        end
    end

    // cycles since header symbol 217 was sampled; the strobe comes one edge after it
    logic [7:0] latency_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_count <= 8'd0;
        end else if (header_last_sampled) begin
            latency_count <= 8'd2;
        end else if (latency_count != 8'hFF) begin
            latency_count <= latency_count + 8'd1;
        end
    end

    // the identifier is registered before the mask select, since the 256-bit mask
    // sits in the shadow registers away from the decoder
    logic       slice_done;
    logic       decide;
    logic [7:0] decide_word;

    assign slice_done = best_done & best_slice;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide <= 1'b0;
            decide_word <= 8'd0;
        end else begin
            decide <= slice_done;
            if (slice_done) begin
                decide_word <= winner_word;
            end
        end
    end

    // select decision; the mask is read in the decision cycle so that a load at the
    // same edge is not yet seen
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            event_invalid <= 1'b0;
            decision_index <= 24'd0;
            decision_length <= 13'd0;
            decision_code <= 7'd0;
            decision_slice <= 8'd0;
            decision_selected <= 1'b0;
            decision_phase <= 24'd0;
            decision_frequency <= 24'd0;
            status_decision_latency <= 8'd0;
        end else begin
            decision_valid <= decide & pls_valid;
            event_invalid <= decide & ~pls_valid;
            if (decide && pls_valid) begin
                decision_index <= header_position;
                decision_length <= pls_length;
                decision_code <= pls_code;
                decision_slice <= decide_word;
                decision_selected <= config_mask[decide_word] & config_loaded;
                decision_phase <= header_phase;
                decision_frequency <= header_frequency;
                status_decision_latency <= latency_count == 8'hFF ? 8'hFF : latency_count + 8'd1;
            end
        end
    end

    assign status_last_code = decision_code;
    assign status_last_slice = decision_slice;
    assign status_last_selected = decision_selected;
    assign event_decoded = decision_valid;
    assign event_decision = decision_valid;
    assign header_done = decide;

endmodule
