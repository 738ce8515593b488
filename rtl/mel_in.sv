// Mel frame input. Outside a run every beat is taken and dropped. In a run
// each beat passes an input register, where the frame length is checked, into
// a 32-beat FIFO that holds pairs of beats as 64-bit history words. The copy
// side writes one word at a time into layer 0's ring, frame by frame, as far
// as the scheduler's room count allows.
module mel_in
  import vocoder_pkg::*;
(
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        reset_n,

  input  logic [31:0] mel_tdata,
  input  logic        mel_tvalid,
  input  logic        mel_tlast,
  output logic        mel_tready,

  input  logic        run_active,
  input  logic        run_clear,
  input  descriptor_t layer0,
  input  logic [15:0] mel_room_frames,
  output logic [15:0] mel_frames_copied,

  output logic        mel_wr_req,
  output logic [7:0]  mel_wr_addr,
  output logic [1:0]  mel_wr_sram,
  output logic [63:0] mel_wr_data,
  input  logic        mel_wr_grant,

  output logic        err_mel_len,
  output logic        mel_in_frame,
  output logic        frame_accepted
);

  localparam int SLOTS = 16;

  logic        transfer;
  logic        take;
  logic        halted;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [4:0]  beat_index;
  logic        beat_expect_last;
  logic        length_error;
  logic        push;

  logic [63:0] fifo [SLOTS];
  logic [4:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [5:0]  fifo_beats;
  logic [5:0]  held_beats;
  logic        room_after_beat;
  logic        room_without_beat;
  logic        pop;

  logic [3:0]  word_index;
  logic        word_last;
  logic [15:0] copy_frame;
  logic        room_available;
  logic        frame_turn;
  logic [7:0]  frame_entry;
  logic [2:0]  entries_per_step;
  logic [7:0]  ring_mask;
  logic [7:0]  ring_offset;
  logic        request_free;
  logic        request_last;

  assign transfer = mel_tvalid && mel_tready;
  assign take = transfer && run_active && !halted;

  // Port side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mel_in_frame <= 1'b0;
    end else if (transfer) begin
      mel_in_frame <= !mel_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= mel_tdata;
      beat_last <= mel_tlast;
    end
  end

  // Frame length check
  assign beat_expect_last = (beat_index == {layer0.cin - 4'd1, 1'b1});
  assign length_error = beat_valid && run_active && !halted && (beat_last != beat_expect_last);
  assign push = beat_valid && run_active && !halted && !length_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= '0;
      halted <= 1'b0;
      err_mel_len <= 1'b0;
      frame_accepted <= 1'b0;
    end else begin
      err_mel_len <= length_error;
      frame_accepted <= push && beat_last;
      if (run_clear) begin
        beat_index <= '0;
      end else if (push) begin
        beat_index <= beat_last ? 5'd0 : beat_index + 5'd1;
      end
      if (length_error) begin
        halted <= 1'b1;
      end else if (run_clear) begin
        halted <= 1'b0;
      end
    end
  end

  // FIFO of 16 words, filled a half word per beat
  always_ff @(posedge clk) begin
    if (push && !write_pointer[0]) begin
      fifo[write_pointer[4:1]][31:0] <= beat_data;
    end
    if (push && write_pointer[0]) begin
      fifo[write_pointer[4:1]][63:32] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_beats <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fifo_beats <= fifo_beats + {5'd0, push} - {4'd0, pop, 1'b0};
    end
  end

  // The ready register looks one beat ahead and counts the input register as
  // part of the FIFO, so no beat is ever taken without room for it. Both
  // outcomes of the current beat are worked out first to keep mel_tvalid
  // close to the register.
  assign held_beats = fifo_beats + {5'd0, push} - {4'd0, pop, 1'b0};
  assign room_after_beat = (held_beats < 6'd31);
  assign room_without_beat = (held_beats < 6'd32);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      mel_tready <= 1'b0;
    end else begin
      mel_tready <= !run_active || (take ? room_after_beat : room_without_beat);
    end
  end

  // Copy into the ring
  assign entries_per_step = {1'b0, layer0.cin[3:2]} + {2'd0, layer0.cin[1] || layer0.cin[0]};
  assign ring_mask = 8'((9'd1 << layer0.in_log2) - 9'd1);
  assign ring_offset = (frame_entry + {6'd0, word_index[3:2]}) & ring_mask;
  assign word_last = (word_index == layer0.cin - 4'd1);
  assign request_free = !mel_wr_req || mel_wr_grant;
  assign pop = run_active && (fifo_beats >= 6'd2) && room_available && !frame_turn && request_free;

  // The room flag is a register, so the copy pauses for one cycle after each
  // frame while the flag catches up with the new frame count.
  always_ff @(posedge clk) begin
    if (!reset_n || run_clear) begin
      room_available <= 1'b0;
      frame_turn <= 1'b0;
    end else begin
      room_available <= (16'(copy_frame - mel_room_frames) >= 16'h8000);
      frame_turn <= pop && word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_clear) begin
      word_index <= '0;
      copy_frame <= '0;
      frame_entry <= '0;
    end else if (pop) begin
      if (word_last) begin
        word_index <= '0;
        copy_frame <= copy_frame + 16'd1;
        frame_entry <= frame_entry + {5'd0, entries_per_step};
      end else begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_clear) begin
      mel_wr_req <= 1'b0;
    end else if (pop) begin
      mel_wr_req <= 1'b1;
    end else if (mel_wr_grant) begin
      mel_wr_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      request_last <= word_last;
      mel_wr_addr <= layer0.in_base + ring_offset;
      mel_wr_sram <= word_index[1:0];
      mel_wr_data <= fifo[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_clear) begin
      mel_frames_copied <= '0;
    end else if (mel_wr_req && mel_wr_grant && request_last) begin
      mel_frames_copied <= mel_frames_copied + 16'd1;
    end
  end

endmodule
