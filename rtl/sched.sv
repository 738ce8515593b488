// Scheduler: pass planner, pass issue and the counters of the running pass
//
// The planner scans the layers from the last one down, one a cycle, and
// queues the deepest layer whose input is planned and whose output ring has
// room, or else layer 0. We issue the head of the queue once its bank is
// loaded, the previous pass has written back and, for layer 0, its frames
// are in the mel ring. The pass reads its bias and scale rows, then two
// walkers run over its loop nest: one asks the history port for words ahead
// of use, the other drives the broadcast a cycle at a time under the stall.
module sched
  import vocoder_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     run_active,
  input  logic                     run_clear,
  input  descriptor_t [LAYERS-1:0] desc,
  input  logic [3:0]               last_layer,

  // Stall flags
  input  logic [2:0]               flag_next,
  input  logic                     shadow_free_next,
  output logic                     shadow_hold_next,

  // Weight loader
  output logic                     load_valid,
  output logic [3:0]               load_layer,
  input  logic                     load_taken,
  input  logic [1:0]               bank_full,
  output logic [1:0]               bank_release,

  // Mel input
  input  logic [15:0]              mel_frames_copied,
  output logic [15:0]              mel_room_frames,

  // Status
  output logic                     pass_done,
  output logic                     err_schedule,

  // Pass configuration
  output logic                     pass_start,
  output logic                     pass_bank,
  output logic                     pass_time_parallel,
  output logic                     pass_pcm,
  output logic                     pass_relu,
  output logic                     pass_resid,
  output logic [5:0]               pass_shift,
  output logic [5:0]               pass_outs,
  output logic [7:0]               out_base,
  output logic [7:0]               out_mask,
  output logic [7:0]               out_step,
  output logic [7:0]               in_base,
  output logic [7:0]               in_mask,
  output logic [7:0]               in_step,

  // History word requests
  output logic                     request_valid,
  output logic [1:0]               request_sram,
  output logic [7:0]               request_addr,
  output logic                     request_zero,
  input  logic                     request_take,

  // Broadcast, stage 1
  output logic                     f1_valid,
  output logic [2:0]               f1_byte,
  output logic                     f1_pop,
  output logic                     f1_first,
  output logic                     f1_last,
  output logic                     f1_load,
  output logic                     read_front,
  output logic                     read_fill,
  output logic [8:0]               read_row,
  output logic [3:0]               bias_load,
  output logic [1:0]               scale_load,
  output logic                     front_active,
  output logic                     capture,
  input  logic                     post_busy
);

  logic clear;
  logic stall;

  assign clear = !reset_n || run_clear;

  stall_flag u_stall (
    .clk       (clk),
    .clear     (clear),
    .flag_next (flag_next),
    .stall     (stall)
  );

  // Restoring division by the stride, three quotient bits at a time
  function automatic logic [14:0] divide_half(input logic [8:0] remainder_in,
                                              input logic [5:0] quotient_in,
                                              input logic [3:0] divisor,
                                              input logic       upper);
    logic [8:0] remainder;
    logic [5:0] quotient;
    int         position;
    remainder = remainder_in;
    quotient = quotient_in;
    for (int j = 2; j >= 0; j--) begin
      position = upper ? j + 3 : j;
      if (remainder >= (9'(divisor) << position)) begin
        remainder = remainder - (9'(divisor) << position);
        quotient[position] = 1'b1;
      end
    end
    return {remainder, quotient};
  endfunction

  // Per-layer advance and reach. A two-stage divider works out, round-robin,
  // how far each layer's block advances its input (P, or P/S when
  // transposed) and how far back it reads ((K-1)*d, or K/S-1). Descriptors
  // change only between runs, and the table is refreshed every 20 cycles,
  // long before a START written after them can cross from the APB side.
  logic [LAYERS-1:0][5:0] layer_advance;
  logic [LAYERS-1:0][7:0] layer_reach;
  logic [3:0]             table_index;
  logic [1:0]             table_kind;
  logic [3:0]             table_taps;
  logic [3:0]             table_dil;
  logic [3:0]             table_stride;
  logic [5:0]             table_outs;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_index <= '0;
    end else begin
      table_index <= table_index + 4'd1;
    end
  end

  logic [3:0]  quotient_index;
  logic [3:0]  quotient_stride;
  logic        quotient_transposed;
  logic [5:0]  quotient_outs;
  logic [7:0]  quotient_span;
  logic [14:0] outs_half;
  logic [14:0] taps_half;
  logic [14:0] outs_done;
  logic [14:0] taps_done;

  always_ff @(posedge clk) begin
    table_kind <= desc[table_index].kind;
    table_taps <= desc[table_index].taps;
    table_dil <= desc[table_index].dil;
    table_stride <= desc[table_index].stride;
    table_outs <= desc[table_index].outs;
    quotient_index <= table_index - 4'd1;
    quotient_stride <= table_stride;
    quotient_transposed <= (table_kind == KIND_TRANSPOSED);
    quotient_outs <= table_outs;
    quotient_span <= 8'(table_taps - 4'd1) * 8'(table_dil);
    outs_half <= divide_half({3'd0, table_outs}, 6'd0, table_stride, 1'b1);
    taps_half <= divide_half({5'd0, table_taps}, 6'd0, table_stride, 1'b1);
  end

  assign outs_done = divide_half(outs_half[14:6], outs_half[5:0], quotient_stride, 1'b0);
  assign taps_done = divide_half(taps_half[14:6], taps_half[5:0], quotient_stride, 1'b0);

  logic [3:0] entry_index;
  logic [5:0] entry_advance;
  logic [7:0] entry_reach;

  always_ff @(posedge clk) begin
    entry_index <= quotient_index;
    if (quotient_transposed) begin
      entry_advance <= outs_done[5:0];
      entry_reach <= 8'(taps_done[5:0]) - 8'd1;
    end else begin
      entry_advance <= quotient_outs;
      entry_reach <= quotient_span;
    end
  end

  always_ff @(posedge clk) begin
    layer_advance[entry_index] <= entry_advance;
    layer_reach[entry_index] <= entry_reach;
  end

  // Planner

  localparam int QUEUE = 4;

  // Positions are kept modulo 2^10. The sums compared below lie between
  // -256 and 400 in any legal network, so the sign bit decides.
  logic [LAYERS-1:0][9:0] in_pos;
  logic [LAYERS-1:0][9:0] out_pos;
  logic [LAYERS-1:0]      in_saturated;
  logic                   plan_error;

  // Plan queue
  logic [QUEUE-1:0][3:0]  queue_layer;
  logic [QUEUE-1:0][9:0]  queue_in_pos;
  logic [QUEUE-1:0][7:0]  queue_out_pos;
  logic [QUEUE-1:0][7:0]  queue_sat;
  logic [2:0]             plan_ptr;
  logic [2:0]             issue_ptr;
  logic [2:0]             load_ptr;
  logic [2:0]             queue_count;

  assign queue_count = plan_ptr - issue_ptr;
  assign load_valid = (load_ptr != plan_ptr);
  assign load_layer = queue_layer[load_ptr[1:0]];

  // Scan feed
  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_FEED,
    SCAN_WAIT
  } scan_state_t;

  scan_state_t scan_state;
  logic [3:0]  scan_index;
  logic [3:0]  scan_below;
  logic        plan;
  logic        plan_fail;

  assign scan_below = scan_index - 4'd1;

  // Stage A: the layer's block sizes and positions
  logic        a_valid;
  logic [3:0]  a_index;
  logic [5:0]  a_outs;
  logic [5:0]  a_advance;
  logic [7:0]  a_reach;
  logic [8:0]  a_ring;
  logic [9:0]  a_in_pos;
  logic [9:0]  a_out_pos;
  logic [9:0]  a_out_below;
  logic        a_saturated;

  always_ff @(posedge clk) begin
    a_index <= scan_index;
    a_outs <= desc[scan_index].outs;
    a_advance <= layer_advance[scan_index];
    a_reach <= layer_reach[scan_index];
    a_ring <= 9'd1 << desc[scan_index].out_log2;
    a_in_pos <= in_pos[scan_index];
    a_out_pos <= out_pos[scan_index];
    a_out_below <= out_pos[scan_below];
    a_saturated <= in_saturated[scan_index];
  end

  // Stage B: the sums that the readiness tests compare
  logic        b_valid;
  logic [3:0]  b_index;
  logic [9:0]  b_in_pos;
  logic [7:0]  b_out_pos;
  logic [9:0]  b_need;
  logic [9:0]  b_out_next;
  logic [9:0]  b_fill;
  logic [9:0]  b_oldest;
  logic [9:0]  b_out_below;
  logic        b_saturated;

  always_ff @(posedge clk) begin
    b_index <= a_index;
    b_in_pos <= a_in_pos;
    b_out_pos <= a_out_pos[7:0];
    b_need <= a_in_pos + 10'(a_advance);
    b_out_next <= a_out_pos + 10'(a_outs);
    b_fill <= a_out_pos + 10'(a_outs) - 10'(a_ring);
    b_oldest <= a_in_pos - 10'(a_reach);
    b_out_below <= a_out_below;
    b_saturated <= a_saturated;
  end

  // Stage C: oldest input read by the next block of the layer above
  logic [9:0]  c_oldest;

  always_ff @(posedge clk) begin
    c_oldest <= b_oldest;
  end

  // Readiness of layer b, decided in a register
  logic [9:0]  input_margin;
  logic [9:0]  room_excess;
  logic        input_ok;
  logic        room_ok;
  logic        ready;
  logic        stuck;

  assign input_margin = b_out_below - b_need;
  assign room_excess = b_fill - c_oldest;
  assign input_ok = (b_index == 4'd0) || !input_margin[9];
  assign room_ok = (b_index == last_layer) || room_excess[9] || (room_excess == 10'd0);
  assign ready = b_valid && input_ok && room_ok;
  assign stuck = b_valid && !room_ok && (b_index == 4'd0);

  logic [3:0]  plan_index;
  logic [9:0]  plan_in_pos;
  logic [9:0]  plan_in_next;
  logic [7:0]  plan_out_pos;
  logic [9:0]  plan_out_next;
  logic        plan_saturated;

  always_ff @(posedge clk) begin
    if (clear) begin
      plan <= 1'b0;
      plan_fail <= 1'b0;
    end else begin
      plan <= ready;
      plan_fail <= stuck;
    end
  end

  always_ff @(posedge clk) begin
    plan_index <= b_index;
    plan_in_pos <= b_in_pos;
    plan_in_next <= b_need;
    plan_out_pos <= b_out_pos;
    plan_out_next <= b_out_next;
    plan_saturated <= b_saturated;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      scan_state <= SCAN_IDLE;
      scan_index <= '0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid && !ready && !stuck;
      a_valid <= 1'b0;
      if (ready || stuck) begin
        scan_state <= SCAN_WAIT;
      end else begin
        case (scan_state)
          SCAN_IDLE: begin
            if (run_active && !plan_error && (queue_count < 3'(QUEUE))) begin
              scan_state <= SCAN_FEED;
              scan_index <= last_layer;
            end
          end
          SCAN_FEED: begin
            a_valid <= 1'b1;
            if (scan_index == 4'd0) begin
              scan_state <= SCAN_WAIT;
            end else begin
              scan_index <= scan_below;
            end
          end
          default: begin
            if (!a_valid && !b_valid) begin
              scan_state <= SCAN_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Plan update
  always_ff @(posedge clk) begin
    if (clear) begin
      in_pos <= '0;
      out_pos <= '0;
      in_saturated <= '0;
      plan_ptr <= '0;
      plan_error <= 1'b0;
    end else begin
      if (plan) begin
        in_pos[plan_index] <= plan_in_next;
        out_pos[plan_index] <= plan_out_next;
        in_saturated[plan_index] <= plan_saturated || (plan_in_next >= 10'd255);
        plan_ptr <= plan_ptr + 3'd1;
      end
      if (plan_fail) begin
        plan_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan) begin
      queue_layer[plan_ptr[1:0]] <= plan_index;
      queue_in_pos[plan_ptr[1:0]] <= plan_in_pos;
      queue_out_pos[plan_ptr[1:0]] <= plan_out_pos;
      queue_sat[plan_ptr[1:0]] <= plan_saturated ? 8'd255 : plan_in_pos[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      err_schedule <= 1'b0;
    end else begin
      err_schedule <= plan_fail;
    end
  end

  // Layer 0 terms for the mel ring
  descriptor_t first_desc;
  logic [5:0]  first_advance;
  logic [7:0]  first_reach;
  logic [8:0]  first_room;
  logic [15:0] layer0_done;

  assign first_desc = desc[0];
  assign first_advance = layer_advance[0];
  assign first_reach = layer_reach[0];

  // Frames that fit in the mel ring
  always_ff @(posedge clk) begin
    case ((5'(first_desc.cin) + 5'd3) >> 2)
      5'd1: first_room <= 9'd1 << first_desc.in_log2;
      5'd2: first_room <= 9'((10'd1 << first_desc.in_log2) >> 1);
      5'd3: first_room <= 9'((10'd1 << first_desc.in_log2) / 10'd3);
      default: first_room <= 9'((10'd1 << first_desc.in_log2) >> 2);
    endcase
  end

  always_ff @(posedge clk) begin
    mel_room_frames <= layer0_done - 16'(first_reach) + 16'(first_room);
  end

  // Pass issue

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_BIAS,
    PASS_RUN,
    PASS_FLUSH
  } pass_state_t;

  pass_state_t pass_state;
  logic [1:0]  head;
  logic        head_valid;
  logic        head_ready;
  logic [9:0]  mel_margin;
  logic        issue;

  assign head = issue_ptr[1:0];
  assign mel_margin = mel_frames_copied[9:0] - queue_in_pos[head] - 10'(first_advance);

  // The head test is registered. The mel test can only turn from false to
  // true, and after an issue the next head is not looked at before the bias
  // reads are over.
  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (queue_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    head_ready <= (queue_layer[head] != 4'd0) || !mel_margin[9];
  end

  assign issue = (pass_state == PASS_IDLE) && head_valid && head_ready && bank_full[pass_bank];

  // Pass registers
  logic [3:0]  pass_layer;
  logic [7:0]  pass_in_pos;
  logic [7:0]  pass_sat;
  descriptor_t pass_desc;
  logic [2:0]  bias_count;
  logic        front_end;

  logic [5:0]  pass_advance;
  logic [7:0]  pass_reach;

  // The head is copied while idle, so the copy holds when the pass issues
  always_ff @(posedge clk) begin
    if (pass_state == PASS_IDLE) begin
      pass_layer <= queue_layer[head];
      pass_in_pos <= queue_in_pos[head][7:0];
      out_step <= queue_out_pos[head];
      pass_sat <= queue_sat[head];
      pass_desc <= desc[queue_layer[head]];
      pass_advance <= layer_advance[queue_layer[head]];
      pass_reach <= layer_reach[queue_layer[head]];
    end
  end

  // The constants are worked out during the first bias row read, and the
  // walkers start once they are in place.
  logic derive;

  assign derive = (pass_state == PASS_BIAS) && (bias_count == 3'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      pass_state <= PASS_IDLE;
      pass_bank <= 1'b0;
      issue_ptr <= '0;
      load_ptr <= '0;
      bias_count <= '0;
      pass_done <= 1'b0;
      bank_release <= '0;
      pass_start <= 1'b0;
      layer0_done <= '0;
    end else begin
      pass_done <= 1'b0;
      bank_release <= '0;
      pass_start <= 1'b0;
      if (load_taken) begin
        load_ptr <= load_ptr + 3'd1;
      end
      case (pass_state)
        PASS_IDLE: begin
          bias_count <= '0;
          if (issue) begin
            pass_state <= PASS_BIAS;
            issue_ptr <= issue_ptr + 3'd1;
          end
        end
        PASS_BIAS: begin
          pass_start <= derive;
          bias_count <= bias_count + 3'd1;
          if (bias_count == 3'd5) begin
            pass_state <= PASS_RUN;
          end
        end
        PASS_RUN: begin
          if (front_end) begin
            pass_state <= PASS_FLUSH;
          end
        end
        default: begin
          if (!front_active && !post_busy) begin
            pass_state <= PASS_IDLE;
            pass_done <= 1'b1;
            bank_release[pass_bank] <= 1'b1;
            pass_bank <= !pass_bank;
            if (pass_layer == 4'd0) begin
              layer0_done <= layer0_done + 16'(first_advance);
            end
          end
        end
      endcase
    end
  end

  // Pass constants
  logic [2:0]  entries;
  logic [6:0]  chan_last;
  logic [3:0]  tap_last;
  logic [3:0]  phase_last;
  logic [5:0]  outer_last;
  logic [4:0]  sample_last;
  logic [5:0]  tap_back;
  logic [3:0]  tap_rel_back;
  logic [6:0]  chan_count;
  logic [9:0]  tap_row_step;
  logic [7:0]  step_ptr_start;
  logic [7:0]  tp_ptr_start;
  logic [9:0]  tp_rel_start;

  logic        derive_transposed;
  logic [3:0]  derive_stride;
  logic [3:0]  derive_dil;
  logic [2:0]  derive_entries;
  logic [7:0]  derive_step_ptr;

  assign derive_transposed = (pass_desc.kind == KIND_TRANSPOSED);
  assign derive_stride = derive_transposed ? pass_desc.stride : 4'd1;
  assign derive_dil = derive_transposed ? 4'd1 : pass_desc.dil;
  assign derive_entries = 3'((5'(pass_desc.cin) + 5'd3) >> 2);
  assign derive_step_ptr = 8'(derive_entries) * pass_in_pos;

  always_ff @(posedge clk) begin
    if (derive) begin
      pass_time_parallel <= (pass_desc.kind == KIND_TIME_PARALLEL);
      pass_pcm <= pass_desc.pcm;
      pass_relu <= pass_desc.relu;
      pass_resid <= pass_desc.resid;
      pass_shift <= pass_desc.shift;
      pass_outs <= pass_desc.outs;
      in_base <= pass_desc.in_base;
      in_mask <= 8'((9'd1 << pass_desc.in_log2) - 9'd1);
      out_base <= pass_desc.out_base;
      out_mask <= 8'((9'd1 << pass_desc.out_log2) - 9'd1);
      in_step <= pass_in_pos;
      entries <= derive_entries;
      chan_count <= {pass_desc.cin, 3'd0};
      chan_last <= (pass_desc.kind == KIND_TIME_PARALLEL)
                   ? {pass_desc.cin, 3'd0} - 7'd1 : {3'd0, pass_desc.cin - 4'd1};
      tap_last <= derive_transposed ? pass_reach[3:0] : pass_desc.taps - 4'd1;
      phase_last <= derive_stride - 4'd1;
      outer_last <= pass_advance - 6'd1;
      sample_last <= 5'(pass_reach + 8'(pass_desc.outs) - 8'd1);
      tap_back <= 6'(derive_entries) * 6'(derive_dil);
      tap_rel_back <= derive_dil;
      tap_row_step <= 10'(derive_stride) * {3'd0, pass_desc.cin, 3'd0};
      step_ptr_start <= derive_step_ptr;
      tp_ptr_start <= derive_step_ptr - 8'(derive_entries) * pass_reach;
      tp_rel_start <= {2'd0, pass_sat} - {2'd0, pass_reach};
    end
  end

  // Word walker: history words in the order of use
  logic       word_busy;
  logic [5:0] word_outer;
  logic [3:0] word_phase;
  logic [4:0] word_tap;
  logic [6:0] word_chan;
  logic [7:0] word_step_ptr;
  logic [7:0] word_tap_ptr;
  logic [9:0] word_step_rel;
  logic [9:0] word_tap_rel;
  logic       word_advance;
  logic [7:0] word_entry;
  logic [1:0] word_sram;

  assign word_advance = word_busy && (!request_valid || request_take);

  always_comb begin
    if (pass_time_parallel) begin
      word_entry = word_tap_ptr + 8'(word_chan[6:5]);
      word_sram = word_chan[4:3];
    end else begin
      word_entry = word_tap_ptr + 8'(word_chan[3:2]);
      word_sram = word_chan[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      request_valid <= 1'b0;
    end else if (word_advance) begin
      request_valid <= 1'b1;
    end else if (request_take) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_advance) begin
      request_sram <= word_sram;
      request_addr <= in_base + (word_entry & in_mask);
      request_zero <= word_tap_rel[9];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      word_busy <= 1'b0;
    end else if (pass_start) begin
      word_busy <= 1'b1;
      word_outer <= '0;
      word_phase <= '0;
      word_tap <= '0;
      word_chan <= '0;
      word_step_ptr <= step_ptr_start;
      word_step_rel <= {2'd0, pass_sat};
      if (pass_time_parallel) begin
        word_tap_ptr <= tp_ptr_start;
        word_tap_rel <= tp_rel_start;
      end else begin
        word_tap_ptr <= step_ptr_start;
        word_tap_rel <= {2'd0, pass_sat};
      end
    end else if (word_advance) begin
      if (pass_time_parallel) begin
        // Channels, then samples
        if (word_tap != sample_last) begin
          word_tap <= word_tap + 5'd1;
          word_tap_ptr <= word_tap_ptr + 8'(entries);
          word_tap_rel <= word_tap_rel + 10'd1;
        end else begin
          word_tap <= '0;
          word_tap_ptr <= tp_ptr_start;
          word_tap_rel <= tp_rel_start;
          if (word_chan != chan_last) begin
            word_chan <= word_chan + 7'd1;
          end else begin
            word_busy <= 1'b0;
          end
        end
      end else begin
        // Outer steps, phases, taps, words
        if (word_chan != chan_last) begin
          word_chan <= word_chan + 7'd1;
        end else begin
          word_chan <= '0;
          if (word_tap != 5'(tap_last)) begin
            word_tap <= word_tap + 5'd1;
            word_tap_ptr <= word_tap_ptr - 8'(tap_back);
            word_tap_rel <= word_tap_rel - 10'(tap_rel_back);
          end else begin
            word_tap <= '0;
            word_tap_ptr <= word_step_ptr;
            word_tap_rel <= word_step_rel;
            if (word_phase != phase_last) begin
              word_phase <= word_phase + 4'd1;
            end else begin
              word_phase <= '0;
              word_step_ptr <= word_step_ptr + 8'(entries);
              word_step_rel <= word_step_rel + 10'd1;
              word_tap_ptr <= word_step_ptr + 8'(entries);
              word_tap_rel <= word_step_rel + 10'd1;
              if (word_outer != outer_last) begin
                word_outer <= word_outer + 6'd1;
              end else begin
                word_busy <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // Front walker: one broadcast cycle at a time, frozen by the stall
  logic       front_busy;
  logic [5:0] front_outer;
  logic [3:0] front_phase;
  logic [4:0] front_tap;
  logic [6:0] front_chan;
  logic [2:0] front_byte;
  logic [9:0] front_row_base;
  logic [9:0] front_phase_base;
  logic [2:0] flush_left;
  logic       f1_end;
  logic [8:0] f1_row;
  logic       f1_rd;
  logic       front_start;

  logic [8:0] item_row;
  logic       item_rd;
  logic [2:0] item_byte;
  logic       item_pop;
  logic       item_first;
  logic       item_last;
  logic       item_end;

  always_comb begin
    if (pass_time_parallel) begin
      item_row = {2'd0, front_chan};
      item_rd = (front_tap == 5'd0);
      item_byte = front_chan[2:0];
      item_pop = 1'b1;
      item_first = (front_chan == 7'd0) && (front_tap == 5'd0);
      item_last = (front_chan == chan_last) && (front_tap == sample_last);
      item_end = item_last;
    end else begin
      item_row = 9'(front_row_base + {3'd0, front_chan[3:0], front_byte});
      item_rd = 1'b1;
      item_byte = front_byte;
      item_pop = (front_byte == 3'd7);
      item_first = (front_tap == 5'd0) && (front_chan == 7'd0) && (front_byte == 3'd0);
      item_last = (front_tap == 5'(tap_last)) && (front_chan == chan_last) && (front_byte == 3'd7);
      item_end = item_last && (front_phase == phase_last) && (front_outer == outer_last);
    end
  end

  assign front_end = f1_valid && f1_end && !stall;

  // The first row read follows the last scale row read, so that the scale
  // row has left the read register before the weight row lands in it.
  assign front_start = (pass_state == PASS_BIAS) && (bias_count == 3'd4);

  always_ff @(posedge clk) begin
    if (clear) begin
      front_busy <= 1'b0;
      f1_valid <= 1'b0;
      flush_left <= '0;
    end else if (front_start) begin
      front_busy <= 1'b1;
    end else if (!stall) begin
      f1_valid <= front_busy;
      if (front_busy && item_end) begin
        front_busy <= 1'b0;
      end
      if (front_end) begin
        flush_left <= 3'd6;
      end else if (flush_left != 3'd0) begin
        flush_left <= flush_left - 3'd1;
      end
    end
  end

  assign front_active = f1_valid || (flush_left != 3'd0);

  always_ff @(posedge clk) begin
    if (!stall) begin
      f1_row <= item_row;
      f1_rd <= item_rd;
      f1_byte <= item_byte;
      f1_pop <= item_pop;
      f1_first <= item_first;
      f1_last <= item_last;
      f1_load <= pass_time_parallel && item_rd;
      f1_end <= item_end;
    end
  end

  always_ff @(posedge clk) begin
    if (front_start) begin
      front_outer <= '0;
      front_phase <= '0;
      front_tap <= '0;
      front_chan <= '0;
      front_byte <= '0;
      front_row_base <= '0;
      front_phase_base <= '0;
    end else if (front_busy && !stall) begin
      if (pass_time_parallel) begin
        if (front_tap != sample_last) begin
          front_tap <= front_tap + 5'd1;
        end else begin
          front_tap <= '0;
          front_chan <= front_chan + 7'd1;
        end
      end else if (front_byte != 3'd7) begin
        front_byte <= front_byte + 3'd1;
      end else begin
        front_byte <= '0;
        if (front_chan != chan_last) begin
          front_chan <= front_chan + 7'd1;
        end else begin
          front_chan <= '0;
          if (front_tap != 5'(tap_last)) begin
            front_tap <= front_tap + 5'd1;
            front_row_base <= front_row_base + tap_row_step;
          end else begin
            front_tap <= '0;
            if (front_phase != phase_last) begin
              front_phase <= front_phase + 4'd1;
              front_phase_base <= front_phase_base + {3'd0, chan_count};
              front_row_base <= front_phase_base + {3'd0, chan_count};
            end else begin
              front_phase <= '0;
              front_phase_base <= '0;
              front_row_base <= '0;
              front_outer <= front_outer + 6'd1;
            end
          end
        end
      end
    end
  end

  // Weight reads: bias and scale rows first, then one row per broadcast cycle
  assign read_fill = (pass_state == PASS_BIAS);
  assign read_front = f1_valid && f1_rd;
  assign read_row = read_fill ? 9'(BIAS_ROW) + 9'(bias_count) : f1_row;

  logic       fill_valid_1;
  logic       fill_valid_2;
  logic [2:0] fill_row_1;
  logic [2:0] fill_row_2;

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_valid_1 <= 1'b0;
      fill_valid_2 <= 1'b0;
    end else begin
      fill_valid_1 <= read_fill;
      fill_valid_2 <= fill_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    fill_row_1 <= bias_count;
    fill_row_2 <= fill_row_1;
  end

  for (genvar q = 0; q < 4; q++) begin : g_bias_load
    assign bias_load[q] = fill_valid_2 && (fill_row_2 == 3'(q));
  end

  for (genvar q = 0; q < 2; q++) begin : g_scale_load
    assign scale_load[q] = fill_valid_2 && (fill_row_2 == 3'(q + 4));
  end

  // Last-cycle flags down to the shadow capture, one stage after the
  // accumulator, for the capture and its hold
  logic [7:2] last_stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      last_stage <= '0;
    end else if (!stall) begin
      last_stage <= {last_stage[6:2], f1_valid && f1_last};
    end
  end

  assign capture = last_stage[7] && !stall;
  assign shadow_hold_next = (stall ? last_stage[7] : last_stage[6]) && !shadow_free_next;

endmodule
