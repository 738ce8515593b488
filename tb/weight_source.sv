`timescale 1ns/1ps

// Weight packets in the order of the pass plan
module weight_source (
  input  logic         clk,
  output logic [127:0] wgt_tdata,
  output logic         wgt_tvalid,
  output logic         wgt_tlast,
  input  logic         wgt_tready
);

  localparam int BANK_ROWS = 512;
  localparam int BIAS_ROW = 506;
  localparam int MAX_PASSES = 4096;

  // Header faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_LAYER = 1;
  localparam int FAULT_ROWS = 2;
  localparam int FAULT_SEQ = 3;
  localparam int FAULT_FIRST = 4;
  localparam int FAULT_EARLY_LAST = 5;
  localparam int FAULT_MISSING_LAST = 6;

  logic [255:0] bank_image [0:16*BANK_ROWS-1];
  logic [3:0]   pass_layer [0:MAX_PASSES-1];
  logic [31:0]  descriptors [0:47];

  // Settings
  int gap_percent = 0;
  int beat_spacing = 1;
  int pass_limit = 0;
  int fault_pass = -1;
  int fault_kind = FAULT_NONE;
  bit stop_request = 0;
  bit abort_request = 0;

  // State
  bit busy = 0;
  bit in_packet = 0;
  bit header_beat = 0;
  bit aborted = 0;
  int sent_passes = 0;
  logic [31:0] random_state = 32'h1234_5678;

  initial begin
    wgt_tdata = '0;
    wgt_tvalid = 1'b0;
    wgt_tlast = 1'b0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  task automatic seed(input logic [31:0] value);
    random_state = value | 32'h1;
  endtask

  task automatic load(input string folder);
    $readmemh({folder, "/weights.hex"}, bank_image);
    $readmemh({folder, "/passes.hex"}, pass_layer);
    $readmemh({folder, "/desc.hex"}, descriptors);
  endtask

  // Entered at a falling clk edge, where handshake signals are steady. Returns at the falling edge after
  // the beat transferred, so that the next beat can follow without a gap.
  task automatic send_beat(input logic [127:0] data, input bit last);
    int idle;
    bit ready;
    idle = beat_spacing - 1;
    while (gap_percent > 0 && next_random() % 100 < gap_percent) idle++;
    if (idle > 0) begin
      wgt_tvalid = 1'b0;
      repeat (idle) @(negedge clk);
    end
    wgt_tdata = data;
    wgt_tlast = last;
    wgt_tvalid = 1'b1;
    forever begin
      ready = wgt_tready;
      if (abort_request) begin
        wgt_tvalid = 1'b0;
        aborted = 1;
        return;
      end
      @(negedge clk);
      if (ready) break;
    end
    wgt_tvalid = 1'b0;
    in_packet = !last;
  endtask

  task automatic send_packet(input int seq);
    int layer;
    int rows;
    int total;
    int early;
    int beat;
    int fault;
    logic [127:0] header;
    logic [255:0] row;
    layer = int'(pass_layer[seq]);
    rows = int'(descriptors[3*layer+2][24:16]);
    total = 2 * (rows + 6);
    fault = (seq == fault_pass) ? fault_kind : FAULT_NONE;

    // ignored header bits carry noise
    header = random_word();
    header[3:0] = 4'(layer);
    header[24:16] = 9'(rows);
    header[47:32] = 16'(seq);
    header[48] = (seq == 0);
    case (fault)
      FAULT_LAYER: header[3:0] = 4'(layer + 1 + next_random() % 15);
      FAULT_ROWS: header[24:16] = 9'(rows) ^ 9'(1 << (next_random() % 9));
      FAULT_SEQ: header[47:32] = 16'(seq) ^ 16'(1 << (next_random() % 16));
      FAULT_FIRST: header[48] = !header[48];
      default: ;
    endcase
    early = (fault == FAULT_EARLY_LAST) ? int'(next_random() % total) : -1;

    header_beat = 1;
    send_beat(header, early == 0);
    header_beat = 0;
    if (aborted || early == 0) return;
    beat = 1;
    for (int index = 0; index < rows + 6; index++) begin
      row = bank_image[layer*BANK_ROWS + (index < rows ? index : BIAS_ROW + index - rows)];
      for (int half = 0; half < 2; half++) begin
        bit last;
        last = (beat == total && fault != FAULT_MISSING_LAST) || beat == early;
        send_beat(half == 1 ? row[255:128] : row[127:0], last);
        if (aborted || beat == early) return;
        beat++;
      end
    end
  endtask

  task automatic run_packets();
    busy = 1;
    @(negedge clk);
    aborted = 0;
    sent_passes = 0;
    for (int seq = 0; seq < pass_limit; seq++) begin
      if (stop_request || abort_request) break;
      send_packet(seq);
      if (aborted) break;
      sent_passes++;
      if (seq == fault_pass) break;
    end
    wgt_tvalid = 1'b0;
    busy = 0;
  endtask

  // Loose beats, outside any run: `count` beats, the last one with wgt_tlast if `last`
  task automatic send_fragment(input int count, input bit last);
    busy = 1;
    @(negedge clk);
    aborted = 0;
    for (int index = 0; index < count; index++) begin
      send_beat(random_word(), last && index == count - 1);
      if (aborted) break;
    end
    busy = 0;
  endtask

endmodule
