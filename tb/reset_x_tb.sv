`timescale 1ns/1ps

// Four-state reset check of the control outputs, both resets at the minimum length from an unknown state
module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 4 * PCLK_PERIOD_NS;
  localparam int IDLE_CYCLES = 200;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [127:0] wgt_tdata = 'x;
  logic         wgt_tvalid = 1'b0;
  logic         wgt_tlast = 'x;
  logic         wgt_tready;
  logic [31:0]  mel_tdata = 'x;
  logic         mel_tvalid = 1'b0;
  logic         mel_tlast = 'x;
  logic         mel_tready;
  logic [15:0]  pcm_tdata;
  logic         pcm_tvalid;
  logic         pcm_tlast;
  logic         pcm_tready = 1'b0;

  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  vocoder dut (.*);

  // Clocks
  // The pclk phase and the instants at which the resets rise are drawn from the seed.
  int seed = 1;
  real pclk_phase_ns;
  real core_release_ns;
  real apb_release_ns;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pclk_phase_ns = 0.001 * $urandom_range(1, 9999);
    core_release_ns = RESET_NS + 0.001 * $urandom_range(0, 999);
    apb_release_ns = RESET_NS + 0.001 * $urandom_range(0, 999);
    $display("reset_x: seed %0d, pclk phase %.3f ns, rst_n rises at %.3f ns, presetn at %.3f ns",
             seed, pclk_phase_ns, core_release_ns, apb_release_ns);
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
      begin
        #(core_release_ns);
        rst_n = 1'b1;
      end
      begin
        #(apb_release_ns);
        presetn = 1'b1;
      end
    join_none
  end

  // Edges in reset
  int core_edges = 0;
  int apb_edges = 0;

  always @(posedge clk) if (!rst_n) core_edges++;
  always @(posedge pclk) if (!presetn) apb_edges++;

  // Known outputs
  // Each output is sampled every 50 ps once its clock has had three edges in reset, so a glitch to x
  // between edges is caught too.
  int failures = 0;

  task automatic unknown(input string name, input string value);
    failures++;
    if (failures <= 20) $error("reset_x: %s is %s at %.3f ns", name, value, $realtime);
  endtask

  initial begin
    forever begin
      #0.05;
      if (core_edges >= 3) begin
        if ($isunknown(wgt_tready)) unknown("wgt_tready", $sformatf("%b", wgt_tready));
        if ($isunknown(mel_tready)) unknown("mel_tready", $sformatf("%b", mel_tready));
        if ($isunknown(pcm_tvalid)) unknown("pcm_tvalid", $sformatf("%b", pcm_tvalid));
        if ($isunknown(pcm_tlast)) unknown("pcm_tlast", $sformatf("%b", pcm_tlast));
        if ($isunknown(scan_out[14:0])) unknown("scan_out[14:0]", $sformatf("%b", scan_out[14:0]));
      end
      if (apb_edges >= 3) begin
        if ($isunknown(apb_pready)) unknown("apb_pready", $sformatf("%b", apb_pready));
        if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
        if ($isunknown(scan_out[15])) unknown("scan_out[15]", $sformatf("%b", scan_out[15]));
      end
    end
  end

  // APB master
  // Address and data are x outside an access, as a master may leave them.
  logic [31:0] read_data;
  logic        read_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // A STATUS read that completes without PSLVERR returns known bits, and PCM_HELD clear since no run began
  int status_reads = 0;

  task automatic check_status();
    if (read_error !== 1'b0) return;
    status_reads++;
    if ($isunknown(read_data)) unknown("STATUS", $sformatf("%h", read_data));
    else if (read_data[10] !== 1'b0) begin
      failures++;
      $error("reset_x: STATUS reads %h, PCM_HELD set without a run, at %.3f ns", read_data, $realtime);
    end
  endtask

  // Idle traffic
  // After both resets the streams stay without beats and the sink takes random turns, while a few register
  // accesses cross to the core, one of them right after the APB reset ends.
  bit accesses_done = 0;

  initial begin
    wait (rst_n && presetn);
    apb_access(1'b0, 12'h008, 'x);
    check_status();
    apb_access(1'b1, 12'h004, 32'h0100_000c);
    apb_access(1'b0, 12'h004, 'x);
    apb_access(1'b0, 12'h014, 'x);
    apb_access(1'b0, 12'h7fc, 'x);
    apb_access(1'b0, 12'h008, 'x);
    check_status();
    accesses_done = 1;
  end

  always @(negedge clk) pcm_tready = 1'($urandom);

  initial begin
    wait (accesses_done);
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.5;
    if (core_edges < 3 || apb_edges < 3) begin
      $error("reset_x: only %0d clk and %0d pclk edges in reset", core_edges, apb_edges);
    end else if (failures) begin
      $error("reset_x: FAIL, %0d samples unknown", failures);
    end else if (status_reads == 0) begin
      $error("reset_x: FAIL, no STATUS read completed without PSLVERR");
    end else begin
      $display("reset_x: %0d STATUS reads without PSLVERR, each known with PCM_HELD clear", status_reads);
      $display("reset_x: PASS, control outputs known from the third edge in reset through %0d idle cycles", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
