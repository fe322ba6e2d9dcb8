module tatoosh_tsa #(
    parameter int N_HYP = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [47:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tkeep,
    input  logic        s_axis_tvalid,

    output logic [47:0] m_axis_tdata,
    output logic [1:0]  m_axis_tkeep,
    output logic [14:0] m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // resets
    logic core_rst_n;
    logic apb_rst_n;

    tsa_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    tsa_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .async_rst_n (presetn),
        .test_mode   (test_mode),
        .rst_n       (apb_rst_n)
    );

    // scan chains are stitched after placement
    assign scan_out = '0;

    // configuration shadows
    logic [20:0]  config_sof_threshold;
    logic [15:0]  config_hyp_step;
    logic [3:0]   config_miss_limit;
    logic [7:0]   config_max_slots;
    logic [15:0]  config_kp;
    logic [15:0]  config_kf;
    logic [15:0]  config_ka;
    logic [11:0]  config_gain_init;
    logic [11:0]  config_target;
    logic [2:0]   config_lock_shift;
    logic [255:0] config_mask;
    logic         config_load;
    logic         config_clear_sticky;
    logic         config_loaded;

    // status and events
    logic [1:0]   status_sync_state;
    logic         status_superframe_seen;
    logic [15:0]  status_superframe_count;
    logic [15:0]  status_superframe_frame;
    logic         status_carrier_lock;
    logic         status_overflow;
    logic [6:0]   status_last_code;
    logic [7:0]   status_last_slice;
    logic         status_last_selected;
    logic [7:0]   status_decision_latency;
    logic [15:0]  status_relock;
    logic [15:0]  status_phase_error;
    logic [23:0]  status_frequency;
    logic [11:0]  status_gain;
    logic [10:0]  status_age;
    logic         event_decoded;
    logic         event_delivered;
    logic         event_dropped;
    logic         event_truncated;
    logic         event_invalid;
    logic         event_late;
    logic         event_decision;

    // input fan-out
    logic [47:0] replay_data;
    logic [1:0]  replay_keep;
    logic [47:0] rotator_data;
    logic [1:0]  rotator_keep;
    logic [23:0] rotator_index;
    logic [47:0] header_data;
    logic [1:0]  header_keep;
    logic [23:0] header_index;

    tsa_input u_input (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tvalid (s_axis_tvalid),
        .replay_data   (replay_data),
        .replay_keep   (replay_keep),
        .rotator_data  (rotator_data),
        .rotator_keep  (rotator_keep),
        .rotator_index (rotator_index),
        .header_data   (header_data),
        .header_keep   (header_keep),
        .header_index  (header_index)
    );

    // hypothesis rotation and correlation
    localparam int SHIFT_COPIES = 26 * N_HYP + 3;

    logic [15:0]             active_hyp_step;
    logic [20:0]             active_sof_threshold;
    logic [7:0]              active_max_slots;
    logic [N_HYP-1:0][7:0]   rotated_new;
    logic [N_HYP-1:0][7:0]   rotated_old;
    logic                    rotated_any;
    logic [SHIFT_COPIES-1:0] rotated_two;
    logic                    rotated_blank_new;
    logic                    rotated_blank_old;
    logic [15:0]             rotated_start_new;
    logic [15:0]             rotated_start_old;

    tsa_hyp_rotator #(
        .N_HYP (N_HYP)
    ) u_hyp_rotator (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .rotator_data      (rotator_data),
        .rotator_keep      (rotator_keep),
        .rotator_index     (rotator_index),
        .active_hyp_step   (active_hyp_step),
        .rotated_new       (rotated_new),
        .rotated_old       (rotated_old),
        .rotated_any       (rotated_any),
        .rotated_two       (rotated_two),
        .rotated_blank_new (rotated_blank_new),
        .rotated_blank_old (rotated_blank_old),
        .rotated_start_new (rotated_start_new),
        .rotated_start_old (rotated_start_old)
    );

    logic [1:0]       position_valid;
    logic [1:0][23:0] position_index;
    logic [1:0][16:0] position_metric;
    logic [1:0]       position_peak;
    logic [1:0][1:0]  position_hyp;
    logic [1:0][7:0]  position_s0_re;
    logic [1:0][7:0]  position_s0_im;
    logic [1:0][7:0]  position_s1_re;
    logic [1:0][7:0]  position_s1_im;
    logic [1:0][15:0] position_theta;

    tsa_correlator #(
        .N_HYP (N_HYP)
    ) u_correlator (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .rotated_new          (rotated_new),
        .rotated_old          (rotated_old),
        .rotated_any          (rotated_any),
        .rotated_two          (rotated_two),
        .rotated_blank_new    (rotated_blank_new),
        .rotated_blank_old    (rotated_blank_old),
        .rotated_start_new    (rotated_start_new),
        .rotated_start_old    (rotated_start_old),
        .active_sof_threshold (active_sof_threshold),
        .position_valid       (position_valid),
        .position_index       (position_index),
        .position_metric      (position_metric),
        .position_peak        (position_peak),
        .position_hyp         (position_hyp),
        .position_s0_re       (position_s0_re),
        .position_s0_im       (position_s0_im),
        .position_s1_re       (position_s1_re),
        .position_s1_im       (position_s1_im),
        .position_theta       (position_theta)
    );

    // frame synchronisation and header
    logic        pls_done;
    logic        pls_valid;
    logic [6:0]  pls_code;
    logic [12:0] pls_length;
    logic [13:0] pls_magnitude;
    logic        header_done;
    logic        decision_valid;
    logic        decision_selected;
    logic        candidate_valid;
    logic [23:0] candidate_index;
    logic [1:0]  candidate_hyp;
    logic [15:0] candidate_step;
    logic [7:0]  candidate_s0_re;
    logic [7:0]  candidate_s0_im;
    logic [7:0]  candidate_s1_re;
    logic [7:0]  candidate_s1_im;
    logic [15:0] candidate_theta;

    tsa_frame_sync u_frame_sync (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .position_valid          (position_valid),
        .position_index          (position_index),
        .position_metric         (position_metric),
        .position_peak           (position_peak),
        .position_hyp            (position_hyp),
        .position_s0_re          (position_s0_re),
        .position_s0_im          (position_s0_im),
        .position_s1_re          (position_s1_re),
        .position_s1_im          (position_s1_im),
        .position_theta          (position_theta),
        .config_sof_threshold    (config_sof_threshold),
        .config_hyp_step         (config_hyp_step),
        .config_miss_limit       (config_miss_limit),
        .config_max_slots        (config_max_slots),
        .pls_done                (pls_done),
        .pls_valid               (pls_valid),
        .pls_superframe          (pls_code[6]),
        .pls_length              (pls_length),
        .header_done             (header_done),
        .decision_valid          (decision_valid),
        .decision_selected       (decision_selected),
        .active_sof_threshold    (active_sof_threshold),
        .active_hyp_step         (active_hyp_step),
        .active_max_slots        (active_max_slots),
        .candidate_valid         (candidate_valid),
        .candidate_index         (candidate_index),
        .candidate_hyp           (candidate_hyp),
        .candidate_step          (candidate_step),
        .candidate_s0_re         (candidate_s0_re),
        .candidate_s0_im         (candidate_s0_im),
        .candidate_s1_re         (candidate_s1_re),
        .candidate_s1_im         (candidate_s1_im),
        .candidate_theta         (candidate_theta),
        .status_sync_state       (status_sync_state),
        .status_superframe_seen  (status_superframe_seen),
        .status_superframe_count (status_superframe_count),
        .status_superframe_frame (status_superframe_frame)
    );

    logic              pair_valid;
    logic [6:0]        pair_index;
    logic signed [8:0] pair_sum;
    logic signed [8:0] pair_difference;
    logic              header_last_sampled;
    logic [23:0]       header_position;
    logic [23:0]       header_phase;
    logic [23:0]       header_frequency;

    tsa_header_collect #(
        .N_HYP (N_HYP)
    ) u_header_collect (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .header_data         (header_data),
        .header_keep         (header_keep),
        .header_index        (header_index),
        .candidate_valid     (candidate_valid),
        .candidate_index     (candidate_index),
        .candidate_hyp       (candidate_hyp),
        .candidate_step      (candidate_step),
        .candidate_s0_re     (candidate_s0_re),
        .candidate_s0_im     (candidate_s0_im),
        .candidate_s1_re     (candidate_s1_re),
        .candidate_s1_im     (candidate_s1_im),
        .candidate_theta     (candidate_theta),
        .pls_done            (pls_done),
        .pls_code            (pls_code),
        .pls_magnitude       (pls_magnitude),
        .pair_valid          (pair_valid),
        .pair_index          (pair_index),
        .pair_sum            (pair_sum),
        .pair_difference     (pair_difference),
        .header_last_sampled (header_last_sampled),
        .header_position     (header_position),
        .header_phase        (header_phase),
        .header_frequency    (header_frequency)
    );

    logic [23:0] decision_index;
    logic [12:0] decision_length;
    logic [6:0]  decision_code;
    logic [7:0]  decision_slice;
    logic [23:0] decision_phase;
    logic [23:0] decision_frequency;

    tsa_slice_decoder u_slice_decoder (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .pair_valid              (pair_valid),
        .pair_index              (pair_index),
        .pair_sum                (pair_sum),
        .pair_difference         (pair_difference),
        .header_last_sampled     (header_last_sampled),
        .header_position         (header_position),
        .header_phase            (header_phase),
        .header_frequency        (header_frequency),
        .active_max_slots        (active_max_slots),
        .config_mask             (config_mask),
        .config_loaded           (config_loaded),
        .pls_done                (pls_done),
        .pls_valid               (pls_valid),
        .pls_code                (pls_code),
        .pls_length              (pls_length),
        .pls_magnitude           (pls_magnitude),
        .header_done             (header_done),
        .decision_valid          (decision_valid),
        .decision_index          (decision_index),
        .decision_length         (decision_length),
        .decision_code           (decision_code),
        .decision_slice          (decision_slice),
        .decision_selected       (decision_selected),
        .decision_phase          (decision_phase),
        .decision_frequency      (decision_frequency),
        .status_last_code        (status_last_code),
        .status_last_slice       (status_last_slice),
        .status_last_selected    (status_last_selected),
        .status_decision_latency (status_decision_latency),
        .event_decoded           (event_decoded),
        .event_invalid           (event_invalid),
        .event_decision          (event_decision)
    );

    // replay, context, loops and carrier
    logic [47:0] replay_out_data;
    logic [1:0]  replay_out_keep;

    tsa_replay u_replay (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .replay_data     (replay_data),
        .replay_keep     (replay_keep),
        .replay_out_data (replay_out_data),
        .replay_out_keep (replay_out_keep)
    );

    logic        context_request;
    logic [7:0]  context_slice;
    logic        context_ready;
    logic        context_valid;
    logic [63:0] context_word;
    logic        writeback_valid;
    logic [7:0]  writeback_slice;
    logic [63:0] writeback_word;

    tsa_context u_context (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .context_request (context_request),
        .context_slice   (context_slice),
        .writeback_valid (writeback_valid),
        .writeback_slice (writeback_slice),
        .writeback_word  (writeback_word),
        .context_ready   (context_ready),
        .context_valid   (context_valid),
        .context_word    (context_word)
    );

    logic [1:0][15:0] carrier_phase;
    logic [1:0][12:0][5:0] carrier_index;
    logic [1:0][11:0] carrier_gain;
    logic [1:0]       carrier_valid;
    logic [1:0]       carrier_first;
    logic [1:0]       carrier_last;
    logic [1:0]       carrier_odd;
    logic [14:0]      carrier_user;
    logic [1:0]       symbol_valid;
    logic [1:0][23:0] symbol_data;
    logic [1:0]       symbol_first;
    logic [1:0]       symbol_last;
    logic [1:0]       symbol_odd;
    logic [1:0][14:0] symbol_user;

    tsa_loops u_loops (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .replay_out_keep     (replay_out_keep),
        .decision_valid      (decision_valid),
        .decision_index      (decision_index),
        .decision_length     (decision_length),
        .decision_code       (decision_code),
        .decision_slice      (decision_slice),
        .decision_selected   (decision_selected),
        .decision_phase      (decision_phase),
        .decision_frequency  (decision_frequency),
        .config_kp           (config_kp),
        .config_kf           (config_kf),
        .config_ka           (config_ka),
        .config_gain_init    (config_gain_init),
        .config_target       (config_target),
        .config_lock_shift   (config_lock_shift),
        .symbol_data         (symbol_data),
        .context_ready       (context_ready),
        .context_valid       (context_valid),
        .context_word        (context_word),
        .context_request     (context_request),
        .context_slice       (context_slice),
        .writeback_valid     (writeback_valid),
        .writeback_slice     (writeback_slice),
        .writeback_word      (writeback_word),
        .carrier_phase       (carrier_phase),
        .carrier_index       (carrier_index),
        .carrier_gain        (carrier_gain),
        .carrier_valid       (carrier_valid),
        .carrier_first       (carrier_first),
        .carrier_last        (carrier_last),
        .carrier_odd         (carrier_odd),
        .carrier_user        (carrier_user),
        .status_carrier_lock (status_carrier_lock),
        .status_relock       (status_relock),
        .status_phase_error  (status_phase_error),
        .status_frequency    (status_frequency),
        .status_gain         (status_gain),
        .status_age          (status_age),
        .event_late          (event_late)
    );

    tsa_carrier u_carrier (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .replay_out_data (replay_out_data),
        .carrier_phase   (carrier_phase),
        .carrier_index   (carrier_index),
        .carrier_gain    (carrier_gain),
        .carrier_valid   (carrier_valid),
        .carrier_first   (carrier_first),
        .carrier_last    (carrier_last),
        .carrier_odd     (carrier_odd),
        .carrier_user    (carrier_user),
        .symbol_valid    (symbol_valid),
        .symbol_data     (symbol_data),
        .symbol_first    (symbol_first),
        .symbol_last     (symbol_last),
        .symbol_odd      (symbol_odd),
        .symbol_user     (symbol_user)
    );

    // egress
    tsa_egress u_egress (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .symbol_valid        (symbol_valid),
        .symbol_data         (symbol_data),
        .symbol_first        (symbol_first),
        .symbol_last         (symbol_last),
        .symbol_odd          (symbol_odd),
        .symbol_user         (symbol_user),
        .config_clear_sticky (config_clear_sticky),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tkeep        (m_axis_tkeep),
        .m_axis_tuser        (m_axis_tuser),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready),
        .status_overflow     (status_overflow),
        .event_delivered     (event_delivered),
        .event_dropped       (event_dropped),
        .event_truncated     (event_truncated)
    );

    // control port
    tsa_apb_regs u_apb_regs (
        .pclk                    (pclk),
        .apb_rst_n               (apb_rst_n),
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .apb_psel                (apb_psel),
        .apb_penable             (apb_penable),
        .apb_pwrite              (apb_pwrite),
        .apb_paddr               (apb_paddr),
        .apb_pwdata              (apb_pwdata),
        .apb_pstrb               (apb_pstrb),
        .apb_prdata              (apb_prdata),
        .apb_pready              (apb_pready),
        .apb_pslverr             (apb_pslverr),
        .config_sof_threshold    (config_sof_threshold),
        .config_hyp_step         (config_hyp_step),
        .config_miss_limit       (config_miss_limit),
        .config_max_slots        (config_max_slots),
        .config_kp               (config_kp),
        .config_kf               (config_kf),
        .config_ka               (config_ka),
        .config_gain_init        (config_gain_init),
        .config_target           (config_target),
        .config_lock_shift       (config_lock_shift),
        .config_mask             (config_mask),
        .config_load             (config_load),
        .config_clear_sticky     (config_clear_sticky),
        .config_loaded           (config_loaded),
        .status_sync_state       (status_sync_state),
        .status_superframe_seen  (status_superframe_seen),
        .status_superframe_count (status_superframe_count),
        .status_superframe_frame (status_superframe_frame),
        .status_carrier_lock     (status_carrier_lock),
        .status_overflow         (status_overflow),
        .status_last_code        (status_last_code),
        .status_last_slice       (status_last_slice),
        .status_last_selected    (status_last_selected),
        .status_decision_latency (status_decision_latency),
        .status_relock           (status_relock),
        .status_phase_error      (status_phase_error),
        .status_frequency        (status_frequency),
        .status_gain             (status_gain),
        .status_age              (status_age),
        .event_decoded           (event_decoded),
        .event_delivered         (event_delivered),
        .event_dropped           (event_dropped),
        .event_truncated         (event_truncated),
        .event_invalid           (event_invalid),
        .event_late              (event_late),
        .event_decision          (event_decision)
    );

endmodule
