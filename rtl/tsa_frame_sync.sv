module tsa_frame_sync (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic [1:0]             position_valid,
    input  logic [1:0][23:0]       position_index,
    input  logic [1:0][16:0]       position_metric,
    input  logic [1:0]             position_peak,
    input  logic [1:0][1:0]        position_hyp,
    input  logic [1:0][7:0]        position_s0_re,
    input  logic [1:0][7:0]        position_s0_im,
    input  logic [1:0][7:0]        position_s1_re,
    input  logic [1:0][7:0]        position_s1_im,
    input  logic [1:0][15:0]       position_theta,

    input  logic [20:0]            config_sof_threshold,
    input  logic [15:0]            config_hyp_step,
    input  logic [3:0]             config_miss_limit,
    input  logic [7:0]             config_max_slots,

    input  logic                   pls_done,
    input  logic                   pls_valid,
    input  logic                   pls_superframe,
    input  logic [12:0]            pls_length,
    input  logic                   header_done,
    input  logic                   decision_valid,
    input  logic                   decision_selected,

    output logic [20:0]            active_sof_threshold,
    output logic [15:0]            active_hyp_step,
    output logic [7:0]             active_max_slots,

    output logic                   candidate_valid,
    output logic [23:0]            candidate_index,
    output logic [1:0]             candidate_hyp,
    output logic [15:0]            candidate_step,
    output logic [7:0]             candidate_s0_re,
    output logic [7:0]             candidate_s0_im,
    output logic [7:0]             candidate_s1_re,
    output logic [7:0]             candidate_s1_im,
    output logic [15:0]            candidate_theta,

    output logic [1:0]             status_sync_state,
    output logic                   status_superframe_seen,
    output logic [15:0]            status_superframe_count,
    output logic [15:0]            status_superframe_frame
);

    localparam logic [1:0] SEARCH = 2'd0;
    localparam logic [1:0] VERIFY = 2'd1;
    localparam logic [1:0] LOCK = 2'd2;

    // origin of a header accepted at the miss limit, whose code moves nothing
    localparam logic [1:0] LIMIT = 2'd3;

    // after a header is accepted at p, positions p + 1 to p + 255 are passed
    // over, and in SEARCH no peak is taken before that header's decision, so
    // the header path holds one header at a time
    localparam logic [7:0] HEADER_WINDOW = 8'd255;

    logic [1:0]  state;
    logic [7:0]  window;
    logic        predicted_armed;
    logic [23:0] predicted_index;
    logic [3:0]  misses;
    logic        header_pending;
    logic        header_open;
    logic [1:0]  header_state;
    logic [3:0]  active_miss_limit;
    logic [7:0]  max_slots_in_force;

    // A selected header accepted at the miss limit opens a frame that is
    // derotated whatever comes after it, so no peak is taken before its end.
    logic        limit_hold;

    // a new step is in force for the records still in the correlator, so the
    // previous one is handed on for 64 cycles after a change
    logic [15:0] previous_hyp_step;
    logic [5:0]  step_age;

    // records in index order; record 1 sees the state left by record 0
    logic [1:0]  next_state;
    logic [7:0]  next_window;
    logic        next_armed;
    logic [3:0]  next_misses;
    logic        next_hold;
    logic        accept;
    logic        accept_record;
    logic        predicted_seen;
    logic        accept_limit;
    logic [1:0]  accept_state;
    logic [3:0]  miss_limit;

    assign miss_limit = active_miss_limit == 4'd0 ? 4'd1 : active_miss_limit;

    always_comb begin
        next_state = state;
        next_window = window;
        next_armed = predicted_armed;
        next_misses = misses;
        next_hold = limit_hold;
        accept = 1'b0;
        accept_record = 1'b0;
        accept_limit = 1'b0;
        accept_state = state;
        predicted_seen = 1'b0;

        // a decoded code closes the header that was accepted before it
        if (pls_done && header_pending) begin
            if (!pls_valid) begin
                next_state = SEARCH;
            end else if (header_state == SEARCH) begin
                next_state = VERIFY;
                next_armed = 1'b1;
            end else if (header_state == VERIFY) begin
                next_state = LOCK;
                next_misses = 4'd0;
                next_armed = 1'b1;
            end else if (header_state == LOCK) begin
                next_armed = 1'b1;
            end
        end

        for (int j = 0; j < 2; j++) begin
            if (position_valid[j] && accept) begin
                next_window = next_window - 8'd1;
            end else if (position_valid[j]) begin
                if (limit_hold && position_index[j] == predicted_index) begin
                    next_hold = 1'b0;
                end
                if (predicted_armed && position_index[j] == predicted_index) begin
                    predicted_seen = 1'b1;
                    next_armed = 1'b0;
                    if (next_state == LOCK) begin
                        accept = 1'b1;
                        accept_record = 1'(j);
                        accept_state = LOCK;
                        next_misses = {4'd0, position_metric[j]} >= active_sof_threshold ? 4'd0 : misses + 4'd1;
                        if (next_misses >= miss_limit) begin
                            accept_limit = 1'b1;
                            next_state = SEARCH;
                        end
                    end else if ({4'd0, position_metric[j]} >= active_sof_threshold) begin
                        accept = 1'b1;
                        accept_record = 1'(j);
                        accept_state = VERIFY;
                    end else begin
                        next_state = SEARCH;
                    end
                end else if (next_state == SEARCH && position_peak[j] && next_window == 8'd0 && !header_open && !next_hold) begin
                    accept = 1'b1;
                    accept_record = 1'(j);
                    accept_state = SEARCH;
                end
                if (accept) begin
                    next_window = HEADER_WINDOW;
                end else if (next_window != 8'd0) begin
                    next_window = next_window - 8'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEARCH;
            window <= 8'd0;
            predicted_armed <= 1'b0;
            predicted_index <= 24'd0;
            misses <= 4'd0;
            header_pending <= 1'b0;
            header_open <= 1'b0;
            header_state <= SEARCH;
            limit_hold <= 1'b0;
        end else begin
            state <= next_state;
            window <= next_window;
            predicted_armed <= next_armed;
            misses <= next_misses;
            if (pls_done && header_pending && pls_valid) begin
                predicted_index <= candidate_index + 24'(pls_length);
            end
            if (accept) begin
                header_pending <= 1'b1;
                header_state <= accept_limit ? LIMIT : accept_state;
            end else if (pls_done) begin
                header_pending <= 1'b0;
            end
            if (accept) begin
                header_open <= 1'b1;
            end else if (header_done) begin
                header_open <= 1'b0;
            end
            if (pls_done && header_pending && pls_valid && header_state == LIMIT) begin
                limit_hold <= 1'b1;
            end else if (decision_valid && !decision_selected) begin
                limit_hold <= 1'b0;
            end else begin
                limit_hold <= next_hold;
            end
        end
    end

    // candidate for the header collector, and the slot limit that judges its
    // code: the one in force before the predicted position updates it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_index <= 24'd0;
            candidate_hyp <= 2'd0;
            candidate_step <= 16'd0;
            candidate_s0_re <= 8'd0;
            candidate_s0_im <= 8'd0;
            candidate_s1_re <= 8'd0;
            candidate_s1_im <= 8'd0;
            candidate_theta <= 16'd0;
            active_max_slots <= 8'h48;
        end else begin
            candidate_valid <= accept;
            if (accept) begin
                active_max_slots <= max_slots_in_force;
                candidate_index <= position_index[accept_record];
                candidate_hyp <= position_hyp[accept_record];
                candidate_step <= step_age != 6'd0 ? previous_hyp_step : active_hyp_step;
                candidate_s0_re <= position_s0_re[accept_record];
                candidate_s0_im <= position_s0_im[accept_record];
                candidate_s1_re <= position_s1_re[accept_record];
                candidate_s1_im <= position_s1_im[accept_record];
                candidate_theta <= position_theta[accept_record];
            end
        end
    end

    // correlator settings follow the shadows at once in SEARCH, otherwise at
    // the predicted position, whose own threshold test still uses the old value
    logic follow;

    assign follow = state == SEARCH || predicted_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_sof_threshold <= 21'd3600;
            active_hyp_step <= 16'h0400;
            active_miss_limit <= 4'd3;
            max_slots_in_force <= 8'h48;
            previous_hyp_step <= 16'h0400;
            step_age <= 6'd0;
        end else begin
            if (follow) begin
                active_sof_threshold <= config_sof_threshold;
                active_hyp_step <= config_hyp_step;
                active_miss_limit <= config_miss_limit;
                max_slots_in_force <= config_max_slots;
            end
            if (follow && config_hyp_step != active_hyp_step) begin
                previous_hyp_step <= active_hyp_step;
                step_age <= 6'd63;
            end else if (step_age != 6'd0) begin
                step_age <= step_age - 6'd1;
            end
        end
    end

    // superframe count at every decoded frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_superframe_seen <= 1'b0;
            status_superframe_count <= 16'd0;
            status_superframe_frame <= 16'd0;
        end else if (pls_done && header_pending && pls_valid) begin
            if (pls_superframe) begin
                status_superframe_seen <= 1'b1;
                status_superframe_count <= status_superframe_count + 16'd1;
                status_superframe_frame <= 16'd0;
            end else begin
                status_superframe_frame <= status_superframe_frame + 16'd1;
            end
        end
    end

    assign status_sync_state = state;

endmodule
