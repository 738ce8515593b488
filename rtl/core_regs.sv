// Register file and run control in the clk domain. Register accesses come
// from the handshake one at a time. A run begins on an accepted START and
// ends on STOP or on any unit's error, and every such change pulses run_clear
// for one cycle so that the units drop their run state.
module core_regs
  import vocoder_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [9:0]                 access_addr,
  input  logic [31:0]                access_wdata,
  output logic [31:0]                access_rdata,

  output descriptor_t [LAYERS-1:0]   desc,
  output logic [3:0]                 last_layer,
  output logic [12:0]                frame_samples,

  output logic                       run_active,
  output logic                       run_clear,

  input  logic                       wgt_in_packet,
  input  logic                       mel_in_frame,
  input  logic                       err_header,
  input  logic                       err_mel_len,
  input  logic                       err_schedule,
  input  logic                       frame_accepted,
  input  logic                       pass_done,
  input  logic                       sample_sent,
  input  logic                       pcm_valid,
  input  logic                       pcm_ready
);

  // Word addresses
  localparam logic [9:0] ADDR_CONTROL = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FRAMES = 10'h003;
  localparam logic [9:0] ADDR_PASSES = 10'h004;
  localparam logic [9:0] ADDR_SAMPLES = 10'h005;
  localparam logic [9:0] ADDR_IDENT = 10'h006;

  logic        write;
  logic        desc_select;
  logic        desc_write;
  logic [3:0]  desc_index;
  logic [1:0]  desc_word;
  logic        start_request;
  logic        stop_request;
  logic        start_accept;
  logic        error;

  logic        err_header_bit;
  logic        err_mel_len_bit;
  logic        err_schedule_bit;
  logic        start_refused;
  logic        pcm_held;
  logic [15:0] frames;
  logic [15:0] passes;
  logic [31:0] samples;
  logic [31:0] status;
  logic [31:0] desc_rdata;
  logic [31:0] ident;
  logic [15:0] revision;

  // Decode
  assign write = access_valid && access_write;
  assign desc_select = (access_addr[9:6] == 4'h1);
  assign desc_index = access_addr[5:2];
  assign desc_word = access_addr[1:0];

  assign start_request = write && (access_addr == ADDR_CONTROL) && access_wdata[0] && !access_wdata[1];
  assign stop_request = write && (access_addr == ADDR_CONTROL) && access_wdata[1];
  assign start_accept = start_request && !run_active && !wgt_in_packet && !mel_in_frame && !error;
  assign error = err_header || err_mel_len || err_schedule;

  // Run control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_active <= 1'b0;
      run_clear <= 1'b0;
    end else begin
      run_clear <= start_accept || stop_request || error;
      if (error || stop_request) begin
        run_active <= 1'b0;
      end else if (start_accept) begin
        run_active <= 1'b1;
      end
    end
  end

  // Status bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_header_bit <= 1'b0;
      err_mel_len_bit <= 1'b0;
      err_schedule_bit <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      if (start_accept) begin
        err_header_bit <= 1'b0;
        err_mel_len_bit <= 1'b0;
        err_schedule_bit <= 1'b0;
        start_refused <= 1'b0;
      end else if (start_request) begin
        start_refused <= 1'b1;
      end
      if (err_header) begin
        err_header_bit <= 1'b1;
      end
      if (err_mel_len) begin
        err_mel_len_bit <= 1'b1;
      end
      if (err_schedule) begin
        err_schedule_bit <= 1'b1;
      end
    end
  end

  // PCM back-pressure in a run, kept until the next accepted START
  always_ff @(posedge clk) begin
    if (!reset_n || start_accept) begin
      pcm_held <= 1'b0;
    end else if (run_active && pcm_valid && !pcm_ready) begin
      pcm_held <= 1'b1;
    end
  end

  // Run counters
  always_ff @(posedge clk) begin
    if (!reset_n || start_accept) begin
      frames <= '0;
      passes <= '0;
      samples <= '0;
    end else begin
      if (frame_accepted) begin
        frames <= frames + 16'd1;
      end
      if (pass_done) begin
        passes <= passes + 16'd1;
      end
      if (sample_sent) begin
        samples <= samples + 32'd1;
      end
    end
  end

  // Configuration, written only while no run is active
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_layer <= '0;
      frame_samples <= '0;
    end else if (write && !run_active && (access_addr == ADDR_CONFIG)) begin
      last_layer <= access_wdata[3:0];
      frame_samples <= access_wdata[28:16];
    end
  end

  assign desc_write = write && !run_active && desc_select;

  for (genvar i = 0; i < LAYERS; i++) begin : g_desc
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        desc[i] <= '0;
      end else begin
        if (desc_write && (desc_index == i) && (desc_word == 2'd0)) begin
          desc[i].kind <= access_wdata[1:0];
          desc[i].cin <= access_wdata[7:4];
          desc[i].taps <= access_wdata[11:8];
          desc[i].dil <= access_wdata[15:12];
          desc[i].stride <= access_wdata[19:16];
          desc[i].outs <= access_wdata[25:20];
        end
        if (desc_write && (desc_index == i) && (desc_word == 2'd1)) begin
          desc[i].in_base <= access_wdata[7:0];
          desc[i].in_log2 <= access_wdata[11:8];
          desc[i].out_base <= access_wdata[23:16];
          desc[i].out_log2 <= access_wdata[27:24];
        end
        if (desc_write && (desc_index == i) && (desc_word == 2'd2)) begin
          desc[i].shift <= access_wdata[5:0];
          desc[i].relu <= access_wdata[8];
          desc[i].resid <= access_wdata[9];
          desc[i].pcm <= access_wdata[10];
          desc[i].rows <= access_wdata[24:16];
        end
      end
    end
  end

  // Read data
  // The revision comes from tie cells that a metal-only release can rewire.
  revision_cells #(
    .WIDTH (16),
    .VALUE ({REVISION_MAJOR, REVISION_MINOR})
  ) u_revision (
    .value (revision)
  );

  assign ident = {revision, 8'(LAYERS), 8'(LANES)};

  assign status = {21'd0, pcm_held, mel_in_frame, wgt_in_packet, start_refused, err_schedule_bit,
                   err_mel_len_bit, err_header_bit, 3'd0, run_active};

  always_comb begin
    case (desc_word)
      2'd0: desc_rdata = {6'd0, desc[desc_index].outs, desc[desc_index].stride, desc[desc_index].dil,
                          desc[desc_index].taps, desc[desc_index].cin, 2'd0, desc[desc_index].kind};
      2'd1: desc_rdata = {4'd0, desc[desc_index].out_log2, desc[desc_index].out_base, 4'd0,
                          desc[desc_index].in_log2, desc[desc_index].in_base};
      2'd2: desc_rdata = {7'd0, desc[desc_index].rows, 5'd0, desc[desc_index].pcm, desc[desc_index].resid,
                          desc[desc_index].relu, 2'd0, desc[desc_index].shift};
      default: desc_rdata = '0;
    endcase
  end

  always_comb begin
    if (desc_select) begin
      access_rdata = desc_rdata;
    end else begin
      case (access_addr)
        ADDR_CONFIG: access_rdata = {3'd0, frame_samples, 12'd0, last_layer};
        ADDR_STATUS: access_rdata = status;
        ADDR_FRAMES: access_rdata = {16'd0, frames};
        ADDR_PASSES: access_rdata = {16'd0, passes};
        ADDR_SAMPLES: access_rdata = samples;
        ADDR_IDENT: access_rdata = ident;
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
