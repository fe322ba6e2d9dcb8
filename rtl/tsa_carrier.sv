module tsa_carrier (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [47:0]          replay_out_data,
    input  logic [1:0][15:0]     carrier_phase,
    input  logic [1:0][12:0][5:0] carrier_index,
    input  logic [1:0][11:0]     carrier_gain,
    input  logic [1:0]           carrier_valid,
    input  logic [1:0]           carrier_first,
    input  logic [1:0]           carrier_last,
    input  logic [1:0]           carrier_odd,
    input  logic [14:0]          carrier_user,
    output logic [1:0]           symbol_valid,
    output logic [1:0][23:0]     symbol_data,
    output logic [1:0]           symbol_first,
    output logic [1:0]           symbol_last,
    output logic [1:0]           symbol_odd,
    output logic [1:0][14:0]     symbol_user
);

    logic [1:0][23:0] symbol_data_next;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane

        // transport
        logic [23:0] transport_first;
        logic [23:0] transport_second;

        always_ff @(posedge clk) begin
            transport_first <= replay_out_data[24 * lane +: 24];
            transport_second <= transport_first;
        end

        // sine and cosine, first stage: table and slope product
        // The cosine table reads entry 64 - i. Each table is read in seven
        // parts of its bits, each from its own copy of the index, since one
        // index drives up to 55 gates of a whole table.
        localparam logic [6:0][12:0] BASE_PART = {13'h0000, 13'h0000, 13'h0000, 13'h0007, 13'h0038, 13'h01c0, 13'h1e00};
        localparam logic [6:0][7:0] SLOPE_PART = {8'h03, 8'h0c, 8'hf0, 8'h00, 8'h00, 8'h00, 8'h00};

        logic [15:0] phase;
        logic [6:0][5:0] sine_index;
        logic [6:0][5:0] cosine_index;
        logic [6:0][12:0] sine_base_part;
        logic [6:0][7:0]  sine_slope_part;
        logic [6:0][12:0] cosine_base_part;
        logic [6:0][7:0]  cosine_slope_part;
        logic [12:0] sine_base;
        logic [7:0]  sine_slope;
        logic [12:0] cosine_base;
        logic [7:0]  cosine_slope;

        assign phase = carrier_phase[lane];
        assign sine_index = {carrier_index[lane][5:0], phase[13:8]};
        assign cosine_index = carrier_index[lane][12:6];

        for (genvar part = 0; part < 7; part++) begin : g_part
            tsa_sincos_rom u_sine_rom (
                .index  (sine_index[part]),
                .mirror (1'b0),
                .base   (sine_base_part[part]),
                .slope  (sine_slope_part[part])
            );

            tsa_sincos_rom u_cosine_rom (
                .index  (cosine_index[part]),
                .mirror (1'b1),
                .base   (cosine_base_part[part]),
                .slope  (cosine_slope_part[part])
            );
        end

        always_comb begin
            sine_base = 13'd0;
            sine_slope = 8'd0;
            cosine_base = 13'd0;
            cosine_slope = 8'd0;
            for (int part = 0; part < 7; part++) begin
                sine_base |= sine_base_part[part] & BASE_PART[part];
                sine_slope |= sine_slope_part[part] & SLOPE_PART[part];
                cosine_base |= cosine_base_part[part] & BASE_PART[part];
                cosine_slope |= cosine_slope_part[part] & SLOPE_PART[part];
            end
        end

        // Both roundings are folded into one sum with the table value. The cosine
        // part subtracts, so its constant is 127 rather than 128.
        logic [13:0] sine_magnitude;
        logic [12:0] cosine_magnitude;
        (* keep *) logic sine_swap_low;
        (* keep *) logic sine_swap_high;
        (* keep *) logic cosine_swap_low;
        (* keep *) logic cosine_swap_high;
        logic            sine_negate;
        logic            cosine_negate;

        always_ff @(posedge clk) begin
            sine_magnitude <= 14'(({1'b0, sine_base, 8'd128} + 22'(phase[7:0] * sine_slope)) >> 8);
            cosine_magnitude <= 13'(({1'b0, cosine_base, 8'd127} - 22'(phase[7:0] * cosine_slope)) >> 8);
            sine_swap_low <= phase[14];
            sine_swap_high <= phase[14];
            cosine_swap_low <= phase[14];
            cosine_swap_high <= phase[14];
            sine_negate <= phase[15];
            cosine_negate <= phase[15] ^ phase[14];
        end

        // sine and cosine, second stage: clamp and quadrant
        // The cosine part never leaves 1 to 8191 and the sine part never drops
        // below 0, so only the sine needs its upper clamp.
        logic [12:0] sine_clamped;
        logic [13:0] sine_value;
        logic [13:0] cosine_value;

        always_comb begin
            sine_clamped = sine_magnitude[13] ? 13'd8191 : sine_magnitude[12:0];
            sine_value[13] = 1'b0;
            sine_value[12:7] = sine_swap_high ? cosine_magnitude[12:7] : sine_clamped[12:7];
            sine_value[6:0] = sine_swap_low ? cosine_magnitude[6:0] : sine_clamped[6:0];
            cosine_value[13] = 1'b0;
            cosine_value[12:7] = cosine_swap_high ? sine_clamped[12:7] : cosine_magnitude[12:7];
            cosine_value[6:0] = cosine_swap_low ? sine_clamped[6:0] : cosine_magnitude[6:0];
            if (sine_negate) begin
                sine_value = -sine_value;
            end
            if (cosine_negate) begin
                cosine_value = -cosine_value;
            end
        end

        // operands, one register per product on each half of the rotor
        (* keep *) logic [11:0] ic_low_sample;
        (* keep *) logic [11:0] ic_high_sample;
        (* keep *) logic [11:0] qs_low_sample;
        (* keep *) logic [11:0] qs_high_sample;
        (* keep *) logic [11:0] qc_low_sample;
        (* keep *) logic [11:0] qc_high_sample;
        (* keep *) logic [11:0] is_low_sample;
        (* keep *) logic [11:0] is_high_sample;
        (* keep *) logic [13:0] ic_cosine;
        (* keep *) logic [13:0] qs_sine;
        (* keep *) logic [13:0] qc_cosine;
        (* keep *) logic [13:0] is_sine;

        always_ff @(posedge clk) begin
            ic_low_sample <= transport_second[11:0];
            ic_high_sample <= transport_second[11:0];
            is_low_sample <= transport_second[11:0];
            is_high_sample <= transport_second[11:0];
            qs_low_sample <= transport_second[23:12];
            qs_high_sample <= transport_second[23:12];
            qc_low_sample <= transport_second[23:12];
            qc_high_sample <= transport_second[23:12];
            ic_cosine <= cosine_value;
            qc_cosine <= cosine_value;
            qs_sine <= sine_value;
            is_sine <= sine_value;
        end

        // complex multiply, first stage: products on 7-bit halves of the rotor,
        // summed per half
        logic [19:0] real_low;
        logic [19:0] real_high;
        logic [19:0] imag_low;
        logic [19:0] imag_high;

        always_ff @(posedge clk) begin
            real_low <= 20'($signed(ic_low_sample) * $signed({1'b0, ic_cosine[6:0]}))
                + 20'($signed(qs_low_sample) * $signed({1'b0, qs_sine[6:0]}));
            real_high <= 20'($signed(ic_high_sample) * $signed(ic_cosine[13:7]))
                + 20'($signed(qs_high_sample) * $signed(qs_sine[13:7]));
            imag_low <= 20'($signed(qc_low_sample) * $signed({1'b0, qc_cosine[6:0]}))
                - 20'($signed(is_low_sample) * $signed({1'b0, is_sine[6:0]}));
            imag_high <= 20'($signed(qc_high_sample) * $signed(qc_cosine[13:7]))
                - 20'($signed(is_high_sample) * $signed(is_sine[13:7]));
        end

        // complex multiply, second stage: full sums, kept from bit 12
        logic [14:0] real_sum;
        logic [14:0] imag_sum;

        always_ff @(posedge clk) begin
            real_sum <= 15'(({real_high, 7'd0} + 27'($signed(real_low))) >> 12);
            imag_sum <= 15'(({imag_high, 7'd0} + 27'($signed(imag_low))) >> 12);
        end

        // complex multiply, third stage: round half up
        logic [13:0] real_scaled;
        logic [13:0] imag_scaled;

        always_ff @(posedge clk) begin
            real_scaled <= 14'((real_sum + 15'd1) >> 1);
            imag_scaled <= 14'((imag_sum + 15'd1) >> 1);
        end

        // gain, carried beside the rotation
        logic [4:0][11:0] gain_delay;

        always_ff @(posedge clk) begin
            gain_delay <= {gain_delay[3:0], carrier_gain[lane]};
        end

        // saturate the rotated symbol, and one gain register per multiplier
        logic [11:0] rotated_real;
        logic [11:0] rotated_imag;
        (* keep *) logic [11:0] real_gain;
        (* keep *) logic [11:0] imag_gain;

        always_ff @(posedge clk) begin
            rotated_real <= saturate(real_scaled);
            rotated_imag <= saturate(imag_scaled);
            real_gain <= gain_delay[4];
            imag_gain <= gain_delay[4];
        end

        // gain multiply, first stage: products on 6-bit halves of the gain
        logic [17:0] real_part_low;
        logic [17:0] real_part_high;
        logic [17:0] imag_part_low;
        logic [17:0] imag_part_high;

        always_ff @(posedge clk) begin
            real_part_low <= 18'($signed(rotated_real) * $signed({1'b0, real_gain[5:0]}));
            real_part_high <= 18'($signed(rotated_real) * $signed({1'b0, real_gain[11:6]}));
            imag_part_low <= 18'($signed(rotated_imag) * $signed({1'b0, imag_gain[5:0]}));
            imag_part_high <= 18'($signed(rotated_imag) * $signed({1'b0, imag_gain[11:6]}));
        end

        // gain multiply, second stage: full product, kept from bit 9
        logic [14:0] real_gained;
        logic [14:0] imag_gained;

        always_ff @(posedge clk) begin
            real_gained <= 15'(({real_part_high, 6'd0} + 24'($signed(real_part_low))) >> 9);
            imag_gained <= 15'(({imag_part_high, 6'd0} + 24'($signed(imag_part_low))) >> 9);
        end

        // gain multiply, third stage: round half up
        logic [13:0] real_product;
        logic [13:0] imag_product;

        always_ff @(posedge clk) begin
            real_product <= 14'((real_gained + 15'd1) >> 1);
            imag_product <= 14'((imag_gained + 15'd1) >> 1);
        end

        // saturate, then transport to the egress
        logic [23:0] scaled;
        logic [23:0] scaled_delay;

        always_ff @(posedge clk) begin
            scaled <= {saturate(imag_product), saturate(real_product)};
            scaled_delay <= scaled;
        end

        assign symbol_data_next[lane] = scaled_delay;

    end

    always_ff @(posedge clk) begin
        symbol_data <= symbol_data_next;
    end

    // symbol flags
    logic [10:0][1:0] valid_delay;
    (* keep *) logic [10:0][1:0] first_delay;
    logic [10:0][1:0] last_delay;
    logic [10:0][1:0] odd_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            first_delay <= '0;
            last_delay <= '0;
            odd_delay <= '0;
            symbol_valid <= '0;
            symbol_first <= '0;
            symbol_last <= '0;
            symbol_odd <= '0;
        end else begin
            valid_delay <= {valid_delay[9:0], carrier_valid};
            first_delay <= {first_delay[9:0], carrier_first};
            last_delay <= {last_delay[9:0], carrier_last};
            odd_delay <= {odd_delay[9:0], carrier_odd};
            symbol_valid <= valid_delay[10];
            symbol_first <= first_delay[10];
            symbol_last <= last_delay[10];
            symbol_odd <= odd_delay[10];
        end
    end

    // The loops change carrier_user only at a frame start, and frames last far longer
    // than this pipeline, so it still holds a frame's value when its first symbol
    // arrives here. Lane 1 keeps the frame of the previous beat.
    (* keep *) logic user_low0;
    (* keep *) logic user_high0;
    (* keep *) logic user_low1;
    (* keep *) logic user_high1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            user_low0 <= 1'b0;
            user_high0 <= 1'b0;
            user_low1 <= 1'b0;
            user_high1 <= 1'b0;
            symbol_user <= '0;
        end else begin
            user_low0 <= first_delay[9][0];
            user_high0 <= first_delay[9][0];
            user_low1 <= |first_delay[9];
            user_high1 <= |first_delay[9];
            symbol_user[0][7:0] <= user_low0 ? carrier_user[7:0] : symbol_user[1][7:0];
            symbol_user[0][14:8] <= user_high0 ? carrier_user[14:8] : symbol_user[1][14:8];
            symbol_user[1][7:0] <= user_low1 ? carrier_user[7:0] : symbol_user[1][7:0];
            symbol_user[1][14:8] <= user_high1 ? carrier_user[14:8] : symbol_user[1][14:8];
        end
    end

    function automatic logic [11:0] saturate(input logic [13:0] value);
        if (value[13] && !(&value[12:11])) begin
            return 12'h800;
        end
        if (!value[13] && (|value[12:11])) begin
            return 12'h7ff;
        end
        return value[11:0];
    endfunction

endmodule
