module tsa_header_collect #(
    parameter int N_HYP = 3,
    parameter int POSITION_LATENCY = 8
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [47:0]        header_data,
    input  logic [1:0]         header_keep,
    input  logic [23:0]        header_index,

    input  logic               candidate_valid,
    input  logic [23:0]        candidate_index,
    input  logic [1:0]         candidate_hyp,
    input  logic [15:0]        candidate_step,
    input  logic signed [7:0]  candidate_s0_re,
    input  logic signed [7:0]  candidate_s0_im,
    input  logic signed [7:0]  candidate_s1_re,
    input  logic signed [7:0]  candidate_s1_im,
    input  logic [15:0]        candidate_theta,

    output logic               pair_valid,
    output logic [6:0]         pair_index,
    output logic signed [8:0]  pair_sum,
    output logic signed [8:0]  pair_difference,
    output logic               header_last_sampled,
    output logic [23:0]        header_position,
    output logic [23:0]        header_phase,
    output logic [23:0]        header_frequency
);

    // The beat holding symbol p + 26 reaches the tap exactly when the phase of
    // symbol 26 is ready: the position record comes POSITION_LATENCY cycles
    // after that beat is sampled, and the two candidate registers and the
    // estimates take 18 more.
    localparam int SYMBOL_DELAY = POSITION_LATENCY + 18;

    // frame sync sits across the core, so the candidate is registered again here
    logic               candidate_valid_local;
    logic [23:0]        candidate_index_local;
    logic [1:0]         candidate_hyp_local;
    logic [15:0]        candidate_step_local;
    logic signed [7:0]  candidate_s0_re_local;
    logic signed [7:0]  candidate_s0_im_local;
    logic signed [7:0]  candidate_s1_re_local;
    logic signed [7:0]  candidate_s1_im_local;
    logic [15:0]        candidate_theta_local;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid_local <= 1'b0;
        end else begin
            candidate_valid_local <= candidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            candidate_index_local <= candidate_index;
            candidate_hyp_local <= candidate_hyp;
            candidate_step_local <= candidate_step;
            candidate_s0_re_local <= candidate_s0_re;
            candidate_s0_im_local <= candidate_s0_im;
            candidate_s1_re_local <= candidate_s1_re;
            candidate_s1_im_local <= candidate_s1_im;
            candidate_theta_local <= candidate_theta;
        end
    end

    function automatic logic [15:0] step_angle(input logic [3:0] step);
        case (step)
            4'd0:    return 16'd8192;
            4'd1:    return 16'd4836;
            4'd2:    return 16'd2555;
            4'd3:    return 16'd1297;
            4'd4:    return 16'd651;
            4'd5:    return 16'd326;
            4'd6:    return 16'd163;
            4'd7:    return 16'd81;
            4'd8:    return 16'd41;
            4'd9:    return 16'd20;
            4'd10:   return 16'd10;
            4'd11:   return 16'd5;
            4'd12:   return 16'd3;
            default: return 16'd1;
        endcase
    endfunction

    function automatic logic [28:0] step_angle_scaled(input logic [3:0] step);
        return 29'(step_angle(step)) * 29'd5041;
    endfunction

    // radix-4 Booth row: the multiple of the multiplicand chosen by three
    // multiplier bits, complemented for a negative digit, sign bit inverted
    function automatic logic [16:0] booth_row(input logic [7:0] multiplicand, input logic [2:0] bits,
                                              input int position);
        logic [9:0] multiple;
        case (bits)
            3'b001, 3'b010, 3'b101, 3'b110: multiple = {{2{multiplicand[7]}}, multiplicand};
            3'b011, 3'b100:                 multiple = {multiplicand[7], multiplicand, 1'b0};
            default:                        multiple = 10'd0;
        endcase
        multiple = multiple ^ {10{bits[2] & ~(bits[1] & bits[0])}};
        return 17'({~multiple[9], multiple[8:0]}) << (2 * position);
    endfunction

    // the +1 that completes the complement of a negative digit
    function automatic logic [16:0] booth_carry(input logic [2:0] bits, input int position);
        logic negative;
        negative = bits[2] & ~(bits[1] & bits[0]);
        return 17'(negative) << (2 * position);
    endfunction

    // coarse rotation table, cos and sin of c * 22.5 degrees times 127
    function automatic logic [15:0] coarse_table(input logic [3:0] index);
        case (index)
            4'd0:    return {8'sd127, 8'sd0};
            4'd1:    return {8'sd117, 8'sd49};
            4'd2:    return {8'sd90, 8'sd90};
            4'd3:    return {8'sd49, 8'sd117};
            4'd4:    return {8'sd0, 8'sd127};
            4'd5:    return {-8'sd49, 8'sd117};
            4'd6:    return {-8'sd90, 8'sd90};
            4'd7:    return {-8'sd117, 8'sd49};
            4'd8:    return {-8'sd127, 8'sd0};
            4'd9:    return {-8'sd117, -8'sd49};
            4'd10:   return {-8'sd90, -8'sd90};
            4'd11:   return {-8'sd49, -8'sd117};
            4'd12:   return {8'sd0, -8'sd127};
            4'd13:   return {8'sd49, -8'sd117};
            4'd14:   return {8'sd90, -8'sd90};
            default: return {8'sd117, -8'sd49};
        endcase
    endfunction

    // reduced symbols delayed by a fixed number of cycles, holes included
    logic [31:0] delay_data [SYMBOL_DELAY];
    logic [1:0]  delay_keep [SYMBOL_DELAY];

    always_ff @(posedge clk) begin
        delay_data[0] <= {header_data[47:40], header_data[35:28], header_data[23:16], header_data[11:4]};
        for (int k = 1; k < SYMBOL_DELAY; k++) begin
            delay_data[k] <= delay_data[k - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SYMBOL_DELAY; k++) begin
                delay_keep[k] <= 2'b00;
            end
        end else begin
            delay_keep[0] <= header_keep;
            for (int k = 1; k < SYMBOL_DELAY; k++) begin
                delay_keep[k] <= delay_keep[k - 1];
            end
        end
    end

    logic [31:0] tap_data;
    logic [1:0]  tap_keep;
    logic [8:0]  tap_index;

    assign tap_data = delay_data[SYMBOL_DELAY - 1];
    assign tap_keep = delay_keep[SYMBOL_DELAY - 1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_index <= 9'd0;
        end else begin
            tap_index <= tap_index + 9'(tap_keep[0]) + 9'(tap_keep[1]);
        end
    end

    // symbol 217 at the input register, for the decision latency
    logic       last_armed;
    logic [8:0] last_index;
    logic       last_hit;

    assign last_hit = (header_keep[0] & (header_index[8:0] == last_index)) |
                      (header_keep[1] & (header_index[8:0] + 9'(header_keep[0]) == last_index));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_armed <= 1'b0;
            last_index <= 9'd0;
            header_last_sampled <= 1'b0;
        end else begin
            header_last_sampled <= last_armed & last_hit;
            if (candidate_valid_local) begin
                last_armed <= 1'b1;
                last_index <= candidate_index_local[8:0] + 9'd217;
            end else if (last_hit) begin
                last_armed <= 1'b0;
            end
        end
    end

    // estimate sequence after the candidate cycle: steps 0 to 13 run both
    // CORDICs, step 14 starts the soft values and step 15 gives PHI0
    logic       setup_active;
    logic [3:0] setup_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_active <= 1'b0;
            setup_step <= 4'd0;
        end else if (candidate_valid_local) begin
            setup_active <= 1'b1;
            setup_step <= 4'd0;
        end else if (setup_active) begin
            setup_active <= setup_step != 4'd15;
            setup_step <= setup_step + 4'd1;
        end
    end

    logic cordic_running;
    logic stream_start;
    logic phase_done;

    assign cordic_running = setup_active & (setup_step <= 4'd13);
    assign stream_start = setup_active & (setup_step == 4'd14);
    assign phase_done = setup_active & (setup_step == 4'd15);

    // hypothesis frequency and the phase terms that do not wait for the angles
    logic signed [3:0] hyp_factor;
    logic [15:0]       hyp_step;
    logic [15:0]       theta;
    logic [15:0]       phase_base;

    assign hyp_factor = 4'(2 * candidate_hyp_local) - 4'(N_HYP - 1);

    always_ff @(posedge clk) begin
        if (candidate_valid_local) begin
            hyp_step <= 16'($signed(candidate_step_local) * hyp_factor);
            theta <= candidate_theta_local;
        end
        if (setup_active && setup_step == 4'd0) begin
            phase_base <= theta + (hyp_step << 4) + (hyp_step << 3) + (hyp_step << 1) + 16'd2048;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_position <= 24'd0;
        end else if (candidate_valid_local) begin
            header_position <= candidate_index_local;
        end
    end

    // S1: phases, scrambler and coarse coefficients of the symbols at the tap
    logic        stream_active;
    logic [8:0]  stream_base;
    logic [23:0] stream_phase;
    logic [14:0] scrambler;
    logic [8:0]  offset0;
    logic [8:0]  offset1;
    logic        active0;
    logic        active1;
    logic [3:0]  phase1;
    logic        scramble0;
    logic        scramble1;
    logic [3:0]  coarse0;
    logic [3:0]  coarse1;

    assign offset0 = tap_index - stream_base;
    assign offset1 = offset0 + 9'(tap_keep[0]);
    assign active0 = stream_active & tap_keep[0] & (offset0 >= 9'd26) & (offset0 <= 9'd217);
    assign active1 = stream_active & tap_keep[1] & (offset1 >= 9'd26) & (offset1 <= 9'd217);
    assign phase1 = active0 ? 4'((stream_phase + header_frequency) >> 20) : stream_phase[23:20];
    assign scramble0 = scrambler[14] ^ scrambler[13];
    assign scramble1 = active0 ? scrambler[13] ^ scrambler[12] : scramble0;

    // odd symbols take the imaginary part (a quarter turn) and a scrambler
    // bit negates (a half turn), both folded into the coarse index
    assign coarse0 = {stream_phase[23:22] + {scramble0, offset0[0]}, stream_phase[21:20]};
    assign coarse1 = {phase1[3:2] + {scramble1, offset1[0]}, phase1[1:0]};

    // In the candidate cycle the same registers hold the operands of D, loaded as
    // the candidate arrives, so that no select lies between them and the multipliers.
    // The rotation result of that cycle is dropped.
    logic [15:0]        rotate_data [2];
    logic [15:0]        rotate_coefficient [2];
    logic signed [16:0] rotate_offset [2];
    logic [1:0]         rotate_active;

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            rotate_data[0] <= {candidate_s1_im, candidate_s1_re};
            rotate_data[1] <= {candidate_s1_re, candidate_s1_im};
            rotate_coefficient[0] <= {candidate_s0_re, candidate_s0_im};
            rotate_coefficient[1] <= {candidate_s0_re, ~candidate_s0_im};
            rotate_offset[0] <= 17'sd0;
            rotate_offset[1] <= 17'(candidate_s1_re);
        end else begin
            rotate_data[0] <= tap_data[15:0];
            rotate_data[1] <= tap_data[31:16];
            rotate_coefficient[0] <= coarse_table(coarse0);
            rotate_coefficient[1] <= coarse_table(coarse1);
            rotate_offset[0] <= 17'sd128;
            rotate_offset[1] <= 17'sd128;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_active <= 2'b00;
        end else begin
            rotate_active <= {active1, active0};
        end
    end

    // S2: I * CR + Q * CI + 128 per lane; in the candidate cycle the same
    // multipliers give D = S1 * conj(S0), with S1.re * -S0.im written as
    // S1.re * ~S0.im + S1.re to keep an adder out of the operand path
    logic signed [7:0]  multiply_a [2];
    logic signed [7:0]  multiply_b [2];
    logic signed [7:0]  multiply_c [2];
    logic signed [7:0]  multiply_d [2];
    logic signed [16:0] multiply_e [2];
    logic signed [16:0] product_sum [2];
    logic [1:0]         product_active;

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            multiply_a[l] = rotate_data[l][7:0];
            multiply_b[l] = rotate_coefficient[l][15:8];
            multiply_c[l] = rotate_data[l][15:8];
            multiply_d[l] = rotate_coefficient[l][7:0];
            multiply_e[l] = rotate_offset[l];
        end
    end

    // radix-4 Booth rows of both products go into one adder tree; each row has
    // its sign bit inverted, and one constant makes up the eight sign extensions
    localparam logic [16:0] SIGN_CORRECTION = 17'(-2 * (512 + 2048 + 8192 + 32768));

    logic signed [16:0] multiply_result [2];
    logic [8:0]         digits_b [2];
    logic [8:0]         digits_d [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            digits_b[l] = {multiply_b[l], 1'b0};
            digits_d[l] = {multiply_d[l], 1'b0};
            multiply_result[l] = multiply_e[l] + SIGN_CORRECTION;
            for (int k = 0; k < 4; k++) begin
                multiply_result[l] = multiply_result[l] + booth_row(multiply_a[l], digits_b[l][2 * k +: 3], k)
                                   + booth_row(multiply_c[l], digits_d[l][2 * k +: 3], k)
                                   + booth_carry(digits_b[l][2 * k +: 3], k)
                                   + booth_carry(digits_d[l][2 * k +: 3], k);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            product_sum[l] <= multiply_result[l];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_active <= 2'b00;
        end else begin
            product_active <= candidate_valid_local ? 2'b00 : rotate_active;
        end
    end

    // angle(D): the start negation is not applied, the CORDIC runs on -x and
    // -y instead, so each step turns up at y <= 0 and its shifts round up
    // (a floor shift plus a carry when the bits shifted out are not all zero)
    logic signed [16:0] difference_x;
    logic signed [16:0] difference_y;
    logic signed [16:0] shifted_x;
    logic signed [16:0] shifted_y;
    logic [16:0]        low_mask;
    logic               sticky_x;
    logic               sticky_y;
    logic               turn_up;
    logic               turn_down;
    logic               carry_x;
    logic               carry_y;
    logic               angle_negative;

    always_comb begin
        turn_up = angle_negative ? difference_y[16] | (difference_y == 17'sd0) : ~difference_y[16];
        turn_down = ~turn_up;
        shifted_x = difference_x >>> setup_step;
        shifted_y = difference_y >>> setup_step;
        low_mask = ~(17'h1FFFF << setup_step);
        sticky_x = |(difference_x & low_mask);
        sticky_y = |(difference_y & low_mask);
        carry_x = angle_negative ? (turn_up ? sticky_y : ~sticky_y) : turn_down;
        carry_y = angle_negative ? (turn_up ? ~sticky_x : sticky_x) : turn_up;
    end

    always_ff @(posedge clk) begin
        if (candidate_valid_local) begin
            difference_x <= multiply_result[0];
            difference_y <= multiply_result[1];
            angle_negative <= multiply_result[0][16];
        end else if (cordic_running) begin
            difference_x <= difference_x + (shifted_y ^ {17{turn_down}}) + 17'(carry_x);
            difference_y <= difference_y + (shifted_x ^ {17{turn_up}}) + 17'(carry_y);
        end
    end

    // angle(S0 + S1): negated in the candidate cycle, then plain steps
    logic signed [8:0]  sum_re;
    logic signed [8:0]  sum_im;
    logic signed [10:0] sum_x;
    logic signed [10:0] sum_y;
    logic signed [10:0] sum_shifted_x;
    logic signed [10:0] sum_shifted_y;
    logic               sum_turn_up;
    logic               sum_turn_down;

    assign sum_re = 9'(candidate_s0_re_local) + 9'(candidate_s1_re_local);
    assign sum_im = 9'(candidate_s0_im_local) + 9'(candidate_s1_im_local);
    assign sum_turn_up = ~sum_y[10];
    assign sum_turn_down = sum_y[10];
    assign sum_shifted_x = sum_x >>> setup_step;
    assign sum_shifted_y = sum_y >>> setup_step;

    always_ff @(posedge clk) begin
        if (candidate_valid_local) begin
            sum_x <= sum_re[8] ? -11'(sum_re) : 11'(sum_re);
            sum_y <= sum_re[8] ? -11'(sum_im) : 11'(sum_im);
        end else if (cordic_running) begin
            sum_x <= sum_x + (sum_shifted_y ^ {11{sum_turn_down}}) + 11'(sum_turn_down);
            sum_y <= sum_y + (sum_shifted_x ^ {11{sum_turn_up}}) + 11'(sum_turn_up);
        end
    end

    // angle(D) is kept as its start negation and a signed sum of steps, with
    // 5041 * angle + 128 alongside it, so that f24 needs no multiplier and its
    // modulo-2^16 wrap is a constant taken off in the last step
    logic [3:0]  next_step;
    logic [15:0] angle_step;
    logic [28:0] angle_step_scaled;

    // step angles looked up one cycle ahead
    assign next_step = candidate_valid_local ? 4'd0 : setup_step + 4'd1;

    always_ff @(posedge clk) begin
        if (candidate_valid_local || cordic_running) begin
            angle_step <= step_angle(next_step);
            angle_step_scaled <= step_angle_scaled(next_step);
        end
    end

    logic signed [15:0] angle_sum;
    logic signed [28:0] angle_scaled;
    logic [15:0]        angle_base;
    logic               wrap_up;
    logic               wrap_down;
    logic signed [28:0] scaled_up;
    logic signed [28:0] scaled_down;
    logic signed [20:0] fine_frequency;
    logic               last_step;

    // both outcomes of the scaled sum are formed from registers and the turn
    // picks one, which keeps the late turn decision off the 29-bit carry chain
    always_comb begin
        last_step = setup_step == 4'd13;
        wrap_up = angle_negative & (angle_sum >= -16'sd1);
        wrap_down = angle_negative & (angle_sum >= 16'sd1);
        // the wrap, 5041 * 65536, is taken off modulo 2^29
        if (last_step) begin
            scaled_up = angle_scaled + (wrap_up ? 29'(5041 - 5041 * 65536) : 29'(5041));
            scaled_down = angle_scaled + (wrap_down ? 29'(-5041 - 5041 * 65536) : 29'(-5041));
        end else begin
            scaled_up = angle_scaled + $signed(angle_step_scaled);
            scaled_down = angle_scaled - $signed(angle_step_scaled);
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_valid_local) begin
            angle_base <= sum_re[8] ? 16'h8000 : 16'h0000;
        end else if (cordic_running) begin
            angle_base <= angle_base + (angle_step ^ {16{sum_turn_down}}) + 16'(sum_turn_down)
                        + (setup_step == 4'd1 ? phase_base : 16'd0);
        end
        if (cordic_running && setup_step == 4'd0) begin
            // 5041 * (32768 n +- 8192) + 128
            angle_sum <= turn_up ? 16'sd8192 : -16'sd8192;
            angle_scaled <= turn_up ? (angle_negative ? 29'sd206479488 : 29'sd41296000)
                                    : (angle_negative ? 29'sd123887744 : -29'sd41295744);
        end else if (cordic_running) begin
            angle_sum <= angle_sum + $signed(angle_step ^ {16{turn_down}}) + 16'(turn_down);
            angle_scaled <= turn_up ? scaled_up : scaled_down;
        end
        if (cordic_running && last_step) begin
            fine_frequency <= 21'((turn_up ? scaled_up : scaled_down) >>> 8);
        end
    end

    // phase of symbol 26 plus the coarse rounding offset 2^19:
    // ((phase_base + aS) << 8) + 26 * f24 - ((25 * f24 + 1) >> 1) = ((base << 9) + 27 * f24) >> 1
    logic signed [24:0] start_phase;
    logic [23:0]        start_frequency;

    assign start_phase = {angle_base, 9'd0} + (25'(fine_frequency) <<< 5) - (25'(fine_frequency) <<< 2)
                       - 25'(fine_frequency);
    assign start_frequency = {hyp_step, 8'd0} + 24'(fine_frequency);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_frequency <= 24'd0;
            header_phase <= 24'd0;
        end else begin
            if (stream_start) begin
                header_frequency <= start_frequency;
            end
            // PHI0 = PH(26) - 26 * F_acq - 2^19
            if (phase_done) begin
                header_phase <= stream_phase - (header_frequency << 4) - (header_frequency << 3)
                              - (header_frequency << 1) - 24'h080000;
            end
        end
    end

    // soft value stream state
    logic [1:0] advance;

    assign advance = 2'(active0) + 2'(active1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_base <= 9'd0;
        end else if (stream_start) begin
            stream_active <= 1'b1;
            stream_base <= header_position[8:0];
        end else if ((active0 && offset0 == 9'd217) || (active1 && offset1 == 9'd217)) begin
            stream_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (stream_start) begin
            stream_phase <= start_phase[24:1];
            scrambler <= 15'h4A3D;
        end else begin
            case (advance)
                2'd1:    stream_phase <= stream_phase + header_frequency;
                2'd2:    stream_phase <= stream_phase + (header_frequency << 1);
                default: stream_phase <= stream_phase;
            endcase
            case (advance)
                2'd1:    scrambler <= {scrambler[13:0], scramble0};
                2'd2:    scrambler <= {scrambler[12:0], scramble0, scrambler[13] ^ scrambler[12]};
                default: scrambler <= scrambler;
            endcase
        end
    end

    // S3: rounded soft values paired as sum and difference in header order
    logic signed [7:0] soft0;
    logic signed [7:0] soft1;
    logic              pending;
    logic signed [7:0] pending_value;
    logic              pair_ready;
    logic signed [7:0] pair_first;
    logic signed [7:0] pair_second;

    assign soft0 = product_sum[0][15:8];
    assign soft1 = product_sum[1][15:8];

    always_comb begin
        pair_ready = 1'b0;
        pair_first = pending_value;
        pair_second = soft0;
        if (product_active == 2'b11) begin
            pair_ready = 1'b1;
            if (!pending) begin
                pair_first = soft0;
                pair_second = soft1;
            end
        end else if (product_active == 2'b01) begin
            pair_ready = pending;
        end else if (product_active == 2'b10) begin
            pair_ready = pending;
            pair_second = soft1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pair_valid <= 1'b0;
            pair_index <= 7'd0;
        end else begin
            pair_valid <= pair_ready;
            // numbered from 127 so that the first pair is 0
            if (stream_start) begin
                pending <= 1'b0;
                pair_index <= 7'd127;
            end else begin
                if (product_active != 2'b00) begin
                    pending <= pending ^ product_active[0] ^ product_active[1];
                end
                if (pair_ready) begin
                    pair_index <= pair_index + 7'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (product_active[1]) begin
            pending_value <= soft1;
        end else if (product_active[0]) begin
            pending_value <= soft0;
        end
        pair_sum <= 9'(pair_first) + 9'(pair_second);
        pair_difference <= 9'(pair_first) - 9'(pair_second);
    end

endmodule
