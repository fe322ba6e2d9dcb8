`timescale 1ns / 1ps

module tatoosh_tsa_tb;

  localparam int STIMULUS_DEPTH = 1 << 19;
  localparam int ACTION_DEPTH = 1 << 12;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int ALTERNATIVE_DEPTH = 1 << 16;
  localparam int TRUTH_DEPTH = 1 << 10;
  localparam int RELOCK_LIMIT = 1440;
  localparam int DRAIN_LIMIT = 20000;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int PORT_LATENCY = 532;
  localparam int OUTSIDE_DEROTATION = 516;
  localparam int DEROTATION = 16;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_EITHER = 8'h03;
  localparam logic [7:0] OP_APB_RESET = 8'h04;
  localparam logic [7:0] OP_APB_RELEASE = 8'h05;
  localparam logic [7:0] OP_LATENCY = 8'h06;
  localparam logic [7:0] OP_RELOCK = 8'h07;
  localparam logic [7:0] OP_COUNT = 8'h08;
  localparam logic [7:0] OP_FINISH = 8'h09;

  localparam int BEAT_FIRST = 0;
  localparam int BEAT_DROPPABLE = 1;
  localparam int BEAT_LATENCY = 2;
  localparam int BEAT_SPAN = 3;
  localparam int BEAT_CUT = 4;
  localparam int TRUTH_SELECTED = 0;
  localparam int ACTION_ERROR = 4;

  // ports

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [47:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tkeep = '0;
  logic s_axis_tvalid = 1'b0;
  logic [47:0] m_axis_tdata;
  logic [1:0] m_axis_tkeep;
  logic [14:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  tatoosh_tsa dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tvalid(s_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files

  logic [55:0] stimulus[STIMULUS_DEPTH];
  logic [127:0] actions[ACTION_DEPTH];
  logic [127:0] expected[EXPECT_DEPTH];
  logic [127:0] alternative[ALTERNATIVE_DEPTH];
  logic [47:0] truth[TRUTH_DEPTH];
  logic [31:0] sizes[8];

  string test_name = "workload";
  string folder;
  real period_ns = 8.333;
  int stimulus_count = 0;
  int action_count = 0;
  int expect_count = 0;
  int frame_count = 0;
  int selected_count = 0;
  int truth_count = 0;
  int alternative_start = 0;
  int alternative_count = 0;
  bit loaded = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    folder = {"tests/cases/", test_name};
    $readmemh({folder, "/sizes.hex"}, sizes);
    stimulus_count = int'(sizes[0]);
    action_count = int'(sizes[1]);
    expect_count = int'(sizes[2]);
    frame_count = int'(sizes[3]);
    selected_count = int'(sizes[4]);
    truth_count = int'(sizes[5]);
    alternative_start = int'(sizes[6]);
    alternative_count = int'(sizes[7]);
    if (stimulus_count <= 0 || stimulus_count > STIMULUS_DEPTH || action_count > ACTION_DEPTH
        || expect_count > EXPECT_DEPTH || truth_count < 0 || truth_count > TRUTH_DEPTH || alternative_count < 0
        || alternative_count > ALTERNATIVE_DEPTH)
      fail($sformatf("case %s is missing or too large", test_name));
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    $readmemh({folder, "/actions.hex"}, actions, 0, action_count - 1);
    if (expect_count > 0) $readmemh({folder, "/expect.hex"}, expected, 0, expect_count - 1);
    if (alternative_count > 0) $readmemh({folder, "/expect_alt.hex"}, alternative, 0, alternative_count - 1);
    if (truth_count > 0) $readmemh({folder, "/truth.hex"}, truth, 0, truth_count - 1);
    $display("case %s: %0d cycles, %0d actions, %0d frames, %0d beats, clk %0.3f ns", test_name,
             stimulus_count, action_count, frame_count, expect_count, period_ns);
    loaded = 1'b1;
  end

  // pclk starts 3 ns after clk so that the two clocks never share an edge at the start

  initial begin
    wait (loaded);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3;
    forever #10 pclk = ~pclk;
  end

  // the resets fall at 1 ns so that asynchronous resets see an edge

  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // failure and figures

  int late_beats = 0;
  int max_relock = -1;
  int relocks_over = 0;
  int relock_misses = 0;
  int header_misses = 0;
  int max_decision_latency = -1;
  int worst_derotation = DEROTATION;
  int latency_beats = 0;
  longint span_first = -1;
  longint span_last = -1;
  longint span_symbols = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $finish;
    wait (1'b0);
  endtask

  // stimulus, one line a clk cycle, driven at the falling edge and sampled at the next rising edge

  int cycle = 0;
  logic [55:0] line;

  initial begin
    wait (loaded);
    forever begin
      @(negedge clk);
      line = cycle < stimulus_count ? stimulus[cycle] : {4'b0110, 4'b0000, 48'h0};
      rst_n = line[54];
      m_axis_tready = line[53];
      s_axis_tvalid = line[52];
      s_axis_tkeep = line[49:48];
      s_axis_tdata = line[47:0];
      #(period_ns / 8.0);
      observe();
      cycle++;
      if (cycle > stimulus_count + DRAIN_LIMIT) fail("watchdog: the case did not finish");
    end
  end

  // egress checking

  int beat_index = 0;
  int frame_index = 0;
  int frame_beat = 0;
  int frames_seen = 0;
  int frames_truncated = 0;
  int frames_dropped = 0;
  bit presented = 1'b0;
  int presented_at = 0;
  bit holding = 1'b0;
  bit cut_pending = 1'b0;
  bit alternative_chosen = 1'b0;
  bit truth_seen[TRUTH_DEPTH];
  logic [14:0] last_user = '0;
  int last_beats = 0;
  logic [65:0] held;
  longint admitted_at[$];
  longint finished_at[$];

  function automatic logic [65:0] port_beat();
    return {m_axis_tlast, m_axis_tkeep, m_axis_tuser, m_axis_tdata};
  endfunction

  function automatic logic [65:0] expected_beat(input int index);
    logic [127:0] entry = expected[index];
    return {entry[66], entry[65:64], entry[62:48], entry[47:0]};
  endfunction

  function automatic logic [7:0] expected_flags(input int index);
    return expected[index][127:120];
  endfunction

  // a truncated beat keeps TUSER and lane 0 of the beat it replaces
  function automatic bit truncation_of(input logic [65:0] got, input logic [65:0] want);
    return got[65] && got[64:63] == 2'b01 && got[62:48] == want[62:48] && got[23:0] == want[23:0];
  endfunction

  function automatic int next_frame(input int index);
    int next = index + 1;
    while (next < expect_count && !expected_flags(next)[BEAT_FIRST]) next++;
    return next;
  endfunction

  task automatic report_mismatch(input logic [65:0] want, input logic [65:0] got);
    $display("frame %0d beat %0d (expected beat %0d, later symbol sampled at cycle %0d):", frame_index,
             frame_beat, beat_index, expected[beat_index][119:96]);
    if (want[65] != got[65]) $display("  tlast expected %0d got %0d", want[65], got[65]);
    if (want[64:63] != got[64:63]) $display("  tkeep expected %b got %b", want[64:63], got[64:63]);
    if (want[62:48] != got[62:48])
      $display("  tuser expected code %02h slice %0d got code %02h slice %0d", want[62:56], want[55:48],
               got[62:56], got[55:48]);
    for (int lane = 0; lane < 2; lane++)
      if (want[24*lane+:24] != got[24*lane+:24])
        $display("  symbol %0d expected I %0d Q %0d got I %0d Q %0d", 2 * frame_beat + lane,
                 $signed(want[24*lane+:12]), $signed(want[24*lane+12+:12]), $signed(got[24*lane+:12]),
                 $signed(got[24*lane+12+:12]));
  endtask

  // the first beat at which the two outcomes of an interrupted commit differ picks one of them
  task automatic choose_alternative(input logic [65:0] got);
    logic [127:0] entry = alternative[0];
    logic [65:0] other = {entry[66], entry[65:64], entry[62:48], entry[47:0]};
    alternative_chosen = 1'b1;
    if ((beat_index >= expect_count || got != expected_beat(beat_index)) && got == other) begin
      for (int index = 0; index < alternative_count; index++) expected[alternative_start + index] = alternative[index];
      expect_count = alternative_start + alternative_count;
      $display("cycle %0d: the interrupted commit was not loaded, the core kept the configuration before it", cycle);
    end else begin
      $display("cycle %0d: the interrupted commit was loaded whole", cycle);
    end
  endtask

  // the transmitted frame is found from the port latency, so that a wrong decode of the model hides nothing
  task automatic check_truth(input logic [65:0] got);
    int line = presented_at - PORT_LATENCY;
    for (int index = 0; index < truth_count; index++)
      if (int'(truth[index][39:16]) == line) begin
        truth_seen[index] = 1'b1;
        if (got[62:48] != truth[index][14:0]) begin
          $display("header miss: frame presented at cycle %0d carries code %02h slice %0d, sent as %02h slice %0d",
                   presented_at, got[62:56], got[55:48], truth[index][14:8], truth[index][7:0]);
          header_misses++;
        end
        return;
      end
    $display("header miss: frame presented at cycle %0d (code %02h slice %0d) is no transmitted frame", presented_at,
             got[62:56], got[55:48]);
    header_misses++;
  endtask

  task automatic accept(input logic [65:0] got);
    logic [65:0] want;
    logic [7:0] flags;
    int latency;
    bit truncated;
    if (cut_pending) begin
      $display("beat tuser %04h tdata %012h presented after the last beat expected ahead of rst_n", got[62:48],
               got[47:0]);
      fail($sformatf("frame %0d continues past the beats expected before rst_n", frame_index - 1));
    end
    if (alternative_count > 0 && !alternative_chosen && beat_index == alternative_start) choose_alternative(got);
    if (frame_beat == 0 && truth_count > 0) check_truth(got);
    if (beat_index >= expect_count) begin
      $display("unexpected beat tuser %04h tdata %012h tlast %0d", got[62:48], got[47:0], got[65]);
      fail("more beats than expected");
    end
    flags = expected_flags(beat_index);

    // frames dropped whole are skipped by matching the first beat of a later frame
    if (flags[BEAT_DROPPABLE] && flags[BEAT_FIRST] && got != expected_beat(beat_index)) begin
      int search = beat_index;
      while (search < expect_count && expected_flags(search)[BEAT_DROPPABLE] && got != expected_beat(search)
             && !truncation_of(got, expected_beat(search)))
        search = next_frame(search);
      if (search < expect_count && expected_flags(search)[BEAT_DROPPABLE]) begin
        while (beat_index < search) begin
          frames_dropped++;
          frame_index++;
          beat_index = next_frame(beat_index);
        end
        flags = expected_flags(beat_index);
      end
    end

    want = expected_beat(beat_index);
    truncated = flags[BEAT_DROPPABLE] && got != want && truncation_of(got, want);
    if (got != want && !truncated) begin
      report_mismatch(want, got);
      fail($sformatf("egress beat differs from the model in frame %0d", frame_index));
    end
    if (frame_beat == 0) admitted_at.push_back(longint'(expected[beat_index][119:96]) + 527);

    if (flags[BEAT_LATENCY]) begin
      latency = presented_at - int'(expected[beat_index][119:96]);
      latency_beats++;
      if ((latency - OUTSIDE_DEROTATION - DEROTATION) ** 2 > (worst_derotation - DEROTATION) ** 2)
        worst_derotation = latency - OUTSIDE_DEROTATION;
      if (latency != PORT_LATENCY) begin
        if (late_beats < 10)
          $display("frame %0d beat %0d presented %0d cycles after its later symbol, not %0d", frame_index,
                   frame_beat, latency, PORT_LATENCY);
        late_beats++;
      end
    end
    if (flags[BEAT_SPAN]) begin
      if (span_first < 0) span_first = cycle;
      span_last = cycle;
      span_symbols += 2;
    end

    if (flags[BEAT_CUT]) begin
      finished_at.push_back(cycle);
      cut_pending = 1'b1;
      frame_index++;
      frame_beat = 0;
      beat_index++;
    end else if (got[65]) begin
      finished_at.push_back(cycle);
      last_user = got[62:48];
      last_beats = frame_beat + 1;
      frames_seen++;
      if (truncated) frames_truncated++;
      if (frames_seen % 10 == 0 || truncated)
        $display("cycle %0d: frame %0d done, %0d beats%s", cycle, frame_index, frame_beat + 1,
                 truncated ? ", truncated" : "");
      frame_index++;
      frame_beat = 0;
      beat_index = next_frame(beat_index);
    end else begin
      frame_beat++;
      beat_index++;
    end
  endtask

  task automatic observe();
    if (!rst_n) begin
      if (cycle > 2 && (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0))
        fail("m_axis_tvalid or m_axis_tlast is not low in core reset");
      if (cut_pending) $display("cycle %0d: rst_n cut frame %0d where expected", cycle, frame_index - 1);
      else if (frame_beat != 0)
        fail($sformatf("rst_n cut frame %0d after %0d beats, before its expected end", frame_index, frame_beat));
      cut_pending = 1'b0;
      presented = 1'b0;
      holding = 1'b0;
      return;
    end
    if (holding && (m_axis_tvalid !== 1'b1 || port_beat() !== held))
      fail("m_axis changed or withdrew a beat while TREADY was low");
    if (m_axis_tvalid === 1'b1 && !presented) begin
      presented = 1'b1;
      presented_at = cycle - 1;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      accept(port_beat());
      presented = 1'b0;
      holding = 1'b0;
    end else if (m_axis_tvalid === 1'b1) begin
      holding = 1'b1;
      held = port_beat();
    end else if (cycle > 2 && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid is unknown");
    end
  endtask

  // APB, one action at a time from the cycle it is scheduled for

  bit at_edge = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobes, output logic [31:0] read_data, output logic error);
    int waits = 0;
    if (!at_edge) @(negedge pclk);
    at_edge = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? strobes : '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #1;
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown at address %03h", address));
      @(negedge pclk);
      if (++waits > APB_WAIT_LIMIT) fail($sformatf("APB access to %03h never completes", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      12'h000: return "ID";
      12'h004: return "COMMIT";
      12'h008: return "SOF_THRESHOLD";
      12'h00C: return "HYP_STEP";
      12'h010: return "SYNC_CTRL";
      12'h014: return "LOOP_KP";
      12'h018: return "LOOP_KF";
      12'h01C: return "LOOP_KA";
      12'h020: return "GAIN_INIT";
      12'h024: return "TARGET";
      12'h028: return "LOCK_SHIFT";
      12'h080: return "STATUS";
      12'h084: return "SUPERFRAME";
      12'h088: return "FRAMES_DECODED";
      12'h08C: return "FRAMES_DELIVERED";
      12'h090: return "FRAMES_DROPPED";
      12'h094: return "FRAMES_TRUNCATED";
      12'h098: return "HEADERS_INVALID";
      12'h09C: return "FRAMES_LATE";
      12'h0A0: return "LAST_HEADER";
      12'h0A4: return "DECISION_LATENCY";
      12'h0A8: return "RELOCK";
      12'h0AC: return "FREQUENCY";
      12'h0B0: return "GAIN";
      default: return address >= 12'h040 && address <= 12'h05C ? $sformatf("MASK%0d", (address - 12'h040) / 4)
                      : $sformatf("%03h", address);
    endcase
  endfunction

  task automatic compare(input int number, input logic [11:0] address, input logic [31:0] got,
                         input logic [31:0] want, input logic [31:0] mask, input logic error,
                         input logic want_error);
    if (error !== want_error || ((got ^ want) & mask) != 0) begin
      $display("action %0d: %s read %08h pslverr %0d, expected %08h under mask %08h, pslverr %0d", number,
               register_name(address), got, error, want, mask, want_error);
      fail($sformatf("%s read differs", register_name(address)));
    end
  endtask

  task automatic finish_case();
    if (holding) fail("a beat is still waiting at the end");
    if (cut_pending) fail("the frame expected to be cut by rst_n is still open at the end");
    for (int index = 0; index < truth_count; index++)
      if (truth[index][40 + TRUTH_SELECTED] && !truth_seen[index]) begin
        $display("header miss: transmitted frame with its symbol 1 at cycle %0d, code %02h slice %0d, not delivered",
                 truth[index][39:16], truth[index][14:8], truth[index][7:0]);
        header_misses++;
      end
    while (beat_index < expect_count && expected_flags(beat_index)[BEAT_DROPPABLE]) begin
      frames_dropped++;
      frame_index++;
      beat_index = next_frame(beat_index);
    end
    if (beat_index < expect_count)
      fail($sformatf("%0d of %0d frames delivered, frame %0d missing", frames_seen, frame_count, frame_index));
    for (int first = 0; first < admitted_at.size(); first++) begin
      int waiting = 0;
      for (int other = 0; other < admitted_at.size(); other++)
        if (admitted_at[other] + 16 <= admitted_at[first] && finished_at[other] - 16 >= admitted_at[first])
          waiting++;
      if (waiting >= 4) fail($sformatf("frame %0d admitted while %0d frames wait", first, waiting));
    end
    $display("FIGURE cycles %0d", cycle);
    if (latency_beats > 0) $display("FIGURE derotate_latency_cycles %0d", worst_derotation);
    if (span_first >= 0)
      $display("FIGURE symbols_per_cycle %0.3f", real'(span_symbols) / real'(span_last - span_first + 1));
    if (max_decision_latency >= 0) $display("FIGURE decision_latency_cycles %0d", max_decision_latency);
    if (max_relock >= 0) $display("FIGURE relock_symbols %0d", max_relock);
    if (late_beats > 0) fail($sformatf("%0d beats missed the %0d-cycle port latency", late_beats, PORT_LATENCY));
    if (relocks_over > 0)
      fail($sformatf("%0d restored frames relock after more than %0d symbols or end unlocked", relocks_over,
                     RELOCK_LIMIT));
    if (relock_misses > 0) fail($sformatf("%0d RELOCK reads differ from the model", relock_misses));
    if (header_misses > 0)
      fail($sformatf("%0d of %0d transmitted headers decoded wrong, missing or extra", header_misses, truth_count));
    $display("%0d frames delivered, %0d truncated, %0d dropped", frames_seen, frames_truncated, frames_dropped);
    $display("BENCH PASS");
    $finish;
    wait (1'b0);
  endtask

  initial begin : apb_actions
    logic [127:0] entry;
    logic [7:0] op;
    logic [7:0] flags;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] got;
    logic error;
    int when;
    wait (loaded);
    for (int number = 0; number < action_count; number++) begin
      entry = actions[number];
      when = int'(entry[127:96]);
      op = entry[95:88];
      flags = entry[87:80];
      address = entry[75:64];
      data = entry[63:32];
      mask = entry[31:0];
      if (cycle < when) begin
        while (cycle < when) @(negedge pclk);
        at_edge = 1'b1;
      end
      if (cycle > when + 100) fail($sformatf("action %0d starts %0d cycles late", number, cycle - when));
      case (op)
        OP_WRITE: begin
          apb_access(1'b1, address, data, flags[3:0], got, error);
          if (error !== flags[ACTION_ERROR])
            fail($sformatf("write to %s gave pslverr %0d", register_name(address), error));
          if (address == 12'h004) $display("cycle %0d: commit %0h", cycle, data);
        end
        OP_READ: begin
          apb_access(1'b0, address, '0, '0, got, error);
          compare(number, address, got, data, mask, error, flags[ACTION_ERROR]);
        end
        OP_READ_EITHER: begin
          apb_access(1'b0, address, '0, '0, got, error);
          if (error === 1'b1) compare(number, address, got, '0, '1, error, 1'b1);
          else compare(number, address, got, data, mask, error, 1'b0);
          $display("cycle %0d: first status read after the core reset %s", cycle,
                   error ? "refused" : "answered");
        end
        OP_APB_RESET: begin
          @(negedge pclk);
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          if (when > 0) $display("cycle %0d: presetn asserted", cycle);
        end
        OP_APB_RELEASE: begin
          @(negedge pclk);
          presetn = 1'b1;
          at_edge = 1'b1;
        end
        OP_LATENCY: begin
          apb_access(1'b0, address, '0, '0, got, error);
          if (error !== 1'b0) fail("DECISION_LATENCY read refused");
          if (got[15:8] > 64 || got[7:0] > got[15:8] || got[15:8] == 0)
            fail($sformatf("DECISION_LATENCY reads %0d last, %0d largest", got[7:0], got[15:8]));
          max_decision_latency = int'(got[15:8]);
        end
        // every restored frame counts, and a frame that ends unlocked reads 0xFFFF and so stays in the figure
        OP_RELOCK: begin
          apb_access(1'b0, address, '0, '0, got, error);
          $display("cycle %0d: RELOCK %0d symbols, restored phase error %0d, after slice %0d (%0d beats)", cycle,
                   got[15:0], got[31:16], last_user[7:0], last_beats);
          if (error !== 1'b0 || ((got ^ data) & mask) != 0) begin
            $display("action %0d: RELOCK read %08h pslverr %0d, the model expects %08h under mask %08h", number, got,
                     error, data, mask);
            relock_misses++;
          end
          if (int'(got[15:0]) > max_relock) max_relock = int'(got[15:0]);
          if (got[15:0] > RELOCK_LIMIT) relocks_over++;
        end
        OP_COUNT: begin
          apb_access(1'b0, address, '0, '0, got, error);
          case (flags)
            1: compare(number, address, got, frames_seen, 32'hFFFF, error, 1'b0);
            2: compare(number, address, got, frames_truncated, 32'hFFFF, error, 1'b0);
            3: compare(number, address, got, selected_count - frames_seen, 32'hFFFF, error, 1'b0);
            default: compare(number, address, got, frames_truncated > 0 ? 32'h10 : 32'h0, 32'h10, error, 1'b0);
          endcase
        end
        OP_FINISH: begin
          while (cycle < when) @(negedge clk);
          finish_case();
        end
        default: fail($sformatf("unknown action %0h", op));
      endcase
    end
    fail("the action list has no end");
  end

endmodule
