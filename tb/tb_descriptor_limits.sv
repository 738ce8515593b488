`timescale 1ns/1ps

// Descriptors outside their legal range, each run ended by STOP and followed by a checked legal run
module tb_descriptor_limits;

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
  localparam int START_REFUSED = 7;
  localparam int WGT_IN_PACKET = 8;
  localparam int MEL_IN_FRAME = 9;
  localparam logic [31:0] ERROR_BITS = 32'h0000_0070;

  localparam logic [31:0] DESC_MASK [0:2] = '{32'h03FF_FFF3, 32'h0FFF_0FFF, 32'h01FF_073F};
  localparam logic [31:0] CONFIG_MASK = 32'h1FFF_000F;
  localparam logic [31:0] IDENT_RELEASE = 32'h0107_1020;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int MAX_PASSES = 4096;

  // Descriptor fields as word, lowest bit and width, one byte each
  localparam int KIND = 'h00_00_02;
  localparam int CIN = 'h00_04_04;
  localparam int TAPS = 'h00_08_04;
  localparam int DIL = 'h00_0C_04;
  localparam int STRIDE = 'h00_10_04;
  localparam int OUTS = 'h00_14_06;
  localparam int IN_BASE = 'h01_00_08;
  localparam int IN_LOG2 = 'h01_08_04;
  localparam int OUT_BASE = 'h01_10_08;
  localparam int OUT_LOG2 = 'h01_18_04;
  localparam int SHIFT = 'h02_00_06;
  localparam int RESID = 'h02_09_01;
  localparam int PCM = 'h02_0A_01;
  localparam int ROWS = 'h02_10_09;

  // Classes of illegal descriptors
  localparam int CLASSES = 29;
  localparam int GROUPS = 4;
  localparam int RESET_VALUES = 27;

  // Clocks and resets
  real period_ns = 1.0;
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
  int seed = 1;
  int watchdog_us = 1500;
  int trials = 0;
  string case_root = "tests/cases";
  int forced_class = -1;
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

  bit seeded = 0;

  initial begin
    wait (seeded);
    #(0.001 * random_range(1, 9999));
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time", watchdog_us));
  end

  // Ports while no run is active
  // From the completion of STOP until the next START both inputs must take every beat and no PCM beat may
  // appear, whatever the descriptors were.
  bit stopped = 0;
  string stop_context = "";

  always @(negedge clk) begin
    if (stopped) begin
      if (wgt_tready !== 1'b1 || mel_tready !== 1'b1) begin
        fail($sformatf("%s: wgt_tready %b, mel_tready %b after STOP", stop_context, wgt_tready, mel_tready));
      end
      if (pcm_tvalid !== 1'b0) fail($sformatf("%s: pcm_tvalid %b after STOP", stop_context, pcm_tvalid));
    end
  end

  int weight_beats = 0;

  always @(posedge clk) begin
    if (wgt_tvalid && wgt_tready) weight_beats++;
  end

  // APB master, one access at a time from the main sequence
  realtime access_end_time;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    bit completed;
    bit slave_error;
    completed = 0;
    slave_error = 0;
    read_data = '0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int cycle = 0; !completed; cycle++) begin
      if (cycle > 200) fail($sformatf("APB access to %03h never completed", address));
      #(PCLK_PERIOD_NS / 4.0);
      if ($isunknown(apb_pready)) fail("apb_pready unknown during an access");
      if (apb_pready) begin
        completed = 1;
        access_end_time = $realtime;
        read_data = apb_prdata;
        slave_error = apb_pslverr;
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (slave_error) fail($sformatf("access to %03h gave PSLVERR", address));
    if (!write && $isunknown(read_data)) fail($sformatf("read of %03h gave unknown bits %08h", address, read_data));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  function automatic logic [11:0] desc_address(input int layer, input int word);
    return DESC + 12'(16 * layer + 4 * word);
  endfunction

  // Descriptors under test
  logic [31:0] words [0:47];
  logic [31:0] config_word;
  int last_layer;
  bit solo;
  string trial_note;

  function automatic int get_field(input int layer, input int field);
    int index;
    index = 3 * layer + field / 'h10000;
    return int'((words[index] >> (field / 'h100 % 'h100)) & ((32'h1 << (field % 'h100)) - 1));
  endfunction

  task automatic put_field(input int layer, input int field, input int value);
    int index;
    logic [31:0] mask;
    index = 3 * layer + field / 'h10000;
    mask = ((32'h1 << (field % 'h100)) - 1) << (field / 'h100 % 'h100);
    words[index] = (words[index] & ~mask) | ((32'(value) << (field / 'h100 % 'h100)) & mask);
  endtask

  function automatic string layer_text(input int layer);
    return $sformatf("layer %0d kind %0d cin %0d taps %0d dil %0d stride %0d outs %0d in %0d/%0d out %0d/%0d shift %0d resid %0d pcm %0d rows %0d",
                     layer, get_field(layer, KIND), get_field(layer, CIN), get_field(layer, TAPS),
                     get_field(layer, DIL), get_field(layer, STRIDE), get_field(layer, OUTS),
                     get_field(layer, IN_BASE), get_field(layer, IN_LOG2), get_field(layer, OUT_BASE),
                     get_field(layer, OUT_LOG2), get_field(layer, SHIFT), get_field(layer, RESID),
                     get_field(layer, PCM), get_field(layer, ROWS));
  endfunction

  // Case data
  string case_name;
  logic [31:0] case_config [0:15];
  logic [31:0] case_desc [0:47];
  logic [63:0] case_frames [0:255];
  int case_last;
  int case_frame_count;
  int case_pass_total;
  int case_frame_samples;

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    for (int index = 0; index < 256; index++) case_frames[index] = '0;
    for (int index = 0; index < 16; index++) case_config[index] = '0;
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/desc.hex"}, case_desc);
    $readmemh({folder, "/frames.hex"}, case_frames);
    case_last = int'(case_config[1]);
    case_frame_count = int'(case_config[2]);
    case_pass_total = int'(case_config[4]);
    case_frame_samples = int'(case_config[0][28:16]);
    if ($isunknown(case_config[0]) || case_last > 15 || case_frame_samples == 0 || case_frame_count == 0) begin
      fail($sformatf("case %s: unreadable config.hex", name));
    end
    u_weights.load(folder);
    u_mel.load(folder, int'(case_config[3]));
    u_sink.load(folder);
  endtask

  // IDENT against release 1.7 and the model
  task automatic check_ident(input string what);
    logic [31:0] data;
    read_register(IDENT, data);
    if (data !== IDENT_RELEASE || data !== case_config[7]) begin
      fail($sformatf("%s: IDENT reads %08h, expected %08h, the model gives %08h", what, data, IDENT_RELEASE,
                     case_config[7]));
    end
  endtask

  // Sources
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
  endtask

  bit garbage_busy = 0;
  bit garbage_stop = 0;

  task automatic wait_sources_idle(input string what);
    for (int cycle = 0; u_weights.busy || u_mel.busy || garbage_busy; cycle++) begin
      if (cycle > 200000) fail($sformatf("watchdog: sources still busy after %s", what));
      @(posedge clk);
    end
  endtask

  task automatic close_fragments();
    logic [31:0] data;
    read_register(STATUS, data);
    if (data[WGT_IN_PACKET]) u_weights.send_fragment(1, 1);
    if (data[MEL_IN_FRAME]) u_mel.send_fragment(1, 1);
    expect_register(STATUS, 32'h0000_0301, 32'h0, "after the sources closed their transfers");
  endtask

  // Loose beats of random length on both inputs, many without a proper end. The sources draw the lengths,
  // so that the bench's own draws do not depend on the engine's timing.
  task automatic send_garbage();
    garbage_busy = 1;
    garbage_stop = 0;
    fork
      while (!garbage_stop) u_weights.send_fragment(1 + int'(u_weights.next_random() % 40), u_weights.next_random() % 2 == 1);
      while (!garbage_stop) u_mel.send_fragment(1 + int'(u_mel.next_random() % 40), u_mel.next_random() % 2 == 1);
    join
    garbage_busy = 0;
  endtask

  // Legal runs
  realtime start_time;
  int run_frames;
  int run_passes;
  int run_samples;

  task automatic program_case();
    for (int layer = 0; layer <= case_last; layer++) begin
      for (int word = 0; word < 3; word++) write_register(desc_address(layer, word), case_desc[3 * layer + word]);
    end
    write_register(CONFIG, case_config[0]);
    for (int layer = 0; layer <= case_last; layer++) begin
      for (int word = 0; word < 3; word++) begin
        expect_register(desc_address(layer, word), 32'hFFFF_FFFF, case_desc[3 * layer + word], "descriptor read back");
      end
    end
    expect_register(CONFIG, 32'hFFFF_FFFF, case_config[0], "CONFIG read back");
  endtask

  task automatic start_run(input int frames);
    run_frames = frames;
    run_passes = int'(case_frames[frames - 1][63:32]);
    run_samples = int'(case_frames[frames - 1][31:0]);
    u_weights.pass_limit = case_pass_total;
    u_mel.frame_limit = frames;
    u_sink.allow_drop = 0;
    u_sink.arm(run_samples, case_frame_samples);
    stopped = 0;
    write_register(CONTROL, 32'h1);
    start_time = access_end_time;
    expect_register(STATUS, 32'h0000_00F1, 32'h1, "after START of a legal run");
    fork
      u_weights.run_packets();
    join_none
    fork
      u_mel.run_frames();
    join_none
    check_ident($sformatf("legal run of %s", case_name));
  endtask

  task automatic finish_run(input longint timeout);
    logic [31:0] data;
    longint waited;
    waited = 0;
    while (u_sink.received < run_samples) begin
      @(posedge clk);
      waited++;
      if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
      if (waited > timeout) begin
        fail($sformatf("watchdog: case %s, %0d of %0d samples after %0d cycles", case_name, u_sink.received,
                       run_samples, waited));
      end
    end
    for (int poll = 0; ; poll++) begin
      read_register(PASSES, data);
      if (data[15:0] == 16'(run_passes)) break;
      if (poll > 2000) fail($sformatf("watchdog: PASSES reads %0d, expected %0d", data[15:0], run_passes));
      repeat (200) @(posedge clk);
    end
    expect_register(STATUS, 32'h0000_00F1, 32'h1, "at the end of a legal run");
    expect_register(FRAMES, 32'h0000_FFFF, run_frames, "FRAMES");
    expect_register(SAMPLES, 32'hFFFF_FFFF, run_samples, "SAMPLES");
    repeat (300) @(posedge clk);
    if (u_sink.received != run_samples) fail($sformatf("%0d samples, expected %0d", u_sink.received, run_samples));
    if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
  endtask

  task automatic stop_run(input string what);
    u_weights.stop_request = 1;
    u_mel.stop_request = 1;
    u_sink.allow_drop = 1;
    write_register(CONTROL, 32'h2);
    stop_context = what;
    stopped = 1;
    wait_sources_idle(what);
    u_sink.disarm();
    expect_register(STATUS, 32'h0000_0381, 32'h0, what);
    if (u_sink.errors > 0) fail($sformatf("%s: %s", what, u_sink.first_error));
    u_weights.stop_request = 0;
    u_mel.stop_request = 0;
  endtask

  task automatic legal_run();
    int frames;
    case (random_range(0, 5))
      0: begin load_case("tiny"); frames = random_range(2, 6); end
      1: begin load_case("tiny_b"); frames = random_range(2, 4); end
      2: begin load_case("single_output"); frames = random_range(4, 12); end
      3: begin load_case("mel_pcm"); frames = random_range(4, 8); end
      4: begin load_case("dilations_a"); frames = random_range(2, 3); end
      default: begin load_case("extremes_shift"); frames = random_range(8, 16); end
    endcase
    program_case();
    quiet_sources();
    u_weights.gap_percent = random_range(0, 30);
    u_mel.gap_percent = random_range(0, 30);
    u_sink.ready_percent = random_range(40, 100);
    start_run(frames);
    finish_run(300000);
    $display("[%0t]   legal run: case %s, %0d frames, %0d passes, %0d samples exact, %0d cycles from START",
             $realtime, case_name, run_frames, run_passes, run_samples,
             longint'((u_sink.last_beat_time - start_time) / period_ns));
    stop_run($sformatf("STOP after the legal run of %s", case_name));
  endtask

  // Bases for the illegal descriptors
  // A single layer is planned pass after pass whatever its fields hold, so its weight packets always match
  // the plan. Fields that the planner does not read are changed in a case of several layers, whose plan
  // then still holds.
  string base_case;

  task automatic clear_words();
    for (int index = 0; index < 48; index++) words[index] = '0;
  endtask

  task automatic solo_base(input int kind);
    int cin;
    int taps;
    int dil;
    int stride;
    int outs;
    clear_words();
    solo = 1;
    base_case = "mel_pcm";
    cin = random_range(0, 3) == 0 ? random_range(1, 15) : random_range(1, 4);
    stride = 1;
    dil = 1;
    if (kind == 2) begin
      taps = random_range(1, 8);
      dil = random_range(1, 4);
      outs = random_range(1, 32 - (taps - 1) * dil);
    end else if (kind == 1) begin
      stride = random_range(1, 8);
      taps = stride * random_range(1, stride == 8 ? 1 : 2);
      outs = stride * random_range(1, 32 / stride);
    end else begin
      taps = random_range(1, 4);
      dil = random_range(1, 4);
      outs = random_range(1, 8);
    end
    while (8 * cin * (kind == 2 ? 1 : taps) > 506) cin--;
    put_field(0, KIND, kind);
    put_field(0, CIN, cin);
    put_field(0, TAPS, taps);
    put_field(0, DIL, dil);
    put_field(0, STRIDE, stride);
    put_field(0, OUTS, outs);
    put_field(0, IN_LOG2, 8);
    put_field(0, SHIFT, random_range(8, 24));
    put_field(0, PCM, 1);
    put_field(0, ROWS, 8 * cin * (kind == 2 ? 1 : taps));
    last_layer = 0;
    config_word = 32'(random_range(1, 300)) << 16;
  endtask

  task automatic multi_base(input string name);
    base_case = name;
    if (name == "") begin
      case (random_range(0, 4))
        0: base_case = "tiny";
        1: base_case = "tiny_b";
        2: base_case = "dilations_a";
        3: base_case = "deep";
        default: base_case = "extremes_shift";
      endcase
    end
    load_case(base_case);
    solo = 0;
    for (int index = 0; index < 48; index++) words[index] = case_desc[index];
    last_layer = case_last;
    config_word = case_config[0];
  endtask

  // A random layer from `lowest` up whose kind is `kind`, or any layer below the last for -1, or -1
  function automatic int pick_layer(input int kind, input int lowest);
    int found [$];
    for (int layer = lowest; layer <= last_layer; layer++) begin
      if (kind < 0 ? layer < last_layer : get_field(layer, KIND) == kind) found.push_back(layer);
    end
    if (found.size() == 0) return -1;
    return found[random_range(0, found.size() - 1)];
  endfunction

  // Weight rows that a layer's kind reads
  function automatic int row_count(input int layer);
    return 8 * get_field(layer, CIN) * (get_field(layer, KIND) == 2 ? 1 : get_field(layer, TAPS));
  endfunction

  // Outcome of each class
  localparam int UNSPECIFIED = 0;
  localparam int EXACT = 1;
  localparam int HEADER_ERROR = 2;

  function automatic int class_outcome(input int class_id);
    case (class_id)
      0, 10, 15, 19, 25, 26: return EXACT;
      12: return HEADER_ERROR;
      default: return UNSPECIFIED;
    endcase
  endfunction

  function automatic string class_name(input int class_id);
    case (class_id)
      0: return "KIND 3";
      1: return "CIN 0";
      2: return "TAPS 0";
      3: return "DIL 0";
      4: return "STRIDE 0";
      5: return "STRIDE 9 to 15";
      6: return "OUTS 0";
      7: return "OUTS 33 to 63";
      8: return "IN_LOG2 9 to 15";
      9: return "OUT_LOG2 9 to 15";
      10: return "SHIFT 48 to 63";
      11: return "ROWS 0";
      12: return "ROWS 507 to 511";
      13: return "time-parallel reach plus OUTS 33 to 64";
      14: return "time-parallel reach above 64";
      15: return "FRAME_SAMPLES 0";
      16: return "rings not chained";
      17: return "PCM outside the last layer";
      18: return "ROWS below the kind's count";
      19: return "ROWS above the kind's count";
      20: return "more than 32 input channels after layer 0";
      21: return "residual add outside a 32-channel dilated layer";
      22: return "time-parallel layer not last";
      23: return "output step under 32 cycles";
      24: return "transposed with K or P not a multiple of S";
      25: return "DIL other than 1 in a transposed layer";
      26: return "STRIDE other than 1 outside a transposed layer";
      RESET_VALUES: return "descriptors at their reset value";
      default: return "random bits in every field";
    endcase
  endfunction

  task automatic build_class(input int class_id);
    int layer;
    int reach;
    int taps;
    int dil;
    int stride;
    int count;
    layer = -1;
    case (class_id)
      0: begin
        multi_base(random_range(0, 1) == 0 ? "tiny" : "extremes_shift");
        for (int index = 0; index <= last_layer; index++) begin
          if (get_field(index, KIND) == 0 && (layer < 0 || random_range(0, 1) == 0)) begin
            put_field(index, KIND, 3);
            layer = index;
          end
        end
      end
      1: begin
        if (random_range(0, 1) == 0) begin
          solo_base(random_range(0, 2));
          layer = 0;
        end else begin
          multi_base("");
          layer = random_range(1, last_layer);
        end
        put_field(layer, CIN, 0);
      end
      2: begin
        solo_base(random_range(0, 2));
        layer = 0;
        put_field(layer, TAPS, 0);
      end
      3: begin
        solo_base(2 * random_range(0, 1));
        layer = 0;
        put_field(layer, DIL, 0);
      end
      4, 5: begin
        solo_base(1);
        layer = 0;
        put_field(layer, STRIDE, class_id == 4 ? 0 : random_range(9, 15));
        put_field(layer, TAPS, random_range(1, 15));
        put_field(layer, OUTS, random_range(1, 32));
      end
      6, 7: begin
        solo_base(random_range(0, 2));
        layer = 0;
        put_field(layer, OUTS, class_id == 6 ? 0 : random_range(33, 63));
      end
      8, 11: begin
        if (random_range(0, 1) == 0) begin
          solo_base(random_range(0, 2));
          layer = 0;
        end else begin
          multi_base("");
          layer = class_id == 8 ? random_range(1, last_layer) : random_range(0, last_layer);
        end
        if (class_id == 8) put_field(layer, IN_LOG2, random_range(9, 15));
        else put_field(layer, ROWS, 0);
      end
      9: begin
        if (random_range(0, 1) == 0) begin
          solo_base(random_range(0, 2));
          layer = 0;
          put_field(layer, PCM, random_range(0, 1));
        end else begin
          multi_base("");
          layer = random_range(0, last_layer);
        end
        put_field(layer, OUT_LOG2, random_range(9, 15));
      end
      10: begin
        multi_base("extremes_shift");
        layer = 1;
        if (get_field(layer, SHIFT) != 47) fail("case extremes_shift has no shift of 47 in layer 1");
        put_field(layer, SHIFT, random_range(48, 63));
      end
      12: begin
        solo_base(random_range(0, 2));
        layer = 0;
        put_field(layer, ROWS, random_range(507, 511));
      end
      13, 14: begin
        solo_base(2);
        layer = 0;
        count = random_range(0, 1) == 0 ? 96 : 210;
        do begin
          taps = random_range(2, 15);
          dil = random_range(1, 15);
          reach = (taps - 1) * dil;
        end while (class_id == 13 ? reach > 63 : reach <= 64 || reach > count);
        put_field(layer, TAPS, taps);
        put_field(layer, DIL, dil);
        put_field(layer, OUTS, class_id == 13 ? random_range(reach > 32 ? 1 : 33 - reach, 64 - reach) : random_range(1, 8));
      end
      15: begin
        multi_base(random_range(0, 1) == 0 ? "tiny_b" : "tiny");
        config_word[28:16] = '0;
      end
      16: begin
        multi_base("");
        layer = random_range(1, last_layer);
        if (random_range(0, 1) == 0) put_field(layer, IN_BASE, get_field(layer, IN_BASE) + random_range(1, 255));
        else put_field(layer, IN_LOG2, (get_field(layer, IN_LOG2) + random_range(1, 8)) % 9);
      end
      17: begin
        multi_base("");
        if (random_range(0, 1) == 0) begin
          layer = pick_layer(-1, 0);
          put_field(layer, PCM, 1);
        end else begin
          layer = last_layer;
          put_field(layer, PCM, 0);
        end
      end
      18: begin
        multi_base("");
        layer = random_range(0, last_layer);
        put_field(layer, ROWS, random_range(1, row_count(layer) - 1));
      end
      19: begin
        multi_base(random_range(0, 1) == 0 ? "tiny" : "extremes_shift");
        do layer = random_range(0, last_layer); while (row_count(layer) >= 506);
        count = row_count(layer);
        put_field(layer, ROWS, random_range(count + 1, 506));
        for (int row = count; row < get_field(layer, ROWS); row++) begin
          u_weights.bank_image[512 * layer + row] = {next_random(), next_random(), next_random(), next_random(),
                                                     next_random(), next_random(), next_random(), next_random()};
        end
      end
      20: begin
        multi_base("");
        layer = random_range(1, last_layer);
        put_field(layer, CIN, random_range(5, 15));
      end
      21: begin
        multi_base("");
        layer = random_range(0, 1) == 0 ? last_layer : pick_layer(1, 0);
        if (layer < 0) layer = last_layer;
        put_field(layer, RESID, 1);
      end
      22: begin
        multi_base("");
        layer = pick_layer(0, 1);
        if (layer >= 0 && layer < last_layer && random_range(0, 1) == 0) begin
          put_field(layer, KIND, 2);
        end else begin
          layer = last_layer;
          put_field(layer, KIND, random_range(0, 1) == 0 ? 0 : 3);
        end
      end
      23: begin
        multi_base("");
        for (int index = 1; index <= last_layer; index++) begin
          if (get_field(index, KIND) == 0 && get_field(index, TAPS) <= 3 && layer < 0) layer = index;
        end
        if (layer < 0) begin
          solo_base(0);
          layer = 0;
          put_field(layer, TAPS, random_range(1, 3));
        end
        put_field(layer, CIN, 1);
      end
      24: begin
        solo_base(1);
        layer = 0;
        stride = random_range(2, 8);
        put_field(layer, STRIDE, stride);
        put_field(layer, TAPS, stride);
        put_field(layer, OUTS, stride);
        if (random_range(0, 1) == 0) put_field(layer, TAPS, stride * random_range(0, 15 / stride) + random_range(1, stride - 1));
        else put_field(layer, OUTS, stride * random_range(0, 31 / stride) + random_range(1, stride - 1));
      end
      25: begin
        multi_base(random_range(0, 1) == 0 ? "tiny" : "tiny_b");
        for (int index = 0; index <= last_layer; index++) begin
          if (get_field(index, KIND) == 1) begin
            put_field(index, DIL, random_range(0, 1) == 0 ? 0 : random_range(2, 15));
            layer = index;
          end
        end
      end
      26: begin
        multi_base(random_range(0, 1) == 0 ? "tiny" : "extremes_shift");
        for (int index = 0; index <= last_layer; index++) begin
          if (get_field(index, KIND) != 1 && (layer < 0 || random_range(0, 1) == 0)) begin
            put_field(index, STRIDE, random_range(0, 1) == 0 ? 0 : random_range(2, 15));
            layer = index;
          end
        end
      end
      RESET_VALUES: begin
        clear_words();
        solo = 0;
        base_case = "mel_pcm";
        last_layer = random_range(0, 1) == 0 ? 0 : random_range(1, 15);
        config_word = 32'(random_range(1, 300)) << 16 | 32'(last_layer);
        layer = last_layer;
      end
      default: begin
        solo = 0;
        base_case = "mel_pcm";
        last_layer = random_range(0, 1) == 0 ? 0 : random_range(1, 15);
        for (int index = 0; index < 48; index++) words[index] = next_random() & DESC_MASK[index % 3];
        config_word = (next_random() & CONFIG_MASK & ~32'hF) | 32'(last_layer);
        layer = random_range(0, last_layer);
      end
    endcase
    if (layer >= 0) trial_note = layer_text(layer);
    else trial_note = $sformatf("CONFIG %08h", config_word);
  endtask

  task automatic program_words();
    for (int layer = 0; layer <= last_layer; layer++) begin
      for (int word = 0; word < 3; word++) write_register(desc_address(layer, word), words[3 * layer + word]);
    end
    write_register(CONFIG, config_word);
    for (int layer = 0; layer <= last_layer; layer++) begin
      for (int word = 0; word < 4; word++) begin
        expect_register(desc_address(layer, word), 32'hFFFF_FFFF, word < 3 ? words[3 * layer + word] & DESC_MASK[word] : 32'h0,
                        "illegal descriptor read back");
      end
    end
    expect_register(CONFIG, 32'hFFFF_FFFF, config_word & CONFIG_MASK, "CONFIG read back");
  endtask

  // Values with a defined outcome run like the case they came from, and every sample is checked
  task automatic exact_run(input string what);
    int frames;
    frames = base_case == "extremes_shift" ? random_range(8, 32) : random_range(2, 5);
    if (config_word[28:16] == 13'd0) case_frame_samples = 8192;
    for (int index = 0; index < 48; index++) u_weights.descriptors[index] = words[index];
    program_words();
    quiet_sources();
    u_weights.gap_percent = random_range(0, 30);
    u_mel.gap_percent = random_range(0, 30);
    u_sink.ready_percent = random_range(40, 100);
    start_run(frames);
    finish_run(300000);
    $display("[%0t]   %0d frames, %0d passes, %0d samples exact", $realtime, run_frames, run_passes, run_samples);
    stop_run($sformatf("STOP after %s", what));
  endtask

  // One run on illegal descriptors
  task automatic illegal_run(input int trial, input int class_id);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] errors_seen;
    int traffic_cycles;
    int waited;
    int packet_beats;
    int mel_beats;
    bit garbage;
    string traffic_note;

    build_class(class_id);
    $display("[%0t] trial %0d: %s, base %s, last layer %0d, CONFIG %08h", $realtime, trial, class_name(class_id),
             solo ? "single layer" : base_case, last_layer, config_word);
    $display("[%0t]   %s", $realtime, trial_note);
    if (class_outcome(class_id) == EXACT) begin
      exact_run(class_name(class_id));
      return;
    end

    if (solo || class_id >= RESET_VALUES) begin
      load_case(base_case);
      for (int row = 0; row < 512; row++) begin
        u_weights.bank_image[row] = {next_random(), next_random(), next_random(), next_random(),
                                     next_random(), next_random(), next_random(), next_random()};
      end
      for (int index = 0; index < MAX_PASSES; index++) u_weights.pass_layer[index] = 4'(class_id == RESET_VALUES ? last_layer : 0);
      u_weights.pass_limit = MAX_PASSES;
    end else begin
      u_weights.pass_limit = case_pass_total;
    end
    if (class_outcome(class_id) == HEADER_ERROR) u_weights.pass_limit = 1;
    for (int index = 0; index < 48; index++) u_weights.descriptors[index] = words[index];
    mel_beats = 2 * get_field(0, CIN);
    if (mel_beats == 0) mel_beats = 32;
    program_words();

    // Random traffic
    quiet_sources();
    u_mel.beats_per_frame = mel_beats;
    garbage = class_outcome(class_id) == UNSPECIFIED && random_range(0, 9) == 0;
    u_weights.gap_percent = random_range(0, 40);
    u_weights.beat_spacing = random_range(1, 2);
    u_mel.gap_percent = random_range(0, 60);
    u_mel.frame_limit = random_range(8, solo ? 64 : 48);
    u_sink.ready_percent = random_range(0, 100);
    if (random_range(0, 3) == 0) u_sink.blip_period = random_range(2, 9);
    u_sink.watching = 0;
    traffic_cycles = random_range(0, 3) == 0 ? random_range(0, 400) : random_range(2000, 16000);
    if (garbage) begin
      traffic_note = "loose beats on both inputs";
    end else begin
      traffic_note = $sformatf("packets with %0d%% gaps, %0d frames of %0d beats", u_weights.gap_percent,
                               u_mel.frame_limit, mel_beats);
    end
    traffic_note = {traffic_note, $sformatf(", sink ready %0d%%", u_sink.ready_percent)};

    stopped = 0;
    weight_beats = 0;
    write_register(CONTROL, 32'h1);
    start_time = access_end_time;
    read_register(STATUS, status);
    if (status[START_REFUSED]) fail($sformatf("START refused on illegal descriptors, STATUS %08h", status));
    if (!status[BUSY] && (status & ERROR_BITS) == 0) fail($sformatf("run neither busy nor stopped by an error, STATUS %08h", status));
    errors_seen = status & ERROR_BITS;
    if (garbage) begin
      fork
        send_garbage();
      join_none
    end else begin
      fork
        u_weights.run_packets();
      join_none
      fork
        u_mel.run_frames();
      join_none
    end
    check_ident($sformatf("trial %0d", trial));

    // The register port answers throughout
    waited = 0;
    packet_beats = 2 * (get_field(0, ROWS) + 6) + 1;
    while (class_outcome(class_id) == HEADER_ERROR ? errors_seen == 0 : waited < traffic_cycles) begin
      int gap;
      gap = class_outcome(class_id) == HEADER_ERROR ? 0 : random_range(100, 1500);
      repeat (gap) @(posedge clk);
      waited += gap;
      read_register(STATUS, status);
      if (status[START_REFUSED]) fail($sformatf("STATUS %08h, START_REFUSED without a second START", status));
      if (!status[BUSY] && (status & ERROR_BITS) == 0) fail($sformatf("run ended without STOP or an error, STATUS %08h", status));
      if ((errors_seen & ~status) != 0) fail($sformatf("error bits %08h cleared within a run, STATUS %08h", errors_seen, status));
      errors_seen |= status & ERROR_BITS;
      read_register(random_range(0, 1) == 0 ? FRAMES : SAMPLES, data);
      expect_register(desc_address(last_layer, 0), 32'hFFFF_FFFF, words[3 * last_layer] & DESC_MASK[0],
                      "descriptor during the run");
      // A packet for a layer of 507 to 511 rows fails only at its last beat
      if (class_outcome(class_id) == HEADER_ERROR) begin
        waited = int'(($realtime - start_time) / period_ns);
        if (errors_seen != 0 && (errors_seen != 32'h10 || weight_beats < packet_beats)) begin
          fail($sformatf("STATUS %08h after %0d of the %0d beats of a packet of %0d rows", status, weight_beats,
                         packet_beats, get_field(0, ROWS)));
        end
        if (errors_seen == 0 && waited > 40000) begin
          fail($sformatf("no ERR_HEADER %0d cycles after START, %0d beats of a packet of %0d rows sent", waited,
                         weight_beats, get_field(0, ROWS)));
        end
      end
    end
    read_register(STATUS, status);
    errors_seen |= status & ERROR_BITS;

    // STOP with the sources still sending
    write_register(CONTROL, 32'h2);
    stop_context = $sformatf("trial %0d (%s)", trial, class_name(class_id));
    stopped = 1;
    u_sink.watching = 1;
    u_sink.disarm();
    read_register(STATUS, data);
    if (data[BUSY]) fail($sformatf("%s: BUSY still set after STOP, STATUS %08h", stop_context, data));
    if ((errors_seen & ~data) != 0) fail($sformatf("%s: STATUS %08h after STOP, errors seen %08h", stop_context, data, errors_seen));
    read_register(PASSES, data);
    $display("[%0t]   %0d cycles of %s, then STATUS %08h and %0d passes", $realtime, waited, traffic_note,
             status, data[15:0]);
    repeat (random_range(20, 1500)) @(posedge clk);

    u_weights.stop_request = 1;
    u_mel.stop_request = 1;
    garbage_stop = 1;
    wait_sources_idle(stop_context);
    close_fragments();
    if (u_sink.errors > 0) fail($sformatf("%s: %s", stop_context, u_sink.first_error));
    quiet_sources();
  endtask

  // Sequence
  initial begin
    int order [$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("class=%d", forced_class));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'(next_random());
    seeded = 1;
    u_weights.seed(next_random());
    u_mel.seed(next_random());
    u_sink.seed(next_random());

    // Classes of this seed: one group in turn, then two from anywhere
    if (forced_class >= 0) begin
      for (int trial = 0; trial < (trials > 0 ? trials : 1); trial++) order.push_back(forced_class);
    end else begin
      for (int class_id = (seed - 1) % GROUPS; class_id < CLASSES; class_id += GROUPS) order.push_back(class_id);
      for (int index = order.size() - 1; index > 0; index--) begin
        int other;
        int held;
        other = random_range(0, index);
        held = order[index];
        order[index] = order[other];
        order[other] = held;
      end
      for (int extra = 0; extra < 2; extra++) order.push_back(random_range(0, CLASSES - 1));
      if (trials > 0) while (order.size() > trials) void'(order.pop_back());
    end
    $display("[%0t] seed %0d, %0d trials, clk %0.3f ns", $realtime, seed, order.size(), period_ns);

    repeat (3) @(posedge clk);
    u_sink.watching = 1;
    #(100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    stop_context = "after reset";
    stopped = 1;
    expect_register(STATUS, 32'hFFFF_FFFF, 32'h0, "after reset");

    foreach (order[trial]) begin
      illegal_run(trial, order[trial]);
      legal_run();
    end

    if (u_sink.errors > 0) fail(u_sink.first_error);
    $display("[%0t] %0d illegal runs stopped, each followed by an exact legal run", $realtime, order.size());
    $display("BENCH PASS");
    $finish;
  end

endmodule
