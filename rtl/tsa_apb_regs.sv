module tsa_apb_regs (
    input  logic         pclk,
    input  logic         apb_rst_n,
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    output logic [20:0]  config_sof_threshold,
    output logic [15:0]  config_hyp_step,
    output logic [3:0]   config_miss_limit,
    output logic [7:0]   config_max_slots,
    output logic [15:0]  config_kp,
    output logic [15:0]  config_kf,
    output logic [15:0]  config_ka,
    output logic [11:0]  config_gain_init,
    output logic [11:0]  config_target,
    output logic [2:0]   config_lock_shift,
    output logic [255:0] config_mask,
    output logic         config_load,
    output logic         config_clear_sticky,
    output logic         config_loaded,

    input  logic [1:0]   status_sync_state,
    input  logic         status_superframe_seen,
    input  logic [15:0]  status_superframe_count,
    input  logic [15:0]  status_superframe_frame,
    input  logic         status_carrier_lock,
    input  logic         status_overflow,
    input  logic [6:0]   status_last_code,
    input  logic [7:0]   status_last_slice,
    input  logic         status_last_selected,
    input  logic [7:0]   status_decision_latency,
    input  logic [15:0]  status_relock,
    input  logic [15:0]  status_phase_error,
    input  logic [23:0]  status_frequency,
    input  logic [11:0]  status_gain,
    input  logic [10:0]  status_age,
    input  logic         event_decoded,
    input  logic         event_delivered,
    input  logic         event_dropped,
    input  logic         event_truncated,
    input  logic         event_invalid,
    input  logic         event_late,
    input  logic         event_decision
);

    localparam logic [31:0] BLOCK_ID = 32'h5453_4131;

    localparam int CONFIG_WORDS = 17;
    localparam int STATUS_WORDS = 13;

    // core link states, encoded so that every move changes one bit
    localparam logic [1:0] LINK_WAIT  = 2'b01;
    localparam logic [1:0] LINK_SEEN  = 2'b11;
    localparam logic [1:0] LINK_READY = 2'b10;

    function automatic logic [31:0] config_fields(int word);
        case (word)
            0:       config_fields = 32'h001F_FFFF;
            1:       config_fields = 32'h0000_FFFF;
            2:       config_fields = 32'h0000_FF0F;
            3, 4, 5: config_fields = 32'h0000_FFFF;
            6, 7:    config_fields = 32'h0000_0FFF;
            8:       config_fields = 32'h0000_0007;
            default: config_fields = 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [31:0] config_reset(int word);
        case (word)
            0:       config_reset = 32'd3600;
            1:       config_reset = 32'h0000_0400;
            2:       config_reset = 32'h0000_4803;
            3:       config_reset = 32'd3072;
            4:       config_reset = 32'd64;
            5:       config_reset = 32'd900;
            6, 7:    config_reset = 32'd1024;
            8:       config_reset = 32'd3;
            default: config_reset = 32'd0;
        endcase
    endfunction

    function automatic logic [9:0] config_address(int word);
        if (word < 9) begin
            config_address = 10'(word + 2);
        end else begin
            config_address = 10'(word + 7);
        end
    endfunction

    typedef struct packed {
        logic        config_loaded;
        logic        overflow;
        logic        carrier_lock;
        logic        superframe_seen;
        logic [1:0]  sync_state;
        logic [15:0] superframe_frame;
        logic [15:0] superframe_count;
        logic [15:0] frames_decoded;
        logic [15:0] frames_delivered;
        logic [15:0] frames_dropped;
        logic [15:0] frames_truncated;
        logic [15:0] headers_invalid;
        logic [15:0] frames_late;
        logic        last_selected;
        logic [7:0]  last_slice;
        logic [6:0]  last_code;
        logic [7:0]  latency_largest;
        logic [7:0]  latency_last;
        logic [15:0] phase_error;
        logic [15:0] relock;
        logic [23:0] frequency;
        logic [10:0] age;
        logic [11:0] gain;
    } status_record_t;

    // pclk side

    logic [CONFIG_WORDS-1:0][31:0] staged_word;
    logic                          commit_toggle;
    logic                          commit_clear;
    logic                          staged_dirty;
    logic                          staged_cleared;
    logic                          apb_closed;
    logic                          link_up;
    logic                          access_enabled;
    logic                          status_echo;
    logic                          status_valid;
    status_record_t                status_copy;
    logic                          pready_q;
    logic                          pslverr_q;
    logic [31:0]                   prdata_q;

    logic [1:0] core_state_apb;
    logic       core_loaded_apb;
    logic       commit_ack_apb;
    logic       status_toggle_apb;

    // core signals read on pclk
    logic [1:0]     link_state;
    logic           commit_ack;
    logic           status_toggle;
    status_record_t status_snapshot;

    tsa_sync #(
        .WIDTH (5)
    ) u_core_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .async_in ({status_toggle, commit_ack, config_loaded, link_state}),
        .sync_out ({status_toggle_apb, commit_ack_apb, core_loaded_apb, core_state_apb})
    );

    // address decode
    logic [9:0]              word_address;
    logic [CONFIG_WORDS-1:0] config_select;
    logic [STATUS_WORDS-1:0] status_select;
    logic                    hit_id;
    logic                    hit_commit;
    logic                    hit_config;
    logic                    hit_status;
    logic                    aligned;

    // an address off a word boundary matches nothing, so it ends in pslverr
    assign aligned = (apb_paddr[1:0] == 2'b00);
    assign word_address = apb_paddr[11:2];
    assign hit_id = aligned & (word_address == 10'd0);
    assign hit_commit = aligned & (word_address == 10'd1);

    for (genvar word = 0; word < CONFIG_WORDS; word++) begin : g_config_select
        assign config_select[word] = aligned & (word_address == config_address(word));
    end

    for (genvar word = 0; word < STATUS_WORDS; word++) begin : g_status_select
        assign status_select[word] = aligned & (word_address == 10'(32 + word));
    end

    assign hit_config = |config_select;
    assign hit_status = |status_select;

    // access control
    logic access_pending;
    logic write_staged;
    logic commit_request;
    logic commit_busy;
    logic access_hold;
    logic access_grant;
    logic access_error;
    logic config_write;
    logic commit_accept;
    logic reload_start;
    logic commit_start;
    logic staged_clear;
    logic core_blocked_apb;

    assign access_pending = apb_psel & ~pready_q;
    assign write_staged = apb_pwrite & (hit_config | hit_commit);
    assign commit_request = apb_pwrite & hit_commit & apb_pstrb[0] & apb_pwdata[0];
    assign commit_busy = link_up & (commit_toggle != commit_ack_apb);

    // a commit while the link is down would be lost if the core still runs on its shadows
    assign access_hold = ~access_enabled
                       | (write_staged & commit_busy)
                       | (commit_request & ~link_up & core_loaded_apb);

    assign access_grant = access_pending & ~access_hold;
    assign access_error = ~(hit_id | hit_commit | hit_config | hit_status)
                        | (apb_pwrite & (hit_id | hit_status))
                        | (~apb_pwrite & hit_status & ~status_valid);

    assign config_write = access_grant & apb_pwrite & hit_config;
    assign commit_accept = access_grant & commit_request;

    // a reload never shares an edge with a staged write, so it loads one consistent set
    assign reload_start = link_up
                        & ~core_loaded_apb
                        & ~commit_busy
                        & ~staged_dirty
                        & ~(access_pending & write_staged);

    assign commit_start = (commit_accept & link_up) | reload_start;

    assign core_blocked_apb = (core_state_apb == LINK_WAIT) | (core_state_apb == LINK_SEEN);
    assign staged_clear = ~staged_cleared & core_blocked_apb;

    // staged registers
    logic [31:0] write_data_low;
    logic [31:0] write_data_high;

    assign write_data_low = apb_pwdata & {32{~staged_clear}};
    assign write_data_high = apb_pwdata | {32{staged_clear}};

    // the staged bits and the commit toggle have no reset, so a load in flight never sees them change,
    // and staged_clear clears them after presetn once the core has stopped loading
    for (genvar word = 0; word < CONFIG_WORDS; word++) begin : g_staged
        localparam logic [31:0] FIELDS = config_fields(word);
        localparam logic [31:0] RESET = config_reset(word);

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            if (FIELDS[8*lane +: 8] != 8'd0) begin : g_used
                logic lane_clock;

                tsa_clock_gate u_gate (
                    .clk         (pclk),
                    .enable      (staged_clear | (config_write & config_select[word] & apb_pstrb[lane])),
                    .test_enable (scan_en),
                    .gated_clk   (lane_clock)
                );

                for (genvar position = 8*lane; position < 8*lane + 8; position++) begin : g_bit
                    if (FIELDS[position]) begin : g_flop
                        logic stored;

                        always_ff @(posedge lane_clock) begin
                            if (RESET[position]) begin
                                stored <= write_data_high[position];
                            end else begin
                                stored <= write_data_low[position];
                            end
                        end

                        assign staged_word[word][position] = stored;
                    end else begin : g_tie
                        assign staged_word[word][position] = 1'b0;
                    end
                end
            end else begin : g_unused
                assign staged_word[word][8*lane +: 8] = 8'd0;
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (staged_clear) begin
            commit_toggle <= 1'b0;
            commit_clear <= 1'b0;
        end else begin
            if (commit_start) begin
                commit_toggle <= ~commit_toggle;
            end
            if (commit_accept) begin
                commit_clear <= apb_pwdata[1];
            end
        end
    end

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            staged_dirty <= 1'b0;
        end else if (config_write & (|apb_pstrb)) begin
            staged_dirty <= 1'b1;
        end else if (commit_accept) begin
            staged_dirty <= 1'b0;
        end
    end

    // link to the core
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            staged_cleared <= 1'b0;
            apb_closed <= 1'b1;
            link_up <= 1'b0;
        end else if (!staged_cleared) begin
            if (core_blocked_apb) begin
                staged_cleared <= 1'b1;
            end
        end else if (apb_closed) begin
            if (core_state_apb == LINK_SEEN) begin
                apb_closed <= 1'b0;
            end
        end else if (!link_up) begin
            if (core_state_apb == LINK_READY) begin
                link_up <= 1'b1;
            end else if (core_state_apb == LINK_WAIT) begin
                apb_closed <= 1'b1;
            end
        end else if (core_state_apb != LINK_READY) begin
            link_up <= 1'b0;
            apb_closed <= 1'b1;
        end
    end

    // access enable after presetn
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            access_enabled <= 1'b0;
        end else if (staged_cleared & (status_valid | (core_state_apb == LINK_WAIT))) begin
            access_enabled <= 1'b1;
        end
    end

    // status copy
    logic status_load;
    logic status_clock;

    // after presetn the core may still be capturing until it has seen the reset, so copies wait for the clear
    assign status_load = (status_toggle_apb != status_echo) & staged_cleared;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            status_echo <= 1'b0;
            status_valid <= 1'b0;
        end else begin
            status_echo <= status_toggle_apb;
            if (core_state_apb == LINK_WAIT) begin
                status_valid <= 1'b0;
            end else if (status_load) begin
                status_valid <= 1'b1;
            end
        end
    end

    tsa_clock_gate u_status_copy_gate (
        .clk         (pclk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (status_clock)
    );

    always_ff @(posedge status_clock) begin
        status_copy <= status_snapshot;
    end

    // read data
    logic [STATUS_WORDS-1:0][31:0] status_word;
    logic [31:0]                   commit_word;
    logic [31:0]                   read_data;

    assign status_word[0] = {26'd0, status_copy.config_loaded, status_copy.overflow, status_copy.carrier_lock,
                             status_copy.superframe_seen, status_copy.sync_state};
    assign status_word[1] = {status_copy.superframe_frame, status_copy.superframe_count};
    assign status_word[2] = {16'd0, status_copy.frames_decoded};
    assign status_word[3] = {16'd0, status_copy.frames_delivered};
    assign status_word[4] = {16'd0, status_copy.frames_dropped};
    assign status_word[5] = {16'd0, status_copy.frames_truncated};
    assign status_word[6] = {16'd0, status_copy.headers_invalid};
    assign status_word[7] = {16'd0, status_copy.frames_late};
    assign status_word[8] = {15'd0, status_copy.last_selected, status_copy.last_slice, 1'b0, status_copy.last_code};
    assign status_word[9] = {16'd0, status_copy.latency_largest, status_copy.latency_last};
    assign status_word[10] = {status_copy.phase_error, status_copy.relock};
    assign status_word[11] = {8'd0, status_copy.frequency};
    assign status_word[12] = {9'd0, status_copy.age, status_copy.gain};

    assign commit_word = {29'd0, link_up & ~core_loaded_apb & staged_dirty, staged_dirty, commit_busy};

    always_comb begin
        read_data = {32{hit_id}} & BLOCK_ID;
        read_data |= {32{hit_commit}} & commit_word;
        for (int word = 0; word < CONFIG_WORDS; word++) begin
            read_data |= {32{config_select[word]}} & staged_word[word];
        end
        for (int word = 0; word < STATUS_WORDS; word++) begin
            read_data |= {32{status_select[word] & status_valid}} & status_word[word];
        end
    end

    // apb response
    logic read_clock;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
        end else if (pready_q) begin
            if (apb_psel && apb_penable) begin
                pready_q <= 1'b0;
                pslverr_q <= 1'b0;
            end
        end else begin
            pready_q <= access_grant;
            pslverr_q <= access_grant & access_error;
        end
    end

    tsa_clock_gate u_read_gate (
        .clk         (pclk),
        .enable      (access_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            prdata_q <= '0;
        end else begin
            prdata_q <= read_data;
        end
    end

    assign apb_pready = pready_q;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata = prdata_q;

    // clk side

    logic apb_closed_core;
    logic apb_closed_delay;
    logic status_echo_sync;
    logic status_echo_core;
    logic commit_toggle_sync;
    logic commit_toggle_core;
    logic commit_seen;
    logic link_active;
    logic load_now;

    tsa_sync #(
        .WIDTH (1)
    ) u_apb_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (apb_closed),
        .sync_out (apb_closed_core)
    );

    // both toggles take one stage more than the reset state, so a change made by presetn is never seen first
    tsa_sync #(
        .WIDTH (2)
    ) u_toggle_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in ({status_echo, commit_toggle}),
        .sync_out ({status_echo_sync, commit_toggle_sync})
    );

    // link state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state <= LINK_WAIT;
            apb_closed_delay <= 1'b1;
        end else begin
            apb_closed_delay <= apb_closed_core;
            case (link_state)
                LINK_WAIT: begin
                    if (apb_closed_core) begin
                        link_state <= LINK_SEEN;
                    end
                end
                LINK_SEEN: begin
                    if (!apb_closed_core && !apb_closed_delay) begin
                        link_state <= LINK_READY;
                    end
                end
                LINK_READY: begin
                    if (apb_closed_core) begin
                        link_state <= LINK_SEEN;
                    end
                end
                default: begin
                    link_state <= LINK_WAIT;
                end
            endcase
        end
    end

    // third stage of both toggles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_echo_core <= 1'b0;
            commit_toggle_core <= 1'b0;
        end else begin
            status_echo_core <= status_echo_sync;
            commit_toggle_core <= commit_toggle_sync;
        end
    end

    // commit and reload
    assign link_active = (link_state == LINK_READY) & ~apb_closed_core;
    assign load_now = link_active & (commit_toggle_core != commit_seen);

    // the acknowledge trails config_loaded by a cycle, so pclk never sees it first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_seen <= 1'b0;
            commit_ack <= 1'b0;
            config_load <= 1'b0;
            config_clear_sticky <= 1'b0;
            config_loaded <= 1'b0;
        end else begin
            commit_seen <= commit_toggle_core;
            commit_ack <= commit_seen;
            config_load <= load_now;
            config_clear_sticky <= load_now & commit_clear;
            config_loaded <= config_loaded | load_now;
        end
    end

    // shadow registers
    localparam logic [31:0] SYNC_CTRL_RESET = config_reset(2);

    logic settings_clock;
    logic mask_clock;

    tsa_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (load_now),
        .test_enable (scan_en),
        .gated_clk   (settings_clock)
    );

    tsa_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (load_now),
        .test_enable (scan_en),
        .gated_clk   (mask_clock)
    );

    always_ff @(posedge settings_clock or negedge rst_n) begin
        if (!rst_n) begin
            config_sof_threshold <= 21'(config_reset(0));
            config_hyp_step <= 16'(config_reset(1));
            config_miss_limit <= SYNC_CTRL_RESET[3:0];
            config_max_slots <= SYNC_CTRL_RESET[15:8];
            config_kp <= 16'(config_reset(3));
            config_kf <= 16'(config_reset(4));
            config_ka <= 16'(config_reset(5));
            config_gain_init <= 12'(config_reset(6));
            config_target <= 12'(config_reset(7));
            config_lock_shift <= 3'(config_reset(8));
        end else begin
            config_sof_threshold <= staged_word[0][20:0];
            config_hyp_step <= staged_word[1][15:0];
            config_miss_limit <= staged_word[2][3:0];
            config_max_slots <= staged_word[2][15:8];
            config_kp <= staged_word[3][15:0];
            config_kf <= staged_word[4][15:0];
            config_ka <= staged_word[5][15:0];
            config_gain_init <= staged_word[6][11:0];
            config_target <= staged_word[7][11:0];
            config_lock_shift <= staged_word[8][2:0];
        end
    end

    always_ff @(posedge mask_clock or negedge rst_n) begin
        if (!rst_n) begin
            config_mask <= '0;
        end else begin
            config_mask <= staged_word[CONFIG_WORDS-1:9];
        end
    end

    // counters
    logic [15:0] frames_decoded;
    logic [15:0] frames_delivered;
    logic [15:0] frames_dropped;
    logic [15:0] frames_truncated;
    logic [15:0] headers_invalid;
    logic [15:0] frames_late;
    logic [7:0]  latency_largest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_decoded <= '0;
            frames_delivered <= '0;
            frames_dropped <= '0;
            frames_truncated <= '0;
            headers_invalid <= '0;
            frames_late <= '0;
            latency_largest <= '0;
        end else begin
            if (event_decoded) begin
                frames_decoded <= frames_decoded + 16'd1;
            end
            if (event_delivered) begin
                frames_delivered <= frames_delivered + 16'd1;
            end
            if (event_dropped) begin
                frames_dropped <= frames_dropped + 16'd1;
            end
            if (event_truncated) begin
                frames_truncated <= frames_truncated + 16'd1;
            end
            if (event_invalid) begin
                headers_invalid <= headers_invalid + 16'd1;
            end
            if (event_late) begin
                frames_late <= frames_late + 16'd1;
            end
            if (event_decision && status_decision_latency > latency_largest) begin
                latency_largest <= status_decision_latency;
            end
        end
    end

    // status snapshot
    logic status_capture;
    logic snapshot_clock;

    // captures stop while either side recovers from a reset, because pclk may still be copying the snapshot
    assign status_capture = link_active & (status_echo_core == status_toggle);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_toggle <= 1'b0;
        end else if (status_capture) begin
            status_toggle <= ~status_toggle;
        end
    end

    tsa_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (status_capture),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        status_snapshot.config_loaded <= config_loaded;
        status_snapshot.overflow <= status_overflow;
        status_snapshot.carrier_lock <= status_carrier_lock;
        status_snapshot.superframe_seen <= status_superframe_seen;
        status_snapshot.sync_state <= status_sync_state;
        status_snapshot.superframe_frame <= status_superframe_frame;
        status_snapshot.superframe_count <= status_superframe_count;
        status_snapshot.frames_decoded <= frames_decoded;
        status_snapshot.frames_delivered <= frames_delivered;
        status_snapshot.frames_dropped <= frames_dropped;
        status_snapshot.frames_truncated <= frames_truncated;
        status_snapshot.headers_invalid <= headers_invalid;
        status_snapshot.frames_late <= frames_late;
        status_snapshot.last_selected <= status_last_selected;
        status_snapshot.last_slice <= status_last_slice;
        status_snapshot.last_code <= status_last_code;
        status_snapshot.latency_largest <= latency_largest;
        status_snapshot.latency_last <= status_decision_latency;
        status_snapshot.phase_error <= status_phase_error;
        status_snapshot.relock <= status_relock;
        status_snapshot.frequency <= status_frequency;
        status_snapshot.age <= status_age;
        status_snapshot.gain <= status_gain;
    end

endmodule
