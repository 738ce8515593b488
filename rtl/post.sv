// Post-processing: shadow drain, four requantizers, write-back and PCM order
//
// After each capture we drain the shadow words into the requantizers, four
// lanes a cycle, and every second group completes a write-back word of eight
// channels. The PCM layer drains from lane P-1 downwards, one group every
// four cycles, through a serializer that keeps the samples in time order. A
// PCM group enters only when the FIFO has room for it, so the requantizers
// never stop.
module post #(
  parameter int LANES = 32,
  parameter int PCM_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   run_clear,

  // Pass configuration
  input  logic                   pass_start,
  input  logic                   pass_pcm,
  input  logic                   pass_relu,
  input  logic                   pass_resid,
  input  logic [5:0]             pass_shift,
  input  logic [5:0]             pass_outs,
  input  logic [7:0]             out_base,
  input  logic [7:0]             out_mask,
  input  logic [7:0]             out_step,
  input  logic [7:0]             in_base,
  input  logic [7:0]             in_mask,
  input  logic [7:0]             in_step,

  // Shadow capture and scale rows
  input  logic                   capture,
  input  logic [LANES-1:0][25:0] shadow,
  input  logic [255:0]           row_data,
  input  logic [1:0]             scale_load,
  output logic                   shadow_free_next,
  output logic                   busy,

  // Residual words
  output logic                   resid_fetch,
  output logic [7:0]             resid_addr,
  input  logic [3:0][63:0]       resid_word,
  input  logic                   resid_valid,

  // Write-back
  output logic                   wb_req,
  output logic [1:0]             wb_sram,
  output logic [7:0]             wb_addr,
  output logic [63:0]            wb_data,

  // PCM samples
  output logic                   pcm_valid,
  output logic [15:0]            pcm_data,
  input  logic                   pcm_fifo_pop
);

  localparam int GROUPS = LANES / 4;

  logic clear;

  assign clear = !reset_n || run_clear;

  // Scale registers
  logic [LANES-1:0][15:0] scale;

  for (genvar j = 0; j < LANES; j++) begin : g_scale
    always_ff @(posedge clk) begin
      if (scale_load[j / 16]) begin
        scale[j] <= row_data[16 * (j % 16) +: 16];
      end
    end
  end

  // Drain order and lanes in use
  logic [4:0] last_lane;
  logic [2:0] top_group;
  logic [2:0] drain_group;
  logic [3:0] lane_mask;
  logic [2:0] lane_count;

  assign last_lane = 5'(pass_outs - 6'd1);
  assign top_group = last_lane[4:2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_mask[i] = !pass_pcm || (drain_group != top_group) || (2'(i) <= last_lane[1:0]);
    end
  end

  always_comb begin
    lane_count = '0;
    for (int i = 0; i < 4; i++) begin
      lane_count = lane_count + {2'd0, lane_mask[i]};
    end
  end

  // Drain sequencing
  logic [3:0] drain_left;
  logic [3:0] drain_left_next;
  logic [1:0] pace;
  logic [5:0] credit;
  logic       resid_block;
  logic       drain_go;

  always_comb begin
    if (drain_left == 4'd0) begin
      drain_go = 1'b0;
    end else if (pass_pcm) begin
      drain_go = (pace == 2'd0) && (credit >= 6'd4);
    end else begin
      drain_go = !pass_resid || (resid_valid && !resid_block);
    end
  end

  always_comb begin
    if (!capture) begin
      drain_left_next = drain_left - {3'd0, drain_go};
    end else if (pass_pcm) begin
      drain_left_next = {1'b0, top_group} + 4'd1;
    end else begin
      drain_left_next = 4'(GROUPS);
    end
  end

  assign shadow_free_next = (drain_left_next == 4'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      drain_left <= '0;
      drain_group <= '0;
      pace <= '0;
      credit <= 6'(PCM_DEPTH);
    end else begin
      drain_left <= drain_left_next;
      if (capture) begin
        drain_group <= pass_pcm ? top_group : 3'd0;
      end else if (drain_go) begin
        drain_group <= pass_pcm ? drain_group - 3'd1 : drain_group + 3'd1;
      end
      if (drain_go && pass_pcm) begin
        pace <= 2'd3;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      credit <= credit - ((drain_go && pass_pcm) ? {3'd0, lane_count} : 6'd0)
                + {5'd0, pcm_fifo_pop};
    end
  end

  // Operand registers
  logic             valid_0;
  logic [2:0]       group_0;
  logic [3:0]       mask_0;
  logic [3:0][25:0] acc_0;
  logic [3:0][15:0] scale_0;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    group_0 <= drain_group;
    mask_0 <= lane_mask;
    for (int i = 0; i < 4; i++) begin
      acc_0[i] <= shadow[4 * drain_group + i];
      scale_0[i] <= scale[4 * drain_group + i];
    end
  end

  // Tags beside the three requantizer stages
  logic [2:0]      valid_tag;
  logic [2:0][2:0] group_tag;
  logic [2:0][3:0] mask_tag;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_tag <= '0;
    end else begin
      valid_tag <= {valid_tag[1:0], valid_0};
    end
  end

  always_ff @(posedge clk) begin
    group_tag <= {group_tag[1:0], group_0};
    mask_tag <= {mask_tag[1:0], mask_0};
  end

  logic       valid_3;
  logic [2:0] group_3;

  assign valid_3 = valid_tag[2];
  assign group_3 = group_tag[2];

  // Requantizers
  logic [3:0][15:0] result;

  for (genvar i = 0; i < 4; i++) begin : g_requant
    logic [7:0] resid_byte;

    // The residual joins in the last stage, one tag before the output
    assign resid_byte = resid_word[group_tag[1][2:1]][8 * (4 * group_tag[1][0] + i) +: 8];

    requant u_requant (
      .clk         (clk),
      .acc         (acc_0[i]),
      .scale       (scale_0[i]),
      .shift       (pass_shift),
      .pcm         (pass_pcm),
      .relu        (pass_relu),
      .resid       (pass_resid),
      .resid_value (resid_byte),
      .out_value   (result[i])
    );
  end

  // Write-back words, the low half from the even group
  logic [31:0] low_half;
  logic [7:0]  wb_step;
  logic        step_done;

  always_ff @(posedge clk) begin
    if (valid_3 && !group_3[0]) begin
      low_half <= {result[3][7:0], result[2][7:0], result[1][7:0], result[0][7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wb_req <= 1'b0;
    end else begin
      wb_req <= valid_tag[1] && group_tag[1][0] && !pass_pcm;
    end
  end

  assign wb_sram = group_3[2:1];
  assign wb_data = {result[3][7:0], result[2][7:0], result[1][7:0], result[0][7:0], low_half};
  assign step_done = valid_3 && (group_3 == 3'(GROUPS - 1)) && !pass_pcm;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      wb_step <= out_step;
      wb_addr <= out_base + (out_step & out_mask);
    end else if (step_done) begin
      wb_step <= wb_step + 8'd1;
      wb_addr <= out_base + ((wb_step + 8'd1) & out_mask);
    end
  end

  // Residual words of the next output step. They are fetched only after the
  // last group has used the current ones, so a new step's first group waits
  // at the drain until that fetch has gone out.
  logic [7:0] resid_step;
  logic [5:0] resid_left;

  always_ff @(posedge clk) begin
    if (clear) begin
      resid_fetch <= 1'b0;
      resid_left <= '0;
    end else if (pass_start) begin
      resid_fetch <= pass_resid;
      resid_left <= pass_outs - 6'd1;
    end else if (step_done && (resid_left != 6'd0)) begin
      resid_fetch <= pass_resid;
      resid_left <= resid_left - 6'd1;
    end else begin
      resid_fetch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || pass_start || resid_fetch) begin
      resid_block <= 1'b0;
    end else if (drain_go && (drain_group == 3'(GROUPS - 1))) begin
      resid_block <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      resid_step <= in_step;
      resid_addr <= in_base + (in_step & in_mask);
    end else if (step_done) begin
      resid_step <= resid_step + 8'd1;
      resid_addr <= in_base + ((resid_step + 8'd1) & in_mask);
    end
  end

  // PCM serializer, newest lane first
  logic [3:0]       serial_mask;
  logic [3:0][15:0] serial_value;
  logic [1:0]       serial_pick;

  always_comb begin
    serial_pick = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (serial_mask[i]) begin
        serial_pick = 2'(i);
      end
    end
  end

  assign pcm_valid = |serial_mask;
  assign pcm_data = serial_value[serial_pick];

  always_ff @(posedge clk) begin
    if (clear) begin
      serial_mask <= '0;
    end else if (valid_3 && pass_pcm) begin
      serial_mask <= mask_tag[2];
    end else begin
      serial_mask[serial_pick] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3 && pass_pcm) begin
      serial_value <= result;
    end
  end

  assign busy = (drain_left != 4'd0) || valid_0 || (|valid_tag) || (|serial_mask);

endmodule
