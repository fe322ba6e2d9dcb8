module tsa_egress (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [1:0]       symbol_valid,
    input  logic [1:0][23:0] symbol_data,
    input  logic [1:0]       symbol_first,
    input  logic [1:0]       symbol_last,
    input  logic [1:0]       symbol_odd,
    input  logic [1:0][14:0] symbol_user,
    input  logic             config_clear_sticky,
    output logic [47:0]      m_axis_tdata,
    output logic [1:0]       m_axis_tkeep,
    output logic [14:0]      m_axis_tuser,
    output logic             m_axis_tlast,
    output logic             m_axis_tvalid,
    input  logic             m_axis_tready,
    output logic             status_overflow,
    output logic             event_delivered,
    output logic             event_dropped,
    output logic             event_truncated
);

    // nine slots and the head give ten beats of read credit, the least that
    // rides out 512 cycles of TREADY low at full input in either lane alignment
    localparam int QUEUE_SLOTS = 9;
    localparam int QUEUE_BEATS = QUEUE_SLOTS + 1;
    localparam int ROWS = 512;

    // steering by frame index parity
    logic        even_lane0;
    logic        even_lane1;
    logic        odd_lane0;
    logic        odd_lane1;
    logic        even_present;
    logic        odd_present;
    logic        even_first;
    logic        pair_in_beat;
    logic [23:0] even_data;
    logic [14:0] even_user;
    logic [23:0] odd_data;
    logic        odd_last;

    assign even_lane0 = symbol_valid[0] & ~symbol_odd[0];
    assign even_lane1 = symbol_valid[1] & ~symbol_odd[1];
    assign odd_lane0 = symbol_valid[0] & symbol_odd[0];
    assign odd_lane1 = symbol_valid[1] & symbol_odd[1];
    assign even_present = even_lane0 | even_lane1;
    assign odd_present = odd_lane0 | odd_lane1;
    assign even_first = (even_lane0 & symbol_first[0]) | (even_lane1 & symbol_first[1]);
    assign pair_in_beat = even_lane0 & odd_lane1;

    assign even_data = even_lane0 ? symbol_data[0] : symbol_data[1];
    assign even_user = even_lane0 ? symbol_user[0] : symbol_user[1];
    assign odd_data = odd_lane0 ? symbol_data[0] : symbol_data[1];
    assign odd_last = odd_lane0 ? symbol_last[0] : symbol_last[1];

    // admission and truncation
    logic [9:0] even_row;
    logic [9:0] read_row;
    logic [9:0] rows_used;
    logic       room_for_two;
    logic [2:0] frames_held;
    logic       frame_released;
    logic       descriptor_free;
    logic       accepting;
    logic       admit;
    logic       drop;
    logic       even_keep;
    logic       truncate;
    logic       even_write;
    logic       odd_write;
    logic       read_issue;

    assign descriptor_free = (frames_held != 3'd4) | frame_released;

    assign admit = even_present & even_first & descriptor_free & room_for_two;
    assign drop = even_present & even_first & ~(descriptor_free & room_for_two);
    assign even_keep = admit | (even_present & ~even_first & accepting & room_for_two);
    assign truncate = even_present & ~even_first & accepting & ~room_for_two;
    assign even_write = even_keep | truncate;
    assign odd_write = odd_present & (pair_in_beat ? even_keep : accepting);

    // Rows in use (even_row - read_row) and the room test are registers of their own,
    // each next value chosen by this cycle's write and read, so that the admission
    // logic starts from flip-flops rather than a subtraction across the unit.
    logic room_if_write;
    logic room_if_hold;
    logic room_if_read;

    assign room_if_write = rows_used <= 10'(ROWS - 3);
    assign room_if_hold = rows_used <= 10'(ROWS - 2);
    assign room_if_read = rows_used <= 10'(ROWS - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_used <= 10'd0;
            room_for_two <= 1'b1;
        end else begin
            rows_used <= rows_used + 10'(even_write) - 10'(read_issue);
            case ({even_write, read_issue})
                2'b10:   room_for_two <= room_if_write;
                2'b01:   room_for_two <= room_if_read;
                default: room_for_two <= room_if_hold;
            endcase
        end
    end

    // fifo write register
    logic        lane0_write;
    logic        lane1_write;
    logic [8:0]  lane1_row;
    logic [24:0] lane0_word;
    logic [24:0] lane1_word;
    logic        row_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_row <= '1;
            lane0_write <= 1'b0;
            lane1_write <= 1'b0;
            accepting <= 1'b0;
            row_open <= 1'b0;
        end else begin
            even_row <= even_row + 10'(even_write);
            lane0_write <= even_write;
            lane1_write <= odd_write;
            if (even_present) begin
                accepting <= even_keep;
            end
            if (even_write) begin
                row_open <= even_keep & ~pair_in_beat;
            end else if (odd_write) begin
                row_open <= 1'b0;
            end
        end
    end

    // an odd symbol joins the newest row, which a lane 0 partner opens in the same beat
    always_ff @(posedge clk) begin
        lane1_row <= even_row[8:0] + 9'(pair_in_beat);
    end

    // the lane 0 last flag also marks an empty lane 1, since only a truncated row ends in lane 0
    always_ff @(posedge clk) begin
        lane0_word <= {truncate, even_data};
        lane1_word <= {odd_last, odd_data};
    end

    // frame descriptors
    logic [3:0][14:0] descriptor_user;
    logic [1:0]       descriptor_write;

    always_ff @(posedge clk) begin
        if (admit) begin
            descriptor_user[descriptor_write] <= even_user;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_write <= 2'd0;
            frames_held <= 3'd0;
        end else begin
            descriptor_write <= descriptor_write + 2'(admit);
            frames_held <= frames_held + 3'(admit) - 3'(frame_released);
        end
    end

    // status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_overflow <= 1'b0;
            event_delivered <= 1'b0;
            event_dropped <= 1'b0;
            event_truncated <= 1'b0;
        end else begin
            status_overflow <= (status_overflow & ~config_clear_sticky) | truncate;
            event_delivered <= admit;
            event_dropped <= drop;
            event_truncated <= truncate;
        end
    end

    // lane fifos
    logic        read_enable;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] lane0_read;
    logic [31:0] lane1_read;
    // verilator lint_on UNUSEDSIGNAL

    tsa_sram_2p_512x32 u_lane0_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (lane0_write),
        .write_address (even_row[8:0]),
        .write_data    ({7'd0, lane0_word}),
        .read_enable   (read_enable),
        .read_address  (read_row[8:0]),
        .read_data     (lane0_read)
    );

    tsa_sram_2p_512x32 u_lane1_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (lane1_write),
        .write_address (lane1_row),
        .write_data    ({7'd0, lane1_word}),
        .read_enable   (read_enable),
        .read_address  (read_row[8:0]),
        .read_data     (lane1_read)
    );

    // read credits
    logic       rows_ready;
    logic       credit;
    logic       read_pending;
    logic       capture_valid;
    logic [3:0] outstanding;
    logic       beat_taken;

    // every allocated row is complete except an open newest one
    assign rows_ready = (rows_used != 10'd0) & ~(row_open & (rows_used == 10'd1));
    assign credit = (outstanding != 4'(QUEUE_BEATS)) | beat_taken;
    assign read_issue = rows_ready & credit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_row <= '1;
            read_enable <= 1'b0;
            read_pending <= 1'b0;
            capture_valid <= 1'b0;
            outstanding <= 4'd0;
        end else begin
            read_row <= read_row + 10'(read_issue);
            read_enable <= read_issue;
            read_pending <= read_enable;
            capture_valid <= read_pending;
            outstanding <= outstanding + 4'(read_issue) - 4'(beat_taken);
        end
    end

    // capture beside the macros
    logic [24:0] capture_lane0;
    logic [24:0] capture_lane1;
    logic        capture_last;

    always_ff @(posedge clk) begin
        capture_lane0 <= lane0_read[24:0];
        capture_lane1 <= lane1_read[24:0];
    end

    assign capture_last = capture_lane0[24] | capture_lane1[24];

    // output queue
    logic [QUEUE_SLOTS-1:0][47:0] queue_data;
    logic [QUEUE_SLOTS-1:0]       queue_last;
    logic [QUEUE_SLOTS-1:0]       queue_short;
    logic [QUEUE_SLOTS-1:0][1:0]  queue_descriptor;
    logic [3:0]                   queue_write;
    logic [3:0]                   queue_read;
    logic [3:0]                   queue_write_next;
    logic [3:0]                   queue_read_next;
    logic [3:0]                   queue_count;
    logic [3:0]                   queue_count_kept;
    logic [3:0]                   queue_count_taken;
    logic [1:0]                   capture_descriptor;
    logic                         queue_ready;
    logic                         head_load;

    assign queue_write_next = (queue_write == 4'(QUEUE_SLOTS - 1)) ? 4'd0 : queue_write + 4'd1;
    assign queue_read_next = (queue_read == 4'(QUEUE_SLOTS - 1)) ? 4'd0 : queue_read + 4'd1;
    assign queue_ready = queue_count != 4'd0;
    assign head_load = queue_ready & (~m_axis_tvalid | m_axis_tready);

    // TREADY only selects between counts made from registered state
    assign queue_count_kept = queue_count + 4'(capture_valid);
    assign queue_count_taken = queue_count_kept - 4'd1;

    always_ff @(posedge clk) begin
        if (capture_valid) begin
            queue_data[queue_write] <= {capture_lane1[23:0], capture_lane0[23:0]};
            queue_last[queue_write] <= capture_last;
            queue_short[queue_write] <= capture_lane0[24];
            queue_descriptor[queue_write] <= capture_descriptor;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
            queue_read <= 4'd0;
            queue_count <= 4'd0;
            capture_descriptor <= 2'd0;
        end else begin
            if (capture_valid) begin
                queue_write <= queue_write_next;
            end
            if (head_load) begin
                queue_read <= queue_read_next;
            end
            queue_count <= head_load ? queue_count_taken : queue_count_kept;
            capture_descriptor <= capture_descriptor + 2'(capture_valid & capture_last);
        end
    end

    // head beside the pins
    logic head_keep;

    always_ff @(posedge clk) begin
        if (head_load) begin
            m_axis_tdata <= queue_data[queue_read];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 15'd0;
            head_keep <= 1'b0;
            beat_taken <= 1'b0;
            frame_released <= 1'b0;
        end else begin
            m_axis_tvalid <= queue_ready | (m_axis_tvalid & ~m_axis_tready);
            if (head_load) begin
                m_axis_tlast <= queue_last[queue_read];
                m_axis_tuser <= descriptor_user[queue_descriptor[queue_read]];
                head_keep <= ~queue_short[queue_read];
            end
            beat_taken <= m_axis_tvalid & m_axis_tready;
            frame_released <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
        end
    end

    // lane 0 of a valid beat always holds a symbol
    assign m_axis_tkeep = {head_keep, m_axis_tvalid};

endmodule
