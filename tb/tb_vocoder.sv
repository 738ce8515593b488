`timescale 1ns/1ps

// Top-level testbench of the vocoder engine
module tb_vocoder;

  // Register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAMES = 12'h00C;
  localparam logic [11:0] PASSES = 12'h010;
  localparam logic [11:0] SAMPLES = 12'h014;
  localparam logic [11:0] IDENT = 12'h018;
  localparam logic [11:0] DESC = 12'h100;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int ERR_HEADER = 4;
  localparam int ERR_MEL_LEN = 5;
  localparam int ERR_SCHEDULE = 6;
  localparam int START_REFUSED = 7;
  localparam int WGT_IN_PACKET = 8;
  localparam int MEL_IN_FRAME = 9;
  localparam int PCM_HELD = 10;
  localparam logic [31:0] ERROR_BITS = 32'h0000_00F0;

  localparam logic [31:0] DESC_MASK [0:2] = '{32'h03FF_FFF3, 32'h0FFF_0FFF, 32'h01FF_073F};
  localparam logic [31:0] CONFIG_MASK = 32'h1FFF_000F;
  localparam logic [31:0] IDENT_RELEASE = 32'h0107_1020;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 4 * PCLK_PERIOD_NS;

  // Clocks and resets
  real period_ns = 1.0;
  real pclk_phase_ns;
  realtime pclk_low_until = 0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Ports
  logic [127:0] wgt_tdata;
  logic         wgt_tvalid;
  logic         wgt_tlast;
  logic         wgt_tready;
  logic [31:0]  mel_tdata;
  logic         mel_tvalid;
  logic         mel_tlast;
  logic         mel_tready;
  logic [15:0]  pcm_tdata;
  logic         pcm_tvalid;
  logic         pcm_tlast;
  logic         pcm_tready;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  vocoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tlast(wgt_tlast),
    .wgt_tready(wgt_tready),
    .mel_tdata(mel_tdata),
    .mel_tvalid(mel_tvalid),
    .mel_tlast(mel_tlast),
    .mel_tready(mel_tready),
    .pcm_tdata(pcm_tdata),
    .pcm_tvalid(pcm_tvalid),
    .pcm_tlast(pcm_tlast),
    .pcm_tready(pcm_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  weight_source u_weights (
    .clk(clk),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tlast(wgt_tlast),
    .wgt_tready(wgt_tready)
  );

  mel_source u_mel (
    .clk(clk),
    .mel_tdata(mel_tdata),
    .mel_tvalid(mel_tvalid),
    .mel_tlast(mel_tlast),
    .mel_tready(mel_tready)
  );

  pcm_sink u_sink (
    .clk(clk),
    .pcm_tdata(pcm_tdata),
    .pcm_tvalid(pcm_tvalid),
    .pcm_tlast(pcm_tlast),
    .pcm_tready(pcm_tready)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  int watchdog_us = 1500;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic fail(input string reason);
    $display("[%0t] BENCH FAIL: %s", $realtime, reason);
    $error("%s", reason);
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    void'(next_random());
    pclk_phase_ns = 0.001 * random_range(1, 9999);
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

      // A test may hold pclk low for a while to place its next rising edge against clk
      if (!pclk && pclk_low_until > $realtime) #(pclk_low_until - $realtime);
    end
  end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time", watchdog_us));
  end

  // Ports around resets
  int core_edges_in_reset = 0;
  int core_edges_released = 1000;
  int apb_edges_in_reset = 0;

  always @(negedge rst_n) core_edges_in_reset = 0;
  always @(posedge rst_n) core_edges_released = 0;
  always @(negedge presetn) apb_edges_in_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) core_edges_in_reset++;
    else if (core_edges_released < 1000) core_edges_released++;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_edges_in_reset++;
  end

  always @(negedge clk) begin
    if ((!rst_n && core_edges_in_reset >= 3) || (rst_n && core_edges_released < 3)) begin
      if (wgt_tready !== 1'b0 || mel_tready !== 1'b0 || pcm_tvalid !== 1'b0) begin
        fail($sformatf("wgt_tready %b, mel_tready %b, pcm_tvalid %b around a core reset",
                       wgt_tready, mel_tready, pcm_tvalid));
      end
    end else if (core_edges_in_reset >= 3 && $isunknown({wgt_tready, mel_tready, pcm_tvalid})) begin
      fail("stream handshake output unknown");
    end
  end

  always @(negedge pclk) begin
    if (!presetn && apb_edges_in_reset >= 3 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b while presetn is asserted", apb_pready));
    end
    if (apb_edges_in_reset >= 3 && $isunknown(apb_pready)) fail("apb_pready unknown");
  end

  // Clock edges
  longint clk_edges = 0;
  realtime last_clk_rise = 0;
  realtime clk_period_seen = 0;
  realtime last_pclk_rise = 0;

  // APB master
  // Accesses run in one process that the tasks below hand requests to. Requests are driven at the falling
  // pclk edge and apb_pready is judged a quarter period later, so either kind of slave response is seen
  // before the rising edge that completes the access.
  bit apb_request = 0;
  bit apb_request_now = 0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  bit apb_response_error;
  bit apb_response_completed;
  realtime access_start_time;
  realtime access_end_time;
  longint access_start_edges;
  realtime access_ready_time;

  initial forever begin
    wait (apb_request);
    apb_response_completed = 0;
    apb_response_error = 0;
    apb_response_data = '0;
    if (!apb_request_now) @(negedge pclk);
    access_start_time = $realtime;
    access_start_edges = clk_edges;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      #(PCLK_PERIOD_NS / 4.0);
      if (!presetn) break;
      if ($isunknown(apb_pready)) fail("apb_pready unknown during an access");
      if (apb_pready) begin
        access_end_time = $realtime;
        access_ready_time = last_pclk_rise;
        apb_response_completed = 1;
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
      end
      @(negedge pclk);
      if (apb_response_completed) break;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!apb_response_completed && presetn) fail($sformatf("APB access to %03h never completed", apb_request_address));
    apb_request_now = 0;
    apb_request = 0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error, output bit completed);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1;
    wait (!apb_request);
    read_data = apb_response_data;
    slave_error = apb_response_error;
    completed = apb_response_completed;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    bit completed;
    apb_access(1, address, data, unused, slave_error, completed);
    if (!completed || slave_error) fail($sformatf("write of %08h to %03h gave PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    bit completed;
    apb_access(0, address, 32'h0, data, slave_error, completed);
    if (!completed || slave_error) fail($sformatf("read of %03h gave PSLVERR", address));
    if ($isunknown(data)) fail($sformatf("read of %03h gave unknown bits %08h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    expect_register(STATUS, mask, value, what);
  endtask

  function automatic logic [11:0] desc_address(input int layer, input int word);
    return DESC + 12'(16 * layer + 4 * word);
  endfunction

  // Case data
  string case_name;
  logic [31:0] case_config [0:15];
  logic [31:0] case_desc [0:47];
  logic [63:0] case_frames [0:255];
  logic [3:0]  case_passes [0:4095];
  int case_last;
  int case_frame_count;
  int case_pass_total;
  int case_deadlock;
  int case_frame_samples;

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    for (int index = 0; index < 256; index++) case_frames[index] = '0;
    for (int index = 0; index < 16; index++) case_config[index] = '0;
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/desc.hex"}, case_desc);
    $readmemh({folder, "/passes.hex"}, case_passes);
    if (case_config[2] > 0 && case_config[5] == 0) $readmemh({folder, "/frames.hex"}, case_frames);
    case_last = int'(case_config[1]);
    case_frame_count = int'(case_config[2]);
    case_pass_total = int'(case_config[4]);
    case_deadlock = int'(case_config[5]);
    case_frame_samples = int'(case_config[0][28:16]);
    if ($isunknown(case_config[0]) || case_last > 15 || case_frame_samples == 0) begin
      fail($sformatf("case %s: unreadable config.hex", name));
    end
    u_weights.load(folder);
    u_mel.load(folder, int'(case_config[3]));
    u_sink.load(folder);
    $display("[%0t] case %s: %0d layers, %0d frames", $realtime, name, case_last + 1, case_frame_count);
  endtask

  task automatic program_case();
    for (int layer = 0; layer <= case_last; layer++) begin
      for (int word = 0; word < 3; word++) begin
        write_register(desc_address(layer, word), case_desc[3 * layer + word]);
      end
    end
    write_register(CONFIG, case_config[0]);
    for (int layer = 0; layer <= case_last; layer++) begin
      for (int word = 0; word < 4; word++) begin
        expect_register(desc_address(layer, word), 32'hFFFF_FFFF, word < 3 ? case_desc[3 * layer + word] : 32'h0,
                        "descriptor read back");
      end
    end
    expect_register(CONFIG, 32'hFFFF_FFFF, case_config[0], "CONFIG read back");
    check_ident($sformatf("case %s", case_name));
  endtask

  // IDENT against release 1.7 and, once a case is loaded, against the model. Its LANES field sets the lane
  // count of the figures.
  int lanes;

  task automatic check_ident(input string what);
    logic [31:0] data;
    read_register(IDENT, data);
    if (data !== IDENT_RELEASE) begin
      fail($sformatf("%s: IDENT reads %08h (LANES %0d, SLOTS %0d, MINOR %0d, MAJOR %0d), expected %08h", what, data,
                     data[7:0], data[15:8], data[23:16], data[31:24], IDENT_RELEASE));
    end
    if (case_name != "" && data !== case_config[7]) begin
      fail($sformatf("%s: IDENT reads %08h, the model gives %08h", what, data, case_config[7]));
    end
    lanes = int'(data[7:0]);
  endtask

  // Useful MACs of one pass of `layer`, from its descriptor
  function automatic longint pass_macs(input int layer);
    logic [31:0] shape;
    longint channels;
    longint taps;
    longint outs;
    shape = case_desc[3 * layer];
    channels = 8 * longint'(shape[7:4]);
    taps = longint'(shape[11:8]);
    outs = longint'(shape[25:20]);
    case (shape[1:0])
      2'd0: return lanes * outs * channels * taps;
      2'd1: return lanes * outs * channels * (taps / longint'(shape[19:16]));
      default: return outs * taps * channels;
    endcase
  endfunction

  // Edges around START and a core reset
  realtime start_request_time = 0;
  longint start_request_edge = 0;
  bit start_request_counted = 1;
  realtime core_reset_time = 0;
  int clk_edges_after_reset = 3;
  realtime third_clk_edge_after_reset = 0;

  // PCM beats held off by the sink since the last START that a test wrote
  int pcm_held_edges = 0;
  longint first_held_edge = -1;
  longint first_valid_edge = -1;

  // Request edge of every APB access, and the beats held before that of the last STOP
  realtime request_edge_time = 0;
  int held_before_stop = 0;

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
    if (apb_psel && !apb_penable) request_edge_time = $realtime;
    if (apb_psel && !apb_penable && apb_pwrite && apb_paddr == CONTROL && apb_pwdata[1]) held_before_stop = pcm_held_edges;
    if (apb_psel && !apb_penable && apb_pwrite && apb_paddr == CONTROL && apb_pwdata[1:0] == 2'b01) begin
      start_request_time = $realtime;
      start_request_counted = 0;
    end
  end

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    clk_edges_after_reset = 0;
  end

  // Header rule of the weight port
  bit header_rule_armed = 0;
  bit first_header_pending = 0;
  longint first_header_request_edge = 0;
  int header_low_left = 0;
  bit header_high_next = 0;
  int headers_checked = 0;
  int first_plans_checked = 0;
  int first_plan_longest = 0;

  // Port events of the directed tests
  realtime wgt_last_time = 0;
  realtime mel_last_time = 0;
  longint last_beat_edge = 0;

  // Every count and check on clk edges is in this one process, so that all of them see the same edge. Values of
  // the design read here are those from before the edge.
  always @(posedge clk) begin
    if (clk_edges > 0) clk_period_seen = $realtime - last_clk_rise;
    clk_edges++;
    last_clk_rise = $realtime;
    if (!start_request_counted && $realtime > start_request_time) begin
      start_request_counted = 1;
      start_request_edge = clk_edges;
    end
    if (clk_edges_after_reset < 3 && $realtime > core_reset_time) begin
      clk_edges_after_reset++;
      if (clk_edges_after_reset == 3) third_clk_edge_after_reset = $realtime;
    end
    if (pcm_tvalid === 1'b1 && pcm_tready === 1'b1) last_beat_edge = clk_edges;
    if (pcm_tvalid === 1'b1 && first_valid_edge < 0) first_valid_edge = clk_edges;
    if (pcm_tvalid === 1'b1 && pcm_tready === 1'b0) begin
      pcm_held_edges++;
      if (first_held_edge < 0) first_held_edge = clk_edges;
    end
    if (wgt_tvalid === 1'b1 && wgt_tready === 1'b1 && wgt_tlast === 1'b1) wgt_last_time = $realtime;
    if (mel_tvalid === 1'b1 && mel_tready === 1'b1 && mel_tlast === 1'b1) mel_last_time = $realtime;

    // wgt_tready after a header beat
    if (header_low_left > 0) begin
      if (wgt_tready !== 1'b0) begin
        fail($sformatf("wgt_tready %b, %0d cycles before the end of a header's wait", wgt_tready, header_low_left));
      end
      header_low_left--;
    end else if (header_high_next) begin
      header_high_next = 0;
      if (wgt_tready !== 1'b1) fail($sformatf("wgt_tready %b after the first header's wait", wgt_tready));
    end

    // The first header of a run waits for the first plan. Edge K1 is the first clk edge after the START
    // request, START acts in cycle 0 from edge K3 to K4, and the header transfers at the end of cycle h.
    if (header_rule_armed && wgt_tvalid === 1'b1 && wgt_tready === 1'b1 && u_weights.header_beat) begin
      headers_checked++;
      header_low_left = 2;
      if (first_header_pending) begin
        int header_cycle;
        int last_low_cycle;
        first_header_pending = 0;
        header_cycle = int'(clk_edges - first_header_request_edge) + 1 - 4;
        last_low_cycle = header_cycle + 2 > case_last + 8 ? header_cycle + 2 : case_last + 8;
        if (header_cycle < 1) fail($sformatf("first header in cycle %0d of the run", header_cycle));
        header_low_left = last_low_cycle - header_cycle;
        header_high_next = 1;
        first_plans_checked++;
        if (header_low_left > first_plan_longest) first_plan_longest = header_low_left;
      end
    end
  end

  task automatic arm_header_rule(input bit first_header);
    header_rule_armed = 1;
    first_header_pending = first_header;
    first_header_request_edge = start_request_edge;
  endtask

  task automatic disarm_header_rule();
    header_rule_armed = 0;
    first_header_pending = 0;
  endtask

  // Runs
  realtime start_time;
  longint start_edge;
  bit refused_expected = 0;
  int run_frames;
  int run_passes;
  int run_samples;

  task automatic quiet_sources();
    u_weights.gap_percent = 0;
    u_weights.beat_spacing = 1;
    u_weights.fault_pass = -1;
    u_weights.fault_kind = u_weights.FAULT_NONE;
    u_weights.stop_request = 0;
    u_weights.abort_request = 0;
    u_mel.gap_percent = 0;
    u_mel.fault_frame = -1;
    u_mel.fault_kind = u_mel.FAULT_NONE;
    u_mel.stop_request = 0;
    u_mel.abort_request = 0;
    u_mel.clear_delays();
    u_sink.ready_percent = 100;
    u_sink.blip_period = 0;
    u_sink.pulse_period = 0;
    u_sink.off_cycles = 0;
    u_sink.long_stall_sample = -1;
    refused_expected = 0;
  endtask

  task automatic wait_sources_idle(input string what);
    for (int cycle = 0; u_weights.busy || u_mel.busy; cycle++) begin
      if (cycle > 200000) fail($sformatf("watchdog: sources still busy after %s", what));
      @(posedge clk);
    end
  endtask

  // pcm_tvalid is low between runs, so the watch can be cleared at any point before START
  task automatic clear_pcm_watch();
    pcm_held_edges = 0;
    first_held_edge = -1;
    first_valid_edge = -1;
  endtask

  task automatic start_run(input int frames);
    if (frames < 1 || frames > case_frame_count) fail($sformatf("case %s has no %0d frames", case_name, frames));
    if (u_weights.busy || u_mel.busy) fail("START while a source is busy");
    run_frames = frames;
    run_passes = int'(case_frames[frames - 1][63:32]);
    run_samples = int'(case_frames[frames - 1][31:0]);
    u_weights.pass_limit = case_pass_total;
    u_mel.frame_limit = frames;
    u_sink.allow_drop = 0;
    u_sink.arm(run_samples, case_frame_samples);
    clear_pcm_watch();
    write_register(CONTROL, 32'h1);
    start_time = access_start_time;
    start_edge = access_start_edges;
    expect_status(32'h0000_04F1, 32'h1, "after START");
    if (u_weights.fault_pass < 0 && u_mel.fault_frame < 0) arm_header_rule(1);
    fork
      u_weights.run_packets();
    join_none
    fork
      u_mel.run_frames();
    join_none
  endtask

  task automatic wait_samples(input int count, input longint timeout, input string what);
    longint waited;
    waited = 0;
    while (u_sink.received < count) begin
      @(posedge clk);
      waited++;
      if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
      if (waited > timeout) begin
        fail($sformatf("watchdog: %s, %0d of %0d samples after %0d cycles (%0d packets, %0d frames sent)", what,
                       u_sink.received, count, waited, u_weights.sent_passes, u_mel.sent_frames));
      end
    end
    if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
  endtask

  task automatic wait_passes(input int count, input int timeout_reads);
    logic [31:0] data;
    for (int poll = 0; ; poll++) begin
      read_register(PASSES, data);
      if (data[15:0] == 16'(count)) break;
      if (poll > timeout_reads) fail($sformatf("watchdog: PASSES reads %0d, expected %0d", data[15:0], count));
      repeat (200) @(posedge clk);
    end
  endtask

  // End of the utterance: every sample out, the engine still busy and waiting for a frame
  task automatic finish_run(input longint timeout);
    wait_samples(run_samples, timeout, $sformatf("case %s, %0d frames", case_name, run_frames));
    wait_passes(run_passes, 2000);
    expect_status(32'h0000_04F1, 32'(1 << BUSY) | 32'(refused_expected) << START_REFUSED | 32'(pcm_held_edges > 0) << PCM_HELD,
                  "at the end of the utterance");
    expect_register(FRAMES, 32'h0000_FFFF, run_frames, "FRAMES");
    expect_register(SAMPLES, 32'hFFFF_FFFF, run_samples, "SAMPLES");
    check_ident("in a run");
    repeat (500) @(posedge clk);
    if (u_sink.received != run_samples) fail($sformatf("%0d samples, expected %0d", u_sink.received, run_samples));
    if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
    $display("[%0t] case %s: %0d frames, %0d passes, %0d samples checked, %0d cycles from START, sink stalled %0d",
             $realtime, case_name, run_frames, run_passes, run_samples,
             last_beat_edge - start_edge, u_sink.stall_cycles);
  endtask

  task automatic stop_run();
    disarm_header_rule();
    u_weights.stop_request = 1;
    u_mel.stop_request = 1;
    u_sink.allow_drop = 1;
    write_register(CONTROL, 32'h2);
    wait_sources_idle("STOP");
    repeat (10) @(posedge clk);
    u_sink.disarm();

    // A beat held in the cycle after the STOP's cycle 0 is still offered at the port, but the run has ended and
    // PCM_HELD does not count it. The bit is not judged when every held beat came after the STOP request.
    expect_status(held_before_stop > 0 || pcm_held_edges == 0 ? 32'h0000_0701 : 32'h0000_0301,
                  32'(held_before_stop > 0) << PCM_HELD, "after STOP");
    u_weights.stop_request = 0;
    u_mel.stop_request = 0;
    if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
  endtask

  task automatic run_case(input string name, input int frames, input longint timeout);
    load_case(name);
    program_case();
    start_run(frames);
    finish_run(timeout);
    stop_run();
  endtask

  task automatic report_figures();
    longint macs;
    real cycles;
    macs = 0;
    for (int index = 0; index < run_passes; index++) macs += pass_macs(int'(case_passes[index]));
    cycles = real'(last_beat_edge - start_edge);
    $display("FIGURE lane_busy_pct %0.1f", 100.0 * macs / (lanes * cycles));
    $display("FIGURE cycles %0d", longint'(cycles));
  endtask

  // Resets
  task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  // Random point inside a clk cycle, away from its edges
  task automatic random_phase();
    #(0.01 * period_ns * random_range(5, 95));
  endtask

  task automatic expect_idle_ports(input string what);
    @(negedge clk);
    if (wgt_tready !== 1'b1 || mel_tready !== 1'b1) begin
      fail($sformatf("%s: idle ports must take and discard beats (wgt_tready %b, mel_tready %b)",
                     what, wgt_tready, mel_tready));
    end
    if (pcm_tvalid !== 1'b0) fail($sformatf("%s: pcm_tvalid %b while idle", what, pcm_tvalid));
  endtask

  // With status_after_reset set, a core reset in traffic comes once PCM_HELD has been read set, and the first
  // accesses after it read STATUS
  bit status_after_reset = 0;

  // Core reset in mid-traffic, then a new run from sequence number 0
  task automatic core_reset_in_traffic(input int iteration, input real length_ns, input bit with_apb);
    bit finish_transfers;
    string sources_after;
    finish_transfers = iteration % 2 == 1;
    quiet_sources();
    u_mel.gap_percent = 60;
    u_weights.gap_percent = 20;
    u_sink.ready_percent = 60;
    start_run(case_frame_count);
    repeat (random_range(500, 4000)) @(posedge clk);
    if (status_after_reset) begin
      wait_pcm_held("before a core reset");
      expect_status(32'h0000_04F1, 32'(1 << BUSY) | 32'(1 << PCM_HELD), "before a core reset");
    end
    for (int cycle = 0; !(u_weights.in_packet && u_mel.in_frame); cycle++) begin
      if (cycle > 100000) fail("sources never mid-packet and mid-frame together");
      @(posedge clk);
    end
    random_phase();
    disarm_header_rule();
    u_sink.allow_drop = 1;
    if (finish_transfers) sources_after = "finish their transfers";
    else sources_after = "restart";
    $display("[%0t] core reset of %0.1f ns, presetn %0b, sources %s", $realtime, length_ns, with_apb, sources_after);
    fork
      pulse_reset(1, with_apb, length_ns);
      begin
        // the sources see the reset a moment after the engine
        #(0.001);
        if (finish_transfers) begin
          u_weights.stop_request = 1;
          u_mel.stop_request = 1;
        end else begin
          u_weights.abort_request = 1;
          u_mel.abort_request = 1;
        end
      end
      if (length_ns > 200.0 && !with_apb) begin
        logic [31:0] data;
        bit slave_error;
        bit completed;
        #(60.0);
        apb_access(1, DESC + 4, 32'h0000_0F0F, data, slave_error, completed);
        if (!completed || !slave_error) fail("an APB write during a core reset must end with PSLVERR");
        if (!rst_n) begin
          apb_access(0, STATUS, 32'h0, data, slave_error, completed);
          if (!slave_error) fail("an APB read during a core reset must end with PSLVERR");
        end
      end
    join
    first_access_after_core_reset();
    u_sink.disarm();
    wait_sources_idle("a core reset");
    quiet_sources();
    repeat (20) @(posedge clk);
    expect_idle_ports("after a core reset");
    expect_status(32'hFFFF_FFFF, 32'h0, "after a core reset");
    expect_register(DESC, 32'hFFFF_FFFF, 32'h0, "descriptor after a core reset");
    expect_register(DESC + 4, 32'hFFFF_FFFF, 32'h0, "descriptor written during a core reset");
    expect_register(CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after a core reset");
    expect_register(SAMPLES, 32'hFFFF_FFFF, 32'h0, "SAMPLES after a core reset");
  endtask

  // An access in the first pclk cycle after rst_n rises either ends with PSLVERR and no effect, or works
  int status_reads_after_reset = 0;
  int status_reads_refused = 0;

  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit slave_error;
    bit completed;
    if (!rst_n) @(posedge rst_n);

    // STATUS reads back to back from the first pclk cycle, and the first one without PSLVERR is judged
    if (status_after_reset) begin
      slave_error = 1;
      for (int attempt = 0; slave_error; attempt++) begin
        if (attempt == 4) fail("four STATUS reads after a core reset ended with PSLVERR");
        apb_request_now = 1;
        apb_access(0, STATUS, 32'h0, data, slave_error, completed);
        if (!completed) fail("a STATUS read after a core reset never completed");
        status_reads_refused += int'(slave_error);
      end
      status_reads_after_reset++;
      if ($isunknown(data) || (data & 32'h0000_04F1) != 0) begin
        fail($sformatf("the first STATUS read after a core reset gave %08h", data));
      end
    end
    apb_request_now = 1;
    apb_access(1, DESC + 16 + 4, 32'h0000_0A05, data, slave_error, completed);
    if (!completed) fail("the first APB access after a core reset never completed");
    expect_register(DESC + 16 + 4, 32'hFFFF_FFFF, slave_error ? 32'h0 : 32'h0000_0A05,
                    "the first APB write after a core reset");
    write_register(DESC + 16 + 4, 32'h0);
  endtask

  // presetn during APB traffic while a run goes on
  int apb_resets_over_pcm_held = 0;

  task automatic apb_reset_in_traffic(input real length_ns, input int offset_cycles);
    logic [31:0] data;
    bit slave_error;
    bit completed;
    int held_before_reset;
    held_before_reset = pcm_held_edges;
    fork
      apb_access(0, SAMPLES, 32'h0, data, slave_error, completed);
      begin
        wait (apb_psel === 1'b1);
        repeat (offset_cycles) @(posedge pclk);
        #(0.01 * PCLK_PERIOD_NS * random_range(5, 95));
        pulse_reset(0, 1, length_ns);
      end
    join
    if (completed && slave_error) fail("PSLVERR from a read while the core runs");
    if (!presetn) @(posedge presetn);
    apb_request_now = 1;
    apb_access(0, STATUS, 32'h0, data, slave_error, completed);
    if (!completed || slave_error) fail("the first APB access after presetn failed");
    if (data[BUSY] !== 1'b1 || (data & ERROR_BITS) != 0) fail($sformatf("STATUS %08h after presetn alone", data));
    if (held_before_reset > 0) begin
      apb_resets_over_pcm_held++;
      if (data[PCM_HELD] !== 1'b1) fail($sformatf("STATUS %08h after presetn alone, PCM_HELD was set before it", data));
    end
  endtask

  // Core resets across an APB write, by outcome
  realtime write_ready_offset = 0;
  int reset_normal_completions = 0;
  int reset_error_completions = 0;
  int reset_outcomes_unpredicted = 0;
  real first_normal_delay = -1.0;

  // Each reset across each pclk cycle of an APB write, at the specification's minimum length. A delay from the
  // start of the write, where given, replaces the whole pclk cycles and the random phase.
  task automatic reset_across_transfer(input bit core, input bit apb, input int offset_cycles,
                                       input real delay_ns = -1.0);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit slave_error;
    bit completed;
    realtime reset_time;
    old_value = 32'h0A5A_05A5 & DESC_MASK[1];
    new_value = 32'h05A5_0A5A & DESC_MASK[1];
    write_register(DESC + 4, old_value);
    fork
      apb_access(1, DESC + 4, new_value, data, slave_error, completed);
      begin
        wait (apb_psel === 1'b1);
        if (delay_ns >= 0.0) begin
          #(delay_ns);
        end else begin
          repeat (offset_cycles) @(posedge pclk);
          #(0.01 * PCLK_PERIOD_NS * random_range(5, 95));
        end
        reset_time = $realtime;
        pulse_reset(core, apb, RESET_MIN_NS);
      end
    join
    if (!apb && !completed) fail("an APB access across a core reset never completed");

    // The pclk side learns of a core reset through two synchronizers and a registered response. A normal
    // completion rises by the third pclk edge after rst_n falls and PSLVERR by the fourth, and the access
    // completes normally exactly when the core reset arrives after the pclk edge two before the one at which
    // apb_pready would rise without the reset.
    if (core && !apb && completed) begin
      int ready_edges;
      realtime acknowledge_edge;
      bit normal_expected;
      ready_edges = int'($ceil((access_ready_time - reset_time) / PCLK_PERIOD_NS - 0.0001));
      if (!slave_error && ready_edges > 3) begin
        fail($sformatf("an APB write completed without PSLVERR at pclk edge %0d after rst_n fell", ready_edges));
      end
      if (ready_edges > 4) fail($sformatf("an APB write across a core reset completed at pclk edge %0d", ready_edges));
      acknowledge_edge = access_start_time + write_ready_offset - 2 * PCLK_PERIOD_NS;
      normal_expected = third_clk_edge_after_reset > acknowledge_edge;

      // A reset on a clk edge, or a third edge on the pclk edge, is taken either way
      if (third_clk_edge_after_reset - reset_time > 3 * clk_period_seen - 0.001
          || third_clk_edge_after_reset - acknowledge_edge < 0.001 && acknowledge_edge - third_clk_edge_after_reset < 0.001) begin
        reset_outcomes_unpredicted++;
      end else if (normal_expected == slave_error) begin
        fail($sformatf("core reset %0.3f ns into an APB write: PSLVERR %0b, expected %0b (third clk edge %0.3f ns, acknowledge edge %0.3f ns)",
                       reset_time - access_start_time, slave_error, !normal_expected,
                       third_clk_edge_after_reset - access_start_time, acknowledge_edge - access_start_time));
      end
      if (slave_error) begin
        reset_error_completions++;
      end else begin
        reset_normal_completions++;
        if (first_normal_delay < 0.0 && delay_ns >= 0.0) first_normal_delay = delay_ns;
      end
    end
    if (core) first_access_after_core_reset();
    if (apb) begin
      logic [31:0] first_data;
      bit first_error;
      bit first_completed;
      if (!presetn) @(posedge presetn);
      apb_request_now = 1;
      apb_access(0, DESC + 4, 32'h0, first_data, first_error, first_completed);
      if (!first_completed) fail("the first APB access after presetn never completed");
      if (!core && first_error) fail("the first APB access after presetn alone gave PSLVERR");
    end
    repeat (20) @(posedge pclk);
    read_register(DESC + 4, data);
    if (core && data !== 32'h0) fail($sformatf("descriptor %08h after a core reset", data));
    if (!core && data !== old_value && data !== new_value) begin
      fail($sformatf("descriptor half-written across presetn: %08h, old %08h, new %08h", data, old_value, new_value));
    end
    if (!core && completed && data !== new_value) begin
      fail($sformatf("a write that completed before presetn was lost (reads %08h, offset %0d)", data, offset_cycles));
    end
    expect_status(32'hFFFF_FFFF, 32'h0, "after a reset across an APB transfer");
  endtask

  // Errors
  task automatic wait_status_bit(input int bit_index, input int timeout_reads, input string what);
    logic [31:0] data;
    for (int poll = 0; ; poll++) begin
      read_register(STATUS, data);
      if (data[bit_index]) break;
      if (poll > timeout_reads) fail($sformatf("watchdog: %s never set STATUS bit %0d (%08h)", what, bit_index, data));
      repeat (100) @(posedge clk);
    end
    if (data[BUSY]) fail($sformatf("%s: STATUS %08h, the run did not stop", what, data));
    if ((data & ERROR_BITS) != (32'h1 << bit_index)) fail($sformatf("%s: STATUS %08h", what, data));
  endtask

  task automatic after_error(input string what);
    disarm_header_rule();
    u_sink.allow_drop = 1;
    u_weights.stop_request = 1;
    u_mel.stop_request = 1;
    wait_sources_idle(what);
    repeat (20) @(posedge clk);
    u_sink.disarm();
    if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
    quiet_sources();
  endtask

  task automatic header_fault(input int kind, input int pass, input string what);
    quiet_sources();
    u_weights.fault_kind = kind;
    u_weights.fault_pass = pass;
    start_run(case_frame_count);
    wait_status_bit(ERR_HEADER, 2000, what);
    after_error(what);
    $display("[%0t] %s at pass %0d: ERR_HEADER, %0d samples before it", $realtime, what, pass, u_sink.received);
  endtask

  task automatic close_fragments();
    logic [31:0] data;
    read_register(STATUS, data);
    if (data[WGT_IN_PACKET]) u_weights.send_fragment(1, 1);
    if (data[MEL_IN_FRAME]) u_mel.send_fragment(1, 1);
    expect_status(32'h0000_0300, 32'h0, "after the sources closed their transfers");
  endtask

  task automatic recover(input int frames);
    quiet_sources();
    start_run(frames);
    finish_run(400000);
    stop_run();
  endtask

  // Tests

  task automatic test_workload();
    load_case("workload");
    program_case();
    quiet_sources();
    start_run(2);
    finish_run(600000);
    report_figures();
    stop_run();

    // pcm_tready is high in every cycle of the workload
    if (pcm_held_edges != 0 || u_sink.stall_cycles != 0) fail("the sink held off a beat of the workload");
    expect_status(32'(1 << PCM_HELD), 32'h0, "PCM_HELD after the workload");
  endtask

  task automatic test_stalls();
    load_case("workload");
    program_case();
    quiet_sources();
    u_weights.gap_percent = 10;
    u_sink.blip_period = 7;
    u_sink.ready_percent = 85;
    u_mel.frame_delay[1] = 150000;
    start_run(2);

    // long stall in mid-pass, then a sink that takes one beat in 150 cycles
    wait_samples(100, 400000, "first samples");
    u_sink.ready_percent = 0;
    u_sink.blip_period = 0;
    repeat (20000) @(posedge clk);
    u_sink.pulse_period = 150;
    wait_samples(160, 400000, "samples under a slow sink");
    u_sink.pulse_period = 0;
    u_sink.ready_percent = 50;
    u_sink.blip_period = 3;
    u_weights.gap_percent = 40;
    finish_run(800000);
    stop_run();

    load_case("tiny");
    program_case();
    quiet_sources();
    u_weights.gap_percent = 30;
    u_mel.gap_percent = 50;
    u_sink.ready_percent = 20;
    for (int frame = 0; frame < case_frame_count; frame++) u_mel.frame_delay[frame] = random_range(0, 1) * random_range(0, 3000);
    start_run(case_frame_count);
    finish_run(400000);
    stop_run();

    // 32 samples a PCM pass into a sink that is mostly stalled
    load_case("deep");
    program_case();
    quiet_sources();
    u_weights.gap_percent = 20;
    u_mel.gap_percent = 30;
    u_sink.ready_percent = 10;
    u_sink.blip_period = 5;
    start_run(case_frame_count);
    finish_run(800000);
    stop_run();
  endtask

  // Passes of the PCM layer use every lane. Mel frames come one at a time, so that their copies land at any
  // point of a pass, and the sink is away for long stretches, so that PCM passes start against a full FIFO.
  task automatic test_reach();
    run_case("reach", 18, 600000);
    program_case();
    quiet_sources();
    for (int frame = 0; frame < case_frame_count; frame++) u_mel.frame_delay[frame] = random_range(6000, 14000);
    u_weights.gap_percent = 10;
    u_sink.off_cycles = 9000;
    u_sink.on_cycles = 60;
    start_run(case_frame_count);
    finish_run(800000);
    stop_run();
  endtask

  task automatic test_slow_weights();
    load_case("workload");
    program_case();
    quiet_sources();
    u_weights.beat_spacing = 4;
    u_sink.ready_percent = 30;
    u_sink.long_stall_sample = 300;
    u_sink.long_stall_cycles = 5000;
    start_run(2);
    finish_run(1200000);
    stop_run();
  endtask

  task automatic test_core_reset();
    load_case("tiny");
    for (int iteration = 0; iteration < 5; iteration++) begin
      real length_ns;
      program_case();
      length_ns = iteration == 0 ? RESET_MIN_NS : (iteration == 1 ? 400.0 : RESET_MIN_NS + random_range(0, 300));
      core_reset_in_traffic(iteration, length_ns, iteration == 4);
      program_case();
      start_run(6);
      finish_run(200000);
      stop_run();
    end
  endtask

  task automatic test_apb_reset();
    load_case("dilations_a");
    program_case();
    quiet_sources();
    u_sink.ready_percent = 70;
    start_run(case_frame_count);
    for (int iteration = 0; u_sink.received < run_samples - 4 && iteration < 40; iteration++) begin
      repeat (random_range(200, 1500)) @(posedge clk);
      apb_reset_in_traffic(iteration % 4 == 0 ? RESET_MIN_NS : RESET_MIN_NS + random_range(0, 200), random_range(0, 7));
    end
    finish_run(400000);
    stop_run();
    $display("[%0t] presetn alone: %0d resets after the sink held a beat, PCM_HELD kept", $realtime, apb_resets_over_pcm_held);
    if (apb_resets_over_pcm_held == 0) fail("no presetn came after the sink held a beat");
  endtask

  task automatic test_reset_crossing();
    int transfer_cycles;
    load_case("tiny");
    program_case();

    // an access lasts from its setup cycle to the cycle that completes it
    write_register(DESC + 4, case_desc[1]);
    transfer_cycles = int'((access_end_time - access_start_time) / PCLK_PERIOD_NS) + 2;
    write_ready_offset = access_ready_time - access_start_time;
    $display("[%0t] an APB write takes %0d pclk cycles", $realtime, transfer_cycles);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= transfer_cycles; offset++) begin
        reset_across_transfer(kind != 1, kind != 0, offset);
      end
    end

    // core reset alone at 1 ns steps across the write
    for (int delay = 0; delay < 10 * transfer_cycles; delay++) reset_across_transfer(1, 0, 0, delay + 0.5);
    $display("[%0t] core reset across an APB write: %0d normal completions, the first %0.1f ns after the write began, %0d with PSLVERR, %0d on an edge",
             $realtime, reset_normal_completions, first_normal_delay, reset_error_completions, reset_outcomes_unpredicted);
    if (reset_normal_completions == 0 || reset_error_completions == 0) begin
      fail("the core resets across an APB write never reached one of the two outcomes");
    end
    program_case();
    quiet_sources();
    start_run(6);
    finish_run(200000);
    stop_run();
  endtask

  task automatic test_errors();
    logic [31:0] data;

    // reserved bits read as zero, unmapped addresses ignore writes
    for (int word = 0; word < 4; word++) write_register(desc_address(15, word), 32'hFFFF_FFFF);
    write_register(CONFIG, 32'hFFFF_FFFF);
    write_register(12'h01C, 32'hFFFF_FFFF);
    for (int word = 0; word < 3; word++) expect_register(desc_address(15, word), 32'hFFFF_FFFF, DESC_MASK[word], "reserved bits");
    expect_register(desc_address(15, 3), 32'hFFFF_FFFF, 32'h0, "reserved word");
    expect_register(CONFIG, 32'hFFFF_FFFF, CONFIG_MASK, "reserved CONFIG bits");
    expect_register(12'h01C, 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");

    load_case("tiny");
    program_case();
    quiet_sources();

    // START refused mid-packet and mid-frame
    u_weights.send_fragment(5, 0);
    expect_status(32'h0000_03F1, 32'h0000_0100, "after a partial weight packet");
    write_register(CONTROL, 32'h1);
    expect_status(32'h0000_03F1, 32'h0000_0180, "START mid-packet");
    u_weights.send_fragment(1, 1);
    u_mel.send_fragment(2, 0);
    expect_status(32'h0000_03F1, 32'h0000_0280, "after a partial mel frame");
    write_register(CONTROL, 32'h1);
    expect_status(32'h0000_03F1, 32'h0000_0280, "START mid-frame");
    u_mel.send_fragment(1, 1);
    recover(4);

    // START during a run, and descriptor and CONFIG writes that a run ignores
    quiet_sources();
    start_run(8);
    wait_samples(20, 200000, "samples before a second START");
    write_register(CONTROL, 32'h1);
    expect_status(32'h0000_00F1, 32'h0000_0081, "START during a run");
    refused_expected = 1;
    write_register(DESC, 32'h0000_1100);
    write_register(CONFIG, 32'h0001_0000);
    expect_register(DESC, 32'hFFFF_FFFF, case_desc[0], "descriptor written during a run");
    expect_register(CONFIG, 32'hFFFF_FFFF, case_config[0], "CONFIG written during a run");
    finish_run(200000);
    stop_run();

    // STOP in mid-run, then a new START
    quiet_sources();
    start_run(case_frame_count);
    wait_samples(50, 200000, "samples before STOP");
    stop_run();
    recover(5);

    // STOP wins over START in the same write
    quiet_sources();
    start_run(case_frame_count);
    wait_samples(30, 200000, "samples before STOP with START");
    disarm_header_rule();
    u_weights.stop_request = 1;
    u_mel.stop_request = 1;
    u_sink.allow_drop = 1;
    write_register(CONTROL, 32'h3);
    expect_status(32'h0000_0071, 32'h0, "STOP and START in one write");
    wait_sources_idle("STOP and START in one write");
    repeat (10) @(posedge clk);
    u_sink.disarm();
    expect_status(32'h0000_0371, 32'h0, "STOP and START in one write");
    recover(3);

    // Header faults
    header_fault(u_weights.FAULT_LAYER, random_range(1, 8), "wrong layer");
    recover(2);
    header_fault(u_weights.FAULT_ROWS, random_range(0, 8), "wrong row count");
    recover(2);
    header_fault(u_weights.FAULT_SEQ, random_range(1, 8), "wrong sequence number");
    recover(2);
    header_fault(u_weights.FAULT_FIRST, 0, "first packet without the first-pass flag");
    recover(2);
    header_fault(u_weights.FAULT_FIRST, random_range(1, 8), "first-pass flag on a later packet");
    recover(2);
    header_fault(u_weights.FAULT_EARLY_LAST, random_range(0, 8), "early wgt_tlast");
    close_fragments();
    recover(2);
    header_fault(u_weights.FAULT_MISSING_LAST, random_range(0, 8), "missing wgt_tlast");
    read_register(STATUS, data);
    if (!data[WGT_IN_PACKET]) fail("a packet without wgt_tlast must leave the port mid-packet");
    write_register(CONTROL, 32'h1);
    expect_status(32'h0000_01F1, 32'h0000_0190, "START after a packet without wgt_tlast");
    close_fragments();
    recover(3);

    // Mel frames of the wrong length
    for (int kind = u_mel.FAULT_SHORT; kind <= u_mel.FAULT_LONG; kind++) begin
      int frame;
      frame = random_range(0, 4);
      quiet_sources();
      u_mel.fault_kind = kind;
      u_mel.fault_frame = frame;
      start_run(case_frame_count);
      wait_status_bit(ERR_MEL_LEN, 2000, "a mel frame of the wrong length");
      after_error("mel frame length");
      close_fragments();
      $display("[%0t] mel frame %0d of the wrong length (fault %0d): ERR_MEL_LEN", $realtime, frame, kind);
      recover(3);
    end

    // Descriptors that deadlock
    load_case("deadlock");
    if (case_deadlock == 0) fail("case deadlock does not deadlock in the model");
    program_case();
    quiet_sources();
    u_sink.arm(0, case_frame_samples);
    write_register(CONTROL, 32'h1);
    wait_status_bit(ERR_SCHEDULE, 200, "descriptors without room for layer 0");
    u_sink.disarm();
    $display("[%0t] deadlock: ERR_SCHEDULE", $realtime);
    run_case("tiny", 4, 200000);
  endtask

  task automatic test_extremes();
    run_case("extremes_bias", 16, 400000);
    run_case("extremes_shift", 32, 400000);

    // Weight packets take about as long as a pass, so that a residual pass starts at either phase of the mel
    // copies that the end of a layer-0 pass lets in. At one phase the copies hold back its first history word.
    u_weights.beat_spacing = 3;
    u_weights.gap_percent = 43;
    run_case("shifts_a", 64, 400000);
    run_case("shifts_b", 64, 400000);
    run_case("shifts_c", 64, 400000);
  endtask

  task automatic test_rings();
    quiet_sources();
    u_sink.ready_percent = 70;
    run_case("dilations_a", 12, 400000);
    run_case("dilations_b", 12, 400000);
    run_case("deep", 32, 600000);
    run_case("mel_pcm", 40, 400000);

    // Mel frames come in bursts, so that their copies hold up passes that load a weight row every cycle
    load_case("single_output");
    program_case();
    for (int frame = 0; frame < case_frame_count; frame += 8) u_mel.frame_delay[frame] = random_range(100, 400);
    start_run(case_frame_count);
    finish_run(400000);
    stop_run();
    u_mel.clear_delays();

    run_case("tiny", 24, 400000);
    run_case("tiny_b", 12, 400000);
    run_case("tiny", 24, 400000);
  endtask

  // START meeting an error in one clk cycle. A run ends on a header beat with wgt_tlast at edge T, and a one-beat
  // mel frame at T + 1 gives its error pulse in the first cycle after the run stopped. The START write is swept
  // across that cycle in eighths of a clk period by holding pclk low before its request edge. A step that is
  // refused while the same write one clk period later begins a run met the error in the same cycle.
  localparam int SWEEP_STEPS = 40;
  localparam int REFUSED = 0;
  localparam int ACCEPTED = 1;

  // A run whose START request lies half a clk period from an edge and whose first header follows two cycles
  // after START, so that the header waits for the first plan
  task automatic start_with_early_header();
    realtime period;
    realtime request_edge;
    quiet_sources();
    @(posedge pclk);
    period = clk_period_seen;
    request_edge = last_clk_rise + period * ($ceil(($realtime + PCLK_PERIOD_NS - last_clk_rise) / period) + 0.5);
    pclk_low_until = request_edge - PCLK_PERIOD_NS / 2.0;
    fork
      write_register(CONTROL, 32'h1);
      begin
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        repeat (5) @(posedge clk);
        arm_header_rule(1);
        @(negedge clk);
        u_weights.send_packet(0);
      end
    join
    expect_status(32'h0000_03F1, 32'h1, "a run after its first packet");
    if (first_header_pending) fail("the first header of a run was not seen");
    disarm_header_rule();
  endtask

  task automatic start_meets_error_step(input int step, input realtime offset_ns, output int outcome);
    logic [31:0] frames;
    logic [31:0] passes;
    logic [31:0] samples;
    logic [31:0] status;
    logic [31:0] kept_frames;
    logic [31:0] kept_passes;
    logic [31:0] kept_samples;
    logic [31:0] refused_status;
    realtime error_edge;
    realtime request_edge;
    realtime period;

    // Run 1
    start_with_early_header();
    u_mel.send_fragment(u_mel.beats_per_frame, 1);
    wait_passes(1, 100);
    read_register(FRAMES, kept_frames);
    read_register(PASSES, kept_passes);
    read_register(SAMPLES, kept_samples);
    if (kept_frames != 1) fail($sformatf("FRAMES %0d after one frame", kept_frames));

    // Header error at T, mel error one edge later, START request at T + offset
    @(posedge pclk);
    period = clk_period_seen;
    error_edge = last_clk_rise + period * $ceil(($realtime + PCLK_PERIOD_NS + 4 * period + 1.0 - last_clk_rise) / period);
    request_edge = error_edge + offset_ns;
    pclk_low_until = request_edge - PCLK_PERIOD_NS / 2.0;
    fork
      write_register(CONTROL, 32'h1);
      begin
        #(error_edge - 0.75 * period - $realtime);
        u_weights.send_fragment(1, 1);
      end
      begin
        #(error_edge + 0.25 * period - $realtime);
        u_mel.send_fragment(1, 1);
      end
    join
    if (start_request_time - request_edge > 0.0005 || request_edge - start_request_time > 0.0005) begin
      fail($sformatf("START request at %0.3f ns, planned at %0.3f ns", start_request_time, request_edge));
    end
    if (wgt_last_time - error_edge > 0.0005 || error_edge - wgt_last_time > 0.0005
        || mel_last_time - error_edge - period > 0.0005 || error_edge + period - mel_last_time > 0.0005) begin
      fail($sformatf("error beats at %0.3f and %0.3f ns, planned at %0.3f and %0.3f ns", wgt_last_time, mel_last_time,
                     error_edge, error_edge + period));
    end

    // Refused with the error bits and counters kept, or a new run
    repeat (10) @(posedge clk);
    read_register(STATUS, status);
    read_register(FRAMES, frames);
    read_register(PASSES, passes);
    read_register(SAMPLES, samples);
    refused_status = 32'(1 << ERR_HEADER) | 32'(1 << ERR_MEL_LEN) | 32'(1 << START_REFUSED);
    if (status == refused_status && frames == kept_frames && passes == kept_passes && samples == kept_samples) begin
      outcome = REFUSED;
    end else if (status == 32'(1 << BUSY) && frames == 0 && passes == 0 && samples == 0) begin
      outcome = ACCEPTED;
      write_register(CONTROL, 32'h2);
      expect_status(32'hFFFF_FFFF, 32'h0, "STOP after a START that began a run");
    end else begin
      fail($sformatf("step %0d, START request at %0.3f ns from the header error's edge neither began a run nor was refused: STATUS %08h, FRAMES %0d, PASSES %0d, SAMPLES %0d (run 1 left %0d, %0d, %0d)",
                     step, offset_ns, status, frames, passes, samples, kept_frames, kept_passes, kept_samples));
    end
    $display("[%0t] step %0d: START request %0.3f ns from the header error's edge, %s", $realtime, step, offset_ns,
             outcome == REFUSED ? "refused" : "began a run");
  endtask

  task automatic test_start_meets_error();
    int outcome [SWEEP_STEPS];
    realtime offset [SWEEP_STEPS];
    int period_ps;
    int fraction_ps;
    int same_cycle;

    // The first plan after three descriptors
    load_case("tiny");
    program_case();
    start_with_early_header();
    write_register(CONTROL, 32'h2);
    expect_status(32'hFFFF_FFFF, 32'h0, "STOP after the first packet");

    load_case("workload");
    program_case();

    // Offsets in whole picoseconds, the simulator's step
    period_ps = int'(clk_period_seen * 1000.0);
    fraction_ps = period_ps / 8;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offset[step] = 0.001 * ((step / 8 - 3) * period_ps + (step % 8) * fraction_ps + fraction_ps / 2);
      start_meets_error_step(step, offset[step], outcome[step]);
    end

    for (int step = 1; step < SWEEP_STEPS; step++) begin
      if (outcome[step] == REFUSED && outcome[step - 1] == ACCEPTED) fail($sformatf("step %0d refused after a run began", step));
    end

    // The request edge between T - 1 and T puts START's cycle (K3 to K4) on the mel error's pulse (T + 2 to T + 3)
    same_cycle = 0;
    for (int step = 0; step + 8 < SWEEP_STEPS; step++) begin
      bit observed;
      bit predicted;
      observed = outcome[step] == REFUSED && outcome[step + 8] == ACCEPTED;
      predicted = offset[step] > -clk_period_seen && offset[step] < 0.0;
      if (observed != predicted) begin
        fail($sformatf("step %0d, START request %0.3f ns from the error's edge: same cycle seen %0b, expected %0b", step,
                       offset[step], observed, predicted));
      end
      same_cycle += int'(observed);
    end
    $display("[%0t] START against an error: %0d of %0d steps met the error in its cycle, %0d first plans checked, the longest wait %0d cycles",
             $realtime, same_cycle, SWEEP_STEPS, first_plans_checked, first_plan_longest);
    if (same_cycle == 0) fail("no step put START in the cycle of an error");
  endtask

  // PCM_HELD against single held beats. Runs of tiny have their START request half a clk period before an edge
  // and start their sources a fixed number of edges later, so that the first PCM beat comes at the same edge
  // after START in each of them. A first run with the sink always ready finds that edge, and each run after it
  // holds off that beat alone while a STATUS read or a STOP is placed around it.
  localparam int PLACED_FRAMES = 6;
  localparam int SOURCE_DELAY_EDGES = 8;
  localparam int STOP_FIRST_OFFSET = -4;
  localparam int STOP_LAST_OFFSET = 1;
  longint first_beat_offset = -1;
  realtime planned_request_time = 0;

  function automatic realtime edge_time(input longint edge_number);
    return last_clk_rise + (edge_number - clk_edges) * clk_period_seen;
  endfunction

  // Called at a rising pclk edge. pclk is held low so that the next access has its request edge half a clk
  // period before clk edge `edge_number`, which makes that edge K1 and the cycle from K3 to K4 cycle 0 of the
  // access.
  task automatic place_request(input longint edge_number);
    planned_request_time = edge_time(edge_number) - clk_period_seen / 2.0;
    if (planned_request_time < $realtime + PCLK_PERIOD_NS) begin
      fail($sformatf("a request edge at %0.3f ns cannot be placed at %0.3f ns", planned_request_time, $realtime));
    end
    pclk_low_until = planned_request_time - PCLK_PERIOD_NS / 2.0;
  endtask

  task automatic check_placed_request(input string what);
    if (request_edge_time - planned_request_time > 0.0005 || planned_request_time - request_edge_time > 0.0005) begin
      fail($sformatf("%s request at %0.3f ns, planned at %0.3f ns", what, request_edge_time, planned_request_time));
    end
  endtask

  task automatic start_placed_run();
    longint request_edge;
    run_frames = PLACED_FRAMES;
    run_passes = int'(case_frames[PLACED_FRAMES - 1][63:32]);
    run_samples = int'(case_frames[PLACED_FRAMES - 1][31:0]);
    u_weights.pass_limit = case_pass_total;
    u_mel.frame_limit = PLACED_FRAMES;
    u_sink.allow_drop = 0;
    u_sink.arm(run_samples, case_frame_samples);
    clear_pcm_watch();
    @(posedge pclk);
    request_edge = clk_edges + longint'($ceil(PCLK_PERIOD_NS / clk_period_seen)) + 2;
    place_request(request_edge);
    fork
      write_register(CONTROL, 32'h1);
      begin
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        repeat (SOURCE_DELAY_EDGES) @(posedge clk);
        arm_header_rule(1);
        fork
          u_weights.run_packets();
          u_mel.run_frames();
        join_none
      end
    join
    check_placed_request("START");
    if (start_request_edge != request_edge) fail($sformatf("START request before edge %0d, planned %0d", start_request_edge, request_edge));
    start_time = access_start_time;
    start_edge = access_start_edges;
    expect_status(32'h0000_04F1, 32'h1, "after a placed START");
  endtask

  // The sink holds pcm_tready low at clk edge `edge_number` and at no other
  task automatic hold_sink_at(input longint edge_number);
    while (clk_edges < edge_number - 1) begin
      @(posedge clk);
      #(clk_period_seen / 4.0);
    end
    if (clk_edges != edge_number - 1) fail($sformatf("the sink's hold at edge %0d was set at edge %0d", edge_number, clk_edges));
    u_sink.ready_percent = 0;
    @(posedge clk);
    #(clk_period_seen / 4.0);
    u_sink.ready_percent = 100;
  endtask

  task automatic check_first_beat(input longint held_edge);
    while (clk_edges <= held_edge) @(posedge clk);
    if (first_valid_edge >= 0 && first_valid_edge != held_edge) begin
      fail($sformatf("the first PCM beat came %0d edges after START, in the first run %0d",
                     first_valid_edge - start_request_edge, first_beat_offset));
    end
    if (pcm_held_edges > 0 && (first_held_edge != held_edge || pcm_held_edges != 1)) begin
      fail($sformatf("%0d beats held from edge %0d, planned one at edge %0d", pcm_held_edges, first_held_edge, held_edge));
    end
  endtask

  // STATUS read whose cycle 0 is `offset` cycles after the cycle in which the sink holds off the first beat
  task automatic held_read_step(input int offset);
    logic [31:0] data;
    longint held_edge;
    quiet_sources();
    start_placed_run();
    held_edge = start_request_edge + first_beat_offset;
    fork
      hold_sink_at(held_edge);
    join_none
    @(posedge pclk);
    place_request(held_edge - 3 + longint'(offset));
    read_register(STATUS, data);
    check_placed_request("STATUS read");
    check_first_beat(held_edge);
    if (pcm_held_edges != 1) fail($sformatf("no beat held at edge %0d", held_edge));
    if (data[PCM_HELD] !== 1'(offset > 0)) begin
      fail($sformatf("a STATUS read with cycle 0 %0d cycles after the held cycle gave %08h", offset, data));
    end
    expect_status(32'(1 << PCM_HELD), 32'(1 << PCM_HELD), "the read after one placed on a held beat");
    $display("[%0t] STATUS read with cycle 0 %0d cycles after the held cycle: PCM_HELD %0b", $realtime, offset,
             data[PCM_HELD]);
    finish_run(200000);
    stop_run();
  endtask

  // STOP whose cycle 0 is `offset` cycles after the cycle in which the sink holds off the first beat
  task automatic held_stop_step(input int offset, output bit held);
    longint held_edge;
    string beat;
    quiet_sources();
    start_placed_run();
    held_edge = start_request_edge + first_beat_offset;
    fork
      hold_sink_at(held_edge);
    join_none
    @(posedge pclk);
    place_request(held_edge - 3 + longint'(offset));
    disarm_header_rule();
    u_sink.allow_drop = 1;
    write_register(CONTROL, 32'h2);
    check_placed_request("STOP");
    u_weights.stop_request = 1;
    u_mel.stop_request = 1;
    wait_sources_idle("a placed STOP");
    check_first_beat(held_edge);
    repeat (10) @(posedge clk);
    u_sink.disarm();
    u_weights.stop_request = 0;
    u_mel.stop_request = 0;
    if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
    held = pcm_held_edges > 0;
    beat = held ? "held" : "never valid";
    expect_status(32'h0000_07F1, 32'(offset >= 0) << PCM_HELD, $sformatf("a STOP with cycle 0 %0d cycles after the held cycle", offset));
    $display("[%0t] STOP with cycle 0 %0d cycles after the held cycle: beat %s, PCM_HELD %0b", $realtime, offset, beat,
             offset >= 0);
  endtask

  // presetn alone at a random phase, and a STATUS read from the first pclk cycle after it
  task automatic apb_reset_alone(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit slave_error;
    bit completed;
    @(posedge pclk);
    #(0.01 * PCLK_PERIOD_NS * random_range(5, 95));
    pulse_reset(0, 1, RESET_MIN_NS + random_range(0, 100));
    apb_request_now = 1;
    apb_access(0, STATUS, 32'h0, data, slave_error, completed);
    if (!completed || slave_error) fail("the first APB access after presetn failed");
    if ((data & mask) !== expected) fail($sformatf("STATUS %08h after presetn alone %s, expected %08h under mask %08h", data, what, expected, mask));
  endtask

  task automatic wait_pcm_held(input string what);
    for (int cycle = 0; pcm_held_edges == 0; cycle++) begin
      if (cycle > 200000) fail($sformatf("watchdog: no beat held %s", what));
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic test_pcm_held();
    load_case("tiny");
    program_case();

    // A sink that is always ready leaves the bit clear
    quiet_sources();
    start_placed_run();
    finish_run(200000);
    if (pcm_held_edges != 0 || first_valid_edge < 0) fail("the sink held a beat or no beat came");
    first_beat_offset = first_valid_edge - start_request_edge;
    stop_run();
    expect_status(32'(1 << PCM_HELD), 32'h0, "after a run with pcm_tready always high");
    $display("[%0t] the first PCM beat of tiny comes %0d edges after the START request", $realtime, first_beat_offset);

    // A read in the held cycle returns the bit from before that cycle, the next read returns it set
    for (int offset = -2; offset <= 2; offset++) held_read_step(offset);

    // The run ends at the end of the STOP's cycle 0, and pcm_tvalid is low from two cycles after its start. A
    // beat held in cycle t therefore sets the bit for a STOP from cycle t on. For a STOP in t - 1 it may still be
    // offered and held in t, outside the run, and for an earlier STOP it is never offered.
    for (int offset = STOP_FIRST_OFFSET; offset <= STOP_LAST_OFFSET; offset++) begin
      bit held;
      held_stop_step(offset, held);
      if (offset >= 0 && !held) fail($sformatf("a STOP with cycle 0 %0d cycles after the held cycle: no beat held", offset));
      if (offset <= -2 && held) fail($sformatf("a STOP with cycle 0 %0d cycles before the held cycle: a beat held", -offset));
    end

    // Kept over a START refused in a run, a write to STATUS and presetn alone
    quiet_sources();
    u_sink.ready_percent = 30;
    start_run(PLACED_FRAMES);
    wait_pcm_held("with a sink ready 30% of cycles");
    expect_status(32'h0000_04F1, 32'h0000_0401, "after a held beat");
    write_register(CONTROL, 32'h1);
    refused_expected = 1;
    expect_status(32'h0000_04F1, 32'h0000_0481, "START during a run");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_status(32'h0000_04F1, 32'h0000_0481, "after a write to STATUS");
    apb_reset_alone(32'h0000_04F1, 32'h0000_0481, "in a run");
    finish_run(400000);
    stop_run();

    // Kept while idle
    apb_reset_alone(32'h0000_07F1, 32'h0000_0480, "after STOP");
    write_register(STATUS, 32'h0);
    expect_status(32'h0000_05F1, 32'h0000_0480, "after a write to STATUS");
    u_weights.send_fragment(5, 0);
    write_register(CONTROL, 32'h1);
    expect_status(32'h0000_05F1, 32'h0000_0580, "START mid-packet");
    u_weights.send_fragment(1, 1);
    expect_status(32'h0000_05F1, 32'h0000_0480, "after the packet closed");

    // Cleared by an accepted START, then kept by a run that stops on an error
    quiet_sources();
    u_sink.ready_percent = 30;
    u_weights.fault_kind = u_weights.FAULT_LAYER;
    u_weights.fault_pass = 20;
    start_run(case_frame_count);
    wait_pcm_held("before the header error");
    expect_status(32'h0000_04F1, 32'h0000_0401, "before the header error");
    wait_status_bit(ERR_HEADER, 2000, "a wrong layer after held beats");
    after_error("a wrong layer after held beats");
    expect_status(32'h0000_07F1, 32'h0000_0410, "a run stopped by a header error");
    recover(PLACED_FRAMES);

    // Cleared by a core reset, alone and with presetn
    status_after_reset = 1;
    for (int iteration = 0; iteration < 6; iteration++) begin
      program_case();
      core_reset_in_traffic(iteration, iteration < 2 ? RESET_MIN_NS : RESET_MIN_NS + random_range(0, 300), iteration == 5);
    end
    status_after_reset = 0;
    $display("[%0t] PCM_HELD clear in the first STATUS read after %0d core resets, %0d reads before them with PSLVERR",
             $realtime, status_reads_after_reset, status_reads_refused);
    program_case();
    quiet_sources();
    start_run(PLACED_FRAMES);
    finish_run(200000);
    stop_run();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "slow_weights": test_slow_weights();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_crossing": test_reset_crossing();
      "errors": test_errors();
      "extremes": test_extremes();
      "rings": test_rings();
      "reach": test_reach();
      "start_meets_error": test_start_meets_error();
      "pcm_held": test_pcm_held();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    #0;
    u_weights.seed(next_random());
    u_mel.seed(next_random());
    u_sink.seed(next_random());
    $display("[%0t] test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", $realtime, test_name, seed, period_ns,
             pclk_phase_ns);

    // power-up with both resets asserted, outputs defined from the third edge
    repeat (3) @(posedge clk);
    u_sink.watching = 1;
    #(100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    expect_idle_ports("after power-up");
    expect_status(32'hFFFF_FFFF, 32'h0, "after power-up");
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
    expect_register(12'h01C, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    expect_register(12'h0FC, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    expect_register(12'h200, 32'hFFFF_FFFF, 32'h0, "unmapped address");

    // IDENT ignores a write, which leaves CONFIG and the run state alone
    check_ident("after power-up");
    write_register(CONFIG, 32'h0A5A_0005);
    write_register(IDENT, ~IDENT_RELEASE);
    check_ident("after a write to IDENT");
    expect_register(CONFIG, 32'hFFFF_FFFF, 32'h0A5A_0005, "CONFIG after a write to IDENT");
    expect_status(32'hFFFF_FFFF, 32'h0, "after a write to IDENT");
    write_register(CONFIG, 32'h0);

    // A run may name several tests joined by '+'
    begin
      string names [$];
      int from;
      from = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == "+") begin
          names.push_back(test_name.substr(from, index - 1));
          from = index + 1;
        end
      end
      foreach (names[index]) run_test(names[index]);
    end

    if (u_sink.errors > 0) fail(u_sink.first_error);
    $display("[%0t] wgt_tready held after %0d headers, %0d of them the first of a run", $realtime, headers_checked,
             first_plans_checked);
    $display("[%0t] test %s done", $realtime, test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
