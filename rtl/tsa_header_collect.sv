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

    input  logic               pls_done,
    input  logic [6:0]         pls_code,
    input  logic [13:0]        pls_magnitude,

    output logic               pair_valid,
    output logic [6:0]         pair_index,
    output logic signed [8:0]  pair_sum,
    output logic signed [8:0]  pair_difference,
    output logic               header_last_sampled,
    output logic [23:0]        header_position,
    output logic [23:0]        header_phase,
    output logic [23:0]        header_frequency
);

    // The beat holding symbol p + 26 reaches the first tap exactly when PH(26) is
    // ready: the position record comes POSITION_LATENCY cycles after that beat is
    // sampled, and the two candidate registers, D and its register, the CORDICs
    // and the start values take 12 more. An identifier symbol reaches the second tap 23 cycles
    // later, when P(90) is ready after symbol 89 has passed the first tap: the PLS
    // code takes 12 cycles, the H sums 2, the CORDICs 7, F_hdr 1 and P(90) 1.
    localparam int FIRST_TAP = POSITION_LATENCY + 12;
    localparam int SECOND_TAP = FIRST_TAP + 23;

    localparam logic [25:0] SOF_PATTERN = 26'h18D2E82;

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

    // the CORDICs load one cycle after D, from its register
    logic               candidate_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid_local <= 1'b0;
            candidate_ready <= 1'b0;
        end else begin
            candidate_valid_local <= candidate_valid;
            candidate_ready <= candidate_valid_local;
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

    // radix-4 Booth rows of both products go into one adder tree; each row has
    // its sign bit inverted, and one constant makes up the eight sign extensions
    localparam logic [16:0] SIGN_CORRECTION = 17'(-2 * (512 + 2048 + 8192 + 32768));

    // I * CR + Q * CI + offset for data {Q, I} and coefficients {CR, CI}
    function automatic logic signed [16:0] rotate_product(input logic [15:0] data, input logic [15:0] coefficient,
                                                          input logic signed [16:0] offset);
        logic signed [16:0] result;
        logic [8:0]         digits_b;
        logic [8:0]         digits_d;
        digits_b = {coefficient[15:8], 1'b0};
        digits_d = {coefficient[7:0], 1'b0};
        result = offset + SIGN_CORRECTION;
        for (int k = 0; k < 4; k++) begin
            result = result + booth_row(data[7:0], digits_b[2 * k +: 3], k)
                   + booth_row(data[15:8], digits_d[2 * k +: 3], k)
                   + booth_carry(digits_b[2 * k +: 3], k) + booth_carry(digits_d[2 * k +: 3], k);
        end
        return result;
    endfunction

    // reduced symbols delayed by a fixed number of cycles, holes included
    logic [31:0] delay_data [SECOND_TAP];
    logic [1:0]  delay_keep [SECOND_TAP];

    always_ff @(posedge clk) begin
        delay_data[0] <= {header_data[47:40], header_data[35:28], header_data[23:16], header_data[11:4]};
        for (int k = 1; k < SECOND_TAP; k++) begin
            delay_data[k] <= delay_data[k - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SECOND_TAP; k++) begin
                delay_keep[k] <= 2'b00;
            end
        end else begin
            delay_keep[0] <= header_keep;
            for (int k = 1; k < SECOND_TAP; k++) begin
                delay_keep[k] <= delay_keep[k - 1];
            end
        end
    end

    logic [31:0] first_data;
    logic [1:0]  first_keep;
    logic [8:0]  first_index;
    logic [31:0] second_data;
    logic [1:0]  second_keep;
    logic [8:0]  second_index;

    assign first_data = delay_data[FIRST_TAP - 1];
    assign first_keep = delay_keep[FIRST_TAP - 1];
    assign second_data = delay_data[SECOND_TAP - 1];
    assign second_keep = delay_keep[SECOND_TAP - 1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_index <= 9'd0;
            second_index <= 9'd0;
        end else begin
            first_index <= first_index + 9'(first_keep[0]) + 9'(first_keep[1]);
            second_index <= second_index + 9'(second_keep[0]) + 9'(second_keep[1]);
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

    // first estimate after the load cycle: cycles 0 to 6 run both CORDICs,
    // cycle 7 gives F_acq and PH(26), cycle 8 gives PH(0)
    logic       setup_active;
    logic [3:0] setup_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_active <= 1'b0;
            setup_step <= 4'd0;
        end else if (candidate_ready) begin
            setup_active <= 1'b1;
            setup_step <= 4'd0;
        end else if (setup_active) begin
            setup_active <= setup_step != 4'd8;
            setup_step <= setup_step + 4'd1;
        end
    end

    logic stream_start;
    logic phase_done;

    assign stream_start = setup_active & (setup_step == 4'd7);
    assign phase_done = setup_active & (setup_step == 4'd8);

    // second estimate after the PLS code: step 0 forms H1 and H2, steps 1 to 7
    // run both CORDICs, step 8 gives F_hdr and step 9 gives P(90) and PHI_hdr
    logic       estimate_active;
    logic [3:0] estimate_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_active <= 1'b0;
            estimate_step <= 4'd0;
        end else if (pls_done) begin
            estimate_active <= 1'b1;
            estimate_step <= 4'd0;
        end else if (estimate_active) begin
            estimate_active <= estimate_step != 4'd9;
            estimate_step <= estimate_step + 4'd1;
        end
    end

    logic estimate_load;
    logic estimate_frequency;
    logic identifier_start;

    assign estimate_load = estimate_active & (estimate_step == 4'd0);
    assign estimate_frequency = estimate_active & (estimate_step == 4'd8);
    assign identifier_start = estimate_active & (estimate_step == 4'd9);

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
    // of the running field, the PLS code at the first and the identifier at the second
    logic        stream_active;
    logic        stream_identifier;
    logic [8:0]  stream_base;
    logic [23:0] stream_phase;
    logic [23:0] stream_phase_ahead;
    logic [14:0] scrambler;
    logic [31:0] tap_data;
    logic [1:0]  tap_keep;
    logic [8:0]  tap_index;
    logic [8:0]  field_first;
    logic [8:0]  field_last;
    logic [8:0]  offset0;
    logic [8:0]  offset1;
    logic        active0;
    logic        active1;
    logic        stream_end;
    logic [15:0] phase1;
    logic        scramble0;
    logic        scramble1;
    logic [3:0]  coarse0;
    logic [3:0]  coarse1;
    logic [3:0]  quadrature0;
    logic [3:0]  quadrature1;

    assign tap_data = stream_identifier ? second_data : first_data;
    assign tap_keep = stream_identifier ? second_keep : first_keep;
    assign tap_index = stream_identifier ? second_index : first_index;
    assign field_first = stream_identifier ? 9'd90 : 9'd26;
    assign field_last = stream_identifier ? 9'd217 : 9'd89;
    assign offset0 = tap_index - stream_base;
    assign offset1 = offset0 + 9'(tap_keep[0]);
    assign active0 = stream_active & tap_keep[0] & (offset0 >= field_first) & (offset0 <= field_last);
    assign active1 = stream_active & tap_keep[1] & (offset1 >= field_first) & (offset1 <= field_last);
    assign stream_end = (active0 & (offset0 == field_last)) | (active1 & (offset1 == field_last));
    assign phase1 = 16'((active0 ? stream_phase_ahead : stream_phase) >> 8);
    assign scramble0 = scrambler[14] ^ scrambler[13];
    assign scramble1 = active0 ? scrambler[13] ^ scrambler[12] : scramble0;

    // odd symbols take the imaginary part (a quarter turn) and a scrambler
    // bit negates (a half turn), both folded into the coarse index; the
    // quadrature value is one more quarter turn
    assign coarse0 = {stream_phase[23:22] + {scramble0, offset0[0]}, stream_phase[21:20]};
    assign coarse1 = {phase1[15:14] + {scramble1, offset1[0]}, phase1[13:12]};
    assign quadrature0 = {coarse0[3:2] + 2'd1, coarse0[1:0]};
    assign quadrature1 = {coarse1[3:2] + 2'd1, coarse1[1:0]};

    // In the candidate cycle the same registers hold the operands of D, loaded as
    // the candidate arrives, so that no select lies between them and the multipliers.
    // The rotation result of that cycle is dropped.
    logic [15:0]        rotate_data [2];
    logic [15:0]        rotate_coefficient [2];
    logic [15:0]        rotate_quadrature [2];
    logic signed [16:0] rotate_offset;
    logic [1:0]         rotate_active;
    logic signed [11:0] rotate_error [2];
    logic [1:0]         rotate_half;
    logic               rotate_code;

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            rotate_data[0] <= {candidate_s1_im, candidate_s1_re};
            rotate_data[1] <= {candidate_s1_re, candidate_s1_im};
            rotate_coefficient[0] <= {candidate_s0_re, candidate_s0_im};
            rotate_coefficient[1] <= {candidate_s0_re, ~candidate_s0_im};
            rotate_offset <= 17'sd0;
        end else begin
            rotate_data[0] <= tap_data[15:0];
            rotate_data[1] <= tap_data[31:16];
            rotate_coefficient[0] <= coarse_table(coarse0);
            rotate_coefficient[1] <= coarse_table(coarse1);
            rotate_offset <= 17'sd128;
        end
        rotate_quadrature[0] <= coarse_table(quadrature0);
        rotate_quadrature[1] <= coarse_table(quadrature1);
        // err = ((ph + 2048) mod 4096) - 2048, and the stream phase carries the 2048
        rotate_error[0] <= {~stream_phase[19], stream_phase[18:8]};
        rotate_error[1] <= {~phase1[11], phase1[10:0]};
        rotate_half <= {offset1 >= 9'd46, offset0 >= 9'd46};
        rotate_code <= ~stream_identifier;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_active <= 2'b00;
        end else begin
            rotate_active <= {active1, active0};
        end
    end

    // S2: I * CR + Q * CI + 128 per lane and its quadrature; in the candidate
    // cycle the same multipliers give D = S1 * conj(S0), with S1.re * -S0.im
    // written as S1.re * ~S0.im + S1.re to keep an adder out of the operand path.
    // The S1.re term is added behind the product register, so both lanes share
    // one offset register, 0 in the candidate cycle and the rounding constant
    // otherwise. Two equal registers would be merged by synthesis.
    logic signed [16:0] multiply_result [2];
    logic signed [16:0] product_sum [2];
    logic signed [16:0] quadrature_sum [2];
    logic [1:0]         product_active;

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            multiply_result[l] = rotate_product(rotate_data[l], rotate_coefficient[l], rotate_offset);
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            product_sum[l] <= multiply_result[l];
            quadrature_sum[l] <= rotate_product(rotate_data[l], rotate_quadrature[l], 17'sd128);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_active <= 2'b00;
        end else begin
            product_active <= candidate_valid_local ? 2'b00 : rotate_active;
        end
    end

    // SOF symbols, held from the first tap until PH(0) is known, then rotated
    // one a cycle on their own multipliers
    logic [15:0]        sof_symbol [26];
    logic               sof_active;
    logic [4:0]         sof_count;
    logic               fill0;
    logic               fill1;
    logic               code_stream;
    logic [23:0]        sof_phase;
    logic               sof_bit;
    logic [3:0]         sof_coarse;
    logic [3:0]         sof_quadrature;

    // the beat of symbol 26 still brings symbol 25 when it holds 26 in lane 1
    assign code_stream = stream_active & ~stream_identifier;
    assign fill0 = first_keep[0] & ~sof_active & ~(code_stream & (offset0 >= 9'd26));
    assign fill1 = first_keep[1] & ~sof_active & ~(code_stream & (offset1 >= 9'd26));

    always_ff @(posedge clk) begin
        if (sof_active) begin
            for (int k = 0; k < 25; k++) begin
                sof_symbol[k] <= sof_symbol[k + 1];
            end
        end else if (fill0 && fill1) begin
            for (int k = 0; k < 24; k++) begin
                sof_symbol[k] <= sof_symbol[k + 2];
            end
            sof_symbol[24] <= first_data[15:0];
            sof_symbol[25] <= first_data[31:16];
        end else if (fill0 || fill1) begin
            for (int k = 0; k < 25; k++) begin
                sof_symbol[k] <= sof_symbol[k + 1];
            end
            sof_symbol[25] <= fill0 ? first_data[15:0] : first_data[31:16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_active <= 1'b0;
            sof_count <= 5'd0;
        end else if (phase_done) begin
            sof_active <= 1'b1;
            sof_count <= 5'd0;
        end else if (sof_active) begin
            sof_active <= sof_count != 5'd25;
            sof_count <= sof_count + 5'd1;
        end
    end

    assign sof_bit = SOF_PATTERN[5'd25 - sof_count];
    assign sof_coarse = {sof_phase[23:22] + {sof_bit, sof_count[0]}, sof_phase[21:20]};
    assign sof_quadrature = {sof_coarse[3:2] + 2'd1, sof_coarse[1:0]};

    logic [15:0]        sof_data;
    logic [15:0]        sof_coefficient;
    logic [15:0]        sof_quadrature_coefficient;
    logic signed [11:0] sof_error;
    logic               sof_stage_valid;
    logic signed [16:0] sof_product [2];
    logic               sof_product_valid;
    logic signed [12:0] sof_sum_re;
    logic signed [12:0] sof_sum_im;

    always_ff @(posedge clk) begin
        sof_data <= sof_symbol[0];
        sof_coefficient <= coarse_table(sof_coarse);
        sof_quadrature_coefficient <= coarse_table(sof_quadrature);
        sof_error <= {~sof_phase[19], sof_phase[18:8]};
        sof_product[0] <= rotate_product(sof_data, sof_coefficient, 17'sd128);
        sof_product[1] <= rotate_product(sof_data, sof_quadrature_coefficient, 17'sd128);
        if (stream_start) begin
            sof_sum_re <= 13'sd0;
            sof_sum_im <= 13'sd0;
        end else if (sof_product_valid) begin
            sof_sum_re <= sof_sum_re + 13'($signed(sof_product[0][15:8]));
            sof_sum_im <= sof_sum_im + 13'($signed(sof_product[1][15:8]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_stage_valid <= 1'b0;
            sof_product_valid <= 1'b0;
        end else begin
            sof_stage_valid <= sof_active;
            sof_product_valid <= sof_stage_valid;
        end
    end

    // err sums over the halves m = 0 to 45 and 46 to 89
    logic               error_first_use0;
    logic               error_first_use1;
    logic               error_second_use0;
    logic               error_second_use1;
    logic signed [17:0] error_first;
    logic signed [17:0] error_second;

    assign error_first_use0 = rotate_active[0] & rotate_code & ~rotate_half[0] & ~candidate_valid_local;
    assign error_first_use1 = rotate_active[1] & rotate_code & ~rotate_half[1] & ~candidate_valid_local;
    assign error_second_use0 = rotate_active[0] & rotate_code & rotate_half[0] & ~candidate_valid_local;
    assign error_second_use1 = rotate_active[1] & rotate_code & rotate_half[1] & ~candidate_valid_local;

    always_ff @(posedge clk) begin
        if (stream_start) begin
            error_first <= 18'sd0;
            error_second <= 18'sd0;
        end else begin
            error_first <= error_first + (error_first_use0 ? 18'(rotate_error[0]) : 18'sd0)
                         + (error_first_use1 ? 18'(rotate_error[1]) : 18'sd0)
                         + (sof_stage_valid ? 18'(sof_error) : 18'sd0);
            error_second <= error_second + (error_second_use0 ? 18'(rotate_error[0]) : 18'sd0)
                          + (error_second_use1 ? 18'(rotate_error[1]) : 18'sd0);
        end
    end

    // mean err of each half, rnd(E1 * 1425, 16) and rnd(E2 * 1489, 16), and 1456 times
    // their difference, which F_hdr takes off the scaled angles; they settle long
    // before the PLS code is decoded
    logic signed [29:0] mean_first_product;
    logic signed [29:0] mean_second_product;
    logic signed [11:0] mean_first;
    logic signed [11:0] mean_second;
    logic signed [12:0] mean_difference;
    logic signed [23:0] mean_difference_scaled;

    assign mean_first_product = (30'(error_first) <<< 10) + (30'(error_first) <<< 8) + (30'(error_first) <<< 7)
                              + (30'(error_first) <<< 4) + 30'(error_first) + 30'sd32768;
    assign mean_second_product = (30'(error_second) <<< 10) + (30'(error_second) <<< 8) + (30'(error_second) <<< 7)
                               + (30'(error_second) <<< 6) + (30'(error_second) <<< 4) + 30'(error_second)
                               + 30'sd32768;

    always_ff @(posedge clk) begin
        mean_first <= 12'(mean_first_product >>> 16);
        mean_second <= 12'(mean_second_product >>> 16);
        mean_difference <= 13'(mean_second) - 13'(mean_first);
        mean_difference_scaled <= (24'(mean_difference) <<< 10) + (24'(mean_difference) <<< 8)
                                + (24'(mean_difference) <<< 7) + (24'(mean_difference) <<< 5)
                                + (24'(mean_difference) <<< 4);
    end

    // S3: rounded soft values and their quadrature paired as sum and difference in header order
    logic signed [7:0] soft0;
    logic signed [7:0] soft1;
    logic signed [7:0] quadrature_soft0;
    logic signed [7:0] quadrature_soft1;
    logic              pending;
    logic signed [7:0] pending_value;
    logic signed [7:0] pending_quadrature;
    logic              pair_ready;
    logic signed [7:0] pair_first;
    logic signed [7:0] pair_second;
    logic signed [7:0] quadrature_first;
    logic signed [7:0] quadrature_second;

    assign soft0 = product_sum[0][15:8];
    assign soft1 = product_sum[1][15:8];
    assign quadrature_soft0 = quadrature_sum[0][15:8];
    assign quadrature_soft1 = quadrature_sum[1][15:8];

    always_comb begin
        pair_ready = 1'b0;
        pair_first = pending_value;
        pair_second = soft0;
        quadrature_first = pending_quadrature;
        quadrature_second = quadrature_soft0;
        if (product_active == 2'b11) begin
            pair_ready = 1'b1;
            if (!pending) begin
                pair_first = soft0;
                pair_second = soft1;
                quadrature_first = quadrature_soft0;
                quadrature_second = quadrature_soft1;
            end
        end else if (product_active == 2'b01) begin
            pair_ready = pending;
        end else if (product_active == 2'b10) begin
            pair_ready = pending;
            pair_second = soft1;
            quadrature_second = quadrature_soft1;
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

    logic signed [8:0] quadrature_pair_sum;
    logic signed [8:0] quadrature_pair_difference;

    always_ff @(posedge clk) begin
        if (product_active[1]) begin
            pending_value <= soft1;
            pending_quadrature <= quadrature_soft1;
        end else if (product_active[0]) begin
            pending_value <= soft0;
            pending_quadrature <= quadrature_soft0;
        end
        pair_sum <= 9'(pair_first) + 9'(pair_second);
        pair_difference <= 9'(pair_first) - 9'(pair_second);
        quadrature_pair_sum <= 9'(quadrature_first) + 9'(quadrature_second);
        quadrature_pair_difference <= 9'(quadrature_first) - 9'(quadrature_second);
    end

    // S4: the PLS pairs that the second estimate needs once the code is known,
    // the quadrature of all 32 and the soft values of the first 10 (m = 26 to 45)
    logic signed [8:0] code_sum [10];
    logic signed [8:0] code_difference [10];
    logic signed [8:0] code_quadrature_sum [32];
    logic signed [8:0] code_quadrature_difference [32];

    always_ff @(posedge clk) begin
        if (pair_valid && pair_index < 7'd10) begin
            for (int i = 0; i < 9; i++) begin
                code_sum[i] <= code_sum[i + 1];
                code_difference[i] <= code_difference[i + 1];
            end
            code_sum[9] <= pair_sum;
            code_difference[9] <= pair_difference;
        end
        if (pair_valid && pair_index < 7'd32) begin
            for (int i = 0; i < 31; i++) begin
                code_quadrature_sum[i] <= code_quadrature_sum[i + 1];
                code_quadrature_difference[i] <= code_quadrature_difference[i + 1];
            end
            code_quadrature_sum[31] <= quadrature_pair_sum;
            code_quadrature_difference[31] <= quadrature_pair_difference;
        end
    end

    // H over the decoded PLS code: k[m] is the sign of code pair i = (m - 26) / 2, with
    // the pair difference for q = 1; the real part of H2 is |W| less that of pairs 0 to 9
    logic [31:0]        code_flip;
    logic signed [8:0]  code_value [10];
    logic signed [8:0]  code_quadrature [32];
    logic signed [12:0] value_part [2];
    logic signed [12:0] quadrature_part [5];

    function automatic int quadrature_group(input int pair);
        return pair < 5 ? 0 : (pair < 10 ? 1 : (pair < 17 ? 2 : (pair < 24 ? 3 : 4)));
    endfunction

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            code_flip[i] = pls_code[5] ^ ^(pls_code[4:0] & 5'(i));
            code_quadrature[i] = $signed((pls_code[6] ? code_quadrature_difference[i] : code_quadrature_sum[i])
                                         ^ {9{code_flip[i]}});
        end
        for (int i = 0; i < 10; i++) begin
            code_value[i] = $signed((pls_code[6] ? code_difference[i] : code_sum[i]) ^ {9{code_flip[i]}});
        end
        value_part[0] = 13'sd0;
        value_part[1] = 13'sd0;
        for (int i = 0; i < 10; i++) begin
            value_part[i / 5] = value_part[i / 5] + 13'(code_value[i]) + 13'(code_flip[i]);
        end
        for (int h = 0; h < 5; h++) begin
            quadrature_part[h] = 13'sd0;
        end
        for (int i = 0; i < 32; i++) begin
            quadrature_part[quadrature_group(i)] = quadrature_part[quadrature_group(i)] + 13'(code_quadrature[i])
                                                 + 13'(code_flip[i]);
        end
    end

    logic signed [12:0] value_partial [2];
    logic signed [12:0] quadrature_partial [5];

    always_ff @(posedge clk) begin
        if (pls_done) begin
            for (int h = 0; h < 2; h++) begin
                value_partial[h] <= value_part[h];
            end
            for (int h = 0; h < 5; h++) begin
                quadrature_partial[h] <= quadrature_part[h];
            end
        end
    end

    logic signed [13:0] first_re;
    logic signed [13:0] first_im;
    logic signed [13:0] second_re;
    logic signed [13:0] second_im;

    assign first_re = 14'(sof_sum_re) + 14'(value_partial[0]) + 14'(value_partial[1]);
    assign first_im = 14'(sof_sum_im) + 14'(quadrature_partial[0]) + 14'(quadrature_partial[1]);
    assign second_re = 14'(pls_magnitude) + 14'(pls_code[5]) - 14'(value_partial[0]) - 14'(value_partial[1]);
    assign second_im = 14'(quadrature_partial[2]) + 14'(quadrature_partial[3]) + 14'(quadrature_partial[4]);

    // angle(S0 + S1), then angle(H1) less the mean err of its half
    logic signed [8:0]  sum_re;
    logic signed [8:0]  sum_im;
    logic               phase_load;
    logic signed [15:0] phase_load_x;
    logic signed [15:0] phase_load_y;
    logic signed [17:0] phase_load_angle;
    logic signed [17:0] phase_angle;
    logic [27:0]        phase_scaled;

    assign sum_re = 9'(candidate_s0_re_local) + 9'(candidate_s1_re_local);
    assign sum_im = 9'(candidate_s0_im_local) + 9'(candidate_s1_im_local);
    assign phase_load = candidate_ready | estimate_load;
    assign phase_load_x = candidate_ready ? 16'(sum_re) : 16'(first_re);
    assign phase_load_y = candidate_ready ? 16'(sum_im) : 16'(first_im);
    assign phase_load_angle = candidate_ready ? 18'sd0 : -18'(mean_first);

    // its scaled angle serves only the second estimate, 1456 * (b1 + mean), so 28 bits hold it
    tsa_header_angle #(
        .WIDTH        (16),
        .SCALED_WIDTH (28)
    ) u_phase_angle (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (phase_load),
        .load_second (~candidate_ready),
        .load_x      (phase_load_x),
        .load_y      (phase_load_y),
        .load_angle  (phase_load_angle),
        .load_scaled (28'd0),
        .angle       (phase_angle),
        .scaled      (phase_scaled),
        .negated     ()
    );

    // angle(D) with 5041 * aD + 128 alongside, then angle(H2) less the mean err
    // of its half with (F_acq << 8) + 128 + 1456 * (b2 + mean) alongside
    logic               frequency_load;
    logic signed [16:0] frequency_load_x;
    logic signed [16:0] frequency_load_y;
    logic signed [17:0] frequency_load_angle;
    logic [31:0]        frequency_load_scaled;
    logic signed [17:0] frequency_angle;
    logic [31:0]        frequency_scaled;
    logic               frequency_negated;

    assign frequency_load = candidate_ready | estimate_load;
    assign frequency_load_x = candidate_ready ? product_sum[0] : 17'(second_re);
    assign frequency_load_y = candidate_ready ? product_sum[1] + 17'(candidate_s1_re_local) : 17'(second_im);
    assign frequency_load_angle = candidate_ready ? 18'sd0 : -18'(mean_second);
    assign frequency_load_scaled = candidate_ready ? 32'd128 : {header_frequency, 8'd128};

    tsa_header_angle #(
        .WIDTH (17)
    ) u_frequency_angle (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (frequency_load),
        .load_second (~candidate_ready),
        .load_x      (frequency_load_x),
        .load_y      (frequency_load_y),
        .load_angle  (frequency_load_angle),
        .load_scaled (frequency_load_scaled),
        .angle       (frequency_angle),
        .scaled      (frequency_scaled),
        .negated     (frequency_negated)
    );

    // F_acq and PH(26) plus the coarse rounding offset 2^19:
    // ((phase_base + aS) << 8) + 26 * f24 - ((25 * f24 + 1) >> 1) = ((base << 9) + 27 * f24) >> 1.
    // aD is signed, so 5041 * 65536 comes off the scaled sum when the start
    // negation turned a positive step sum past 32768.
    logic               fine_wrap;
    logic signed [24:0] fine_frequency;
    logic signed [24:0] start_phase;
    logic signed [24:0] start_phase_ahead;
    logic [23:0]        start_frequency;

    assign fine_wrap = frequency_negated & frequency_angle[15];
    assign fine_frequency = 25'($signed(frequency_scaled[31:8]));
    assign start_phase = {phase_base, 9'd0} + {phase_angle[15:0], 9'd0} + (fine_frequency <<< 4)
                       + (fine_frequency <<< 3) + (fine_frequency <<< 1) + fine_frequency
                       - (fine_wrap ? 25'sd1288960 : 25'sd0);
    assign start_frequency = {hyp_step, 8'd0} + frequency_scaled[31:8] - (fine_wrap ? 24'd1290496 : 24'd0);

    // PH(26) + F_acq in the same form, 29 * f24 with twice the frequency terms
    assign start_phase_ahead = {phase_base, 9'd0} + {phase_angle[15:0], 9'd0} + (fine_frequency <<< 4)
                             + (fine_frequency <<< 3) + (fine_frequency <<< 2) + fine_frequency + {hyp_step, 9'd0}
                             - (fine_wrap ? 25'sd3869952 : 25'sd0);

    // F_hdr = F_acq + rnd(1456 * d, 8), where d = b2 - b1 taken as signed, so
    // 1456 * 65536 is taken off or put back when b2 - b1 leaves that range; the
    // scaled angles lack the means, whose difference comes off here, and
    // (b1 << 8) + (d << 7) = (b1 + b2) << 7 with bit 23 turned at such a wrap
    logic signed [17:0] angle_difference;
    logic [16:0]        angle_sum;
    logic               angle_wrap_up;
    logic               angle_wrap_down;
    logic [23:0]        scaled_difference;
    logic [23:0]        scaled_difference_up;
    logic [23:0]        scaled_difference_down;
    logic [23:0]        identifier_frequency;
    logic [23:0]        identifier_offset;
    logic [23:0]        identifier_base;

    assign angle_difference = frequency_angle - phase_angle;
    assign angle_sum = 17'(frequency_angle + phase_angle);
    assign angle_wrap_up = angle_difference > 18'sd32767;
    assign angle_wrap_down = angle_difference < -18'sd32768;
    assign scaled_difference = 24'((frequency_scaled - 32'($signed(phase_scaled)) - 32'(mean_difference_scaled)) >> 8);
    assign scaled_difference_up = 24'((frequency_scaled - 32'($signed(phase_scaled)) - 32'(mean_difference_scaled)
                                       - 32'd95420416) >> 8);
    assign scaled_difference_down = 24'((frequency_scaled - 32'($signed(phase_scaled)) - 32'(mean_difference_scaled)
                                         + 32'd95420416) >> 8);
    assign identifier_frequency = angle_wrap_up ? scaled_difference_up
                                : (angle_wrap_down ? scaled_difference_down : scaled_difference);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_frequency <= 24'd0;
            header_phase <= 24'd0;
        end else begin
            if (stream_start) begin
                header_frequency <= start_frequency;
            end else if (estimate_frequency) begin
                header_frequency <= identifier_frequency;
            end
            // PHI_hdr = P(90) - 90 * F_hdr
            if (identifier_start) begin
                header_phase <= identifier_base - (header_frequency << 5) - (header_frequency << 3)
                              - (header_frequency << 2) - header_frequency - 24'h080000;
            end
        end
    end

    // PHI0 + 45 * F_acq + 2^19 = PH(26) + 2^19 + 19 * F_acq, the part of P(90) + 2^19 known
    // before the second estimate; P(90) + 2^19 = identifier_base + 45 * F_hdr
    always_ff @(posedge clk) begin
        if (phase_done) begin
            identifier_offset <= stream_phase + (header_frequency << 4) + (header_frequency << 1) + header_frequency;
        end
        if (estimate_frequency) begin
            identifier_base <= (identifier_offset + {angle_sum[16:0], 7'd0})
                             ^ {angle_wrap_up | angle_wrap_down, 23'd0};
        end
    end

    // soft value stream state
    logic [1:0] advance;

    assign advance = 2'(active0) + 2'(active1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_identifier <= 1'b0;
            stream_base <= 9'd0;
        end else if (stream_start) begin
            stream_active <= 1'b1;
            stream_identifier <= 1'b0;
            stream_base <= header_position[8:0];
        end else if (identifier_start) begin
            stream_active <= 1'b1;
            stream_identifier <= 1'b1;
        end else if (stream_end) begin
            stream_active <= 1'b0;
        end
    end

    // The phase of the next symbol is kept in a register of its own beside the
    // stream phase, so that no adder lies ahead of the lane-1 coefficient table.
    always_ff @(posedge clk) begin
        if (stream_start) begin
            stream_phase_ahead <= start_phase_ahead[24:1];
        end else if (identifier_start) begin
            stream_phase_ahead <= identifier_base + (header_frequency << 5) + (header_frequency << 3)
                                + (header_frequency << 2) + (header_frequency << 1);
        end else begin
            case (advance)
                2'd1:    stream_phase_ahead <= stream_phase_ahead + header_frequency;
                2'd2:    stream_phase_ahead <= stream_phase_ahead + (header_frequency << 1);
                default: stream_phase_ahead <= stream_phase_ahead;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (stream_start) begin
            stream_phase <= start_phase[24:1];
            scrambler <= 15'h4A3D;
        end else begin
            if (identifier_start) begin
                stream_phase <= identifier_base + (header_frequency << 5) + (header_frequency << 3)
                              + (header_frequency << 2) + header_frequency;
            end else begin
                case (advance)
                    2'd1:    stream_phase <= stream_phase + header_frequency;
                    2'd2:    stream_phase <= stream_phase + (header_frequency << 1);
                    default: stream_phase <= stream_phase;
                endcase
            end
            case (advance)
                2'd1:    scrambler <= {scrambler[13:0], scramble0};
                2'd2:    scrambler <= {scrambler[12:0], scramble0, scrambler[13] ^ scrambler[12]};
                default: scrambler <= scrambler;
            endcase
        end
        if (phase_done) begin
            sof_phase <= stream_phase - (header_frequency << 4) - (header_frequency << 3) - (header_frequency << 1);
        end else if (sof_active) begin
            sof_phase <= sof_phase + header_frequency;
        end
    end

endmodule
