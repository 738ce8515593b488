// History SRAM ports: prefetch read stream, residual read and arbitration
//
// The scheduler asks for the words of the running pass in the order the
// broadcast uses them, and we commit a request once its SRAM is free and at
// most two words would be outstanding. A word lands in its SRAM's read
// register, or in the shared skid register behind an older word of the same
// SRAM, and a two-entry tag queue remembers the order. The prefetch-empty
// flag stalls the front for any cycle whose head word has not landed.
module hist (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 run_clear,
  input  logic [2:0]           flag_next,

  // Word requests from the scheduler
  input  logic                 request_valid,
  input  logic [1:0]           request_sram,
  input  logic [7:0]           request_addr,
  input  logic                 request_zero,
  output logic                 request_take,

  // Broadcast side
  input  logic                 f1_valid,
  input  logic                 ctl2_valid,
  input  logic                 ctl2_pop,
  output logic [63:0]          head_word,
  output logic                 head_zero,
  output logic                 prefetch_empty_next,

  // Write-back
  input  logic                 wb_req,
  input  logic [1:0]           wb_sram,
  input  logic [7:0]           wb_addr,
  input  logic [63:0]          wb_data,

  // Mel copy
  input  logic                 mel_wr_req,
  input  logic [1:0]           mel_wr_sram,
  input  logic [7:0]           mel_wr_addr,
  input  logic [63:0]          mel_wr_data,
  output logic                 mel_wr_grant,

  // Residual read
  input  logic                 resid_fetch,
  input  logic [7:0]           resid_addr,
  output logic [3:0][63:0]     resid_word,
  output logic                 resid_valid,

  // SRAM pins
  output logic [3:0]           hist_ce,
  output logic [3:0]           hist_we,
  output logic [3:0][7:0]      hist_addr,
  output logic [3:0][63:0]     hist_wdata,
  input  logic [3:0][63:0]     hist_rdata
);

  logic clear;
  logic stall;
  logic pop;

  assign clear = !reset_n || run_clear;

  stall_flag u_stall (
    .clk       (clk),
    .clear     (clear),
    .flag_next (flag_next),
    .stall     (stall)
  );

  assign pop = ctl2_valid && ctl2_pop && !stall;

  // Tag queue of outstanding words
  logic [1:0]      tag_count;
  logic [1:0][1:0] tag_sram;
  logic [1:0]      tag_zero;
  logic [1:0]      tag_count_next;
  logic [1:0]      head_sram_next;
  logic [1:0]      head_sram;

  assign head_sram = tag_sram[0];
  assign head_zero = tag_zero[0];

  // Arbitration per SRAM: write-back, mel copy, residual read, prefetch read
  logic [3:0] wb_hit;
  logic [3:0] mel_hit;
  logic [3:0] resid_pending;
  logic [3:0] resid_hit;
  logic [3:0] prefetch_hit;
  logic       room;

  assign room = (tag_count - {1'b0, pop}) <= 2'd1;

  for (genvar g = 0; g < 4; g++) begin : g_port
    assign wb_hit[g] = wb_req && (wb_sram == g);
    assign mel_hit[g] = mel_wr_req && (mel_wr_sram == g) && !wb_hit[g];
    assign resid_hit[g] = resid_pending[g] && !wb_hit[g] && !mel_hit[g];
    assign prefetch_hit[g] = request_valid && room && (request_sram == g)
                             && !wb_hit[g] && !mel_hit[g] && !resid_pending[g];

    assign hist_ce[g] = wb_hit[g] || mel_hit[g] || resid_hit[g] || prefetch_hit[g];
    assign hist_we[g] = wb_hit[g] || mel_hit[g];
    assign hist_wdata[g] = wb_hit[g] ? wb_data : mel_wr_data;

    always_comb begin
      if (wb_hit[g]) begin
        hist_addr[g] = wb_addr;
      end else if (mel_hit[g]) begin
        hist_addr[g] = mel_wr_addr;
      end else if (resid_pending[g]) begin
        hist_addr[g] = resid_addr;
      end else begin
        hist_addr[g] = request_addr;
      end
    end
  end

  assign mel_wr_grant = |mel_hit;
  assign request_take = |prefetch_hit;

  // Tag queue update
  always_comb begin
    tag_count_next = tag_count + {1'b0, request_take} - {1'b0, pop};
    if (pop) begin
      head_sram_next = (tag_count == 2'd2) ? tag_sram[1] : request_sram;
    end else begin
      head_sram_next = (tag_count == 2'd0) ? request_sram : tag_sram[0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tag_count <= 2'd0;
    end else begin
      tag_count <= tag_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tag_sram[0] <= (tag_count == 2'd2) ? tag_sram[1] : request_sram;
      tag_zero[0] <= (tag_count == 2'd2) ? tag_zero[1] : request_zero;
      tag_sram[1] <= request_sram;
      tag_zero[1] <= request_zero;
    end else if (request_take) begin
      if (tag_count == 2'd0) begin
        tag_sram[0] <= request_sram;
        tag_zero[0] <= request_zero;
      end else begin
        tag_sram[1] <= request_sram;
        tag_zero[1] <= request_zero;
      end
    end
  end

  // Read strobes
  logic [3:0] prefetch_strobe;
  logic [3:0] resid_strobe;

  always_ff @(posedge clk) begin
    if (clear) begin
      prefetch_strobe <= '0;
      resid_strobe <= '0;
    end else begin
      prefetch_strobe <= prefetch_hit;
      resid_strobe <= resid_hit;
    end
  end

  // Read registers and the skid register
  logic [3:0][63:0] read_reg;
  logic [3:0]       read_valid;
  logic [3:0]       read_valid_next;
  logic [63:0]      skid;
  logic             skid_valid;
  logic             skid_fill;
  logic [3:0]       head_pop;

  assign skid_fill = |(prefetch_strobe & read_valid & ~head_pop);

  for (genvar g = 0; g < 4; g++) begin : g_read
    assign head_pop[g] = pop && (head_sram == g);

    always_comb begin
      if (head_pop[g]) begin
        read_valid_next[g] = skid_valid || prefetch_strobe[g];
      end else begin
        read_valid_next[g] = read_valid[g] || prefetch_strobe[g];
      end
    end

    always_ff @(posedge clk) begin
      if (head_pop[g] && skid_valid) begin
        read_reg[g] <= skid;
      end else if (prefetch_strobe[g] && (head_pop[g] || !read_valid[g])) begin
        read_reg[g] <= hist_rdata[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= '0;
      skid_valid <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
      if (skid_fill) begin
        skid_valid <= 1'b1;
      end else if (pop) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // One skid serves all four SRAMs, as at most two words are outstanding
  logic [63:0] landing_word;

  always_comb begin
    landing_word = hist_rdata[0];
    for (int g = 1; g < 4; g++) begin
      if (prefetch_strobe[g]) begin
        landing_word = hist_rdata[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_fill) begin
      skid <= landing_word;
    end
  end

  assign head_word = read_reg[head_sram];

  // Prefetch-empty flag for the next cycle
  logic need_next;

  assign need_next = stall ? ctl2_valid : f1_valid;
  assign prefetch_empty_next = need_next
                               && ((tag_count_next == 2'd0) || !read_valid_next[head_sram_next]);

  // Residual words
  logic [3:0] resid_have;

  always_ff @(posedge clk) begin
    if (clear) begin
      resid_pending <= '0;
      resid_have <= '0;
    end else if (resid_fetch) begin
      resid_pending <= 4'hf;
      resid_have <= '0;
    end else begin
      resid_pending <= resid_pending & ~resid_hit;
      resid_have <= resid_have | resid_strobe;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_resid
    always_ff @(posedge clk) begin
      if (resid_strobe[g]) begin
        resid_word[g] <= hist_rdata[g];
      end
    end
  end

  assign resid_valid = &resid_have;

endmodule
