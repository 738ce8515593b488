`timescale 1ns/1ps

// Mel frames of a case
module mel_source (
  input  logic        clk,
  output logic [31:0] mel_tdata,
  output logic        mel_tvalid,
  output logic        mel_tlast,
  input  logic        mel_tready
);

  localparam int MAX_BEATS = 8192;
  localparam int MAX_FRAMES = 256;

  // Frame faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_SHORT = 1;
  localparam int FAULT_LONG = 2;

  logic [31:0] beats [0:MAX_BEATS-1];

  // Settings
  int beats_per_frame = 20;
  int frame_limit = 0;
  int gap_percent = 0;
  int frame_delay [0:MAX_FRAMES-1];
  int fault_frame = -1;
  int fault_kind = FAULT_NONE;
  bit stop_request = 0;
  bit abort_request = 0;

  // State
  bit busy = 0;
  bit in_frame = 0;
  bit aborted = 0;
  int sent_frames = 0;
  logic [31:0] random_state = 32'h8765_4321;

  initial begin
    mel_tdata = '0;
    mel_tvalid = 1'b0;
    mel_tlast = 1'b0;
    clear_delays();
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input logic [31:0] value);
    random_state = value | 32'h1;
  endtask

  task automatic clear_delays();
    for (int frame = 0; frame < MAX_FRAMES; frame++) frame_delay[frame] = 0;
  endtask

  task automatic load(input string folder, input int beat_count);
    $readmemh({folder, "/mel.hex"}, beats);
    beats_per_frame = beat_count;
  endtask

  // Entered and left at a falling clk edge
  task automatic send_beat(input logic [31:0] data, input bit last);
    bit ready;
    while (gap_percent > 0 && next_random() % 100 < gap_percent) begin
      mel_tvalid = 1'b0;
      @(negedge clk);
    end
    mel_tdata = data;
    mel_tlast = last;
    mel_tvalid = 1'b1;
    forever begin
      ready = mel_tready;
      if (abort_request) begin
        mel_tvalid = 1'b0;
        aborted = 1;
        return;
      end
      @(negedge clk);
      if (ready) break;
    end
    mel_tvalid = 1'b0;
    in_frame = !last;
  endtask

  task automatic send_frame(input int frame);
    int count;
    int fault;
    fault = (frame == fault_frame) ? fault_kind : FAULT_NONE;
    count = beats_per_frame;
    if (fault == FAULT_SHORT) count = 1 + int'(next_random() % (beats_per_frame - 1));
    if (fault == FAULT_LONG) count = beats_per_frame + 1 + int'(next_random() % 4);
    for (int beat = 0; beat < count; beat++) begin
      logic [31:0] data;
      data = (beat < beats_per_frame) ? beats[frame*beats_per_frame + beat] : next_random();
      send_beat(data, beat == count - 1);
      if (aborted) return;
    end
  endtask

  task automatic run_frames();
    busy = 1;
    @(negedge clk);
    aborted = 0;
    sent_frames = 0;
    for (int frame = 0; frame < frame_limit; frame++) begin
      if (frame_delay[frame] > 0) begin
        mel_tvalid = 1'b0;
        for (int cycle = 0; cycle < frame_delay[frame]; cycle++) begin
          @(negedge clk);
          if (stop_request || abort_request) break;
        end
      end
      if (stop_request || abort_request) break;
      send_frame(frame);
      if (aborted) break;
      sent_frames++;
      if (frame == fault_frame) break;
    end
    mel_tvalid = 1'b0;
    busy = 0;
  endtask

  task automatic send_fragment(input int count, input bit last);
    busy = 1;
    @(negedge clk);
    aborted = 0;
    for (int index = 0; index < count; index++) begin
      send_beat(next_random(), last && index == count - 1);
      if (aborted) break;
    end
    busy = 0;
  endtask

endmodule
