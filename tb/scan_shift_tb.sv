`timescale 1ns/1ps

// Scan shift of every chain of the stitched netlist, from an unknown state
module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.7;
  localparam int APB_CHAIN = 15;
  localparam int EXTRA_BITS = 128;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 'x;
  logic         presetn = 'x;

  logic [127:0] wgt_tdata = 'x;
  logic         wgt_tvalid = 'x;
  logic         wgt_tlast = 'x;
  logic         wgt_tready;
  logic [31:0]  mel_tdata = 'x;
  logic         mel_tvalid = 'x;
  logic         mel_tlast = 'x;
  logic         mel_tready;
  logic [15:0]  pcm_tdata;
  logic         pcm_tvalid;
  logic         pcm_tlast;
  logic         pcm_tready = 'x;

  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 'x;
  logic         apb_penable = 'x;
  logic         apb_pwrite = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Functional inputs and resets stay unknown, because shifting must not depend on them.
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  vocoder dut (.*);

  // Clocks
  // Both run at the shift rate, pclk a fraction of a period behind, so that a flop on the wrong clock
  // moves its bit at the wrong edge and shortens or lengthens its chain.
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Patterns
  int longest = 0;
  bit pattern [CHAINS][$];

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (CHAINS != 16) $fatal(1, "scan_shift: %0d chains in the netlist, 16 planned", CHAINS);
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + EXTRA_BITS; bit_index++) pattern[chain].push_back(1'($urandom));
    end
  end

  // Shift and compare
  // Bit n enters at the nth edge and leaves after exactly the chain's length. Until then the last flop
  // still holds its unknown start value, so one cycle early the output must be unknown.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  bit done [2];

  task automatic shift(input int domain);
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      if (domain == 0) @(negedge clk);
      else @(negedge pclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == APB_CHAIN) != (domain == 1)) continue;
        if (cycle == CHAIN_LENGTH[chain] - 1 && !$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
        if (cycle >= CHAIN_LENGTH[chain] && cycle - CHAIN_LENGTH[chain] < EXTRA_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    done[domain] = 1;
  endtask

  initial begin
    #1;
    fork
      shift(0);
      shift(1);
    join_none
  end

  int failed = 0;

  initial begin
    wait (done[0] && done[1]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d on %s, %0d flops, %0d bits compared, %0d wrong%s", chain,
               chain == APB_CHAIN ? "pclk" : "clk", CHAIN_LENGTH[chain], compared[chain], mismatches[chain],
               early[chain] ? ", known one cycle early" : "");
      if (mismatches[chain] || early[chain] || compared[chain] != EXTRA_BITS) failed++;
    end
    if (failed) $error("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    else $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
