`timescale 1ns/1ps

// Testbench of forced global stalls in channel-parallel passes
//
// No port stimulus stalls a channel-parallel pass after its first history
// word, so the weight-row skid registers of the lane groups never fill there.
// We set the registered stall flags of every regional copy from here instead.
// This reaches inside the design, which the top-level testbench must not do.

// Stall flag of one regional copy, set for the next clock edge
module stall_flag_deposit;

  // A release right after the force leaves the forced value in the register until its next edge, so one
  // deposit stalls exactly one edge.
  always @(tb_forced_stall.deposit_stall) begin
    force stall_flag.stall_flag_q = 3'b001;
    release stall_flag.stall_flag_q;
  end

endmodule

// Weight row reads at the macro pins
module weight_read_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk) begin
    if (ce_in && !we_in) tb_forced_stall.weight_reads++;
  end

endmodule

// Lane group clock enables at the clock gate pins
module lane_clock_probe (
  input logic CLK,
  input logic ENA
);

  always @(posedge CLK) begin
    if (ENA) tb_forced_stall.lane_clock_enables++;
  end

endmodule

bind stall_flag stall_flag_deposit u_deposit ();
bind fakeram7_256x256 weight_read_probe u_read_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind ICGx1_ASAP7_75t_L lane_clock_probe u_clock_probe (.CLK(CLK), .ENA(ENA));

// Clock gates outside the lane groups
module macro_gate_probe (
  input logic CLK,
  input logic ENA
);

  bit lane_group = 0;

  // lane_clock_probe counts every gate cell, so this one subtracts the enables of each gate outside g_group.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == "g_group[") lane_group = 1;
    end
    if (lane_group) tb_forced_stall.lane_group_gates++;
    else tb_forced_stall.macro_gates++;
  end

  always @(posedge CLK) begin
    if (ENA && !lane_group) tb_forced_stall.lane_clock_enables--;
  end

endmodule

// Clock pin of one SRAM macro against its select
module macro_clock_probe #(
  parameter bit HISTORY = 1'b0
) (
  input logic core_clock,
  input logic test_enable,
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  bit armed = 0;
  bit edge_select = 0;
  bit edge_test_enable = 0;
  int rises = 0;

  initial tb_forced_stall.macro_probes++;

  // The gate latches its enable while the core clock is low, so the values before the edge decide it.
  always @(posedge core_clock) begin
    edge_select = ce_in;
    edge_test_enable = test_enable;
  end

  // Reads at a stalled edge
  // Residual reads and prefetch refills of the history SRAMs run outside the stall, so only their count is kept.
  // A change from X is no edge, so a four-state simulator counts only the rise to 1.
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      rises++;
      if (HISTORY) tb_forced_stall.hist_macro_edges++;
      else tb_forced_stall.weight_macro_edges++;
      if (ce_in && !we_in && tb_forced_stall.edge_forced) begin
        if (HISTORY) begin
          tb_forced_stall.forced_hist_reads++;
        end else begin
          tb_forced_stall.fail($sformatf("%m: a forced stalled edge clocked the macro for a read"));
        end
      end
    end
  end

  // One edge exactly when selected or in scan shift
  always @(negedge core_clock) begin
    if (armed && rises != int'(edge_select || edge_test_enable)) begin
      tb_forced_stall.fail($sformatf("%m: %0d macro clock edges at a clk edge with ce_in %0b, test_enable %0b", rises,
                                     edge_select, edge_test_enable));
    end
    rises = 0;
    armed = tb_forced_stall.rst_n === 1'b1;
  end

endmodule

// The macros and gate cells stand as they are in the mutant runs too, where the wrappers are flattened.
bind ICGx1_ASAP7_75t_L macro_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA));
bind fakeram_256x64 macro_clock_probe #(.HISTORY(1'b1)) u_macro_clock_probe (
  .core_clock(tb_forced_stall.clk),
  .test_enable(tb_forced_stall.dut.scan_en),
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in)
);
bind fakeram7_256x256 macro_clock_probe #(.HISTORY(1'b0)) u_macro_clock_probe (
  .core_clock(tb_forced_stall.clk),
  .test_enable(tb_forced_stall.dut.scan_en),
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in)
);

module tb_forced_stall;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] PASSES = 12'h010;
  localparam logic [11:0] SAMPLES = 12'h014;
  localparam logic [11:0] IDENT = 12'h018;
  localparam logic [11:0] DESC = 12'h100;
  localparam logic [31:0] IDENT_RELEASE = 32'h0107_1020;
  localparam int GROUPS = 8;
  localparam real PCLK_PERIOD_NS = 10.0;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ seed;
    void'(next_random());
    #(0.001 * random_range(1, 9999));
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time", watchdog_us));
  end

  // APB master, driven at the falling pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    bit done;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    done = 0;
    for (int cycle = 0; cycle < 200 && !done; cycle++) begin
      #(PCLK_PERIOD_NS / 4.0);
      if (apb_pready === 1'b1) begin
        done = 1;
        read_data = apb_prdata;
        if (apb_pslverr !== 1'b0) fail($sformatf("PSLVERR on an access to %03h", address));
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!done) fail($sformatf("APB access to %03h never completed", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, 32'h0, data);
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

  // Case data
  logic [31:0] case_config [0:15];
  logic [31:0] case_desc [0:47];
  logic [63:0] case_frames [0:255];
  int case_last;
  int case_frame_count;
  int case_pass_total;
  int case_frame_samples;
  int run_passes;
  int run_samples;

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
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

  task automatic program_case();
    for (int layer = 0; layer <= case_last; layer++) begin
      for (int word = 0; word < 3; word++) begin
        write_register(DESC + 12'(16 * layer + 4 * word), case_desc[3 * layer + word]);
      end
    end
    write_register(CONFIG, case_config[0]);
    expect_register(CONFIG, 32'hFFFF_FFFF, case_config[0], "CONFIG read back");
  endtask

  // Stall patterns
  // A pattern is a list of edges, 1 for a stalled edge. It starts only after eight edges in a row that each
  // read a weight row and clocked every lane group, which in these cases means a channel-parallel pass in
  // mid-flight. A comb stalls the front, lets it run one or two cycles and stalls it again. With one free
  // cycle, a row lands in the skid register while the row before it still waits.
  event deposit_stall;
  int weight_reads = 0;
  int lane_clock_enables = 0;
  int pattern_percent = 4;
  int running_edges = 0;
  int pattern [$];
  bit edge_forced = 0;
  bit forcing = 0;

  // Figures
  longint forced_edges = 0;
  longint frozen_edges = 0;
  longint patterns = 0;
  longint comb_patterns = 0;
  longint leaked_edges = 0;
  string first_leak = "";

  task automatic choose_pattern();
    int kind;
    kind = random_range(0, 9);
    pattern.delete();
    if (kind < 4) begin
      pattern.push_back(1);
    end else if (kind < 7) begin
      repeat (random_range(2, 8)) pattern.push_back(1);
    end else begin
      repeat (random_range(2, 4)) begin
        pattern.push_back(1);
        repeat (random_range(1, 2)) pattern.push_back(0);
      end
      comb_patterns++;
    end
    patterns++;
  endtask

  int last_weight_reads = 0;
  int last_lane_clock_enables = 0;

  always @(negedge clk) begin
    int reads;
    int enables;
    reads = weight_reads - last_weight_reads;
    enables = lane_clock_enables - last_lane_clock_enables;
    last_weight_reads = weight_reads;
    last_lane_clock_enables = lane_clock_enables;

    // The rising edge just past
    if (edge_forced) begin
      forced_edges++;
      if (reads == 0 && enables == 0) begin
        frozen_edges++;
      end else begin
        leaked_edges++;
        if (leaked_edges == 1) begin
          first_leak = $sformatf("at %0t a forced edge read %0d weight rows and clocked %0d lane groups", $realtime,
                                 reads, enables);
        end
      end
    end
    running_edges = (reads == 1 && enables == GROUPS) ? running_edges + 1 : 0;

    // The next rising edge
    edge_forced = 0;
    if (pattern.size() == 0 && forcing && running_edges >= 8 && random_range(0, 99) < pattern_percent) begin
      choose_pattern();
    end
    if (pattern.size() > 0) begin
      edge_forced = pattern.pop_front() == 1;
    end
    if (edge_forced) ->deposit_stall;
  end

  // Clock gates and macro clocks
  int lane_group_gates = 0;
  int macro_gates = 0;
  int macro_probes = 0;
  longint core_edges = 0;
  longint hist_macro_edges = 0;
  longint weight_macro_edges = 0;
  longint forced_hist_reads = 0;
  longint scan_window_edges = 0;

  initial begin
    #1;
    if (lane_group_gates != GROUPS || macro_gates != macro_probes) begin
      fail($sformatf("%0d lane group and %0d other clock gates for %0d SRAM macros", lane_group_gates, macro_gates,
                     macro_probes));
    end
  end

  always @(posedge clk) core_edges++;

  // Runs
  task automatic run_case(input string name, input int frames, input longint timeout);
    logic [31:0] data;
    longint waited;
    longint forced_before;
    realtime start_time;

    load_case(name);
    if (frames > case_frame_count) fail($sformatf("case %s has no %0d frames", name, frames));
    program_case();
    run_passes = int'(case_frames[frames - 1][63:32]);
    run_samples = int'(case_frames[frames - 1][31:0]);
    u_weights.pass_limit = case_pass_total;
    u_mel.frame_limit = frames;
    u_sink.allow_drop = 0;
    u_sink.arm(run_samples, case_frame_samples);
    forced_before = forced_edges;
    write_register(CONTROL, 32'h1);
    start_time = $realtime;
    expect_register(STATUS, 32'h0000_00F1, 32'h1, "after START");
    fork
      u_weights.run_packets();
    join_none
    fork
      u_mel.run_frames();
    join_none
    read_register(IDENT, data);
    if (data !== IDENT_RELEASE || data !== case_config[7]) begin
      fail($sformatf("case %s: IDENT reads %08h in a run, expected %08h, the model gives %08h", name, data,
                     IDENT_RELEASE, case_config[7]));
    end

    forcing = 1;
    waited = 0;
    while (u_sink.received < run_samples) begin
      @(posedge clk);
      waited++;
      if (u_sink.errors > 0) fail($sformatf("%s: %s", name, u_sink.first_error));
      if (leaked_edges > 0) fail(first_leak);
      if (waited > timeout) begin
        fail($sformatf("watchdog: case %s, %0d of %0d samples after %0d cycles", name, u_sink.received, run_samples,
                       waited));
      end
    end
    forcing = 0;
    while (pattern.size() > 0 || edge_forced) @(posedge clk);

    // End of the utterance
    for (int poll = 0; ; poll++) begin
      read_register(PASSES, data);
      if (data[15:0] == 16'(run_passes)) break;
      if (poll > 2000) fail($sformatf("watchdog: PASSES reads %0d, expected %0d", data[15:0], run_passes));
      repeat (200) @(posedge clk);
    end
    expect_register(STATUS, 32'h0000_00F1, 32'h1, "at the end of the utterance");
    expect_register(SAMPLES, 32'hFFFF_FFFF, run_samples, "SAMPLES");
    repeat (200) @(posedge clk);
    if (u_sink.received != run_samples) fail($sformatf("%0d samples, expected %0d", u_sink.received, run_samples));
    if (u_sink.errors > 0) fail($sformatf("%s: %s", name, u_sink.first_error));
    if (forced_edges == forced_before) fail($sformatf("case %s: no stall was forced", name));
    $display("[%0t] case %s: %0d frames, %0d passes, %0d samples checked, %0d cycles, %0d stalled edges forced",
             $realtime, name, frames, run_passes, run_samples, longint'(($realtime - start_time) / period_ns),
             forced_edges - forced_before);

    // Stop, and wait for the sources to see it
    u_weights.stop_request = 1;
    u_mel.stop_request = 1;
    u_sink.allow_drop = 1;
    write_register(CONTROL, 32'h2);
    while (u_weights.busy || u_mel.busy) @(posedge clk);
    repeat (10) @(posedge clk);
    u_sink.disarm();
    u_weights.stop_request = 0;
    u_mel.stop_request = 0;
    expect_register(STATUS, 32'h0000_03F1, 32'h0, "after STOP");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("pattern_percent=%d", pattern_percent));
    #0;
    u_weights.seed(next_random());
    u_mel.seed(next_random());
    u_sink.seed(next_random());
    $display("[%0t] test %s, seed %0d, clk %0.3f ns", $realtime, test_name, seed, period_ns);

    repeat (3) @(posedge clk);
    u_sink.watching = 1;
    #(100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);

    case (test_name)
      "workload": begin
        run_case("workload", 1, 400000);
      end
      "deep": begin
        run_case("deep", 32, 600000);
        run_case("tiny", 24, 400000);
      end
      "rings": begin
        u_sink.ready_percent = 70;
        run_case("dilations_a", 12, 400000);
        run_case("shifts_a", 64, 400000);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Scan shift opens every SRAM gate
    // After the last check no state matters, so the test enable is forced high for four edges, at each of which
    // the macro clock probes must see every SRAM clocked once.
    @(negedge clk);
    scan_window_edges = hist_macro_edges + weight_macro_edges;
    force dut.scan_en = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    release dut.scan_en;
    scan_window_edges = hist_macro_edges + weight_macro_edges - scan_window_edges;
    $display("FIGURE scan_enable_macro_edges %0d", scan_window_edges);
    if (scan_window_edges != 4 * macro_probes) begin
      fail($sformatf("%0d SRAM clock edges in four edges with scan_en high, %0d expected", scan_window_edges,
                     4 * macro_probes));
    end

    $display("FIGURE hist_macro_edges %0d", hist_macro_edges);
    $display("FIGURE weight_macro_edges %0d", weight_macro_edges);
    $display("FIGURE core_edges %0d", core_edges);
    $display("FIGURE forced_hist_reads %0d", forced_hist_reads);
    $display("FIGURE forced_stall_cycles %0d", forced_edges);
    $display("FIGURE frozen_cycles %0d", frozen_edges);
    $display("FIGURE stall_patterns %0d", patterns);
    $display("FIGURE stall_combs %0d", comb_patterns);
    if (frozen_edges != forced_edges) fail($sformatf("%0d of %0d forced edges froze", frozen_edges, forced_edges));
    $display("[%0t] test %s done", $realtime, test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
