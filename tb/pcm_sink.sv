`timescale 1ns/1ps

// PCM sink with backpressure, checked against the model's samples
module pcm_sink (
  input  logic        clk,
  input  logic [15:0] pcm_tdata,
  input  logic        pcm_tvalid,
  input  logic        pcm_tlast,
  output logic        pcm_tready
);

  localparam int MAX_SAMPLES = 16384;

  logic [15:0] expected [0:MAX_SAMPLES-1];

  // Settings
  int ready_percent = 100;
  int blip_period = 0;
  int pulse_period = 0;
  int off_cycles = 0;
  int on_cycles = 0;
  int long_stall_sample = -1;
  int long_stall_cycles = 0;
  bit allow_drop = 0;

  // Run
  bit watching = 0;
  bit armed = 0;
  int expected_count = 0;
  int frame_samples = 1;
  int received = 0;
  int errors = 0;
  string first_error = "";
  realtime last_beat_time = 0;
  longint stall_cycles = 0;

  logic [31:0] random_state = 32'h0bad_cafe;
  longint cycle = 0;
  int long_stall_left = 0;
  bit held = 0;
  logic [15:0] held_data;
  logic held_last;

  initial pcm_tready = 1'b0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input logic [31:0] value);
    random_state = value | 32'h1;
  endtask

  task automatic load(input string folder);
    $readmemh({folder, "/pcm.hex"}, expected);
  endtask

  task automatic arm(input int count, input int samples_per_frame);
    expected_count = count;
    frame_samples = samples_per_frame;
    received = 0;
    stall_cycles = 0;
    held = 0;
    armed = 1;
  endtask

  task automatic disarm();
    armed = 0;
  endtask

  function automatic void record(input string message);
    errors++;
    if (errors == 1) first_error = message;
    $display("[%0t] PCM check: %s", $realtime, message);
  endfunction

  // The sink works at the falling clk edge. pcm_tready set there is what the engine sees at the next rising
  // edge, so a beat transfers there exactly when pcm_tvalid is high now.
  always @(negedge clk) begin
    bit ready;
    cycle++;
    if (watching && $isunknown(pcm_tvalid)) record("pcm_tvalid unknown");
    if (held && !allow_drop && (pcm_tvalid !== 1'b1 || pcm_tdata !== held_data || pcm_tlast !== held_last)) begin
      record($sformatf("sample %0d changed or withdrawn before it transferred", received));
    end

    ready = ready_percent >= 100 || next_random() % 100 < ready_percent;
    if (blip_period > 0 && cycle % longint'(blip_period) == 0) ready = 0;
    if (pulse_period > 0) ready = cycle % longint'(pulse_period) == 0;
    if (off_cycles > 0) ready = cycle % (longint'(off_cycles) + longint'(on_cycles)) >= longint'(off_cycles);
    if (long_stall_sample >= 0 && received >= long_stall_sample && armed) begin
      long_stall_left = long_stall_cycles;
      long_stall_sample = -1;
    end
    if (long_stall_left > 0) begin
      long_stall_left--;
      ready = 0;
    end
    pcm_tready = ready;

    held = watching && pcm_tvalid && !ready;
    held_data = pcm_tdata;
    held_last = pcm_tlast;
    if (pcm_tvalid && !ready) stall_cycles++;
    if (watching && pcm_tvalid && ready) begin
      if ($isunknown({pcm_tdata, pcm_tlast})) begin
        record($sformatf("sample %0d has unknown bits", received));
      end else if (!armed) begin
        record($sformatf("beat %04h outside a run", pcm_tdata));
      end else if (received >= expected_count) begin
        record($sformatf("sample %0d beyond the %0d expected, seen %04h", received, expected_count, pcm_tdata));
      end else begin
        bit last;
        last = (received + 1) % frame_samples == 0;
        if (pcm_tdata !== expected[received]) begin
          record($sformatf("sample %0d: expected %04h, seen %04h", received, expected[received], pcm_tdata));
        end
        if (pcm_tlast !== last) begin
          record($sformatf("sample %0d: pcm_tlast expected %0b, seen %0b", received, last, pcm_tlast));
        end
      end
      received++;
      last_beat_time = $realtime;
    end
  end

endmodule
